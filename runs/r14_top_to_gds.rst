Run 14: the top through its route stage, one ECO round, fill, GDS and sign-off
==============================================================================

This run took the top from the tree database of run 13 through the route
stage of commit 9ba7136, which removes the setup repair's buffer chains
outside incremental routing, then through one ECO round with the flow of
commit c61c0c1, fill, GDS and ``signoff run signoff/pitaya_erl.toml``. The
partition's databases and GDS are those of run 13a. The route stage ran at
10 threads (``make THREADS=10 pitaya_erl-route``), every later stage at 14
(``make THREADS=14 pitaya_erl-gds``).

Changes (commit c61c0c1)
------------------------

- ``flow/eco.tcl``: where a pin is over its slew limit on the extraction
  and its driver has no stronger cell (``sg13g2_buf_16``, a register at
  its largest drive, a macro or block output), the net is split by an
  ``sg13g2_buf_16``. The buffer stands beside the driver when the
  driver's own pin is over its limit, and otherwise at the centre of each
  group of loads over their limit within 100 um of one another. A driver
  that the same round has just made stronger is not split, and neither is
  a clock net. ``insert_buffer`` stopped on signal 11 in
  ``dbBlock::makeNewInstName`` on this flat netlist (a trial on run 13d's
  database), so the buffer and its net are made in the database directly.
  On that trial 8 nets were split and the round legalized.
- ``flow/eco.tcl`` and ``flow/config/pitaya_erl.tcl``: a level may run one
  ECO round (``eco_rounds``); round 2 then passes round 1's database and
  reports on. The top does, since each of its rounds routes the whole level
  again (about 90 minutes in run 13d) and no round can close setup on the
  solver's recursion.

