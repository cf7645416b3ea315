Sign-off: first full run of the base outline
============================================

``signoff run signoff/ova_rx.toml --out build/signoff_full`` on the routed
base outline of ``runs/route_3.rst`` after its first ECO round (``make
eco-base``): netlist of commit ae7ab95 (47,861 cells), ``build/synth/ova_rx.v``,
``build/pnr_base/final.def`` and ``final.gds``. The run started before the
result stream got its output register (commit 098ce37), so its RTL is that of
``b88497a``. It is the first full run, and the design is not signed off.

Results
-------

Passed: lock, design, size, placement, bench, gatesim, grid, antenna,
parasitics, corners, coverage, equiv, macros, constrained, clocks,
exceptions, sdc, mutants, power, routing, ir, lvs, rtl, drc and goals. The
run took 52 minutes, of which the DRC deck took most.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 62 s
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": s_adc_tdata[14], ...
   FAIL  electrical   8 of 19 items passed, 193 s
           fail slew/func/slow_1p08V_125C: 303 pins over; worst load_slew36557/A 4.586 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 42 pins over; worst max_length40801/X 641.4 fF (at most 300)
           fail port_buffers: 58 ports meet logic with no buffer or pad between: m_res_tdata[0], ...
   FAIL  slack        41 of 42 items passed, 203 s
           fail setup/func/slow_1p08V_125C: -0.824 ns (at least 0), u_span_control.state[0]$_DFF_PN0_/Q
                to u_record_writer.wr_count[2]$_DFFE_PN0P_/D; 4 of 13677 endpoints miss, by 1.879 ns in all
   FAIL  crossings    1 of 2 items passed, 223 s
           fail unlisted/func: 1884 crossings with no [[crossing]] entry
   PASS  ir           2 of 2 items passed, 978 s
   PASS  lvs          12 of 12 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 3105 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ova_rx: run once with --record, and commit it
   SIGNOFF FAIL ova_rx (not signed off): 25 passed; failed: structure, crossings, slack, electrical, record

The same misses stand at the typical corner and in the shift mode for slew and
load. Hold passed at every corner and mode.

Diagnosis and fixes
-------------------

- Structure and crossings were configuration. The six padding bits of the
  ADC word are now listed as unread by design, and the bridge's crossings
  have their entries (synchronizers, reset synchronizers, the held request
  and answer words, and the table wrappers' data registers as scheme
  ``other`` with its reason). ``signoff run --only crossings,structure`` on
  the same database then passed both.
- Slew, load and the setup miss have one cause. The ECO repaired on the
  flow's own extraction, whose slow corner reads about 12% less capacitance
  than the sign-off's, so weak cells were left on long nets (``nor2_1``
  driving 239 fF in the setup path above). The ECO now keeps 20% of each
  slew and load limit in hand and can take a second round on the sign-off
  command's parasitics (``12_eco``). A trial second round on this database
  with those parasitics cleared the design rules and left -0.139 ns on the
  result stream's output path by the flow's extraction.
- That output path (FIFO entry multiplexer to ``m_res_tlast`` within the
  4.8 ns budget) was an RTL fault: the ports now come from an output
  register (commit 098ce37).
- Port buffers: the ECO now runs ``buffer_ports`` on inputs and outputs. They
  belong in the placement stages and move there next.

The record check needs ``runs/signoff.csv``, which a run with ``--record``
writes; none has been made, because the database is to change first. Not
part of this run: the second revision, and the abstract and timing views.
A rebuild with the output register (``build/pnr_r2_base``) routed clean but
its first ECO round ended at -2.244 ns by the flow's extraction, on a
front-end net that repair buffered along a detour, so it was not taken to
sign-off.
