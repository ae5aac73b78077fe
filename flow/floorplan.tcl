# Floorplan

source flow/common.tcl
read_physical
read_timing slow
read_verilog $build/synth.v
link_design $design_top
read_constraints func

# Drop synthesis buffers
# Repair after placement buffers what needs it, with real distances.
remove_buffers

# Sum the cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Site and row grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

# Size the die and place macros
source flow/floorplan_$level.tcl

# Cut rows under macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins and fix the memories' read registers
# This must follow cut_rows, which leaves whole any row that holds a placed
# cell (ODB-0386). A whole row beside a memory carries its Metal1 rails
# through the memory, where they short to its inner Metal1.
source flow/pins_$level.tcl

# Report
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $build/reports/floorplan.txt w]
puts $report "core_um [format {%.2f %.2f} $core_width $core_height]"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report
puts "floorplan: core [format {%.2f x %.2f} $core_width $core_height] um"

write_checkpoint floorplan
