# Pitaya-ERL

Pitaya-ERL is an echo reflection locator and sparse tap allocator for the echo canceller of a full-duplex
cable node, in IHP SG13G2 at 140 MHz. Each update takes 2,048 transmit and receive sample pairs, forms the
transmit autocorrelation over 32 lags and the cross-correlation over 1,024 lags, solves the 32-tap Toeplitz
normal equations of 63 half-overlapping windows by Levinson recursion, and sends at most 16 tap clusters on a
32-bit valid/ready link. The top level `pitaya_erl` holds four copies of the hardened correlator partition
`erl_corr` and 14 SRAM macros, with an AXI4-Lite slave for control and readback.

![Final top level (run 16): four partitions along the north edge, capture strips with their collar columns at the south-west, window and response memories on the south edge, and the signal routes on Metal4 and Metal5](doc/final_top.png)

The picture is drawn from the final database of run 16 by `make image-final` (`flow/image.tcl` with
`IMAGE_STAGE=final`), with the filler cells and supply nets hidden.

The design is **not signed off** as a whole. The partition `erl_corr` is signed off at the outline fixed at
RTL freeze: `signoff run signoff/erl_corr.toml --record` ends in `SIGNOFF PASS erl_corr` (29 checks passed)
on its run 15a layout, at 54.22% utilization and 705,729 um2 of die, with setup +0.204 ns and hold +0.027 ns
over every mode and corner (`runs/r15_outline_tree_reset.rst`). Its release run, `signoff run
signoff/erl_corr.toml --release`, also ends in `SIGNOFF PASS` (30 checks, run 15k).

Run 15 rebuilt the top from synthesis at its new outline (2,845.44 x 1,973.16 um), with a release stage for
each core unit's reset and a register stage on the solver's rounded forward error (`runs/rtl_after_freeze.rst`),
a clock tree whose balancing delays are shared high in the tree, and estimates at the extraction's RC
scaling. Its route stage routed with 0 violations to setup +0.250 ns and hold +0.164 ns (slow) and -0.007 ns
(fast) on the extraction, where run 14a read -1.091 ns and -0.126 ns. One ECO round then met hold at both corners (+0.149 ns slow, +0.062 ns fast)
with setup at +0.063 ns. The full sign-off run on the filled GDS, `signoff run signoff/pitaya_erl.toml
--record`, ends in `SIGNOFF OPEN` (run 15h): 28 checks pass, slack, DRC, LVS, antennas, IR drop, power,
gate-level simulation, equivalence, bench, coverage and mutants among them, and clocks and electrical
stay open on one port register's skew, three clock pins' slew and 38 slew and 16 load misses. The
causes are read in the record: the route stage's legalization moved collar registers about 240 um from
their leaf buffer, and the ECO's moved antenna diodes up to 261 um, since the collar columns were full.

