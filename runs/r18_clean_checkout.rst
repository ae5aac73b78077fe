Run 18: make signoff from a clean checkout
==========================================

Run 18 is ``make THREADS=8 signoff`` in a fresh clone of commit a87329c,
whose ``build`` is a link to a new, empty folder. It builds both levels
from synthesis to the filled GDS, then runs ``signoff`` at both levels
(``signoff run -j 8 signoff/<level>.toml --record``) and the project's own
checks: scan shift at both levels, the four-state reset, memory BIST, flat
timing, idle power, and decap, spares and utilization at both levels.

The command ran in two parts. The first, started at 06:38 on the day of
the release, built the partition through its filled GDS and the top
through its global route, and was stopped during the top's detailed
route. The same command in the same clone then went
on from the last stage whose output was complete (the top's route stage
ran again from its start), and ran to its end. Every stage ran once from
the committed flow; no stamp was written by hand.

Outputs against the released build
----------------------------------

Each output was compared with the released layouts' build by sha256 (the
SPEF files without their ``*DATE`` line, which holds the time of writing):

===============================================  ===============  ==========================================
Output                                           Run 18           Released build
===============================================  ===============  ==========================================
``erl_corr/synth.v``                             dd09d2ecd4e1     equal, run 15a
``erl_corr/floorplan.odb`` to ``cts.odb``        4 databases      equal, run 15a
``erl_corr/global_route.odb``                    3693e1d0a12c     equal, run 15a
``erl_corr/route.odb``                           e37b9f628343     equal, run 15a
``erl_corr/eco.odb``                             b8f95648ce70     equal, run 15a
``erl_corr/final.odb``                           7ddbe3d2ee66     equal, run 15a
``erl_corr`` SPEF, nominal, slow and fast RC     5 files          equal, run 15a
``erl_corr/final.v``, ``final.def``              586f74f8201c     equal, run 15a
``erl_corr/views/`` (3 Liberty files, LEF)       4 files          equal, run 15a
``erl_corr/final.gds``                           839bd3836d2c     equal, the GDS of runs 17d and 17g
``pitaya_erl/synth.v``                           146bc48186a6     equal, run 16
``pitaya_erl/floorplan.odb`` to ``cts.odb``      5 databases      equal, run 16c
``pitaya_erl/global_route.odb``                  4cea2f7a06e1     equal, run 16d
``pitaya_erl/route.odb``                         b3dd25ede53e     equal, run 16e
``pitaya_erl/route*.spef``                       3 files          equal, run 16e
``pitaya_erl/eco.odb``                           0325fe13976d     differs from run 17a (b822a1c75018)
``pitaya_erl/final.odb``                         1fa18fe7425e     differs from run 17a (f3bfc37d8aaf)
``pitaya_erl/final.gds``                         b9fc3d948a8e          differs from run 17 (c4e578fa8c71)
===============================================  ===============  ==========================================

Up to the top's routed database, the clean build gives the released
layouts bit for bit. The top's ECO does not. Its log matches run 17a's
line for line up to the fourth legalization attempt (registers, clock
cells and diodes held, reach 40 by 15 um), which failed in 17a on
``u_capture/wire22868`` and passed here. Run 18 then moved 43 unchanged
cells (17a: 35, after a fifth attempt), routed 167 nets again (162) and
repaired 4 antenna nets (5).

To find whether an input or the step itself differs, the ECO's first
round ran once more from a third checkout of a87329c on copies of run 18's
routed top, its SPEF, route DRC report and partition views, at 8 threads.
It gave run 18's legalization message (43 cells, the farthest 40.1 um,
167 nets), but a legalized wire length of 2,960,006.9 um against run
18's 2,960,007.4, 139 nets rerouted against 138, and 6 antenna nets
against 4; it was stopped there. The ECO's legalization, a detailed
placement with most cells locked, therefore does not repeat exactly at a
fixed thread count, while every stage before it did, at both levels. The
cause inside the placer was not traced. The top's layout from a clean
checkout is thus a layout of its own, with the same figures within a few
picoseconds, and is judged by its own sign-off below.

ECO and final stage of the top
------------------------------

::

    eco: legalization moved 43 unchanged cells, the farthest 40.1 um (u_capture/u_buffer2/_4__split361)
    eco: 167 nets to route again, 0 of them for router violations
    eco: incremental global route overflow 0
    eco: antenna round 1, 4 nets
    eco: every net with two or more pins has a wire
    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS 0.114 ns, hold WNS 0.226 ns
    eco: after repair, fast corner setup WNS 2.334 ns, hold WNS 0.057 ns
    eco2: timing met, no repair
    final: slow corner setup WNS 0.114 ns, hold WNS 0.231 ns
    final: fast corner setup WNS 2.360 ns, hold WNS 0.057 ns

Sign-off in make signoff
------------------------

``make signoff`` runs ``signoff run -j 8 signoff/<level>.toml --record``
at each level. The clone has no locked copy of the limits to compare, so
``lock`` is not applicable there; the release runs below compare the
lock::

    SIGNOFF PASS erl_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pitaya_erl: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The partition's figures equal run 15a's: setup +0.204 ns, hold +0.027 ns,
29.285 mW, 243,373 um2 of cells. The top's: setup +0.118 ns, hold +0.037 ns (shift mode, fast
corner), 855,127 um2 of cells, 3,374,221 um of wire, 193.16 mW, IR drop
0.743% on VDD and 0.632% on VSS, mutants 90.0% and 85.0%, lines and
branches 98.7% and 97.6%, worst clock pin slew 47.2 ps. Its DRC took 82
minutes beside the release runs.

