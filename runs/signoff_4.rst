Sign-off: release 1.1
=====================

One ``make signoff RECORD=1`` from a clean checkout of commit ``6145980``, in
a fresh clone with an empty ``build/``. It synthesized the 1.0 sources and
the patched copy (``eco/``), built both revisions' 1.0 layouts side by side,
then ECO 1 on each, and then, side by side for the two revisions, signed off
the 1.0 level and the ECO level in turn with every own check. It ended with
exit 0 after 73 minutes (4,383 s), from 16:39 to 17:52 UTC. Beside it the
machine ran the last trial mutant draws of the ECO bench in its first
minutes, the Python unit tests and the lock checks below.
Each sign-off run wrote its figures to ``runs/signoff.csv``.

The two 1.0 layouts came out byte for byte equal to release 1.0 (``make
check-release-def``: ``8aa1b18d...`` and ``a2e38e1e...``, as
``signoff_3.rst`` records), and the two ECO layouts equal to those of the
ECO runs in ``eco1.rst`` (``final.def`` ``9d0c7575...`` and ``4e2faf65...``).

The sign-off command's lock comparison had nothing to compare in the clone's
folder and says N/A there. Run at the same commit in the working checkout
(``signoff run ... --only lock``), it passed on all four levels.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ova_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_revb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_revb_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO levels, excerpt (base; the second revision alike):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  bench        16 of 16 items passed, 165 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  frozen       7 of 7 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  lvs          12 of 12 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  goals        7 of 7 items passed, 0 s

==============================  ==========  ==========  ==========  ==========
worst slack (ns)                base 1.0    base ECO    revb 1.0    revb ECO
==============================  ==========  ==========  ==========  ==========
setup, functional, slow         +0.411      +0.409      +0.142      +0.138
setup, functional, typical      +2.476      +2.475      +2.479      +2.478
setup, functional, fast         +3.174      +3.173      +3.164      +3.163
hold, functional, slow          +0.184      +0.184      +0.252      +0.252
hold, functional, typical       +0.115      +0.115      +0.150      +0.147
hold, functional, fast          +0.081      +0.065      +0.066      +0.074
setup, scan shift, slow         +21.394     +19.489     +20.321     +19.394
hold, scan shift, fast          +0.052      +0.056      +0.053      +0.055
==============================  ==========  ==========  ==========  ==========

==============================  ==========  ==========  ==========  ==========
figure                          base 1.0    base ECO    revb 1.0    revb ECO
==============================  ==========  ==========  ==========  ==========
synthesized cells               48,325      48,411      48,325      48,411
cells added, removed            -           386, 187    -           364, 186
growth (goal 150 to 250)        -           199         -           178
start cells moved, resized      -           0, 0        -           0, 0
nets rerouted                   -           1,134       -           999
placed cell area (mm2)          0.884       0.887       0.884       0.887
wire (m)                        3.311       3.349       3.295       3.330
power on the workload (mW)      56.50       56.64       56.62       56.76
static IR drop                  0.084%      0.084%      0.083%      0.083%
clock skew (ns)                 0.409       0.409       0.587       0.587
bench lines, branches covered   99.1%,      99.1%,      99.1%,      99.1%,
                                98.4%       98.5%       98.4%       98.5%
mutants caught (sign-off draw)  29 of 30    29 of 30    29 of 30    29 of 30
DRC, LVS, router violations     none        none        none        none
==============================  ==========  ==========  ==========  ==========

Own checks
----------

Every own check of the four levels passed in the same run: the floorplan
check; the kept pins (the second revision against the base, 220 pins, 69 on
the south edge, offset (0, 60.48) um, on 1.0 and on ECO 1; each ECO layout's
die and pins identical to its 1.0 layout's); the release checksums of the
1.0 layouts; the ECO levels' frozen exceptions against their stage reports;
the scan shift simulation through all eight chains (2,769 bits on 1.0, 2,840
on ECO 1, no mismatch; the ECO levels read their own chain report); the
four-state simulation after reset; the clock report and, on the ECO levels,
the 17 new sinks within the old registers' arrival span; the views' check;
the models against flat timing; and the flow's twelve worst slacks against
sign-off's, within 50 ps on every level.

The bench figures of the ECO levels differ from 1.0's in when the workload
span starts (244,653 ns against 244,336 ns), since the patched bench reads
``CLIPPED`` with the other counters after reset; its span is the same
148,976 cycles.
