Pitaya-ERL design review
========================

The plan of Pitaya-ERL was checked against its requirements before design
work, by working concrete cases through it and recomputing its budgets. Each
row below is a fault shown by a failing case, with the fix that the plan and
the specification now carry and the run that covers it. The status comes
from the sign-off bench run of both levels at the commit that the README
names. Findings O are from
ordinary operation, L from limits, errors and mode changes, B from the
budgets, and R from further cases worked through the specification. The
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
     - readback passes; idle power 3.5% as an estimate on the synthesized
       netlists, final netlist open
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
     - passes on RTL and on the partition's final netlist (gatesim); the
       top's final netlist open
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
     - estimate passes: 5.16 mW idle against 145.6 mW, 3.5%, on the
       synthesized netlists without tree or parasitics
       (``scripts/idle_power/idle_power.sh -s``); on the final netlists of
       run 14 the simulation does not build (Verilator internal error), so
       that run is open
   * - B3
     - The solver's multipliers run only in the first eight passes, about 12%
       above the phase average, so an IR window over the whole phase covers
       about 1.12 times the peak instead of 1.25.
     - medium, estimate
     - Power and IR drop are judged from ``peak_start_ns`` to
       ``peak_end_ns`` around the first eight passes. Full load for the idle
       ratio is the whole correlation phase.
     - sign-off power and IR runs at both levels
     - passes in the partition: 29.19 mW over the peak window and 0.03%
       (VDD) and 0.04% (VSS) static drop against 0.64% (partition sign-off
       run 11c, and run 13a on the same GDS); passes at the top: 200.2 mW over
       the peak window and 0.867% (VDD) and 0.691% (VSS) static drop against
       0.96%, fed at the ten supply taps (top sign-off run 14d)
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
     - passes in the partition, 8.97% (``make check-physical-erl_corr``),
       and in the top's final database, 8.43% (run 14c), after its ECO's
       legalization removed 2,782 spacer cells (11,129.5 um2) from the 9.0%
       that the route stage placed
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
