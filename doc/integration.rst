Pitaya-ERL integration notes
============================

Pitaya-ERL is a hard block of 2,845.44 x 1,973.16 um (run 17e) in IHP SG13G2
for the echo-management ASIC of a full-duplex cable node. It takes sample
pairs from the RF PHY on a capture port, sends at most 16 tap clusters per
update on a valid/ready link, and is controlled through an AXI4-Lite slave.
Four copies of the hardened correlator partition ``erl_corr`` lie in a row
along the north edge, and the top's logic and six SRAM macros lie south of
them. This guide gives what you need to place, connect, feed and test the
block. The ports and registers are specified in the interface specification
(``doc/interface.rst``), and the function, clocking and floorplan in the
plan (``doc/plan.rst``).

The block is signed off and released as version 1.0.1 (``doc/release.rst``).
``make signoff`` from a clean checkout built both levels and ends in
``SIGNOFF PASS`` at both (run 18), and the release runs on those layouts end
in ``SIGNOFF PASS`` with 30 checks for the partition (run 18r) and 31 for the
top (run 18s). Run 18's partition is run 15a's bit for bit, and its top is
run 17's except for the ECO, whose legalization placed about 40 cells a
little differently. Figures below that name run 17 were measured on run 17's
top; the release runs read the same slack, power and IR drop within 2 ps and
0.1 mW. Every figure below names the run that made it.


Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/<level>/``. It starts no layout stage, so you build the
layouts first (``make gds``), and it fails when one is missing.

=========================  ===================================================================================
File                       Content
=========================  ===================================================================================
``<level>.gds``            merged GDS with density fill, a copy of ``build/<level>/final.gds``
``<level>.lef``            abstract with pins and obstructions
``<level>_slow.lib``       timing model at the slow corner (1.08 V, 125 C), on maximum RC
``<level>_typ.lib``        timing model at the typical corner (1.20 V, 25 C), on nominal RC
``<level>_fast.lib``       timing model at the fast corner (1.32 V, -40 C), on minimum RC
``<level>.v``              final netlist, without supply ports
``<level>_slow.spef``      parasitics at maximum RC, the nominal extraction scaled by 1.12
``<level>_typ.spef``       parasitics at nominal RC
``<level>_fast.spef``      parasitics at minimum RC, the nominal extraction scaled by 0.88
``<level>_<mode>.sdc``     constraints of the modes ``func``, ``shift`` and ``bist``
``<level>_pins.txt``       every signal pin with its side, layer and position, and the supply straps
``pitaya_erl_clocks.txt``  the skew that ``clk_axi`` may have against ``clk`` at the ports
``MANIFEST``               size and sha256 of every file, the checkout's commit and whether its tree was dirty
=========================  ===================================================================================

The Liberty views carry timing arcs and pin capacitances, and no power
data. The top's netlist and SPEF stop at the four ``erl_corr`` instances. To
time the chip flat, you read the partition's netlist, and its SPEF once for
each instance (``read_spef -path u_corr<p>``).

The SDC files source ``/opt/signoff/sdc.tcl`` of the installed sign-off
command for ``at_mean_arrival``. Port budgets count from the mean clock
arrival at the block's registers, which that procedure finds in the layout
(see `Clocks`_).

The target checks the views against each other and against the GDS, and
fails with a ``handoff: FAIL`` line on any difference. On the final layouts
of run 17 (the top) and run 15a (the partition), ``make THREADS=2 handoff``
(run 17e) found:

===============================================================  ===========================  =======================
Check                                                            ``pitaya_erl``               ``erl_corr``
===============================================================  ===========================  =======================
LEF read back in OpenROAD, outline                               2,845.44 x 1,973.16 um       686.4 x 1,028.16 um
LEF obstructions cover the whole outline                         Metal1 to TopMetal2          Metal1 to TopMetal1
LEF signal pins against the netlist's ports                      241 agree                    129 agree
Liberty pins at each corner against the LEF pins                 243 agree (VDD and VSS too)  131 agree
Harness netlist around the block, linked in OpenSTA              241 port bits connected      129 port bits connected
GDS top cell outline against the LEF size, on the 0.005 um grid  equal                        equal
GDS pin labels against the LEF pins                              243 agree                    131 agree
===============================================================  ===========================  =======================

