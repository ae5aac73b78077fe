Pitaya-ERL plan
===============

Pitaya-ERL finds echo reflections for the canceller of a full-duplex cable
node. Every update takes 2,048 pairs of transmit and receive samples,
correlates them, solves the 32-tap Toeplitz normal equations of 63
half-overlapping windows of a 1,024-lag response by Levinson recursion, and
sends you at most 16 tap clusters on a valid/ready link. The block is built
in IHP SG13G2 for 140 MHz. The top level, ``pitaya_erl``, holds four copies
of one hardened correlator partition, ``erl_corr``, and the design has about
76,000 cells and 14 SRAM macros.

This document is the specification. What you see at the ports and registers
is given in the interface specification (``doc/interface.rst``). The
reference model (``model/erl_model.py``) implements the numerics below, and
the RTL must match it bit for bit.


Update sequence
---------------

You start an update by writing ARM to the control register. The arm is
accepted only in the idle phase, which begins after the handshake of the
previous update's last cluster word. Any other arm is dropped and raises a
sticky status bit. After an accepted arm the block runs these phases in
order.

=========  ==========================================================  ======================
Phase      Work                                                        Cycles at 10 lanes
=========  ==========================================================  ======================
Capture    the next 2,048 admitted pairs are stored, two to a word     set by the capture rate
Correlate  26 passes over the capture buffer                           26 x 2,091 = 54,400
Recursion  63 windows, each solved to order 32                         about 71,700
Pick       1,024 taps thresholded into runs, 16 largest kept           about 1,100
Output     a header word and up to 16 cluster words                    about 20
=========  ==========================================================  ======================

The update budget runs from the cycle in which the core stores pair 2047 to
the handshake of the last cluster word, with ``clus_ready`` held high. It
must not exceed 170,000 core cycles (1.21 ms). The workload run measures
127,055 cycles. A pass is 2,048 samples plus at most 60 cycles of fill,
drain and write-back, and the stream leaves at least 40 idle cycles between
passes. The order-32 step of the recursion (m = 31, divide included) must
not exceed 58 cycles. With the radix-4 divider and the forward error
registered before its square it takes 51. An update whose r[0] check fails
leaves the correlate phase after pass 0 and goes straight to the output
phase, where it sends the header alone. The node asks for one update every
10 ms.

The number of passes is ceil(256 / LANES). Fewer than 8 lanes gives 37 or
more passes, which breaks the budget unless recursion overlaps correlation,
so LANES may be 8, 9 or 10. It is set to 10, as the section on size
explains.


Units
-----

===========================  ===========================================================================
Instance                     Contents
===========================  ===========================================================================
``u_corr0`` to ``u_corr3``   ``erl_corr``, hardened, with LANES 12x12 multiply-accumulate lanes, delay line, lag results and BIST collars
``u_capture``                asynchronous FIFO from ``clk_cap``, word packer and capture buffer
``u_stream``                 reads the capture buffer and drives the chain and the broadcast
``u_solver``                 autocorrelation, normalization, recursion and window memory
``u_picker``                 response memory, threshold and cluster selection
``u_link``                   registered valid/ready output with a skid buffer
``u_axi``                    AXI4-Lite slave in ``clk_axi``
``u_control``                update sequence, register file and clock-gate enables
``u_clocks``                 seven clock gates on the spine
``u_resets``                 reset synchronizers and the core units' release stages
``u_mbist``                  March C- controller for the 14 macros
===========================  ===========================================================================

The lane count is the constant ``LANES`` in the package ``erl_pkg``, and the
partition is instantiated without a parameter override.

Capture
~~~~~~~

The write side of the capture FIFO runs on ``clk_cap``. It admits a pair when
``cap_valid`` is high, the capture-enable level from control (synchronized to
``clk_cap``) is high, and its own count of pairs admitted since that level
rose is below 2,048. Every other valid pair is dropped and counted in a
16-bit Gray counter that is read in the core domain. The FIFO has 8 entries
of 24 bits with Gray pointers. The count and the pointers cross through three
flops. A reset of one side clears its count or pointer at once, which Gray
code does not protect, but the same reset reaches the other side through two
flops and clears or holds it there first. The core's copy of the count reads
0 while that clear is active. The read side packs two pairs into each
48-bit word and writes words 0 to 1023 into the four buffer macros. Word w is
in buffer w >> 8 at address w & 255, with pair 2w in bits 23:0 and pair
2w + 1 in bits 47:24. When word 1023 is stored, control drops the
capture-enable level, so no pair from after the capture waits in the FIFO
for the next update.

Correlation
~~~~~~~~~~~

