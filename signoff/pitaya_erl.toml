include = "signoff/pitaya_erl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pitaya_erl/synth.v"
odb = "build/pitaya_erl/final.odb"
gds = "build/pitaya_erl/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/pitaya_erl/func.sdc"]

# scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/pitaya_erl/shift.sdc"]

# memory BIST at speed
[[mode]]
name = "bist"
sdc = ["constraints/pitaya_erl/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL holds scan_out low"

[[macro]]
name = "erl_corr"
lef = "build/erl_corr/views/erl_corr.lef"
lib = { slow = "build/erl_corr/views/erl_corr_slow.lib", typical = "build/erl_corr/views/erl_corr_typ.lib", fast = "build/erl_corr/views/erl_corr_fast.lib" }

# scan ports outside shift, half a core period each way until the chains are stitched
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports in shift keep their functional budgets
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clus_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10
