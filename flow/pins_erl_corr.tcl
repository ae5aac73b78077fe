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

# Fix each memory's read registers beside its pins
# The macros drive their read data 5.0 to 5.4 ns after the clock, so the
# wire to each read register must stay short. Left to the placer, the lag
# memory's registers were pulled toward the south ports and the collar, and
# A_DOUT[43] reached its register through three repeaters (setup -0.131 ns
# and 77 fF on A_DOUT[29] at sign-off). Each register that a macro output
# drives is fixed in a column beside the pin edge, one to a row, at the
# height of its pin. The column lies just outside the pin halo, east of the
# delay line and west of the lag results. Scan swaps each for a scan flop,
# which is fixed again here, and its neighbours are then legalized round it.
set block [ord::get_db_block]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set targets {}
  set pin_x 0
  set pin_count 0
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found px py
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential] && [$inst getPlacementStatus] ne "FIRM"} {
        dict set targets [$inst getName] [list $py $inst]
        incr pin_x $px
        incr pin_count
      }
    }
  }
  if {!$pin_count} continue

  # Find the pin edge and the column beyond its halo
  set box [$macro getBBox]
  set column_width [ord::microns_to_dbu 12.0]
  set gap [ord::microns_to_dbu [expr {$macro_pin_halo + 1.0}]]
  if {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - $column_width}]
  }
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $x && [$row_box xMax] >= $x + $column_width && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Fix the registers from south to north, each in the first free row at or above its pin
  # A register in the west column is right-aligned to the column, so that
  # the wider scan flop keeps the same gap to the halo.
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
    if {$x < [$box xMin]} {
      set left [expr {$x + $column_width - [[$inst getMaster] getWidth]}]
      set sx [expr {$origin + (($left - $origin) / $site_step) * $site_step}]
    } else {
      set sx [expr {$origin + (($x - $origin + $site_step - 1) / $site_step) * $site_step}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $sx $row_y
    $inst setPlacementStatus FIRM
    incr fixed
    incr next
  }
}
if {$fixed} {
  puts "pins: $fixed read registers fixed beside their memories' pins"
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
