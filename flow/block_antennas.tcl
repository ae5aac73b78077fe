# Diodes at memory and hardened block pins

set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster $antenna_diode]

# Put a diode beside each block input and each gate that a block drives
# The blocks' abstracts carry no antenna areas, so the repair cannot see the
# gates behind their pins or the wires that reach gates from them.
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master "block_diode_$diode_count"]
  incr diode_count
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set diode_count 0

# Put a diode beside each input pin of a memory
# A memory's input gate is reached by a routed wire that runs on Metal4 or
# below along the macro's pin row, while the wire's driver often joins the
# net only from Metal5 or higher. While the lower layers are etched, such a
# gate has no diffusion on its net. The memories' LEF views give their pins'
# gate areas, but the router's repair and the kit's deck take a net as
# protected once its driver joins at any layer, so neither sees the risk: a
# stricter copy of the deck, which counts a diffusion only from the layer at
# which it joins (scripts/strict_antenna/run.sh), marked 9 inputs of the
# partition's two-port memory at cumulative ratios of 220.1 to 265.6 against
# the rule's 200, and three capture-memory inputs of the top at 200.5 to
# 209.3 (run 19a). A diode has a diffusion of its own, which that deck counts
# at the lowest layer that joins it to the gate.
#
# With memory_diode_site "legalized", each diode is put at its pin and placed
# by the legalization below, before global routing, so that the router joins
# it to the net as it reaches the pin. The pin-side halo keeps cells 20 um
# from the macro, so the diode lands just outside it: in trial 19b, 187 of
# the partition's 189 stood 20.9 to 104 um from their pin, on the wire's own
# path to it, and the stricter deck then marked no memory input. At the top
# the memories' 1,420 diodes, legalized in this way, took the rows beside the
# capture strips' and window's pins that their drivers and collars had used:
# legalization moved those cells outward, 25 memory nets then missed the slew
# limit and 9 the load limit after detailed routing, and the ECO could not
# place the larger drivers it chose (trial 20g).
#
# With memory_diode_site "halo", each diode stands in the pin-side halo, in
# the rows that run from the keep-out's edge (macro_halo) to the halo's edge
# (macro_pin_halo), at the free site nearest its pin, and is held FIRM. The
# floorplan's keep-out is the inner band, which stays empty; the outer band
# is kept free of logic only so that the pins can escape, and a diode or a
# tie cell draws nothing above Metal1. A pin for which the band has no free
# site stops the stage. Clock pins carry the tree's own rule and are left
# out.
#
# A pin held by a tie cell has no diffusion on its net that the deck counts
# (the tie cell's output is under the deck's 0.16 um2 for a diode), so its
# wire must stay short. Legalized outside the halo, a tie cell did not keep
# it short: u_delay/g_256x16.u_macro/A_DIN[15] read 218.3 on a tie net that
# ran on Metal3 and Metal4 (run 20b), and in run 21's partition 5 of the 203
# memory tie cells stood 210 to 410 um from their pins. In the halo mode each
# memory's tie cells are placed first, each at the free band site nearest the
# middle of its pins, 10 to 20 um from them, and the tied pins get no diode.
# In the legalized mode the tied pins get a diode like the others.
proc halo_sites {memory pins} {
  global block macro_halo macro_pin_halo diode_master
  set box [$memory getBBox]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set halo [ord::microns_to_dbu $macro_halo]
  set pin_halo [ord::microns_to_dbu $macro_pin_halo]
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  # The band beside the pin edge
  if {[llength $xs] == 1 && [lindex $xs 0] > ([$box xMin] + [$box xMax]) / 2} {
    set band [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $pin_halo}] [$box yMax]]
  } elseif {[llength $xs] == 1} {
    set band [list [expr {[$box xMin] - $pin_halo}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  } elseif {[llength $ys] == 1 && [lindex $ys 0] > ([$box yMin] + [$box yMax]) / 2} {
    set band [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $pin_halo}]]
  } elseif {[llength $ys] == 1} {
    set band [list [$box xMin] [expr {[$box yMin] - $pin_halo}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    error "route: the inputs of [$memory getName] lie on more than one edge"
  }
  lassign $band bx0 by0 bx1 by1
  # Free sites of the rows that lie within the band, wide enough for a
  # diode or a tie cell
  set width [$diode_master getWidth]
  foreach name {sg13g2_tiehi sg13g2_tielo} {
    set width [expr {max($width, [[[ord::get_db] findMaster $name] getWidth])}]
  }
  set sites {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $by0 || [$rbox yMin] >= $by1} continue
    if {[$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} continue
    set step [$row getSpacing]
    set first [expr {[$rbox xMin] + (max($bx0 - [$rbox xMin], 0) + $step - 1) / $step * $step}]
    for {set x $first} {$x + $width <= min($bx1, [$rbox xMax])} {incr x $step} {
      lappend sites [list $x [$rbox yMin] [$rbox yMax] [$row getOrient]]
    }
  }
  return [list $band $sites]
}
proc nearest_site {sites taken width px py} {
  set best {}
  set best_distance -1
  foreach site $sites {
    lassign $site x y0 y1 orient
    set distance [expr {abs($x + $width / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
    if {$best_distance >= 0 && $distance >= $best_distance} continue
    set free 1
    foreach box $taken {
      lassign $box tx0 ty0 tx1 ty1
      if {$x < $tx1 && $tx0 < $x + $width && $y0 < $ty1 && $ty0 < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}
proc place_in_halo {memory pins ties} {
  global block diode_master diode_count
  lassign [halo_sites $memory [concat $pins [join [dict values $ties]]]] band sites
  lassign $band bx0 by0 bx1 by1
  set width [$diode_master getWidth]
  # The halo's hard blockage is made soft: legalization takes a site under
  # a hard blockage as no site at all, and its check failed on each of the
  # 1,420 diodes in the first trial. The keep-out keeps no rows (the
  # floorplan cut them), so a cell still cannot stand in it, and the band's
  # other sites take decap and filler cells from the later stages, as every
  # free site does.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} continue
    $blockage setSoft
  }
  # Cells already in the band
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= $bx0 || [$ibox xMin] >= $bx1 || [$ibox yMax] <= $by0 || [$ibox yMin] >= $by1} continue
    lappend taken [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
  }
  # The tie cells, each at the free site nearest the middle of its pins
  dict for {tie tied} $ties {
    set px 0
    set py 0
    foreach pin $tied {
      lassign [$pin getAvgXY] found x y
      incr px $x
      incr py $y
    }
    set px [expr {$px / [llength $tied]}]
    set py [expr {$py / [llength $tied]}]
    set tie_width [[$tie getMaster] getWidth]
    set best [nearest_site $sites $taken $tie_width $px $py]
    if {$best eq {}} {
      error "route: no free site in the pin halo of [$memory getName] for [$tie getName]"
    }
    lassign $best x y0 y1 orient
    $tie setOrient $orient
    $tie setLocation $x $y0
    $tie setPlacementStatus FIRM
    lappend taken [list $x $y0 [expr {$x + $tie_width}] $y1]
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found px py
    set best [nearest_site $sites $taken $width $px $py]
    if {$best eq {}} {
      error "route: no free site in the pin halo of [$memory getName] for [[$pin getMTerm] getName]"
    }
    lassign $best x y0 y1 orient
    set diode [odb::dbInst_create $block $diode_master "block_diode_$diode_count"]
    incr diode_count
    [$diode findITerm A] connect [$pin getNet]
    $diode setOrient $orient
    $diode setLocation $x $y0
    $diode setPlacementStatus FIRM
    lappend taken [list $x $y0 [expr {$x + $width}] $y1]
  }
}
if {$memory_diode_site ni {legalized halo}} {
  error "route: memory_diode_site is $memory_diode_site, not legalized or halo"
}
# The tie cell that drives a net whose loads are all pins of the memory
proc tie_of {net memory} {
  set tie ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      if {[[[$pin getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set tie [$pin getInst]
      }
    } elseif {[$pin getInst] ne $memory} {
      return ""
    }
  }
  return $tie
}
set memory_diodes 0
set memory_ties 0
set memory_tied 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set pins {}
  set ties {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal]} continue
    if {[string match *CLK* [[$pin getMTerm] getName]]} continue
    set tie [tie_of $net $inst]
    if {$memory_diode_site eq "halo" && $tie ne ""} {
      dict lappend ties $tie $pin
    } else {
      lappend pins $pin
    }
  }
  if {$memory_diode_site eq "halo"} {
    place_in_halo $inst $pins $ties
    incr memory_ties [dict size $ties]
    incr memory_tied [llength [join [dict values $ties]]]
  } else {
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      add_diode [$pin getNet] $x $y
    }
  }
  incr memory_diodes [llength $pins]
}
puts "route: $memory_diodes diodes at memory inputs, placed: $memory_diode_site"
puts "route: $memory_ties tie cells of $memory_tied memory inputs in the pin-side halo"

# Hardened blocks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
detailed_placement -max_displacement {2000 2000}
global_connect
puts "route: [expr {$diode_count - $memory_diodes}] diodes at block pins"
