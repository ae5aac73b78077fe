# Decap, spare and utilization check

set level $::env(LEVEL)
set database $::env(DB)
if {![file exists $database]} {
  puts "check_physical: FAILED, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0
puts "check_physical: $level, $database"

# Targets of the specification
set decap_floor 0.08
set spare_floor 0.01
set spare_reach 150.0
set utilization_tolerance 0.005
source flow/config/$level.tcl

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "check_physical: $name ok ($detail)"
  } else {
    puts "check_physical: $name FAILED ($detail)"
    incr failures
  }
}

proc has_signal_pins {master} {
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Sort the instances
# Standard-cell area counts cells with signal pins (logic, clock, repair,
# antenna and spare cells). Decap and fill have supply pins only.
set cell_area 0.0
set decap_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  }
  if {![has_signal_pins $master]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_([^_]+)_} [$inst getName] match group]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares [list $group $inst]
  }
}
if {$cell_area == 0} {
  puts "check_physical: FAILED, no standard cells in $database"
  exit 1
}

# Decap
judge decap [expr {$decap_area >= $decap_floor * $cell_area}] \
  [format "%.0f um2, %.2f%% of %.0f um2 of cells, floor %.0f%%" $decap_area [expr {100 * $decap_area / $cell_area}] $cell_area [expr {100 * $decap_floor}]]

# Spare area
judge spare-area [expr {$spare_area >= $spare_floor * $cell_area}] \
  [format "%.0f um2 in %d cells, %.2f%% of cells, floor %.0f%%" $spare_area [llength $spares] [expr {100 * $spare_area / $cell_area}] [expr {100 * $spare_floor}]]

# Spare groups and their outlines
array set group_box {}
foreach entry $spares {
  lassign $entry group inst
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set group_box($group) $corners
}
set groups [array names group_box]

# Reach from every row to the nearest group
# Each row is sampled at both ends, its middle and every 10 um, and the
# distance is taken to the nearest edge of a group's outline. A point
# inside a hard placement blockage or a macro's or partition's outline is
# skipped, since no cell can stand there: the top's rows run on under its
# partitions, whose own spares serve them, and the first count on the
# routed top (run 12) found its worst point there, 1,192.6 um from a group.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc kept_out {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc reach {x y} {
  global group_box
  set nearest -1
  foreach group [array names group_box] {
    lassign $group_box($group) x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$nearest < 0 || $dx + $dy < $nearest} {
      set nearest [expr {$dx + $dy}]
    }
  }
  return $nearest
}
set rows [$block getRows]
set worst -1
set worst_at ""
set sampled 0
set skipped 0
set step [ord::microns_to_dbu 10.0]
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set points [list [$box xMin] [$box xMax] [expr {([$box xMin] + [$box xMax]) / 2}]]
  for {set x [expr {[$box xMin] + $step}]} {$x < [$box xMax]} {incr x $step} {
    lappend points $x
  }
  foreach x $points {
    if {[kept_out $x $y]} {
      incr skipped
      continue
    }
    incr sampled
    set distance [reach $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_at [format "(%.1f, %.1f)" [um $x] [um $y]]
    }
  }
}
if {![llength $groups] || !$sampled} {
  judge spare-reach 0 "[llength $groups] spare groups, $sampled row points outside blockages and macros"
} else {
  judge spare-reach [expr {[um $worst] <= $spare_reach}] \
    [format "%d groups, worst of %d row points %s is %.1f um from a group, limit %.0f um; %d points under blockages and macros skipped" [llength $groups] $sampled $worst_at [um $worst] $spare_reach $skipped]
}

# Spare inputs tied and spare flops off the chains
set loose {}
set chained {}
foreach entry $spares {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]]} continue
  foreach pin [$inst getITerms] {
    set terminal [$pin getMTerm]
    if {[$terminal getIoType] ne "INPUT" || [$terminal getSigType] in {POWER GROUND}} continue
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      lappend loose "[$inst getName]/[$terminal getName]"
    }
    if {[$master isSequential] && $driver ne "" && [[$driver getMaster] isSequential]} {
      lappend chained "[$inst getName]/[$terminal getName]"
    }
  }
  if {[$master isSequential]} {
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach load [[$pin getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD" || [llength [[$pin getNet] getBTerms]]} {
          lappend chained "[$inst getName]/[[$pin getMTerm] getName]"
        }
      }
    }
  }
}
judge spare-ties [expr {[llength $spares] > 0 && ![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] inputs not on a tie cell: [join [lrange $loose 0 5] {, }]" : "every spare input on a tie cell"}]
judge spare-scan [expr {![llength $chained]}] \
  [expr {[llength $chained] ? "on a chain: [join [lrange [lsort -unique $chained] 0 5] {, }]" : "no spare flop on a scan chain"}]

# Utilization as the plan counts it
# Cells with signal pins and macros over the core, a partition counting as
# a macro at the top.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.2f%%, %.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core" [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {[info exists core_utilization]} {
  judge utilization [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
    [format "%s, target %.0f%%" $detail [expr {100 * $core_utilization}]]
} else {
  puts "check_physical: utilization $detail, no target at this level"
}

if {$failures} {
  puts "check_physical: $level FAILED, $failures checks"
  exit 1
}
puts "check_physical: $level passed"
