Partition run 4: scan, clock tree and routing
=============================================

``make erl_corr-route`` (8 threads) took ``erl_corr`` from the placed
database through three new stages: scan insertion and stitching
(``flow/scan.tcl``), the clock tree with setup and hold repair
(``flow/cts.tcl``), and global and detailed routing (``flow/route.tcl``).
Timing is at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-40 C, SRAMs at -55 C) in one session, with 5% OCV derates, 0.2 ns setup
and 50 ps hold uncertainty, and a hold repair margin of 50 ps. The port
budgets are set against the registers' mean clock arrival once the tree is
built.

Scan
----

Each of the 1,378 ``sg13g2_dfrbpq_1`` flops is rebuilt as an
``sg13g2_sdfrbpq_1`` under its own name and stitched by location into four
chains of 344 and 345 flops. Each chain owns a quarter of the flops sorted
by x, runs north through the west half of that column and back south
through the east half, and the scan ports are then placed beside the chain
ends. The scan enable is left free in the flow, so that repair buffers its
1,378 loads and hold repair covers the shift paths. The swap is done with
the database's own commands, which also work after the power grid.

Tie nets
--------

The placed partition had slew failures on every SRAM pin held by a
constant, which repair leaves alone because the net is constant::

    u_lags/g_256x48.u_macro/A_BM[0]         0.60    3.45   -2.86 (VIOLATED)

Synthesis gives each constant one tie cell, and one ``sg13g2_tiehi`` drove
221 pins. The scan stage now gives each group of eight neighbouring tied
pins a tie cell of its own (174 cells added), after which no pin breaks
the slew, capacitance or fanout limits.

Lag memory orientation
----------------------

The first global route overflowed on 1,682 edges, though only 23% of the
tracks were used::

    Metal2           59007         26720           45.28%             1 /  2 / 163
    Metal3           90968         32662           35.90%             3 /  0 / 948
    Metal4          150271         32040           21.32%             0 /  3 / 238
    Metal5          159130         13208            8.30%             3 /  1 / 333
    Total           459376        104630           22.78%             7 /  6 / 1682

Every congested cell lay over the lag memory, and its pins sat at x
693.21 um, on the die edge behind the macro. MYR90 had put the pin edge
east, so every lag net crossed 119 um of macro, where the Metal5 supply
stripes leave no horizontal track. The macro is now turned MXR90, with its
pins facing the lanes as the plan has it, and the floorplan check expects
MXR90. Global routing then had no overflow, and placed setup also read
0.32 ns better.

Results
-------

==========================  ==================  ==================
Figure                      MYR90               MXR90
==========================  ==================  ==================
Placed setup WNS            +0.003 ns           +0.326 ns
Scan setup WNS, TNS         -0.074, -0.588 ns   -0.382, -7.352 ns
Tree, slow setup WNS        +0.022 ns           +0.021 ns
Tree, slow and fast hold    +0.071, +0.059 ns   +0.053, +0.057 ns
Global route overflow       1,682               0
==========================  ==================  ==================

The scan stage does no setup repair, so its figures are before the tree's
repair. The tree has 258 buffers, 7 or 8 deep to the flops and 2 to the
SRAMs, with the SRAM clocks about 0.28 ns ahead of the flops. Hold repair
added 142 buffers. On the global routes setup read -0.374 ns, and repair
there brought it to -0.074 ns (TNS -0.310 ns) with hold at +0.058 ns slow
and +0.061 ns fast. Antenna repair put in 61 diodes over three rounds.

Detailed route
--------------

Detailed routing finished with no router violation in about 6 minutes on
8 threads. Antenna checking then found 19 nets over the ratio, and one
round of repair (24 diodes) and rerouting cleared them::

    route: antenna round 1, 19 nets
    route: detailed route with 0 violations, 0 antenna nets

On parasitics extracted by OpenRCX the SRAM input pins missed hold by up
to 31 ps at both corners, 80 to 90 ps worse than on the global routes::

    route: extracted, slow corner setup WNS 0.160 ns, TNS 0.000 ns, hold WNS -0.021 ns, TNS -0.034 ns
    route: extracted, fast corner setup WNS 1.770 ns, TNS 0.000 ns, hold WNS -0.031 ns, TNS -0.086 ns

    Startpoint: u_delay_control/wr_addr[0]_reg
    Endpoint:   u_delay/g_256x16.u_macro            -0.031   slack (VIOLATED)

The hold repair margin is therefore raised from 50 to 100 ps, in the tree
stage and on the global routes.

With the larger margin the tree stage added 181 hold buffers instead of
142, and the routed partition again has no router violation and no
antenna (17 nets took 27 diodes in one round). One SRAM input still misses
hold at the fast corner, where the delay line's write data reaches the
macro 0.26 ns after its clock, against a hold time of 0.25 ns and 50 ps of
uncertainty::

    route: extracted, slow corner setup WNS 0.108 ns, TNS 0.000 ns, hold WNS -0.016 ns, TNS -0.016 ns
    route: extracted, fast corner setup WNS 1.778 ns, TNS 0.000 ns, hold WNS -0.037 ns, TNS -0.037 ns

       0.193    0.725 ^ chain_q[8]_reg/Q (sg13g2_sdfrbpq_1)
       0.111    0.835 ^ u_delay/place3575/X (sg13g2_buf_1)
       0.003    0.838 ^ u_delay/g_256x16.u_macro/A_DIN[8] (RM_IHPSG13_2P_256x16_c2_bm_bist)
       0.250    0.876   library hold time
               -0.037   slack (VIOLATED)

That endpoint needs a hold repair on the extracted routes, which the flow
does not run yet.

==========================  ==================  ==================
Routed figure               hold margin 50 ps   hold margin 100 ps
==========================  ==================  ==================
Global route overflow       0                   0
Setup on global routes      -0.074 ns           -0.076 ns
Router violations           0                   0
Antenna nets                0                   0
Extracted setup, slow       +0.160 ns           +0.108 ns
Extracted hold, slow        -0.021 ns           -0.016 ns
Extracted hold, fast        -0.031 ns           -0.037 ns
Extracted hold TNS, fast    -0.086 ns           -0.037 ns
==========================  ==================  ==================

The route stage takes about 10 minutes on 8 threads, most of it in
detailed routing and the antenna round. Synthesis to placement takes about
a minute, scan 10 seconds and the tree 20 seconds.

Cell area without the macros grew from 201,862 um2 placed to 225,187 um2
with scan (12%), 234,693 um2 with the tree and repair, and 235,346 um2
routed. Utilization as sign-off counts it is 51.0% after the tree.

Not yet run: sign-off timing, decap, spares, fill, the track pitches that
the kit notes advise (the floorplan keeps the platform's tracks), and the
partition's views from the routed block.
