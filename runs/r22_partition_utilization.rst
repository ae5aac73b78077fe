Run 22: the partition back at 54% utilization
=============================================

Run 21's partition filled 54.71% of its core, over the plan's 54% and the
physical check's tolerance of 0.5%, so ``make check-physical-erl_corr``
failed. Its cells with signal pins had grown by 3,396 um2 since run 18. The
final database held 580 tie cells (4,209 um2) and 448 diodes (2,439 um2),
and a count on it found the cause of each:

- All 1,268 tied cell pins are ``RESET_B`` of flops without a reset (the
  kit has no scan flop without one). Scan grouped them in the order of row
  bins and x and ended a group at the first pin beyond ``tie_span`` from the
  group's first pin, so every step from one row bin to the next ended a
  group: 334 tie nets of cell pins, 62 of them with one pin and 113 with two
  or three.
- Each of the 203 tied memory pins had a tie cell of its own and, since
  run 20c, a diode. The write mask bits and their BIST twins (``A_BM[i]``
  and ``A_BIST_BM[i]``, ``B_BM[i]`` and ``B_BIST_BM[i]``) and the unused
  write port's data pins stand 1.4 to 1.6 um apart on the same constant.
  Legalized outside the pin-side halo, 176 of the tie cells stood 20 to
  30 um from their pin and 5 stood 210 to 410 um away; the diodes guarded
  these nets.
- Synthesis leaves a tie cell in each module (17 in the partition), and
  scan grouped each net's pins apart, so pins of two tie nets of the same
  constant never shared a cell. The first tie cell of each net kept its
  first group wherever placement had put it.

The die has 1,771 um2 left below its goal of 707,500 um2, which does not
allow the core to grow to 54.5%, and the goal is not raised.

Changes (commit 6332310)
------------------------

- ``flow/scan.tcl`` pools the pins of every tie net of one constant and
  groups them again. A group of cell pins starts at the first pin left in
  the same order and takes the nearest pins left within ``tie_span``
  (50 um), up to ``tie_fanout`` (8). Pins of one macro within
  ``tie_macro_span`` (2 um, new in both configurations) share a tie cell.
  Every tie cell, the first of each net too, is put at its group's first
  pin. A tie net that reaches ports keeps its cell.
- ``flow/block_antennas.tcl``, halo mode: each memory's tie cells are
  placed FIRM first, at the free site of the pin-side band nearest the
  middle of their pins, and the tied pins get no diode. The band's sites
  are as wide as the widest of the diode and the two tie cells.
- The partition sets ``memory_diode_site`` to ``halo``, as the top does,
  so that its band is opened for the tie cells; its diodes now stand there
  too.

A scratch run of the new ``flow/scan.tcl`` on run 21's placed partition gave
294 tie nets where run 21's scan had 537 (one per tie cell before spares).
The new ``flow/block_antennas.tcl`` on run 21's clock-tree databases of both
levels placed every tie cell and diode in the bands (203 tie cells and 189
diodes in the partition, 518 tie cells and 902 diodes at the top), and
``check_placement`` passed on both. These scratch runs are not layouts.

Build
-----

A worktree at 6332310 with ``build`` a link to a new folder, into which
run 21's partition folder was copied. The copy saved nothing: the new
configuration restamps every stage, so the partition ran again from
synthesis (``synth.v`` dd09d2ecd4e1, run 18's and run 21's netlist). All
stages ran at 14 threads.

====  =====================  =================================================================
Part  Commit and command     What ran
====  =====================  =================================================================
22p   6332310, ``make``      the partition from synthesis to ``final.odb`` (15 min)
      of its final database
22a   6332310,               the partition's views, GDS and checks, the top from synthesis
      ``make signoff``       to its GDS and every check (101 minutes); 11 of 12 steps
                             passed, the top's sign-off failed its electrical check
22b   d6d4d8a,               the ECO of both levels again with a third round, then the
      ``make signoff``       top's final, GDS, fill and every check
