# Timing ECO on the routed database
# The stage runs in up to three rounds, each a session of its own, since
# extraction drops the router's patches from the database in memory. Round 1
# repairs the routed database on its extraction. Each later round reads the
# round before on a fresh extraction and repairs again only where timing
# still misses or a pin is over its slew or load limit: the partition's first
# round left hold at -0.016 ns at the fast corner where repair had read
# +0.060 ns, since the new hold buffers' wires were estimated longer than
# they were routed. Round N writes ecoN, and the last round writes eco.

source flow/common.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_last_round 3
set eco_input [expr {$eco_round == 1 ? "route" : "eco[expr {$eco_round - 1}]"}]
set eco_output [expr {$eco_round == $eco_last_round ? "eco" : "eco$eco_round"}]
set eco_tag [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]

# Pass the last result on where the level runs fewer rounds
# A level runs eco_rounds rounds, and one more that repairs only where the
# last of them leaves a miss: the top's second round in run 22 left one
# memory input, u_capture/u_buffer2/g_256x48.u_macro/A_DIN[7], at 0.615 ns
# of slew against 0.595 ns, where round 1's extraction had read it within
# its limit.
if {$eco_round > [expr {[info exists eco_rounds] ? $eco_rounds : 2}] + 1} {
  puts "$eco_tag: the level runs fewer rounds, $eco_input passed on"
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  file copy -force $build/$eco_input.spef $build/$eco_output.spef
  foreach report {summary.txt timing.rpt} {
    file copy -force $build/reports/${eco_input}_$report $build/reports/${eco_output}_$report
  }
  exit
}
read_db $build/$eco_input.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints func
free_test_ports
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics
# Placement estimates come first and the extraction then replaces them, so
# that every net that repair adds or changes gets a wire estimate. Without
# them repair timed its new fanout buffers on rx_operand with no wire, and
# the lane paths read 0.75 ns worse once extracted.
estimate_parasitics -placement
read_corner_parasitics $build/$eco_input.spef {slow fast}
proc report_slack {label} {
  global eco_tag
  foreach corner {slow fast} {
    puts "$eco_tag: $label, $corner corner setup WNS [format %.3f [worst_slack -corner $corner -max]] ns, hold WNS [format %.3f [worst_slack -corner $corner -min]] ns"
  }
}
report_slack "before repair"
proc write_summary {markers antennas} {
  global build eco_output
  set summary [open $build/reports/${eco_output}_summary.txt w]
  foreach corner {slow fast} {
    puts $summary "${corner}_setup_wns_ns [format %.3f [worst_slack -corner $corner -max]]"
    puts $summary "${corner}_hold_wns_ns [format %.3f [worst_slack -corner $corner -min]]"
  }
  puts $summary "router_violations $markers"
  puts $summary "antenna_nets $antennas"
  close $summary
  report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $build/reports/${eco_output}_timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $build/reports/${eco_output}_timing.rpt
}

