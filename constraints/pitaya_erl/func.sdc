# Top level, functional mode

# Core clock
create_clock -name clk -period 7.14 [get_ports clk]

# AXI clock
# It is created on its own port with rising edges on the core clock's, so
# the two are timed together as the 2:1 relation of their common source.
create_clock -name clk_axi -period 14.28 -waveform {0.0 7.14} [get_ports clk_axi]

# Capture clock
create_clock -name clk_cap -period 10.0 [get_ports clk_cap]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test mode off, since it is static and changes only in reset
set_case_analysis 0 [get_ports test_mode]

# Hold scan off, since shift is timed as its own mode
set_case_analysis 0 [get_ports scan_en]

# Hold BIST off, since its enable is static and changes only in reset
set_case_analysis 0 [get_ports mbist_en]

# Give test_mode a delay of half the period
# The case analysis above holds it in this mode. Layout repair frees it so
# that its net gets buffers, and the clock gates' test enables would then be
# endpoints without a constraint. It is static, so half a period keeps both
# checks at those gates far from binding.
set_input_delay -clock clk 3.57 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Capture port
source /opt/signoff/sdc.tcl
set capture [at_mean_arrival clk_cap]
set_input_delay {*}$capture -max 4.5 [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$capture -min 0.0 [get_ports {cap_valid cap_data[*]}]

# Cluster link
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.2 [get_ports clus_ready]
set_input_delay {*}$core -min 0.0 [get_ports clus_ready]
set_output_delay {*}$core -max 3.2 [get_ports {clus_valid clus_last clus_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {clus_valid clus_last clus_data[*]}]

# AXI4-Lite slave
set axi [at_mean_arrival clk_axi]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 5.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 5.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan ports
# Chain 0 runs on clk_cap, chain 1 on clk_axi and the others on clk. In this
# mode each port keeps half a core period outside each way.
foreach {chain clock} {0 clk_cap 1 clk_axi} {
  set chain_clock [at_mean_arrival $clock]
  set_input_delay {*}$chain_clock -max 3.57 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max 3.57 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set core_scan_in [lrange [get_ports {scan_in[*]}] 0 end]
set core_scan_out [lrange [get_ports {scan_out[*]}] 0 end]
foreach chain {0 1} {
  set core_scan_in [lsearch -all -inline -not -exact $core_scan_in [get_ports "scan_in\[$chain\]"]]
  set core_scan_out [lsearch -all -inline -not -exact $core_scan_out [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core -max 3.57 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.57 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Bound the BIST results
# The tester reads them once the run has ended, so one core period bounds
# them and hold is not checked. The output delay gives the bound an end.
set_output_delay -clock clk 0.0 [get_ports {mbist_done mbist_fail}]
set_max_delay -ignore_clock_latency 7.14 -to [get_ports {mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]

# Bound the reset inputs
# Each reset asserts asynchronously and is released through synchronizers
# in every domain it clears, so only the spread of its arrival is bounded.
# The input delays give the bound a start and are replaced by it.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]
set_input_delay -clock clk_cap 0.0 [get_ports rst_cap_n]
set_max_delay -ignore_clock_latency 7.14 -from [get_ports {rst_n rst_axi_n rst_cap_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n rst_cap_n}]

# Bound the capture crossings
# The capture FIFO's Gray pointers, the dropped count and the reset
# synchronizers cross between the asynchronous capture and core clocks, so
# one core period bounds the skew between bits and hold is not checked.
set_max_delay -ignore_clock_latency 7.14 -from [get_clocks clk_cap] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.14 -from [get_clocks clk] -to [get_clocks clk_cap]
set_false_path -hold -from [get_clocks clk_cap] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cap]
