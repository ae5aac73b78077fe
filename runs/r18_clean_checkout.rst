Run 18: make signoff from a clean checkout (not finished)
=========================================================

Run 18 is ``make THREADS=8 signoff`` in a fresh clone of commit a87329c,
whose ``build`` is a link to a new, empty folder. It builds both levels from
synthesis to GDS and then runs ``signoff`` and the project's own checks. It
was started beside the top's release run and had not finished when the
release was marked, so no figure of its sign-off exists yet. A later
``make signoff`` in the same clone picks up from the stages that finished.

Every stage that finished was compared with the released layouts' build
folder by the sha256 of its output:

===============================================  =============  ====================================
Output                                           sha256         Released build
===============================================  =============  ====================================
``erl_corr/synth.v``                             dd09d2ecd4e1   equal, run 15a
``erl_corr/floorplan.odb`` to ``cts.odb``        4 databases    equal, run 15a
``erl_corr/global_route.odb``                    3693e1d0a12c   equal, run 15a
``erl_corr/route.odb``                           e37b9f628343   equal, run 15a
``erl_corr/eco.odb``                             b8f95648ce70   equal, run 15a
``erl_corr/final.odb``                           7ddbe3d2ee66   equal, run 15a
``erl_corr/views/`` (3 Liberty files, LEF)       4 files        equal, run 15a
``erl_corr/final.gds``                           839bd3836d2c   equal, the GDS of runs 17d and 17g
``pitaya_erl/synth.v``                           146bc48186a6   equal, run 16
``pitaya_erl/floorplan.odb``                     aa74d7df9998   equal, run 16c
``pitaya_erl/pdn.odb``                           f0157b43cc2b   equal, run 16c
``pitaya_erl/place.odb``                         5f9d6d440241   equal, run 16c
``pitaya_erl/scan.odb``                          dbdc24c3162c   equal, run 16c
``pitaya_erl/cts.odb``                           9e41aabd3559   equal, run 16c
``pitaya_erl/global_route.odb``                  4cea2f7a06e1   equal, run 16d
===============================================  =============  ====================================

The partition took about 50 minutes from synthesis to its filled GDS, and
the top about 65 minutes from synthesis to its global route, both beside
other runs. The top's route stage started at 08:47 and was still in its
first detailed route when this record was written, about 45 minutes in
(run 16's route stage took 1 hour 52 minutes). The route, ECO, final, GDS,
sign-off and own-check steps were therefore not compared, and the run was
left running. A later session compares each of their outputs the same way,
which also shows whether the session's end cut a file short.

Equal outputs mean that the stages whose stamps runs 16 and 17 brought
forward by hand, and the stages they ran, give the same layout when built in
one pass from a clean checkout at 8 threads.
