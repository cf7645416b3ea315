Sign-off: release 2.1, the mended RTL
=====================================

Full runs of three levels
-------------------------

Three full sign-off runs finished the sign-off of the mended RTL: the two
ECO 1 layouts of commit ``34bd13e`` and the base grade layout, which
``signoff_8.rst`` left failed or open. They ran on 2026-12-24 in a clone at
commit ``bf5cafe`` whose layouts had been built at ``34bd13e``; all six
final DEFs match the checksums of ``route_6.rst``, and the commits between
change no source, script or setting that a layout is built from.

Each run was ``signoff run signoff/LEVEL.toml -D layout=... --record`` in
full, two at a time: ``ova_rx_revb_eco1`` (eight jobs) beside
``ova_rx_eco1`` (seven jobs), then ``ova_rx_g114`` (eight jobs) beside the
end of the ``ova_rx_eco1`` run.

.. code-block:: text

   SIGNOFF PASS ova_rx_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ova_rx_g114: 30 passed; not applicable: rebuilt, levels, faults, record

======================  ========  ========  =========  ===========  =========  ===========
level                   setup     hold      clock      power (mW)   span       run
                        (ns)      (ns)      slew (ps)  workload     (cycles)   (minutes)
======================  ========  ========  =========  ===========  =========  ===========
``ova_rx_eco1``         +0.142    +0.050    122.6      56.4         148,976    40
``ova_rx_revb_eco1``    +0.415    +0.048    108.8      56.4         148,976    36
``ova_rx_g114``         +0.304    +0.057    71.1       62.0         148,980    36
======================  ========  ========  =========  ===========  =========  ===========

Setup is at the slow corner (9.615 ns for ECO 1, 8.741 ns for the grade),
hold the worst of both modes at every corner, and the span the workload's
at 24 cycles a point. The figures are in ``runs/signoff.csv``.

The clock slew that failed ``ova_rx_eco1`` in ``signoff_8.rst`` (368.74 ps
at ``u_cfg_bridge.count_clipped[9]``) is 122.6 ps on the new layout
(``count_clipped[13]``, 0 of 6,521 clock pins over 150 ps). ECO 1 grows the
cell count by 171 on the base and 180 on the second revision.

The RTL check passed in all three runs, in 36 to 40 minutes. Sign-off
notes that nothing failed under the ``tool:`` row of ``signoff/pending``;
the row stays, since the same check failed on these levels with four runs
on the machine (``signoff_8.rst``).

With ``signoff_8.rst`` (``ova_rx``, ``ova_rx_revb`` and
``ova_rx_revb_g114`` on the same layouts) every level of release 2.1 has a
SIGNOFF PASS.

``make compare-timing`` of each of the three levels afterwards found the
flow's worst slacks within 17 ps of sign-off's in each mode at each corner
(12 figures a level, limit 50 ps), and within 11 ps on ``ova_rx_revb``
against its full run of ``signoff_8.rst``, which ``make`` had not compared.

Own checks on these layouts
---------------------------

The floorplan check of ``ova_rx_revb_eco1`` still fails: scan chain 6 ends
on ``u_taper.din_q[13]``. Sign-off's output timing shows the same kind of
end on ``ova_rx_eco1`` (``u_taper.din_q[13]`` to ``scan_out[5]``), where the
floorplan check does not see it, because a buffer stands between that
register's D pin and the ``clk_reg`` flip-flop that drives it. The models of
``ova_rx_revb`` and ``ova_rx_g114`` still differ from flat timing on the
hold of ``m_res_tready`` (``signoff_8.rst``).

Release run of ``b343ebf``
--------------------------

One ``make signoff RECORD=1`` from a clean checkout of commit ``b343ebf``,
in a fresh clone beside the project's lock, on 2026-12-24 from 16:29 to
18:00 UTC (91 minutes). The commits after ``bf5cafe`` that it holds add the
pictures only.

- Layouts: all six final DEFs came out byte for byte as ``route_6.rst``
  records them (``make check-release-def`` in five levels' layout checks;
  ``ova_rx_revb_eco1``'s, where the floorplan check stopped the checks
  first, compared by hand with ``sha256sum``).
- Own checks: all passed on ``ova_rx``, ``ova_rx_eco1`` (new clock sinks
  within the old span, farthest 0.990 ns from the mean) and
  ``ova_rx_revb_g114``. The scan shift simulation through all eight chains
  and the reset crossing check passed on the five levels whose checks
  reached them (all but ``ova_rx_revb_eco1``). They failed as on ``51f350e``
  (``signoff_8.rst``): models against flat timing on ``ova_rx_revb``
  (+30.9 ps) and ``ova_rx_g114`` (+32.6 ps slow, +20.3 ps typical), and the
  floorplan check on ``ova_rx_revb_eco1`` (chain 6 ends on
  ``u_taper.din_q[13]``). ``make`` stops a level before sign-off on a
  failed own check.
- Sign-off:

  .. code-block:: text

     SIGNOFF PASS ova_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS ova_rx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
     SIGNOFF PASS ova_rx_revb_g114: 30 passed; not applicable: rebuilt, levels, faults, record

  The RTL check passed in all three, in 31 to 37 minutes, two runs side by
  side. ``make compare-timing`` after each found the flow within 50 ps of
  sign-off (``FLOW TIMING AGREES``). Their figures equal those of the same
  layouts in ``runs/signoff.csv``.

So every level of release 2.1 has a SIGNOFF PASS on the layouts that a
clean checkout of ``b343ebf`` rebuilds: ``ova_rx``, ``ova_rx_eco1`` and
``ova_rx_revb_g114`` in this run, ``ova_rx_revb`` in ``signoff_8.rst``, and
``ova_rx_revb_eco1`` and ``ova_rx_g114`` in the full runs above.

RTL check alone
---------------

The RTL check of all six levels, run alone with the ``tool:`` row of
``signoff/pending`` in place: ``signoff run signoff/LEVEL.toml --only rtl``
at two jobs each, all six at once, on 2026-12-24 from 21:12 to 21:20 UTC
(signoff 1.6d), in a clone at commit ``b48bc74`` on the layouts of the
release run of ``b343ebf`` above. It passed on every level, in 415 to
452 seconds. Its log folders hold no optimised second read of the RTL,
which the folders of the failed checks of ``signoff_8.rst`` hold:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 441 s     (ova_rx)
   PASS  rtl          7 of 7 items passed, 452 s     (ova_rx_revb)
   PASS  rtl          7 of 7 items passed, 443 s     (ova_rx_eco1)
   PASS  rtl          7 of 7 items passed, 446 s     (ova_rx_revb_eco1)
   PASS  rtl          7 of 7 items passed, 415 s     (ova_rx_g114)
   PASS  rtl          7 of 7 items passed, 417 s     (ova_rx_revb_g114)
           note: not a full proof: 318 of 22160 compare points rest on 20000 random cycles (ova_rx_eco1)
           note: nothing fails under the pending row ova_rx*:rtl in signoff 1.6d: remove the row if its fault is mended

The row stays: the sign-off command is the same version as in the full
runs in which the check failed (``signoff_8.rst``), and nothing in the
project has changed the check's input since.
