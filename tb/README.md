# Testbench

`pitaya_erl_tb.sv` drives only the ports of `pitaya_erl` and checks every update against the cases that
`model/make_cases.py` writes into `tests/cases`. The runs and their checks are listed in the interface
specification (`doc/interface.rst`, section Testbench). Sign-off runs them with
`signoff run signoff/pitaya_erl.toml --only bench`, and the partition is tested where it stands through
`signoff/erl_corr.toml`.

## Solver read-after-write checks

The recursion in `erl_levinson` issues one operation a cycle. An operation reads its operands in the select
stage, loads the multipliers in the operand stage and writes `acc_f`, `acc_x`, `f`, `x` or `beta` at the end of
the product stage, so a reader must wait while its writer is in the select or operand stage. The schedule
depends only on the step and its counters, never on data. Every update that solves a window therefore reaches
every unflagged case below, and a hazard that is handled wrongly changes the taps. The port checks compare all
1,024 taps by readback and the list with the model.

| Case | Port check | Assertion |
|---|---|---|
| Solution update reads forward entries that the step's last forward-update pairs still write (`xn_hazard`) | taps of `workload`, `coloured_mild` and every unflagged case | A1 |
| Solution error of step m reads entries that the solution update of step m - 1 still writes (`ex_hazard`) | the same | A2 |
| Forward error of step m reads entries that the forward update of step m - 1 still writes (`ef_hazard`) | none, the schedule never holds a forward error on it | A1 |
| Square reads the complete forward error | taps of `workload` and `coloured_mild` | A3 |
| Scale factor reads the complete quotient, and the forward update reads the new `beta` | taps of every unflagged case | A4 |
| Last step (m = 31), drain and tap output | `workload` STEP32 at most 58, taps of window 62 | A2 |
| Window flagged by the floor on the square | `tone` (m = 2) and `late_flag` (m = 10): FLAGGED 63, empty list, zero taps, STEP32 0 | |
| Window flagged by forward overflow | `coloured` (m = 2), straight after the unflagged `coloured_mild` | |
| Window flagged in step m = 31 | not reached by any case | |

`coloured_mild` is the one unflagged case in which 1 - e^2 falls far from 1 (to 3,926 in Q1.14, against 16,320 or
more in the white cases), so the square, the floor compare and the divider see large values there.

| Assertion | Rule |
|---|---|
| A1 | No `f` entry read in the select stage (OP_EF, OP_FN, or OP_XN under its lane mask) is written by an OP_FN in the operand or product stage. |
| A2 | No `x` entry read through `select_group` (OP_EX, OP_XN under its lane mask, or a tap select) is written by an OP_XN in the operand or product stage. |
| A3 | In the square's select cycle no OP_EF is in the operand or product stage, and both operands equal the rounding of the present `acc_f`. |
| A4 | In the select cycle of OP_BETA the divider is not busy, and in that of OP_FN no OP_BETA is in the operand or product stage. |

The assertions are in `erl_levinson_checks.sv`, which binds them into every `erl_levinson`. Sign-off refuses a
bench that reaches inside the design (`bench/inside`), and the gate-level runs have no `erl_levinson`, so the
bind stays out of `design.json`. You run them with

    tb/solver_checks.sh

which builds the bench with the bind and runs `workload` and `solver_limits`. The build took about 15 minutes
with two jobs on a loaded machine, and the runs take about 5 s. The script prints `SOLVER CHECKS PASS` only when
every run ends with `BENCH PASS`, no assertion fails and each log shows the checks bound in. A missing file, a
failed build or a time-out fails.

Each check was seen to fail on a copy of the RTL outside the repository with one change, run as
`bench +verilator+error+limit+100000 +test=NAME` from a build of `tb/solver_checks.sh`, so that the bench went on
past the first assertion. Without the change both runs passed on each copy.

