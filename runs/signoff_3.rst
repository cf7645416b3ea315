Sign-off: release 1.0
=====================

One ``make signoff RECORD=1`` from a clean checkout of commit ``ed571eb``, in
a fresh clone with an empty ``build/``. It synthesized the frozen RTL, built
the base from the floorplan to GDS, ran every own check of the base, wrote
and checked its views and models, signed it off in full and compared the
flow's timing with sign-off's, and then did the same for the second revision
(its kept pins compared with the base's placement). Each sign-off run wrote
its figures to ``runs/signoff.csv`` (``--record``). Apart from one
four-thread equivalence job during the base's sign-off, the machine ran
nothing else.

Both layouts came out byte for byte equal to the ones routed for
``route_5.rst`` (``final.def`` of the base ``de194f69...``, of the second
revision ``73acaf93...``).

Base
----

The base is signed off. Its sign-off run took 47 minutes, DRC most of it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 352 s
   PASS  lvs          12 of 12 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2783 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ova_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ============  ============  ============
worst slack (ns)                slow          typical       fast
==============================  ============  ============  ============
setup, functional               +0.411        +2.476        +3.174
hold, functional                +0.184        +0.115        +0.081
setup, scan shift               +21.394       +24.563       +26.293
hold, scan shift                +0.074        +0.065        +0.052
==============================  ============  ============  ============

Other figures: die area 4,167,983 um2 against the goal of 4,168,000, 48,325
synthesized cells (46,173 without buffers and ties), 0.884 mm2 of placed
cell area, 3.31 m of wire, no router or DRC violation, static IR drop 0.084%
(1.0 mV), 56.5 mW on the workload, clock skew 0.409 ns and 0.263 ns at the
port registers, 58 ps of clock slew at the typical corner.

The own checks of the same run passed: the floorplan check, the scan shift
simulation through all eight chains (2,769 bits, no mismatch), the
four-state simulation after reset (no unknown control output), the clock
report (port registers within 0.131 ns of the mean arrival of ``clk_core``
and 0.013 ns of ``clk_reg``), the views' check, the models against flat
timing (worst +11.5 ps at the slow corner, tolerance 15 ps), and the flow's
twelve worst slacks against sign-off's (within 4 ps).

Second revision
---------------

The second revision is signed off too. Its sign-off run took 42 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 265 s
   PASS  lvs          12 of 12 items passed, 972 s
   PASS  rtl          7 of 7 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 2455 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ova_rx_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ============  ============  ============
worst slack (ns)                slow          typical       fast
==============================  ============  ============  ============
setup, functional               +0.142        +2.479        +3.164
hold, functional                +0.252        +0.150        +0.066
setup, scan shift               +20.321       +24.193       +26.363
hold, scan shift                +0.148        +0.093        +0.053
==============================  ============  ============  ============

Other figures: die area 4,016,764 um2 against the goal of 4,016,800, 0.884 mm2
of placed cell area, 3.30 m of wire, no router or DRC violation, static IR
drop 0.083% (1.0 mV), 56.6 mW on the workload, clock skew 0.587 ns and
0.418 ns at the port registers, 59 ps of clock slew at the typical corner.

The own checks passed as for the base, and the kept-pin comparison against
the base's placement passed with the offset (0, 60.48) um on all 220 pins.
The clock report puts the port registers within 0.149 ns of the mean arrival
of ``clk_core`` and 0.012 ns of ``clk_reg``, the models agree with flat
timing within 10.7 ps, and the flow's worst slacks agree with sign-off's
within 5 ps.

``make signoff`` ended with exit 0 after 1 hour 54 minutes.

Notes
-----

The command's own notes stand as it printed them: equivalence and the RTL
proof compare with ``scan_en`` at 0 and leave the scan outputs out, 318 of
22,082 compare points of the RTL proof rest on 20,000 random cycles, LVS
treats the kit's SRAMs as black boxes, DRC leaves density out, IR drop is
static with ideal supplies at the TopMetal1 pins, and the power's activity
has no glitches. The worst paths of both layouts are in ``paths_base.rst``
and ``paths_revb.rst``, generated from this run's timing reports.

Final DEF checksums
-------------------

The SHA-256 sums of the two routed databases of release 1.0 (``final.def``
of each revision), as the clean-checkout ``make signoff`` of the release
commit rebuilt them. ``make check-release-def`` compares a rebuild with them,
and each 1.0 level's layout checks run it.

::

    base  8aa1b18dec2d2db6069631d6bd14033e0d5a5fa78c7fd30a3c11e68fe97c8a78
    revb  a2e38e1e803f26b69fa1eb2196a06098f43a5d28d109846174d759227ca494c2
