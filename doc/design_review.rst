Pitaya-ERL design review
========================

The plan of Pitaya-ERL was checked against its requirements before design
work, by working concrete cases through it and recomputing its budgets. Each
row below is a fault shown by a failing case, with the fix that the plan and
the specification now carry and the run that covers it. The status comes
from the sign-off bench run of both levels at the commit that the README
names. Findings O are from
ordinary operation, L from limits, errors and mode changes, B from the
budgets, R from further cases worked through the specification, and I from
the implementation's runs. The
testbench runs are listed in the interface specification, and the status is
updated as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 15 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - At order 32 the solution update needs about 17 to 26 accesses of the
       single-port window memory in 9 cycles, and the forward update 17 in
       16 cycles, so a step takes at least 66 cycles against the bound of 58.
     - high
     - The rn, f and x vectors are held in registers with four-wide operand
       selection. The window memory keeps only the normalized
       cross-correlation of the current and the next window.
     - ``workload`` (``step32_cycles``)
     - passes, 51 cycles
   * - O2
     - With about four registers around the delay macro a word is read 252
       writes after it is written. Zeroing taps until 256 writes then loses
       tx[0] to tx[3] at lags 256 to 263, 512 to 519 and 768 to 775, and the
       autocorrelation register carries the end of pass 6 into pass 7, which
       adds 31 false products to r[31].
     - medium
     - Each tap reads zero until it holds a sample of the current pass, by a
       count from the first flag compared with the tap's depth.
     - ``workload``, whose capture ends in a strong transmit burst
     - passes
   * - O3
     - After update N has stored its 2,048 pairs, the write side keeps
       filling the FIFO, and those pairs become the first pairs of update
       N + 1 about 10 ms later.
     - medium
     - The write side admits 2,048 pairs after the synchronized enable rises,
       by its own count.
     - ``two_updates``
     - passes
   * - O4
     - Between updates the picker and its memory have no clock, which is
       when software reads the response.
     - medium
     - The response memory and its output register sit on a gate of their
       own, which a read in the response range opens.
     - ``axi``, idle power on the final netlist
     - readback passes; idle power 5.55% on the final netlists of run 17
       with extracted parasitics (see L2)
   * - O5
     - At 9 lanes pass 28 has k0 = 252, so lanes 4 to 8 would write
       addresses 256 to 260, which wrap onto lags 0 to 4 of every partition.
     - medium
     - A lane whose lag k0 + i is 256 or more neither accumulates nor writes.
     - ``workload`` at LANES 10, and an elaboration check in ``erl_corr``
     - passes, and synthesis stops at LANES 6
   * - L1
     - If ``mbist_en`` is registered on the gated partition clock, A_BIST_EN
       changes at the first partition edge after reset, where the first BIST
       accesses land. The gates also stay closed in the ``bist`` mode.
     - high
     - The BIST_EN pins are driven from the ``mbist_en`` port through buffers
       alone, ``mbist_en`` opens every gate, and the first access comes at
       least 4 cycles after reset.
     - ``mbist`` on the RTL and the final netlist
     - passes on RTL and on the partition's final netlist (gatesim), and on
       the final netlists of both levels of run 17 at 140 MHz, all 14
       macros, with each forced fault caught (``scripts/mbist_sim/run.sh``).
       The four runs abandoned by ``rst_n`` that ``mbist`` now adds pass on
       the RTL and in sign-off's gate-level simulation of both levels
       (run 23).
   * - L2
     - A silent transmitter gives r[0] = 0 and a division by zero. A single
       tone puts 1 - e^2 a few LSB either side of zero, past a sign test, and
       its reciprocal overflows the vectors in all 63 windows, which then send
       false clusters without a flag.
     - high
     - r[0] is checked against R0_MIN and 1 - e^2 against D_FLOOR. A window
       below the floor is flagged and zeroed, values saturate, and an R0_LOW
       update ends with a status bit and an empty list.
     - ``solver_limits``
     - passes
   * - L3
     - A lone ``rst_axi_n`` during picking clears a threshold kept in the AXI
       domain, so one list is built from two thresholds. A lone core reset
       leaves an AXI-side busy bit set, and a one-cycle core flag is seen by
       the 70 MHz side only half the time.
     - high
     - Every register that the core reads or sets lives in the core domain
       under ``rst_n``, events are sticky, and threshold and control are
       copied at the arm. The AXI readies are low during the synchronized core
       reset.
     - ``resets``, ``axi``
     - passes
   * - L4
     - ``rst_cap_n`` clears the FIFO's read side between core edges, so the
       packer counts a pair that was never stored or goes metastable, and the
       capture resumes after the gap with two records mixed.
     - medium
     - Each FIFO side is cleared by the other side's reset through a
       synchronizer in its own clock. A clear in mid-capture restarts at word
       0 and sets CAP_RESTART, and the minimum reset length covers the
       synchronizers.
     - ``resets``
     - passes
   * - L5
     - An arm in pass 10 lets new pairs into the buffer that passes 11 to 31
       still read, and an arm in the output phase overwrites the response and
       the list before they are read.
     - medium
     - An arm is accepted only while idle. Any other arm is dropped and sets
       ARM_DROPPED.
     - ``two_updates``
     - passes
   * - B1
     - The wrap of O5, found from the pass count, with 29 passes at 9 lanes
       and 26 at 10 lanes writing past address 255.
     - medium
     - As O5.
     - ``workload`` at the chosen LANES
     - passes, as O5
   * - B2
     - About 1,500 core flops outside the planned gates draw an estimated
       8.5 mW by their clock pins, nearly the whole 15% of an estimated 55 to
       65 mW full load.
     - medium, estimate
     - A misc gate stops the stream, the buffer reads, the picker, the link
       and the BIST controller between updates.
     - sign-off power run on the idle window
     - passes on the final netlists of run 17 with extracted parasitics:
       8.655 mW idle against 156.058 mW, 5.55%, with a stimulus of its own
       (``scripts/idle_power/idle_power.sh -j 2``); 5.64% on run 15's and
       6.34% on run 14's
   * - B3
     - The solver's multipliers run only in the first eight passes, about 12%
       above the phase average, so an IR window over the whole phase covers
       about 1.12 times the peak instead of 1.25.
     - medium, estimate
     - Power and IR drop are judged from ``peak_start_ns`` to
       ``peak_end_ns`` around the first eight passes. Full load for the idle
       ratio is the whole correlation phase.
     - sign-off power and IR runs at both levels
     - passes in the partition: 29.28 mW over the peak window and 0.037%
       (VDD) and 0.039% (VSS) static drop against 0.64% (partition sign-off
       run 15a); passes at the top of run 17: 193.2 mW, 0.743% (VDD) and
       0.632% (VSS) against 0.96% (top release run 17g)
   * - B4
     - Utilization was counted with decap, which sign-off leaves out, so a
       core of 705 x 1,057 um would read 50.8%.
     - low
     - The core is sized from cells with signal pins plus macros, 683 x
       1,025 um, and the die becomes about 2,830 um wide.
     - floorplan check, sign-off utilization
     - floorplan check passes
   * - B5
     - 20,000 um2 of decap against 250,000 um2 of cells is exactly 8%, so
       any growth from repair breaks the floor.
     - low
     - Decap is budgeted at 9% of the final cell area.
     - decap check on the routed database
     - passes in the partition, 9.00% (run 15a), and in the top's final
       database, 8.81% (run 17b, ``scripts/check_physical.tcl``)
   * - R1
     - The floor bounds each step, yet the forward vector can grow past
       Q4.11 over many steps while every 1 - e^2 stays above the floor, as a
       coloured transmit signal shows.
     - high
     - Every forward result is checked against its 16-bit format without
       saturation, and a window that leaves it is flagged and zeroed.
     - ``solver_limits`` (case ``coloured``)
     - passes, every window flagged by overflow
   * - R2
     - Lag k sums only 2048 - k products, so an echo at lag 1000 reads at
       about half its gain and can fall below the threshold.
     - medium
     - Each lag is scaled by the bias correction sc[k] before the recursion.
     - ``distant``
     - passes
   * - R3
     - A response read during an update needs the single port of the
       response memory while the picker writes or scans it.
     - high
     - From the accepted arm to the end of the update a response read gets
       SLVERR and never reaches the memory.
     - ``axi``
     - passes
   * - R4
     - A capture reset after the buffer is full clears the write side's
       count, so it admits new pairs that wait in the FIFO and enter the next
       update.
     - medium
     - The write side admits pairs only while the capture-enable level is
       high, and control drops that level when the buffer is full.
     - ``resets``
     - passes
   * - R5
     - ``rst_axi_n`` alone changes the AXI request registers between clock
       edges, while the core samples them.
     - high
     - Every AXI-unit flop has a synchronous reset from a ``clk_axi``
       synchronizer.
     - ``resets``, and sign-off's crossings check with ``rst_axi_n`` listed
       as reaching only its synchronizer
     - passes, crossings preview on the placed top (run 5)
   * - R6
     - An AXI write accepted while the core is in reset is lost, or it is
       answered without being performed.
     - medium
     - The three readies are low while the synchronized core reset is
       active, and an accepted access is answered only after the core has
       acknowledged it.
     - ``resets``
     - passes
   * - I1
     - A memory input gate, or a gate on a long tie net, is reached by a
       lower-metal wire before any diffusion joins its net, and stands over
       the cumulative antenna ratio of 200 in the filled GDS. Sign-off's
       check and the kit's deck do not see it (run 19a: 9 partition memory
       inputs at up to 265.6, 4 top gates at up to 209.3).
     - high
     - A diode in the pin-side halo next to each memory input that no tie
       cell holds, before global routing; each memory tie cell in that
       halo next to its pins; tie nets of cell pins kept within 50 um;
       antenna repair aimed at 90% of each cumulative ratio, and a diode
       beside any gate that the repair rounds leave over the aim.
     - ``make strict-antenna-<level>``
     - passes on run 22's layouts of both levels; open until release 1.1
       is built from a clean checkout
   * - I2
     - Two ECO runs on the same routed top give different placements, so
       the top cannot be rebuilt bit for bit (runs 17a and 18).
     - medium
     - Open. Undoing each failed legalization attempt before the next
       makes legalization repeat, but the top's second ECO round then
       finds no legal placement (run 20d), so the undo is not in the flow.
     - two ECO legalizations on copies of the same inputs (run 20a); two
       whole ECOs on copies of a routed top (run 20h)
     - open; the same placement in both copies with the undo (run 20a);
       the same database from both whole ECOs on trial 20h's top, without
       the undo, and from two partition ECOs (run 20h); the release
       rebuild is not yet compared


