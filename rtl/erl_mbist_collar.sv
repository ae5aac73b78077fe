// Memory BIST collar

module erl_mbist_collar #(
  parameter int WORDS = 256,
  parameter int BITS = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cmd_write,
  input  logic                     cmd_read,
  input  logic [7:0]               cmd_addr,
  input  logic                     cmd_data,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [$clog2(WORDS)-1:0] bist_addr,
  output logic [BITS-1:0]          bist_wdata,
  input  logic [BITS-1:0]          rdata,
  output logic                     fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic       in_range;
  logic       read_issued;
  logic       read_returned;
  logic       data_issued;
  logic       data_returned;
  logic       mismatch;

  // Ignore addresses past the macro
  assign in_range = ({24'd0, cmd_addr} < WORDS);

  // Register commands toward the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= '0;
    end else begin
      bist_write <= cmd_write & in_range;
      bist_read <= cmd_read & in_range;
      bist_addr <= cmd_addr[ADDR_BITS-1:0];
      bist_wdata <= {BITS{cmd_data}};
    end
  end

  // Track reads until the wrapper register holds the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      data_issued <= 1'b0;
      data_returned <= 1'b0;
    end else begin
      read_issued <= bist_read;
      read_returned <= read_issued;
      data_issued <= bist_wdata[0];
      data_returned <= data_issued;
    end
  end

  // Compare against the background
  assign mismatch = (rdata != {BITS{data_returned}});

  // Hold fail until reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (read_returned && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
