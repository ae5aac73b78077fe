# Correlator partition pins

# Put every pin but the chain on the south edge
set others {}
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match chain_* [$port getName]] && [$port getSigType] eq "SIGNAL"} {
    lappend others [$port getName]
  }
}
set_io_pin_constraint -pin_names $others -region bottom:*
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -min_distance 2 -min_distance_in_tracks
