# Top level floorplan

# Find the partitions, west to east by name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "erl_corr"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Size the die
# The partitions stand in a row along the north edge with a channel west of
# each, and the south region holds the turned capture strips (596.48 um tall)
# with a channel above them. A partition of 651 x 975 um gives a core of
# 4 x 651 + 4 x 20 = 2,686 um by 975 + 20 + 620 = 1,615 um, and the planned
# partition of 693 x 1,040 um gives about 2,830 x 1,730 um of die.
set core_width [snap [expr {4 * ($partition_width + $partition_channel)}] $site_width]
set core_height [expr {$row_height * ceil(($partition_height + $partition_channel + $south_region) / $row_height)}]
set margin_x [snap $core_margin $site_width]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $platform/make_tracks.tcl

# Place the partitions along the north edge
# One orientation for all, so that each chain output faces the next input.
set y [expr {$margin_y + [snap [expr {$core_height - $partition_height}] $row_height]}]
set x [expr {$margin_x + [snap $partition_channel $site_width]}]
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
  set x [expr {$x + [snap [expr {$partition_width + $partition_channel}] $site_width]}]
}
set south_top [expr {$y - $partition_channel}]

# Sort the top's SRAMs by use
set capture_buffers {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48_* { lappend capture_buffers $inst }
    RM_IHPSG13_1P_64x64_* { set window_macro $inst }
    RM_IHPSG13_1P_256x64_* { set response_macro $inst }
  }
}
set capture_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $capture_buffers]

# Turn the capture buffers at the west end
# R90 faces each strip's pins east, with a channel for them to escape.
set x $margin_x
foreach inst $capture_buffers {
  set depth [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  $inst setOrient R90
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $margin_y]
  $inst setPlacementStatus LOCKED
  set x [expr {$x + [snap [expr {$depth + $macro_channel}] $site_width]}]
}
set capture_right $x

# Lay the window and response memories along the south edge
# MX faces their pins north, toward the solver and the picker.
set x [expr {$capture_right + [snap $macro_channel $site_width]}]
$window_macro setOrient MX
$window_macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $margin_y]
$window_macro setPlacementStatus LOCKED
set pins_left [expr {$x + [ord::dbu_to_microns [[$window_macro getMaster] getWidth]]}]
set length [ord::dbu_to_microns [[$response_macro getMaster] getWidth]]
set x [expr {$margin_x + [snap [expr {$core_width - $length}] $site_width]}]
$response_macro setOrient MX
$response_macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $margin_y]
$response_macro setPlacementStatus LOCKED
set pins_right $x

# Keep logic off the macros' edges
# Pin edges get the wider halo, and no cell sits in a partition channel.
foreach inst [concat $capture_buffers [list $window_macro $response_macro]] {
  set box [$inst getBBox]
  set x0 [expr {max([ord::dbu_to_microns [$box xMin]] - $macro_halo, $margin_x)}]
  set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $macro_halo, $core_right)}]
  set y0 [expr {max([ord::dbu_to_microns [$box yMin]] - $macro_halo, $margin_y)}]
  set y1 [expr {min([ord::dbu_to_microns [$box yMax]] + $macro_halo, $core_top)}]
  if {[$inst getOrient] eq "R90"} {
    set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $macro_pin_halo, $core_right)}]
  } else {
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $macro_pin_halo}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
create_blockage -region [list $margin_x $south_top $core_right $core_top]

# Keep the channels between the capture strips for their collars and wires
# Left open, the channels filled with capture logic, whose nets then crossed
# the strips on Metal5, the only layer free over them, and global routing
# overflowed there (run 7). Each channel west of another strip keeps a
# column beside its strip's pins for that strip's collar, and the rest is
# left to routing. The last strip's channel opens onto the core.
for {set strip 0} {$strip < [llength $capture_buffers] - 1} {incr strip} {
  set box [[lindex $capture_buffers $strip] getBBox]
  set next [[lindex $capture_buffers [expr {$strip + 1}]] getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_pin_halo + $collar_column}]
  set x1 [expr {[ord::dbu_to_microns [$next xMin]] - $macro_halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  create_blockage -region [list $x0 $margin_y $x1 $y1]
}

