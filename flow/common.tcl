# Stage set-up

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/config/$level.tcl
set_thread_count $::env(THREADS)
if {![info exists repair_margins]} {
  set repair_margins {}
}
file mkdir $build/reports

# Kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macros {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Read the physical views
# Hardened blocks come from their own build as abstracts.
proc read_physical {} {
  global platform sram design_macros design_blocks
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $design_macros {
    read_lef $sram/lef/$macro.lef
  }
  foreach block $design_blocks {
    read_lef build/$block/views/$block.lef
  }
}

# Read the timing views of some corners
# SRAM views come from the kit's SRAM library, which also holds the two-port
# macro that the flow platform lacks.
proc read_timing {corners} {
  global platform sram design_macros design_blocks corner_cells corner_macros loaded_corners
  set loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/[dict get $corner_cells $corner].lib
    foreach macro $design_macros {
      read_liberty -corner $corner $sram/lib/${macro}_[dict get $corner_macros $corner].lib
    }
    foreach block $design_blocks {
      read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
  }
}

# Set wire parasitics at each loaded corner
# The kit's per-unit values match the extraction at nominal RC, and the
# extraction is read scaled by the corner's factor (read_corner_parasitics),
# so the estimates take the same factor. With the nominal values at every
# corner, the top's placement read the recursion 0.9 ns better than its
# extraction (run 14).
proc set_wire_parasitics {} {
  global platform corner_rc loaded_corners
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set commands 0
  foreach corner $loaded_corners {
    set factor [dict get $corner_rc $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      set words [regexp -inline -all {\S+} $line]
      for {set index 0} {$index < [llength $words]} {incr index} {
        if {[lindex $words $index] in {-resistance -capacitance}} {
          incr index
          lset words $index [expr {[lindex $words $index] * $factor}]
        }
      }
      {*}$words -corner $corner
      incr commands
    }
  }
  if {$commands == 0} {
    error "set_wire_parasitics: no RC values read from $platform/setRC.tcl"
  }
}

# Read the mode's constraints and fail on any that match nothing
proc read_constraints {mode} {
  global level build
  tee -file $build/reports/sdc_$mode.log -quiet [list read_sdc constraints/$level/$mode.sdc]
  set file [open $build/reports/sdc_$mode.log]
  set text [read $file]
  close $file
  if {[regexp -line {^.*(WARNING|ERROR) STA.*$} $text line]} {
    puts $text
    error "constraints/$level/$mode.sdc: $line"
  }
}

# Allow for the clock tree before it is built
# Placement times ideal clocks, and the built tree costs setup through its
# skew and the OCV on its branches. A level may name that cost, which is then
# added to the setup uncertainty of its constraints until the tree exists.
proc add_clock_margin {} {
  global level place_clock_margin
  if {![info exists place_clock_margin]} {
    return
  }
  set file [open constraints/$level/func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text match base]} {
    error "constraints/$level/func.sdc: no setup uncertainty for all clocks"
  }
  set_clock_uncertainty -setup [expr {$base + $place_clock_margin}] [all_clocks]
  puts "clock margin: setup uncertainty [expr {$base + $place_clock_margin}] ns until the tree is built"
}

# Free the static test inputs for repair
# The functional constraints hold scan_en, test_mode and mbist_en by case
# analysis, and repair leaves a constant net alone, so each of these nets
# would keep the slew of one driver across the die (4.6 ns at the top's
# capture memories in run 7). Without an input delay they start no timed
# path, so repair fixes their slew and load only. Scan enable stays free
# through hold repair, which then covers the shift paths too. Sign-off's
# modes hold each of them again.
proc free_test_ports {} {
  foreach name {scan_en test_mode mbist_en} {
    set ports [get_ports -quiet $name]
    if {[llength $ports]} {
      unset_case_analysis $ports
    }
  }
}

# Put a buffer between a port and its logic
# Sign-off wants a buffer at every port that switches. buffer_ports does this
# at placement, but it passes over a port with no logic yet (the scan ports
# and the partition's scan enable) and an output tied to a constant, so
# scan stitching calls this for those. It returns the net on the logic side,
# and a port that already meets a buffer keeps it.
set port_buffer sg13g2_buf_2
proc buffer_port {name {location {}}} {
  global port_buffer
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set input [expr {[$port getIoType] eq "INPUT"}]
  set pins [$net getITerms]
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$pin isInputSignal] == $input} {
      set pin [$inst findITerm [expr {$input ? "X" : "A"}]]
      return [$pin getNet]
    }
  }

  # Insert the buffer on the port's side of the net
  # An output port gets a net of its own name, so that the netlist joins it
  # to the buffer without an assign.
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${base}_buffer]
  set added_name [expr {$input ? "${base}_buffered" : $name}]
  if {[$block findNet $added_name] ne "NULL"} {
    set added_name ${base}_buffered
  }
  set added [odb::dbNet_create $block $added_name]
  if {$input} {
    foreach pin $pins {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $added
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $added
    set inner $added
  } else {
    $port disconnect
    $port connect $added
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $added
    set inner $net
  }

  # Place it at the given point, else inside the core next to the pin
  if {![llength $location]} {
    set core [$block getCoreArea]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 5.0])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 5.0])}]
    set location [list $x $y]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $inner
}

# Remove chains of repair buffers
# Setup repair can string rebuffer cells in series on one net and then fail
# on that path: the top's tree stage in run 7 left 32 in a row (3.7 ns)
# within 20 um on the recursion. Every repair buffer that drives only
# another one close beside it is removed, the second too, and the caller
# repairs again without buffering. Repeaters spaced along a long wire stay.
proc remove_buffer_chains {} {
  set near [ord::microns_to_dbu 15.0]
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match *rebuffer* [[lindex $loads 0] getName]]} continue
      lassign [$inst getLocation] x0 y0
      lassign [[lindex $loads 0] getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) < $near} {
        lappend names [$inst getName] [[lindex $loads 0] getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "remove_buffer_chains: [llength $names] repair buffers in chains"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Repair setup without chains of buffers
proc repair_setup {} {
  repair_timing -setup -max_passes 200
  if {[remove_buffer_chains]} {
    repair_design -match_cell_footprint {*}$::repair_margins
    repair_timing -setup -sequence unbuffer,sizeup,swap -max_passes 200
  }
}

# Read extracted parasitics at each loaded corner
# Sign-off times the slow corner at maximum RC and the fast at minimum RC,
# about 11 to 12% either side of the kit's nominal rules (the sign-off
# command's help, section timing). The flow extracts once at nominal and
# reads a copy scaled by 1.12 at the slow corner and 0.88 at the fast.
set corner_rc {slow 1.12 typ 1.0 fast 0.88}
proc read_corner_parasitics {spef corners} {
  global corner_rc
  foreach corner $corners {
    set factor [dict get $corner_rc $corner]
    if {$factor == 1.0} {
      read_spef -corner $corner $spef
      continue
    }
    set copy [file rootname $spef].$corner.spef
    puts [exec python3 flow/scale_spef.py $spef $copy $factor]
    read_spef -corner $corner $copy
  }
}

# Write a checkpoint
proc write_checkpoint {stage} {
  global build
  write_db $build/$stage.tmp.odb
  file rename -force $build/$stage.tmp.odb $build/$stage.odb
}
