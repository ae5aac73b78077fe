RTL changes after the freeze
============================

The RTL was frozen at commit 013c768. Run 14 took the top to a filled GDS,
and two of the misses in its reports can only be closed in the RTL. Both
changes are described here with the report lines that gave the reason, and
run 15 laid them out. Three later changes, at the end, mend faults in the
status that software reads.

Reset release stages
--------------------

Run 14d's sign-off (``signoff run -j 9 signoff/pitaya_erl.toml --record``)
failed recovery from the core reset synchronizer::

    fail recovery/func/slow_1p08V_125C: -0.80721 ns (at least 0), u_resets/u_core/rst_n_out_reg/Q to u_capture/u_fifo/u_write_pointer_sync/stage[5]_reg/RESET_B; 8 of 1186 endpoints miss, by 5.273 ns in all

One flop drove every clear of the core domain across the top's south
region, through a long buffer chain, and the misses lay at the far end in
the capture block and its collars. The synchronizer now drives only 16
release stages in ``u_resets`` (``rtl/erl_reset_release.sv``), one for each
unit that takes the core reset: the clock gates, control, the capture
block's core side, each of the four capture collars, the stream, each
partition, the solver, the picker, the link and the BIST controller with
its command register. A stage is cleared asynchronously with the
synchronizer and releases one ``clk`` edge after it, so every unit leaves
reset on the same edge, one edge later than before. The handshake flops of
control take their synchronous reset from ``u_core_handshake``, which now
has three flops, so they still release on the same edge as the control
registers that they talk to. The stages stay off the scan chains through
``scan_excluded`` in ``flow/config/pitaya_erl.tcl``. Its companion
``scan_end_forbidden`` already matches every flop under ``u_resets`` and is
unchanged. The reset crossings in
``signoff/pitaya_erl.toml`` name only the synchronizers that take the raw
resets, and their names do not change.

Registered forward error
------------------------

Run 14a's route stage left setup at -1.091 ns on the solver's recursion::

    route: extracted, slow corner setup WNS -1.091 ns, TNS -61.180 ns, hold WNS -0.277 ns, TNS -0.638 ns

The worst paths ran from ``u_solver/u_levinson/acc_f[11]_reg`` through the
rounding and saturation of the forward error and the square's operand
multiplexer to the multipliers' ``a_q`` registers. The rounded value is now
a register, ``ef_round``, loaded on every edge. The square takes it as both
operands, and ``ef`` loads it for the scale factor. The square waits for
``ef_done``, which is set by the last forward-error product, so that its
select cycle comes after ``ef_round`` has taken the final sum. This issues
the square one cycle later, and the divider and every later operation of the
step follow it by one cycle.

With the square issued on the last product instead, as before, the bench
fails: ``signoff run -j 2 signoff/pitaya_erl.toml --only bench`` on that
variant gave::

    FAIL  bench        7 of 13 items passed, 88 s
            fail run/test=workload: BENCH FAIL, after: ERROR: 915323 ns case workload cluster 0 is 0x088f0028, expected 0x088a0028

Bench results
-------------

Each column is one run of ``signoff run -j 2 signoff/pitaya_erl.toml
--only lock,design,bench``. The reference model has no cycle counts, and
``python3 -m pytest -q model`` passes 16 tests with either RTL.

=============================  ============  ================  ===================
Figure                         Before        Release stages    Registered error
=============================  ============  ================  ===================
bench items passed             13 of 13      13 of 13          13 of 13
workload, CYCLES               125,102       125,102           127,055
workload, STEP32               50            50                51
``tone``, CYCLES               59,453        59,453            59,579
``coloured``, CYCLES           60,335        60,335            60,461
``late_flag``, CYCLES          72,179        72,179            72,809
=============================  ============  ================  ===================

The partition's bench (``signoff run -j 2 signoff/erl_corr.toml --only
lock,design,bench``), which runs the top's testbench around it, passed 7 of
7 items before and after each change. ``scripts/reset_sim/run.sh rtl`` gave
RESET PASS for all 13 control outputs with both changes.

Not run or not checked
----------------------

- Synthesis, layout, scan insertion and sign-off beyond the bench. The new
  recovery and setup figures are not known until the top is built again.
- The four-state reset simulation on final netlists. By reading, its
  expectations still hold. Every unit is still cleared asynchronously while
  ``rst_n`` is low, through the synchronizer and its release stage. The
  handshake's three flops clear well within the 32 ``clk`` cycles of the
  simulation's reset, and the AXI side does not change.
- Mutants, coverage and equivalence.

Status from the capture and the update
--------------------------------------