Recursion read-after-write cases
--------------------------------

The recursion in ``erl_levinson`` issues one operation a cycle into a
four-stage pipeline. An operation issued in cycle t reads its operands in
the select stage (t + 1), loads the multipliers' ``a_q`` and ``b_q`` at the
end of the operand stage (t + 2), has its products in the product stage
(t + 3) and writes ``acc_f``, ``acc_x``, ``f``, ``x`` or ``beta`` at the end
of that cycle. A value written by an operation issued in cycle t can
therefore be read by an operation issued in cycle t + 3 or later. The issue
logic holds a reader while its writer is still in the select or operand
stage, and a writer in the product stage is allowed because its write lands
before the reader's select cycle. The schedule depends only on m and the
counters, never on data, so every unflagged window runs the same cycles.

In run 14a the top missed setup by 1.091 ns from ``u_levinson/acc_f`` through
the rounding of ``ef_value`` and the OP_SQUARE operand multiplexer to
``a_q``. The fix adds ``ef_round``, a free-running register of
``saturate((acc_f + 1024) >>> 11)``. OP_SQUARE takes ``ef_round`` as both
operands, ``ef`` loads ``ef_round``, and the square issues on ``ef_done``
instead of on the last OP_EF product. The square then issues one cycle
later, and the divider, OP_BETA, OP_FN and OP_XN behind it move by one
cycle as well.

