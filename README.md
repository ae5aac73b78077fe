# Pitaya-ERL

Pitaya-ERL is an echo reflection locator and sparse tap allocator for the echo canceller of a full-duplex
cable node, in IHP SG13G2 at 140 MHz. Each update takes 2,048 transmit and receive sample pairs, forms the
transmit autocorrelation over 32 lags and the cross-correlation over 1,024 lags, solves the 32-tap Toeplitz
normal equations of 63 half-overlapping windows by Levinson recursion, and sends at most 16 tap clusters on a
32-bit valid/ready link. The top level `pitaya_erl` holds four copies of the hardened correlator partition
`erl_corr` and 14 SRAM macros, with an AXI4-Lite slave for control and readback.

![Final top level (run 14): four partitions along the north edge, capture strips with their collar columns at the south-west, window and response memories on the south edge, and the signal routes on Metal4 and Metal5](doc/final_top.png)

The picture is drawn from the final database by `make image-final` (`flow/image.tcl` with
`IMAGE_STAGE=final`), with the filler cells and supply nets hidden.

The design is **not signed off** as a whole. The partition `erl_corr` is signed off: `signoff run
signoff/erl_corr.toml` ends in `SIGNOFF PASS erl_corr` (28 checks passed) on its run 11 layout, with setup
+0.348 ns and hold +0.047 ns over every mode and corner (`runs/r11_partition_signoff_top_columns.rst`).
Run 13 rebuilt it from an empty build folder byte for byte (the same GDS) and signed it off again, with the
same figures (`runs/r13_rebuild_top_route_repair.rst`).

The top `pitaya_erl` has been taken to a filled GDS for the first time, and `signoff run
signoff/pitaya_erl.toml` has been run on it in full (run 14, `runs/r14_top_to_gds.rst`). DRC, LVS, antenna, IR drop (0.867% against 0.96%), power,
routing, gate-level simulation and equivalence pass, 25 checks in all; slack, clock port skew and
electrical limits fail and stand in `signoff/pending`, and two checks that failed on stale configuration
entries pass once these were removed.
Its route stage, which now removes the rebuffer chains of its setup repair, routed with 0 violations to
setup -1.091 ns and hold -0.126 ns (fast) on the extraction. Its single ECO round met hold (+0.014 ns in
the flow), but its own setup repair strung a new chain of 38 `rebuffer` cells on the solver's recursion,
so setup fell to -3.03 ns; a trial of the ECO without that repair is run 14e. RTL freeze is declared at
commit 013c768 (see `doc/plan.rst`, section RTL freeze). Run 14's sign-off report led to two RTL changes
since: a release stage for each core unit's reset, and a register for the solver's rounded forward error
(`runs/rtl_after_freeze.rst`). No layout has been built from them yet, so the layout and sign-off figures
below come from the RTL before them. Figures below come from the runs named beside them. `bash .ci/run` passed on a fresh clone with an empty HOME at commit
bcd7d3c in 15 min with 14 cores (7 passed, 0 failed); the commit after it changes only this README.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update latency | at most 170,000 cycles | 127,055 cycles | bench `workload`, `FIGURE update_cycles`, in `signoff run -j 2 signoff/pitaya_erl.toml --only lock,design,bench` |
| Recursion step at order 32 | at most 58 cycles | 51 cycles | bench `workload`, `FIGURE step32_cycles`, in the same run |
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
| Decap | at least 8% of cell area | 8.97% in the partition; 8.43% in the final top (74,614 um2), after its ECO removed spacer cells | `scripts/check_physical.tcl` on run 11b and on the top's final database (run 14c) |
| Spare groups | 1% of cell area, within 150 um | 2.20%, worst row point 122.8 um (44 groups) in the partition; 2.28%, worst 126.6 um (166 groups) in the final top | `scripts/check_physical.tcl` on run 11b and on the top's final database (run 14c) |
| Scan chains | at most 400 flops | partition 344 and 345, shifted clean on run 11b; top 32 chains, 11,363 flops, shifted clean on the final netlists | `make scan-sim-erl_corr`, `scripts/scan_shift/run.sh pitaya_erl` (run 14c) |
| Reset in four states | no control output unknown | 13 control outputs known after reset, on the final netlists of both levels and on RTL | `scripts/reset_sim/run.sh` (run 14c) |
| Idle power | under 15% of full load | 3.5% (5.16 of 145.6 mW), an estimate on the synthesized netlists without tree or parasitics; on the final netlists the simulation does not build (Verilator internal error, run 14c) | `scripts/idle_power/idle_power.sh -s` |
| Top global route | no overflow | 0 edges at the route stage's closing global route; setup -1.293 ns, hold -0.259 ns (fast) there, with the setup repair's 69 chained buffers removed | run 14a (run 13e trial), runs/r14_top_to_gds.rst |
| Top detailed route | 0 violations, timing met after the ECO | 0 violations, 0 antenna nets; extracted setup -1.091 ns (TNS -61.180 ns), hold -0.277 ns (slow) and -0.126 ns (fast), before the ECO | `make pitaya_erl-route`, run 14a |
| Top ECO | timing met, routed clean | one round: 45 drivers made stronger, 5 nets split, 35 hold buffers; 892 changed nets overflow 89 edges, so the whole level is routed again, 0 violations, 0 antenna nets; extracted setup -3.029 ns (a new chain of 38 rebuffer cells), hold +0.081 ns (slow) and +0.014 ns (fast), 57 pins over their slew limit and 40 over their load limit | run 14b, runs/r14_top_to_gds.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed (DRC, LVS, antenna, IR, power, routing, gate-level simulation and equivalence among them); slack (setup -3.024 ns, recovery -0.807 ns, hold -0.020 ns), clocks (port skew) and electrical (48 slew and 37 load misses) fail; structure and crossings failed on three stale entries, which were removed and then pass | `signoff run -j 9 signoff/pitaya_erl.toml --record`, run 14d |
| Top clock tree | registers at ports near the mean | 90% of sinks within 4.081 to 4.367 ns of a 4.200 ns target (slow corner, run 11e); at sign-off, port registers up to 1.436 ns from the mean on clk_axi (9 of 97 over 0.5 ns) and 0.782 ns on clk (2 of 97) | `make pitaya_erl-cts`, run 11e; `signoff run signoff/pitaya_erl.toml`, run 14d |
| Static IR drop, top | 0.96% | 0.867% on VDD (10.4 mV) and 0.691% on VSS, fed at the ten supply taps; 200.2 mW over the workload's peak window (typical corner) | `signoff run signoff/pitaya_erl.toml`, run 14d |
| Flat timing | slack not negative | setup -2.623 ns (func and bist, slow), hold -0.006 ns (every mode, fast); boundaries between the levels met (setup +0.982 ns, hold +0.253 ns) | `scripts/flat_timing.sh`, run 14c |

