// Reset release stage

module erl_reset_release (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assert at once, release one edge later
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n_out <= 1'b0;
    end else begin
      rst_n_out <= 1'b1;
    end
  end

endmodule
