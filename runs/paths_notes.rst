Worst paths and a faster clock
==============================

Both outline revisions meet the 9.615 ns period of ``clk_core``, and in both
the worst setup paths carry the read data of an SRAM wrapper into the first
stage of the transform engine's butterfly. The figures below come from the
release run's sign-off of both revisions (``signoff_3.rst``) and from the
worst-path excerpts of that run. They are in ns at the slow corner in the functional
mode unless stated. Slacks beyond the excerpts' worst three are the endpoint
slacks that the same runs wrote to their ``sta.tsv``. Places are in each
revision's own frame, so a place in the second revision reads 60.48 um lower
than the same place in the base.

What limits the worst setup paths
---------------------------------

The three worst paths of each revision share their startpoint,
``u_buf0.dout[23]`` in the base and ``u_rec3.dout[21]`` in the second
revision, and end on the butterfly's stage 0 sum ``x_sum``. Launch and
capture are the clock latencies of the two registers:

.. list-table::
   :header-rows: 1
   :widths: 14 40 9 9 9 9

   * - revision
     - endpoint
     - slack
     - launch
     - capture
     - data path
   * - base
     - ``u_fft_engine.u_butterfly.x_sum[15]``
     - +0.411
     - 1.906
     - 1.579
     - 8.269
   * - base
     - ``u_fft_engine.u_butterfly.x_sum[16]``
     - +0.545
     - 1.906
     - 1.580
     - 8.135
   * - base
     - ``u_fft_engine.u_butterfly.x_sum[17]``
     - +0.545
     - 1.906
     - 1.581
     - 8.137
   * - revb
     - ``u_fft_engine.u_butterfly.x_sum[16]``
     - +0.142
     - 2.116
     - 1.521
     - 8.259
   * - revb
     - ``u_fft_engine.u_butterfly.x_sum[17]``
     - +0.145
     - 2.116
     - 1.520
     - 8.256
   * - revb
     - ``u_fft_engine.u_butterfly.x_sum[15]``
     - +0.169
     - 2.116
     - 1.521
     - 8.244

- The path is one cycle across the block. The output register stands in its
  wrapper's strip in the record channel, and the butterfly's first stage
  below the taper table. In the base the path starts at (743.0, 1186.9) and
  ends at (2178.2, 805.1) um, 1,817 um apart with 2,230 um of routed wire. In
  the second revision it starts at the west end of the channel, at
  (307.7, 1141.6), ends at (2181.1, 737.1) um, 2,278 um apart, and carries
  2,964 um of wire. In the same cycle the word passes the engine's operand
  multiplexers and the 18-bit sum.
- Wire and weak drivers take most of it. The three largest stages of the base
  are ``max_length31672`` (``buf_1``, 1.169 ns on ``net31672`` of 949 um),
  ``_067625_`` (``o21ai_1``, 1.249 ns) and ``_052718_`` (``a22oi_1``,
  0.665 ns), 3.08 ns together. In the second revision two ``inv_1`` in series
  drive the word east (``rebuffer40959`` 1.489 ns on ``net40951`` of 970 um,
  ``rebuffer40960`` 1.305 ns) after the read register's own 0.942 ns
  (``sdfrbpq_1``), 3.74 ns together, and after the multiplexers the operand
  runs another 840 um (``_029360_``) to the sum. These paths pass at
  104 MHz, so the repairs had no reason to size these cells up.
- The clock makes the difference between the revisions. The data paths take
  almost the same time (8.269 and 8.259 ns), but the read register's clock
  arrives 0.327 ns after the butterfly's in the base and 0.595 ns after it in
  the second revision. The butterfly is clocked through the engine's clock
  gate and still sees its edge first.
- The floorplan lets the engine region reach the east end of the double row
  so that the engine's paths to the buffers stay short (floorplan, section
  "Unit regions"). The butterfly's first stage was placed at the far side of
  that region, so the path's standard cells span 1,435 um in x in the base
  and 1,873 um in the second revision.
- The SRAM reads themselves have room. The worst read from a macro into its
  wrapper's output register keeps +1.263 ns (``u_rec3``, base) and
  +1.151 ns (``u_rec1``, second revision).

