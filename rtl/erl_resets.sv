// Reset synchronizers

module erl_resets (
  input  logic       clk,
  input  logic       clk_axi,
  input  logic       clk_cap,
  input  logic       rst_n,
  input  logic       rst_axi_n,
  input  logic       rst_cap_n,
  output logic       clocks_rst_n,
  output logic       control_rst_n,
  output logic       capture_rst_n,
  output logic [3:0] collar_rst_n,
  output logic       stream_rst_n,
  output logic [3:0] corr_rst_n,
  output logic       solver_rst_n,
  output logic       picker_rst_n,
  output logic       link_rst_n,
  output logic       mbist_rst_n,
  output logic       core_sync_n,
  output logic       axi_rst_n,
  output logic       core_down,
  output logic       cap_rst_n,
  output logic       cap_write_clear_n,
  output logic       cap_read_clear_n
);

  logic core_rst_n;
  logic core_up_at_axi;

  // Synchronize the core reset
  erl_reset_sync u_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Release each unit from its own stage
  // Each stage drives only its own unit's clears, so that every release net
  // stays local. The synchronizer alone drove about 1,200 clears across the
  // top through a long buffer chain and missed recovery. Every unit leaves
  // reset one edge after the synchronizer.
  erl_reset_release u_release_clocks (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (clocks_rst_n)
  );

  erl_reset_release u_release_control (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (control_rst_n)
  );

  erl_reset_release u_release_capture (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (capture_rst_n)
  );

  erl_reset_release u_release_collar0 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (collar_rst_n[0])
  );

  erl_reset_release u_release_collar1 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (collar_rst_n[1])
  );

  erl_reset_release u_release_collar2 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (collar_rst_n[2])
  );

  erl_reset_release u_release_collar3 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (collar_rst_n[3])
  );

  erl_reset_release u_release_stream (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (stream_rst_n)
  );

  erl_reset_release u_release_corr0 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (corr_rst_n[0])
  );

  erl_reset_release u_release_corr1 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (corr_rst_n[1])
  );

  erl_reset_release u_release_corr2 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (corr_rst_n[2])
  );

  erl_reset_release u_release_corr3 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (corr_rst_n[3])
  );

  erl_reset_release u_release_solver (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (solver_rst_n)
  );

  erl_reset_release u_release_picker (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (picker_rst_n)
  );

  erl_reset_release u_release_link (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (link_rst_n)
  );

  erl_reset_release u_release_mbist (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (mbist_rst_n)
  );

  // Delay the core reset for the handshake flops
  // These synchronizers have no asynchronous clear, so their outputs change only on a clock edge.
  // The third stage releases them on the same edge as the release stages above, so that
  // no handshake flop acts before the control registers it talks to.
  erl_sync #(.WIDTH(1), .STAGES(3)) u_core_handshake (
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
