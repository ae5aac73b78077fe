Run 21: the status and capture-reset mends laid out
===================================================

Commit 9c49637 changes ``erl_control`` and ``erl_capture``
(``runs/rtl_after_freeze.rst``, section Status from the capture and the
update), so the top is built again from synthesis. The partition's RTL is
unchanged. Both levels were built in a new worktree whose ``build`` was a
link to an empty folder, at 14 threads, with the flow that run 20 brought
in: memory diodes, short tie nets, aimed antenna repair and the ECO that
repeats. The build ran in four parts, each going on from the stages that
the part before had completed. No stamp was written by hand.

====  ==========================================  ==============================================================
Part  Commit and command                          What ran
====  ==========================================  ==============================================================
21a   404c0b2, ``make`` of the partition's        the partition from synthesis to its views (14 min), and the
      views; 9c49637, ``make`` of the top's       top's synthesis (71 s)
      netlist
21b   d990185, ``make signoff``                   the partition's synthesis again (the same netlist) and checks,
                                                  the top from its floorplan to its routed database; stopped in
                                                  the top's ECO at -0.129 ns
21c   922950d, ``make signoff``                   the ECO of both levels with sizing and input swaps for the
                                                  top's setup; stopped in the top's fill at -0.042 ns
21d   0e6a559, ``make signoff``                   the ECO of both levels with a buffer for the weak driver,
                                                  then final, GDS, fill and every check
====  ==========================================  ==============================================================

The partition
-------------

The partition's ECO ran in 21b, 21c and 21d and gave the same database
each time, which is also trial 20c's (``eco.odb`` 87fb875c6b85). Its
synthesis gave run 18's netlist (``synth.v`` dd09d2ecd4e1). Its sign-off
passed in all three parts.

=====================================  ==========================  ==========================
Figure                                 Run 21                      1.0.1 (run 18r)
=====================================  ==========================  ==========================
sign-off                               SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
setup slack                            +0.231 ns                   +0.204 ns
hold slack                             +0.024 ns                   +0.027 ns
power                                  29.27 mW                    29.28 mW
cell area                              246,769 um2                 243,373 um2
wire length                            619,055 um                  624,455 um
stricter antenna deck                  0 gates marked              9 memory inputs over 200
scan shift                             4 chains, pass              4 chains, pass
decap, spares                          8.99%, 2.12%                9.00%, 2.15%
utilization                            54.71%, FAILED              54.22%
=====================================  ==========================  ==========================

Hold is 3 ps below 1.0.1's, as in trial 20c, whose layout this is.
``scripts/check_physical.tcl`` fails the partition's utilization:
54.71% against the plan's 54% with its tolerance of 0.5%. The cells grew
by 3,396 um2 since run 18. The final database holds 448 diodes
(2,439 um2) and 580 tie cells (4,209 um2), and its scan step added 521 tie
cells where run 18's added 349, so the short tie nets and the memory
diodes of run 20 account for the growth. Run 20 did not run the check.
The die (705,729 um2) has 1,771 um2 left below its limit of 707,500 um2,
which does not allow the core to grow to 54.5%. The miss stays open.

The top
-------

=====================  ======================================================================================================
Stage                  Result
=====================  ======================================================================================================
synthesis              71 s
placement              setup -0.174 ns, 341 s
scan                   5,884 flops swapped, 1,590 tie cells, setup -0.563 ns, 61 s
clock tree             setup -0.015 ns, hold +0.243 ns (slow) and +0.089 ns (fast), 525 s
global route           1,420 memory diodes in the halo, 424 at block pins; overflow 0 at the first pass and 2 at the last; setup -0.076 ns, hold -0.166 ns (fast); 36 min
detailed route         antenna rounds of 110, 5 and 1 nets; 0 violations, 0 antenna nets; extracted setup -0.130 ns, hold -0.019 ns (fast); 48 min
ECO round 1            8 leaf buffers, 2 drivers made stronger, 2 cells sized up and 13 input swaps, one weak driver split, 27 hold buffers; no unchanged cell moved; 147 nets routed again, overflow 0, 0 violations, 0 antenna nets; setup +0.207 ns, hold +0.037 ns (fast); 16 min
ECO round 2            hold -0.018 ns (fast) on a fresh extraction; 2 hold buffers, 8 nets routed again, 0 violations, 0 antenna nets; setup +0.206 ns, hold +0.060 ns (fast); 12 min
final                  setup +0.207 ns, hold +0.211 ns (slow) and +0.060 ns (fast)
=====================  ======================================================================================================

