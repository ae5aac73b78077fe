// Toeplitz solver

module erl_solver
  import erl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_en,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  output logic         mbist_fail,
  input  logic         tx_valid,
  input  logic [11:0]  tx_data,
  input  logic         tx_first,
  input  logic         tx_last,
  input  logic [4:0]   tx_pass,
  input  logic         pass_done,
  input  logic         start,
  output logic         r0_ready,
  output logic         r0_low,
  output logic [3:0]   lag_rd_en,
  output logic [7:0]   lag_rd_addr,
  input  logic [191:0] lag_rd_data,
  output logic         resp_wr_en,
  output logic [9:0]   resp_wr_lag,
  output logic [15:0]  resp_wr_data,
  output logic         done,
  output logic [5:0]   flagged_count,
  output logic [15:0]  step32_max,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic [5:0] window;
  logic       load_start;
  logic       run_start;

  // Autocorrelation
  logic         ac_load;
  logic [63:0]  ac_a;
  logic [63:0]  ac_b;
  logic         pass_end;
  logic [2:0]   pass_index;
  logic [143:0] sums;
  logic         update_begin;

  // Normalization
  logic         norm_div_start;
  logic [29:0]  norm_numerator;
  logic [14:0]  norm_divisor;
  logic         load_done;
  logic         norm_busy;
  logic [1:0]   norm_load;
  logic [31:0]  norm_a;
  logic [31:0]  norm_b;
  logic         rn_wr_en;
  logic [4:0]   rn_wr_index;
  logic [15:0]  rn_wr_data;
  logic         norm_mem_en;
  logic [5:0]   norm_mem_addr;
  logic [63:0]  norm_mem_wdata;
  logic [63:0]  norm_mem_wmask;

  // Recursion
  logic         run_done;
  logic         run_idle;
  logic         lev_mem_en;
  logic [5:0]   lev_mem_addr;
  logic [3:0]   lev_load;
  logic [63:0]  lev_a;
  logic [63:0]  lev_b;
  logic         lev_div_start;
  logic [14:0]  lev_divisor;

  // Multipliers and divider
  logic [3:0]   mul_load;
  logic [63:0]  mul_a;
  logic [63:0]  mul_b;
  logic [127:0] product;
  logic         div_start;
  logic [29:0]  div_numerator;
  logic [14:0]  div_divisor;
  logic         div_busy;
  logic         div_last;
  logic [15:0]  div_quotient;

  // Window memory
  logic         mem_en;
  logic [5:0]   mem_addr;
  logic [63:0]  mem_rdata;
  logic         bist_write;
  logic         bist_read;
  logic [5:0]   bist_addr;
  logic [63:0]  bist_wdata;

  assign update_begin = tx_valid && tx_first && (tx_pass == 5'd0);

  erl_autocorr u_autocorr (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_first     (tx_first),
    .tx_last      (tx_last),
    .tx_pass      (tx_pass),
    .operand_load (ac_load),
    .operand_a    (ac_a),
    .operand_b    (ac_b),
    .product      (product),
    .pass_end     (pass_end),
    .pass_index   (pass_index),
    .sums         (sums)
  );

  erl_normalize u_normalize (
    .clk           (clk),
    .rst_n         (rst_n),
    .update_begin  (update_begin),
    .pass_end      (pass_end),
    .pass_index    (pass_index),
    .sums          (sums),
    .r0_ready      (r0_ready),
    .r0_low        (r0_low),
    .div_start     (norm_div_start),
    .div_numerator (norm_numerator),
    .div_divisor   (norm_divisor),
    .div_busy      (div_busy),
    .div_quotient  (div_quotient),
    .load_start    (load_start),
    .load_window   (window),
    .load_done     (load_done),
    .busy          (norm_busy),
    .lag_rd_en     (lag_rd_en),
    .lag_rd_addr   (lag_rd_addr),
    .lag_rd_data   (lag_rd_data),
    .operand_load  (norm_load),
    .operand_a     (norm_a),
    .operand_b     (norm_b),
    .product       (product[63:0]),
    .rn_wr_en      (rn_wr_en),
    .rn_wr_index   (rn_wr_index),
    .rn_wr_data    (rn_wr_data),
    .mem_en        (norm_mem_en),
    .mem_addr      (norm_mem_addr),
    .mem_wdata     (norm_mem_wdata),
    .mem_wmask     (norm_mem_wmask)
  );

  erl_levinson u_levinson (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start || update_begin),
    .start         (run_start),
    .window        (window),
    .run_done      (run_done),
    .idle          (run_idle),
    .flagged_count (flagged_count),
    .step32_max    (step32_max),
    .rn_wr_en      (rn_wr_en),
    .rn_wr_index   (rn_wr_index),
    .rn_wr_data    (rn_wr_data),
    .mem_en        (lev_mem_en),
    .mem_addr      (lev_mem_addr),
    .mem_rdata     (mem_rdata),
    .operand_load  (lev_load),
    .operand_a     (lev_a),
    .operand_b     (lev_b),
    .product       (product),
    .div_start     (lev_div_start),
    .div_divisor   (lev_divisor),
    .div_busy      (div_busy),
    .div_last      (div_last),
    .div_quotient  (div_quotient),
    .resp_wr_en    (resp_wr_en),
    .resp_wr_lag   (resp_wr_lag),
    .resp_wr_data  (resp_wr_data)
  );

  // Share the multipliers, the stream first
  always_comb begin
    mul_load = lev_load;
    mul_a = lev_a;
    mul_b = lev_b;
    if (ac_load) begin
      mul_load = 4'hf;
      mul_a = ac_a;
      mul_b = ac_b;
    end else if (|norm_load) begin
      mul_load = {2'b00, norm_load};
      mul_a[31:0] = norm_a;
      mul_b[31:0] = norm_b;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    erl_multiplier u_multiplier (
      .clk     (clk),
      .load    (mul_load[lane]),
      .a       (mul_a[16*lane +: 16]),
      .b       (mul_b[16*lane +: 16]),
      .product (product[32*lane +: 32])
    );
  end

  // Share the divider
  assign div_start = norm_div_start || lev_div_start;
  assign div_numerator = lev_div_start ? 30'h02000000 : norm_numerator;
  assign div_divisor = lev_div_start ? lev_divisor : norm_divisor;

  erl_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (div_start),
    .numerator (div_numerator),
    .divisor   (div_divisor),
    .busy      (div_busy),
    .last      (div_last),
    .quotient  (div_quotient)
  );

  // Share the window memory port
  // Window loads write and the recursion reads, never in the same cycle.
  assign mem_en = norm_mem_en || lev_mem_en;
  assign mem_addr = norm_mem_en ? norm_mem_addr : lev_mem_addr;

  erl_sram_1p #(
    .WORDS (64),
    .BITS  (64)
  ) u_window (
    .clk        (clk),
    .en         (mem_en),
    .we         (norm_mem_en),
    .addr       (mem_addr),
    .wdata      (norm_mem_wdata),
    .wmask      (norm_mem_wmask),
    .rdata      (mem_rdata),
    .bist_en    (mbist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  erl_mbist_collar #(
    .WORDS (64),
    .BITS  (64)
  ) u_window_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_write  (mbist_write),
    .cmd_read   (mbist_read),
    .cmd_addr   (mbist_addr),
    .cmd_data   (mbist_data),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (mem_rdata),
    .fail       (mbist_fail)
  );

  // Walk the windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      window <= '0;
      load_start <= 1'b0;
      run_start <= 1'b0;
      done <= 1'b0;
    end else begin
      load_start <= 1'b0;
      run_start <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            window <= '0;
            load_start <= 1'b1;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (run_idle) begin
            run_start <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (run_done) begin
            if (window == 6'(WINDOWS - 1)) begin
              state <= FINISH;
            end else begin
              window <= window + 6'd1;
              load_start <= 1'b1;
              state <= LOAD;
            end
          end
        end

        FINISH: begin
          if (run_idle && !run_start) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) || norm_busy;

endmodule
