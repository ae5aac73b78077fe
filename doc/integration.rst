Pitaya-ERL integration notes
============================

Pitaya-ERL is a hard block of 2,893.44 x 1,992.06 um in IHP SG13G2 for the
echo-management ASIC of a full-duplex cable node. It takes sample pairs from
the RF PHY on a capture port, sends at most 16 tap clusters per update on a
valid/ready link, and is controlled through an AXI4-Lite slave. Four copies
of the hardened correlator partition ``erl_corr`` lie in a row along the
north edge, and the top's logic and six SRAM macros lie south of them. This
guide gives what you need to place, connect, feed and test the block. The
ports and registers are specified in the interface specification
(``doc/interface.rst``), and the function, clocking and floorplan in the
plan (``doc/plan.rst``).

The block is not signed off yet. The partition passes sign-off (runs 11c
and 13a). The top's first sign-off run (run 14d) passes DRC, LVS, antennas,
power and IR drop, and misses setup, recovery, hold, clock port skew and
slew and load limits (see `Open items`_). Every figure below names the run
that made it, and the tables will be brought to the final run.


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
of run 14c (the top) and run 13a (the partition), ``make handoff
THREADS=2`` took 306 s for both levels and found:

===============================================================  ===========================  =======================
Check                                                            ``pitaya_erl``               ``erl_corr``
===============================================================  ===========================  =======================
LEF read back in OpenROAD, outline                               2,893.44 x 1,992.06 um       698.4 x 1,047.06 um
LEF obstructions cover the whole outline                         Metal1 to TopMetal2          Metal1 to TopMetal1
LEF signal pins against the netlist's ports                      241 agree                    129 agree
Liberty pins at each corner against the LEF pins                 243 agree (VDD and VSS too)  131 agree
Harness netlist around the block, linked in OpenSTA              241 port bits connected      129 port bits connected
GDS top cell outline against the LEF size, on the 0.005 um grid  equal                        equal
GDS pin labels against the LEF pins                              243 agree                    131 agree
===============================================================  ===========================  =======================

The hand-off GDS of each level has the sha256 that sign-off run 14d
recorded for its input (``09d7ce32...`` for the top, ``dc131c65...`` for
the partition), so these are the layouts that run judged.


Outline and pins
----------------

====================================  ======================  ===
Item                                  Value                   Run
====================================  ======================  ===
die                                   2,893.44 x 1,992.06 um  14c
core                                  2,874.24 x 1,969.38 um  14d
partition ``erl_corr``, four of them  698.4 x 1,047.06 um     13a
signal pins                           241                     14c
====================================  ======================  ===

Every signal pin is a 0.2 x 0.72 um shape at the die edge. The pins were
read from the final top database by ``flow/handoff_pins.tcl``, which
``make handoff`` runs, and ``pitaya_erl_pins.txt`` lists each one.

=====  ======  ====  ======================  ==============================================================  ====
Side   Layer   Pins  Span (um)               Ports                                                           Run
=====  ======  ====  ======================  ==============================================================  ====
west   Metal3  27    y 618.2 to 689.3        ``rst_cap_n``, ``cap_valid``, ``cap_data[23:0]``, ``clk_cap``   14c
south  Metal2  214   x 1,879.1 to 2,088.2    all other ports                                                 14c
north          0                                                                                             14c
east           0                                                                                             14c
=====  ======  ====  ======================  ==============================================================  ====

On the south edge the interfaces share one window, at a closest spacing of
0.84 um.

============================================  ====  ==================  ===
Ports                                         Pins  Span of x (um)      Run
============================================  ====  ==================  ===
``scan_in[31:0]``, ``scan_out[31:0]``         64    1,879.1 to 2,038.7  14c
``s_axi_*``                                   106   1,895.0 to 2,084.0  14c
``test_mode``                                 1     1,898.4             14c
``mbist_en``, ``mbist_done``, ``mbist_fail``  3     1,914.4 to 2,086.6  14c
``clk_axi``                                   1     1,917.7             14c
``clk``                                       1     1,918.6             14c
``scan_en``                                   1     1,929.5             14c
``rst_n``                                     1     1,930.3             14c
``clus_*``                                    35    2,049.6 to 2,088.2  14c
``rst_axi_n``                                 1     2,073.1             14c
============================================  ====  ==================  ===


Routing over the block
----------------------

