Runs
====

Each row is one run of the flow or the bench that decided something. WNS
and TNS are setup at the slow corner with OCV. Hold, overflow and DRC wait
for the clock tree and routing.

====  ==========================  ============  =========  =========  ======  ========  =====  ===================  ================================
Run   Level                       Stage         WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Cell area (um2)      Record
====  ==========================  ============  =========  =========  ======  ========  =====  ===================  ================================
1     pitaya_erl                  RTL bench     n/a        n/a        n/a     n/a       n/a    n/a                  r01_bench_lag_offset.rst
2     erl_corr                    synthesis     n/a        n/a        n/a     n/a       n/a    192,666              r02_lanes.rst
3a    pitaya_erl (first mapping)  placement     -1.12      n/a        n/a     n/a       n/a    n/a                  r03_place.rst
3b    erl_corr                    placement     +0.003     0.000      n/a     n/a       n/a    192,666              r03_place.rst
3c    pitaya_erl                  placement     -0.025     -0.025     n/a     n/a       n/a    622,513              r03_place.rst
====  ==========================  ============  =========  =========  ======  ========  =====  ===================  ================================
