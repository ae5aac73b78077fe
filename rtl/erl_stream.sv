// Correlation pass stream

module erl_stream
  import erl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic [4:0]   pass_index,
  output logic         pass_done,
  output logic [3:0]   buf_rd_en,
  output logic [31:0]  buf_rd_addr,
  input  logic [191:0] buf_rd_data,
  output logic [11:0]  chain_data,
  output logic         bcast_valid,
  output logic [11:0]  bcast_data,
  output logic         bcast_first,
  output logic         bcast_last,
  output logic [7:0]   bcast_base,
  output logic         tx_valid,
  output logic [11:0]  tx_data,
  output logic         tx_first,
  output logic         tx_last,
  output logic [4:0]   tx_pass
);

  // Read data is taken four edges after the read enable leaves here, because
  // the capture unit registers the port ahead of the macro pins.
  localparam int READ_LATENCY = 4;

  // Word w is read at tick 2w + 2 and sample n leaves the hold register at
  // tick n + 2 + READ_LATENCY. The delayed reads take the odd ticks between,
  // so a word read for an even base is one tick early and its samples wait in
  // a late register.
  localparam int FIRST_TICK = 2 + READ_LATENCY;
  localparam logic RX_LOW_PARITY = (READ_LATENCY % 2) == 1;
  localparam logic TX_LOW_PARITY = (READ_LATENCY % 2) == 0;
  localparam int LAST_TICK = FIRST_TICK + SAMPLES - 1;
  localparam int READ_TICKS = SAMPLES;

  // Signal done 35 ticks after the last sample. Every partition has then
  // written its lags, and the next pass's first sample comes at least 40 idle
  // cycles after this pass's last.
  localparam int DONE_TICK = LAST_TICK + 35;

  logic         running;
  logic [11:0]  tick;
  logic [7:0]   base;
  logic [12:0]  delayed_offset;
  logic         rx_read;
  logic         tx_read;
  logic [9:0]   read_word;
  logic         read_live [READ_LATENCY];
  logic         read_rx [READ_LATENCY];
  logic [1:0]   read_buffer [READ_LATENCY];
  logic [47:0]  read_data;
  logic [47:0]  hold_rx;
  logic [23:0]  hold_tx;
  logic [11:0]  rx_now;
  logic [11:0]  tx_now;
  logic [11:0]  delayed_pick;
  logic [11:0]  delayed_late;
  logic [11:0]  delayed_now;
  logic         before_base;
  logic         in_window;

  // Run one pass per start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick <= 12'd0;
      base <= 8'd0;
      tx_pass <= 5'd0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start && !running) begin
        running <= 1'b1;
        tick <= 12'd0;
        base <= 8'(pass_index * LANES);
        tx_pass <= pass_index;
      end else if (running) begin
        tick <= tick + 12'd1;
        if (tick == 12'(DONE_TICK)) begin
          running <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  assign bcast_base = base;

  // Choose the read of the next tick
  assign delayed_offset = {1'b0, tick} - {5'd0, base};
  assign rx_read = running && tick[0] && (tick < 12'(READ_TICKS));
  assign tx_read = running && !tick[0] && !delayed_offset[12] && (delayed_offset < 13'd2048);
  assign read_word = rx_read ? tick[10:1] : delayed_offset[10:1];

  // Register the buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_en <= 4'd0;
    end else if (rx_read || tx_read) begin
      buf_rd_en <= 4'd1 << read_word[9:8];
    end else begin
      buf_rd_en <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    buf_rd_addr <= {4{read_word[7:0]}};
  end

  // Follow each read until its data arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_live[i] <= 1'b0;
        read_rx[i] <= 1'b0;
        read_buffer[i] <= 2'd0;
      end
    end else begin
      read_live[0] <= rx_read || tx_read;
      read_rx[0] <= rx_read;
      read_buffer[0] <= read_word[9:8];
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_live[i] <= read_live[i-1];
        read_rx[i] <= read_rx[i-1];
        read_buffer[i] <= read_buffer[i-1];
      end
    end
  end

  // Capture the returned word, keeping only transmit samples for the chain
  assign read_data = buf_rd_data[48 * read_buffer[READ_LATENCY-1] +: 48];

  always_ff @(posedge clk) begin
    if (read_live[READ_LATENCY-1] && read_rx[READ_LATENCY-1]) begin
      hold_rx <= read_data;
    end
    if (read_live[READ_LATENCY-1] && !read_rx[READ_LATENCY-1]) begin
      hold_tx <= {read_data[47:36], read_data[23:12]};
    end
  end

  // Pick this tick's samples
  assign rx_now = (tick[0] == RX_LOW_PARITY) ? hold_rx[11:0] : hold_rx[35:24];
  assign tx_now = (tick[0] == RX_LOW_PARITY) ? hold_rx[23:12] : hold_rx[47:36];
  assign delayed_pick = (tick[0] == TX_LOW_PARITY) ? hold_tx[11:0] : hold_tx[23:12];

  always_ff @(posedge clk) begin
    delayed_late <= delayed_pick;
  end

  assign delayed_now = base[0] ? delayed_pick : delayed_late;

  // Zero the chain before the base lag
  assign before_base = ({1'b0, tick} < ({5'd0, base} + 13'(FIRST_TICK)));
  assign in_window = running && (tick >= 12'(FIRST_TICK)) && (tick <= 12'(LAST_TICK));

  // Register the outputs together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_first <= 1'b0;
      bcast_last <= 1'b0;
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_last <= 1'b0;
    end else begin
      bcast_valid <= in_window;
      bcast_first <= in_window && (tick == 12'(FIRST_TICK));
      bcast_last <= in_window && (tick == 12'(LAST_TICK));
      tx_valid <= in_window;
      tx_first <= in_window && (tick == 12'(FIRST_TICK));
      tx_last <= in_window && (tick == 12'(LAST_TICK));
    end
  end

  always_ff @(posedge clk) begin
    if (in_window) begin
      bcast_data <= rx_now;
      tx_data <= tx_now;
      if (before_base) begin
        chain_data <= 12'd0;
      end else begin
        chain_data <= delayed_now;
      end
    end
  end

endmodule
