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
# The south region was planned at 620 um for 16,000 top cells. With the
# 42,600 cells that synthesis gives, global routing overflowed on 10,570
# edges, so it is 900 um tall.
set south_region 900.0
set macro_halo 10.0
set macro_pin_halo 20.0
# The capture strips' pins face 120 um channels, since each strip's 270 pins
# leave through its channel. Channels of 20 and 60 um overflowed there.
set macro_channel 120.0
# Of each channel between two strips, a column this wide beside the pins
# takes the strip's collar, and the rest is kept for routing. At 30 um the
# columns were packed to about 95% (run 15), and the ECO found no gap there
# for the buffers that the memories' pins needed: in run 16's trial on run
# 15's routed database, legalization failed for 10 cells with every
# register held and the other cells let move 80 um.
set collar_column 45.0
# Each capture memory's wrapper and BIST collar are placed in the column
# beside its pins (flow/place.tcl).
set column_groups {
  u_capture/u_buffer0/g_256x48.u_macro {u_capture/u_buffer0/ u_capture/u_collar0/}
  u_capture/u_buffer1/g_256x48.u_macro {u_capture/u_buffer1/ u_capture/u_collar1/}
  u_capture/u_buffer2/g_256x48.u_macro {u_capture/u_buffer2/ u_capture/u_collar2/}
  u_capture/u_buffer3/g_256x48.u_macro {u_capture/u_buffer3/ u_capture/u_collar3/}
}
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
# The tree's skew after balancing and the OCV on its lower branches, about
# 1 ns of clock path of their own for a pair of registers, cost setup that
# the ideal clocks of placement do not show. Placement repairs with this much
# more setup uncertainty until the tree is built.
set place_clock_margin 0.3
# Routed nets came out longer than their estimates: after the ECO, 57 pins
# were over their slew limit and 40 over their load limit on the capture
# memories' collar nets and long fanout nets (run 14b). Repair before the
# tree and on the global routes therefore aims 20% below each limit.
set repair_margins {-slew_margin 20 -cap_margin 20}

# Scan
# Sixteen of the top's scan ports pass through to the partitions.
set scan_chains_elsewhere 16
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_limit 400
# Chain 0 takes clk_cap, chain 1 clk_axi and chains 2 to 15 clk.
set scan_clock_order {clk_cap clk_axi clk}
set scan_row_bin 20.0
set scan_end_forbidden {sync|u_resets/}
# The reset synchronizers and the units' release stages drive asynchronous
# clears, so they stay off the chains.
set scan_excluded {^u_resets/u_(core|capture|release_\w+)/}
set tie_fanout 8
set tie_span 50.0
set tie_macro_span 2.0

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.10
# The builder's latency balancing put 566 delay buffers (19 ns) ahead of the
# ungated registers to match its estimate for the gated branches, so it is
# turned off. Each partition's gate sits beside its clock pin instead.
set cts_options {-no_insertion_delay}
# The gated branches and the partitions' registers reach about 3.5 ns at the
# slow corner, the ungated registers about 1.7 ns, so the early leaves get
# delay cells in front of them. A partition counts with its 1,378 registers.
set balance_clocks {clk clk_axi}
set balance_block_registers 1378
set balance_tolerance 0.12
set balance_delay_cell sg13g2_dlygate4sd3_1
set balance_delay_step 0.75
set balance_buffer_cell sg13g2_buf_2
set balance_buffer_step 0.1

# Routing
# The top has fewer pins per area than the partition, and the capture strips
# leave only Metal5 free over them, so the lower layers keep more tracks.
# Metal5 carries no pins at this level and is the only layer free over the
# capture strips, so global routing keeps none of its tracks back. With 15%
# kept back, 32 edges overflowed over the strips (run 9).
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.0}
# Hold on the global routes may stand down to -0.6 ns. Hold repair will
# not delay a path whose setup is failing: in run 11, where the route stage
# repaired no setup at this level, it stopped after one buffer and left
# -0.343 ns (fast corner) on scan-data paths between capture registers whose
# clocks came through different balancing buffers, with setup at -2.17 ns
# elsewhere on the same drivers. The ECO repairs setup and then hold on the
# extracted routes. Hold reads pessimistic on the global routes: -0.343 ns
# there at the fast corner in run 11e, -0.137 ns on the extraction of the
# same layout in run 11f. With setup repaired in the route stage, the
# closing global route read -0.497 ns (run 13a), on a scan-data pin between
# two of the capture block's address registers, so the floor is -0.6 ns.
set route_slack_floor -0.6
# The south pins stand one track apart, so the clock ports' nets are routed
# without the tree's double spacing (flow/droute.tcl).
set route_plain_clock_ports 1
# The capture strips' supply via stacks stand every 11.24 um along each
# TopMetal1 strap over the strips, and global routing counts a Metal5 tile
# that holds part of one as nearly full, so up to 21 edges over the strips
# overflowed by one track each after antenna repair (run 10 trial), where
# the detailed router sees the free tracks between the stacks.
set route_overflow_limit 40
# Setup repair on the global routes ran for over 30 minutes at this size
# without finishing its first pass (run 9), so runs 10 and 11 repaired setup
# only in the ECO on the extracted routes and routed in detail at setup down
# to -3 ns on the global routes (-2.168 ns in run 11e, on reset fanout
# buffers and the solver's recursion). That ECO took setup from -1.172 to
# -0.753 ns with repair_timing -skip_buffer_removal (run 12a), but its
# 2,261 new, moved or resized cells, many in the collar columns that
# placement had packed to about 90%, could not be routed incrementally
# (3,655 overflowing edges, run 12e). So the route stage now repairs setup
# on the global routes in the same way, before spares, decap and detailed
# routing, and leaves the ECO the changes that the extraction calls for.
set route_repair_setup skip_buffer_removal
set route_setup_floor -3.0
# The ECO routes its changed nets incrementally and fails where they
# overflow. Routing the whole level again (run 14b, 63 minutes) hid why the
# changes did not fit.
set eco_full_reroute 0
# The incremental route of the top's 360 changed nets in run 15 overflowed
# 156 edges, one or two tracks each and spread along the long nets of cells
# that legalization had moved up to 261 um, where the routed wires leave
# global routing no capacity. The detailed router is let to find the room,
# and it must end without violations.
set eco_overflow_limit 200
# The ECO's legalization holds the cells that repair did not change, so that
# only new and resized cells move (see flow/eco.tcl).
set eco_lock_unchanged 1
# The top runs two ECO rounds, as the partition does: after run 15's single
# round, 41 pins were over their slew limit and 16 over their load limit on
# the extraction of the round's own changes.
set eco_rounds 2
# The ECO repairs slew, load and hold, and setup only by sizing, input swaps
# and buffers beside weak drivers (see flow/eco.tcl)
set eco_repair_setup 0
# The ECO puts each register that the tree left on a trunk behind a leaf
# buffer of its own (see flow/eco.tcl)
set eco_leaf_trunk_sinks 1
set eco_leaf_cell sg13g2_buf_8
set antenna_diode sg13g2_antennanp
# Memory input diodes and the memories' tie cells stand in the pin-side halo,
# since legalized beside the pins the diodes pushed the capture and window
# logic outward (flow/block_antennas.tcl)
set memory_diode_site halo
