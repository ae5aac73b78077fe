# Detailed routing

source flow/common.tcl
read_db $build/global_route.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints func
free_test_ports
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set summary [open $build/reports/route_summary.txt a]
set report $build/reports/route_timing.rpt

# Route the clock ports' nets without the tree's non-default rule
# Such a net runs only from its pin to the root buffer. The top's pins stand
# one track apart on the south edge, where the rule's double spacing cannot
# be met: run 15's first detailed route kept 4 spacing violations between
# the clk and clk_axi pins and their neighbours through all its iterations.
if {[info exists route_plain_clock_ports] && $route_plain_clock_ports} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
      set net [$port getNet]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "route: [$net getName] routed without the tree's non-default rule"
      }
    }
  }
}

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Repair antennas on the detailed routes
# Each round puts diodes on the nets over 90% of a ratio and reroutes them
# (flow/antenna_aim.tcl), and the stage then counts the nets over the
# kit's own ratios. The top needed more than three rounds: 134 nets, then 6,
# then 2, and one net stood over the kit's ratio after the third (run 20d).
source flow/antenna_aim.tcl
proc count_antennas {} {
  tee -variable log -quiet {check_antennas}
  set nets 0
  regexp {Found (\d+) net violations} $log match nets
  return $nets
}
# A round that finds no fewer nets than the last one stops the rounds (in
# trial 20h the top's rounds found 104, 5, 1, 1 and 1 nets, the last three
# the same gate), and each gate still over the aim then gets a diode beside
# it (flow/antenna_aim.tcl).
aim_antennas
set previous -1
for {set round 1} {$round <= 5} {incr round} {
  set margin_nets [count_antennas]
  if {$margin_nets == 0} break
  if {$previous >= 0 && $margin_nets >= $previous} {
    puts "route: antenna round $round, $margin_nets nets over 90% of a ratio as before, rounds stopped"
    break
  }
  set previous $margin_nets
  puts "route: antenna round $round, $margin_nets nets over 90% of a ratio"
  repair_antennas $antenna_diode -ratio_margin 10 -allow_congestion
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}
if {[diodes_beside_gates route] > 0} {
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}
set aimed [count_antennas]
restore_antennas
set antennas [count_antennas]
puts "route: $aimed nets over 90% of a ratio after repair"
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $summary "router_violations $markers"
puts $summary "antenna_nets $antennas"
puts "route: detailed route with $markers violations, $antennas antenna nets"
global_connect
report_design_area

# Report timing on extracted parasitics
# The database is written first, since extraction drops the router's patches,
# and takes its name only once the reports are done.
write_db $build/route.tmp.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_corner_parasitics $build/route.spef {slow fast}
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set setup_total [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set hold_total [total_negative_slack -corner $corner -min]
  puts $summary "extracted_${corner}_setup_wns_ns [format %.3f $setup]"
  puts $summary "extracted_${corner}_setup_tns_ns [format %.3f $setup_total]"
  puts $summary "extracted_${corner}_hold_wns_ns [format %.3f $hold]"
  puts $summary "extracted_${corner}_hold_tns_ns [format %.3f $hold_total]"
  puts "route: extracted, $corner corner setup WNS [format %.3f $setup] ns, TNS [format %.3f $setup_total] ns, hold WNS [format %.3f $hold] ns, TNS [format %.3f $hold_total] ns"
}
close $summary
file rename -force $build/route.tmp.odb $build/route.odb
