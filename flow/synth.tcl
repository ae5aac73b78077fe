# Synthesis

yosys -import
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $build/reports

# Cells the mapper must not use
# Clock gates come only from the RTL's wrapper, and dfrbp_2 has no scan twin.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros
read_liberty -lib $cells
foreach macro $design_macros {
  read_liberty -lib $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Elaborate
# Hardened blocks stay black boxes here and come back as their own views.
set slang_args [list --keep-hierarchy --top $design_top]
foreach block $design_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design_top

# Strip the black boxes' parameters
# The frontend copies the block's local parameters onto each instance, and
# the block's own views have none.
foreach block $design_blocks {
  set listing [tee -q -s result.string dump $design_top/t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $listing] {
    setparam -unset $name $design_top/t:$block
  }
}

# Coarse synthesis
# Booth multipliers and Kogge-Stone carry trees keep the lanes' multiply
# and accumulate inside one cycle at the slow corner.
set synth_args [list -top $design_top -booth -extra-map +/choices/kogge-stone.v]

# Keep each array word a register of its own
# The memory passes would join neighbouring words of a register array into
# one wider word (the partition's 12-bit tap[0] to tap[9] became five 24-bit
# words), and the registers then lose the names that equivalence pairs them by.
yosys proc
opt_clean
memory -nowiden
synth {*}$synth_args -run :fine
opt -purge
synth {*}$synth_args -run fine:check

# Map flops
dfflibmap -liberty $cells {*}$dont_use_args
opt

# Name flops after their registers
yosys rename -wire -suffix _reg t:sg13g2_*df*
setundef -zero

# Write the mapper's port constraints
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 10.0"
close $file
set abc_args [list -D $synth_period_ps -liberty $cells -constr $constraints {*}$dont_use_args]

# Map the deep datapaths by depth
# ABC's default script recovers so much area that long adders turn into
# ripple chains, so the listed modules get the delay mapper before recovery.
if {[llength $synth_delay_modules]} {
  select -set deep {*}$synth_delay_modules
  abc {*}$abc_args -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" @deep
  abc {*}$abc_args @deep %n
  select -clear
} else {
  abc {*}$abc_args
}

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Check and report
tee -o $build/reports/synth_check.txt check -mapped
tee -q -o $build/reports/synth_stat.txt stat -liberty $cells -top $design_top
tee -q -o $build/reports/synth_stat.json stat -json -liberty $cells -top $design_top

# Count cells without buffers
package require json
set stat [json::json2dict [read [open $build/reports/synth_stat.json]]]
set total 0
set buffers 0
set flops 0
dict for {type count} [dict get $stat design num_cells_by_type] {
  if {![string match sg13g2_* $type]} continue
  incr total $count
  if {[regexp {^sg13g2_(buf|dlygate)} $type]} {
    incr buffers $count
  }
  if {[regexp {^sg13g2_s?df} $type]} {
    incr flops $count
  }
}
set report [open $build/reports/synth_cells.txt w]
puts $report "cells [expr {$total - $buffers}]"
puts $report "buffers $buffers"
puts $report "flops $flops"
puts $report "area [dict get $stat design area]"
close $report
puts "synth: [expr {$total - $buffers}] cells without buffers, $buffers buffers, $flops flops"

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $build/synth.tmp.v
file rename -force $build/synth.tmp.v $build/synth.v
