Run 23: one ``make signoff`` of a clean checkout, with the longer BIST run
==========================================================================

Commit 31a513b added four BIST runs abandoned by ``rst_n`` to the bench run
``mbist`` (``tb/README.md``, section BIST runs abandoned by rst_n). Run 23
ran sign-off's gate-level simulation on them by building both levels again.
A fresh clone of main at 31a513b, with ``build`` a link to an empty folder,
ran ``make THREADS=8 signoff`` in one piece. It started at 03:51 and ended
at 07:43 (232 minutes), and all 12 steps passed. A CI run with 7 cores ran
beside it for its first 38 minutes.

Stages
------

=====================  ==========================================================  ===========
Stage                  Result                                                      Time
=====================  ==========================================================  ===========
partition, synthesis   ``synth.v`` dd09d2ecd4e1 (run 22's)                         17 s
partition, to route    0 violations, 0 antenna nets; setup +0.283 ns (slow)        16 min
partition, ECO         ``eco.odb`` 9186f9c005ec (run 22's), three rounds           16 min
partition, final       ``final.odb`` 559ee30cfdc9 (run 22's)                       18 s
top, synthesis         46,282 cells                                                86 s
top, place and scan    setup -0.067 ns after placement, -0.375 ns after scan       3 min 22 s
top, clock tree        setup +0.012 ns, hold +0.245 ns (slow), +0.089 ns (fast)    167 s
top, global route      setup -0.216 ns, hold -0.185 ns (fast)                      34 min
top, detailed route    0 violations, 0 antenna nets; setup -0.006 ns, hold         59 min
                       -0.034 ns (fast)
top, ECO rounds 1-3    the repairs of run 22 (round 2 splits ``A_DIN[21]`` of      39 min
                       ``u_capture/u_buffer1``, round 3 sizes
                       ``u_capture/place20430`` up to ``sg13g2_buf_8``); 0 pins
                       over their slew or load limit
top, final             setup +0.140 ns, hold +0.192 ns (slow), +0.065 ns (fast)    97 s
top, fill and GDS      ``final.gds`` 0ac3e078dea1                                  7 min
=====================  ==========================================================  ===========

The top's stage figures, from placement to the final stage, are those that
run 22's record gives: 988 tie cells added at scan, and the same repairs in
each ECO round (9 leaf buffers, 5 drivers made stronger, 2 weak drivers split
and 2 buffers in round 1; no unchanged cell moved). Run 22's top databases were
not kept, so their files were not compared.
The top's global and detailed route took longer than in run 22 (18 and 23
minutes at 14 threads), since they ran at 8 threads and, for their first part,
beside the partition's sign-off.

Checks
------

=====================================  =====================================================  ==========
Step                                   Result                                                 Time
=====================================  =====================================================  ==========
``signoff-erl_corr``                   SIGNOFF PASS, 28 checks; setup +0.304 ns, hold         21 min
                                       +0.047 ns; gate-level simulation 8 of 8 items
``signoff-pitaya_erl``                 SIGNOFF PASS, 29 checks; setup +0.140 ns, hold         53 min
                                       +0.040 ns, 193.95 mW; gate-level simulation 22 of
                                       22 items; port skew ``clk`` 0.484 ns (slow corner)
``strict-antenna-<level>``             0 gates marked at either level                         5 and 32 min
``scan-sim-<level>``                   4 and 32 chains shifted clean                          19 s, 285 s
``reset-sim``, ``mbist-sim``           pass                                                   28 s, 256 s
``flat-timing``                        pass                                                   15 min
``idle-power``                         pass                                                   34 min
``check-physical-<level>``             pass                                                   2 s, 12 s
=====================================  =====================================================  ==========

Sign-off's gate-level simulation ran ``mbist`` on the synthesized and the
final netlists of both levels, from three random starts and from all ones.
Each of these 16 runs logged the four abandoned BIST runs and the run after
them, and passed. ``--record`` wrote the same 42 lines into
``runs/signoff.csv`` as run 22 had, so the file is unchanged.

Not run or not checked
----------------------

- ``signoff run --release`` and ``make handoff`` were not run, and release
  1.1 is not made.
- Run 22's top databases were not kept, so the top's repeat is shown by
  its stage figures and sign-off figures alone, not by its files.
- The cause of the top's ``clk`` port skew of 0.484 ns was not traced.
