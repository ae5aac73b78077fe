# Clock tree

source flow/common.tcl
read_db $build/scan.odb
read_timing {slow fast}
read_constraints func
free_test_ports
set_wire_parasitics
set_routing_layers -signal $route_layers

# Move each block's clock gate and enable register beside its clock pin
# The tree builder skips a net with one sink, so a gate placed away from its
# block would drive the block's clock over a long unbuffered wire.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return "NULL"
}
proc first_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] has no input"
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $design_blocks} continue
  set clock_pin [$inst findITerm clk]
  set gate [driver_of [$clock_pin getNet]]
  if {$gate eq "NULL" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  lassign [$clock_pin getAvgXY] found x y
  set y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$partition_channel + 8.0}]]}]
  $gate setLocation $x $y
  set enable [driver_of [[$gate findITerm GATE] getNet]]
  while {$enable ne "NULL" && ![[$enable getMaster] isSequential]} {
    set enable [driver_of [[first_input $enable] getNet]]
  }
  if {$enable eq "NULL"} {
    error "[$gate getName]: no enable register found"
  }
  $enable setLocation [expr {$x + [[$gate getMaster] getWidth] + [ord::microns_to_dbu 2.0]}] $y
  puts "cts: [$gate getName] and [$enable getName] moved beside [$inst getName]/clk"
  incr moved
}
if {$moved} {
  detailed_placement -max_displacement {1000 300}
}

# Build the tree
# The builder stops on a dummy load cell that has no layout (CTS-0118), so
# it balances without one.
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement {1000 300}
if {[info exists balance_clocks]} {
  source flow/balance.tcl
}

# Re-read the constraints on the built tree
# The port budgets are set against the registers' mean clock arrival, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_constraints func
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns before repair"

# Repair setup, then hold at both corners
# The scan enable stays free, so hold repair also covers the shift paths.
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/cts_legal.rpt
global_connect

# Report setup and hold at the slow and fast corners
estimate_parasitics -placement
set report $build/reports/cts_timing.rpt
set summary [open $build/reports/cts_summary.txt w]
file delete $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  set setup [worst_slack -corner $corner -max]
  set setup_total [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set hold_total [total_negative_slack -corner $corner -min]
  puts $summary "${corner}_setup_wns_ns [format %.3f $setup]"
  puts $summary "${corner}_setup_tns_ns [format %.3f $setup_total]"
  puts $summary "${corner}_hold_wns_ns [format %.3f $hold]"
  puts $summary "${corner}_hold_tns_ns [format %.3f $hold_total]"
  puts "cts: $corner corner setup WNS [format %.3f $setup] ns, TNS [format %.3f $setup_total] ns, hold WNS [format %.3f $hold] ns, TNS [format %.3f $hold_total] ns"
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
close $summary
report_design_area

write_checkpoint cts
