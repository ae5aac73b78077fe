# Pitaya-ERL

Pitaya-ERL is an echo reflection locator and sparse tap allocator for the echo canceller of a full-duplex
cable node, in IHP SG13G2 at 140 MHz. Each update takes 2,048 transmit and receive sample pairs, forms the
transmit autocorrelation over 32 lags and the cross-correlation over 1,024 lags, solves the 32-tap Toeplitz
normal equations of 63 half-overlapping windows by Levinson recursion, and sends at most 16 tap clusters on a
32-bit valid/ready link. The top level `pitaya_erl` holds four copies of the hardened correlator partition
`erl_corr` and 14 SRAM macros, with an AXI4-Lite slave for control and readback.

![Routed top level (run 11f, before its ECO): four partitions along the north edge, capture strips with their collar columns at the south-west, window and response memories on the south edge](doc/route_top.png)

The picture is drawn from the routed database by `flow/image.tcl` with `IMAGE_STAGE=route` and trimmed as
`make image` trims the placed one (`doc/place_top.png`).

The design is **not signed off** as a whole. The partition `erl_corr` is signed off: `signoff run
signoff/erl_corr.toml` ends in `SIGNOFF PASS erl_corr` (28 checks passed) on its run 11 layout, with setup
+0.348 ns and hold +0.047 ns over every mode and corner (`runs/r11_partition_signoff_top_columns.rst`).
Run 13 rebuilt it from an empty build folder byte for byte (the same GDS) and signed it off again, with the
same figures (`runs/r13_rebuild_top_route_repair.rst`). The top `pitaya_erl` is routed in detail with 0
violations and 0 antenna nets (run 13c; its route stage now repairs setup on the global routes), but its
extraction reads setup -2.445 ns, since that repair left a chain of 40 `rebuffer` cells on the solver's
recursion, and hold -0.149 ns (fast). Its ECO now changes 289 cells and 868 nets (2,261 and 2,462 in run
12); their incremental route still overflows 155 edges, so the ECO's first round routed the whole level
again, with 0 violations, to setup -2.180 ns and hold -0.142 ns (fast) (run 13d). Its second round, which
would have routed the whole level once more, was stopped, since the route stage now removes the repair's
buffer chains (a trial reads setup -1.293 ns and hold -0.259 ns at the closing global route, run 13e). The
top's final database, fill, GDS and sign-off run have not completed (see the open list). RTL
freeze is declared at commit 013c768 (see `doc/plan.rst`, section RTL freeze), and the RTL has not changed
since. Figures below come from the runs named beside them. `bash .ci/run` passed on a fresh clone with an
empty HOME at commit 9ba7136 in 23 min with 5 cores (7 passed, 0 failed); the commits after it change only
documents.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update latency | at most 170,000 cycles | 125,102 cycles | bench `workload`, `FIGURE update_cycles` |
| Recursion step at order 32 | at most 58 cycles | 50 cycles | bench `workload`, `FIGURE step32_cycles` |
| Bench against the model | every run passes | every run, RTL and both netlists of the partition | partition sign-off run 11c (bench, gatesim) |
| Mutants | 85% and 70% caught | 86.7% (26 of 30) and 85.0% (17 of 20) | partition sign-off run 11c |
| Coverage | 90% of lines and branches | 98.8% and 97.9% | `signoff run signoff/erl_corr.toml`, also in CI |
| Cells per partition | 15,000 planned, 30,000 at most | 13,588 logic cells (14,180 synthesized) | partition sign-off run 11c |
| Cells in the top's own logic | 16,000 planned | 42,604 (46,457 with buffers) | `make pitaya_erl-synth`, CI |
| Partition setup, signed off | slack not negative | +0.348 ns (every mode and corner, slow at maximum RC) | partition sign-off runs 11c and 13a (the same GDS), runs/r11_partition_signoff_top_columns.rst |
| Partition timing in the flow | slack not negative | setup +0.345 ns (slow, max RC), hold +0.046 ns (fast), 0 pins over slew or load limits, after two ECO rounds | `make erl_corr-final`, run 11b |
| Partition hold, signed off | slack not negative | +0.047 ns | partition sign-off runs 11c and 13a |
| Partition clock | built tree | clocks check passes (15 of 15 items) | partition sign-off run 11c; latency 1.358 ns and skew 0.185 ns were read in run 8 |
| Partition DRC, LVS, antennas | clean, no waiver | DRC with density, LVS, routing and antenna pass | partition sign-off run 11c |
| Partition power and IR drop | 0.64% drop | 29.19 mW over the peak window; static drop 0.03% on VDD, 0.04% on VSS | partition sign-off run 11c |
| Partition utilization | 54% | 52.22% | `scripts/check_physical.tcl` on run 11b |
| Decap | at least 8% of cell area | 8.97% in the partition; 8.99% in the routed top before its ECO (run 11f), 8.40% after the first ECO round of run 13 | `scripts/check_physical.tcl` on run 11b, on the top's route database of run 11f (run 12) and on its first ECO round's database (run 13d) |
| Spare groups | 1% of cell area, within 150 um | 2.20%, worst row point 122.8 um (44 groups) in the partition; 2.30%, worst 126.6 um (166 groups) in the routed top before its ECO, 2.29% and 126.6 um after its first ECO round | `scripts/check_physical.tcl` on run 11b, on the top's route database (run 12) and on its first ECO round's database (run 13d) |
| Scan chains | at most 400 flops | partition 344 and 345, shifted clean on run 11b; top 283, 147 and 14 of 387 or 388, shifted clean through all 32 chains on the clock-tree netlist of run 7 | `make scan-sim-erl_corr`, `scripts/scan_shift/run.sh` |
| Reset in four states | no control output unknown | 13 control outputs known after reset, on the top netlist of the clock-tree stage and on RTL | `scripts/reset_sim/run.sh` |
| Idle power | under 15% of full load | 3.5% (5.16 of 145.6 mW), an estimate on the synthesized netlists without tree or parasitics | `scripts/idle_power/idle_power.sh -s` |
| Top global route | no overflow | 0 edges at the end of the route stage's global routing; setup repaired there from -1.359 to -0.858 ns, then -2.237 ns and hold -0.497 ns (fast) on the closing global route; -1.293 ns and -0.259 ns with the repair's buffer chains removed (trial) | runs 13b and 13e, runs/r13_rebuild_top_route_repair.rst |
| Top detailed route | 0 violations, timing met after the ECO | 0 violations, 0 antenna nets; extracted setup -2.445 ns (TNS -131.196 ns), hold -0.287 ns (slow) and -0.149 ns (fast), before the ECO (run 11f, without setup repair in the route stage: -1.221 ns) | `make pitaya_erl-route`, run 13c |
| Top ECO | timing met, routed clean | first round: 289 cells changed; incremental route of 868 nets overflows 155 edges, so the whole level is routed again (full global route: 1 edge), 0 violations, 0 antenna nets; extracted setup -2.180 ns, hold -0.232 ns (slow) and -0.142 ns (fast), 117 pins over their slew limit; second round stopped | run 13d, runs/r13_rebuild_top_route_repair.rst |
| Top clock tree | registers at ports near the mean | 90% of sinks within 4.081 to 4.367 ns of a 4.200 ns target (slow corner, run 11e); setup -0.854 ns, hold -0.549 ns (slow) and -0.261 ns (fast) after the tree, the same in run 13b | `make pitaya_erl-cts`, runs 11e and 13b |
| Static IR drop, top | 0.96% | not run | open |
| Flat timing | slack not negative | not run: the top has no final netlist | open |

