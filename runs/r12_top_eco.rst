Run 12: the top's ECO on its routed database
=============================================

This run took the top's routed database of run 11f (setup -1.221 ns, hold
-0.329 ns slow and -0.137 ns fast on the extraction) into the ECO stage,
``make THREADS=8 pitaya_erl-final``. The stage stopped four times before its
detailed routing, and a fifth attempt was stopped by hand in its
incremental global routing; each stop changed ``flow/eco.tcl``, and each change was
made so that the partition's ECO takes none of the new branches. Since any
change to the script reruns the partition's ECO (the stamps hash the
scripts), the partition's ECO ran again after each change, and each time
gave the same database as in run 11b (``build/erl_corr/eco.odb``, md5
517f9da5a23612bd112f1675adeea040), so its final stage, views and filled
GDS were kept by their stamps. The partition's keep-out list and fill also
ran again, since the keep-out list was older than the top's grid database;
the filled GDS came out byte for byte the same (md5
c8659ec94a4b6ed3fadc29ee7e85a083) as the one that sign-off run 11c judged. Thread count 8 for
every flow stage.

The top's ECO rounds ran by the Makefile's own recipe (the same command,
environment and thread count) beside the partition's rerun, with the top's
ECO stamp written by the stamp rule's own hash, so that the two ran at once.

12a: setup repair stops on a buffer removal
-------------------------------------------

::

    eco: before repair, slow corner setup WNS -1.221 ns, hold WNS -0.329 ns
    eco: before repair, fast corner setup WNS 2.133 ns, hold WNS -0.137 ns
    eco: 103 pins over their slew limit, 46 over their load limit
    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0094] Found 336 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.172 |      -51.2 |      -80.3 |    336 | u_solver/g_lane\[1\].u_multiplier/a_q\[5\]_reg/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The first move of setup repair is a buffer removal, which joins the global
routes of the buffer's two nets; on the top's routed database no segment
of one route reached the buffer's pin. Two trials on copies of the stage
(the script up to repair, then one repair command each, 4 threads):

=================================================  =================  ==========
Setup repair after ``repair_design``               Setup WNS (slow)   Endpoints
=================================================  =================  ==========
``repair_timing -setup -skip_buffer_removal``      -1.172 to -0.753   336 to 118
``repair_timing -setup -sequence sizeup,swap``     -1.172 to -1.127   336 to 119
=================================================  =================  ==========

In the first trial, hold repair then read +0.116 ns (slow) and +0.062 ns
(fast) on the repair's own estimates, with 17 hold buffers. The reset
recovery paths from ``u_resets/u_core/rst_n_out_reg``, the worst path on the
global routes of run 11e, met (+0.045 ns to ``u_control/hdr_update[13]_reg``).
The worst path left is the solver's recursion to a multiplier's operand
register, 7.0 ns of data through a 28-stage carry chain in
``u_solver/u_levinson`` on a clock that reaches the capture register
0.49 ns before the launch register (slow corner, before reconvergence)::

    4.112    u_solver/u_levinson/acc_f[11]_reg/CLK   (balance1_326_0 to _3, clkbuf_leaf_175_clk_solver)
    11.393   u_solver/g_lane[1].u_multiplier/a_q[1]_reg/D
    10.760   u_solver/g_lane[1].u_multiplier/a_q[1]_reg/CLK   (balance1_413_0 to _2, clkbuf_leaf_66_clk_solver)
    -0.989   slack (VIOLATED) on the route stage's extraction

Fix (``flow/eco.tcl``): the top repairs setup with ``-skip_buffer_removal``;
the partition keeps its repair as it was.

12b: legalization leaves 16 cells unplaced
------------------------------------------

