Run 17: leaf buffers for registers on upper nets of the tree
=============================================================

Run 16 left the top's clocks check open on 3 clock pins over the 150 ps
slew limit at the typical corner, all on registers that the tree had left
on upper nets (run 16g). Run 16h's trial gave each such register a leaf
buffer of its own and cleared them, but left 4 of its 9 new nets without
wires. This run finds the cause, fixes it, and takes run 16's routed top
through the ECO again (commit 1f70955):

- The ECO inserts the leaf buffers after ``global_route -start_incremental``.
  Inserted before it, as in 16h, a new net was seen as changed only if
  legalization then moved its buffer or register. The 4 nets that kept
  their cells in place got no route guides, and the detailed router skipped
  them without an error. In 16h's ECO log the incremental global route
  rerouted 132 of the 167 nets to route again.
- The ECO stops where a net with two or more pins has no wire. The check
  reads 4 such nets on 16h's final database (``eco_leaf_1_net``,
  ``eco_leaf_5_net``, ``eco_leaf_7_net``, ``eco_leaf_9_net``) and none on
  run 16's, each read by the check's procedure alone in OpenROAD.
- ``eco_leaf_trunk_sinks`` and ``eco_leaf_cell`` (``sg13g2_buf_8``) in
  ``flow/config/pitaya_erl.tcl`` turn the step on for the top.

The partition was not rebuilt, and no stage of the top before the ECO ran
again. Run 16's build folder was copied, and the stamps of the stages that
the change leaves as they were (the partition's ECO, and the top's stages
up to the route stage) were brought forward by hand: the partition sets
neither new setting, and the top's earlier stages read none of them.

17a: ECO and final stage
------------------------

``make THREADS=8 build/pitaya_erl/final.odb``, 38 minutes::

    eco: u_capture/dropped_binary\[14\]_reg taken off clknet_3_1_1_clk_cap behind eco_leaf_7
    eco: 9 registers put behind leaf buffers of their own
    eco: legalization moved 35 unchanged cells, the farthest 40.1 um (u_capture/u_buffer2/_4__split361)
    eco: 162 nets to route again, 0 of them for router violations
    [INFO GRT-0009] rerouting 132 nets.
    eco: incremental global route overflow 0
    eco: every net with two or more pins has a wire
    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS 0.114 ns, hold WNS 0.226 ns
    eco: after repair, fast corner setup WNS 2.323 ns, hold WNS 0.056 ns
    eco: after repair, 0 pins over their slew limit, 0 over their load limit
    eco2: timing met, no repair
    final: slow corner setup WNS 0.114 ns, hold WNS 0.231 ns
    final: fast corner setup WNS 2.348 ns, hold WNS 0.056 ns

The other repairs are those of run 16f: 8 drivers made stronger and 3 nets
split. Round 2 found timing met and no pin over its limit.

17b: checks on the final top
----------------------------