## What is closed and what is open

Closed: the specification, interface specification and review table; the reference model; the RTL, frozen
at 013c768; the testbench; constraints for `func`, `shift` and `bist` at both levels; the make-driven flow
through scan, clock tree, routing, ECO, fill and GDS (run to the end on the partition; at the top through
the ECO's first round, run 13d); the partition `erl_corr`, signed off in runs 11c and 13a; the project's own
checks (scan shift, four-state reset, flat timing, idle power, decap, spares and utilization), each seen to
fail on a bad input.

Open (each miss of a sign-off run stands in `signoff/pending`, and so do the misses that the project's own
checks found, under keys of the form `own:LEVEL:ITEM`):
- The top: its route stage's setup repair (run 13) calls `repair_timing` directly at this level and so
  keeps the chains of `rebuffer` cells that the common repair removes; on the extraction the solver's
  recursion carries 40 of them in series (5.26 ns), and setup reads -2.445 ns (-1.221 ns in run 11f without
  that repair). Removing the 69 chained cells inside the stage's incremental global routing crashed the
  router (out of memory, then a segmentation fault in `GlobalRouter::removeNet`); removed after the
  incremental routing has ended, in a trial, they left -1.591 ns on a fresh global route, -1.208 ns after a
  second repair by sizing and pin swaps, and setup -1.293 ns and hold -0.259 ns (fast) on the closing global
  route, with no overflow (run 13e). The route stage now does the same, and gave the same figures at its
  gate; it has not yet been run through detailed routing and the ECO. The ECO's first round
  changed 289 cells; 8 of them found no site in the capture memories' collar columns with the other cells
  held, and the incremental route of their 868 nets overflowed 155 edges, so it routes the whole level again.
  Nine capture registers (`sg13g2_sdfrbpq_2`) and ten `sg13g2_buf_16` drive 88 pins over their slew limit
  on the extraction and have no stronger cell; their loads need splitting. After that: fill, GDS and the top's sign-off run, flat timing, idle power on the
  final netlists, the top's scan and reset simulations on the final netlist, and the top's decap and spare
  figures after the ECO, whose legalization removed spacer cells, decap among them.
- The solver's recursion to the multipliers' operand registers misses setup by 0.753 ns after repair (a
  trial in run 12): 7.0 ns of data, and the capture register's clock arrives 0.49 ns before the launch
  register's. Paths from those registers have +0.645 ns on placement estimates (run 13), so useful skew at
  their clock leaves can take back at most about 0.6 ns; the rest needs a register stage, and the RTL is
  frozen, so a change needs that report as its reason.
- Partition utilization is 52.22% against the planned 54%.
- The capture memories' `A_BIST_EN` pins hang on one `sg13g2_buf_8`; after the top's first ECO round (run
  13d) memory 0's reads 1.01 ns of slew against its 1.00 ns limit (slow corner), memory 1's 0.995 ns.
- Seven mutants survive at each level within the bars; see `tb/README.md`.

## Build and test

You need the tools of this machine kind: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what is missing, then runs `make ci`, the test command |
| `make ci` | model tests, lock, design, bench and mutants at both levels, the partition flow to placement, the early sign-off at both levels, the floorplan check |
| `make place` | both levels to a placed database in `build/<level>/place.odb` |
| `make erl_corr-final`, `make pitaya_erl-final` | a level through scan, clock tree, routing and ECO to `build/<level>/final.odb` |
| `make gds` | both levels streamed and filled to `build/<level>/final.gds` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels and the project's own checks |
| `make scan-sim-<level>`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make flat-timing`, `make idle-power` | flat timing of both netlists, idle against full-load power |
| `make check-physical-<level>` | decap, spare groups and utilization of the final database |
| `make image`, `make image-final` | the placed and the final top as pictures in `doc/` (need `xvfb-run` and ImageMagick) |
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
| `scripts/` | floorplan check, physical check, scan and reset simulations, flat timing, idle power |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and their locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and a record of each run that decided something |
