Top-level testbench
===================

The testbench ``ova_rx_tb`` (``tb/ova_rx_tb.sv``) drives the receiver only at
its ports and checks it against the case vectors in ``tests/cases``. It
follows Buckram-OVA receiver: specification and Buckram-OVA receiver:
interface, and takes nothing from the RTL. Each run is chosen by
``+test=NAME`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` followed by
an error. The same source runs in Verilator (``--binary --timing``) and in the
team simulator, which ``tools/`` names.

Stimulus
--------

``clk_core`` runs at ``+period_ns`` (9.615 ns by default). ``clk_reg`` runs at
40 ns and starts 7.389 ns late, so the two clocks never keep a fixed phase.
Both resets are held for six ``clk_reg`` cycles and released apart from each
other and from both clock edges. Signals driven from the bench's sequential
code change 1 ns after the clock edge, because Verilator runs non-blocking
assignments outside always blocks as blocking ones.

The ADC driver plays a session: 80 idle cycles, then the lead-in once and the
period over and over, each word after its own gap. Outside the workload run the
ADC and register inputs carry random values whenever their valid or request is
low.

In ``lowlevel`` and ``tone256`` every gap of 2 to 8 cycles is drawn again at
random from 2 to 12 cycles. Gaps of 1 and stops keep their length, so the same
words are accepted and dropped. The expectations still hold, because the
crossings of a word are checked for at least two cycles whatever the gap, and
no word of these cases has more than two. The front end then sees the word
spacing change from word to word, which the capture block is allowed to do.

In ``restart`` the first state-1 sweep of the first whole period is sent with
``s_adc_tuser[1]`` low. That second sweep of state 0 must abandon the span
opened by the sweep before it, and the bench's span model takes the state that
was sent.

One period later the same state-1 sweep is not ready. The bench holds the word
12 words ahead of its first word back by 100 cycles, so that this word is a
restart late in the state-0 sweep (sweep 2 of the case, 2,103 points). The
words from the stop on, and the 11 before it whose phase waits for the restart,
give at most 46 points, so the record already holds 2,048 points when the
restart arrives and the span stays open. The state-1 sweep then starts 12 words
after the restart, and its first word must abandon the span. The bench refuses
a sweep table without this margin and a held word that carries a marker. It
takes the readiness of that one sweep from the words it drove, not from
``sweeps.hex``. ``ABANDONED`` is read 100 words before the stop and again 40
words after the state-1 sweep's first word, and must have grown by exactly one.
The span that follows must be the pair of the next period, checked word for
word.

The register host follows the port protocol. It sets the address, data and
write flag with ``reg_req``, waits for ``reg_ack`` (1,000 ``clk_reg`` cycles at
most), drops the request in the next cycle and keeps it low for a cycle before
the next access. Outside the workload run a read carries random write data,
which the receiver must ignore. Every run first checks the reset values of
``STATUS``, ``CTRL``, the configuration and the counters, and that unused
addresses read zero and ignore writes without an error. It then loads
``config.hex`` and reads back the registers and six table entries (every entry
in ``busy_access``).

The gate pass never reads a taper entry at or above ``TAPER_LEN``. Those
entries are therefore loaded with ``(0x2F1B i + 0x0C35) mod 2**16`` for entry
``i`` instead of the case's 32768, so that a read of one changes the results.

Span model
----------

The bench follows span sequencing (Buckram-OVA receiver: specification, Span
sequencing) one sweep at a time. From the words it drives it finds every first
word, sweep end and restart, and orders them as the front end does:

- a dropped word's ``tlast`` ends the open sweep and its first-word marker
  moves to the next accepted word;
- a ``tlast`` on a first word, or on a word dropped right after one, is
  ignored;
- a restart comes before the start of a first word and after the end that any
  other word carries.

A sweep's state comes from its markers, and it is ready when 16 words, the
restart word included, were accepted since the last restart. Whether it is
complete comes from ``sweeps.hex``. Each event then changes the span state as
the rules say, with the run bit as the host last wrote it.

Two things are not visible at the ports: how long the front end holds an event,
and when the core applies a write to ``CTRL``. Each event gets a window from
its word to 40 cycles after the 20th accepted word that follows it, and each
run bit change a window from the request to two cycles after the acknowledge.
Where the outcome of a start depends on where a span end or a run bit change
falls within its window, the model keeps both readings. The next span's result
words decide between them, so a span that opens right after the previous one
ends must match exactly one of the two nearest candidate pairs. The rules do
not say whether a start that abandons a span is also skipped, so either count
passes.

Checks
------

- Every result word of every span is compared, all 67 bits, with
  ``expect_<n>.hex`` of the pair the model says is captured. A word while no
  span is captured, a lost word or a repeated one fails.
- ``m_res_tvalid`` never falls before its word is accepted, the word does not
  change while it waits, and ``m_res_tvalid`` is low during a core reset.
- ``reg_ack`` lasts one cycle, answers a request, and stays low during the
  register reset. ``reg_rdata`` is zero outside ``reg_ack``.
- ``SPANS`` is read after every span. At the end of a run the stream stops and
  the receiver goes idle, and the counters are compared with the model.
  ``DROPPED`` must equal the words the bench drove in the cycle after an
  accepted one. ``SKIPPED`` and ``ABANDONED`` must match one reading of the
  span rules. ``OVERRUNS`` must equal a read taken early in the first period
  plus the count of ``meta.hex`` for each whole period since. The stream stops
  at the phase of that first read, at least 48 words from any sweep edge.
- ``STATUS`` is checked at every step where its value is determined.

The vectors are checked too: sizes, gaps of at least one, the lead-in against
the period's tail, dropped words per period and each sweep's first word, state
and readiness against ``meta.hex`` and ``sweeps.hex``, and that every captured
pair is listed in ``pairs.hex``. A missing or short file fails the run.

Runs
----

=================  ==========  =====  ===================================================  ==========
run                case        spans  checks                                               findings
=================  ==========  =====  ===================================================  ==========
``workload``       workload    2      back-to-back sweeps, ``m_res_tready`` held high,     R1, R6, S1
                                      ``RUN`` held so that the second span opens at the
                                      first sweep it can, span and point timing
