// Register bank, counters and indirect flow-table access on core_clk.
// A request from the AXI slave is seen when request_toggle differs from the last
// one taken, and is answered by flipping acknowledge_toggle. Register accesses
// are answered in the cycle they are taken. A table command starts one access in
// the arrival partition and is answered when that access reports done.
module ats_register_bank
  import ats_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      axi_reset_n,
  input  logic                      scan_en,

  input  logic                      request_toggle,
  input  logic                      request_write,
  input  logic [15:0]               request_address,
  input  logic [31:0]               request_write_data,
  input  logic [3:0]                request_strobe,
  output logic                      acknowledge_toggle,
  output logic [31:0]               acknowledge_data,
  output logic                      acknowledge_error,

  output logic                      cfg_valid,
  output logic                      cfg_write,
  output logic [2:0]                cfg_table,
  output logic [7:0]                cfg_address,
  output logic [63:0]               cfg_write_data,
  input  logic                      cfg_done,
  input  logic [63:0]               cfg_read_data,

  output logic [PORTS-1:0][7:0]     ctrl,
  input  logic [PORTS-1:0]          evt_pass,
  input  logic [PORTS-1:0][1:0]     evt_discard
);

  localparam logic [31:0] ID_VALUE = 32'h4154_5301;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(INGRESS_PORTS), 4'(PORTS), 4'(CLASSES)};
  localparam int EGRESS_BITS = $clog2(PORTS);
  localparam logic [7:0] COMMAND_WRITE = 8'd1;
  localparam logic [7:0] COMMAND_READ = 8'd2;

  // request handshake
  logic handshake_reset_n;
  logic request_seen;
  logic response_pending;
  logic table_busy;
  logic take;

  // Either reset ends the handshake at once: the two sides clear their toggles at different edges,
  // so a request is taken only while neither reset is asserted.
  assign handshake_reset_n = reset_n && axi_reset_n;
  assign take = handshake_reset_n && (request_toggle != request_seen) && !table_busy;

  // address decode, byte address with bits 1:0 ignored
  logic [13:0]          word;
  logic                 is_id;
  logic                 is_config;
  logic                 is_ctrl;
  logic                 is_index;
  logic                 is_data_low;
  logic                 is_data_high;
  logic                 is_command;
  logic                 is_counter;
  logic [1:0]           ctrl_port;
  logic [EGRESS_BITS-1:0] counter_port;
  logic [1:0]           counter_word;

  assign word = request_address[15:2];
  assign is_id = (word == 14'h0000);
  assign is_config = (word == 14'h0001);
  assign is_ctrl = (word[13:2] == 12'h001) && (32'(word[1:0]) < PORTS);
  assign is_index = (word == 14'h0008);
  assign is_data_low = (word == 14'h0009);
  assign is_data_high = (word == 14'h000A);
  assign is_command = (word == 14'h000B);
  assign is_counter = (word[13:6] == 8'h01) && (32'(word[5:3]) < PORTS) && !word[2];
  assign ctrl_port = word[1:0];
  assign counter_port = word[3 +: EGRESS_BITS];
  assign counter_word = word[1:0];

  // registers
  logic [10:0] table_index;
  logic [31:0] data_low;
  logic [31:0] data_high;

  // counters, after one register on the slices' event outputs
  logic [PORTS-1:0]        evt_pass_in;
  logic [PORTS-1:0][1:0]   evt_discard_in;
  logic [PORTS-1:0][31:0]  pass_low;
  logic [PORTS-1:0][31:0]  pass_high;
  logic [PORTS-1:0][31:0]  discard_low;
  logic [PORTS-1:0][31:0]  discard_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_pass_in <= '0;
      evt_discard_in <= '0;
    end else begin
      evt_pass_in <= evt_pass;
      evt_discard_in <= evt_discard;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_counter
    logic read_low;

    assign read_low = take && !request_write && is_counter && (counter_port == EGRESS_BITS'(p));

    ats_counter64 u_pass (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .increment({1'b0, evt_pass_in[p]}),
      .snapshot(read_low && (counter_word == 2'd0)),
      .low(pass_low[p]),
      .high_snapshot(pass_high[p])
    );

    ats_counter64 u_discard (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .increment(evt_discard_in[p]),
      .snapshot(read_low && (counter_word == 2'd2)),
      .low(discard_low[p]),
      .high_snapshot(discard_high[p])
    );
  end

  // read data
  logic [31:0] read_data;
  logic        unmapped;

  always_comb begin
    read_data = '0;
    unmapped = 1'b0;
    if (is_id) begin
      read_data = ID_VALUE;
    end else if (is_config) begin
      read_data = CONFIG_VALUE;
    end else if (is_ctrl) begin
      read_data = {24'h000000, ctrl[ctrl_port]};
    end else if (is_index) begin
      read_data = {21'h000000, table_index};
    end else if (is_data_low) begin
      read_data = data_low;
    end else if (is_data_high) begin
      read_data = data_high;
    end else if (is_command) begin
      read_data = '0;
    end else if (is_counter) begin
      case (counter_word)
        2'd0: read_data = pass_low[counter_port];
        2'd1: read_data = pass_high[counter_port];
        2'd2: read_data = discard_low[counter_port];
        default: read_data = discard_high[counter_port];
      endcase
    end else begin
      unmapped = 1'b1;
    end
  end

  // writes
  logic write;
  logic table_command;
  logic table_command_write;

  assign write = take && request_write;
  assign table_command = write && is_command && request_strobe[0] &&
                         ((request_write_data[7:0] == COMMAND_WRITE) || (request_write_data[7:0] == COMMAND_READ));
  assign table_command_write = (request_write_data[7:0] == COMMAND_WRITE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl <= '0;
      table_index <= '0;
      data_low <= '0;
      data_high <= '0;
    end else begin
      if (write && is_ctrl && request_strobe[0]) begin
        ctrl[ctrl_port] <= request_write_data[7:0];
      end
      if (write && is_index) begin
        if (request_strobe[0]) begin
          table_index[7:0] <= request_write_data[7:0];
        end
        if (request_strobe[1]) begin
          table_index[10:8] <= request_write_data[10:8];
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (write && is_data_low && request_strobe[b]) begin
          data_low[8*b +: 8] <= request_write_data[8*b +: 8];
        end
        if (write && is_data_high && request_strobe[b]) begin
          data_high[8*b +: 8] <= request_write_data[8*b +: 8];
        end
      end
      if (cfg_done && !cfg_write) begin
        {data_high, data_low} <= cfg_read_data;
      end
    end
  end

  // table access; INDEX and DATA cannot change while it runs
  assign cfg_table = table_index[10:8];
  assign cfg_address = table_index[7:0];
  assign cfg_write_data = {data_high, data_low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      cfg_valid <= table_command;
      if (table_command) begin
        cfg_write <= table_command_write;
        table_busy <= 1'b1;
      end else if (cfg_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // answer; an AXI reset drops the answer owed for a table command
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (take) begin
        request_seen <= request_toggle;
      end
      if (table_command) begin
        response_pending <= 1'b1;
      end else if (take || (cfg_done && response_pending)) begin
        acknowledge_toggle <= !acknowledge_toggle;
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      acknowledge_data <= read_data;
      acknowledge_error <= unmapped;
    end else if (cfg_done) begin
      acknowledge_data <= '0;
      acknowledge_error <= 1'b0;
    end
  end

endmodule