Neither change alters what the partition's stages did: its ECO logs of run
13a hold no pin whose driver has no stronger cell, and it keeps two
rounds. Its stamps for the route and ECO stages, and the top's stamps up to
its route stage, were brought to the new files by make's own stamp rule
(``make build/LEVEL/STAGE.stamp``, then the stage's output touched), and
their databases kept.

14a: the route stage with the chains removed
--------------------------------------------

The stage gave run 13e's figures at its gate, and routed in detail in 53
minutes at 10 threads::

    remove_buffer_chains: 69 repair buffers in chains
        final |      69 |      36 |      152 |      0 |    45 |    +0.0% |   -1.208 |      -46.0 |      -71.5 |    124 | u_solver/g_lane\[0\].u_multiplier/a_q\[3\]_reg/D
    spares: 166 groups, 1494 cells, 20180 um2
    decap: 79213 um2, 9.0% of 878656 um2 of cells
    route: global routes, slow corner setup WNS -1.293 ns, TNS -89.371 ns, hold WNS -0.173 ns, TNS -0.328 ns
    route: global routes, fast corner setup WNS 2.120 ns, TNS 0.000 ns, hold WNS -0.259 ns, TNS -2.922 ns
    [INFO DRT-0199]   Number of violations = 39316.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: antenna round 1, 111 nets
    route: antenna round 2, 4 nets
    route: antenna round 3, 1 nets
    route: detailed route with 0 violations, 0 antenna nets
    route: extracted, slow corner setup WNS -1.091 ns, TNS -61.180 ns, hold WNS -0.277 ns, TNS -0.638 ns
    route: extracted, fast corner setup WNS 2.258 ns, TNS 0.000 ns, hold WNS -0.126 ns, TNS -0.562 ns

With the chains gone, the extraction reads 1.35 ns better than run 13c's
and 0.13 ns better than run 11f's, which repaired no setup in the route
stage:

=========================  ============  ============  ===============  ===============
Top route stage            Setup (slow)  Setup TNS     Hold (slow)      Hold (fast)
=========================  ============  ============  ===============  ===============
Run 11f, no setup repair   -1.221 ns     -85.966 ns    -0.329 ns        -0.137 ns
Run 13c, chains kept       -2.445 ns     -131.196 ns   -0.287 ns        -0.149 ns
Run 14a, chains removed    -1.091 ns     -61.180 ns    -0.277 ns        -0.126 ns
=========================  ============  ============  ===============  ===============

The worst setup paths are the solver's recursion from
``u_solver/u_levinson/acc_f[11]_reg`` to the multipliers' ``a_q``
registers (-1.091, -1.069 and -1.007 ns), then reset recovery from
``u_resets/u_core/rst_n_out_reg`` into collar 2 (-0.537 ns). The worst hold
path at the fast corner is ``u_control/ack_rdata[25]_reg`` to
``u_axi/s_axi_rdata[25]_reg`` (-0.126 ns).

14b: one ECO round, hold met and setup lost on a new chain
----------------------------------------------------------

The round repaired slew, load, setup and hold on the extraction, made 45
drivers stronger, split five nets whose drivers have no stronger cell
(three capture registers, a memory read-data driver and a buffer), and
then routed the whole level again, since the incremental route of its 892
changed nets overflowed 89 edges::

    eco: before repair, slow corner setup WNS -1.091 ns, hold WNS -0.277 ns
    eco: 123 pins over their slew limit, 50 over their load limit
        final |       0 |      57 |      191 |      0 |    47 |    +0.0% |   -0.696 |      -43.1 |      -49.5 |    120 | u_solver/g_lane\[1\].u_multiplier/a_q\[1\]_reg/D
    [INFO RSZ-0032] Inserted 35 hold buffers.
    eco: 5 buffers inserted for drivers without a stronger cell
    eco: legalization failed; removed 1265 spacer cells (5125.7 um2) within 60 um of 372 new, moved or resized cells, made 0 resized FIRM cells movable, reach 400 600 um
    eco: 892 nets to route again
    eco: incremental global route overflow 89
    eco: full global route overflow 3, limit 40
    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS -3.029 ns, hold WNS 0.081 ns
    eco: after repair, fast corner setup WNS 2.264 ns, hold WNS 0.014 ns
    eco: after repair, 57 pins over their slew limit, 40 over their load limit
    eco2: the level runs one round, round 1's result passed on

The detailed route of the whole level took 34 minutes at 14 threads, and
the round 63 minutes. Hold is met at both corners, and the pins over their
slew and load limits fell from 123 and 50 to 57 and 40. Setup, however,
fell from -1.091 to -3.029 ns: the round's own setup repair
(``repair_timing -setup -skip_buffer_removal``) strung 38 ``rebuffer``
cells (``sg13g2_buf_1``, ``u_solver/u_levinson/rebuffer23774`` to
``rebuffer23811``) in series on the solver's recursion, the same fault that
run 13c showed in the route stage::

    4.770 ^ u_solver/u_levinson/_20765_/Y (sg13g2_inv_4)
    4.927 ^ u_solver/u_levinson/rebuffer23811/X (sg13g2_buf_1)
    ...
   10.736 ^ u_solver/u_levinson/rebuffer23652/X (sg13g2_buf_1)
   13.453 ^ u_solver/g_lane[1].u_multiplier/a_q[1]_reg/D (sg13g2_sdfrbpq_1)
   -3.029   slack (VIOLATED)

Repair read -0.696 ns on its own estimate. The cure is the route stage's:
no setup repair in the top's ECO, whose route stage already repairs setup
and removes the chains. A trial of that is run 14e.

14c: final database, GDS and the project's own checks
-----------------------------------------------------

The final stage filled the gaps and extracted the layout again, with the
ECO's figures (setup -3.029 ns, hold +0.081 ns slow and +0.014 ns fast;
design area 4,237,719 um2, 75% of the core with macros). The partition's
keep-out list reads the top's power grid database, whose stamp had been
brought forward, so the partition's fill ran again and wrote the same GDS
(md5 ``c8659ec94a4b6ed3fadc29ee7e85a083``). The top's stream holds 803
cells and 245 pin labels on a die of 2,893.44 by 1,992.06 um, and the fill
took about 45 minutes, against 7 for the partition::

    fill: Activ 29.69% to 37.95% with 18267 shapes, 399 s
    fill: Metal1 24.82% to 39.49% with 188085 shapes, 1799 s
    fill: Metal2 13.71% to 36.47% with 172733 shapes, 2078 s
    fill: Metal3 16.10% to 36.70% with 141454 shapes, 2305 s