For release 1.0.1, ``make THREADS=2 handoff`` ran in run 18's clean clone
of a87329c. The MANIFEST of each level names that checkout with a dirty
tree, the one changed file being ``runs/signoff.csv``, which ``make
signoff --record`` rewrites, and gives the sha256 of every file:
``b9fc3d94...`` for the top's GDS and ``839bd383...`` for the partition's.
The release runs 18r and 18s read the same two GDS files. The check table
above is from run 17e, on run 17's top; run 18's hand-off printed the same
pin counts (241 and 129 LEF signal pins against the netlists, 243 and 131
Liberty and GDS pins against the LEF) and outlines, and "views agree" at
both levels.


Outline and pins
----------------

====================================  ======================  ===============================================
Item                                  Value                   Run
====================================  ======================  ===============================================
die                                   2,845.44 x 1,973.16 um  17e, ``make THREADS=2 handoff``
core                                  2,826.24 x 1,950.48 um  17, read from the final database
partition ``erl_corr``, four of them  686.4 x 1,028.16 um     15a, ``make THREADS=2 handoff`` (17e)
signal pins                           241                     17e, ``make THREADS=2 handoff``
====================================  ======================  ===============================================

Every signal pin is a 0.2 x 0.72 um shape at the die edge. The pins were
read from run 17's final top database by ``flow/handoff_pins.tcl``, which
``make THREADS=2 handoff`` ran (17e), and ``pitaya_erl_pins.txt`` lists each
one. The positions are those of run 16's floorplan, which run 17 kept, and
several differ from run 15's.

=====  ======  ====  ======================  ==============================================================  ===
Side   Layer   Pins  Span (um)               Ports                                                           Run
=====  ======  ====  ======================  ==============================================================  ===
west   Metal3  27    y 618.2 to 670.6        ``rst_cap_n``, ``cap_valid``, ``cap_data[23:0]``, ``clk_cap``   17e
south  Metal2  214   x 1,878.7 to 2,040.8    all other ports                                                 17e
north          0                                                                                             17e
east           0                                                                                             17e
=====  ======  ====  ======================  ==============================================================  ===

On the south edge the interfaces share one window. The pins stand one
Metal2 track (0.42 um) apart where two tracks do not fit, and 175 of the
213 gaps are that close (17e). ``clk`` and ``clk_axi`` sit one track from each
other and from their neighbours, so a double-spacing rule on your clock
routes cannot be met at these pins. The block's own routes of its three
clock ports carry no such rule (run 17, read from the final database).

============================================  ====  ==================  ===
Ports                                         Pins  Span of x (um)      Run
============================================  ====  ==================  ===
``scan_in[31:0]``, ``scan_out[31:0]``         64    1,878.7 to 2,024.4  17e
``s_axi_*``                                   106   1,890.4 to 2,030.7  17e
``clk_axi``                                   1     1,896.7             17e
``clk``                                       1     1,897.1             17e
``rst_axi_n``                                 1     1,898.0             17e
``scan_en``                                   1     1,901.3             17e
``mbist_en``, ``mbist_done``, ``mbist_fail``  3     1,903.9 to 2,029.0  17e
``rst_n``                                     1     1,939.1             17e
``test_mode``                                 1     1,987.4             17e
``clus_*``                                    35    2,002.6 to 2,040.8  17e
============================================  ====  ==================  ===


Routing over the block
----------------------

The block uses every layer from Metal1 to TopMetal2, so you route no chip
wire across it. Its abstract obstructs Metal1 to TopMetal2 over the whole
die (run 17e, ``make THREADS=2 handoff``). The GDS holds density fill on
Activ and Metal1 to TopMetal2 up to 1 um (TopMetal1 and TopMetal2 3 um) from
the die edge, as ``flow/fill.py`` sets it. You keep the chip's own fill out
of the outline. You connect each signal pin at the die edge on its own
layer, Metal2 on the south edge and Metal3 on the west edge. The chip grid
joins the block only at its TopMetal2 taps (see `Supplies`_).