With the fix, the slew step also found its pins; 30 drivers were replaced
by a stronger cell of their family, and 8 pins were left on drivers that
have none stronger (``sg13g2_buf_16`` and ``sg13g2_sdfrbpq_2``)::

    eco: u_capture/u_buffer0/g_256x48.u_macro/A_DIN[22] over its slew limit, driver u_capture/u_buffer0/place19278 sg13g2_buf_1 replaced by sg13g2_buf_4
    eco: u_capture/u_buffer3/g_256x48.u_macro/A_DIN[31] is over its slew limit and its driver u_capture/place19251 (sg13g2_buf_16) has no stronger cell
    [INFO DPL-0034] Detailed placement failed on the following 16 instances:
    [ERROR DPL-0036] Detailed placement failed.

Four pins on scan-enable pins (``SCE``) of collar registers were not found,
since the report prints the register's brackets unescaped. The 16 cells
(``u_stream/hold_rx[10]_reg``, ``u_stream/_932_``, ``fanout19924``, three spare
cells, ``u_capture/port_wdata[19]_reg`` and others) lie at the foot of the
capture memories' collar columns: ``u_stream/_932_`` stands at (628.3, 34.0)
um in the column between the placement blockages at x 476.7 to 625.5 and
655.5 to 715.3 um, where cells fill 1,121 um2 and spacers 29 um2 of the
40 by 40 um window round it, so the column is about 90% full near the
memories' pins. Decap and filler cells are spacers, which legalization
does not move.

Fix (``flow/eco.tcl``): a pin is looked up again on its instance with the
brackets escaped; where legalization fails, the spacers beside each new,
moved or resized cell are removed and legalization runs again.

12c and 12d: wider windows, then resized FIRM registers
-------------------------------------------------------

With spacers cleared within 5, 20 and 60 um and a reach of 200 by 60 um,
9 cells still found no site (12c). With a reach of 400 by 600 um every cell
was placed, but the placement check failed (12d)::

    u_capture/u_buffer0/rdata\[15\]_reg (sg13g2_sdfrbpq_2) overlaps clkbuf_leaf_4_clk_misc (sg13g2_buf_8)
    u_capture/u_buffer1/rdata\[5\]_reg (sg13g2_sdfrbpq_2) overlaps clkbuf_leaf_241_clk_misc (sg13g2_buf_8)
    [ERROR DPL-0033] detailed placement checks failed.

