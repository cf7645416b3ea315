Buckram-OVA receiver: interface
===============================

The receiver ``ova_rx`` has three data interfaces: the ADC stream from the
capture block, the result stream to the host interface, and a register port on
its own clock. This document specifies what is seen at the ports, fully enough
to verify the block from them. Number formats and the processing are in
:doc:`plan`.

Ports
-----

=====================  =====  =====  ==========  ===============================================
port                   dir    bits   clock       function
=====================  =====  =====  ==========  ===============================================
``clk_core``           in     1                  core clock, 104 MHz
``rst_core_n``         in     1      async       core reset, active low
``clk_reg``            in     1                  register port clock, 25 MHz
``rst_reg_n``          in     1      async       register port reset, active low
``s_adc_tvalid``       in     1      clk_core    ADC word valid
``s_adc_tdata``        in     48     clk_core    ADC word
``s_adc_tuser``        in     2      clk_core    bit 0 first word of a sweep, bit 1 polarization state
``s_adc_tlast``        in     1      clk_core    last word of a sweep
``m_res_tvalid``       out    1      clk_core    result word valid
``m_res_tready``       in     1      clk_core    result word accepted
``m_res_tdata``        out    64     clk_core    result word
``m_res_tuser``        out    2      clk_core    word index within the point (0 to 3)
``m_res_tlast``        out    1      clk_core    last word of the span
``reg_req``            in     1      clk_reg     access request
``reg_we``             in     1      clk_reg     write (1) or read (0)
``reg_addr``           in     10     clk_reg     word address
``reg_wdata``          in     32     clk_reg     write data
``reg_rdata``          out    32     clk_reg     read data, valid with ``reg_ack``
``reg_ack``            out    1      clk_reg     access done, one cycle
``scan_en``            in     1                  scan enable
``test_mode``          in     1                  test mode: reset synchronizers bypassed
``scan_in``            in     8                  scan chain inputs
``scan_out``           out    8                  scan chain outputs
=====================  =====  =====  ==========  ===============================================

ADC stream
----------

An AXI4-Stream without TREADY. A word is presented for one cycle with
``s_adc_tvalid`` high.

- ``s_adc_tdata``: bits 13:0 auxiliary interferometer, 29:16 detector X,
  45:32 detector Y, each 14-bit two's complement. Other bits are ignored.
- ``s_adc_tuser[0]`` marks a sweep's first word, and ``s_adc_tuser[1]`` gives
  its polarization state (0 or 1). ``s_adc_tuser[1]`` is read only with
  ``s_adc_tuser[0]``.
- ``s_adc_tlast`` marks a sweep's last word.

The capture block sends at most one word every second cycle. A word in the
cycle after an accepted word is dropped and counted in ``DROPPED``, but its
``tlast`` ends the open sweep and its ``tuser[0]`` makes the next accepted word
a first word, with the dropped word's state. Every first word closes any sweep
still open.

Port rules, with the outcome when they are broken:

- Every sweep must be preceded by at least 16 accepted words since the core
  reset or since the stream last stopped (64 cycles without a word). A
  state-0 sweep that breaks this is skipped; a state-1 sweep that breaks it
  abandons its span.
- A sweep must supply at least 2,048 grid points and at most two per word.
  A shorter sweep, a grid overrun before the record holds 2,048 points, a
  stop of the stream inside a recorded sweep before its record holds 2,048
  points, or a stop between the two sweeps of a span abandons the span,
  counted in ``ABANDONED``. The record is judged by the points taken from
  words before the stop, and the span is abandoned when the stream resumes.
  A stop after the record is full loses no recorded point.
- Sweeps arriving while the receiver is busy, stopped by the run bit, or not
  ready are skipped and counted in ``SKIPPED``.
- The stream should run on between sweeps. The phase of a word needs the 11
  words after it, so a sweep whose last word is followed by a stop is closed
  only when the stream resumes. A state-1 sweep whose record was full before
  the stop then completes its span, whose transforms start only then. A stop
  after a state-0 sweep abandons the span, as any stop between the two sweeps
  does.
- A ``tlast`` on a first word, or on a word dropped right after a first word,
  is ignored.

