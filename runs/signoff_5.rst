Sign-off: the bench for the speed grade
=======================================

One ``make signoff RECORD=1`` from a clean checkout of commit ``70e0263``, in
a fresh clone with an empty ``build/``, beside the project's lock. The commit
holds the bench as it is frozen for the speed grade (``tb/``,
``eco/tb.patch``, ``tests/cases``) on release 1.1's unchanged RTL, patches
and flow. The run rebuilt both 1.0 layouts and both ECO layouts, then signed
off the four levels with every own check, the two revisions side by side. It
ended with exit 0 after 94 minutes (5,637 s), from 00:10 to 01:44 UTC. For its first 25
minutes and again from 00:56 the machine also ran trial mutant draws of two
jobs each, so the sign-off checks ran on a loaded machine.

All four final DEFs came out byte for byte equal to release 1.1's:

==================  ====================
layout              ``final.def``
==================  ====================
base 1.0            ``8aa1b18d...``
second revision     ``a2e38e1e...``
base ECO 1          ``9d0c7575...``
second rev. ECO 1   ``4e2faf65...``
==================  ====================

``make check-release-def`` checked the 1.0 pair in the run, and the ECO pair
was compared with ``runs/signoff_4.rst`` after it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ova_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The lock comparison ran and passed on every level, since the clone stood
beside the lock.

The bench's checks on the four levels, excerpt (base):

.. code-block:: text

   ova_rx
   PASS  bench        16 of 16 items passed, 438 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 1780 s
   ova_rx_eco1
   PASS  frozen       7 of 7 items passed, 434 s
   PASS  bench        16 of 16 items passed, 1302 s
   PASS  coverage     3 of 3 items passed, 1435 s
   PASS  gatesim      24 of 24 items passed, 2561 s
   PASS  mutants      2 of 2 items passed, 2619 s
   PASS  goals        7 of 7 items passed, 0 s

============================  ==========  ==========  ==========  ==========
figure                        base 1.0    base ECO    revb 1.0    revb ECO
============================  ==========  ==========  ==========  ==========
lines covered                 100.0%      100.0%      100.0%      100.0%
branches covered              99.6%       99.6%       99.6%       99.6%
mutants caught (all)          29 of 30    29 of 30    29 of 30    29 of 30
mutants caught (control)      20 of 20    20 of 20    20 of 20    20 of 20
setup slack, slow (ns)        +0.411      +0.409      +0.142      +0.138
hold slack, worst (ns)        +0.052      +0.056      +0.053      +0.055
power on the workload (mW)    56.50       56.64       56.62       56.76
============================  ==========  ==========  ==========  ==========

Coverage was 99.1% of lines and 98.4% of branches in release 1.1. The one
survivor of sign-off's draw is still the ``held_state`` mutant of
``doc/testbench.rst``. The slacks, cells, area, power and IR drop equal those
of release 1.1 (``runs/signoff_4.rst``), as the layouts do. The workload run is the same,
so ``span_cycles`` stays at 148,976 and the power figure is unchanged.

The bench
---------

Both benches have twelve runs. The twelfth, ``directed``, plays the parts
that ``doc/testbench.rst`` lists. In this run the twelve runs of the 1.0
bench took 30.3 s together on the loaded machine (the ``directed`` run
7.1 s), within sign-off's 40 s. ``make bench-speed`` passed on both benches
with ``clk_core`` at 8.741 ns before the run (commit ``67ffaf9``), and again with every part
in ``.ci/run`` from a clean clone of ``70e0263``, which passed in 17 minutes.

Not checked here
----------------

- The trial mutant draws are not part of sign-off. Their survivor files in
  ``tests/mutant/`` were rewritten from draws on this bench, as
  ``doc/testbench.rst`` records.