In pass j (0 to 31) the stream reads the whole buffer with k0 = j x LANES. It
sends rx[n] on the broadcast to all four partitions and tx[n - k0] into the
chain of ``u_corr0``, with tx of a negative index sent as zero. It also sends
the undelayed tx[n] to the solver, with the same timing. The broadcast, the
chain input and the solver's copy pass through the same number of registers.

Each partition delays its chain by 256 broadcast samples and passes it east,
so partition p sees tx[n - 256p - k0]. The 256 is counted from one
partition's chain input flop to the next partition's chain input flop, and
the delay-line read address is offset by the registers on that path. Lane i
multiplies the broadcast by the chain sample taken i valid cycles earlier and
accumulates lag 256p + k0 + i over the pass in at least 35 bits. After the
pass the lane writes its sum, sign-extended to 48 bits, to address k0 + i of
the lag memory. A lane whose address would be 256 or more neither writes nor
is read, which matters only for 9 or 10 lanes.

Every tap reads zero until it holds a sample of the current pass. A count of
samples from the pass's first flag is compared with the tap's depth, which is
256 less the registers around the delay macro for the delay line, i for
lane i, and k for autocorrelation lag k. The two ports of the delay line are
never on one address in one cycle, because the macro has no collision
handling.

Solver
~~~~~~

During passes 0 to 7 the solver forms autocorrelation lags 4j to 4j + 3 in
pass j from a 32-sample shift register of the undelayed tx, using its four
16x16 multipliers. After pass 0 it checks r[0]. After pass 31 it normalizes,
applies the bias correction and runs the recursion window by window, reading
the lag memories through ``lag_rd_*``. Its iterative divider takes a
numerator of up to 30 bits and a 15-bit divisor and gives a 16-bit quotient.
The vectors rn[1..31], f[0..31] and x[0..31] (about 1,600 flops) are held in
registers with four-wide operand selection. The window memory holds the
normalized and corrected cross-correlation as a ring by lag, in word
(lag >> 2) & 63, so the next window is loaded while the current one is
solved. Each window's taps go to the picker as they are finished.

Picker and link
~~~~~~~~~~~~~~~

The picker writes the stitched taps to the response memory, scans the 1,024
taps against the threshold, keeps the 16 largest clusters and streams the header and the
cluster words to the link. The link registers them onto ``clus_*`` through a
skid buffer at full throughput. The update ends at the handshake of the word
with ``clus_last``.


Numerics
--------

The rules in this section are binding. The reference model implements them,
and any difference between the model and the RTL is a fault of the RTL.

Notation
~~~~~~~~

All products are exact integers before rounding. ``>>>`` is an arithmetic
shift to the right.

::

   rnd(v, s) = (v + 2^(s-1)) >>> s          round half up
   sat16(v)  = min(max(v, -32768), 32767)

Samples and correlation
~~~~~~~~~~~~~~~~~~~~~~~

A pair carries tx in ``cap_data[23:12]`` and rx in ``cap_data[11:0]``, both
12-bit two's complement. Samples are numbered n = 0 to 2047 within an update.

::

   xc[k] = sum over n = 0..2047 of rx[n] * tx[n-k]     k = 0..1023
   r[k]  = sum over n = 0..2047 of tx[n] * tx[n-k]     k = 0..31

A transmit sample of negative index is zero. Both sums are exact and fit in 35
bits signed, and lag words are sign-extended to 48 bits.

r[0] check
~~~~~~~~~~

If r[0] is below R0_MIN = 65,536, the update ends after pass 0 with status
R0_LOW. The cluster list is empty and the response memory is not written, so
it keeps its previous content.

Normalization
~~~~~~~~~~~~~

Let p be the position of the most significant one of r[0] (p >= 16 after the
check).

::

   sh      = p - 14
   m0      = r[0] >> sh                       in [2^14, 2^15)
   inv     = floor((2^29 - 1) / m0)           from the divider
   norm(v) = sat16(rnd(sat16(v >>> sh) * inv, 15))

``norm`` gives Q1.14 (value / 2^14). The normalized autocorrelation is
rn[0] = 16384 by definition and rn[k] = norm(r[k]) for k = 1 to 31.

Bias correction
~~~~~~~~~~~~~~~

Lag k of the cross-correlation sums only 2048 - k products, so a distant echo
reads weaker than its gain. Each lag is scaled by sc[k], which is Q1.14
unsigned and lies in [16384, 32768).

::

   d        = 2048 - 32 s                     s = 0..31
   BASE[s]  = (2^25 * 2 + d) // (2 d)                          round(2^25 / d)
   SLOPE[s] = (2^25 * 2 + d - 32) // (2 (d - 32)) - BASE[s]    round(2^25 / (d - 32)) - BASE[s]
   sc[k]    = BASE[k >> 5] + ((SLOPE[k >> 5] * (k & 31)) >> 5)
   y[k]     = sat16(rnd(norm(xc[k]) * sc[k], 15))             Q2.13

