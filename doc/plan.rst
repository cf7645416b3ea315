Buckram-OVA receiver: specification
====================================

Buckram-OVA is the receiver of the component-test ASIC's swept-laser optical
vector analyzer. It takes interferometer samples from the ADC capture block,
resamples both detectors of the polarization-diversity receiver onto a uniform
optical-frequency grid, gates each record in the time domain, and sends one set
of Jones-matrix results per frequency point. It is one flat block in IHP
SG13G2, clocked at 104 MHz, with 16 single-port SRAM macros. Ports, registers
and the protocols seen at them are in :doc:`interface`. The floorplan is in
:doc:`floorplan`.

This document is the reference for the RTL, the Python model in ``model/`` and
the testbench. Every number format and rounding rule below is exact: the model
and the RTL must agree bit for bit on every result word.

Conventions
-----------

- ``>>>`` is an arithmetic shift right (floor division by a power of two).
- ``round_n(v)`` is ``(v + 2**(n-1)) >>> n`` for ``n > 0`` and ``v`` for
  ``n = 0`` (round half up).
- ``sat_k(v)`` clips ``v`` to the ``k``-bit two's complement range.
- ``parity(p)`` is the exclusive OR of all bits of ``p``.
- ``bitrev(p)`` reverses the 11 bits of a point index.
- A "word" is one accepted ADC word. Word indices count accepted words only.

Clocks and resets
-----------------

=============  ==========  =========================================================
clock          period      drives
=============  ==========  =========================================================
``clk_core``   9.615 ns    everything except the register file side of the bridge
``clk_reg``    40 ns       ``reg_port`` (register file and host handshake)
=============  ==========  =========================================================

The two clocks are asynchronous. ``clk_core`` is twice the 52 MS/s ADC word
rate and comes from the same source as the capture block's clock.

Each reset port is active low, asserted asynchronously and released through a
two-stage reset synchronizer (``reset_sync``) in its own domain. Each domain
also holds a copy of the other domain's reset (``reset_copy``): ``core_down``
in ``clk_reg`` and ``reg_down`` in ``clk_core``. The copy's first stage is
cleared at once by the other domain's port, and its second stage, a plain
flip-flop, is the only one that samples it. So a copy asserts at the first
edge of its clock after the port falls and releases as the synchronizer does,
every flip-flop behind it sees it change at the same edge, and a reset pulse
shorter than a clock period is still seen. The copies drive logic, never a
reset pin. In ``test_mode`` the synchronizers and the copies pass their ports
straight through. These are the only reset crossings.

What each reset does alone:

- ``rst_reg_n`` alone returns the register file to its defaults and drops any
  host access in flight (no ``reg_ack`` is given for it). The core treats the
  run bit as 0 from the ``clk_core`` edge at which ``reg_down`` asserts,
  finishes a span already in progress with the configuration it captured, and
  starts no new span. When the
  register side comes up again it first sends its whole register file (the
  defaults) to the core, then serves the host.
- ``rst_core_n`` alone abandons the span in progress, empties the output FIFO,
  returns every memory to its idle owner, clears the core's copy of the
  configuration and its counters, and drives ``m_res_tvalid`` low. Table
  contents are not cleared. While ``core_down`` is asserted the register side
  completes every host access at once with ``reg_rdata`` = 0 and sets the
  sticky access error, except one that is already with the core (below).
  When the core comes up again, the register side first sends its whole
  register file to the core, then serves the host.

Release, cycle by cycle. Count the edges of a synchronizer's clock from the
first one at least a recovery time after the reset port rises. The first
stage is set at edge 1 and the second at edge 2, so the synchronized reset
ends just after edge 2 and every flip-flop that it resets still holds at
edge 2.

- Core, on ``clk_core``. The ADC input registers sample their first word at
  edge 3, so words at edges 1 and 2 are lost as in the reset. The word of edge
  3 is accepted in the cycle after it and reaches the word registers at edge
  4, so a word at edge 4 is dropped. It is no restart (the stop detector
  starts out running, not stopped) and is word 1 of readiness.
- ``core_down``, on ``clk_reg``. It rises at the first ``clk_reg`` edge after
  ``rst_core_n`` falls and falls just after edge 2. A host request taken at
  edge 1 or before is still pending at edge 2 and is refused there.
  One taken at edge 2 sees ``core_down`` low at edge 3 and waits behind the
  copy of the register file, which ``core_down`` has re-armed.
- Register side, on ``clk_reg``. The request edge detector is enabled at
  edge 3 and takes a request from edge 4 on, if ``reg_req`` was low at some
  edge before, so a request raised after edge 1 waits behind the copy of the
  defaults.

:doc:`interface` gives the outcomes at the ports. An access raised in the
first ``clk_reg`` cycle after either reset ends is served. In ``test_mode``
the synchronizers are bypassed and the ADC input registers sample at edge 1.

A host access in flight when a reset arrives has this outcome:

