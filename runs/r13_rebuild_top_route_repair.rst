Run 13: both levels rebuilt from an empty build folder; the top repairs setup at global route
==============================================================================================

This run rebuilt both levels from an empty build folder, ``make
THREADS=8 erl_corr-final views erl_corr-gds`` for the partition and ``make
THREADS=10 pitaya_erl-final pitaya_erl-gds`` for the top, with the flow of
commit 4d0fd46 and later. It takes up the diagnosis of run 12: the top's ECO
changed 2,261 cells, mostly in the capture memories' collar columns, whose
2,462 nets overflowed 3,655 edges when routed incrementally on the routed
wires. Thread count 8 for every partition stage, 10 for every top stage.

Changes (commit 4d0fd46)
------------------------

- ``flow/route.tcl``: a level may set ``route_repair_setup`` to
  ``skip_buffer_removal``; its route stage then repairs setup on the
  global routes with ``repair_timing -setup -skip_buffer_removal`` before
  spares, decap and detailed routing. The top does; the partition keeps
  its repair as it was.
- ``flow/eco.tcl``: a level that sets ``eco_lock_unchanged`` holds every
  cell that repair did not change (``LOCKED``) while the ECO legalizes,
  except on the last, widest attempt, so that only new and resized cells
  move. A level that sets ``eco_full_reroute`` frees every signal wire and
  routes the whole level again from a fresh global route where the
  incremental route of the changed nets overflows; the full route must
  then stay within the level's ``route_overflow_limit``. The top sets both.

The partition's stages take none of the new branches.

13a: the partition, rebuilt and signed off again
------------------------------------------------

The partition came out byte for byte as in run 11 (synthesis 13,605 cells
without buffers, 575 buffers, 1,378 flops; route stage extracted at setup
+0.366 ns and hold -0.127 ns; ECO rounds as in run 11b; final setup +0.345
ns and hold +0.046 ns)::

    c8659ec94a4b6ed3fadc29ee7e85a083  build/erl_corr/final.gds
    edf4c1022e0ead1ba9e2faabacdaedae  build/erl_corr/final.odb
    517f9da5a23612bd112f1675adeea040  build/erl_corr/eco.odb

``signoff run -j 5 signoff/erl_corr.toml --record`` (18 minutes)::

    SIGNOFF PASS erl_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are those of run 11c (setup +0.348 ns, hold +0.047 ns, 29.19
mW, cell area 242,790 um2, wire length 617,142 um, IR drop 0.04%), and
``runs/signoff.csv`` did not change. The project's own checks on the same
database: ``scripts/scan_shift/run.sh erl_corr`` passes on all 4 chains
(1,378 flops, 19 s); ``scripts/check_physical.tcl`` reads decap 8.97%,
spares 2.20% (44 groups, worst row point 122.8 um), and fails utilization
at 52.22% against 54%, the listed miss.

13b: the top stops at the route gate on hold
--------------------------------------------

Placement, scan and the clock tree gave the figures of run 11e (setup
-0.178 ns after placement, -0.493 ns after scan; after the tree -0.854 ns,
hold -0.549 ns slow and -0.261 ns fast). The route stage then repaired
setup on the global routes in a few minutes::

    [INFO RSZ-0094] Found 919 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.359 |      -60.3 |     -249.5 |    919 | u_solver/g_lane\[1\].u_multiplier/a_q\[5\]_reg/D
        final |       0 |     196 |      152 |      0 |    86 |    +0.1% |   -0.858 |      -43.2 |      -63.8 |    126 | u_solver/g_lane\[1\].u_multiplier/a_q\[5\]_reg/D
    [INFO RSZ-0046] Found 151 endpoints with hold violations.
        final |       0 |       1 |            0 |    +0.1% |  -0.134 |  -0.134 | u_capture/u_collar0/bist_addr[0]_reg/SCD
    spares: 166 groups, 1494 cells, 20180 um2
    decap: 78886 um2, 9.0% of 877629 um2 of cells
    Total          2451561        564178           23.01%             0 /  0 /  0
    route: global routes, slow corner setup WNS -2.237 ns, TNS -125.975 ns, hold WNS -0.387 ns, TNS -2.090 ns
    route: global routes, fast corner setup WNS 2.166 ns, TNS 0.000 ns, hold WNS -0.497 ns, TNS -15.009 ns
    Error: route.tcl, 160 global route overflow 0, setup WNS -2.237 ns, hold WNS -0.497 ns: no detailed route

The closing global route has no overflow, but reads setup 1.38 ns worse
than repair left it and hold below the floor of -0.4 ns. The stage's
checkpoint (``build/pitaya_erl/global_route.odb``) was timed again in a
session of its own, first on placement estimates and then on a fresh
global route of the same settings:

