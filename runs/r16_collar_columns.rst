Run 16: wider collar columns and an ECO that holds what it did not change
==========================================================================

Run 15h traced the top's last clock and electrical misses to legalization
in the collar columns. The route stage moved collar registers about 240 um
from their leaf buffer, and the ECO moved antenna diodes up to 261 um, since
the columns beside the capture memories were full. This run rebuilt the top
from its floorplan with three changes:

- Each collar column is 45 um wide instead of 30 um, and the rest of each
  120 um channel is still kept for routing (``collar_column`` in
  ``flow/config/pitaya_erl.tcl``).
- The ECO's legalization holds every cell that repair did not change. Where
  that leaves no gap, the later attempts hold the registers, clock cells and
  antenna diodes and let the other cells move at most 200 by 60 um. No
  attempt moves every cell, and the stage reports its farthest move
  (``flow/eco.tcl``).
- The top runs two ECO rounds, as the partition does.

The partition was not rebuilt. Its run 15a databases and views were copied
into the run's build folder, and their ECO stamp was brought forward by
hand: the partition's legalization succeeds at its first attempt, which the
change leaves as it was. Synthesis was copied from run 15 with its stamp
brought forward, since it reads none of the changed settings. Every top
stage ran at 8 threads, beside run 15h's sign-off run.

16a: the ECO's legalization on run 15's routed database
-------------------------------------------------------

Before the rebuild, round 1 of the ECO ran on run 15's routed database with
the new legalization, and stopped after it (``ECO_LEGAL_TRIAL``). Every
attempt failed, the last with every register held and 80 um of reach::

    eco: legalization failed; removed 410 spacer cells (1569.5 um2) within 60 um of 199 new, moved or resized cells, made 0 resized FIRM cells movable, reach 80 30 um
    [INFO DPL-0034] Detailed placement failed on the following 10 instances:

The cells that found no site were the buffers that the ECO made stronger on
memory pins (``u_capture/wire21081``, ``u_capture/place20604`` and others)
and stream multiplexers, all in the column beside memory 2. In a window of
1,630 um2 around ``u_capture/wire21081``, cells took 537 um2, placement
blockages 1,063 um2 and spacer cells 16 um2: the column had no room left.

16b: chain ends on ungated branches (not kept)
----------------------------------------------

A trial of the scan stage on this run's placement took each chain's first
and last flops from branches without a clock gate. It changed the ends of
chains 4, 9 and 12 to 14. It left chains 2 and 3 as they were, which it
does only where no flop of the chain is on an ungated branch: their flops
are all behind the misc gate. The port register that fails
the skew check (``u_capture/u_buffer0/rdata[0]_reg``, chain 2) would have
stayed, so the change was not kept.

16c: floorplan to clock tree
----------------------------

``make THREADS=8 build/pitaya_erl/global_route.odb``::

    place: setup WNS -0.333 ns before repair
    place: slow corner setup WNS -0.050 ns, TNS -0.495 ns
    scan: slow corner setup WNS -0.347 ns, TNS -63.292 ns
    balance: target arrival 4.290 ns at the slow corner
    cts: slow corner setup WNS -0.003 ns, TNS -0.003 ns, hold WNS 0.268 ns, TNS 0.000 ns
    cts: fast corner setup WNS 2.137 ns, TNS 0.000 ns, hold WNS 0.095 ns, TNS 0.000 ns

Balancing used 413 cells (469 in run 15). Standard cells in each collar
column, as a share of the column's area over the memory's height
(measured on the placed and tree databases):

==================  ===============  ===============  ===============  ===============
Column beside       Run 15, placed   Run 16, placed   Run 15, tree     Run 16, tree
==================  ===============  ===============  ===============  ===============
memory 0            24.3%            16.9%            37.3%            25.3%
memory 1            37.9%            39.5%            55.5%            55.5%
memory 2            58.0%            54.6%            80.8%            75.9%
memory 3            49.3%            42.8%            71.1%            61.9%
==================  ===============  ===============  ===============  ===============

Placement filled the wider columns with more of the capture FIFO, the
capture unit and the stream, so the share fell less than the width grew.

16d: global route
-----------------

::

    route: global route overflow 29
    route: setup WNS -0.712 ns, hold WNS -0.285 ns before repair
    route: setup WNS -0.112 ns after the repair's buffer chains were removed
    route: 20 resized held registers legalized again
    route: global routes, slow corner setup WNS -0.116 ns, TNS -1.791 ns, hold WNS -0.099 ns, TNS -0.166 ns
    route: global routes, fast corner setup WNS 2.300 ns, TNS 0.000 ns, hold WNS -0.207 ns, TNS -1.347 ns

The closing global route kept 26 overflowing edges (3 on Metal3, 12 on
Metal4, 11 on Metal5), under the level's limit of 40; run 15 had none. Where they lie was not
read. The
legalization after repair moved 105 registers, none more than 34 um, where
run 15's moved 19 registers more than 50 um and four collar registers about
240 um.