``backpressure``   workload    1      random ``m_res_tready`` with stalls of up to 420
                                      cycles, stream rules, no lost or repeated word
``reset_core``     workload    1      core reset in the transforms, accesses during it     R3, R7, S4,
                                      and in the first ``clk_reg`` cycle after, which      F1, F4
                                      must be served after the copy, counters
                                      cleared, ``RUN`` restored and a span with ``RUN``
                                      not written again, then a core reset that cuts a
                                      table write, which must leave the entry unchanged,
                                      then a core reset in ``test_mode`` (``scan_en``
                                      low) in which a ``STATUS`` read must complete at
                                      once with ``CORE_RESET`` set, after a ``CTRL`` read
                                      with ones as write data, so ``RUN`` must stay 0,
                                      and ``SPANS`` at 1 read during a last core reset
``reset_reg``      workload    1      register reset in capture 0 during a read, with      R3, S4, S6
                                      ``reg_req`` held high through it and after, a
                                      second one with an access in the first cycle
                                      after, the span completes, the defaults reach
                                      the core, ``RUN`` reads 0 and no span follows
``busy_access``    workload    2      configuration and table reads and writes refused     R2
                                      while busy or with ``RUN`` set, ``ACCESS_ERR`` set
                                      and cleared, wider fields, a configuration change
                                      between spans
``markers``        markers     2      markers on dropped words, ``DROPPED``                R8
``shortlong``      shortlong   2      short state-0 sweep abandons, long sweep keeps its   R8, S3
                                      first 2,048 points
``overrun``        overrun     1      third crossing in one word abandons, ``OVERRUNS``    S3, S5
``restart``        restart     1      stop inside a recorded sweep, sweep too soon after   R7, S2
                                      a restart, a second sweep of state 0, a stop late
                                      in a full state-0 record that leaves the state-1
                                      sweep not ready, one more ``ABANDONED`` and the
                                      next period's pair
``lowlevel``       lowlevel    2      device response 40 dB down, gaps of 2 to 12 cycles   R6
``tone256``        tone256     1      energy at bin 256, twiddle ``k = 256``, gaps of 2    R5
                                      to 12 cycles
``directed``       workload    2      short parts one after another, each starting from    F1 to F4
                                      both resets (below)
=================  ==========  =====  ===================================================  ==========

A case run takes every candidate pair of its case (three at most). The first
span opens by itself. For each later one the bench clears ``RUN`` while the
previous span runs and sets it again just after the start of the sweep ahead
of the pair still unchecked. R4 and R9 are layout findings and are checked in
the layout flow.

In ``busy_access`` the first span runs with ``GATE_WIDTH`` and ``TAPER_LEN`` at
0, so every response is zero. Its words are checked for form: zero mantissas,
the point index, exponent ``2 Emax`` in words 0 and 2 and ``4 Emax`` in words 1
and 3, the same in every point, and 0xFF in words 1 to 3 of point 0. The
case's gate is then loaded while idle, and the second span must match its
expectation exactly.

Directed parts
~~~~~~~~~~~~~~

The ``directed`` run plays short parts one after another, and ``+test=NAME``
runs one part alone. Each starts from both resets. They are written from the
interface's rules, aimed at places that the case runs do not reach, most of
them found by trial mutant draws (see Mutants below). Parts that drive their
own words and counters read the counters themselves instead of asking the
span model, and the two span parts check their result words themselves with
the span model's monitor off. The register-port watcher of the ``top_``
parts needs ``reg_ack`` and ``reg_rdata`` to change only at rising ``clk_reg``
edges.

==========================  =============================================================
part                        checks
==========================  =============================================================
``reset_counters``          each counter, ``0x015`` included, read alone during its own
                            core reset with nonzero counts behind it: 0 at once,
                            ``ACCESS_ERR`` and ``CORE_RESET`` set
``reset_first_access``      a request sampled at ``clk_reg`` edge 1 after ``rst_core_n``
                            rises is refused at once (counter, ``STATUS`` and a write); one
                            raised after edge 1 is served after the copy, after either
                            reset, with the copied ``GRID_STEP``
``reset_adc_edges``         words at ``clk_core`` edges 1 to 3 after a core reset give
                            ``DROPPED`` 0 and their markers no skipped sweep; words at
                            edges 1 to 4 give ``DROPPED`` 1
``reset_adc_ready``         with ``RUN`` set, a state-0 first word as accepted word 17
                            after a core reset opens a span and as word 16 is skipped
``front_release``           a word with a marker and ``tlast`` at edge 2 has no effect, and
                            the word at edge 3 counts as word 1 of readiness
``front_stop``              a first word after 63 empty cycles is ready, one after 64 is
                            a restart and not ready, then words 16 and 17 after it
``front_drain``             one word past ``GRID_START`` with ``GRID_STEP`` 0 before a
                            stop: 2 points and 62 overruns, and ``OVERRUNS`` stays at 62
                            while the stream is stopped
``front_short``             a state-0 sweep of exactly 2,047 points closed by a state-1
                            first word abandons the span
``bridge_config``           every configuration register at all ones, zero,
                            0xAAAA_AAAA, 0x5555_5555 and single bits, upper bits ignored
``bridge_tables``           taper and twiddle writes and reads in both orders, write
                            answers read as 0
``bridge_refused_write``    a table write refused with ``RUN`` set, then a register-side
                            reset after its ``reg_ack``: the entry is unchanged
``bridge_core_cut``         a core reset at 50 points 6 ns apart across a table write:
                            refused leaves the old entry, served the old or the new
``bridge_run_cut``          the same across a ``CTRL`` write of ``RUN``, with sweeps
                            after the reset
``bridge_grid_step``        ``GRID_START`` whole turns behind the phase with
                            ``GRID_STEP`` bits 22 and 30 set: the lost points
``bridge_counters``         every counter exact after 8, 2,048 and 4,096 events
``bridge_saturate``         16,384 and 65,535 abandoned spans and four more, 65,535
                            skipped sweeps and four more, every counter held at 0xFFFF
