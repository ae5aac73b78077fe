include = "signoff/pitaya_erl.limits.toml"
design = "design.json"
patience = 4

# clk_axi is divided 2:1 from the source of clk with rising edges aligned
related_clocks = [["clk", "clk_axi"]]

# the partition's views come from its final layout; CI's early check takes
# those of the placed partition (-D views=early_views)
[vars]
views = "views"

[files]
synth = "build/pitaya_erl/synth.v"
odb = "build/pitaya_erl/final.odb"
gds = "build/pitaya_erl/final.gds"

# functional mode
# chip grid taps, 30 um wide on TopMetal2 at the die edge, three points each
# across the tap's width on the outermost strap of its net: VDD at 1/6, 1/2
# and 5/6 of the width on the north edge and at 1/3 and 2/3 on the south
# edge, VSS the other way round; written by scripts/supply_taps.tcl from the
# top's grid database
[power]
sources.VDD = [
  ["TopMetal2", 462.24, 1959.14],
  ["TopMetal2", 474.24, 1959.14],
  ["TopMetal2", 486.24, 1959.14],
  ["TopMetal2", 1410.72, 1959.14],
  ["TopMetal2", 1422.72, 1959.14],
  ["TopMetal2", 1434.72, 1959.14],
  ["TopMetal2", 2359.20, 1959.14],
  ["TopMetal2", 2371.20, 1959.14],
  ["TopMetal2", 2383.20, 1959.14],
  ["TopMetal2", 936.48, 69.14],
  ["TopMetal2", 948.48, 69.14],
  ["TopMetal2", 960.48, 69.14],
  ["TopMetal2", 1884.96, 69.14],
  ["TopMetal2", 1896.96, 69.14],
  ["TopMetal2", 1908.96, 69.14],
]
sources.VSS = [
  ["TopMetal2", 936.48, 1921.34],
  ["TopMetal2", 948.48, 1921.34],
  ["TopMetal2", 960.48, 1921.34],
  ["TopMetal2", 1884.96, 1921.34],
  ["TopMetal2", 1896.96, 1921.34],
  ["TopMetal2", 1908.96, 1921.34],
  ["TopMetal2", 462.24, 31.34],
  ["TopMetal2", 474.24, 31.34],
  ["TopMetal2", 486.24, 31.34],
  ["TopMetal2", 1410.72, 31.34],
  ["TopMetal2", 1422.72, 31.34],
  ["TopMetal2", 1434.72, 31.34],
  ["TopMetal2", 2359.20, 31.34],
  ["TopMetal2", 2371.20, 31.34],
  ["TopMetal2", 2383.20, 31.34],
]

[[mode]]
name = "func"
sdc = ["constraints/pitaya_erl/func.sdc"]

# scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/pitaya_erl/shift.sdc"]

# memory BIST at speed
[[mode]]
name = "bist"
sdc = ["constraints/pitaya_erl/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL holds scan_out low"

[[macro]]
name = "erl_corr"
lef = "build/erl_corr/$views/erl_corr.lef"
gds = "build/erl_corr/final.gds"
lib = { slow = "build/erl_corr/$views/erl_corr_slow.lib", typical = "build/erl_corr/$views/erl_corr_typ.lib", fast = "build/erl_corr/$views/erl_corr_fast.lib" }

# scan ports outside shift, half a core period each way until the chains are stitched
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports in shift keep their functional budgets
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clus_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10


# capture FIFO pointers, dropped-pair count and the capture enable
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.dropped_gray[*]_reg", "u_capture.u_fifo.read_gray[*]_reg", "u_capture.u_fifo.write_gray[*]_reg", "u_control.cap_enable_reg"]
reason = "Gray-coded pointers and count, each bit through three flops, and a level that changes once per update, through two; a reset that clears a count or pointer at once reaches the far side first through two flops and clears or holds it there"

# FIFO words read by the core
[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.storage[*][*]_reg"]
to = ["u_capture.pair_data[*]_reg"]
reason = "a word is read only after the synchronized write pointer shows it written"

# raw resets reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core.first_reg", "u_resets.u_core.rst_n_out_reg", "u_resets.u_core_at_axi.stage[*]_reg", "u_resets.u_core_at_capture.stage[*]_reg", "u_resets.u_core_handshake.stage[*]_reg"]
reason = "the core reset synchronizer and the plain synchronizers that carry rst_n into clk_axi, clk_cap and the core handshake"

[[crossing]]
scheme = "reset"
from = ["rst_cap_n"]
to = ["u_resets.u_capture.first_reg", "u_resets.u_capture.rst_n_out_reg", "u_resets.u_capture_at_core.stage[*]_reg"]
reason = "the capture reset synchronizer and the plain synchronizer that clears the FIFO read side"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_resets.u_axi.stage[*]_reg"]
reason = "the AXI unit is reset synchronously from this synchronizer, so no flop that the core samples changes between clock edges"

# AXI encodings
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "only OKAY and SLVERR are answered, so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

