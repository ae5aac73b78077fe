# Top level pins

# Find the free stretch of the south edge
# South pins stay between the window and response memories.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_* { set pins_left [ord::dbu_to_microns [[$inst getBBox] xMax]] }
    RM_IHPSG13_1P_256x64_* { set pins_right [ord::dbu_to_microns [[$inst getBBox] xMin]] }
    erl_corr { set south_top [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $partition_channel}] }
  }
}
set margin_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Put the capture port on the west edge and the rest on the south edge
set capture_pins {}
set south_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  if {[regexp {^(cap_|clk_cap$|rst_cap_n$)} [$port getName]]} {
    lappend capture_pins [$port getName]
  } else {
    lappend south_pins [$port getName]
  }
}
set_io_pin_constraint -pin_names $capture_pins -region left:$margin_y-$south_top
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$pins_left + $macro_halo}]-[expr {$pins_right - $macro_halo}]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -min_distance 2 -min_distance_in_tracks