``top_adc_edge``            words held across a falling ``clk_core`` edge are sampled at
                            the rising one (``DROPPED``)
``top_release``             words at the release edges with ``test_mode`` low and high,
                            and a request sampled at ``clk_reg`` edge 1 refused
``top_reg_down``            a ready state-0 sweep sent inside a long register-side reset
                            is skipped and no span opens
``top_span``                both sweeps of exactly 2,048 points, the last one in the end
                            cycle, and a twiddle table that pins the block exponent: the
                            result words' form, and outputs that change only at rising
                            clock edges
``fft_level_span``          constant detector levels on a steady fringe, so each record
                            holds one value: every result word worked out by the bench
                            from the transform rules, shifts of 2 in forward and inverse
                            stages, and the time to the first result word
==========================  =============================================================

Clipped words (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``CLIPPED`` (``0x015``), and its bench is this one with the
testbench patch of ECO 1 applied. The patch adds nine parts to the end of the
``directed`` run, so the bench keeps its twelve runs. ``+test=clipped`` runs
the nine alone, and ``+test=clip_codes`` and the other part names below run
one part alone. The
bench counts every accepted word that holds ``0x2000`` or ``0x1FFF`` in a
channel, and every run also reads ``CLIPPED`` with the other counters after
reset and at the end. The cases hold no end codes, so the count there is 0,
although the random data on idle cycles, with ``s_adc_tvalid`` low, holds
them.

=================  ==============================================================
part               checks
=================  ==============================================================
``clip_codes``     each channel at ``0x2000`` and ``0x1FFF`` counts, and at
                   ``0x2001``, ``0x1FFE``, ``0x3FFF``, ``0x0000`` or any code one
                   bit from an end code it does not. Two or three clipped
                   channels count once, and the padding bits are ignored.
                   ``CLIPPED`` is read after every word.
``clip_address``   the unused registers ``0x007`` to ``0x00F`` and ``0x016`` to
                   ``0x01F`` read 0 with nonzero counters, and writes to them, to
                   ``0x315`` and to table entries ``0x15`` leave ``CLIPPED`` alone
``clip_dropped``   a clipped word dropped after a clean and after a clipped word,
                   an accepted, dropped and accepted word in three cycles, valid
                   held for 21 cycles with end codes on the dropped or on the
                   accepted words, end codes with valid low, ``DROPPED``
``clip_restart``   a clipped first word after stops of 62 to 66 and 400 empty
                   cycles and the word after it, clipped words at ``clk_core``
                   edges 1 to 3 after a core reset (count 1), clipped words at
                   edges 1, 2 and 4 with a clean one at edge 3 (count 0), and a
                   clipped word right after a register-side reset
``clip_timing``    the clear sweep below
``clip_saturate``  65,539 clipped words, ``CLIPPED`` read at 0xFFFD, 0xFFFE and
                   0xFFFF and held there, then cleared by a write and counting
                   again
``clip_in_reset``  a write and a read of ``CLIPPED`` during a core reset get
                   ``reg_ack`` at once, set ``ACCESS_ERR`` and read 0, and a clear
                   in flight at a core reset is acknowledged with
                   ``ACCESS_ERR``. The count is 0 after both and then counts.
``clip_resets``    a core reset after 40 clipped words clears the count, a
                   register-side reset in clipped traffic keeps it, and each is
                   followed by a read and then a clear of ``CLIPPED`` in the first
                   ``clk_reg`` cycle after it ends. A clear cut by a
                   register-side reset leaves 0 or the old count, and counting
                   goes on.
``clip_span``      clears while a span records and while it is in its transforms,
                   with clipped words before and after, ``STATUS`` showing the
                   span still running and no ``ACCESS_ERR``, and the span's words
                   checked as in every run
=================  ==============================================================

The core's execute cycle cannot be seen at the ports, so the sweep finds it
from the reads. The bench measures both clock periods and raises every access
of the sweep at a ``clk_reg`` edge whose phase after the last ``clk_core`` edge
lies in one window. The window is the widest arc of the ``clk_core`` period,
less a margin at each end, that the ``clk_reg`` edges of the next twelve
cycles never cross, so every request of the sweep meets the same ``clk_core``
edges on its way to the core at any pair of periods. One clipped word is sent
0 to 39 cycles after each request. For each offset the sweep clears
``CLIPPED`` from a count of 2 and reads the result, then reads it with the word
at the same offset. A clear must leave 0 or 1, 0 for early words and 1 from
some offset on, and a read must count the early words and miss the late ones.
A read returns the count held in its execute cycle, so the first word that it
misses is the one whose pulse meets that cycle, and at every offset exactly
one of the two accesses must hold the word. The sweep stops two offsets past
both boundaries and repeats the two offsets around them, which must give the
same results. It passes at every ``clk_core`` period from 8.0 to 10.0 ns in
steps of 0.01 ns and at 100 drawn periods. A copy of the patched bridge that
loses a clip pulse in the clear cycle fails it at 8.0, 8.741, 9.615 and
10.0 ns.

An access raised in the first ``clk_reg`` cycle after either reset ends must be
served after the copy, with no ``ACCESS_ERR``, so the read gives the exact
count and the clear leaves 0. An access whose request is sampled at edge 1
after ``rst_core_n`` rises is refused at once (Buckram-OVA receiver: interface,
Reset release).

The clip parts take about 0.8 s, and the twelve runs about 10 s of simulation
together. On the 1.0 RTL they fail at the first clipped word.
Sign-off's own draw of mutants seldom lands in the clip logic, so trial
draws took mutants in ``adc_input``, ``cfg_bridge`` and ``ova_rx`` alone, over
seven seeds.
Two in the counter decode survived a first version of the run (one let
``0x016`` to ``0x01F`` read as counters, the other ``0x007`` to ``0x00F``), and
``clip_address`` was added for them. Every mutant in the clip pulse, the count,
the clear and the read of ``0x015`` is now caught.
The same trial draws left 64 distinct survivors in the release 1.0 logic of
those three modules. They are covered under Trial mutant draws below.

Figures
-------

The workload run prints:

==================  ===============================================================
figure              measured as
==================  ===============================================================
``span_cycles``     longest span, from the cycle after the state-1 sweep's last
                    accepted word to the cycle its last result word is accepted
``point_cycles``    cycles from word 0 of point 1 to word 0 of point 2047, over 2,046
``span_from_ns``    start of that span, for a power window
``span_to_ns``      end of that span
==================  ===============================================================

Results
-------

All runs one after another in Verilator on the RTL, ``+period_ns=9.615``:

=================  ======  ====  ==============================================
run                result  s     counters at the end
=================  ======  ====  ==============================================
``workload``       pass    2.5   SKIPPED 93, SPANS 2
``backpressure``   pass    1.4   SKIPPED 51, SPANS 1
``reset_core``     pass    1.6   SKIPPED 47, SPANS 1, after the first reset
``reset_reg``      pass    1.5   SKIPPED 51, SPANS 1
``busy_access``    pass    2.6   SKIPPED 93, SPANS 2
``markers``        pass    2.4   DROPPED 58, SKIPPED 73, SPANS 2
``shortlong``      pass    2.5   SKIPPED 91, ABANDONED 1, SPANS 2
``overrun``        pass    1.2   OVERRUNS 16, SKIPPED 46, ABANDONED 1, SPANS 1
``restart``        pass    1.5   SKIPPED 48, ABANDONED 5, SPANS 1
``lowlevel``       pass    3.1   SKIPPED 33, SPANS 2
``tone256``        pass    1.2   SKIPPED 15, SPANS 1
=================  ======  ====  ==============================================

The eleven case runs took 21.7 s together when this table was made. In the
sign-off run of ``runs/signoff_5.rst``, on a loaded machine, the twelve runs
of the 1.0 bench took 30.3 s, the ``directed`` run 7.1 s of it. The workload run gives ``span_cycles`` 148,975 and
``point_cycles`` 24, so the span less the Jones pass is 99,823 cycles. One
changed expectation word, a wrong overrun count in ``meta.hex``, a short
expectation file, a wrong ready flag and a missing ``pairs.hex`` each fail
their run. In ``restart`` a sweep table that gives sweep 2 only 2,090 points
fails at loading, and a stop shortened to 60 cycles, which is no restart, fails
the ``ABANDONED`` read and the check of the next pair. The team simulator gives
the same counters for ``reset_core``, ``restart``, ``lowlevel`` and
``tone256``.

In release 1.0 sign-off's mutation check caught 29 of the 30 mutants drawn
over all modules and 20 of 20 in control logic. The survivor forces the state held from a
dropped word's first-word marker to 0 whenever a word is accepted. The input
stage then gives another ``word_state``, but only on words without a
first-word marker, and span control reads the state only with a start event,
which only a marked word gives. ``make mutant-proof`` shows this in three
k-induction proofs on pairs of copies that power up in the same state. The
input stage faces its mutant on the same inputs, and two copies of the
tracker with the resampler, and of span control, are fed inputs that differ
at most in such a state. That the rest of the block reads only the outputs
that each pair must agree on, and that the three steps compose, is argued
from the RTL and not machine-checked, so the survivor stays listed as a
weakness in the README. All three proofs passed in the run in ``build/mutant_proof`` (3.4 minutes). The same job fails
on a second mutant that loses the state as the marked word is dropped
(``MUTANT=tests/mutant/held_state_on_drop.patch``), which also fails the
``markers`` run. The equivalence checker gave no answer on the survivor, on
the whole block or on the front end alone.

The draw follows the RTL, so the mended bridge of release 2.2 drew other
mutants (``runs/signoff_10.rst``). Over all modules 25 were caught, 2 hung, 2
were equivalent and 3 survived; in control logic 19 were caught, 2 were
equivalent and 1 survived. The check passes with these, and each survivor
has an outcome:

=============================================  ==========================================================
survivor                                       outcome
=============================================  ==========================================================
``u_adc_input.held_state`` stuck at 0          the survivor above
``is_ctrl`` stuck at 0 in the bridge's hold    caught by the bridge unit bench (``make -C
                                               tests/unit/control sim-bridge``), section "Short core
                                               reset anywhere in the copy, RUN set": a forced ``CTRL``
                                               write ahead of the copy raises ``RUN`` on the cleared
                                               configuration
