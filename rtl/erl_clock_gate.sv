// Clock gate

module erl_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic force_on,
  input  logic test_mode,
  output logic gclk
);

  logic enable_q;
  logic gate;

  // Register the enable beside the gate
  // Hold the gate open during reset, so that every register behind it is
  // clocked while reset is asserted and leaves reset in a known state even in
  // a two-state simulation that sees no reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable;
    end
  end

  assign gate = enable_q | force_on;

  // Gate with the kit cell
  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (gate),
    .CLK  (clk),
    .SCE  (test_mode)
  );

endmodule