The block uses every layer from Metal1 to TopMetal2, so you route no chip
wire across it. Its abstract obstructs Metal1 to TopMetal2 over the whole
die, and the GDS holds density fill on Activ and Metal1 to TopMetal2 up to
1 um (TopMetal1 and TopMetal2 3 um) from the die edge (run 14c). You keep
the chip's own fill out of the outline. You connect each signal pin at the
die edge on its own layer, Metal2 on the south edge and Metal3 on the west
edge. The chip grid joins the block only at its TopMetal2 taps (see
`Supplies`_).


Supplies
--------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. Its grid is
Metal1 rails under the cells, TopMetal1 straps north to south and TopMetal2
straps east to west, and both strap layers are the block's supply pins.
Metal5 stripes over the two SRAMs on the south edge join their Metal4 pins.
Each partition has its own TopMetal1 straps (4 um wide at a pitch of
45.36 um), which the top's TopMetal2 straps cross and join.

==================  =========  ==========  ==========  =============  ===
Straps of each net  Layer      Width (um)  Pitch (um)  Count per net  Run
==================  =========  ==========  ==========  =============  ===
north to south      TopMetal1  4.0         75.6        39             14c
east to west        TopMetal2  6.0         75.6        26             14c
==================  =========  ==========  ==========  =============  ===

The chip grid feeds the block from five VDD and five VSS taps of TopMetal2,
30 um wide, at the north and south edges. Each tap lands on the outermost
TopMetal2 strap of its net, at the height in the last column, where
sign-off's IR analysis feeds it at three points across its width.

==========  ===  ===  =====  =====  =====  ==========================
Tap x (um)  482  964  1,447  1,929  2,411  Strap y (um)
==========  ===  ===  =====  =====  =====  ==========================
north edge  VDD  VSS  VDD    VSS    VDD    VDD 1,959.14, VSS 1,921.34
south edge  VSS  VDD  VSS    VDD    VSS    VDD 69.14, VSS 31.34
==========  ===  ===  =====  =====  =====  ==========================

The requirement is a static drop under 2% per rail at 1.25 times the peak
correlation-phase power. The drops of the two levels add, so the plan gives
1.2% to the top and 0.8% to the partition, which is 0.96% and 0.64% at the
measured peak power.

===================  ====  ==================  =====  ===========
Level                Rail  Drop at peak power  Limit  Run
===================  ====  ==================  =====  ===========
``pitaya_erl``       VDD   0.867% (10.4 mV)    0.96%  14d
``pitaya_erl``       VSS   0.691% (8.29 mV)    0.96%  14d
``erl_corr``         VDD   0.03% (0.37 mV)     0.64%  11c
``erl_corr``         VSS   0.04% (0.51 mV)     0.64%  11c
both, at 1.25 times  VDD   1.12%               2%     14d and 11c
both, at 1.25 times  VSS   0.91%               2%     14d and 11c
===================  ====  ==================  =====  ===========

The last two rows add the two levels' drops and scale them by 1.25, which
holds because a static drop is linear in the current. The worst VDD point
of the top is at (1,677.2, 869.7) um, in the south region.


Power
-----

Peak power is the average over the first eight correlation passes, where
the solver's multipliers run beside the lanes. Full load for the idle ratio
is the average over the whole correlation phase.

==========================================  =======================  =================================================
Figure                                      Value                    Run
==========================================  =======================  =================================================
block at peak, typical corner               200.2 mW                 14d
of which macros and partitions              118.7 mW                 14d
of which the clock network                  34.5 mW                  14d
one partition at peak, typical corner       29.19 mW                 11c
idle standard-cell power against full load  3.5% (5.16 of 145.6 mW)  estimate, ``scripts/idle_power/idle_power.sh -s``
idle power on the final netlists            not measured yet         14c, the simulation did not build
==========================================  =======================  =================================================

In run 14d each partition counts with the 29.19 mW of its own run, and
activity comes from a simulation without cell delays, so glitch power is
left out. The idle figure comes from the synthesized netlists, without clock
tree or parasitics, and no run number was kept with it.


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
between the two domains leave this much room, measured on the final top
database by ``flow/handoff_clocks.tcl`` (``make handoff``, setup at the slow
corner and hold at the fast, run 14c):

======================  =====  ==========  ================================
Paths                   Check  Slack (ns)  Worst endpoint
======================  =====  ==========  ================================
``clk`` to ``clk_axi``  setup  1.533       ``u_axi/s_axi_rdata[29]_reg``
``clk`` to ``clk_axi``  hold   0.033       ``u_axi/s_axi_rdata[31]_reg``
``clk_axi`` to ``clk``  setup  0.899       ``u_control/select_mbist_reg``
``clk_axi`` to ``clk``  hold   0.505       ``u_control/misc_update_on_reg``
======================  =====  ==========  ================================

