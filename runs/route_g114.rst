Speed grade 114: layouts of both revisions
==========================================

These runs took the grade's netlist (commit ``4429876`` and after, the
write words registered) from placement to GDS in both revisions with
``make route-base-g114`` and ``make route-revb-g114`` side by side, eight
router threads each, and judged the layouts with the sign-off command. The
flow's figures are the slow corner's setup and the fast corner's hold from
the stage reports, on the flow's own extraction after detailed routing.

First routes
------------

======================  ==============  ==============
flow stage, ns          base            second rev.
======================  ==============  ==============
clock tree              +0.340, +0.056  +0.379, +0.012
global route            +0.324, +0.100  +0.298, +0.089
detailed route          +0.249, +0.069  +0.087, +0.052
after the ECO stage     +0.249, +0.067  +0.087, +0.054
======================  ==============  ==============

Sign-off of both layouts (``signoff run`` at ``-j 6``, side by side with the
trial mutant draws and a rebuild of the base) passed every check but two on
each: ``record``, because ``runs/signoff.csv`` had no row for the grade yet,
and ``rtl``, with 146 registers of ``u_phase_tracker`` reported unmatched
after 82 minutes. The same check on the same base layout, run alone
(``--only rtl``), passed all 7 items in 608 s, with the usual 318 compare
points resting on random cycles. This is the failure that
``route_5.rst`` records on a loaded machine, so ``make signoff`` now runs two
sign-off runs at a time, not four.

Those runs gave, at the slow corner, setup +0.249 ns (base) and +0.088 ns
(second revision), the second revision's worst path being the Farrow linear
step from ``u_farrow_resampler.mu_delay[1]`` into ``u_detector_y``, and
63.1 mW and 62.3 mW on the workload.

A wire in the notch
-------------------

A clean-checkout ``make signoff`` of ``6f7b21f`` rebuilt all six layouts,
the four 1.x ones byte for byte as release 1.1's and the grade's as above,
in 25 minutes. Its own checks then failed the second revision's grade level:

.. code-block:: text

   FAIL  layout clear of the notch: 1618999 component origins, wire points and vias read
         nets NEW Metal4 ( 1667535 1044540 ) ( * 1179360 )
         nets NEW Metal3 ( 1661310 1179360 ) ( 1667535 * )

The router reached an ADC pin from a Metal4 wire 0.5 um inside the notch,
within the 1 um setback that the notch obstruction leaves on the signal
layers for the pins' spacing. The run was stopped after the four 1.x levels
had passed their own checks.

The grade now obstructs Metal2 and Metal4, which the pins do not use, from
the notch's edges (``notch_flush_layers`` in ``flow/g114.tcl``). Put into the
floorplan, the obstruction changed the second revision's placement, and its
tree hung ``u_resp5``'s clock pin on a branch that the routed wires made
0.86 ns later than the tree's estimate. The SRAM read into ``u_resp5.dout``
then missed by 0.244 ns (the clock to ``A_CLK`` at 2.634 ns, the read
register's at 1.840 ns). The obstruction is now made just before global
routing, so placement and the tree are those of the first routes.

Final routes
------------

======================  ==============  ==============
flow stage, ns          base            second rev.
======================  ==============  ==============
clock tree              +0.340, +0.056  +0.379, +0.012
global route            +0.310, +0.069  +0.314, +0.089
detailed route          +0.232, +0.075  -0.050, +0.052
after the ECO stage     +0.231, +0.071  +0.117, +0.052
======================  ==============  ==============

The second revision's detailed route left the Farrow linear step 0.050 ns
short (``mu_delay[1][12]`` through two ``inv_1`` repeaters on the wires to
both detectors), and the ECO stage's repair closed it. The plan's remedy,
a copy of ``mu_delay[1]`` for each detector, was therefore not needed at
8.741 ns, but this step keeps the least margin of the second revision.

Sign-off of the final routes
----------------------------

Each level was signed off in the working build (``signoff run ...
--record``), the two side by side and beside the trial mutant draws and a CI
run, at commit ``917f90f``'s flow:

.. code-block:: text

   SIGNOFF FAIL ova_rx_g114 (not signed off): 29 passed; failed: rtl
   SIGNOFF FAIL ova_rx_revb_g114 (not signed off): 29 passed; failed: rtl
   FAIL  rtl   5 of 6 items passed, 5072 s   146 of 6655 registers' next states differ (u_phase_tracker)
   PASS  rtl   7 of 7 items passed, 657 s    ova_rx_g114, the same layout, run alone
   PASS  rtl   7 of 7 items passed, 650 s    ova_rx_revb_g114, the same layout, run alone

==============================  ==============  ==============
sign-off figure                 base            second rev.
==============================  ==============  ==============
setup, slow (ns)                +0.231          +0.118
hold, worst (ns)                +0.071          +0.053
scan shift setup, slow (ns)     +21.108         +19.193
static IR drop                  0.116%          0.105%
power on the workload (mW)      63.03           62.43
synthesized cells               49,007          49,007
placed cell area (mm2)          0.897           0.894
wire (m)                        3.33            3.31
mutants caught (all, control)   29/30, 19/20    29/30, 19/20
workload span (cycles)          148,980         148,980
==============================  ==============  ==============

``make compare-timing`` put all twelve of the flow's worst slacks of each
level within 1 ps of sign-off's, on the same endpoints. The worst setup
paths are the base's Farrow quadratic step from ``mu_delay[0]`` (+0.231 ns)
and the read of ``u_buf1`` into its register (+0.237 ns), and the second
revision's Farrow linear step (+0.118 ns); ``paths_base_g114.rst`` and
``paths_revb_g114.rst`` list them, generated from these runs.

Clock arrivals
--------------

``make clock-report`` on each final layout (latest rising edges over the
corners, extracted wires), the grade's answer to finding G2. The read
registers of the second revision arrive 0.133 ns after the engine's gated
branch on average and 0.466 ns after the SRAMs, so the tree keeps the
released relation in direction, with less skew than the 1.x layout's
0.595 ns between the read registers and the butterfly; every crossing was
timed with it and met.

=====================================  ==============  ==============
arrival, mean (ns)                     base            second rev.
=====================================  ==============  ==============
SRAM clock pins                        1.326           1.459
wrapper read registers                 1.652           1.925
operand registers                      1.619           1.797
engine, gated branch                   1.616           1.792
read registers after the gated branch  +0.036          +0.133
  (latest less earliest, both ways)    +0.430, -0.192  +0.273, -0.092
=====================================  ==============  ==============

The added bench through sign-off's bench and gate-level checks on each
final layout's netlists (``make xbench-levels``):

.. code-block:: text

   ova_rx_g114       PASS  bench  8 of 8 items   PASS  gatesim  8 of 8 items, 339 s
   ova_rx_revb_g114  PASS  bench  8 of 8 items   PASS  gatesim  8 of 8 items, 370 s

Not done here: the clean-checkout ``make signoff`` of all six levels, which
would sign off both grade levels in one run each.
