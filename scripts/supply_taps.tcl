# Supply taps for sign-off

# The chip grid joins the top at taps 30 um wide on TopMetal2 at the die's
# north and south edges, on the outermost strap of each net there. VDD sits
# at 1/6, 1/2 and 5/6 of the die's width on the north edge and at 1/3 and
# 2/3 on the south edge, VSS the other way round. Each tap is entered as
# three points across its width. The lines printed are the [power] sources
# of signoff/pitaya_erl.toml.

set database build/pitaya_erl/pdn.odb
if {[info exists ::env(TAPS_DATABASE)]} {
  set database $::env(TAPS_DATABASE)
}
if {![file exists $database]} {
  puts "taps: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Find the outermost TopMetal2 strap of each net
proc strap_rows {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set rows {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      if {[$wire getDX] <= [$wire getDY]} continue
      lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2}]
    }
  }
  if {![llength $rows]} {
    error "$name has no TopMetal2 strap"
  }
  set rows [lsort -integer -unique $rows]
  return [list [ord::dbu_to_microns [lindex $rows 0]] [ord::dbu_to_microns [lindex $rows end]]]
}

# Print three points across each tap
proc tap_points {y fractions} {
  global width
  set lines {}
  foreach fraction $fractions {
    set centre [expr {$width * $fraction}]
    foreach offset {-12.0 0.0 12.0} {
      lappend lines [format {  ["TopMetal2", %.2f, %.2f],} [expr {$centre + $offset}] $y]
    }
  }
  return $lines
}

lassign [strap_rows VDD] vdd_south vdd_north
lassign [strap_rows VSS] vss_south vss_north
set thirds [list [expr {1.0 / 3}] [expr {2.0 / 3}]]
set sixths [list [expr {1.0 / 6}] 0.5 [expr {5.0 / 6}]]
puts "# written by scripts/supply_taps.tcl from $database, die [format %.2f $width] um wide"
puts "sources.VDD = \["
puts [join [concat [tap_points $vdd_north $sixths] [tap_points $vdd_south $thirds]] "\n"]
puts "\]"
puts "sources.VSS = \["
puts [join [concat [tap_points $vss_north $thirds] [tap_points $vss_south $sixths]] "\n"]
puts "\]"
