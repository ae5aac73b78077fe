// Single-port SRAM wrapper

module erl_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 48
) (
  input  logic                     clk,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          wmask,
  output logic [BITS-1:0]          rdata,
  input  logic                     bist_en,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [$clog2(WORDS)-1:0] bist_addr,
  input  logic [BITS-1:0]          bist_wdata
);

  logic            macro_write;
  logic            macro_read;
  logic            bist_select;
  logic [BITS-1:0] macro_rdata;

  // Decode functional access
  assign macro_write = en & we;
  assign macro_read = en & ~we;
  assign bist_select = bist_write | bist_read;

  // Select macro by size
  if (WORDS == 256 && BITS == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (en),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_select),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_wdata),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (en),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_select),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_wdata),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (en),
      .A_WEN       (macro_write),
      .A_REN       (macro_read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_select),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_wdata),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Register read data at the macro pins
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
