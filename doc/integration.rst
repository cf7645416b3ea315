Buckram-OVA receiver: integration
=================================

The receiver ``ova_rx`` goes into the chip's top level as one hard block in
IHP SG13G2. It holds 16 SRAM macros, runs on two asynchronous clocks and has a
scan shift mode. Its outline is an L, the bounding rectangle less a notch at
the northeast corner, and the notch is left to the ADC capture block
(:doc:`floorplan`, section "Outline"). These notes say what we hand over for
each outline revision and what the top must do with it.

Views
-----

``make views-base`` and ``make views-revb`` write the views of each revision
into ``build/views_base/`` and ``build/views_revb/`` (``VIEWS_PREFIX`` moves
them, as in ``make views-base VIEWS_PREFIX=build/views_trial_``). They start
from the routed layout of the revision (``build/pnr_<revision>/final.*``), and
make runs the layout flow up to it first where it is out of date. A stamp over
the routed layout, the flow scripts and the constraints decides what is
rebuilt, so a new route rebuilds every view.

==============================  ===================================================================
file                            contents
==============================  ===================================================================
``ova_rx.gds``                  the layout, a copy of the flow's final GDS
``ova_rx.lef``                  abstract: L outline, pins with their antenna figures, obstructions
``ova_rx.v``                    routed netlist, flat, without fill cells
``ova_rx.cdl``                  SPICE netlist (CDL) for LVS at the top, with supply ports
``ova_rx_slow.spef``            parasitics at the slow corner
``ova_rx_typ.spef``             parasitics at the typical corner
``ova_rx_fast.spef``            parasitics at the fast corner
``ova_rx_func.sdc``             functional constraints, plain SDC
``ova_rx_shift.sdc``            scan shift constraints, plain SDC
``ova_rx_slow.lib``             functional timing model at the slow corner
``ova_rx_typ.lib``              functional timing model at the typical corner
``ova_rx_fast.lib``             functional timing model at the fast corner
``ova_rx_shift_slow.lib``       scan shift timing model at the slow corner
``ova_rx_shift_fast.lib``       scan shift timing model at the fast corner
``logs/``, ``work/``            one log for each tool session, and the intermediate files
==============================  ===================================================================

The flow writes the views only for a die whose lower-left corner is at
(0, 0), and stops otherwise (``views: the die starts at ...``).

The figures below come from the views that the release run built (``make
signoff`` from a clean checkout of ``ed571eb``, ``runs/signoff_3.rst``), read
from the views and the session logs in ``build/views_base`` and
``build/views_revb``.

Release 1.1: views with ECO 1
-----------------------------

Release 1.1 adds the clip counter ``CLIPPED`` (:doc:`interface`, section
"Clipped words") to both revisions by ECO 1 on their released layouts. Its
levels are ``ova_rx_eco1`` (base) and ``ova_rx_revb_eco1`` (second
revision). ``make views`` builds the views of all four levels;
``make views-base-eco1`` and ``make views-revb-eco1`` build one ECO level's
into ``build/views_base_eco1/`` and ``build/views_revb_eco1/``, from
``build/pnr_<revision>_eco1/final.*``, with the same files as above.

Only the release 1.1 views carry the change. Against release 1.0's views of
the same revision (the files of each level's views, compared with
``diff`` after the ECO runs that ``runs/eco1.rst`` records):

==============================  ===================================================================
view                            release 1.1 against 1.0
==============================  ===================================================================
``ova_rx.lef``                  identical: same outline, pins and obstructions
``ova_rx.gds``                  the ECO layout: new cells and rerouted nets inside the same outline
``ova_rx.v``, ``ova_rx.cdl``    the ECO netlist: the 17 new flip-flops, the new logic, one new leaf
                                buffer and the base's repair-round buffers
``ova_rx_*.spef``               new, from the ECO layout's extraction
``ova_rx_func.sdc``,            the same constraints; only the reference register that
``ova_rx_shift.sdc``            ``-reference_pin`` names has changed
``ova_rx_*.lib``                new timing models of the ECO layout, checked against its flat timing
==============================  ===================================================================

The top can therefore keep its floorplan and pin plan and swap the netlist,
parasitics, models and GDS. The ports, their edges and order are those of
release 1.0, and ``make compare-pins-eco1`` holds each ECO layout's die and
pins identical to its 1.0 layout's.

