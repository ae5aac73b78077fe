// Drop-count synchronizer force

`timescale 1ns/1ps

module erl_crossing_force;

  localparam logic [15:0] MIXED_GRAY = 16'h3FFF;

  int forces;

  initial begin
    forces = 0;
    $display("crossing checks: bound in, forcing the first stage of u_dropped_sync at each rst_cap_n fall of dropped_clear");
  end

  // Force a mixture of the old and the cleared Gray count into the first stage for the core cycle after the reset
  // falls, as a metastable first stage could take it. The force starts after the edge's own update and ends before
  // the next edge, which loads the second stage from it and reloads the first stage.
  always @(negedge pitaya_erl_tb.rst_cap_n) begin
    if (pitaya_erl_tb.test_name == "dropped_clear" && pitaya_erl_tb.reset_applied && pitaya_erl_tb.rst_n) begin
      @(posedge pitaya_erl_tb.clk);
      #(0.5);
      force pitaya_erl_tb.dut.u_capture.u_dropped_sync.stage[0] = MIXED_GRAY;
      #(0.1);
      if (pitaya_erl_tb.dut.u_capture.u_dropped_sync.stage[0] !== MIXED_GRAY) begin
        $display("ERROR: crossing checks: first stage reads 0x%04h under the force",
                 pitaya_erl_tb.dut.u_capture.u_dropped_sync.stage[0]);
      end
      else begin
        forces++;
        $display("crossing checks: first stage forced to 0x%04h at %0t ns", MIXED_GRAY, $time);
      end
      #(pitaya_erl_tb.period_ns - 1.1);
      release pitaya_erl_tb.dut.u_capture.u_dropped_sync.stage[0];
    end
  end

endmodule

bind pitaya_erl_tb erl_crossing_force u_crossing_force ();
