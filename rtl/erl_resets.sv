// Reset synchronizers

module erl_resets (
  input  logic clk,
  input  logic clk_axi,
  input  logic clk_cap,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic rst_cap_n,
  output logic core_rst_n,
  output logic core_sync_n,
  output logic axi_rst_n,
  output logic core_down,
  output logic cap_rst_n,
  output logic cap_write_clear_n,
  output logic cap_read_clear_n
);

  logic core_up_at_axi;

  // Synchronize the core reset
  erl_reset_sync u_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Delay the core reset for the handshake flops
  // These synchronizers have no asynchronous clear, so their outputs change only on a clock edge.
  erl_sync #(.WIDTH(1), .STAGES(2)) u_core_handshake (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync_n)
  );

  // Synchronize the AXI reset
  erl_sync #(.WIDTH(1), .STAGES(2)) u_axi (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (rst_axi_n),
    .q     (axi_rst_n)
  );

  // Pass the core reset to the AXI side
  erl_sync #(.WIDTH(1), .STAGES(2)) u_core_at_axi (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up_at_axi)
  );

  assign core_down = ~core_up_at_axi;

  // Synchronize the capture reset
  erl_reset_sync u_capture (
    .clk       (clk_cap),
    .rst_n_in  (rst_cap_n),
    .rst_n_out (cap_rst_n)
  );

  // Pass the core reset to the capture side
  erl_sync #(.WIDTH(1), .STAGES(2)) u_core_at_capture (
    .clk   (clk_cap),
    .rst_n (cap_rst_n),
    .d     (rst_n),
    .q     (cap_write_clear_n)
  );

  // Pass the capture reset to the core side
  erl_sync #(.WIDTH(1), .STAGES(2)) u_capture_at_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (rst_cap_n),
    .q     (cap_read_clear_n)
  );

endmodule
