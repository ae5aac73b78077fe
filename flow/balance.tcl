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
  global arrival_cache
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {[info exists arrival_cache] && [dict exists $arrival_cache $name]} {
    return [dict get $arrival_cache $name]
  }
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set master [[$pin getInst] getMaster]
  if {[$master getName] in $::design_blocks} {
    set arrival [expr {$arrival + [dict get $::block_latencies [$master getName]]}]
  }
  if {[info exists arrival_cache]} {
    dict set arrival_cache $name $arrival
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

# Find a tree cell's clock input and output
proc tree_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}
proc tree_output {inst} {
  foreach name {X GCLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}
proc is_tree_cell {pin} {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    return 0
  }
  return [expr {[regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [$master getName]] && [$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}}]
}

# Find how much later every sink below a net may arrive
# A sink needs the gap from its arrival to the target, a tree cell the least
# that its own net's sinks need.
proc net_need {net} {
  global target need_cache
  set name [$net getName]
  if {[dict exists $need_cache $name]} {
    return [dict get $need_cache $name]
  }
  set need ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[is_clock_sink $pin]} {
      set value [expr {$target - [sink_arrival $pin]}]
    } elseif {[is_tree_cell $pin] && [tree_output [$pin getInst]] ne "NULL"} {
      set value [net_need [tree_output [$pin getInst]]]
    } else {
      continue
    }
    if {$need eq "" || $value < $need} {
      set need $value
    }
  }
  if {$need eq ""} {
    set need 0.0
  }
  dict set need_cache $name $need
  return $need
}

# Put a chain of cells in front of a tree cell's clock input
proc insert_chain {pin cells pass} {
  global block db chains
  set source [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set index 0
  foreach master $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] "balance${pass}_${chains}_$index"]
    set output [odb::dbNet_create $block "balance${pass}_net_${chains}_$index"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set source $output
    incr index
  }
  $pin disconnect
  $pin connect $source
  incr chains
}

# Delay each branch as high in the tree as its sinks allow
# A delay that every sink below a tree cell needs goes in front of that cell,
# so that the sinks share it. Chains in front of each leaf (runs 7 to 14)
# gave every pair of leaves 3 to 4 ns of clock path of their own, which 5%
# OCV turned into about 0.4 ns of setup, and their wires spread the port
# registers of clk_axi over 1.4 ns. A sink on a net that also feeds tree
# cells gets a chain of its own. The first pass uses delay cells and
# buffers, the second buffers alone to trim.
proc balance_branch {net done pass} {
  global balance_tolerance balance_delay_cell balance_delay_step
  global balance_buffer_cell balance_buffer_step added target
  foreach pin [$net getITerms] {
    if {[is_clock_sink $pin]} {
      set output NULL
      set extra [expr {$target - [sink_arrival $pin] - $done}]
    } elseif {[is_tree_cell $pin]} {
      set output [tree_output [$pin getInst]]
      if {$output eq "NULL"} continue
      set extra [expr {[net_need $output] - $done}]
    } else {
      continue
    }
    set shift 0.0
    if {$extra >= $balance_tolerance} {
      set cells {}
      set delay $extra
      if {$pass == 1} {
        for {} {$delay >= $balance_delay_step} {set delay [expr {$delay - $balance_delay_step}]} {
          lappend cells $balance_delay_cell
          set shift [expr {$shift + $balance_delay_step}]
        }
      }
      for {} {$delay >= $balance_buffer_step} {set delay [expr {$delay - $balance_buffer_step}]} {
        lappend cells $balance_buffer_cell
        set shift [expr {$shift + $balance_buffer_step}]
      }
      if {[llength $cells]} {
        insert_chain $pin $cells $pass
        incr added [llength $cells]
      }
    }
    if {$output ne "NULL"} {
      balance_branch $output [expr {$done + $shift}] $pass
    }
  }
}
proc balance_pass {pass} {
  global block balance_clocks need_cache arrival_cache added chains
  estimate_parasitics -placement

  # Read every arrival before the first chain goes in
  set need_cache {}
  set arrival_cache {}
  set roots {}
  foreach clock $balance_clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "balance: no clock port $clock"
    }
    lappend roots [$port getNet]
    net_need [$port getNet]
  }
  set added 0
  set chains 0
  foreach root $roots {
    balance_branch $root 0.0 $pass
  }
  unset arrival_cache
  detailed_placement -max_displacement {1000 300}
  global_connect
  puts "balance: pass $pass put $added cells in $chains chains"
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