Run 16 rebuilt the top from its floorplan with collar columns of 45 um instead of 30, an ECO whose
legalization holds the cells it did not change (and at least every register, clock cell and antenna diode),
that repairs the drivers over their load limit on the extraction, and two ECO rounds
(`runs/r16_collar_columns.rst`). The route stage moved no register more than 34 um, the ECO moved no cell
more than 40.1 um, and its 150 changed nets routed without overflow. On the final database, sign-off's
electrical check passes (0 slew and 0 load misses), slack passes (setup +0.118 ns, hold +0.069 ns), and
port skew passes on every clock (`clk` 0.335 ns). Clocks stay open on 3 clock pins over the 150 ps slew
limit, registers that the tree left on upper nets (run 16g). The full sign-off run on run 16's filled GDS
ends in `SIGNOFF OPEN` with 29 checks passed and clocks alone open (run 16i).
RTL freeze is declared at commit 013c768 (see `doc/plan.rst`,
section RTL freeze), and run 14's report led to the two RTL changes since. Figures below come from the runs
named beside them. `bash .ci/run` passed on a fresh clone with an empty HOME at commit c502ecb in 41 min with 6 cores (8 passed, 0 failed), on a machine busy with layout runs; the commits after it change only documents, run records, `signoff/pending` and the picture, and add a trial of the ECO that the next commit reverts, so the flow is the one CI ran.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Update latency | at most 170,000 cycles | 127,055 cycles | bench `workload`, `FIGURE update_cycles`, in `signoff run signoff/erl_corr.toml` (run 15a) and in CI |
| Recursion step at order 32 | at most 58 cycles | 51 cycles | bench `workload`, `FIGURE step32_cycles`, the same runs |
| Bench against the model | every run passes | every run, RTL and both netlists of the partition; the solver's bound assertions A1 to A4 pass | partition sign-off run 15a (bench, gatesim); `tb/solver_checks.sh` in CI |
| Mutants | 85% and 70% caught | partition 86.7% and 85.0%; top 90.0% and 85.0% | partition sign-off run 15a; top sign-off runs 15h and 16i |
| Coverage | 90% of lines and branches | partition 98.8% and 97.9%; top 98.7% and 97.6% | the same runs, also in CI |
| Cells per partition | 15,000 planned, 30,000 at most | 13,588 logic cells (14,180 synthesized) | partition sign-off run 15a |
| Cells in the top's own logic | 86,000 at most | 42,044 synthesized (3,850 of them buffers) | `make pitaya_erl-synth`, run 15 |
| Partition outline | die at most 707,500 um2, 54% utilization | 686.4 x 1,028.16 um, 705,729 um2; 54.22% | partition sign-off run 15a (goals), `scripts/check_physical.tcl` |
| Partition setup and hold, signed off | slack not negative | setup +0.204 ns, hold +0.027 ns (every mode and corner, slow at maximum RC) | partition sign-off run 15a |
| Partition clock | built tree, port skew under 0.5 ns | clocks check passes (15 of 15), port skew 0.146 ns | partition sign-off run 15a |
| Partition DRC, LVS, antennas | clean, no waiver | DRC with density, LVS, routing and antenna pass | partition sign-off run 15a |
| Partition power and IR drop | 0.64% drop | 29.28 mW over the peak window; static drop 0.037% on VDD, 0.039% on VSS | partition sign-off run 15a |
| Decap | at least 8% of cell area | 9.00% in the partition; 8.92% in the final top (76,270 um2) | `scripts/check_physical.tcl` on runs 15a and 16g |
| Spare groups | 1% of cell area, within 150 um | 2.15%, worst row point 122.8 um (43 groups) in the partition; 2.35%, worst 126.6 um (165 groups) in the final top | `scripts/check_physical.tcl` on runs 15a and 16g |
| Scan chains | at most 400 flops | partition 4 chains of 344 and 345, shifted clean; top 32 chains, 11,380 flops (147 to 389 a chain), shifted clean on the final netlists (run 16g) | `make scan-sim-erl_corr` (run 15a), `scripts/scan_shift/run.sh pitaya_erl` |
| Reset in four states | no control output unknown | 13 control outputs known after reset, on the final netlists of both levels (run 16g) | `scripts/reset_sim/run.sh` |
| Memory BIST | every macro passes, a fault is caught | all 14 macros pass on the final netlists of run 16, and a stuck read bit on one macro of each kind sets its bit and `mbist_fail` (4 of 4 caught); the same on runs 14 and 15 | `scripts/mbist_sim/run.sh` (`make mbist-sim`), run 16g |
| Idle power | under 15% of full load | 5.54% (8.641 of 156.004 mW) on run 16's final netlists with extracted parasitics (5.64% on run 15's) | `scripts/idle_power/idle_power.sh -j 2`, run 16j |
| Top die | at most 5,630,000 um2 | 2,845.44 x 1,973.16 um, 5,614,508 um2 | `make pitaya_erl-floorplan`, run 15 |
| Top placement | setup at least +0.15 ns with the tree's margin | -0.050 ns after placement and -0.347 ns after scan, with 0.3 ns of margin | run 16c |
| Top global route | no overflow | 26 edges, within the level's limit of 40 (run 15: 0); setup -0.116 ns, hold -0.207 ns (fast) | run 16d |
| Top detailed route | 0 violations | 0 violations, 0 antenna nets; extracted setup +0.115 ns, hold +0.180 ns (slow) and -0.010 ns (fast); 4 slew and 7 load misses (run 15: 67 and 24) | run 16e |
| Top ECO | timing met, routed clean, incremental | round 1: 8 drivers made stronger, 3 nets split, 15 hold buffers, no cell moved more than 40.1 um, 150 changed nets routed incrementally with no overflow and 0 violations; setup +0.114 ns, hold +0.231 ns (slow) and +0.064 ns (fast); 0 slew and 0 load misses; round 2 found nothing to repair | run 16f |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (DRC, LVS, antenna, electrical, slack, IR drop, power, routing, gate-level simulation, equivalence, bench, coverage, mutants, goals among them); clocks open on 3 clock pins over the slew limit (run 15h: 28 passed, clocks and electrical open) | `signoff run -j 7 signoff/pitaya_erl.toml --record`, run 16i |
| Top early sign-off on the final database | slack, clocks, electrical pass | slack passes in every mode and corner (setup +0.118 ns, hold +0.069 ns); electrical passes; port skew passes (`clk` 0.335 ns, `clk_axi` 0.009 ns, `clk_cap` 0.293 ns); 3 clock pins over the slew limit, worst 247 ps | `signoff run -j 4 signoff/pitaya_erl.toml --only lock,design,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff_pre/top`, run 16g |
| Static IR drop, top | 0.96% | 0.743% on VDD and 0.632% on VSS at the ten supply taps, 193.1 mW (typical corner) | top sign-off run 16i |
| Flat timing | slack not negative | passes in every mode and corner: setup +0.114 ns (func and bist, slow), hold +0.019 ns (every mode, fast); boundaries between the levels met (setup +0.915 ns, hold +0.080 ns) | `scripts/flat_timing.sh -j 4`, run 16g |

