// Recursion read-after-write checks

module erl_levinson_checks (
  input logic               clk,
  input logic               rst_n,
  input logic               select_ef,
  input logic               select_ex,
  input logic               select_square,
  input logic               select_beta,
  input logic               select_fn,
  input logic               select_xn,
  input logic [19:0]        select_f_index,
  input logic [2:0]         select_group,
  input logic [3:0]         select_mask,
  input logic               tap_select,
  input logic [1:0]         tap_select_lane,
  input logic               operand_ef,
  input logic               operand_beta,
  input logic               operand_fn,
  input logic               operand_xn,
  input logic [4:0]         operand_low,
  input logic [4:0]         operand_high,
  input logic [2:0]         operand_group,
  input logic [3:0]         operand_mask,
  input logic               product_ef,
  input logic               product_beta,
  input logic               product_fn,
  input logic               product_xn,
  input logic [4:0]         product_low,
  input logic [4:0]         product_high,
  input logic [2:0]         product_group,
  input logic [3:0]         product_mask,
  input logic signed [37:0] acc_f,
  input logic signed [15:0] square_a,
  input logic signed [15:0] square_b,
  input logic               div_busy
);

  logic [31:0]        f_read;
  logic [31:0]        f_written;
  logic [31:0]        x_read;
  logic [31:0]        x_written;
  logic signed [37:0] ef_rounded;
  logic signed [15:0] ef_expected;

  // Collect f entries read in the select stage
  always_comb begin
    f_read = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (select_ef || select_fn && lane < 2 || select_xn && select_mask[lane]) begin
        f_read[select_f_index[5*lane +: 5]] = 1'b1;
      end
    end
  end

  // Collect f entries that later stages still write
  always_comb begin
    f_written = '0;
    if (operand_fn) begin
      f_written[operand_low] = 1'b1;
      f_written[operand_high] = 1'b1;
    end
    if (product_fn) begin
      f_written[product_low] = 1'b1;
      f_written[product_high] = 1'b1;
    end
  end

  // Collect x entries read through the select group
  always_comb begin
    x_read = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (select_ex || select_xn && select_mask[lane] || tap_select && tap_select_lane == 2'(lane)) begin
        x_read[{select_group, 2'(lane)}] = 1'b1;
      end
    end
  end

  // Collect x entries that later stages still write
  always_comb begin
    x_written = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (operand_xn && operand_mask[lane]) begin
        x_written[{operand_group, 2'(lane)}] = 1'b1;
      end
      if (product_xn && product_mask[lane]) begin
        x_written[{product_group, 2'(lane)}] = 1'b1;
      end
    end
  end

  // Report the binding, which the run script requires
  initial begin
    $display("solver checks: bound in %m");
  end

  // Round the forward error as the plan states
  assign ef_rounded = (acc_f + 38'sd1024) >>> 11;
  assign ef_expected = (ef_rounded > 38'sd32767) ? 16'sh7fff : (ef_rounded < -38'sd32768) ? 16'sh8000 : ef_rounded[15:0];

  // A1
  a1_forward: assert property (@(posedge clk) disable iff (!rst_n) (f_read & f_written) == '0)
    else $error("A1 read of f entries 0x%08h while OP_FN still writes 0x%08h", f_read, f_written);

  // A2
  a2_solution: assert property (@(posedge clk) disable iff (!rst_n) (x_read & x_written) == '0)
    else $error("A2 read of x entries 0x%08h while OP_XN still writes 0x%08h", x_read, x_written);

  // A3
  a3_square_pending: assert property (@(posedge clk) disable iff (!rst_n) select_square |-> !operand_ef && !product_ef)
    else $error("A3 square selected while an OP_EF of its step is in flight");
  a3_square_value: assert property (@(posedge clk) disable iff (!rst_n)
                                    select_square |-> square_a == ef_expected && square_b == ef_expected)
    else $error("A3 square reads %0d and %0d, the complete forward error is %0d", square_a, square_b, ef_expected);

  // A4
  a4_quotient: assert property (@(posedge clk) disable iff (!rst_n) select_beta |-> !div_busy)
    else $error("A4 OP_BETA selected while the divider is busy");
  a4_beta: assert property (@(posedge clk) disable iff (!rst_n) select_fn |-> !operand_beta && !product_beta)
    else $error("A4 OP_FN selected while OP_BETA is in flight");

endmodule

// Attach to every recursion
bind erl_levinson erl_levinson_checks u_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .select_ef       (select_op == OP_EF),
  .select_ex       (select_op == OP_EX),
  .select_square   (select_op == OP_SQUARE),
  .select_beta     (select_op == OP_BETA),
  .select_fn       (select_op == OP_FN),
  .select_xn       (select_op == OP_XN),
  .select_f_index  ({select_f_index[3], select_f_index[2], select_f_index[1], select_f_index[0]}),
  .select_group    (select_group),
  .select_mask     (select_mask),
  .tap_select      (tap_select),
  .tap_select_lane (tap_select_lane),
  .operand_ef      (operand_op == OP_EF),
  .operand_beta    (operand_op == OP_BETA),
  .operand_fn      (operand_op == OP_FN),
  .operand_xn      (operand_op == OP_XN),
  .operand_low     (operand_low),
  .operand_high    (operand_high),
  .operand_group   (operand_group),
  .operand_mask    (operand_mask),
  .product_ef      (product_op == OP_EF),
  .product_beta    (product_op == OP_BETA),
  .product_fn      (product_op == OP_FN),
  .product_xn      (product_op == OP_XN),
  .product_low     (product_low),
  .product_high    (product_high),
  .product_group   (product_group),
  .product_mask    (product_mask),
  .acc_f           (acc_f),
  .square_a        (operand_a[15:0]),
  .square_b        (operand_b[15:0]),
  .div_busy        (div_busy)
);