# A later round passes the round before on unchanged where timing is met
# and no pin is over its slew or load limit on the extracted routes: run 10's
# partition passed round 2 with the lag memory's A_DIN[26] at 0.64 ns of slew
# against the macro's 0.60, where round 1's repair had judged the net on its
# estimated wire
# Note the pins over their slew limit on the extracted routes, before repair
# replaces the extraction with its own wire estimates
proc extracted_slew_violators {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}
set slew_pins [extracted_slew_violators]
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0 && [llength $slew_pins] == 0} {
  error "$eco_tag: $slew_violations slew violations counted, but [llength $slew_pins] pins read from the report"
}
# Note the drivers over their load limit on the extracted routes too
# Repair judged them on its own estimate: in run 16 the top's first round
# left 5 drivers over their load limit, and its second round, which read
# only slew, changed nothing. Each such driver is made stronger or split
# below, as a pin over its slew limit is.
tee -variable text -quiet {report_check_types -max_capacitance -violators}
set cap_pins {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin]} {
    dict set cap_pins $pin 1
  }
}
set cap_violations [sta::max_capacitance_violation_count]
if {$cap_violations > 0 && [dict size $cap_pins] == 0} {
  error "$eco_tag: $cap_violations load violations counted, but no pin read from the report"
}
foreach pin [dict keys $cap_pins] {
  if {$pin ni $slew_pins} {
    lappend slew_pins $pin
  }
}
puts "$eco_tag: $slew_violations pins over their slew limit, $cap_violations over their load limit"
# A later round also works on where the round before left a router violation
# or a net over the kit's antenna ratio: in trial 20h, round 1 left one net
# over the ratio, and round 2 would have passed it on with a count of none.
set input_markers 0
set input_antennas 0
if {$eco_round > 1} {
  set file [open $build/reports/${eco_input}_summary.txt]
  set text [read $file]
  close $file
  if {![regexp -line {^router_violations (\d+)$} $text match input_markers] || ![regexp -line {^antenna_nets (\d+)$} $text match input_antennas]} {
    error "$eco_tag: no router or antenna count in ${eco_input}_summary.txt"
  }
  puts "$eco_tag: round [expr {$eco_round - 1}] left $input_markers router violations and $input_antennas antenna nets"
}
if {$eco_round > 1 && [worst_slack -corner slow -max] >= 0 && [worst_slack -corner slow -min] >= 0 && [worst_slack -corner fast -min] >= 0
    && $slew_violations == 0 && $cap_violations == 0 && $input_markers == 0 && $input_antennas == 0} {
  puts "$eco_tag: timing met, no repair"
  write_summary 0 0
  file copy -force $build/$eco_input.spef $build/$eco_output.spef
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  exit
}

# Note every cell's place and master, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics
# Slew and load come first, since routed nets on the SRAM pins exceed the
# macros' limits. Repair estimates the wires anew, which read 64 fF on the lag
# memory's outputs where the extraction at maximum RC read 87.6, so it works
# to 80% of each load limit and 90% of each slew limit. The hold margin covers the 20 ps by which sign-off's
# extraction at the fast corner read less than the flow's. Hold is repaired
# last, so that setup repair cannot spend its margin: with setup repaired
# after hold, the partition's fast corner came out at -0.000 ns against the
# 0.06 ns margin asked for.
set eco_hold_margin 0.06
global_route -start_incremental

# Put each register that hangs on a trunk of the tree behind a leaf buffer
# The tree left a few registers on upper nets that run across the south
# region: u_capture/dropped_binary[14]_reg on clknet_3_1_1_clk_cap read 247
# ps of clock slew at the typical corner against 150 ps (run 16). Each such
# register gets a buffer of its own beside it, in the first round only,
# before repair, so that hold repair sees its new arrival. The buffers go in
# after the incremental global route has started, so that the router takes
# their new nets as changed: inserted before it, 4 of 9 new nets that
# legalization did not move got no route guides and were left without
# wires (run 16h).
set leaf_buffers 0
if {$eco_round == 1 && [info exists eco_leaf_trunk_sinks] && $eco_leaf_trunk_sinks} {
  set trunk_pins {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_} [[$driver getInst] getName]]} continue
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[[$pin getMTerm] getName] ne "CLK" || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
      lappend trunk_pins $pin
    }
  }
  foreach pin $trunk_pins {
    set net [$pin getNet]
    set register [$pin getInst]
    incr leaf_buffers
    set name eco_leaf_$leaf_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_leaf_cell] $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $pin disconnect
    $pin connect $leaf
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $leaf
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    puts "$eco_tag: [$register getName] taken off [$net getName] behind $name"
  }
}
puts "$eco_tag: $leaf_buffers registers put behind leaf buffers of their own"
# Estimate the new nets and read the extraction again, since repair stops on
# nets that the database changed under it (EST-0104)
if {$leaf_buffers > 0} {
  estimate_parasitics -placement
  read_corner_parasitics $build/$eco_input.spef {slow fast}
}

