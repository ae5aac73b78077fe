// Memory BIST testbench

`timescale 1ns / 10ps

module mbist_sim_tb;

  localparam real CORE_PERIOD = 7.14;
  localparam real CAPTURE_PERIOD = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int DONE_LIMIT = 8192;
  localparam int HOLD_CYCLES = 50;
  localparam int AXI_LIMIT = 64;
  localparam int ELEMENTS = 5;
  localparam logic [11:0] MBIST_ADDRESS = 12'h020;
  localparam int DONE_BIT = 16;

  `include "dut_instance.svh"

  // Run the clocks
  // The AXI clock is the core clock divided by two, with rising edges
  // aligned, and the capture clock is unrelated to both.
  initial begin
    #1;
    forever begin
      #(CORE_PERIOD / 2) clk = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    #4.3;
    forever begin
      #(CAPTURE_PERIOD / 2) clk_cap = ~clk_cap;
    end
  end

  // Wait for the AXI drive and sample points
  // Inputs change in the middle of the first core cycle of a clk_axi cycle
  // and outputs are sampled in the middle of the second, away from both
  // clock edges.
  task drive_point;
    @(negedge clk);
    while (clk_axi !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task sample_point;
    @(negedge clk);
    while (clk_axi !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Read one register over AXI
  task axi_read (input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                 output bit answered);
    bit accepted;

    accepted = 1'b0;
    answered = 1'b0;
    data = 'x;
    response = 'x;
    drive_point;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < AXI_LIMIT && !answered; cycle++) begin
      sample_point;
      if (accepted && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        answered = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        accepted = 1'b1;
      end
      drive_point;
      if (accepted) begin
        s_axi_arvalid = 1'b0;
      end
      if (answered) begin
        s_axi_rready = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  int failures = 0;

  task fail (input string message);
    $display("mbist: ERROR %s", message);
    failures++;
  endtask

  // Run BIST once from reset
  // With fault at 0 or above, that fault is forced from the reset on and
  // only its macro may fail.
  task run_session (input int fault);
    int cycles;
    int first_fail;
    int unknown;
    int expected_accesses;
    bit answered;
    bit expected;
    bit observed;
    logic [31:0] register;
    logic [1:0] response;
    string label;
    string note;

    if (fault < 0) begin
      label = "clean";
    end else begin
      label = $sformatf("fault %0d", fault);
    end

    // Hold rst_n with mbist_en set
    @(negedge clk);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_cap_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b1;
    if (fault >= 0) begin
      apply_fault(fault);
      $display("mbist: %s, %s, MBIST bit %0d", label, fault_text[fault], fault_bit[fault]);
    end
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("%s, mbist_done %b and mbist_fail %b while rst_n is low", label, mbist_done, mbist_fail));
    end

    // Release the resets and wait for done
    for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
      bist_writes[bit_index] = 0;
      bist_reads[bit_index] = 0;
    end
    counting = 1'b1;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cap_n = 1'b1;
    $display("mbist: %s, resets released at %0.2f ns", label, $realtime);
    cycles = 0;
    first_fail = -1;
    unknown = 0;
    while (mbist_done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(negedge clk);
      cycles++;
      if (mbist_done !== 1'b0 && mbist_done !== 1'b1 || mbist_fail !== 1'b0 && mbist_fail !== 1'b1) begin
        unknown++;
      end
      if (mbist_fail === 1'b1 && first_fail < 0) begin
        first_fail = cycles;
      end
      if (cycles % 1000 == 0) begin
        $display("mbist: %s, %0d cycles after the release", label, cycles);
      end
    end
    counting = 1'b0;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("%s, mbist_done not high within %0d cycles", label, DONE_LIMIT));
    end
    if (unknown > 0) begin
      fail($sformatf("%s, mbist_done or mbist_fail unknown in %0d cycles", label, unknown));
    end
    note = "never high";
    if (first_fail >= 0) begin
      note = $sformatf("first high after %0d cycles", first_fail);
    end
    $display("mbist: %s, mbist_done after %0d cycles (%0.1f us), mbist_fail %b, %s", label, cycles,
             cycles * CORE_PERIOD / 1000.0, mbist_fail, note);

    // Read the MBIST register
    axi_read(MBIST_ADDRESS, register, response, answered);
    if (!answered) begin
      fail($sformatf("%s, no answer to the MBIST read within %0d clk_axi cycles", label, AXI_LIMIT));
    end else if (response !== 2'b00) begin
      fail($sformatf("%s, MBIST read response %b", label, response));
    end
    $display("mbist: %s, MBIST register 0x%08h", label, register);
    if (register[DONE_BIT] !== 1'b1) begin
      fail($sformatf("%s, DONE bit %b", label, register[DONE_BIT]));
    end
    expected = fault >= 0;
    if (mbist_fail !== expected) begin
      fail($sformatf("%s, mbist_fail %b, expected %b", label, mbist_fail, expected));
    end

    // Judge every macro
    // A 64-word macro sees only the controller's first 64 addresses.
    for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
      expected = fault >= 0 && fault_bit[fault] == bit_index;
      observed = register[bit_index];
      expected_accesses = ELEMENTS * macro_words[bit_index];
      note = "";
      if (expected) begin
        note = " (forced)";
      end
      $display("mbist: %s, bit %0d %s %s writes %0d reads %0d fail %b%s", label, bit_index, macro_name[bit_index],
               macro_master[bit_index], bist_writes[bit_index], bist_reads[bit_index], observed, note);
      if (register[bit_index] !== expected) begin
        fail($sformatf("%s, %s fail bit %b, expected %b", label, macro_name[bit_index], register[bit_index],
                       expected));
      end
      if (bist_writes[bit_index] != expected_accesses || bist_reads[bit_index] != expected_accesses) begin
        fail($sformatf("%s, %s saw %0d writes and %0d reads, expected %0d of each", label, macro_name[bit_index],
                       bist_writes[bit_index], bist_reads[bit_index], expected_accesses));
      end
    end

    // Check that the outputs hold
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b1 || mbist_fail !== (fault >= 0)) begin
      fail($sformatf("%s, mbist_done %b and mbist_fail %b after %0d more cycles", label, mbist_done, mbist_fail,
                     HOLD_CYCLES));
    end
    if (fault >= 0) begin
      remove_fault(fault);
    end
  endtask

  initial begin
    string mode;
    int sessions;

    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "clean";
    end
    if (mode == "clean") begin
      sessions = 1;
    end else if (mode == "faults") begin
      sessions = FAULTS;
    end else begin
      $display("mbist: ERROR mode %s is neither clean nor faults", mode);
      $display("MBIST FAIL");
      $finish;
    end
    $display("mbist: %s run, %0d macros, %0d session(s) at a %0.2f ns clk period", mode, MACROS, sessions,
             CORE_PERIOD);

    // Run one session, or one per fault
    for (int session = 0; session < sessions; session++) begin
      run_session(mode == "clean" ? -1 : session);
    end

    if (failures > 0) begin
      $display("MBIST FAIL %s, %0d errors", mode, failures);
    end else if (mode == "clean") begin
      $display("MBIST PASS clean, %0d macros", MACROS);
    end else begin
      $display("MBIST PASS faults, %0d of %0d caught", FAULTS, FAULTS);
    end
    $finish;
  end

endmodule
