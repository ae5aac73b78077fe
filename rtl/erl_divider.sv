// Radix-4 divider

module erl_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [29:0] numerator,
  input  logic [14:0] divisor,
  output logic        busy,
  output logic        last,
  output logic [15:0] quotient
);

  logic [14:0] divisor_q;
  logic [14:0] remainder;
  logic [15:0] pending;
  logic [2:0]  count;

  logic [17:0] partial;
  logic [17:0] one_times;
  logic [17:0] two_times;
  logic [17:0] three_times;
  logic [17:0] difference_one;
  logic [17:0] difference_two;
  logic [17:0] difference_three;
  logic [1:0]  digit;
  logic [17:0] remainder_next;

  // Bring down two numerator bits
  assign partial = {1'b0, remainder, pending[15:14]};

  // Form the three multiples
  assign one_times = {3'b000, divisor_q};
  assign two_times = {2'b00, divisor_q, 1'b0};
  assign three_times = one_times + two_times;

  // Subtract every multiple in parallel
  assign difference_one = partial - one_times;
  assign difference_two = partial - two_times;
  assign difference_three = partial - three_times;

  // Pick the largest multiple that fits
  always_comb begin
    if (!difference_three[17]) begin
      digit = 2'd3;
      remainder_next = difference_three;
    end else if (!difference_two[17]) begin
      digit = 2'd2;
      remainder_next = difference_two;
    end else if (!difference_one[17]) begin
      digit = 2'd1;
      remainder_next = difference_one;
    end else begin
      digit = 2'd0;
      remainder_next = partial;
    end
  end

  // Count the iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 3'd1;
      if (count == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  assign last = busy && (count == 3'd7);

  // Step the remainder and quotient
  // Sixteen quotient bits need the numerator's upper 14 bits below the divisor,
  // which both uses meet (2^25 over more than 2^10, 2^29 - 1 over at least 2^14).
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= {1'b0, numerator[29:16]};
      pending <= numerator[15:0];
    end else if (busy) begin
      remainder <= remainder_next[14:0];
      pending <= {pending[13:0], 2'b00};
      quotient <= {quotient[13:0], digit};
    end
  end

endmodule
