# Layout picture

source flow/common.tcl
read_db $build/place.odb

# Show cells, macros and the TopMetal2 straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 [file normalize $build/place.png]
puts "image: $build/place.png"
