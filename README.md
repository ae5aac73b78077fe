# Pitaya-ERL

Pitaya-ERL is an echo reflection locator and sparse tap allocator for the echo canceller of a full-duplex
cable node, in IHP SG13G2 at 140 MHz. Each update takes 2,048 transmit and receive sample pairs, forms the
transmit autocorrelation over 32 lags and the cross-correlation over 1,024 lags, solves the 32-tap Toeplitz
normal equations of 63 half-overlapping windows by Levinson recursion, and sends at most 16 tap clusters on a
32-bit valid/ready link. The top level `pitaya_erl` holds four copies of the hardened correlator partition
`erl_corr` and 14 SRAM macros, with an AXI4-Lite slave for control and readback.

![Final top level (run 22): four partitions along the north edge, capture strips with their collar columns at the south-west, window and response memories on the south edge, and the signal routes on Metal4 and Metal5](doc/final_top.png)

The picture is drawn from the final database of run 22 by `make image-final` (`flow/image.tcl` with
`IMAGE_STAGE=final`), with the filler cells and supply nets hidden.

**Release 1.0.1** (tag `v1.0.1`, `doc/release.rst`). `make THREADS=8 signoff` from a clean checkout of
a87329c (run 18) built both levels from synthesis to the filled GDS and ends in `SIGNOFF PASS` at both
levels: `erl_corr` with 28 checks and `pitaya_erl` with 29 (`lock` has nothing to compare in a clone). The
project's own checks pass on run 18's layouts (scan shift, four-state reset, memory BIST, flat timing, idle
power, decap, spares, utilization). The release runs on run 18's layouts,
`signoff run --release` at 1d66369, end in `SIGNOFF PASS erl_corr` (30 checks, run 18r) and `SIGNOFF PASS
pitaya_erl` (31 checks, run 18s). At that release two rows stood in `signoff/pending`, both for antennas that sign-off
cannot see: a stricter copy of the kit's deck marks 9 inputs of the partition's two-port memory and 4 gates
of the top's own over the rule's cumulative ratio of 200 (run 19a; see What is closed and what is open).
Release 1.0.1 replaces 1.0 (tag `v1.0`, run 17), whose top cannot be rebuilt bit for bit: the ECO's
legalization does not repeat exactly, and run 18's top differs from run 17's in the places of about 40
cells (`runs/r18_clean_checkout.rst`). Its RTL is the RTL before 9c49637, so it still has the three
status faults that the RTL mends since.

**Since 1.0.1** the RTL mends three faults in the status that software reads (9c49637,
`runs/rtl_after_freeze.rst`). A STATUS write no longer clears R0_LOW or WINDOW_FLAGGED, which are read-only.
A capture reset sets CAP_RESTART only while the capture still waits for its last word. The drop count
crosses into the core through three flops and reads 0 through the capture reset's clear, so a DROPPED read
never returns a mixture of the old and the cleared count. The bench runs `status_write` and `cap_restart`,
and `tb/crossing_checks.sh` forces a mixture into the drop count's synchronizer. Each of the three fails on
the RTL before the mend. A third run, `dropped_bound`, holds DROPPED reads to the bound that the interface
specification now gives, whose response-time bound is also corrected and eight of whose open cases are
closed. The flow has run 20's antenna repairs and the ECO that repeated in trial 20h
(`runs/r20_antennas_eco_repeat.rst`); the top's ECO also repairs setup, by sizing cells up, swapping inputs
and putting a buffer beside a single-strength driver of a long wire, and a third ECO round repairs where the
second leaves a miss. Scan shares the tie cells out over groups of up to 8 nearest pins within 50 um, and
pins of one memory within 2 um share a cell; each memory's tie cells stand in its pin-side halo beside their
pins, where its diodes stand too, and a tied memory input has no diode
(`runs/r22_partition_utilization.rst`). Run 22 built both levels with this flow in one build folder, in
three parts, the last `make signoff` at d6d4d8a: `SIGNOFF PASS erl_corr` (28 checks, setup +0.304 ns, hold
+0.047 ns) and `SIGNOFF PASS pitaya_erl` (29 checks, setup +0.140 ns, hold +0.040 ns, 193.95 mW). The
partition fills 54.29% of its core (54% with a tolerance of 0.5%), the stricter antenna deck marks no gate
at either level, and the 12 steps of `make signoff`, the project's own checks among them, all pass. Release
1.1 is not made, and release runs and the hand-off views are not done on these layouts. The `mbist` run
now also abandons BIST by `rst_n` four times, in the elements that read ones, and then runs it to the end
with every fail bit clear, which a BIST collar that keeps its read-tracking flag through `rst_n` fails
(`tb/README.md`). Run 23, one `make THREADS=8 signoff` of a clean checkout at 31a513b, built both levels
again in 232 minutes with all 12 steps passed and the figures of run 22, and sign-off's gate-level
simulation passed the longer run on both netlists of both levels (`runs/r23_clean_checkout.rst`).

