Buckram-OVA receiver: floorplan
===============================

The block is a 1.5:1 rectangle whose northeast corner, a third of each side,
is left to the ADC capture block. Fourteen 1024x32 SRAMs stand in four rows
along the west two thirds, with two logic channels between the rows. The two
tables sit under the notch. Each SRAM wrapper's registers stand in a strip of
rows directly in front of its macro's pins. The logic fills the record channel,
the column west of the notch and the area under the tables, which is where the
ADC stream enters and where the results leave. Figures are for the base
outline unless a column says otherwise, and for the netlist of 48,325 standard cells.

Outline
-------

We cannot carry an L-shaped die through the router. With a polygon die the
router counts the notch as an obstruction, and every pin on the notch's edge
becomes a violation that no wire mends (run record "Outline: the notch on a
rectangular die"). The die is therefore the bounding rectangle, and the notch
is blocked:

- rows stop at the core margin short of the notch, as at the die edges;
- a placement blockage covers the notch;
- a routing obstruction covers it on every layer. On Metal1 to Metal4 it stands
  1 um off the notch's edges, so that the ADC pins keep their spacing. On
  Metal5 and the top metals it reaches half the core margin into the block,
  which keeps the power straps clear of the pins and of the last rails.

The ADC pins stand on the notch's east-facing edge, inside the bounding box.
At the top level the block's abstract must be cut to the L shape before the
capture block is placed in the notch.

Utilization is the standard-cell area of the synthesized netlist, with every
flip-flop counted as its scan twin, over the L-shaped core area less the
macros. We size the outline so that this starts at 50% (:doc:`plan`, section
"Outline"). The netlist after scan replacement then sits at 50.2% in the base
and 55.4% in the second revision. Placement adds about 6% of cell area
(buffers behind the netlist's two tie cells, and for slew, load, fanout, long
wires and setup) that the netlist does not hold, which puts the placed
design at 53.3% in the base and 58.8% in the second revision (placements
of commit 3f4f0e8, ``runs/route_4.rst``).

=================================================  ==================  ==================
figure                                             base                second revision
=================================================  ==================  ==================
die (um)                                           2500.32 x 1666.98   2500.32 x 1606.50
notch (um)                                         833.28 x 555.66     833.28 x 555.66
core margin in x and y (um)                        7.68, 7.56          7.68, 7.56
L-shaped core (mm2)                                3.6418              3.4915
macros (mm2)                                       2.0402              2.0402
free core (mm2)                                    1.6016              1.4513
cells after scan replacement (mm2)                 0.8045              0.8045
placed cells (mm2)                                 0.8534              0.8534
utilization of the netlist after scan replacement  50.2%               55.4%
utilization of the placed design                   53.3%               58.8%
=================================================  ==================  ==================

The die height is a whole number of rows (3.78 um) plus the margins, and the
width a whole number of sites (0.48 um). ``flow/areas.py size`` gives the
outline for a netlist and, with ``--placed``, for the area of a placed run.

Macros
------

Every SRAM has its signal pins on its south edge in R0. Orientations are R0
or MX (mirrored about the x axis) only, so that each row faces its pins to the
channel that its readers and writers use. Macros in a row are 2.4 um apart,
and the two halves of the double row are 2.52 um apart.

=====================================  ======  ======  =================  ======================
instances, west to east                row     orient  pins face          x of the first (um)
=====================================  ======  ======  =================  ======================
``u_rec0`` ``u_rec1`` ``u_rec2``       north   R0      record channel     7.68
``u_rec3`` ``u_buf0`` ``u_buf1``       upper   MX      record channel     7.68
``u_resp5`` ``u_buf2`` ``u_buf3``      lower   R0      south channel      7.68
``u_resp0`` to ``u_resp4``             south   MX      south channel      7.68
``u_twiddle`` ``u_taper``              tables  R0      the engine below   1659.36
=====================================  ======  ======  =================  ======================

The north row is flush with the core's top edge and the south row with its
bottom. The record channel takes 55% of the height that the two channels
share, so it is 166.92 um high in the base and the south channel 136.58 um.
With the double row centred, the record channel's east end was the most
congested part of the block after global routing (run record "Placement:
wrapper registers at their macros"). The tables hang from the notch at the
core margin, starting where the rows stop, which puts the twiddle table
nearest the buffers. The buffer banks stand at the east end of the double
row, nearest the engine, and the southeast corner stays free of macros.

Second revision
---------------

The second revision gives up a full-width strip of 60.48 um (16 rows, 4.1% of
the block area) at the south edge, with the same netlist. The strip is an even
number of rows, so that rows and rails keep their orientation. In the base's
coordinates the south row moves north by the strip and the double row by half
of it, which leaves the record channel 136.68 um high and the south channel
106.34 um. The north row, the tables, the notch and the ADC and west pins keep
their place on the north part, and the result pins keep their order and x
positions.

Each revision has its own frame, with the die's lower-left corner at (0, 0).
The second revision's die runs from (0, 0) to (2500.32, 1606.50), and its
layout is the base's north part moved down by the strip, so every kept
coordinate reads 60.48 um lower than in the base. The shift is 16 rows and 144
tracks of 0.42 um, and rows and tracks are laid from the die's corner, so the
rows and the Metal1 to Metal5 tracks of the north part fall where they do in
the base. The west pin windows are worked out in the base's coordinates and
moved down by the strip. ``make compare-pins`` reads the strip from the second
revision's settings and passes it as ``--offset 0 60.48``. Every west and notch
pin of the second revision, moved up by the offset, must equal the base's in
layer and box to the database unit, and any other difference fails.

Regions
-------

Registers belong to a region by the unit in their names. Logic follows the
registers that it feeds, or, where it feeds only ports, the registers that
feed it, and belongs to no region where these lie in more than one. The
placer closes every region to all other cells, so the regions leave room for
the logic shared between regions and for the buffers of later steps.

Wrapper strips
~~~~~~~~~~~~~~

Every SRAM wrapper (``u_rec0`` to ``u_taper``) has a region of its own. It is
a strip in the rows directly in front of the macro's pin edge, from the first
whole row beyond the halo, as wide as the macro and half the gap to each
neighbour in its row. The macro's read data arrives 7.25 ns after the clock
at the slow corner, which leaves 2.4 ns of the period, so the output
register must stand beside the pin. The input registers and the tie cells
on the macro's tied pins stand there too. The wires between the wrappers and
the units then run from register to register with a whole cycle.

A strip holds the wrapper's registers, the logic that feeds them alone (the
ownership multiplexers of a single memory, for example), and the tie cells
that design-rule repair adds: one for each tied macro pin and one for the
reset pin of each register without reset. Placement adds repeaters to the
wires that leave the strip, and the clock tree stage adds leaf buffers and
the hold buffers ahead of the macro's inputs, which now follow their
registers closely. The strips are therefore sized for less than half their
area in the wrapper's own cells:

=========================  =========  ===============  ====  ===========  ============
wrappers                   registers  own cells (um2)  rows  strip (um2)  own density
=========================  =========  ===============  ====  ===========  ============
``u_rec0`` to ``u_rec3``   108        7,550            10    15,800       48%
buffers and responses      76         5,720            8     12,660       45%
``u_twiddle``              74         5,570            8     12,640       44%
``u_taper``                42         3,160            8     7,200        44%
=========================  =========  ===============  ====  ===========  ============

All cells together fill the strips to 46% to 58% after placement and to 52%
to 68% after global routing. The record wrappers need two more rows because
they also register the bit mask.

Unit regions
~~~~~~~~~~~~

- ``front_end`` (``u_adc_input``, ``u_phase_tracker``,
  ``u_farrow_resampler``, ``u_record_writer``) takes the column between the
  north row and the notch, beside the ADC pins, down to 240 um below the
  tables' halo, and the record channel between the strips.
- ``engine`` (``u_fft_engine`` with the gate unit, ``u_span_control``,
  ``u_cfg_bridge`` and ``u_reg_port``) takes the column below the front end
  and the area under the tables, 290 um below the tables' halo, less the
  tables' strips. Its west edge meets the east end of the double row, where
  the buffer banks stand. The bridge and the register port join it because
  the register read path is bounded to one core period.
- ``jones`` (``u_jones_unit`` without its FIFO) stands 240 um high on the
  south row's halo under the notch, less the strip of ``u_resp4``.
- ``out_fifo`` (``u_jones_unit.u_fifo``) takes the southeast corner beside
  the result pins.

Three rows across the middle of the record channel belong to no region.
They take the logic that feeds several wrappers, such as the record address,
and the repeaters of the channel. With the channel closed between the strips
and the front end, global placement left such logic over the double row, and
legalization carried it into the south channel.

The column below the engine and the band of 91 um between the Jones and
engine regions (30 um in the second revision) stay free, as do the south
channel between its strips and the strip east of the taper table. Cell areas
are those after scan replacement, before the placement's own cells, from
``flow/areas.py regions``:

===============  ===========  ===============  ==============  ===============  ==============
region           cells (mm2)  base area (mm2)  base util. (%)  revb area (mm2)  revb util. (%)
===============  ===========  ===============  ==============  ===============  ==============
u_rec0           0.007        0.016            44              0.016            44
u_rec1           0.007        0.016            43              0.016            43
u_rec2           0.007        0.016            44              0.016            44
u_rec3           0.007        0.016            44              0.016            44
u_buf0           0.005        0.013            40              0.013            40
u_buf1           0.005        0.013            40              0.013            40
u_resp5          0.005        0.013            38              0.013            38
u_buf2           0.005        0.013            40              0.013            40
u_buf3           0.005        0.013            40              0.013            40
u_resp0          0.005        0.013            38              0.013            38
u_resp1          0.005        0.013            38              0.013            38
u_resp2          0.005        0.013            38              0.013            38
u_resp3          0.005        0.013            38              0.013            38
u_resp4          0.005        0.013            38              0.013            38
u_twiddle        0.005        0.013            38              0.013            38
u_taper          0.003        0.007            39              0.007            39
out_fifo         0.100        0.132            75              0.132            75
front_end        0.339        0.435            78              0.397            85
engine           0.157        0.239            66              0.239            66
jones            0.119        0.186            64              0.186            64
outside regions  0.005        0.400            1               0.287            2
whole core       0.805        1.602            50.2            1.451            55.4
===============  ===========  ===============  ==============  ===============  ==============

The strips take about 0.09 mm2 of the record channel from the front end,
which would leave it at 99% in the base and over 100% in the second
revision. The front end therefore also reaches down the column past the
tables, and the engine region is deeper and the Jones region shallower to
make up for it.

We first gave the engine the area under the tables alone and the front end the
whole column. The paths from the engine to the buffer and response wrappers
then crossed the column on wires of over a millimetre and missed by 0.79 ns
in the second revision, so the engine reaches the double row (run record
"Placement: regions, repair and timing").

Before each legalization, a cell that the netlist does not tie to a region
joins the region that it stands in, or the nearest within 150 um if it stands
in a keep-out, and leaves any other. The repairs put their buffers into the
driver's group wherever the loads are, and legalization would otherwise carry
such buffers back across the block. Tie cells are the exception. A tie cell
whose loads all lie in one region joins that region and is moved beside its
first load, so that the tie cells of a macro's pins stand in its strip.

Pins
----

Pins are 0.2 um wide and 0.8 um deep, centred on a track of their layer.
West pins stand only where both revisions keep a channel mouth: above the
double row's top as raised in the second revision, and in the overlap of the
two revisions' south channels. None stand in the strip that the second
revision removes.

==========  ======  ======  ===========================================================  ======================  =========
group       edge    layer   ports, in order                                              centres (um)            pitch
==========  ======  ======  ===========================================================  ======================  =========
ADC stream  notch   Metal3  ``clk_core`` ``rst_core_n`` ``s_adc_*``                      y 1300.32 to 1478.40    3.36
register    west    Metal3  ``clk_reg`` ``rst_reg_n`` ``reg_*``                          y 1205.40 to 1303.68    1.26
test        west    Metal3  ``scan_en`` ``test_mode`` ``scan_in`` ``scan_out``           y 414.12 to 471.24      3.36
results     south   Metal2  ``m_res_*``                                                  x 2168.64 to 2429.76    3.84
==========  ======  ======  ===========================================================  ======================  =========

The centres are given in the base's coordinates. In the second revision the
ADC and west pins stand 60.48 um lower.

The supply pins are the TopMetal1 straps.

Keep-outs
---------

Each macro carries a 10 um halo: a placement blockage over the macro and its
halo, and no rows within it. Signals route on Metal2 to Metal5; Metal1 holds
the cell pins and rails.

Power grid
----------

Metal5 runs along the rows in this kit, so its straps lie on the rails (VSS on
even row edges, VDD on odd ones) and join them by stacked vias.

- Metal1 rails, 0.44 um, on every row edge.
- Metal5 straps, 1.6 um, a VSS and VDD pair every ten rows (37.8 um).
- A macro grid over each SRAM: Metal5 straps every 18.9 um across the
  Metal4 supply pins (``VDD!``, ``VDDARRAY!`` on VDD, ``VSS!``).
- TopMetal1 straps, 4 um, a pair every 75.6 um from 28 um. They are the
  block's supply pins and drop stacked vias to every rail and strap that they
  cross.
- Nothing on TopMetal2, which is the top level's.

Scan
----

Every ``sg13g2_dfrbp*`` becomes its ``sg13g2_sdfrbp*`` twin after the power
grid, with ``SCE`` on ``scan_en``. After global placement, each clock's
flip-flops are cut into stripes of equal count from west to east, one stripe a
chain, and each stripe is walked in a snake of 20 um bands. Chains 0 to 6
hold ``clk_core`` (the clock is traced through buffers and clock gates), chain
7 holds ``clk_reg``. A first synchronizer stage, by name or by a D input from
the other clock, is swapped inward from either end of its chain. The tie cell
that the RTL puts on each ``scan_out`` goes once the chain takes the port.

Flow
----

Each stage is a script in ``flow/``, run by the place-and-route tool, and
writes a database and a DEF to ``build/pnr_base/`` or ``build/pnr_revb/``.
A stage reruns when its script, the settings or the stage before changes.
The settings are ``flow/settings.tcl`` for both revisions, with the outline in
``flow/base.tcl`` and ``flow/revb.tcl``; ``flow/geometry.tcl`` works out every
coordinate from them.

======================  =================================================================
checkpoint              stage
======================  =================================================================
``1_floorplan``         outline, rows, tracks, macros, keep-outs, pins, regions, strips
``2_pdn``               power grid
``3_scan_replace``      scan twins
``4_global_place``      timing-driven global placement, design-rule repair
``5_scan_stitch``       eight chains by location
``6_detail_place``      repair, legalization, timing
======================  =================================================================

``make floorplan-base`` and ``make place-base`` run to the first and the last;
every checkpoint is a target of its own (``build/pnr_base/2_pdn.odb``).

Tracks on Metal1 to Metal5 share a 0.48 um (x) by 0.42 um (y) grid that fits
the sites. Global placement is timing-driven with the functional SDC and may
not change the netlist. Design rules are repaired after it, with wires capped
at 400 um. After stitching come design rules, setup, design rules again
(timing repair leaves weak cells on some long wires) and setup again. All of
this runs at the slow corner with ideal clocks and the SDC's 5% derate and
clock uncertainty. The floorplan stage stops when a strip leaves the core or
meets a keep-out or another strip, and detailed placement stops when a
wrapper's register, or a tie cell on its macro's pins, stands outside the
wrapper's strip. Each timing stage writes
``reports/<stage>_timing.rpt``, the worst path into each unit in
``<stage>_units.rpt`` and ``<stage>_unit_paths.rpt``.

``make check-floorplan-base`` checks the placed DEF against these settings:
the utilization of the netlist after scan replacement (49% to 51%, or 54% to
58% in the second revision), keep-outs, pins on their edges, macro places,
orientations and facing, the eight chains with their balance and ends, and
the layer settings. Its test builds a miniature layout that
passes and fails it with one macro turned. ``make picture-base`` draws the
placed design into ``runs/``.

Speed grade 114
---------------

The grade's levels (``ova_rx_g114``, ``ova_rx_revb_g114``) are placed and
routed afresh from the grade's netlist with the same outline, pins, pin order,
power grid, macro rows and orientations as their revisions' 1.0 layouts. No
macro moved. The revision files ``flow/base_g114.tcl`` and
``flow/revb_g114.tcl`` read the 1.x ones and then ``flow/g114.tcl``, which
changes only these settings:

- In the second revision the front end's column reaches 310 um below the
  tables' halo instead of 240 um, the engine 350 um instead of 290 um, and
  the Jones region is 200 um high instead of 240 um. The grade's netlist
  would have filled the 1.x front-end region to 88% before placement, and
  the repairs at 8.741 ns lean on it. The floorplan check holds each grade
  layout's front end to a placed density of 85% (``region_density_max``).
- The base's utilization band is 49% to 52%, because the grade's netlist,
  synthesized for 8.741 ns, is 1.7% larger in the same die.

The operand registers belong to the engine region with the butterfly, and
the engine's write words now leave registers (:doc:`plan`, section "Speed
grade 114"), so the crossings to the buffer and response wrappers start at a
register in the engine and end on the wrapper's address register with no
logic after the wire. Cell areas after scan replacement, from ``flow/areas.py
regions --revisions base_g114 revb_g114``, and the placed densities from the
floorplan check:

=========  ===========  ==========  ==========  ===========  ==========  ==========
region     cells (mm2)  base util.  base        revb area    revb util.  revb
                        (%)         placed (%)  (mm2)        (%)         placed (%)
=========  ===========  ==========  ==========  ===========  ==========  ==========
out_fifo   0.100        75          77.2        0.132        75          77.3
front_end  0.345        79          81.9        0.424        81          84.3
engine     0.167        70          71.0        0.285        59          60.2
jones      0.119        64          64.1        0.153        78          78.2
=========  ===========  ==========  ==========  ===========  ==========  ==========

The base's areas are the 1.x ones (0.435 mm2 for the front end). At the same
place the 1.x netlist filled the 1.x front end of the second revision to
88.7%. The floorplan check failed the 1.x second revision's placement
against the grade's bound (86.7% in the grade's region, above 85%).
