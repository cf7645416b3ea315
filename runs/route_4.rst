Routing: repairs on the extracted wires, and the outline by definition
======================================================================

The rebuild with the result stream's output register (``signoff_1.rst``)
routed clean, but its ECO round ended at -2.244 ns by the flow's own report,
on a Farrow path whose net ran through 40 buffers. This record covers the
trials that found the cause and the flow that came out of them. Each trial
was judged by ``signoff run ... --only slack,electrical`` on its layout
(``-D layout=...``), which takes about four minutes.

Causes
------

- The routed stages extracted parasitics but never read them back. The
  router's extraction reaches the timer only through a SPEF, so the reports
  of ``9_detail_route`` and ``11_eco`` and every repair of the ECO worked on
  routed nets without wires. That is why the first ECO left 303 slew and 42
  load misses for sign-off (``signoff_1.rst``), and why its reports read
  better than sign-off.
- The global route and the ECO repeated the placement's length rule
  (400 um) on routed lengths. At global route it put 5,350 buffers into
  3,429 nets and took setup from +0.747 to -10.6 ns before timing repair.
  The new buffers stand on straight lines across the double macro row, where
  no signal layer runs north to south, so legalization moved them into the
  channels and the router took their wires round the row's east end:

  .. code-block:: text

     max_length40801  sg13g2_buf_1 at (721, 450)  drives u_buf0.din_q[22] at (721, 1183)
     net40801         2,827 um of wire for 733 um of distance, 641 fF against 300

- Scan shift times the crossings between the two clocks as paths of one
  50 ns clock. The flow repaired hold in the functional mode only, and
  sign-off found 17 to 44 ps of hold missing on the synchronizer inputs and
  the table wrappers' data registers in shift.
- Under case analysis the ``scan_en`` tree carries no slew in the flow, so its
  repairs passed over an inverter driving a 2 mm branch that sign-off read at
  2.602 ns against 2.507.
- Port buffering passed over ports that an earlier repair had already
  buffered, and timing repair later removed such a buffer (``m_res_tready``).

Fixes
-----

- Every extraction is written as a SPEF and read back for both corners
  (``extract_for_timing`` in ``flow/backend.tcl``).
- After placement, design-rule repair works with 20% slew and load margins
  and without the length rule.
- The ECO adds the shift constraints as a second mode with a scene at each
  corner, frees ``scan_en`` and ``test_mode`` while it repairs design rules,
  and repeats its round while the new extraction shows a miss (three at most).
- Ports are buffered at detailed placement, every port's buffer is checked,
  and all are kept from later repair.
- The outline is sized by the architecture's definition of utilization
  (``doc/plan.rst``, section "Outline"): die 2500.32 x 1666.98 um.

Trials
------

Setup and hold are the sign-off command's worst slack over both modes and
every corner. The first three trials are on the former outline
(2528.64 x 1685.88 um).

===========================================  ========  =======  ==============  ===========  ============
trial                                        setup     hold     slew pins over  load over    port buffers
===========================================  ========  =======  ==============  ===========  ============
rebuild with the output register (r2)        -2.244    +0.100   not judged      not judged   not judged
no length rule after placement (xa)          +0.690    +0.006   10              15           passed
xa with the extraction read in the ECO (xb)  +0.684    -0.017   0               0            passed
xb on the new outline (xc)                   +0.426    -0.033   0               0            2 missing
shift mode in the ECO, ports kept (base)     +0.199    +0.083   0               0            passed
===========================================  ========  =======  ==============  ===========  ============

The r2 row is the flow's own report, read without wires; it was not taken to
sign-off. The xa ECO still repaired without wires; its misses were all on
nets that cross the double row. The base row is the routed base of commit
``3f4f0e8`` (``make route``; commit ``48509a5`` gives the same DEF), whose full sign-off run is in
``signoff_2.rst``.

Flow figures of the routed base
-------------------------------

===================  ===========  ==========  =====================
stage                setup (ns)   hold (ns)   notes
===================  ===========  ==========  =====================
7_cts                +0.608       +0.059      estimated wires
8_global_route       +0.463       +0.098      global-route wires
9_detail_route       +0.541       +0.071      extracted
11_eco               +0.539       +0.100      extracted, one round
===================  ===========  ==========  =====================

The flow times both corners on its nominal extraction, while sign-off scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one. That is
why the flow's +0.539 ns reads as +0.199 ns at sign-off, and why the ECO keeps
its 20% slew and load margins.

The global route leaves 69 gcell edges over their adjusted capacity by 81
tracks, all of which still have free tracks, so it runs without
``-allow_congestion``. Detailed routing and the ECO's route end with no
violation. The second revision on the same flow reads +0.617 ns and
+0.100 ns after its ECO, which needed two rounds.
