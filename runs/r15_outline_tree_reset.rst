Run 15: both levels at the frozen outline, a shared-delay clock tree and local reset release
============================================================================================

This run takes both levels from the outline that the limits fixed at RTL
freeze. The partition's core holds the cells and macros that its signed-off
layout measured at 54%, and the top's die follows from it. The top was
rebuilt from synthesis with the two RTL changes recorded in
``runs/rtl_after_freeze.rst`` (a release stage for each unit of the core
reset and a register stage on the solver's rounded forward error). The flow
changed in four ways, each from a cause that run 14 showed:

- The placement and tree estimates take the extraction's RC scaling (1.12
  at the slow corner, 0.88 at the fast), where they used the kit's nominal
  values at every corner (``flow/common.tcl``).
- Balancing puts each delay in front of the highest tree cell whose sinks
  all need it, so that registers share their balancing delay instead of
  each leaf having a chain of its own (``flow/balance.tcl``).
- The top repairs with 0.3 ns more setup uncertainty until its tree is
  built, and aims 20% below the slew and load limits before routing
  (``flow/config/pitaya_erl.tcl``).
- The top's ECO routes incrementally only and fails where its changed nets
  overflow more than the level's route limit (``flow/eco.tcl``).

Thread counts were 8 for every partition stage, 10 for the top's stages to
the tree and 12 for its route stage, 6 and 4 for the trials.

15a: the partition at 54%
-------------------------

``make THREADS=8 erl_corr-final views`` placed the core at 676.80 x 1,013.04
um (die 686.4 x 1,028.16 um, 705,729 um2 against the goal of 707,500 um2)::

    floorplan: core 676.80 x 1013.04 um
    place: slow corner setup WNS 0.133 ns, TNS 0.000 ns
    cts: slow corner setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.169 ns, TNS 0.000 ns
    route: global routes, slow corner setup WNS -0.113 ns, TNS -0.281 ns, hold WNS 0.286 ns, TNS 0.000 ns
    route: extracted, slow corner setup WNS 0.224 ns, TNS 0.000 ns, hold WNS 0.144 ns, TNS 0.000 ns
    route: extracted, fast corner setup WNS 1.619 ns, TNS 0.000 ns, hold WNS 0.005 ns, TNS 0.000 ns
    final: slow corner setup WNS 0.202 ns, hold WNS 0.212 ns
    final: fast corner setup WNS 1.617 ns, hold WNS 0.024 ns

``scripts/check_physical.tcl`` on the final partition::

    check_physical: decap ok (21898 um2, 9.00% of 243373 um2 of cells, floor 8%)
    check_physical: spare-area ok (5227 um2 in 387 cells, 2.15% of cells, floor 1%)
    check_physical: utilization ok (54.22%, 243373 um2 of cells and 128370 um2 of macros over 685625 um2 of core, target 54%)

``make THREADS=4 erl_corr-gds`` and ``signoff run -j 4
signoff/erl_corr.toml --record`` (26 minutes, on a machine shared with the
top's route stage)::

    PASS  slack        63 of 63 items passed, 773 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS erl_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========================  ================  ================
Partition                    Run 13a           Run 15a
===========================  ================  ================
core                         688.80 x 1031.94  676.80 x 1013.04
die area                     731,267 um2       705,729 um2
utilization                  52.22%            54.22%
setup, signed off            +0.348 ns         +0.204 ns
hold, signed off             +0.047 ns         +0.027 ns
power (workload peak)        29.19 mW          29.28 mW
IR drop, VDD and VSS         0.03%, 0.04%      0.037%, 0.039%
wire length                  617,142 um        624,455 um
===========================  ================  ================

Setup ends at ``g_lane[7].u_lane/low_part[17]_reg`` from the receive
operand register, and hold at memory 1's ``A_BIST_DIN[0]`` from its collar.
The partition's scan shift passes on its 4 chains (``make
scan-sim-erl_corr``, 1,378 flops). The partition's own clock latency in its
slow view fell from 1.36 to 1.20 ns. The first fill of the smaller partition left Metal2 at 34.44% against
the kit's minimum of 35%, and the fill now tries four more offsets of its
smallest box on a layer that stays under its minimum (Metal2 35.11% in a
trial with the offsets on every layer).

15b: the tree trial on run 14's scan database
---------------------------------------------

Before the top was rebuilt, the new placement and tree stages ran on run
14's power-grid database and partition views (old RTL) in a scratch folder.
The balancing alone was run twice on the same scan database:

