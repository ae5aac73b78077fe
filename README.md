# Pitaya-ERL

Pitaya-ERL is an echo reflection locator and sparse tap allocator for the echo canceller of a full-duplex
cable node, in IHP SG13G2 at 140 MHz. Each update takes 2,048 transmit and receive sample pairs, forms the
transmit autocorrelation over 32 lags and the cross-correlation over 1,024 lags, solves the 32-tap Toeplitz
normal equations of 63 half-overlapping windows by Levinson recursion, and sends at most 16 tap clusters on a
32-bit valid/ready link. The top level `pitaya_erl` holds four copies of the hardened correlator partition
`erl_corr` and 14 SRAM macros, with an AXI4-Lite slave for control and readback.

![Placed top level: four partitions along the north edge, capture buffers at the west end, window and response memories on the south edge](doc/place_top.png)

The design is **not signed off**. The top is placed, and the partition is scanned, clock-tree built and
routed; the top's tree and routing, GDS and the full sign-off run are still to come. All figures below come
from commit 32fbdf1, where `bash .ci/run` passed on a fresh clone with an empty HOME in 8 min 32 s.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update latency | at most 170,000 cycles | 125,102 cycles | bench `workload`, `FIGURE update_cycles` |
| Recursion step at order 32 | at most 58 cycles | 50 cycles | bench `workload`, `FIGURE step32_cycles` |
| Bench against the model | every run passes | 8 of 8 runs pass, also through the partition configuration | `signoff run --only lock,design,bench` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 at each level | `make ci` (mutants at both levels) |
| Cells per partition | 15,000 planned | 13,663 at LANES 10 | `make erl_corr-synth` |
| Cells in the top's own logic | 16,000 planned | 42,628 (size check passes, 46,367 with buffers) | `make pitaya_erl-synth`, `signoff --only size` |
| Setup at 7.14 ns, slow corner, placed | no worse than -0.36 ns | erl_corr +0.326 ns, pitaya_erl -0.052 ns | `make place`, runs/r03_place.rst, runs/r04_scan_cts_route.rst |
| Partition routed, extracted | slack not negative, no DRC | setup +0.108 ns, hold -0.016 ns slow and -0.037 ns fast (one SRAM input), 0 router and antenna violations, 0 overflow | `make erl_corr-route`, runs/r04_scan_cts_route.rst |
| Partition shape | 2:3, taller than wide | 688.80 x 1,031.94 um core | `make erl_corr-floorplan` |
| Partition utilization | 54% | 51.2% routed, with scan and the tree | `scripts/check_floorplan.tcl` on the routed database |
| Channels between partitions | at most 25 um | 20.16 um | top place database |
| Scan chains | at most 400 flops | partition stitched, 4 chains of 344 and 345; top not stitched (16 chains planned, at least 367 flops each) | `scripts/check_floorplan.tcl` |
| Sign-off timing, hold, clocks | slack not negative | not run | open |
| Static IR drop | 0.96% top, 0.64% partition | not run | open |
| Idle power | under 15% of full load | not run | open |
| Decap | at least 8% of cell area | not inserted | open |
| Spare groups | 1% of cell area, within 150 um | not inserted | open |
| DRC, LVS, antennas on the filled GDS | clean, no waiver | not run | open |
| Memory BIST on all 14 macros | passes on the final netlist | passes on RTL (bench `mbist`) | final netlist open |
| Coverage | 90% of lines and branches | 98.7% and 97.6% at the top, 98.8% and 97.9% in the partition | `make ci` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface specification (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model with its generated cases, the full RTL, the
self-checking testbench, constraints for the `func`, `shift` and `bist` modes at both levels, and the flow
through placement on the designed floorplans.

Open:
- The partition's last hold miss (37 ps on one SRAM data input at the fast corner), its decap, spares, fill
  and GDS, and its timing views from the routed block.
- The top's scan, clock tree with the spine gates, decap, spares, routing, fill and GDS, and every sign-off
  check that needs a routed database. Crossings and structure pass in a preview on the placed top
  (runs/r05_crossings.rst).
- Seven mutants survive at each level, within the bars. Those that no port-level test
  can reach are listed in `tb/README.md`.
- The top's own logic is 2.7 times the planned 16,000 cells, mostly the solver (about 25,000 cells). The
  size check passes.
- Because the autocorrelation is common to every window, a window flag from the floor or from forward-vector
  overflow always covers all 63 windows of an update.

## Build and test

You need the tools of this machine kind: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what is missing, then runs `make ci`, the test command |
| `make ci` | model tests, lock, design, bench and mutants at both levels, the partition flow to placement, the early sign-off at both levels, the floorplan check |
| `make place` | both levels to a placed database in `build/<level>/place.odb` |
| `make erl_corr-route` | the partition through scan, clock tree and routing to `build/erl_corr/route.odb` |
| `make image` | the picture above (needs `xvfb-run` and ImageMagick) |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone. Stages are
redone when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `erl_pkg.sv` holds LANES and the other sizes |
| `tb/` | top-level testbench, AXI master, cluster sink |
| `model/`, `tests/cases/` | reference model, case generator and its generated cases |
| `constraints/<level>/` | SDC for `func`, `shift` and `bist` |
| `flow/`, `Makefile` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the floorplan and scan check |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and their locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and a record of each run that decided something |
