# Top level pins

# Find the free stretch of the south edge
# South pins stay between the window and response memories.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_* { set pins_left [ord::dbu_to_microns [[$inst getBBox] xMax]] }
    RM_IHPSG13_1P_256x64_* { set pins_right [ord::dbu_to_microns [[$inst getBBox] xMin]] }
    erl_corr { set south_top [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $partition_channel}] }
    RM_IHPSG13_1P_256x48_* { set capture_top [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $macro_halo}] }
  }
}
set margin_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Put the capture port on the west edge above the capture strips, and the
# rest on the south edge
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
set_io_pin_constraint -pin_names $capture_pins -region left:$capture_top-$south_top
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$pins_left + $macro_halo}]-[expr {$pins_right - $macro_halo}]
# Space the pins two tracks apart where the south stretch allows, else one
# With partitions at 54% the die is 48 um narrower, and the 214 south pins
# no longer fit two tracks apart between the two memories.
set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_south]] getGridX]
set track [ord::dbu_to_microns [expr {[lindex $grid 1] - [lindex $grid 0]}]]
set stretch [expr {$pins_right - $pins_left - 2 * $macro_halo}]
set pin_spacing [expr {[llength $south_pins] * 2 * $track <= $stretch ? 2 : 1}]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -min_distance $pin_spacing -min_distance_in_tracks

# Fix each capture memory's read registers beside its pins
# Left to the placer, one memory's read registers went east of the next
# strip, and their wires from the memory crossed that strip on Metal5 at
# the height of the registers, where global routing overflowed (run 7 and
# the trials of run 8). Each register that the memory's outputs drive is
# fixed in the collar column east of its strip, one to a row, at the height
# of its pin, so that the wires across the strips spread over their height.
# The floorplan fixes them before placement. Scan swaps each for a scan
# flop, which is fixed again, and its neighbours are then legalized round it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x48_* [[$macro getMaster] getName]]} continue
  set targets {}
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found px py
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential] && [$inst getPlacementStatus] ne "FIRM"} {
        dict set targets [$inst getName] [list $py $inst]
      }
    }
  }
  set box [$macro getBBox]
  set x [expr {[$box xMax] + [ord::microns_to_dbu [expr {$macro_pin_halo + 1.0}]]}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $x && [$row_box xMax] > $x + [ord::microns_to_dbu 12.0] && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set next 0
  foreach entry [lsort -integer -index 0 [dict values $targets]] {
    lassign $entry py inst
    while {$next < [llength $rows] - 1 && [lindex $rows [expr {$next + 1}] 0] <= $py} {
      incr next
    }
    if {$next >= [llength $rows]} {
      error "no row left beside [$macro getName] for [$inst getName]"
    }
    lassign [lindex $rows $next] row_y row
    set origin [lindex [$row getOrigin] 0]
    set sx [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $sx $row_y
    $inst setPlacementStatus FIRM
    incr fixed
    incr next
  }
}
if {$fixed} {
  puts "pins: $fixed capture read registers fixed beside their memories' pins"
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set placed 1
      break
    }
  }
  if {$placed} {
    detailed_placement -max_displacement {1000 300}
  }
}