Three more groups of the second revision are within 0.875 ns of failing,
and the base keeps all three above 1 ns. Span control's ``state[2]`` reaches
the address registers of ``u_resp4`` and ``u_resp2`` with +0.341 ns, through
the select ``own_out_jones`` that is decoded from the state and steers the
ownership multiplexers of the responses and of set B. The linear Horner step
of the Farrow filter keeps +0.645 ns (+1.095 ns in the base), starting from
``mu_delay[1]``, which feeds the linear step of both detectors. The front-end
region is the fullest of the block, at 85% in the second revision against
78% in the base (floorplan, section "Unit regions"). Span control's
``skipped`` pulse from the record writer's ``wr_count`` keeps +0.840 ns.

Worst hold paths
----------------

Hold is worst at the fast corner, and the figures of this section are from
it. Every hold slack of both revisions is positive. In the functional mode
the worst hold paths end on macro pins, each fed from its own wrapper's input
register, and in the second revision on an ADC input register. In the shift
mode both clocks run at 50 ns without the
bridge's hold exceptions, so the register port's request word is timed into
``clk_core`` there, and its loads hold the worst hold slack of each revision.

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 30 8

   * - revision
     - mode
     - endpoint
     - startpoint
     - slack
   * - base
     - func
     - ``u_rec3.u_macro`` (``A_BM[6]``)
     - ``u_rec3.bm_q[6]``
     - +0.081
   * - base
     - func
     - ``u_rec3.u_macro`` (``A_ADDR[6]``)
     - ``u_rec3.addr_q[6]``
     - +0.082
   * - base
     - shift
     - ``u_twiddle.din_q[1]``
     - ``u_reg_port.req_wdata[1]``
     - +0.051
   * - revb
     - func
     - ``u_adc_input.in_dx[11]``
     - ``s_adc_tdata[27]`` (port)
     - +0.066
   * - revb
     - func
     - ``u_resp4.u_macro`` (``A_ADDR[3]``)
     - ``u_resp4.addr_q[3]``
     - +0.080
   * - revb
     - shift
     - ``u_cfg_bridge.grid_start[23]``
     - ``u_reg_port.req_wdata[23]``
     - +0.052

At 114 MHz
----------

A period of 8.74 ns takes 0.875 ns from every setup slack of ``clk_core``,
if latencies, uncertainty and derate stay the same. The table subtracts it
from the worst endpoint slack of each group in these runs:

==============================================  ==========  ==========  ==========  ==========
endpoints                                       base        revb        base        revb
                                                9.615 ns    9.615 ns    8.74 ns     8.74 ns
==============================================  ==========  ==========  ==========  ==========
butterfly stage 0, from the wrapper read data   +0.411      +0.142      -0.464      -0.733
address registers of the response wrappers      +1.178      +0.341      +0.303      -0.534
Farrow linear step                              +1.095      +0.645      +0.220      -0.230
span control's ``skipped``                      +1.086      +0.840      +0.211      -0.035
SRAM read to the wrapper's output register      +1.263      +1.151      +0.388      +0.276
==============================================  ==========  ==========  ==========  ==========

Five endpoints would fail in the base, all of them in the butterfly's stage 0
and fed from ``u_buf0.dout[23]``. The second revision would fail at 24 (11 in
the butterfly, 5 response addresses, 7 outputs of the linear steps and
``skipped``). Recovery keeps +1.668 ns in the base and +2.348 ns in the
second revision, and hold does not depend on the period. We would change, in
this order:

#. Register the operand words in the engine, between the operand
   multiplexers and the butterfly, and give the twiddle words and the fetch
   pipeline's valid and swap flags the same extra stage. The crossing and the
   sum then have a cycle each. This is the one change that covers the worst
   group of both revisions, which misses by 0.464 and 0.733 ns and whose
   three largest stages alone take 3.08 and 3.74 ns. The butterfly's writes
   then follow the issue by 9 cycles instead of 8, which stays inside the
   16-cycle drain that each pass has (specification, section "Transform
   engine").
#. Register ``own_out_jones`` in span control, loaded from the next state so
   that the select changes in the same cycle as now. This takes the state
   decode out of the response address paths of the second revision, which
   miss by 0.534 ns.
#. Leave the Farrow linear step (0.230 ns short) and ``skipped`` (0.035 ns
   short) to the repairs of a layout built at 8.74 ns, which will work on
   them because they no longer pass. If the linear step stays short, we
   would give each detector its own copy of ``mu_delay[1]``, where the worst
   paths of both detectors start.