Release 1.0.1's layouts are run 18's, which rebuilt the layouts of runs 15 to 17 in one pass (`runs/`).

RTL freeze is declared at commit 013c768 (see `doc/plan.rst`, section RTL freeze). Run 14's report led
to two RTL changes, and the status faults to those of 9c49637. Figures below come from the runs named
beside them. `bash .ci/run` passed on a fresh clone with an empty HOME at commit 1d2bddb in 44 min with
14 cores (9 passed, 0 failed); the commits after it change only the README.
Run 22's parts ran at 6332310 (the partition to its final database, then `make signoff`) and d6d4d8a
(`make signoff` again from the ECO on), and run 23 at 31a513b, whose flow is d6d4d8a's. Release 1.0.1's
runs came from older commits. Run 18 ran at a87329c: from there to 1d66369, `flow/`, `rtl/`,
`constraints/` and the sign-off configurations are unchanged, and the `Makefile` gained content stamps for
the stream and fill steps and the stricter antenna check.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update latency | at most 170,000 cycles | 127,055 cycles | bench `workload`, `FIGURE update_cycles`, in `signoff run signoff/erl_corr.toml` (run 15a) and in CI |
| Recursion step at order 32 | at most 58 cycles | 51 cycles | bench `workload`, `FIGURE step32_cycles`, the same runs |
| Bench against the model | every run passes | every run, RTL and both netlists of the partition; the solver's bound assertions A1 to A4 pass | partition sign-off run 15a (bench, gatesim); `tb/solver_checks.sh` in CI |
| Mutants | 85% and 70% caught | partition 86.7% and 85.0%; top 90.0% and 85.0%; run 22: top 90.0% and 85.0% | release runs 18r and 18s (the same as runs 15a and 17g); run 22b |
| Coverage | 90% of lines and branches | partition 98.8% and 97.9%; top 98.7% and 97.6% | the same runs, also in CI |
| Cells per partition | 15,000 planned, 30,000 at most | 13,588 logic cells (14,180 synthesized) | partition sign-off runs 15a and 18, release run 18r |
| Cells in the top's own logic | 86,000 at most | 42,044 synthesized (3,850 of them buffers) | `make pitaya_erl-synth`, run 15 |
| Partition outline | die at most 707,500 um2, 54% utilization | 686.4 x 1,028.16 um, 705,729 um2; 54.22%; run 22: 54.29%, within the check's tolerance of 0.5% | partition sign-off runs 15a and 18 (goals), `scripts/check_physical.tcl`; run 22b |
| Partition setup and hold, signed off | slack not negative | setup +0.204 ns, hold +0.027 ns (every mode and corner, slow at maximum RC); run 22: setup +0.304 ns, hold +0.047 ns | partition sign-off runs 15a and 18, release run 18r; run 22b |
| Partition clock | built tree, port skew under 0.5 ns | clocks check passes (15 of 15), port skew 0.146 ns | partition sign-off runs 15a and 18, release run 18r |
| Partition DRC, LVS, antennas | clean, no waiver | DRC with density, LVS, routing and antenna pass | partition sign-off runs 15a and 18, release run 18r |
| Antennas in the filled GDS, driver counted from the layer it joins | cumulative ratio at most 200 (rule Ant.b), no waiver | open for the released layouts: 9 inputs of the partition's two-port memory at 220.1 to 265.6 (in each of the four copies); in the top's own cells, 3 memory inputs at 200.5 to 209.3 and one register at 200.8. Run 22, with the new repairs: no gate marked at either level; release 1.1 is not yet built | `make strict-antenna-<level>` (`scripts/strict_antenna/run.sh`), run 19a on the GDS files of runs 17 and 18; run 22b |
| Partition power and IR drop | 0.64% drop | 29.28 mW over the peak window; static drop 0.037% on VDD, 0.039% on VSS | partition sign-off runs 15a and 18, release run 18r |
| Decap | at least 8% of cell area | 9.00% in the partition; 8.90% in the final top (76,136 um2; run 17: 8.81%); run 22: 8.94% and 8.97% | `scripts/check_physical.tcl` on run 18; run 22b |
| Spare groups | 1% of cell area, within 150 um | 2.15%, worst row point 122.8 um (43 groups) in the partition; 2.35%, worst 126.6 um (165 groups) in the final top; run 22: 2.14% and 2.30%, worst 122.8 and 126.6 um | `scripts/check_physical.tcl` on run 18; run 22b |
| Scan chains | at most 400 flops | partition 4 chains of 344 and 345, shifted clean; top 32 chains, 11,380 flops (147 to 389 a chain), shifted clean on the final netlists; run 22: the top's 32 chains hold 11,396 flops, shifted clean | `scripts/scan_shift/run.sh <level>` on run 18; run 22b |
| Reset in four states | no control output unknown | 13 control outputs known after reset, on the final netlists of both levels; the same on run 22 | `scripts/reset_sim/run.sh` on run 18; run 22b |
| Memory BIST | every macro passes, a fault is caught | all 14 macros pass on the final netlists of run 18, and a stuck read bit on one macro of each kind sets its bit and `mbist_fail` (4 of 4 caught); the same on runs 14 to 17; the same on runs 22 and 23 | `scripts/mbist_sim/run.sh` (`make mbist-sim`) on run 18; runs 22b and 23 |
| Idle power | under 15% of full load | 5.55% (8.660 of 156.064 mW) on run 18's final netlists with extracted parasitics (run 17: 5.55%); run 22: 5.77% (9.038 of 156.740 mW) | `scripts/idle_power/idle_power.sh -j 3` on run 18; run 22b |
| Top die | at most 5,630,000 um2 | 2,845.44 x 1,973.16 um, 5,614,508 um2 | `make pitaya_erl-floorplan`, run 15 |
| Top placement | setup at least +0.15 ns with the tree's margin | -0.050 ns after placement and -0.347 ns after scan, with 0.3 ns of margin; run 22: -0.067 ns and -0.375 ns | run 16c; run 22a |
| Top global route | no overflow | 26 edges, within the level's limit of 40 (run 15: 0); setup -0.116 ns, hold -0.207 ns (fast); run 22: no overflow, setup -0.216 ns, hold -0.185 ns (fast) | run 16d; run 22a |
| Top detailed route | 0 violations | 0 violations, 0 antenna nets; extracted setup +0.115 ns, hold +0.180 ns (slow) and -0.010 ns (fast); 4 slew and 7 load misses (run 15: 67 and 24); run 22: 0 violations, 0 antenna nets, setup -0.006 ns, hold -0.034 ns (fast), 2 slew and 3 load misses | run 16e; run 22a |
| Top ECO | timing met, routed clean, incremental | round 1: 9 registers taken off upper nets of the tree behind leaf buffers, 8 drivers made stronger, 3 nets split, 15 hold buffers, 43 unchanged cells moved, none more than 40.1 um, 167 changed nets routed incrementally with no overflow and 0 violations, every net with two or more pins routed; setup +0.114 ns, hold +0.226 ns (slow) and +0.057 ns (fast); 0 slew and 0 load misses; round 2 found nothing to repair (run 17a: 35 cells moved, 162 nets, fast hold +0.056 ns); run 22: three rounds, 9 leaf buffers, 6 drivers made stronger, 5 nets split, no unchanged cell moved, 0 violations and 0 antenna nets in each round, the third for one memory input over its slew limit; setup +0.140 ns, hold +0.192 ns (slow) and +0.065 ns (fast), 0 slew and 0 load misses | run 18; runs 22a and 22b |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (29 checks; `lock` has nothing to compare in the clone) and in the release run (31 checks): slack (setup +0.118 ns, hold +0.037 ns), clocks, electrical, DRC, LVS, antenna, IR drop, power, routing, gate-level simulation, equivalence, bench, coverage, mutants, goals and levels among them (run 17g on run 17's layout: the same, hold +0.035 ns); run 22: SIGNOFF PASS in `make signoff` (29 checks), setup +0.140 ns, hold +0.040 ns | run 18, `signoff run -j 5 signoff/pitaya_erl.toml --release` (run 18s); run 22b |
| Top clocks on the final database | clock slew and port skew | worst clock pin slew 47.2 ps at the typical corner against 150 ps (run 16: 247 ps); port skew at the slow corner `clk` 0.351 ns, `clk_axi` 0.009 ns, `clk_cap` 0.258 ns, against 0.5 ns; run 22: 45.8 ps, worst port skew 0.484 ns (`clk`, slow corner) | release run 18s; run 22b |
| Static IR drop, top | 0.96% | 0.743% on VDD and 0.632% on VSS at the supply points of `power.sources`, 193.2 mW (typical corner); run 22: 0.741%, 193.95 mW | release run 18s (17g: the same); run 22b |
| Flat timing | slack not negative | passes in every mode and corner: setup +0.114 ns (func and bist, slow), hold +0.019 ns (every mode, fast); boundaries between the levels met (setup +0.915 ns, hold +0.080 ns); run 22: setup +0.100 ns, hold +0.038 ns, boundaries setup +0.987 ns, hold +0.140 ns | `scripts/flat_timing.sh -j 4` on run 18; run 22b |

## What is closed and what is open

Closed: the specification, interface specification and review table; the reference model; the RTL, frozen
at 013c768 and changed since for run 14's report and for three status faults (9c49637); the testbench, with
the solver's read-after-write cases, a run for each status fault and BIST runs abandoned by `rst_n`; constraints for `func`, `shift` and `bist` at both levels; the make-driven flow through scan, clock
tree, global and detailed routing, ECO, fill and GDS; `make signoff` from a clean checkout (run 18), with
`SIGNOFF PASS` at both levels; the partition `erl_corr` and the top `pitaya_erl`, released as 1.0.1 on run
18's layouts (release runs 18r and 18s); the project's own checks on run 18's final netlists and
databases (scan shift, four-state reset, memory BIST, flat timing, idle power, decap, spares and
utilization), each seen to fail on a bad input; the hand-off views (`make handoff`) and the
integration notes (`doc/integration.rst`); run 22's layouts of the mended RTL, with `SIGNOFF PASS` at
both levels in `make signoff`, every one of the project's checks passing (the partition at 54.29%
utilization) and no gate marked by the stricter antenna deck.

