# Partition timing view and abstract

source flow/common.tcl
set corner $::env(CORNER)
file mkdir $build/views
read_db $build/place.odb
read_timing $corner

# Read the constraints without port drivers
# The model would otherwise count the clock port's driving cell into every
# arc (4 ns into an unbuffered clock), and the top times its own drivers.
set file [open constraints/$level/func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $build/views/func_undriven.sdc w]
puts $file $text
close $file
read_sdc $build/views/func_undriven.sdc

# Estimate wires with an ideal clock
# Before the tree is built the clock net is one unbuffered wire, whose delay
# would enter the view as 3 ns of latency that the placed partition never
# timed. The view after the tree carries the real latency.
set_wire_parasitics
set_wire_rc -clock -resistance 0.0 -capacitance 0.0
estimate_parasitics -placement

# Write the view of this corner alone
# With several corners loaded, every view would get the slow clock-to-output.
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $build/views/${design_top}_$corner.lib
puts "views: $build/views/${design_top}_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design_top.lef
  puts "views: $build/views/$design_top.lef"
}
