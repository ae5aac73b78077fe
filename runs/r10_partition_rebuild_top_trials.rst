Run 10: partition rebuilt with port buffers and fixed read registers; top route trials
====================================================================================

This run merged the port buffers, the partition's fixed read registers and
the ECO's wire estimates (first tried on a side branch in run 8), rebuilt
the partition from its floorplan at 8 threads, and tried the top's route
stage twice on a copy of its tree-stage database from run 9 (with the run 8
partition's views), at 7 threads.

Partition: what changed
-----------------------

* Pins and the fixed read registers are placed after ``cut_rows`` at both
  levels (``flow/floorplan.tcl``). The side branch's trial had fixed the
  registers first, ``cut_rows`` kept their rows whole (ODB-0386), and the
  rows' Metal1 rails across the lag memory failed LVS.
* Every switching port has a buffer (``buffer_ports`` in placement, scan
  ports in ``flow/scan.tcl``).
* The ECO gives placement estimates before it reads the extraction, so
  that nets added by repair are timed with wire.
* The ECO repairs hold after setup (the side branch's trial, with setup
  repaired last, read -0.000 ns at the fast corner). The first rebuild's
  ECO then read -0.016 ns at the fast corner on the extraction after the
  round, on the delay memory's ``A_DIN[8]``, where repair had read
  +0.060 ns::

      eco: after repair, fast corner setup WNS 1.748 ns, hold WNS -0.016 ns

  The hold buffers' wires were estimated longer than they were routed.
  The ECO now runs in two rounds, each a session of its own (extraction
  drops the router's patches in memory); round 2 repairs only where
  timing still misses.
* The route stage makes every clock buffer, delay cell and clock gate
  FIRM (268 cells in the partition, 4,151 in the top), so that later
  legalization leaves the tree where it stands (see the top trials).

The route stage's text changed by a comment only after its run had
started; its stamp was renewed by hand, and the database kept.

Partition: figures
------------------

=========================================  ==========================
Stage                                      Figure
=========================================  ==========================
Placement, slow corner                     setup +0.308 ns
Scan (4 chains of 344 and 345)             setup -0.572 ns
Clock tree, after repair                   setup +0.111, hold +0.116 ns
Global routes                              overflow 0, setup -0.113 ns
Detailed route                             0 violations, 0 antenna nets
Extracted before the ECO                   setup +0.366, hold -0.114 ns (fast)
ECO round 1, extracted                     setup +0.360, hold +0.059 ns (fast)
ECO round 2                                timing met, no repair
Final                                      setup +0.360 ns (slow), hold +0.059 ns (fast)
=========================================  ==========================

The whole partition took 43 min 42 s from placement to views and GDS at 8
threads (``make erl_corr-gds views``). Own checks on this final database:
``make scan-sim-erl_corr`` passes (4 chains, 1,378 flops); decap 8.98%,
spares 2.21% (44 groups, worst row point 122.8 um), utilization 52.18%
against 54% (``make check-physical-erl_corr``, a listed miss).

Top: trials on the route stage
------------------------------

Trial a, with antenna repair allowed to carry on over congestion: antenna
repair now went through (298, 73, 23, 20 and 11 diodes in its rounds), but
the closing global route overflowed on 21 edges, and hold on the global
routes read -0.283 ns (fast) and -0.713 ns (slow), after hold repair had
reached +0.100 ns. The worst hold path ran between two neighbouring
``clk_axi`` registers in ``u_axi``, whose capture clock came through a
balancing chain with 0.03 to 0.09 pF on each of its one-load nets. Its
cells had moved between the tree stage and the global routes::

    cts:          balance1_522_4 2033.28,41.58; balance2_66_4 2000.16,34.02
    global_route: balance1_522_4 2010.24,154.98; balance2_66_4 2106.72,189.0

Legalization after hold repair, spares, decap and diodes had moved them up
to 140 um. The clock network is now FIRM from the route stage on.

Trial b, with the clock network FIRM: overflow 4 after the first global
route and 7 at the end; hold -0.114 ns (fast) and -0.190 ns (slow) on the
global routes; setup -2.218 ns, on a capture collar's compare tree whose
last gate (``sg13g2_nand4_1``, 3.39 ns) drives 290 um across a capture
strip to its register, and -0.64 ns on the reset tree's fanout buffers.
The stage stopped at its setup floor of -2 ns. Setup repair on the global
routes did not finish a pass in 30 minutes in run 9, so the top now routes
in detail down to -3 ns there and leaves sizing and buffering to the ECO.

The overflowing edges all lie in Metal5 tiles over the capture strips, in
the columns of the TopMetal1 straps. Each strap over a strip carries a
supply via stack every 11.24 um down to the memory's Metal4 pins, and
global routing counts a Metal5 tile that holds part of a stack as nearly
full. The gate for detailed routing allows 40 such edges at the top.

Not done in this run
--------------------

The top was started again from its floorplan on the rebuilt partition's
views and stopped during placement, because the session's time ran out;
the top still has no detailed routing, ECO, GDS or sign-off run.

The partition's sign-off run on this layout (``signoff run -j 6
signoff/erl_corr.toml --record``) was stopped 41 s in, together with the
top's rebuild, which shared its process group, and was not run again in
this session. Its last sign-off figures are still those of run 8.
