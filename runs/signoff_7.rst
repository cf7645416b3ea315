Sign-off: release 2.0
=====================

One ``make signoff RECORD=1`` from a clean checkout of commit ``842ae78``,
in a fresh clone beside the project's lock with an empty ``build/`` under
``/var/cache``, on 2026-12-23 from 18:49 to 22:37 UTC: 3 hours 48 minutes
(13,672 s), nothing else running on the machine. The commit differs from
``28ac0b0`` (``signoff_6.rst``) only in ``SIGNOFF_JOBS``, eight jobs a
sign-off run again as in the release 1.1 run, two runs side by side.

It built all six layouts, ran every own check of each level and the
sign-off command in full on each, the two revisions side by side. It ended
with exit 2: one level gave SIGNOFF PASS, and five gave SIGNOFF OPEN with
only the RTL check failing, the item that ``signoff/pending`` holds as a
``tool:`` row. So release 2.0 is made from this run with five levels not
signed off by it.

Layouts
-------

Synthesis of the three sources and the six layouts took 12 minutes (to
19:02). Every final DEF came out byte for byte equal to release 1.1's (the
1.x levels; ``make check-release-def`` in the run for the 1.0 pair) or to
the grade layouts of ``signoff_6.rst`` and the working build:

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

Own checks
----------

Every own check that ``make signoff`` runs before sign-off passed on all six
levels: the floorplan check (placed density of the front-end region: base
81.1%, 83.0% with ECO 1 and 81.9% in the grade; second revision 88.7%,
90.6% with ECO 1 and 84.3% in the grade, under the grade's 85%), the kept
pins (220
pins; each ECO and grade layout identical to its 1.0 layout, the second
revision at the base's pins moved 60.48 um north on the south edge), the
release checksums of the 1.0 layouts, the frozen exceptions of both ECO
levels, scan shift through all eight chains with no mismatch, the
four-state simulation after reset (no unknown control output), the clock
report, the views and their check, and the models against flat timing
(within 15 ps, ``MODELS CHECK PASSED`` on all six).

``make signoff`` compares the flow's timing with sign-off's only after a
SIGNOFF PASS, so in the run it did so on the second revision's grade level
alone. The same comparison (``make compare-timing`` with the run's layouts
and sign-off reports, the grade levels with the grade's netlist and SDC) ran
after the run on the other five; all twelve figures of each level agree
within 5 ps, most within 1 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ova_rx (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ova_rx_revb (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ova_rx_eco1 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ova_rx_revb_eco1 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ova_rx_g114 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_revb_g114: 30 passed; not applicable: rebuilt, levels, faults, record

Each level's run took about an hour (the 1.0 levels 19:09 to 20:10, the ECO
levels to 21:28, the grade levels to 22:37). No figure was written to
``runs/signoff.csv`` that differs from the rows there.

The RTL check
-------------

==================  ========  ==========  =============  ======================
level               time (s)  first read  second read    verdict
==================  ========  ==========  =============  ======================
``ova_rx``          2,964     19:11       19:57          146 registers differ
``ova_rx_revb``     3,052     19:13       19:58          146 registers differ
``ova_rx_eco1``     3,474     20:22       21:15          146 registers differ
``ova_rx_revb_eco1`` 3,378    20:22       21:13          146 registers differ
``ova_rx_g114``     3,365     21:37       22:25          146 registers differ
``ova_rx_revb_g114`` 3,825    21:35       none           passed, 7 of 7 items
==================  ========  ==========  =============  ======================

Where the check failed, it made a second, optimised read of the RTL 46 to 53
minutes after its first, and then reported what ``signoff_6.rst`` shows: the
valid pipeline ``u_phase_tracker.u_cordic.valid[1:7]`` unpaired on both
sides and 146 tracker registers whose next states differ. Where it made no
second read (the second revision's grade level, whose first read came last
and ran while the other checks ended), it passed, with the usual notes (318
points on random cycles, scan outputs not compared). Eight jobs a run made
no difference against six.

Three release runs, at patience 6 and 20 and at six and eight jobs a run,
have now failed the check on the same registers, while it passes alone on
the same netlists and passed on the second revision's grade level here.
The ``tool:`` row stays in ``signoff/pending``, and the base grade level's
full run alone stands in for that level (below).

The base grade level alone
--------------------------

After the run, ``signoff run signoff/ova_rx_g114.toml`` in full (eight jobs,
nothing else on the machine) on the run's base grade layout:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3232 s
   SIGNOFF PASS ova_rx_g114: 31 passed; not applicable: rebuilt, levels, faults

It took 54 minutes (3,243 s, 22:38 to 23:32 UTC). The RTL check made no
second read: its first read came at 22:40 and its proof at 23:22, 42
minutes in, and it passed with the usual notes. Every other check passed
with the figures of the release run. So the base grade layout of release
2.0 passes sign-off in full, but in a run of its own and not in the release
run; a release run that signs off one level at a time would take about six
hours (six levels at about an hour), which did not fit this session.

The added bench on the grade netlists
-------------------------------------

After that, ``make xbench-levels`` in the same clone ran the added bench,
now with its five runs, as the design's bench through sign-off's bench and
gate-level checks on each grade layout's netlists:

.. code-block:: text

   ova_rx_g114       PASS  bench  9 of 9 items, 31 s   PASS  gatesim  10 of 10 items, 476 s
   ova_rx_revb_g114  PASS  bench  9 of 9 items, 22 s   PASS  gatesim  10 of 10 items, 450 s

Figures
-------

The 1.x figures equal release 1.1's (``signoff_4.rst``). The grade levels'
figures equal those of the grade levels' own runs at ``917f90f``:

==============================  ==========  ==========
figure                          base grade  revb grade
==============================  ==========  ==========
setup, functional, slow         +0.231      +0.118
setup, functional, typical      +1.922      +1.851
setup, functional, fast         +2.523      +2.495
hold, functional, slow          +0.134      +0.177
hold, functional, typical       +0.094      +0.121
hold, functional, fast          +0.071      +0.069
setup, scan shift, slow         +21.107     +19.193
hold, scan shift, fast          +0.071      +0.053
synthesized cells               49,007      49,007
placed cell area (mm2)          0.897       0.894
wire (m)                        3.326       3.309
power on the workload (mW)      63.03       62.43
static IR drop                  0.116%      0.105%
clock skew (ns)                 0.545       0.330
span cycles                     148,980     148,980
lines, branches covered         100%,       100%,
                                99.6%       99.6%
mutants caught (all, control)   29 of 30,   29 of 30,
                                19 of 20    19 of 20
DRC, LVS, router violations     none        none
==============================  ==========  ==========

Slacks are in ns at 8.741 ns, with the SDC's 5% derate and clock
uncertainty.
