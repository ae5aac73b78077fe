# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/config/$level.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0
puts "check_floorplan: $level, $database"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: $name ok ($detail)"
  } else {
    puts "check_floorplan: $name FAILED ($detail)"
    incr failures
  }
}

# Core and sorted instances
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set macros {}
set cells {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^sg13g2_(decap|fill)} [$master getName]]} {
    lappend cells $inst
    if {[$master isSequential]} {
      incr flops
    }
  }
}

# Utilization as sign-off counts it
# Standard cells with signal pins and macros over the core, decap and fill left out.
set used 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$used / $core_area}]
if {[info exists core_utilization]} {
  set low [expr {$core_utilization / $cell_growth - 0.06}]
  judge utilization [expr {$utilization >= $low && $utilization <= $core_utilization + 0.005}] \
    [format "%.1f%% placed, %.1f%% to %.1f%% before the tree and scan" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $core_utilization}]]
  set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
  judge aspect [expr {abs($aspect - $core_aspect) < 0.01}] [format "height over width %.3f" $aspect]
} else {
  # Judge the top by the density of its free rows, since the partitions fill
  # most of its core.
  set cell_area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
      set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - [um $dx] * [um $dy]}]
      }
    }
  }
  set density [expr {$cell_area / $free}]
  judge utilization [expr {$density <= $row_density_limit}] [format "%.1f%% of the core, cells fill %.1f%% of the free rows, limit %.0f%%" [expr {100 * $utilization}] [expr {100 * $density}] [expr {100 * $row_density_limit}]]
}

# Legal placement
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Macros inside the core, on the grid and apart
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box yMin]] < $core_y0 - 0.001 || [um [$box xMax]] > $core_x1 + 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "[llength $macros] legal"}]

# Keep-outs around macros
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $macro_halo + 0.001}]
  set y0 [expr {[um [$box yMin]] - $macro_halo + 0.001}]
  set x1 [expr {[um [$box xMax]] + $macro_halo - 0.001}]
  set y1 [expr {[um [$box yMax]] + $macro_halo - 0.001}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMin]] < $x1 && [um [$cell_box xMax]] > $x0 && [um [$cell_box yMin]] < $y1 && [um [$cell_box yMax]] > $y0} {
      incr intruders
    }
  }
}
judge keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pin sides
proc pin_side {port} {
  global die
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc pin_y {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}
set wrong {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set name [$port getName]
  if {$level eq "erl_corr"} {
    set side [expr {[string match chain_in_* $name] ? "west" : [string match chain_out_* $name] ? "east" : "south"}]
  } else {
    set side [expr {[regexp {^(cap_|clk_cap$|rst_cap_n$)} $name] ? "west" : "south"}]
  }
  if {[pin_side $port] ne $side} {
    lappend wrong "$name [pin_side $port]"
  }
}
judge pin-sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "all on their edges"}]

# Routing layers
# Signal pins stay on Metal5 or below, supply pins on the level's top metals.
set top_signal [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set wrong {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$port getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_signal} {
        lappend wrong "[$port getName] on [$layer getName]"
      }
      if {[$port getSigType] in {POWER GROUND} && [$layer getName] ni $supply_pin_layers} {
        lappend wrong "[$port getName] on [$layer getName]"
      }
    }
  }
}
set last [lindex [split $route_layers -] end]
if {$last ne "Metal5"} {
  lappend wrong "flow routes up to $last"
}
judge layers [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lsort -unique $wrong] ", "] : "signals to Metal5, supply on $supply_pin_layers"}]

