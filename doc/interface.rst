Pitaya-ERL interface
====================

Pitaya-ERL takes sample pairs on a capture port, sends tap clusters on a
valid/ready link and is controlled through an AXI4-Lite slave. This document
gives what you see at the ports of ``pitaya_erl`` and of its partition
``erl_corr``, in enough detail to verify the block from its ports. The
numerics, the update sequence and the clocking are specified in the plan
(``doc/plan.rst``).

Every input is sampled on the rising edge of its clock and every output
changes only after that edge.


Top-level ports
---------------

======================  ===  =====  ===========  =====  ============================================
Port                    Dir  Width  Clock        Edge   Use
======================  ===  =====  ===========  =====  ============================================
``clk``                 in   1                   south  core clock, 140 MHz
``rst_n``               in   1      ``clk``      south  core reset, active low
``clk_axi``             in   1                   south  AXI clock, 70 MHz, ``clk`` divided by 2
``rst_axi_n``           in   1      ``clk_axi``  south  AXI reset, active low
``clk_cap``             in   1                   west   capture clock, 100 MHz, asynchronous
``rst_cap_n``           in   1      ``clk_cap``  west   capture reset, active low
``cap_valid``           in   1      ``clk_cap``  west   a pair on ``cap_data``
``cap_data``            in   24     ``clk_cap``  west   tx in bits 23:12, rx in bits 11:0
``clus_valid``          out  1      ``clk``      south  a word on ``clus_data``
``clus_ready``          in   1      ``clk``      south  the receiver takes the word
``clus_last``           out  1      ``clk``      south  last word of the list
``clus_data``           out  32     ``clk``      south  header or cluster word
``s_axi_awvalid``       in   1      ``clk_axi``  south  write address valid
``s_axi_awready``       out  1      ``clk_axi``  south  write address ready
``s_axi_awaddr``        in   12     ``clk_axi``  south  write byte address
``s_axi_wvalid``        in   1      ``clk_axi``  south  write data valid
``s_axi_wready``        out  1      ``clk_axi``  south  write data ready
``s_axi_wdata``         in   32     ``clk_axi``  south  write data
``s_axi_wstrb``         in   4      ``clk_axi``  south  byte strobes
``s_axi_bvalid``        out  1      ``clk_axi``  south  write response valid
``s_axi_bready``        in   1      ``clk_axi``  south  write response ready
``s_axi_bresp``         out  2      ``clk_axi``  south  write response
``s_axi_arvalid``       in   1      ``clk_axi``  south  read address valid
``s_axi_arready``       out  1      ``clk_axi``  south  read address ready
``s_axi_araddr``        in   12     ``clk_axi``  south  read byte address
``s_axi_rvalid``        out  1      ``clk_axi``  south  read data valid
``s_axi_rready``        in   1      ``clk_axi``  south  read data ready
``s_axi_rdata``         out  32     ``clk_axi``  south  read data
``s_axi_rresp``         out  2      ``clk_axi``  south  read response
``test_mode``           in   1      static       south  scan test mode
``scan_en``             in   1      ``clk``      south  scan shift enable
``scan_in``             in   32     ``clk``      south  scan chain inputs
``scan_out``            out  32     ``clk``      south  scan chain outputs
``mbist_en``            in   1      static       south  memory BIST mode
``mbist_done``          out  1      ``clk``      south  BIST finished
``mbist_fail``          out  1      ``clk``      south  BIST found a fault
======================  ===  =====  ===========  =====  ============================================

``clk_axi`` is ``clk`` divided by 2 with rising edges aligned. The port
budgets are 4.5 ns on the capture inputs, 3.2 ns each way on the cluster
link and 5.0 ns each way on AXI4-Lite, all in the functional and BIST modes.
In the scan shift mode every clock runs at 25 MHz and the scan ports have
8 ns each way.


Capture port
------------

