Sign-off: release 2.0 attempts
==============================

Release 2.0 needs one ``make signoff RECORD=1`` from a clean checkout that
builds and signs off all six levels. Two such runs were made on
2026-12-23, each in a fresh clone beside the project's lock with an empty
``build/`` under ``/var/cache``. Neither passed, and release 2.0 is not made.
Both failed on the same check, sign-off's ``rtl``, and on nothing else that
they reached.

Layouts
-------

Both runs rebuilt all six layouts in about 15 minutes. Every final DEF came
out byte for byte equal to release 1.1's (the 1.x levels) or to the
working build's grade layouts, from which the grade's records in
``runs/route_g114.rst`` and ``runs/paths_*_g114.rst`` were taken:

==================  ==============
layout              ``final.def``
==================  ==============
base 1.0            ``8aa1b18d...``
second revision     ``a2e38e1e...``
base ECO 1          ``9d0c7575...``
second rev. ECO 1   ``4e2faf65...``
base grade          ``e9c2736f...``
second rev. grade   ``c9409e77...``
==================  ==============

Every own check of the layouts that ``make signoff`` runs before sign-off
passed on each level it reached (floorplan, kept pins, scan shift, four-state
reset simulation, clock report, views, models against flat timing).

Runs
----

==========  ===========  ==========================================================
commit      started      outcome
==========  ===========  ==========================================================
``21d9092``  13:04 UTC    both 1.0 levels: 28 checks passed, ``rtl`` failed
                          (2,743 s); stopped at 14:54 during the ECO levels
``28ac0b0``  15:09 UTC    both 1.0 levels: 28 passed, ``rtl`` failed (3,370 s and
                          3,509 s); ECO levels: 26 passed on each, ``rtl`` failed
                          on the base (3,481 s) and had made the fallback read
                          below on the second revision when the run was stopped
                          at 17:40, with DRC or gatesim and mutants unfinished;
                          grade levels not started
==========  ===========  ==========================================================

Commit ``28ac0b0`` differs from ``21d9092`` only in ``patience = 20`` (from
6) in every configuration.

The RTL check
-------------

Every failure reads the same:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3370 s
     fail registers: 146 of 6517 registers' next states differ from the RTL:
       u_phase_tracker.u_grid.accum[0], ... and 141 more
     note: 8 registers of the RTL have no partner: u_phase_tracker.u_grid.issued[1],
       u_phase_tracker.u_cordic.valid[1], ...
     note: 8 registers of the final netlist have no partner:
       u_phase_tracker.u_cordic.valid[1], ...

The tracker's valid pipeline has the same names on both sides and is still
left unpaired. In the failing runs the check's folder holds a second,
optimised read of the RTL (``rtl/read_slang-optimised``), made 41 minutes
(first run) and 50 minutes (second run, at patience 20) after its first
read; a passing run has only the first read. The same check on the same
netlists passes when it runs alone: 10 and 11 minutes on the 1.0 layouts
(``runs/route_5.rst``), 657 s and 650 s on the grade layouts, and it passed
in the release 1.0 and 1.1 runs of the same 1.x layouts, two at a time. Two
sign-off runs side by side at six jobs each were enough to make it fail
three times out of three today. The memory never came under pressure.

The check's verdict therefore depends on the machine's load, which the
design cannot change. It is listed in ``signoff/pending`` as a ``tool:``
row for every level. What stands in for it:

- sign-off's ``equiv`` check (final netlist against the synthesized one)
  passed in every run above;
- the ``rtl`` check run alone on each layout: on the grade layouts of the
  second run, see below.

The RTL check alone on this run's grade layouts
-----------------------------------------------

After the second run was stopped, the check ran alone (``signoff run ...
--only rtl -j 4``, nothing else on the machine) on the grade layouts that
the run had built:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 806 s      (ova_rx_g114)
   PASS  rtl          7 of 7 items passed, 791 s      (ova_rx_revb_g114)

Its notes are the usual ones: 318 of 22,496 compare points rest on 20,000
random cycles, and the scan outputs are not compared.

Next
----

A release run must give the RTL check the machine: sign off one level at a
time (about six hours for six levels at the times above), or find what in
the check's first read is bound by time under load. Neither fits the rest
of this session.
