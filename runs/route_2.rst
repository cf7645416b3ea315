Routing: detailed routing over the macro rows
=============================================

The detailed router ran at eight threads on the global routes of the run
record "Routing: clock tree and global routing capacity", with up to 64
passes. The second run followed a new
placement from the committed placement flow and netlist (bit-mask registers
only in the record wrappers, platform LEFs), because the first placement's
DEF named the kit's via rules, which the sign-off does not read.

Shorts over the macros
----------------------

The first run fell from 16,479 violations to 474 in nine iterations and then
stopped, with 258 antenna violations left unrepaired:

.. code-block:: text

   [WARNING DRT-9910] 474 violations are left after 9 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (372 to 522 in 16 passes). Cure: fewer
   wires over blocks (most over u_buf1.u_macro) ...

Of the 800 markers after the sixth iteration, 614 were Metal5 shorts over
the macro rows. Over an SRAM only Metal5 runs east to west, and the macro
grid took 28% of it with a strap pair every 18.9 um. ``7_cts`` now removes
every other pair over each macro (254 straps and the 10,081 vias that fed
them), which leaves a pair every 37.8 um, as over the rows.
``check_power_grid`` finds both nets in one piece afterwards.

Result
------

The second run fell to 184 violations in 12 rounds, and the router then
stopped on its own:

.. code-block:: text

   [WARNING DRT-9910] 184 violations are left after 12 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
   u_buf0.u_macro) ... A further call goes on from these wires and may close the route.
   [INFO ANT-0002] Found 275 net violations.
   [ERROR RCX-0577] 84 faults of the layout; no parasitics are kept.

=====================================  ======================  ======================
base outline                           first placement,        committed placement,
                                       full macro grid         macro grid thinned
=====================================  ======================  ======================
placed standard cells                  60,614                  59,943 (0.900 mm2)
global route, share over capacity      10%                     9%
gcell edges short of tracks            1,560                   1,246
worst setup slack at global route      -4.135 ns               -6.903 ns
setup TNS at global route (slow)       -162.2 ns               -139.5 ns
worst hold slack at global route       -0.622 ns               +0.081 ns
violations after iteration 5           1,057                   1,108
violations at the end                  474 after 9 rounds      184 after 12 rounds
antenna violations (nets)              258                     275
=====================================  ======================  ======================

Neither route closed, so the stages stop at ``9_detail_route`` with the
database written before the failed extraction (``build/pnr_base/head/`` for
the second run), and no GDS or sign-off run was made. What is left lies over
the double row, where the wrappers' registers, placed far from their macros,
send their wires across the macros on Metal5. Moving those registers beside
their macros in the placement stages should shorten both the read paths that
miss setup and these wires. A second ``detailed_route`` call on the same
wires, then an antenna repair, is the quickest next try.

The antenna faults were not repaired because the router spends its antenna
cure only on a closed route. The scan shift and reset simulations below ran
on the second run's global-route netlist, with delays estimated from the
global routes, because extraction refuses the shorted database.

=====================================  ==================================================
check on the global-route netlist      result
=====================================  ==================================================
scan shift, 8 chains at 20 MHz         2,757 bits checked, 0 mismatches
four-state reset, 400 clk_reg cycles   no unknown ``m_res_tvalid``, ``m_res_tlast``,
                                       ``reg_ack`` or ``reg_rdata``
port registers, ``clk_core``           987, arrivals 1.575 to 1.786 ns, mean of all 1.782
port registers, ``clk_reg``            79, arrivals 1.137 to 1.154 ns, mean of all 1.145
=====================================  ==================================================