A pair is offered when ``cap_valid`` is high at a rising edge of ``clk_cap``,
and ``cap_data`` holds tx in bits 23:12 and rx in bits 11:0, both 12-bit two's
complement. There is no ready. ``cap_valid`` may be high in every cycle, and
no admitted pair is lost.

The capture side admits a pair only while the capture is enabled and fewer
than 2,048 pairs have been admitted since the enable rose. The enable rises
after an accepted arm and falls when the last word of the capture is stored.
The first pair admitted is sample 0 of the update and the 2,048th is sample
2047.

- Admission starts within 8 ``clk_cap`` cycles after ``s_axi_bvalid`` of the
  accepted arm rises, and never before the arm's write handshake. To place
  sample 0 exactly, you keep ``cap_valid`` low from the arm until those
  8 cycles have passed. If ``rst_axi_n`` removes the response of an arm that
  took effect, admission starts within 8 ``clk_cap`` cycles after
  4 ``clk_axi`` cycles from the fall of ``rst_axi_n``.
- Every valid pair that is not admitted is dropped and counted, including
  pairs while no update is armed and pairs after the 2,048th. The count is the
  DROPPED register. It is 16 bits wide and wraps.
- While the capture's write side is in reset (``rst_cap_n`` low, or
  ``rst_n`` low as seen through its ``clk_cap`` synchronizer) pairs are
  ignored, neither admitted nor counted, and the drop count is cleared.


Cluster link
------------

An update sends a header word, then the kept clusters in ascending order of
start lag. ``clus_last`` is high with the final word, which is the header
itself when the list is empty.

Header word:

=======  =========================================================================
Bits     Field
=======  =========================================================================
4:0      cluster count, 0 to 16
5        R0_LOW, r[0] was below the minimum and the list is empty
6        at least one window was flagged
12:7     flagged-window count, 0 to 63
15:13    0
31:16    update number
=======  =========================================================================

Cluster word:

=======  ===========================================
Bits     Field
=======  ===========================================
9:0      start lag
15:10    length - 1
31:16    peak, the largest absolute tap (unsigned)
=======  ===========================================

The update number counts the updates completed since ``rst_n``. The first
update after reset carries 1, and after 65,535 the count wraps to 0.

The link follows the usual valid/ready rules. A word is transferred at a
rising edge of ``clk`` where ``clus_valid`` and ``clus_ready`` are both high.
Once ``clus_valid`` is high, it and ``clus_data`` and ``clus_last`` hold until
that transfer. ``clus_valid`` does not wait for ``clus_ready``, and words may
come in consecutive cycles or with gaps. You may hold ``clus_ready`` low for
any time. The update then waits in the output phase, the CYCLES count grows,
and arms are dropped until the last word is taken. The update ends at the
transfer of the word with ``clus_last``.


AXI4-Lite slave
---------------

