# Pitaya-ERL

Pitaya-ERL is an echo reflection locator and sparse tap allocator for the echo canceller of a full-duplex
cable node, in IHP SG13G2 at 140 MHz. Each update takes 2,048 transmit and receive sample pairs, forms the
transmit autocorrelation over 32 lags and the cross-correlation over 1,024 lags, solves the 32-tap Toeplitz
normal equations of 63 half-overlapping windows by Levinson recursion, and sends at most 16 tap clusters on a
32-bit valid/ready link. The top level `pitaya_erl` holds four copies of the hardened correlator partition
`erl_corr` and 14 SRAM macros, with an AXI4-Lite slave for control and readback.

![Placed top level: four partitions along the north edge, capture buffers at the west end, window and response memories on the south edge](doc/place_top.png)

The design is **not signed off**. It is placed at both levels; scan, clock trees, routing, GDS and the full
sign-off run are still to come. All figures below come from commit 013c768, where `bash .ci/run` passed on a fresh clone in 8 minutes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update latency | at most 170,000 cycles | 125,102 cycles | bench `workload`, `FIGURE update_cycles` |
| Recursion step at order 32 | at most 58 cycles | 50 cycles | bench `workload`, `FIGURE step32_cycles` |
| Bench against the model | every run passes | 8 of 8 runs pass, also through the partition configuration | `signoff run --only lock,design,bench` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 at each level | `make ci` (mutants at both levels) |
| Cells per partition | 15,000 planned | 13,663 at LANES 10 | `make erl_corr-synth` |
| Cells in the top's own logic | 16,000 planned | 42,628 (size check passes, 46,367 with buffers) | `make pitaya_erl-synth`, `signoff --only size` |
| Setup at 7.14 ns, slow corner, placed | no worse than -0.36 ns | erl_corr +0.003 ns, pitaya_erl -0.025 ns | `make place`, runs/r03_place.rst |
| Partition shape | 2:3, taller than wide | 688.80 x 1,031.94 um core | `make erl_corr-floorplan` |
| Partition utilization | 54% | 46.5% placed, core sized for 54% after scan and the tree | `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 25 um | 20.16 um | top place database |
| Scan chains | at most 400 flops | planned 4 a partition and 16 at the top (at least 345 and 367 flops a chain); not stitched yet | `scripts/check_floorplan.tcl` |
| Sign-off timing, hold, clocks | slack not negative | not run (no clock tree or routing) | open |
| Static IR drop | 0.96% top, 0.64% partition | not run | open |
| Idle power | under 15% of full load | not run | open |
| Decap | at least 8% of cell area | not inserted | open |
| Spare groups | 1% of cell area, within 150 um | not inserted | open |
| DRC, LVS, antennas on the filled GDS | clean, no waiver | not run | open |
| Memory BIST on all 14 macros | passes on the final netlist | passes on RTL (bench `mbist`) | final netlist open |
| Coverage | 90% of lines and branches | not run | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface specification (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model with its generated cases, the full RTL, the
self-checking testbench, constraints for the `func`, `shift` and `bist` modes at both levels, and the flow
through placement on the designed floorplans.

Open:
- Scan insertion, clock trees with the spine gates, decap, spares, routing, fill, GDS, the partition's timing
  views from the routed block, and every sign-off check that needs them.
- Coverage has not been measured.
- Seven mutants survive at the top and seven in the partition, within the bars. Those that no port-level test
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
