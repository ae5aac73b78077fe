// Capture unit

module erl_capture
  import erl_pkg::*;
(
  input  logic         clk_cap,
  input  logic         rst_cap_n,
  input  logic         write_clear_n,
  input  logic         cap_valid,
  input  logic [23:0]  cap_data,

  input  logic         clk_core,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   collar_rst_n,
  input  logic         read_clear_n,

  input  logic         cap_start,
  input  logic         cap_enable,
  output logic         cap_full,
  output logic         cap_restart,
  output logic         cap_armed,
  output logic [15:0]  cap_dropped,

  input  logic [3:0]   buf_rd_en,
  input  logic [31:0]  buf_rd_addr,
  output logic [191:0] buf_rd_data,

  input  logic         mbist_en,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  output logic [3:0]   mbist_fail
);

  localparam int WORDS = SAMPLES / 2;

  logic        input_valid;
  logic [23:0] input_data;
  logic        enable_at_cap;
  logic [11:0] admitted;
  logic        admit;
  logic        drop;
  logic        fifo_full;
  logic [15:0] dropped_binary;
  logic [15:0] dropped_binary_next;
  logic [15:0] dropped_gray;
  logic [15:0] dropped_gray_at_core;
  logic [15:0] dropped_at_core;

  logic        fifo_empty;
  logic [23:0] fifo_data;
  logic        pair_valid;
  logic [23:0] pair_data;
  logic        armed;
  logic        upper_half;
  logic [9:0]  word_pointer;
  logic [23:0] lower_pair;
  logic        store;
  logic        store_last;
  logic        full_pending;
  logic        clear_seen;

  logic [3:0]   port_en;
  logic [3:0]   port_we;
  logic [7:0]   port_addr [4];
  logic [47:0]  port_wdata;
  logic [3:0]   collar_write;
  logic [3:0]   collar_read;
  logic [7:0]   collar_addr [4];
  logic [47:0]  collar_wdata [4];

  // Register the capture port
  always_ff @(posedge clk_cap or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk_cap) begin
    input_data <= cap_data;
  end

  // Synchronize the capture enable
  erl_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_sync (
    .clk   (clk_cap),
    .rst_n (rst_cap_n),
    .d     (cap_enable),
    .q     (enable_at_cap)
  );

  // Admit 2,048 pairs after the enable rises
  assign admit = input_valid & enable_at_cap & ~admitted[11] & ~fifo_full & write_clear_n;
  assign drop = input_valid & ~admit & write_clear_n;

  always_ff @(posedge clk_cap or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      admitted <= '0;
    end else if (!write_clear_n || !enable_at_cap) begin
      admitted <= '0;
    end else if (admit) begin
      admitted <= admitted + 12'd1;
    end
  end

  // Count dropped pairs in Gray code
  assign dropped_binary_next = dropped_binary + 16'd1;

  always_ff @(posedge clk_cap or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      dropped_binary <= '0;
      dropped_gray <= '0;
    end else if (!write_clear_n) begin
      dropped_binary <= '0;
      dropped_gray <= '0;
    end else if (drop) begin
      dropped_binary <= dropped_binary_next;
      dropped_gray <= dropped_binary_next ^ (dropped_binary_next >> 1);
    end
  end

  // Bring the drop count to the free-running core clock
  // Gray code protects a count that steps by one. A capture reset clears the
  // count at once, so many bits change together and a first stage can take a
  // mixture. As for the FIFO pointers, the count therefore takes three stages
  // here, and the core copy is held at 0 while the capture reset's core-side
  // clear (read_clear_n, two stages from rst_cap_n) is active. That clear is
  // active before a mixture leaves the third stage, so the core copy never
  // takes one.
  erl_sync #(
    .WIDTH  (16),
    .STAGES (3)
  ) u_dropped_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (dropped_gray),
    .q     (dropped_gray_at_core)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped_at_core[i] = ^(dropped_gray_at_core >> i);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cap_dropped <= '0;
    end else if (!read_clear_n) begin
      cap_dropped <= '0;
    end else begin
      cap_dropped <= dropped_at_core;
    end
  end

  // Cross into the core clock
  erl_async_fifo #(
    .WIDTH (24),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (clk_cap),
    .wr_rst_n (rst_cap_n),
    .wr_clear (~write_clear_n),
    .wr_en    (admit),
    .wr_data  (input_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_clear (~read_clear_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  // Take every pair the FIFO offers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= ~fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    pair_data <= fifo_data;
  end

  // Pack two pairs a word while armed, and drop pairs that arrive unarmed.
  // Those come only from a capture reset just after the last word, and must
  // not reach the next update.
  assign store = pair_valid & armed & upper_half & read_clear_n;
  assign store_last = store & (word_pointer == 10'(WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      upper_half <= 1'b0;
      word_pointer <= '0;
    end else begin
      if (cap_start) begin
        armed <= 1'b1;
      end else if (store_last) begin
        armed <= 1'b0;
      end

      if (cap_start || !read_clear_n) begin
        upper_half <= 1'b0;
        word_pointer <= '0;
      end else if (pair_valid && armed) begin
        upper_half <= ~upper_half;
        if (upper_half) begin
          word_pointer <= word_pointer + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !upper_half) begin
      lower_pair <= pair_data;
    end
  end

  // Report the last word and a capture reset
  // The unit is armed from cap_start until it stores the last word, and the
  // control unit counts a capture reset as a restart only until then.
  assign cap_armed = armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_pending <= 1'b0;
      cap_full <= 1'b0;
      clear_seen <= 1'b0;
      cap_restart <= 1'b0;
    end else begin
      full_pending <= store_last;
      cap_full <= full_pending;
      clear_seen <= ~read_clear_n;
      cap_restart <= ~read_clear_n & ~clear_seen;
    end
  end

  // Register buffer commands ahead of the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= '0;
      port_we <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        port_we[b] <= store & (word_pointer[9:8] == 2'(b));
        port_en[b] <= (store & (word_pointer[9:8] == 2'(b))) | buf_rd_en[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (store && word_pointer[9:8] == 2'(b)) begin
        port_addr[b] <= word_pointer[7:0];
      end else if (buf_rd_en[b]) begin
        port_addr[b] <= buf_rd_addr[8*b +: 8];
      end
    end
    if (store) begin
      port_wdata <= {pair_data, lower_pair};
    end
  end

  // Place the buffers and their collars
  erl_sram_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_buffer0 (
    .clk        (clk),
    .en         (port_en[0]),
    .we         (port_we[0]),
    .addr       (port_addr[0]),
    .wdata      (port_wdata),
    .wmask      ({48{1'b1}}),
    .rdata      (buf_rd_data[47:0]),
    .bist_en    (mbist_en),
    .bist_write (collar_write[0]),
    .bist_read  (collar_read[0]),
    .bist_addr  (collar_addr[0]),
    .bist_wdata (collar_wdata[0])
  );

  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (48)
  ) u_collar0 (
    .clk        (clk),
    .rst_n      (collar_rst_n[0]),
    .cmd_write  (mbist_write),
    .cmd_read   (mbist_read),
    .cmd_addr   (mbist_addr),
    .cmd_data   (mbist_data),
    .bist_write (collar_write[0]),
    .bist_read  (collar_read[0]),
    .bist_addr  (collar_addr[0]),
    .bist_wdata (collar_wdata[0]),
    .rdata      (buf_rd_data[47:0]),
    .fail       (mbist_fail[0])
  );

  erl_sram_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_buffer1 (
    .clk        (clk),
    .en         (port_en[1]),
    .we         (port_we[1]),
    .addr       (port_addr[1]),
    .wdata      (port_wdata),
    .wmask      ({48{1'b1}}),
    .rdata      (buf_rd_data[95:48]),
    .bist_en    (mbist_en),
    .bist_write (collar_write[1]),
    .bist_read  (collar_read[1]),
    .bist_addr  (collar_addr[1]),
    .bist_wdata (collar_wdata[1])
  );

  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (48)
  ) u_collar1 (
    .clk        (clk),
    .rst_n      (collar_rst_n[1]),
    .cmd_write  (mbist_write),
    .cmd_read   (mbist_read),
    .cmd_addr   (mbist_addr),
    .cmd_data   (mbist_data),
    .bist_write (collar_write[1]),
    .bist_read  (collar_read[1]),
    .bist_addr  (collar_addr[1]),
    .bist_wdata (collar_wdata[1]),
    .rdata      (buf_rd_data[95:48]),
    .fail       (mbist_fail[1])
  );

  erl_sram_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_buffer2 (
    .clk        (clk),
    .en         (port_en[2]),
    .we         (port_we[2]),
    .addr       (port_addr[2]),
    .wdata      (port_wdata),
    .wmask      ({48{1'b1}}),
    .rdata      (buf_rd_data[143:96]),
    .bist_en    (mbist_en),
    .bist_write (collar_write[2]),
    .bist_read  (collar_read[2]),
    .bist_addr  (collar_addr[2]),
    .bist_wdata (collar_wdata[2])
  );

  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (48)
  ) u_collar2 (
    .clk        (clk),
    .rst_n      (collar_rst_n[2]),
    .cmd_write  (mbist_write),
    .cmd_read   (mbist_read),
    .cmd_addr   (mbist_addr),
    .cmd_data   (mbist_data),
    .bist_write (collar_write[2]),
    .bist_read  (collar_read[2]),
    .bist_addr  (collar_addr[2]),
    .bist_wdata (collar_wdata[2]),
    .rdata      (buf_rd_data[143:96]),
    .fail       (mbist_fail[2])
  );

  erl_sram_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_buffer3 (
    .clk        (clk),
    .en         (port_en[3]),
    .we         (port_we[3]),
    .addr       (port_addr[3]),
    .wdata      (port_wdata),
    .wmask      ({48{1'b1}}),
    .rdata      (buf_rd_data[191:144]),
    .bist_en    (mbist_en),
    .bist_write (collar_write[3]),
    .bist_read  (collar_read[3]),
    .bist_addr  (collar_addr[3]),
    .bist_wdata (collar_wdata[3])
  );

  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (48)
  ) u_collar3 (
    .clk        (clk),
    .rst_n      (collar_rst_n[3]),
    .cmd_write  (mbist_write),
    .cmd_read   (mbist_read),
    .cmd_addr   (mbist_addr),
    .cmd_data   (mbist_data),
    .bist_write (collar_write[3]),
    .bist_read  (collar_read[3]),
    .bist_addr  (collar_addr[3]),
    .bist_wdata (collar_wdata[3]),
    .rdata      (buf_rd_data[191:144]),
    .fail       (mbist_fail[3])
  );

endmodule
