# Testbench

`pitaya_erl_tb.sv` drives only the ports of `pitaya_erl` and checks every update against the cases that
`model/make_cases.py` writes into `tests/cases`. The runs and their checks are listed in the interface
specification (`doc/interface.rst`, section Testbench). Sign-off runs them with
`signoff run signoff/pitaya_erl.toml --only bench`, and the partition is tested where it stands through
`signoff/erl_corr.toml`.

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
