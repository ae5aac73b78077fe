// Update control and register file

module erl_control
  import erl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_err,
  output logic [31:0] ack_rdata,

  output logic        cap_start,
  output logic        cap_enable,
  input  logic        cap_full,
  input  logic        cap_restart,
  input  logic        cap_armed,
  input  logic [15:0] cap_dropped,
  input  logic        cap_clear_n,

  output logic        pass_start,
  output logic [4:0]  pass_index,
  input  logic        pass_done,

  output logic        solver_pass_done,
  output logic        solver_start,
  input  logic        r0_ready,
  input  logic        r0_low,
  input  logic        solver_done,
  input  logic [5:0]  flagged_count,
  input  logic [15:0] step32_max,
  input  logic        solver_busy,

  output logic        pick_start,
  output logic [15:0] threshold,
  output logic        hdr_r0_low,
  output logic [5:0]  hdr_flagged,
  output logic [15:0] hdr_update,
  input  logic        pick_done,
  input  logic        last_sent,

  output logic        resp_rd_en,
  output logic [7:0]  resp_rd_addr,
  input  logic [63:0] resp_rd_data,

  input  logic        mbist_done,
  input  logic [13:0] mbist_fail_bits,

  output logic        en_corr,
  output logic        en_solver,
  output logic        en_misc,
  output logic        en_resp
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_OPEN_MISC,
    S_CAPTURE,
    S_OPEN_CORE,
    S_PASS_START,
    S_PASS_RUN,
    S_R0_CHECK,
    S_SOLVE_START,
    S_SOLVE,
    S_PICK,
    S_OUTPUT
  } sequence_t;

  typedef enum logic [2:0] {
    A_IDLE,
    A_EXECUTE,
    A_RESP_OPEN,
    A_RESP_WAIT,
    A_ACK
  } access_t;

  // Cycles to wait after raising a gate enable
  localparam logic [2:0] GATE_WAIT = 3'd4;

  sequence_t   state;
  logic [2:0]  sequence_wait;
  logic [2:0]  phase;
  logic        update_active;
  logic        resp_update_on;
  logic        misc_update_on;
  logic [2:0]  clear_hold;

  access_t     access;
  logic [2:0]  access_wait;
  logic        core_live;
  logic        access_write;
  logic        select_ctrl;
  logic        select_status;
  logic        select_threshold;
  logic        select_dropped;
  logic        select_updates;
  logic        select_cycles;
  logic        select_step32;
  logic        select_flagged;
  logic        select_mbist;
  logic        select_response;
  logic        response_half;
  logic        access_error;
  logic        resp_read_gate;
  logic [31:0] read_value;
  logic        execute;
  logic        decode_register;
  logic        decode_response;
  logic [31:0] status_word;
  logic [31:0] mbist_word;

  logic [15:0] threshold_register;
  logic        arm_dropped;
  logic        capture_restarted;
  logic        status_r0_low;
  logic        status_window_flagged;
  logic        update_done;
  logic [15:0] updates_count;
  logic [31:0] cycle_count;
  logic [31:0] cycles_register;
  logic [15:0] step32_register;
  logic [5:0]  flagged_register;
  logic [15:0] step32_held;

  logic        arm_write;
  logic        status_write;
  logic        threshold_write;
  logic        arm_accept;
  logic        capture_waiting;
  logic        update_end;

  // Mark the register file out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  // Decode the request address
  assign decode_response = req_addr[9];
  assign decode_register = ~req_addr[9] & (req_addr[8:4] == 5'd0);

  // Sequence register accesses
  // These flops reset from the synchronous core reset and act only while the register file
  // is out of reset. An access caught by a core reset is answered after the reset ends.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      access <= A_IDLE;
      access_wait <= '0;
      access_write <= 1'b0;
      select_ctrl <= 1'b0;
      select_status <= 1'b0;
      select_threshold <= 1'b0;
      select_dropped <= 1'b0;
      select_updates <= 1'b0;
      select_cycles <= 1'b0;
      select_step32 <= 1'b0;
      select_flagged <= 1'b0;
      select_mbist <= 1'b0;
      select_response <= 1'b0;
      response_half <= 1'b0;
      resp_read_gate <= 1'b0;
      resp_rd_en <= 1'b0;
      resp_rd_addr <= '0;
      ack <= 1'b0;
      ack_err <= 1'b0;
      ack_rdata <= '0;
    end else begin
      case (access)
        A_IDLE: begin
          if (req && core_live) begin
            access_write <= req_write;
            select_ctrl <= decode_register & (req_addr[3:0] == 4'd0);
            select_status <= decode_register & (req_addr[3:0] == 4'd1);
            select_threshold <= decode_register & (req_addr[3:0] == 4'd2);
            select_dropped <= decode_register & (req_addr[3:0] == 4'd3);
            select_updates <= decode_register & (req_addr[3:0] == 4'd4);
            select_cycles <= decode_register & (req_addr[3:0] == 4'd5);
            select_step32 <= decode_register & (req_addr[3:0] == 4'd6);
            select_flagged <= decode_register & (req_addr[3:0] == 4'd7);
            select_mbist <= decode_register & (req_addr[3:0] == 4'd8);
            select_response <= decode_response;
            response_half <= req_addr[0];
            resp_rd_addr <= req_addr[8:1];
            access <= A_EXECUTE;
          end
        end

        A_EXECUTE: begin
          if (!core_live) begin
            access <= A_IDLE;
          end else if (select_response && !access_write && !update_active) begin
            resp_read_gate <= 1'b1;
            access_wait <= GATE_WAIT;
            access <= A_RESP_OPEN;
          end else begin
            ack <= 1'b1;
            ack_err <= access_error;
            ack_rdata <= access_error ? 32'd0 : read_value;
            access <= A_ACK;
          end
        end

        A_RESP_OPEN: begin
          if (!core_live) begin
            resp_read_gate <= 1'b0;
            access <= A_IDLE;
          end else if (access_wait == 3'd0) begin
            resp_rd_en <= 1'b1;
            access_wait <= GATE_WAIT;
            access <= A_RESP_WAIT;
          end else begin
            access_wait <= access_wait - 3'd1;
          end
        end

        A_RESP_WAIT: begin
          resp_rd_en <= 1'b0;
          if (!core_live) begin
            resp_read_gate <= 1'b0;
            access <= A_IDLE;
          end else if (access_wait == 3'd0) begin
            resp_read_gate <= 1'b0;
            ack <= 1'b1;
            ack_err <= 1'b0;
            ack_rdata <= response_half ? resp_rd_data[63:32] : resp_rd_data[31:0];
            access <= A_ACK;
          end else begin
            access_wait <= access_wait - 3'd1;
          end
        end

        A_ACK: begin
          if (!req) begin
            ack <= 1'b0;
            access <= A_IDLE;
          end
        end

        default: begin
          access <= A_IDLE;
        end
      endcase
    end
  end

  // Check access rules
  always_comb begin
    access_error = 1'b0;
    if (access_write) begin
      access_error = ~(select_ctrl | select_status | select_threshold);
    end else if (select_response) begin
      access_error = update_active;
    end else begin
      access_error = ~(select_ctrl | select_status | select_threshold | select_dropped |
                       select_updates | select_cycles | select_step32 | select_flagged |
                       select_mbist);
    end
  end

  // Select read data
  assign status_word = {19'd0, update_done, status_window_flagged, status_r0_low, capture_restarted,
                        arm_dropped, 5'd0, phase};
  assign mbist_word = {15'd0, mbist_done, 2'd0, mbist_fail_bits};

  assign read_value = ({32{select_status}} & status_word) |
                      ({32{select_threshold}} & {16'd0, threshold_register}) |
                      ({32{select_dropped}} & {16'd0, cap_dropped}) |
                      ({32{select_updates}} & {16'd0, updates_count}) |
                      ({32{select_cycles}} & cycles_register) |
                      ({32{select_step32}} & {16'd0, step32_register}) |
                      ({32{select_flagged}} & {26'd0, flagged_register}) |
                      ({32{select_mbist}} & mbist_word);

  // Decode write strobes
  assign execute = (access == A_EXECUTE) & core_live & access_write;
  assign arm_write = execute & select_ctrl & req_wdata[0];
  assign status_write = execute & select_status;
  assign threshold_write = execute & select_threshold;

  // Arm only when idle
  assign arm_accept = arm_write & (state == S_IDLE);

  // The capture waits for its last word from the accepted arm until the capture unit stores
  // that word: through the gate opening, in the cycle of cap_start and while the unit is armed.
  // A capture reset restarts the capture only in this time. Later in S_CAPTURE the last word is
  // stored and the reset leaves the capture as it is.
  assign capture_waiting = (state == S_OPEN_MISC) | ((state == S_CAPTURE) & (cap_start | cap_armed));
  assign update_end = last_sent & ((state == S_PICK) | (state == S_OUTPUT));

  // Hold the threshold and copy it at arm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_register <= '0;
      threshold <= '0;
    end else begin
      if (threshold_write) begin
        threshold_register <= req_wdata[15:0];
      end
      if (arm_accept) begin
        threshold <= threshold_register;
      end
    end
  end

  // Set and clear sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_dropped <= 1'b0;
      capture_restarted <= 1'b0;
      status_r0_low <= 1'b0;
      status_window_flagged <= 1'b0;
      update_done <= 1'b0;
    end else begin
      if (arm_write && !arm_accept) begin
        arm_dropped <= 1'b1;
      end else if (status_write && req_wdata[8]) begin
        arm_dropped <= 1'b0;
      end

      if (cap_restart && capture_waiting) begin
        capture_restarted <= 1'b1;
      end else if (status_write && req_wdata[9]) begin
        capture_restarted <= 1'b0;
      end

      // R0_LOW and WINDOW_FLAGGED are read-only: only an update's end changes them
      if (update_end) begin
        status_r0_low <= hdr_r0_low;
        status_window_flagged <= (hdr_flagged != 6'd0);
      end

      if (update_end) begin
        update_done <= 1'b1;
      end else if (status_write && req_wdata[12]) begin
        update_done <= 1'b0;
      end
    end
  end

  // Update counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates_count <= '0;
      cycle_count <= '0;
      cycles_register <= '0;
      step32_register <= '0;
      flagged_register <= '0;
    end else begin
      if (cap_full && (state == S_CAPTURE)) begin
        cycle_count <= 32'd1;
      end else if (update_active && (phase != PHASE_CAPTURE)) begin
        cycle_count <= cycle_count + 32'd1;
      end

      if (update_end) begin
        updates_count <= hdr_update;
        cycles_register <= cycle_count;
        step32_register <= step32_held;
        flagged_register <= hdr_flagged;
      end
    end
  end

  // Sequence the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      sequence_wait <= '0;
      cap_start <= 1'b0;
      cap_enable <= 1'b0;
      pass_start <= 1'b0;
      pass_index <= '0;
      solver_pass_done <= 1'b0;
      solver_start <= 1'b0;
      pick_start <= 1'b0;
      hdr_r0_low <= 1'b0;
      hdr_flagged <= '0;
      hdr_update <= '0;
      step32_held <= '0;
      en_corr <= 1'b0;
      en_solver <= 1'b0;
      misc_update_on <= 1'b0;
      resp_update_on <= 1'b0;
    end else begin
      cap_start <= 1'b0;
      pass_start <= 1'b0;
      solver_pass_done <= 1'b0;
      solver_start <= 1'b0;
      pick_start <= 1'b0;

      case (state)
        S_IDLE: begin
          if (arm_accept) begin
            misc_update_on <= 1'b1;
            hdr_update <= updates_count + 16'd1;
            sequence_wait <= GATE_WAIT;
            state <= S_OPEN_MISC;
          end
        end

        S_OPEN_MISC: begin
          if (sequence_wait == 3'd0) begin
            cap_start <= 1'b1;
            cap_enable <= 1'b1;
            state <= S_CAPTURE;
          end else begin
            sequence_wait <= sequence_wait - 3'd1;
          end
        end

        S_CAPTURE: begin
          if (cap_full) begin
            cap_enable <= 1'b0;
            en_corr <= 1'b1;
            en_solver <= 1'b1;
            resp_update_on <= 1'b1;
            pass_index <= '0;
            sequence_wait <= GATE_WAIT;
            state <= S_OPEN_CORE;
          end
        end

        S_OPEN_CORE: begin
          if (sequence_wait == 3'd0) begin
            state <= S_PASS_START;
          end else begin
            sequence_wait <= sequence_wait - 3'd1;
          end
        end

        S_PASS_START: begin
          pass_start <= 1'b1;
          state <= S_PASS_RUN;
        end

        S_PASS_RUN: begin
          if (pass_done) begin
            solver_pass_done <= 1'b1;
            if (pass_index == 5'd0) begin
              sequence_wait <= GATE_WAIT;
              state <= S_R0_CHECK;
            end else if (pass_index == 5'(PASSES - 1)) begin
              state <= S_SOLVE_START;
            end else begin
              pass_index <= pass_index + 5'd1;
              state <= S_PASS_START;
            end
          end
        end

        S_R0_CHECK: begin
          if (sequence_wait != 3'd0) begin
            sequence_wait <= sequence_wait - 3'd1;
          end else if (r0_ready && r0_low) begin
            en_corr <= 1'b0;
            en_solver <= 1'b0;
            hdr_r0_low <= 1'b1;
            hdr_flagged <= '0;
            step32_held <= '0;
            pick_start <= 1'b1;
            state <= S_OUTPUT;
          end else if (r0_ready) begin
            pass_index <= 5'd1;
            state <= S_PASS_START;
          end
        end

        S_SOLVE_START: begin
          solver_start <= 1'b1;
          state <= S_SOLVE;
        end

        S_SOLVE: begin
          if (solver_done) begin
            hdr_r0_low <= 1'b0;
            hdr_flagged <= flagged_count;
            step32_held <= step32_max;
            pick_start <= 1'b1;
            state <= S_PICK;
          end
        end

        S_PICK: begin
          if (!solver_busy) begin
            en_corr <= 1'b0;
            en_solver <= 1'b0;
          end
          if (update_end) begin
            misc_update_on <= 1'b0;
            resp_update_on <= 1'b0;
            state <= S_IDLE;
          end else if (pick_done) begin
            state <= S_OUTPUT;
          end
        end

        S_OUTPUT: begin
          if (!solver_busy) begin
            en_corr <= 1'b0;
            en_solver <= 1'b0;
          end
          if (update_end) begin
            misc_update_on <= 1'b0;
            resp_update_on <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Open the misc gate for an update or a capture clear
  // The capture FIFO read side runs on this gate, and a capture reset between updates must still clear it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hold <= '0;
      en_misc <= 1'b0;
    end else begin
      if (!cap_clear_n) begin
        clear_hold <= 3'd7;
      end else if (clear_hold != 3'd0) begin
        clear_hold <= clear_hold - 3'd1;
      end
      en_misc <= misc_update_on | ~cap_clear_n | (clear_hold != 3'd0);
    end
  end

  // Open the response gate for an update or a readback
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_resp <= 1'b0;
    end else begin
      en_resp <= resp_update_on | resp_read_gate;
    end
  end

  // Report the phase
  assign update_active = (state != S_IDLE);

  always_comb begin
    case (state)
      S_IDLE: phase = PHASE_IDLE;
      S_OPEN_MISC: phase = PHASE_CAPTURE;
      S_CAPTURE: phase = PHASE_CAPTURE;
      S_SOLVE: phase = PHASE_RECURSION;
      S_PICK: phase = PHASE_PICK;
      S_OUTPUT: phase = PHASE_OUTPUT;
      default: phase = PHASE_CORRELATE;
    endcase
  end

endmodule