Result stream
-------------

An AXI4-Stream with back-pressure. ``m_res_tdata``, ``m_res_tuser`` and
``m_res_tlast`` are stable while ``m_res_tvalid`` is high and
``m_res_tready`` low, and ``m_res_tvalid`` never falls before the word is
accepted, except at a core reset. Each frequency point gives four words, index
0 to 3 in ``m_res_tuser``. Word formats are in :doc:`plan` (Jones unit). A span
sends 8,192 words, and ``m_res_tlast`` is set on its last one. A core reset
drops ``m_res_tvalid`` and empties the FIFO.

Register port
-------------

The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``, holding all four until ``reg_ack``. The block answers with
``reg_ack`` high for exactly one ``clk_reg`` cycle; for a read, ``reg_rdata``
is valid in that cycle and is zero otherwise.

- ``reg_req`` must be low for at least one cycle after ``reg_ack`` before the
  next access. The block acts on a rising ``reg_req``: a request held high
  after its ``reg_ack`` is not served again.
- After ``rst_reg_n`` ends, the block waits to see ``reg_req`` low before it
  accepts an access. A request held high through the reset is dropped.
- While ``rst_reg_n`` is asserted, ``reg_ack`` stays low.
- An access takes 6 to 7 ``clk_reg`` cycles from the edge that samples the
  request to the edge that samples ``reg_ack``. The host must not assume a
  fixed latency.

Addresses ``0x000``-``0x0FF`` are registers, ``0x100``-``0x1FF`` the taper
table, ``0x200``-``0x2FF`` the twiddle table. Addresses above ``0x2FF`` and
unused register addresses read zero and ignore writes, without an error.

Registers
~~~~~~~~~

=========  ==============  ======  ===========  =====================================================================================
address    name            access  reset        function
=========  ==============  ======  ===========  =====================================================================================
``0x000``  ``CTRL``        rw      0            bit 0 ``RUN``: spans may start
``0x001``  ``STATUS``      r/w1c   see below    bit 0 ``IDLE``, bit 1 ``ACCESS_ERR`` (sticky, write 1 to clear), bit 2 ``CORE_RESET``
``0x002``  ``GRID_STEP``   rw      0x0000_8000  grid step, 16.16 turns, so also the span of a record (2,048 steps)
``0x003``  ``GRID_START``  rw      0x0001_0000  first grid value after a first word, 16.16 turns
``0x004``  ``GATE_START``  rw      0            bits 10:0, first time index of the gate
``0x005``  ``GATE_WIDTH``  rw      2048         bits 11:0, gate width in points (0 to 2048)
``0x006``  ``TAPER_LEN``   rw      0            bits 8:0, taper length (0 to 256)
``0x010``  ``DROPPED``     r       0            dropped ADC words
``0x011``  ``OVERRUNS``    r       0            lost grid points
``0x012``  ``SKIPPED``     r       0            skipped sweeps
``0x013``  ``ABANDONED``   r       0            abandoned spans
``0x014``  ``SPANS``       r       0            completed spans
``0x015``  ``CLIPPED``     r/wc    0            accepted ADC words with an end code (release 1.1 only, see below)
=========  ==============  ======  ===========  =====================================================================================

- ``GRID_START`` must be at least one turn (0x0001_0000). The first word
  keeps only its wrapped phase, below one turn, so a smaller start can lie
  behind it and its crossing is then lost as a grid overrun.
- Counters are 16 bits, saturate at 0xFFFF, and are cleared only by the core
  reset, ``CLIPPED`` also by a write. Writes to ``DROPPED`` to ``SPANS`` are
  ignored without an error. Reads of them succeed whenever the core
  is out of reset, busy or not. While the core is in reset a read of any
  counter, ``CLIPPED`` included, is refused as every access but a ``STATUS``
  read is. It returns 0 and sets ``ACCESS_ERR``.
- ``IDLE`` is 1 when ``RUN`` is 0 and no span is in progress.
  ``CORE_RESET`` is 1 while the core is in reset; ``IDLE`` then reads 0.
  ``STATUS`` reads always succeed.
