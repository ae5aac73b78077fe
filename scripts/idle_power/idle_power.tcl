# Standard-cell power of one activity window

proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

if {[catch {

set window $::env(WINDOW)
set out $::env(OUT)
file mkdir $out
puts "idle_power: window $window"

# Read the typical corner
source flow/config/pitaya_erl.tcl
read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $design_macros {
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib]
}

# Link both levels
read_verilog [need_file $::env(PARTITION_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
if {![link_design -no_black_boxes pitaya_erl]} {
  fail "link of pitaya_erl failed"
}

# Read parasitics
# A run on synthesized netlists has none, and says so.
if {$::env(TOP_SPEF) ne ""} {
  read_spef [need_file $::env(TOP_SPEF)]
  foreach index {0 1 2 3} {
    read_spef -path u_corr$index [need_file $::env(PARTITION_SPEF)]
  }
} else {
  puts "idle_power: no SPEF, wire parasitics left out"
}

# Read the clocks
# The functional constraints give the clocks that the activity is scaled
# by, and the tree is taken as built.
set ::clock_tree_built 1
read_sdc [need_file constraints/pitaya_erl/func.sdc]
set_propagated_clock [all_clocks]

# Read the window's activity
read_saif -scope activity_window/dut [need_file $::env(SAIF)]

# Count annotated pins
# Every pin that the power calculation reads should take its activity from
# the simulation, and at least 95% must.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^(\w+)\s+(\d+)$} $line match origin count]} {
    dict set counts $origin $count
  } elseif {[string trim $line] ne ""} {
    fail "unexpected line in report_activity_annotation: $line"
  }
}
set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
puts "idle_power: $annotated of $pins pins annotated from the SAIF ([join [dict keys $counts] {, }])"
if {$pins == 0 || $annotated < 0.95 * $pins} {
  fail "the SAIF annotates $annotated of $pins pins, under 95%"
}

# Report the window's power
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
set file [open $out/power_$window.rpt w]
puts $file $report
close $file

# Leave the SRAM macros out
set scene [sta::parse_scene_or_default ""]
set total [lindex [sta::design_power $scene] 3]
set macro_power 0.0
set macros 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [string match RM_IHPSG13_* [get_property $instance ref_name]]} {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $instance $scene] 3]}]
    incr macros
  }
}
if {$macros != 14} {
  fail "expected 14 SRAM macros, found $macros"
}
set cells [expr {$total - $macro_power}]
puts "idle_power: $window total [format %.4e $total] W, SRAM macros [format %.4e $macro_power] W, standard cells [format %.4e $cells] W"
set file [open $out/power_$window.txt w]
puts $file "$window $cells $annotated $pins"
close $file

} message]} {
  fail $message
}
exit 0