The order-32 step (m = 31) runs as follows. Cycle 0 is the first OP_EF
issue, where STEP32 starts counting.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Cycle
     - Issued now
     - Issued with ef_round
     - Notes
   * - 0 to 7
     - OP_EF groups 0 to 7
     - the same
     - last OP_EF product in cycle 10
   * - 8, 9
     - OP_EX groups 0, 1
     - the same
     - the square is not yet allowed
   * - 10
     - OP_SQUARE, on the last OP_EF in the product stage
     - OP_EX group 2
     - ``ef_done`` is set at the end of cycle 10
   * - 11
     - OP_EX group 2
     - OP_SQUARE, on ``ef_done``
     - ``ef_round`` holds the complete ``acc_f`` from cycle 12
   * - 12 to 16
     - OP_EX groups 3 to 7
     - the same
     -
   * - 13 / 14
     - square in the product stage
     - square in the product stage
     - floor check and ``div_start``
   * - 21 / 22
     - OP_BETA on ``div_last``
     - OP_BETA on ``div_last``
     - BETA reads ``div_quotient`` in the next cycle
   * - 24 to 39 / 25 to 40
     - OP_FN pairs 0 to 15
     - OP_FN pairs 0 to 15
     - first pair issues while BETA is in the product stage
   * - 40 to 47 / 41 to 48
     - OP_XN groups 0 to 7
     - OP_XN groups 0 to 7
     - ``step_end`` with group 7, state goes to DRAIN
   * - 50 / 51
     - last OP_XN product
     - last OP_XN product
     - STEP32 reads 50 now and 51 with ef_round
   * - 51 / 52
     - DRAIN sees three empty stages
     - the same
     - ``run_done``, then OUTPUT
   * - 53 / 54
     - first tap select
     - the same
     - the last ``x`` write was at the end of cycle 50 / 51

