# Pin table of a final layout

source flow/common.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set output $::env(PINS)

# Find the side and layer of every signal pin
set rows {}
set summary {}
set supplies {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set direction [string tolower [$port getIoType]]
  set use [string tolower [$port getSigType]]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]

      # Count supply straps by layer and orientation
      # Each strap also ends in a short pin shape at the die edge, which is
      # counted apart from the straps.
      if {$use in {power ground}} {
        set long [expr {max([$box getDX], [$box getDY])}]
        set short [expr {min([$box getDX], [$box getDY])}]
        if {$long < 5 * $short} {
          set orientation end
        } else {
          set orientation [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
        }
        dict lappend supplies "$name $layer $orientation [format %.2f [expr {$short / double($dbu)}]]" $box
        continue
      }

      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      lappend rows [list $name $direction $side $layer [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
      dict lappend summary "$side $layer" $name
    }
  }
}

# Write the table
set file [open $output w]
puts $file [format "%-24s %-9s %-6s %-10s %10s %10s" pin direction side layer x_um y_um]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $file [format "%-24s %-9s %-6s %-10s %10s %10s" {*}$row]
}
puts $file ""
puts $file [format "%-24s %-10s %-10s %10s %8s" supply layer strap width_um count]
foreach key [lsort [dict keys $supplies]] {
  puts $file [format "%-24s %-10s %-10s %10s %8d" {*}$key [llength [dict get $supplies $key]]]
}
close $file

# Count the pins by side and layer
puts "pins: [llength $rows] signal pins of $design_top, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
foreach key [lsort [dict keys $summary]] {
  puts "pins: $key [llength [dict get $summary $key]]"
}
foreach key [lsort [dict keys $supplies]] {
  lassign $key name layer orientation width
  puts "pins: $name $layer [llength [dict get $supplies $key]] $orientation shapes $width um wide"
}
puts "pins: table in $output"