``//`` is integer division rounding down, so both tables round to nearest
with halves up. The tables come out as follows.

==  =====  =====  ==  =====  =====  ==  =====  =====  ==  =====  =====
s   BASE   SLOPE  s   BASE   SLOPE  s   BASE   SLOPE  s   BASE   SLOPE
==  =====  =====  ==  =====  =====  ==  =====  =====  ==  =====  =====
0   16384  260    8   18725  340    16  21845  465    24  26214  673
1   16644  269    9   19065  353    17  22310  485    25  26887  707
2   16913  277    10  19418  366    18  22795  507    26  27594  746
3   17190  286    11  19784  381    19  23302  529    27  28340  787
4   17476  296    12  20165  395    20  23831  554    28  29127  832
5   17772  307    13  20560  412    21  24385  581    29  29959  881
6   18079  317    14  20972  428    22  24966  609    30  30840  935
7   18396  329    15  21400  445    23  25575  639    31  31775  993
==  =====  =====  ==  =====  =====  ==  =====  =====  ==  =====  =====

Levinson recursion
~~~~~~~~~~~~~~~~~~

Window w (0 to 62) covers lags L = 16w + i for i = 0 to 31, with right-hand
side b[i] = y[16w + i] and r = rn. The forward vector f is Q4.11 and the
solution x is Q2.13. The recursion starts at order 1 with f = [2048] and
x = [b[0]]. Step m, for m = 1 to 31, takes the order from m to m + 1, so the
order-32 step is m = 31. Inside a step, f and x read as zero outside indices
0 to m - 1.

1. Forward error ``ef = sat16(rnd(sum over i = 0..m-1 of r[m-i] * f[i], 11))``, Q1.14.
2. Solution error ``ex = sat16(rnd(sum over i = 0..m-1 of r[m-i] * x[i], 14))``, Q2.13.
3. ``d = 16384 - rnd(ef * ef, 14)``. If d <= D_FLOOR = 1024, the window is
   flagged and the recursion stops.
4. ``q = floor(2^25 / d)``, Q4.11 in [2048, 32767], from the divider.
5. ``beta = -sat16(rnd(ef * q, 14))``, Q4.11.
6. For i = 0 to m, ``fn[i] = rnd(q * f[i] + beta * f[m-i], 11)``. If any fn[i]
   lies outside [-32768, 32767], the window is flagged and the recursion
   stops. f is not saturated.
7. ``mu = sat16(b[m] - ex)``, Q2.13.
8. For i = 0 to m, ``xn[i] = sat16(x[i] + rnd(mu * fn[m-i], 11))``.
9. f = fn and x = xn, both now of length m + 1.

The window's taps are taps[i] = x[i] for i = 0 to 31, Q2.13. A flagged
window's taps are all zero. The floor in step 3 keeps the reciprocal in
range, and the check in step 6 catches a forward vector that grows past its
format over many steps although every single step passes the floor. A single
transmit tone makes the autocorrelation rank 2, so flagged windows are an
ordinary result. The forward recursion (steps 1, 3 to 6) depends only on
rn, which every window shares, so a flag always covers all 63 windows of an
update, and the flagged-window count reads 0 or 63.

Response stitching
~~~~~~~~~~~~~~~~~~

Window w writes taps i = 8 to 23 to lags 16w + i. Window 0 also writes
i = 0 to 7, and window 62 also writes i = 24 to 31. This gives 1,024 taps of
16 bits. Response memory word a (0 to 255) holds lags 4a to 4a + 3, with lag
4a + j in bits 16j + 15 to 16j.

Picker
~~~~~~

The threshold T is the 16-bit unsigned THRESHOLD register, copied at the
accepted arm.

- A tap is on when ``|tap| >= T``, with ``|tap|`` taken as a 16-bit unsigned
  value, so ``|-32768|`` = 32768. T = 0 is legal and turns every lag on.
- A cluster is a maximal run of consecutive on lags, scanned from lag 0 to
  1023. A run longer than 64 taps is cut into pieces of 64 from its start,
  and the remainder is the last piece.
- Each cluster has a start lag (10 bits), a length of 1 to 64 and a peak, the
  largest ``|tap|`` in it (16 bits unsigned).
- The 16 clusters with the largest peaks are kept. On equal peaks the lower
  start lag wins.
- The kept clusters are sent in ascending order of start lag.

The header and cluster word formats are in the interface specification.


Memories
--------

