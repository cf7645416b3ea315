Sign-off: release 2.2, the mended bridge
========================================

Release run of ``3442a10``
--------------------------

One ``make signoff RECORD=1`` from a clean checkout of commit ``3442a10``
(the bridge of ``aca58e1``, ECO 1 of ``6be6446``), on 2026-12-24 from
22:45 UTC. All six layouts came out byte for byte as the first version of
``route_7.rst`` recorded them, and the own checks of ``ova_rx`` and
``ova_rx_revb`` passed, the models check of ``ova_rx_revb`` included. Both
sign-off runs failed the frozen bench's ``directed`` run, in RTL
simulation and at gate level on the synthesized and final netlists:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 151 s
           fail run/test=directed: BENCH FAIL (18 errors), after: ERROR at 7929748.4 ns (cycle 824641):
           test-mode core reset 30 cycles after a first word: STATUS 0x00000006, expected IDLE 1
           ACCESS_ERR 0 CORE_RESET 0 (-1 any)
   FAIL  gatesim      22 of 24 items passed, 1240 s
           fail synth/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL (18 errors)
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL (18 errors)

The other checks that had finished by then passed, 22 on each level. The
RTL, DRC, coverage and mutation checks had not finished, nor the
gate-level one on ``ova_rx``. The bench resets the core for 2 ns in
``test_mode``, between two ``clk_reg`` edges. With the synchronizers
bypassed the register side never saw that reset and sent no copy, so the
mended core refused every host access after it, ``STATUS`` included.
Commit ``67215e3`` lets ``test_mode`` end the core's wait. The run was
stopped after the two 1.0 levels, and its folders were not kept.

Release run of ``da5af95``
--------------------------

One ``make signoff RECORD=1`` from a clean checkout of commit ``da5af95``,
on 2026-12-25 from 00:01 to 02:45 UTC, in a fresh clone beside the
project's lock.

- Layouts: all six final DEFs came out byte for byte as ``route_7.rst``
  records them (``make check-release-def`` in every level's layout checks).
- Own checks: all passed on all six levels: floorplan, kept pins, release
  checksums, frozen exceptions and new clock sinks (17 on each ECO level,
  farthest 0.053 and 0.081 ns from the old registers' mean), scan shift and
  four-state simulations, clock report, reset crossings, views, and the
  models against flat timing, which failed on two levels of release 2.1.
- Sign-off, two runs side by side, eight jobs each:

  .. code-block:: text

     SIGNOFF PASS ova_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS ova_rx_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF FAIL ova_rx_eco1 (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record
     SIGNOFF FAIL ova_rx_revb_eco1 (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record
     SIGNOFF OPEN ova_rx_g114 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
     SIGNOFF OPEN ova_rx_revb_g114 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record

  ``make compare-timing`` after the two passing levels found the flow
  within 50 ps of sign-off (``FLOW TIMING AGREES``, 12 figures each).

The ECO 1 levels fail sign-off's equivalence check of the final netlist
against the synthesized one, with the same 18 registers on both:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1630 s
           error registers: 18 of 6523 registers' next states are undecided:
           u_farrow_resampler.u_detector_x.u_quadratic.out[0], ... and 13 more

The check's prover stops at a fixed conflict limit (its log shows ``&fraig
-x -C 50000; &sat -a -z -C 50000``). The final netlist of an ECO level keeps
the resampler of the 1.0 synthesis, and the reference is the separate
synthesis of the patched RTL, whose quadratic term came out in another
structure; in release 2.1 the two happened to match. Sign-off's RTL check,
which compares the same final netlist with the RTL, passed on both levels.
This is a ``tool:`` row in ``signoff/pending``.

As the own check, the team's equivalence tool compared each ECO level's
final netlist with the patched RTL (``make equiv`` with the ECO copy's
design and synthesis stages as hints, four threads, one-hour budget), from
02:00 to 03:00 UTC beside the sign-off runs. Both runs ended without an
answer at the budget, with 146 and 265 compare points undecided in the
multiplier logic (excerpt in ``tools/logs/equiv_eco1.txt``). So no own check stands in for the equivalence of the ECO levels. Sign-off's
RTL check and gate-level simulation passed on the same final netlists.

The RTL check of both grade levels failed on the 146 tracker registers of
the ``tool:`` row, after a second, optimised read of the RTL, in checks of
53 and 50 minutes. Beside these two runs the machine then also carried two
sign-off equivalence runs of the ECO levels (stopped) and two runs of the
team's equivalence tool, four jobs each. ``ova_rx`` and ``ova_rx_revb``
passed their RTL checks in 33 minutes, the ECO levels in 45 minutes.

The figures of all six levels are in ``runs/signoff.csv``, written by this
run.

Full runs of the grade levels
-----------------------------

After the release run, ``signoff run signoff/LEVEL.toml -D layout=...
--record`` in full on both grade layouts of that run, side by side, eight
jobs each, on 2026-12-25 from 02:46 to 03:29 UTC, with the two equivalence
runs above beside them for their first 14 minutes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2514 s     (ova_rx_g114)
   PASS  rtl          7 of 7 items passed, 2492 s     (ova_rx_revb_g114)
           note: nothing fails under the pending row ova_rx*:rtl in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS ova_rx_g114: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_revb_g114: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures equal the release run's. The RTL check's row stays, since it
failed on these layouts in the release run. ``make compare-timing`` was not
run on the grade levels.

Release 2.2 by level
--------------------

======================  ==========  =========  ===============  ==========  ============================
level                   setup (ns)  hold (ns)  cell area (mm2)  power (mW)  verdict
======================  ==========  =========  ===============  ==========  ============================
``ova_rx``              +0.314      +0.057     0.881            56.5        PASS, release run
``ova_rx_revb``         +0.343      +0.051     0.885            56.7        PASS, release run
``ova_rx_eco1``         +0.259      +0.044     0.883            56.6        FAIL on ``equiv``
``ova_rx_revb_eco1``    +0.339      +0.050     0.888            56.8        FAIL on ``equiv``
``ova_rx_g114``         +0.144      +0.050     0.899            62.6        PASS, full run
``ova_rx_revb_g114``    +0.342      +0.054     0.902            63.1        PASS, full run
======================  ==========  =========  ===============  ==========  ============================

Setup is at the slow corner (9.615 ns, 8.741 ns for the grade), hold the
worst of both modes at every corner, power on the workload. The span is
148,976 cycles on the 1.x levels and 148,980 on the grade, at 24 cycles a
point.