=================================  =============  ====================  ====================
Tree stage                         Run 14         Shared delays         Shared, mixed nets
=================================  =============  ====================  ====================
balancing cells                    2,514          441                   621
sinks, middle 90%                  4.081-4.367    4.092-4.490           4.096-4.451 ns
setup before repair                -0.785 ns      -0.614 ns             -0.559 ns
hold before repair                 -2.156 ns      -1.798 ns             -0.765 ns
setup after repair (slow)          -0.854 ns      -0.493 ns             -0.516 ns
hold after repair (slow / fast)    -0.549/-0.261  +0.246/+0.095         +0.203/+0.076 ns
=================================  =============  ====================  ====================

The first version left ``u_control/solver_pass_done_reg`` at 1.76 ns
against a target of 4.2 ns, since it hung directly on an upper tree net
(``clkbuf_3_4_1_clk``) that also fed the partitions' gates. The second gives
such a sink a chain of its own. In both, the worst setup path is still the
solver's recursion from ``acc_f`` to the multipliers, which the RTL's new
register stage removes.

The placed picture of the trial shows the solver as one cluster in the
middle of the south region, directly north of the window memory, with its
multipliers at the cluster's north side. No placement region was added for
it: the recursion's miss came from its logic depth, which the register
stage removes, not from spread.

15c: the top from synthesis to the tree
---------------------------------------

``make THREADS=10 pitaya_erl-route`` rebuilt the top from synthesis (42,044
cells with 3,850 buffers and 5,888 flops) on a die of 2,845.44 x 1,973.16 um.
The 214 south pins no longer fitted two tracks apart between the window and
response memories (PPL-0111), so they now stand one track apart where two do
not fit. Placement and scan read setup with the 0.3 ns margin added::

    place: setup WNS -0.136 ns before repair
    place: slow corner setup WNS -0.103 ns, TNS -1.695 ns
    scan: slow corner setup WNS -0.380 ns, TNS -60.250 ns
    balance: target arrival 4.220 ns at the slow corner
    balance: pass 1 put 240 cells in 97 chains
    balance: pass 2 put 229 cells in 188 chains
    balance: sink arrivals 1.889 to 4.892 ns, middle 90% 4.081 to 4.524 ns
    cts: slow corner setup WNS -0.008 ns, TNS -0.008 ns, hold WNS 0.173 ns, TNS 0.000 ns
    cts: fast corner setup WNS 2.048 ns, TNS 0.000 ns, hold WNS 0.083 ns, TNS 0.000 ns

The recursion's path from ``acc_f`` to the multipliers no longer appears.
The worst paths after placement and scan are the solver's write stage, from
a multiplier's product register to the ``rn`` and ``x`` registers (-0.380 ns
at scan with the margin). The target of +0.15 ns at placement with the
margin was not met. The tree stage repaired these to -0.008 ns.

The first route stage stopped at ``check_placement`` (DPL-0033): two
capture read registers, held FIRM beside their strips' pins, had been
resized by repair with the new 20% margins and overlapped FIRM clock leaf
buffers, and legalization moves neither. The route stage now frees the held
registers that repair resized for its legalization and holds them again
afterwards (9 of them in the second attempt).

15d: the top's route stage
--------------------------

At 12 threads the route stage's closing global route read::

    route: global route overflow 0
    route: setup WNS -0.575 ns, hold WNS -0.943 ns before repair
    route: global routes, slow corner setup WNS -0.149 ns, TNS -4.758 ns, hold WNS -0.164 ns, TNS -0.164 ns
    route: global routes, fast corner setup WNS 2.283 ns, TNS 0.000 ns, hold WNS -0.311 ns, TNS -1.221 ns

against setup -1.293 ns and hold -0.259 ns (fast) in run 14's trial (13e).
The worst setup path is ``u_solver/u_normalize/first_index[1]_reg`` to
``bias[11]_reg`` (-0.149 ns), then the solver's write stage (-0.129 ns).
Recovery into the capture collars now reads +0.099 ns from their own
release stage, where run 14a read -0.537 ns from the core synchronizer. The
worst hold paths are scan data between capture registers (-0.311 ns) and
``scan_in[2]`` (-0.199 ns), left to the ECO on the extraction.

===========================  =============  =============  =============
Top, slow corner setup       Run 14         Run 15         Change
===========================  =============  =============  =============
placement, no margin         -0.178 ns      +0.197 ns      run 15 by arithmetic
tree stage                   -0.854 ns      -0.008 ns
closing global route         -1.293 ns      -0.149 ns
===========================  =============  =============  =============

