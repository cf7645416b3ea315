Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each finding below came with a failing case worked
through the plan. The specification (:doc:`plan`, :doc:`interface`) carries
every fix, and no requirement was eased. Runs named ``test=...`` are runs of
the top-level testbench (:doc:`testbench`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 4,096-cycle sweeps a second span's capture ends near cycle 90,000
       but its transforms wait for the first span's Jones pass, so it ends
       near 256,900: 166,800 cycles against the bound of 140,672.
     - high
     - Spans never overlap. A span opens only at a state-0 sweep that starts
       after the previous Jones pass has finished.
     - ``test=workload`` (back-to-back short sweeps, longest span as
       ``span_cycles``, held by the locked goal)
   * - R2
     - Spans start by themselves, so the tables (512 words, about 8,500
       core cycles to load) are never loaded before a span starts, and a
       two-register configuration change can straddle a span start.
     - high
     - ``RUN`` bit (reset 0) gates span starts. ``IDLE`` status. Tables and
       configuration are accessed only while idle, and the span captures its
       configuration at its start.
     - ``test=busy_access``
   * - R3
     - A one-sided reset during a bridge transfer changes the word being
       sampled, so the core can write a mixed word (0x100 with 0x0234 for
       0x137 with 0x1234).
     - high
     - Holding registers that no reset clears and that load only while the
       handshake is idle. Unreset synchronizers. The outcome of each
       in-flight case is specified.
     - ``test=reset_core``, ``test=reset_reg``
   * - R4
     - The region under the notch held front end, engine and Jones unit at
       90% (base) and 97% (second revision), and did not border the ADC pins.
     - high
     - Front end at the east end of the upper band and along the record
       channel, beside the ADC pins. Per-region area table for both outlines.
     - Placement of both outlines, per-region utilization in
       :doc:`floorplan`, congestion at global route
   * - R5
     - The octant twiddle table was one entry short: k = 256 and 768 fold
       onto index 256, used by 1,022 butterflies of every transform.
     - medium
     - Table holds k = 1..256, and k = 0 is a bypass.
     - Unit test of the expansion over all 1,024 indices, ``test=tone256``
   * - R6
     - Products of products need up to 67 bits, so fixed 32-bit result words
       lose a -40 dB response entirely.
     - medium
     - Each result word carries its own 8-bit exponent with two 28-bit
       mantissas.
     - ``test=workload``, ``test=lowlevel``
   * - R7
     - The first sweep after a core reset passes through unfilled filters,
       and clock gates that stop the front end freeze its last crossings.
     - medium
     - Readiness after 16 words since reset or restart, checked at both
       sweeps of a span. Clock gates close only after the pipeline drains.
     - ``test=restart``, ``test=reset_core``
   * - R8
     - A dropped early word also drops its sweep markers, so the writer
       overruns into point 0 or waits forever.
     - medium
     - A dropped word's markers still act. A first word closes any open
       sweep. The writer stops at 2,048 points. A short sweep abandons its
       span.
     - ``test=markers``, ``test=shortlong``
   * - R9
     - Raising the double row by about 28 um in the second revision turns
       the lower part of the record-channel mouth, where base west pins
       stood, into macro edge.
     - medium
     - West pins stand only where both revisions keep a channel mouth.
     - Kept-pin comparison between the revisions, pin access at global route
       of the second revision

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The grid had no origin per sweep. With a 0.7-turn step and both sweeps
       starting at wrapped phase 0.10, state 0's first point lies 0.60 turn
       in and state 1's 0.10 turn in, so each Jones matrix mixes columns
       0.5 turn apart.
     - high
     - At every first word the accumulator keeps only its wrapped fraction and
       the next grid value reloads from ``GRID_START``.
     - Model self-check on equal grid origins, ``test=workload``
   * - S2
     - Readiness was checked only at the state-0 sweep, so a stream pause
       before state 1 passes unfilled filters into records 2 and 3, and a
       pause before every state-0 sweep skips sweeps forever.
     - high
     - Readiness is a port rule before every sweep, checked at both first
       words. A restart inside a recorded sweep or between the two sweeps
       abandons the span.
     - ``test=restart``
   * - S3
     - An abandoned span never ran its Jones pass, so read literally the
       receiver never started again, and read loosely a new capture could
       overwrite records the engine was still reading.
     - high
     - Spans are abandoned only before their transforms start. Abandoning
       returns every memory at once, and a wrong-state second sweep also
       abandons.
     - ``test=shortlong``, ``test=overrun``
   * - S4
     - After a one-sided reset the core and the register file disagreed on
       the run bit, so spans went on after a register reset and never
       resumed after a core reset.
     - high
     - The core treats run as 0 while the register side is in reset. After
       either reset the register side copies its whole register file to the
       core before serving the host.
     - ``test=reset_reg``, ``test=reset_core``
   * - S5
     - A third crossing in one word was lost, so every later point of the
       record shifted by one grid step while the span was still sent.
     - medium
     - A grid overrun before the record is full abandons the span.
     - ``test=overrun``
   * - S6
     - The register port did not say when ``reg_req`` falls, so a host that
       keeps it high hangs or gets a second, unexpected ``reg_ack``.
     - medium
     - The block acts on a rising ``reg_req`` and waits for it low after a
       reset. A request held through a reset is dropped.
     - ``test=reset_reg``, every run's host model

Change 1 review (ECO 1, clip counter)
-------------------------------------

One round on the requirements, the change's plan (:doc:`plan`, section
"Clipped words (ECO 1, release 1.1)") and the released design, by a reviewer
with no part in the plan. No requirement was eased. ``ova_rx_eco1`` and
``ova_rx_revb_eco1`` are the ECO levels of the base and the second revision;
``runs/eco1.rst`` records the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Taking the nearest leaf of the same clock and clock gate puts the clip
       pulse register on the front end's gated ``pipe_clk``. After 64 idle
       cycles that gate is off, so a clipped word accepted in the restart
       cycle never clocks the pulse register: the first word of every
       restart goes uncounted, and the ECO netlist differs from the patched
       RTL. The counter bits risk the engine's gated clock the same way.
     - high
     - Each new flip-flop takes a leaf of the net that clocks its RTL
       neighbours (``u_adc_input.in_valid``, ``u_cfg_bridge.count_dropped``),
       found by walking from the leaf's driver to the ``clk_core`` port
       through no clock gate; the ECO stage stops where a neighbour's own
       leaf is gated.
     - ``test=directed``, clip parts (a clipped word first after a stream stop and first
       after a core reset); sign-off equivalence and ``rtl`` on both ECO
       levels; the ECO's leaf report (``eco1_clock_leaves.txt``)
   * - E2
     - The tree was built to the kit's fanout limit of 8. Sixteen counter
       bits on the nearest leaf take it from 8 sinks to 24, which fails
       fanout and clock slew, and repair does not buffer clock nets.
     - high
     - Only ungated leaves with fewer than 8 loads whose driver stands
       within 80 um qualify. Flops that find none share one new leaf
       buffer, a copy of a neighbouring leaf buffer on that buffer's own
       input net, named as a frozen exception.
     - sign-off ``clocks`` and ``electrical`` (slew, capacitance, fanout) on
       both ECO levels; ``make eco-clock-sinks`` (each new sink's arrival
       against its leaf and the old registers)
   * - E3
     - "No start cell moved" contradicts the method: the 1.0 layout has fill
       in every empty site, and the 1.0 repair rounds resize and move start
       cells. Second-revision hold is +0.066 ns at ``u_adc_input.in_dx[11]``,
       beside the new logic, so a repair round is likely.
     - medium
     - Fill is removed first and placed again last, and the frozen check
       leaves it out. Start cells stay locked around every legalization.
       The ECO's own repair round sizes only new cells (start cells are
       ``dont_touch``) and puts buffers into free sites; the stage fails if
       a start cell moved or changed its master.
     - ``[frozen]`` placement and clock-tree items and the goals
       ``cells_moved`` = 0 and ``cells_resized`` = 0 on both ECO levels
   * - E4
     - A counter that saturates and clears only at a core reset defeats
       reading before and after a span: at one clipped word in 1,000 it
       reaches 0xFFFF in about 1.3 s of stream, after which every span reads
       the same.
     - high
     - Any write to ``CLIPPED`` clears it, performed at any time; a word
       clipped in the clearing cycle is counted after the clear.
     - ``test=directed``, clip parts (clear during a span, clear in the cycle of a clipped
       word, saturation at 0xFFFF and a clear after it, a clear while the
       core is in reset)
   * - E5
     - The scan shift simulation takes chain lengths from the 1.0 stitch
       report; with 17 more flip-flops its expected bits are off by the
       added length, or the report is missing in the ECO's folder.
     - medium
     - The ECO's place stage writes its own chain report from the stitched
       database, walking each chain from ``scan_in`` to ``scan_out``, and
       the ECO levels' scan shift simulation reads it.
     - ``make backend-checks`` on both ECO levels: the scan shift simulation
       through all eight chains (chains 3 and 4 longer by the new flops)

