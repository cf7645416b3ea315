ECO 1: clip counter on both released layouts
============================================

ECO 1 adds ``CLIPPED`` (0x015, ``doc/interface.rst``, section "Clipped
words") to the routed databases of release 1.0 of both outline revisions.
The patches in ``eco/`` go onto a copy of the 1.0 sources under
``build/eco1/src``, the 1.0 synthesis script synthesizes the copy, and the
stages ``12_eco1_place``, ``13_eco1_route`` and ``14_eco1_finish`` take each
revision's ``final.odb`` of release 1.0 to the ECO level's GDS
(``flow/eco.mk``). Release 1.0's sources, scripts and layouts stay as they
are: each 1.0 rebuild is compared byte for byte with the checksums in
``signoff_3.rst``.

Figures below are from the sign-off runs of the two ECO levels
(``make signoff-base-eco1 RECORD=1`` and ``make signoff-revb-eco1 RECORD=1``,
side by side, on commit ``9f0d96d`` with the finish stage's extraction that
``796c724`` commits) unless a section names another run; the release run of
1.1 is in the README.

What the ECO changed
--------------------

The patched netlist has 48,411 cells against 1.0's 48,325. The cones of the
17 new registers (``u_adc_input.clipped``, ``u_cfg_bridge.count_clipped[15:0]``)
and of the 16 answer register bits whose input changed
(``u_cfg_bridge.ans_rdata[15:0]``) are copied from it by register name, back
to the registers, ports and macros that the routed database already has.
The 1.0 logic that only fed the old ``ans_rdata[15:0]`` inputs goes.

==================================  ===========  ================
figure (sign-off ``frozen``)        base         second revision
==================================  ===========  ================
cells added                         386          364
of them by the ECO repair round     20           0
cells removed (replaced logic)      187          186
growth, added less removed          199          178
start cells moved or resized        0            0
nets rerouted                       1,134        999
antenna violations after routing    0            0
==================================  ===========  ================

``cells_added`` is above the plan's 150 to 250 because the copied cones
rebuild the low half of the answer multiplexer from the patched netlist
(about 190 cells) beside the 187 (186) of the old one that go. The growth is
within the plan's range, and the levels hold it as the goal ``eco_growth``
together with ``cells_moved`` = 0 and ``cells_resized`` = 0.

New clock sinks
~~~~~~~~~~~~~~~

Every new flip-flop takes an ungated ``clk_core`` leaf with fewer than 8
loads whose driver stands within 80 um. The base's engine leaves near the
counter are full, so five counter bits share one new leaf buffer, a copy of
the neighbouring leaf buffer ``clkbuf_leaf_299_clk_core`` (``sg13g2_buf_2``)
on its own input net ``clknet_6_46__f_clk_core``. In the second revision one
bit takes a new leaf buffer (``sg13g2_buf_1``, on ``clknet_7_60__f_clk_core``).
``build/pnr_<revision>_eco1/reports/eco1_clock_leaves.txt`` lists each sink.

================================  ======================================  ======================================
                                  base                                    second revision
================================  ======================================  ======================================
sinks on old leaves               12, on 12 leaves, 2 to 8 loads after    16, on 14 leaves, 2 to 6 loads after
sinks on the new leaf             5 (``count_clipped[1,3,4,9,10]``)       1 (``count_clipped[6]``)
farthest leaf driver              74.6 um (old), 127.7 um (new leaf)      31.0 um
new sinks' arrival from the mean  -0.041 to +0.083 ns                     -0.025 to +0.025 ns
old registers' arrivals           0.937 to 2.092 ns                       0.771 to 2.234 ns
================================  ======================================  ======================================

Arrivals are ``make eco-clock-sinks`` on the final layouts: the latest
rising edge over both corners, extracted wires, propagated clocks. The check
fails where a new sink lies outside the old registers' span; none does.

Scan chains
~~~~~~~~~~~

Each new flip-flop goes in after the nearest ``clk_core`` chain member and
takes the link's last net, so the buffers and inverter pairs on the link
keep their loads. Both revisions put 12 into chain 3 and 5 into chain 4:

=====  ===  ===  ===  ===  ===  ===  ===  ===
chain  0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
1.0    900  900  900  900  901  901  901  192
ECO 1  900  900  900  912  906  901  901  192
=====  ===  ===  ===  ===  ===  ===  ===  ===

The scan shift simulation of each ECO level reads the ECO's own chain
report and passed through all eight chains (2,840 bits, no mismatch).

Placement
~~~~~~~~~

The base's engine region took every new cell; seven flip-flops moved up to
123.9 um from their first place. In the second revision the engine region
has no piece of row wide enough for two of the flip-flops, so each new
flip-flop in turn took the place that moved it least over its own region,
the others and the free rows: ten stayed in the engine region and the rest
went to the neighbouring ``u_twiddle`` strip and front-end region, up to
212.5 um from their first place, and ``count_clipped[7]`` to 429.3 um. The
gates then fitted in the regions. That bit's paths meet timing (below), but
it is the ECO's longest wire to the counter.

Timing through the new logic
----------------------------

``make eco-paths`` (one session per mode and corner, extracted wires),
worst path through any cell that the start lacks:

==============  ======================================  ======================================
                base                                    second revision
==============  ======================================  ======================================
setup, slow     +1.184 ``u_span_control.state[2]`` to   +0.529 ``u_span_control.state[0]`` to
                ``ans_rdata[6]``                        ``ans_rdata[6]``
setup, typical  +4.524, same path                       +4.144, same path
setup, fast     +6.378, same path                       +6.095, same path
hold, slow      +0.370 ``u_buf2.din_q[17]`` to the      +0.701 ``count_clipped[9]`` to
                macro                                   ``taper_len[0]``/SCD
hold, typical   +0.232 ``u_resp1.men_q`` to the macro   +0.407, same path
hold, fast      +0.126 ``u_resp0.addr_q[7]`` to the     +0.238 ``count_clipped[13]`` to
                macro                                   ``ans_rdata[31]``/SCD
shift, setup    +19.489 (slow), ``rst_reg_n`` to        +19.390 (slow), same path
                ``ans_rdata[6]``
==============  ======================================  ======================================

The base missed setup after routing (-0.246 ns at the slow corner). Its
repair round, with every start cell ``dont_touch`` and locked, added 12
buffers and inverters (``rebuffer*``) and 8 hold buffers (``hold*``), among
them ``hold45215`` on ``u_buf2.din_q[17]``'s path to its SRAM, and met every
scene (+0.409 ns). The base's worst hold paths through new logic run through
those hold buffers. The second revision met every scene after routing and
needed no repair round.

Before and after
----------------

Sign-off figures of 1.0 (``signoff_3.rst``) and ECO 1 (the release 1.1 run,
``signoff_4.rst``, which rebuilt the same ECO layouts byte for byte):

==============================  =========  =========  =========  =========
figure                          base 1.0   base ECO   revb 1.0   revb ECO
==============================  =========  =========  =========  =========
setup, functional, slow (ns)    +0.411     +0.409     +0.142     +0.138
hold, functional, fast (ns)     +0.081     +0.065     +0.066     +0.074
setup, scan shift, slow (ns)    +21.394    +19.489    +20.321    +19.394
hold, scan shift, fast (ns)     +0.052     +0.056     +0.053     +0.055
synthesized cells               48,325     48,411     48,325     48,411
placed cell area (mm2)          0.884      0.887      0.884      0.887
wire (m)                        3.311      3.349      3.295      3.330
power on the workload (mW)      56.50      56.64      56.62      56.76
clock skew (ns)                 0.409      0.409      0.587      0.587
static IR drop                  0.084%     0.084%     0.083%     0.083%
DRC, LVS                        clean      clean      clean      clean
==============================  =========  =========  =========  =========

Both ECO levels gave SIGNOFF PASS with every check in full: the bench, RTL
and gate simulation, coverage and mutants on the patched design, equivalence
of the ECO netlist with the patched RTL, ``frozen`` (ports, pins, pin order,
outline, placement, clock tree) with the exceptions of
``signoff/ova_rx_eco1.frozen.toml`` and ``signoff/ova_rx_revb_eco1.frozen.toml``,
timing in both modes at every corner, DRC and LVS. The own checks passed on
both: the floorplan check, the kept pins (each ECO layout identical to its
1.0 layout; the second revision's against the base ECO layout with the
offset), the frozen exceptions against the stage reports, the scan shift and
four-state simulations, the clock report and the new sinks, the views and
models, and the flow's twelve worst slacks against sign-off's (within 50 ps).

What failed on the way
----------------------

- The first place stage called the 1.0 flow's region settling, which also
  moves start tie cells beside their loads; a tie cell of ``u_rec3`` moved
  and legalization stopped. The ECO now puts only new cells into regions.
- With the 80 um reach, five of the base's counter bits found no leaf with
  room, and the stage stopped. The plan's single new leaf buffer followed.
- The chain walk stopped in chain 2 at ``u_adc_input.word_valid``: its link
  passes a buffer tree of more than 32 nets and, elsewhere, inverter pairs
  that timing repair left. The walk now goes breadth first through
  buffers and inverters over up to 4,000 nets.
- The second revision's engine region could not take two of the
  flip-flops. The first fallback, all flip-flops into the free rows between
  regions, moved one 704 um and spread the new leaf's four flops over
  600 um; sign-off ``clocks`` failed with 327 ps of clock slew at
  ``count_clipped[1]/CLK`` (limit 150 ps). A try with a stronger new leaf
  buffer (``sg13g2_buf_8``) cured that but slowed the base's core reset
  recovery path to -0.463 ns, which the repair round could not mend; it was
  dropped. Placing each flip-flop where it moves least fixed both.
- The legalizer moves every cell that is not fixed, whatever its status, so
  cells held out of a pass now wait locked outside the rows, and the
  placement check runs only after the last pass.
- The finish stage wrote no parasitics, so the flow's timing report of the
  ECO levels had none to read; the stage now extracts.
- Two ECO builds started side by side rebuilt the patched copy at once and
  one found its patch half applied. ``make signoff`` builds the copy and its
  synthesis before the two revisions start.