Sign-off without the GDS checks::

    signoff run -j 4 signoff/pitaya_erl.toml --only lock,design,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff_pre/top

    PASS  electrical   28 of 28 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  slack        63 of 63 items passed, 290 s
    FAIL  clocks       33 of 34 items passed, 614 s
            fail pending/*: nothing fails under the pending row pitaya_erl:clocks: remove the row
    SIGNOFF FAIL pitaya_erl (not signed off): 11 passed; failed: clocks; not run: ...

Clocks passes every item, and failed only on its pending row, which was
then removed. The 9 registers' clock pins, read on the final database with
its extraction at the typical corner:

==================================================  ==========  ==========
Clock pin                                           Run 16      Run 17
==================================================  ==========  ==========
``u_capture/dropped_binary[14]_reg/CLK``            247.4 ps    27.1 ps
``u_capture/u_fifo/u_read_pointer_sync/stage[10]``  196.8 ps    29.0 ps
``u_capture/u_buffer1/rdata[40]_reg/CLK``           158.4 ps    20.8 ps
``u_capture/pair_data[0]_reg/CLK``                  114.7 ps    18.7 ps
``u_capture/input_data[2]_reg/CLK``                 113.5 ps    22.7 ps
``u_capture/u_buffer0/rdata[47]_reg/CLK``           107.0 ps    20.0 ps
``u_capture/u_buffer1/rdata[47]_reg/CLK``           100.2 ps    22.0 ps
``u_stream/bcast_valid_reg/CLK``                    96.9 ps     20.4 ps
``u_link/last_sent_reg/CLK``                        84.9 ps     19.4 ps
==================================================  ==========  ==========

==============================  ====================  ====================
Top at sign-off                 Run 16g               Run 17b
==============================  ====================  ====================
setup                           +0.118 ns             +0.118 ns
hold                            +0.069 ns             +0.035 ns
port skew, clk                  0.335 ns              0.338 ns
port skew, clk_axi              0.009 ns              0.009 ns
port skew, clk_cap              0.293 ns              0.263 ns
clock pins over slew limit      3, worst 247 ps       0, worst 47 ps
slew and load misses (slow)     0 and 0               0 and 0
==============================  ====================  ====================

Hold is now set by the shift path ``u_capture/u_buffer1/rdata[15]_reg/Q``
to ``u_capture/u_buffer0/rdata[15]_reg/SCD`` at the fast corner, +0.035
ns, where the flow's extraction read +0.056 ns.

The project's own checks on the final netlists and database:

==============================================  ==========================================
Check                                           Result
==============================================  ==========================================
``scripts/scan_shift/run.sh pitaya_erl``        SCAN PASS, 32 chains
``scripts/reset_sim/run.sh``                    RESET PASS, 13 control outputs
``scripts/mbist_sim/run.sh``                    MBIST PASS
``scripts/check_physical.tcl``                  decap 8.81% (75,379 um2), spares 2.35%, worst reach 126.6 um, utilization 74.47%
``scripts/flat_timing.sh -j 4``                 PASS, setup +0.114 ns (slow), hold +0.019 ns (fast), boundaries +0.915 ns and +0.080 ns
==============================================  ==========================================

The first flat timing run failed its typical corner of ``bist`` on 32
drivers without parasitics: the build folder's link pointed at run 16's
folder for about a minute while that corner read the top's SPEF, so it read
run 16's extraction against run 17's netlist. The whole script ran again
with the link left alone, and passed in every mode and corner.

17c: GDS
--------

``make THREADS=2 pitaya_erl-gds`` streamed the final database with the
partitions' filled GDS and filled it, in 48 minutes::

    gds: wrote build/pitaya_erl/stream.gds, 803 cells, (0,0;2845.44,1973.16)
    fill: TopMetal2 31.80% to 40.00% with 2497 shapes, 2882 s
    fill: wrote build/pitaya_erl/final.gds in 2884 s

17d: release run of the partition
---------------------------------

``signoff run -j 4 signoff/erl_corr.toml --release`` on the partition's
run 15a layout, unchanged, at commit 5994f46::

    SIGNOFF PASS erl_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

17e: hand-off views
-------------------

``make THREADS=2 handoff`` wrote the views of both levels from run 17's
top and run 15a's partition and checked them against each other, in 6
minutes. It ran twice: the first run's MANIFEST named a dirty tree, since
documents were being edited, so it ran again once they were committed::

    erl_corr hand-off from checkout a87329c4be8cd36289e1150c669086d61bfebda6, tree clean
    pitaya_erl hand-off from checkout a87329c4be8cd36289e1150c669086d61bfebda6, tree clean
    clocks: clk_axi may arrive up to 0.064 ns late and 0.261 ns early against clk
    handoff: pitaya_erl in build/handoff/pitaya_erl, 15 files

The top's GDS has sha256 ``c4e578fa...`` and the partition's ``839bd383...``.

17f: idle power on the final netlists
-------------------------------------

``scripts/idle_power/idle_power.sh -j 2 -o build/idle_power`` on run 17's
final netlists and extracted parasitics, in 48 minutes beside the other
runs::

    full load      156.058 mW (standard cells, whole correlation phase)
    idle           8.655 mW (standard cells, idle window)
    ratio          5.55%
    annotated      corr 414767 of 414767 pins, idle 414767 of 414767 pins
    idle_power: PASS

17g: release run of the top
---------------------------

``signoff run -j 10 signoff/pitaya_erl.toml --release`` on run 17's filled
GDS, with ``signoff/pending`` empty, started at commit 5994f46 and ended
in 44 minutes beside the hand-off and the idle power runs::

    PASS  slack        63 of 63 items passed, 310 s
    PASS  clocks       33 of 33 items passed, 528 s
    PASS  ir           2 of 2 items passed, 1389 s
    PASS  lvs          13 of 13 items passed, 1582 s
    PASS  mutants      2 of 2 items passed, 1649 s
    PASS  drc          3 of 3 items passed, 2611 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pitaya_erl: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` read the partition's report of run 17d, on the same partition
GDS. ``record`` compared the run's figures with run 16i's in
``runs/signoff.csv``; hold moved most, from +0.069 to +0.035 ns, within the
bar of 2% of the period.

=============================  ====================  ====================
Top at sign-off                Run 16i               Run 17g
=============================  ====================  ====================
verdict                        SIGNOFF OPEN          SIGNOFF PASS
open checks                    clocks                none
setup                          +0.118 ns             +0.118 ns
hold                           +0.069 ns             +0.035 ns
IR drop, VDD and VSS           0.743%, 0.632%        0.743%, 0.632%
power, typical corner          193.1 mW              193.2 mW
DRC, LVS, antenna              pass                  pass
mutants, all and control       90.0%, 85.0%          90.0%, 85.0%
coverage, lines and branches   98.7%, 97.6%          98.7%, 97.6%
=============================  ====================  ====================

The worst VDD drop, 8.91 mV, is at ``balance1_1_4`` (2,324.71, 906.92 um)
and the worst VSS drop, 7.59 mV, at ``ANTENNA_89`` (1,734.96, 873.18 um),
as in run 16i.

17h: figures of run 17 recorded
-------------------------------

``runs/signoff.csv`` held run 16i's figures. The checks that measure the
layout's figures ran again on run 17 with ``--record``, which writes their
figures to the file::

    signoff run -j 4 signoff/pitaya_erl.toml --only placement,routing,power,slack --record --out build/signoff_rec/top

    PASS  placement    3 of 3 items passed, 39 s
    PASS  routing      6 of 6 items passed, 793 s
    PASS  slack        63 of 63 items passed, 928 s
    PASS  power        5 of 5 items passed, 938 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared

Cell area went from 854,920 to 855,138 um2, wire length from 3,375,230 to
3,373,480 um, power from 193.101 to 193.156 mW, and hold from +0.069 to
+0.035 ns. The bench and size figures are those of run 16i, since no
source that they read has changed.
