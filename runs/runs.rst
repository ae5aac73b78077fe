Runs
====

Each row is one run of the flow or the bench that decided something. WNS
and TNS are setup at the slow corner with OCV. Hold is the worse of the
slow and fast corners once the clock tree is built. Cell area leaves out
the macros from run 4 on.

====  ==========================  ============  =========  =========  ======  ========  =====  ===================  ================================
Run   Level                       Stage         WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Cell area (um2)      Record
====  ==========================  ============  =========  =========  ======  ========  =====  ===================  ================================
1     pitaya_erl                  RTL bench     n/a        n/a        n/a     n/a       n/a    n/a                  r01_bench_lag_offset.rst
2     erl_corr                    synthesis     n/a        n/a        n/a     n/a       n/a    192,666              r02_lanes.rst
3a    pitaya_erl (first mapping)  placement     -1.12      n/a        n/a     n/a       n/a    n/a                  r03_place.rst
3b    erl_corr                    placement     +0.003     0.000      n/a     n/a       n/a    192,666              r03_place.rst
3c    pitaya_erl                  placement     -0.025     -0.025     n/a     n/a       n/a    622,513              r03_place.rst
4a    erl_corr (lags MYR90)       global route  n/a        n/a        n/a     1,682     n/a    n/a                  r04_scan_cts_route.rst
4b    erl_corr                    placement     +0.326     0.000      n/a     n/a       n/a    201,862              r04_scan_cts_route.rst
4c    erl_corr                    scan          -0.382     -7.352     n/a     n/a       n/a    225,187              r04_scan_cts_route.rst
4d    erl_corr (hold 50 ps)       clock tree    +0.021     0.000      +0.053  n/a       n/a    234,056              r04_scan_cts_route.rst
4e    erl_corr (hold 50 ps)       routed        +0.160     0.000      -0.031  0         0      234,695              r04_scan_cts_route.rst
4f    erl_corr (hold 100 ps)      clock tree    +0.021     0.000      +0.102  n/a       n/a    234,693              r04_scan_cts_route.rst
4g    erl_corr (hold 100 ps)      routed        +0.108     0.000      -0.037  0         0      235,346              r04_scan_cts_route.rst
4h    pitaya_erl (views of 4b)    placement     -0.052     -0.130     n/a     n/a       n/a    622,513              r04_scan_cts_route.rst
6a    erl_corr (spares, decap)    routed        +0.128     0.000      -0.033  0         0      240,624              r06_partition_final.rst
6b    erl_corr (ECO, 30 ps)       ECO           +0.127     0.000      +0.013  0         0      240,706              r06_partition_final.rst
6c    erl_corr (ECO, 60 ps)       ECO           -0.084     n/a        +0.071  0         0      n/a                  r06_partition_final.rst
6d    erl_corr (sign-off run)     sign-off      -0.318     -1.357     +0.053  n/a       0      240,992              r06_partition_final.rst
7a    pitaya_erl (620 um, 20 um)  global route  -4.116     n/a        -1.151  10,570    n/a    n/a                  r07_top_tree_congestion.rst
7b    pitaya_erl (balanced tree)  clock tree    -0.476     -3.178     -0.062  n/a       n/a    n/a                  r07_top_tree_congestion.rst
7c    pitaya_erl (900 um, 60 um)  global route  -1.153     n/a        -1.174  2,602     n/a    n/a                  r07_top_tree_congestion.rst
7d    pitaya_erl (900, 120 um)    global route  -2.982     n/a        -0.257  365       n/a    n/a                  r07_top_tree_congestion.rst
8a    erl_corr (max RC)           routed        +0.069     0.000      -0.029  0         0      n/a                  r08_partition_max_rc.rst
8b    erl_corr (max RC)           ECO           -0.131     n/a        -0.001  0         0      n/a                  r08_partition_max_rc.rst
8c    erl_corr (sign-off run)     sign-off      -0.131     -0.222     +0.002  n/a       0      242,378              r08_partition_max_rc.rst
9a    pitaya_erl (registers)      global route  n/a        n/a        n/a     241       n/a    n/a                  r09_top_capture_strips.rst
9b    pitaya_erl (channels)       global route  -2.335     n/a        -0.735  145       n/a    n/a                  r09_top_capture_strips.rst
9c    pitaya_erl (split, chains)  clock tree    -0.580     -11.444    -0.083  n/a       n/a    n/a                  r09_top_capture_strips.rst
9d    pitaya_erl (full vias)      global route  -0.964     n/a        -0.985  87        n/a    n/a                  r09_top_capture_strips.rst
9e    pitaya_erl (one cut row)    global route  -1.146     n/a        -0.790  37        n/a    n/a                  r09_top_capture_strips.rst
9f    pitaya_erl (Metal5 0%)      global route  n/a        n/a        n/a     3         n/a    n/a                  r09_top_capture_strips.rst
10a   erl_corr (port buffers)     routed        +0.366     0.000      -0.127  0         0      n/a                  r10_partition_rebuild_top_trials.rst
10b   erl_corr (two ECO rounds)   ECO           +0.360     0.000      +0.059  0         0      242,524              r10_partition_rebuild_top_trials.rst
10c   pitaya_erl (trial a)        global route  -0.855     -240.097   -0.713  21        n/a    n/a                  r10_partition_rebuild_top_trials.rst
10d   pitaya_erl (trial b, FIRM)  global route  -2.218     -271.203   -0.190  7         n/a    n/a                  r10_partition_rebuild_top_trials.rst
11a   erl_corr (sign-off run)     sign-off      +0.355     0.000      +0.061  n/a       0      242,520              r11_partition_signoff_top_columns.rst
11b   erl_corr (slew ECO)         ECO           +0.345     0.000      +0.046  0         0      n/a                  r11_partition_signoff_top_columns.rst
11c   erl_corr (sign-off run)     sign-off      +0.348     0.000      +0.047  n/a       0      242,790              r11_partition_signoff_top_columns.rst
11d   pitaya_erl (run 10 views)   global route  -10.596    -398.445   -0.804  415       n/a    n/a                  r11_partition_signoff_top_columns.rst
11e   pitaya_erl (columns)        global route  -2.168     -268.002   -0.343  0         n/a    n/a                  r11_partition_signoff_top_columns.rst
11f   pitaya_erl (hold -0.4)      routed        -1.221     -85.966    -0.329  0         0      n/a                  r11_partition_signoff_top_columns.rst
12a   pitaya_erl (ECO trial)      ECO repair    -0.753     n/a        +0.062  n/a       n/a    n/a                  r12_top_eco.rst
12e   pitaya_erl (ECO reroute)    ECO routing   n/a        n/a        n/a     3,655     n/a    n/a                  r12_top_eco.rst
13a   erl_corr (clean rebuild)    sign-off      +0.348     0.000      +0.047  n/a       0      242,790              r13_rebuild_top_route_repair.rst
13b   pitaya_erl (setup at GR)    global route  -2.237     -125.975   -0.497  0         n/a    n/a                  r13_rebuild_top_route_repair.rst
13c   pitaya_erl (hold -0.6)      routed        -2.445     -131.196   -0.287  0         0      n/a                  r13_rebuild_top_route_repair.rst
13d   pitaya_erl (ECO round 1)    ECO routing   n/a        n/a        n/a     155       n/a    n/a                  r13_rebuild_top_route_repair.rst
13e   pitaya_erl (no chains)      global route  -1.293     -89.371    -0.259  0         n/a    n/a                  r13_rebuild_top_route_repair.rst
14a   pitaya_erl (no chains)      routed        -1.091     -61.180    -0.277  0         0      n/a                  r14_top_to_gds.rst
14b   pitaya_erl (one round)      ECO           -3.029     n/a        +0.014  3         0      n/a                  r14_top_to_gds.rst
14d   pitaya_erl (sign-off run)   sign-off      -3.024     -150.8     -0.020  n/a       0      885,583              r14_top_to_gds.rst
15a   erl_corr (54% outline)      sign-off      +0.204     0.000      +0.027  n/a       0      243,373              r15_outline_tree_reset.rst
15b   pitaya_erl (tree trial)     clock tree    -0.516     -21.441    +0.076  n/a       n/a    n/a                  r15_outline_tree_reset.rst
15c   pitaya_erl (new RTL)        clock tree    -0.008     -0.008     +0.083  n/a       n/a    n/a                  r15_outline_tree_reset.rst
15d   pitaya_erl (new RTL)        global route  -0.149     -4.758     -0.311  0         n/a    n/a                  r15_outline_tree_reset.rst
15e   pitaya_erl (plain ports)    routed        +0.250     0.000      -0.007  0         0      n/a                  r15_outline_tree_reset.rst
15f   pitaya_erl (one round)      ECO           +0.063     n/a        +0.062  156       0      n/a                  r15_outline_tree_reset.rst
15g   pitaya_erl (early run)      sign-off      +0.067     0.000      +0.070  n/a       n/a    858,489              r15_outline_tree_reset.rst
15h   pitaya_erl (full run)       sign-off      +0.067     0.000      +0.059  n/a       0      858,489              r15_outline_tree_reset.rst
15k   erl_corr (release run)      sign-off      +0.204     0.000      +0.027  n/a       0      243,373              r15_outline_tree_reset.rst
16c   pitaya_erl (45 um columns)  clock tree    -0.003     -0.003     +0.095  n/a       n/a    n/a                  r16_collar_columns.rst
16d   pitaya_erl (45 um columns)  global route  -0.116     -1.791     -0.207  26        n/a    n/a                  r16_collar_columns.rst
16e   pitaya_erl (45 um columns)  routed        +0.115     0.000      -0.010  0         0      n/a                  r16_collar_columns.rst
16f   pitaya_erl (held ECO)       ECO           +0.114     n/a        +0.064  0         0      n/a                  r16_collar_columns.rst
16g   pitaya_erl (early run)      sign-off      +0.118     0.000      +0.069  n/a       n/a    n/a                  r16_collar_columns.rst
16i   pitaya_erl (full run)       sign-off      +0.118     0.000      +0.069  n/a       0      854,920              r16_collar_columns.rst
17a   pitaya_erl (leaf buffers)   ECO           +0.114     n/a        +0.056  0         0      n/a                  r17_leaf_buffers.rst
17b   pitaya_erl (early run)      sign-off      +0.118     0.000      +0.035  n/a       n/a    n/a                  r17_leaf_buffers.rst
17d   erl_corr (release run)      sign-off      +0.204     0.000      +0.027  n/a       0      243,373              r17_leaf_buffers.rst
17g   pitaya_erl (release run)    sign-off      +0.118     0.000      +0.035  n/a       0      855,138              r17_leaf_buffers.rst
18    both (clean checkout)       ECO           +0.114     n/a        +0.057  0         0      n/a                  r18_clean_checkout.rst
18r   erl_corr (release run)      sign-off      +0.204     0.000      +0.027  n/a       0      243,373              r18_clean_checkout.rst
18s   pitaya_erl (release run)    sign-off      +0.118     0.000      +0.037  n/a       0      855,127              r18_clean_checkout.rst
19a   both (stricter antenna)     GDS           n/a        n/a        n/a     n/a       n/a    n/a                  r19_strict_antenna.rst
19b   erl_corr (memory diodes)    sign-off      +0.159     n/a        +0.029  0         0      244,240              r19_strict_antenna.rst
20a   pitaya_erl (ECO repeat)     ECO legal     n/a        n/a        n/a     n/a       n/a    n/a                  r20_antennas_eco_repeat.rst
20b   erl_corr (short tie nets)   sign-off      +0.182     0.000      +0.047  n/a       0      245,630              r20_antennas_eco_repeat.rst
20c   erl_corr (aimed repair)     sign-off      +0.231     0.000      +0.024  n/a       0      246,769              r20_antennas_eco_repeat.rst
20d   pitaya_erl (on 20b)         global route  -0.097     -3.208     -0.296  12        n/a    n/a                  r20_antennas_eco_repeat.rst
20d   pitaya_erl (on 20b)         routed        +0.073     0.000      -0.131  0         0      n/a                  r20_antennas_eco_repeat.rst
20d   pitaya_erl (on 20b)         ECO round 1   +0.065     n/a        +0.025  0         0      n/a                  r20_antennas_eco_repeat.rst
20g   pitaya_erl (on 20c)         global route  -0.104     -0.462     -0.109  31        n/a    n/a                  r20_antennas_eco_repeat.rst
20g   pitaya_erl (on 20c)         routed        -0.015     -0.015     -0.079  0         0      n/a                  r20_antennas_eco_repeat.rst
20h   pitaya_erl (halo diodes)    global route  -0.110     -1.138     -0.270  4         n/a    n/a                  r20_antennas_eco_repeat.rst
20h   pitaya_erl (halo diodes)    routed        +0.123     0.000      -0.032  0         0      n/a                  r20_antennas_eco_repeat.rst
20h   pitaya_erl (halo diodes)    final         +0.141     0.000      +0.054  0         0      n/a                  r20_antennas_eco_repeat.rst
21d   erl_corr (make signoff)     sign-off      +0.231     0.000      +0.024  n/a       0      246,769              r21_status_capture_reset.rst
21b   pitaya_erl (status mends)   global route  -0.076     -0.748     -0.166  2         n/a    n/a                  r21_status_capture_reset.rst
21b   pitaya_erl (status mends)   routed        -0.130     -0.267     -0.019  0         0      n/a                  r21_status_capture_reset.rst
21c   pitaya_erl (sizing, swaps)  ECO           -0.042     n/a        +0.060  0         0      n/a                  r21_status_capture_reset.rst
21d   pitaya_erl (weak driver)    ECO           +0.206     n/a        +0.060  0         0      n/a                  r21_status_capture_reset.rst
21d   pitaya_erl (make signoff)   sign-off      +0.209     0.000      +0.054  n/a       0      877,066              r21_status_capture_reset.rst
22a   erl_corr (tie cells, halo)  sign-off      +0.304     0.000      +0.047  n/a       0      243,855              r22_partition_utilization.rst
22a   pitaya_erl (on 22a)         global route  -0.216     -6.542     -0.185  0         n/a    n/a                  r22_partition_utilization.rst
22a   pitaya_erl (on 22a)         routed        -0.006     -0.006     -0.034  0         0      n/a                  r22_partition_utilization.rst
22a   pitaya_erl (two rounds)     ECO           +0.140     n/a        +0.065  0         0      n/a                  r22_partition_utilization.rst
22b   pitaya_erl (third round)    ECO           +0.140     n/a        +0.065  0         0      n/a                  r22_partition_utilization.rst
22b   pitaya_erl (make signoff)   sign-off      +0.140     0.000      +0.040  n/a       0      871,416              r22_partition_utilization.rst
23    erl_corr (clean clone)      sign-off      +0.304     0.000      +0.047  n/a       0      243,855              r23_clean_checkout.rst
23    pitaya_erl (clean clone)    sign-off      +0.140     0.000      +0.040  n/a       0      871,416              r23_clean_checkout.rst
====  ==========================  ============  =========  =========  ======  ========  =====  ===================  ================================
