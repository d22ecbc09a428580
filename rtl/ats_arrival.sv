// Arrival partition: four lanes with input FIFOs, stamping, flow-table lookup and
// duration precompute. Every input is registered at the boundary, and the time of
// day takes as many registers as the descriptors, so a stamp is the time at which
// its descriptor stood on the block's pins. Configuration accesses from the top
// take their table in the cycle after the boundary and finish two cycles later.
module ats_arrival
  import ats_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      scan_en,
  input  logic [ARRIVAL_CHAINS-1:0] scan_in,
  output logic [ARRIVAL_CHAINS-1:0] scan_out,

  input  logic                      arr0_valid,
  input  logic [DESC_BITS-1:0]      arr0_desc,
  output logic                      arr0_credit,
  input  logic                      arr1_valid,
  input  logic [DESC_BITS-1:0]      arr1_desc,
  output logic                      arr1_credit,
  input  logic                      arr2_valid,
  input  logic [DESC_BITS-1:0]      arr2_desc,
  output logic                      arr2_credit,
  input  logic                      arr3_valid,
  input  logic [DESC_BITS-1:0]      arr3_desc,
  output logic                      arr3_credit,

  input  logic [TIME_BITS-1:0]      tod,

  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [2:0]                cfg_table,
  input  logic [7:0]                cfg_address,
  input  logic [63:0]               cfg_write_data,
  output logic                      cfg_done,
  output logic [63:0]               cfg_read_data,

  output logic                      lane0_valid,
  output logic [QUEUE_BITS-1:0]     lane0_queue,
  output logic [ENTRY_BITS-1:0]     lane0_entry,
  output logic                      lane1_valid,
  output logic [QUEUE_BITS-1:0]     lane1_queue,
  output logic [ENTRY_BITS-1:0]     lane1_entry,
  output logic                      lane2_valid,
  output logic [QUEUE_BITS-1:0]     lane2_queue,
  output logic [ENTRY_BITS-1:0]     lane2_entry,
  output logic                      lane3_valid,
  output logic [QUEUE_BITS-1:0]     lane3_queue,
  output logic [ENTRY_BITS-1:0]     lane3_entry,
  output logic [TIME_BITS-1:0]      lane_now
);


  localparam int LANE_BITS = $clog2(PORTS);

  logic                 arr_valid [PORTS];
  logic [DESC_BITS-1:0] arr_desc [PORTS];
  logic                 arr_credit [PORTS];

  assign arr_valid = '{arr0_valid, arr1_valid, arr2_valid, arr3_valid};
  assign arr_desc = '{arr0_desc, arr1_desc, arr2_desc, arr3_desc};
  assign arr0_credit = arr_credit[0];
  assign arr1_credit = arr_credit[1];
  assign arr2_credit = arr_credit[2];
  assign arr3_credit = arr_credit[3];

  // scan chains are stitched after placement
  assign scan_out = '0;

  // boundary reset
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // time of day
  logic [TIME_BITS-1:0] tod_in;

  always_ff @(posedge core_clk) begin
    tod_in <= tod;
    lane_now <= tod_in;
  end

  // configuration boundary
  logic                 cfg_valid_in;
  logic                 cfg_write_in;
  logic [2:0]           cfg_table_in;
  logic [7:0]           cfg_address_in;
  logic [63:0]          cfg_write_data_in;
  logic                 cfg_in_clk;

  ats_clock_gate u_cfg_in_gate (
    .clk(core_clk),
    .enable(cfg_valid),
    .scan_en(scan_en),
    .gated_clk(cfg_in_clk)
  );

  always_ff @(posedge cfg_in_clk) begin
    cfg_write_in <= cfg_write;
    cfg_table_in <= cfg_table;
    cfg_address_in <= cfg_address;
    cfg_write_data_in <= cfg_write_data;
  end

  // lanes
  logic                  lane_valid [PORTS];
  logic [QUEUE_BITS-1:0] lane_queue [PORTS];
  logic [ENTRY_BITS-1:0] lane_entry [PORTS];
  logic [63:0]           table_read_data [2*PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic                 in_valid;
    logic [DESC_BITS-1:0] in_desc;
    logic                 in_clk;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= arr_valid[p];
      end
    end

    ats_clock_gate u_in_gate (
      .clk(core_clk),
      .enable(arr_valid[p]),
      .scan_en(scan_en),
      .gated_clk(in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_desc <= arr_desc[p];
    end

    ats_arrival_lane u_lane (
      .clk(core_clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .in_valid(in_valid),
      .in_desc(in_desc),
      .in_stamp(tod_in[STAMP_BITS-1:0]),
      .credit(arr_credit[p]),
      .cfg_select(cfg_valid_in && (cfg_table_in[2:1] == LANE_BITS'(p))),
      .cfg_write(cfg_write_in),
      .cfg_side(cfg_table_in[0]),
      .cfg_address(cfg_address_in),
      .cfg_write_data(cfg_write_data_in),
      .table0_read_data(table_read_data[2*p]),
      .table1_read_data(table_read_data[2*p+1]),
      .out_valid(lane_valid[p]),
      .out_queue(lane_queue[p]),
      .out_entry(lane_entry[p])
    );
  end

  assign lane0_valid = lane_valid[0];
  assign lane0_queue = lane_queue[0];
  assign lane0_entry = lane_entry[0];
  assign lane1_valid = lane_valid[1];
  assign lane1_queue = lane_queue[1];
  assign lane1_entry = lane_entry[1];
  assign lane2_valid = lane_valid[2];
  assign lane2_queue = lane_queue[2];
  assign lane2_entry = lane_entry[2];
  assign lane3_valid = lane_valid[3];
  assign lane3_queue = lane_queue[3];
  assign lane3_entry = lane_entry[3];

  // configuration completion, the cycle after the table's read data appears
  logic       cfg_access;
  logic       cfg_read;
  logic [2:0] cfg_table_access;
  logic       cfg_read_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_valid_in <= 1'b0;
      cfg_access <= 1'b0;
      cfg_read <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_valid_in <= cfg_valid;
      cfg_access <= cfg_valid_in;
      cfg_read <= cfg_valid_in && !cfg_write_in;
      cfg_done <= cfg_access;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_table_access <= cfg_table_in;
  end

  ats_clock_gate u_cfg_read_gate (
    .clk(core_clk),
    .enable(cfg_read),
    .scan_en(scan_en),
    .gated_clk(cfg_read_clk)
  );

  always_ff @(posedge cfg_read_clk) begin
    cfg_read_data <= table_read_data[cfg_table_access];
  end

endmodule