Supplies
--------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. Its grid is
Metal1 rails under the cells, TopMetal1 straps north to south and TopMetal2
straps east to west, and both strap layers are the block's supply pins.
Metal5 stripes over the two SRAMs on the south edge join their Metal4 pins.
Each partition has its own TopMetal1 straps (4 um wide at a pitch of
45.36 um), which the top's TopMetal2 straps cross and join.

==================  =========  ==========  ==========  =================  ===
Straps of each net  Layer      Width (um)  Pitch (um)  Count per net      Run
==================  =========  ==========  ==========  =================  ===
north to south      TopMetal1  4.0         75.6        38 VDD and 39 VSS  17e
east to west        TopMetal2  6.0         75.6        26                 17e
==================  =========  ==========  ==========  =================  ===

Width and pitch are set in ``flow/config/pitaya_erl.tcl``, and the counts
are those that ``make THREADS=2 handoff`` read from run 17's final top
database.

The chip grid feeds the block from five VDD and five VSS taps of TopMetal2,
30 um wide, at the north and south edges. Each tap lands on the outermost
TopMetal2 strap of its net, at the height in the last column, where
sign-off's IR analysis feeds it at three points across its width.

==========  ===  ===  =====  =====  =====  ==========================
Tap x (um)  474  948  1,423  1,897  2,371  Strap y (um)
==========  ===  ===  =====  =====  =====  ==========================
north edge  VDD  VSS  VDD    VSS    VDD    VDD 1,959.14, VSS 1,921.34
south edge  VSS  VDD  VSS    VDD    VSS    VDD 69.14, VSS 31.34
==========  ===  ===  =====  =====  =====  ==========================

``scripts/supply_taps.tcl`` wrote these positions into
``signoff/pitaya_erl.toml`` from the top's grid at the run 15 outline. Run
17's final database has its outermost TopMetal2 straps at the same heights.

The requirement is a static drop under 2% per rail at 1.25 times the peak
correlation-phase power. The drops of the two levels add, so the plan gives
1.2% to the top and 0.8% to the partition, which is 0.96% and 0.64% at the
measured peak power.

===================  ====  =========================  =====  ===========================
Level                Rail  Drop at peak power         Limit  Run
===================  ====  =========================  =====  ===========================
``pitaya_erl``       VDD   0.743%, 8.91 mV            0.96%  17g
``pitaya_erl``       VSS   0.632%, 7.59 mV            0.96%  17g
``erl_corr``         VDD   0.037%                     0.64%  15a
``erl_corr``         VSS   0.039%                     0.64%  15a
both, at 1.25 times  VDD   0.97%                      2%     17g and 15a
both, at 1.25 times  VSS   0.84%                      2%     17g and 15a
===================  ====  =========================  =====  ===========================

The last two rows add the two levels' drops and scale them by 1.25, which
holds because a static drop is linear in the current. The worst VDD point
of the top in run 17g is at (2,324.71, 906.92) um, at the clock balancing
buffer ``balance1_1_4``, and the worst VSS point at (1,734.96, 873.18) um.


Power
-----

Peak power is the average over the first eight correlation passes, where
the solver's multipliers run beside the lanes. Full load for the idle ratio
is the average over the whole correlation phase.

==========================================  ===========================  ===================================================================
Figure                                      Value                        Run
==========================================  ===========================  ===================================================================
block at peak, typical corner               193.2 mW                     17g
of which macros and partitions              119.0 mW                     17g
of which the clock network                  26.8 mW                      16i
one partition at peak, typical corner       29.28 mW                     15a
idle standard-cell power against full load  5.55% (8.655 of 156.058 mW)  17f, ``scripts/idle_power/idle_power.sh -j 2 -o build/idle_power``
==========================================  ===========================  ===================================================================

