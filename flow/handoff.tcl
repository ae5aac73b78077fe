# Hand-off views check

source flow/common.tcl
set folder $::env(HANDOFF)
set failures 0
proc fail {message} {
  global failures
  puts "handoff: FAIL $message"
  incr failures
}

# Compare two name lists
proc compare {what first first_name second second_name} {
  set missing {}
  foreach name $first {
    if {$name ni $second} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $second {
    if {$name ni $first} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    fail "$what: [llength $missing] in $first_name, not in $second_name: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    fail "$what: [llength $extra] in $second_name, not in $first_name: [lrange $extra 0 9]"
  }
  if {![llength $missing] && ![llength $extra]} {
    puts "handoff: $what: [llength $first] names agree"
  }
}

# Check that every view is there
set expected [list $design_top.lef $design_top.v $design_top.gds]
foreach corner {slow typ fast} {
  lappend expected ${design_top}_$corner.lib ${design_top}_$corner.spef
}
foreach sdc [lsort [glob constraints/$level/*.sdc]] {
  lappend expected ${design_top}_[file tail $sdc]
}
foreach name $expected {
  if {![file isfile $folder/$name] || [file size $folder/$name] == 0} {
    fail "$folder/$name is missing or empty"
  }
}
if {$failures} {
  puts "handoff: FAIL $design_top, views missing"
  exit 1
}
puts "handoff: [llength $expected] views of $design_top present"

# Read the abstract back
read_lef $platform/lef/sg13g2_tech.lef
read_lef $folder/$design_top.lef
set db [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  puts "handoff: FAIL $folder/$design_top.lef holds no macro $design_top"
  exit 1
}
set dbu [$db getDbuPerMicron]
set grid [[$db getTech] getManufacturingGrid]
set width [$master getWidth]
set height [$master getHeight]
puts "handoff: LEF $design_top [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
if {[$master getOrigin] ne {0 0}} {
  fail "LEF origin [$master getOrigin], not 0 0"
}

# Check that the obstructions cover the outline
# The filled GDS reaches to within about 1 um of the die edge on every
# layer it fills, so a layer that the abstract obstructs only in part would
# invite routes into the fill.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $covered $layer]} {
    dict set covered $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $covered $layer] x0 y0 x1 y1
  dict set covered $layer [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {![dict size $covered]} {
  fail "LEF has no obstruction"
}
dict for {layer box} $covered {
  if {$box ne [list 0 0 $width $height]} {
    fail "LEF obstruction on $layer spans [lmap value $box {expr {$value / double($dbu)}}] um, not the whole outline"
  }
}
puts "handoff: LEF obstructs [dict keys $covered]"

# Sort the abstract's pins into signals and supplies
set lef_directions {}
set lef_supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$term getName]
  } else {
    dict set lef_directions [$term getName] [string tolower [$term getIoType]]
  }
}
set lef_signals [lsort [dict keys $lef_directions]]
set lef_pins [lsort [concat $lef_signals $lef_supplies]]
puts "handoff: LEF has [llength $lef_signals] signal pins and supplies [lsort $lef_supplies]"
if {![llength $lef_supplies]} {
  fail "LEF has no supply pin"
}

# Read the netlist's ports, bit by bit
set file [open $folder/$design_top.v]
set inside 0
set netlist_directions {}
while {[gets $file line] >= 0} {
  if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
    set inside [expr {$name eq $design_top}]
    continue
  }
  if {!$inside} continue
  if {[regexp {^\s*endmodule} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} continue
  if {$msb eq ""} {
    dict set netlist_directions $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set netlist_directions "$name\[$bit\]" $direction
  }
}
close $file
set netlist_ports [lsort [dict keys $netlist_directions]]
puts "handoff: netlist $design_top has [llength $netlist_ports] port bits"
compare "LEF signal pins against netlist ports" $lef_signals LEF $netlist_ports netlist
dict for {name direction} $netlist_directions {
  if {[dict exists $lef_directions $name] && [dict get $lef_directions $name] ne $direction} {
    fail "$name is [dict get $lef_directions $name] in the LEF and $direction in the netlist"
  }
}

# Read each corner's Liberty back
# A bus is listed with its bits, so only the bits are kept.
foreach corner {slow typ fast} {
  set library ${design_top}_$corner
  read_liberty $folder/$library.lib
  if {![llength [get_lib_cells -quiet $library/$design_top]]} {
    fail "$library.lib holds no cell $design_top"
    continue
  }
  set liberty_directions {}
  foreach pin [get_lib_pins $library/$design_top/*] {
    dict set liberty_directions [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $liberty_directions] {
    if {[llength [dict filter $liberty_directions key "$name\\\[*"]]} {
      dict unset liberty_directions $name
    }
  }
  compare "$library pins against LEF pins" $lef_pins LEF [lsort [dict keys $liberty_directions]] Liberty
  foreach name $lef_signals {
    if {[dict exists $liberty_directions $name] && [dict get $liberty_directions $name] ne [dict get $lef_directions $name]} {
      fail "$name is [dict get $lef_directions $name] in the LEF and [dict get $liberty_directions $name] in $library"
    }
  }
}

# Write a harness that instantiates the block
# Every port of the netlist gets a wire of its own name.
set harness $build/${design_top}_harness.v
set buses {}
dict for {name direction} $netlist_directions {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
}
set file [open $harness w]
puts $file "module ${design_top}_harness;"
set connections {}
dict for {bus bits} $buses {
  if {[llength $bits]} {
    puts $file "  wire \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
  } else {
    puts $file "  wire $bus;"
  }
  lappend connections "    .$bus\($bus\)"
}
puts $file "  $design_top u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

# Link the harness
read_verilog $harness
link_design ${design_top}_harness
set instance [get_cells u_block]
puts "handoff: harness linked, u_block is [get_property $instance ref_name]"
set unconnected {}
foreach pin [get_pins u_block/*] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    lappend unconnected [get_name $pin]
  }
}
set connected [expr {[llength [get_pins u_block/*]] - [llength $unconnected]}]
if {$connected != [llength $netlist_ports]} {
  fail "harness connects $connected of [llength $netlist_ports] port bits"
} else {
  puts "handoff: harness connects all [llength $netlist_ports] port bits"
}

# Check the GDS outline and labels
# The outline is compared on the manufacturing grid, and the labels with
# every pin of the abstract, supplies included.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python flow/handoff_gds.py $folder/$design_top.gds} report]} {
  puts $report
  fail "the GDS could not be read"
} else {
  set labels {}
  foreach line [split $report \n] {
    if {[regexp {^gds: top (\S+)} $line -> name]} {
      set gds_top $name
    } elseif {[regexp {^gds: dbu (\S+)} $line -> value]} {
      set gds_dbu $value
    } elseif {[regexp {^gds: bbox (\S+) (\S+) (\S+) (\S+)} $line -> left bottom right top]} {
      set box [list $left $bottom $right $top]
    } elseif {[regexp {^gds: label (\S+)} $line -> name]} {
      lappend labels $name
    }
  }
  if {$gds_top ne $design_top} {
    fail "GDS top cell is $gds_top, not $design_top"
  }
  set lef_box [list 0 0 $width $height]
  set steps {}
  foreach gds_value $box lef_value $lef_box {
    set gds_step [expr {round($gds_value * $gds_dbu * $dbu / $grid)}]
    set lef_step [expr {round($lef_value / double($grid))}]
    lappend steps $gds_step
    if {$gds_step != $lef_step} {
      fail "GDS outline [expr {$gds_value * $gds_dbu}] um against LEF [expr {$lef_value / double($dbu)}] um"
    }
  }
  set grid_um [expr {$grid / double($dbu)}]
  puts "handoff: GDS $gds_top outline [lmap step $steps {expr {$step * $grid_um}}] um on a $grid_um um grid"
  compare "GDS pin labels against LEF pins" $lef_pins LEF [lsort $labels] GDS
}

# Give the verdict
if {$failures} {
  puts "handoff: FAIL $design_top, $failures mismatches"
  exit 1
}
puts "handoff: $design_top views agree"