==========================================  ==================  ==================
Estimate on the same placement              Setup WNS (slow)    Hold WNS (fast)
==========================================  ==================  ==================
Placement (Steiner trees)                   -1.768 ns           +0.037 ns
Global routes                               -2.237 ns           -0.497 ns
==========================================  ==================  ==================

The worst setup path is the capture block's write enable to the 48
``port_wdata`` registers: four ``sg13g2_buf_1`` and one ``sg13g2_buf_2``
in a chain from x 1,000 to 408 um and back to 650 um, whose loads read
0.279 to 0.319 pF on the global routes and 0.075 to 0.168 pF on the Steiner
estimate (2.103 ns of slack there, -2.237 ns on the global routes). None of
the cells on it moved by more than 35 um in the route stage. The worst
hold path is a scan-data pin between two of the capture block's address
registers 23 um apart, whose capture clock comes through
``balance1_619_0``: 0.626 ns at the fast corner on the global routes
behind ``clkbuf_6_0_0_clk_misc``, which drives 0.321 pF there. Run 11e's
worst hold stood behind the same buffer (0.422 ns), and run 11f's
extraction of that layout read -0.137 ns where its global routes had read
-0.343 ns. The global routes of these nets detour round the capture strips
and collar columns, and read longer than the detailed router makes them.

Fix (``flow/config/pitaya_erl.tcl``): the top's hold floor at the route
gate is -0.6 ns, and the ECO repairs hold on the extraction, as in run 11.

Only the top's route stage ran again: its earlier stages read nothing of
the changed setting, so their stamps were brought to the new configuration
by make's own stamp rule (``make build/pitaya_erl/STAGE.stamp``) and their
databases kept.

13c: the top routed in detail
-----------------------------

With the floor at -0.6 ns the same stage (the same figures to the gate)
routed in detail at 10 threads in about 80 minutes::

    [INFO DRT-0199]   Number of violations = 39553.
    [INFO DRT-0199]   Number of violations = 20023.
    [INFO DRT-0199]   Number of violations = 17940.
    [INFO DRT-0199]   Number of violations = 1573.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: antenna round 1, 92 nets
    route: antenna round 2, 3 nets
    route: detailed route with 0 violations, 0 antenna nets
    route: extracted, slow corner setup WNS -2.445 ns, TNS -131.196 ns, hold WNS -0.287 ns, TNS -1.131 ns
    route: extracted, fast corner setup WNS 2.207 ns, TNS 0.000 ns, hold WNS -0.149 ns, TNS -1.568 ns

Hold on the extraction (-0.149 ns fast) is near run 11f's (-0.137 ns), but
setup is 1.2 ns worse (-1.221 ns in run 11f), although the route stage's
repair had read -0.858 ns. On the extraction, in a session of its own, the
solver's recursion path reads -2.307 ns and carries 40 ``rebuffer`` cells
(``sg13g2_buf_1``, ``u_solver/u_levinson/rebuffer22963`` to ``rebuffer23001``)
in series on one net, 5.26 ns from 4.761 to 10.020 ns::

    4.761 ^ u_solver/u_levinson/_20765_/Y (sg13g2_inv_4)
    4.879 ^ u_solver/u_levinson/rebuffer23001/X (sg13g2_buf_1)
    ...
   10.020 ^ u_solver/u_levinson/rebuffer21096/X (sg13g2_buf_1)
   12.709 ^ u_solver/g_lane[1].u_multiplier/a_q[1]_reg/D (sg13g2_sdfrbpq_1)
   -2.307   slack (VIOLATED)

This is the chain that run 9 found after the tree and that
``remove_buffer_chains`` (``flow/common.tcl``) takes out inside
``repair_setup``. The top's new branch in the route stage calls
``repair_timing`` directly and so leaves the chain in. The capture block's
write enable (-2.445 ns) and the reset recovery paths into collar 2
(-1.873 ns) come next.

13d: the ECO's first round routes the whole level again
-------------------------------------------------------

The ECO's first round repaired and legalized::

    eco: before repair, slow corner setup WNS -2.445 ns, hold WNS -0.287 ns
    eco: 129 pins over their slew limit, 61 over their load limit
    [INFO RSZ-0094] Found 139 endpoints with setup violations.
        final |       0 |      60 |       55 |      0 |    44 |    +0.0% |   -1.749 |      -46.8 |      -67.7 |    129 | u_solver/g_lane\[1\].u_multiplier/a_q\[1\]_reg/D
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 86699 unchanged cells held in place for legalization
    Total Placement Failures:         16
    eco: legalization failed; removed 659 spacer cells (2585.5 um2) within 5 um of 289 new, moved or resized cells, made 6 resized FIRM cells movable, reach 200 60 um
    Total Placement Failures:         13
    eco: legalization failed; removed 793 spacer cells (3164.3 um2) within 20 um of 289 new, moved or resized cells, made 0 resized FIRM cells movable, reach 200 200 um
    Total Placement Failures:          8
    eco: legalization failed; removed 1233 spacer cells (5240.0 um2) within 60 um of 289 new, moved or resized cells, made 0 resized FIRM cells movable, reach 400 600 um
    Total Placement Failures:          0
    max displacement          254.8 u
    eco: 868 nets to route again
    eco: incremental global route overflow 155
    eco: incremental overflow 155; freed the wires of 55755 nets to route the whole level again
    eco: full global route overflow 1, limit 40

