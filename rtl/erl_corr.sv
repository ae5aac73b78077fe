// Correlator partition

module erl_corr
  import erl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [11:0]          chain_in_data,
  output logic [11:0]          chain_out_data,
  input  logic                 bcast_valid,
  input  logic [11:0]          bcast_data,
  input  logic                 bcast_first,
  input  logic                 bcast_last,
  input  logic [7:0]           bcast_base,
  input  logic                 lag_rd_en,
  input  logic [7:0]           lag_rd_addr,
  output logic [47:0]          lag_rd_data,
  input  logic                 mbist_en,
  input  logic                 mbist_write,
  input  logic                 mbist_read,
  input  logic [7:0]           mbist_addr,
  input  logic                 mbist_data,
  output logic [1:0]           mbist_fail,
  input  logic                 scan_en,
  input  logic [SCAN_CORR-1:0] scan_in,
  output logic [SCAN_CORR-1:0] scan_out
);

  localparam int SUM_BITS = 35;

  // Check the lane count at elaboration
  // Lanes whose lag passes 255 are switched off by lane_on, which needs every
  // pass base to fit the 8-bit lag address. Fewer than 8 lanes breaks the
  // update budget.
  if (LANES < 8 || LANES > 10 || (PASSES - 1) * LANES > 255) begin : g_lanes_check
    $error("LANES must be 8 to 10 with every pass base below 256");
  end

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [11:0]               chain_q;
  logic [11:0]               rx_q;
  logic                      valid_q;
  logic                      first_q;
  logic                      last_q;
  logic [7:0]                base_q;
  logic                      lag_rd_en_q;
  logic [7:0]                lag_rd_addr_q;
  logic                      mbist_write_q;
  logic                      mbist_read_q;
  logic [7:0]                mbist_addr_q;
  logic                      mbist_data_q;

  logic [11:0]               rx_operand;
  logic [11:0]               tap [LANES];
  logic                      valid_operand;
  logic                      first_operand;
  logic                      last_operand;
  logic                      valid_partial;
  logic                      first_partial;
  logic                      last_partial;
  logic                      valid_product;
  logic                      first_product;
  logic                      last_product;
  logic                      valid_sum;
  logic                      first_sum;
  logic                      last_sum;
  logic [7:0]                pass_base;
  logic [LANES-1:0]          lane_on;
  logic signed [SUM_BITS-1:0] sum [LANES];

  logic                      writeback;
  logic [LANE_BITS-1:0]      writeback_lane;
  logic                      lag_wr_en;
  logic [7:0]                lag_wr_addr;
  logic [47:0]               lag_wr_data;

  logic                      delay_wr_en;
  logic [7:0]                delay_wr_addr;
  logic [15:0]               delay_wr_data;
  logic                      delay_rd_en;
  logic [7:0]                delay_rd_addr;
  logic [15:0]               delay_rd_data;

  logic                      lags_en;
  logic [7:0]                lags_addr;
  logic [47:0]               lags_rdata;

  logic                      delay_bist_write;
  logic                      delay_bist_read;
  logic [7:0]                delay_bist_addr;
  logic [15:0]               delay_bist_wdata;
  logic                      delay_fail;
  logic                      lags_bist_write;
  logic                      lags_bist_read;
  logic [7:0]                lags_bist_addr;
  logic [47:0]               lags_bist_wdata;
  logic                      lags_fail;

  // Register data inputs
  always_ff @(posedge clk) begin
    chain_q <= chain_in_data;
    rx_q <= bcast_data;
    base_q <= bcast_base;
    lag_rd_addr_q <= lag_rd_addr;
  end

  // Register control inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      lag_rd_en_q <= 1'b0;
      mbist_write_q <= 1'b0;
      mbist_read_q <= 1'b0;
      mbist_addr_q <= 8'd0;
      mbist_data_q <= 1'b0;
    end else begin
      valid_q <= bcast_valid;
      first_q <= bcast_first;
      last_q <= bcast_last;
      lag_rd_en_q <= lag_rd_en;
      mbist_write_q <= mbist_write;
      mbist_read_q <= mbist_read;
      mbist_addr_q <= mbist_addr;
      mbist_data_q <= mbist_data;
    end
  end

  // Latch the base and the lanes below lag 256
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_base <= 8'd0;
      lane_on <= '0;
    end else if (first_q) begin
      pass_base <= base_q;
      for (int i = 0; i < LANES; i++) begin
        lane_on[i] <= ({1'b0, base_q} + 9'(i)) < 9'd256;
      end
    end
  end

  // Shift the taps, clearing those older than the pass
  always_ff @(posedge clk) begin
    rx_operand <= rx_q;
    tap[0] <= chain_q;
    for (int i = 1; i < LANES; i++) begin
      if (first_q) begin
        tap[i] <= 12'd0;
      end else begin
        tap[i] <= tap[i-1];
      end
    end
  end

  // Follow the operands through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      first_operand <= 1'b0;
      last_operand <= 1'b0;
      valid_partial <= 1'b0;
      first_partial <= 1'b0;
      last_partial <= 1'b0;
      valid_product <= 1'b0;
      first_product <= 1'b0;
      last_product <= 1'b0;
      valid_sum <= 1'b0;
      first_sum <= 1'b0;
      last_sum <= 1'b0;
    end else begin
      valid_operand <= valid_q;
      first_operand <= first_q;
      last_operand <= last_q;
      valid_partial <= valid_operand;
      first_partial <= first_operand;
      last_partial <= last_operand;
      valid_product <= valid_partial;
      first_product <= first_partial;
      last_product <= last_partial;
      valid_sum <= valid_product;
      first_sum <= first_product;
      last_sum <= last_product;
    end
  end

  // Multiply and accumulate
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    erl_corr_lane #(
      .SUM_BITS (SUM_BITS)
    ) u_lane (
      .clk          (clk),
      .rx_sample    (rx_operand),
      .tx_sample    (tap[i]),
      .low_enable   (valid_product & lane_on[i]),
      .low_restart  (first_product),
      .high_enable  (valid_sum & lane_on[i]),
      .high_restart (first_sum),
      .sum          (sum[i])
    );
  end

  // Step through the lanes after the last sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback <= 1'b0;
      writeback_lane <= '0;
    end else if (last_sum) begin
      writeback <= 1'b1;
      writeback_lane <= '0;
    end else if (writeback) begin
      if (writeback_lane == LANE_BITS'(LANES - 1)) begin
        writeback <= 1'b0;
      end
      writeback_lane <= writeback_lane + 1'b1;
    end
  end

  // Write the selected lane straight from its sum
  assign lag_wr_en = writeback & lane_on[writeback_lane];
  assign lag_wr_addr = pass_base + 8'(writeback_lane);
  assign lag_wr_data = 48'(sum[writeback_lane]);

  // Delay the chain by 256 samples
  erl_corr_delay u_delay_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid_q),
    .first      (first_q),
    .chain_data (chain_q),
    .wr_en      (delay_wr_en),
    .wr_addr    (delay_wr_addr),
    .wr_data    (delay_wr_data),
    .rd_en      (delay_rd_en),
    .rd_addr    (delay_rd_addr),
    .rd_data    (delay_rd_data),
    .chain_out  (chain_out_data)
  );

  // Take mbist_en to both macros without a register, so that they see it
  // change while rst_n is still low.
  erl_sram_2p #(
    .WORDS (256),
    .BITS  (16)
  ) u_delay (
    .clk        (clk),
    .wr_en      (delay_wr_en),
    .wr_addr    (delay_wr_addr),
    .wr_data    (delay_wr_data),
    .rd_en      (delay_rd_en),
    .rd_addr    (delay_rd_addr),
    .rd_data    (delay_rd_data),
    .bist_en    (mbist_en),
    .bist_write (delay_bist_write),
    .bist_read  (delay_bist_read),
    .bist_addr  (delay_bist_addr),
    .bist_wdata (delay_bist_wdata)
  );

  // Share the lag port between write-back and readback
  assign lags_en = lag_wr_en | lag_rd_en_q;
  assign lags_addr = lag_wr_en ? lag_wr_addr : lag_rd_addr_q;

  // Take lag read data straight from the pin register. A further output
  // register would break the three-cycle read latency.
  erl_sram_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_lags (
    .clk        (clk),
    .en         (lags_en),
    .we         (lag_wr_en),
    .addr       (lags_addr),
    .wdata      (lag_wr_data),
    .wmask      ({48{1'b1}}),
    .rdata      (lags_rdata),
    .bist_en    (mbist_en),
    .bist_write (lags_bist_write),
    .bist_read  (lags_bist_read),
    .bist_addr  (lags_bist_addr),
    .bist_wdata (lags_bist_wdata)
  );

  assign lag_rd_data = lags_rdata;

  // Test both macros
  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (16)
  ) u_delay_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_write  (mbist_write_q),
    .cmd_read   (mbist_read_q),
    .cmd_addr   (mbist_addr_q),
    .cmd_data   (mbist_data_q),
    .bist_write (delay_bist_write),
    .bist_read  (delay_bist_read),
    .bist_addr  (delay_bist_addr),
    .bist_wdata (delay_bist_wdata),
    .rdata      (delay_rd_data),
    .fail       (delay_fail)
  );

  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (48)
  ) u_lags_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_write  (mbist_write_q),
    .cmd_read   (mbist_read_q),
    .cmd_addr   (mbist_addr_q),
    .cmd_data   (mbist_data_q),
    .bist_write (lags_bist_write),
    .bist_read  (lags_bist_read),
    .bist_addr  (lags_bist_addr),
    .bist_wdata (lags_bist_wdata),
    .rdata      (lags_rdata),
    .fail       (lags_fail)
  );

  // Register the fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 2'b00;
    end else begin
      mbist_fail <= {lags_fail, delay_fail};
    end
  end

  // Tie off scan outputs until insertion
  assign scan_out = '0;

endmodule
