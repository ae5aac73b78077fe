// Pitaya-ERL top-level testbench

`timescale 1ns/1ps

module pitaya_erl_tb;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_UPDATES = 12'h010;
  localparam logic [11:0] ADDR_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_STEP32 = 12'h018;
  localparam logic [11:0] ADDR_FLAGGED = 12'h01C;
  localparam logic [11:0] ADDR_MBIST = 12'h020;
  localparam logic [11:0] ADDR_RESPONSE = 12'h800;

  // Status fields
  localparam int BIT_ARM_DROPPED = 8;
  localparam int BIT_CAP_RESTART = 9;
  localparam int BIT_R0_LOW = 10;
  localparam int BIT_WINDOW_FLAGGED = 11;
  localparam int BIT_UPDATE_DONE = 12;

  // Phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_CORRELATE = 2;
  localparam int PHASE_RECURSION = 3;
  localparam int PHASE_PICK = 4;
  localparam int PHASE_OUTPUT = 5;

  // Responses
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // Sizes and limits
  localparam int SAMPLES = 2048;
  localparam int LAGS = 1024;
  localparam int CLUSTERS = 16;
  localparam int PASSES = (256 + erl_pkg::LANES - 1) / erl_pkg::LANES;
  localparam int UPDATE_LIMIT = 170000;
  localparam int STEP32_LIMIT = 58;

  // The core's count starts when pair 2047 is stored, after the FIFO crossing, and the bench's own count starts
  // at the clk_cap edge that offers the pair, so the bench's count may be larger by this much.
  localparam int CROSSING_SLACK = 24;

  // Admission and readies after a reset, and the BIST time
  localparam int CAPTURE_SETTLE = 8;
  localparam int READY_RETURN = 8;
  localparam int READY_REPEAT = 16;
  localparam int MBIST_LIMIT = 8192;

  // STATUS poll interval during an update
  localparam real POLL_NS = 500.0;

  // Capture clock period in ns
  localparam real CLK_CAP_PERIOD = 10.0;

  // Sink ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW = 3;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        clk_axi;
  logic        rst_axi_n;
  logic        clk_cap;
  logic        rst_cap_n;
  logic        cap_valid;
  logic [23:0] cap_data;
  logic        clus_valid;
  logic        clus_ready;
  logic        clus_last;
  logic [31:0] clus_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  // Design
  pitaya_erl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .clk_cap       (clk_cap),
    .rst_cap_n     (rst_cap_n),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .clus_valid    (clus_valid),
    .clus_ready    (clus_ready),
    .clus_last     (clus_last),
    .clus_data     (clus_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // AXI master
  logic axi_abort;

  erl_axi_master u_axi (
    .clk     (clk),
    .clk_axi (clk_axi),
    .abort   (axi_abort),
    .core_reset_n (rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  assign axi_abort = !rst_axi_n;

  // Cluster sink
  erl_cluster_sink u_sink (
    .clk        (clk),
    .clus_valid (clus_valid),
    .clus_last  (clus_last),
    .clus_data  (clus_data),
    .clus_ready (clus_ready)
  );

  // Bench state
  real         period_ns;
  string       test_name;
  int          errors;
  int          update_number;
  realtime     pair_last_time;
  realtime     transfer_time;
  logic [31:0] last_cycles;
  bit          reset_applied;
  bit          check_accept;
  bit          noise_on;
  int          noise_pairs;
  bit          read_lock;
  bit          write_lock;
  bit          watch_on;
  realtime     phase_time [0:5];
  int          phase_order [$];
  bit          expect_arm_dropped;
  bit          expect_cap_restart;
  logic [15:0] response_known [0:LAGS-1];
  bit          response_valid;
  longint      watchdog_ns = 3000000;

  // Port event times
  realtime     read_handshake_time;
  realtime     read_response_rise;
  int          read_handshakes;
  bit          offer_log;
  realtime     offer_times [$];

  // Case data
  logic [23:0] capture [0:SAMPLES-1];
  logic [31:0] expected [0:CLUSTERS];
  logic [15:0] response [0:LAGS-1];
  logic [15:0] threshold_file [0:0];
  string       case_name;

  // Clocks
  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_axi = 1'b0;

    // Derive clk_axi from the clk edge in the same step, so that their rising edges coincide with no delta between
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run clk_cap at an odd phase to the core clock
  initial begin
    clk_cap = 1'b0;
    #3.3;
    forever begin
      #(CLK_CAP_PERIOD / 2.0);
      clk_cap = !clk_cap;
    end
  end

  // Watchdog
  initial begin
    #1;
    while ($time < watchdog_ns) begin
      #10000;
    end
    $display("ERROR: watchdog expired at %0t ns in test %s", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Note the bus events at the master's sample point, half a core cycle before the clk_axi edge that follows
  always @(negedge clk iff !clk_axi) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_handshake_time = $realtime + period_ns / 2.0;
      read_handshakes++;
    end
  end

  // Note when a read response rises, at the clk_axi edge one and a half core cycles before the sample point
  bit rvalid_seen;

  always @(negedge clk iff !clk_axi) begin
    if (s_axi_rvalid && !rvalid_seen) begin
      read_response_rise = $realtime - 1.5 * period_ns;
    end
    rvalid_seen = s_axi_rvalid;
  end

  // Log the clk_cap edge of every pair offered outside the capture reset
  always @(posedge clk_cap) begin
    if (offer_log && cap_valid && rst_cap_n) begin
      offer_times.push_back($realtime);
    end
  end

  // Report one failure
  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0t ns %s", $time, message);
    if (errors >= 20) begin
      $display("Too many errors, stopping");
      finish_bench();
    end
  endtask

  // End the run
  task automatic finish_bench();
    errors += u_axi.protocol_errors;
    errors += u_sink.protocol_errors;
    $display("Test %s finished at %0t ns with %0d errors", test_name, $time, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wait for core cycles
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Wait for AXI cycles
  task automatic axi_cycles(input int count);
    repeat (count) begin
      @(posedge clk_axi);
    end
  endtask

  // Wait for capture cycles
  task automatic capture_cycles(input int count);
    repeat (count) begin
      @(posedge clk_cap);
    end
  endtask

  // Read one register through the bus
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int resp);
    while (read_lock) begin
      @(posedge clk_axi);
    end
    read_lock = 1'b1;
    u_axi.read(address, data, resp);
    read_lock = 1'b0;
  endtask

  // Write one register through the bus
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int resp);
    while (write_lock) begin
      @(posedge clk_axi);
    end
    write_lock = 1'b1;
    u_axi.write(address, data, strobe, resp);
    write_lock = 1'b0;
  endtask

  // Read and expect OKAY
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int resp;

    axi_read(address, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, resp));
    end
    if (check_accept && u_axi.read_accept_cycles > READY_REPEAT + 1) begin
      fail($sformatf("read of 0x%03h accepted after %0d cycles", address, u_axi.read_accept_cycles));
    end
  endtask

  // Write and expect OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int resp;

    axi_write(address, data, 4'hF, resp);
    if (resp != OKAY) begin
      fail($sformatf("write of 0x%03h answered %0d, expected OKAY", address, resp));
    end
    if (check_accept && u_axi.write_accept_cycles > READY_REPEAT + 1) begin
      fail($sformatf("write of 0x%03h accepted after %0d cycles", address, u_axi.write_accept_cycles));
    end
  endtask

  // Read and compare under a mask
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads 0x%08h under mask 0x%08h, expected 0x%08h", what, data & mask, mask,
                     value & mask));
    end
  endtask

  // Expect a given response code
  task automatic write_expect_resp(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int expected_resp, input string what);
    int resp;

    axi_write(address, data, strobe, resp);
    if (resp != expected_resp) begin
      fail($sformatf("%s answered %0d, expected %0d", what, resp, expected_resp));
    end
  endtask

  task automatic read_expect_resp(input logic [11:0] address, input int expected_resp, input string what);
    logic [31:0] data;
    int resp;

    axi_read(address, data, resp);
    if (resp != expected_resp) begin
      fail($sformatf("%s answered %0d, expected %0d", what, resp, expected_resp));
    end
    if (resp == SLVERR && data !== 32'h0) begin
      fail($sformatf("%s gave rdata 0x%08h with SLVERR", what, data));
    end
  endtask

  // Read the phase
  task automatic read_phase(output int phase);
    logic [31:0] status;

    reg_read(ADDR_STATUS, status);
    phase = int'(status[2:0]);
  endtask

  // Poll until a phase is reached
  task automatic wait_phase(input int phase, input int limit_us);
    int current;
    realtime start;

    start = $realtime;
    read_phase(current);
    while (current != phase) begin
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("phase %0d not reached within %0d us, phase is %0d", phase, limit_us, current));
        return;
      end
      axi_cycles(4);
      read_phase(current);
    end
  endtask

  // Load one case
  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i <= CLUSTERS; i++) begin
      expected[i] = '0;
    end
    $readmemh({folder, "capture.hex"}, capture);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "threshold.hex"}, threshold_file);

    // Read the response only where the update writes one
    if (!expected[0][5]) begin
      $readmemh({folder, "response.hex"}, response);
    end
    $display("Loaded case %s: header 0x%08h, %0d clusters, threshold %0d", name, expected[0],
             expected[0][4:0], threshold_file[0]);
  endtask

  // Present one pair
  task automatic send_pair(input logic [23:0] data);
    @(negedge clk_cap);
    cap_valid = 1'b1;
    cap_data = data;
  endtask

  // Leave the capture port idle with changing data
  task automatic capture_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_cap);
      cap_valid = 1'b0;
      cap_data = 24'($urandom);
    end
  endtask

  // Stream the case's pairs
  task automatic stream_case(input int first, input int count, input bit gaps);
    for (int i = first; i < first + count; i++) begin
      if (gaps && $urandom_range(0, 299) == 0) begin
        capture_idle(int'($urandom_range(1, 6)));
      end
      send_pair(capture[i]);
    end
    @(posedge clk_cap);
    pair_last_time = $realtime;
    capture_idle(1);
  endtask

  // Stream pairs that must all be dropped
  task automatic noise_stream();
    while (noise_on) begin
      if ($urandom_range(0, 3) != 0) begin
        send_pair(24'($urandom));
        noise_pairs++;
      end
      else begin
        capture_idle(1);
      end
    end
    capture_idle(1);
  endtask

  // Start dropped traffic
  task automatic noise_start();
    noise_on = 1'b1;
    fork
      noise_stream();
    join_none
  endtask

  // Stop dropped traffic
  task automatic noise_stop();
    noise_on = 1'b0;
    capture_cycles(3);
  endtask

  // Poll the phase in the background
  task automatic watch_phases();
    int current;
    int previous;

    previous = -1;
    while (watch_on) begin
      read_phase(current);
      if (current != previous) begin
        if (current > 5) begin
          fail($sformatf("phase %0d is not defined", current));
        end
        else begin
          if (phase_time[current] < 0.0) begin
            phase_time[current] = $realtime;
          end
          phase_order.push_back(current);
        end
        previous = current;
      end
      #(POLL_NS);
    end
  endtask

  // Start the phase monitor
  task automatic watch_start();
    for (int p = 0; p <= 5; p++) begin
      phase_time[p] = -1.0;
    end
    phase_order.delete();
    watch_on = 1'b1;
    fork
      watch_phases();
    join_none
  endtask

  // Stop the phase monitor and check the phase order
  task automatic watch_stop(input bit r0_low);
    int highest;

    watch_on = 1'b0;
    while (read_lock) begin
      @(posedge clk_axi);
    end
    highest = 0;
    foreach (phase_order[i]) begin
      if (phase_order[i] == PHASE_IDLE && i + 1 < phase_order.size()) begin
        fail($sformatf("phase went back to idle from %0d before the update ended", highest));
      end
      if (phase_order[i] != PHASE_IDLE) begin
        if (phase_order[i] < highest) begin
          fail($sformatf("phase went back from %0d to %0d", highest, phase_order[i]));
        end
        if (r0_low && (phase_order[i] == PHASE_RECURSION || phase_order[i] == PHASE_PICK)) begin
          fail($sformatf("update with R0_LOW passed through phase %0d", phase_order[i]));
        end
        highest = phase_order[i];
      end
    end
  endtask

  // Wait for the capture phase and for the capture side to see the synchronized enable
  task automatic start_capture();
    wait_phase(PHASE_CAPTURE, 10);
    capture_cycles(CAPTURE_SETTLE);
  endtask

  // Arm with a STATUS read held beside the write, then read STATUS back to back
  task automatic arm_with_status_read();
    int write_resp;
    int read_resp;
    logic [31:0] status;

    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hF, write_resp);
      axi_read(ADDR_STATUS, status, read_resp);
    join
    if (write_resp != OKAY || read_resp != OKAY) begin
      fail($sformatf("arm with a STATUS read answered %0d and %0d, expected OKAY", write_resp, read_resp));
    end
    for (int i = 0; i < 4; i++) begin
      if (int'(status[2:0]) != PHASE_CAPTURE) begin
        fail($sformatf("phase %0d in STATUS read %0d after the arm, expected capture", status[2:0], i));
      end
      reg_read(ADDR_STATUS, status);
    end
  endtask

  // Arm and wait until the capture side admits pairs
  task automatic arm_update();
    logic [31:0] threshold;

    threshold = {16'h0000, threshold_file[0]};
    reg_write(ADDR_THRESHOLD, threshold);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, threshold, "THRESHOLD");
    arm_with_status_read();
    start_capture();
  endtask

  // Wait for the last cluster word of an update
  task automatic wait_update_end(input int lasts_before);
    while (u_sink.last_count == lasts_before) begin
      @(posedge clk);
    end

    // The sink notes the transfer in mid-cycle, so this edge is the transfer
    transfer_time = $realtime;
    update_number++;
  endtask

  // Count the clk edges after the clk_cap edge of pair 2047 up to the last transfer
  function automatic longint port_cycles();
    return longint'($floor((transfer_time - pair_last_time) / period_ns)) + 1;
  endfunction

  // Compare the cluster words of one update with the model
  task automatic check_clusters(input int first_word);
    int count;
    int received;
    logic [31:0] header;
    logic [31:0] header_expected;

    count = int'(expected[0][4:0]);
    received = u_sink.word_count - first_word;
    if (received != count + 1) begin
      fail($sformatf("case %s sent %0d words, expected %0d", case_name, received, count + 1));
    end
    header_expected = {16'(update_number), expected[0][15:0]};
    header = u_sink.words[first_word];
    if (header !== header_expected) begin
      fail($sformatf("case %s header 0x%08h, expected 0x%08h", case_name, header, header_expected));
    end
    for (int i = 1; i <= count && i < received; i++) begin
      if (u_sink.words[first_word + i] !== expected[i]) begin
        fail($sformatf("case %s cluster %0d is 0x%08h, expected 0x%08h", case_name, i - 1,
                       u_sink.words[first_word + i], expected[i]));
      end
    end
    for (int i = 0; i < received; i++) begin
      if (u_sink.lasts[first_word + i] != (i == received - 1)) begin
        fail($sformatf("case %s word %0d has clus_last %0d", case_name, i, u_sink.lasts[first_word + i]));
      end
    end
  endtask

  // Check the registers after an update
  task automatic check_registers();
    logic [31:0] status;
    logic [31:0] status_expected;
    logic [31:0] cycles;
    logic [31:0] step32;

    status_expected = '0;
    status_expected[BIT_ARM_DROPPED] = expect_arm_dropped;
    status_expected[BIT_CAP_RESTART] = expect_cap_restart;
    status_expected[BIT_R0_LOW] = expected[0][5];
    status_expected[BIT_WINDOW_FLAGGED] = expected[0][6];
    status_expected[BIT_UPDATE_DONE] = 1'b1;
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, status_expected, "STATUS after the update");
    reg_expect(ADDR_UPDATES, 32'hFFFF_FFFF, 32'(update_number[15:0]), "UPDATES");
    reg_expect(ADDR_FLAGGED, 32'hFFFF_FFFF, 32'(expected[0][12:7]), "FLAGGED");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");

    // Compare CYCLES with the count at the ports
    reg_read(ADDR_CYCLES, cycles);
    last_cycles = cycles;
    if (port_cycles() < longint'(cycles) || port_cycles() > longint'(cycles) + CROSSING_SLACK) begin
      fail($sformatf("CYCLES %0d against %0d cycles at the ports", cycles, port_cycles()));
    end

    // Check STEP32 against the limit, or 0 where no window reached the step
    // A flag covers all 63 windows, and every case flags before m = 31.
    reg_read(ADDR_STEP32, step32);
    if (expected[0][5] && step32 != 0) begin
      fail($sformatf("STEP32 %0d after an R0_LOW update", step32));
    end
    if (!expected[0][5] && expected[0][12:7] != 6'd0 && step32 != 0) begin
      fail($sformatf("STEP32 %0d after an update with %0d flagged windows, expected 0", step32, expected[0][12:7]));
    end
    if (!expected[0][5] && expected[0][12:7] == 6'd0 && (step32 == 0 || step32 > STEP32_LIMIT)) begin
      fail($sformatf("STEP32 %0d, limit %0d", step32, STEP32_LIMIT));
    end
    $display("Case %s: CYCLES %0d, %0d cycles at the ports, STEP32 %0d", case_name, cycles, port_cycles(), step32);

    // Clear the sticky bits
    reg_write(ADDR_STATUS, 32'h0000_1300);
    expect_arm_dropped = 1'b0;
    expect_cap_restart = 1'b0;
    reg_read(ADDR_STATUS, status);
    if (status !== {19'h0, 1'b0, status_expected[11:10], 10'h0}) begin
      fail($sformatf("STATUS 0x%08h after clearing the sticky bits", status));
    end
  endtask

  // Read the response back and compare
  task automatic check_response();
    logic [31:0] data;
    logic [15:0] low;
    logic [15:0] high;
    int mismatches;

    if (expected[0][5] && !response_valid) begin
      $display("Response memory never written since power-up, readback skipped");
      return;
    end
    if (!expected[0][5]) begin
      for (int i = 0; i < LAGS; i++) begin
        response_known[i] = response[i];
      end
      response_valid = 1'b1;
    end
    mismatches = 0;
    for (int a = 0; a < LAGS / 2; a++) begin
      reg_read(ADDR_RESPONSE + 12'(4 * a), data);
      low = response_known[2 * a];
      high = response_known[2 * a + 1];
      if (data !== {high, low}) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("case %s response lags %0d and %0d read 0x%08h, expected 0x%08h", case_name, 2 * a,
                         2 * a + 1, data, {high, low}));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("case %s response has %0d mismatching words", case_name, mismatches));
    end
    else begin
      $display("Response of case %s matches over %0d lags", case_name, LAGS);
    end
  endtask

  // Magnitude of a tap as the picker compares it
  function automatic int tap_magnitude(input logic [15:0] tap);
    if (tap[15]) begin
      return 65536 - int'(tap);
    end
    return int'(tap);
  endfunction

  // Pick the expected list from the model's response for another threshold
  task automatic pick_expected(input logic [15:0] threshold);
    int starts [$];
    int lengths [$];
    int peaks [$];
    int start;
    int peak;
    int magnitude;
    int rank;
    int kept;
    bit on;

    // Cut the runs of on lags into clusters
    start = -1;
    peak = 0;
    for (int lag = 0; lag <= LAGS; lag++) begin
      magnitude = (lag < LAGS) ? tap_magnitude(response[lag]) : 0;
      on = (lag < LAGS) && (magnitude >= int'(threshold));
      if (start >= 0 && (!on || lag - start == 64)) begin
        starts.push_back(start);
        lengths.push_back(lag - start);
        peaks.push_back(peak);
        start = -1;
      end
      if (on && start < 0) begin
        start = lag;
        peak = 0;
      end
      if (on && magnitude > peak) begin
        peak = magnitude;
      end
    end

    // Keep the largest peaks, the lower start on equal peaks, in order of start
    for (int i = 0; i <= CLUSTERS; i++) begin
      expected[i] = '0;
    end
    kept = 0;
    foreach (starts[i]) begin
      rank = 0;
      foreach (starts[j]) begin
        if (peaks[j] > peaks[i] || (peaks[j] == peaks[i] && starts[j] < starts[i])) begin
          rank++;
        end
      end
      if (rank < CLUSTERS) begin
        kept++;
        expected[kept] = {16'(peaks[i]), 6'(lengths[i] - 1), 10'(starts[i])};
      end
    end
    threshold_file[0] = threshold;
    expected[0][4:0] = 5'(kept);
    $display("Case %s at threshold %0d: %0d clusters, %0d kept", case_name, threshold, starts.size(), kept);
  endtask

  // Run one update and check it against the model
  task automatic run_case(input string name, input bit gaps, input bit readback);
    load_case(name);
    run_loaded(gaps, readback);
  endtask

  // Run the loaded case and check it
  task automatic run_loaded(input bit gaps, input bit readback);
    string name;
    int first_word;
    int lasts_before;
    realtime start;

    name = case_name;
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    start = $realtime;
    arm_update();

    // Check that the last-update registers still hold the update before
    reg_expect(ADDR_UPDATES, 32'hFFFF_FFFF, 32'(update_number[15:0]), "UPDATES during an update");
    if (update_number > 0) begin
      reg_expect(ADDR_CYCLES, 32'hFFFF_FFFF, last_cycles, "CYCLES during an update");
    end
    watch_start();
    stream_case(0, SAMPLES, gaps);
    $display("Case %s captured at %0t ns", name, $time);
    wait_update_end(lasts_before);
    watch_stop(expected[0][5]);
    $display("Case %s update %0d ended at %0t ns after %0.1f us", name, update_number, $time,
             ($realtime - start) / 1000.0);
    check_clusters(first_word);
    check_registers();
    if (readback) begin
      check_response();
    end
    else if (!expected[0][5]) begin
      for (int i = 0; i < LAGS; i++) begin
        response_known[i] = response[i];
      end
      response_valid = 1'b1;
    end
  endtask

  // Reset checks
  int axi_reset_edges = 0;
  int axi_unit_reset_edges = 0;

  always @(posedge clk_axi or negedge rst_axi_n or negedge rst_n) begin
    if (!rst_axi_n || !rst_n) begin
      axi_reset_edges <= axi_reset_edges + 1;
    end
    else begin
      axi_reset_edges <= 0;
    end
  end

  always @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_unit_reset_edges <= axi_unit_reset_edges + 1;
    end
    else begin
      axi_unit_reset_edges <= 0;
    end
  end

  // Check the bus while the logic behind it is in reset, allowing for the synchronizers
  always @(negedge clk iff !clk_axi) begin
    if ((!rst_axi_n || !rst_n) && axi_reset_edges >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready high while the AXI unit or the core is in reset");
    end
    if (!rst_axi_n && axi_unit_reset_edges >= 4 && (s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI response while the AXI unit is in reset");
    end
  end

  // Check the core's outputs while the core is in reset or BIST is off, from the second reset on, since the
  // simulation's first reset can find the synchronized resets already low and so acts only at the next edges
  always @(negedge clk) begin
    if (reset_applied && !mbist_en && (mbist_done || mbist_fail)) begin
      fail("mbist_done or mbist_fail high with mbist_en low");
    end
    if (!rst_n && reset_applied) begin
      if (clus_valid || clus_last) begin
        fail("clus_valid or clus_last high while rst_n is low");
      end
      if (mbist_done || mbist_fail) begin
        fail("mbist_done or mbist_fail high while rst_n is low");
      end
    end
  end

  // Start from reset
  task automatic reset_all();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_cap_n = 1'b0;
    core_cycles(int'(minimum_reset_ns() / period_ns) + 1);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    reset_applied = 1'b1;
    update_number = 0;
    expect_arm_dropped = 1'b0;
    expect_cap_restart = 1'b0;
    u_sink.clear();
    u_sink.checking = 1'b1;
    core_cycles(20);
  endtask

  // Print a figure
  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Workload run
  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] step32;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    realtime corr_start;
    realtime corr_end;
    realtime idle_start;
    realtime idle_end;

    watchdog_ns = 3000000;
    reset_all();
    u_sink.mode = READY_HIGH;
    run_case("workload", 1'b1, 1'b0);

    // Check the figures against their limits
    reg_read(ADDR_CYCLES, cycles);
    reg_read(ADDR_STEP32, step32);
    reg_read(ADDR_DROPPED, dropped_before);
    if (cycles > UPDATE_LIMIT) begin
      fail($sformatf("update took %0d cycles, limit %0d", cycles, UPDATE_LIMIT));
    end
    if (step32 > STEP32_LIMIT || step32 == 0) begin
      fail($sformatf("order-32 step took %0d cycles, limit %0d", step32, STEP32_LIMIT));
    end
    if (phase_time[PHASE_CORRELATE] < 0.0 || phase_time[PHASE_RECURSION] < 0.0) begin
      fail("correlation phase not seen");
    end
    corr_start = phase_time[PHASE_CORRELATE];
    corr_end = phase_time[PHASE_RECURSION];

    // Stream dropped pairs with the bus quiet, from 5 us after the last transfer for 20 us
    idle_start = transfer_time + 5000.0;
    if ($realtime > idle_start) begin
      fail("register checks ran into the idle window");
    end
    #(idle_start - $realtime);
    noise_pairs = 0;
    noise_start();
    #20000;
    idle_end = $realtime;
    noise_stop();
    core_cycles(30);
    reg_read(ADDR_DROPPED, dropped_after);
    if (16'(dropped_after[15:0] - dropped_before[15:0]) != 16'(noise_pairs)) begin
      fail($sformatf("DROPPED rose by %0d over %0d idle pairs", 16'(dropped_after[15:0] - dropped_before[15:0]),
                     noise_pairs));
    end
    reg_expect(ADDR_STATUS, 32'h0000_0007, 32'h0, "phase after the idle window");

    // Read the response back while idle
    check_response();

    figure("update_cycles", longint'(cycles));
    figure("step32_cycles", longint'(step32));
    figure("peak_start_ns", longint'($floor(corr_start)));
    figure("peak_end_ns", longint'($floor(corr_start + (corr_end - corr_start) * 8.0 / PASSES)));
    figure("corr_start_ns", longint'($floor(corr_start)));
    figure("corr_end_ns", longint'($floor(corr_end)));
    figure("idle_start_ns", longint'($floor(idle_start)));
    figure("idle_end_ns", longint'($floor(idle_end)));
  endtask

  // Arm in every phase of a running update
  task automatic arm_in_phases();
    int current;
    int previous;
    bit [5:0] armed;
    logic [31:0] status;

    armed = '0;
    previous = -1;
    read_phase(current);
    while (!(current == PHASE_IDLE && previous > PHASE_IDLE)) begin
      if (current != PHASE_IDLE && !armed[current]) begin
        if (current == PHASE_OUTPUT || current == PHASE_PICK) begin
          u_sink.mode = READY_LOW;
        end
        reg_write(ADDR_CTRL, 32'h1);
        reg_read(ADDR_STATUS, status);
        if (!status[BIT_ARM_DROPPED]) begin
          fail($sformatf("arm in phase %0d not flagged as dropped, STATUS 0x%08h", current, status));
        end
        if (int'(status[2:0]) == PHASE_IDLE || int'(status[2:0]) == PHASE_CAPTURE && current != PHASE_CAPTURE) begin
          fail($sformatf("arm in phase %0d restarted the update, STATUS 0x%08h", current, status));
        end
        reg_write(ADDR_STATUS, 32'h1 << BIT_ARM_DROPPED);
        reg_read(ADDR_STATUS, status);
        if (status[BIT_ARM_DROPPED]) begin
          fail("ARM_DROPPED not cleared by writing 1");
        end
        $display("Arm in phase %0d dropped at %0t ns", current, $time);
        armed[current] = 1'b1;

        // Change THRESHOLD in mid-update, which must wait for the next arm
        if (current == PHASE_CORRELATE) begin
          reg_write(ADDR_THRESHOLD, 32'h0001);
          reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0001, "THRESHOLD written during an update");
        end
      end

      // Hold the link until the output phase shows, so that an arm lands in it
      if (current == PHASE_PICK && armed[PHASE_PICK] && !armed[PHASE_OUTPUT] && clus_valid) begin
        for (int tries = 0; tries < 20 && current != PHASE_OUTPUT; tries++) begin
          read_phase(current);
        end
        if (current != PHASE_OUTPUT) begin
          fail("output phase not shown while the link is held");
          u_sink.mode = READY_RANDOM;
        end
        continue;
      end
      if (current == PHASE_OUTPUT && armed[PHASE_OUTPUT]) begin
        u_sink.mode = READY_RANDOM;
      end
      previous = current;
      read_phase(current);
    end
    u_sink.mode = READY_RANDOM;
    if (armed[5:1] != 5'b11111) begin
      fail($sformatf("arms landed only in phases %b", armed[5:1]));
    end
  endtask

  // Two updates with traffic and arms around them
  task automatic test_two_updates();
    int first_word;
    int lasts_before;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;

    watchdog_ns = 4000000;
    reset_all();
    u_sink.mode = READY_RANDOM;
    reg_read(ADDR_DROPPED, dropped_before);
    noise_pairs = 0;

    // First update with arms in every phase and pairs streaming past the capture
    load_case("workload");
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    arm_update();
    fork
      begin
        stream_case(0, SAMPLES, 1'b1);
        noise_start();
      end
      arm_in_phases();
      wait_update_end(lasts_before);
    join
    $display("Update %0d ended at %0t ns", update_number, $time);
    check_clusters(first_word);
    check_registers();
    check_response();

    // Keep streaming while idle, then stop before the next arm
    capture_cycles(500);
    noise_stop();
    core_cycles(50);
    reg_read(ADDR_DROPPED, dropped_after);
    $display("DROPPED rose by %0d, bench count %0d modulo 65536", 16'(dropped_after[15:0] - dropped_before[15:0]),
             16'(noise_pairs));
    if (16'(dropped_after[15:0] - dropped_before[15:0]) != 16'(noise_pairs)) begin
      fail($sformatf("DROPPED rose by %0d, expected %0d", 16'(dropped_after[15:0] - dropped_before[15:0]),
                     16'(noise_pairs)));
    end

    // Second update
    run_case("second", 1'b1, 1'b1);
  endtask

  // Run cases one after another, each after rst_n
  task automatic run_cases_after_reset(input string names [$]);
    foreach (names[i]) begin
      reset_all();
      run_case(names[i], 1'b0, 1'b1);
    end
  endtask

  // Solver limit cases
  task automatic test_solver_limits();
    watchdog_ns = 6000000;
    u_sink.mode = READY_HIGH;
    run_cases_after_reset('{"silent", "weak", "tone"});

    // Follow the flagged update without rst_n between them
    run_case("weak_above", 1'b0, 1'b1);

    // Solve with large errors, then flag straight after, so STEP32 must fall back to 0
    run_cases_after_reset('{"coloured_mild"});
    run_case("coloured", 1'b0, 1'b1);

    // Flag at step 10 straight after a flag at step 2
    run_case("late_flag", 1'b0, 1'b1);
  endtask

  // Case many, then its response picked again at a lower threshold under back-pressure
  task automatic test_many();
    watchdog_ns = 4000000;
    reset_all();
    u_sink.mode = READY_HIGH;
    run_case("many", 1'b0, 1'b1);
    load_case("many");
    pick_expected(16'd32);
    u_sink.mode = READY_RANDOM;
    run_loaded(1'b0, 1'b0);
  endtask

  // Placement cases
  task automatic test_distant_many();
    watchdog_ns = 4000000;
    u_sink.mode = READY_STRETCHES;
    run_cases_after_reset('{"distant", "many"});
  endtask

  // Minimum reset length, 16 cycles of clk_axi
  function automatic real minimum_reset_ns();
    return 16.0 * 2.0 * period_ns;
  endfunction

  // Pulse resets together for a given time
  task automatic pulse_resets(input bit core, input bit axi, input bit capture, input real length_ns);
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      rst_axi_n = 1'b0;
    end
    if (capture) begin
      rst_cap_n = 1'b0;
    end
    #(length_ns);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    reset_applied = 1'b1;
    if (core) begin
      update_number = 0;
      expect_arm_dropped = 1'b0;
      expect_cap_restart = 1'b0;
    end
  endtask

  // Check the registers that rst_n clears
  task automatic check_reset_values();
    reg_expect(ADDR_STATUS, 32'h0000_1F07, 32'h0, "STATUS after rst_n");
    reg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, 32'h0, "THRESHOLD after rst_n");
    reg_expect(ADDR_UPDATES, 32'h0000_FFFF, 32'h0, "UPDATES after rst_n");
    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0, "DROPPED after rst_n");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_n");
  endtask

  // Count dropped pairs over a stretch of traffic
  task automatic check_dropped(input int cycles);
    logic [31:0] count_before;
    logic [31:0] count_after;

    reg_read(ADDR_DROPPED, count_before);
    noise_pairs = 0;
    noise_start();
    capture_cycles(cycles);
    noise_stop();
    core_cycles(30);
    reg_read(ADDR_DROPPED, count_after);
    if (16'(count_after[15:0] - count_before[15:0]) != 16'(noise_pairs)) begin
      fail($sformatf("DROPPED rose by %0d over %0d pairs", 16'(count_after[15:0] - count_before[15:0]), noise_pairs));
    end
    else begin
      $display("DROPPED counted %0d pairs", noise_pairs);
    end
  endtask

  // Check that the capture still waits for its last pair, then send it
  task automatic finish_capture(input int sent);
    int phase;

    stream_case(sent, SAMPLES - 1 - sent, 1'b0);
    core_cycles(40);
    read_phase(phase);
    if (phase != PHASE_CAPTURE) begin
      fail($sformatf("capture ended after %0d pairs, in phase %0d", SAMPLES - 1, phase));
    end
    stream_case(SAMPLES - 1, 1, 1'b0);
  endtask

  // Read in the first AXI cycle after a reset and check that the readies came back in time
  task automatic first_read(input logic [11:0] address, input logic [31:0] value, input string what);
    reg_expect(address, 32'hFFFF_FFFF, value, what);
    if (u_axi.read_accept_cycles > READY_RETURN + 1) begin
      fail($sformatf("%s accepted after %0d cycles", what, u_axi.read_accept_cycles));
    end
  endtask

  // Release a reset at a clk_cap falling edge with a pair on the port, and allow each outcome while idle
  task automatic first_pair_idle(input bit core, input logic [31:0] dropped_base, input string what);
    logic [31:0] dropped;

    @(negedge clk_cap);
    if (core) begin
      rst_n = 1'b0;
    end
    else begin
      rst_cap_n = 1'b0;
    end
    repeat (int'(minimum_reset_ns() / CLK_CAP_PERIOD)) begin
      send_pair(24'($urandom));
    end
    @(negedge clk_cap);
    rst_n = 1'b1;
    rst_cap_n = 1'b1;
    if (core) begin
      update_number = 0;
    end
    cap_data = 24'($urandom);
    capture_idle(CAPTURE_SETTLE + 20);
    reg_read(ADDR_DROPPED, dropped);
    if (dropped !== dropped_base && dropped !== dropped_base + 1) begin
      fail($sformatf("DROPPED %0d after a pair in the first cycle after %s, expected %0d or %0d", dropped, what,
                     dropped_base, dropped_base + 1));
    end
  endtask

  // Pulse rst_n while an access is in flight
  task automatic access_meets_core_reset(input bit write, input int offset);
    int resp;
    logic [31:0] data;
    realtime release_time;
    bit during;

    reg_write(ADDR_THRESHOLD, 32'h0ABC);
    fork
      begin
        if (write) begin
          axi_write(ADDR_THRESHOLD, 32'h0DEF, 4'hF, resp);
        end
        else begin
          axi_read(ADDR_THRESHOLD, data, resp);
        end
      end
      begin
        axi_cycles(offset);
        @(negedge clk iff clk_axi);
        pulse_resets(1'b1, 1'b0, 1'b0, minimum_reset_ns());
        release_time = $realtime;
      end
    join
    during = (u_axi.response_time + period_ns / 2.0 < release_time);
    if (resp == ABORTED) begin
      fail($sformatf("access at offset %0d got no response across rst_n", offset));
    end
    else if (write) begin
      reg_read(ADDR_THRESHOLD, data);
      if (data !== (during ? 32'h0 : 32'h0DEF)) begin
        fail($sformatf("THRESHOLD 0x%08h after a write answered %s rst_n rose, offset %0d", data,
                       during ? "before" : "after", offset));
      end
    end
    else if (resp == OKAY && data !== 32'h0 && !(during && data === 32'h0ABC)) begin
      fail($sformatf("read answered %s rst_n rose returned 0x%08h, offset %0d", during ? "before" : "after", data,
                     offset));
    end
  endtask

  // Reset runs
  task automatic test_resets();
    int first_word;
    int lasts_before;
    int phase;
    int resp;
    logic [31:0] data;
    logic [31:0] status;

    watchdog_ns = 3000000;
    $display("Minimum reset length %0.1f ns", minimum_reset_ns());

    // Start from random port activity with no reset, judging nothing until the reset
    u_sink.mode = READY_RANDOM;
    u_sink.checking = 1'b0;
    fork
      u_axi.random_activity(50);
      begin
        noise_on = 1'b1;
        fork
          noise_stream();
        join_none
        capture_cycles(140);
        noise_on = 1'b0;
        capture_cycles(2);
      end
    join
    u_sink.mode = READY_HIGH;

    // Pulse all three resets at their minimum length
    $display("All resets at minimum length from a random state at %0t ns", $time);
    pulse_resets(1'b1, 1'b1, 1'b1, minimum_reset_ns());
    u_axi.scramble = 1'b0;
    u_sink.checking = 1'b1;
    u_sink.clear();
    first_read(ADDR_STATUS, 32'h0, "STATUS read in the first cycle after all resets");
    check_reset_values();
    run_case("silent", 1'b0, 1'b0);

    // Pulse rst_n alone and read in the first AXI cycle after
    $display("rst_n alone at minimum length at %0t ns", $time);
    check_dropped(30);
    reg_write(ADDR_THRESHOLD, 32'h1234);
    pulse_resets(1'b1, 1'b0, 1'b0, minimum_reset_ns());
    first_read(ADDR_THRESHOLD, 32'h0, "THRESHOLD read in the first cycle after rst_n");
    check_reset_values();

    // Offer pairs during rst_n and in the first capture cycle after
    first_pair_idle(1'b1, 32'h0, "rst_n");

    // Pulse rst_axi_n alone and read in the first AXI cycle after
    $display("rst_axi_n alone at minimum length at %0t ns", $time);
    reg_write(ADDR_THRESHOLD, 32'h2345);
    @(negedge clk iff clk_axi);
    pulse_resets(1'b0, 1'b1, 1'b0, minimum_reset_ns());
    first_read(ADDR_THRESHOLD, 32'h2345, "THRESHOLD read in the first cycle after rst_axi_n");

    // Pulse rst_cap_n alone while idle, with pairs during it and in the first cycle after
    $display("rst_cap_n alone at minimum length at %0t ns", $time);
    check_dropped(30);
    first_pair_idle(1'b0, 32'h0, "rst_cap_n");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_cap_n while idle");
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h2345, "THRESHOLD after rst_cap_n");
    check_dropped(30);

    // Pulse all three together and read in the first cycle after
    $display("All resets together at minimum length at %0t ns", $time);
    pulse_resets(1'b1, 1'b1, 1'b1, minimum_reset_ns());
    first_read(ADDR_STATUS, 32'h0, "STATUS read in the first cycle after all resets");
    check_reset_values();
    run_case("silent", 1'b0, 1'b0);

    // Offer a read during rst_n, which must wait for the readies
    $display("Read offered during rst_n at %0t ns", $time);
    reg_write(ADDR_THRESHOLD, 32'h3456);
    rst_n = 1'b0;
    axi_cycles(4);
    fork
      begin
        axi_read(ADDR_THRESHOLD, data, resp);
      end
      begin
        axi_cycles(20);
        pulse_resets(1'b1, 1'b0, 1'b0, 1.0);
      end
    join
    if (resp != OKAY || data !== 32'h0) begin
      fail($sformatf("read offered during rst_n answered %0d with 0x%08h, expected OKAY and 0", resp, data));
    end

    // Meet reads and writes with rst_n at several points
    for (int offset = 0; offset < 6; offset++) begin
      access_meets_core_reset(1'b0, offset);
      access_meets_core_reset(1'b1, offset);
    end
    $display("rst_n met reads and writes at 6 offsets");

    // Reset the core in mid-recursion, so that the workload update below starts from that reset
    $display("rst_n during recursion at %0t ns", $time);
    load_case("workload");
    first_word = u_sink.word_count;
    arm_update();
    stream_case(0, SAMPLES, 1'b0);
    wait_phase(PHASE_RECURSION, 1000);
    core_cycles(2011);
    pulse_resets(1'b1, 1'b0, 1'b0, 500.0);
    check_reset_values();
    core_cycles(3000);
    if (u_sink.word_count != first_word) begin
      fail("cluster words sent after rst_n abandoned the update");
    end

    // Reset the core in the middle of a held list
    $display("rst_n during the output phase at %0t ns", $time);
    load_case("silent");
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    arm_update();
    u_sink.mode = READY_LOW;
    stream_case(0, SAMPLES, 1'b0);
    while (!clus_valid) begin
      @(posedge clk);
    end
    core_cycles(50);
    rst_n = 1'b0;
    u_sink.drop_partial();
    #(minimum_reset_ns());
    rst_n = 1'b1;
    update_number = 0;
    u_sink.mode = READY_HIGH;
    core_cycles(100);
    if (u_sink.last_count != lasts_before) begin
      fail("a list ended after rst_n");
    end
    check_reset_values();
    run_case("silent", 1'b0, 1'b0);

    // Reset the AXI unit at each point of a write
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(ADDR_THRESHOLD, 32'h0100);
      fork
        begin
          axi_write(ADDR_THRESHOLD, 32'h0200 + offset, 4'hF, resp);
        end
        begin
          axi_cycles(offset);
          @(negedge clk iff clk_axi);
          pulse_resets(1'b0, 1'b1, 1'b0, minimum_reset_ns());
        end
      join
      reg_read(ADDR_THRESHOLD, data);
      if (u_axi.read_accept_cycles > READY_RETURN + 1) begin
        fail($sformatf("read after rst_axi_n accepted after %0d cycles", u_axi.read_accept_cycles));
      end
      if (data !== 32'h0100 && data !== 32'h0200 + offset) begin
        fail($sformatf("THRESHOLD 0x%08h after rst_axi_n met a write at offset %0d", data, offset));
      end
      if (resp != ABORTED && resp != OKAY) begin
        fail($sformatf("write met by rst_axi_n answered %0d", resp));
      end
      if (resp == OKAY && data !== 32'h0200 + offset) begin
        fail("write answered OKAY before rst_axi_n but not applied");
      end
    end
    $display("rst_axi_n met writes at 8 offsets");

    // Reset the capture side in mid-capture, then capture the whole record again
    $display("rst_cap_n during capture at %0t ns", $time);
    load_case("workload");
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    arm_update();
    stream_case(0, 900, 1'b1);
    @(negedge clk_cap);
    rst_cap_n = 1'b0;
    repeat (int'(minimum_reset_ns() / CLK_CAP_PERIOD) + 1) begin
      send_pair(24'($urandom));
    end
    @(negedge clk_cap);
    rst_cap_n = 1'b1;
    capture_idle(CAPTURE_SETTLE + 12);
    reg_read(ADDR_STATUS, status);
    if (!status[BIT_CAP_RESTART] || int'(status[2:0]) != PHASE_CAPTURE) begin
      fail($sformatf("STATUS 0x%08h after rst_cap_n in mid-capture, expected CAP_RESTART in capture", status));
    end
    reg_write(ADDR_STATUS, 32'h1 << BIT_CAP_RESTART);
    finish_capture(0);

    // Reset the capture side again after the buffer is full
    wait_phase(PHASE_CORRELATE, 50);
    @(negedge clk_cap);
    rst_cap_n = 1'b0;
    #(minimum_reset_ns());
    rst_cap_n = 1'b1;
    capture_idle(CAPTURE_SETTLE + 12);
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED after rst_cap_n with the buffer full");
    noise_pairs = 0;
    noise_start();
    wait_update_end(lasts_before);
    noise_stop();
    $display("Case %s update %0d ended at %0t ns", case_name, update_number, $time);
    check_clusters(first_word);
    check_registers();
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 32'(noise_pairs[15:0]), "DROPPED after pairs with the buffer full");

    // Reset the capture side at each point of a FIFO transfer
    load_case("silent");
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    arm_update();
    for (int step = 0; step < 24; step++) begin
      send_pair(24'($urandom));
      send_pair(24'($urandom));
      send_pair(24'($urandom));
      @(posedge clk_cap);
      #0.3;
      cap_valid = 1'b0;
      #(period_ns * step / 2.0);
      rst_cap_n = 1'b0;
      #(minimum_reset_ns());
      rst_cap_n = 1'b1;
      capture_idle(CAPTURE_SETTLE + 12);
      reg_read(ADDR_STATUS, status);
      if (!status[BIT_CAP_RESTART] || int'(status[2:0]) != PHASE_CAPTURE) begin
        fail($sformatf("STATUS 0x%08h after rst_cap_n %0.2f ns after a pair", status, period_ns * step / 2.0));
      end
      reg_write(ADDR_STATUS, 32'h1 << BIT_CAP_RESTART);
    end
    $display("rst_cap_n met FIFO transfers at 24 points");

    // Offer a pair in the first cycle after a capture reset, which may become sample 0
    @(negedge clk_cap);
    rst_cap_n = 1'b0;
    #(minimum_reset_ns());
    @(negedge clk_cap);
    rst_cap_n = 1'b1;
    expect_cap_restart = 1'b1;
    send_pair(capture[0]);
    capture_idle(CAPTURE_SETTLE + 12);
    stream_case(1, SAMPLES - 1, 1'b0);
    core_cycles(40);
    read_phase(phase);
    if (phase == PHASE_CAPTURE) begin
      stream_case(0, 1, 1'b0);
    end
    wait_update_end(lasts_before);
    $display("Case %s update %0d ended at %0t ns", case_name, update_number, $time);
    check_clusters(first_word);
    check_registers();
  endtask

  // Bus collisions, errors, back-pressure and dropped pairs
  task automatic test_axi();
    int first_word;
    int lasts_before;
    int phase;
    int write_resp;
    int read_resp;
    logic [31:0] data;
    logic [31:0] dropped_before;

    watchdog_ns = 1000000;
    reset_all();
    u_sink.mode = READY_STRETCHES;

    // Check every register's reset value, with accesses back to back
    check_accept = 1'b1;
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0, "THRESHOLD reset value");
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED reset value");
    reg_expect(ADDR_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES reset value");
    reg_expect(ADDR_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES reset value");
    reg_expect(ADDR_STEP32, 32'hFFFF_FFFF, 32'h0, "STEP32 reset value");
    reg_expect(ADDR_FLAGGED, 32'hFFFF_FFFF, 32'h0, "FLAGGED reset value");
    reg_expect(ADDR_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST reset value");

    // Check unlisted bits and the ignored address bits
    reg_write(ADDR_THRESHOLD, 32'hFFFF_0F0F);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0F0F, "THRESHOLD with its upper bits written");
    reg_write(ADDR_THRESHOLD + 12'h2, 32'h0000_A5A5);
    reg_expect(ADDR_THRESHOLD + 12'h3, 32'hFFFF_FFFF, 32'h0000_A5A5, "THRESHOLD at address 0x00B");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing all ones while idle");

    // Write 0 to ARM
    reg_write(ADDR_CTRL, 32'h0);
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing 0 to CTRL");

    // Read and write one register in the same cycle
    check_accept = 1'b0;
    reg_write(ADDR_THRESHOLD, 32'hABCD_1234);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h1234, "THRESHOLD");
    fork
      axi_write(ADDR_THRESHOLD, 32'h5555, 4'hF, write_resp);
      axi_read(ADDR_THRESHOLD, data, read_resp);
    join
    if (write_resp != OKAY || read_resp != OKAY || data[15:0] !== 16'h5555) begin
      fail($sformatf("write and read together answered %0d and %0d, read 0x%08h, expected the new 0x5555",
                     write_resp, read_resp, data));
    end

    // Write one register and read another in the same cycle
    fork
      axi_write(ADDR_THRESHOLD, 32'h6666, 4'hF, write_resp);
      axi_read(ADDR_UPDATES, data, read_resp);
    join
    if (write_resp != OKAY || read_resp != OKAY || data[15:0] !== 16'h0) begin
      fail("write of THRESHOLD with a read of UPDATES failed");
    end
    reg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, 32'h6666, "THRESHOLD after a write beside a read");

    // Unmapped addresses and read-only registers
    read_expect_resp(12'h024, SLVERR, "read of 0x024");
    read_expect_resp(12'h400, SLVERR, "read of 0x400");
    read_expect_resp(12'h7FC, SLVERR, "read of 0x7FC");
    write_expect_resp(12'h024, 32'h1, 4'hF, SLVERR, "write of 0x024");
    write_expect_resp(12'h7FC, 32'h1, 4'hF, SLVERR, "write of 0x7FC");
    write_expect_resp(ADDR_DROPPED, 32'h1, 4'hF, SLVERR, "write of DROPPED");
    write_expect_resp(ADDR_UPDATES, 32'h1, 4'hF, SLVERR, "write of UPDATES");
    write_expect_resp(ADDR_CYCLES, 32'h1, 4'hF, SLVERR, "write of CYCLES");
    write_expect_resp(ADDR_STEP32, 32'h1, 4'hF, SLVERR, "write of STEP32");
    write_expect_resp(ADDR_FLAGGED, 32'h1, 4'hF, SLVERR, "write of FLAGGED");
    write_expect_resp(ADDR_MBIST, 32'h1, 4'hF, SLVERR, "write of MBIST");
    write_expect_resp(ADDR_RESPONSE, 32'h1, 4'hF, SLVERR, "write of RESPONSE");
    write_expect_resp(12'hFFC, 32'h1, 4'hF, SLVERR, "write of the last RESPONSE word");
    reg_expect(ADDR_UPDATES, 32'h0000_FFFF, 32'h0, "UPDATES after a refused write");

    // Partial strobes
    write_expect_resp(ADDR_THRESHOLD, 32'h7777, 4'b0011, SLVERR, "THRESHOLD write with wstrb 0011");
    write_expect_resp(ADDR_THRESHOLD, 32'h7777, 4'b0001, SLVERR, "THRESHOLD write with wstrb 0001");
    write_expect_resp(ADDR_THRESHOLD, 32'h7777, 4'b0000, SLVERR, "THRESHOLD write with wstrb 0000");
    reg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, 32'h6666, "THRESHOLD after partial writes");
    write_expect_resp(ADDR_CTRL, 32'h1, 4'b0001, SLVERR, "ARM with wstrb 0001");
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0000_1F07, 32'h0, "STATUS after a partial ARM");

    // Pairs while not armed
    check_dropped(200);
    reg_read(ADDR_DROPPED, dropped_before);

    // Response reads while idle
    read_expect_resp(ADDR_RESPONSE, OKAY, "response read while idle");
    read_expect_resp(12'hFFC, OKAY, "last response word while idle");

    // Update with reads, arms and pairs during it
    load_case("silent");
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    reg_write(ADDR_THRESHOLD, {16'h0, threshold_file[0]});

    // Arm and read the response in the same cycle, so the arm goes first
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hF, write_resp);
      axi_read(ADDR_RESPONSE + 12'h40, data, read_resp);
    join
    if (write_resp != OKAY || read_resp != SLVERR || data !== 32'h0) begin
      fail($sformatf("arm with a response read answered %0d and %0d with 0x%08h, expected OKAY and SLVERR",
                     write_resp, read_resp, data));
    end
    start_capture();
    read_expect_resp(ADDR_RESPONSE + 12'h10, SLVERR, "response read in capture");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0000_0107, 32'h0000_0101, "STATUS after an arm in capture");
    expect_arm_dropped = 1'b1;
    fork
      begin
        stream_case(0, SAMPLES, 1'b1);
        noise_pairs = 0;
        noise_start();
      end
      begin
        u_sink.mode = READY_LOW;
        wait_phase(PHASE_CORRELATE, 100);
        read_expect_resp(ADDR_RESPONSE + 12'h20, SLVERR, "response read in correlation");
      end
    join

    // Hold the header back for a long stretch
    while (!clus_valid) begin
      @(posedge clk);
    end
    core_cycles(2000);
    read_phase(phase);
    if (phase != PHASE_OUTPUT) begin
      fail($sformatf("phase %0d while the header is held, expected output", phase));
    end
    read_expect_resp(ADDR_RESPONSE + 12'h30, SLVERR, "response read in output");
    reg_write(ADDR_CTRL, 32'h1);
    u_sink.mode = READY_STRETCHES;
    wait_update_end(lasts_before);
    noise_stop();
    check_clusters(first_word);
    check_registers();
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 32'(16'(dropped_before[15:0] + noise_pairs[15:0])),
               "DROPPED after pairs beyond the capture");

    // Arm twice while idle, so the second is dropped
    u_sink.mode = READY_RANDOM;
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h1);
    start_capture();
    reg_expect(ADDR_STATUS, 32'h0000_0107, 32'h0000_0101, "STATUS after two arms while idle");
    expect_arm_dropped = 1'b1;
    stream_case(0, SAMPLES, 1'b1);
    wait_update_end(lasts_before);
    check_clusters(first_word);
    check_registers();
  endtask

  // Write the read-only STATUS bits after an update that sets one of them
  task automatic status_after_update(input string name, input logic [31:0] result);
    int first_word;
    int lasts_before;

    reset_all();
    load_case(name);
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    arm_update();
    stream_case(0, SAMPLES, 1'b0);
    wait_update_end(lasts_before);
    check_clusters(first_word);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, result | (32'h1 << BIT_UPDATE_DONE), {"STATUS after case ", name});

    // Write the result bit alone, which must change nothing
    reg_write(ADDR_STATUS, result);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, result | (32'h1 << BIT_UPDATE_DONE),
               $sformatf("STATUS after writing 0x%08h", result));

    // Write all ones, which must clear UPDATE_DONE alone
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, result, "STATUS after writing 0xffffffff");
    $display("Case %s: R0_LOW and WINDOW_FLAGGED kept through STATUS writes", name);
  endtask

  task automatic test_status_write();
    watchdog_ns = 2000000;
    u_sink.mode = READY_HIGH;
    status_after_update("silent", 32'h1 << BIT_R0_LOW);
    status_after_update("tone", 32'h1 << BIT_WINDOW_FLAGGED);
  endtask

  // Arm, offer the loaded record in every clk_cap cycle from 8 cycles after the arm's write response, and pulse
  // rst_cap_n a given time after the edge that offers pair 2047, with pairs offered until the reset ends. With no
  // pairs after the reset, a restarted capture stays in phase 1 and a kept one goes on.
  task automatic reset_after_capture(input real offset_ns, output bit restarted);
    logic [31:0] status;
    realtime release_time;
    string outcome;

    reg_write(ADDR_THRESHOLD, {16'h0, threshold_file[0]});
    fork
      reg_write(ADDR_CTRL, 32'h1);
      begin
        @(posedge s_axi_bvalid);
        capture_cycles(CAPTURE_SETTLE);
        for (int i = 0; i < SAMPLES; i++) begin
          send_pair(capture[i]);
        end
        @(posedge clk_cap);
        pair_last_time = $realtime;
        release_time = pair_last_time + offset_ns + minimum_reset_ns();
        fork
          begin
            #(offset_ns);
            rst_cap_n = 1'b0;
            #(minimum_reset_ns());
            rst_cap_n = 1'b1;
          end
          begin
            @(negedge clk_cap);
            while ($realtime + CLK_CAP_PERIOD / 2.0 < release_time) begin
              cap_valid = 1'b1;
              cap_data = 24'($urandom);
              @(negedge clk_cap);
            end
            cap_valid = 1'b0;
          end
        join
      end
    join

    // Judge the capture by its phase and compare CAP_RESTART
    capture_idle(CAPTURE_SETTLE + 20);
    reg_read(ADDR_STATUS, status);
    restarted = (int'(status[2:0]) == PHASE_CAPTURE);
    outcome = "kept";
    if (restarted) begin
      outcome = "restarted";
    end
    if (int'(status[2:0]) != PHASE_CAPTURE && int'(status[2:0]) != PHASE_CORRELATE) begin
      fail($sformatf("STATUS 0x%08h after rst_cap_n %0.1f ns after pair 2047, expected phase 1 or 2", status,
                     offset_ns));
    end
    if (status[BIT_CAP_RESTART] != restarted) begin
      fail($sformatf("STATUS 0x%08h after rst_cap_n %0.1f ns after pair 2047: capture %s, CAP_RESTART %0d", status,
                     offset_ns, outcome, status[BIT_CAP_RESTART]));
    end
    $display("rst_cap_n %0.1f ns after pair 2047: capture %s, STATUS 0x%08h", offset_ns, outcome, status);
  endtask

  // Run a whole update with a capture reset after pair 2047, and check it against the case
  task automatic restart_update(input string name, input real offset_ns, output bit restarted);
    int first_word;
    int lasts_before;

    reset_all();
    load_case(name);
    first_word = u_sink.word_count;
    lasts_before = u_sink.last_count;
    reset_after_capture(offset_ns, restarted);

    // Send the record again to a restarted capture, or dropped pairs to a kept one
    expect_cap_restart = restarted;
    if (restarted) begin
      stream_case(0, SAMPLES, 1'b0);
    end
    else begin
      noise_pairs = 0;
      noise_start();
    end
    wait_update_end(lasts_before);
    noise_stop();
    $display("Case %s update %0d ended at %0t ns", name, update_number, $time);
    check_clusters(first_word);
    check_registers();
    if (!restarted) begin
      reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 32'(noise_pairs[15:0]), "DROPPED after a kept capture");
    end
    check_response();
  endtask

  // Arm and pulse rst_cap_n a given time after the arm's write response, then check that the capture starts
  // again and ends exactly at its 2,048th pair
  task automatic reset_after_arm(input real offset_ns);
    logic [31:0] status;

    fork
      reg_write(ADDR_CTRL, 32'h1);
      begin
        @(posedge s_axi_bvalid);
        #(offset_ns);
        rst_cap_n = 1'b0;
        #(minimum_reset_ns());
        rst_cap_n = 1'b1;
      end
    join
    capture_idle(CAPTURE_SETTLE + 2);
    reg_read(ADDR_STATUS, status);
    if (!status[BIT_CAP_RESTART] || int'(status[2:0]) != PHASE_CAPTURE) begin
      fail($sformatf("STATUS 0x%08h after rst_cap_n %0.1f ns after the arm's response, expected CAP_RESTART in phase 1",
                     status, offset_ns));
    end
    finish_capture(0);
    wait_phase(PHASE_CORRELATE, 10);
    $display("rst_cap_n %0.1f ns after the arm's response: STATUS 0x%08h, capture ended at pair 2047", offset_ns,
             status);
  endtask

  // Capture resets near both ends of a capture
  task automatic test_cap_restart();
    bit restarted;
    bit restart_seen;
    int points;

    watchdog_ns = 8000000;
    u_sink.mode = READY_HIGH;

    // Sweep the reset over the end of the capture, abandoning each update with rst_n
    restart_seen = 1'b0;
    points = 0;
    load_case("silent");
    for (real offset = 0.0; offset <= 60.0; offset += 2.0) begin
      reset_all();
      reset_after_capture(offset, restarted);
      restart_seen |= restarted;
      points++;
    end
    if (!restart_seen) begin
      fail("no capture reset after pair 2047 restarted the capture");
    end
    $display("rst_cap_n swept over %0d points after pair 2047", points);

    // Run whole updates with the reset 30.5 ns and 2 ns after pair 2047, the second before the pair can be stored
    restart_update("workload", 30.5, restarted);
    restart_update("workload", 2.0, restarted);
    if (!restarted) begin
      fail("rst_cap_n 2 ns after pair 2047 kept the capture");
    end

    // Sweep the reset over the start of the capture
    points = 0;
    for (real offset = 0.0; offset <= 60.0; offset += 2.0) begin
      reset_all();
      reset_after_arm(offset);
      points++;
    end
    $display("rst_cap_n swept over %0d points after the arm's response", points);
  endtask

  // Offer a pair in every clk_cap cycle while the stream is on
  task automatic dense_stream();
    while (noise_on) begin
      send_pair(24'($urandom));
      noise_pairs++;
    end
    capture_idle(1);
  endtask

  // Count the logged pairs offered at or before a time
  function automatic int offered_by(input realtime limit);
    int count;

    count = 0;
    foreach (offer_times[i]) begin
      if (offer_times[i] > limit) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // DROPPED read at offsets across the clk_cap cycle while pairs stream
  task automatic test_dropped_bound();
    localparam int READS = 160;
    localparam real MARGIN_NS = 0.001;
    logic [31:0] data;
    realtime pair_edge;
    real offset;
    int counted_least;
    int counted_most;
    int offset_bins [10];
    int covered;
    int tightest;

    watchdog_ns = 1000000;
    reset_all();
    offer_times.delete();
    offer_log = 1'b1;
    noise_pairs = 0;
    noise_on = 1'b1;
    fork
      dense_stream();
    join_none
    @(posedge clk_cap);
    pair_edge = $realtime;
    capture_cycles(4);

    // Step the read start so that the handshakes fall at changing offsets to the clk_cap edges
    foreach (offset_bins[b]) begin
      offset_bins[b] = 0;
    end
    tightest = 1 << 30;
    for (int i = 0; i < READS; i++) begin
      axi_cycles(i % 7);
      reg_read(ADDR_DROPPED, data);
      offset = read_handshake_time - pair_edge;
      offset = offset - CLK_CAP_PERIOD * $floor(offset / CLK_CAP_PERIOD);
      offset_bins[int'($floor(offset)) % 10]++;
      counted_least = offered_by(read_handshake_time - 2.0 * CLK_CAP_PERIOD + MARGIN_NS);
      counted_most = offered_by(read_response_rise);
      if (int'(data[15:0]) < counted_least || int'(data[15:0]) > counted_most) begin
        fail($sformatf("DROPPED read %0d with its handshake %0.2f ns after a clk_cap edge returned %0d, expected %0d to %0d",
                       i, offset, data[15:0], counted_least, counted_most));
      end
      if (int'(data[15:0]) - counted_least < tightest) begin
        tightest = int'(data[15:0]) - counted_least;
      end
    end
    noise_stop();
    offer_log = 1'b0;

    // Check that every 1 ns of the clk_cap cycle saw a handshake
    covered = 0;
    foreach (offset_bins[b]) begin
      if (offset_bins[b] > 0) begin
        covered++;
      end
    end
    if (covered != 10) begin
      fail($sformatf("DROPPED reads covered %0d of 10 ns of the clk_cap cycle", covered));
    end
    $display("DROPPED read %0d times over %0d pairs, handshakes in each 1 ns of the clk_cap cycle: %p", READS,
             noise_pairs, offset_bins);
    $display("Closest read %0d pairs above the bound", tightest);
  endtask

  // DROPPED read back to back across a capture reset that clears a count of 21,845 (Gray 0x7FFF), with the reset
  // placed one core cycle later at each point, so that one read in a point meets each cycle of the clear
  task automatic test_dropped_clear();
    localparam int OLD_COUNT = 21845;
    logic [31:0] data;
    logic [31:0] values [$];
    realtime first_handshake;
    int period_cycles;
    int start_handshakes;
    int old_reads;
    int cleared_reads;
    bit reading;

    watchdog_ns = 20000000;
    reset_all();

    // Measure the period of back-to-back reads in core cycles
    reg_read(ADDR_DROPPED, data);
    first_handshake = read_handshake_time;
    reg_read(ADDR_DROPPED, data);
    period_cycles = int'($floor((read_handshake_time - first_handshake) / period_ns + 0.5));
    $display("Back-to-back DROPPED reads every %0d core cycles", period_cycles);

    for (int delay = 0; delay < period_cycles; delay++) begin
      noise_pairs = 0;
      for (int i = 0; i < OLD_COUNT; i++) begin
        send_pair(24'($urandom));
      end
      capture_idle(4);
      core_cycles(30);
      reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 32'(OLD_COUNT), "DROPPED before the capture reset");

      // Read back to back and pull rst_cap_n low in the middle of a core cycle
      values.delete();
      reading = 1'b1;
      start_handshakes = read_handshakes;
      fork
        begin
          while (reading) begin
            reg_read(ADDR_DROPPED, data);
            values.push_back(data);
          end
        end
        begin
          wait (read_handshakes >= start_handshakes + 3);
          core_cycles(delay);
          @(negedge clk);
          rst_cap_n = 1'b0;
          #(minimum_reset_ns());
          rst_cap_n = 1'b1;
          capture_idle(CAPTURE_SETTLE + 4);
          core_cycles(4 * period_cycles);
          reading = 1'b0;
        end
      join

      // Allow only the old count and the cleared one, with the old count first and 0 last
      old_reads = 0;
      cleared_reads = 0;
      foreach (values[i]) begin
        if (values[i] === 32'(OLD_COUNT)) begin
          old_reads++;
        end
        else if (values[i] === 32'h0) begin
          cleared_reads++;
        end
        else begin
          fail($sformatf("DROPPED read %0d across rst_cap_n at delay %0d returned %0d, expected %0d or 0", i, delay,
                         values[i], OLD_COUNT));
        end
      end
      if (values.size() < 2 || values[0] !== 32'(OLD_COUNT) || values[values.size() - 1] !== 32'h0) begin
        fail($sformatf("DROPPED reads at delay %0d do not run from %0d before rst_cap_n to 0 after it", delay,
                       OLD_COUNT));
      end
      $display("rst_cap_n at delay %0d: %0d DROPPED reads, %0d of %0d and %0d of 0", delay, values.size(), old_reads,
               OLD_COUNT, cleared_reads);
    end
  endtask

  // Memory BIST
  logic [31:0] bist_read_data;
  int          bist_read_resp;

  // Abandon BIST by rst_n at 40% and at 80% of the length of a whole run, each at two successive cycles, and
  // then run it to the end. March C- makes 10N accesses, and the points fall in the two elements that read ones
  // (accesses 3N to 5N and 7N to 9N). Every start is the procedure of the interface specification: rst_n low
  // for its minimum length with mbist_en at 1, then released. No start may raise mbist_fail.
  task automatic mbist_abandoned(input int run_cycles);
    int points[4];
    int cycles;

    points = '{run_cycles * 4 / 10, run_cycles * 4 / 10 + 1, run_cycles * 8 / 10, run_cycles * 8 / 10 + 1};
    foreach (points[i]) begin
      @(posedge clk);
      rst_n = 1'b0;
      core_cycles(int'(minimum_reset_ns() / period_ns));
      @(negedge clk);
      rst_n = 1'b1;
      for (cycles = 0; cycles < points[i]; cycles++) begin
        @(negedge clk);
        if (mbist_done || mbist_fail) begin
          fail($sformatf("BIST run to be abandoned after %0d cycles: mbist_done %0d, mbist_fail %0d after %0d cycles",
                         points[i], mbist_done, mbist_fail, cycles + 1));
          break;
        end
      end
      $display("BIST abandoned by rst_n after %0d cycles", points[i]);
    end
    @(posedge clk);
    rst_n = 1'b0;
    core_cycles(int'(minimum_reset_ns() / period_ns));
    @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < MBIST_LIMIT) begin
      @(negedge clk);
      cycles++;
      if (mbist_fail) begin
        fail($sformatf("mbist_fail rose after %0d cycles of the run after the abandoned ones", cycles));
        break;
      end
    end
    $display("mbist_done after %0d cycles of the run after the abandoned ones, mbist_fail %0d", cycles, mbist_fail);
    if (!mbist_done) begin
      fail("mbist_done never rose in the run after the abandoned ones");
    end
    reg_expect(ADDR_MBIST, 32'hFFFF_FFFF, 32'h0001_0000, "MBIST after the abandoned runs");
    core_cycles(200);
    if (!mbist_done || mbist_fail || clus_valid) begin
      fail("mbist_done, mbist_fail or clus_valid changed after the run after the abandoned ones");
    end
  endtask

  task automatic test_mbist();
    int cycles;

    watchdog_ns = 2000000;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_cap_n = 1'b0;
    core_cycles(4);
    mbist_en = 1'b1;
    core_cycles(20);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    reset_applied = 1'b1;
    update_number = 0;
    u_sink.clear();
    u_sink.checking = 1'b1;

    // Wait for the controller with undefined traffic on the other ports
    noise_start();
    fork
      begin
        while (!mbist_done) begin
          axi_read(ADDR_STATUS, bist_read_data, bist_read_resp);
        end
      end
    join_none
    cycles = 0;
    while (!mbist_done && cycles < MBIST_LIMIT) begin
      @(negedge clk);
      cycles++;
      if (mbist_fail) begin
        fail($sformatf("mbist_fail rose after %0d cycles", cycles));
        break;
      end
    end
    noise_stop();
    $display("mbist_done after %0d cycles, mbist_fail %0d", cycles, mbist_fail);
    if (!mbist_done) begin
      fail("mbist_done never rose");
    end
    reg_expect(ADDR_MBIST, 32'hFFFF_FFFF, 32'h0001_0000, "MBIST");
    core_cycles(200);
    if (!mbist_done || mbist_fail || clus_valid) begin
      fail("mbist_done, mbist_fail or clus_valid changed after the test");
    end
    mbist_abandoned(cycles);

    // Return to the functional mode and run one update
    rst_n = 1'b0;
    core_cycles(4);
    mbist_en = 1'b0;
    core_cycles(int'(minimum_reset_ns() / period_ns));
    rst_n = 1'b1;
    update_number = 0;
    core_cycles(100);
    if (mbist_done || mbist_fail) begin
      fail("mbist_done or mbist_fail high in the functional mode");
    end
    reg_expect(ADDR_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST in the functional mode");
    u_sink.mode = READY_HIGH;
    run_case("silent", 1'b0, 1'b0);
  endtask

  // Choose the run
  initial begin
    errors = 0;
    update_number = 0;
    noise_on = 1'b0;
    noise_pairs = 0;
    read_lock = 1'b0;
    write_lock = 1'b0;
    watch_on = 1'b0;
    check_accept = 1'b0;
    reset_applied = 1'b0;
    last_cycles = '0;
    response_valid = 1'b0;
    expect_arm_dropped = 1'b0;
    expect_cap_restart = 1'b0;
    offer_log = 1'b0;
    read_handshakes = 0;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    cap_valid = 1'b0;
    cap_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    $timeformat(-9, 0, "", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("Test %s at a core period of %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "two_updates": test_two_updates();
      "solver_limits": test_solver_limits();
      "distant_many": test_distant_many();
      "distant": run_cases_after_reset('{"distant"});
      "many": test_many();
      "resets": test_resets();
      "axi": test_axi();
      "mbist": test_mbist();
      "status_write": test_status_write();
      "cap_restart": test_cap_restart();
      "dropped_bound": test_dropped_bound();
      "dropped_clear": test_dropped_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    if (u_sink.word_count != 0 && u_sink.lasts[u_sink.word_count - 1] != 1'b1) begin
      fail("cluster words left after the last update");
    end
    finish_bench();
  end

endmodule