Against run 12, the ECO changed 289 cells (2,261), and 868 nets lost their
wires (2,462); their incremental route overflowed 155 edges (3,655). With
the unchanged cells held, 8 cells still found no site in the collar
columns (``u_capture/u_collar2/bist_addr[1]_reg``, ``[3]``, ``fanout19924``,
``fanout23420``, two wires and two placement buffers of
``u_capture``), so the last attempt moved every movable cell, up to
254.8 um. The full global route of the level then overflowed on one edge
(Metal4), within the limit of 40, and the ECO routed the whole level in
detail.

The round's detailed route of the whole level converged, and the round
ended about 90 minutes after it began::

    [INFO DRT-0199]   Number of violations = 36258.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: antenna round 1, 77 nets
    eco: antenna round 2, 3 nets
    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS -2.180 ns, hold WNS -0.232 ns
    eco: after repair, fast corner setup WNS 2.401 ns, hold WNS -0.142 ns
    eco: after repair, 117 pins over their slew limit, 47 over their load limit

On the fresh extraction the round gained 0.265 ns of setup and little hold
(-0.149 to -0.142 ns at the fast corner) where its repair had read -1.749
and +0.062 ns on its own estimates, and more pins stand over their slew
limit than before (117 against 129 before repair, with 41 drivers made
stronger), since the whole level was routed again.

``scripts/check_physical.tcl`` on the round's database
(``build/pitaya_erl/eco1.odb``)::

    check_physical: decap ok (74133 um2, 8.40% of 882889 um2 of cells, floor 8%)
    check_physical: spare-area ok (20180 um2 in 1494 cells, 2.29% of cells, floor 1%)
    check_physical: spare-reach ok (166 groups, worst of 52292 row points (9.6, 912.9) is 126.6 um from a group, limit 150 um; 6504 points under blockages and macros skipped)
    check_physical: utilization 74.82%, 882889 um2 of cells and 3352136 um2 of macros over 5660471 um2 of core, no target at this level

The round's spacer removal took decap from 9.0% to 8.40%. The second
round repaired again (setup -2.180 to -1.809 ns on its own estimates),
changed 191 cells, removed 895 more spacer cells (3,418 um2), and the
incremental route of its 661 nets overflowed 160 edges, so it began to
route the whole level again::

    eco2: 661 nets to route again
    eco2: incremental global route overflow 160
    eco2: incremental overflow 160; freed the wires of 56071 nets to route the whole level again

It was stopped there by hand, since the route stage it stood on had been
changed (13e) and a second whole-level route would not have ended within
the session. The top therefore has no final database from this run. On the
round's extraction, the four capture memories' ``A_BIST_EN`` pins, all on
``wire19738`` (``sg13g2_buf_8``), read 1.007, 0.995, 0.904 and 0.593 ns of
slew at the slow corner against a limit of 1.00 ns: memory 0 is over.

The slew step found 88 pins over their limit on the extraction whose
drivers have no stronger cell: nine capture registers
(``sg13g2_sdfrbpq_2``: five read data registers such as
``u_capture/u_buffer0/rdata[9]_reg``, three collar registers and
``u_capture/pair_data[3]_reg``), which drive the collars' compare logic,
the stream's multiplexers and antenna diodes across the columns, and ten
``sg13g2_buf_16`` (``fanout23420``, ``u_capture/place19581`` and others).
Their loads need splitting, which the slew step does not do; it made 41
replacements by stronger cells.

13e: trial, rebuffer chains removed at global route
---------------------------------------------------

A copy of the route stage (4 threads, on a copy of the tree database, run
beside the ECO) called ``remove_buffer_chains`` after the top's setup
repair, then ``repair_design`` and ``repair_timing -setup
-skip_buffer_removal -sequence sizeup,swap``, and was to stop before
detailed routing. Repair gave the same figures as 13b (-0.858 ns), and::

    remove_buffer_chains: 69 repair buffers in chains

``remove_buffers`` on those 69 cells, inside the stage's incremental
global routing, then grew the session to 44 GB, and the kernel's
out-of-memory killer ended it (``Out of memory: Killed process ...
(openroad.bin) total-vm:49751312kB, anon-rss:44029736kB``). The ECO beside
it kept running. The partition removes its chains in the same place
without trouble, at a sixth of the top's nets.