The slave has a 12-bit byte address and 32-bit data, and it has no protection
or ID signals. Address bits 1:0 are ignored. The responses are OKAY (2'b00)
and SLVERR (2'b10). ``s_axi_rdata`` is 0 with SLVERR.

The write address and write data are accepted independently, and a write is
performed once both are held. The slave serves one access at a time. When a
write and a read are both held in the same cycle, the write is served first,
so a read issued together with a write to the same register returns the new
value. A read offered while only the address or only the data of a write has
been accepted may be served before or after that write, and the order is
free. Otherwise accesses are served in the order in which they are accepted.

Each access is passed to the core as a four-phase request and is answered
when the core has acknowledged it, so you see it as latency. The response
comes within 32 ``clk_axi`` cycles of the later of the handshake that
completes the access's address and data and the response handshake of the
access served before it, response reads included, unless ``rst_n``
intervenes. The readies are low while an access is in progress and until the
core has withdrawn its acknowledge, and they rise again within 16 ``clk_axi``
cycles after the response handshake. ``s_axi_bvalid`` and ``s_axi_rvalid``
hold until ``s_axi_bready`` or ``s_axi_rready``.

A write whose ``s_axi_wstrb`` is anything but 4'b1111 gets SLVERR and has no
effect. An access also gets SLVERR, with no effect, in these cases:

- any access to 0x024 to 0x7FC, which is unmapped,
- a write to a read-only register (DROPPED to MBIST, and the response range),
- a read in the response range from an accepted arm until that update ends.


Registers
---------

The registers are 32 bits wide and live in the core domain. ``rst_n`` resets
them, and ``rst_axi_n`` and ``rst_cap_n`` do not. Bits that are not listed
read as 0 and ignore writes.

=======  ==========  =======  ================  ======  =====  ==========================================================
Address  Register    Bits     Field             Access  Reset  Meaning
=======  ==========  =======  ================  ======  =====  ==========================================================
0x000    CTRL        0        ARM               W       0      writing 1 arms an update, reads as 0
0x004    STATUS      2:0      PHASE             R       0      0 idle, 1 capture, 2 correlate, 3 recursion, 4 pick, 5 output
0x004    STATUS      8        ARM_DROPPED       R/W1C   0      an arm was dropped
0x004    STATUS      9        CAP_RESTART       R/W1C   0      a capture reset restarted the capture
0x004    STATUS      10       R0_LOW            R       0      the last update failed the r[0] check
0x004    STATUS      11       WINDOW_FLAGGED    R       0      the last update flagged at least one window
0x004    STATUS      12       UPDATE_DONE       R/W1C   0      an update has ended
0x008    THRESHOLD   15:0     THRESHOLD         RW      0      tap threshold, copied at the accepted arm
0x00C    DROPPED     15:0     DROPPED           R       0      pairs dropped by the capture side, wraps
0x010    UPDATES     15:0     UPDATES           R       0      updates completed since ``rst_n``, wraps
0x014    CYCLES      31:0     CYCLES            R       0      last update, core cycles from pair 2047 stored to the last transfer
0x018    STEP32      15:0     STEP32            R       0      last update, longest order-32 step in core cycles
0x01C    FLAGGED     5:0      FLAGGED           R       0      last update, flagged windows
0x020    MBIST       13:0     FAIL              R       0      one fail bit per macro, order below
0x020    MBIST       16       DONE              R       0      BIST has finished
=======  ==========  =======  ================  ======  =====  ==========================================================

Writing 0 to ARM has no effect. A write to STATUS clears each sticky bit
(8, 9 and 12) that it writes as 1 and ignores the other bits. A write to
THRESHOLD is read back at once but affects only the next accepted arm.

PHASE is 1 from the accepted arm until the last capture word is stored and 0
again from the transfer of the last cluster word. An update that fails the
r[0] check goes from 2 straight to 5.

R0_LOW, WINDOW_FLAGGED, UPDATES, CYCLES, STEP32 and FLAGGED take the values of
an update, and UPDATE_DONE is set, at the transfer of its last cluster word.
Until then they keep the values of the update before. STEP32 counts from the
cycle in which step m = 31 starts to the cycle in which its forward and
solution vectors are complete, and it is 0 when no window completed that step.
After an R0_LOW update STEP32 and FLAGGED are 0.

DROPPED comes from the capture clock through a Gray-coded synchronizer. A read
counts every pair offered at least 2 ``clk_cap`` cycles before its address
handshake, and may count later ones.


Response readback
-----------------

A read at 0x800 + 4a, for a = 0 to 511, returns lag 2a in bits 15:0 and lag
2a + 1 in bits 31:16. Each tap is Q2.13 two's complement, as stitched in the
plan's Numerics section. The response memory is not cleared by any reset. Its
content is undefined after power-up, after BIST and after ``rst_n`` abandons
an update in its recursion or pick phase, until an update that
passes the r[0] check writes it, and an R0_LOW update leaves it unchanged.

Between updates a response read opens the response clock gate for the
access, which adds a few core cycles and stays within the response time
above. From an accepted arm until the update ends, a response read gets
SLVERR and does not reach the memory, which the picker then owns.


Requests that meet
------------------

==============================================================  =========================================================================================
Case                                                            Outcome
==============================================================  =========================================================================================
read and write held in the same cycle                           the write is served first
ARM write and response read held in the same cycle              the arm goes first, so the read gets SLVERR
read while a write is partly accepted                           either order
response read during an update                                  SLVERR, the memory is not touched and the update is unaffected
register read during an update                                  OKAY, the last-update registers still hold the previous update
THRESHOLD write during an update                                takes effect at the next accepted arm
arm while the block is not idle                                 dropped, ARM_DROPPED set, OKAY response, the update continues
arm near the end of an update                                   accepted if its write handshake (the later of address and data) comes after the last cluster transfer, dropped if it comes more than 8 ``clk`` cycles before it, either in between
second arm while idle                                           the first is accepted, the second is dropped
W1C write in the cycle an event sets the same bit               the bit stays set
cluster back-pressure                                           words held, the update waits in phase 5, arms are dropped
captures while no update is armed                               dropped and counted
captures after the 2,048th pair                                 dropped and counted
functional traffic while ``mbist_en`` is 1                      not defined, the BIST result is unaffected
==============================================================  =========================================================================================


Resets at the ports
-------------------

The structure of the resets and their minimum length are in the plan. The
minimum length is assumed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - The update in progress is abandoned. ``clus_valid`` falls at once, even in the middle of a list, and the receiver drops the partial list. The registers and the drop count return to their reset values, and the next header carries update 1. The AXI readies fall within 3 ``clk_axi`` cycles.
   * - AXI access accepted before the readies fall
     - It is always answered. A response while ``rst_n`` is low belongs to an access that the core took before or as the reset began, so a write's effect is cleared by the reset and read data is the old or the reset value (for the response range, the memory's word). A response after ``rst_n`` rises comes within 32 ``clk_axi`` cycles of the release and means that the core performed the access on the reset values.
   * - AXI access offered during ``rst_n``
     - It is not accepted until the readies rise after the reset.
   * - ``rst_axi_n`` alone
     - An access not yet answered gets no response, and a write among them has taken effect once or not at all. The registers and the update in progress are not affected. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall within 3 ``clk_axi`` cycles.
   * - ``rst_cap_n`` during capture
     - Both FIFO sides are cleared, CAP_RESTART is set, and the capture restarts at sample 0 with the pairs admitted after the reset. An arm accepted while ``rst_cap_n`` is low, or one whose ``s_axi_bvalid`` rises after ``rst_cap_n`` falls, starts its capture after the release, and CAP_RESTART may stay clear.
   * - ``rst_cap_n`` after the buffer is full
     - The drop count is cleared and the update is not affected. Pairs offered afterwards are dropped and counted.
   * - ``rst_cap_n`` while idle
     - The drop count is cleared, nothing else changes.
   * - all three together
     - As ``rst_n`` alone, and every capture and AXI transfer in flight is lost.

After ``rst_n`` and ``rst_axi_n`` are both high, the AXI readies rise within
8 ``clk_axi`` cycles. An access offered in the first cycle after a reset ends
waits for them and is then served normally.

In the first 8 ``clk_cap`` cycles after ``rst_cap_n`` or ``rst_n`` rises, the
write side leaves reset and resynchronizes the capture enable. A pair offered
there may be admitted (only during a capture), dropped and counted, or
ignored. From the 9th cycle on, pairs are handled as described above. To
restart a capture with a known sample 0, you keep ``cap_valid`` low for those
8 cycles.


Memory BIST
-----------

BIST runs March C- on all 14 macros in parallel through their BIST ports at
140 MHz. To run it:

1. Hold ``rst_n`` low with all clocks running, ``test_mode`` and ``scan_en``
   at 0, and set ``mbist_en`` to 1.
2. Release ``rst_n``. The BIST controller starts by itself.
3. Wait for ``mbist_done``, which rises within 8,192 ``clk`` cycles of the
   release and stays high until the next ``rst_n``.
4. Read ``mbist_fail``, which is high when any macro failed. The MBIST register
   gives one fail bit per macro over AXI.
5. Assert ``rst_n``, set ``mbist_en`` to 0 and release ``rst_n`` to return to
   the functional mode.

Both ``mbist_done`` and ``mbist_fail`` are 0 while ``rst_n`` is low and while
``mbist_en`` is 0. ``mbist_fail`` may rise before ``mbist_done``. The BIST
overwrites every macro. An ``rst_n`` during a run abandons it, and steps 1 to 4
then run BIST again from its start, with a result that nothing of the
abandoned run affects.

=============  ================================================
MBIST bit      Macro
=============  ================================================
2p             ``u_corr<p>/u_delay``, delay line of partition p
2p + 1         ``u_corr<p>/u_lags``, lag results of partition p
8 to 11        ``u_capture/u_buffer0`` to ``u_buffer3``
12             ``u_solver/u_window``
13             ``u_picker/u_response``
=============  ================================================


Scan
----

The top has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. Chains
0 to 15 are the top's own, and chain 16 + 4p + c is chain c (0 to 3) of
partition ``u_corr<p>``. The flow inserts the chains after synthesis. In the
RTL ``scan_out`` is held low and ``scan_in`` and ``scan_en`` are unused. In the
functional mode you drive ``test_mode``, ``scan_en`` and ``scan_in`` to 0.


Partition ``erl_corr``
----------------------

Every partition port goes through a flop inside the partition, inputs on
their first flop and outputs from a flop, except ``mbist_en``, which reaches
the macros' BIST_EN pins through buffers alone.

===================  ===  =====  =====  ===================================================================
Port                 Dir  Width  Edge   Use
===================  ===  =====  =====  ===================================================================
``clk``              in   1      south  gated core clock
``rst_n``            in   1      south  core reset from its own release stage in the top's ``u_resets``
``chain_in_data``    in   12     west   transmit chain
``chain_out_data``   out  12     east   transmit chain, 256 broadcast samples later
``bcast_valid``      in   1      south  a receive sample, 2,048 consecutive cycles in a pass
``bcast_data``       in   12     south  receive sample rx[n]
``bcast_first``      in   1      south  first sample of the pass
``bcast_last``       in   1      south  last sample of the pass
``bcast_base``       in   8      south  k0 of the pass, valid with ``bcast_first`` and held through the pass
``lag_rd_en``        in   1      south  read one lag word
``lag_rd_addr``      in   8      south  local lag address
``lag_rd_data``      out  48     south  lag word
``mbist_en``         in   1      south  static, to the BIST_EN pins through buffers
``mbist_write``      in   1      south  BIST write command
``mbist_read``       in   1      south  BIST read command
``mbist_addr``       in   8      south  BIST address
``mbist_data``       in   1      south  background bit, repeated across the word
``mbist_fail``       out  2      south  sticky, bit 0 delay line, bit 1 lag results, cleared by ``rst_n``
``scan_en``          in   1      south  unused in the RTL
``scan_in``          in   4      south  unused in the RTL
``scan_out``         out  4      south  low in the RTL
===================  ===  =====  =====  ===================================================================

The chain word and the broadcast word of one cycle reach the partition's
input flops together. ``chain_out_data`` carries the ``chain_in_data`` value of
256 broadcast-valid cycles earlier, counted at the input flops of the next
partition, so the next partition's input flop, this partition's input flop and
every stage between them add up to 256. A sample that the delay line holds
from before ``bcast_first`` of the current pass reads as zero.

Lane i (0 to LANES - 1) multiplies ``bcast_data`` by the chain sample taken i
valid cycles earlier, lane 0 in the same cycle, with zero until that tap holds
a sample of the pass. It accumulates over the pass in at least 35 bits. After
``bcast_last`` the lane writes its sum, sign-extended to 48 bits, to lag
address ``bcast_base`` + i when that address is below 256. The write-back ends
within 16 cycles of ``bcast_last``, and the stream leaves at least 40 idle
cycles between passes.

``lag_rd_data`` is valid 3 cycles after the edge that sampled ``lag_rd_en``
and holds until the next read. A read of an address that no lane wrote in the
update returns the macro's old content.


Testbench
---------

The testbench ``tb/pitaya_erl_tb.sv`` (module ``pitaya_erl_tb``, instance
``dut``) drives only the ports. It takes ``+test=NAME`` to pick a run and
``+period_ns=N`` for the ``clk`` period (7.14 by default). ``clk_axi`` has
twice that period with aligned rising edges, and ``clk_cap`` has a period of
10 ns with a phase unrelated to ``clk``. ``scan_en``, ``test_mode`` and
``mbist_en`` are 0 outside the BIST run. The last line is ``BENCH PASS`` or
``BENCH FAIL``. The expected results come from the case folders in
``tests/cases``, which the reference model writes.

=================  ====================================================================================================
Run                Content
=================  ====================================================================================================
``workload``       One update of case ``workload`` with ``clus_ready`` high. Checks the list and the response readback, and prints the figures.
``two_updates``    Cases ``workload`` and ``second`` in one run, with pairs streaming between them, arms in every phase, and ``clus_ready`` toggling.
``solver_limits``  Cases ``silent``, ``weak``, ``tone``, ``weak_above``, ``coloured_mild``, ``coloured`` and ``late_flag``, each after ``rst_n`` except ``weak_above``, which follows ``tone`` directly, ``coloured``, which follows ``coloured_mild`` directly, and ``late_flag``, which follows ``coloured`` directly.
``distant``        Case ``distant``, after ``rst_n``.
``many``           Case ``many``, then a second update of the same record at threshold 32 with random back-pressure.
``resets``         Each reset alone in mid-traffic, at its minimum length, all together, and an access in the first cycle after each.
``axi``            Every register and its reset value, the SLVERR cases, requests that meet, and response reads during and between updates.
``mbist``          The BIST procedure above, with all 14 fail bits clear. Then four runs abandoned by ``rst_n`` at 40% and 80% of a whole run's length, at two successive cycles each, which fall in the two March C- elements that read ones, and a run to the end, again with all 14 fail bits clear.
``status_write``   Cases ``silent`` and ``tone``, each after ``rst_n``. STATUS writes of the result bit and of all ones clear only UPDATE_DONE.
``cap_restart``    ``rst_cap_n`` swept from 0 to 60 ns after pair 2047 and after the arm's write response. CAP_RESTART must agree with whether the capture was kept or restarted, and two whole ``workload`` updates check the list.
``dropped_bound``  DROPPED reads while pairs stream, with the address handshake at every 1 ns of the ``clk_cap`` cycle, against the pairs offered before the handshake and before the response.
=================  ====================================================================================================

The workload run prints these figures, one per line as ``FIGURE NAME VALUE``.

===================  ==================================================================================
Figure               Value
===================  ==================================================================================
``update_cycles``    the CYCLES register after the update, at most 170,000
``step32_cycles``    the STEP32 register after the update, at most 58
``corr_start_ns``    time of the first STATUS read that returns PHASE 2
``corr_end_ns``      time of the first STATUS read that returns PHASE 3
``peak_start_ns``    ``corr_start_ns``
``peak_end_ns``      ``corr_start_ns`` + 8 (``corr_end_ns`` - ``corr_start_ns``) / PASSES, the end of pass 7
``idle_start_ns``    5 us after the transfer of the last cluster word
``idle_end_ns``      ``idle_start_ns`` + 20 us
===================  ==================================================================================

During the update the workload run reads STATUS every 0.5 us. It counts the
``clk`` cycles from the ``clk_cap`` edge that offered the 2,048th admitted
pair to the last cluster transfer, and this count may exceed CYCLES by at
most 24 cycles, the time to cross the FIFO and store the last word. In the
idle window pairs keep streaming and there is no AXI traffic. Times are in
ns from the start of the simulation, rounded down to integers.
