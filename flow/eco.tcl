# Timing ECO on the routed database
# The stage runs in two rounds, each a session of its own, since extraction
# drops the router's patches from the database in memory. Round 1 repairs
# the routed database on its extraction. Round 2 reads round 1's result on
# a fresh extraction and repairs again only where timing still misses: the
# partition's first round left hold at -0.016 ns at the fast corner where
# repair had read +0.060 ns, since the new hold buffers' wires were estimated
# longer than they were routed.

source flow/common.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set eco_input route
  set eco_output eco1
  set eco_tag eco
} else {
  set eco_input eco1
  set eco_output eco
  set eco_tag eco2
}
read_db $build/$eco_input.odb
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
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics
# Placement estimates come first and the extraction then replaces them, so
# that every net that repair adds or changes gets a wire estimate. Without
# them repair timed its new fanout buffers on rx_operand with no wire, and
# the lane paths read 0.75 ns worse once extracted.
estimate_parasitics -placement
read_corner_parasitics $build/$eco_input.spef {slow fast}
proc report_slack {label} {
  global eco_tag
  foreach corner {slow fast} {
    puts "$eco_tag: $label, $corner corner setup WNS [format %.3f [worst_slack -corner $corner -max]] ns, hold WNS [format %.3f [worst_slack -corner $corner -min]] ns"
  }
}
report_slack "before repair"
proc write_summary {markers antennas} {
  global build eco_output
  set summary [open $build/reports/${eco_output}_summary.txt w]
  foreach corner {slow fast} {
    puts $summary "${corner}_setup_wns_ns [format %.3f [worst_slack -corner $corner -max]]"
    puts $summary "${corner}_hold_wns_ns [format %.3f [worst_slack -corner $corner -min]]"
  }
  puts $summary "router_violations $markers"
  puts $summary "antenna_nets $antennas"
  close $summary
  report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $build/reports/${eco_output}_timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $build/reports/${eco_output}_timing.rpt
}

# Round 2 passes round 1's result on unchanged where timing is met
# and no pin is over its slew or load limit on the extracted routes: run 10's
# partition passed round 2 with the lag memory's A_DIN[26] at 0.64 ns of slew
# against the macro's 0.60, where round 1's repair had judged the net on its
# estimated wire
# Note the pins over their slew limit on the extracted routes, before repair
# replaces the extraction with its own wire estimates
proc extracted_slew_violators {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}
set slew_pins [extracted_slew_violators]
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0 && [llength $slew_pins] == 0} {
  error "$eco_tag: $slew_violations slew violations counted, but [llength $slew_pins] pins read from the report"
}
set cap_violations [sta::max_capacitance_violation_count]
puts "$eco_tag: $slew_violations pins over their slew limit, $cap_violations over their load limit"
if {$eco_round > 1 && [worst_slack -corner slow -max] >= 0 && [worst_slack -corner slow -min] >= 0 && [worst_slack -corner fast -min] >= 0
    && $slew_violations == 0 && $cap_violations == 0} {
  puts "$eco_tag: timing met, no repair"
  write_summary 0 0
  file copy -force $build/$eco_input.spef $build/$eco_output.spef
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  exit
}

# Note every cell's place and master, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics
# Slew and load come first, since routed nets on the SRAM pins exceed the
# macros' limits. Repair estimates the wires anew, which read 64 fF on the lag
# memory's outputs where the extraction at maximum RC read 87.6, so it works
# to 80% of each load limit and 90% of each slew limit. The hold margin covers the 20 ps by which sign-off's
# extraction at the fast corner read less than the flow's. Hold is repaired
# last, so that setup repair cannot spend its margin: with setup repaired
# after hold, the partition's fast corner came out at -0.000 ns against the
# 0.06 ns margin asked for.
set eco_hold_margin 0.06
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 20
repair_setup
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0

# Drive harder where the extraction found a pin over its slew limit
# Repair judged these nets on its own estimate, which read the lag memory's
# A_DIN[26] (a buf_1 driving 250 um of wire) under the limit where the
# extraction read 0.64 ns against 0.60 (run 11). The driver of each such net
# is replaced by the same cell two drive strengths up, or the strongest the
# library holds.
proc stronger_master {name} {
  if {![regexp {^(.*)_([0-9]+)$} $name match family drive]} {
    return ""
  }
  set stronger {}
  foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [$master getName] match size] && $size > $drive} {
      lappend stronger $size
    }
  }
  set stronger [lsort -integer $stronger]
  if {[llength $stronger] == 0} {
    return ""
  }
  return ${family}_[lindex $stronger [expr {min(1, [llength $stronger] - 1)}]]
}
foreach pin_name $slew_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "$eco_tag: $pin_name is over its slew limit and is no cell pin, left as it is"
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "$eco_tag: $pin_name is over its slew limit and its net has no driving cell, left as it is"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    puts "$eco_tag: $pin_name is over its slew limit and its driver [$inst getName] ($master) has no stronger cell"
    continue
  }
  replace_cell [$inst getName] $stronger
  puts "$eco_tag: $pin_name over its slew limit, driver [$inst getName] $master replaced by $stronger"
}
detailed_placement -max_displacement {200 60}
check_placement -verbose -report_file_name $build/reports/${eco_output}_legal.rpt

# Free the wires of every net on a new, moved or resized cell, and of every
# net whose pins changed (a removed buffer joins two nets, a pin swap
# exchanges two)
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$eco_tag: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${eco_output}_congestion.rpt
global_connect

# Route the changed nets
detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -verbose 1

# Repair antennas on the rerouted nets
proc count_antennas {} {
  tee -variable log -quiet {check_antennas}
  set nets 0
  regexp {Found (\d+) net violations} $log match nets
  return $nets
}
set antennas [count_antennas]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "$eco_tag: antenna round $round, $antennas nets"
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -verbose 1
  set antennas [count_antennas]
}
set markers 0
if {[file exists $build/reports/${eco_output}_drc.rpt]} {
  set file [open $build/reports/${eco_output}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "$eco_tag: detailed route with $markers violations, $antennas antenna nets"

# Check the result on fresh parasitics
write_db $build/$eco_output.tmp.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_output.spef
read_corner_parasitics $build/$eco_output.spef {slow fast}
report_slack "after repair"
puts "$eco_tag: after repair, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their load limit"
write_summary $markers $antennas
file rename -force $build/$eco_output.tmp.odb $build/$eco_output.odb