| Change to `erl_levinson.sv` | Run | First assertion | First port error |
|---|---|---|---|
| `xn_hazard` tied low | `workload` | A1 read of f entries 0x00000003 while OP_FN still writes 0x00000003 | response lags 0 and 1 read 0x004f0032, expected 0x004f0034 |
| `ex_hazard` tied low | `workload` | A2 read of x entries 0x0000000f while OP_XN still writes 0x00000003 | response lags 2 and 3 read 0xffe4fff6, expected 0xffe4fff7 |
| square issued with the last OP_EF in the operand stage | `workload` | A3 square selected while an OP_EF of its step is in flight | cluster 0 is 0x088f0028, expected 0x088a0028 |
| with `ef_round`, square issued again on the last OP_EF product | `workload` | A3 square reads 0 and 0, the complete forward error is -227 | cluster 0 is 0x088f0028, expected 0x088a0028 |
| the same | `solver_limits` | the same | case coloured_mild header 0x00011fc0, expected 0x00010003 |
| OP_BETA issued while the divider is busy | `workload` | A4 OP_BETA selected while the divider is busy | case workload sent 1 words, expected 4 |
| OP_FN issued with OP_BETA in the operand stage | `workload` | A4 OP_FN selected while OP_BETA is in flight | cluster 0 is 0x08830028, expected 0x088a0028 |
| `step32_max` kept at the start of an update | `solver_limits` | none | STEP32 50 after an update with 63 flagged windows, expected 0 |

With the early square and `ef_round`, `workload` differs only in the last bits of its taps, while `coloured_mild`
flags every window, because the square takes the previous step's forward error, which is large in that record.

## Drop-count crossing check

The capture reset clears the Gray-coded drop count at once, so many bits change in one step, and the first
stage of the count's synchronizer in `erl_capture` (`u_dropped_sync`) can take a mixture of the old and the
cleared count. A port run cannot make a flop take such a value, so `erl_crossing_force.sv` binds into the bench
and forces the first stage to Gray 0x3FFF (count 10,922) for the core cycle after each `rst_cap_n` fall of the
run `dropped_clear`. That run streams 21,845 dropped pairs (Gray 0x7FFF), reads DROPPED back to back and pulls
`rst_cap_n` low. Each read must return 21,845 or 0. The reset moves by one core cycle from point to point over
one read period, so some read meets every cycle of the clear. The force reaches inside the design, which
sign-off's bench refuses, so `dropped_clear` is not in `design.json`. You run it with

    tb/crossing_checks.sh

which builds the bench with the force bound in and prints `CROSSING CHECKS PASS` only when the run ends with
`BENCH PASS`, each reset point logged its force and no error was printed. A missing file, a failed build or a
time-out fails. The build took about 16 minutes with one job on a loaded machine, and the run takes about 3 s.

The check fails on the RTL before the mend of the drop count, as `runs/rtl_after_freeze.rst` records. `make ci`
runs it.

## BIST runs abandoned by rst_n

After the whole BIST run, `mbist` abandons four runs by `rst_n` and then runs BIST to the end. March C- makes
10N accesses, and the points, at 40% and 80% of a whole run's length (1,033, 1,034, 2,066 and 2,067 cycles
after the release of 2,583), fall in the two elements that read ones (accesses 3N to 5N and 7N to 9N). In such
an element a read of ones reaches a collar's compare in every other cycle, and the macros' outputs hold the
ones through the reset, since nothing reads them then. A collar that keeps its read-tracking flags through
`rst_n` therefore compares ones with the cleared background of zeros after the release and raises `mbist_fail`.
Two successive points give each collar both phases of the read and write cycles.

The run was seen to fail on a copy of the RTL outside the repository in which `erl_mbist_collar.sv` does not
reset `read_returned`. The bench was built with sign-off's Verilator command, without its probe and at -O0,
and run with `+test=mbist +period_ns=7.14 +verilator+seed+1`. The runs that follow the points at 1,033 and
2,066 cycles raised `mbist_fail` 5 and 6 cycles after their release, and the run ended in `BENCH FAIL`. On the
repository's RTL it passes (`signoff run signoff/pitaya_erl.toml --only design,bench`, 16 of 16 items).

