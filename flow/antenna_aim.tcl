# Antenna repair aimed under the rule

# Aim each cumulative ratio at 90% of the kit's
# The router's checker reads a gate's cumulative metal ratio a little under
# the kit's deck: a memory input of the partition read 193.6 where a
# stricter copy of the deck read 203.8 against the rule's 200 (run 20b).
# Repair's ratio margin does not reach the cumulative ratios, which are the
# only ones that the kit's LEF gives for metal, so the repair steps aim at
# 90% of each layer's cumulative ratio instead. The kit's ratios are put
# back before a database is written or the stage's own count is taken.
set antenna_aim 0.9
set antenna_kit_ratios {}
proc aim_antennas {} {
  global antenna_aim antenna_kit_ratios
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    set ratio [$rule getCAR]
    if {$ratio <= 0} continue
    dict set antenna_kit_ratios [$layer getName] $ratio
    $rule setCAR [expr {$ratio * $antenna_aim}]
  }
}

# Put the kit's ratios back
proc restore_antennas {} {
  global antenna_kit_ratios
  set tech [[ord::get_db] getTech]
  dict for {name ratio} $antenna_kit_ratios {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $ratio
  }
  set antenna_kit_ratios {}
}

# Put a diode beside each gate that repair could not bring under the aim
# Repair legalizes its diode wherever a site is free, and where the cells
# around the gate leave none, the diode lands far off and the router joins
# it to the net above the layer at fault. On the top's route stage in trial
# 20h, u_capture/u_buffer2/hold22214/A in a capture collar column read a
# cumulative Metal2 ratio of 266.9: its 133 um Metal2 wire joins its driver
# only through Metal3, and the five diodes that the rounds put on its net
# stood 68 to 94 um from it and were joined through Metal3 as well. Here
# the spacer cells (decap and filler) within a few um of the gate, in its
# row and the rows beside it, are taken out, the diode is placed there with
# every other cell held, and the router then reaches it beside the gate.
# The final stage fills the gaps that are left. Returns the number of
# diodes placed.
proc antenna_gates {} {
  tee -variable log -quiet {check_antennas -verbose}
  set gates {}
  set net ""
  set pin ""
  foreach line [split $log "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line match name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line match name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna: a violation read outside a net and pin: $line"
      }
      dict set gates $pin $net
    }
  }
  return $gates
}
proc diodes_beside_gates {tag} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set width [$master getWidth]
  set gates [antenna_gates]
  if {![dict size $gates]} {
    return 0
  }
  set diodes {}
  dict for {pin_name net_name} $gates {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "$tag: antenna gate $pin_name on $net_name not found"
    }
    if {[[$inst getMaster] isBlock]} {
      puts "$tag: $pin_name is a macro pin, no diode put beside it"
      continue
    }
    # Take out the spacer cells beside the gate in its row and the rows
    # above and below
    set box [$inst getBBox]
    set margin [expr {3 * $width}]
    set row [$master getHeight]
    set removed 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] - $row || [$obox yMin] >= [$box yMax] + $row} continue
      if {[$obox xMax] <= [$box xMin] - $margin || [$obox xMin] >= [$box xMax] + $margin} continue
      odb::dbInst_destroy $other
      incr removed
    }
    set diode [odb::dbInst_create $block $master "${tag}_gate_diode_[llength $diodes]"]
    [$diode findITerm A] connect $net
    $diode setOrient [$inst getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    puts "$tag: diode beside $pin_name on $net_name, $removed spacer cells taken out"
  }
  if {![llength $diodes]} {
    return 0
  }
  # Legalize the diodes alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement {20 4}} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "$tag: no site for the diodes beside the antenna gates: $message"
  }
  foreach diode $diodes {
    $diode setPlacementStatus FIRM
  }
  return [llength $diodes]
}
