# Scan insertion

source flow/common.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Find the scan ports, each behind a buffer
set scan_en [buffer_port scan_en]
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set chains [expr {$ports - $scan_chains_elsewhere}]

# Keep the reset synchronizers off the chains
# Their outputs drive asynchronous resets, which shifting would pulse.
if {![info exists scan_excluded]} {
  set scan_excluded {^$}
}

# Swap every flop for its scan twin
# The twins have two more pins, so each flop is rebuilt under its own name
# rather than swapped in place. Overlaps are legalized below.
set flops {}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  } elseif {[[$inst getMaster] isSequential] && [regexp $scan_excluded [$inst getName]]} {
    puts "scan: [$inst getName] stays off the chains"
  } elseif {[dict exists $scan_flop_map $name]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
set chain_flops {}
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
      dict set nets [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  [$scan findITerm SCE] connect $scan_en
  lappend chain_flops $scan
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Give every scan output a net
set link 0
foreach inst $chain_flops {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_link_$link"]
    incr link
  }
}

# Free the scan outputs from their tie cell
# Synthesis ties the unused outputs to one tie cell, so the ports leave its
# net and the cell goes when nothing else reads it.
set tied [[$block findBTerm "scan_out\[0\]"] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}
set ties {}
foreach pin [$tied getITerms] {
  if {[$pin isOutputSignal]} {
    lappend ties [$pin getInst]
  }
}
if {[llength [$tied getITerms]] == [llength $ties]} {
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied
}

# Share out the tie cells
# Synthesis ties each constant from one cell, whose net then reaches hundreds
# of flop and SRAM pins with a slew that repair leaves alone, since the net is
# constant. The pins are taken in groups, each from a tie cell of its own that
# is put at the group's first pin and legalized beside it.
# A group of cell pins holds at most tie_fanout pins, all within tie_span of
# its first pin: a tie cell's output diffusion is below the kit's deck's
# 0.16 um2 for a diode, so a tie net has no protection, and the stricter
# antenna deck marked a register on a tie net whose pins lay 1.3 mm apart,
# u_solver/u_levinson/resp_wr_data[13]_reg, at a cumulative ratio of 200.8
# against 200 (run 19a). Each group starts at the first pin left in the order
# of row bins and x, and takes the nearest pins left within tie_span, so that
# a group does not end where the order steps from one row bin to the next.
# A group of macro pins holds the pins of one macro that lie within
# tie_macro_span of its first pin along the macro's edge: the write mask bits
# and their BIST twins stand side by side, 1.4 to 1.6 um apart. Pins farther
# apart get a tie cell each, since a shared net would run along the macro's
# pin row, where global routing has no track (the window memory's tied pins
# in run 7). The route stage moves these tie cells into the pin-side halo
# (flow/block_antennas.tcl).
proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}
proc cell_groups {entries} {
  global tie_fanout tie_span
  set span [ord::microns_to_dbu $tie_span]
  set grid [dict create]
  for {set i 0} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries $i] x y
    dict lappend grid "[expr {$x / $span}],[expr {$y / $span}]" $i
  }
  set used [lrepeat [llength $entries] 0]
  set groups {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    if {[lindex $used $i]} continue
    lassign [lindex $entries $i] sx sy pin
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$sx / $span + $dx}],[expr {$sy / $span + $dy}]"
        if {![dict exists $grid $key]} continue
        foreach j [dict get $grid $key] {
          if {[lindex $used $j] || $j == $i} continue
          lassign [lindex $entries $j] x y
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$distance <= $span} {
            lappend near [list $distance $j]
          }
        }
      }
    }
    set group [list $pin]
    lset used $i 1
    foreach entry [lrange [lsort -integer -index 0 [lsort -integer -index 1 $near]] 0 [expr {$tie_fanout - 2}]] {
      set j [lindex $entry 1]
      lappend group [lindex $entries $j 2]
      lset used $j 1
    }
    lappend groups $group
  }
  return $groups
}
proc macro_groups {entries} {
  global tie_fanout tie_macro_span
  set span [ord::microns_to_dbu $tie_macro_span]
  set groups {}
  set group {}
  foreach entry $entries {
    lassign $entry macro x y pin
    if {[llength $group] == $tie_fanout || ([llength $group] > 0 && ($macro ne $group_macro || abs($x - $group_x) + abs($y - $group_y) > $span))} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      lassign [list $macro $x $y] group_macro group_x group_y
    }
    lappend group $pin
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}
# The pins of every tie net of one constant are pooled, since synthesis
# leaves a tie cell in each module, and the groups are shared out over that
# constant's tie cells, with new ones for the groups left.
set split 0
set tie_groups 0
foreach constant {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  set cells {}
  set macros {}
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne $constant} continue
    set output [lindex [$tie getITerms] [lsearch -exact [lmap pin [$tie getITerms] {$pin isOutputSignal}] 1]]
    set net [$output getNet]
    # A tie net that reaches ports (constant outputs) keeps its cell
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend ties [list $tie $output $net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [pin_xy $pin] x y
      if {[[[$pin getInst] getMaster] isBlock]} {
        lappend macros [list [[$pin getInst] getName] $x $y $pin]
      } else {
        lappend cells [list [expr {int([um $y] / $scan_row_bin)}] $x $y $pin]
      }
    }
  }
  if {![llength $ties]} continue
  set cells [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $cells]] {lrange $entry 1 end}]
  set macros [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $macros]]]
  set groups [concat [macro_groups $macros] [cell_groups $cells]]
  lassign [lindex $ties 0] first_tie first_output first_net
  for {set index 0} {$index < max([llength $groups], [llength $ties])} {incr index} {
    if {$index < [llength $ties]} {
      lassign [lindex $ties $index] tie output net
    } else {
      set tie [odb::dbInst_create $block [$first_tie getMaster] "[$first_tie getName]_split$split"]
      set net [odb::dbNet_create $block "[$first_net getName]_split$split"]
      [$tie findITerm [[$first_output getMTerm] getName]] connect $net
      incr split
    }
    if {$index >= [llength $groups]} {
      # A tie cell left over
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      continue
    }
    set group [lindex $groups $index]
    foreach pin $group {
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    $tie setLocation {*}[pin_xy [lindex $group 0]]
    $tie setPlacementStatus PLACED
    incr tie_groups
  }
}
puts "scan: $split tie cells added, $tie_groups tie nets: at most $tie_fanout cell pins within $tie_span um, macro pins within $tie_macro_span um"

