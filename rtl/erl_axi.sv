// AXI4-Lite slave

module erl_axi
  import erl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_down,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] write_data;
  logic        strobe_full;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        read_address_accept;
  logic        issue_write;
  logic        issue_read;
  logic        issue_error;
  logic        response_taken;
  logic        open_next;
  logic        write_address_next;
  logic        write_data_next;
  logic        read_address_next;

  // Detect handshakes
  assign write_address_accept = s_axi_awvalid & s_axi_awready;
  assign write_data_accept = s_axi_wvalid & s_axi_wready;
  assign read_address_accept = s_axi_arvalid & s_axi_arready;

  // Pick the next access, writes first
  assign issue_write = (state == IDLE) & write_address_held & write_data_held & strobe_full;
  assign issue_error = (state == IDLE) & write_address_held & write_data_held & ~strobe_full;
  assign issue_read = (state == IDLE) & read_address_held & ~(write_address_held & write_data_held);

  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // Keep the readies open only in IDLE with nothing issued
  assign open_next = (state == IDLE) & ~issue_write & ~issue_error & ~issue_read & ~core_down;
  assign write_address_next = write_address_held | write_address_accept;
  assign write_data_next = write_data_held | write_data_accept;
  assign read_address_next = read_address_held | read_address_accept;

  // Hold accepted addresses and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      write_data <= '0;
      strobe_full <= 1'b0;
    end else begin
      if (write_address_accept) begin
        write_address_held <= 1'b1;
        write_address <= s_axi_awaddr[11:2];
      end else if (issue_write || issue_error) begin
        write_address_held <= 1'b0;
      end

      if (write_data_accept) begin
        write_data_held <= 1'b1;
        write_data <= s_axi_wdata;
        strobe_full <= (s_axi_wstrb == 4'b1111);
      end else if (issue_write || issue_error) begin
        write_data_held <= 1'b0;
      end

      if (read_address_accept) begin
        read_address_held <= 1'b1;
        read_address <= s_axi_araddr[11:2];
      end else if (issue_read) begin
        read_address_held <= 1'b0;
      end
    end
  end

  // Register the readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= open_next & ~write_address_next & ~read_address_next;
      s_axi_wready <= open_next & ~write_data_next & ~read_address_next;
      s_axi_arready <= open_next & ~write_address_next & ~write_data_next & ~read_address_next;
    end
  end

  // Run the four-phase request to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RELEASE;
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        RELEASE: begin
          if (!ack && !s_axi_bvalid && !s_axi_rvalid) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (issue_error) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
            state <= RESPOND;
          end else if (issue_write) begin
            req <= 1'b1;
            req_write <= 1'b1;
            req_addr <= write_address;
            req_wdata <= write_data;
            state <= REQUEST;
          end else if (issue_read) begin
            req <= 1'b1;
            req_write <= 1'b0;
            req_addr <= read_address;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack) begin
            req <= 1'b0;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= ack_err ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= ack_err ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= ack_rdata;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= RELEASE;
          end
        end

        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

endmodule