repair_design -slew_margin 10 -cap_margin 20
# Setup repair by level
# Removing a buffer joins the global routes of its two nets, and on the
# top's routed database the first removal stopped the stage (GRT-0703, run
# 12a). Without removal, the top's repair strung 38 rebuffer cells in series
# on the solver's recursion, read -0.696 ns on its own estimate and -3.029
# ns on the extraction (run 14b). So the top leaves buffering to its route
# stage, which removes such chains, and the partition repairs as before.
# Here the top only sizes cells up and swaps their inputs, which adds no
# cell: run 21's routed top read -0.129 ns on the solver's recursion, and
# 4 cells sized up and 13 swaps reached +0.117 ns on the extraction. The
# margin of 0.12 ns aims at 1.0.1's signed-off setup slack of +0.118 ns.
if {![info exists eco_repair_setup] || $eco_repair_setup eq "1"} {
  repair_setup
} elseif {$eco_repair_setup eq "skip_buffer_removal"} {
  repair_timing -setup -skip_buffer_removal -max_passes 200
} else {
  repair_timing -setup -sequence sizeup,swap -setup_margin 0.12 -max_passes 200
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0

# Drive harder where the extraction found a pin over its slew limit
# Repair judged these nets on its own estimate, which read the lag memory's
# A_DIN[26] (a buf_1 driving 250 um of wire) under the limit where the
# extraction read 0.64 ns against 0.60 (run 11). The driver of each such net
# is replaced by the same cell two drive strengths up, or the strongest the
# library holds.
proc stronger_master {name} {
  if {![regexp {^(.*)_([0-9]+)$} $name match family drive]} {
    return ""
  }
  set stronger {}
  foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [$master getName] match size] && $size > $drive} {
      lappend stronger $size
    }
  }
  set stronger [lsort -integer $stronger]
  if {[llength $stronger] == 0} {
    return ""
  }
  return ${family}_[lindex $stronger [expr {min(1, [llength $stronger] - 1)}]]
}
# The report prints instance names unescaped, and the database keeps the
# brackets of a register's name escaped (u_capture/u_collar2/bist_addr\[1\]_reg),
# so a pin whose first lookup fails is looked up again on its instance
proc find_pin {block pin_name} {
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}
set no_stronger {}
set upsized {}
foreach pin_name $slew_pins {
  set iterm [find_pin $block $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "$eco_tag: $pin_name is over its slew or load limit and is no cell pin, left as it is"
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "$eco_tag: $pin_name is over its slew or load limit and its net has no driving cell, left as it is"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    puts "$eco_tag: $pin_name is over its slew or load limit and its driver [$inst getName] ($master) has no stronger cell"
    if {![dict exists $upsized [$inst getName]]} {
      dict lappend no_stronger [[$iterm getNet] getName] $pin_name
    }
    continue
  }
  replace_cell [$inst getName] $stronger
  dict set upsized [$inst getName] 1
  # A register held beside a memory's pins is FIRM, and legalization moves
  # no FIRM cell (see below), so a FIRM cell replaced here is made movable
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  puts "$eco_tag: $pin_name over its slew or load limit, driver [$inst getName] $master replaced by $stronger"
}
# Split the loads where the driver has no stronger cell
# In the top's first ECO round of run 13d, 88 of the 129 pins over their
# slew limit hung on nine sg13g2_sdfrbpq_2 registers and ten sg13g2_buf_16,
# for which the library holds no stronger cell, and 117 pins were still over
# after the round. Where such a driver's own output is over its limit, a
# buffer beside the driver takes all its loads, so that the register drives
# only the buffer's input. Where only loads are over, each group of them
# within split_reach of one another gets a buffer at its centre, which
# takes them off the driver's wire.
set split_cell sg13g2_buf_16
set split_reach 100.0
proc pin_location {block pin_name} {
  set iterm [find_pin $block $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Split the wire of a weak driver on a path below the setup margin
# Sizing and swaps cannot speed up a cell that the library holds in one
# drive strength. In run 21's routed top every path below the margin ran
# through u_solver/u_levinson/_36256_, an sg13g2_xnor2_1 that drove 279 um
# of wire to one buffer and took 0.707 ns. Such a driver, with a load more
# than setup_split_reach away, gets a buffer beside it as a driver over its
# slew limit does.
set setup_split_reach 100.0
set setup_splits 0
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.12 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set pin_name [get_full_name $pin]
    set iterm [find_pin $block $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "FIRM" || [string match sg13g2_buf_* $master] || [stronger_master $master] ne ""} continue
    lassign [pin_location $block $pin_name] x y
    set reach 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found lx ly
        if {!$found} {
          lassign [[$load getInst] getLocation] lx ly
        }
        set reach [expr {max($reach, abs([ord::dbu_to_microns $lx] - $x) + abs([ord::dbu_to_microns $ly] - $y))}]
      }
    }
    set net_name [[$iterm getNet] getName]
    if {$reach > $setup_split_reach && !([dict exists $no_stronger $net_name] && $pin_name in [dict get $no_stronger $net_name])} {
      dict lappend no_stronger $net_name $pin_name
      incr setup_splits
      puts "$eco_tag: $pin_name ($master) on a path at [format %.3f [get_property $path_end slack]] ns reaches [format %.1f $reach] um, split"
    }
  }
}
puts "$eco_tag: $setup_splits weak drivers on setup paths split"

