Sign-off: both outline revisions
================================

``signoff run signoff/ova_rx.toml --record`` on the routed base of
``runs/route_4.rst`` (netlist of the frozen RTL, commit ``098ce37``; layout
of ``make route`` at commit ``3f4f0e8``) and ``signoff run
signoff/ova_rx_revb.toml --record`` on the second revision of the same flow
(``make route-revb`` at commit ``48509a5``). Each run wrote its figures to
``runs/signoff.csv``.

Base
----

The base is signed off. The run took 52 minutes, of which the DRC deck took
most.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 463 s
   PASS  slack        42 of 42 items passed, 470 s
   PASS  lvs          12 of 12 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 3092 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ova_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ============  ============  ============
worst slack (ns)                slow          typical       fast
==============================  ============  ============  ============
setup, functional               +0.199        +2.310        +3.073
hold, functional                +0.270        +0.161        +0.103
setup, scan shift               +21.042       +24.511       +26.254
hold, scan shift                +0.270        +0.161        +0.083
==============================  ============  ============  ============

Other figures of the run: 48,325 synthesized cells (46,173 without buffers
and ties), 57,281 placed cells with 0.884 mm2 of cell area, 3.33 m of wire,
no router or DRC violation, static IR drop 0.16% (1.96 mV), 57.6 mW on the
workload, clock skew 0.453 ns and 0.350 ns at the port registers, 65 ps of
clock slew at the typical corner. Coverage is 99.1% of lines and 98.4% of
branches; the mutation draws killed 29 of 30 and 20 of 20.

Against the first full run (``signoff_1.rst``), the slew, load and port-buffer
misses and the -0.824 ns of setup are gone, for the reasons that
``route_4.rst`` gives.

The command's own notes stand as it printed them: equivalence and the RTL
proof compare with ``scan_en`` at 0 and leave the scan outputs out, 318 of
22,082 compare points of the RTL proof rest on 20,000 random cycles, LVS
treats the kit's SRAMs as black boxes, IR drop is static with ideal supplies
at the TopMetal1 pins, and the power's activity has no glitches.

The project's own checks on the same layout (``make backend-checks-base``,
``make check-floorplan-base``): the scan shift simulation through all eight
chains (2,769 bits, no mismatch), the four-state simulation after reset (no
unknown control output), the clock report (port registers within 0.085 ns of
the mean arrival of ``clk_core``) and the floorplan check (50.23% of the
netlist after scan replacement) pass.

Second revision
---------------

The second revision is signed off too, on the same flow and frozen netlist.
The run took about 55 minutes.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 3255 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ova_rx_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ============  ============  ============
worst slack (ns)                slow          typical       fast
==============================  ============  ============  ============
setup, functional               +0.152        +2.565        +3.232
hold, functional                +0.265        +0.155        +0.095
setup, scan shift               +19.258       +23.164       +25.440
hold, scan shift                +0.265        +0.155        +0.095
==============================  ============  ============  ============

Other figures: 57,704 placed cells with 0.892 mm2 of cell area, 3.34 m of
wire, no router or DRC violation, static IR drop 0.07% (0.82 mV), 57.0 mW on
the workload, clock skew 0.329 ns and 0.228 ns at the port registers. The
kept pins equal the base's (``make compare-pins``: 220 pins, 69 on the south
edge), and ``make backend-checks-revb`` passes (2,769 scan bits without a
mismatch, no unknown control output after reset, port registers within
0.093 ns of the mean arrival of ``clk_core``).

From a clean checkout
---------------------

``make signoff-base`` in a fresh clone of commit ``f32b636`` rebuilt the
base from the RTL: synthesis, placement, clock tree, routing, the ECO, GDS,
the own checks and the hand-off views. Its ``final.def`` is byte for byte the
one that the base's run above signed off.
The command then gave the same verdict:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ova_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its record check found every figure within 2% of ``runs/signoff.csv``. The
lock check had nothing to compare in the clone.

``make signoff-revb`` in a fresh clone of commit ``8c04463`` did the same for
the second revision, with the base's placement for the kept-pin comparison.
Its ``final.def`` equals the signed-off one byte for byte, the floorplan
check, the kept-pin comparison, the scan shift and reset simulations and the
views' check passed, and the command gave
``SIGNOFF PASS ova_rx_revb: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``, with all 20 record items within 2%.