The routed top missed setup by 0.130 ns on the solver's recursion (trial
20h's, on the old RTL, had met it at +0.123 ns), and the top's ECO did not
repair setup. Every failing path ran through
``u_solver/u_levinson/_36256_``, an ``sg13g2_xnor2_1`` at x = 1,736 um that
drove 279 um of wire to one buffer at x = 1,463 um and took 0.707 ns::

    0.707    9.669 ^ u_solver/u_levinson/_36256_/Y (sg13g2_xnor2_1)
    0.368   10.037 ^ u_solver/u_levinson/place15194/X (sg13g2_buf_8)
             -0.130   slack (VIOLATED)

Part 21c let the top's ECO size cells up and swap inputs, which adds no
cell. A trial on the first ECO round's database had reached +0.117 ns with
4 cells sized and 13 swaps, but in the ECO itself, after the round's load
repair, sizing reached only -0.007 ns on the estimate, and the round read
-0.052 ns on its extraction and round 2 -0.042 ns. No size of the xnor
exists, and the router's tree failed when repair tried to buffer on the
routed database (RSZ-0074). Part 21d therefore gives such a driver the
treatment of a driver over its slew limit: a buffer beside it takes its
loads. One net was split, and setup came to +0.207 ns.

Top checks
----------

Part 21d's ``make signoff`` ran from 14:02 to 15:19 (77 minutes) and ended
with 11 of its 12 steps passed. Sign-off itself was not changed or
weakened. Against 1.0.1 (release runs 18r and 18s, run 18 for the
project's checks):

=====================================  ==========================================  ==========================================
Figure                                 Run 21                                      1.0.1
=====================================  ==========================================  ==========================================
top sign-off                           SIGNOFF PASS, 29 checks (39 min at -j 8)    SIGNOFF PASS, 29 checks
setup slack                            +0.209 ns                                   +0.118 ns
hold slack                             +0.054 ns                                   +0.037 ns
power                                  193.04 mW                                   193.16 mW
static IR drop                         0.746%                                      0.743%
clock pin slew, port skew              46.3 ps, 0.333 ns                           47.2 ps, 0.351 ns
cell area, wire length                 877,066 um2, 3,316,977 um                   855,127 um2, 3,374,220 um
synthesized cells                      46,282                                      45,894
mutants, control mutants               90.0%, 85.0%                                90.0%, 85.0%
lines, branches                        98.7%, 97.6%                                98.7%, 97.6%
bench                                  16 of 16 items, 11 runs                     13 of 13 items, 8 runs
stricter antenna deck                  0 gates marked (24 min)                     4 gates over 200
flat timing                            setup +0.084 ns, hold +0.017 ns             setup +0.114 ns, hold +0.019 ns
idle power                             5.81% (9.054 of 155.846 mW)                 5.55% (8.660 of 156.064 mW)
scan shift                             32 chains, 11,396 flops, pass               32 chains, 11,380 flops, pass
four-state reset                       13 control outputs known                    the same
memory BIST                            14 macros pass, 4 of 4 faults caught        the same
decap, spares                          8.97%, 2.29%, worst 126.6 um                8.90%, 2.35%, worst 126.6 um
=====================================  ==========================================  ==========================================

The flat timing's setup and hold are below 1.0.1's, by 30 and 2 ps, and
still pass. Its worst paths were not traced in this run. The 16 new flops
of the drop-count synchronizer are on the scan chains, and the bench has
three new runs. The partition's checks, with the utilization miss above,
are in the first table.

Not run or not checked
----------------------

- The trial sizing of part 21c ran on a copy of the first ECO round's
  database outside the flow; only the ECO's own runs are figures of the
  layout.
- The GDS was not compared with a second build. A rebuild of the top at 52bd667,
  whose config differs from 0e6a559 by a comment that restamps every top
  stage, ran at 14 threads beside CI in a folder of its own, on a copy of
  run 21's partition. Its ``synth.v`` (a1649107eb69), floorplan, power grid,
  placement (baaa8d0798cc), scan, clock tree (c792ee7f3476) and global
  route (9bf3192451ed), detailed route (1ad3ec121c6b) and first ECO
  round (24bc257ae619) equal run 21's by sha256, so the ECO's first round
  repeated on the same routed database. Its second round was running when
  this record was written.
- ``signoff run --release`` was not run, and ``make handoff`` was not run
  on these layouts. Release 1.1 is not made.
- The partition's utilization stays failed (see above).
