include = "signoff/ova_rx.limits.toml"
design = "design.json"
patience = 20

# The layout judged; -D layout=... names a trial's copy
[vars]
layout = "build/pnr_base/final"

[files]
synth = "build/synth/ova_rx.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ova_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ova_rx_shift.sdc"]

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

# POWER
[power]
workload = "test=workload"