- ``ACCESS_ERR`` is cleared by the register-side reset. A core reset leaves
  it as it was.
- Wider fields ignore the upper bits of a write. Unused bits read zero.

Clipped words
~~~~~~~~~~~~~

``CLIPPED`` is added by ECO 1 and stands in release 1.1, in the levels
``ova_rx_eco1`` and ``ova_rx_revb_eco1``. In release 1.0 (``ova_rx`` and
``ova_rx_revb``) address ``0x015`` is unused: it reads zero and ignores writes.

- It counts accepted ADC words in which at least one of the three channels
  holds an end code of its 14-bit range, ``0x2000`` (-8192) or ``0x1FFF``
  (+8191). A word with several such channels counts once. Dropped words are
  never counted.
- Every accepted word counts, also outside a sweep, while ``RUN`` is 0, while
  spans are skipped or abandoned, and the first word after a stop or a reset.
  The count describes the stream, not a span.
- A word is sampled into the input registers at one ``clk_core`` edge, sets
  the clip pulse at the next, and is added to the count at the one after.
- Any write to ``CLIPPED`` clears it, whatever the data and whether or not
  the receiver is idle. A word whose clip pulse is high in the cycle in which
  the core performs the clear is counted after it, so the register then
  reads 1.
- It saturates at 0xFFFF. A saturated count still shows that the span clipped,
  and a write clears it as at any other count.
- The core reset clears it. The register-side reset does not, and the
  register side's copy of its file after either reset does not write it.
  While the core is in reset a write has no effect and sets ``ACCESS_ERR``,
  as every access does.

Tables
~~~~~~

=============  =================================================================  ==========================================
address        bits                                                               contents
=============  =================================================================  ==========================================
``0x100 + i``  15:0                                                               taper weight ``i`` (unsigned, 32768 = 1.0)
``0x200 + i``  15:0, 31:16 twiddle ``k = i + 1``: cos, sin (signed, 2**15 scale)
=============  =================================================================  ==========================================

The twiddle and taper tables may hold any 16-bit values. The engine uses
each entry as written, in the expansion and the butterfly formulas of
:doc:`plan` (section "Transform engine"); only the twiddles for ``k = 0``
and ``k = 512`` are fixed. With the standard twiddle table
(``C[k] = min(32767, round(32768 cos(2 pi k / 2048)))`` and ``S[k]``
alike) the response is the gated transform scaled by ``2**-E``. With other
entries, those of a magnitude above 1.0 (``C**2 + S**2 > 2**30``) included,
the response is still exactly what the formulas give, and the block shifts
still follow the largest written part, but it is no longer a scaled
transform. Each output part is saturated to 16 bits after its rounding, but
the block shifts keep every part within range for any entries: a forward
stage's parts stay within 32,767 (the last two stages, whose twiddles are
fixed, within 16,383), a gate pass's within 32,766 for any weight, and an
inverse stage's within 24,576. No table therefore drives a part into
saturation.

