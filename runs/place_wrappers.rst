Placement: wrapper registers at their macros
============================================

These runs took the netlist of 47,861 cells (the non-record wrappers without
their constant bit-mask registers) through the placement stages of both
outline revisions, and then through a trial clock tree and global routing in
build folders of their own. Every run used four threads, with
``GLOBAL_ROUTE_ARGS=-allow_congestion`` for the global routing stage.
Figures come from the stage logs and from ``reports/<stage>_timing.rpt`` and
``reports/8_congestion_incremental.rpt`` of each run.

Cause
-----

Regions are assigned by the unit in a register's name, and the SRAM wrappers
belonged to none. Global placement pulled their registers towards the units
that read and write them, 180 um on average and up to 2,284 um from their
macros. The record channel was the front end's region and so closed to them.
A macro's read data arrives 7.25 ns after the clock at the slow corner, so the
wire from ``A_DOUT`` to a distant output register could not be made in time.
On the old flow the second revision's read paths missed by up to 3.5 ns after
global routing:

.. code-block:: text

   Startpoint: u_rec3.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_rec3.dout[30]$_DFF_P_
                                       -3.515   slack (VIOLATED)

On the current netlist the base clock tree stage stopped, because no clock
net stood within 250 um of a record macro's clock pin:

.. code-block:: text

   Error: 7_cts.tcl, 181 no net of clk_core within reach has room for the clock pin of u_rec0.u_macro

Fix
---

- Each wrapper has a region of its own, a strip of rows in front of its
  macro's pin edge beyond the halo. Record wrappers get 10 rows and the
  others 8, so that the wrapper's own cells fill 44% to 48% of the strip and
  the repeaters, clock buffers and hold buffers of the later stages fit.
- The unit regions are carved around the strips. Three rows across the middle
  of the record channel stay free for logic shared by several wrappers and for
  repeaters. Without them the record address multiplexer was left over the
  double row and legalized into the south channel, and its path missed by
  0.31 ns after detailed placement in the second revision.
- The front end lost 0.09 mm2 of the record channel, so its region now also
  reaches 240 um down the column below the tables. The engine region is 290 um
  deep and the Jones region 240 um high to make up for it.
- Before each legalization, a tie cell whose loads lie in one region joins
  that region and moves beside its first load. The tie cells of the macros'
  tied pins and of the reset pins of registers without reset thereby stand in
  the strips.
- The record channel takes 55% of the height between the rows (see below).
- The outline shrinks to 2528.64 x 1685.88 um for the smaller netlist, with
  the placed design at 50.25% in the base.

The floorplan stage now fails on a strip that leaves the core or meets a
keep-out or another strip, and detailed placement fails on a wrapper register
or macro tie cell outside its strip. Both were run once on a bad input: a
copy of the second revision's settings with 40 rows for ``u_rec3``, and the
placed base with ``u_rec3.dout[31]`` moved into the channel. On the placed
base itself the second check passes with 1,308 registers.

.. code-block:: text

   FLOW CHECK FAILED: faults in the wrapper strips: 3
     the strip of u_rec3 runs into the keep-out -2.320 1331.860 434.320 1688.320: 7.680 1205.820 425.520 1357.020
   FLOW CHECK FAILED: wrapper cells outside their strips: 1
     u_rec3.dout[31]$_DFF_P_ stands at 600.000 1260.000 616.800 1263.780, outside the strip of u_rec3 7.680 1175.580 425.520 1213.380

Result
------

"Before" is the flow as it stood, on the same netlist. The base could not be
taken past the clock tree, so its routed figures are those of run record
"Routing: clock tree and global routing capacity" on the previous netlist,
which gives the congestion as the share of the die over capacity.
Hold is reported from the clock tree on, at the fast corner. "Edges over"
counts the gcell edges of the incremental congestion report, with the tracks
over the adjusted capacity in parentheses. "Left over" means that global
routing ended with congestion that the router could not place on free tracks.