=============================  ====================================  =====  ===================  ===============================================
Wrapper instance               Macro                                 Count  Clock                 Use
=============================  ====================================  =====  ===================  ===============================================
``u_corr0..3/u_delay``         ``RM_IHPSG13_2P_256x16_c2_bm_bist``   4      partition gate        transmit delay line
``u_corr0..3/u_lags``          ``RM_IHPSG13_1P_256x48_c2_bm_bist``   4      partition gate        lag results
``u_capture/u_buffer0..3``     ``RM_IHPSG13_1P_256x48_c2_bm_bist``   4      misc gate             capture buffer
``u_solver/u_window``          ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      solver gate           normalized cross-correlation, current and next window
``u_picker/u_response``        ``RM_IHPSG13_1P_256x64_c2_bm_bist``   1      response gate         response for readback
=============================  ====================================  =====  ===================  ===============================================

Every macro sits inside a wrapper, and the macro instance inside every
wrapper is named ``u_macro`` (for example ``u_capture/u_buffer2/u_macro``).
The single-port wrapper is ``erl_sram_1p`` (256x48, 64x64 and 256x64) and the
two-port wrapper is ``erl_sram_2p``. The wrappers tie A_DLY and B_DLY to 1,
connect BIST_CLK to the wrapper clock and tie BIST_BM to all ones. The word
read at edge k appears after edge k + 1 and holds until the next read.

The macros' clock-to-output at the slow corner is 5.0 to 5.4 ns of the
7.14 ns period. DOUT therefore goes straight into a register at the macro's
pins with no logic in between, and the clock tree must not clock a macro
later than the register that captures its output.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

=============  ==================  ===============================================
Clock          Frequency           Relation
=============  ==================  ===============================================
``clk``        140 MHz, 7.14 ns    core
``clk_axi``    70 MHz, 14.28 ns    divided by 2 from ``clk``, rising edges aligned
``clk_cap``    100 MHz, 10 ns      asynchronous to both
=============  ==================  ===============================================

Because ``clk_axi`` is synchronous to ``clk``, paths between the AXI unit and
the core are ordinary timed paths. Only the capture unit (its FIFO and drop
counter) and the reset synchronizers cross between asynchronous clocks.

Clock gates
~~~~~~~~~~~

Seven gates sit on the spine in ``u_clocks``. Each one is ``erl_clock_gate``,
an enable register on the rising edge of ``clk`` followed by the kit cell
``sg13g2_slgcp_1`` with GATE = enable | ``mbist_en`` and SCE = ``test_mode``.
The enable register sits beside the gate because the gate's clock arrives
about one tree insertion delay earlier than the registers that set the
enable.

====================  ===============  ===========================================================================
Gate                  Enable           Clocks
====================  ===============  ===========================================================================
partition 0 to 3      ``en_corr``      one gate for each ``u_corr`` partition
solver                ``en_solver``    ``u_solver`` and its window memory
misc                  ``en_misc``      stream, capture read side and buffer, picker logic, link, BIST controller
resp                  ``en_resp``      response memory and its output register
====================  ===============  ===========================================================================

Control raises an enable at least 3 cycles before the unit must act and drops
it only after the unit reports done. Update control, the register file, the
AXI unit and the capture FIFO's write side are not gated. An AXI read in the
response range opens the response gate for the access, so that you can read
the response between updates.

Clock tree
~~~~~~~~~~

The top's tree is set by the partitions. Each partition's registers sit a
partition's own latency behind its clock pin (1.20 ns at the slow corner in
the partition's view of run 15), and its pin sits behind a gate beside it.
The top's registers are then delayed to meet the partitions' registers, so
that paths across the partition boundary see little skew. The planned
figures below are the slow corner on the placement estimates of run 15's
tree stage. Beside them are the same points on run 17's final database,
timed by OpenSTA at the slow corner with the ``func`` constraints and the
extraction at maximum RC. The partition registers are taken from both final
netlists linked flat, and the pins from the top with the partition's
Liberty view.

==================================================  ============  ==========================================
Stage                                               Planned (ns)  Run 17, final (ns)
==================================================  ============  ==========================================
``clk`` port and root buffer ``clkbuf_0_clk``       0.73          0.57
nine levels of the H-tree (``sg13g2_buf_8``)        about 2.0     1.79 to 1.81, leaf buffers 1.99 to 2.33
partition gate and its wire to the clock pin        2.98 to 3.68  2.74 to 3.06
partition registers, the pin plus 1.20 ns           4.18 to 4.88  4.00 to 4.55, medians the pin plus 1.43 ns
balancing target, median register                   4.22          4.17
==================================================  ============  ==========================================

The measured median is taken over the 10,986 register clock pins on ``clk``
in both netlists.

