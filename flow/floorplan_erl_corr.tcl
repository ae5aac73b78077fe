# Correlator partition floorplan

# Size the core
# The used area that the layout measured, or else the grown cells and the
# macros, fill the utilization target, 2 wide to 3 tall.
if {[info exists core_used_area]} {
  set core_area [expr {$core_used_area / $core_utilization}]
} else {
  set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
}
set core_width [snap [expr {sqrt($core_area / $core_aspect)}] $site_width]
set core_height [snap [expr {$core_width * $core_aspect}] $row_height]
set margin_x [snap $core_margin $site_width]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# Find the two macros
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_* { set delay_macro $inst }
    RM_IHPSG13_1P_* { set lags_macro $inst }
  }
}

# Turn the delay line onto the west edge
# R90 brings the pin edge, south in the macro's own frame, to the east.
set length [ord::dbu_to_microns [[$delay_macro getMaster] getWidth]]
set y [expr {$margin_y + [snap [expr {$core_height - $length}] $row_height]}]
$delay_macro setOrient R90
$delay_macro setLocation [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $y]
$delay_macro setPlacementStatus LOCKED
set delay_bottom $y

# Turn the lag results onto the east edge
# MXR90 brings the pin edge to the west, facing the lanes. MYR90, the other
# mirror, leaves the pins on the die edge behind the macro.
set length [ord::dbu_to_microns [[$lags_macro getMaster] getWidth]]
set depth [ord::dbu_to_microns [[$lags_macro getMaster] getHeight]]
set x [expr {$margin_x + [snap [expr {$core_width - $depth}] $site_width]}]
set y [expr {$margin_y + [snap [expr {$core_height - $length}] $row_height]}]
$lags_macro setOrient MXR90
$lags_macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
$lags_macro setPlacementStatus LOCKED
set lags_bottom $y

# Keep logic off the pin edges
# The pin sides get a wider halo so that the macros' 200-odd pins can escape.
foreach inst [list $delay_macro $lags_macro] {
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  if {$inst eq $delay_macro} {
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_pin_halo}]
  } else {
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_pin_halo}]
  }
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set x0 [expr {max($x0, $margin_x)}]
  set x1 [expr {min($x1, $margin_x + $core_width)}]
  create_blockage -region [list $x0 $y0 $x1 [expr {$margin_y + $core_height}]]
}

# Place the chain pins
# Input and output bits sit at the same heights below the taller strip, so
# that neighbouring partitions join by straight wires.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_side]] getGridY]
set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set track [expr {[ord::dbu_to_microns [lindex $tracks 1]] - $track_origin}]
set chain_top [expr {$track_origin + [snap [expr {min($delay_bottom, $lags_bottom) - $macro_halo - $chain_pin_gap - $track_origin}] $track]}]
set bits [llength [get_ports {chain_in_data[*]}]]
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [expr {$chain_top - $bit * $chain_pin_pitch}]
  place_pin -pin_name "chain_in_data\[$bit\]" -layer $pin_layer_side -location [list 0 $y] -pin_size {0.6 0.3} -force_to_die_boundary
  place_pin -pin_name "chain_out_data\[$bit\]" -layer $pin_layer_side -location [list $die_width $y] -pin_size {0.6 0.3} -force_to_die_boundary
}
