// AXI4-Lite bench master

`timescale 1ns/1ps

module erl_axi_master (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        abort,
  input  logic        core_reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Aborted transfers return this instead of a response code
  localparam int ABORTED = -1;

  // Cycles from the accepting handshake to the response, unless rst_n intervenes
  localparam int RESPONSE_LIMIT = 32;

  int  write_pending;
  int  read_pending;
  int  protocol_errors;
  bit  scramble;
  int  write_accept_cycles;
  int  read_accept_cycles;
  realtime response_time;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    write_pending = 0;
    read_pending = 0;
    protocol_errors = 0;
    scramble = 1'b0;
  end

  // Inputs change in the middle of the first core cycle of each AXI cycle and outputs are sampled in the middle of
  // the second, so neither side of the clk_axi edge is a race in any simulator.
  task automatic drive_point();
    @(negedge clk iff clk_axi);
  endtask

  task automatic sample_point();
    @(negedge clk iff !clk_axi);
  endtask

  // Write one word
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
    bit address_done;
    bit data_done;
    bit response_done;
    bit core_reset_seen;
    int wait_cycles;

    write_pending++;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    core_reset_seen = 1'b0;
    wait_cycles = 0;
    write_accept_cycles = 0;
    resp = ABORTED;
    drive_point();
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    bready = 1'b1;
    while (!response_done && !abort) begin
      sample_point();
      if (abort) begin
        break;
      end
      core_reset_seen |= !core_reset_n;
      if (bvalid && bready && address_done && data_done) begin
        resp = int'(bresp);
        response_done = 1'b1;
        response_time = $realtime;
      end
      else if (bvalid) begin
        $display("ERROR: %0t ns write response before the write was accepted", $time);
        protocol_errors++;
      end

      // Count the cycles to acceptance and to the response
      if (!address_done || !data_done) begin
        write_accept_cycles++;
      end
      else if (!response_done) begin
        wait_cycles++;
        if (wait_cycles > RESPONSE_LIMIT && !core_reset_seen) begin
          $display("ERROR: %0t ns write response later than %0d cycles", $time, RESPONSE_LIMIT);
          protocol_errors++;
          core_reset_seen = 1'b1;
        end
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      drive_point();
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
      if (response_done) begin
        bready = 1'b0;
      end
    end

    // Drop the channel on abort
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_pending--;
  endtask

  // Read one word
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    bit address_done;
    bit response_done;
    bit core_reset_seen;
    int wait_cycles;

    read_pending++;
    address_done = 1'b0;
    response_done = 1'b0;
    core_reset_seen = 1'b0;
    wait_cycles = 0;
    read_accept_cycles = 0;
    resp = ABORTED;
    data = 'x;
    drive_point();
    arvalid = 1'b1;
    araddr = addr;
    rready = 1'b1;
    while (!response_done && !abort) begin
      sample_point();
      if (abort) begin
        break;
      end
      core_reset_seen |= !core_reset_n;
      if (rvalid && rready && address_done) begin
        resp = int'(rresp);
        data = rdata;
        response_done = 1'b1;
        response_time = $realtime;
      end
      else if (rvalid) begin
        $display("ERROR: %0t ns read response before the read was accepted", $time);
        protocol_errors++;
      end

      // Count the cycles to acceptance and to the response
      if (!address_done) begin
        read_accept_cycles++;
      end
      else if (!response_done) begin
        wait_cycles++;
        if (wait_cycles > RESPONSE_LIMIT && !core_reset_seen) begin
          $display("ERROR: %0t ns read response later than %0d cycles", $time, RESPONSE_LIMIT);
          protocol_errors++;
          core_reset_seen = 1'b1;
        end
      end
      if (arvalid && arready) begin
        address_done = 1'b1;
      end
      drive_point();
      if (address_done) begin
        arvalid = 1'b0;
      end
      if (response_done) begin
        rready = 1'b0;
      end
    end

    // Drop the channel on abort
    arvalid = 1'b0;
    rready = 1'b0;
    read_pending--;
  endtask

  // Drive random values on every channel, with the checks off until the bench clears scramble after a reset
  task automatic random_activity(input int cycles);
    scramble = 1'b1;
    repeat (cycles) begin
      drive_point();
      awvalid = 1'($urandom);
      awaddr = 12'($urandom);
      wvalid = 1'($urandom);
      wdata = $urandom;
      wstrb = 4'($urandom);
      bready = 1'($urandom);
      arvalid = 1'($urandom);
      araddr = 12'($urandom);
      rready = 1'($urandom);
    end
    drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // Check for responses nobody asked for
  always @(negedge clk iff !clk_axi) begin
    if (!scramble && !abort) begin
      if (bvalid && write_pending == 0) begin
        $display("ERROR: %0t ns write response with no write outstanding", $time);
        protocol_errors++;
      end
      if (rvalid && read_pending == 0) begin
        $display("ERROR: %0t ns read response with no read outstanding", $time);
        protocol_errors++;
      end
    end
  end

endmodule