These are the figures of run 17's layout (17g and 17f), but for the clock
network's share, which was split out of run 16i's power alone. The top's
sign-off counts each partition at its own run's figure (29.28 mW in run 15a), and
activity comes from a simulation without cell delays, so glitch power is
left out. The idle figure comes from run 17's final netlists of both levels
with their extracted parasitics, at the typical corner, and counts the
standard cells alone. It passes the limit of 15%.


Clocks
------

===========  =====  =================  ==============  =============================================================
Clock        Side   func and bist      shift           Relation
===========  =====  =================  ==============  =============================================================
``clk``      south  140 MHz (7.14 ns)  25 MHz (40 ns)  core
``clk_axi``  south  70 MHz (14.28 ns)  25 MHz (40 ns)  divided by 2 from the source of ``clk``, rising edges aligned
``clk_cap``  west   100 MHz (10 ns)    25 MHz (40 ns)  asynchronous to both
===========  =====  =================  ==============  =============================================================

You derive ``clk_axi`` from the source of ``clk`` by a divider of 2 and
bring both to the ports with their rising edges aligned. The constraints
time them as one 2:1 relation with no skew between the ports. The paths
between the two domains leave this much room, measured on run 17's final
top database by ``flow/handoff_clocks.tcl`` (``make THREADS=2 handoff``, run
17e, the worse of the slow and fast corners, which is slow for setup and
fast for hold):

======================  =====  ==========  ========================================
Paths                   Check  Slack (ns)  Worst endpoint
======================  =====  ==========  ========================================
``clk`` to ``clk_axi``  setup  3.757       ``u_axi/s_axi_rdata[22]_reg``
``clk`` to ``clk_axi``  hold   0.064       ``u_axi/s_axi_rdata[29]_reg``
``clk_axi`` to ``clk``  setup  3.095       ``u_control/threshold[7]_reg``
``clk_axi`` to ``clk``  hold   0.261       ``u_control/threshold_register[7]_reg``
======================  =====  ==========  ========================================

So ``clk_axi`` may reach its port at most 0.064 ns after ``clk`` and at
most 0.261 ns before it. In the shift mode you drive all three clock ports
from one 25 MHz source in phase, since the shift constraints time the three
clocks as one.

The port budgets count from the mean arrival of each clock at the block's
registers, so you clock the chip's flops at the far end of each port path
with this insertion delay, or count the difference against the budget. The
top's tree delays its own registers to meet those of the partitions, and
its balancing delays stand high in the tree where their registers share
them (see the plan, section Clock tree). The mean arrivals below are those
that the early sign-off run 17b found on run 17's final top database.

===========  =========  ========  =========  ===
Clock        Slow (ns)  Typ (ns)  Fast (ns)  Run
===========  =========  ========  =========  ===
``clk``      3.825      2.385     1.594      17b
``clk_axi``  4.065      2.535     1.711      17b
``clk_cap``  1.762      1.099     0.730      17b
===========  =========  ========  =========  ===

For example, at the slow corner a capture input with its budget of 4.5 ns
against 1.762 ns of mean arrival may arrive at its port up to 6.262 ns
after the ``clk_cap`` edge at the clock port.

The port registers of each clock lie close to that mean. At the slow corner
the farthest lies 0.338 ns from it on ``clk``
(``u_capture/u_buffer0/rdata[0]_reg``), 0.009 ns on ``clk_axi`` and
0.263 ns on ``clk_cap``, where sign-off allows 0.5 ns (run 17b).


Resets
------

Each clock has its own active-low reset. A reset is asserted
asynchronously and released through synchronizers inside the block, so you
may release it at any time against the clocks. Each reset must stay low for
at least 16 cycles of ``clk_axi`` (228.48 ns, which is 32 cycles of ``clk``
and about 23 of ``clk_cap``) with all three clocks running.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Reset
     - Side
     - Clears
   * - ``rst_n``
     - south
     - The core, the partitions, the register file, update control and an
       update in progress, and through synchronizers the capture FIFO's
       write side and drop count. It holds the AXI readies low. SRAM
       contents stay.
   * - ``rst_axi_n``
     - south
     - The AXI unit alone, so an unanswered access gets no response. The
       registers and the update go on.
   * - ``rst_cap_n``
     - west
     - Both sides of the capture FIFO and the drop count. A capture in
       progress restarts at sample 0 and sets CAP_RESTART.