====  =====================  =================================================================

The partition
-------------

================================  ===========================  ===========================
Figure                            Run 22                       Run 21
================================  ===========================  ===========================
tie cells after scan              294 (278 added)              537 (521 added)
tie cells, final (with spares)    337, 2,446 um2               580, 4,209 um2
diodes, final                     237, 1,290 um2               448, 2,439 um2
memory tie cells                  105, 102 of them 10 to       203, 176 of them 20 to 30
                                  15 um from their pins, 3     um from their pins, 5 at
                                  at 15 to 20 um               210 to 410 um
cells with signal pins            243,855 um2                  246,769 um2
utilization                       54.29%, passes               54.71%, FAILED
global route                      overflow 0, setup -0.041 ns  overflow 0, setup -0.123 ns
detailed route                    0 violations, 0 antenna      0 violations, 0 antenna
                                  nets; setup +0.283 ns,       nets; setup +0.251 ns,
                                  hold +0.015 ns (fast)        hold +0.020 ns (fast)
ECO                               68 unchanged cells moved     32 unchanged cells moved
                                  (19.7 um at most); round 1   (11.3 um at most)
                                  left 1 antenna net, round 2
                                  repaired it; round 3 passed
                                  round 2 on
final (flow)                      setup +0.285 ns, hold        setup +0.251 ns, hold
                                  +0.043 ns (fast)             +0.022 ns (fast)
sign-off                          SIGNOFF PASS, 28 checks      SIGNOFF PASS, 28 checks
signed-off setup, hold            +0.304 ns, +0.047 ns         +0.231 ns, +0.024 ns
power                             29.25 mW                     29.27 mW
wire length                       606,183 um                   619,055 um
stricter antenna deck             0 gates marked               0 gates marked
decap, spares                     8.94%, 2.14%, worst point    8.99%, 2.12%, worst point
                                  122.8 um                     122.8 um
scan shift                        4 chains, pass               4 chains, pass
================================  ===========================  ===========================

The partition's ECO in 22b gave 22a's database (``eco.odb`` 9186f9c005ec)
and its final database is 22a's (``final.odb`` 559ee30cfdc9). The figures
of sign-off and the project's checks are 22b's; 22a's were the same.

The top
-------

The top's tie cells and diodes fell in the same way. Its final database
in 22a held 1,196 tie cells (8,680 um2) and 1,844 diodes (10,037 um2),
where run 21's held 1,798 (13,049 um2) and 2,371 (12,906 um2).

