# Global routing

source flow/common.tcl
read_db $build/cts.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints func
free_test_ports
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $route_layers

# Hold the clock network in place
# Every buffer, inverter, delay cell and clock gate between a clock port and
# the clock sinks is made FIRM, which legalization leaves where it stands.
# In the top's run 10 trial, legalization after hold repair, spares, decap
# and diodes moved the cells of one balancing chain up to 140 um apart, and
# hold between two neighbouring clk_axi registers went from +0.10 to
# -0.67 ns at the slow corner.
proc fix_clock_cells {} {
  set block [ord::get_db_block]
  set nets {}
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  foreach name [lsort -unique $names] {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
  set fixed 0
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
      set cell [$master getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $cell]} continue
      dict set seen [$inst getName] 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  puts "route: $fixed clock cells held in place"
}
fix_clock_cells

# Record the registers held beside the memories' pins
# Repair may resize one in place, and the larger cell can then overlap a
# FIRM clock buffer beside it, neither of which legalization moves
# (DPL-0033 in run 15).
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    dict set held [$inst getName] [$master getName]
  }
}

# Leave room on the lower layers
# The adjustments take that share of each layer's tracks away from global
# routing, so that detailed routing has room around the pins.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the gates behind memory and hardened block pins
source flow/block_antennas.tcl

# Route globally and count the overflow
proc route_globally {report} {
  tee -variable log [list global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report]
  set overflow 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line match total]} {
      set overflow $total
    }
  }
  return $overflow
}
set overflow [route_globally $build/reports/route_congestion.rpt]
puts "route: global route overflow $overflow"

# Repair timing on the global routes
# Setup reads worse on the global routes than on the placement estimate, so
# the tree stage's margin is gone here and is restored before detailed routing.
estimate_parasitics -global_routing
puts "route: setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns before repair"
# Both ends of incremental routing carry on over congestion, since the top's
# global routes keep a few overflowing edges (GRT-0232 stopped the stage
# at either end in run 9).
global_route -start_incremental -allow_congestion
repair_design -match_cell_footprint {*}$::repair_margins
# A level may repair setup here without buffer removal (the top: removing a
# buffer stopped its ECO on GRT-0703 in run 12a) or not at all.
# Such a repair still strings rebuffer cells in series: in run 13c, 40 of
# them on the solver's recursion read as a help on the global routes and as
# 5.26 ns on the extraction. Removing the chains within incremental routing
# crashed the router at the top (out of memory, then a segmentation fault
# in GlobalRouter::removeNet, run 13e), so incremental routing ends first,
# the chains go, every net is routed again, and a second repair sizes and
# swaps pins in a new incremental session. In the trial of run 13e the
# closing global route then read setup -1.293 ns and hold -0.259 ns (fast),
# against -2.237 and -0.497 ns with the chains left in.
if {![info exists route_repair_setup] || $route_repair_setup eq "1"} {
  repair_setup
} elseif {$route_repair_setup eq "skip_buffer_removal"} {
  repair_timing -setup -skip_buffer_removal -max_passes 200
  global_route -end_incremental -allow_congestion
  if {[remove_buffer_chains]} {
    route_globally $build/reports/route_congestion.rpt
    estimate_parasitics -global_routing
    puts "route: setup WNS [format %.3f [worst_slack -max]] ns after the repair's buffer chains were removed"
    global_route -start_incremental -allow_congestion
    repair_design -match_cell_footprint {*}$::repair_margins
    repair_timing -setup -skip_buffer_removal -sequence sizeup,swap -max_passes 200
  } else {
    global_route -start_incremental -allow_congestion
  }
}
repair_timing -hold -hold_margin $hold_margin

# Legalize, with the held registers that repair resized free to move
set freed {}
dict for {name master} $held {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
detailed_placement -max_displacement {1000 300}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
puts "route: [llength $freed] resized held registers legalized again"
source flow/spares.tcl
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/route_congestion.rpt

# Protect gates from antennas
# Antenna repair reroutes its nets incrementally, and carries on over the
# top's few overflowing edges as global routing does (GRT-0232 stopped the
# top's route stage there in run 9).
source flow/antenna_aim.tcl
aim_antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10 -allow_congestion
restore_antennas
source flow/decap.tcl
check_placement -verbose -report_file_name $build/reports/route_legal.rpt
global_connect
set overflow [route_globally $build/reports/route_congestion.rpt]

# Report timing on the global routes
estimate_parasitics -global_routing
set summary [open $build/reports/route_summary.txt w]
puts $summary "global_overflow $overflow"
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set setup_total [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set hold_total [total_negative_slack -corner $corner -min]
  puts $summary "${corner}_setup_wns_ns [format %.3f $setup]"
  puts $summary "${corner}_setup_tns_ns [format %.3f $setup_total]"
  puts $summary "${corner}_hold_wns_ns [format %.3f $hold]"
  puts $summary "${corner}_hold_tns_ns [format %.3f $hold_total]"
  puts "route: global routes, $corner corner setup WNS [format %.3f $setup] ns, TNS [format %.3f $setup_total] ns, hold WNS [format %.3f $hold] ns, TNS [format %.3f $hold_total] ns"
}
set report $build/reports/route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report

# Route in detail only when global routing fits and timing is near met
# A detailed route of an overflowing or failing design would be thrown away.
# Up to route_overflow_limit (20 unless the level sets it) overflowing edges
# may stand: the top kept 3 to 21 in Metal5 tiles
# over the capture strips, where global routing reads no track although the
# layer is free there, and detailed routing must then end without
# violations.
# Setup on the global routes reads pessimistic (0.14 ns below the extraction
# at maximum RC in the partition's run 8, and up to 0.6 ns in the sign-off
# command's help, section closing), so setup may stand three times as far
# below zero as hold before the ECO takes over on the extracted routes.
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
set setup_floor [expr {[info exists route_setup_floor] ? $route_setup_floor : 3 * $route_slack_floor}]
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 20}]
if {$overflow > $overflow_limit || $setup < $setup_floor || $hold < $route_slack_floor} {
  close $summary
  error "global route overflow $overflow, setup WNS [format %.3f $setup] ns, hold WNS [format %.3f $hold] ns: no detailed route"
}
close $summary
write_checkpoint global_route