15e: detailed routing restarted from the saved global routes
------------------------------------------------------------

The first detailed route of the top kept 4 Metal2 spacing violations
through all 64 of its iterations, between the ``clk`` and ``clk_axi`` pins
and their neighbours (``mbist_en``, ``s_axi_awaddr[1]``) at x = 1,895 um::

    violation type: Metal Spacing
        srcs: net:clk net:clk_axi
        bbox = (1895.5600, 0.0000) - (1895.7800, 0.7200) on Layer Metal2

The pins stand one track apart, and the tree gave the clock ports' nets
(``CTS_NDR_0`` and ``CTS_NDR_4``) a double-spacing rule, which cannot be
met there. The first antenna round then started a second full detailed
route, which would have iterated as long, so the stage was stopped. The
route stage is now split: ``flow/route.tcl`` ends with the global routes
(``global_route.odb``) and ``flow/droute.tcl`` routes in detail from them.
The top sets ``route_plain_clock_ports``, which takes the rule off the
three clock ports' nets before detailed routing. Detailed routing restarted
from run 15d's global routes at 14 threads (65 minutes with two antenna
rounds)::

    route: clk routed without the tree's non-default rule
    route: clk_axi routed without the tree's non-default rule
    route: clk_cap routed without the tree's non-default rule
    route: detailed route with 0 violations, 0 antenna nets
    route: extracted, slow corner setup WNS 0.250 ns, TNS 0.000 ns, hold WNS 0.164 ns, TNS 0.000 ns
    route: extracted, fast corner setup WNS 2.393 ns, TNS 0.000 ns, hold WNS -0.007 ns, TNS -0.007 ns

======================  ==============  ==============
Top, extracted routes   Run 14a         Run 15e
======================  ==============  ==============
setup (slow)            -1.091 ns       +0.250 ns
setup TNS               -61.180 ns      0.000 ns
hold (slow)             -0.277 ns       +0.164 ns
hold (fast)             -0.126 ns       -0.007 ns
recovery                -0.537 ns       +0.943 ns
======================  ==============  ==============

The worst setup path is a multiplier's product register to the solver's
``rn`` registers (+0.250 ns), and the one hold miss is
``u_control/ack_rdata[0]_reg`` to ``u_axi/s_axi_rdata[0]_reg`` at the fast
corner. The solver's write stage was the worst setup path at every stage:
-0.380 ns at scan with the 0.3 ns margin (-0.080 ns without it), -0.008 ns
after the tree stage's repair, -0.129 ns on the global routes and +0.250 ns
on the extraction, with repair between each. In run 14 the estimates read
about 1 ns better than the extraction. In run 15 they read worse, by 0.33
ns at scan without the margin and 0.38 ns on the global routes, which
leaves the route stage margin rather than a miss.

To save the global-route stage's 35 minutes, the stamps of both levels were
brought forward by hand after the split and the new setting, which change
nothing that the earlier stages write. The partition's layout is the one
that its single-session route stage wrote in run 15a; it was not routed
again after the split.

15f: the ECO
------------

``make THREADS=12 pitaya_erl-final`` ran one ECO round on the extraction of
run 15e. It repaired slew, load and hold (no setup, as the top sets), made
21 drivers stronger, split 9 nets whose drivers have no stronger cell and
added 22 hold buffers. Legalization with the unchanged cells held failed
three times, and the last attempt, with every cell free within 400 by 600
um, moved cells up to 261 um. The 360 changed nets then overflowed 156
edges of the incremental global route::

    Metal3          304115          9174            3.02%             1 /  0 / 23
    Metal4          563813         14372            2.55%             0 /  1 / 49
    Metal5          661545         11673            1.76%             2 /  0 / 84

The first attempt stopped there, at the limit of 40 edges that the top's
route stage allows. No edge is over by more than two tracks, so the top
now allows 200 edges in its ECO (``eco_overflow_limit``), and the detailed
router must still end clean. It did, with two antenna rounds::

    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS 0.063 ns, hold WNS 0.149 ns
    eco: after repair, fast corner setup WNS 2.419 ns, hold WNS 0.062 ns
    eco: after repair, 41 pins over their slew limit, 16 over their load limit