Two short steps show the vector hazards. In step m = 1 the forward update
(0, 1) issues in cycle F and the solution update of group 0 needs ``f[0]``
and ``f[1]``. ``xn_hazard`` holds it in cycles F + 1 and F + 2, and it
issues in F + 3 with the forward update in the product stage. It is the
step's last operation, so ``step_end`` is set there. In step m = 2 the
first OP_EF issues in cycle 0. In cycle 1 ``ex_hazard`` holds OP_EX group 0,
because the solution update of group 0 from step 1 is in the operand stage,
and OP_EX issues in cycle 2 with it in the product stage. The square follows
in cycle 3 now and in cycle 4 with ef_round, where cycle 3 stays empty.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Case
     - Now
     - With ef_round
     - Check
   * - Solution update reads forward entries of its own step that the last
       OP_FN pairs still write (``xn_hazard``, steps m = 1 to 15)
     - Safe. OP_XN waits until the OP_FN is in the product stage, one cycle
       of hold at m = 8 to 15 and two at m = 1 to 7.
     - Safe and unchanged, because the OP_FN to OP_XN spacing does not move.
     - Every unflagged case reaches it in every window. Removing
       ``xn_hazard`` gave tap mismatches in window 0 of the workload inputs.
       Add assertion A1.
   * - OP_EX of step m reads ``x`` that the last OP_XN of step m - 1 still
       writes (``ex_hazard``, steps m = 2 to 4)
     - Safe. One cycle of hold, as in step m = 2 above.
     - Safe and unchanged. OP_EX still issues in cycle 2 of the step.
     - Every unflagged case. Removing ``ex_hazard`` gave tap mismatches in
       the workload inputs. Add assertion A2.
   * - OP_EF of step m reads ``f`` that OP_FN of step m - 1 still writes
       (``ef_hazard``)
     - Safe. ``ef_hazard`` never holds an OP_EF, because every OP_EF has
       OP_XN, OP_EF or an empty slot ahead of it in both stages, never
       OP_FN. It is high only in OP_FN phases, where it has no effect.
     - Unchanged.
     - No case can reach it, and removing it changed no tap. A mutant of it
       would survive. Keep it only with assertion A1, which states the rule, or
       remove it.
   * - The square reads the forward error
     - Safe with no cycle to spare. It issues while the last OP_EF is in the
       product stage and reads ``ef_value`` from the new ``acc_f`` in the
       next cycle. This is the failing path.
     - Safe with no cycle to spare. ``ef_done`` is high from the cycle after
       the last OP_EF product, and ``ef_round`` holds the complete ``acc_f``
       one cycle after that, which is the square's select cycle. If the early
       condition were kept, the square would read the previous step's error.
     - Keeping the early condition with ``ef_round`` gave tap mismatches in
       window 0 of the workload inputs, while the tone, coloured and
       late_flag inputs still gave 63 flags and zero taps. Add assertion A3
       and case ``coloured_mild``.
   * - ``ef`` held for OP_BETA
     - Safe. Loaded in the square's select cycle, read about 10 cycles later.
     - Safe. ``ef`` and the square's operands take the same ``ef_round``.
     - Every unflagged case, since ``beta`` enters every forward entry.
   * - Divider and ``q`` (``div_start``, ``div_quotient``, ``q``)
     - Safe with no cycle to spare. OP_BETA issues on ``div_last`` and reads
       the quotient whose last digit is written at the end of that cycle.
       ``q`` loads in the same select cycle and OP_FN reads it from 3 cycles
       later. ``q_done`` never issues OP_BETA, because OP_BETA always wins on
       ``div_last``.
     - Safe, the whole chain is one cycle later.
     - Every unflagged case. Add assertion A4.
   * - OP_FN reads ``beta``
     - Safe with no cycle to spare. OP_FN issues while OP_BETA is in the
       product stage.
     - Unchanged.
     - Every unflagged case. Add assertion A4.
   * - OP_XN reads ``mu`` (``acc_x``, ``ex_q``, ``b_value``)
     - Safe. ``ex_q`` loads the cycle after the last OP_EX product, ``mu`` the
       cycle after, and OP_XN issues only on ``ex_rounded``. The step's word
       of the window memory is valid from cycle 2 of the step, and ``mu``
       first loads at the end of cycle 6 or later. ``m`` changes with ``step_end``, but
       ``ex_rounded`` clears on the same edge, so the last OP_XN still reads
       the step's ``mu``.
     - Unchanged. No OP_EX issues earlier in the step than now.
     - Every unflagged case, through the taps.
   * - ``rn``
     - Safe. The normalizer writes it at the ends of passes 0 to 7, and the
       recursion starts after the last pass.
     - Unchanged.
     - Every case.
   * - Last step (m = 31), DRAIN and OUTPUT
     - Safe. The OP_XN issued with ``step_end`` is still in flight, and DRAIN
       waits until all three stages are empty. OUTPUT reads ``x`` through
       ``operand_addend`` at least 2 cycles after the last write. STEP32 = 50.
     - Safe. STEP32 = 51 against the limit of 58.
     - ``workload`` prints ``step32_cycles``. Expect 51 and record it.
   * - Window flagged by the floor on the square
     - Safe. At m = 10 the flag rises with the square in the product stage,
       one OP_EX is still in flight, and the divider is never started. DRAIN
       lasts one cycle, FLAGGED counts 63, and the taps are written as 0.
     - Safe. The square is then the last operation in flight, and DRAIN
       starts one cycle later.
     - ``solver_limits`` with ``tone`` (m = 2) and ``late_flag`` (m = 10).
       Add the STEP32 check below.
   * - Window flagged by forward overflow
     - Safe. In ``coloured`` at m = 2 the first pair overflows, the second
       pair is in flight, and OP_XN is held by ``xn_hazard`` and then by the
       flag. At m = 1 to 3 the flag can rise in the cycle of ``step_end``,
       which moves ``m`` and starts a window-memory read before DRAIN. INIT
       clears both, and no window load runs then.
     - Unchanged.
     - ``solver_limits`` with ``coloured``. A flag in the cycle of
       ``step_end`` is reasoned only.
   * - Window flagged in step m = 31
     - Safe. No OP_XN group 7 product follows, so STEP32 is not taken from
       the window.
     - Unchanged.
     - No case reaches it, and since the forward recursion depends only on
       ``rn``, a case would need a record built to flag at that step.
       Reasoned only.