16e: detailed route
-------------------

The detailed route took 79 minutes at 8 threads, with two antenna rounds::

    route: detailed route with 0 violations, 0 antenna nets
    route: extracted, slow corner setup WNS 0.115 ns, TNS 0.000 ns, hold WNS 0.180 ns, TNS 0.000 ns
    route: extracted, fast corner setup WNS 2.267 ns, TNS 0.000 ns, hold WNS -0.010 ns, TNS -0.010 ns
    eco: 4 pins over their slew limit, 7 over their load limit

Run 15's routed database read 67 pins over the slew limit and 24 over the
load limit at the same point.

16f: ECO
--------

The first ECO run repaired the 4 slew and 7 load misses on its own
estimates and left 5 drivers over their load limit on the new extraction.
Its second round then read only pins over their slew limit, found none, and
changed nothing. The ECO now takes the drivers over their load limit from
the extraction too, and treats them as pins over their slew limit: the
driver is made stronger, or its loads go behind a buffer. Both rounds ran
again from the routed database::

    eco: 3 buffers inserted for drivers without a stronger cell
    eco: 6724 unchanged cells held in place for legalization (registers, clock cells and diodes)
    eco: legalization moved 43 unchanged cells, the farthest 40.1 um (u_capture/u_buffer2/_4__split361)
    eco: 150 nets to route again, 0 of them for router violations
    eco: incremental global route overflow 0
    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS 0.114 ns, hold WNS 0.231 ns
    eco: after repair, fast corner setup WNS 2.336 ns, hold WNS 0.064 ns
    eco: after repair, 0 pins over their slew limit, 0 over their load limit
    eco2: timing met, no repair

Round 1's repair added 14 buffers on 39 nets and 15 hold buffers, made 8
drivers stronger and split 3 nets.
Legalization with every unchanged cell held failed three times (two
stronger buffers on memory pins found no gap), and the fourth attempt, with
the registers, clock cells and diodes held, moved 43 cells at most 40.1 um.
The 150 changed nets routed incrementally without overflow, where run 15's
360 overflowed 156 edges.

16g: checks on the final top
----------------------------