# Find each flop's clock port
# The clock net is traced back through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      foreach input {A CLK} {
        set source [[$pin getInst] findITerm $input]
        if {$source ne "NULL"} {
          set next [$source getNet]
          break
        }
      }
    }
    set net $next
  }
  error "[$inst getName]: no clock port found"
}
set domains {}
foreach inst $chain_flops {
  dict lappend domains [clock_port $inst] $inst
}

# Share the chains out by domain
# Each domain gets the fewest chains that keep it under the limit, and the
# largest domain takes the rest, so that no chain mixes clocks.
set shares {}
set given 0
dict for {clock insts} $domains {
  set count [expr {([llength $insts] + $scan_chain_limit - 1) / $scan_chain_limit}]
  dict set shares $clock $count
  incr given $count
}
if {$given > $chains} {
  error "the domains need $given chains, the ports give $chains"
}
set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $domains] end-1]
dict incr shares $largest [expr {$chains - $given}]

# Split each domain into columns, one a chain
# Each chain runs north through the west half of its column and back south
# through the east half, so that both ends lie at the south edge, where the
# scan ports are.
proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}
proc snake {insts bin direction} {
  set keyed {}
  foreach inst $insts {
    set row [expr {int([um [y_of $inst]] / $bin)}]
    set x [x_of $inst]
    if {($row % 2) != ($direction eq "north" ? 0 : 1)} {
      set x [expr {-$x}]
    }
    lappend keyed [list [expr {$direction eq "north" ? $row : -$row}] $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
set orders {}
set placed_orders {}
dict for {clock insts} $domains {
  set count [dict get $shares $clock]
  set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $insts]
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat [snake [lrange $column 0 [expr {$half - 1}]] $scan_row_bin north] \
                      [snake [lrange $column $half end] $scan_row_bin south]]
    if {[llength $order] > $scan_chain_limit} {
      error "a $clock chain holds [llength $order] flops, limit $scan_chain_limit"
    }

    # Keep a synchronizer's first stage off the chain's end
    # That stage can go metastable, and the crossing check fails a chain
    # output that it drives. A register that already drives a port stays
    # off the end too, since the scan output would then share its net, and
    # the netlist would join the two ports by an assign.
    proc drives_port {inst} {
      set net [[$inst findITerm Q] getNet]
      return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    }
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ([regexp $scan_end_forbidden [[lindex $order $end] getName]] || [drives_port [lindex $order $end]])} {
      incr end -1
    }
    if {$end < 0} {
      error "a $clock chain holds only synchronizer stages and port registers"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend placed_orders [list [x_of [lindex $column 0]] $clock $order]
  }
}

# Number the chains by clock, then from west to east
# The constraints time each scan port against its chain's clock, so the
# clocks take fixed port numbers in the order that the settings give.
if {![info exists scan_clock_order]} {
  set scan_clock_order [dict keys $domains]
}
set keyed {}
foreach entry $placed_orders {
  set rank [lsearch -exact $scan_clock_order [lindex $entry 1]]
  if {$rank < 0} {
    error "clock [lindex $entry 1] is missing from scan_clock_order"
  }
  lappend keyed [list $rank {*}$entry]
}
set placed_orders [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $entry 1 end}]
foreach entry $placed_orders {
  lappend orders [lindex $entry 2]
  lappend order_clocks [lindex $entry 1]
}

# Stitch the chains
set chain 0
foreach order $orders {
  set previous [buffer_port "scan_in\[$chain\]" [[lindex $order 0] getLocation]]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  buffer_port "scan_out\[$chain\]" [[lindex $order end] getLocation]
  puts "scan: chain $chain ([lindex $order_clocks $chain]) holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# Read timing and constraints
# The scan enable is left free, so that repair buffers its net and times the
# shift paths, which sign-off's shift mode holds by case analysis.
read_timing slow
read_constraints func
add_clock_margin
free_test_ports
set_wire_parasitics
set_routing_layers -signal $route_layers

# Legalize the larger flops and move the scan pins to their chains
detailed_placement -max_displacement {1000 300}
source flow/pins_$level.tcl
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/scan_legal.rpt

# Buffer the scan enable and the chain links
estimate_parasitics -placement
repair_design -match_cell_footprint {*}$::repair_margins
detailed_placement -max_displacement {1000 300}
check_placement -verbose -report_file_name $build/reports/scan_legal.rpt
global_connect

# Report setup at the slow corner
estimate_parasitics -placement
set report $build/reports/scan_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [worst_slack -max]
set tns [total_negative_slack -max]
report_design_area
puts "scan: slow corner setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns"

write_checkpoint scan