The project's own checks in ``make signoff``:

The project's own checks. ``make signoff`` runs them one after another
once the top's sign-off has passed; it started them at 15:41. To have
their figures sooner, the same scripts ran beside it on the same build, each
with an output folder of its own (``SCAN_SIM_OUT``, ``RESET_SIM_OUT``,
``MBIST_SIM_OUT``, ``-o``), and ``check_physical.tcl`` on each final
database:

==========================================  =====================================================================
Check                                       Result on run 18's final netlists and databases
==========================================  =====================================================================
``scripts/scan_shift/run.sh erl_corr``      SCAN PASS 4 chains, 1,378 flops, 19 s
``scripts/scan_shift/run.sh pitaya_erl``    SCAN PASS 32 chains, 11,380 flops (147 to 389 a chain), 266 s
``scripts/reset_sim/run.sh``                RESET PASS 13 control outputs, 29 s
``scripts/mbist_sim/run.sh``                MBIST PASS, 14 macros; forced faults 4 of 4 caught, 263 s
``scripts/flat_timing.sh -j 4``             PASS in 9 modes and corners: setup +0.114 ns, hold +0.019 ns; boundaries setup +0.915 ns, hold +0.080 ns
``scripts/idle_power/idle_power.sh -j 3``   PASS: idle 8.660 mW against 156.064 mW at full load (standard cells), 5.55%; all 414,765 pins annotated; 36 min
``check_physical.tcl``, ``erl_corr``        passed: decap 9.00%, spares 2.15% (worst reach 122.8 um), utilization 54.22%
``check_physical.tcl``, ``pitaya_erl``      passed: decap 8.90% (76,136 um2), spares 2.35% (worst reach 126.6 um), utilization 74.47%
==========================================  =====================================================================

In ``make signoff``'s own sequence, when this record was written (16:06),
both scan shifts (SCAN PASS 4 chains, SCAN PASS 32 chains), the reset
(RESET PASS 13 control outputs) and BIST (MBIST PASS, 4 of 4 faults caught)
had passed, and flat timing had passed in 8 of its 9 modes and corners. Its
idle power and physical checks were still to come, so the figures above for
those two come from the runs beside it.

The top's decap share is 8.90% against run 17's 8.81%; the cause of the
difference was not traced.

Hand-off views
--------------

``make THREADS=2 handoff`` in the same clone, beside ``make signoff``'s own
checks, wrote and checked the views of both levels from run 18's final
databases in about 5 minutes::

    handoff: erl_corr views agree
    handoff: erl_corr in build/handoff/erl_corr, 14 files
    handoff: pitaya_erl views agree
    clocks: clk_axi may arrive up to 0.064 ns late and 0.261 ns early against clk
    handoff: pitaya_erl in build/handoff/pitaya_erl, 15 files

Each MANIFEST names checkout a87329c with a dirty tree: the one changed file
is ``runs/signoff.csv``, which ``make signoff``'s ``--record`` had
rewritten. The GDS files in the hand-off have sha256 b9fc3d948a8e (top)
and 839bd3836d2c (partition).

Release runs
------------

The release runs read run 18's build from a checkout of 1d66369, which adds
to a87329c the stricter antenna check (run 19) with its two rows in
``signoff/pending``, stamps for the stream and fill steps in the
``Makefile``, and documents; no file that the runs read from the layout's
inputs changed. Each ran with an ``--out`` of its own, beside ``make
signoff``:

18r. ``signoff run -j 4 signoff/erl_corr.toml --release``, 28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS erl_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

18s. ``signoff run -j 5 signoff/pitaya_erl.toml --release``, 60 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       33 of 33 items passed, 2212 s
    PASS  ir           2 of 2 items passed, 2872 s
    PASS  mutants      2 of 2 items passed, 3206 s
    figures: ... cell_area_um2=8.5513e+05 wire_length_um=3.3742e+06 power_mw=193.16 period_ns=7.14 setup_slack_ns=0.11795 hold_slack_ns=0.036554 ...
    SIGNOFF PASS pitaya_erl: 31 passed; not applicable: frozen, rebuilt, faults

The own rows in ``signoff/pending`` did not stop either release run.
Against run 17g, the top's release run reads the same setup slack
(+0.118 ns), hold +0.037 ns against +0.035 ns, 855,127 um2 of cells
against 855,138, and the same IR drop (0.743% and 0.632%) and power
(193.2 mW). The partition's figures are those of runs 15a and 17d.

The stricter antenna check (run 19) on run 18's filled top GDS
(``scripts/strict_antenna/run.sh -j 1 pitaya_erl``, 40 minutes) marks the
same 26 gate shapes at the same ratios as on run 17's.

Times
-----

==================================================  ==========================================
Step                                                Time
==================================================  ==========================================
first part: partition to GDS, top to global route   06:38 to 08:47, beside the top's release run
top route stage, from its start again               10:47 to 12:30
top ECO, both rounds, and final stage               12:30 to 13:05
top stream and fill                                 13:05 to 14:02 (fill 3,245 s)
partition sign-off                                  14:02 to 14:19
top sign-off                                        14:19 to 15:41 (DRC 82 minutes)
own checks in make signoff                          from 15:41
==================================================  ==========================================

Beside these ran the release runs, the trial of run 19b (4 threads), the
stricter antenna check on the top's GDS and the repeat of the ECO's first
round.