# Macro placement and orientation
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
set wrong {}
if {$level eq "erl_corr"} {
  foreach inst $macros {
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_2P_* [master_of $inst]]} {
      set delay_box $box
      if {[$inst getOrient] ne "R90" || abs([um [$box xMin]] - $core_x0) > 0.001} {
        lappend wrong "delay line [$inst getOrient] at x [um [$box xMin]]"
      }
    } else {
      set lags_box $box
      if {[$inst getOrient] ne "MXR90" || $core_x1 - [um [$box xMax]] > 0.5} {
        lappend wrong "lag results [$inst getOrient] at x [um [$box xMax]]"
      }
    }
    if {$core_y1 - [um [$box yMax]] > 3.78} {
      lappend wrong "[$inst getName] [expr {$core_y1 - [um [$box yMax]]}] um below the north edge"
    }
  }
  set strip_bottom [expr {min([um [$delay_box yMin]], [um [$lags_box yMin]])}]
  foreach port [$block getBTerms] {
    if {![regexp {^chain_in_data\[(\d+)\]$} [$port getName] match bit]} continue
    set partner [$block findBTerm "chain_out_data\[$bit\]"]
    if {abs([pin_y $port] - [pin_y $partner]) > 0.001} {
      lappend wrong "chain bit $bit at [pin_y $port] and [pin_y $partner]"
    }
    if {[pin_y $port] > $strip_bottom} {
      lappend wrong "chain bit $bit beside a strip"
    }
  }
} else {
  set partitions {}
  foreach inst $macros {
    set box [$inst getBBox]
    switch -glob [master_of $inst] {
      erl_corr {
        lappend partitions [list [um [$box xMin]] $inst]
        if {[$inst getOrient] ne "R0" || $core_y1 - [um [$box yMax]] > 3.78} {
          lappend wrong "[$inst getName] [$inst getOrient] off the north edge"
        }
      }
      RM_IHPSG13_1P_256x48_* {
        if {[$inst getOrient] ne "R90" || [um [$box xMax]] > $core_x0 + 0.3 * ($core_x1 - $core_x0)} {
          lappend wrong "[$inst getName] [$inst getOrient] away from the west end"
        }
      }
      default {
        if {[$inst getOrient] ne "MX" || [um [$box yMin]] - $core_y0 > 0.001} {
          lappend wrong "[$inst getName] [$inst getOrient] off the south edge"
        }
      }
    }
  }
  set previous {}
  foreach entry [lsort -real -index 0 $partitions] {
    set inst [lindex $entry 1]
    if {$previous ne ""} {
      set channel [expr {[um [[$inst getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]
      if {$channel > 25.0 || $channel < 0} {
        lappend wrong "channel of $channel um before [$inst getName]"
      }
      if {[string compare [$previous getName] [$inst getName]] > 0} {
        lappend wrong "[$inst getName] west of [$previous getName]"
      }
    }
    set previous $inst
  }
  if {[llength $partitions] != 4} {
    lappend wrong "[llength $partitions] partitions"
  }
}
judge macro-placement [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros where the plan puts them"}]

# Scan chains
# Stitched chains are traced from each scan input, through buffers, from
# flop to flop to a scan output. Before stitching, the chains that the ports
# allow must hold every flop.
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc scan_ports {net} {
  set found [lmap port [$net getBTerms] {$port getName}]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_ports [$output getNet]]
        }
      }
    }
  }
  return $found
}
set inputs {}
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]]} {
    lappend inputs $port
  }
}
set stitched 0
foreach port $inputs {
  if {[$port getNet] ne "NULL" && [llength [scan_loads [$port getNet]]]} {
    set stitched 1
  }
}
if {$stitched} {
  set wrong {}
  set lengths {}
  set chained 0
  foreach port $inputs {
    set net [$port getNet]
    if {$net eq "NULL"} {
      lappend wrong "[$port getName] is not connected"
      continue
    }
    set length 0
    set last ""
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1 || $length > $flops} break
      set last [lindex $next 0]
      incr length
      set net [[$last findITerm Q] getNet]
    }
    set ends [lsearch -all -inline [scan_ports $net] scan_out*]
    if {[llength $next] > 1} {
      lappend wrong "[$port getName] forks after $length flops"
    } elseif {![llength $ends]} {
      lappend wrong "[$port getName] reaches no scan output"
    }
    if {$length > 400} {
      lappend wrong "[$port getName] holds $length flops"
    }
    if {$last ne "" && [info exists scan_end_forbidden] && [regexp $scan_end_forbidden [$last getName]]} {
      lappend wrong "[$port getName] ends on a synchronizer's first stage"
    }
    lappend lengths $length
    incr chained $length
  }
  if {$chained != $flops} {
    lappend wrong "$chained of $flops flops chained"
  }
  judge scan [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $inputs] chains of [join $lengths {, }] flops, limit 400"}]
} else {
  set chains [expr {[llength $inputs] - $scan_chains_elsewhere}]
  set longest [expr {$chains ? int(ceil(double($flops) / $chains)) : $flops}]
  judge scan [expr {$chains > 0 && $longest <= 400}] "$flops flops in $chains chains, at least $longest a chain, limit 400"
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
