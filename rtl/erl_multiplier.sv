// Signed 16x16 multiplier

module erl_multiplier (
  input  logic               clk,
  input  logic               load,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;

  // Register operands
  always_ff @(posedge clk) begin
    if (load) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Register product
  always_ff @(posedge clk) begin
    product <= a_q * b_q;
  end

endmodule
