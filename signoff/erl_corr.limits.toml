# Correlator partition (erl_corr), placed four times in pitaya_erl
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 15,000 cells
cells = 30000

# 0.8% of the 2% budget at 1.25 times peak correlation-phase power, so 0.64% at the measured power
[limits]
ir_drop_pct = 0.64

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# the partition is filled in its own GDS, since the top's fill cannot enter it
[decks]
density = true

# power and IR drop are judged over the first eight passes, where correlation-phase power peaks
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# core clock, functional and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline at RTL freeze: a 2:3 core holding the signed-off layout's 371,180 um2
# of cells with signal pins and macros at 54% utilization (687,370 um2 of core,
# 676.9 x 1,015.4 um) inside the 4.8 um and 7.56 um core margins
[[goal]]
figure = "die_area_um2"
max = 707500
