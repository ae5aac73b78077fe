RTL changes after the freeze
===========================

The RTL was frozen at commit 013c768. Run 14 took the top to a filled GDS,
and two of the misses in its reports can only be closed in the RTL. Both
changes are described here with the report lines that gave the reason. No
layout has been built from either change yet.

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