The final stage read setup +0.114 ns and hold +0.231 ns (slow) and +0.064
ns (fast). Sign-off without the GDS checks::

    signoff run -j 4 signoff/pitaya_erl.toml --only lock,design,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff_pre/top

    FAIL  electrical   28 of 29 items passed, 350 s
            fail pending/*: nothing fails under the pending row pitaya_erl:electrical: remove the row
    PASS  slack        63 of 63 items passed, 351 s
    OPEN  clocks       30 of 33 items passed, 620 s
    SIGNOFF FAIL pitaya_erl (not signed off): 9 passed; failed: electrical; open: clocks

Electrical passes every item, and failed only on its pending row, which
was then removed. Slack passes with setup +0.118 ns and hold +0.069 ns.

==============================  ====================  ====================
Top at sign-off                 Run 15h               Run 16g
==============================  ====================  ====================
setup                           +0.067 ns             +0.118 ns
hold                            +0.059 ns             +0.069 ns
port skew, clk                  0.672 ns              0.335 ns
port skew, clk_axi              0.015 ns              0.009 ns
port skew, clk_cap              0.282 ns              0.293 ns
clock pins over slew limit      3, worst 733 ps       3, worst 247 ps
slew and load misses (slow)     38 and 16             0 and 0
==============================  ====================  ====================

The port register on ``clk`` now lies 0.335 ns from the mean, and passes.
The three clock pins over the 150 ps limit at the typical corner hang on
upper nets of the tree, not on leaf buffers (read on the final database
with its extraction):

==================================================  ==========  ==========================
Clock pin                                           Slew        Net
==================================================  ==========  ==========================
``u_capture/dropped_binary[14]_reg/CLK``            247.4 ps    ``clknet_3_1_1_clk_cap``
``u_capture/u_fifo/u_read_pointer_sync/stage[10]``  196.8 ps    ``clknet_3_4_1_clk_cap``
``u_capture/u_buffer1/rdata[40]_reg/CLK``           158.4 ps    ``clknet_6_24_0_clk_misc``
==================================================  ==========  ==========================

``clknet_3_1_1_clk_cap`` runs from its buffer at (944.6, 502.7) um to leaf
buffers at (1,838.4, 170.1) and (587.5, 646.4) um, and the register sits at
(1,783.2, 162.5) um on it. The tree left 9 registers on such upper nets.

The project's own checks on the final netlists and database:

==============================================  ==========================================
Check                                           Result
==============================================  ==========================================
``scripts/scan_shift/run.sh pitaya_erl``        SCAN PASS, 32 chains, 11,380 flops, 290 s
``scripts/reset_sim/run.sh``                    RESET PASS, 13 control outputs, 31 s
``scripts/mbist_sim/run.sh``                    MBIST PASS, 14 macros, 4 of 4 forced faults caught
``scripts/check_physical.tcl`` (top)            decap 8.92%, spares 2.35%, worst 126.6 um
``scripts/flat_timing.sh -j 4``                 PASS, 9 modes and corners, setup +0.114 ns, hold +0.019 ns
==============================================  ==========================================

Flat timing gives the flow's final setup (+0.114 ns in ``func`` at the slow
corner), and the boundaries between the levels meet setup by 0.915 ns and
hold by 0.080 ns.

16h: leaf buffers for registers on upper nets (trial, reverted)
---------------------------------------------------------------

A trial of the ECO (commit 669edac, reverted in the next commit) took each
register that the tree had left on an upper net off that net and drove it
from a ``sg13g2_buf_8`` of its own beside it, in round 1 before repair. It
ran both ECO rounds and the final stage on a copy of this run's routed
database::

    eco: 9 registers put behind leaf buffers of their own
    eco: after repair, slow corner setup WNS 0.114 ns, hold WNS 0.231 ns
    eco: after repair, fast corner setup WNS 2.331 ns, hold WNS 0.056 ns
    eco: after repair, 0 pins over their slew limit, 0 over their load limit

The same early sign-off run as 16g then failed on parasitics::

    FAIL  parasitics   0 of 3 items passed, 216 s
            fail slow_1p08V_125C: 4 of 53886 loaded nets have no or partial parasitics (unrouted or open?): eco_leaf_1_net, eco_leaf_5_net, eco_leaf_7_net, eco_leaf_9_net
    FAIL  clocks       33 of 34 items passed, 522 s
            fail pending/*: nothing fails under the pending row pitaya_erl:clocks: remove the row

Four of the nine new nets, which the trial marked as clock nets, had no
wires in the final database, although the detailed route reported 0
violations. Every clock item passed, the worst clock pin at 47 ps, but the
pins of those four registers, ``dropped_binary[14]_reg`` among them, were
read without wire, so the result holds only for the two that failed in 16g
on routed leaf nets (``stage[10]_reg`` and ``rdata[40]_reg``). Setup and
hold passed (+0.118 ns, +0.036 ns). A second trial marked the new nets as
signal nets and ran the same stages and checks again: the same four nets
(``eco_leaf_1_net``, ``_5_``, ``_7_`` and ``_9_``) had no wires, so the
marking is not the cause, and the cause was not found.

16i: full sign-off of the top
-----------------------------

``make THREADS=2 pitaya_erl-gds`` filled the top's GDS in 51 minutes, with
the partition's filled GDS of 15a (sha256 ``839bd383...``, the file that the
partition's release run 15k judged). ``signoff run -j 7
signoff/pitaya_erl.toml --record`` then ran every check in 80 minutes,
beside the trials of 16h and CI::

    PASS  electrical   28 of 28 items passed, 870 s
    PASS  slack        63 of 63 items passed, 880 s
    OPEN  clocks       30 of 33 items passed, 1116 s
    PASS  lvs          13 of 13 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  mutants      2 of 2 items passed, 3161 s
    PASS  drc          3 of 3 items passed, 4776 s
    SIGNOFF OPEN pitaya_erl (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

=============================  ====================  ====================
Top at sign-off                Run 15h               Run 16i
=============================  ====================  ====================
verdict                        OPEN, 28 passed       OPEN, 29 passed
open checks                    clocks, electrical    clocks
setup                          +0.067 ns             +0.118 ns
hold                           +0.059 ns             +0.069 ns
IR drop, VDD and VSS           0.748%, 0.645%        0.743%, 0.632%
power, typical corner          193.7 mW              193.1 mW
cell area                      858,489 um2           854,920 um2
wire length                    3,489,690 um          3,375,230 um
DRC, LVS, antenna              pass                  pass
mutants, all and control       90.0%, 85.0%          90.0%, 85.0%
coverage, lines and branches   98.7%, 97.6%          98.7%, 97.6%
=============================  ====================  ====================

The worst VDD drop, 8.91 mV, is at ``balance1_1_4`` (2,324.71, 906.92 um)
and the worst VSS drop, 7.58 mV, at ``ANTENNA_89`` (1,734.96, 873.18 um).
Of the 193.1 mW, the macros and partitions take 119.1 mW and the clock
network 26.8 mW. The clocks check stays open on the three clock pins of
16g, which ``signoff/pending`` holds.

16j: idle power on the final netlists
-------------------------------------

``scripts/idle_power/idle_power.sh -j 2 -o build/idle_power`` on run 16's
final netlists and extracted parasitics, in 52 minutes beside the sign-off
run::

    full load      156.004 mW (standard cells, whole correlation phase)
    idle           8.641 mW (standard cells, idle window)
    ratio          5.54%
    annotated      corr 414748 of 414748 pins, idle 414748 of 414748 pins
    idle_power: PASS