- At a core reset: an access that the core performs is answered as
  performed, with its read data. Otherwise it completes with the error bit set
  and ``reg_rdata`` = 0, and the core has not performed it. The core performs
  an access that it took before the reset. After a reset of a few ns it can
  still take a request raised at the edge at which ``core_down`` rose, but
  then takes it ahead of the copy of the register file and refuses it
  (Bridge). The core's ``ack`` has no reset and stays high through the reset until the
  request falls, so the register side waits six ``clk_reg`` cycles after
  ``core_down`` asserts for it, longer than either ``ack`` takes, before it
  refuses an access that is with the core. An access not yet with the core is
  refused at once. A table write is performed at the edge at which the macro
  takes it (Bridge), so it is in the table exactly when the host sees it
  performed. A forced transfer that meets a core reset is sent again with the
  rest of the copy. The core's side of the handshake re-arms only after it has
  seen the request low.
- At a register-side reset: no ``reg_ack`` is given. The core performs the
  access if its synchronizer had already seen the request, otherwise not.
  Configuration writes are then overwritten by the defaults that the register
  side sends on coming up; a table write may or may not have been written. The
  host must repeat the access.

Bridge
------

Every host access crosses to the core over one four-phase handshake
(``req`` from ``clk_reg`` to ``clk_core``, ``ack`` back, each through a
two-stage ``sync_cell``). The request word (address, write flag, write data and
a forced flag) stands in a holding register on the register side, and the
answer word (read data and error flag) in one on the core side. Neither holding
register is reset. Each loads only while its handshake is idle: the request
word only when ``req`` is low and the synchronized ``ack`` is low, the answer
word only while the synchronized ``req`` is high and ``ack`` is still low. The
synchronizer flip-flops themselves are not reset either, so that after a reset
on one side they still follow the other side's true level.

The core performs an access in the cycle after it sees the synchronized
request (the execute cycle), loads the answer word, and raises ``ack`` one
cycle later. Table reads take the SRAM's three-cycle read latency before the
answer word loads. A table write goes to the table wrapper's request
registers in the execute cycle, and ``ack`` rises from those registers at
the edge at which the macro takes the write. The request registers of the
two tables have no reset, so a core reset after the execute cycle does not
stop the write, and one before it stops both the write and ``ack``.

The front end takes ``GRID_STEP`` and ``GRID_START`` from the core copy only
while no span is in progress, so a forced copy during a span leaves that
span's grid alone.

Forced transfers are the register side's own writes that copy its register
file to the core after either reset. They are accepted whether or not the
receiver is idle. A span in progress is not affected, because the engine and
the front end use the configuration captured at the span's start.

From a core reset until the copy has ended, the core performs no host
access. It refuses each one that reaches it in that time with no effect, so
that none reads or changes the cleared configuration, and the register side
answers it as an access refused by the reset. The copy ends with its
``CTRL`` write, and only with one that follows the copy's ``GRID_STEP``
write. A forced ``CTRL`` write that reaches the core ahead of the copy
therefore has no effect either, and ``RUN`` cannot rise on a cleared
configuration. In ``test_mode`` the core does not wait for the copy,
because the register side sees a test-mode core reset only if a ``clk_reg``
edge falls in it, and otherwise sends none.

Front end
---------

