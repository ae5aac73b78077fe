// Correlator lane

module erl_corr_lane #(
  parameter int SUM_BITS = 35
) (
  input  logic                       clk,
  input  logic signed [11:0]         rx_sample,
  input  logic signed [11:0]         tx_sample,
  input  logic                       low_enable,
  input  logic                       low_restart,
  input  logic                       high_enable,
  input  logic                       high_restart,
  output logic signed [SUM_BITS-1:0] sum
);

  localparam int LOW_BITS = 18;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  logic signed [17:0]          low_part;
  logic signed [17:0]          high_part;
  logic signed [23:0]          product;
  logic [LOW_BITS-1:0]         sum_low;
  logic                        carry;
  logic signed [5:0]           product_high;
  logic signed [HIGH_BITS-1:0] sum_high;
  logic signed [HIGH_BITS-1:0] addend_high;

  // Multiply by each half of the transmit sample
  always_ff @(posedge clk) begin
    low_part <= 18'(rx_sample * $signed({1'b0, tx_sample[5:0]}));
    high_part <= 18'(rx_sample * $signed(tx_sample[11:6]));
  end

  // Join the halves
  always_ff @(posedge clk) begin
    product <= 24'(low_part) + (24'(high_part) <<< 6);
  end

  // The sum is split at bit 18 and the carry is added to the upper half one
  // cycle later, which keeps a ripple adder inside the clock period.
  always_ff @(posedge clk) begin
    if (low_enable) begin
      if (low_restart) begin
        {carry, sum_low} <= {1'b0, product[LOW_BITS-1:0]};
      end else begin
        {carry, sum_low} <= {1'b0, sum_low} + {1'b0, product[LOW_BITS-1:0]};
      end
    end
  end

  // Delay the upper product bits
  always_ff @(posedge clk) begin
    product_high <= product[23:LOW_BITS];
  end

  assign addend_high = {{(HIGH_BITS - 6){product_high[5]}}, product_high};

  // Add the upper half with the carry
  always_ff @(posedge clk) begin
    if (high_enable) begin
      if (high_restart) begin
        sum_high <= addend_high + HIGH_BITS'(carry);
      end else begin
        sum_high <= sum_high + addend_high + HIGH_BITS'(carry);
      end
    end
  end

  assign sum = {sum_high, sum_low};

endmodule
