Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner for setup and at the fast corner for hold, in ns, with the SDC's 5%
derate and clock uncertainty. Before the clock tree, clocks are ideal and hold
is not judged. Overflow is the share of the die over routing capacity at
global routing. Area is the placed standard-cell area. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 8 8 8 10 8 10 14

   * - run
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (mm2)
     - record
   * - first synthesis
     - 51,603 cells, 4 lanes
     - synthesis
     - -1.755
     - -
     - -
     - -
     - -
     - 0.761
     - ``synth_first.rst``
   * - base placement
     - 48,163 cells, 2 lanes
     - detailed placement
     - +0.457
     - 0
     - -
     - -
     - -
     - 0.870
     - ``place_regions.rst``
   * - second revision placement
     - 48,163 cells
     - detailed placement
     - +0.502
     - 0
     - -
     - -
     - -
     - 0.871
     - ``place_regions.rst``
   * - base, placement for CI (pin swaps off)
     - 48,163 cells
     - detailed placement
     - +0.527
     - 0
     - -
     - -
     - -
     - 0.876
     - this table
   * - second revision, placement for CI
     - 48,163 cells
     - detailed placement
     - +0.374
     - 0
     - -
     - -
     - -
     - 0.876
     - this table
   * - base, first clock tree and global route
     - 48,163 cells
     - global route
     - -4.135
     - -
     - -0.622
     - 10%
     - -
     - -
     - ``route_1.rst``
   * - base, CI from a clean clone
     - 47,861 cells
     - detailed placement
     - +0.300
     - 0
     - -
     - -
     - -
     - 0.852
     - this table
   * - second revision, CI from a clean clone
     - 47,861 cells
     - detailed placement
     - +0.274
     - 0
     - -
     - -
     - -
     - 0.854
     - this table
   * - base, wrapper strips, trial route
     - 47,861 cells
     - global route
     - -4.980
     - -
     - -0.175
     - 393 edges
     - -
     - -
     - ``place_wrappers.rst``
   * - second revision, wrapper strips, trial route
     - 47,861 cells
     - global route
     - +0.380
     - 0
     - +0.076
     - 299 edges
     - -
     - -
     - ``place_wrappers.rst``
   * - base, clean route and first ECO
     - 47,861 cells
     - GDS
     - +0.765
     - 0
     - +0.100
     - 18 edges
     - 0
     - 0.882
     - ``route_3.rst``
   * - base, first full sign-off
     - 47,861 cells
     - sign-off
     - -0.824
     - -1.879
     - met
     - -
     - 0
     - 0.882
     - ``signoff_1.rst``
   * - base, rebuild with the output register
     - 48,341 cells
     - first ECO
     - -2.244
     - -23.106
     - +0.100
     - -
     - 0
     - -
     - ``signoff_1.rst``
   * - trials on the former outline, repairs on extracted wires
     - 48,341 cells
     - sign-off timing
     - +0.684
     - 0
     - -0.017
     - -
     - -
     - -
     - ``route_4.rst``
   * - base, new outline, ECO in both modes
     - 48,341 cells
     - sign-off
     - +0.199
     - 0
     - +0.083
     - none over real capacity
     - 0
     - 0.884
     - ``route_4.rst``, ``signoff_2.rst``
   * - second revision, new outline
     - 48,341 cells
     - sign-off
     - +0.152
     - 0
     - +0.095
     - none over real capacity
     - 0
     - 0.892
     - ``route_4.rst``, ``signoff_2.rst``
   * - base, flow timed as sign-off
     - 48,341 cells
     - sign-off
     - +0.411
     - 0
     - +0.052
     - none over real capacity
     - 0
     - 0.884
     - ``route_5.rst``
   * - second revision, own frame
     - 48,341 cells
     - sign-off
     - +0.142
     - 0
     - +0.053
     - none over real capacity
     - 0
     - 0.884
     - ``route_5.rst``
   * - release 1.0, both revisions
     - 48,341 cells
     - sign-off
     - +0.411, +0.142
     - 0
     - +0.052, +0.053
     - none over real capacity
     - 0
     - 0.884
     - ``signoff_3.rst``
   * - ECO 1, both revisions
     - 48,411 cells
     - sign-off
     - +0.409, +0.138
     - 0
     - +0.056, +0.055
     - -
     - 0
     - 0.887
     - ``eco1.rst``
   * - bench for the speed grade, all four levels
     - 48,325 and 48,411 cells
     - sign-off
     - as release 1.1
     - 0
     - as release 1.1
     - -
     - 0
     - 0.884, 0.887
     - ``signoff_5.rst``
   * - grade base, first screen
     - first grade netlist
     - clock tree
     - +0.191
     - 0
     - +0.088
     - -
     - -
     - -
     - ``screen_g114.rst``
   * - grade revb, first screen
     - first grade netlist
     - clock tree
     - -1.087
     - -4.093
     - +0.016
     - -
     - -
     - -
     - ``screen_g114.rst``
   * - grade base, write words registered
     - 49,007 cells
     - clock tree
     - +0.340
     - 0
     - +0.056
     - -
     - -
     - -
     - ``screen_g114.rst``
   * - grade revb, write words registered
     - 49,007 cells
     - clock tree
     - +0.379
     - 0
     - +0.012
     - -
     - -
     - -
     - ``screen_g114.rst``
   * - grade base, first route, sign-off
     - 49,007 cells
     - sign-off
     - +0.249
     - 0
     - +0.067
     - 0
     - 0
     - 0.898
     - ``route_g114.rst``
   * - grade revb, first route, sign-off
     - 49,007 cells
     - sign-off
     - +0.088
     - 0
     - +0.012
     - 0
     - 0
     - 0.894
     - ``route_g114.rst``
   * - release run of 6f7b21f, stopped
     - six levels
     - own checks
     - -
     - -
     - -
     - -
     - -
     - -
     - ``route_g114.rst``
   * - release run of 21d9092, stopped
     - six levels
     - sign-off of the 1.0 levels, RTL check failed
     - +0.411, +0.142
     - 0
     - +0.052, +0.053
     - -
     - 0
     - -
     - ``signoff_6.rst``
   * - release run of 28ac0b0 (patience 20), stopped
     - six levels
     - sign-off of the 1.0 and ECO levels, RTL check failed
     - +0.411, +0.142
     - 0
     - +0.052, +0.053
     - -
     - 0
     - -
     - ``signoff_6.rst``
   * - release run of 842ae78 (eight jobs a run), release 2.0
     - six levels
     - sign-off of all six levels; RTL check failed on five
     - +0.231, +0.118
     - 0
     - +0.071, +0.053
     - -
     - 0
     - 0.897, 0.894
     - ``signoff_7.rst``
   * - layouts of the mended RTL, 51f350e and 34bd13e
     - six levels
     - ECO stage
     - +0.179 to +0.414
     - 0
     - +0.051 to +0.060
     - -
     - -
     - -
     - ``route_6.rst``
   * - run of 51f350e, mended RTL
     - six levels
     - sign-off of all six levels
     - +0.178 to +0.414
     - 0
     - +0.051 to +0.059
     - -
     - -
     - -
     - ``signoff_8.rst``
   * - full runs of the ECO 1 layouts of 34bd13e and of the base grade
     - three levels
     - sign-off of three levels
     - +0.142 to +0.415
     - 0
     - +0.048 to +0.057
     - -
     - 0
     - 0.881 to 0.898
     - ``signoff_9.rst``
   * - release run of b343ebf, release 2.1
     - six levels
     - sign-off of three levels; own checks stopped three
     - +0.142 to +0.278
     - 0
     - +0.050 to +0.059
     - -
     - 0
     - 0.879 to 0.897
     - ``signoff_9.rst``
   * - layouts of the mended bridge, 67215e3 and 23c50d2
     - six levels
     - ECO stage
     - +0.143 to +0.343
     - 0
     - +0.050 to +0.072
     - -
     - -
     - -
     - ``route_7.rst``
   * - release run of 3442a10, bridge before the test-mode mend
     - six levels
     - sign-off of both 1.0 levels, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_10.rst``
   * - release run of da5af95, release 2.2
     - six levels
     - sign-off of six levels; two passed
     - +0.144 to +0.343
     - 0
     - +0.044 to +0.057
     - -
     - 0
     - 0.881 to 0.902
     - ``signoff_10.rst``
   * - grade revb, notch obstruction in the floorplan
     - 49,007 cells
     - ECO stage
     - -0.244
     - -
     - +0.051
     - -
     - -
     - -
     - ``route_g114.rst``
   * - grade base, final route
     - 49,007 cells
     - ECO stage
     - +0.231
     - -
     - +0.071
     - -
     - -
     - -
     - ``route_g114.rst``
   * - grade revb, final route
     - 49,007 cells
     - ECO stage
     - +0.117
     - -
     - +0.052
     - -
     - -
     - -
     - ``route_g114.rst``
   * - reset crossings before and after the mend of the reset copies
     - 48,341 and 48,378 cells
     - routed, all six levels after the mend
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reset_crossings.rst``