The ungated top registers arrive at about 2.0 ns from the tree alone, so
about 2.2 ns of balancing delay goes in front of them. The delay stands as
high in the tree as its sinks allow, so that registers share it. With 5%
OCV a delay that two registers do not share costs them about 10% of it in
setup or hold, which is about 0.4 ns for 4 ns of clock path of their own.
Chains in front of each leaf, as in runs 7 to 14, cost that on most paths
between top registers. The gate cell (``sg13g2_slgcp_1``, the kit's only
size) takes about 0.6 ns to drive a partition's clock pin, and the long
wire to ``u_corr0``'s gate adds about 0.7 ns. In run 17 the gate takes
0.73 ns, and ``u_corr0``'s pin is reached 0.33 ns after ``u_corr3``'s. A
stronger buffer behind each gate would shorten the tree, which has not been
tried.

Sign-off times the slow corner at maximum RC and the fast corner at minimum
RC. The flow reads one nominal extraction scaled by 1.12 and 0.88 for those
corners, and its placement and tree estimates take the same factors. Its
final slack matched sign-off's within 5 ps in run 14 (-3.029 against
-3.024 ns), so the flow's scaled reading is the one that sign-off matches.
Flat timing (``scripts/flat_timing.sh``) reads the same scaled files.

Resets
~~~~~~

Each clock has its own active-low reset. Each reset is asserted
asynchronously at its port and is released through synchronizers in
``u_resets``.

=================  ==========================================  ===========================================================================
From               Synchronizer                                Resets
=================  ==========================================  ===========================================================================
``rst_n``          core reset synchronizer in ``clk``          the core units' release stages, with asynchronous assertion
``rst_n``          two flops in ``clk_axi``                    ``core_down``, which holds the three AXI readies low
``rst_n``          two flops in ``clk_cap``                    the FIFO write side and its drop counter
``rst_n``          three flops in ``clk``                      the core-side handshake flops that the AXI unit samples, synchronously
``rst_axi_n``      two flops in ``clk_axi``                    every AXI-unit flop, synchronously
``rst_cap_n``      capture reset synchronizer in ``clk_cap``   the FIFO write side and its drop counter, with asynchronous assertion
``rst_cap_n``      two flops in ``clk``                        the FIFO read side, which restarts the capture at word 0, and the core's copy of the drop count
=================  ==========================================  ===========================================================================

The core reset synchronizer drives only the release stages in ``u_resets``,
one flop on ``clk`` for each unit of the core domain. Each stage is cleared
asynchronously with the synchronizer and released one edge after it, and it
clears only its own unit.

==============================================  ==================================================================================
Release stage                                   Clears
==============================================  ==================================================================================
``u_release_clocks``                            the clock-gate enable registers in ``u_clocks``
``u_release_control``                           ``u_control``, except its handshake flops
``u_release_capture``                           the FIFO read side, drop-count synchronizer, word packer and buffer port registers
``u_release_collar0`` to ``u_release_collar3``  the BIST collar of capture buffer 0 to 3
``u_release_stream``                            ``u_stream``
``u_release_corr0`` to ``u_release_corr3``      partition ``u_corr0`` to ``u_corr3``
``u_release_solver``                            ``u_solver``
``u_release_picker``                            ``u_picker``
``u_release_link``                              ``u_link``
``u_release_mbist``                             ``u_mbist`` and the BIST command register
==============================================  ==================================================================================

The core domain therefore leaves reset on the third ``clk`` edge after
``rst_n`` rises, and its first active edge is the fourth. The handshake flops
have three synchronizer flops, so that they leave reset on the same edge as
the control registers that they talk to. The synchronizer alone once cleared
the whole domain, about 1,200 flops through a long buffer chain, and missed
recovery after routing (run 14). Each release net stays within its unit.

A reset on its own does the following.

- ``rst_n`` clears all core state. Control returns to idle, the register file
  (THRESHOLD, STATUS, the counters and MBIST) returns to its reset values, and
  an update in progress is abandoned without a header. The FIFO's write side
  and the AXI readies follow through their synchronizers. The SRAM contents,
  including the response, are not cleared.
- ``rst_axi_n`` clears only the AXI unit. The registers and an update in
  progress are not affected. The AXI unit's reset is synchronous, from a
  ``clk_axi`` synchronizer, so the request lines that the core samples never
  change between clock edges.
- ``rst_cap_n`` clears both sides of the capture FIFO and the drop counter.
  During the capture phase the capture then restarts at word 0 and CAP_RESTART
  is set. After the buffer is full it has no effect on the update, because
  control has already dropped the capture-enable level.

