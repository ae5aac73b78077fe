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
# The core is sized so that the cells with signal pins and the two macros of
# the signed-off layout fill 54% of it: 371,180 um2 in the final layout of
# run 13a (scripts/check_physical.tcl). Sized from the synthesized cells and
# a growth of 1.33 for repair, the clock tree, scan and spares, the core
# came out at 52.22% (run 11b), since the cells grew by less.
set core_utilization 0.54
set core_used_area 371180
# The growth from synthesis that the placed floorplan check allows for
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
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set scan_chain_limit 400
set scan_row_bin 20.0
set scan_end_forbidden {u_sync\w*[./]stage\\?\[0\\?\]}
set tie_fanout 8
set tie_span 50.0
set tie_macro_span 2.0

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too, and the root needs
# a buffer distance to be split at all.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# Hold is repaired to 100 ps on the estimates, since the SRAM input pins
# read up to 90 ps less on extracted routes than on global routes.
set hold_margin 0.10

# Routing
# Metal2 carries the pins and is crowded, so global routing leaves most of
# its tracks to the detailed router.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slack_floor -0.2
set antenna_diode sg13g2_antennanp
# Memory input diodes and the memories' tie cells stand in the pin-side halo
# (flow/block_antennas.tcl)
set memory_diode_site halo
