Partition run 8: repair at sign-off's RC corners
================================================

Run 6 left the partition at setup -0.318 ns in sign-off, where the flow's
own extraction had read -0.084 ns. The flow extracted at nominal RC for
both corners, while sign-off times the slow corner at maximum RC and the
fast corner at minimum RC. The ECO therefore stopped repairing paths that
sign-off still failed.

Changes
-------

The flow now extracts once at nominal RC and writes a scaled copy of the
SPEF for each corner (``flow/scale_spef.py``), 1.12 times every resistance
and capacitance at the slow corner and 0.88 at the fast corner. The route,
ECO, final and view stages all read those copies. In the same run:

- Synthesis keeps the words of a register array apart (``memory
  -nowiden``), so the ten 12-bit ``tap`` registers keep their names and
  the ``rtl`` check pairs them.
- Scan chains no longer end on a register that drives a port, so no
  scan output is an alias of another output port in the netlist.
- Each tied macro pin has a tie cell of its own.
- The ECO reroutes every net whose pins changed, and repairs to 80% of
  each load limit and 90% of each slew limit.

Flow figures
------------

``make views`` on the flow of commit 244f98e, 8 threads:

====================  ==========  ==========  ==========  ==========
Stage                 Setup slow  Hold slow   Setup fast  Hold fast
====================  ==========  ==========  ==========  ==========
clock tree            +0.027      +0.107      +1.441      +0.098
routed, extracted     +0.069      -0.008      +1.567      -0.029
ECO, extracted        -0.131      +0.137      +1.564      -0.001
====================  ==========  ==========  ==========  ==========

The ECO's hold repair (60 ps margin) cost the lag memory's read path its
setup margin, and the wires it rerouted came out longer than repair had
estimated.

Sign-off
--------

``signoff run signoff/erl_corr.toml --record``::

    OPEN  electrical   21 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_lags/g_256x48.u_macro/A_DOUT[29] 77.07 fF (at most 64)
        fail port_buffers: 59 ports meet logic with no buffer or pad
        between: chain_out_data[0], chain_out_data[10], ...
    OPEN  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -0.13111 ns (at least 0),
        u_lags/g_256x48.u_macro/A_DOUT[43] to u_lags/rdata[43]_reg/D;
        2 of 2942 endpoints miss

The flow's slow-corner slack after the ECO (-0.131 ns) now equals sign-off's
to the picosecond. The ``rtl`` check passes, and failed only on its
leftover pending row, which is removed.

=====================  ============  ============
Figure                 Run 6         Run 8
=====================  ============  ============
Setup slack (ns)       -0.318        -0.131
Failing endpoints      12            2
Hold slack (ns)        +0.053        +0.002
Clock latency (ns)     1.354         1.358
Clock skew (ns)        0.188         0.185
Cell area (um2)        240,992       242,378
Power (mW)             29.2          29.2
IR drop                0.046%        0.045%
Lines, branches        98.8%, 97.9%  98.8%, 97.9%
Mutants caught         86.7%, 85.0%  86.7%, 85.0%
=====================  ============  ============

What is still open
------------------

- Both remaining misses sit on the lag memory's read path. Its read
  registers stand far from the output pins, so ``A_DOUT[29]`` drives
  77 fF and ``A_DOUT[43]`` misses setup. The fix is to fix the read
  registers beside the pins before placement, as the top does for its
  capture memories.
- ``port_buffers`` is a new item in this version of sign-off. The flow
  buffers no port at either level yet.
- Hold at the fast corner passes by 2 ps only.
- ``make check-physical-erl_corr``: decap 9.01%, spares 2.21% (worst row
  point 122.8 um from a group), utilization 52.2% against the planned 54%.
