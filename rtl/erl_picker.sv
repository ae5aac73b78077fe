// Cluster picker

module erl_picker
  import erl_pkg::*;
(
  input  logic        clk,
  input  logic        clk_resp,
  input  logic        rst_n,

  input  logic        resp_wr_en,
  input  logic [9:0]  resp_wr_lag,
  input  logic [15:0] resp_wr_data,

  input  logic        pick_start,
  input  logic [15:0] threshold,
  input  logic        hdr_r0_low,
  input  logic [5:0]  hdr_flagged,
  input  logic [15:0] hdr_update,
  output logic        pick_done,

  output logic        word_valid,
  input  logic        word_ready,
  output logic        word_last,
  output logic [31:0] word_data,

  input  logic        resp_rd_en,
  input  logic [7:0]  resp_rd_addr,
  output logic [63:0] resp_rd_data,

  input  logic        mbist_en,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  output logic        mbist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    SEND
  } state_t;

  state_t      state;
  logic [15:0] threshold_q;

  logic        memory_en;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [15:0] write_data;
  logic [3:0]  write_lane;
  logic [63:0] memory_wdata;
  logic [63:0] memory_wmask;
  logic        collar_write;
  logic        collar_read;
  logic [7:0]  collar_addr;
  logic [63:0] collar_wdata;

  logic        scan_active;
  logic [8:0]  scan_address;
  logic        read_issue;
  logic [1:0]  read_pipe;
  logic        read_ready;
  logic        read_outstanding;
  logic        word_load;
  logic        word_held;
  logic [63:0] word_taps;
  logic [7:0]  word_address;
  logic [1:0]  tap_index;
  logic [15:0] tap_value;
  logic [15:0] tap_magnitude;
  logic        flush_issue;

  logic        stall;
  logic        tap_valid;
  logic        tap_flush;
  logic [15:0] tap_abs;
  logic [9:0]  tap_lag;
  logic        tap_on;
  logic        flushed;

  logic        run_active;
  logic [9:0]  run_start;
  logic [5:0]  run_length;
  logic [15:0] run_peak;

  logic        emit_valid;
  logic [9:0]  emit_start;
  logic [5:0]  emit_length;
  logic [15:0] emit_peak;

  logic [9:0]  entry_start  [CLUSTERS];
  logic [5:0]  entry_length [CLUSTERS];
  logic [15:0] entry_peak   [CLUSTERS];
  logic [4:0]  count;
  logic        list_full;
  logic        append;
  logic        replace;
  logic        search_needed;
  logic        update_search;
  logic        search_first;
  logic        search_second;
  logic [CLUSTERS-1:0] append_at;
  logic [CLUSTERS-1:0] shift_from;
  logic [9:0]  new_start;
  logic [5:0]  new_length;
  logic [15:0] new_peak;
  logic [15:0] group_peak  [4];
  logic [3:0]  group_index [4];
  logic [1:0]  group_choice [4];
  logic [1:0]  final_choice;
  logic [15:0] minimum_peak;
  logic [3:0]  minimum_index;

  logic        scan_finished;
  logic        header_sent;
  logic [4:0]  send_index;
  logic        send_load;
  logic        send_shift;
  logic        send_pending;
  logic [31:0] header;

  // Give solver writes the memory first
  always_ff @(posedge clk_resp or negedge rst_n) begin
    if (!rst_n) begin
      memory_en <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_en <= resp_wr_en | read_issue | resp_rd_en;
      memory_we <= resp_wr_en;
    end
  end

  always_ff @(posedge clk_resp) begin
    if (resp_wr_en) begin
      memory_addr <= resp_wr_lag[9:2];
    end else if (read_issue) begin
      memory_addr <= scan_address[7:0];
    end else begin
      memory_addr <= resp_rd_addr;
    end
    write_data <= resp_wr_data;
    for (int j = 0; j < 4; j++) begin
      write_lane[j] <= (resp_wr_lag[1:0] == 2'(j));
    end
  end

  // Spread one tap over the word and mask the other three
  assign memory_wdata = {4{write_data}};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      memory_wmask[16*j +: 16] = {16{write_lane[j]}};
    end
  end

  erl_sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_response (
    .clk        (clk_resp),
    .en         (memory_en),
    .we         (memory_we),
    .addr       (memory_addr),
    .wdata      (memory_wdata),
    .wmask      (memory_wmask),
    .rdata      (resp_rd_data),
    .bist_en    (mbist_en),
    .bist_write (collar_write),
    .bist_read  (collar_read),
    .bist_addr  (collar_addr),
    .bist_wdata (collar_wdata)
  );

  erl_mbist_collar #(
    .WORDS (256),
    .BITS  (64)
  ) u_collar (
    .clk        (clk_resp),
    .rst_n      (rst_n),
    .cmd_write  (mbist_write),
    .cmd_read   (mbist_read),
    .cmd_addr   (mbist_addr),
    .cmd_data   (mbist_data),
    .bist_write (collar_write),
    .bist_read  (collar_read),
    .bist_addr  (collar_addr),
    .bist_wdata (collar_wdata),
    .rdata      (resp_rd_data),
    .fail       (mbist_fail)
  );

  // Hold one word in flight and one in the wrapper register
  assign read_outstanding = read_pipe[0] | read_pipe[1] | read_ready;
  assign word_load = read_ready & ~stall & (~word_held | (tap_index == 2'd3));
  assign read_issue = scan_active & ~scan_address[8] & (~read_outstanding | word_load);
  assign flush_issue = scan_active & scan_address[8] & ~read_outstanding & ~word_held & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_address <= '0;
      read_pipe <= '0;
      read_ready <= 1'b0;
    end else begin
      if (pick_start) begin
        scan_address <= '0;
        read_pipe <= '0;
        read_ready <= 1'b0;
      end else begin
        if (read_issue) begin
          scan_address <= scan_address + 9'd1;
        end
        read_pipe <= {read_pipe[0], read_issue};
        read_ready <= read_pipe[1] | (read_ready & ~word_load);
      end
    end
  end

  // Walk the taps of the held word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= 1'b0;
      tap_index <= '0;
      word_address <= '0;
    end else if (pick_start) begin
      word_held <= 1'b0;
      tap_index <= '0;
      word_address <= '0;
    end else if (!stall) begin
      if (word_load) begin
        word_held <= 1'b1;
        tap_index <= '0;
        word_address <= scan_address[7:0] - 8'd1;
      end else if (word_held) begin
        tap_index <= tap_index + 2'd1;
        if (tap_index == 2'd3) begin
          word_held <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_taps <= resp_rd_data;
    end
  end

  // Take the magnitude of one tap
  assign tap_value = word_taps[16*tap_index +: 16];
  assign tap_magnitude = tap_value[15] ? (~tap_value + 16'd1) : tap_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_flush <= 1'b0;
    end else if (pick_start) begin
      tap_valid <= 1'b0;
      tap_flush <= 1'b0;
    end else if (!stall) begin
      tap_valid <= word_held | flush_issue;
      tap_flush <= flush_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      tap_abs <= tap_magnitude;
      tap_lag <= {word_address, tap_index};
    end
  end

  // Track runs and cut them at 64 taps. A flush token after lag 1023 closes
  // the last run, because lag 1023 could otherwise have to emit two clusters.
  assign tap_on = ~tap_flush & (tap_abs >= threshold_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      emit_valid <= 1'b0;
      flushed <= 1'b0;
    end else if (pick_start) begin
      run_active <= 1'b0;
      emit_valid <= 1'b0;
      flushed <= 1'b0;
    end else if (!stall) begin
      emit_valid <= tap_valid & run_active & (~tap_on | (run_length == 6'd63));
      if (tap_valid) begin
        run_active <= tap_on;
      end
      if (tap_valid && tap_flush) begin
        flushed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && tap_valid) begin
      emit_start <= run_start;
      emit_length <= run_length;
      emit_peak <= run_peak;
      if (tap_on && run_active && run_length != 6'd63) begin
        run_length <= run_length + 6'd1;
        if (tap_abs > run_peak) begin
          run_peak <= tap_abs;
        end
      end else begin
        run_start <= tap_lag;
        run_length <= '0;
        run_peak <= tap_abs;
      end
    end
  end

  // Decide where a cluster goes, one cycle ahead of the list update
  assign list_full = count[4];
  assign append = emit_valid & ~stall & ~list_full;
  assign replace = emit_valid & ~stall & list_full & (emit_peak > minimum_peak);
  assign search_needed = (append & (count == 5'(CLUSTERS - 1))) | replace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      update_search <= 1'b0;
      search_first <= 1'b0;
      search_second <= 1'b0;
      stall <= 1'b0;
      append_at <= '0;
      shift_from <= '0;
    end else if (pick_start) begin
      count <= '0;
      update_search <= 1'b0;
      search_first <= 1'b0;
      search_second <= 1'b0;
      stall <= 1'b0;
      append_at <= '0;
      shift_from <= '0;
    end else begin
      if (append) begin
        count <= count + 5'd1;
      end
      update_search <= search_needed;
      search_first <= update_search;
      search_second <= search_first;
      stall <= search_needed | update_search | search_first;
      for (int i = 0; i < CLUSTERS; i++) begin
        append_at[i] <= append & (count[3:0] == 4'(i));
        shift_from[i] <= replace & (4'(i) >= minimum_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append || replace) begin
      new_start <= emit_start;
      new_length <= emit_length;
      new_peak <= emit_peak;
    end
  end

  // Keep the list in ascending start lag. A new cluster has the highest start
  // so far and goes last, and a replacement closes the gap left by the weakest.
  // A new cluster that only ties the weakest peak loses, as its start is higher.
  // The list rotates by one entry for every cluster word sent.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CLUSTERS; i++) begin
      if (append_at[i] || (shift_from[i] && i == CLUSTERS - 1)) begin
        entry_start[i] <= new_start;
        entry_length[i] <= new_length;
        entry_peak[i] <= new_peak;
      end else if (shift_from[i] || send_shift) begin
        entry_start[i] <= entry_start[(i + 1) % CLUSTERS];
        entry_length[i] <= entry_length[(i + 1) % CLUSTERS];
        entry_peak[i] <= entry_peak[(i + 1) % CLUSTERS];
      end
    end
  end

  // Find the weakest entry in two registered steps. Take the higher index on
  // equal peaks, because it has the higher start.
  function automatic logic [1:0] weakest(input logic [15:0] peak0,
                                         input logic [15:0] peak1,
                                         input logic [15:0] peak2,
                                         input logic [15:0] peak3);
    logic lower_odd;
    logic upper_odd;
    lower_odd = (peak1 <= peak0);
    upper_odd = (peak3 <= peak2);
    case ({lower_odd, upper_odd})
      2'b11: weakest = (peak3 <= peak1) ? 2'd3 : 2'd1;
      2'b10: weakest = (peak2 <= peak1) ? 2'd2 : 2'd1;
      2'b01: weakest = (peak3 <= peak0) ? 2'd3 : 2'd0;
      default: weakest = (peak2 <= peak0) ? 2'd2 : 2'd0;
    endcase
  endfunction

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_choice[g] = weakest(entry_peak[4*g], entry_peak[4*g + 1],
                                entry_peak[4*g + 2], entry_peak[4*g + 3]);
    end
    final_choice = weakest(group_peak[0], group_peak[1], group_peak[2], group_peak[3]);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (search_first) begin
        group_peak[g] <= entry_peak[4*g + int'(group_choice[g])];
        group_index[g] <= {2'(g), group_choice[g]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_peak <= '0;
      minimum_index <= '0;
    end else if (search_second) begin
      minimum_peak <= group_peak[final_choice];
      minimum_index <= group_index[final_choice];
    end
  end

  // Sequence the pick
  assign scan_finished = (state == SCAN) & flushed & ~emit_valid & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_active <= 1'b0;
      pick_done <= 1'b0;
    end else begin
      pick_done <= 1'b0;
      if (pick_start) begin
        scan_active <= ~hdr_r0_low;
        if (hdr_r0_low) begin
          state <= SEND;
          pick_done <= 1'b1;
        end else begin
          state <= SCAN;
        end
      end else begin
        if (flush_issue) begin
          scan_active <= 1'b0;
        end
        if (scan_finished) begin
          state <= SEND;
          pick_done <= 1'b1;
        end
        if (state == SEND && word_valid && word_ready && word_last) begin
          state <= IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_start) begin
      threshold_q <= threshold;
    end
  end

  // Send the header and the list
  assign header = {hdr_update, 3'b000, hdr_flagged, |hdr_flagged, hdr_r0_low, count};
  assign send_load = send_pending & (~word_valid | word_ready);
  assign send_shift = send_load & header_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      header_sent <= 1'b0;
      send_index <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (pick_start) begin
      send_pending <= hdr_r0_low;
      header_sent <= 1'b0;
      send_index <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      if (scan_finished) begin
        send_pending <= 1'b1;
      end else if (send_load && send_index == count) begin
        send_pending <= 1'b0;
      end

      if (send_load) begin
        header_sent <= 1'b1;
        send_index <= send_index + 5'd1;
        word_valid <= 1'b1;
        word_last <= (send_index == count);
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      if (header_sent) begin
        word_data <= {entry_peak[0], entry_length[0], entry_start[0]};
      end else begin
        word_data <= header;
      end
    end
  end

endmodule