set split_buffers 0
dict for {net_name pin_names} $no_stronger {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  # Leave the clock network alone: its cells are the FIRM buffers, inverters,
  # delay cells and gates that the route stage held in place
  if {[[$driver getInst] getPlacementStatus] eq "FIRM" && [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} {
    puts "$eco_tag: $net_name is a clock net, not split"
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
  set driver_over 0
  foreach pin_name $pin_names {
    if {[find_pin $block $pin_name] eq $driver} {
      set driver_over 1
    }
  }
  if {$driver_over} {
    set groups [list $loads]
    set centres [list [pin_location $block $driver_name]]
  } else {
    # Gather the loads over their limit into groups around a first pin
    set groups {}
    set centres {}
    foreach pin_name [lsort -unique $pin_names] {
      lassign [pin_location $block $pin_name] x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $centres $i] cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $split_reach} {
          lset groups $i [concat [lindex $groups $i] [list $pin_name]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $pin_name]
        lappend centres [list $x $y]
      }
    }
    # Each buffer stands at the centre of its group
    set centres {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach pin_name $group {
        lassign [pin_location $block $pin_name] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  foreach group $groups centre $centres {
    # Build the buffer in the database, since insert_buffer crashed on
    # this flat netlist (signal 11 in dbBlock::makeNewInstName)
    incr split_buffers
    # Each round names its buffers with its own tag: round 2 of run 20d's
    # top stopped where its first buffer took the name of round 1's, and
    # dbNet_create returned NULL
    set name ${eco_tag}_split_$split_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $split_cell] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType SIGNAL
    foreach pin_name $group {
      set iterm [find_pin $block $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "$eco_tag: load pin $pin_name of $net_name not found for splitting"
      }
      $iterm disconnect
      $iterm connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    lassign $centre x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    puts "$eco_tag: $net_name split, [llength $group] of [llength $loads] loads behind $split_cell at [format %.1f [lindex $centre 0]] [format %.1f [lindex $centre 1]] um"
  }
}
puts "$eco_tag: $split_buffers buffers inserted for drivers without a stronger cell"

# Legalize the new and resized cells
# Decap and filler cells are spacers that legalization does not move. The
# top's ECO left 16 cells unplaced (DPL-0036, run 12b) at the foot of
# the capture memories' collar columns, 30 um wide between placement
# blockages and packed to about 90% near the memories' pins. Where
# legalization fails, the spacers beside each new, moved or resized cell
# are removed, in a wider window each time, and legalization runs again
# with a wider reach up the column: with the spacers cleared within 60 um
# and the reach of 60 um, 9 cells still found no site (run 12c). Repair
# also resizes FIRM cells, the registers held beside the memories' pins,
# and legalization moves none of them: in run 12d two registers grown to
# sg13g2_sdfrbpq_2 stayed over the clock buffers that abut them. Each retry
# therefore also makes every resized FIRM cell movable. The final
# stage fills the gaps that are left. Where the first attempt succeeds, as
# on the partition, no spacer is removed.
proc clear_spacers {block before margin} {
  set margin [ord::microns_to_dbu $margin]
  set row [ord::microns_to_dbu 3.78]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row}]]
  }
  set removed 0
  set area 0.0
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name] && [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return [list $removed $area [llength $boxes] $freed]
}
# A level that sets eco_lock_unchanged holds every cell that repair left as
# it was while legalization runs, so that only new and resized cells move
# and only their nets lose their wires: in run 12e, legalization moved the
# neighbours of the top's 2,261 changed cells up to 248 um and 2,462 nets
# had to be routed again. Where the held cells leave no gap wide enough
# for a new or upsized cell, the later attempts hold only the registers,
# clock cells and antenna diodes, and let the other cells make room within
# a short reach. In run 15f the last attempt moved every cell as far as 400
# by 600 um, and 76 antenna diodes went more than 50 um, up to 261 um: a
# diode stays on its net, and the nets of 16 registers then read over
# their load limit.
proc lock_unchanged {block before registers_only} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    if {$registers_only} {
      set clocked [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} {
          set clocked 1
          break
        }
      }
      if {!$clocked} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
