// Workload stimulus for activity windows

`timescale 1ns/1ps

module activity_window;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_UPDATES = 12'h010;
  localparam logic [11:0] ADDR_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_STEP32 = 12'h018;
  localparam logic [11:0] ADDR_FLAGGED = 12'h01C;
  localparam logic [11:0] ADDR_RESPONSE = 12'h800;

  // Phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_CORRELATE = 2;
  localparam int PHASE_RECURSION = 3;

  // Sizes and limits
  localparam int SAMPLES = 2048;
  localparam int LAGS = 1024;
  localparam int CLUSTERS = 16;
  localparam int PASSES = (256 + erl_pkg::LANES - 1) / erl_pkg::LANES;
  localparam int UPDATE_LIMIT = 170000;
  localparam int STEP32_LIMIT = 58;
  localparam real POLL_NS = 500.0;
  localparam real CLK_CAP_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 3000000.0;

  // Capture port modes
  localparam int CAPTURE_QUIET = 0;
  localparam int CAPTURE_CASE = 1;
  localparam int CAPTURE_NOISE = 2;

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

  // Bench AXI master and cluster sink
  erl_axi_master u_axi (
    .clk          (clk),
    .clk_axi      (clk_axi),
    .abort        (!rst_axi_n),
    .core_reset_n (rst_n),
    .awvalid      (s_axi_awvalid),
    .awready      (s_axi_awready),
    .awaddr       (s_axi_awaddr),
    .wvalid       (s_axi_wvalid),
    .wready       (s_axi_wready),
    .wdata        (s_axi_wdata),
    .wstrb        (s_axi_wstrb),
    .bvalid       (s_axi_bvalid),
    .bready       (s_axi_bready),
    .bresp        (s_axi_bresp),
    .arvalid      (s_axi_arvalid),
    .arready      (s_axi_arready),
    .araddr       (s_axi_araddr),
    .rvalid       (s_axi_rvalid),
    .rready       (s_axi_rready),
    .rdata        (s_axi_rdata),
    .rresp        (s_axi_rresp)
  );

  erl_cluster_sink u_sink (
    .clk        (clk),
    .clus_valid (clus_valid),
    .clus_last  (clus_last),
    .clus_data  (clus_data),
    .clus_ready (clus_ready)
  );

  // Run state
  real         period_ns;
  int          errors;
  bit          read_lock;
  bit          watch_on;
  realtime     phase_time [0:5];
  int          capture_mode;
  int          pair_index;
  int          gap_cycles;
  int          noise_pairs;
  realtime     pair_last_time;
  realtime     transfer_time;

  // Case data
  logic [23:0] capture [0:SAMPLES-1];
  logic [31:0] expected [0:CLUSTERS];
  logic [15:0] response [0:LAGS-1];
  logic [15:0] threshold_file [0:0];

  // Window state
  real         start_ns;
  real         end_ns;
  string       saif_file;

  // Clocks
  // clk_axi toggles in the same step as the rising clk edge, so that their
  // rising edges coincide with no delta between them, as in the testbench.
  initial begin
    period_ns = 7.14;
    clk = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    clk_cap = 1'b0;
    #3.3;
    forever begin
      #(CLK_CAP_PERIOD / 2.0);
      clk_cap = !clk_cap;
    end
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog expired at %0t ns", $time);
    $display("ACTIVITY FAIL");
    $finish;
  end

  // Report one failure
  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0t ns %s", $time, message);
  endtask

  // Wait for core cycles
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Read one register
  // The phase monitor and the main sequence share the read channel.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int resp;

    while (read_lock) begin
      @(posedge clk_axi);
    end
    read_lock = 1'b1;
    u_axi.read(address, data, resp);
    read_lock = 1'b0;
    if (resp != 0) begin
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, resp));
    end
  endtask

  // Write one register
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int resp;

    u_axi.write(address, data, 4'hF, resp);
    if (resp != 0) begin
      fail($sformatf("write of 0x%03h answered %0d, expected OKAY", address, resp));
    end
  endtask

  // Read and compare under a mask
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads 0x%08h under mask 0x%08h, expected 0x%08h", what, data & mask, mask, value & mask));
    end
  endtask

  // Drive the capture port
  // One process drives the port in every mode, so the case stream and the
  // idle pairs never fork a task. The case stream leaves a gap of 1 to 6
  // cycles before about one pair in 300, as the testbench does.
  initial begin
    capture_mode = CAPTURE_QUIET;
    pair_index = 0;
    gap_cycles = 0;
    noise_pairs = 0;
    cap_valid = 1'b0;
    cap_data = '0;
    forever begin
      @(negedge clk_cap);
      case (capture_mode)
        CAPTURE_CASE: begin
          if (gap_cycles == 0 && pair_index < SAMPLES && $urandom_range(0, 299) == 0) begin
            gap_cycles = int'($urandom_range(1, 6));
          end
          if (gap_cycles > 0) begin
            cap_valid = 1'b0;
            cap_data = 24'($urandom);
            gap_cycles--;
          end
          else if (pair_index < SAMPLES) begin
            cap_valid = 1'b1;
            cap_data = capture[pair_index];
            pair_index++;
            if (pair_index == SAMPLES) begin
              @(posedge clk_cap);
              pair_last_time = $realtime;
              capture_mode = CAPTURE_QUIET;
              @(negedge clk_cap);
              cap_valid = 1'b0;
              cap_data = 24'($urandom);
            end
          end
        end
        CAPTURE_NOISE: begin
          cap_valid = ($urandom_range(0, 3) != 0);
          cap_data = 24'($urandom);
          if (cap_valid) begin
            noise_pairs++;
          end
        end
        default: begin
          cap_valid = 1'b0;
        end
      endcase
    end
  end

  // Poll the phase every 0.5 us while the monitor is on
  initial begin
    logic [31:0] status;
    int phase;

    watch_on = 1'b0;
    forever begin
      wait (watch_on);
      while (watch_on) begin
        reg_read(ADDR_STATUS, status);
        phase = int'(status[2:0]);
        if (phase <= 5 && phase_time[phase] < 0.0) begin
          phase_time[phase] = $realtime;
        end
        #(POLL_NS);
      end
    end
  end

  // Dump switching activity over one window
  // The SAIF writer ignores $dumpoff, so the run ends with the window. A
  // run without a SAIF file goes on to the workload's own end.
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)) begin
        $display("ACTIVITY FAIL: window_start_ns and window_end_ns are needed");
        $finish;
      end
      #(start_ns);
      $display("ACTIVITY window start %0t ns", $time);
      $dumpfile(saif_file);
      $dumpvars(0, dut);
      #(end_ns - start_ns);
      $display("ACTIVITY window end %0t ns", $time);
      $finish;
    end
  end

  // Run the workload update
  // The sequence at the ports follows the testbench's workload run: reset,
  // arm, capture, update, register checks, an idle window of dropped pairs
  // with the bus quiet, and the response readback.
  initial begin
    logic [31:0] cycles;
    logic [31:0] step32;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] data;
    realtime corr_start;
    realtime corr_end;
    realtime idle_start;
    realtime idle_end;
    int received;
    int mismatches;

    errors = 0;
    read_lock = 1'b0;
    for (int p = 0; p <= 5; p++) begin
      phase_time[p] = -1.0;
    end
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    $timeformat(-9, 0, "", 0);

    // Load the case
    for (int i = 0; i <= CLUSTERS; i++) begin
      expected[i] = '0;
    end
    $readmemh("tests/cases/workload/capture.hex", capture);
    $readmemh("tests/cases/workload/expected.hex", expected);
    $readmemh("tests/cases/workload/threshold.hex", threshold_file);
    $readmemh("tests/cases/workload/response.hex", response);
    $display("ACTIVITY case workload: %0d clusters, threshold %0d", expected[0][4:0], threshold_file[0]);

    // Reset all three domains for 16 clk_axi cycles
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_cap_n = 1'b0;
    core_cycles(33);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    u_sink.mode = 0;
    u_sink.clear();
    u_sink.checking = 1'b1;
    core_cycles(20);

    // Arm the update
    reg_write(ADDR_THRESHOLD, {16'h0000, threshold_file[0]});
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, {16'h0000, threshold_file[0]}, "THRESHOLD");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0000_0007, PHASE_CAPTURE, "phase after the arm");
    repeat (8) begin
      @(posedge clk_cap);
    end
    reg_expect(ADDR_UPDATES, 32'hFFFF_FFFF, 32'h0, "UPDATES during the update");

    // Stream the capture and wait for the last cluster word
    watch_on = 1'b1;
    capture_mode = CAPTURE_CASE;
    wait (capture_mode == CAPTURE_QUIET);
    $display("ACTIVITY case captured at %0t ns", $time);
    while (u_sink.last_count == 0) begin
      @(posedge clk);
    end
    transfer_time = $realtime;
    watch_on = 1'b0;
    while (read_lock) begin
      @(posedge clk_axi);
    end
    $display("ACTIVITY update ended at %0t ns", $time);

    // Check the cluster list
    received = u_sink.word_count;
    if (received != int'(expected[0][4:0]) + 1) begin
      fail($sformatf("%0d cluster words, expected %0d", received, expected[0][4:0] + 1));
    end
    if (u_sink.words[0] !== {16'd1, expected[0][15:0]}) begin
      fail($sformatf("header 0x%08h, expected 0x%08h", u_sink.words[0], {16'd1, expected[0][15:0]}));
    end
    for (int i = 1; i < received && i <= CLUSTERS; i++) begin
      if (u_sink.words[i] !== expected[i]) begin
        fail($sformatf("cluster %0d is 0x%08h, expected 0x%08h", i - 1, u_sink.words[i], expected[i]));
      end
    end

    // Check the registers
    reg_expect(ADDR_UPDATES, 32'hFFFF_FFFF, 32'h1, "UPDATES");
    reg_expect(ADDR_FLAGGED, 32'hFFFF_FFFF, 32'(expected[0][12:7]), "FLAGGED");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    reg_read(ADDR_CYCLES, cycles);
    reg_read(ADDR_STEP32, step32);
    reg_write(ADDR_STATUS, 32'h0000_1300);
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
    $display("ACTIVITY CYCLES %0d, STEP32 %0d, %0d cycles from the last pair to the last word", cycles, step32,
             longint'($floor((transfer_time - pair_last_time) / period_ns)) + 1);

    // Stream dropped pairs with the bus quiet, from 5 us after the last transfer for 20 us
    idle_start = transfer_time + 5000.0;
    if ($realtime > idle_start) begin
      fail("register checks ran into the idle window");
    end
    #(idle_start - $realtime);
    capture_mode = CAPTURE_NOISE;
    #20000;
    idle_end = $realtime;
    capture_mode = CAPTURE_QUIET;
    repeat (3) begin
      @(posedge clk_cap);
    end
    core_cycles(30);
    reg_read(ADDR_DROPPED, dropped_after);
    if (16'(dropped_after[15:0] - dropped_before[15:0]) != 16'(noise_pairs)) begin
      fail($sformatf("DROPPED rose by %0d over %0d idle pairs", 16'(dropped_after[15:0] - dropped_before[15:0]),
                     noise_pairs));
    end
    reg_expect(ADDR_STATUS, 32'h0000_0007, PHASE_IDLE, "phase after the idle window");

    // Read the response back while idle
    mismatches = 0;
    for (int a = 0; a < LAGS / 2; a++) begin
      reg_read(ADDR_RESPONSE + 12'(4 * a), data);
      if (data !== {response[2 * a + 1], response[2 * a]}) begin
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("response has %0d mismatching words", mismatches));
    end

    // Print the figures and the verdict
    $display("FIGURE update_cycles %0d", cycles);
    $display("FIGURE step32_cycles %0d", step32);
    $display("FIGURE peak_start_ns %0d", longint'($floor(corr_start)));
    $display("FIGURE peak_end_ns %0d", longint'($floor(corr_start + (corr_end - corr_start) * 8.0 / PASSES)));
    $display("FIGURE corr_start_ns %0d", longint'($floor(corr_start)));
    $display("FIGURE corr_end_ns %0d", longint'($floor(corr_end)));
    $display("FIGURE idle_start_ns %0d", longint'($floor(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));
    core_cycles(20);
    errors += u_axi.protocol_errors + u_sink.protocol_errors;
    $display("ACTIVITY workload finished at %0t ns with %0d errors", $time, errors);
    if (errors == 0) begin
      $display("ACTIVITY PASS");
    end
    else begin
      $display("ACTIVITY FAIL");
    end
    $finish;
  end

endmodule
