// Pitaya-ERL top level

module pitaya_erl
  import erl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_axi,
  input  logic                   rst_axi_n,
  input  logic                   clk_cap,
  input  logic                   rst_cap_n,

  input  logic                   cap_valid,
  input  logic [23:0]            cap_data,

  output logic                   clus_valid,
  input  logic                   clus_ready,
  output logic                   clus_last,
  output logic [31:0]            clus_data,

  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // Resets
  logic       clocks_rst_n;
  logic       control_rst_n;
  logic       capture_rst_n;
  logic [3:0] collar_rst_n;
  logic       stream_rst_n;
  logic [3:0] corr_rst_n;
  logic       solver_rst_n;
  logic       picker_rst_n;
  logic       link_rst_n;
  logic       mbist_rst_n;
  logic       core_sync_n;
  logic       axi_rst_n;
  logic       core_down;
  logic       cap_rst_n;
  logic       cap_write_clear_n;
  logic       cap_read_clear_n;

  // Clocks
  logic [3:0] clk_corr;
  logic       clk_solver;
  logic       clk_misc;
  logic       clk_resp;
  logic       en_corr;
  logic       en_solver;
  logic       en_misc;
  logic       en_resp;

  // Register access
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;

  // Capture
  logic         cap_start;
  logic         cap_enable;
  logic         cap_full;
  logic         cap_restart;
  logic         cap_armed;
  logic [15:0]  cap_dropped;
  logic [3:0]   buf_rd_en;
  logic [31:0]  buf_rd_addr;
  logic [191:0] buf_rd_data;

  // Stream and partitions
  logic         pass_start;
  logic [4:0]   pass_index;
  logic         pass_done;
  logic [11:0]  chain_data [5];
  logic         bcast_valid;
  logic [11:0]  bcast_data;
  logic         bcast_first;
  logic         bcast_last;
  logic [7:0]   bcast_base;
  logic         tx_valid;
  logic [11:0]  tx_data;
  logic         tx_first;
  logic         tx_last;
  logic [4:0]   tx_pass;

  // Solver
  logic         solver_pass_done;
  logic         solver_start;
  logic         r0_ready;
  logic         r0_low;
  logic [3:0]   lag_rd_en;
  logic [7:0]   lag_rd_addr;
  logic [191:0] lag_rd_data;
  logic         resp_wr_en;
  logic [9:0]   resp_wr_lag;
  logic [15:0]  resp_wr_data;
  logic         solver_done;
  logic [5:0]   flagged_count;
  logic [15:0]  step32_max;
  logic         solver_busy;

  // Picker and link
  logic         pick_start;
  logic [15:0]  threshold;
  logic         hdr_r0_low;
  logic [5:0]   hdr_flagged;
  logic [15:0]  hdr_update;
  logic         pick_done;
  logic         word_valid;
  logic         word_ready;
  logic         word_last;
  logic [31:0]  word_data;
  logic         last_sent;
  logic         resp_rd_en;
  logic [7:0]   resp_rd_addr;
  logic [63:0]  resp_rd_data;

  // Memory BIST
  logic         cmd_write;
  logic         cmd_read;
  logic [7:0]   cmd_addr;
  logic         cmd_data;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [13:0]  mbist_fail_in;
  logic [13:0]  mbist_fail_bits;
  logic [7:0]   corr_fail;
  logic [3:0]   capture_fail;
  logic         window_fail;
  logic         response_fail;

  // Synchronize resets
  erl_resets u_resets (
    .clk               (clk),
    .clk_axi           (clk_axi),
    .clk_cap           (clk_cap),
    .rst_n             (rst_n),
    .rst_axi_n         (rst_axi_n),
    .rst_cap_n         (rst_cap_n),
    .clocks_rst_n      (clocks_rst_n),
    .control_rst_n     (control_rst_n),
    .capture_rst_n     (capture_rst_n),
    .collar_rst_n      (collar_rst_n),
    .stream_rst_n      (stream_rst_n),
    .corr_rst_n        (corr_rst_n),
    .solver_rst_n      (solver_rst_n),
    .picker_rst_n      (picker_rst_n),
    .link_rst_n        (link_rst_n),
    .mbist_rst_n       (mbist_rst_n),
    .core_sync_n       (core_sync_n),
    .axi_rst_n         (axi_rst_n),
    .core_down         (core_down),
    .cap_rst_n         (cap_rst_n),
    .cap_write_clear_n (cap_write_clear_n),
    .cap_read_clear_n  (cap_read_clear_n)
  );

  // Gate clocks
  erl_clocks u_clocks (
    .clk        (clk),
    .rst_n      (clocks_rst_n),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .en_corr    (en_corr),
    .en_solver  (en_solver),
    .en_misc    (en_misc),
    .en_resp    (en_resp),
    .clk_corr   (clk_corr),
    .clk_solver (clk_solver),
    .clk_misc   (clk_misc),
    .clk_resp   (clk_resp)
  );

  // Bridge AXI to the core
  erl_axi u_axi (
    .clk           (clk_axi),
    .rst_n         (axi_rst_n),
    .core_down     (core_down),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_err       (ack_err),
    .ack_rdata     (ack_rdata)
  );

  // Control updates and registers
  erl_control u_control (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .sync_rst_n       (core_sync_n),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_err          (ack_err),
    .ack_rdata        (ack_rdata),
    .cap_start        (cap_start),
    .cap_enable       (cap_enable),
    .cap_full         (cap_full),
    .cap_restart      (cap_restart),
    .cap_armed        (cap_armed),
    .cap_dropped      (cap_dropped),
    .cap_clear_n      (cap_read_clear_n),
    .pass_start       (pass_start),
    .pass_index       (pass_index),
    .pass_done        (pass_done),
    .solver_pass_done (solver_pass_done),
    .solver_start     (solver_start),
    .r0_ready         (r0_ready),
    .r0_low           (r0_low),
    .solver_done      (solver_done),
    .flagged_count    (flagged_count),
    .step32_max       (step32_max),
    .solver_busy      (solver_busy),
    .pick_start       (pick_start),
    .threshold        (threshold),
    .hdr_r0_low       (hdr_r0_low),
    .hdr_flagged      (hdr_flagged),
    .hdr_update       (hdr_update),
    .pick_done        (pick_done),
    .last_sent        (last_sent),
    .resp_rd_en       (resp_rd_en),
    .resp_rd_addr     (resp_rd_addr),
    .resp_rd_data     (resp_rd_data),
    .mbist_done       (mbist_done),
    .mbist_fail_bits  (mbist_fail_bits),
    .en_corr          (en_corr),
    .en_solver        (en_solver),
    .en_misc          (en_misc),
    .en_resp          (en_resp)
  );

  // Capture pairs
  erl_capture u_capture (
    .clk_cap       (clk_cap),
    .rst_cap_n     (cap_rst_n),
    .write_clear_n (cap_write_clear_n),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .clk_core      (clk),
    .clk           (clk_misc),
    .rst_n         (capture_rst_n),
    .collar_rst_n  (collar_rst_n),
    .read_clear_n  (cap_read_clear_n),
    .cap_start     (cap_start),
    .cap_enable    (cap_enable),
    .cap_full      (cap_full),
    .cap_restart   (cap_restart),
    .cap_armed     (cap_armed),
    .cap_dropped   (cap_dropped),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .mbist_en      (mbist_en),
    .mbist_write   (bist_write),
    .mbist_read    (bist_read),
    .mbist_addr    (bist_addr),
    .mbist_data    (bist_data),
    .mbist_fail    (capture_fail)
  );

  // Stream passes
  erl_stream u_stream (
    .clk         (clk_misc),
    .rst_n       (stream_rst_n),
    .pass_start  (pass_start),
    .pass_index  (pass_index),
    .pass_done   (pass_done),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data),
    .chain_data  (chain_data[0]),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .bcast_first (bcast_first),
    .bcast_last  (bcast_last),
    .bcast_base  (bcast_base),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_first    (tx_first),
    .tx_last     (tx_last),
    .tx_pass     (tx_pass)
  );

  // Chain partitions west to east
  erl_corr u_corr0 (
    .clk            (clk_corr[0]),
    .rst_n          (corr_rst_n[0]),
    .chain_in_data  (chain_data[0]),
    .chain_out_data (chain_data[1]),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_base     (bcast_base),
    .lag_rd_en      (lag_rd_en[0]),
    .lag_rd_addr    (lag_rd_addr),
    .lag_rd_data    (lag_rd_data[47:0]),
    .mbist_en       (mbist_en),
    .mbist_write    (bist_write),
    .mbist_read     (bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (bist_data),
    .mbist_fail     (corr_fail[1:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP +: SCAN_CORR]),
    .scan_out       (scan_out[SCAN_TOP +: SCAN_CORR])
  );

  erl_corr u_corr1 (
    .clk            (clk_corr[1]),
    .rst_n          (corr_rst_n[1]),
    .chain_in_data  (chain_data[1]),
    .chain_out_data (chain_data[2]),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_base     (bcast_base),
    .lag_rd_en      (lag_rd_en[1]),
    .lag_rd_addr    (lag_rd_addr),
    .lag_rd_data    (lag_rd_data[95:48]),
    .mbist_en       (mbist_en),
    .mbist_write    (bist_write),
    .mbist_read     (bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (bist_data),
    .mbist_fail     (corr_fail[3:2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP + SCAN_CORR +: SCAN_CORR]),
    .scan_out       (scan_out[SCAN_TOP + SCAN_CORR +: SCAN_CORR])
  );

  erl_corr u_corr2 (
    .clk            (clk_corr[2]),
    .rst_n          (corr_rst_n[2]),
    .chain_in_data  (chain_data[2]),
    .chain_out_data (chain_data[3]),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_base     (bcast_base),
    .lag_rd_en      (lag_rd_en[2]),
    .lag_rd_addr    (lag_rd_addr),
    .lag_rd_data    (lag_rd_data[143:96]),
    .mbist_en       (mbist_en),
    .mbist_write    (bist_write),
    .mbist_read     (bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (bist_data),
    .mbist_fail     (corr_fail[5:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP + 2 * SCAN_CORR +: SCAN_CORR]),
    .scan_out       (scan_out[SCAN_TOP + 2 * SCAN_CORR +: SCAN_CORR])
  );

  erl_corr u_corr3 (
    .clk            (clk_corr[3]),
    .rst_n          (corr_rst_n[3]),
    .chain_in_data  (chain_data[3]),
    .chain_out_data (chain_data[4]),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_base     (bcast_base),
    .lag_rd_en      (lag_rd_en[3]),
    .lag_rd_addr    (lag_rd_addr),
    .lag_rd_data    (lag_rd_data[191:144]),
    .mbist_en       (mbist_en),
    .mbist_write    (bist_write),
    .mbist_read     (bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (bist_data),
    .mbist_fail     (corr_fail[7:6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP + 3 * SCAN_CORR +: SCAN_CORR]),
    .scan_out       (scan_out[SCAN_TOP + 3 * SCAN_CORR +: SCAN_CORR])
  );

  // Tie off top scan chains
  // Scan insertion after synthesis stitches the top's own chains.
  assign scan_out[SCAN_TOP-1:0] = '0;

  // Solve windows
  erl_solver u_solver (
    .clk           (clk_solver),
    .rst_n         (solver_rst_n),
    .mbist_en      (mbist_en),
    .mbist_write   (bist_write),
    .mbist_read    (bist_read),
    .mbist_addr    (bist_addr),
    .mbist_data    (bist_data),
    .mbist_fail    (window_fail),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .tx_pass       (tx_pass),
    .pass_done     (solver_pass_done),
    .start         (solver_start),
    .r0_ready      (r0_ready),
    .r0_low        (r0_low),
    .lag_rd_en     (lag_rd_en),
    .lag_rd_addr   (lag_rd_addr),
    .lag_rd_data   (lag_rd_data),
    .resp_wr_en    (resp_wr_en),
    .resp_wr_lag   (resp_wr_lag),
    .resp_wr_data  (resp_wr_data),
    .done          (solver_done),
    .flagged_count (flagged_count),
    .step32_max    (step32_max),
    .busy          (solver_busy)
  );

  // Pick clusters
  erl_picker u_picker (
    .clk          (clk_misc),
    .clk_resp     (clk_resp),
    .rst_n        (picker_rst_n),
    .resp_wr_en   (resp_wr_en),
    .resp_wr_lag  (resp_wr_lag),
    .resp_wr_data (resp_wr_data),
    .pick_start   (pick_start),
    .threshold    (threshold),
    .hdr_r0_low   (hdr_r0_low),
    .hdr_flagged  (hdr_flagged),
    .hdr_update   (hdr_update),
    .pick_done    (pick_done),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_last    (word_last),
    .word_data    (word_data),
    .resp_rd_en   (resp_rd_en),
    .resp_rd_addr (resp_rd_addr),
    .resp_rd_data (resp_rd_data),
    .mbist_en     (mbist_en),
    .mbist_write  (bist_write),
    .mbist_read   (bist_read),
    .mbist_addr   (bist_addr),
    .mbist_data   (bist_data),
    .mbist_fail   (response_fail)
  );

  // Send clusters
  erl_cluster_link u_link (
    .clk        (clk_misc),
    .rst_n      (link_rst_n),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_last  (word_last),
    .word_data  (word_data),
    .clus_valid (clus_valid),
    .clus_ready (clus_ready),
    .clus_last  (clus_last),
    .clus_data  (clus_data),
    .last_sent  (last_sent)
  );

  // Run memory BIST
  erl_mbist_ctrl u_mbist (
    .clk       (clk_misc),
    .rst_n     (mbist_rst_n),
    .mbist_en  (mbist_en),
    .cmd_write (cmd_write),
    .cmd_read  (cmd_read),
    .cmd_addr  (cmd_addr),
    .cmd_data  (cmd_data),
    .fail_in   (mbist_fail_in),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .fail_bits (mbist_fail_bits)
  );

  // Register BIST commands once across the top
  always_ff @(posedge clk_misc or negedge mbist_rst_n) begin
    if (!mbist_rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_write <= cmd_write;
      bist_read <= cmd_read;
      bist_addr <= cmd_addr;
      bist_data <= cmd_data;
    end
  end

  // Collect fail bits by macro
  assign mbist_fail_in = {response_fail, window_fail, capture_fail, corr_fail};

endmodule
