First synthesis of the receiver
===============================

We synthesized the whole RTL for the first time at commit 707731d (32 files
in ``design.json``), with ``make synth``, the functional constraints and the
slow corner (1.08 V, 125 C) for the cells and the three SRAM views.
``JONES_LANES`` was 4 unless a column says otherwise.

Counts
------

The figures come from ``build/synth/cells.rpt``. The two other lane counts
were built with ``make synth SYNTH_PARAMS=JONES_LANES=3`` and ``=2``.

=========================================  ===========  ===========  ===========
figure                                     4 lanes      3 lanes      2 lanes
=========================================  ===========  ===========  ===========
cells                                      51,603       50,116       48,391
without buffers and ties                   49,776       47,991       46,505
without buffers, inverters and ties        43,091       41,599       40,376
registers                                  6,992        6,893        6,794
standard cell area (um2)                   760,639      743,117      722,507
=========================================  ===========  ===========  ===========

The 16 macros add 2,040,173 um2. Each lane costs about 1,650 cells, so the
lane count moves the total by 6% at most.

The design is 1.6 times the 32,000 cells that the specification planned. The
sign-off size bar still holds, because it allows 1.5 times the 64,000-cell
ceiling without buffers and ties. The floorplan has to be sized for the real
count, with scan, the clock tree and repair still to come on top.

Units
-----

Cells are from each unit synthesized alone (its own clock at 9.615 ns, ports
at 40% of the period). Registers and slack are from the whole design, timed
with ideal clocks and wires estimated by fan-out (``units.rpt``).

========================  ======  =========  ========  ==============================================
unit                      cells   registers  slack ns  worst endpoint
========================  ======  =========  ========  ==============================================
``u_fft_engine``          8,772   586        -1.755    butterfly product ``prod_k1[33]``
``u_jones_unit``          15,205  1,989      -1.619    lane 0 ``product[34]``
``u_phase_tracker``       9,876   1,112      -1.617    CORDIC stage 1 ``xs[1][16]``
``u_farrow_resampler``    11,983  980        -1.463    X detector ``u_quadratic.out[17]``
``u_cfg_bridge``          1,392   313        -1.096    ``cfg_gate_width[6]``, from ``m_res_tready``
``u_span_control``        82      10         -0.486    ``job_record[1]``, from ``m_res_tready``
``u_record_writer``       355     12         -0.365    ``wr_count[1]``
``u_adc_input``           286     116        1.612     ``drain[3]``
``u_reg_port``            758     186        6.307     ``gate_width[0]``, a bounded crossing
SRAM wrappers and rest    2,894   1,688      1.478     read data into a wrapper's ``dout``
========================  ======  =========  ========  ==============================================

The last row is the remainder of the whole design: the 16 SRAM wrappers, the
synchronizers and the ownership multiplexers.

Timing
------

The three timers disagree by more than a nanosecond on ``clk_core``:

==============================================  ===============  ===========
timer                                           wires            worst (ns)
==============================================  ===============  ===========
synthesis, layout estimate                      estimated        +0.21
synthesis report                                by fan-out       -1.755
OpenSTA with the SDC, ideal clocks              none             +1.47
==============================================  ===============  ===========

The deep arithmetic sets the clock: the butterfly and Jones lane multipliers,
the first CORDIC stages and the Farrow polynomial. Layout will decide which
figure holds. If it confirms the fan-out figure, these stages need another
pipeline register.

Two further findings need the RTL owners:

- ``m_res_tready`` reaches span control and the configuration capture of
  ``cfg_bridge`` in the same cycle, through 17 gates after its 4.8 ns input
  budget.
- 368 flip-flops register constant byte masks (``bm_q`` of every wrapper but
  the records). They stay because registers keep their RTL names for the
  sign-off register match.

The core reset leaves synthesis unbuffered on 1,644 asynchronous clears, so
OpenSTA reads a recovery miss of 41 ns until layout builds its tree.

Cause and fix
-------------

The first whole-design run missed ``clk_core`` by 17.8 ns on paths from
``rst_reg_n`` into ``cfg_bridge``. Synthesis had merged the test-mode bypass
of ``u_reg_down_sync`` into the logic behind ``reg_down``. Case analysis on
``test_mode`` then no longer cut the raw port, which arrives 16 ns late on
``clk_reg`` and so was timed as a ``clk_reg`` to ``clk_core`` path. Synthesis
took the clock as out of reach and relaxed every path of ``clk_core``.

The synthesis script now keeps the logic of every synchronizer instance
(``u_*_sync``) apart. The bypass is then a multiplexer of its own, which case
analysis cuts in OpenSTA. Both runs below are on the same RTL.

==========================================  ==================================  ==================================
figure                                      synchronizers merged                synchronizers kept
==========================================  ==================================  ==================================
cells                                       52,470                              51,603
synthesis report, worst setup (ns)          -17.833                             -1.755
worst endpoint                              ``u_cfg_bridge.gate_start[2]``      ``u_fft_engine`` product
OpenSTA, ``clk_core`` group (ns)            -17.35                              +1.47
==========================================  ==================================  ==================================

Since then
----------

Commit a9b98bf sets ``JONES_LANES`` to 2 and registers the Jones unit's
``done``. It synthesizes to 48,163 cells (46,418 without buffers and ties,
720,315 um2 of standard cells). ``cfg_bridge`` and span control have left
the worst list, and the OpenSTA ``clk_core`` group reads +1.50 ns, set by
the SRAM read data.

Checks
------

- ``make equiv`` proves the netlist equal to the RTL, with the 16 macros
  compared at their pins and ``scan_en`` held at 0.
- ``signoff run signoff/ova_rx.toml --early build/synth/ova_rx.v`` ends
  SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing.
- Hold, slack after layout and the crossings check are not judged yet.
