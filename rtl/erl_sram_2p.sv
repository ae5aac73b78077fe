// Two-port SRAM wrapper

module erl_sram_2p #(
  parameter int WORDS = 256,
  parameter int BITS = 16
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [BITS-1:0]          wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [BITS-1:0]          rd_data,
  input  logic                     bist_en,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [$clog2(WORDS)-1:0] bist_addr,
  input  logic [BITS-1:0]          bist_wdata
);

  logic [BITS-1:0] macro_rdata;
  logic [BITS-1:0] unused_port_a;

  // Write on port A, read on port B
  if (WORDS == 256 && BITS == 16) begin : g_256x16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (wr_en),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_port_a),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_write),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_wdata),
      .A_BIST_BM   ({BITS{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({BITS{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_rdata),
      .B_BM        ({BITS{1'b0}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (bist_read),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (bist_read),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  ({BITS{1'b0}}),
      .B_BIST_BM   ({BITS{1'b0}})
    );
  end

  // Register read data at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