Release 1.1 bench review
------------------------

One round on the testbench of release 1.1, before it is frozen for the speed
grade (``clk_core`` at 8.741 ns). The findings ask for a stronger bench, and
neither the RTL nor a layout changed for them. The directed run's parts are
listed in :doc:`testbench`.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The interface said both that counter reads always succeed and that
       any access while the core is in reset, ``STATUS`` reads aside, returns
       0 and sets ``ACCESS_ERR``. The bench checked only the value, so a read
       that returned the count, or 0 without the error, passed.
     - medium
     - A counter read, ``CLIPPED`` included, is refused while the core is in
       reset like every access but a ``STATUS`` read: 0 and ``ACCESS_ERR``.
       The interface's register notes and its table of accesses now say so.
     - ``test=directed`` part ``reset_counters`` (each counter alone in its
       own core reset, with a nonzero count behind it); ``test=reset_core``
       (``SPANS`` at 1 read in a core reset)
   * - F2
     - Trial mutant draws limited to ``adc_input``, ``cfg_bridge`` and
       ``ova_rx`` left 64 survivors in their release 1.0 logic with no
       better test.
     - medium
     - Each survivor gets a check that fails on it, a proof, or a written
       reason, and the units that the speed grade retimes get draws of their
       own.
     - ``test=directed`` parts ``front_...``, ``bridge_...``, ``top_...``,
       ``fft_...`` and ``units_...``; the survivor files in
       ``tests/mutant/``, rewritten by ``make trial-mutants``
   * - F3
     - The ECO bench's ``CLIPPED`` clear sweep assumed one execute cycle
       for a request raised at a fixed phase. At another ``+period_ns`` a
       request may reach the core on either of two cycles, and the sweep
       failed or hung with no fault in the design (8.0, 8.08, 9.0, 9.32 and
       10.0 ns).
     - medium
     - The sweep raises every access in a phase window worked out from the
       measured periods, finds the clear cycle from the reads and confirms
       the boundary twice.
     - ``test=directed`` part ``clip_timing`` in the ECO bench, passing from
       8.0 to 10.0 ns and failing on a lost pulse at four periods;
       ``make bench-speed`` in CI (both benches at 8.741 ns)
   * - F4
     - The first ADC word after a core reset was sent six ``clk_core``
       cycles after ``rst_core_n`` rose, and the specification gave no
       earliest cycle. The requirements ask for an access in the first cycle
       after each reset ends, at every port.
     - medium
     - The interface's Reset release section gives the outcome of an ADC
       word at each edge from ``rst_core_n`` rising (edges 1 and 2
       ignored, edge 3 the first word) and of a register request in the
       first ``clk_reg`` cycles after either reset; the plan derives both
       from the synchronizers.
     - ``test=directed`` parts ``reset_adc_edges``, ``reset_adc_ready``,
       ``reset_first_access`` and ``clip_restart``; ``test=reset_core`` and
       ``test=reset_reg``