The core reset synchronizer drives one release stage for each unit of the
core, so the core leaves reset on the third ``clk`` edge after ``rst_n``
rises and acts first on the fourth (see the plan, section Resets). The
constraints bound the spread of each reset's arrival inside the block to
one core period (7.14 ns) and check no hold on it. ``test_mode`` and
``mbist_en`` are static and may change only while ``rst_n`` is low. What
traffic sees when it meets a reset is given in the interface specification.


Port budgets by mode
--------------------

Budgets are the outside share of the clock period, as input or output
delay, with a minimum of 0 ns, so hold is checked at these ports. Every
input is driven by an ``sg13g2_buf_4`` and every output loaded with 10 fF
in all three modes. The figures are those of ``constraints/pitaya_erl``.

============================================  ===========  ================  ================  ===============
Ports                                         Clock        func              bist              shift
============================================  ===========  ================  ================  ===============
``cap_valid``, ``cap_data``                   ``clk_cap``  in 4.5 ns         in 4.5 ns         in 4.5 ns
``clus_ready``                                ``clk``      in 3.2 ns         in 3.2 ns         in 3.2 ns
``clus_valid``, ``clus_last``, ``clus_data``  ``clk``      out 3.2 ns        out 3.2 ns        out 3.2 ns
``s_axi_*``                                   ``clk_axi``  5.0 ns each way   5.0 ns each way   5.0 ns each way
``scan_in[0]``, ``scan_out[0]``               ``clk_cap``  3.57 ns each way  3.57 ns each way  8.0 ns each way
``scan_in[1]``, ``scan_out[1]``               ``clk_axi``  3.57 ns each way  3.57 ns each way  8.0 ns each way
``scan_in[31:2]``, ``scan_out[31:2]``         ``clk``      3.57 ns each way  3.57 ns each way  8.0 ns each way
``mbist_done``, ``mbist_fail``                ``clk``      within 7.14 ns    within 7.14 ns    within 7.14 ns
``rst_n``, ``rst_axi_n``, ``rst_cap_n``       own clock    within 7.14 ns    within 7.14 ns    within 7.14 ns
``test_mode``                                 none         held at 0         held at 0         held at 1
``scan_en``                                   none         held at 0         held at 0         held at 1
``mbist_en``                                  none         held at 0         held at 1         held at 0
============================================  ===========  ================  ================  ===============

"Within 7.14 ns" is a bound on the path inside the block with no hold
check. The tester reads the BIST results once the run has ended, and each
reset is taken by synchronizers. In the functional mode ``test_mode`` also
has an input delay of 3.57 ns on ``clk``, so that its buffered net stays
timed at the clock gates.


Scan
----

The top has 32 scan chains, stitched by the flow on the placed design.
Chains 0 to 15 are the top's own, and chain 16 + 4p + c is chain c of
partition ``u_corr<p>``. No chain mixes clock domains, and the two reset
synchronizers and the 16 reset release stages of the top are on no chain.

The chain lengths below come from ``scripts/scan_shift/run.sh pitaya_erl``
on the final netlists of run 17 (17b), which shifted every chain clean.

========  ============  =====  =======================================  ===
Chains    Clock         Count  Flops in each                            Run
========  ============  =====  =======================================  ===
0         ``clk_cap``   1      283                                      17b
1         ``clk_axi``   1      147                                      17b
2 to 15   ``clk``       14     388 or 389                               17b
16 to 31  ``clk``       16     344 (c = 0 and 2) or 345 (c = 1 and 3)   17b
all       three clocks  32     11,380 in all, at most 389 in one chain  17b
========  ============  =====  =======================================  ===

A load of the longest chain takes 389 shift cycles, 15.6 us at 25 MHz.

