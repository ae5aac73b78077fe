# Fill and final views of the layout

source flow/common.tcl
read_db $build/eco.odb
set block [ord::get_db_block]

# Close the gaps with filler cells
# Only plain filler cells go in after routing, since decap cells beside
# wires break the Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Tie every cell to the supplies
# global_connect passes over cells marked do-not-touch, so the spares are
# released for it and marked again.
set spares {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose -report_file_name $build/reports/final_legal.rpt

# Write the database, the DEF and the netlist
# These come before extraction, which drops the router's patches.
write_db $build/final.tmp.odb
write_def $build/final.def
write_verilog $build/final.v
set file [open $build/final_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr cells [$master getName]
}
dict for {name count} $cells {
  puts $file "$name $count"
}
close $file

# Extract the parasitics
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_corner_parasitics $build/final.spef {slow fast}
set summary [open $build/reports/final_summary.txt w]
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts $summary "${corner}_setup_wns_ns [format %.3f $setup]"
  puts $summary "${corner}_hold_wns_ns [format %.3f $hold]"
  puts "final: $corner corner setup WNS [format %.3f $setup] ns, hold WNS [format %.3f $hold] ns"
}
close $summary
report_design_area
file rename -force $build/final.tmp.odb $build/final.odb