set lock [expr {[info exists eco_lock_unchanged] && $eco_lock_unchanged}]
set legalized 0
# Each attempt: spacer margin (um), which unchanged cells are held, reach
# (um, horizontal and vertical)
foreach {margin held reach} {0 all {200 60} 5 all {200 60} 20 all {200 200} 20 registers {40 15} 60 registers {80 30} 60 registers {200 60}} {
  if {$margin > 0} {
    lassign [clear_spacers $block $before $margin] removed area cells freed
    puts "$eco_tag: legalization failed; removed $removed spacer cells ([format %.1f $area] um2) within $margin um of $cells new, moved or resized cells, made $freed resized FIRM cells movable, reach $reach um"
  }
  set locked {}
  if {$lock} {
    set locked [lock_unchanged $block $before [expr {$held eq "registers"}]]
    puts "$eco_tag: [llength $locked] unchanged cells held in place for legalization ([expr {$held eq "registers" ? "registers, clock cells and diodes" : "all"}])"
  }
  set failed [catch {detailed_placement -max_displacement $reach} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    set legalized 1
    break
  }
}
if {!$legalized} {
  error "$eco_tag: legalization failed with the spacers cleared within 60 um, every register held and a reach of 200 by 60 um: $message"
}
# Report how far legalization moved the cells that repair left unchanged
set moved 0
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] x0 y0 master0
  if {$master0 ne [[$inst getMaster] getName]} continue
  lassign [$inst getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  if {$distance > 0} {
    incr moved
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }
}
puts "$eco_tag: legalization moved $moved unchanged cells, the farthest [format %.1f $farthest] um ($farthest_name)"
if {[info exists ::env(ECO_LEGAL_TRIAL)]} {
  puts "$eco_tag: legalization trial, nothing written"
  exit
}
check_placement -verbose -report_file_name $build/reports/${eco_output}_legal.rpt

