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
