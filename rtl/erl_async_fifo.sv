// Asynchronous FIFO

module erl_async_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // Cross pointers in three stages, one more than the other side's reset.
  // A pointer that jumps to zero under that reset is then never seen before
  // the clear that the same reset causes here.
  localparam int POINTER_STAGES = 3;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_next;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_next;
  logic [ADDR_BITS:0] read_gray_at_write;
  logic [ADDR_BITS:0] write_gray_at_read;
  logic               push;
  logic               pop;

  // Advance the write pointer
  assign push = wr_en & ~wr_full & ~wr_clear;
  assign write_binary_next = write_binary + {{ADDR_BITS{1'b0}}, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (wr_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // Store entries without reset
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[write_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Bring the read pointer across
  erl_sync #(
    .WIDTH  (ADDR_BITS + 1),
    .STAGES (POINTER_STAGES)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  // Flag full when only the two top bits differ
  assign wr_full = (write_gray == {~read_gray_at_write[ADDR_BITS:ADDR_BITS-1],
                                   read_gray_at_write[ADDR_BITS-2:0]});

  // Advance the read pointer
  assign pop = rd_en & ~rd_empty & ~rd_clear;
  assign read_binary_next = read_binary + {{ADDR_BITS{1'b0}}, pop};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rd_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

  // Bring the write pointer across
  erl_sync #(
    .WIDTH  (ADDR_BITS + 1),
    .STAGES (POINTER_STAGES)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  // Flag empty under the clear or when pointers meet
  assign rd_empty = rd_clear | (read_gray == write_gray_at_read);
  assign rd_data = storage[read_binary[ADDR_BITS-1:0]];

endmodule
