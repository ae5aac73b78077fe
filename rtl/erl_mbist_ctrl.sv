// Memory BIST controller

module erl_mbist_ctrl
  import erl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mbist_en,

  output logic                    cmd_write,
  output logic                    cmd_read,
  output logic [7:0]              cmd_addr,
  output logic                    cmd_data,

  input  logic [MBIST_MACROS-1:0] fail_in,
  output logic                    done,
  output logic                    fail,
  output logic [MBIST_MACROS-1:0] fail_bits
);

  // Name the March C- elements
  typedef enum logic [2:0] {
    WAIT,
    WRITE_ZERO,
    UP_READ_ZERO,
    UP_READ_ONE,
    DOWN_READ_ZERO,
    DOWN_READ_ONE,
    FINAL_READ_ZERO,
    DRAIN
  } element_t;

  // Let every collar and partition pipeline settle before done
  localparam int DRAIN_CYCLES = 15;

  element_t   element;
  logic [3:0] delay;
  logic [7:0] address;
  logic       write_phase;
  logic       descending;
  logic       last_address;
  logic       read_value;

  assign descending = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign read_value = (element == UP_READ_ONE) | (element == DOWN_READ_ONE);

  // Wait four cycles after reset before the first command, because the macros
  // must see no access next to a change of their BIST enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= WAIT;
      delay <= '0;
      address <= '0;
      write_phase <= 1'b0;
      done <= 1'b0;
    end else begin
      case (element)
        WAIT: begin
          if (mbist_en) begin
            delay <= delay + 4'd1;
            if (delay == 4'd3) begin
              element <= WRITE_ZERO;
            end
          end
        end
        WRITE_ZERO: begin
          address <= address + 8'd1;
          if (last_address) begin
            element <= UP_READ_ZERO;
          end
        end
        UP_READ_ZERO, UP_READ_ONE, DOWN_READ_ZERO, DOWN_READ_ONE: begin
          write_phase <= ~write_phase;
          if (write_phase) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
            if (last_address) begin
              case (element)
                UP_READ_ZERO: begin
                  element <= UP_READ_ONE;
                end
                UP_READ_ONE: begin
                  element <= DOWN_READ_ZERO;
                  address <= 8'd255;
                end
                DOWN_READ_ZERO: begin
                  element <= DOWN_READ_ONE;
                  address <= 8'd255;
                end
                default: begin
                  element <= FINAL_READ_ZERO;
                  address <= 8'd0;
                end
              endcase
            end
          end
        end
        FINAL_READ_ZERO: begin
          address <= address + 8'd1;
          if (last_address) begin
            element <= DRAIN;
            delay <= '0;
          end
        end
        DRAIN: begin
          if (delay != 4'(DRAIN_CYCLES)) begin
            delay <= delay + 4'd1;
          end else begin
            done <= 1'b1;
          end
        end
        default: begin
          element <= WAIT;
        end
      endcase
    end
  end

  // Register the commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_read <= 1'b0;
      cmd_addr <= '0;
      cmd_data <= 1'b0;
    end else begin
      cmd_addr <= address;
      case (element)
        WRITE_ZERO: begin
          cmd_write <= 1'b1;
          cmd_read <= 1'b0;
          cmd_data <= 1'b0;
        end
        UP_READ_ZERO, UP_READ_ONE, DOWN_READ_ZERO, DOWN_READ_ONE: begin
          cmd_write <= write_phase;
          cmd_read <= ~write_phase;
          cmd_data <= write_phase ? ~read_value : read_value;
        end
        FINAL_READ_ZERO: begin
          cmd_write <= 1'b0;
          cmd_read <= 1'b1;
          cmd_data <= 1'b0;
        end
        default: begin
          cmd_write <= 1'b0;
          cmd_read <= 1'b0;
          cmd_data <= 1'b0;
        end
      endcase
    end
  end

  // Collect the sticky fails
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits <= '0;
      fail <= 1'b0;
    end else begin
      fail_bits <= fail_in;
      fail <= |fail_in;
    end
  end

endmodule
