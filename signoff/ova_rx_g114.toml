include = "signoff/ova_rx_g114.limits.toml"
design = "$grade/design.json"
patience = 20

# The layout and the grade's sources judged; -D names a trial's copies
[vars]
layout = "build/pnr_base_g114/final"
grade = "build/g114"
start = "build/pnr_base/final"

[files]
synth = "$grade/synth/ova_rx.v"
def = "$layout.def"
gds = "$layout.gds"

# KEPT OUTLINE AND PINS
# The grade is a drop-in at the top: its revision's 1.0 die, core, pins and
# pin order, against the routed 1.0 layout.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces its revision's 1.0 block at the top with the same abstract outline and pins"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ova_rx_g114_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ova_rx_g114_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.bridge_req", "u_cfg_bridge.bridge_ack"]
reason = "the bridge's four-phase request and acknowledge, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_down_sync.stage1"]
reason = "the register-side reset clears the first of two clk_core stages at once; the second, plain stage alone samples it and gives reg_down, which asserts and releases at clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_down_sync.stage1"]
reason = "the core reset clears the first of two clk_reg stages at once; the second, plain stage alone samples it and gives core_down, which asserts and releases at clk_reg edges"

[[crossing]]
scheme = "other"
from = ["u_reg_port.req_wdata"]
to = ["u_taper.din_q", "u_twiddle.din_q"]
reason = "the table wrappers' data registers sample the held request word every cycle, but the macro writes it only with the wrapper's enable registers, which follow from the req synchronizer; the bridge issues a table write in its execute cycle, after its req synchronizer, and the register side cannot load a new word until it has seen ack fall after that"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_addr", "u_reg_port.req_forced", "u_reg_port.req_wdata", "u_reg_port.req_we"]
reason = "request word, held from before req rises until ack is seen; the core reads it only after its req synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.ans_rdata", "u_cfg_bridge.ans_err"]
reason = "answer word, held while ack is high; the register side reads it only after its ack synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_adc_tdata[14]", "s_adc_tdata[15]", "s_adc_tdata[30]", "s_adc_tdata[31]", "s_adc_tdata[46]", "s_adc_tdata[47]"]
reason = "padding bits of the ADC word, zero by the interface and read by nothing"

# ADDED BENCH
# Block shifts decided by imaginary parts or by one bank alone, a start that
# abandons a short capture 1, and a twiddle table above 1.0, against the model
[[extra_bench]]
top = "ova_rx_xbench"
files = ["tests/extra/ova_rx_xbench.sv"]
inc = ["tests/extra"]
plusargs = ["+test=imag_even", "+test=imag_odd", "+test=short_capture", "+test=twiddle", "+test=back_to_back",
            "+test=reset_write", "+test=stop_in_record", "+test=short_reset"]
timescale = "1ns/1ps"

# POWER
[power]
workload = "test=workload"