Release 2.0: speed grade 114
----------------------------

The speed grade runs ``clk_core`` at 8.741 ns (114.4 MHz) with a 57.2 MS/s
ADC, with release 1.1's function, ``CLIPPED`` included, and the same cycle
behaviour at every port (:doc:`plan`, section "Speed grade 114"). Its levels
are ``ova_rx_g114`` (base) and ``ova_rx_revb_g114`` (second revision).
``make views-base-g114`` and ``make views-revb-g114`` build their views into
``build/views_base_g114/`` and ``build/views_revb_g114/`` with the same
files as above.

Each grade level is a drop-in for its revision's 1.x block. Its die, core,
pins and pin order are its 1.0 layout's, which sign-off's frozen check
(ports, pins, pin order, outline against the routed 1.0 layout) and ``make
compare-pins-g114`` hold, so the abstract's outline, pins and obstructions
are the same and the top keeps its floorplan and pin plan. The netlist,
parasitics, GDS, timing models and constraints are new: the SDC's period is
8.741 ns, and the port budgets stay in nanoseconds (ADC stream 3.4 ns,
result stream and its ready 4.8 ns, register port 18 ns), so the top keeps
the same margins in a shorter cycle.

The grade draws more supply current. Its sign-off power on the workload was
63.03 mW in the base and 62.43 mW in the second revision, against
56.64 mW and 56.76 mW for release 1.1, and its static drop inside the block
0.116% and 0.105% against the block's share of 1% (the release 2.0 run,
``runs/signoff_7.rst``, which signs off the second revision's grade level
and leaves the base's OPEN on the RTL check alone). The top's share of the IR-drop
budget (2% from the bumps or pads to the block's TopMetal1 pins, below) was
measured with the 1.x current, so the top must rerun its drop analysis with
the grade's power before it takes the grade.

Release 2.1: mended RTL
-----------------------

Release 2.1 mends the RTL of all six levels (:doc:`plan`, sections "Clocks
and resets", "Bridge" and "Phase tracker") and lays each out again, so every
view is built again from the new layout: netlist, parasitics, timing models,
GDS, abstract and the SDC's reference registers. The floorplan scripts are unchanged, and each
level's layout checks hold its die and pins as before: the second revision's
kept pins to the base's (``make compare-pins``), and each ECO and grade
level's die and pins to its 1.0 layout's (``make compare-pins-eco1``,
``make compare-pins-g114``). The port behaviour that moves is stated in
:doc:`interface` (port rules, "Accesses that can meet" and "Reset
release"): an access with the core when the register side sees a core
reset is answered as performed if the core performed it, a table write then
being in the table, and otherwise refused at most seven cycles after the
reset is seen; an access sampled at the last ``clk_reg`` edge before the
register side sees a core reset, and not yet with the core, is refused one
edge later than in release 2.0; and a stop of the stream before a recorded
sweep's record is full abandons the span. Power on the workload is 56.2 to 56.4 mW
for the 1.x levels and 62.0 and 62.5 mW for the grade (``runs/signoff_8.rst``,
``runs/signoff_9.rst``).

The timing models of ``ova_rx_revb`` and ``ova_rx_g114`` ask for 31 and
33 ps more hold on ``m_res_tready`` at the slow corner than flat timing of
the block finds, beyond the 15 ps that ``make check-models-<level>``
allows. The error is on the safe side: a top timed with the model sees
that hold as tighter than it is.

Release 2.2: bridge after a short core reset
--------------------------------------------

Release 2.2 mends the bridge in all six levels (:doc:`plan`, sections
"Clocks and resets" and "Bridge") and lays each out again, so every view is
built again as for release 2.1, with the same dies, pins and floorplan
scripts. One port outcome moves (:doc:`interface`, "Accesses that can
meet"). After a core reset shorter than a ``clk_reg`` cycle, an access sent
to the core at the edge at which the register side sees the reset is now
refused: ``reg_ack`` with ``reg_rdata`` = 0 and ``ACCESS_ERR`` set, or a
``STATUS`` read with ``CORE_RESET`` 1. In release 2.1 the core could perform
it ahead of the register file's copy, so that a read returned the cleared
configuration without ``ACCESS_ERR`` and a ``RUN`` write could start a span
on the cleared gate. The top needs no change. Power on the workload is
56.5 to 56.8 mW for the 1.x levels and 62.6 and 63.1 mW for the grade, up
to 0.6 mW above release 2.1 (``runs/signoff_10.rst``). The two ECO 1 levels
of release 2.2 are not signed off: sign-off's equivalence check leaves part
of the resampler's multiplier undecided on them, while its RTL check and
gate-level simulation pass. The README gives each level's state.

Placement in the top
--------------------

Each revision is placed by its lower-left corner. The abstract has no ORIGIN
statement, which LEF reads as 0 0, and has ``FOREIGN ova_rx 0 0``. The GDS
cell, the DEF and the abstract share that frame.

========================  ======================  ======================  ==============================
revision                  bounding box (um)       notch (um)              notch in the block's frame (um)
========================  ======================  ======================  ==============================
base                      2500.32 x 1666.98       833.28 x 555.66         (1667.04, 1111.32) to the corner
second revision           2500.32 x 1606.50       833.28 x 555.66         (1667.04, 1050.84) to the corner
========================  ======================  ======================  ==============================

The second revision is the base less a south strip of 60.48 um. To keep its
kept pins (west, notch and result pins) and the notch where the base's are,
its origin goes at the base's origin plus (0, 60.48 um). The result pins on
the south edge then stand 60.48 um higher than in the base.

Abstract
--------

The abstract gives the L as the outline, in two rectangles on the OVERLAP
layer, while SIZE stays the bounding box. Metal1 to TopMetal1 are obstructed
over the same two rectangles, so the notch is free on every layer, and the
capture block can be placed and routed there from the abstract as delivered.
TopMetal2 is free over the whole block. A placer that reads only SIZE sees the
bounding box and must be told that the capture block may stand in the notch.

The ADC pins stand on the notch's east-facing edge (x = 1667.04), on Metal3,
with their centres from y = 1300.32 to 1478.40 in the base and 1239.84 to
1417.92 in the second revision.

Inside the block the notch is a placement blockage, with Metal1 to Metal4
obstructed from 1 um inside its edges and Metal5 and above from half the core
margin outside them. A wire may therefore run in the first micron of the notch
on Metal1 to Metal4, and ``make check-views`` fails on any wire or via there
(see below).

Pins and supply pins
--------------------

The block has 222 pins, the 220 signal ports of :doc:`interface` and the two
supply pins. ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4 um wide,
alternating every 37.8 um from a first VSS strap centred at x = 35.68 um (32
shapes of VDD and 33 of VSS in both revisions). The straps stop short of the
notch. The top joins them from its TopMetal2 straps by vias alone (a macro
grid with only ``add_pdn_connect``). The SRAMs' supply pins are joined inside
the block.

IR drop
-------

The specification's static IR drop limit of 3% per rail is shared between
levels, because their drops add (``doc/plan.rst``, section "Supply drop").
The block keeps 1% from its TopMetal1 supply pins to the cells, measured at
sign-off with ideal supplies at those pins: 0.084% (1.0 mV) in the base and
0.083% in the second revision in the release run. The top may use 2% (24 mV
at 1.2 V) from its bumps or pads to the block's TopMetal1 supply pins, at
every pin, and must connect every one of them.

Clocks and ports
----------------

========  ==================  =================  ================
clock     period              setup uncertainty  hold uncertainty
========  ==================  =================  ================
clk_core  9.615 ns (104 MHz)  0.3 ns             0.05 ns
clk_reg   40 ns (25 MHz)      1.0 ns             0.05 ns
========  ==================  =================  ================

The two clocks are asynchronous. Every crossing between them is bounded
inside the block by ``set_max_delay`` with ``-ignore_clock_latency``.

The clock latencies below are the routed database's propagated clocks on the
extracted wires. The mean is over the rising-edge registers, with the SDC's
``sg13g2_buf_4`` driving the clock port, as the port budgets count it
(``logs/func.log``). The earliest and latest are the functional models'
clock-tree paths to registers and macros, from the port at 0 ns input
transition.

=========  ======  ==============  =================  ==============  =================
revision   corner  clk_core mean   clk_core earliest  clk_reg mean    clk_reg earliest
                   (ns)            to latest (ns)     (ns)            to latest (ns)
=========  ======  ==============  =================  ==============  =================
base       slow    1.725           0.836 to 1.936     1.035           0.963 to 0.981
base       typ     1.085           0.537 to 1.213     0.689           0.645 to 0.656
base       fast    0.719           0.365 to 0.793     0.483           0.456 to 0.464
revb       slow    1.692           0.591 to 1.985     1.102           1.018 to 1.042
revb       typ     1.071           0.398 to 1.300     0.719           0.672 to 0.687
revb       fast    0.712           0.285 to 0.900     0.496           0.469 to 0.479
=========  ======  ==============  =================  ==============  =================

The port budgets are the time that the top may use outside the block. Each
counts from the clock arrival at one reference register, the one nearest the
mean arrival (see "Constraints"), not from the clock port, so the top's clock
tree must allow for that latency.

====================================================  ========  ============  ============
ports                                                 clock     input (ns)    output (ns)
====================================================  ========  ============  ============
``s_adc_*``                                           clk_core  0.0 to 3.4
``m_res_tready``                                      clk_core  0.0 to 4.8
the other ``m_res_*``                                 clk_core                0.0 to 4.8
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  clk_reg   0.0 to 18.0
``reg_rdata``, ``reg_ack``                            clk_reg                 0.0 to 18.0
``rst_core_n``, ``scan_en``, ``test_mode``            clk_core  0.0 to 3.846
``scan_in[6:0]``                                      clk_core  0.0 to 3.846
``scan_out[6:0]``                                     clk_core                0.0 to 3.846
``rst_reg_n``, ``scan_in[7]``                         clk_reg   0.0 to 16.0
``scan_out[7]``                                       clk_reg                 0.0 to 16.0
====================================================  ========  ============  ============

The budgets of 3.846 ns and 16.0 ns are 0.4 of the clock's period. In the
shift mode every port has 20 ns (0.4 of 50 ns). The SDC drives every input
with an ``sg13g2_buf_4`` and loads every output with 20 fF.

Each reset port also clears the first stage of the other clock domain's
reset copy. ``rst_core_n`` must reach the clk_reg copy within 13.461 ns, and
``rst_reg_n`` the clk_core copy within 25.615 ns (the port's budget plus one
clk_core period), with no hold check.

Constraints
-----------

The delivered SDC files hold plain SDC commands, which any timer reads alone.
They follow from the project's constraints as sign-off reads them:
``ova_rx_func.sdc`` from ``constraints/ova_rx_func.sdc`` and
``ova_rx_shift.sdc`` from ``constraints/ova_rx_shift.sdc``. Each is written in
one session on the routed database, with the clock tree marked as built
(``::clock_tree_built`` at 1), the Liberty files and the SPEF of all three
corners loaded, the project's SDC read, and then ``write_sdc``. The project's
SDC works out the reference register as it is read, and ``write_sdc`` gives it
as ``-reference_pin`` of every ``set_input_delay`` and ``set_output_delay``.
With the three corners loaded the reference is the register whose clock
arrival lies nearest the mean at every corner.

=========  ========  ==============================================
revision   clock     reference pin (both modes)
=========  ========  ==============================================
base       clk_core  ``u_phase_tracker.u_cordic.xs[2][15]$_DFF_P_/CLK``
base       clk_reg   ``u_reg_port.reg_rdata[6]$_DFF_PN0_/CLK``
revb       clk_core  ``u_phase_tracker.u_cordic.zs[2][10]$_DFF_P_/CLK``
revb       clk_reg   ``u_reg_port.grid_step[1]$_DFFE_PN0P_/CLK``
=========  ========  ==============================================

The pins are from ``logs/func.log`` and ``logs/shift.log`` of each revision's
views, and a new route will give others. Note that ``write_sdc`` names the
slow corner's library in ``set_driving_cell`` when several corners are
loaded. The flow takes that name out, so that a timer with only another
corner's library loaded finds ``sg13g2_buf_4`` in its own.

Parasitics and models
---------------------

The SPEF files come from one extraction with the kit's rules, as sign-off
extracts. The slow and fast files are copies of the typical one whose
capacitance is scaled by 1.12 and 0.88 in the ``*C_UNIT`` line, exactly as
sign-off scales its parasitics. A reader that ignores that line times every
corner on the typical wires.

======  ======================  ======================  =====================  =============================
corner  standard cells          SRAMs                   capacitance (C_UNIT)   models
======  ======================  ======================  =====================  =============================
slow    1.08 V, 125 C           1.08 V, 125 C           1.12 pF                functional, scan shift
typ     1.20 V, 25 C            1.20 V, 25 C            1 pF                   functional
fast    1.32 V, -40 C           1.32 V, -55 C           0.88 pF                functional, scan shift
======  ======================  ======================  =====================  =============================

The kit has no SRAM view at -40 C, so the fast corner pairs the cells' -40 C
view with the SRAMs' -55 C one, as the layout flow does. The cells' Liberty
files are the flow platform's, which sign-off reads.

Each model is a single cell ``ova_rx``, written in a tool session that loads
only its own corner's libraries and its own corner's SPEF. With several
corners loaded, a fast model takes the slow corner's clock-to-output delays,
which hides hold misses at the top. The functional models are written from
``ova_rx_func.sdc`` and the scan shift models from ``ova_rx_shift.sdc``, the
delivered files, so that they count from the same reference registers. Their
copies (``work/ova_rx_<mode>_model.sdc``) leave out ``set_driving_cell``,
because the model would otherwise count the driver into every arc from an
input, and the top drives the ports with its own cells. Each model contains:

- for each clock, the earliest and latest clock-tree latency to the block's
  registers and macros, the shortest period and the pulse widths;
- setup and hold checks of every data input against its clock;
- two clock-to-output arcs for every output, of which the one with an
  ``sdf_cond`` holds the early times;
- pin capacitances and transition limits.

The port checks contain the SDC's 5% derates, while the clock-to-output arcs
and the clock-tree latencies do not. Clock uncertainty is not in the models
and is left to the top. In the functional models ``scan_en``, ``test_mode``
and the six unread padding bits of ``s_adc_tdata`` (14, 15, 30, 31, 46, 47)
have no arcs. The models leave out exceptions given with ``-to`` or
``-through``, so they check each reset against the other clock like an
ordinary input, which is tighter than the SDC. The shift models have both
clocks at 50 ns with ``scan_en`` and ``test_mode`` held at 1.

Netlist for LVS
---------------

``ova_rx.cdl`` is written from the routed database and holds one subcircuit,
``ova_rx``, whose ports are the abstract's 222 pins, ``VDD`` and ``VSS``
included. Its instances refer to the kit's netlists by ``.INCLUDE`` of their
paths under ``$PDK_ROOT`` (``/opt/pdk`` where the views were built), which the
top must change if its kit lies elsewhere:

- ``ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl``;
- ``ihp-sg13g2/libs.ref/sg13g2_sram/cdl/<macro>.cdl`` for the three SRAM
  macros.

Nothing of the kit is copied. Every cell whose subcircuit in the kit has a
device is an instance, the antenna diodes (``sg13g2_antennanp``) and tie
cells included, and decap cells would be too (the block has none, and the
kit has no tap cells). Only the fill cells ``sg13g2_fill_1``, ``_2``, ``_4``
and ``_8`` are left out, because their subcircuits hold no device (63,109
instances in the base, 49,902 in the second revision). The netlists have
57,228 instances (base) and 57,577 (second revision) of 59 cells.

Note that the three SRAM netlists each define the same 42 ``RSC_IHPSG13_*``
subcircuits. Netgen reads the netlist and renames the repeated definitions.
KLayout's SPICE reader stops at the second definition, and it reads none of
the kit's SRAM netlists alone either, because of the CDL ``/`` before their
subcircuit names. A top whose LVS runs in KLayout must treat the SRAMs as
black boxes, as sign-off's LVS of the block does.

Checks
------

``make check-views`` (``check-views-base``, ``check-views-revb``) runs
``scripts/check_views.py`` on the views against the routed DEF and fails on
any difference:

- the DEF's die starts at (0, 0), the abstract has no ORIGIN but 0 0, and
  FOREIGN is at 0 0;
- the abstract's size equals the die, and every DEF pin is in the abstract
  with its shapes at the same place;
- the notch is the DEF's placement blockage at the die's upper right corner,
  has no row in it, and is as large as the flow settings say
  (``notch_width``, ``notch_height``);
- the OVERLAP outline lies inside the die, stays out of the notch and covers
  exactly the L;
- no obstruction and no pin shape of the abstract enters the notch, and
  TopMetal2 has no obstruction;
- no component origin, wire or via of the routed DEF lies inside the notch;
- there is a SPEF for each corner, each names the block, and the capacitance
  units fall from slow to typ to fast;
- the delivered SDC files hold only SDC commands and object queries, with no
  ``source``, no other Tcl command, no variable, no argument expansion, no
  path under ``/opt`` and no library named in ``set_driving_cell``;
- the SPICE netlist's ports equal the abstract's pins, it defines no
  subcircuit besides the block, every ``.INCLUDE`` exists under
  ``$PDK_ROOT``, and every instance names a subcircuit of the included files
  with as many nodes as it has ports;
- every signal pin is in every model, and every model marks ``clk_core`` and
  ``clk_reg`` as clocks and has timing arcs;
- every other view exists and is not empty.

The views of both revisions pass all of these in the release run.

Models against flat timing
--------------------------

``make check-models-base`` and ``make check-models-revb`` compare the models
in ``build/views_<revision>/`` with flat timing of the same views, and ``make
signoff`` runs them after the views' check. ``scripts/check_models.py`` runs
one OpenSTA session (``scripts/flat_ports.tcl``) for each mode and corner that
has a model. It reads the routed netlist, the corner's SPEF, the flow
platform's cell Liberty with the SRAM views of the corner, and the mode's SDC
without ``set_driving_cell``, as the models are written.

Every input starts at 0 ns against each clock in turn. Its setup figure is
the worst data arrival at the endpoints it reaches, less the capture clock
latency, plus the setup or recovery time, and its hold figure is the capture
latency plus the hold or removal time, less the earliest arrival. Both keep
the SDC's derates, as the models' checks do. The clock-to-output figures are
the latest and earliest arrival at each output from the clock edge at the
port, without derates, because the models' clock-to-output arcs have none.
Inputs have no transition and outputs no load, and each model table is read
at the same point (zero slew, and the pin's own capacitance for outputs). The
exceptions that name a reset port are left out on both sides, and
``compare.txt`` lists what was left out. Only that table point is compared,
not the tables' other slews and loads.

The check fails when an arc differs by more than 15 ps, when an arc or port is
on one side only, when a model in the folder is not compared, or when a
session does not end cleanly. The models differ from flat timing by up to
12 ps, all on the pessimistic side and on the long ``reg_rdata`` and
``scan_out`` paths, while a Liberty of another revision moves arcs by 25 to
150 ps and a model that loses an output's wire is about 90 ps off. A copy of
the base's slow model with 30 ps added to one setup arc of ``reg_we`` failed
the check on that arc alone.

=========  ======  ===========  ============================================
revision   corner  worst (ps)   arc
=========  ======  ===========  ============================================
base       slow    +11.5        ``reg_rdata[31]`` rise from ``clk_reg``
base       typ     +4.1         ``scan_out[3]`` rise from ``clk_core``
base       fast    +2.6         ``reg_wdata[8]`` hold, fall, ``clk_reg``
revb       slow    +10.7        ``scan_out[0]`` rise from ``clk_core``
revb       typ     +4.6         ``scan_out[0]`` rise from ``clk_core``
revb       fast    +3.5         ``scan_out[3]`` rise from ``clk_core``
=========  ======  ===========  ============================================

These are the functional and shift models together (``compare.txt`` of
``make check-models-<revision>`` in the release run).

Not delivered or not checked
----------------------------

- There is no power model, and no typical-corner model of the shift mode.
- The check reads the SDC files' commands, and does not load them into
  another timer. The models' sessions read them in the layout tool.
- The check of the layout in the notch reads the centre lines of the wires
  and the vias' positions, and not their widths or enclosures. It reads
  component origins, not their outlines.
- No tool at the top has yet placed the block from the OVERLAP outline with
  the capture block in the notch.
- The antenna figures in the abstract come from the layout tool and have not
  been checked against the kit's antenna deck at a top level.
- The SPICE netlist has not been through LVS at a top level.