Accesses that can meet
----------------------

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
write to ``CTRL``, any time                    always performed; clearing ``RUN`` lets the span in progress finish
read of ``STATUS``, any time                   always performed
read of a counter while the core runs          always performed, busy or not
write to ``CLIPPED``, any time                 always performed; the count goes to 0
write to ``CLIPPED`` with a clipped word       the word is counted after the clear, so the count is 1
write of ``STATUS`` bit 1                      clears ``ACCESS_ERR``
configuration or table access while not idle   ``reg_ack`` given, no effect, a read returns 0, ``ACCESS_ERR`` set
any access while the core is in reset          ``reg_ack`` given at once, no effect, read returns 0, ``ACCESS_ERR`` set (``STATUS`` reads aside, counter reads included)
access in flight at a core reset               answered as performed if the core performed it, which it does only for an access that it took before the reset (a table write is then in the table); otherwise ``reg_ack`` at most seven cycles after the reset is seen, with no effect, read returns 0, ``ACCESS_ERR`` set; a ``STATUS`` read refused so answers with ``CORE_RESET`` 1 and ``IDLE`` 0 and leaves ``ACCESS_ERR`` as it was
access in flight at a register-side reset      no ``reg_ack``; performed at most once (see :doc:`plan`)
write to ``CLIPPED`` at a core reset           answered as any access in flight at a core reset; either way the reset clears the count
write to ``CLIPPED`` at a register-side reset  no ``reg_ack``; the count is cleared or not, and goes on counting
configuration write and a span start           the span uses the configuration from its first cycle; writes are refused while it runs
two words one cycle apart                      the second is dropped and counted, its markers act
first word while a sweep is open               the open sweep ends, then the new one starts
sweep shorter than 2,048 points                span abandoned and counted, nothing sent
start that abandons a span                     span abandoned, counted in ``ABANDONED`` only, whether the start ends a short capture sweep or is the second sweep with state 0 or not ready; the new sweep is not captured and not counted in ``SKIPPED``
restart on a first word ending a short sweep   the restart abandons the span, and the start, then seen while waiting and not ready, is skipped: ``ABANDONED`` and ``SKIPPED`` each grow by 1
sweep longer than 2,048 points                 points past 2,048 are not recorded
third grid crossing in one word                point lost and counted; in a recorded sweep before its record holds 2,048 points the span is abandoned
stop of the stream in a recorded sweep         span abandoned when the stream resumes if the record held fewer than 2,048 points before the stop; otherwise no effect
=============================================  ==============================================================

Reset release
-------------

Each reset port is released through two flip-flop stages on the clock of the
logic behind it (see :doc:`plan`, Clocks and resets). Below, edge 1 is the
first rising edge of the named clock after the reset port rises, and a reset
port must rise at least the flip-flops' recovery time before an edge for that
edge to count as edge 1. A word or a request "at edge n" is one that the port
samples at that edge, so it was driven in the cycle that edge ends.

ADC port after ``rst_core_n`` rises (``clk_core`` edges):

=============  ===================================================================
edge           word with ``s_adc_tvalid`` high
=============  ===================================================================
while low      ignored
1 and 2        ignored, as in the reset: not accepted, not counted in ``DROPPED``
               or ``CLIPPED``, and its ``tuser`` and ``tlast`` have no effect
3              accepted, the first word after the reset. It is no restart, it
               counts as the first of the 16 words of readiness, and from here on
               the usual rules hold (a word at edge 4 is dropped)
=============  ===================================================================

A register-side reset alone does not touch the ADC port, which goes on
accepting and counting words throughout it. In ``test_mode`` both
synchronizers are bypassed, so the word at edge 1 is the first one accepted.

Register port after a reset (``clk_reg`` edges). ``reg_req`` is raised after
one edge and first sampled at the next:

=========================  =====================================================================
request first sampled at   outcome
=========================  =====================================================================
``rst_core_n`` rising:
up to edge 1               refused as in the reset: ``reg_ack`` at once, ``reg_rdata`` 0 and
                           ``ACCESS_ERR`` set (a ``STATUS`` read answers with ``CORE_RESET`` set)
edge 2 or later            served after the copy below, with no ``ACCESS_ERR`` from the reset
``rst_reg_n`` rising:
held high through it       dropped, never acknowledged; the host must lower ``reg_req`` first
edge 1 or later            served after the copy below (if ``reg_req`` was low at some edge
                           before), with the register file at its defaults
=========================  =====================================================================

An access refused at once is answered at the first ``clk_reg`` edge after
the one that samples the request: ``reg_ack`` is driven high there. The register
side sees a core reset at the first ``clk_reg`` edge after ``rst_core_n``
falls and acts on it from the next edge. An access sampled at that edge or
later is refused at once, and one sampled at the edge before it that has not
reached the core is refused one edge later. An access sent to the core at
or before the edge at which the reset is seen is answered as above (Accesses
that can meet). A served access after a reset waits for the copy, some 40 cycles.

So an access raised in the first ``clk_reg`` cycle after either reset ends,
the cycle that begins at edge 1, is always served, never refused. After each
reset ends the register side copies its register file to the core before it
serves the host, the five configuration registers first and ``CTRL`` last, so
that no span opens on a partly copied configuration. The first access after a
reset is therefore acknowledged a few tens of cycles later than usual.