Both registers are FIRM in the route database (``sg13g2_sdfrbpq_1``, held
beside the memory's pins by ``flow/pins_pitaya_erl.tcl``), as are the clock
buffers that abut them; repair had resized them, and legalization moves no
FIRM cell. Fix: each retry also makes every resized FIRM cell movable, and
a FIRM driver replaced by the slew step is made movable at once.

12e: legalized
--------------

::

    eco: legalization failed; removed 1665 spacer cells (5666.4 um2) within 5 um of 2261 new, moved or resized cells, made 5 resized FIRM cells movable, reach 200 60 um
    eco: legalization failed; removed 928 spacer cells (3507.2 um2) within 20 um of 1550 new, moved or resized cells, made 0 resized FIRM cells movable, reach 200 200 um
    eco: legalization failed; removed 1817 spacer cells (7277.6 um2) within 60 um of 1592 new, moved or resized cells, made 0 resized FIRM cells movable, reach 400 600 um
    Total Placement Failures:          0
    max displacement          248.2 u
    eco: 2462 nets to route again

The three retries removed 4,410 spacer cells, 16,452 um2, decap among
them; the top's decap share after the ECO has not been measured.

The incremental global routing of the 2,462 changed nets then ran for 80
minutes on one core, disabling the non-default rules of ``clk_axi`` and
``clknet_0_clk_axi`` on the way, and had not ended when the stage was
stopped. A trial on a copy of the stage (4 threads, 2,459 nets) ended the
incremental routing after 10 congestion iterations, in about a minute::

    [INFO GRT-0009] rerouting 1893 nets.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          272208         20112            7.39%             2 /  7 / 806
    Metal3          308131         33704           10.94%             9 /  2 / 1334
    Metal4          570200         34770            6.10%             2 /  7 / 842
    Metal5          675609         38081            5.64%             5 /  2 / 673
    Total          1826148        126667            6.94%            18 / 18 / 3655
    [INFO GRT-0018] Total wirelength: 954853 um

The resource is what the routed wires of the untouched nets leave (2.45
million in the route stage's global routing), and the changed nets alone
overflow it on 3,655 edges. Of the 2,644 nets without wires in that
trial's database, 32 are clock nets: the stage frees every net on a
moved or resized cell, and legalization moved cells on them. The nets with the most guides are the capture memories' read
data and the collars' nets (``buf_rd_data[21]``: 229 guides over x 157 to 718
and y 101 to 699 um for 8 pins) and AXI nets along the south edge
(``u_axi/_0321_``: 222 guides over x 1,852 to 2,318 um). How far these guides
stray from the nets' own pins was not measured.

Diagnosis: the ECO changes too much at the top for incremental routing
on the routed wires. The capture memories' collar columns were packed to
about 90% by placement, so the ECO's new and resized cells there found no
room, the retries moved cells up to 248 um, and 2,462 nets lost their
wires where the routing has no room left (the partition's ECO rerouted 411).

Change (``flow/eco.tcl``): the incremental global routing runs at most 10
congestion iterations, reports its congestion total, and any overflow, or
a report without a total, stops the stage before detailed routing. The
partition's ECO ran again under it and gave the same database (see the
head of this record).

Next: leave room in the collar columns at placement (a lower density or
padding there) so that the ECO's cells land beside their drivers, or, at
the top, destroy every signal wire after the ECO's placement changes and
route the whole level again from its guides, as the route stage does
(about 75 minutes of detailed routing at 8 threads in run 11f). The
solver's recursion path (-0.753 ns after repair in the trial) needs a
register stage or useful skew at the solver's clock leaves; an RTL change
needs this report as its reason, since the RTL is frozen.

The top's decap and spares on its routed database
-------------------------------------------------

``scripts/check_physical.tcl`` on ``build/pitaya_erl/route.odb`` (run 11f,
before the ECO) first failed spare reach with its worst row point at
(9.6, 1978.8) um, 1,192.6 um from a group: the top's rows run on under its
partitions and their hard placement blockage, where no top cell can stand
and whose own spares the partition's check covers. The check now skips
row points inside a hard placement blockage or a macro's or partition's
outline, and says how many::

    check_physical: decap ok (78772 um2, 8.99% of 876152 um2 of cells, floor 8%)
    check_physical: spare-area ok (20180 um2 in 1494 cells, 2.30% of cells, floor 1%)
    check_physical: spare-reach ok (166 groups, worst of 52292 row points (9.6, 912.9) is 126.6 um from a group, limit 150 um; 6504 points under blockages and macros skipped)
    check_physical: spare-ties ok (every spare input on a tie cell)
    check_physical: spare-scan ok (no spare flop on a scan chain)
    check_physical: utilization 74.70%, 876152 um2 of cells and 3352136 um2 of macros over 5660471 um2 of core, no target at this level

On a copy of that database with the 433 spare cells left of x 1,000 um
removed, the changed check fails (``spare-reach FAILED (120 groups, worst
of 52292 row points (9.6, 912.9) is 1093.5 um from a group``, and
spare-ties on the groups cut in two). The partition's figures are
unchanged: worst of 15,243 row points 122.8 um, 437 points skipped.

Figures
-------

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
Top setup before the ECO (slow, max RC)    -1.221 ns, TNS -85.966 ns (run 11f)
Top setup after setup repair (trial)       -0.753 ns, 118 endpoints, on estimates
Top hold after hold repair (trial)         +0.116 ns slow, +0.062 ns fast, on estimates
Pins over slew limit before repair         103 (46 over load limit)
Spacer cells removed to legalize           4,410 (16,452 um2)
Nets to route again                        2,462 (partition ECO: 411)
Incremental global route overflow (trial)  3,655 edges after 10 iterations
Top detailed route after the ECO           not run
Top decap, spares before the ECO           8.99%, 2.30% (166 groups, worst 126.6 um)
=========================================  ==========================================
