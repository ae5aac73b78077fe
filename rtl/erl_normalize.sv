// Normalization by r[0]

module erl_normalize
  import erl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_begin,
  input  logic         pass_end,
  input  logic [2:0]   pass_index,
  input  logic [143:0] sums,
  output logic         r0_ready,
  output logic         r0_low,
  output logic         div_start,
  output logic [29:0]  div_numerator,
  output logic [14:0]  div_divisor,
  input  logic         div_busy,
  input  logic [15:0]  div_quotient,
  input  logic         load_start,
  input  logic [5:0]   load_window,
  output logic         load_done,
  output logic         busy,
  output logic [3:0]   lag_rd_en,
  output logic [7:0]   lag_rd_addr,
  input  logic [191:0] lag_rd_data,
  output logic [1:0]   operand_load,
  output logic [31:0]  operand_a,
  output logic [31:0]  operand_b,
  input  logic [63:0]  product,
  output logic         rn_wr_en,
  output logic [4:0]   rn_wr_index,
  output logic [15:0]  rn_wr_data,
  output logic         mem_en,
  output logic [5:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  output logic [63:0]  mem_wmask
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SCALE,
    DIVIDE,
    AUTO,
    LOAD,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  pass_q;
  logic [35:0] r0;
  logic [4:0]  shift;
  logic [15:0] inverse;
  logic [1:0]  auto_lane;
  logic [9:0]  lag;
  logic [5:0]  lags_left;
  logic        scale_ready;
  logic        load_pending;
  logic        pass_pending;

  logic [5:0]  msb;
  logic [35:0] r0_scaled;

  logic        read_valid [4];
  logic        read_last [4];
  logic [9:0]  read_lag [4];

  logic        raw_valid;
  logic        raw_lag;
  logic        raw_last;
  logic [9:0]  raw_index;
  logic signed [35:0] raw;
  logic signed [35:0] raw_shifted;
  logic signed [15:0] raw_saturated;

  logic        first_valid;
  logic        first_lag;
  logic        first_last;
  logic [9:0]  first_index;
  logic        second_valid;
  logic        second_lag;
  logic        second_last;
  logic [9:0]  second_index;
  logic [15:0] bias;
  logic        third_valid;
  logic        third_last;
  logic [9:0]  third_index;
  logic        fourth_valid;
  logic        fourth_last;
  logic [9:0]  fourth_index;

  logic signed [32:0] first_rounded;
  logic signed [15:0] first_result;
  logic signed [32:0] second_rounded;
  logic signed [15:0] second_result;
  logic [3:0]  write_lane;
  logic [15:0] write_data;

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end else if (value < -36'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Look up the lag bias scale
  function automatic logic [15:0] bias_scale(input logic [9:0] index);
    logic [14:0] base;
    logic [9:0]  slope;
    logic [14:0] ramp;
    case (index[9:5])
      5'd0: begin
        base = 15'd16384;
        slope = 10'd260;
      end
      5'd1: begin
        base = 15'd16644;
        slope = 10'd269;
      end
      5'd2: begin
        base = 15'd16913;
        slope = 10'd277;
      end
      5'd3: begin
        base = 15'd17190;
        slope = 10'd286;
      end
      5'd4: begin
        base = 15'd17476;
        slope = 10'd296;
      end
      5'd5: begin
        base = 15'd17772;
        slope = 10'd307;
      end
      5'd6: begin
        base = 15'd18079;
        slope = 10'd317;
      end
      5'd7: begin
        base = 15'd18396;
        slope = 10'd329;
      end
      5'd8: begin
        base = 15'd18725;
        slope = 10'd340;
      end
      5'd9: begin
        base = 15'd19065;
        slope = 10'd353;
      end
      5'd10: begin
        base = 15'd19418;
        slope = 10'd366;
      end
      5'd11: begin
        base = 15'd19784;
        slope = 10'd381;
      end
      5'd12: begin
        base = 15'd20165;
        slope = 10'd395;
      end
      5'd13: begin
        base = 15'd20560;
        slope = 10'd412;
      end
      5'd14: begin
        base = 15'd20972;
        slope = 10'd428;
      end
      5'd15: begin
        base = 15'd21400;
        slope = 10'd445;
      end
      5'd16: begin
        base = 15'd21845;
        slope = 10'd465;
      end
      5'd17: begin
        base = 15'd22310;
        slope = 10'd485;
      end
      5'd18: begin
        base = 15'd22795;
        slope = 10'd507;
      end
      5'd19: begin
        base = 15'd23302;
        slope = 10'd529;
      end
      5'd20: begin
        base = 15'd23831;
        slope = 10'd554;
      end
      5'd21: begin
        base = 15'd24385;
        slope = 10'd581;
      end
      5'd22: begin
        base = 15'd24966;
        slope = 10'd609;
      end
      5'd23: begin
        base = 15'd25575;
        slope = 10'd639;
      end
      5'd24: begin
        base = 15'd26214;
        slope = 10'd673;
      end
      5'd25: begin
        base = 15'd26887;
        slope = 10'd707;
      end
      5'd26: begin
        base = 15'd27594;
        slope = 10'd746;
      end
      5'd27: begin
        base = 15'd28340;
        slope = 10'd787;
      end
      5'd28: begin
        base = 15'd29127;
        slope = 10'd832;
      end
      5'd29: begin
        base = 15'd29959;
        slope = 10'd881;
      end
      5'd30: begin
        base = 15'd30840;
        slope = 10'd935;
      end
      5'd31: begin
        base = 15'd31775;
        slope = 10'd993;
      end
      default: begin
        base = 15'd0;
        slope = 10'd0;
      end
    endcase
    ramp = slope * index[4:0];
    return {1'b0, base} + {6'd0, ramp[14:5]};
  endfunction

  // Locate the leading one of r[0]
  always_comb begin
    msb = 6'd16;
    for (int bit_index = 17; bit_index < 36; bit_index++) begin
      if (r0[bit_index]) begin
        msb = 6'(bit_index);
      end
    end
  end

  assign r0_scaled = r0 >> shift;

  // Sequence checks, scaling and window loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_q <= '0;
      r0_ready <= 1'b0;
      r0_low <= 1'b0;
      shift <= '0;
      inverse <= '0;
      auto_lane <= '0;
      lag <= '0;
      lags_left <= '0;
      scale_ready <= 1'b0;
      load_pending <= 1'b0;
      pass_pending <= 1'b0;
      div_start <= 1'b0;
      div_divisor <= '0;
    end else begin
      div_start <= 1'b0;

      // Hold requests that arrive while busy
      if (load_start) begin
        load_pending <= 1'b1;
      end
      if (pass_end) begin
        pass_pending <= 1'b1;
        pass_q <= pass_index;
      end

      if (update_begin) begin
        r0_ready <= 1'b0;
        r0_low <= 1'b0;
        scale_ready <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (pass_pending) begin
            pass_pending <= 1'b0;
            auto_lane <= '0;
            if (pass_q == 3'd0) begin
              state <= CHECK;
            end else if (scale_ready) begin
              state <= AUTO;
            end
          end else if (load_start || load_pending) begin
            load_pending <= 1'b0;
            state <= LOAD;
            if (load_window == 6'd0) begin
              lag <= 10'd0;
              lags_left <= 6'd32;
            end else begin
              lag <= {load_window, 4'd0} + 10'd16;
              lags_left <= 6'd16;
            end
          end
        end

        CHECK: begin
          r0_ready <= 1'b1;
          if (r0 < 36'(R0_MIN)) begin
            r0_low <= 1'b1;
            state <= IDLE;
          end else begin
            shift <= 5'(msb - 6'd14);
            state <= SCALE;
          end
        end

        SCALE: begin
          div_start <= 1'b1;
          div_divisor <= r0_scaled[14:0];
          state <= DIVIDE;
        end

        DIVIDE: begin
          // The divider shows busy one cycle after the registered start
          if (!div_busy && !div_start) begin
            inverse <= div_quotient;
            scale_ready <= 1'b1;
            state <= AUTO;
          end
        end

        AUTO: begin
          auto_lane <= auto_lane + 2'd1;
          if (auto_lane == 2'd3) begin
            state <= IDLE;
          end
        end

        LOAD: begin
          lag <= lag + 10'd1;
          lags_left <= lags_left - 6'd1;
          if (lags_left == 6'd1) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (fourth_valid && fourth_last) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign div_numerator = 30'h1fffffff;
  assign busy = (state != IDLE) || pass_pending || load_pending;

  // Hold r[0] at the end of pass 0
  always_ff @(posedge clk) begin
    if (pass_end && pass_index == 3'd0) begin
      r0 <= sums[35:0];
    end
  end

  // Issue lag reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_rd_en <= '0;
      lag_rd_addr <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        read_valid[stage] <= 1'b0;
        read_last[stage] <= 1'b0;
        read_lag[stage] <= '0;
      end
    end else begin
      lag_rd_en <= '0;
      if (state == LOAD) begin
        lag_rd_en[lag[9:8]] <= 1'b1;
        lag_rd_addr <= lag[7:0];
      end
      read_valid[0] <= (state == LOAD);
      read_last[0] <= (state == LOAD) && (lags_left == 6'd1);
      read_lag[0] <= lag;
      for (int stage = 1; stage < 4; stage++) begin
        read_valid[stage] <= read_valid[stage-1];
        read_last[stage] <= read_last[stage-1];
        read_lag[stage] <= read_lag[stage-1];
      end
    end
  end

  // Capture a lag word or an autocorrelation sum
  // The partition's read data is taken on the fourth edge after the read enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_lag <= 1'b0;
      raw_last <= 1'b0;
      raw_index <= '0;
    end else begin
      raw_valid <= read_valid[3] || (state == AUTO);
      raw_lag <= read_valid[3];
      raw_last <= read_last[3];
      raw_index <= read_valid[3] ? read_lag[3] : {5'd0, pass_q, auto_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[3]) begin
      raw <= lag_rd_data[48*read_lag[3][9:8] +: 36];
    end else if (state == AUTO) begin
      raw <= sums[36*auto_lane +: 36];
    end
  end

  // Shift by the scale of r[0]
  assign raw_shifted = raw >>> shift;
  assign raw_saturated = saturate(raw_shifted);

  // Multiply by the inverse in lane 0
  assign operand_load[0] = raw_valid;
  assign operand_a[15:0] = raw_saturated;
  assign operand_b[15:0] = inverse;

  // Follow the two multiplies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_lag <= 1'b0;
      first_last <= 1'b0;
      first_index <= '0;
      second_valid <= 1'b0;
      second_lag <= 1'b0;
      second_last <= 1'b0;
      second_index <= '0;
      bias <= '0;
      third_valid <= 1'b0;
      third_last <= 1'b0;
      third_index <= '0;
      fourth_valid <= 1'b0;
      fourth_last <= 1'b0;
      fourth_index <= '0;
    end else begin
      first_valid <= raw_valid;
      first_lag <= raw_lag;
      first_last <= raw_last;
      first_index <= raw_index;
      second_valid <= first_valid;
      second_lag <= first_lag;
      second_last <= first_last;
      second_index <= first_index;
      bias <= bias_scale(first_index);
      third_valid <= second_valid && second_lag;
      third_last <= second_last;
      third_index <= second_index;
      fourth_valid <= third_valid;
      fourth_last <= third_valid && third_last;
      fourth_index <= third_index;
    end
  end

  // Round the normalized value
  assign first_rounded = 33'(signed'(product[31:0])) + 33'sd16384;
  assign first_result = saturate(36'(first_rounded >>> 15));

  // Write an autocorrelation lag
  assign rn_wr_en = second_valid && !second_lag;
  assign rn_wr_index = second_index[4:0];
  assign rn_wr_data = first_result;

  // Apply the lag bias in lane 1
  assign operand_load[1] = second_valid && second_lag;
  assign operand_a[31:16] = first_result;
  assign operand_b[31:16] = bias;

  // Round the scaled value
  assign second_rounded = 33'(signed'(product[63:32])) + 33'sd16384;
  assign second_result = saturate(36'(second_rounded >>> 15));

  // Write y into the window ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_addr <= '0;
      write_lane <= '0;
      load_done <= 1'b0;
    end else begin
      mem_en <= fourth_valid;
      mem_addr <= fourth_index[7:2];
      write_lane <= 4'd1 << fourth_index[1:0];
      load_done <= fourth_last;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= second_result;
  end

  // Spread the value and its lane mask over the word
  for (genvar lane = 0; lane < 4; lane++) begin : g_write
    assign mem_wdata[16*lane +: 16] = write_data;
    assign mem_wmask[16*lane +: 16] = {16{write_lane[lane]}};
  end

endmodule