Change 2 review (speed grade 114)
---------------------------------

One round on the requirements, the grade's plan (:doc:`plan`, section "Speed
grade 114") and the released design, covering ordinary operation, limits and
mode changes, and the budgets. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``own_out_jones`` loaded from the combinational next state misses the
       step from the transform to the Jones pass, which ``span_control``
       makes in its register block on record 3's ``job_done``. In the
       ``jones_start`` cycle the register would be 0, the engine's idle
       requests would win the ownership multiplexers, and every span's first
       result word would be wrong.
     - high
     - The register is loaded with ``state == SPAN_TRANSFORM && job_done &&
       job_record == 3`` or ``state == SPAN_JONES && !jones_done``, the
       cycles whose next state is ``SPAN_JONES``. An assertion in the RTL
       compares it with the state decode in every cycle.
     - The frozen bench at 8.741 ns, every run with the assertion in;
       sign-off's equivalence of each grade netlist with the grade's RTL
   * - G2
     - Making the engine's gated branch and the wrapper read registers arrive
       together moves the second revision's 0.595 ns of skew rather than
       removing it: either the SRAM read into the read register or the
       engine's address and write paths into the wrappers fall short by
       about 0.3 ns at 8.741 ns.
     - high
     - The tree starts from the released relation (the same tree script), and
       the crossings are timed with the skew that it gives. The engine's
       write words now leave registers (finding of the first screen), so
       the address paths into the wrappers start at a register.
     - Sign-off timing of ``ova_rx_revb_g114`` at the slow corner; the clock
       report of both grade levels (``make clock-report``), which gives the
       arrivals of the SRAMs, their read registers, the operand registers
       and the engine's gated branch, each pair both ways
   * - G3
     - A screen on placed timing uses ideal clocks: the second revision's
       worst path reads -0.137 ns there at 8.741 ns, within 5% of the period,
       but -0.733 ns with its tree.
     - medium
     - The screen is the timing after the clock tree, with propagated clocks.
     - ``runs/screen_g114.rst``: the first screen (-1.087 ns in the second
       revision) called for the registered write words, and the second read
       +0.340 and +0.379 ns
   * - G4
     - The front-end region is 85% full in the second revision, about 90%
       after placement, before the repairs at 8.741 ns that the Farrow
       linear step relies on.
     - medium
     - The second revision's front end reaches 70 um further south, and the
       floorplan check holds each grade layout's front end to a placed
       density of 85%. The per-detector copies of ``mu_delay[1]`` were not
       needed, because the Farrow step met in the first screen.
     - The floorplan check's per-region densities (84.3% in the second
       revision; the 1.x placement failed the bound at 86.7%), and the Farrow
       endpoints in ``runs/screen_g114.rst``
   * - G5
     - "Drop-in with other timing models" leaves out about 10% more supply
       current, while the top's 2% IR share was measured with the 1.x
       current.
     - low
     - The grade's sign-off power is handed off with its models, and the
       integration notes ask the top to rerun its IR share with it.
     - :doc:`integration`, section "Speed grade 114", with the power of the
       grade's sign-off run