Three faults in the register view of the capture and the update status were
found after release 1.0.1. None corrupts the capture, the response or the
cluster list, but each gives software a wrong status bit or count. They are
mended in 9c49637 and laid out in run 21 (``runs/r21_status_capture_reset.rst``).

- A STATUS write of 1 to bit 10 or 11 cleared R0_LOW or WINDOW_FLAGGED, which
  are read-only. After an R0_LOW update STATUS read 0x0000_1400, and a write
  of 0x0000_0400 left 0x0000_1000. A write of 0xFFFF_FFFF, the usual way to
  clear every sticky bit, lost both results of the last update. The two
  clear branches in ``erl_control`` are removed.
- A capture reset that came in the three cycles after the capture unit
  stored the last word set CAP_RESTART, because control was still in
  S_CAPTURE, although the capture was kept. Control now counts a capture
  reset as a restart only while the capture waits for its last word: in
  S_OPEN_MISC, in the cycle of ``cap_start`` and while the capture unit is
  armed (``cap_armed``, new). The unit disarms at the last word.
- The capture reset clears the Gray-coded drop count at once. The
  two-stage synchronizer into the core could take a mixture of old and
  cleared bits, and a DROPPED read in the next cycle returned it (for
  example 10,922 between 21,845 and 0). The synchronizer now has three
  stages, as the FIFO pointers have, and the core copy reads 0 while the
  capture reset's core-side clear (``read_clear_n``, two stages) is active.
  That clear is active before a mixture leaves the third stage. The extra
  stage adds one core cycle, and a DROPPED read still counts every pair
  offered 2 ``clk_cap`` cycles before its address handshake
  (``dropped_bound`` passes, its tightest read one pair above the bound).

The other places where the same causes could stand were read in the RTL
and are left as they were. STATUS bits 8, 9 and 12 are the only sticky
bits, and PHASE, the counters and MBIST have no write path. ``cap_full`` is
taken only in S_CAPTURE and rises only after a stored last word. The only
other crossing between asynchronous clocks that a reset of one side clears
at once is the FIFO's pair of Gray pointers, which already take three
flops against a two-flop clear, and ``clk_axi`` is synchronous to ``clk``.

Each fault has a test that fails on the RTL of 404c0b2 and passes on
9c49637. The runs on 404c0b2 used a bench built with sign-off's own
Verilator command from that commit's RTL and the new bench, outside the
repository.

=========================  ================================================================================================================  ===================================
Test                       404c0b2                                                                                                           9c49637
=========================  ================================================================================================================  ===================================
``status_write``           FAIL, 4 errors: ``STATUS after writing 0x00000400 reads 0x00001000 under mask 0xffffffff, expected 0x00001400``   pass
``cap_restart``            FAIL, 6 errors: ``STATUS 0x00000202 after rst_cap_n 30.0 ns after pair 2047: capture kept, CAP_RESTART 1``        pass
``dropped_bound``          pass                                                                                                              pass
``tb/crossing_checks.sh``  FAIL at points 0 and 1 of 14: ``DROPPED read 2 across rst_cap_n at delay 0 returned 10922, expected 21845 or 0``  ``CROSSING CHECKS PASS``, 14 points
=========================  ================================================================================================================  ===================================

On 404c0b2, ``cap_restart`` failed at the kept points from 30 to 36 ns and
at the stimulus of the report (a fall 30.5 ns after the edge that offered
the 2,048th pair), whose whole update ended with STATUS 0x0000_1200. On
9c49637 the capture restarted for falls from 0 to 28 ns after that edge and
was kept from 30 to 60 ns, and CAP_RESTART agreed at every point. Falls 0 to
60 ns after the arm's ``s_axi_bvalid`` set CAP_RESTART and restarted the
capture on both commits: such a reset reaches control in S_CAPTURE, so the
new S_OPEN_MISC and ``cap_start`` terms are not reached from the ports. A
fall between the arm's write handshake and ``s_axi_bvalid`` was not run.
``dropped_bound`` was seen to fail on a copy of 9c49637 with a five-stage
synchronizer (``DROPPED read 0 with its handshake 3.67 ns after a clk_cap
edge returned 2, expected 3 to 9``).

``signoff run -j 3 signoff/pitaya_erl.toml --only bench`` on 9c49637 with the
new runs gave ``PASS bench 16 of 16 items passed, 84 s``, RTL only. The
crossing force models a mixture taken at the first ``clk`` edge after the
fall, with the clear's synchronizer taking the reset at that edge. A clear
that resolves one edge later is covered by the third stage by reading, and
no run shows it. ``scripts/reset_sim/run.sh rtl`` gave RESET PASS for all 13
control outputs on 9c49637.