Each reset must be held low for at least 16 cycles of ``clk_axi``, which is
228.48 ns (32 cycles of ``clk`` and about 23 cycles of ``clk_cap``), with all
three clocks running. This covers the slowest synchronizer, two ``clk_axi``
flops with synchronous assertion (the three ``clk`` flops of the core
handshake take less), and the four-phase handshake between the AXI unit and
the core.

While the logic behind a port is in reset, the port takes no transfer.

=================  ======================================================================================
Port               Behaviour in reset
=================  ======================================================================================
``cap_*``          pairs are ignored, neither stored nor counted, while the FIFO write side is in reset
``clus_*``         ``clus_valid`` and ``clus_last`` are low while ``rst_n`` is low
``s_axi_*``        all three readies are low while ``rst_axi_n`` or the synchronized ``rst_n`` is active, ``bvalid`` and ``rvalid`` are low while the AXI unit is in reset
``mbist_*``        ``mbist_done`` and ``mbist_fail`` are low while ``rst_n`` is low
``scan_out``       low in the RTL
=================  ======================================================================================

The outcome of traffic that meets a reset is given in the interface
specification.

Modes
~~~~~

==============  ===========  ===================================================================
Mode            SDC name     Settings
==============  ===========  ===================================================================
Functional      ``func``     ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
Scan shift      ``shift``    every clock port at 25 MHz, ``test_mode`` = 1, ``scan_en`` = 1
Memory BIST     ``bist``     ``clk`` at 140 MHz, ``mbist_en`` = 1
==============  ===========  ===================================================================

``mbist_en`` and ``test_mode`` are static and may change only while ``rst_n``
is low. Every A_BIST_EN and B_BIST_EN pin is driven from the ``mbist_en``
port through buffers alone, which is the one partition port that is not
registered, so the macros see the change during reset. ``mbist_en`` also
opens every clock gate, and the BIST controller makes its first access at
least 4 cycles after ``rst_n`` is released. This keeps to the macros' rule of
no access in the cycle before or after A_BIST_EN changes. Scan chains hold at
most 400 flops, do not mix clock domains and never end on the first stage of a
synchronizer.


Floorplan
---------

Partition
~~~~~~~~~

The partition is 2:3, taller than wide, at 54% utilization. Utilization is
counted as sign-off counts it, standard cells with signal pins (logic, clock,
repair and spares, but not decap or filler) plus macros, over the core area.

The core is sized from the area that the signed-off layout of run 13
measured, not from an estimate of growth. Sized from the synthesized cells
with a growth of 1.33, it came out at 52.22%.

===============================================  ==========================  ==========================
Item                                             Planned                     Run 22, final
===============================================  ==========================  ==========================
cells with signal pins, signed-off layout        242,810 um2                 243,855 um2
delay line, 2P 256x16, 419.95 x 136.97 um        57,521 um2                  57,521 um2
lag results, 1P 256x48, 596.48 x 118.78 um       70,850 um2                  70,850 um2
cells and macros                                 371,180 um2                 372,225 um2
core area at 54%, 371,180 / 0.54                 687,370 um2                 54.29% of the core
core width, sqrt(687,370 x 2 / 3), site grid     676.80 um                   676.80 um
core height, 676.80 x 3 / 2, row grid            1,013.04 um (268 rows)      1,013.04 um (268 rows)
core area                                        685,625 um2                 685,625 um2
die, core and margins of 4.8 and 7.56 um         686.40 x 1,028.16 um        686.40 x 1,028.16 um
die area, goal at most 707,500 um2               705,729 um2                 705,729 um2
decap, 9% of the cells                           21,900 um2                  21,807 um2 (8.94%)
spare groups, 1% of the cells                    2,430 um2                   5,227 um2 (2.14%)
===============================================  ==========================  ==========================

The measured column is the partition's signed-off layout of run 22. Its
areas come from the partition's sign-off report and
``scripts/check_physical.tcl``, and its core and rows were read from its
final database. The check allows the utilization 0.5% either way of 54%.

The two macros are strips turned by 90 degrees, placed from the north edge
down. The delay line lies on the west edge with its pins facing east, 137 um
wide and 420 um tall. The lag results lie on the east edge with their pins
facing west, 119 um wide and 596 um tall. The lanes fill a column of about
427 um between them, and the broadcast enters from the south. The chain pins
sit below the strips, ``chain_in_*`` on the west edge and ``chain_out_*`` on
the east edge at the same height. ``clk``, ``rst_n``, ``bcast_*``,
``lag_rd_*``, ``mbist_*`` and ``scan_*`` are on the south edge.

Signals use Metal1 to Metal5. The grid is on Metal5 and TopMetal1, and the
TopMetal1 straps are the partition's supply pins. The turned macros' Metal4
supply pins run east to west, so the TopMetal1 straps cross them with stacked
vias.

