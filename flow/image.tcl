# Layout picture

source flow/common.tcl
# IMAGE_STAGE names the stage's database (place unless given).
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build/$stage.odb

# Show cells, macros and the TopMetal2 straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false

# Show the signal routes on Metal4 and Metal5 of a routed stage
# Filler cells cover every gap after the final stage, so physical cells are
# hidden there.
if {$stage ne "place"} {
  gui::set_display_controls "Layers/Metal4" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 [file normalize $build/$stage.png]
puts "image: $build/$stage.png"
