# Clock latency balancing

set block [ord::get_db_block]
set db [ord::get_db]

# Read each hardened block's own clock latency from its slow view
# The top's registers must meet the blocks' registers, which sit that far
# behind the blocks' clock pins.
proc block_latency {master} {
  set file [open build/$master/views/${master}_slow.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match value]} {
    error "build/$master/views/${master}_slow.lib has no clock tree path"
  }
  return $value
}

# Collect the clock sinks by the net that feeds them
# A leaf net feeds only registers and macros. Its sinks' mean arrival, with a
# block's own latency added, is what the balancing moves.
proc sink_arrival {pin} {
  set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  set master [[$pin getInst] getMaster]
  if {[$master getName] in $::design_blocks} {
    set arrival [expr {$arrival + [dict get $::block_latencies [$master getName]]}]
  }
  return $arrival
}
proc is_clock_sink {pin} {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk CLK A_CLK B_CLK}}]
  }
  return [expr {[$master isSequential] && [[$pin getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}]
}
proc collect_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]] && ![string match clk_* [$net getName]]} continue
    set sinks {}
    set others 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      if {[is_clock_sink $pin]} {
        lappend sinks $pin
      } else {
        incr others
      }
    }
    if {[llength $sinks] && !$others} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}
set block_latencies {}
foreach name $design_blocks {
  dict set block_latencies $name [block_latency $name]
}

# Split clock nets over the kit's fanout
# The builder left the clk_axi root driving 16 branches of an H-tree whose
# upper levels were too short for buffers (run 7). A tree net with more than
# eight loads gets them in groups of eight, west to east, each group behind
# a buffer of the tree's kind at its centre, before the arrivals are read.
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || [llength [$net getBTerms]]} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $loads]
  set count [expr {([llength $loads] + 7) / 8}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $count}] [expr {($group + 1) * [llength $loads] / $count - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "clksplit_$split"]
    set branch [odb::dbNet_create $block "clknet_split_$split"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sx 0
    set sy 0
    foreach pin $members {
      lassign [$pin getAvgXY] found x y
      incr sx $x
      incr sy $y
      $pin disconnect
      $pin connect $branch
    }
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "balance: [$net getName] had [llength $loads] loads, now $count"
}
if {$split} {
  detailed_placement -max_displacement {1000 300}
  estimate_parasitics -placement
}
estimate_parasitics -placement
set leaves [collect_leaves]

# Pick the target from the registers' own arrivals
# The median register, blocks' registers counted each, sets the target, so
# that most registers stay where the tree put them.
set weighted {}
dict for {name sinks} $leaves {
  foreach pin $sinks {
    set weight 1
    set master [[$pin getInst] getMaster]
    if {[$master getName] in $design_blocks} {
      set weight $balance_block_registers
    }
    lappend weighted [list [sink_arrival $pin] $weight]
  }
}
set weighted [lsort -real -index 0 $weighted]
set total 0
foreach entry $weighted {
  incr total [lindex $entry 1]
}
set count 0
foreach entry $weighted {
  incr count [lindex $entry 1]
  if {$count * 2 >= $total} {
    set target [lindex $entry 0]
    break
  }
}
puts "balance: target arrival [format %.3f $target] ns at the slow corner"

# Find the clock port behind a net
proc net_clock_port {net} {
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
  return ""
}

# Delay the early leaves
# A chain of delay cells, then buffers for the remainder, goes in front of
# the leaf's driver, or in front of the sink itself where a clock gate
# drives it alone. A second pass trims what the first left.
proc balance_pass {pass} {
  global block db target balance_tolerance balance_delay_cell balance_delay_step
  global balance_buffer_cell balance_buffer_step balance_clocks
  set added 0
  set moved 0
  estimate_parasitics -placement
  dict for {name sinks} [collect_leaves] {
    set net [$block findNet $name]
    if {[net_clock_port $net] ni $balance_clocks} continue
    set sum 0.0
    foreach pin $sinks {
      set sum [expr {$sum + [sink_arrival $pin]}]
    }
    set shift [expr {$target - $sum / [llength $sinks]}]
    if {$shift < $balance_tolerance} continue
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
      set load [$driver findITerm A]
    } elseif {[llength $sinks] == 1} {
      set load [lindex $sinks 0]
    } else {
      puts "balance: $name is driven by a gate and has [llength $sinks] sinks, left as it is"
      continue
    }
    set cells {}
    set delay $shift
    if {$pass == 1} {
      for {} {$delay >= $balance_delay_step} {set delay [expr {$delay - $balance_delay_step}]} {
        lappend cells $balance_delay_cell
      }
    }
    for {} {$delay >= $balance_buffer_step} {set delay [expr {$delay - $balance_buffer_step}]} {
      lappend cells $balance_buffer_cell
    }
    if {![llength $cells]} continue
    set source [$load getNet]
    lassign [$load getAvgXY] found x y
    set index 0
    foreach master $cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] "balance${pass}_${moved}_$index"]
      set output [odb::dbNet_create $block "balance${pass}_net_${moved}_$index"]
      $output setSigType CLOCK
      [$inst findITerm A] connect $source
      [$inst findITerm X] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set source $output
      incr index
      incr added
    }
    $load disconnect
    $load connect $source
    incr moved
  }
  detailed_placement -max_displacement {1000 300}
  global_connect
  puts "balance: pass $pass put $added cells in front of $moved leaves"
}
balance_pass 1
balance_pass 2

# Report the spread that is left
estimate_parasitics -placement
set arrivals {}
set named {}
dict for {name sinks} [collect_leaves] {
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    lappend arrivals $arrival
    lappend named [list $arrival [[$pin getInst] getName]]
  }
}
set arrivals [lsort -real $arrivals]
foreach entry [lrange [lsort -real -index 0 $named] 0 4] {
  puts "balance: early sink [lindex $entry 1] at [format %.3f [lindex $entry 0]] ns"
}
set size [llength $arrivals]
puts "balance: sink arrivals [format %.3f [lindex $arrivals 0]] to [format %.3f [lindex $arrivals end]] ns, middle 90% [format %.3f [lindex $arrivals [expr {$size / 20}]]] to [format %.3f [lindex $arrivals [expr {$size * 19 / 20}]]] ns"