To shift, you hold ``test_mode`` and ``scan_en`` at 1 and ``mbist_en`` at 0,
and clock all three clock ports at 25 MHz in phase. Of a scan test, the
constraints time only the shift. A capture cycle, with ``test_mode`` at 1
and ``scan_en`` at 0, has no mode of its own in them. In the functional mode
you drive ``test_mode``, ``scan_en`` and ``scan_in`` to 0.


Memory BIST
-----------

BIST runs March C- on all 14 macros in parallel through their BIST ports at
140 MHz. You run it as the interface specification describes:

1. Hold ``rst_n`` low with all clocks running, ``test_mode`` and ``scan_en``
   at 0, and set ``mbist_en`` to 1.
2. Release ``rst_n``. The controller starts by itself.
3. Wait for ``mbist_done``, then read ``mbist_fail``. The MBIST register
   (0x020) gives one fail bit per macro over AXI.
4. Assert ``rst_n``, set ``mbist_en`` to 0 and release ``rst_n`` to return
   to the functional mode.

=======================================  ====================  =============================================
Figure                                   Value                 Run
=======================================  ====================  =============================================
``mbist_done`` after the release, bound  8,192 ``clk`` cycles  interface specification
``mbist_done`` after the release         2,583 ``clk`` cycles  17b, ``scripts/mbist_sim/run.sh``
``mbist_fail``                           0 on all 14 macros    17b, ``scripts/mbist_sim/run.sh``
forced faults caught                     4 of 4                17b, ``scripts/mbist_sim/run.sh``
=======================================  ====================  =============================================

The simulation runs on the final netlists of both levels, run 17's for the
top.

The BIST overwrites every macro, the response memory included.


Estimates and abstractions
--------------------------

==============================================  =================================================================================================================
Figure                                          What it rests on
==============================================  =================================================================================================================
top slack, run 17b                              the partition's Liberty view, so paths inside the partitions are left out (flat timing of both netlists is run 17b)
top DRC and LVS, run 17g                        run 17's layout, with the partitions and the kit's SRAMs as black boxes, each partition checked in its own run (15a)
power, runs 17g and 15a                         run 17's layout, the typical corner alone, activity without cell delays, each partition at its own run's figure
IR drop, runs 17g and 15a                       the typical-corner power above, with the taps as ideal supplies
idle power ratio, run 17f                       run 17's netlists, the typical corner alone, standard cells alone, activity without cell delays
clock skew margin of ``clk_axi``                the ``func`` constraints on run 17's final top database (17e)
hand-off Liberty of the top                     timing models written by OpenROAD from the final database and its SPEF, with the partitions as their own Liberty
==============================================  =================================================================================================================

The kit gives every SRAM macro of the block Liberty at all three corners,
so no timing figure rests on a typical-only SRAM model.


Open items
----------

On run 17's final top, setup, hold and recovery pass in every mode and
corner (setup +0.118 ns, hold +0.035 ns, recovery +3.176 ns, run 17b).
Flat timing of both netlists passes in every mode and corner (setup
+0.114 ns, hold +0.019 ns, ``scripts/flat_timing.sh -j 4``, run 17b). Every
clock pin is within the 150 ps slew limit at the typical corner, the worst
at 47.2 ps, and no pin is over its slew, load or fanout limit (run 17b).

Not measured yet: the slack of the port paths through the hand-off Liberty
in a chip-level session.

Antennas in the GDS: sign-off's antenna check and the kit's deck pass both
levels, but a stricter copy of the kit's deck, which counts a gate's
driver only from the layer at which it joins the gate, marks 9 inputs of
the partition's two-port delay memory at cumulative ratios of 220.1 to
265.6 against the rule's 200, in each of the four copies, and 4 gates of
the top's own cells at 200.5 to 209.3 (``make strict-antenna-<level>``,
run 19a). The wires to these pins lie inside the block, so a chip-level
route does not change them. A diode beside each memory input cleared the
partition's 9 in a trial (19b) that is not yet in the released layout.
