# Stage set-up

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/config/$level.tcl
set_thread_count $::env(THREADS)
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
  global platform sram design_macros design_blocks corner_cells corner_macros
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

# Set wire parasitics
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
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

# Write a checkpoint
proc write_checkpoint {stage} {
  global build
  write_db $build/$stage.tmp.odb
  file rename -force $build/$stage.tmp.odb $build/$stage.odb
}