=========================================  =================  =================  =================  =================
figure                                     before, base       before, revb       after, base        after, revb
=========================================  =================  =================  =================  =================
wrapper cells from their macro, mean, max  180 um, 2,284 um   180 um, 2,162 um   20 um, 49 um       20 um, 50 um
worst setup after global placement         -2.700 ns          -2.031 ns          -2.271 ns          -0.746 ns
worst setup after detailed placement       +0.300 ns          +0.274 ns          +1.097 ns          +1.107 ns
setup, hold after the clock tree           stage stopped      0.000, +0.100 ns   +0.928, +0.030 ns  +0.671, +0.064 ns
setup, hold after global routing           -4.135, -0.622 ns  -3.515, +0.093 ns  -4.980, -0.175 ns  +0.380, +0.076 ns
worst path into a wrapper after routing    -4.135 ns          -3.515 ns          +0.196 ns          +0.620 ns
edges over (tracks)                        9% of the die      7,918 (15,151)     393 (698)          299 (283)
left over after global routing             yes                yes                no                 no
=========================================  =================  =================  =================  =================

No SRAM path fails any more. The base's worst paths after global routing lie
elsewhere, and both come from the routing stage's own repair:

- ``u_farrow_resampler.u_detector_y.u_quadratic.out[8]`` to
  ``u_linear.out[16]``, -4.980 ns. Incremental routing took a net of the front
  end round the west end of the double row into the south channel, and the
  repair buffered it there (``max_cap49573``, a ``buf_1`` on 0.757 pF). The
  same stage reported +0.734 ns before its repair. The vertical congestion at
  the block's west edge (540 of the 698 tracks) is this detour.
- ``u_rec3.dout[8]`` to ``u_fft_engine.u_butterfly.x_sum[16]``, -1.200 ns: the
  record read wire to the engine, with 0.96 ns of clock skew against it and a
  ``buf_1`` of 2.49 ns that the repair put on it.

Channel heights
---------------

With the double row centred, the congestion after global routing sat at the
record channel's east end (x 750 um to 1,250 um). The south channel, which
had been as crowded before the fix, was then nearly free. We moved the double
row south, with 8 and 6 rows of strip in these three runs:

==========================  ==============================  ==============================
record channel's share      base: edges over, setup, hold   revb: edges over, setup, hold
==========================  ==============================  ==============================
50%, centred                443 (834), +0.028, +0.062 ns    1,489 (3,147), -0.610, +0.077 ns
55%                         26 (34), -0.134, +0.098 ns      604 (1,473), +0.199, +0.077 ns
60%                         227 (406), +0.280, +0.036 ns    751 (1,673), -1.067, +0.027 ns
==========================  ==============================  ==============================

At 60% the south channel's east end (x 1,000 um, y 400 um) became the second
hot spot in the second revision, so the flow keeps 55%. Every run of the
second revision with the thinner strips still ended with congestion left
over. The setup figures vary by a nanosecond between runs that differ in small
ways, so the table only shows the trend of the congestion.

Commands
--------

.. code-block:: text

   make synth
   make PNR_PREFIX=build/pnr_wrap_old_ place-base place-revb      (before)
   make PNR_PREFIX=build/pnr_wrap_s8_ place-base place-revb       (after)
   make PNR_PREFIX=<prefix> PNR_REV=<revision> PNR_SCRIPT=flow/7_cts.tcl pnr-script
   make PNR_PREFIX=<prefix> PNR_REV=<revision> PNR_SCRIPT=flow/8_global_route.tcl pnr-script
   python3 scripts/check_floorplan.py --revision <revision> <prefix><revision>/6_detail_place.def
   python3 scripts/compare_pins.py <prefix>base/6_detail_place.def <prefix>revb/6_detail_place.def

The routing stages ran with ``PNR_TOOL_HOOKS=tools/pnr_backend.tcl`` and
``GLOBAL_ROUTE_ARGS=-allow_congestion`` in the environment. Both floorplan
checks and the pin comparison passed (utilization 50.25% in the base,
55.13% in the second revision, 220 pins).

Not checked
-----------

Detailed routing and sign-off were not run. The routed figures are estimates
from global routing, and the base's two failing paths above belong to the
routing stages' repair. The pins on the notch and south edges moved with the
smaller outline, and ``build/pnr_base`` must be placed again before the
routing stages use it.
