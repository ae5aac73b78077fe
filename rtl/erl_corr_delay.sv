// Transmit delay line control

module erl_corr_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        first,
  input  logic [11:0] chain_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [15:0] rd_data,
  output logic [11:0] chain_out
);

  // A sample written at index m is read back at index m + 252. The two pin
  // registers, the output register and the next partition's input register
  // make up the remaining four cycles of the 256-sample delay.
  localparam int READ_INDEX = 252;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] index;
  logic [7:0] index_now;
  logic       read_live;
  logic       live_macro;
  logic       live_pins;

  // Count samples of this pass
  assign index_now = first ? 8'd0 : index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 8'd0;
    end else if (valid && index_now != 8'd255) begin
      index <= index_now + 8'd1;
    end else if (valid) begin
      index <= index_now;
    end
  end

  // Keep the read pointer four addresses ahead of the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd4;
    end else if (valid) begin
      write_pointer <= write_pointer + 8'd1;
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Drive the macro ports
  assign read_live = valid && (index_now >= 8'(READ_INDEX));
  assign wr_en = valid;
  assign wr_addr = write_pointer;
  assign wr_data = {4'd0, chain_data};
  assign rd_en = read_live;
  assign rd_addr = read_pointer;

  // Follow each read to the pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_macro <= 1'b0;
      live_pins <= 1'b0;
    end else begin
      live_macro <= read_live;
      live_pins <= live_macro;
    end
  end

  // Zero samples written before this pass
  always_ff @(posedge clk) begin
    if (live_pins) begin
      chain_out <= rd_data[11:0];
    end else begin
      chain_out <= 12'd0;
    end
  end

endmodule
