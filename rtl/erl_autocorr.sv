// Transmit autocorrelation

module erl_autocorr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic [11:0]  tx_data,
  input  logic         tx_first,
  input  logic         tx_last,
  input  logic [4:0]   tx_pass,
  output logic         operand_load,
  output logic [63:0]  operand_a,
  output logic [63:0]  operand_b,
  input  logic [127:0] product,
  output logic         pass_end,
  output logic [2:0]   pass_index,
  output logic [143:0] sums
);

  logic        valid_q;
  logic [11:0] sample_q;
  logic        first_q;
  logic        last_q;
  logic [4:0]  pass_q;
  logic        active;
  logic [4:0]  count;
  logic [4:0]  seen;
  logic [4:0]  lag [4];
  logic [11:0] history [1:31];
  logic [11:0] delayed [32];
  logic [11:0] tap [4];

  logic        valid_operand;
  logic        first_operand;
  logic        last_operand;
  logic        valid_product;
  logic        first_product;
  logic        last_product;

  logic signed [35:0] sum [4];

  // Register the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      pass_q <= '0;
    end else begin
      valid_q <= tx_valid;
      first_q <= tx_first;
      last_q <= tx_last;
      if (tx_valid && tx_first) begin
        pass_q <= tx_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= tx_data;
  end

  // Work only in passes 0 to 7
  assign active = valid_q && (pass_q[4:3] == 2'b00);

  // Count samples of the pass, saturating at 31
  assign seen = first_q ? 5'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (active && seen != 5'd31) begin
      count <= seen + 5'd1;
    end
  end

  // Shift the history
  always_ff @(posedge clk) begin
    if (active) begin
      history[1] <= sample_q;
      for (int k = 2; k < 32; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // Gather the delayed samples
  always_comb begin
    delayed[0] = sample_q;
    for (int k = 1; k < 32; k++) begin
      delayed[k] = history[k];
    end
  end

  // Select lags 4j to 4j+3 of the pass
  // A tap reads zero until it holds a sample of this pass, judged by the count
  // from the first sample, so the previous pass's samples never enter the sums.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lag[lane] = {pass_q[2:0], 2'(lane)};
      tap[lane] = (lag[lane] <= seen) ? delayed[lag[lane]] : 12'd0;
    end
  end

  // Drive the four multipliers
  assign operand_load = active;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_a[16*lane +: 16] = {{4{sample_q[11]}}, sample_q};
      operand_b[16*lane +: 16] = {{4{tap[lane][11]}}, tap[lane]};
    end
  end

  // Follow the multiplier pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      first_operand <= 1'b0;
      last_operand <= 1'b0;
      valid_product <= 1'b0;
      first_product <= 1'b0;
      last_product <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      valid_operand <= active;
      first_operand <= active && first_q;
      last_operand <= active && last_q;
      valid_product <= valid_operand;
      first_product <= first_operand;
      last_product <= last_operand;
      pass_end <= last_product;
    end
  end

  // Accumulate four lags
  always_ff @(posedge clk) begin
    if (valid_product) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (first_product) begin
          sum[lane] <= 36'(signed'(product[32*lane +: 32]));
        end else begin
          sum[lane] <= sum[lane] + 36'(signed'(product[32*lane +: 32]));
        end
      end
    end
  end

  assign pass_index = pass_q[2:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sums[36*lane +: 36] = sum[lane];
    end
  end

endmodule