register reset stuck high in ``test_mode``     caught by the same bench, section "Register reset in
                                               test mode": the register file keeps its values
``load`` inverted in ``gate_unit``             argued: the gate settings change only at a span's
                                               capture, which comes before its first job, so settings
                                               loaded on every engine clock but the job start are the
                                               same by the gate pass
=============================================  ==========================================================

The frozen bench is not changed, so the sign-off draw still shows the
first three. The unit bench is outside sign-off and CI, and the argument
for the fourth is not machine-checked.

Trial mutant draws
------------------

Sign-off's draw spreads 50 mutants over the whole block, so the bench is
also judged by trial draws limited to one set of modules, seven seeds each
(``make trial-mutants``, about an hour). Every draw keeps the top module's
own logic, which cannot be excluded. ``scripts/trial_mutants.py`` writes one
file per set in ``tests/mutant/`` from the draws, with each survivor's
outcome: the run that catches it in the latest draws, or the proof, reason
or argument that ``tests/mutant/outcomes.csv`` gives for it. An ``argued``
outcome is reasoning from the RTL that no output changes and is not
machine-checked, and an ``open`` one has neither a test nor an argument.

================  ==================================================  ==========================
set               modules                                             file
================  ==================================================  ==========================
ECO 1             ``adc_input``, ``cfg_bridge``, ``ova_rx``           ``eco1_trial_survivors``
engine            ``fft_engine`` with its butterfly, twiddle and      ``fft_trial_survivors``
                  address units
span control      ``span_control``                                    ``span_trial_survivors``
resampler         ``farrow_resampler`` with its step and detector     ``farrow_trial_survivors``
record writer     ``record_writer``                                   ``writer_trial_survivors``
================  ==================================================  ==========================