Open (`signoff/pending` holds no row: nothing fails on run 22's layouts):
- No release holds the mended RTL. Release 1.0.1 has the three status faults, and release 1.1, with both
  levels rebuilt from one `make signoff` of a clean checkout, release runs and hand-off views, is not made.
  Run 23 ran `make THREADS=8 signoff` in one piece from a clean checkout at 31a513b in 232 minutes, but
  no release run or hand-off view followed it.
- Antennas that sign-off cannot see. Its antenna check reads the memories' LEF views, and the kit's deck
  counts a gate's driver at any layer. A stricter copy of the deck, `make strict-antenna-<level>`, stands in.
  It marks no gate on run 22's layouts. On release 1.0.1's layouts it marks 9 inputs of the partition's
  two-port memory at cumulative ratios of 220.1 to 265.6 against the rule's 200, in each of the four copies,
  and 4 gates of the top's own at 200.5 to 209.3 (run 19a); only release 1.1 would replace them.
- The top's ECO does not repeat exactly: its legalization placed the same cells with a wire length 0.5 um
  apart in two runs on the same inputs, and run 17a's took a fifth attempt where run 18's passed at the
  fourth (`runs/r18_clean_checkout.rst`). A failed attempt writes back the cells it did place, which differ
  from run to run. Undoing each failed attempt made the legalization repeat (run 20a), but the top's last
  attempt then moved 507 cells up to 83.2 um, so the undo is kept out of the flow
  (`runs/r20_eco_undo.patch`). Two first rounds on the same inputs also parted after an equal legalization,
  at the incremental route of the freed nets (run 20d); that step was not traced. In run 22 every
  legalization of the top's ECO passed at its first attempt and moved no unchanged cell, and the ECO of
  22b repeated 22a's first two rounds line for line; whether failed attempts repeat in general is not shown.
- The top's port skew on `clk` is 0.484 ns at the slow corner against 0.5 ns (run 21: 0.333 ns), and its
  signed-off setup slack +0.140 ns (run 21: +0.209 ns). Neither cause was traced (runs 22 and 23).
- `runs/r19_memory_diodes.patch` and `runs/r20_eco_undo.patch` are trials kept outside the build and CI.
  Both apply with `git apply` at 44ed5fd (tag `v1.0.1`), and the flow has since taken the diodes in its own
  form.
- Placement does not reach its target of +0.15 ns with the tree's margin (run 22: -0.067 ns after
  placement, -0.375 ns after scan), though the ECO then ends at +0.140 ns.
