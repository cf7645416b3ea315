Reset copies across the clock domains
=====================================

ova_rx runs on clk_core (104 MHz) and clk_reg (25 MHz), and each domain has
its own active-low reset port. Each side also needs to know when the other is
in reset. The register side uses ``core_down`` and the core uses
``reg_down``, each a copy of the other domain's reset port clocked by the
receiving clock. Both are used as data: ``core_down`` reaches reg_port's
loads, transfer state, ``reg_ack``, ``reg_rdata``, ``access_err`` and the
register file's write enables, and ``reg_down`` reaches cfg_bridge and,
through ``run``, span control.

Cause
-----

Up to 321333d both copies (``u_core_down_sync``, ``u_reg_down_sync``) were
reset synchronizers whose two stages were cleared by the other domain's
port. The second stage therefore asserted at any point of the receiving
clock's cycle, and one asserting edge could reach several flip-flops through
paths of different delay in the same cycle, so some of them took the new
value and others did not.

Fix
---

Since 1e5702a the copies are reset_copy instances. Only the first stage is
cleared by the other domain's port. The second stage is a plain flip-flop
and the only one that samples the first, so ``core_down`` and ``reg_down``
assert and release at the receiving clock's edges.

The check
---------

``make check-reset-crossings`` runs ``scripts/check_reset_crossings.py`` on
the level's synthesized netlist and on its routed ``final.v``, and
``make signoff`` runs it on every level in the layout checks. The netlist is
read with the cells as black boxes, and the role and function of each cell
come from the slow-corner Liberty files of the standard cells and SRAMs. The
script takes these steps:

- Each register's clock pin is traced back through buffers, inverters and
  clock gates to clk_core or clk_reg.
- Each clear and preset pin is traced back through combinational logic to
  the input ports.
- A flip-flop clocked in one domain and cleared from the other domain's
  reset port is a foreign reset copy.
- The registers whose data pins lie in the combinational fan-out of each
  copy are collected. These are D, the clock gates' enable and every SRAM
  input. The scan pins (SCD, SCE) are left out, and clear pins in the
  fan-out are allowed.

A copy passes when at most one flip-flop samples it, through buffers and
inverters only. test_mode and scan_en are held at 0 as in functional mode,
and the held values are carried through the cells' functions, which cuts the
test-mode bypass of the reset synchronizers. The make target also expects
the two copies of the RTL, so a netlist in which they are not found fails.
An unreadable netlist or Liberty file, a cell without a known role, a
register without a clock and a netlist without flip-flops fail as well. CI
runs the synthesized half on the release's and the grade's netlists.

Results
-------

Before the mend each copy has two foreign-cleared stages. The first is
sampled by the second alone, and the second by the registers counted here.

=====================================  ======  ===========  ===========  ======
netlist                                copies  behind       behind       result
                                               core_down    reg_down
=====================================  ======  ===========  ===========  ======
321333d, synthesized                   4       1 and 183    1 and 206    FAIL
321333d RTL, routed, both revisions    4       1 and 183    1 and 206    FAIL
1e5702a, synthesized                   2       1            1            PASS
1e5702a, ECO 1 and grade synthesized   2       1            1            PASS
1e5702a, all six levels routed         2       1            1            PASS
=====================================  ======  ===========  ===========  ======

The routed netlists before the mend are the base and second revision built
from the RTL of 321333d, with scan flip-flops, the clock tree and hold
buffers. The first names in the report of 321333d's synthesized netlist:

.. code-block:: text

   flip-flops clk_core 6303 clk_reg 192, clock gates 3, macros 16
   foreign reset copies 4
   copy u_core_down_sync.stage2$_DFF_PN0_ domain clk_reg cleared by rst_core_n: 183 flip-flops behind it, VIOLATION
       u_reg_port.access_err$_DFFE_PN0P_ (clk_reg)
       u_reg_port.bridge_req$_DFFE_PN0P_ (clk_reg)
       u_reg_port.ctrl_run$_DFFE_PN0P_ (clk_reg)
       u_reg_port.forced_index[0]$_DFFE_PN0P_ (clk_reg)
       ...
   copy u_reg_down_sync.stage2$_DFF_PN0_ domain clk_core cleared by rst_reg_n: 206 flip-flops behind it, VIOLATION
       u_cfg_bridge.acc_state[0]$_DFFE_PN0P_ (clk_core)
       u_cfg_bridge.acc_state[1]$_DFFE_PN0P_ (clk_core)
       u_cfg_bridge.acc_state[2]$_DFFE_PN0P_ (clk_core)
       u_cfg_bridge.ans_err$_DFFE_PP_ (clk_core)
       ...
   expected 2 foreign reset copies, found 4
   RESET CROSSINGS FAIL

The 183 behind ``core_down`` include the register file's words
(``grid_start``, ``grid_step``, ``gate_start``, ``gate_width``,
``taper_len``), ``req_wdata``, ``req_addr`` and ``reg_rdata``. The 206
behind ``reg_down`` include cfg_bridge's configuration and answer registers,
the table wrappers' address and enable registers, ``wr_count`` and span
control's state. A plain search of the fan-out of the same two nets in the
netlist text gives the same counts. After the mend the routed base reads:

.. code-block:: text

   flip-flops clk_core 6309 clk_reg 194, clock gates 3, macros 16
   foreign reset copies 2
   copy u_core_down_sync.stage1$_DFF_PN0_ domain clk_reg cleared by rst_core_n: 1 flip-flop behind it, ok
       u_core_down_sync.stage2$_DFF_P_ (clk_reg)
   copy u_reg_down_sync.stage1$_DFF_PN0_ domain clk_core cleared by rst_reg_n: 1 flip-flop behind it, ok
       u_reg_down_sync.stage2$_DFF_P_ (clk_core)
   RESET CROSSINGS PASS

Holding test_mode and scan_en changes no count on these netlists, because a
run with nothing held gives the same lists. A full netlist takes 6.5 to 8.5 s
and about 0.5 GB, of which about 5 s is the netlist read.

What it does not check
----------------------

- The timing of a copy's release and every data crossing, such as the
  request and acknowledge synchronizers of the register bridge.
- Flip-flops cleared by their own domain's port, and glitches on clear pins.
- Clock pins and output ports in a copy's fan-out. Clock and clear pins are
  counted in the report but not judged.
- Test mode. With test_mode at 1 the other domain's reset port reaches the
  same flip-flops through the bypass, as scan intends.
- Resets that come from anything other than the two reset ports.