The latest draws of the ECO 1 set ran on the bench of commit ``a736f27``
(reset, input-stage and bridge parts), and those of the other four sets on
the frozen bench of commit ``70e0263``:

================  =========  ======  ======  =========  ====
set               survivors  caught  argued  unreached  open
================  =========  ======  ======  =========  ====
ECO 1             64         28      33      1          2
engine            50         7       38      0          5
span control      54         24      29      0          1
resampler         25         7       18      0          0
record writer     33         9       24      0          0
================  =========  ======  ======  =========  ====

A survivor of the top module's own logic is listed in every set that drew
it. The one unreached mutant needs 257 spans, about 39 million cycles. The
open ones are two bridge mutants that only delay the first access after a
reset by one ``clk_reg`` cycle, four engine mutants that need a pass with
large imaginary parts only (a case that the model has not generated), an
engine mutant that makes the last pass 8 cycles longer (32 a span) within the plan's
timing, and a span control mutant that adds one to ``SKIPPED`` at a start
that abandons a short second sweep, where the specification does not say
whether such a start is skipped. ``make word-proof`` and ``make
mutant-proof`` run the proofs that back some of the argued input-stage
outcomes; the other arguments are not machine-checked.


Trial draws on the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade adds logic that release 1.1's draws never reached, so the four
unit sets are drawn again on the grade's RTL (``make trial-mutants-g114``,
about five hours at two draws of two jobs), seven seeds each, with the
frozen bench and the added bench together. Each set's file is
``tests/mutant/g114_SET_trial_survivors.txt``. A survivor that release 1.1's
files list keeps its outcome there, marked ``(release 1.1)``, unless the
grade's draws catch it or ``outcomes.csv`` has a row of the grade's own for
it, marked ``(g114)``. The draws ran on the grade's RTL, configuration and
benches as they stand at ``370a729`` (the draws' bench digests match):

================  =========  ======  ======  ======  ====  ===
set               survivors  caught  argued  proved  open  new
================  =========  ======  ======  ======  ====  ===
engine            51         11      38      1       1     0
span control      55         27      28      0       0     6
resampler         25         7       18      0       0     0
record writer     33         9       24      0       0     0
================  =========  ======  ======  ======  ====  ===

In the engine set the added bench catches the four block-shift survivors
that release 1.1 left open, and the open one is release 1.1's longer last
pass. The operand registers and the registered write words left no
survivor of their own. The six new ones are all in span control's grade
logic:

============================================  ===================================================
survivor                                      outcome
============================================  ===================================================
``own_out_jones`` held one cycle past the     caught by the RTL assertion on ``own_out_jones`` in
Jones unit's done (two draws)                 every run of the added bench
                                              (``tests/extra/mutants_g114/``, ``make
                                              xbench-mutants-g114``). Sign-off draws on the
                                              synthesized netlist, which holds no assertion
``own_out_jones`` without its reset           span control's outputs equal the unmutated ones
                                              once the reset has been low at an edge (model
                                              checking, ``make grade-span-proof``); the rest is
                                              argued
``job_record`` stepping on to 0 as the        ``job_record`` equal in every cycle with
Jones pass starts                             ``job_start`` and every other output equal (model
                                              checking); that the engine reads it only then is
                                              argued
record 3's job started again as the Jones     argued as for release 1.1's two survivors of the
pass starts (two draws)                       same job: it ends in 24,945 cycles, inside the
                                              Jones pass of 49,152, while its writes to set B and
                                              the responses are dropped
============================================  ===================================================

``make grade-span-proof`` runs ``tests/mutant/prove_g114_span.sh``, which
puts the grade's ``span_control`` beside a patched copy in a miter
(``g114_span_miter.sv``) and proves it unbounded with ``abc pdr``. It was
seen to fail (a counterexample at step 8 or 9) on the held ``own_out_jones``
and the restarted job, and on ``job_record`` stepping on when compared
without the ``job_start`` mask.

Added bench (speed grade 114)
-----------------------------

The grade's levels run a second bench of the same top, ``ova_rx_xbench``
(``tests/extra/``), as sign-off's ``[[extra_bench]]``. It drives ``ova_rx``
at its ports only, as the main bench does, and checks what the case vectors
do not reach: block shifts decided by imaginary parts alone or by one bank
of the engine's buffer alone, a state-1 capture cut short by a first word
(:doc:`interface`, "Accesses that can meet"), a twiddle table above 1.0
(:doc:`interface`, "Tables"), table writes cut by a core reset just after
their ``reg_ack`` or in flight, and stops of the stream just before a
record is full. It was written from the specification, the interface, the
model and, for the last two, the faults that commit ``1e5702a`` mends, and
takes nothing from the RTL. A later run, ``short_reset``, reads registers
met by a core reset shorter than a ``clk_reg`` cycle, as the interface
gives the case. Every result word of every span is compared, all 67 bits,
with the model.

Stimulus
~~~~~~~~

We drive one ADC word every second ``clk_core`` cycle, with random values on
the inputs while ``s_adc_tvalid`` is low. The auxiliary channel is a fringe of
0.1 turn a word (amplitude 6000), and each detector is a cosine of one cycle
a turn with its own amplitude and phase, so every channel repeats every ten
words. ``GRID_STEP`` is ``32 k0`` (``k0 / 2048`` turn), which puts the tone in
record bin ``k0``. The bench therefore holds only ten-word patterns and a
table of pieces (word count, detector set, ``tuser`` of the first word,
``tlast`` of the last), and numbers its words from the first word of the run.
Detector sets change a third of the way between two sweeps, far from the
samples of either sweep's points. A piece may also start after a stop: its
first word then comes a set number of cycles (65 to 124) after the word
before it, with the inputs drawn anew in every empty cycle.

A run is one or more segments. For each segment the bench sets ``RUN``,
sends its pieces and stops the stream. When the segment must give spans,
it waits for their 8,192 words each (400,000 cycles at most). It then clears
``RUN`` and reads ``STATUS`` (``IDLE`` 1, no ``ACCESS_ERR``), ``SKIPPED``,
``ABANDONED``, ``SPANS``, ``OVERRUNS`` and ``DROPPED``, which must equal the
model's counts exactly. A result word outside a span that the model expects
fails the run, and so does ``m_res_tvalid`` falling before its word is
accepted. ``m_res_tready`` is held high. When ``STATUS`` shows a span still
running, the bench reads it every 1,000 cycles until ``IDLE`` (400,000
cycles at most) before it reads the counters, so that a span the model
does not expect shows as its words and counts in its own segment.

Runs
~~~~

==================  ========================================================================
run                 checks
==================  ========================================================================
``imag_even``       tone bin ``k0`` = 300 (bank 0) gated alone (``GATE_WIDTH`` 1,
                    ``TAPER_LEN`` 1); the gate pass of record 0 holds one part at 2**14,
                    a positive imaginary part, and that of record 1 an imaginary part of
                    -16382 with nothing at 2**14; records 2 and 3 a real and a negative
                    imaginary part above 2**14
``imag_odd``        the same at ``k0`` = 333 (bank 1), so every part at 2**14 lies in bank 1
``short_capture``   a state-1 sweep of 1,017 points closed by a state-0 first word, then a
                    state-1 sweep: ``SKIPPED`` 1, ``ABANDONED`` 1, no span and ``IDLE``;
                    after a stop, a short state-1 sweep closed by a state-1 first word,
                    then a whole pair: ``SKIPPED`` still 1, ``ABANDONED`` 2, the span's words
``twiddle``         a twiddle table of 256 entries above 1.0 in magnitude (random angles,
                    some parts at -32768) and taper weights from 65535 down to 40800, every
                    entry read back as written, then one span
``back_to_back``    two spans at ``k0`` = 120 (1.7 points a word) with the stream running
                    throughout. The second state-0 sweep starts 2 to 21 cycles after the
                    first span's last result word and the state-1 sweep follows at once,
                    so the second span's transforms start about 5,000 cycles after the
                    first span ends. Every word of both spans, then ``SPANS`` 2 and no
                    other count
``reset_write``     75 writes to taper and twiddle entries of the standard tables, each
                    entry written once (the first: taper entry 0x12B, 0xE6BA over 0x08E8),
                    with ``RUN`` 0 and a core reset of three ``clk_reg`` cycles falling 0
                    to 60 ns after the edge at which ``reg_ack`` shows (16 writes), pulses
                    of 0.5 to 3 ns falling 1.5 to 58.5 ns after it (16), and resets of
                    120 ns (31) or 1 to 3 ns (12) falling 11 to 611 ns after ``reg_req``
                    rises. 120 ``clk_reg`` cycles after the reset: a write acknowledged
                    before the reset fell gives ``STATUS`` 1 and reads back as written; a
                    write in flight reads back as written with ``ACCESS_ERR`` clear and as
                    before with it set (then cleared). Last, all 512 entries read back
``stop_in_record``  ``k0`` = 136 (1.5 points a word), ``GRID_START`` two turns, sweeps of
                    2,378 points whose point 2,047 falls at sweep word W = 1,380. Ten
                    segments stop the stream (``s_adc_tvalid`` low for 64 to 123 cycles)
                    before sweep word W + m, m = 0, 1, 4, 8 and 11: five in the state-0
                    sweep, which runs on to its ``tlast``, 20 words and a state-1 sweep,
                    and five in the state-1 sweep after a whole state-0 sweep. Each span
                    is abandoned and sends nothing: ``ABANDONED`` one up, ``SKIPPED`` one
                    up for the state-1 sweep after a state-0 stop, ``SPANS`` 0. Two more
                    segments stop before W + 12 and W + 40, once in each sweep, where the
                    records are full before the stop: both spans' words
``short_reset``     57 reads of ``GRID_STEP`` (0x0000_1820), ``GATE_START`` (0x395) and
                    ``CTRL`` (``RUN`` 1, no ADC words), each written just before, with
                    ``RUN`` 0 otherwise. A core reset of 1.2, 3.7, 7.2 or 20 ns falls 0.4
                    to 36.3 ns after edge K - 1 and rises 2.5 ns or more before K, the
                    first ``clk_reg`` edge after the fall. 45 reads are first sampled at
                    K - 2, six at K - 1 and six at K. Each gives the register's value with
                    ``ACCESS_ERR`` clear, or 0 with it set and ``reg_ack`` driven by
                    K + 7. 120 ``clk_reg`` cycles later ``STATUS`` agrees and the
                    register reads back as written
==================  ========================================================================

The taper weight of the ``imag`` runs (44860) is chosen by the generator so
that record 1's gated bin falls in -16383 to -16380. Taper entries past
``TAPER_LEN`` hold a pattern far from the weight, so a read of one shows.

In ``back_to_back`` the bench sends plain words while a span runs, until its
last result word has been accepted, and then on to phase 0 of the ten-word
pattern. The span ends in the cycle in which that word is accepted, and a
first word reaches span control only 11 words later, once its phase is
known, so no further margin is taken. The alignment gives the next sweep
the same words whatever the span's length. The generator runs the model
with the shortest wait (20 words) and the longest (the span bound at two
Jones lanes, 161,152 cycles, and nine words) and fails unless both give
the same sweeps and counts. A span that does not end within the bound
fails the run.

In ``reset_write`` the bench looks at ``reg_ack`` 10 ps after each
``clk_reg`` edge, so that a reset timed from the edge E that shows it can
fall at once ("0 ns" is E + 10 ps), and lowers ``reg_req`` 1 ns after E.
It waits for the reset to end, then 120 ``clk_reg`` cycles for the register
side's copy, and reads ``STATUS`` and the entry. A write whose ``reg_ack``
came before the reset fell has been answered without ``ACCESS_ERR`` and must
be in the table. For a reset in flight both outcomes are allowed, but they
must agree: ``ACCESS_ERR`` set with the old entry, or clear with the new
one. The 43 resets timed from the rise of ``reg_req`` step through the
access and past its ``reg_ack`` (about 240 to 280 ns); those that fall after
``reg_ack`` count as acknowledged first. The run prints how many writes
ended each way. At 9.615 ns 54 were acknowledged before the reset, 10 in
flight were performed and 11 refused; at 8.741 ns 56, 9 and 10.

In ``short_reset`` the bench counts ``clk_reg`` edges and fails the run
if K is not the planned number of edges after the read's first sample, or
if an edge comes while the reset is low. The read is raised 1 ns after an
edge, as every access of the bench, and ``reg_ack`` is counted at the edge
that drives it high, one before the host samples it. A read answered
without ``ACCESS_ERR`` must give the register's value, because the register
side copies its file back to the core after every core reset before it
serves the host (:doc:`interface`, "Reset release"). ``STATUS`` must read 1
(0 for ``CTRL``, whose ``RUN`` is still set) with ``ACCESS_ERR`` as the read
showed. The bench then clears ``ACCESS_ERR`` or ``RUN`` where set and reads
``STATUS`` again. The run prints how many reads ended each way and the
range of ``reg_ack`` edges from K.

``stop_in_record`` adapts the failing case's waveform (0.19 turn a word at
``GRID_STEP`` 0x2000) to the ten-word patterns: at 0.1 turn a word,
``GRID_STEP`` 0x1100 gives the same 1.5 points a word. The words are
numbered, so a stop moves no point. The generator finds W for each sweep
by running the model without the stops, puts each stop before word
W + m, runs the model again, and fails unless W stays and the model marks
the record broken exactly for m up to 11: word W + 11 is the last whose
phase takes a word from after the stop. Every expected count and word
comes from the model (``model/ova/frontend.py`` gives the restart at the
first word whose phase takes a later word).

