# Top level settings

# Design
set design_top pitaya_erl
set design_macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set design_blocks {erl_corr}

# Synthesis
# The mapper's delay model has no wires, loads or derates, so it aims at
# 70% of the 7.14 ns period.
set synth_period_ps 5000
set synth_delay_modules {erl_levinson* erl_autocorr* erl_multiplier* erl_normalize* erl_divider*}

# Floorplan
set core_margin 10.0
set partition_channel 20.16
set partition_margin 10.0
set south_region 620.0
set macro_halo 10.0
set macro_pin_halo 20.0
set macro_channel 20.0
set pin_layer_south Metal2
set pin_layer_side Metal3

# Power grid
set supply_pin_layers {TopMetal1 TopMetal2}
set pdn_rail_width 0.44
set pdn_topmetal1_width 4.0
set pdn_topmetal1_pitch 75.6
set pdn_topmetal1_offset 20.0
set pdn_topmetal2_width 6.0
set pdn_topmetal2_pitch 75.6
set pdn_topmetal2_offset 20.0
set pdn_metal5_width 2.2
set pdn_metal5_pitch 10.08

# Placement
set place_density 0.55
set row_density_limit 0.75
set route_layers Metal2-Metal5

# Scan
# Sixteen of the top's scan ports pass through to the partitions.
set scan_chains_elsewhere 16