A second copy, run with a 16 GB limit on its address space, named the same
69 cells (``get_cells`` found all 69; 10,693 buffers among 55,960 cells)
and stopped with a segmentation fault inside the router's callback::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

A third copy ended the incremental routing first, removed the chains, routed
every net again and repaired a second time within a new incremental
session, by sizing and pin swaps only::

    trial: removed 69 chain cells outside incremental routing
    Total          2451561        545212           22.24%             0 /  0 /  0
    trial: after chain removal, setup WNS -1.591 ns, hold WNS -0.566 ns
    trial: after second repair, setup WNS -1.208 ns

The trial went on as the route stage does, to its closing global route,
and stopped before detailed routing::

    spares: 166 groups, 1494 cells, 20180 um2
    decap: 79213 um2, 9.0% of 878656 um2 of cells
    Total          2451561        567272           23.14%             0 /  0 /  0
    route: global routes, slow corner setup WNS -1.293 ns, TNS -89.371 ns, hold WNS -0.173 ns, TNS -0.328 ns
    route: global routes, fast corner setup WNS 2.120 ns, TNS 0.000 ns, hold WNS -0.259 ns, TNS -2.922 ns

The global-route estimate had read the chain as a help (-0.858 ns with it,
-1.591 ns without), while the extraction reads it as 5.26 ns of delay.
Without the chains, the closing global route reads 0.944 ns better in setup
and 0.238 ns better in hold at the fast corner than 13b. Its worst paths are
the solver's recursion (-1.293 ns), a collar's write data into capture
memory 2 (-1.155 ns) and the reset's recovery into collar 2 (-0.415 ns);
the worst hold is the capture block's write data into memory 0 (-0.259 ns).

Change (``flow/route.tcl``): where a level repairs setup with
``skip_buffer_removal``, the route stage ends incremental routing after
the repair, removes the chains, routes every net again and repairs setup a
second time by sizing and pin swaps in a new incremental session, as in
this trial. The partition takes no part of it.

The committed stage (commit 9ba7136) then ran on a copy of the tree
database at 10 threads, to its gate, with the trial's figures::

    remove_buffer_chains: 69 repair buffers in chains
    route: setup WNS -1.591 ns after the repair's buffer chains were removed
    route: global routes, slow corner setup WNS -1.293 ns, TNS -89.371 ns, hold WNS -0.173 ns, TNS -0.328 ns
    route: global routes, fast corner setup WNS 2.120 ns, TNS 0.000 ns, hold WNS -0.259 ns, TNS -2.922 ns

It passed the gate and began detailed routing, which was stopped after
about 10 minutes, since it would not have ended, nor the ECO after it,
within the session.

The solver's recursion and useful skew
--------------------------------------

On the route stage's checkpoint of 13b, timed on placement estimates in a
session of its own, the 64 operand registers of the solver's multipliers
(``u_solver/g_lane*.u_multiplier/a_q*_reg``) receive the worst path
(-1.768 ns there) and launch paths with at least +0.645 ns
(``u_solver/g_lane[2].u_multiplier/product[21]_reg``); hold into them is
+0.143 ns at the fast corner. Their clocks come from 19 leaf nets of
``clk_solver``. Delaying those leaves can therefore take back at most about
0.6 ns of the recursion's miss; the rest needs a register stage in the
recursion, which the frozen RTL allows only with this report as its reason.

Figures
-------

=============================================  ==============================================
Figure                                         Value
=============================================  ==============================================
Partition sign-off (13a)                       PASS, 28 checks; setup +0.348 ns, hold +0.047 ns
Partition GDS                                  md5 c8659ec9..., the one run 11c signed off
Top, closing global route (13b)                overflow 0; setup -2.237 ns; hold -0.497 ns (fast)
Top, detailed route (13c)                      0 violations, 0 antenna nets
Top, extraction after route (13c)              setup -2.445 ns (TNS -131.196); hold -0.287 / -0.149 ns
Top, decap at the route stage (13b)            78,886 um2, 9.0% of 877,629 um2 (flow's decap step)
Top ECO, round 1 (13d)                         289 cells changed, 868 nets; incremental overflow 155
Top ECO, full global route (13d)               overflow 1 (limit 40)
Top ECO, round 1 extracted (13d)               0 violations; setup -2.180 ns; hold -0.232 / -0.142 ns
Top decap after ECO round 1 (13d)              8.40% (spares 2.29%, worst 126.6 um)
Trial, chains removed (13e)                    69 cells; -1.591 ns, then -1.208 ns after sizing
Trial, closing global route (13e)              overflow 0; setup -1.293 ns; hold -0.259 ns (fast)
=============================================  ==============================================
