Top run 9: clearing the capture strips
======================================

Run 7 left the top with 365 overflowing edges on the global routes and
setup at -1.09 ns after the clock tree. This run found the causes in the
congestion report and the timing paths, tried each fix on a copy of the
tree-stage database at 4 threads, and then took the committed flow through
to the routed top.

Causes
------

Of the 365 overflowing edges, 180 carried nets of the capture memories'
read registers, and about 100 lay in the pin row of the window memory::

    violation type: Horizontal congestion
        srcs: net:u_capture/u_buffer1/net18880
        comment: capacity:0 usage:1 overflow:1
        bbox = (541.8000, 126.0000) - (548.1000, 132.3000)
    violation type: Horizontal congestion
        srcs: net:u_solver/u_window/_0__split614
        comment: capacity:0 usage:1 overflow:1
        bbox = (1801.8000, 69.3000) - (1808.1000, 75.7000)

The placer had put the read registers of ``u_buffer1`` east of the next
strip, so 48 wires from the memory crossed that strip on Metal5, the only
layer free over it. The window memory's tied bit-mask pins shared tie
cells eight at a time, and each tie net ran along the pin row, inside the
macro's edge, where global routing has no track.

The worst setup path after the tree ran through 32 ``rebuffer`` cells in
series, all within 20 um, which setup repair had strung onto one net of
the recursion (3.7 ns). The tree report also showed the ``clk_axi`` root
buffer driving 16 branches, against the kit's fanout of 8.

Trials
------

==========================================================  ========  ===========  ===========
Trial, each on the tree-stage database                      Overflow  Setup (ns)   Hold (ns)
==========================================================  ========  ===========  ===========
run 7 as it stood                                           365       -1.089       -0.056
read registers moved beside their pins (run 7's tree)       241       n/a          n/a
channels kept for routing, capture port above the strips,   145       -0.779       -0.695
one tie cell for each macro pin, test inputs freed,
rebuffer chains removed, buffers at every branch point
as above, branch-point buffers dropped, clock nets split    n/a       -0.580       -0.083
at eight loads, only close rebuffer pairs removed
==========================================================  ========  ===========  ===========

Buffers at every branch point (``-branching_point_buffers_distance``)
cured the 16-way root but left the ``clk_axi`` registers 1.67 ns apart,
so the flow splits any tree net over eight loads itself before balancing.
Removing every pair of rebuffer cells also removed repeaters on long wires,
so only pairs within 15 um are removed now.

The committed flow also fixes the capture read registers beside their
pins before placement and gives global routing every Metal5 track over the
strips.

Committed flow
--------------

``make pitaya_erl-final`` at 8 threads. Placement read setup -0.056 ns,
and scan fixed the 192 capture read registers again beside their pins.
After the tree::

    balance: clknet_0_clk_axi had 16 loads, now 2
    balance: sink arrivals 1.783 to 4.570 ns, middle 90% 3.998 to 4.396 ns
    remove_buffer_chains: 101 repair buffers in chains
    cts: slow corner setup WNS -0.477 ns, TNS -7.511 ns, hold WNS -0.331 ns
    cts: fast corner setup WNS 1.969 ns, TNS 0.000 ns, hold WNS -0.109 ns

The slow-corner hold miss is on ``clk`` to ``clk_axi`` paths into
``s_axi_rdata``, whose leaf the balancing delayed to 5.08 ns against a target
of 4.11 ns. Hold repair on the global routes takes it up.

=============================================  ========  ===========
Global routes                                  Overflow  Setup (ns)
=============================================  ========  ===========
full via stacks over the strips, Metal5 15%    87        -0.964
one row of cuts, Metal5 15%                    37        -1.146
one row of cuts, Metal5 15%, no region rule    32        n/a
one row of cuts, Metal5 0%                     5         -1.779
=============================================  ========  ===========

Setup is read on the global routes before repair. With Metal5 kept back by
0%, more wires take Metal5 and read slower on the global estimate. The
overflowing edges are all in the columns of the TopMetal1 straps over the
third and fourth strips or beside them.

Incremental global routing inside repair stopped on GRT-0232 while those 5
edges stood, so it now runs with ``-allow_congestion``. Repair of slew and
load on the global routes took 10 minutes and brought setup to -0.841 ns,
and setup repair then ran 30 minutes without finishing its first pass. The
top's route stage now repairs setup only in the ECO, on the extracted
routes.

With setup repair left out, slew and load repair on the global routes took
10 minutes and hold repair 5 (hold -0.804 ns before it, on scan paths
into the capture read registers). Spare groups went in (167 groups, 1,503
cells, 20,301 um2). The incremental global route that closes the repairs
then ran 20 minutes and stopped on the same congestion::

    spares: 167 groups, 1503 cells, 20301 um2
    [ERROR GRT-0232] Routing congestion too high.
    Error: route.tcl, 52 GRT-0232

That end of incremental routing now also carries on over congestion. The top
has no detailed routing from this run.

Stage databases
---------------

When the settings file changed only in routing settings, which no earlier
stage reads, the top's stage stamps up to the tree were renewed by hand and
their databases kept. The partition's route and ECO stages, rerun from the
committed flow after such a change, gave byte-identical databases and
views.

Rows under the capture memories
-------------------------------

The capture read registers were fixed before the floorplan cut the rows
under the macros, and ``cut_rows`` leaves whole any row that holds a placed
cell. The top's floorplan log showed 48 of these warnings::

    [WARNING ODB-0386] ROW_117 contains 1 placed instances and will not be cut.

Each whole row's Metal1 rails then ran through the capture memories, where
they would short to the memories' inner Metal1. A partition trial with the
same kind of fixed registers failed sign-off's LVS on exactly these rails.
The top's floorplan now cuts the rows before the pins script runs: the log
has no ODB-0386 warning, and the grid has no Metal1 rail over the strips.
The top was started again from its floorplan with this change.

Second attempt with the rows cut
--------------------------------

With the rows cut first, the first global route kept 9 overflowing edges
and read setup -0.841 ns and hold -0.678 ns before repair. Repair, spares
(166 groups, 1,494 cells, 20,180 um2) and the closing incremental route
now went through, and antenna repair inserted 298 diodes. Its own
incremental route then stopped on the same congestion::

    [INFO GRT-0015] Inserted 298 diodes.
    [ERROR GRT-0232] Routing congestion too high.
    Error: route.tcl, 58 GRT-0232

The next run must clear the last overflowing edges over the strips (for
example by wider channels between the strips or fewer strap crossings), or
let antenna repair carry on over them too. The top still has no detailed
routing.
