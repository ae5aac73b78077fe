Run 19: antenna ratios of the released GDS with a stricter deck
===============================================================

Sign-off's antenna check reads the LEF views: of a memory it sees only
the gate area and partial metal that the memory's LEF states, and the
kit's own antenna deck counts a gate as protected once any diffusion joins
its net, at whatever layer. Neither therefore sees a gate that a long
lower-metal wire reaches before its driver joins the net from a higher
layer. This run reads both released GDS files with a stricter copy of the
kit's deck, in which a layer's ratio is counted as zero only where a diode
joins the gate at that layer or below, and no net counts as protected as a
whole. The copy is written at run time by ``scripts/strict_antenna/run.sh``
(commit of this record); ``make strict-antenna-<level>`` runs it. It fails
on any gate over the rule's cumulative ratio of 200 (Ant.b).

The runs read the GDS files of release 1.0 (run 17): the top's
``final.gds`` (sha256 c4e578fa8c71) and the partition's (839bd3836d2c),
and then run 18's top (b9fc3d948a8e), in KLayout's deep mode.

19a: the layouts of runs 17 and 18
----------------------------------

================================  =====================  ==========================================================
Run                               Time                   Result
================================  =====================  ==========================================================
top GDS, stricter deck            40 min 40 s, 5.0 GB    26 gate shapes marked: 18 inside ``erl_corr`` at 220.1 to 265.6, 8 in the top's own cells at 200.5 to 209.3
partition GDS, stricter deck      7 min 41 s             the same 18 gate shapes at 220.1 to 265.6
partition GDS, the kit's deck     about 6 min            no marker
``make strict-antenna-erl_corr``  9 min                  FAIL, 18 gate shapes over 200 (the same 18)
run 18's top GDS, the script      39 min 45 s            FAIL, the same 26 gate shapes at the same ratios
================================  =====================  ==========================================================

A marker stands once in the cell that holds the gate, in that cell's own
coordinates, so the partition's 18 shapes stand for the same gates in
each of the four copies. Each marked gate is a pair of shapes, 0.56 and
0.985 um wide and 0.13 um long, 0.20 um2 in all, which is the gate area
that the memory's LEF gives each address and control pin (``ANTENNAGATEAREA
0.20085``).

The 9 gates in the partition lie inside the two-port memory
``u_delay/g_256x16.u_macro`` (R90, 4.8 to 141.77 um in x), 38 to 54 um in
from its pin edge, level with its address and control pins (780 to 834 um
in y). The layers that give the ratio, for the worst gate (265.6)::

    Metal1 0.9   Metal2 73.7   Metal3 5.3   Metal4 185.7   Metal5 and above 0

Metal2 holds the memory's own wiring (the LEF's partial metal area of 9.83
um2 is a ratio of 49), and Metal4 the routed wire to the pin. No diffusion
larger than 0.16 um2 (the deck's size of a diode) joins the net below
Metal5, so the driver joins from Metal5 or above. The kit's deck counts
that driver at every layer and passes the gate.

The top's own 8 shapes are 4 gates: inputs of three capture memories
(``u_capture/u_buffer1``, ``u_buffer2``, ``u_buffer3``) at 200.5, 209.3
and 207.4, and one register of the solver
(``u_solver/u_levinson/resp_wr_data[13]_reg``) at 200.8.

The first ``make strict-antenna-erl_corr`` failed with "no report
database": the deck reads a relative report path from the GDS's folder,
and KLayout logged the error and still exited 0. The script now passes
absolute paths and fails on any ``ERROR`` in KLayout's log; the second run
gave the result above.

19b: trial, a diode beside each memory input
--------------------------------------------

``runs/r19_memory_diodes.patch`` puts an ``sg13g2_antennanp`` beside each
input pin of each memory, clock pins and tied pins left out, before global
routing, as the route stage already does for the hardened blocks' pins.
The partition was rebuilt from its clock tree in a separate checkout with
the patch applied (its comment was reworded after the run),
``make THREADS=4 build/erl_corr/final.gds``, on a copy of run 18's
partition stages:

================================  ===================================  ===================================
Stage                             Run 18 (released layout)             19b (memory diodes)
================================  ===================================  ===================================
diodes                            none at memory pins                  189, 187 of them 20.9 to 104 um from their pin (median 25.9, beyond the 20 um pin-side halo); 2 on nets that repair then split off
global route                      overflow 0, setup -0.113 ns          overflow 0, setup -0.074 ns
detailed route                    0 violations; antenna 17, 1 nets     0 violations; antenna 3 nets
extracted (slow, fast hold)       setup +0.224 ns, hold +0.005 ns      setup +0.175 ns, hold +0.009 ns
ECO                               setup +0.202 ns, hold +0.024 ns      setup +0.194 ns, hold +0.027 ns; 1 driver made stronger
final                             setup +0.202 ns, hold +0.024 ns      setup +0.194 ns, hold +0.027 ns
stricter deck on the filled GDS   18 gate shapes over 200              no marker (7 min 29 s)
================================  ===================================  ===================================

Sign-off of the trial partition without the function checks, ``signoff run
-j 4 signoff/erl_corr.toml --only
placement,routing,antenna,drc,lvs,slack,clocks,electrical,corners,parasitics``
with an ``--out`` of its own: all 10 pass (``SIGNOFF PARTIAL``, 10 passed), setup +0.159
ns and hold +0.029 ns, cell area 244,240 um2 (the released partition: 243,373
um2), DRC in 852 s.

The patch also changes the partition's timing views (cell area and the
arcs' values), so the top's placement and every later stage would run
again, which did not fit in this run. The trial built only the partition.
At the top the same patch would put diodes at the capture and solver
memories' inputs, but not at the register marked at 200.8, which needs a
repair of its own. The release stays on run 17's layouts, and the item is
open in ``signoff/pending`` with the stricter check standing in.