=====================  ======================================================================================================
Stage                  Result (22a; 22b repeated every line up to the third ECO round)
=====================  ======================================================================================================
synthesis              46,282 cells (run 21's count)
placement              setup -0.067 ns (run 21: -0.174 ns), 177 s
scan                   5,884 flops swapped, 988 tie cells added (run 21: 1,590), setup -0.375 ns, 31 s
clock tree             setup +0.012 ns, hold +0.245 ns (slow) and +0.089 ns (fast), 114 s
global route           902 memory diodes and 326 tie cells of 518 memory inputs in the halo, 424 diodes at block pins; overflow 0; setup -0.216 ns, hold -0.185 ns (fast); 18 min
detailed route         antenna rounds of 115 and 2 nets; 0 violations, 0 antenna nets; extracted setup -0.006 ns, hold -0.034 ns (fast); 23 min
ECO round 1            9 leaf buffers, 5 drivers made stronger, 2 weak drivers split and 2 buffers for drivers without a stronger cell; no unchanged cell moved; 158 nets routed again, 0 violations, 0 antenna nets; setup +0.139 ns, hold +0.065 ns (fast); 1 pin over its slew limit
ECO round 2            1 net split (``u_capture/u_buffer1/g_256x48.u_macro/A_DIN[21]``); 10 nets routed again; setup +0.140 ns, hold +0.065 ns (fast); 1 pin over its slew limit
ECO round 3 (22b)      ``u_capture/place20430`` sized from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` for ``u_capture/u_buffer2/g_256x48.u_macro/A_DIN[7]``; 2 nets routed again, 0 violations, 0 antenna nets; 0 pins over their slew or load limit; setup +0.140 ns, hold +0.065 ns (fast); 311 s
final                  setup +0.140 ns, hold +0.192 ns (slow) and +0.065 ns (fast)
=====================  ======================================================================================================

22a's top sign-off failed one check, electrical: at the slow corner of
each mode, ``u_capture/u_buffer2/g_256x48.u_macro/A_DIN[7]`` read 0.6149 ns
of slew against the macro's 0.5952 ns. The ECO's second round had ended
with that pin over its limit, as its last line said, and the stage had no
round after it. Round 1's extraction had read the pin within its limit, so
round 2 had not judged it. Its driver was a ``sg13g2_buf_2`` at (669, 17)
um driving 0.143 pF, with 0.130 pF of wire to the memory pin, its diode and
a buffer 243 um away. Commit d6d4d8a runs a third round, which repairs
only where the second leaves a miss, and the third round sized the driver
up.

The top's setup slack in the flow (+0.140 ns) is below run 21's (+0.207
ns). Its worst paths were not traced in this run.

Top checks
----------

Part 22b's ``make signoff`` ran from 19:28 to 20:43 (74 minutes) and ended
with 12 of its 12 steps passed. 22a's had ended with 11, the top's sign-off
failing as above. Against run 21 (part 21d):

=====================================  ==========================================  ==========================================
Figure                                 Run 22 (22b)                                Run 21
=====================================  ==========================================  ==========================================
top sign-off                           SIGNOFF PASS, 29 checks (40 min at -j 8)    SIGNOFF PASS, 29 checks
setup slack                            +0.140 ns                                   +0.209 ns
hold slack                             +0.040 ns                                   +0.054 ns
power                                  193.95 mW                                   193.04 mW
static IR drop                         0.741%                                      0.746%
clock pin slew, port skew              45.8 ps, 0.484 ns (clk, slow corner)        46.3 ps, 0.333 ns
cell area, wire length                 871,416 um2, 3,282,123 um                   877,066 um2, 3,316,977 um
synthesized cells                      46,282                                      46,282
mutants, control mutants               90.0%, 85.0%                                90.0%, 85.0%
lines, branches                        98.7%, 97.6%                                98.7%, 97.6%
bench                                  16 of 16 items                              16 of 16 items
stricter antenna deck                  0 gates marked (24 min)                     0 gates marked
flat timing                            setup +0.100 ns, hold +0.038 ns             setup +0.084 ns, hold +0.017 ns
flat timing, boundaries                setup +0.987 ns, hold +0.140 ns             not recorded
idle power                             5.77% (9.038 of 156.740 mW)                 5.81% (9.054 of 155.846 mW)
scan shift                             32 chains, 11,396 flops, pass               32 chains, 11,396 flops, pass
four-state reset                       13 control outputs known                    the same
memory BIST                            14 macros pass, 4 of 4 faults caught        the same
decap, spares                          8.97%, 2.30%, worst 126.6 um                8.97%, 2.29%, worst 126.6 um
=====================================  ==========================================  ==========================================

The port skew of ``clk`` at the slow corner, 0.484 ns against 0.5 ns, has
16 ps left, where run 21's had 167 ps. Its latest register is
``u_capture/u_buffer0/rdata[0]_reg`` (4.308 ns against a mean of 3.824 ns).
The cause was not traced in this run; it is listed as a weakness.

Not run or not checked
----------------------

- The build is not a clean checkout's ``make signoff`` in one piece: it
  ran in three parts, each from the stages completed before.
- The top was not built a second time, so the repeat of this layout is
  not shown.
- ``signoff run --release`` and ``make handoff`` were not run. Release 1.1
  is not made.