Vectors
~~~~~~~

``ova_rx_xbench_vectors.svh`` is generated and included by the bench::

    python3 tests/extra/gen_xbench.py            # -v prints what each span reaches

The generator builds each run's words, runs them through ``ova.frontend``
(with the crossing checks taken from both ends of the allowed lag, which must
give the same sweeps), follows span sequencing with ``ova.receiver`` and
takes each span's words from ``ova.receiver.pair_result``. It also replays
every record with a copy of the engine arithmetic that keeps the extremes of
the parts written to each bank in every pass, checked to give the model's
response and exponent. The copy replays the shift decision with the four
flag faults below. The generator fails unless each run's span has a pass
that needs its faults and each fault changes at least 100 of its 8,192
words (7,443 to 8,173 do).

Mutants
~~~~~~~

``mutants/*.patch`` are deliberate bugs for ``patch -p1`` against the
release 1.1 sources in ``build/eco1/src``. ``check_mutants.sh`` copies the
sources to ``build/xbench/mutants/NAME``, applies one patch, writes a
``design.json`` that names this bench as the design's bench (the sign-off
bench check runs only that one), and runs ``signoff run ... --only
design,bench``. It fails if the unpatched copy fails a run, if any patch is
not caught, or if a copy gives no report. ``SOURCE``, ``CONFIG`` and
``WORK`` pick another copy (``--unpatched`` runs the copy alone).

=========================  ==============================================  ==========================
patch                      bug                                             caught by
=========================  ==============================================  ==========================
``fft_imag_pos_bank0``     bank 0's half flag ignores ``imag_part >=``     ``imag_even``
                           ``level``
``fft_imag_pos_bank1``     the same in bank 1                              ``imag_odd``, ``twiddle``
``fft_imag_bit2_bank0``    bank 0's half flag compares with -16380         ``imag_even``
``fft_imag_bit2_bank1``    the same in bank 1                              ``imag_odd``
``fft_bank1_reaches``      bank 1's ``reaches(...)`` stuck at 0            ``imag_odd``, ``twiddle``
``fft_write_half1``        ``write_half[1]`` stuck at 0 in                 ``imag_odd``, ``twiddle``
                           ``|write_half``
``span_skip_short1``       a start that abandons a short capture 1 is      ``short_capture``
                           also counted in ``SKIPPED``
=========================  ==============================================  ==========================

The trial draws name the flag faults without a bank, so each is written for
either bank.

``mutants_g114/`` holds the grade's own: ``own_out_jones`` held one cycle
past the Jones unit's done, which the RTL assertion on ``own_out_jones``
stops in every run that sends a span (all but ``reset_write``). ``make
xbench-mutants-g114`` runs it on a copy of the grade's sources
(``SOURCE=build/g114``).

``back_to_back`` was written for the grade's survivors that start record
3's job again as the Jones pass starts (``tests/mutant/``
``g114_span_jones_job_start.patch``), and it does not catch them. The extra
job takes 24,945 cycles and the Jones pass 49,152 at the top's two lanes,
so the job ends some 24,000 cycles before the span's last result word, and
the next pair needs at least 4,096 cycles of capture. Its writes to set B
fall in the Jones unit's ownership and set A is written before it is read,
so no port shows the bug. In a trial run on a copy of the grade's sources
with ``JONES_LANES`` set to 8 (a Jones pass of 18,432 cycles), which is not
scripted, the job was still running when the second span's transforms
started, and ``back_to_back`` failed on 8,189 of that span's words.

Running
~~~~~~~

The bench runs from the project root as an ``[[extra_bench]]`` entry::

    [[extra_bench]]
    top = "ova_rx_xbench"
    files = ["tests/extra/ova_rx_xbench.sv"]
    inc = ["tests/extra"]
    plusargs = ["+test=imag_even", "+test=imag_odd", "+test=short_capture", "+test=twiddle",
                "+test=back_to_back", "+test=reset_write", "+test=stop_in_record",
                "+test=short_reset"]
    timescale = "1ns/1ps"

Sign-off runs an added bench only in its coverage and mutation checks, not
in its bench and gate-level checks. ``make xbench-levels`` therefore also
runs it as the design's bench of a copy of each grade level's configuration
(``scripts/extra_bench_level.py``), through sign-off's bench and gate-level
checks on that level's synthesized and routed netlists; with all five
runs it passed on both grade layouts of release 2.0 (``runs/signoff_7.rst``).
``make xbench-mutants`` runs ``tests/extra/check_mutants.sh``. The first four
runs take about 4.5 s together at 9.615 ns and 4.2 s at 8.741 ns, and
``back_to_back`` 1.3 s and 1.9 s (each in ``check_mutants.sh``'s unpatched
copy). With the two runs added after commit ``1e5702a``, sign-off's
``rtl_simulation_s`` for all seven runs was 2.6 to 4.4 s in
``check_mutants.sh``'s unpatched copies of release 1.1 (9.615 ns) and 2.7
to 3.1 s in those of the grade (8.741 ns), over two runs of each; in
them ``reset_write`` took 0.12 to 0.20 s and ``stop_in_record`` 0.67 to
1.3 s. The bench reads no file at run time.

``reset_write`` and ``stop_in_record`` fail on the RTL before commit
``1e5702a`` (``321333d``), in copies of release 1.1 and of the grade made
from it. There ``reset_write`` loses every write whose reset of three
cycles falls 0 to 32 ns after ``reg_ack``, whose short pulse falls 1.5 to
35.7 ns after it (1.5 to 24.3 ns at 8.741 ns), and the three (two) of those
timed from ``reg_req`` whose reset fell 12 to 32 ns after ``reg_ack``: each
reads the old entry with ``ACCESS_ERR`` clear. In ``stop_in_record`` each
of the ten stops gives ``IDLE`` 0 after the stream stops, 8,192 result
words, ``ABANDONED`` 0 and ``SPANS`` one up; the two full records give
their spans there too.

``short_reset`` fails on the RTL of commit ``748489e``, in copies of
release 1.1 and of the grade. In release 1.1 34 of the 45 reads first
sampled at K - 2 are answered with the core's value after its reset
(0x0000_8000 for ``GRID_STEP``, 0 for the others) and ``ACCESS_ERR``
clear, with ``reg_ack`` driven at K + 3 or K + 4. These are all whose
reset falls 0.4 to 17.8 ns after K - 1,
except the ``GRID_STEP`` and ``GATE_START`` reads of the 20 ns pulse at
17.5 ns. The later falls and every read first sampled at K - 1 or K are
refused. In the grade (8.741 ns) 41 of the 45 fail in the same way. With a
bridge that refuses every host access from a core reset until the copy is
over, all 57 reads are refused in both copies (``reg_ack`` driven at K + 1
to K + 7) and the run passes. With ``short_reset`` added, sign-off's
``rtl_simulation_s`` for all eight runs was 5.3 s in the unpatched copy of
release 1.1 and 4.1 s in the mended one.

Limits
~~~~~~

- No loadable table can make any pass saturate. Forward stages 10 and 11
  use only ``k`` = 0 and 512, so the forward outputs stay within 16,383, the
  gate pass within 32,766 for any weight, and the block shifts hold every
  other butterfly within 32,767 (inverse within 24,576) for any 16-bit
  ``C`` and ``S`` (:doc:`interface`, "Tables"). The butterfly's saturation
  logic is therefore not reachable, and the ``twiddle`` run checks the
  result words of such a table, not a saturation. This bound is worked by
  hand and is not machine-checked.
- The shift faults are met in the gate pass only. No case drives a
  butterfly pass whose only parts at 2**14 are imaginary or in one bank.
- ``m_res_tready`` is never low, and the first word that ends a short
  capture 1 always carries its own marker, never one left by a dropped word.
- ``reset_write`` cannot tell which outcome a reset in flight should have,
  only that ``ACCESS_ERR`` and the entry agree. Its resets fall at set
  times, 10 ps or more from any ``clk_reg`` edge, and every sweep starts at
  the same phase of the ten-word pattern, so ``stop_in_record`` meets one
  alignment of points to words (W = 1,380 in every sweep).
- ``short_reset`` cannot tell which outcome a read should have either. A
  block that refuses every read met by a core reset passes it, so the
  check of a performed read's value has been seen to act only on the
  faulty RTL. It reads three registers and nothing else: no table access,
  counter or ``STATUS`` read, and no write, meets its short resets, and no
  span is in progress. Its pulses are placed 0.4 ns or more after an edge and end
  2.5 ns or more before K in a zero-delay simulation, and the phase of
  ``clk_core`` to ``clk_reg`` is whatever the two clocks give. The latest
  refused reads were answered at K + 7, on the bound itself, so an answer
  one cycle later fails the run.

Options
-------

``+spans=N`` changes the number of spans of a run, ``+seed=N`` the
back-pressure pattern, the idle values, the read data and the drawn gaps,
``+jitter=N`` the largest drawn gap (0 keeps the case's gaps), ``+cases=DIR``
the folder of the vectors, and ``+trace`` prints every model decision. For a
quick look in the team simulator, ``+test=workload +spans=1`` takes under half
a minute.

Limits
------

- Counters that change within an event's window are compared only at the end
  of a run, with the stream stopped.
- An overrun within about 20 words before the quiet phase would fall between
  the two ``OVERRUNS`` reads and fail the count.
- Readiness at the state-1 sweep is seen to fail only for a stop 12 words
  ahead of it. A state-1 sweep that follows a restart by 15 or 16 words, the
  edge of the rule, is not driven.
- Scan ports are held at 0, and ``test_mode`` is raised only around two core
  resets, with ``scan_en`` low. Nothing is specified for ``scan_en`` high in
  function mode, so mutants at the clock gates' test pins survive.
- The bench never checks the latency of a register access, which the
  interface leaves free, so two bridge mutants that delay the first access
  after a reset by one ``clk_reg`` cycle survive.
- The case vectors hold no pass whose only large parts are imaginary, or lie
  in one bank of the engine, so four engine mutants in the block shift
  survive this bench. The grade's added bench (below) catches each of them,
  and the 1.x levels do not run it.
- Mutants argued to change no output (``argued`` in the survivor files) rest
  on reasoning from the RTL, partly backed by proofs of single stages. Only
  the listed proofs were run by a tool.
