// Cluster link bench sink

`timescale 1ns/1ps

module erl_cluster_sink (
  input  logic        clk,
  input  logic        clus_valid,
  input  logic        clus_last,
  input  logic [31:0] clus_data,
  output logic        clus_ready
);

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW = 3;

  localparam int DEPTH = 1024;

  int            mode;
  bit            checking;
  int            word_count;
  int            last_count;
  logic [31:0]   words [0:DEPTH-1];
  bit            lasts [0:DEPTH-1];
  realtime       last_time;
  int            protocol_errors;
  int            stretch;
  bit            stretch_low;
  bit            stalled;
  logic [32:0]   stalled_word;

  initial begin
    mode = READY_HIGH;
    checking = 1'b0;
    clus_ready = 1'b0;
    word_count = 0;
    last_count = 0;
    last_time = 0.0;
    protocol_errors = 0;
    stretch = 0;
    stretch_low = 1'b0;
    stalled = 1'b0;
  end

  // Forget every word received
  function automatic void clear();
    word_count = 0;
    last_count = 0;
    stalled = 1'b0;
  endfunction

  // Drop a partial list, as a receiver does when the block is reset
  function automatic void drop_partial();
    stalled = 1'b0;
    while (word_count > 0 && !lasts[word_count - 1]) begin
      word_count--;
    end
  endfunction

  // Choose ready for the coming edge
  function automatic logic next_ready();
    case (mode)
      READY_HIGH: begin
        return 1'b1;
      end
      READY_RANDOM: begin
        return 1'($urandom);
      end
      READY_STRETCHES: begin
        if (stretch == 0) begin
          stretch = int'($urandom_range(1, 400));
          stretch_low = ($urandom_range(0, 2) == 0);
        end
        stretch--;
        if (stretch_low) begin
          return 1'b0;
        end
        return 1'($urandom_range(0, 3) != 0);
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // Set ready in mid-cycle, then note the handshake that the coming edge makes
  always @(negedge clk) begin
    if (!checking) begin
      clus_ready = next_ready();
      stalled = 1'b0;
    end
    else begin
      clus_ready = next_ready();

      // Check that a stalled word is held
      if (stalled) begin
        if (!clus_valid) begin
          $display("ERROR: %0t ns clus_valid dropped before its handshake", $time);
          protocol_errors++;
        end
        else if ({clus_last, clus_data} != stalled_word) begin
          $display("ERROR: %0t ns clus_data changed from %h to %h before its handshake", $time,
                   stalled_word[31:0], clus_data);
          protocol_errors++;
        end
      end

      if (clus_valid && clus_ready) begin
        if (word_count < DEPTH) begin
          words[word_count] = clus_data;
          lasts[word_count] = clus_last;
        end
        word_count++;
        if (clus_last) begin
          last_count++;
          last_time = $realtime;
        end
        stalled = 1'b0;
      end
      else begin
        stalled = clus_valid;
        stalled_word = {clus_last, clus_data};
      end
    end
  end

endmodule