## Mutant survivors

The mutation run at commit 602802c caught 26 of 30 mutants over all modules and 17 of 20 in control logic at
each level, which meets the bars. No survivor can be caught from the ports. Each one either changes nothing
that an output can show under the stimulus that the interface specification allows, or shows only when a
memory cell is faulty. The table gives the reason for each.

| Level | Mutant | Place | Why no port test catches it |
|---|---|---|---|
| top | 3 | `erl_control.sv`, PHASE reads idle instead of capture while the misc gate opens | That state lasts the five core cycles after an accepted arm. The next access reaches the core only after the arm's acknowledge has been withdrawn through the four-phase request at 70 MHz, which is later. The cycle count, which also reads the phase, restarts when the capture ends. |
| top | 15 | `erl_corr_delay.sv`, read-pointer bit 5 cleared while no sample is valid | A pass is 2,048 samples, a multiple of 256, and only `rst_n` ends a pass early, so the pointer always rests at its start value 4, whose bit 5 is 0. |
| top | 21 | `pitaya_erl.sv`, BIST address bit 1 inverted | Writes and reads take the same permutation of addresses, and the descending elements still run in the exact reverse order of the ascending ones, so the test remains March C-. A stuck cell in every macro gave the same MBIST bits with and without the mutant. |
| top | 28 | `erl_picker.sv`, bit 5 inverted where entry 15 takes entry 0 in the list rotation | The copy is of the word just sent. A list of at most 16 clusters rotates at most 16 times, so the copy would return to entry 0 only as a 17th word. A later update searches or sends an entry only after appending to it. |
| top | 91 | `erl_levinson.sv`, `ex_done` without reset | INIT clears the flag and the registers that it sets before the first step of every window, and these are used only within a step, so a value kept through `rst_n` has no effect. |
| top | 94 | `erl_levinson.sv`, bit 3 of `m` cleared when a flagged window leaves STEP | After a flag nothing is issued, the window's taps are written as zero, and INIT sets `m` to 1 before the next window, so the changed value never reaches an operation. |
| top | 103 | `erl_normalize.sv`, `r0_ready` without reset | The first sample of pass 0 clears `r0_ready` in every update, and the control reads it only after pass 0 has ended. |
| partition | 0, 12 | `erl_corr_lane.sv`, lane 9 ignores the restart for its carry (0), and bit 1 of its upper addend is 0 at the restart (12) | At the first sample of a pass every lane above lane 0 multiplies by a tap that the first flag has just cleared. The product is 0, so the carry and the upper addend are 0 as well. This is reasoned from the RTL, and the sign-off command's proof did not replace either mutant. |
| partition | 3, 97 | `erl_mbist_collar.sv` of the delay line, compare stuck at no mismatch (3), write command stuck at 1 (97) | A good memory never mismatches, so 3 shows only with a faulty cell. A stuck cell in the four delay lines makes BIST set MBIST bits 0, 2, 4 and 6 and is missed with mutant 3, but such a cell can only be placed by a bind into the kit's SRAM model, which sign-off's bench rules refuse (`bench/inside`). Mutant 97 writes the expected background to the word being read in the same cycle, and the macro returns the old word, so a stuck cell is reported just as without the mutant. |
| partition | 30, 108 | `erl_corr.sv`, `first_q` and `last_q` without reset | Every clock gate is held open during reset and the stream holds `bcast_first` and `bcast_last` low, so both flops are 0 when the reset ends. Only a partition driven with these flags high during reset would differ. |
| partition | 111 | `erl_corr_delay.sv`, valid inverted where the sample count holds at 255 | The count then reloads while no sample is valid, which differs only when `bcast_first` is high without `bcast_valid`. The stream never drives that, and the interface specification defines the first flag as the first sample of a pass. |

The stuck-cell results come from a trial bench that bound one stuck bit into the kit's SRAM models of one
kind of macro at a time and ran BIST. It was not kept, because sign-off refuses a bench that reaches inside
the design, so these two results cannot be repeated from the repository.
