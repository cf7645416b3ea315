Sign-off: the mended RTL (release 2.1, in progress)
===================================================

One ``make signoff RECORD=1`` from a clean checkout of commit ``51f350e``,
in a fresh clone beside the project's lock, on 2026-12-24 from 09:37 to
10:32 UTC (54 minutes). Signoff 1.6d ran much faster than in earlier
release runs: each level's full run took 25 to 35 minutes, two side by side.

Layouts
-------

All six final DEFs came out byte for byte as ``route_6.rst`` recorded them
for ``51f350e`` (``make check-release-def`` in each level's layout checks).

Own checks and sign-off in the run
----------------------------------

======================  ===================================================  =======================================
level                   own checks                                           sign-off
======================  ===================================================  =======================================
``ova_rx``              all passed                                           **SIGNOFF PASS**, 29 checks
``ova_rx_revb``         models against flat timing failed (below)            not run by make
``ova_rx_eco1``         new clock sinks failed (below)                       not run by make
``ova_rx_revb_eco1``    floorplan failed: scan chain 6 ends on                not run by make
                        ``u_taper.din_q[13]`` (below)
``ova_rx_g114``         models against flat timing failed (below)            not run by make
``ova_rx_revb_g114``    all passed                                           **SIGNOFF PASS**, 30 checks
======================  ===================================================  =======================================

The flow's timing agreed with sign-off's within 50 ps on both passing
levels. After the run the sign-off command ran in full on the four levels
that ``make`` had stopped at, four runs side by side at four jobs each,
on the same layouts:

.. code-block:: text

   SIGNOFF PASS ova_rx_revb: 29 passed
   SIGNOFF PASS ova_rx_revb_eco1: 30 passed
   SIGNOFF FAIL ova_rx_eco1 (not signed off): 28 passed; failed: clocks; open: rtl
   SIGNOFF OPEN ova_rx_g114 (not signed off): 29 passed; open: rtl

``ova_rx_eco1`` failed the clock check (``slew``: 368.74 ps against 150 ps
at ``u_cfg_bridge.count_clipped[9]``, 7 of 6,521 clock pins over). Seven new
flip-flops of ECO 1 had shared one new leaf buffer while up to 815 um apart.
Commit ``34bd13e`` mends the ECO stage (``route_6.rst``), which changes both
ECO 1 layouts. The RTL check of ``ova_rx_eco1`` and ``ova_rx_g114`` failed
as the ``tool:`` row in ``signoff/pending`` describes (146 tracker registers,
after 56 minutes, with four sign-off runs on the machine); it passed in the
other four runs of this record, in 31 to 65 minutes.

Own checks that failed
----------------------

- Models against flat timing (``make check-models-LEVEL``, 15 ps): the
  hold of ``m_res_tready`` from ``clk_core`` at the slow corner, model
  0.3734 ns against flat 0.3425 ns on ``ova_rx_revb`` (+30.9 ps), and
  0.6840 ns against 0.6514 ns on ``ova_rx_g114`` (+32.6 ps, +20.3 ps at the
  typical corner). The model asks for more hold than flat timing finds, so
  it is pessimistic, but the check's tolerance is two-sided and it fails.
- New clock sinks on ``ova_rx_eco1``: the seven flip-flops above arrive
  0.47 to 0.49 ns past the mean, outside the old registers' span.
- Floorplan on ``ova_rx_revb_eco1``: scan chain 6 ends on the table
  wrapper's data register ``u_taper.din_q[13]``, which samples the held
  ``clk_reg`` request word. The check tells such a register by a flip-flop
  of the other clock driving its D pin, and finds it on this placed ECO
  database only. With the table wrappers' data registers named as first
  stages, every level of this run has one or two chains that begin or end
  on one. The scan stitch does not avoid them. Naming them in the settings
  changed every layout and left the second revision's grade layout 0.101 ns
  short of setup, so that change is not made.

The sign-off runs of the two ECO 1 layouts of ``34bd13e`` and a run of
``ova_rx_g114`` alone were started at 14:50 UTC; their outcome is not in
this record.