The project's own checks on the top's final database and netlists:

==============================================  ==========================================================  ========
Check                                           Result                                                      Verdict
==============================================  ==========================================================  ========
``scripts/check_physical.tcl``                  decap 8.43% (74,614 um2); spares 2.28% in 166 groups,       pass
                                                worst row point 126.6 um from a group; 74.87% utilization
``scripts/scan_shift/run.sh pitaya_erl``        32 chains, 11,363 flops shifted clean (173 s)               pass
``scripts/reset_sim/run.sh``                    13 control outputs known after reset (27 s)                 pass
``scripts/flat_timing.sh``                      func and bist slow: setup -2.623 ns (TNS -120.766 ns);      fail
                                                every fast run: hold -0.006 ns (``scan_in[2]`` to
                                                ``u_capture/u_buffer0/rdata[0]_reg``); boundaries between
                                                the levels met (setup +0.982 ns, hold +0.253 ns at worst)
``scripts/idle_power/idle_power.sh``            did not build: Verilator 5.046 stops with an internal       fail
                                                error in V3Localize on the bench's ``noise_stream`` task
                                                with the final netlists (with ``-fno-localize``, an
                                                internal fault); no figure
==============================================  ==========================================================  ========

The flat runs find the same worst path, the solver's recursion through the
ECO's chain, at -2.623 ns. They read the extraction as written, while the
flow scales it by 1.12 at the slow corner (``corner_rc`` in
``flow/common.tcl``), which accounts for at least part of the 0.41 ns
between the two readings. This was not traced further.

14d: the top's sign-off run
---------------------------

``signoff run -j 9 signoff/pitaya_erl.toml --record`` on the final GDS (md5
``2ac26187ecb7d6095293e45e173ecd49``) took 76 minutes, 74 of them in
DRC::

    PASS  drc          3 of 3 items passed, 4456 s
    PASS  lvs          13 of 13 items passed, 1383 s
    PASS  ir           2 of 2 items passed, 1312 s
    FAIL  slack        56 of 63 items passed, 393 s
            fail recovery/func/slow_1p08V_125C: -0.80721 ns (at least 0), u_resets/u_core/rst_n_out_reg/Q to u_capture/u_fifo/u_write_pointer_sync/stage[5]_reg/RESET_B; 8 of 1186 endpoints miss, by 5.273 ns in all
            fail setup/func/slow_1p08V_125C: -3.0239 ns (at least 0), u_solver/u_levinson/acc_f[10]_reg/Q to u_solver/g_lane[1].u_multiplier/a_q[1]_reg/D; 146 of 12843 endpoints miss, by 150.8 ns in all
            fail hold/func/fast_1p32V_m40C: -0.019801 ns (at least 0), scan_in[2] to u_capture/u_buffer0/rdata[0]_reg/SCD; 1 of 12811 endpoints miss, by 0.0198 ns in all
    FAIL  clocks       21 of 33 items passed, 789 s
            fail port_skew/func/slow_1p08V_125C/clk_axi: 1.4355 ns (at most 0.5), u_axi/read_address[7]_reg/CLK at 5.824, mean 4.388; 9 of 97 port registers over
    FAIL  electrical   10 of 28 items passed, 388 s
            fail slew/func/slow_1p08V_125C: 48 pins over; worst u_capture/u_buffer2/g_256x48.u_macro/A_BIST_DIN[18] 2.438 ns (at most 0.5952), ANTENNA_123/A 3.224 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 37 pins over; worst fanout23477/X 498.7 fF (at most 300), u_capture/u_buffer2/place19139/X 468.5 fF (at most 300)
    SIGNOFF FAIL pitaya_erl (not signed off): 25 passed; failed: structure, crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

