Speed grade 114: first timing and the RTL it called for
=======================================================

The grade's first timing of both revisions is the report of the clock tree
stage (``make screen-base-g114``, ``make screen-revb-g114``): propagated
clocks on the placed layout, slow corner for setup and fast for hold, with
scan stitched, the clock gates in, 5% OCV and the SDC's uncertainty, at
clk_core 8.741 ns. The flow repairs setup and hold after the tree, so the
figures include that repair. The bound for an RTL fix was 5% of the period
(0.437 ns of negative slack).

Before the screen, the second revision's front-end region was moved 70 um
further south (``flow/g114.tcl``), because the grade's netlist would have
filled it to 88% before placement. Its placed density came out at 84.5%,
against 88.7% for the 1.x netlist in the 1.x region, and the floorplan check
now fails a grade layout above 85%.

First screen
------------

The first grade netlist had the operand registers and the registered
``own_out_jones`` of the plan.

======================  ==============  ==============
after the tree          base            second rev.
======================  ==============  ==============
setup, slow (ns)        +0.191          -1.087
hold, fast (ns)         +0.088          +0.016
worst unit              ``u_buf0``      ``u_buf3``
======================  ==============  ==============

Every path below -0.2 ns in the second revision ran from the engine's
``pass`` register through the pair bit and the write-address logic
(``fft_addr``), then through the wrapper's address multiplexer to the
address registers of ``u_buf1`` to ``u_buf3`` and ``u_resp1``, ``u_resp3``
and ``u_resp5``, a millimetre west and south:

.. code-block:: text

   u_fft_engine.pass[0]/Q                         2.230
   ... pair bit, 17 cells of fft_addr ...          6.028
   _064972_/Y (sg13g2_a21oi_1), the long wire      7.849
   _064976_/Y (sg13g2_nand2_2)                    10.312
   u_buf3.addr_q[3]/D                             10.808
   required                                        9.721
   slack                                          -1.087

The crossing spends 4.3 ns in logic before the wire, so no placement of
the engine could meet it. The write words are now registers in the engine,
loaded from the count that the next cycle holds (``doc/plan.rst``, section
"Speed grade 114"). Every write keeps its cycle, so no latency changes, and
the crossing starts at a register.

Second screen
-------------

======================  ==============  ==============
after the tree          base            second rev.
======================  ==============  ==============
setup, slow (ns)        +0.340          +0.379
hold, fast (ns)         +0.056          +0.012
worst units             ``u_rec2``,     ``u_resp1``,
                        ``u_buf1``      ``u_buf2``
Farrow steps (ns)       +0.349          +0.471
======================  ==============  ==============

Both revisions meet the period after the tree, so the routing went ahead
with no further RTL change. The Farrow linear step, which the plan left to
the layout's repair, shows among the worst units of the base (from
``mu_delay[1]`` to ``u_detector_x.u_linear.out``) but meets, so the
per-detector copies of ``mu_delay[1]`` were not added. The tracker's
recurrence stays one cycle and met in both (``u_phase_tracker`` +0.514 ns
in the second revision).

Both screens used the grade's netlists synthesized at 8.741 ns. The frozen
bench passed all twelve runs on each RTL at 8.741 ns, with the assertion on
``own_out_jones`` in every cycle.