## What is closed and what is open

Closed: the specification, interface specification and review table; the reference model; the RTL, frozen
at 013c768 and changed twice since for run 14's report; the testbench; constraints for `func`, `shift` and `bist` at both levels; the make-driven flow
through scan, clock tree, routing, ECO, fill and GDS, run to the end at both levels; the partition
`erl_corr`, signed off in runs 11c and 13a; the top's first complete sign-off run (run 14d), with DRC, LVS,
antenna and IR drop passing; the project's own checks (scan shift, four-state reset, flat timing, idle
power, decap, spares and utilization), each seen to fail on a bad input.

Open (each miss of a sign-off run stands in `signoff/pending`, and so do the misses that the project's own
checks found, under keys of the form `own:LEVEL:ITEM`):
- The top's setup: -3.024 ns at sign-off. The ECO's own setup repair (`repair_timing -setup
  -skip_buffer_removal`) strung 38 `rebuffer` cells in series on the solver's recursion, where the route
  stage had left -1.091 ns (run 14b). The flow now leaves setup out of the top's ECO (`eco_repair_setup`);
  a trial of that ECO on the same route database read setup -1.560 ns (the capture block's write enable),
  hold +0.111 ns (slow) and -0.000 ns (fast), 74 slew and 48 load misses (run 14e). The top's ECO and
  later stages have not been run again with it, so the sign-off figures above come from the flow at commit
  c61c0c1.
- The solver's recursion to the multipliers' operand registers misses setup by about 1.1 ns even without
  the chain (run 14a). Paths from those registers have +0.645 ns on placement estimates (run 13), so useful
  skew at their clock leaves can take back at most about 0.6 ns. The RTL now registers the rounded forward
  error (`ef_round`) ahead of the square's operand multiplexer, at one cycle more for each step; no layout
  has been built from it.
- The top's recovery (-0.807 ns into the capture block). The RTL now releases each core unit, partition
  and capture collar from its own stage in `u_resets`; no layout has been built from it.
- One scan input's hold (-0.020 ns), port skew on
  `clk_axi` and `clk`, and 48 slew and 37 load misses on the capture memories' pins and collars (run 14d).
  Memory 0's `A_BIST_EN` is among them at 1.003 ns against 1.000 ns.
- Idle power on the final netlists: the simulation does not build (Verilator 5.046 internal error in
  V3Localize), so only the estimate on the synthesized netlists stands.
- Partition utilization is 52.22% against the planned 54%.
- Seven mutants survive at each level within the bars; `tb/README.md` gives the reason for each.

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
