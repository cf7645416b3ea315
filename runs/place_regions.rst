Placement: regions, repair and timing
=====================================

These runs took the synthesized netlist through the placement stages for both
outline revisions, with ``make place-base`` and ``make place-revb`` side by
side at four threads each (about 50 s each). The final figures are for the
netlist of 48,163 cells (inputs hash ``f6defe49``); the two experiments on
legalization and timing repair ran on the previous netlist of 51,603 cells.

Legalization across regions
---------------------------

The placer treats every region as a fence in both directions. Global placement
still leaves some free cells inside regions and keep-outs, and the repairs put
each new buffer into its driver's group, even where the buffer stands by loads
a millimetre away. Legalization then carried such cells across the block: one
buffer went 1,356 um from the south channel to the engine region's corner.

The fix is to settle cells before each legalization. A cell that the netlist
does not tie to a region joins the region it stands in, or the nearest within
150 um if it stands in a keep-out, and leaves any other.

=================================  ================  ================
base, 51,603 cells                 no settling       settling
=================================  ================  ================
largest move at legalization       1,356 um          762 um
average move                       11.1 um           2.3 um
worst setup slack after placement  +0.194 ns         +0.893 ns
=================================  ================  ================

The remaining long moves belong to a few cells that global placement leaves
inside a macro or the notch.

Repair
------

Synthesis leaves design rules to the layout. On the first netlist, right
after global placement, the output of the core reset's test multiplexer drove
1,655 reset pins unbuffered, and its recovery slack read -104.75 ns. Design-rule repair after global
placement takes the worst slack there to a few nanoseconds, mostly on the
wires that cross to the macros' wrappers. Timing repair after stitching
closes them:

=======================================  ================  ================
base, 51,603 cells, after legalization   design rules      and setup repair
=======================================  ================  ================
worst setup slack                        -1.394 ns         +0.893 ns
worst unit                               record writer     none below +0.89
placed utilization                       50.5%             49.7%
=======================================  ================  ================

On the current netlist the timing repair remapped logic onto weak cells that
then drove the millimetre wires to the wrappers (an ``a21oi_1`` with 0.19 pF
and a 2.5 ns slew). Capping wires at 400 um in design-rule repair, and a
second round of design rules and setup, mended that.

Engine region
-------------

With the front end in the whole column and the engine under the tables alone,
the engine's address paths into ``u_buf2`` and the response wrappers crossed
the column and missed in the second revision. The front end now takes the
upper column and the record channel, and the engine reaches west to the
double row:

===================================  ================  ================
worst setup slack, 48,163 cells      engine under      engine reaching
                                     the tables        the double row
===================================  ================  ================
base                                 +0.324 ns         +0.457 ns
second revision                      -0.787 ns         +0.502 ns
===================================  ================  ================

Result
------

=============================================  ================  ================
figure                                         base              second revision
=============================================  ================  ================
worst setup slack after global placement       -3.479 ns         -2.187 ns
worst setup slack after detailed placement     +0.457 ns         +0.502 ns
total negative slack after detailed placement  0                 0
placed utilization, L-shaped core              50.59%            55.53%
largest and average move at legalization       670 um, 2.7 um    808 um, 2.8 um
scan chains 0 to 6, chain 7                    943 to 944, 192   943 to 944, 192
=============================================  ================  ================

Timing is at the slow corner with ideal clocks, scan flip-flops, the clock
gates, the SDC's 5% derate and its clock uncertainty. ``make check-floorplan``
passed both DEFs, and ``make compare-pins`` passed (220 pins, 69 on the south
edge). A copy of the second revision's DEF with ``reg_wdata[5]`` moved by two
tracks failed it:

.. code-block:: text

   reg_wdata[5]: Metal3 (0.0, 1256.96, 0.8, 1257.16) became Metal3 (0.0, 1257.8, 0.8, 1258.0)
   PIN COMPARISON FAILED (1 differences): 220 pins, 69 of them on the south edge

The worst paths per unit are in ``build/pnr_<revision>/reports/6_detail_place_units.rpt``
and ``_unit_paths.rpt``. Units below 1 ns of slack:

==============================  ================  ================
unit                            base (ns)         second revision (ns)
==============================  ================  ================
``u_farrow_resampler``          0.534             0.502
``u_phase_tracker``             0.544             0.515
``u_rec0`` to ``u_rec3``        0.589             0.550
``u_buf0`` to ``u_buf3``        0.591             0.594
``u_fft_engine``                0.802             0.725
``u_resp0`` to ``u_resp5``      0.848             0.758
``u_jones_unit``                0.947             0.892
==============================  ================  ================

The front end sets the slack inside its own logic: the divider quotient into
the Y detector's cubic stage, and the X detector's quadratic into linear
stage. The base's worst path is the FIFO's write pointer to ``m_res_tlast``,
through combinational logic into the 4.8 ns output budget.

.. image:: place_base.png

Not checked: the clock tree, routing and sign-off, which come after these
stages. The second revision's utilization has no bound of its own; its front
end region holds 79% of its area in netlist cells.