=======================  ==================================================================
Figure                   Run 14d
=======================  ==================================================================
Setup, slow corner       -3.024 ns (func and bist), TNS -150.8 ns over 146 endpoints
Recovery, slow corner    -0.807 ns, 8 endpoints
Hold, fast corner        -0.020 ns, one endpoint (``scan_in[2]``)
Static IR drop           VDD 0.867% (10.4 mV), VSS 0.691%, against 0.96%
Power                    200.2 mW over the peak window, typical corner
Cell area, wire length   885,583 um2, 3,671,948 um
DRC, LVS, antenna        pass (the partitions and the kit's memories as black boxes)
=======================  ==================================================================

Structure and crossings failed only on three entries of
``signoff/pitaya_erl.toml`` that served the netlist before scan stitching:
``scan_out`` allowed as a constant output, ``scan_in`` as an unread input, and
a static crossing from the partitions' ``scan_out`` to the top's. None of
them matches anything in the stitched netlist. They were removed, and
``signoff run -j 2 signoff/pitaya_erl.toml --only structure,crossings --out
build/signoff_fix/top`` then passed both (7 of 7 and 9 of 9 items). The
failures of slack, clocks and electrical stand in ``signoff/pending``. The
whole run has not been repeated with the corrected configuration, so no
verdict other than this FAIL has been observed.

The setup misses are the ECO's chain on the solver's recursion (14b). The
recovery misses run from the core reset synchronizer into the capture
block's FIFO synchronizer and collars. The hold miss is a single scan
input, where the flow's own timing read +0.014 ns as the worst hold at the
fast corner; its cause was not traced. The port skew misses are capture
and AXI registers at the ports, and the electrical misses sit on the
capture memories' data and BIST pins and the collars' address fan-out.
Neither was traced further in this run.

14e: trial, the ECO without setup repair
----------------------------------------

The ECO of 14b was run again on the same route database in a scratch
folder, at 6 threads, with the top's setup repair left out
(``eco_repair_setup 0``, now in ``flow/config/pitaya_erl.tcl``), and
everything else as in 14b::

    eco: before repair, slow corner setup WNS -1.091 ns, hold WNS -0.277 ns
    eco: 5 buffers inserted for drivers without a stronger cell
    eco: 535 nets to route again
    eco: incremental global route overflow 91
    eco: full global route overflow 2, limit 40
    eco: detailed route with 0 violations, 0 antenna nets
    eco: after repair, slow corner setup WNS -1.560 ns, hold WNS 0.111 ns
    eco: after repair, fast corner setup WNS 2.240 ns, hold WNS -0.000 ns
    eco: after repair, 74 pins over their slew limit, 48 over their load limit

=================================  ============  ============  ============  ======  ======
Top ECO, extracted                 Setup (slow)  Hold (slow)   Hold (fast)   Slew    Load
=================================  ============  ============  ============  ======  ======
Before the ECO (14a)               -1.091 ns     -0.277 ns     -0.126 ns     123     50
14b, setup repaired                -3.029 ns     +0.081 ns     +0.014 ns     57      40
14e, no setup repair (trial)       -1.560 ns     +0.111 ns     -0.000 ns     74      48
=================================  ============  ============  ============  ======  ======

No ``rebuffer`` cell is left on the reported paths. The worst setup path
is now the capture block's write enable, from
``u_resets/u_capture_at_core/q_reg`` to ``u_capture/port_wdata[47]_reg``
(-1.560 ns), which the whole-level reroute lengthened; the worst recovery
reads -0.206 ns. The setting is in the flow from the commit after this
run; the top's ECO and later stages must run again to use it.

Not run or not checked
----------------------

- The ECO's second round at the top, by the new setting (one round).
- Idle power on the final netlists: the simulation did not build (14c).
- The top's sign-off run with the corrected configuration: only structure
  and crossings were run again.
- The trial of 14e was not taken through the final stage, fill, GDS or
  sign-off, and its database is not the one signed off.