# Free the wires of every net on a new, moved or resized cell, and of every
# net whose pins changed (a removed buffer joins two nets, a pin swap
# exchanges two)
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Route again the nets that the last detailed route left in violations
# A clock port's net, which runs only from its pin to the root buffer, also
# loses the tree's non-default rule: the top's route stage in run 15 left 4
# spacing violations between the clk and clk_axi pins and their neighbours,
# one track apart, where the rule's double spacing cannot be met.
set violating 0
set drc_report $build/reports/${eco_input}_drc.rpt
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source match name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getBTerms]] && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "$eco_tag: [$net getName] routed again without the tree's non-default rule"
      }
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr violating
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$eco_tag: [dict size $touched] nets to route again, $violating of them for router violations"
# Stop where the changed nets find no room
# The top's incremental routing of 2,462 nets ran for 80 minutes without an
# end (run 12e). A trial with 10 congestion iterations ended in a minute with
# 3,655 overflowing edges, the demand of the changed nets alone being 6.9% of
# the capacity that the routed wires leave. So routing is bounded, and any
# overflow stops the stage before detailed routing.
tee -variable grt_log [list global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $build/reports/${eco_output}_congestion.rpt]
set overflow ""
foreach line [split $grt_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line match total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "$eco_tag: no congestion total in the incremental global route's report"
}
puts "$eco_tag: incremental global route overflow $overflow"
# Route the whole level again where the changed nets find no room
# A level that sets eco_full_reroute frees every signal wire and routes the
# whole level from a fresh global route, as its route stage did: the
# top's changed nets overflowed 3,655 edges of what the routed wires left
# (run 12e), while its full global route after the route stage's repairs
# had none (run 11e). The detailed route then takes as long as the route
# stage's (about 75 minutes at 8 threads in run 11f).
# The level's route_overflow_limit stands here as in its route stage, since
# the top's global routes read a few Metal5 tiles over the capture strips as
# full where the detailed router finds free tracks.
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
if {[info exists eco_overflow_limit]} {
  set overflow_limit $eco_overflow_limit
}
if {$overflow > $overflow_limit && [info exists eco_full_reroute] && $eco_full_reroute} {
  set freed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "$eco_tag: incremental overflow $overflow; freed the wires of $freed nets to route the whole level again"
  tee -variable grt_log [list global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $build/reports/${eco_output}_congestion.rpt]
  set overflow ""
  foreach line [split $grt_log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line match total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "$eco_tag: no congestion total in the full global route's report"
  }
  puts "$eco_tag: full global route overflow $overflow, limit $overflow_limit"
  if {$overflow > $overflow_limit} {
    error "$eco_tag: full global route overflow $overflow over the limit of $overflow_limit: no detailed route"
  }
} elseif {$overflow > $overflow_limit} {
  error "$eco_tag: incremental global route overflow $overflow on [dict size $touched] changed nets, limit $overflow_limit: no detailed route"
}
global_connect

# Route the changed nets
detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -verbose 1

# Repair antennas on the rerouted nets
proc count_antennas {} {
  tee -variable log -quiet {check_antennas}
  set nets 0
  regexp {Found (\d+) net violations} $log match nets
  return $nets
}
# Repair each net over 90% of a ratio, as the route stage does
source flow/antenna_aim.tcl
# A round that finds no fewer nets than the last one stops the rounds, and
# each gate still over the aim then gets a diode beside it
# (flow/antenna_aim.tcl).
aim_antennas
set previous -1
for {set round 1} {$round <= 5} {incr round} {
  set margin_nets [count_antennas]
  if {$margin_nets == 0} break
  if {$previous >= 0 && $margin_nets >= $previous} {
    puts "$eco_tag: antenna round $round, $margin_nets nets over 90% of a ratio as before, rounds stopped"
    break
  }
  set previous $margin_nets
  puts "$eco_tag: antenna round $round, $margin_nets nets over 90% of a ratio"
  if {$overflow > 0} {
    # Carry on over the few overflowing edges that the global route may
    # keep, as the route stage does (GRT-0232 stopped it in run 9)
    repair_antennas $antenna_diode -ratio_margin 10 -allow_congestion
  } else {
    repair_antennas $antenna_diode -ratio_margin 10
  }
  detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -verbose 1
}
if {[diodes_beside_gates $eco_tag] > 0} {
  detailed_route -output_drc $build/reports/${eco_output}_drc.rpt -verbose 1
}
set aimed [count_antennas]
restore_antennas
set antennas [count_antennas]
puts "$eco_tag: $aimed nets over 90% of a ratio after repair"
# Stop where a net with two or more pins has no wire
# The router skips a net that has no route guides without an error: in run
# 16h four new clock nets were left open, and only sign-off's parasitics
# check found them.
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  error "$eco_tag: [llength $unrouted] nets with two or more pins have no wire: [lrange $unrouted 0 19]"
}
puts "$eco_tag: every net with two or more pins has a wire"
set markers 0
if {[file exists $build/reports/${eco_output}_drc.rpt]} {
  set file [open $build/reports/${eco_output}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "$eco_tag: detailed route with $markers violations, $antennas antenna nets"

# Check the result on fresh parasitics
write_db $build/$eco_output.tmp.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_output.spef
read_corner_parasitics $build/$eco_output.spef {slow fast}
report_slack "after repair"
puts "$eco_tag: after repair, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their load limit"
write_summary $markers $antennas
file rename -force $build/$eco_output.tmp.odb $build/$eco_output.odb