The CI placements differ from the first ones by ``repair_timing
-skip_pin_swap``, without which the proof of the placed netlist against the
RTL did not finish in 11 minutes, and by a power-grid halo 0.22 um narrower
around the SRAMs, which joins a VSS rail that the second revision left
floating under the lower macro row. Their figures come from ``make ci-flow``
at commit ace517c (placed area from the legalizer's log).

The clean-clone rows come from ``.ci/run`` at commit 5287fa4, after the
mask registers of the non-record wrappers were removed. The wrapper-strip
rows come from the trial routes of ``place_wrappers.rst`` at commit ae7ab95;
after detailed placement those runs read +1.097 ns (base) and +1.107 ns
(second revision).

The clean route's setup and hold are the flow's own extraction after its ECO;
the sign-off row is the sign-off command's extraction of the same database
(TNS is its total over the four failing endpoints), and its DRC column is the
sign-off command's deck.

The rows of ``route_4.rst`` give the sign-off command's worst slack over both
modes and every corner; the trials row is the best trial on the former
outline (xb), judged by ``signoff run --only slack,electrical``. The last two
rows are full sign-off runs of the layouts that ``make route`` and ``make
route-revb`` build at commit ``48509a5``; their overflow column counts gcell
edges over their real track capacity (69 edges of the base exceed the
adjusted capacity and still have free tracks).

The rows of ``route_5.rst`` are full sign-off runs of the layouts routed with
the flow of commit ``147f4ae``, which failed only the RTL check, on a loaded
machine, and passed it alone. The release row is the clean-checkout ``make
signoff`` of ``ed571eb``, which rebuilt the same two layouts byte for byte.

The last row is the clean-checkout ``make signoff`` of ``70e0263``, which
rebuilt the four layouts of release 1.1 byte for byte with the bench frozen
for the speed grade.

The ECO 1 row is the sign-off runs of both ECO levels that ``eco1.rst``
records; the ECO routes only the nets whose pins changed, so it has no
global-routing overflow figure.

The grade's rows (``screen_g114.rst``, ``route_g114.rst``) are at clk_core
8.741 ns. The screens are the clock-tree stage's report, after the tree's
repair, with propagated clocks; the first pair is the grade netlist before
its write words were registered. The first routes' rows are full sign-off
runs, which failed only the RTL check, on a loaded machine, and the record
check, which had no row for the grade. The release run of ``6f7b21f``
stopped at the second revision's grade level, on a wire in the notch. The
final routes' rows are the flow's own figures after its ECO stage, before
sign-off.

The two release runs of ``signoff_6.rst`` rebuilt the six layouts byte for
byte; their slacks are sign-off's on the 1.0 levels (base, second revision),
equal to release 1.1's.

The release run of ``signoff_7.rst`` rebuilt the same six layouts byte for
byte; its slacks and areas are sign-off's on the grade levels (base, second
revision) at 8.741 ns, and its 1.x figures equal release 1.1's.

The first row of ``signoff_9.rst`` is full sign-off runs of
``ova_rx_eco1``, ``ova_rx_revb_eco1`` and ``ova_rx_g114`` on the layouts of
``route_6.rst``. The release run of ``signoff_9.rst`` rebuilt the six layouts of
``route_6.rst`` byte for byte; its slacks and areas are sign-off's on
``ova_rx``, ``ova_rx_eco1`` and ``ova_rx_revb_g114``, the levels whose own
checks passed.

The reset crossing row is the gate-level check of the copies of each
domain's reset in the other domain. Before the mend (321333d) 183 and 206
flip-flops sampled the two copies, and after it (1e5702a) one each, on the
synthesized and routed netlists alike. It has no timing figures.

The layout row of ``route_7.rst`` is the flow's own figures after its last
stage. The release run of ``3442a10`` failed the frozen bench's
``directed`` run on both 1.0 levels and was stopped. The release run of
``da5af95`` rebuilt the six layouts of ``route_7.rst`` byte for byte; its
slacks and areas are sign-off's on all six levels, of which ``ova_rx`` and
``ova_rx_revb`` passed.
