# Skew margin between the core and AXI clocks

source flow/common.tcl
set folder $::env(HANDOFF)
set output $::env(CLOCKS)
read_db $build/final.odb
read_timing {slow fast}

# Time the final layout as sign-off does
# The hand-off SPEF is read at each corner, maximum RC at slow and minimum
# RC at fast.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $folder/${design_top}_$corner.spef
}

# Find the worst slack of each check between the two clocks
# A path without slack at a corner is left out of the minimum.
proc pair_slack {from to delay} {
  set worst {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$slack eq "" || $slack eq "INF"} continue
      puts [format "clocks: %-8s to %-8s %-5s %-5s slack %7.3f ns at %s" $from $to $delay $corner $slack [get_full_name [get_property $path endpoint]]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay path from $from to $to"
  }
  return $worst
}
set core_to_axi_setup [pair_slack clk clk_axi max]
set core_to_axi_hold [pair_slack clk clk_axi min]
set axi_to_core_setup [pair_slack clk_axi clk max]
set axi_to_core_hold [pair_slack clk_axi clk min]

# Turn the slacks into skew at the ports
# A clk_axi edge that arrives late at its port gives the paths from clk
# more setup and less hold, and the paths back to clk less setup.
set late [expr {min($core_to_axi_hold, $axi_to_core_setup)}]
set early [expr {min($core_to_axi_setup, $axi_to_core_hold)}]
set file [open $output w]
puts $file "check                      slack_ns"
puts $file [format "%-26s %8.3f" "clk to clk_axi setup" $core_to_axi_setup]
puts $file [format "%-26s %8.3f" "clk to clk_axi hold" $core_to_axi_hold]
puts $file [format "%-26s %8.3f" "clk_axi to clk setup" $axi_to_core_setup]
puts $file [format "%-26s %8.3f" "clk_axi to clk hold" $axi_to_core_hold]
puts $file ""
puts $file [format "clk_axi may arrive at its port up to %.3f ns after and %.3f ns before clk" $late $early]
close $file
puts [format "clocks: clk_axi may arrive up to %.3f ns late and %.3f ns early against clk" $late $early]
