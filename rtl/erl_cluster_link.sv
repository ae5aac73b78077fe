// Cluster output link

module erl_cluster_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_last,
  input  logic [31:0] word_data,

  output logic        clus_valid,
  input  logic        clus_ready,
  output logic        clus_last,
  output logic [31:0] clus_data,

  output logic        last_sent
);

  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        accept;
  logic        output_free;

  // Accept while the skid register is empty
  assign word_ready = ~skid_valid;
  assign accept = word_valid & ~skid_valid;
  assign output_free = ~clus_valid | clus_ready;

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clus_valid <= 1'b0;
      clus_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        clus_valid <= 1'b1;
        clus_last <= skid_last;
      end else begin
        clus_valid <= accept;
        clus_last <= word_last & accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      clus_data <= skid_valid ? skid_data : word_data;
    end
  end

  // Fill the skid register when the output stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && accept) begin
      skid_data <= word_data;
    end
  end

  // Flag the handshake of the last word one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= clus_valid & clus_ready & clus_last;
    end
  end

endmodule