- No placement region keeps the solver together; its placed picture shows one cluster beside the window
  memory (run 15b).
- Seven mutants survive at each level within the bars; `tb/README.md` gives the reason for each.

## Build and test

You need the tools of this machine kind: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what is missing, then runs `make ci`, the test command |
| `make ci` | model tests, lock, design, bench and mutants at both levels, the solver's bound assertions (`tb/solver_checks.sh`), the drop-count crossing check (`tb/crossing_checks.sh`), the partition flow to placement, the early sign-off at both levels, the floorplan check |
| `make place` | both levels to a placed database in `build/<level>/place.odb` |
| `make erl_corr-final`, `make pitaya_erl-final` | a level through scan, clock tree, routing and ECO to `build/<level>/final.odb` |
| `make gds` | both levels streamed and filled to `build/<level>/final.gds`, the fill with `FILL_JOBS` KLayout processes at a time (5 by default, up to 4 GB each on the top) |
| `make signoff` | rebuilds both levels to GDS and runs `signoff` at both levels and the project's own checks, BIST simulation and the stricter antenna check included. Stages and checks run side by side as their inputs allow (`SIGNOFF_JOBS`, 6 by default), the flow's stages at `THREADS` (14 by default), each check at its own pinned count. Each step logs to `build/steps/` with its time, and the last lines list every step's result |
| `make scan-sim-<level>`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make flat-timing`, `make idle-power` | flat timing of both netlists, idle against full-load power |
| `make check-physical-<level>` | decap, spare groups and utilization of the final database |
| `make step-<check>` | one check of `make signoff` as that target runs it, with its log and result in `build/steps/` |
| `make strict-antenna-<level>` | antenna ratios of the filled GDS with a stricter copy of the kit's deck, which counts a gate's driver only from the layer at which it joins (about 10 minutes for the partition, 40 for the top) |
| `make mbist-sim` | memory BIST on the final netlists of both levels, clean and with a forced fault on each kind of macro |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both levels in `build/handoff/<level>/`, checked against each other |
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
| `scripts/` | floorplan check, physical check, scan, reset and BIST simulations, flat timing, idle power, stricter antenna check, supply taps |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and their locked limits |
| `doc/` | specification, interface, review table, integration notes, release notes |
| `runs/` | table of runs and a record of each run that decided something |
