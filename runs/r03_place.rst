Placement run 3: both levels placed at 7.14 ns
==============================================

``make place`` (8 threads) took both levels through synthesis, floorplan,
power grid, global placement, repair and detailed placement. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV derates, 0.2 ns setup
uncertainty and placement parasitics, with ideal clocks.

Solver mapping
--------------

The first top placement read -1.12 ns. The worst paths were the solver's
accumulators and operand selection, where the default ABC script had left
ripple adders. The solver's modules are now mapped for depth (Booth
multipliers, Kogge-Stone carry trees, an ABC delay target of 5.0 ns), for
about 9,600 more cells at the top.

Partition views
---------------

The first views of ``erl_corr`` carried 3 to 4 ns of clock latency from the
unbuffered clock net before the tree, which showed at the top as a -0.65 ns
reset path. The views are now written with the clock net ideal and without
port drivers, one corner per session.

Result
------

=================  ==========  ===========  =====================
Level              WNS (ns)    TNS (ns)     core (um)
=================  ==========  ===========  =====================
erl_corr           +0.003      0.000        688.80 x 1,031.94
pitaya_erl         -0.025      -0.025       2,874.24 x 1,689.66
=================  ==========  ===========  =====================

Both are within the 5% of the period (-0.36 ns) that the trial netlist
allows. The top's worst path runs inside the solver's operand selection::

    Startpoint: u_solver/u_levinson/_38296_ (clk)
    Endpoint:   u_solver/u_levinson/select_r_index[4]_reg/D
         6.728   data arrival time
         6.703   data required time
        -0.025   slack (VIOLATED)

The placed partition is at 46.5% utilization counted as sign-off counts it,
since its core is sized for 54% after scan, repair and the clock tree (1.33
times the synthesized cell area). Not yet run: scan, clock tree, hold
repair, routing, decap and spares.