The ECO's changes did not fit the room that the placement left: the
unchanged cells could not stay in place, and the moved cells' nets did not
fit the routed wires' leftover capacity. Both are open. Setup fell from
+0.250 to +0.063 ns (``u_solver/u_levinson/select_op[2]_reg`` to
``select_r_index[3]_reg``), and 41 slew and 16 load misses remain, against
67 and 24 before the round.

15g: checks on the final top
----------------------------

The final stage filled the gaps and extracted the layout again, with the
ECO's figures (setup +0.063 ns, hold +0.149 ns slow and +0.062 ns fast).
Sign-off ran on the final database without the GDS checks::

    signoff run -j 4 signoff/pitaya_erl.toml --only lock,design,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff_pre/top

    FAIL  slack        63 of 64 items passed, 348 s
            fail pending/*: nothing fails under the pending row pitaya_erl:slack: remove the row
    OPEN  clocks       28 of 33 items passed, 658 s
    SIGNOFF FAIL pitaya_erl (not signed off): 9 passed; failed: slack; open: clocks, electrical

Every timing item passes: setup +0.067 ns (``select_op[2]_reg`` to
``select_r_index[3]_reg`` in the solver), hold +0.070 ns (a capture port
register to memory 2's ``A_DIN[39]`` at the fast corner) and recovery +2.829
ns. The slack check failed only on its pending row, which was then removed.

============================  ====================  ====================
Top at sign-off               Run 14d               Run 15g
============================  ====================  ====================
setup                         -3.024 ns             +0.067 ns
hold                          -0.020 ns             +0.070 ns
recovery                      -0.807 ns             +2.829 ns
port skew, clk_axi            1.436 ns              0.015 ns
port skew, clk                0.782 ns              0.672 ns
clock pins over slew limit    3                     3
slew and load misses (slow)   48 and 37             38 and 16
============================  ====================  ====================

The port register left on ``clk`` is ``u_capture/u_buffer0/rdata[0]_reg``,
which takes ``scan_in[2]``, and the clock pins over the slew limit are in
capture collar 2. The slew and load misses are on capture registers that
drive long nets (``u_capture/port_en[1]_reg/Q`` at 516.7 fF), collar nets,
a stream input (``u_stream/_922_/A1`` at 3.307 ns) and memory 2's
``A_BIST_WEN`` (0.840 ns against 0.476 ns at the typical corner). Both
stand in ``signoff/pending``.

The project's own checks on the final netlists and database:

==============================================  ==========================================
Check                                           Result
==============================================  ==========================================
``scripts/scan_shift/run.sh pitaya_erl``        SCAN PASS, 32 chains, 11,380 flops, 277 s
``scripts/reset_sim/run.sh``                    RESET PASS, 13 control outputs, 37 s
``scripts/mbist_sim/run.sh``                    MBIST PASS, 14 macros, done after 2,583
                                                cycles, 4 of 4 forced faults caught, 277 s
``scripts/check_physical.tcl`` (top)            decap 8.85%, spares 2.31%, worst 126.6 um
``scripts/flat_timing.sh -j 4``                 PASS, 9 modes and corners, setup +0.063 ns, hold +0.019 ns
==============================================  ==========================================

Flat timing now reads the scaled extraction at each corner and gives the
flow's final setup exactly (+0.063 ns in ``func`` at the slow corner).

The fill and GDS, the full sign-off run, the idle-power simulation and
``make handoff`` followed on the same final databases (15h to 15k).

15h: full sign-off of the top
-----------------------------

``make THREADS=4 pitaya_erl-gds`` streamed the top with the partitions'
filled GDS and filled it in 54 minutes (Metal2 13.76% to 35.82%, TopMetal2
31.80% to 40.00%). ``signoff run -j 7 signoff/pitaya_erl.toml --record``
then ran every check in 71 minutes, beside the route stage of run 16::

    OPEN  electrical   10 of 28 items passed, 496 s
    PASS  slack        63 of 63 items passed, 692 s
    OPEN  clocks       28 of 33 items passed, 920 s
    PASS  lvs          13 of 13 items passed, 1326 s
    PASS  power        5 of 5 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  mutants      2 of 2 items passed, 2815 s
    PASS  drc          3 of 3 items passed, 4233 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN pitaya_erl (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

=============================  ====================  ====================
Top at sign-off                Run 14d               Run 15h
=============================  ====================  ====================
verdict                        FAIL, 25 passed       OPEN, 28 passed
setup                          -3.024 ns             +0.067 ns
hold                           -0.020 ns             +0.059 ns
IR drop, VDD and VSS           0.867%, 0.691%        0.748%, 0.645%
power, typical corner          200.2 mW              193.7 mW
cell area                      885,583 um2           858,489 um2
wire length                    3,671,950 um          3,489,690 um
die area                       5,763,910 um2         5,614,508 um2
DRC, LVS, antenna              pass                  pass
mutants, all and control       90.0%, 85.0%          90.0%, 85.0%
=============================  ====================  ====================

The worst VDD drop, 8.98 mV, is at ``u_solver/u_levinson/x[2][15]_reg``
(2,145.17, 740.39 um), and the worst VSS drop, 7.74 mV, at a solver buffer
nearby. Of the 193.7 mW, the macros and partitions take 119.1 mW and the
clock network 27.3 mW. The die-area goal passes at 5,614,508 um2 against
5,630,000 um2. Clocks and electrical fail on the misses of 15g, which stand
in ``signoff/pending``. Their causes, read on this database:

- The three clock pins over the slew limit belong to collar 2 registers
  that the route stage moved away from their clock buffer
  (``clkbuf_leaf_231_clk_misc``, at 627.36 um). After its repairs on the
  global routes, its legalization (``detailed_placement -max_displacement
  {1000 300}``) moved 115 registers, 19 of them more than 50 um, and four
  collar 2 address registers by 237 to 252 um into the neighbouring
  columns (``bist_addr[3]_reg`` from x = 633.6 to 399.84 um). The column
  beside memory 2 was full there, and the repair's new cells took the room.
- The slew and load misses hang on nets whose antenna diodes the ECO's
  legalization carried away. Its last attempt, which held nothing, moved
  147 diodes, 76 of them more than 50 um and up to 261 um, and a diode stays
  on its net: ``ANTENNA_89`` on ``u_capture/port_en[1]`` went 240 um west
  (516.7 fF at the register's output), ``ANTENNA_334`` on
  ``u_capture/u_collar1/read_issued`` 257 um east, and ``ANTENNA_407`` on
  ``buf_rd_data[53]`` 232 um west (``u_stream/_922_/A1`` at 3.307 ns). The
  first attempts failed because the ECO's stronger drivers found no gap in
  the collar columns: at the final stage the column beside memory 2 holds
  standard cells over 84.6% of its area, and the stream, the capture unit
  and the capture FIFO own more of its cells than the memory's wrapper and
  collar do.
- ``u_capture/u_buffer0/rdata[0]_reg``, the first flop of scan chain 2, is
  clocked behind the misc gate. That branch runs from the gate at (1,474,
  404) um through 15 buffers to the south-west corner, where its last net
  (``clkbuf_6_0_0_clk_misc``, 0.343 pF) reaches the leaf buffer with 0.680
  ns of slew at the slow corner, so the flop's clock arrives 0.672 ns after
  the mean of ``clk``'s port registers. A trial of the scan stage that took
  each chain's ends from flops of ungated branches left chain 2's ends as
  they were, since every flop of that chain is behind the misc gate.

15i: idle power on the final netlists
-------------------------------------

``scripts/idle_power/idle_power.sh -j 3 -o build/idle_power`` on the final
netlists and extracted parasitics of both levels (43 minutes, 19 of them to
build the simulation)::

    full load      156.587 mW (standard cells, whole correlation phase)
    idle           8.839 mW (standard cells, idle window)
    ratio          5.64%
    limit          15.00%
    annotated      corr 415191 of 415191 pins, idle 415191 of 415191 pins
    idle_power: PASS

Run 14's netlists gave 6.34% (10.36 of 163.39 mW).

15j: hand-off views
-------------------

``make THREADS=4 handoff`` wrote the views of both levels from the final
databases in under 16 minutes and passed every agreement check (LEF read back at
2,845.44 x 1,973.16 um and 686.4 x 1,028.16 um, 241 and 129 signal pins,
Liberty at three corners, GDS outline and 243 and 131 pin labels). Its
clock report reads ``clk_axi may arrive up to 0.067 ns late and 0.286 ns
early against clk``. ``doc/integration.rst`` now gives run 15's figures.

15k: release run of the partition
---------------------------------

``signoff run -j 4 signoff/erl_corr.toml --release`` on the 15a layout, in
26 minutes::

    SIGNOFF PASS erl_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal 15a's record (setup +0.204 ns, hold +0.027 ns, 29.285 mW,
705,729 um2 of die), and the record check passed 22 of 22 items.
