Routing: clock tree and global routing capacity
===============================================

These runs took the base outline from ``6_detail_place`` (48,163 netlist
cells, 55,254 placed instances) through the clock tree and global routing,
with the tree stage at four threads and the router at eight. Each figure
comes from the stage log or ``reports/<stage>_timing.rpt`` in
``build/pnr_base``.

Clock tree
----------

The first tree of ``clk_core`` had 1.73 ns of skew and 0.68 ns of slew at a
register, with 488 mm of clock wire. Bounding the skew in the tree builder
changed little. The cause was the regions: the tree builder keeps its
buffers out of every region, so the registers of the record channel and the
column were clocked from the free band between the engine and the Jones
regions, 500 um away. The regions are now taken down for the build and put
back as they were, and ``settle_into_regions`` takes in the buffers that
stand inside them before legalization.

The builder also clustered the 16 SRAM clock pins among themselves and put
their buffers up to 850 um from the pins (0.6 ns slew at ``u_rec0``). The
SRAM clock pins are now taken off the clock for the build, and each gets a
buffer of its own at the pin, fed from the earliest tree net within 250 um
that has room under the fanout limit of 8.

=====================================  ==================  ==================
``clk_core``, 6,603 sinks              regions kept        regions lifted
=====================================  ==================  ==================
latency                                1.53 to 2.91 ns     1.68 to 1.77 ns
skew reported by the tree builder      1,384 ps            92 ps
largest slew at a register             757 ps              114 ps
clock wire                             479 mm              127 mm
=====================================  ==================  ==================

After the tree, setup and hold repair with a hold margin of 0.1 ns, once in
the functional mode and once with ``scan_en`` at 1 for the shift paths, the
stage ends at +0.120 ns setup (slow corner) and +0.100 ns hold (fast corner)
on placement estimates, with 862 hold buffers.

Power grid and vertical capacity
--------------------------------

The first global route overflowed 87,579 tracks on 43,335 gcell edges with
the layer cuts of 0.65, 0.5 and 0.15. Lower cuts did not help: 23% of the die
stayed short. The congestion report showed 0.2 vertical tracks of capacity a
gcell edge in both channels. The Metal5 straps lie on the rails along their
whole length, and the grid joins each pair by one via stack as long as the
row (``via1_2_2524800_220_1_6158_410_410`` and its kin, 392 in all). Their
Metal2 and Metal4 landings close every vertical track across that row edge,
every 18.9 um.

``7_cts`` now replaces each long stack by short ones of 10 cuts every
30.24 um, and ``check_power_grid`` finds both nets in one piece afterwards.
Taking the stacks out altogether left the rails under the Metal5 straps
floating, because they had no other via.

Tie cells
---------

Design-rule repair at global routing gives each tied SRAM pin (the test port
and ``A_DLY``) a tie cell of its own and places it outside the regions. A
record channel macro was then tied from the south channel, 850 um away, and
the busiest nets of the detailed router's shorts were such ties
(``u_rec0.u_macro_57113`` to ``A_BIST_REN``). Before each legalization,
``place_ties_at_pins`` now moves every such tie cell in front of its pin
(267 cells, 424 um on average, at global routing).

Result
------

=====================================  =============  =============  =============
global route, cuts 0.3, 0.2, 0.1       grid as        short stacks   and ties
                                       built          (before and    at the pins
                                                      after repair)
=====================================  =============  =============  =============
share of the die over capacity         23%            9%, 13%        9%, 10%
gcell edges short of tracks            42,031         2,589, 4,586   2,589, 1,560
worst setup slack after repair         -2.403 ns      -3.149 ns      -4.135 ns
worst hold slack after repair          +0.064 ns      -1.539 ns      -0.622 ns
=====================================  =============  =============  =============

Global routing still overflows, so the stage runs only with
``GLOBAL_ROUTE_ARGS=-allow_congestion``. What is left is horizontal: the
channels carry about 10% more than Metal3 and Metal5 hold at their east ends,
where every macro's nets converge, and over the macro rows only Metal5 runs
east to west.

Setup misses by up to 4.1 ns on the SRAM read paths of the record and
upper rows (``u_rec3.u_macro/A_DOUT[31]`` to ``u_rec3.dout[31]``: 7.67 ns
access, then 4.49 ns on one repeater wire). Placement left each wrapper's
output registers 400 to 1,800 um from their macro, outside the record
channel, which is the front end's region, so the read path crosses the block.
The hold misses are on scan paths between those registers, where the
detoured clock nets leave up to 2 ns of skew. Neither can be mended after
the chains are stitched; the wrappers' registers need a place by their
macros in the placement stages.