Top
~~~

The four partitions sit in a row along the north edge in one orientation,
``u_corr0`` to ``u_corr3`` from west to east, each with a channel of 20.16 um
to its west, so each chain output faces the next chain input. Four
partitions of 686.40 um and four channels take 2,826.24 um of core, and with
core margins of 9.6 um the die is 2,845.44 um wide.

The top logic and its six macros lie in a south region about 620 um tall,
which is set by the turned 256x48 strips (596.48 um). The capture buffer is
four such strips at the west end, near the capture port and the chain input of
``u_corr0``. The window memory (784.48 x 64.36 um) and the response memory
(784.48 x 118.78 um) lie along the south edge with their pins facing north,
with the solver beside the window and the picker beside the response. The
partitions (1,025 um), a channel of at most 25 um and the south region
(620 um) take about 1,670 um, and with the core margins at the north and
south edges the die is about 1,730 um tall, so it is about 2,830 x 1,730 um.

As an estimate, the south region of 2,830 x 620 um holds 427,000 um2 of
macros and about 267,000 um2 of top cells (16,000 cells at the partition's
area per cell), which is about 40%. Synthesis gives 42,600 top cells
(622,500 um2), and at 620 um global routing overflowed on 10,570 edges, so
the south region is 900 um tall. The partitions (1,028.16 um), a channel of
20.16 um and the south region take 1,950.48 um of core on the row grid, and
with core margins of 11.34 um the die is 2,845.44 x 1,973.16 um (5,614,508
um2, against the goal of at most 5,630,000 um2). The capture strips keep
120 um channels for their pins. Of each channel, 20 um beside the pins stay
free for pin access, a column of 45 um takes the memory's wrapper and BIST
collar, and the rest is kept for routing. Columns of 30 um filled to about
95% where the ECO needed room (run 15h).

On run 17's final database the partitions span y = 933.66 to 1,961.82 um,
each with its 20.16 um channel to the west. Cells take 855,138 um2 and
macros 3,249,985 um2 of the 5,512,525 um2 core, which is 74.47%
(``scripts/check_physical.tcl``, run 17b).

The capture port, ``clk_cap`` and ``rst_cap_n`` are on the west edge. The AXI,
cluster, test, clock and reset pins use the south edge between the macros.
Signals use Metal1 to Metal5, and the grid is TopMetal1 and TopMetal2. The
TopMetal2 straps run east to west across the partitions and join their
TopMetal1 pins.

Supply taps
~~~~~~~~~~~

The chip grid feeds the block from five VDD and five VSS taps of TopMetal2,
30 um wide, at the north and south edges of the die.

=================  ===========  ===========  ===========  ===========  ===========
Position           1/6          1/3          1/2          2/3          5/6
=================  ===========  ===========  ===========  ===========  ===========
x at 2,845 um      474 um       948 um       1,423 um     1,897 um     2,371 um
north edge         VDD          VSS          VDD          VSS          VDD
south edge         VSS          VDD          VSS          VDD          VSS
=================  ===========  ===========  ===========  ===========  ===========

``scripts/supply_taps.tcl`` writes the sign-off entries for the taps from the
top's grid database.


Power and physical budgets
--------------------------

The static IR-drop limit of 2% per rail applies at 1.25 times the peak
correlation-phase power. The drops of the two levels add, so the 2% is
divided into 1.2% for the top and 0.8% for the partition. Sign-off measures
the drop at the simulated peak power, so each share is divided by 1.25.

==============================  =======================  ===============================  =======================  ===============================
Item                            Top                      Top, measured                    Partition                Partition, measured
==============================  =======================  ===============================  =======================  ===============================
IR drop at 1.25 x peak power    1.2%                                                      0.8%
IR drop at measured peak power  0.96%                    VDD 0.743%, VSS 0.632% (17g)     0.64%                    VDD 0.037%, VSS 0.039% (15a)
decap                           at least 8%, planned 9%  8.81% (17b)                      at least 8%, planned 9%  9.00% (15a)
spare groups                    1% of cell area          2.35%, worst 126.6 um (17b)      1% of cell area          2.15%, worst 122.8 um (15a)
==============================  =======================  ===============================  =======================  ===============================

The IR drops come from the top's release run (17g) and the partition's
sign-off run (15a). The decap and spare figures come from
``scripts/check_physical.tcl`` on each level's final database, and the
worst figure is the farthest row point from a spare group.

Peak power is measured over the first eight passes, where the solver's
multipliers run beside the lanes. Decap and spares are counted against the
standard-cell area of the level. Every cell must lie within 150 um (x plus y)
of a spare group, and spare groups have their inputs tied and are kept off
the scan chains.

