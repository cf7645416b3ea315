Routing: the flow's timing matched to sign-off
==============================================

Both revisions passed sign-off at afd1d2e, but the flow's own figures stood
apart from sign-off's. Its last report read +0.539 ns of setup on the base
where sign-off read +0.199 ns, and every repair of the ECO was made on those
parasitics, held apart from sign-off only by 20% slew and load margins. This
record covers the cause, the fix, and the second revision's move to a frame
of its own, which took both layouts through the flow again.

Causes
------

We timed the signed-off base of afd1d2e in the flow, one session for each
mode and corner (``flow/timing_report.tcl``), and changed one thing at a time
against sign-off's twelve worst slacks (setup and hold, two modes, three
corners). Three differences added up:

- The flow extracted once and timed both corners on that extraction, while
  sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the
  fast one.
- The flow read the kit's cell Liberty (revision 0.1.4), and sign-off reads
  the flow platform's copy (revision 0.1.3), whose tables differ. With
  sign-off's own parasitics, the kit's Liberty read setup 83 to 130 ps below
  sign-off at every corner.
- The router's extraction, with the same rules and cut resistances, reads
  short nets heavier than OpenROAD's, which sign-off runs (a two-pin net at
  1.19 fF against 0.84 fF). With the platform's Liberty it left the slow
  corner's setup 114 ps above sign-off.

=========================================  ==============  =========================
flow timing of the same layout             largest diff    figure
=========================================  ==============  =========================
as the flow reported it at afd1d2e         +0.357 ns       shift, slow, setup
router's extraction, kit's Liberty         -0.164 ns       shift, slow, setup
OpenROAD's extraction, kit's Liberty       -0.136 ns       shift, slow, setup
router's extraction, platform's Liberty    +0.114 ns       func, slow, setup
OpenROAD's extraction, platform's Liberty  +0.002 ns       shift, slow, setup
=========================================  ==============  =========================

The first row compares the ECO's last report with the sign-off run of the same
layout (``signoff_2.rst``); it timed the functional slow-corner setup at
+0.539 ns against +0.199 ns.

Fixes
-----

- Each extraction runs in OpenROAD (``flow/extract.tcl``) on a DEF written
  from the stage, as sign-off extracts, and its SPEF is copied for the slow
  and fast corners with the capacitance unit scaled. The SPEF of the
  signed-off base came out byte for byte equal to sign-off's typical one.
- Placement and routing read the flow platform's Liberty. Synthesis still
  maps with the kit's, which only weighs the same cells a little apart.
- The ECO reads the parasitics before the constraints, so that the port
  budgets count from the extracted arrivals, as at sign-off.
- The ECO's 20% slew and load margins are gone, because it now sees
  sign-off's own parasitics. The ECO keeps 50 ps of setup and hold for the
  top. The stages before routing keep 50 ps of setup, 100 ps of hold and 20%
  slew and load margins, because their parasitics are estimates.
- ``make flow-timing`` times each mode at each corner in a session of its
  own, and ``make compare-timing`` fails where a worst slack is more than
  50 ps from the sign-off run's.

Second revision's frame
-----------------------

The second revision's die now runs from (0, 0) to (2500.32, 1606.50), the
base's north part moved down by 60.48 um (``doc/floorplan.rst``). Its
floorplan, grid and scan insertion came out as the old ones moved by the
strip, and ``make compare-pins`` found all 220 pins in place with the offset
(0, 60.48) applied to the database unit.

Results
-------

Both revisions were routed again with the new flow (``make route`` and
``make route-revb`` at commit 147f4ae, from the same frozen netlist) and
signed off in full (``signoff run`` with ``-D layout=...``). The same layouts
were then rebuilt byte for byte, and signed off again, by the release run
(``signoff_3.rst``). The flow's twelve worst slacks of each revision
(``make flow-timing``) against sign-off's, in ns:

======  ======  =====  ========  ========  ========  ========
mode    corner  check  base      base      revb      revb
                       flow      sign-off  flow      sign-off
======  ======  =====  ========  ========  ========  ========
func    slow    setup  +0.412    +0.411    +0.142    +0.142
func    typ     setup  +2.476    +2.476    +2.479    +2.479
func    fast    setup  +3.174    +3.174    +3.164    +3.164
shift   slow    setup  +21.393   +21.394   +20.317   +20.321
func    slow    hold   +0.184    +0.184    +0.253    +0.252
func    typ     hold   +0.115    +0.115    +0.150    +0.150
func    fast    hold   +0.077    +0.081    +0.066    +0.066
shift   slow    hold   +0.075    +0.074    +0.143    +0.148
shift   typ     hold   +0.064    +0.065    +0.089    +0.093
shift   fast    hold   +0.052    +0.052    +0.051    +0.053
======  ======  =====  ========  ========  ========  ========

The shift mode's typical and fast setup agree to 1 ps and are left out. Every
figure agrees within 5 ps, and on the same worst endpoint but one: at the
fast corner the flow's worst functional hold is the output ``m_res_tuser[0]``
(+0.077), while sign-off's is a pin of ``u_rec3``'s SRAM (+0.081). Both
sessions read the same parasitics and SDC, and the 4 ps on that output come
from the register that the output budget is counted from, which each session
picks as it reads the SDC.

Against the signed-off layouts of afd1d2e, setup rose from +0.199 to +0.411 ns
in the base and fell from +0.152 to +0.142 ns in the second revision. Hold
fell to +0.052 and +0.051 ns (shift, fast corner) from +0.083 and +0.095,
because the ECO now keeps 50 ps of hold and no longer 100 ps on lighter
parasitics. The ECO needed one round in each revision (346 nets routed again
in the base), and DRC, LVS, antenna, IR and every other check passed on both.

The sign-off runs of these layouts failed the ``rtl`` check, with 146
registers of ``u_phase_tracker`` reported as differing from the RTL (and the
base's ``record`` check, since no record was written for the new figures). They ran
beside each other and beside the second revision's routing, and the check
took 48 and 51 minutes where it had taken 27. Run alone on the same layouts
(``--only rtl``) it passed both in 10 and 11 minutes, with the 318 undecided points
of earlier runs. The equivalence checker also proved the base's final netlist
equal to the RTL (``make equiv NETLIST=...``). Both configurations now give
sign-off twice the time (``patience = 6``), and the release run shared the
machine with nothing heavier than one four-thread equivalence job.

What was not checked
--------------------

- Synthesis maps with the kit's Liberty, so its timing estimate is not the
  flow's. The netlist is frozen, and sign-off times the flow platform's cells.
