Routing: first clean route of the base outline
==============================================

This run took the base outline from the placement with the wrapper strips
(``runs/place_wrappers.rst``, 47,861 netlist cells), with the flow of commit
39eda73, through
the clock tree, global and detailed routing, finishing and the ECO stage,
with ``make place-base PNR_THREADS=8``, then ``make
build/pnr_base/9_detail_route.odb GLOBAL_ROUTE_ARGS=-allow_congestion
ROUTE_THREADS=8``, ``make build/pnr_base/final.gds`` and ``make eco-base``.
The whole chain took under five minutes. Figures come from the stage logs
and ``reports/<stage>_timing.rpt`` in ``build/pnr_base``.

Cause of the change
-------------------

The two earlier runs (``runs/route_1.rst``, ``runs/route_2.rst``) routed a
placement in which the SRAM wrappers' registers stood up to 2.3 mm from their
macros, and in which the record channel was as high as the south channel.
Their read paths missed by 4 to 7 ns, and the wires to the distant registers
crowded the channels' east ends and the Metal5 tracks over the macro rows:
the detailed router stopped at 474 and 184 violations. With every wrapper's
registers in a strip at its pin edge and 55% of the height between the rows
given to the record channel, the same router settings converge.

Figures
-------

=====================================  ==================  ==================
stage                                  setup (slow, ns)    hold (ns)
=====================================  ==================  ==================
detailed placement (ideal clocks)      +1.097              -
clock tree (placement estimates)       +0.695              +0.030
global route, after repair             +0.283              +0.100
detailed route (extracted)             +1.079              -0.187
ECO                                    +0.765              +0.100
=====================================  ==================  ==================

- Clock tree, as the tree builder reports it: ``clk_core`` skew 73 ps and
  largest slew at a register 92 ps, ``clk_reg`` skew 23 ps. Our clock report
  below times the routed tree instead.
- Global route: after incremental routing 18 gcell edges stay over the
  adjusted capacity by one track each, all with free tracks, so the stage
  ran with ``-allow_congestion``. Without that switch the stage stops on any
  overflow, which ``make route-base`` will do until the last edges are
  cleared.
- Detailed route: 744 violations after the first iteration, none after the
  fifth and the repairs; 208 antenna violations found and repaired to none.
- Hold after routing missed on register-to-SRAM address paths at both corners
  (``u_buf2.addr_q[2]`` to ``u_buf2.u_macro/A_ADDR[2]``, -0.094 ns at the
  fast corner, the SRAM's hold time being 0.323 ns).

.. code-block:: text

   stage 9_detail_route: setup 1.079 ns, hold -0.187 ns
   slow  setup WS    1.079  TNS      0.000   hold WS   -0.187  TNS     -6.738
   fast  setup WS    3.453  TNS      0.000   hold WS   -0.094  TNS     -3.591

ECO
---

``flow/11_eco.tcl`` repairs setup and hold on the routed database (hold in
both modes), legalizes only what changed, and routes again the 6,911 nets
whose cells were added, resized or moved. The router ended with no violation,
and the 87 antenna violations it found were repaired.

.. code-block:: text

   stage 11_eco: setup 0.765 ns, hold 0.100 ns
   slow  setup WS    0.765  TNS      0.000   hold WS    0.248  TNS      0.000
   fast  setup WS    3.028  TNS      0.000   hold WS    0.100  TNS      0.000

Own checks on the final netlist
-------------------------------

``make backend-checks`` on ``final.v`` (the ECO's netlist):

.. code-block:: text

   scan shift: 8 chains, 2757 bits checked, 0 mismatches
   reset: 0 clk_core and 0 clk_reg samples with an unknown control output
   clock     pins      count   min(ns)  mean(ns)   max(ns)  skew(ns)   from mean
   clk_core  ports       987     0.857     0.916     1.017     0.160       0.108
   clk_reg   ports        79     0.474     0.483     0.493     0.019       0.010

The slack above is the flow's own, from its extraction; the sign-off
command extracts afresh and is the judge.
