# Top level (pitaya_erl) with four erl_corr partitions
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the top's own logic as planned after its first synthesis
# (43,000 cells; the first estimate of 16,000 left out the solver's vector
# registers, operand selection and depth-mapped adders)
cells = 86000

# 1.2% of the 2% budget at 1.25 times peak correlation-phase power, so 0.96% at the measured power
[limits]
ir_drop_pct = 0.96

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# power and IR drop are judged over the first eight passes, where correlation-phase power peaks
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# one core period bounds every crossing and asynchronous input
[timing]
max_delay_ns = 7.14

# core clock, 140 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

# AXI4-Lite clock, 70 MHz, divided 2:1 from the core clock's source
[[timing.clock]]
name = "clk_axi"
modes = ["func", "bist"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.2]

# capture clock, 100 MHz, asynchronous
[[timing.clock]]
name = "clk_cap"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# capture port
[[timing.port]]
name = "cap_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# cluster link
[[timing.port]]
name = "clus_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Lite slave
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains, a fifth of the shift period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# update latency, from the workload run
[[goal]]
figure = "bench_update_cycles"
max = 170000

# one recursion step at order 32, divide included
[[goal]]
figure = "bench_step32_cycles"
max = 58

# outline at RTL freeze: four 54% partitions (686.5 x 1,030.5 um) in a row with
# 20.16 um channels, and the 900 um south region, inside the core margins
[[goal]]
figure = "die_area_um2"
max = 5630000
