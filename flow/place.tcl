# Placement

source flow/common.tcl
read_db $build/pdn.odb
read_timing slow
read_constraints func
add_clock_margin
set_wire_parasitics
set_routing_layers -signal $route_layers

# Place cells, then pins next to them
# Chain pins are fixed by the floorplan, the rest follow their cells.
global_placement -skip_io -density $place_density
source flow/pins_$level.tcl

# Buffer every port
# buffer_ports passes over an input under case analysis, so the static test
# inputs are freed first. Ports with no logic yet, and outputs tied to a
# constant, are left to scan stitching (buffer_port).
free_test_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -timing_driven -density $place_density

# Pull each memory's own logic into the column beside its pins
# Global placement weighs wire length alone, and a capture strip is no wall
# to it, so it spread each capture memory's wrapper and BIST collar over the
# columns of the other strips: the collar's compare tree then took the
# memory's read data across one to three strips on Metal5, the only layer
# free over them. In the top's run 11 trial that traffic overflowed 415
# edges of the closing global route, and the detours put setup at -10.6 ns
# on a collar's compare tree. Each cell of a group named in column_groups is
# moved into the column east of its memory, at its own height within the
# memory's span, and legalization spreads them there.
if {[info exists column_groups]} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {macro_name prefixes} $column_groups {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      error "column_groups: no instance $macro_name"
    }
    set box [$macro getBBox]
    set x0 [expr {[$box xMax] + [ord::microns_to_dbu $macro_pin_halo]}]
    set x1 [expr {$x0 + [ord::microns_to_dbu $collar_column]}]
    set moved 0
    set kept 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set match 0
      foreach prefix $prefixes {
        if {[string match $prefix* $name]} {
          set match 1
        }
      }
      if {!$match || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set y_in [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      if {$x >= $x0 && $x + $width <= $x1 && $y == $y_in} {
        incr kept
        continue
      }
      set x_in [expr {$x0 + (($x1 - $x0 - $width) / 2 / $site_width) * $site_width}]
      $inst setLocation $x_in $y_in
      incr moved
    }
    puts "place: $moved cells of [join $prefixes {, }] moved into the column beside $macro_name, $kept already there"
  }
}

# Repair slew, load and setup
estimate_parasitics -placement
repair_design -match_cell_footprint {*}$::repair_margins
puts "place: setup WNS [format %.3f [worst_slack -max]] ns before repair"
repair_timing -setup -sequence unbuffer,sizeup,swap -max_passes 200

# Legalize
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/place_legal.rpt

# Fail on an illegal macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Fail on an unconnected supply pin
# Repair adds cells, so the supply rules are applied again first.
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_$net.rpt
}

# Report setup at the slow corner
estimate_parasitics -placement
set report $build/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Fail on an unconstrained endpoint
# An output that a hardened block drives and still shows here has no arc in
# the block's view (the partitions' scan outputs before stitching), so it is
# reported and passed over.
tee -variable setup_problems -quiet {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -no_clock}
set file [open $report a]
puts $file $setup_problems
close $file
set faults {}
set section ""
foreach line [split $setup_problems "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning} $line]} {
    set section other
    lappend faults $line
  } elseif {$section eq "endpoints" && [string trim $line] ne ""} {
    set name [string trim $line]
    set port [$block findBTerm $name]
    set excused 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
          set excused 1
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
    if {$excused} {
      puts "place: $name is driven by a block pin without arcs"
    } else {
      lappend faults $name
    }
  }
}
if {[llength $faults]} {
  puts $setup_problems
  error "check_setup: [join [lrange $faults 0 9] {, }]"
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [open $build/reports/place_summary.txt w]
puts $summary "setup_wns_ns [format %.3f $wns]"
puts $summary "setup_tns_ns [format %.3f $tns]"
close $summary
report_design_area
puts "place: slow corner setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns"

write_checkpoint place
