// AXI4-Lite slave on axi_clk, one transaction at a time.
// A write needs AW and W valid together, and both readies rise for one cycle.
// The accepted access is held in request registers and passed to the core clock
// by flipping request_toggle, and the answer comes back when acknowledge_toggle
// differs from the last one seen. While the core is in reset, or when it enters
// reset with an access in flight, the access ends at once with SLVERR.
module ats_axi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   write_error;
  logic   read_error;
  logic   acknowledge_seen;
  logic   accept;
  logic   answer;

  assign accept = (state == WRITE_ACCEPT) || (state == READ_ACCEPT);
  assign answer = (state == WAIT) && (acknowledge_toggle != acknowledge_seen);

  // OKAY or SLVERR
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // transaction
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT,
        READ_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (!core_reset_n) begin
            s_axi_bvalid <= (state == WRITE_ACCEPT);
            write_error <= 1'b1;
            s_axi_rvalid <= (state == READ_ACCEPT);
            read_error <= 1'b1;
            s_axi_rdata <= '0;
            state <= RESPOND;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_reset_n) begin
            s_axi_bvalid <= request_write;
            write_error <= 1'b1;
            s_axi_rvalid <= !request_write;
            read_error <= 1'b1;
            s_axi_rdata <= '0;
            state <= RESPOND;
          end else if (answer) begin
            s_axi_bvalid <= request_write;
            write_error <= acknowledge_error;
            s_axi_rvalid <= !request_write;
            read_error <= acknowledge_error;
            s_axi_rdata <= acknowledge_data;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request registers
  logic request_clk;

  ats_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= (state == WRITE_ACCEPT);
    request_address <= (state == WRITE_ACCEPT) ? s_axi_awaddr : s_axi_araddr;
    request_write_data <= s_axi_wdata;
    request_strobe <= s_axi_wstrb;
  end

  // Either reset clears both toggles, and the core side clears its own pair
  // alike, so neither side can see a request or an answer that was not sent.
  always_ff @(posedge clk) begin
    if (!reset_n || !core_reset_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (accept) begin
        request_toggle <= !request_toggle;
      end
      if (answer) begin
        acknowledge_seen <= acknowledge_toggle;
      end
    end
  end

endmodule
