// ATS interleaved regulator for four egress ports.
// The top holds the AXI4-Lite register bank, the pass and discard counters, the
// reset synchronizers and one register at every south-edge pin. The arrival
// partition stamps and looks up each descriptor, and slice P regulates port P.
module ats_top
  import ats_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   axi_clk,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   arr0_valid,
  input  logic [DESC_BITS-1:0]   arr0_desc,
  output logic                   arr0_credit,
  input  logic                   arr1_valid,
  input  logic [DESC_BITS-1:0]   arr1_desc,
  output logic                   arr1_credit,
  input  logic                   arr2_valid,
  input  logic [DESC_BITS-1:0]   arr2_desc,
  output logic                   arr2_credit,
  input  logic                   arr3_valid,
  input  logic [DESC_BITS-1:0]   arr3_desc,
  output logic                   arr3_credit,

  input  logic [TIME_BITS-1:0]   tod,

  output logic                   rel0_valid,
  output logic [DESC_BITS-1:0]   rel0_desc,
  input  logic [CLASSES-1:0]     rel0_credit,
  output logic                   rel1_valid,
  output logic [DESC_BITS-1:0]   rel1_desc,
  input  logic [CLASSES-1:0]     rel1_credit,
  output logic                   rel2_valid,
  output logic [DESC_BITS-1:0]   rel2_desc,
  input  logic [CLASSES-1:0]     rel2_credit,
  output logic                   rel3_valid,
  output logic [DESC_BITS-1:0]   rel3_desc,
  input  logic [CLASSES-1:0]     rel3_credit,

  output logic                   drop0_valid,
  output logic [DESC_BITS-1:0]   drop0_desc,
  output logic                   drop0_residence_valid,
  output logic [DESC_BITS-1:0]   drop0_residence_desc,
  output logic                   drop1_valid,
  output logic [DESC_BITS-1:0]   drop1_desc,
  output logic                   drop1_residence_valid,
  output logic [DESC_BITS-1:0]   drop1_residence_desc,
  output logic                   drop2_valid,
  output logic [DESC_BITS-1:0]   drop2_desc,
  output logic                   drop2_residence_valid,
  output logic [DESC_BITS-1:0]   drop2_residence_desc,
  output logic                   drop3_valid,
  output logic [DESC_BITS-1:0]   drop3_desc,
  output logic                   drop3_residence_valid,
  output logic [DESC_BITS-1:0]   drop3_residence_desc
);


  localparam int SLICE_RESETS = PORTS;
  localparam int CORE_RESETS = SLICE_RESETS + 3;
  localparam int ARRIVAL_RESET = SLICE_RESETS;
  localparam int BANK_RESET = SLICE_RESETS + 1;
  localparam int EDGE_RESET = SLICE_RESETS + 2;

  // pin groups by port
  logic [PORTS-1:0]                arr_valid_pin;
  logic [PORTS-1:0][DESC_BITS-1:0] arr_desc_pin;
  logic [PORTS-1:0][CLASSES-1:0]   rel_credit_pin;

  assign arr_valid_pin = {arr3_valid, arr2_valid, arr1_valid, arr0_valid};
  assign arr_desc_pin = {arr3_desc, arr2_desc, arr1_desc, arr0_desc};
  assign rel_credit_pin = {rel3_credit, rel2_credit, rel1_credit, rel0_credit};

  // resets; every branch is registered once more where it is used, so the
  // partitions, the register bank and the edge registers leave reset together
  logic [CORE_RESETS-1:0] core_reset_fanout;
  logic                   axi_reset_n;
  logic                   bank_reset_n;
  logic                   edge_reset_n;

  ats_reset_sync #(
    .OUTPUTS(CORE_RESETS)
  ) u_core_reset (
    .clk(core_clk),
    .async_reset_n(core_rst_n),
    .reset_n(core_reset_fanout)
  );

  ats_reset_sync #(
    .OUTPUTS(1)
  ) u_axi_reset (
    .clk(axi_clk),
    .async_reset_n(axi_rst_n),
    .reset_n(axi_reset_n)
  );

  always_ff @(posedge core_clk) begin
    bank_reset_n <= core_reset_fanout[BANK_RESET];
    edge_reset_n <= core_reset_fanout[EDGE_RESET];
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // AXI4-Lite slave and register bank
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;

  ats_axi_slave u_axi_slave (
    .clk(axi_clk),
    .reset_n(axi_reset_n),
    .core_reset_n(bank_reset_n),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_strobe(request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_data(acknowledge_data),
    .acknowledge_error(acknowledge_error)
  );

  logic                  cfg_valid;
  logic                  cfg_write;
  logic [2:0]            cfg_table;
  logic [7:0]            cfg_address;
  logic [63:0]           cfg_write_data;
  logic                  cfg_done;
  logic [63:0]           cfg_read_data;
  logic [PORTS-1:0][7:0] ctrl;
  logic [PORTS-1:0]      evt_pass;
  logic [PORTS-1:0][1:0] evt_discard;

  ats_register_bank u_register_bank (
    .clk(core_clk),
    .reset_n(bank_reset_n),
    .axi_reset_n(axi_reset_n),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_strobe(request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_data(acknowledge_data),
    .acknowledge_error(acknowledge_error),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_done(cfg_done),
    .cfg_read_data(cfg_read_data),
    .ctrl(ctrl),
    .evt_pass(evt_pass),
    .evt_discard(evt_discard)
  );

  // south-edge inputs
  logic [PORTS-1:0]                arr_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] arr_desc;
  logic [TIME_BITS-1:0]            tod_edge;
  logic [PORTS-1:0][CLASSES-1:0]   rel_credit;

  for (genvar p = 0; p < PORTS; p++) begin : g_arrival_edge
    ats_edge_register #(
      .DATA_BITS(DESC_BITS)
    ) u_edge (
      .clk(core_clk),
      .reset_n(edge_reset_n),
      .scan_en(scan_en),
      .in_valid(arr_valid_pin[p]),
      .in_data(arr_desc_pin[p]),
      .out_valid(arr_valid[p]),
      .out_data(arr_desc[p])
    );
  end

  always_ff @(posedge core_clk) begin
    tod_edge <= tod;
  end

  always_ff @(posedge core_clk) begin
    if (!edge_reset_n) begin
      rel_credit <= '0;
    end else begin
      rel_credit <= rel_credit_pin;
    end
  end

  // arrival partition
  logic [PORTS-1:0]                 arr_credit;
  logic [PORTS-1:0]                 lane_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0] lane_queue;
  logic [PORTS-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [TIME_BITS-1:0]             lane_now;

  ats_arrival u_arrival (
    .core_clk(core_clk),
    .core_rst_n(core_reset_fanout[ARRIVAL_RESET]),
    .scan_en(scan_en),
    .scan_in(scan_in[PORTS*SLICE_CHAINS +: ARRIVAL_CHAINS]),
    .scan_out(),
    .arr0_valid(arr_valid[0]),
    .arr0_desc(arr_desc[0]),
    .arr0_credit(arr_credit[0]),
    .arr1_valid(arr_valid[1]),
    .arr1_desc(arr_desc[1]),
    .arr1_credit(arr_credit[1]),
    .arr2_valid(arr_valid[2]),
    .arr2_desc(arr_desc[2]),
    .arr2_credit(arr_credit[2]),
    .arr3_valid(arr_valid[3]),
    .arr3_desc(arr_desc[3]),
    .arr3_credit(arr_credit[3]),
    .tod(tod_edge),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_done(cfg_done),
    .cfg_read_data(cfg_read_data),
    .lane0_valid(lane_valid[0]),
    .lane0_queue(lane_queue[0]),
    .lane0_entry(lane_entry[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_queue(lane_queue[1]),
    .lane1_entry(lane_entry[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_queue(lane_queue[2]),
    .lane2_entry(lane_entry[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_queue(lane_queue[3]),
    .lane3_entry(lane_entry[3]),
    .lane_now(lane_now)
  );

  // slices
  logic [PORTS-1:0]                rel_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] rel_desc;
  logic [PORTS-1:0]                drop_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] drop_desc;
  logic [PORTS-1:0]                drop_residence_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] drop_residence_desc;

  ats_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_fanout[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: SLICE_CHAINS]),
    .scan_out(),
    .lane_valid(lane_valid[0]),
    .lane_queue(lane_queue[0]),
    .lane_entry(lane_entry[0]),
    .lane_now(lane_now),
    .rel_valid(rel_valid[0]),
    .rel_desc(rel_desc[0]),
    .rel_credit(rel_credit[0]),
    .drop_valid(drop_valid[0]),
    .drop_desc(drop_desc[0]),
    .drop_residence_valid(drop_residence_valid[0]),
    .drop_residence_desc(drop_residence_desc[0]),
    .evt_pass(evt_pass[0]),
    .evt_discard(evt_discard[0]),
    .ctrl(ctrl[0])
  );

  ats_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_fanout[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(),
    .lane_valid(lane_valid[1]),
    .lane_queue(lane_queue[1]),
    .lane_entry(lane_entry[1]),
    .lane_now(lane_now),
    .rel_valid(rel_valid[1]),
    .rel_desc(rel_desc[1]),
    .rel_credit(rel_credit[1]),
    .drop_valid(drop_valid[1]),
    .drop_desc(drop_desc[1]),
    .drop_residence_valid(drop_residence_valid[1]),
    .drop_residence_desc(drop_residence_desc[1]),
    .evt_pass(evt_pass[1]),
    .evt_discard(evt_discard[1]),
    .ctrl(ctrl[1])
  );

  ats_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_fanout[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(),
    .lane_valid(lane_valid[2]),
    .lane_queue(lane_queue[2]),
    .lane_entry(lane_entry[2]),
    .lane_now(lane_now),
    .rel_valid(rel_valid[2]),
    .rel_desc(rel_desc[2]),
    .rel_credit(rel_credit[2]),
    .drop_valid(drop_valid[2]),
    .drop_desc(drop_desc[2]),
    .drop_residence_valid(drop_residence_valid[2]),
    .drop_residence_desc(drop_residence_desc[2]),
    .evt_pass(evt_pass[2]),
    .evt_discard(evt_discard[2]),
    .ctrl(ctrl[2])
  );

  ats_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_fanout[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(),
    .lane_valid(lane_valid[3]),
    .lane_queue(lane_queue[3]),
    .lane_entry(lane_entry[3]),
    .lane_now(lane_now),
    .rel_valid(rel_valid[3]),
    .rel_desc(rel_desc[3]),
    .rel_credit(rel_credit[3]),
    .drop_valid(drop_valid[3]),
    .drop_desc(drop_desc[3]),
    .drop_residence_valid(drop_residence_valid[3]),
    .drop_residence_desc(drop_residence_desc[3]),
    .evt_pass(evt_pass[3]),
    .evt_discard(evt_discard[3]),
    .ctrl(ctrl[3])
  );

  // south-edge outputs
  logic [PORTS-1:0]                arr_credit_edge;
  logic [PORTS-1:0]                rel_valid_edge;
  logic [PORTS-1:0][DESC_BITS-1:0] rel_desc_edge;
  logic [PORTS-1:0]                drop_valid_edge;
  logic [PORTS-1:0][DESC_BITS-1:0] drop_desc_edge;
  logic [PORTS-1:0]                drop_residence_valid_edge;
  logic [PORTS-1:0][DESC_BITS-1:0] drop_residence_desc_edge;

  always_ff @(posedge core_clk) begin
    if (!edge_reset_n) begin
      arr_credit_edge <= '0;
    end else begin
      arr_credit_edge <= arr_credit;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_slice_edge
    ats_edge_register #(
      .DATA_BITS(DESC_BITS)
    ) u_release (
      .clk(core_clk),
      .reset_n(edge_reset_n),
      .scan_en(scan_en),
      .in_valid(rel_valid[p]),
      .in_data(rel_desc[p]),
      .out_valid(rel_valid_edge[p]),
      .out_data(rel_desc_edge[p])
    );

    ats_edge_register #(
      .DATA_BITS(DESC_BITS)
    ) u_drop (
      .clk(core_clk),
      .reset_n(edge_reset_n),
      .scan_en(scan_en),
      .in_valid(drop_valid[p]),
      .in_data(drop_desc[p]),
      .out_valid(drop_valid_edge[p]),
      .out_data(drop_desc_edge[p])
    );

    ats_edge_register #(
      .DATA_BITS(DESC_BITS)
    ) u_drop_residence (
      .clk(core_clk),
      .reset_n(edge_reset_n),
      .scan_en(scan_en),
      .in_valid(drop_residence_valid[p]),
      .in_data(drop_residence_desc[p]),
      .out_valid(drop_residence_valid_edge[p]),
      .out_data(drop_residence_desc_edge[p])
    );
  end

  assign arr0_credit = arr_credit_edge[0];
  assign arr1_credit = arr_credit_edge[1];
  assign arr2_credit = arr_credit_edge[2];
  assign arr3_credit = arr_credit_edge[3];

  assign rel0_valid = rel_valid_edge[0];
  assign rel0_desc = rel_desc_edge[0];
  assign rel1_valid = rel_valid_edge[1];
  assign rel1_desc = rel_desc_edge[1];
  assign rel2_valid = rel_valid_edge[2];
  assign rel2_desc = rel_desc_edge[2];
  assign rel3_valid = rel_valid_edge[3];
  assign rel3_desc = rel_desc_edge[3];

  assign drop0_valid = drop_valid_edge[0];
  assign drop0_desc = drop_desc_edge[0];
  assign drop0_residence_valid = drop_residence_valid_edge[0];
  assign drop0_residence_desc = drop_residence_desc_edge[0];
  assign drop1_valid = drop_valid_edge[1];
  assign drop1_desc = drop_desc_edge[1];
  assign drop1_residence_valid = drop_residence_valid_edge[1];
  assign drop1_residence_desc = drop_residence_desc_edge[1];
  assign drop2_valid = drop_valid_edge[2];
  assign drop2_desc = drop_desc_edge[2];
  assign drop2_residence_valid = drop_residence_valid_edge[2];
  assign drop2_residence_desc = drop_residence_desc_edge[2];
  assign drop3_valid = drop_valid_edge[3];
  assign drop3_desc = drop_desc_edge[3];
  assign drop3_residence_valid = drop_residence_valid_edge[3];
  assign drop3_residence_desc = drop_residence_desc_edge[3];

endmodule
