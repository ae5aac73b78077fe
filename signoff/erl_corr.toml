include = "signoff/erl_corr.limits.toml"
design = "designs/erl_corr.json"

[files]
synth = "build/erl_corr/synth.v"
odb = "build/erl_corr/final.odb"
gds = "build/erl_corr/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/erl_corr/func.sdc"]

# scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/erl_corr/shift.sdc"]

# memory BIST at speed
[[mode]]
name = "bist"
sdc = ["constraints/erl_corr/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL holds scan_out low"