Bench review before the speed grade
-----------------------------------

One round on the frozen bench and the trial draws (main at ``3d80256``).
The frozen bench stays as it is, so the fixes are in the specification and
in an added bench of the same top (:doc:`testbench`, section "Added bench
(speed grade 114)").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Four engine survivors stay open: the block shift's half flag on
       imaginary parts and on bank 1 alone. No vector puts parts at 2**14
       only in imaginary parts or only in bank 1, and the engine's write
       path is what the grade retimes.
     - medium
     - The added bench gates a single tone bin in bank 0 and in bank 1, so
       that a gate pass's only part at 2**14 is a positive imaginary part,
       and another an imaginary part of -16382 with nothing at 2**14.
     - Added bench runs ``imag_even`` and ``imag_odd``;
       ``make xbench-mutants`` catches each of the four survivors, written
       for either bank, on the release 1.1 RTL
   * - H2
     - A start that abandons a short capture 1 may or may not add 1 to
       ``SKIPPED``. The interface was silent and the bench accepted either
       count.
     - medium
     - The interface states the RTL's outcome: the span is abandoned and
       counted in ``ABANDONED`` only, and the new sweep is neither captured
       nor counted in ``SKIPPED``.
     - Added bench run ``short_capture``, which reads ``SKIPPED`` and
       ``ABANDONED`` exactly and fails on an RTL copy that also counts the
       start as skipped
   * - H3
     - 142 survivors of the trial draws are argued only, and the grade adds
       logic (the operand registers, the registered ``own_out_jones``) that
       no draw has touched.
     - medium
     - Trial draws of the engine, span control, resampler and record writer
       sets on the grade's RTL with both benches, and an outcome for every
       survivor that release 1.1's draws did not have.
     - Closed: 28 draws on the grade's RTL with both benches
       (``tests/mutant/g114_*_trial_survivors.txt``, :doc:`testbench`,
       "Trial draws on the speed grade"). Six new survivors, all in span
       control: two caught by the RTL assertion on ``own_out_jones``, two
       partly proved by ``make grade-span-proof``, two argued as release
       1.1's extra record-3 job
   * - H4
     - The twiddle table is written through the register port, so a host can
       load entries above 1.0. The specification said nothing of what the
       table may hold, and with the standard table the butterfly's
       saturation never acts.
     - low
     - The interface allows any 16-bit entries and states the result. A
       bound on each stage shows that the block shifts keep every butterfly
       part within 16 bits for any entries, so no table reaches the
       saturation; the bound is worked by hand.
     - Added bench run ``twiddle``: a table of 256 entries above 1.0 and
       taper weights up to 65535, every result word against the model
