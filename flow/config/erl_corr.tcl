# Correlator partition settings

# Design
set design_top erl_corr
set design_macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set design_blocks {}

# Synthesis
# The mapper's delay model has no wires, loads or derates, so it aims at
# 70% of the 7.14 ns period.
set synth_period_ps 5000
set synth_delay_modules {}

# Floorplan
# Cells grow by about a third from synthesis to sign-off: repair and the
# clock tree add 15 to 20%, scan flops and spare groups the rest. The core is
# sized so that the grown cells and the two macros fill 54% of it.
set core_utilization 0.54
set cell_growth 1.33
set core_aspect 1.5
set core_margin 4.8
set macro_halo 10.0
set macro_pin_halo 20.0
set pin_layer_south Metal2
set pin_layer_side Metal3
set chain_pin_pitch 3.84
set chain_pin_gap 30.0

# Power grid
set supply_pin_layers TopMetal1
set pdn_rail_width 0.44
set pdn_metal5_width 2.2
set pdn_metal5_pitch 11.2
set pdn_metal5_offset 2.0
set pdn_topmetal1_width 4.0
set pdn_topmetal1_pitch 45.36
set pdn_topmetal1_offset 11.0

# Placement
set place_density 0.62
set route_layers Metal2-Metal5

# Scan
set scan_chains_elsewhere 0