Idle standard-cell power between updates must be under 15% of full load, and
full load is the average standard-cell power over the whole correlation
phase. While idle only the clock root, the spine up to the gates, the AXI
unit, the capture FIFO's write side and update control are clocked. The misc
gate is there because about 1,500 ungated flops in the stream, the buffer
reads, the picker, the link and the BIST controller would use up the whole
15% by their clock pins alone.


Size and LANES
--------------

The plan assumed 8 lanes, about 15,000 cells in each partition and about
16,000 cells in the top's own logic. The first synthesis of each level gave
the counts below (cells without buffers, from ``make erl_corr-synth`` and
``make pitaya_erl-synth``, ``build/<level>/reports/synth_stat.txt``). A lane
costs about 1,340 cells, so 10 lanes comes nearest the planned 15,000, and
``LANES`` in ``erl_pkg`` is 10.

==========================  =================  ==================
Item                        Planned            First synthesis
==========================  =================  ==================
cells per partition, 8      15,000             10,843
cells per partition, 10     15,000             13,663
flops per partition, 10                        1,378
cells in the top logic      16,000             42,628
flops in the top logic                         5,855
cell area per partition     250,000 um2        192,666 um2
==========================  =================  ==================

The top's own logic is 2.7 times its estimate. The solver alone
synthesizes to about 25,000 cells: four 16x16 multipliers, 3,300 flops
(every flop of the kit has a reset pin) and about 6,000 cells of four-wide
operand selection over the 98 vector registers. The solver's adders are also
mapped for depth to meet 7.14 ns, which adds about 9,600 cells. The count
was above the 32,000 cells that the top's first limits named. At RTL
freeze the limit became 86,000 cells, twice the 43,000 cells planned for the
top's own logic after its first synthesis. Run 15 synthesized 42,044 top
cells, 3,850 of them buffers (``make pitaya_erl-synth``).
The partition's core was first sized for 1.33 times the synthesized cell
area, and is now sized from the area that sign-off measured (section
Floorplan, Partition).

Sign-off names
--------------

=====================  ==============================================================================
Item                   Names
=====================  ==============================================================================
levels                 ``pitaya_erl``, ``erl_corr``
configurations         ``signoff/pitaya_erl.toml``, ``signoff/erl_corr.toml``
clocks                 ``clk``, ``clk_axi``, ``clk_cap``
modes                  ``func``, ``shift``, ``bist``
port prefixes          ``cap_``, ``clus_``, ``s_axi_``, ``scan_in``, ``scan_out``
figures                ``update_cycles``, ``step32_cycles``, ``peak_start_ns``, ``peak_end_ns``, ``corr_start_ns``, ``corr_end_ns``, ``idle_start_ns``, ``idle_end_ns``
=====================  ==============================================================================

The partition is verified where it stands, by the top-level testbench with
its instance set to ``dut.u_corr0``.

Implementation
--------------

Each level is built by ``make`` in stages, each with its own script in
``flow/`` and its own database in ``build/<level>/``:

==========  ============================================================================
Stage       Work
==========  ============================================================================
synth       Yosys with read_slang, mapped to the kit's cells, clock gates kept
floorplan   die, macros, pins and keep-outs
pdn         supply grid
place       global placement, repair of slew, load and setup, legalization
scan        scan flops swapped in, chains stitched by clock and location
cts         partition gates moved beside their blocks, tree, latency balancing, repair
route       global routing, repair, spares and decap, antennas, detailed routing
eco         slew, load, hold and setup repair on the extracted parasitics
final       filler cells, final database, DEF, netlist and parasitics
gds         KLayout stream with the kit's cell layouts and density fill
==========  ============================================================================

Scan chains hold at most 400 flops. Top chain 0 is clocked by ``clk_cap``,
chain 1 by ``clk_axi`` and chains 2 to 15 by ``clk``; chains 16 to 31 run
through the partitions, four in each. The two reset synchronizers and the
16 release stages in ``u_resets`` are not on any chain, because their outputs
drive asynchronous resets. Spare groups (a reset flop and eight gates on one
tie cell) sit on a grid of 138 x 129 um, and decap fills 9% of the cell area
before detailed routing.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 013c768. A later change needs a reason from
a report, a review finding or a failing test, and is recorded in the run
records with that reason. Two changes followed run 14's sign-off report
(``runs/rtl_after_freeze.rst``): a release stage for each core unit, and a
register for the rounded forward error ahead of its square. Three more mend
faults in the status that software reads, recorded in the same file: R0_LOW
and WINDOW_FLAGGED are read-only, a capture reset sets CAP_RESTART only
until the last capture word is stored, and the core's copy of the drop count
takes three synchronizer flops and reads 0 through the capture reset's clear.
