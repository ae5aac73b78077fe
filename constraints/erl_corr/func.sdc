# Correlator partition, functional mode

# Core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off, since shift is timed as its own mode
set_case_analysis 0 [get_ports scan_en]

# Hold BIST off, since its enable is static and changes only in reset
set_case_analysis 0 [get_ports mbist_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Every port is registered inside, so the top gets 4.5 ns of each 7.14 ns
# cycle outside and the partition keeps 2.44 ns inside after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n chain_in_data[*] bcast_* lag_rd_en lag_rd_addr[*] mbist_write mbist_read mbist_addr[*] mbist_data scan_in[*]}]
set outputs [get_ports {chain_out_data[*] lag_rd_data[*] mbist_fail[*] scan_out[*]}]
set_input_delay {*}$outside -max 4.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