ADC input (``adc_input``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input is registered once. A word (``s_adc_tvalid`` high) is accepted
unless a word was accepted in the previous cycle. A word in the cycle after an
accepted word is dropped and counted, but its markers still act:

- its ``s_adc_tlast`` closes the open sweep after the last accepted word;
- its ``s_adc_tuser[0]`` marks the next accepted word as a sweep's first word,
  with the polarization state ``s_adc_tuser[1]`` of the dropped word.

The stream counts as stopped after 64 consecutive cycles without an accepted
word. The next accepted word is a restart.

Clipped words (ECO 1, release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A detector driven into its ADC's end codes spoils every Jones matrix of its
sweep, and nothing else at the ports shows it. Release 1.1 adds the counter
``CLIPPED`` (``0x015``, :doc:`interface`) for the host to read before and after
a span. It is made as an ECO on the routed layouts of release 1.0, in the levels
``ova_rx_eco1`` (base) and ``ova_rx_revb_eco1`` (second revision). Release 1.0
(``ova_rx``, ``ova_rx_revb``) has no such counter.

- ``adc_input`` compares the input registers of each accepted word with
  ``0x2000`` and ``0x1FFF`` on all three channels and registers the result as
  the one-cycle pulse ``clipped``, one cycle after the accept, beside
  ``dropped``. A dropped word gives no pulse.
- ``cfg_bridge`` counts the pulse in ``count_clipped`` beside the other
  counters, 16 bits, saturating at 0xFFFF. Its counter decode covers
  ``0x010`` to ``0x015``. A write to ``0x015`` is performed in the access's
  execute cycle whether or not the receiver is idle, as a ``CTRL`` write is,
  and loads the count with the pulse of that cycle (0 or 1).
- The core reset clears the count and the pulse. ``reg_down`` does not touch
  them, and the register side's forced copies never address ``0x015``.
- ``ova_rx`` joins the pulse to the bridge. No port changes.

The change adds 17 flip-flops. Each is clocked from a leaf of the ungated
``clk_core`` tree that already clocks its neighbours (``u_adc_input.in_valid``
and ``u_cfg_bridge.count_dropped``). A leaf behind the front end's gate
(``pipe_clk``) would stop after 64 idle cycles and miss the first word of
every restart. The ECO itself is described in :doc:`integration`.

Phase tracker (``phase_tracker``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker works on the auxiliary channel ``x[w]`` (14-bit signed) of every
accepted word, recording or not.

Hilbert filter. An antisymmetric 23-tap filter gives the quadrature part,
centered on word ``w``:

.. code-block:: text

   qsum[w] = sum over n in (1,3,5,7,9,11) of H[n] * (x[w-n] - x[w+n])
   H = (2567, 752, 344, 157, 62, 23)          Hamming-windowed 2/(pi n), 2**12 scale
   X0[w] = x[w] * 8                           in-phase, 17 bits
   Y0[w] = sat_20(round_9(qsum[w]))           quadrature, same scale

The phase of word ``w`` is therefore known once word ``w+11`` has arrived.

CORDIC vectoring. The angle is in turns with 16 fraction bits (unsigned, modulo
2**16). X and Y are 20-bit signed.

.. code-block:: text

   if X0 < 0:  X = -X0, Y = -Y0, z = 0x8000   else  X = X0, Y = Y0, z = 0
   for i in 0..13:
       if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A[i]
       else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A[i]
   phi[w] = z mod 2**16
   A = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

Both updates in one iteration use the X and Y from before it.

Unwrap and accumulate. The accumulated phase ``P`` is a 32-bit signed number
of turns with 16 fraction bits (16.16).

.. code-block:: text

   d[w] = phi[w] - phi[w-1], taken as 16-bit signed
   P[w] = P[w-1] + d[w]                       (32-bit, wrapping)
   at a sweep's first word:  P[w] = phi[w]    (whole turns cleared)
                             G = GRID_START   (next grid value)

Grid crossings. ``G`` is the next grid value (32-bit signed, 16.16). The
recurrence below closes in one clock cycle, so it runs at most twice for each
word. In each cycle in which the newest word ``w`` (not a first word) is
present:

.. code-block:: text

   if P[w] > G:                               signed compare
       if G >= P[w-1] and issued[w] < 2:      a point at word w
           issue point (w, num = G - P[w-1], den = P[w] - P[w-1])
           issued[w] += 1
       else:                                  a lost point
           overrun
       G = G + GRID_STEP

A crossing that finds ``issued[w] = 2`` or ``G < P[w-1]`` is lost and counted
as a grid overrun. The phase of word ``w`` is known once word ``w+11`` has
arrived, and word ``w`` stays the newest until the phase of word ``w+1`` is
known. Its crossings are therefore checked once a cycle for as many cycles as
lie between the arrivals of words ``w+11`` and ``w+12``, at least two and at
most 64. ``G`` is never changed except by this rule and at a first word.
Crossings outside an open sweep move ``G`` but give no event and are not
counted.

Because of the filter's reach, the last 11 words before a stop of the stream
are processed only when the stream resumes, with the new words as their
neighbours. The first of them is marked when the restart word arrives and
gives a ``restart`` ahead of its own crossings, so no point taken from a word
after the stop counts toward a record. A sweep that ends just before a stop
is therefore closed when the stream resumes, after that ``restart``. The
capture block keeps the stream running between sweeps, so this happens only
when the stream is stopped on purpose.

Fractional position. For a point, ``0 <= num < den < 2**15``, and

.. code-block:: text

   mu = floor(num * 2**16 / den)              16-bit unsigned

The point lies ``mu / 2**16`` of a word after word ``w-1``.

Readiness. The tracker is ready once 16 words have been accepted since the
core reset or the last restart, counting the restart word. The first word
after a core reset is not a restart. A first word is "ready" if the tracker was
ready when the word was accepted. The pipeline depth of the tracker and Farrow
resampler is below 16 words, so that no ready sweep is taken through unfilled
filters or delay lines.

Clock gating. The tracker's and Farrow's pipelines run on a gated clock that
stops once the stream has stopped and the last word's points have left the
resampler. It starts again with the next accepted word.

Farrow resampler (``farrow_resampler``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each detector is interpolated with a cubic Lagrange filter in Horner form over
the samples around the point, ``s0 = v[w-2]``, ``s1 = v[w-1]``, ``s2 = v[w]``,
``s3 = v[w+1]`` (14-bit signed; ``v`` is detector X or Y):

.. code-block:: text

   C3 = -s0 + 3 s1 - 3 s2 + s3
   C2 = 3 s0 - 6 s1 + 3 s2
   C1 = -2 s0 - 3 s1 + 6 s2 - s3
   C0 = 6 s1
   t3 = (C3 * mu) >>> 16
   t2 = ((t3 + C2) * mu) >>> 16
   t1 = ((t2 + C1) * mu) >>> 16
   point = sat_16(((t1 + C0) * 21845) >>> 16)

``point`` is twice the interpolated value (21845 / 2**16 is 1/3 to 2e-5), so a
record point carries 16 bits.

Front-end events
~~~~~~~~~~~~~~~~

The front end hands the record writer and span control one ordered event
stream, at most one event a cycle, in word order:

=================  =========================================================
event              meaning
=================  =========================================================
``start``          a first word was accepted (carries state and ready)
``point``          one grid point, detector X and Y values
``overrun``        a lost point in the open sweep
``end``            the open sweep ended (its ``tlast`` word, or a dropped
                   word's ``tlast``)
``restart``        the stream restarted after a stop
=================  =========================================================

A ``start`` while a sweep is open closes that sweep first (span control treats
it as ``end`` then ``start``). A restart on a first word comes before its
``start``; on any other word it comes after that word's points and ``end``.
A stop gives a second ``restart`` when the stream resumes, ahead of the events
of the word 11 words before the restart word, the first whose phase takes a
word from after the stop (Phase tracker).
A first word issues no points, and a ``tlast`` on a first word, or on a word
dropped right after it, is ignored, so a sweep always spans at least two
words. Where a first word carries its own marker and a dropped word before it
left one too, the word's own state is taken.

Records
-------

A record holds the first 2,048 grid points of one detector in one sweep.
Records 0 and 1 are detectors X and Y of the state-0 sweep, records 2 and 3 of
the state-1 sweep. Record word ``j`` holds point ``j`` in bits 15:0 and point
``j + 1024`` in bits 31:16, written with the bit mask. The writer stops at
2,048 points. It writes one point of each detector per cycle.

Span sequencing (``span_control``)
----------------------------------

A span is one state-0 sweep, the following state-1 sweep, their four
transforms and the Jones pass. Spans never overlap.

1. Waiting. A ``start`` with state 0 opens a span when the run bit is set,
   the event is ready, and no span is in progress. Every other ``start`` seen
   while waiting is a skipped sweep and is counted. The configuration is
   captured in the cycle of the opening ``start``.
2. Capture 0. Points go to records 0 and 1.
3. Between. After capture 0's ``end`` the next ``start`` must have state 1 and
   be ready.
4. Capture 1. Points go to records 2 and 3. The ``end`` of this sweep is the
   span's last word.
5. Transforms. The engine runs records 0 to 3 in order. None starts before the
   span's last word.
6. Jones pass, then back to waiting once the span's last result word has been
   accepted.

The span is abandoned, and counted, in capture 0, between or capture 1 when:

- a sweep ends with fewer than 2,048 points;
- a grid overrun occurs before its record holds 2,048 points;
- a ``restart`` arrives before the record holds 2,048 points, or between the
  two sweeps. A stop of the stream gives a ``restart`` ahead of every point
  taken from a word after it, so the record is judged by the points taken
  before the stop: a span whose record was not full then is abandoned when
  the stream resumes, and one whose record was full goes on;
- the second sweep has state 0 or is not ready.

Abandoning returns every memory to its idle owner. The sweep whose event
abandoned the span is not captured, even if it has state 0. Nothing is sent
for an abandoned span. A core reset abandons a span at any step, but is not
counted. Once the transforms have started, a span always completes.

The receiver is idle when the run bit is clear and no span is in progress.
Configuration and table accesses are performed only while idle.

Memories and ownership
----------------------

============================  ============================  =====================  ==============================
instances                     macro                         idle owner             span owner
============================  ============================  =====================  ==============================
``u_rec0``, ``u_rec1``        1024x32                       record writer          writer in capture 0, then engine
``u_rec2``, ``u_rec3``        1024x32                       record writer          writer in capture 1, then engine
``u_buf0``, ``u_buf1``        1024x32 (set A)               engine                 engine
``u_buf2``, ``u_buf3``        1024x32 (set B)               engine                 engine, then Jones unit
``u_resp0`` .. ``u_resp5``    1024x32                       engine                 engine, then Jones unit
``u_twiddle``                 256x32                        bridge                 engine
``u_taper``                   256x16                        bridge                 gate unit
============================  ============================  =====================  ==============================

Each memory sits behind a wrapper (``sram_1024x32``, ``sram_256x32``,
``sram_256x16``) that registers every input and the data output, so each macro
pin is driven by or feeds a flip-flop. A request (``men``, ``wen``, ``addr``,
``din``, ``bm``) presented in cycle ``n`` is performed by the macro at the end
of cycle ``n + 1`` and read data appears on ``dout`` in cycle ``n + 3``, where
it stays until the next read. The ownership multiplexers sit ahead of the
wrappers and are steered by span control. The two table wrappers' request
registers have no reset, and each table wrapper gives ``wrote`` in the cycle
in which its macro takes a write, for the bridge's ``ack``.

Buffers and responses hold complex points, real part in bits 15:0 and
imaginary part in bits 31:16. Point ``p`` lies in bank ``parity(p)`` at word
``p >> 1``. The banks of set A are ``u_buf0`` (parity 0) and ``u_buf1``, of
set B ``u_buf2`` and ``u_buf3``, and response ``k`` is ``u_resp{2k}`` and
``u_resp{2k+1}``.

Transform engine (``fft_engine``)
---------------------------------

One radix-2 butterfly a cycle, block floating point, 16-bit real and imaginary
parts. Each record goes through a forward transform (decimation in frequency,
natural in, bit-reversed out), the gate pass and an inverse transform
(decimation in time, bit-reversed in, natural out).

Stage routing:

=============  ===================  =====================
stage          reads                writes
=============  ===================  =====================
forward 1      record               set B
forward 2..11  B, A alternately     A, B alternately
gate           B                    A
inverse 1..11  A, B alternately     B, A alternately
=============  ===================  =====================

Forward stage 11 therefore writes set B and inverse stage 11 writes set B. For
records 0 to 2 the inverse stage 11 writes response pair ``k`` instead. Record
3's response stays in set B.

Twiddles. ``W(k) = (c, s)`` stands for ``exp(-2 pi j k / 2048)`` with
``c = cos``, ``s = sin``, for ``k`` in 0..1023. The table holds
``T[i] = (C, S)`` for ``k = i + 1``, ``i`` in 0..255 (bits 15:0 ``C``, 31:16
``S``, each 16-bit signed). The expansion is:

============  ==========================  =========================
``k``         ``c``                       ``s``
============  ==========================  =========================
0             32768                       0
1..256        ``C[k]``                    ``S[k]``
257..511      ``S[512-k]``                ``C[512-k]``
512           0                           32768
513..767      ``-S[k-512]``               ``C[k-512]``
768..1023     ``-C[1024-k]``              ``S[1024-k]``
============  ==========================  =========================

where ``C[k]``, ``S[k]`` are table entry ``k - 1``. The values that the host
loads are ``C[k] = min(32767, round(32768 cos(2 pi k / 2048)))`` and
``S[k]`` alike for sin.

Butterflies. ``sh`` is the stage's shift. Products are exact; there is one
rounding at the end.

.. code-block:: text

   forward, points p and q = p + h, h = 2**(11 - stage):
       k = (p mod h) * 2**(stage - 1)
       out_p = sat_16(round_sh(a + b))                       (each part)
       e = a - b
       out_q.re = sat_16(round_{15+sh}(e.re * c + e.im * s))
       out_q.im = sat_16(round_{15+sh}(e.im * c - e.re * s))
   inverse, points p and q = p + h, h = 2**(stage - 1):
       k = (p mod h) * 2**(11 - stage)
       t.re = b.re * c - b.im * s
       t.im = b.im * c + b.re * s
       out_p = sat_16(round_{15+sh}(a * 32768 + t))          (each part)
       out_q = sat_16(round_{15+sh}(a * 32768 - t))

Here ``a`` and ``b`` are the points at ``p`` and ``q`` in the stage's input.
Forward stage 1 reads the real record (imaginary parts zero).

Block floating point. Forward stage 1 uses ``sh = 1``. Every other stage,
including inverse stage 1, takes its shift from ``m``, the largest of
``|re|`` and ``|im|`` over all points that the previous pass wrote:
``sh = 2`` if ``m >= 2**14``, ``1`` if ``m >= 2**13``, else 0. With these
shifts no output can saturate. A record's block exponent ``E`` is the sum of
the 22 shifts. Each stage finishes all its writes before the next starts
(1,024 butterflies and a drain of at most 16 cycles).

Gate pass (``gate_unit``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The gate pass reads one point a cycle from set B in position order, because
the taper table is single-ported. Position ``p`` holds time index
``t = bitrev(p)``. With the captured ``GATE_START`` ``g0``, ``GATE_WIDTH``
``gw`` and ``TAPER_LEN`` ``L``:

.. code-block:: text

   d = (t - g0) mod 2048
   if d < L and d < gw:      wt = TAPER[d]
   elif d < gw - L:          wt = 32768
   elif d < gw:              wt = TAPER[gw - 1 - d]
   else:                     wt = 0
   out = sat_16(round_15(x * wt))             (each part)

``TAPER`` entries are 16-bit unsigned. The pass takes 2,048 cycles plus a drain
of at most 16. The largest magnitude that it writes sets inverse stage 1's
shift.

Jones unit (``jones_unit``)
---------------------------

For each frequency point ``f`` from 0 to 2047 the unit reads point ``f`` of
the four responses and forms the Jones matrix, columns by input state:

.. code-block:: text

   J(f) = | a  b |     a = record 0 (X, state 0)   b = record 2 (X, state 1)
          | c  d |     c = record 1 (Y, state 0)   d = record 3 (Y, state 1)

Alignment. With ``Emax`` the largest of the four block exponents, each part
of record ``r`` is shifted: ``v >>> (Emax - E_r)``. The primed values below
are those of point ``f - 1``.

Products (40 real products a point, all exact):

.. code-block:: text

   T    = sum of re**2 + im**2 over a, b, c, d          = tr(J J^H)
   D    = a d - b c                                       = det J(f)
   nD   = least n >= 0 with D.re >>> n, D.im >>> n in 18-bit signed range
   Dn   = D >>> nD           (each part)
   P    = Dn * conj(Dn')                                 phase step
   trM  = a d' - b c' - c b' + d a'                      tr(J(f) adj J(f-1))
   detM = Dn * Dn'                                       det(J(f) adj J(f-1))

Result words. Each point sends four 64-bit words in this order:

=====  ===========  =================  =========================  ==========
index  bits 27:0    bits 55:28         base exponent              value
=====  ===========  =================  =========================  ==========
0      ``T``        point index ``f``  ``2 Emax``                 ``T``
1      ``P.re``     ``P.im``           ``4 Emax + nD + nD'``      ``P``
2      ``trM.re``   ``trM.im``         ``2 Emax``                 ``trM``
3      ``detM.re``  ``detM.im``        ``4 Emax + nD + nD'``      ``detM``
=====  ===========  =================  =========================  ==========

Bits 63:56 carry the exponent ``base + n``, where ``n`` is the least
``n >= 0`` that brings both mantissas (``v >>> n``) into the 28-bit signed
range. In word 0, ``n`` shifts ``T`` alone and the point index is not
shifted. The word's value is ``mantissa * 2**exponent``. ``T`` is twice the
polarization-averaged transmission.

Point 0 has no predecessor: its words 1 to 3 carry zero mantissas and the
exponent 0xFF, which no other word can reach (the exponent never exceeds 214).

Schedule. The lanes multiply ``JONES_LANES`` products a cycle. A point takes
``ceil(40 / JONES_LANES) + 4`` cycles with the stream ready (14 at four
lanes). Results pass through an output FIFO of 16 words. The unit stalls while
the FIFO can't take a point's four words, so back-pressure loses nothing.
``m_res_tlast`` marks word 3 of point 2047. The Jones pass ends, and the span
with it, in the cycle in which that word is accepted.

Span timing
-----------

The span time runs from the cycle after the last word of the state-1 sweep to
the cycle in which the span's last result word is accepted, with
``m_res_tready`` held high. The bound is 112,000 + 2,048 x (cycles per point).

=========================================================  =========
step                                                        cycles
=========================================================  =========
forward transform, 11 x (1,024 + 16)                        11,440
gate pass, 2,048 + 16                                       2,064
inverse transform                                           11,440
one record                                                  24,944
four records                                                99,776
Jones pass at four lanes, 2,048 x 14                        28,672
total, against the bound of 140,672                         128,448
=========================================================  =========

Spans never overlap, so every span meets the bound whatever its sweep lengths.

The table is worked at the default of four lanes. The top builds the Jones
unit with two (24 cycles a point), so its bound is 161,152 cycles, and the
workload's span takes 148,976 cycles in release 1.1 and 148,980 at the
speed grade (the bench's ``span_cycles``).

Speed grade 114 (release 2.0)
-----------------------------

A variant of the component-test ASIC has a 57.2 MS/s ADC. For it, both outline
revisions are built again with ``clk_core`` at 114.4 MHz (8.741 ns), still
twice the ADC word rate and from the capture block's clock source. The levels
are ``ova_rx_g114`` (base outline) and ``ova_rx_revb_g114`` (second
revision), released as 2.0. Each keeps its revision's die, pins and pin order,
so it replaces the 1.x block at the top with other timing models. The
function is release 1.1's, ``CLIPPED`` included, and every port keeps its
cycle behaviour. ``clk_reg`` stays at 25 MHz.

The grade's RTL is release 1.1's with three changes, kept as patches on the
release 1.1 sources (``g114/rtl.patch``), so that the 1.x sources, netlists
and layouts stay as released:

- The transform engine registers its operand words, the twiddle or gate
  weight, and the valid and swap flags between the operand multiplexers and
  the butterfly. A butterfly's writes then follow its issue by 9 cycles
  instead of 8. This stays inside the 16-cycle drain of every pass, so the
  pass lengths and the block shifts are unchanged, but each record's last
  inverse pass, which ends with its last write, takes 1,033 cycles instead
  of 1,032. ``job_done`` therefore comes one cycle later for each record, and
  a span takes 4 cycles more.
- The engine's write words (``write_word``) come from registers, loaded from
  the count that the next cycle holds, so that every write still uses the
  word of its own count. The pair bit and the gate-pass flag change only at
  the end of a pass, and a pass writes first 9 cycles after it starts, so
  the registered word is right for every write. The wires from the engine
  to the buffer and response wrappers then start at a register, which the
  first timing at 8.741 ns called for (``runs/screen_g114.rst``).
- ``span_control`` registers ``own_out_jones``, which selects the Jones
  unit's requests at the response memories and the result buffers. It is
  loaded with ``state == SPAN_TRANSFORM && job_done && job_record == 3`` or
  ``state == SPAN_JONES && !jones_done``, which are exactly the cycles whose
  next state is ``SPAN_JONES`` (the step to the Jones pass is made in the
  register block, not by the next-state logic). The core reset clears it,
  and an abandoned span never reaches the Jones pass. An assertion in the RTL
  compares it with the state decode in every cycle.

No other internal latency changes. The span bound and the Jones unit's
cycles per point are counted in cycles and hold at the new clock, because the
ADC is faster by the same ratio.

Clock gating
------------

Clock gates (``clock_gate``, an ``sg13g2_slgcp_1`` with its test enable on
``scan_en``) stop:

- the tracker's and Farrow's pipelines once the stream has stopped and they
  have drained;
- the engine and gate unit between records and between spans;
- the Jones lanes outside the Jones pass.

Test
----

Full scan on both domains, eight chains. Chains 0 to 6 hold the ``clk_core``
flip-flops, balanced within 5%; chain 7 holds the ``clk_reg`` flip-flops. No
chain ends on a synchronizer's first stage. Flip-flops are swapped to scan cells
after the floorplan and stitched by location after the first global placement.
The scan ports stand in the RTL, with ``scan_out`` tied low there.

- ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1, with both clocks at
  20 MHz from their own ports.
- ``func`` mode holds both at 0.

Unit interfaces
---------------

Every unit runs on ``clk_core`` except ``reg_port``. Resets are the
synchronized, active-low ``rst_n`` of the unit's domain. Multi-memory ports are
packed arrays indexed by the memory's number within its group (``rec[0..3]``,
``buf[0..3]``, ``resp[0..5]``). A unit that does not own a memory in a cycle
drives its ``men`` low.

Front end (``adc_input``, ``phase_tracker``, ``farrow_resampler``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_input`` takes the ``s_adc_*`` ports. The tracker and resampler pass
words, crossings and markers between them as they choose. The resampler's
outputs form the front-end event stream. Any combination of events may share a
cycle, and they then take effect in the order of this table.

==================  =====  ====  ===========================================
signal              dir    bits  meaning
==================  =====  ====  ===========================================
``cfg_grid_step``   in     32    core copy of ``GRID_STEP``
``cfg_grid_start``  in     32    core copy of ``GRID_START``
``scan_en``         in     1     clock gate test enable
``ev_point``        out    1     a grid point, with ``ev_x`` and ``ev_y``
``ev_x``, ``ev_y``  out    16    record points of detectors X and Y
``ev_overrun``      out    1     a lost point (one pulse for each)
``ev_end``          out    1     the open sweep ended
``ev_restart``      out    1     the stream restarted after a stop
``ev_start``        out    1     a sweep's first word, with ``ev_state`` and ``ev_ready``
``ev_state``        out    1     polarization state of the new sweep
``ev_ready``        out    1     the tracker was ready at the first word
``dropped``         out    1     one dropped ADC word (pulse)
``clipped``         out    1     an accepted word with an end code (pulse, release 1.1)
==================  =====  ====  ===========================================

Record writer (``record_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Takes ``ev_point``, ``ev_x``, ``ev_y`` and, from span control, ``wr_enable``
(capture this sweep), ``wr_pair`` (0: records 0 and 1, 1: records 2 and 3)
and ``wr_clear`` (point count to 0). It gives ``wr_count`` (0 to 2048) and
drives ``rec_men``, ``rec_wen``, ``rec_addr``, ``rec_din``, ``rec_bm`` for the
four records.

Transform engine (``fft_engine``, with ``gate_unit`` inside)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  =====  ==========  ==================================================
signal                                      dir    bits        meaning
==========================================  =====  ==========  ==================================================
``job_start``                               in     1           start record ``job_record`` (pulse)
``job_record``                              in     2           record 0 to 3
``job_done``                                out    1           the record's last write is done (pulse)
``cfg_gate_start``                          in     11          captured ``GATE_START``
``cfg_gate_width``                          in     12          captured ``GATE_WIDTH``
``cfg_taper_len``                           in     9           captured ``TAPER_LEN``
``rec_exp``                                 out    4 x 6       block exponent of each record, valid after its job
``rec_men``, ``rec_addr``, ``rec_dout``     mixed  4 x          record reads
``buf_men``, ``buf_wen``, ``buf_addr``,
``buf_din``, ``buf_dout``                   mixed  4 x          buffer sets A and B
``resp_men``, ``resp_wen``, ``resp_addr``,
``resp_din``                                out    6 x          response writes
``tw_men``, ``tw_addr``, ``tw_dout``        mixed              twiddle reads
``tp_men``, ``tp_addr``, ``tp_dout``        mixed              taper reads
``scan_en``                                 in     1           clock gate test enable
==========================================  =====  ==========  ==================================================

Jones unit (``jones_unit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  =====  ==========  ==================================================
signal                                      dir    bits        meaning
==========================================  =====  ==========  ==================================================
``start``                                   in     1           start the Jones pass (pulse)
``rec_exp``                                 in     4 x 6       block exponents
``done``                                    out    1           the span's last word was accepted (pulse)
``resp_men``, ``resp_addr``, ``resp_dout``  mixed  6 x         response reads
``bufb_men``, ``bufb_addr``, ``bufb_dout``  mixed  2 x         record 3's response in ``u_buf2``, ``u_buf3``
``m_res_*``                                 mixed              result stream ports
``scan_en``                                 in     1           clock gate test enable
==========================================  =====  ==========  ==================================================

The parameter ``JONES_LANES`` (2 to 8, default 4) sets the lanes.

Span control (``span_control``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Takes the front-end events, ``run`` (the core's run bit, already forced to 0
by ``reg_down``), ``wr_count``, ``job_done`` and the Jones unit's ``done``. It
drives the writer controls, ``job_start`` and ``job_record``, the Jones
``start``, ``cfg_capture`` (a pulse that loads the span's configuration), the
ownership selects ``own_rec_engine[1:0]`` (per record pair) and
``own_out_jones`` (set B and the responses), ``idle``, and one-cycle pulses
for the counters ``skipped``, ``abandoned`` and ``span_done``.

Bridge (``reg_port`` on ``clk_reg``, ``cfg_bridge`` on ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_port`` takes the ``reg_*`` ports and ``core_down`` and drives
``bridge_req`` and the request word ``{forced, we, addr[9:0], wdata[31:0]}``.
``cfg_bridge`` takes the synchronized request, drives ``bridge_ack`` and the
answer word ``{err, rdata[31:0]}``, holds the core copy of ``CTRL`` and the
configuration, the counters, and the bridge's table ports (``tw_*``, ``tp_*``
with ``wen``, ``din``, and ``wrote`` from each table), which the top steers
to the tables while ``idle``.

Outline
-------

Utilization is the standard-cell area of the synthesized netlist, with every
flip-flop counted as its scan twin, over the L-shaped core less the macros. The
base outline is sized so that this starts at 50%:

- cells after scan replacement: 0.8045 mm2 (48,325 standard cells at
  ``JONES_LANES`` = 2, in the netlist of commit 098ce37);
- macros: 14 of 1024x32, one of 256x32 and one of 256x16, 2.0402 mm2 in all;
- free core needed: 0.8045 / 0.50 = 1.609 mm2, so an L-shaped core of about
  3.650 mm2;
- the die is 1.5:1 with its northeast corner notched by a third of each side,
  and the core stands 7.68 um (x) and 7.56 um (y) inside it. Its height is a
  whole number of 3.78 um rows plus the margins, its width a whole number of
  0.48 um sites, and the notch a whole number of both.

Of the outlines on that grid, the one nearest 50% is 437 rows high. The second
revision gives up a full-width south strip of 16 rows (60.48 um), an even number
so that rows and rails keep their orientation. That is 4.1% of the block's area
and takes the same netlist to 55.4%. ``flow/areas.py size`` repeats the
search, and ``scripts/check_floorplan.py`` holds each placed revision to its
band (49% to 51% for the base, 54% to 58% for the second revision).

==================================  ====================  ====================
figure                              base                  second revision
==================================  ====================  ====================
die, bounding box (um)              2500.32 x 1666.98     2500.32 x 1606.50
bounding box area (mm2)             4.168                 4.017
notch (um)                          833.28 x 555.66       833.28 x 555.66
die area, notch removed (mm2)       3.705                 3.554
L-shaped core (mm2)                 3.6418                3.4915
free core, macros removed (mm2)     1.6016                1.4513
utilization                         50.2%                 55.4%
==================================  ====================  ====================

Placement adds about 6% of cell area in buffers and ties, so the placed design
fills about 53% of the base's free core.

Sign-off
--------

The block is one flat level with no hardened partition, so the sign-off
command's timing, read on the flat layout with extracted parasitics, is the
flat timing of the whole block. No separate flat analysis across a hierarchy
is needed. Our own scripts cover what the command does not measure: the scan
shift simulation through every chain, the four-state simulation after reset,
the L-shaped utilization and pin sides (``scripts/check_floorplan.py``),
the kept pins of the second revision (``scripts/compare_pins.py``), the clock
arrival at the port registers (``scripts/clock_report.tcl``) and the hand-off
views against the routed layout (``scripts/check_views.py``). ``make
signoff`` rebuilds and signs off the base and then the second revision, each
from the sources to the GDS, with all of them and then the command in full,
and fails if either revision fails. ``make signoff-base`` and ``make
signoff-revb`` do one revision. Each die area is held to its outline as a goal
of the specification's limits (at most 4,168,000 um2 for the base and
4,016,800 um2 for the second revision).

The flow times the layout as sign-off does. Each extraction runs in OpenROAD
with the kit's rules, the capacitance is scaled by 1.12 at the slow corner and
0.88 at the fast one, and the cells are read from the flow platform's Liberty,
which sign-off reads too. ``make flow-timing`` times each mode at each corner
in a session of its own, and after each sign-off run ``make compare-timing``
fails where a worst setup or hold slack is more than 50 ps from sign-off's.

Supply drop
-----------

The specification allows a static drop of 3% on each rail, and the drops of
the levels add. We share it as follows:

=====================================================  ==========  ==========
share                                                  of supply   at 1.2 V
=====================================================  ==========  ==========
block: TopMetal1 supply pins to the cells               1.0%        12 mV
top: bumps or pads to the block's TopMetal1 pins        2.0%        24 mV
=====================================================  ==========  ==========

The block's share is measured at sign-off with ideal supplies at its TopMetal1
pins, so it holds only if the top connects every one of those pins. The top may use up to 2% at every supply pin of the block, measured in
its own analysis with the block's current (the block's power at sign-off). The
block's own figure stays well inside its share (see the README's targets
table for the run), and the rest of its 1% is kept for a change of workload.