Checks
------

Each case above has a check in the top testbench or in the assertions A1
to A4, which ``tb/erl_levinson_checks.sv`` binds into ``erl_levinson``.
Sign-off's bench may not reach inside the design, so the assertions run in
a build of their own, ``tb/solver_checks.sh``, which runs ``workload`` and
``solver_limits`` and is a step of ``make ci``. The testbench README gives
each assertion's rule and the broken copy of the RTL on which each check
was seen to fail. The results in the table above for a removed hazard or
the early square come from a unit simulation of the recursion against the
reference model, which is not kept in the repository, and the bench showed
the same failures on its broken copies.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Status
   * - A1 to A4 in ``tb/solver_checks.sh``
     - passes with ``ef_round`` (``workload`` and ``solver_limits``)
   * - STEP32 reads 0 after an update whose windows are all flagged
     - added to the bench, passes
   * - case ``coloured_mild``, unflagged, 1 - e^2 down to 3,926
     - added to ``solver_limits``, passes
   * - ``workload`` STEP32 with ``ef_round``
     - 51 cycles against 58, CYCLES 127,055 (sign-off bench run)

The resonator of ``coloured_mild`` has a pole radius of 0.85, since at 0.9
and 0.88 the record is flagged by forward overflow. Two cases are reasoned
only and reached by no run: a window flagged in step m = 31, and a flag
that rises in the cycle of ``step_end``. ``ef_hazard`` and ``q_done`` never
take effect, as the table above shows, and both are kept, so a mutant of
either would survive.
