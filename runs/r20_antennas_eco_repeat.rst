Run 20: antenna repair at both levels and an ECO that repeats
=============================================================

Release 1.0.1 leaves two faults of the layout. The stricter antenna deck
(``make strict-antenna-<level>``, run 19) marks memory inputs of the
partition and four gates of the top. The top's ECO does not place the same
way twice on the same inputs. This run finds the cause of each, changes the
flow, and tries the changes on trial builds. The trials are builds of their
own, restarted from the stage that a change reached. They are not the
one-piece ``make signoff`` from a clean checkout that a release needs.

The trial builds ran every stage at 14 threads, the flow's new default.

20a: the ECO's legalization
---------------------------

The ECO's first round ran twice side by side with ``ECO_LEGAL_TRIAL`` set,
each on its own copy of run 18's routed top, its SPEF, its router report
and the partition's views, at 8 threads. A line added to a scratch copy of
``flow/eco.tcl`` wrote every cell's place, orientation and status before
legalization and after it.

=======================================  ==============  ==============
Placement                                Copy 1          Copy 2
=======================================  ==============  ==============
after repair, before legalization        93ee562996e4    93ee562996e4
after legalization (run 18's flow)       84dcde059fae    32ee5c18c9f5
unchanged cells moved                    42              43
=======================================  ==============  ==============

Repair gave the same database in both copies, so the difference arises in
legalization. Both logs hold the same three failed attempts (DPL-0036 on
``u_capture/place20340`` and ``place20396``) before the fourth passes. A
failed ``detailed_placement`` still writes back the cells that it did
place before it stops, and those moves were not the same in the two
copies. The first five differing cells in the listings are four tie
cells and a buffer of ``u_capture`` at x = 640 to 643 um, y = 11 to 23 um,
beside the failing cells. The listings were not kept, so the full count of
differing cells was not taken.

A change to the ECO kept each cell's place, orientation and status before
an attempt and put them back when the attempt failed, so that each attempt
started from the repaired placement (``runs/r20_eco_undo.patch``; 20d below
shows why it is not in the flow). The same two copies with that change:

=======================================  ==============  ==============
Placement                                Copy 1          Copy 2
=======================================  ==============  ==============
after legalization (undo of failures)    20b9bf3636c7    20b9bf3636c7
unchanged cells moved                    149             149
farthest move                            43.9 um         43.9 um
=======================================  ==============  ==============

With the undo, the fourth attempt starts from the unlegalized cells and moves more
of their neighbours (149 against 43), all within its reach of 40 by 15 um.

The same test on 20d's routed top (below), at 14 threads, with the undo:
both copies failed five attempts and passed the sixth, and their
placements after legalization are the same (sha256 1ce56d636cde, 507
unchanged cells moved, the farthest 83.2 um).

The whole first round does not yet repeat. A second copy of 20d's ECO
round 1, started five minutes after the flow's own on copies of the same
inputs at 14 threads, printed the same lines up to the incremental global
route (507 cells moved, 854 nets to route again, overflow 0), and then
found 13 nets over 90% of an antenna ratio after its first detailed route,
where the flow's found 14. It was stopped there to free the machine, so no
database of it was compared. Legalization repeats on these inputs (the
pair of copies just above), so the difference most likely arises in the
incremental global route or the detailed route of the 854 freed nets. The
placements of these two full runs were not compared, and the step was not
traced.

20b: the partition with memory-input diodes and short tie nets
--------------------------------------------------------------

The partition was rebuilt from synthesis with two changes:

- ``flow/block_antennas.tcl`` puts a diode at each memory input that no
  tie cell holds, before global routing (trial 19b's patch, now a step of
  the route stage at both levels): 189 diodes.
- ``flow/scan.tcl`` ends a tie cell's group of pins where the next pin lies
  more than ``tie_span`` (50 um) from the group's first. Run 19a's marked
  top register ``u_solver/u_levinson/resp_wr_data[13]_reg`` sat on a tie
  net of 8 registers, 2 of them 1.3 mm away. A tie cell's output diffusion
  is under the deck's 0.16 um2 for a diode, so such a net has none. The
  partition's scan step adds 521 tie cells, where run 18's added 349.

============================  =========================================================
Step                          Result
============================  =========================================================
route stage                   0 violations, 0 antenna nets; extracted setup +0.215 ns, hold -0.003 ns (fast)
ECO                           legalization moved 109 cells, 1 antenna net repaired; setup +0.211 ns, hold +0.043 ns
fill                          7 min 19 s (the old single process)
GDS                           sha256 07cf1a688f46
``signoff run -j 4``          ``SIGNOFF PASS erl_corr``, 29 checks: setup +0.182 ns, hold +0.047 ns, 29.27 mW, 245,630 um2 of cells
stricter deck                 FAIL: 2 gates over 200
============================  =========================================================

The two gates, with the layers' ratios from the deck's report:

- ``u_delay/g_256x16.u_macro/A_DIN[15]``, 218.3: Metal3 62.2 and Metal4
  134.1. A tie cell at (281.3, 869.4) um holds the pin, and the pin had no
  diode, since the step left tied pins out.
- ``u_lags/g_256x48.u_macro/A_DIN[3]``, 203.8: Metal4 191.1. Its diode
  stands at (505.9, 464.9) um, outside the macro's halo, and joins the net
  above Metal4. The router's checker reads this gate at 193.6 against 200,
  so no repair round saw it.

The route stage and the ECO then repaired only where the router's checker
read a net over the rule. A repair with ``-ratio_margin 10`` on the final
database found no net either: the margin does not reach the cumulative
ratios, which are the only metal ratios in the kit's LEF. Lowering the
Metal4 cumulative ratio to 180 in a scratch session made the checker report
the net.

The partition's setup slack (+0.182 ns) is under 1.0.1's +0.204 ns. The
flow's own final timing reads +0.211 ns against +0.202 ns for run 18's
partition, so the loss shows only in sign-off's extraction. Its path was
not read.

20c: the partition with repair aimed at 90%
-------------------------------------------

Two more changes, on 20b's placed and stitched partition:

- ``flow/antenna_aim.tcl`` sets each layer's cumulative ratio to 90% of
  the kit's for the repair steps of the global route, detailed route and
  ECO stages, and puts the kit's back before a database is written and
  before the stage's own count.
- Memory inputs held by a tie cell get a diode too: 392 diodes in all.

============================  =========================================================
Step                          Result
============================  =========================================================
global route                  overflow 0; setup -0.123 ns, hold +0.116 ns (fast) on the global routes
route stage                   1 repair round on 12 nets over 90% of a ratio, then none; 0 violations, 0 antenna nets; extracted setup +0.251 ns, hold +0.020 ns (fast); 20 min
ECO                           legalization moved 32 cells, the farthest 11.3 um; 57 nets routed again; no net over 90% after repair; setup +0.251 ns, hold +0.022 ns (fast); 6.5 min
fill                          6 min 3 s (one process; the Makefile's rule with ``jobs`` came later)
GDS                           sha256 05372fca4165
``signoff run -j 4``          ``SIGNOFF PASS erl_corr``, 29 checks: setup +0.231 ns, hold +0.024 ns, 29.27 mW, 246,769 um2 of cells
stricter deck                 PASS: no gate marked, 7 min 31 s
============================  =========================================================

The partition's hold slack (+0.024 ns) is 3 ps under 1.0.1's +0.027 ns.
Its worst hold path runs into an input of the two-port memory
``u_delay/g_256x16.u_macro`` (from ``chain_q[9]_reg``), as run 18's did (from
``u_delay_collar/bist_wdata[0]_reg``, +0.024 ns in the flow's report), and
the ECO's hold repair did not raise either to its margin of 0.06 ns. The
setup slack rose from +0.204 to +0.231 ns.

20d: the top on 20b's partition
-------------------------------

The top was rebuilt from its floorplan on 20b's partition views with the
memory-input diodes, short tie nets and the undo of failed legalization
attempts. Its detailed route and ECO then ran with 20c's aimed repair. It
has no diodes on tied memory pins, since its global route ran before that
change.

========================  ===========================================================
Stage                     Result
========================  ===========================================================
scan                      1,572 tie cells added (run 18: 1,092)
clock tree                setup +0.005 ns, hold +0.084 ns (fast)
global route              902 diodes at memory inputs, 424 at block pins; overflow 13 at the first pass and 12 at the last; setup -0.097 ns, hold -0.296 ns (fast) on the global routes; 30 min
detailed route            3 aimed repair rounds: 134 nets over 90% of a ratio, then 6, then 2; 1 net left over 90% and 1 over the kit's ratio; 0 violations; extracted setup +0.073 ns, hold +0.011 ns (slow) and -0.131 ns (fast); 87 min beside two other runs
ECO round 1               legalization failed five attempts and passed the sixth (registers, clock cells and diodes held, reach 200 by 60 um): 507 unchanged cells moved, the farthest 83.2 um; 854 nets routed again, overflow 0; 3 aimed rounds (14, 1, 1 nets); 0 violations, 1 net over the kit's ratio; setup +0.065 ns, hold +0.130 ns (slow) and +0.025 ns (fast); 2 pins over their slew limit and 5 over their load limit
ECO round 2               stopped with a Tcl error (``invalid command name "NULL"``) in the step that splits the loads of a driver without a stronger cell, after two delay cells ``u_capture/hold22287`` and ``u_capture/u_buffer0/hold23228`` were found over their limits
========================  ===========================================================

Round 2's error came from a name: round 2 numbered its split buffers from
1 again, ``eco_split_1`` stood from round 1, and ``dbNet_create`` returned
NULL for ``eco_split_1_net`` (seen with the error's trace in a copy of round
2 on round 1's result). Each round now tags its buffers with its own name
(``eco2_split_1``). The same copy with that fix then failed all six
legalization attempts of round 2 (DPL-0036; 18 new, moved or resized cells,
up to 210 cells put back after an attempt). Without the undo, the flow's
later attempts had built on the cells that the failed ones had placed, and
passed. So the undo makes legalization repeat but keeps it from finishing on
the top: it is taken out of the flow again and kept as
``runs/r20_eco_undo.patch`` (``git apply`` puts it back).

The top's trial therefore ends without a final database. The detailed route
shows that the aimed repair converges at the top's size. Three faults stand
in the ECO:

- With each failed attempt undone, the sixth attempt starts from the
  unlegalized cells and moves 507 of their neighbours up to 83.2 um, where
  run 18's passed at the fourth with 43 cells and 40.1 um. The cells that
  the first attempts could not place are in ``u_capture``, where the new
  diodes and tie cells also stand; how much they add to the crowding was
  not measured.
- Round 1 ended with 2 slew and 5 load misses, where run 18's ended with
  none.
- Round 2's split step failed on a name taken in round 1 (fixed), and
  then round 2's legalization failed with the undo (taken out).

The detailed route ran after 20c's changes but before the limit of five
repair rounds, so it stopped after three.

20g: the top on 20c's partition
-------------------------------

A second trial of the top, on 20c's partition views and with every change
in the flow at the time, was started from its floorplan:

========================  ===========================================================
Stage                     Result
========================  ===========================================================
placement                 setup -0.025 ns (run 16c: -0.050 ns)
scan                      1,573 tie cells added
clock tree                setup +0.010 ns, hold +0.093 ns (fast)
global route              1,420 diodes at memory inputs, 424 at block pins; overflow 2 at the first pass and 31 at the last (limit 40); setup -0.104 ns, hold -0.109 ns (fast) on the global routes; 51 min beside other runs
detailed route            aimed repair rounds on 102, 11, 2 and 1 nets; 0 violations, 0 antenna nets; extracted setup -0.015 ns (slow), hold -0.079 ns (fast); 2 h 10 min beside other runs
========================  ===========================================================

Its ECO, without the undo (``flow/eco.tcl`` at 50a9420), failed: the
extracted routes had 25 pins over their slew limit and 9 over their load
limit, most of them inputs of the capture memories whose nets now carry a
diode, and round 1 replaced their drivers by stronger cells (up to
``sg13g2_buf_16``). Legalization then failed all six attempts, the last on
10 cells of ``u_capture`` and ``u_stream`` (DPL-0036), and the stage
stopped. So the memory-input diodes, as placed now, leave the top no room
to repair the memory nets that they lengthen. The share of the misses that
the diodes cause was not measured.

20h: the top with its memory diodes in the pin halo
---------------------------------------------------

In 20g the 1,420 memory diodes were legalized just outside the 20 um
pin-side halo, in the rows that the capture memories' drivers and collars
use, and the top's legalization moved 53,120 cells by 71,743 um in all to
make room. ``flow/block_antennas.tcl`` now lets a level put each memory
diode in the outer band of that halo instead (``memory_diode_site halo``
in the top's configuration), the 10 um between the floorplan's 10 um
keep-out and the halo's edge, at the free site nearest its pin, held FIRM.
The halo's hard blockage is made soft first, since legalization's check
takes a site under a hard blockage as no site: the first placement of the
diodes failed it on all 1,420. The keep-out has no rows, so no cell can
stand there still. On 20g's clock-tree database the diodes stood a mean
13.6 um and at most 21.1 um from their pins, and the legalization after
them moved 51,700 cells by 25,334 um in all at the global route stage.
The partition keeps its legalized
diodes (``memory_diode_site legalized``), with which it was signed off in
20c.

The trial restarted 20g's top at global routing, with 20g's partition,
placement and clock tree:

========================  ===========================================================
Stage                     Result
========================  ===========================================================
global route              1,420 diodes at memory inputs (in the halo), 424 at block pins; overflow 3 at the first pass and 4 at the last (20g: 2 and 31); setup -0.110 ns, hold -0.270 ns (slow, one endpoint) and -0.181 ns (fast) on the global routes; 54 min, 12 of them beside the partition's ECO runs below
detailed route            0 violations; aimed repair rounds on 104, 5, 1, 1 and 1 nets, the last three the same gate, which stayed over the kit's ratio; extracted setup +0.123 ns, hold +0.052 ns (slow) and -0.032 ns (fast) (20g: -0.015 and -0.079 ns); 99 min
ECO round 1               8 pins over their slew limit and 7 over their load limit (20g: 25 and 9); legalization failed three attempts and passed the fourth (registers, clock cells and diodes held): 11 unchanged cells moved, the farthest 19.1 um; 219 nets routed again, overflow 0; aimed rounds on 6, 1, 1, 1 and 1 nets; 0 violations, 1 net over the kit's ratio; setup +0.140 ns, hold +0.135 ns (slow) and +0.054 ns (fast); 1 pin over its slew limit; 86 min, on 10 cores beside the copy below
ECO round 2               read round 1's one antenna net; split one load of ``u_capture/wire20857`` behind a ``sg13g2_buf_16``; legalization passed at the first attempt with every unchanged cell held; 4 nets routed again; 0 nets over 90% of a ratio, so no round and no diode beside a gate; 0 violations, 0 antenna nets; setup +0.141 ns, hold +0.137 ns (slow) and +0.053 ns (fast); no slew or load miss; 17 min
final                     setup +0.141 ns, hold +0.054 ns (fast); database e4e28d2cddb4
GDS and fill              803 cells streamed; fill 11 min (5 layer processes beside the copy below); final GDS 2c41b2bd8c24
stricter antenna check    ``scripts/strict_antenna/run.sh -j 4 pitaya_erl`` on the final GDS: 0 gate shapes marked, 0 over 200, PASS; 42 min beside sign-off
sign-off                  ``signoff run -j 6 signoff/pitaya_erl.toml --out`` a scratch folder: ``SIGNOFF FAIL``, 29 checks passed (slack, clocks, electrical, DRC, LVS, antenna, IR drop, power, routing, gate-level simulation, equivalence, bench, coverage, mutants among them) and one failed: ``record``, since the wire length of 3,301,241 um lies outside the 67,500 um window around the 3,374,220 um recorded for 1.0.1's layout in ``runs/signoff.csv``; setup +0.1176 ns, hold +0.0571 ns, power 193.41 mW; 88 min
========================  ===========================================================

The figures against 1.0.1's as recorded in ``runs/signoff.csv``: hold
+0.0571 ns against +0.0366 ns, and setup +0.1176 ns against +0.1179 ns,
0.35 ps less. That is a finding: the worst setup path is the port path from
the input ``clus_ready`` to ``u_link/clus_data[4]_reg``; why it reads
0.35 ps less than 1.0.1's worst was not traced, and 1.0.1's worst path
was not compared. ``record`` fails because the record still holds 1.0.1's
layout; a release records its own figures (``make signoff`` runs sign-off
with ``--record``). The partition's sign-off was not run again: its layout
is 20c's, which passed.

The net that stayed over the ratio, ``u_capture/u_buffer2/net20272``, runs
133 um on Metal2 up a capture collar column from its driver to the input of
the hold delay cell ``u_capture/u_buffer2/hold22214``, and joins the driver
only through Metal3: the kit's check read a cumulative Metal2 ratio of
266.9 against 200. Each of the five diodes that the route stage's rounds put
on it was legalized 68 to 94 um from the gate, where a site was free, and
joined through Metal3 as well, so none counted. Two changes follow:

- After the aimed rounds, a gate still over the aim gets a diode beside it
  (``diodes_beside_gates`` in ``flow/antenna_aim.tcl``): the decap and
  filler cells within a few um of it, in its row and the rows beside it,
  are taken out, and the diode is legalized there with every other cell
  held. On the route stage's database the diode for ``hold22214`` stood
  7.1 um from its first place, one row above the gate.
- A round that finds no fewer nets than the one before stops the rounds,
  which had spent three detailed routes on the one net at each stage.

Round 2 of the ECO also passed round 1's result on unchanged whenever
timing and the slew and load limits were met, with an antenna count of
none in its summary, whatever round 1 had left. It now reads round 1's
router and antenna counts and repairs on where either is above zero.

Repeat of the ECO. The partition's ECO ran twice more on copies of 20c's
routed database at 14 threads (``flow/eco.tcl`` at 50a9420, one round
each, since round 2 found timing met): both gave ``eco.odb`` with sha256
87fb875c6b85, the same as 20c's own. The top's round 1 ran a second time
on a copy of 20h's routed database, at 14 threads on 5 cores beside the
first on 10: its log lines and its ``eco1.odb`` (sha256 003611765371) are
the same as the first's, and its SPEF differs only in the date line. Both
took the fourth legalization attempt after three failed ones, so on this
database the failed attempts left the same cells in the same places.
Whether that holds in general was not shown: run 20a's pairs parted after
a failed attempt. The copy's round 2 (with the new round 2 script, as the first's) then gave ``eco.odb`` with sha256 52d169090566, the same as the first's, so the whole ECO repeated on this top.

The three changes went into the trial's source while round 1 ran. OpenROAD
reads its script as it runs it, so round 1 ran the earlier rounds to the
end of the earlier script, then read a fragment of the new one past that
point and stopped with ``invalid command name "LL"}"``, after it had
written its database and summary. Round 2 and the stages after it ran the
new scripts. So this top is not the one that the flow now makes: round 1
would stop its rounds after the third and put a diode beside
``hold22214``. Round 2 found the net under the aim after it routed its 4
nets again; which change cleared it was not traced, and the step that puts
a diode beside a gate has not yet run in a stage.

20e: a faster fill
------------------

``flow/fill.py`` spent 30 of the top's 54 fill minutes on Metal1, where
each sized power rail is one merged polygon of up to 5,726 points that
runs across a whole row, so that every fill box of the row was tested
against it. The script now cuts such polygons into pieces of at most 64
points before the test, and carves the device layers in two steps. With
``-rd jobs=N`` it runs one KLayout process per layer, N at a time, and
inserts their boxes in the order a single process finds them.

On run 18's streamed GDS files (``klayout -zz -r flow/fill.py ... -rd
jobs=5``):

==========  ===================  ==========================  ==========================
Level       Before               After                       GDS sha256
==========  ===================  ==========================  ==========================
top         54 min               8 min 57 s, 10.5 GB in all  b9fc3d948a8e, the same
partition   11 min 19 s          1 min 52 s                  839bd3836d2c, the same
==========  ===================  ==========================  ==========================

A killed layer process and a layer process that wrote no part file each
made the step fail.

20f: make signoff side by side
------------------------------

``make signoff`` now calls make once more with ``-k -j $(SIGNOFF_JOBS)`` on
a step target for each check. Each step's target depends on the files
that its check reads, so the partition's checks start once its GDS is
written, beside the top's layout, and the top's checks start once its
final database or GDS is written. Each step writes its log, its result and
its time to ``build/steps/``, and the target lists every step at the end.

With every check replaced by a stand-in command on the command line, and
the reset check by ``false``, the target ran all twelve steps, listed
``reset-sim FAILED`` and ``11 passed, 1 failed``, and exited with an
error. With the layout targets unbuilt in an empty folder, it listed each
step as ``FAILED (did not run)``. No real run of the new target has been
made.