## What is closed and what is open

Closed: the specification, interface specification and review table; the reference model; the RTL, frozen
at 013c768 and changed twice since for run 14's report; the testbench, with the solver's read-after-write
cases; constraints for `func`, `shift` and `bist` at both levels; the make-driven flow through scan, clock
tree, global and detailed routing, ECO, fill and GDS; the partition `erl_corr`, signed off at its frozen
outline in run 15a; the top's route stage without setup, recovery or routing misses (run 15e); the project's
own checks on run 16's final top (scan shift, four-state reset, memory BIST, flat timing, decap and spares),
each seen to fail on a bad input; idle power on run 16's final netlists (run 16j); the hand-off views
(`make handoff`, run 15j) and the integration notes (`doc/integration.rst`), at run 15's layouts; the top's
electrical check and port skew on run 16's final database (run 16g).

Open (each miss of a sign-off run stands in `signoff/pending`, and so do the misses that the project's own
checks found, under keys of the form `own:LEVEL:ITEM`):
- The top is not signed off. On run 16's final database electrical passes, and clocks stay open on 3 clock pins
  over the 150 ps slew limit at the typical corner (247, 197 and 158 ps), on registers that the tree left
  on upper nets (`signoff/pending`, run 16g). A trial that gave each such register a leaf buffer of its
  own cleared the two of them whose new nets were routed, and left 4 of its 9 new nets without wires (run
  16h, reverted). Run 16's full sign-off run ends in `SIGNOFF OPEN` on that check alone (run 16i), and
  `make signoff` has not been run from a clean checkout.
- The ECO's legalization still finds no gap for a stronger buffer on two memory pins with every unchanged
  cell held, and lets the other cells move up to 40.1 um once registers, clock cells and diodes are held
  (run 16f).
- The top's closing global route keeps 26 overflowing edges (limit 40), where run 15's had none (run 16d).
- Placement does not reach its target of +0.15 ns with the tree's margin (-0.050 ns after placement,
  -0.347 ns after scan), though the route stage then ended at +0.115 ns (run 16).
- No placement region keeps the solver together; its placed picture shows one cluster beside the window
  memory (run 15b).
- Seven mutants survive at each level within the bars; `tb/README.md` gives the reason for each.
- Release 1.0 has not been made, since neither `make signoff` from a clean checkout nor the top's
  sign-off has passed.

## Build and test

You need the tools of this machine kind: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what is missing, then runs `make ci`, the test command |
| `make ci` | model tests, lock, design, bench and mutants at both levels, the solver's bound assertions (`tb/solver_checks.sh`), the partition flow to placement, the early sign-off at both levels, the floorplan check |
| `make place` | both levels to a placed database in `build/<level>/place.odb` |
| `make erl_corr-final`, `make pitaya_erl-final` | a level through scan, clock tree, routing and ECO to `build/<level>/final.odb` |
| `make gds` | both levels streamed and filled to `build/<level>/final.gds` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels and the project's own checks, BIST simulation included |
| `make scan-sim-<level>`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make flat-timing`, `make idle-power` | flat timing of both netlists, idle against full-load power |
| `make check-physical-<level>` | decap, spare groups and utilization of the final database |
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
| `scripts/` | floorplan check, physical check, scan, reset and BIST simulations, flat timing, idle power, supply taps |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and their locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