So ``clk_axi`` may reach its port at most 0.033 ns after ``clk`` and at
most 0.505 ns before it. In the shift mode you drive all three clock ports
from one 25 MHz source in phase, since the shift constraints time the three
clocks as one.

The port budgets count from the mean arrival of each clock at the block's
registers, so you clock the chip's flops at the far end of each port path
with this insertion delay, or count the difference against the budget.

===========  =========  ========  =========  ===
Clock        Slow (ns)  Typ (ns)  Fast (ns)  Run
===========  =========  ========  =========  ===
``clk``      3.862      2.407     1.607      14d
``clk_axi``  4.388      2.723     1.819      14d
``clk_cap``  1.566      0.981     0.658      14d
===========  =========  ========  =========  ===

For example, at the slow corner a capture input with its budget of 4.5 ns
against 1.566 ns of mean arrival may arrive at its port up to 6.066 ns
after the ``clk_cap`` edge at the clock port.


Resets
------

Each clock has its own active-low reset. A reset is asserted
asynchronously and released through synchronizers inside the block, so you
may release it at any time against the clocks. Each reset must stay low for
at least 16 cycles of ``clk_axi`` (228.6 ns, which is 32 cycles of ``clk``
and about 22 of ``clk_cap``) with all three clocks running.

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

The constraints bound the spread of each reset's arrival inside the block
to one core period (7.14 ns) and check no hold on it. ``test_mode`` and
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
synchronizers of the top are on no chain.

The chain lengths below come from ``scripts/scan_shift/run.sh pitaya_erl``
on the final netlists of run 14c, which shifted every chain clean.

========  ============  =====  =======================================  ===
Chains    Clock         Count  Flops in each                            Run
========  ============  =====  =======================================  ===
0         ``clk_cap``   1      283                                      14c
1         ``clk_axi``   1      147                                      14c
2 to 15   ``clk``       14     387 or 388                               14c
16 to 31  ``clk``       16     344 (c = 0 and 2) or 345 (c = 1 and 3)   14c
all       three clocks  32     11,363 in all, at most 388 in one chain  14c
========  ============  =====  =======================================  ===

A load of the longest chain takes 388 shift cycles, 15.5 us at 25 MHz.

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

=======================================  ====================  =============================
Figure                                   Value                 Run
=======================================  ====================  =============================
``mbist_done`` after the release, bound  8,192 ``clk`` cycles  interface specification
``mbist_done`` after the release         2,582 ``clk`` cycles  14d, final netlist, ``mbist``
``mbist_fail``                           0                     14d, final netlist, ``mbist``
=======================================  ====================  =============================

The BIST overwrites every macro, the response memory included.


Estimates and abstractions
--------------------------

================================  ===================================================================================================================
Figure                            What it rests on
================================  ===================================================================================================================
top slack, run 14d                the partition's Liberty view, so paths inside the partitions are left out (flat timing of both netlists is run 14c)
top DRC and LVS, run 14d          the partitions and the kit's SRAMs as black boxes, each partition checked in its own run (11c)
power, runs 14d and 11c           the typical corner alone, activity without cell delays, each partition at its own run's figure
IR drop, runs 14d and 11c         the typical-corner power above, with the taps as ideal supplies
idle power ratio                  an estimate on the synthesized netlists, without tree or parasitics
clock skew margin of ``clk_axi``  the ``func`` constraints on the run 14c database
hand-off Liberty of the top       timing models written by OpenROAD from the final database and its SPEF, with the partitions as their own Liberty
================================  ===================================================================================================================

The kit gives every SRAM macro of the block Liberty at all three corners,
so no timing figure rests on a typical-only SRAM model.


Open items
----------

These misses stand in ``signoff/pending`` and touch the chip.

=======================================  ==========================================================================  ===
Item                                     Figure                                                                      Run
=======================================  ==========================================================================  ===
setup inside the top, slow corner        -3.024 ns on the solver's recursion (146 endpoints), so 140 MHz is not met  14d
recovery, slow corner                    -0.807 ns from the core reset synchronizer into the capture block           14d
hold at a port, fast corner              -0.020 ns from ``scan_in[2]``                                               14d
port registers against the mean arrival  ``clk_axi`` up to 1.436 ns, ``clk`` up to 0.782 ns, limit 0.5 ns            14d
slew and load                            48 pins over their slew limit and 37 over their load limit                  14d
flat timing of both netlists             setup -2.623 ns, hold -0.006 ns at ``scan_in[2]``                           14c
=======================================  ==========================================================================  ===

Not measured yet: idle power on the final netlists, and the slack of the
port paths through the hand-off Liberty in a chip-level session.
