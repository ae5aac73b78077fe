// Levinson recursion

module erl_levinson
  import erl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         start,
  input  logic [5:0]   window,
  output logic         run_done,
  output logic         idle,
  output logic [5:0]   flagged_count,
  output logic [15:0]  step32_max,
  input  logic         rn_wr_en,
  input  logic [4:0]   rn_wr_index,
  input  logic [15:0]  rn_wr_data,
  output logic         mem_en,
  output logic [5:0]   mem_addr,
  input  logic [63:0]  mem_rdata,
  output logic [3:0]   operand_load,
  output logic [63:0]  operand_a,
  output logic [63:0]  operand_b,
  input  logic [127:0] product,
  output logic         div_start,
  output logic [14:0]  div_divisor,
  input  logic         div_busy,
  input  logic         div_last,
  input  logic [15:0]  div_quotient,
  output logic         resp_wr_en,
  output logic [9:0]   resp_wr_lag,
  output logic [15:0]  resp_wr_data
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    FETCH_WAIT,
    INIT,
    STEP,
    DRAIN,
    OUTPUT
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_EF,
    OP_EX,
    OP_SQUARE,
    OP_BETA,
    OP_FN,
    OP_XN
  } op_t;

  state_t state;
  logic [5:0] window_q;
  logic       flagged;
  logic [4:0] tap_index;
  logic [4:0] tap_end;
  logic       tap_select;
  logic [1:0] tap_select_lane;
  logic [9:0] tap_select_lag;
  logic       tap_read;
  logic [1:0] tap_read_lane;
  logic [9:0] tap_read_lag;

  // Vectors
  logic signed [15:0] rn_store [1:31];
  logic signed [15:0] rn [32];
  logic signed [15:0] f [32];
  logic signed [15:0] x [32];

  // Step counters
  logic [4:0] m;
  logic [3:0] ef_count;
  logic [3:0] ex_count;
  logic [4:0] pair_count;
  logic [3:0] xn_count;
  logic       square_issued;
  logic       beta_issued;
  logic       ef_done;
  logic       ex_done;
  logic       ex_rounded;
  logic       q_done;
  logic       beta_done;
  logic [3:0] groups;
  logic [4:0] pairs;
  logic [3:0] xn_groups;

  // Scalars
  logic signed [37:0] acc_f;
  logic signed [37:0] acc_x;
  logic signed [15:0] ef;
  logic signed [15:0] q;
  logic signed [15:0] beta;
  logic signed [15:0] mu;
  logic signed [15:0] ef_value;
  logic signed [15:0] ef_round;
  logic signed [15:0] ex_value;
  logic signed [15:0] ex_q;
  logic signed [15:0] b_value;

  // Issue stage
  op_t        select_op;
  logic       select_first;
  logic       select_last;
  logic       select_final;
  logic [4:0] select_f_index [4];
  logic [4:0] select_r_index [4];
  logic [2:0] select_group;
  logic [3:0] select_mask;
  logic [4:0] select_low;
  logic [4:0] select_high;

  // Operand stage
  op_t        operand_op;
  logic       operand_first;
  logic       operand_last;
  logic       operand_final;
  logic [2:0] operand_group;
  logic [3:0] operand_mask;
  logic [4:0] operand_low;
  logic [4:0] operand_high;
  logic signed [15:0] operand_addend [4];

  // Product stage
  op_t        product_op;
  logic       product_first;
  logic       product_last;
  logic       product_final;
  logic [2:0] product_group;
  logic [3:0] product_mask;
  logic [4:0] product_low;
  logic [4:0] product_high;
  logic signed [15:0] product_addend [4];

  // Next issue
  op_t        next_op;
  logic       issue_ef;
  logic       issue_square;
  logic       issue_beta;
  logic       issue_ex;
  logic       issue_fn;
  logic       issue_xn;
  logic       step_end;
  logic [31:0] f_pending;
  logic [34:0] xn_needs;
  logic [5:0]  xn_base;
  logic        ef_hazard;
  logic        ex_hazard;
  logic        xn_hazard;

  // Write stage
  logic signed [31:0] p [4];
  logic [37:0]        wide [4];
  logic [37:0]        acc_base;
  logic [37:0]        sum_one;
  logic [37:0]        carry_one;
  logic [37:0]        sum_two;
  logic [37:0]        carry_two;
  logic [37:0]        sum_three;
  logic [37:0]        carry_three;
  logic signed [37:0] acc_next;
  logic signed [18:0] d_value;
  logic               floor_hit;
  logic signed [32:0] fn_low_sum;
  logic signed [32:0] fn_high_sum;
  logic signed [21:0] fn_low;
  logic signed [21:0] fn_high;
  logic               fn_overflow;
  logic signed [32:0] xn_sum [4];
  logic signed [15:0] xn_value [4];
  logic signed [15:0] beta_value;

  // Step timing
  logic        measuring;
  logic [15:0] step_cycles;
  logic [15:0] step_last;
  logic        step_valid;

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sh7fff;
    end else if (value < -38'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Decode an index
  function automatic logic [31:0] onehot(input logic [4:0] index);
    return 32'd1 << index;
  endfunction

  // Split the products
  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    assign p[lane] = product[32*lane +: 32];
  end

  // Size the step
  assign groups = 4'(({1'b0, m} + 6'd3) >> 2);
  assign pairs = 5'(({1'b0, m} + 6'd2) >> 1);
  assign xn_groups = 4'(({1'b0, m} + 6'd4) >> 2);

  // Round the dot products
  assign ef_value = saturate((acc_f + 38'sd1024) >>> 11);
  assign ex_value = saturate((acc_x + 38'sd8192) >>> 14);
  assign b_value = mem_rdata[16*m[1:0] +: 16];

  // Register the rounded forward error
  // The square reads this register, because the rounding and the operand
  // multiplexer together left no time for the multipliers' setup. The square
  // therefore issues only once ef_done is set, a cycle after the last product.
  always_ff @(posedge clk) begin
    ef_round <= ef_value;
  end

  // Mark forward entries in flight
  always_comb begin
    f_pending = '0;
    if (select_op == OP_FN) begin
      f_pending = f_pending | onehot(select_low) | onehot(select_high);
    end
    if (operand_op == OP_FN) begin
      f_pending = f_pending | onehot(operand_low) | onehot(operand_high);
    end
  end

  // Check read-after-write hazards
  // A step starts while the last solution updates of the one before are in flight,
  // and solution updates read forward entries of the same step. Reads of f and x
  // therefore wait for writes to the same entries that are still in the pipeline.
  assign xn_base = {1'b0, m} - {xn_count, 2'b00};
  assign xn_needs = (35'hf << xn_base) >> 3;
  assign ef_hazard = |(f_pending & (32'hf << {ef_count[2:0], 2'b00}));
  assign xn_hazard = |(f_pending & xn_needs[31:0]);
  assign ex_hazard = ((select_op == OP_XN) && (select_group == ex_count[2:0])) || ((operand_op == OP_XN) && (operand_group == ex_count[2:0]));

  // Pick the next operation
  always_comb begin
    issue_ef = 1'b0;
    issue_square = 1'b0;
    issue_beta = 1'b0;
    issue_ex = 1'b0;
    issue_fn = 1'b0;
    issue_xn = 1'b0;
    if (state == STEP && !flagged) begin
      if (ef_count < groups) begin
        issue_ef = !ef_hazard;
      end else if (!square_issued && ef_done) begin
        issue_square = 1'b1;
      end else if (square_issued && !beta_issued && (div_last || q_done)) begin
        issue_beta = 1'b1;
      end else if (ex_count < groups) begin
        issue_ex = !ex_hazard;
      end else if (beta_issued && pair_count < pairs) begin
        issue_fn = beta_done || (product_op == OP_BETA);
      end else if (pair_count == pairs && xn_count < xn_groups) begin
        issue_xn = ex_rounded && !xn_hazard;
      end
    end
  end

  assign step_end = issue_xn && (xn_count == xn_groups - 4'd1);

  always_comb begin
    if (issue_ef) begin
      next_op = OP_EF;
    end else if (issue_square) begin
      next_op = OP_SQUARE;
    end else if (issue_beta) begin
      next_op = OP_BETA;
    end else if (issue_ex) begin
      next_op = OP_EX;
    end else if (issue_fn) begin
      next_op = OP_FN;
    end else if (issue_xn) begin
      next_op = OP_XN;
    end else begin
      next_op = OP_NONE;
    end
  end

  // Sequence windows and steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      window_q <= '0;
      flagged <= 1'b0;
      m <= 5'd1;
      ef_count <= '0;
      ex_count <= '0;
      pair_count <= '0;
      xn_count <= '0;
      square_issued <= 1'b0;
      beta_issued <= 1'b0;
      ef_done <= 1'b0;
      ex_done <= 1'b0;
      ex_rounded <= 1'b0;
      q_done <= 1'b0;
      beta_done <= 1'b0;
      tap_index <= '0;
      tap_end <= '0;
      mem_en <= 1'b0;
      mem_addr <= '0;
      run_done <= 1'b0;
      flagged_count <= '0;
      step32_max <= '0;
      measuring <= 1'b0;
      step_cycles <= '0;
      step_last <= '0;
      step_valid <= 1'b0;
      tap_select <= 1'b0;
      tap_select_lane <= '0;
      tap_select_lag <= '0;
      tap_read <= 1'b0;
      tap_read_lane <= '0;
      tap_read_lag <= '0;
      resp_wr_en <= 1'b0;
      resp_wr_lag <= '0;
    end else begin
      mem_en <= 1'b0;
      run_done <= 1'b0;

      // Read taps through the addend registers
  // The response reuses the addend multiplexers, so a tap leaves two cycles after its index.
      tap_select <= (state == OUTPUT);
      tap_select_lane <= tap_index[1:0];
      tap_select_lag <= {window_q, 4'd0} + {5'd0, tap_index};
      tap_read <= tap_select;
      tap_read_lane <= tap_select_lane;
      tap_read_lag <= tap_select_lag;
      resp_wr_en <= tap_read;
      resp_wr_lag <= tap_read_lag;

      if (clear) begin
        flagged_count <= '0;
        step32_max <= '0;
      end

      // Count step cycles at order 32
      if (measuring) begin
        step_cycles <= step_cycles + 16'd1;
      end
      if (issue_ef && ef_count == 4'd0 && m == 5'd31) begin
        measuring <= 1'b1;
        step_cycles <= '0;
      end
      if (product_op == OP_XN && product_last && product_final && measuring) begin
        measuring <= 1'b0;
        step_last <= step_cycles + 16'd1;
        step_valid <= 1'b1;
      end

      // Follow results of the write stage
      if (product_op == OP_EF && product_last) begin
        ef_done <= 1'b1;
      end
      if (product_op == OP_EX && product_last) begin
        ex_done <= 1'b1;
      end
      if (ex_done) begin
        ex_rounded <= 1'b1;
      end
      if (div_last) begin
        q_done <= 1'b1;
      end
      if (product_op == OP_BETA) begin
        beta_done <= 1'b1;
      end
      if ((product_op == OP_SQUARE && floor_hit) || (product_op == OP_FN && fn_overflow)) begin
        flagged <= 1'b1;
      end

      // Count issued operations
      if (issue_ef) begin
        ef_count <= ef_count + 4'd1;
      end
      if (issue_square) begin
        square_issued <= 1'b1;
      end
      if (issue_beta) begin
        beta_issued <= 1'b1;
      end
      if (issue_ex) begin
        ex_count <= ex_count + 4'd1;
      end
      if (issue_fn) begin
        pair_count <= pair_count + 5'd1;
      end
      if (issue_xn) begin
        xn_count <= xn_count + 4'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            window_q <= window;
            mem_en <= 1'b1;
            mem_addr <= {window[3:0], 2'b00};
            state <= FETCH;
          end
        end

        FETCH: begin
          state <= FETCH_WAIT;
        end

        FETCH_WAIT: begin
          state <= INIT;
        end

        INIT: begin
          flagged <= 1'b0;
          step_valid <= 1'b0;
          measuring <= 1'b0;
          m <= 5'd1;
          ef_count <= '0;
          ex_count <= '0;
          pair_count <= '0;
          xn_count <= '0;
          square_issued <= 1'b0;
          beta_issued <= 1'b0;
          ef_done <= 1'b0;
          ex_done <= 1'b0;
          ex_rounded <= 1'b0;
          q_done <= 1'b0;
          beta_done <= 1'b0;
          mem_en <= 1'b1;
          mem_addr <= 6'({window_q, 4'd1} >> 2);
          state <= STEP;
        end

        STEP: begin
          if (flagged) begin
            state <= DRAIN;
          end else if (step_end) begin
            // Start the next step behind the last solution updates
            if (m == 5'd31) begin
              state <= DRAIN;
            end else begin
              m <= m + 5'd1;
              ef_count <= '0;
              ex_count <= '0;
              pair_count <= '0;
              xn_count <= '0;
              square_issued <= 1'b0;
              beta_issued <= 1'b0;
              ef_done <= 1'b0;
              ex_done <= 1'b0;
              ex_rounded <= 1'b0;
              q_done <= 1'b0;
              beta_done <= 1'b0;
              mem_en <= 1'b1;
              mem_addr <= 6'(({window_q, 4'd0} + {5'd0, m} + 10'd1) >> 2);
            end
          end
        end

        DRAIN: begin
          if (select_op == OP_NONE && operand_op == OP_NONE && product_op == OP_NONE && !div_busy) begin
            run_done <= 1'b1;
            tap_index <= (window_q == 6'd0) ? 5'd0 : 5'd8;
            tap_end <= (window_q == 6'd62) ? 5'd31 : 5'd23;
            if (flagged) begin
              flagged_count <= flagged_count + 6'd1;
            end else if (step_valid && step_last > step32_max) begin
              step32_max <= step_last;
            end
            state <= OUTPUT;
          end
        end

        OUTPUT: begin
          tap_index <= tap_index + 5'd1;
          if (tap_index == tap_end) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = (state == IDLE) && !tap_select && !tap_read && !resp_wr_en;

  // Drive the response data
  always_ff @(posedge clk) begin
    resp_wr_data <= flagged ? 16'sd0 : operand_addend[tap_read_lane];
  end

  // Register the selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_op <= OP_NONE;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_final <= 1'b0;
      select_group <= '0;
      select_mask <= '0;
      select_low <= '0;
      select_high <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        select_f_index[lane] <= '0;
        select_r_index[lane] <= '0;
      end
    end else begin
      select_op <= next_op;
      select_final <= (m == 5'd31);
      if (issue_ef) begin
        select_first <= (ef_count == 4'd0);
        select_last <= (ef_count == groups - 4'd1);
        select_group <= ef_count[2:0];
        for (int lane = 0; lane < 4; lane++) begin
          select_f_index[lane] <= 5'({ef_count[2:0], 2'b00} + lane);
          select_r_index[lane] <= 5'(m - {ef_count[2:0], 2'b00} - 5'(lane));
        end
      end else if (issue_ex) begin
        select_first <= (ex_count == 4'd0);
        select_last <= (ex_count == groups - 4'd1);
        select_group <= ex_count[2:0];
        for (int lane = 0; lane < 4; lane++) begin
          select_r_index[lane] <= 5'(m - {ex_count[2:0], 2'b00} - 5'(lane));
        end
      end else if (issue_fn) begin
        select_low <= pair_count;
        select_high <= m - pair_count;
        select_f_index[0] <= pair_count;
        select_f_index[1] <= m - pair_count;
        select_f_index[2] <= m - pair_count;
        select_f_index[3] <= pair_count;
      end else if (state == OUTPUT) begin
        select_group <= tap_index[4:2];
      end else if (issue_xn) begin
        select_last <= step_end;
        select_group <= xn_count[2:0];
        for (int lane = 0; lane < 4; lane++) begin
          select_f_index[lane] <= 5'(m - {xn_count[2:0], 2'b00} - 5'(lane));
          select_mask[lane] <= ({1'b0, xn_count[2:0], 2'b00} + 6'(lane)) <= {1'b0, m};
        end
      end
    end
  end

  // Select operands
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_a[16*lane +: 16] = f[select_f_index[lane]];
      operand_b[16*lane +: 16] = rn[select_r_index[lane]];
      case (select_op)
        OP_EX: begin
          operand_a[16*lane +: 16] = x[{select_group, 2'(lane)}];
        end
        OP_SQUARE: begin
          operand_a[16*lane +: 16] = ef_round;
          operand_b[16*lane +: 16] = ef_round;
        end
        OP_BETA: begin
          operand_a[16*lane +: 16] = ef;
          operand_b[16*lane +: 16] = div_quotient;
        end
        OP_FN: begin
          operand_b[16*lane +: 16] = (lane % 2 == 0) ? q : beta;
        end
        OP_XN: begin
          operand_b[16*lane +: 16] = mu;
        end
        default: begin
        end
      endcase
    end
  end

  assign operand_load = (select_op != OP_NONE) ? 4'hf : 4'h0;

  // Carry the operation tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_op <= OP_NONE;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_final <= 1'b0;
      operand_group <= '0;
      operand_mask <= '0;
      operand_low <= '0;
      operand_high <= '0;
      product_op <= OP_NONE;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_final <= 1'b0;
      product_group <= '0;
      product_mask <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      operand_op <= select_op;
      operand_first <= select_first;
      operand_last <= select_last;
      operand_final <= select_final;
      operand_group <= select_group;
      operand_mask <= select_mask;
      operand_low <= select_low;
      operand_high <= select_high;
      product_op <= operand_op;
      product_first <= operand_first;
      product_last <= operand_last;
      product_final <= operand_final;
      product_group <= operand_group;
      product_mask <= operand_mask;
      product_low <= operand_low;
      product_high <= operand_high;
    end
  end

  // Carry the solution addends
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_addend[lane] <= x[{select_group, 2'(lane)}];
      product_addend[lane] <= operand_addend[lane];
    end
  end

  // Hold ef and q for the later operations
  always_ff @(posedge clk) begin
    if (select_op == OP_SQUARE) begin
      ef <= ef_round;
    end
    if (select_op == OP_BETA) begin
      q <= div_quotient;
    end
  end

  // Pick the running sum of this dot product
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      wide[lane] = 38'(p[lane]);
    end
    if (product_first) begin
      acc_base = '0;
    end else if (product_op == OP_EF) begin
      acc_base = acc_f;
    end else begin
      acc_base = acc_x;
    end
  end

  // Compress five terms to two so that one carry chain remains
  always_comb begin
    sum_one = wide[0] ^ wide[1] ^ wide[2];
    carry_one = ((wide[0] & wide[1]) | (wide[0] & wide[2]) | (wide[1] & wide[2])) << 1;
    sum_two = sum_one ^ carry_one ^ wide[3];
    carry_two = ((sum_one & carry_one) | (sum_one & wide[3]) | (carry_one & wide[3])) << 1;
    sum_three = sum_two ^ carry_two ^ acc_base;
    carry_three = ((sum_two & carry_two) | (sum_two & acc_base) | (carry_two & acc_base)) << 1;
  end

  assign acc_next = sum_three + carry_three;

  always_ff @(posedge clk) begin
    if (product_op == OP_EF) begin
      acc_f <= acc_next;
    end
    if (product_op == OP_EX) begin
      acc_x <= acc_next;
    end
  end

  // Round the solution error, then subtract it from b
  always_ff @(posedge clk) begin
    if (ex_done) begin
      ex_q <= ex_value;
    end
    if (ex_rounded) begin
      mu <= saturate(38'(b_value) - 38'(ex_q));
    end
  end

  // Check the floor and start the reciprocal
  assign d_value = 19'sd16384 - 19'((33'(p[0]) + 33'sd8192) >>> 14);
  assign floor_hit = (d_value <= 19'(D_FLOOR));
  assign div_start = (product_op == OP_SQUARE) && !floor_hit && !flagged;
  assign div_divisor = d_value[14:0];

  // Round the scale factor
  // The negation cannot overflow, since a window that passes the floor keeps |ef q| below 2^29.
  assign beta_value = saturate((38'(p[0]) + 38'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (product_op == OP_BETA) begin
      beta <= -beta_value;
    end
  end

  // Round the forward update
  assign fn_low_sum = 33'(p[0]) + 33'(p[1]) + 33'sd1024;
  assign fn_high_sum = 33'(p[2]) + 33'(p[3]) + 33'sd1024;
  assign fn_low = 22'(fn_low_sum >>> 11);
  assign fn_high = 22'(fn_high_sum >>> 11);
  assign fn_overflow = (fn_low > 22'sd32767) || (fn_low < -22'sd32768) || (fn_high > 22'sd32767) || (fn_high < -22'sd32768);

  // Round the solution update
  // The addend is shifted into the rounding term so that one adder forms x + rnd(mu fn, 11).
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      xn_sum[lane] = 33'(p[lane]) + 33'(signed'({product_addend[lane], 11'd1024}));
      xn_value[lane] = saturate(38'(xn_sum[lane] >>> 11));
    end
  end

  // Write the vectors
  always_ff @(posedge clk) begin
    if (state == INIT) begin
      for (int k = 0; k < 32; k++) begin
        f[k] <= (k == 0) ? 16'sd2048 : 16'sd0;
        x[k] <= (k == 0) ? mem_rdata[15:0] : 16'sd0;
      end
    end else begin
      if (product_op == OP_FN) begin
        f[product_low] <= fn_low[15:0];
        f[product_high] <= fn_high[15:0];
      end
      if (product_op == OP_XN) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (product_mask[lane]) begin
            x[{product_group, 2'(lane)}] <= xn_value[lane];
          end
        end
      end
    end
  end

  // Store the autocorrelation
  always_ff @(posedge clk) begin
    for (int k = 1; k < 32; k++) begin
      if (rn_wr_en && rn_wr_index == 5'(k)) begin
        rn_store[k] <= rn_wr_data;
      end
    end
  end

  // Read entry 0 as zero
  // Index 0 only meets zero entries of f and x, so it needs no storage.
  always_comb begin
    rn[0] = 16'sd0;
    for (int k = 1; k < 32; k++) begin
      rn[k] = rn_store[k];
    end
  end

endmodule
