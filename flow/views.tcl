# Partition timing view and abstract

source flow/common.tcl
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set views $build/$::env(VIEW_DIR)
file mkdir $views
read_db $build/$source.odb
read_timing $corner

# Read the constraints without port drivers
# The model would otherwise count the clock port's driving cell into every
# arc, and the top times its own drivers.
set file [open constraints/$level/func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $views/func_undriven.sdc w]
puts $file $text
close $file

# Time the block as it stands
# The final block is timed on its extracted parasitics and its built tree.
# The placed block, whose views serve only early checks, gets an ideal
# clock, since its one unbuffered clock wire would enter the view as 3 ns
# of latency.
set_wire_parasitics
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_sdc $views/func_undriven.sdc
  set_propagated_clock [all_clocks]
  read_corner_parasitics $build/final.spef $corner
} else {
  read_sdc $views/func_undriven.sdc
  set_wire_rc -clock -resistance 0.0 -capacitance 0.0
  estimate_parasitics -placement
}

# Write the view of this corner alone
# With several corners loaded, every view would get the slow clock-to-output.
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
puts "views: $views/${design_top}_$corner.lib"

# Write the abstract once
# The filled GDS reaches to within about 1 um of the die edge, while the
# abstract would end each obstruction at the outermost routed shape, 10.7 um
# short of the top's north edge in run 14. Every layer up to the top supply
# layer is therefore obstructed over the whole die.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq [lindex $supply_pin_layers end]} break
  }
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  puts "views: $views/$design_top.lef"
}
