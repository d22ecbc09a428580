// Arrival partition: four lanes with input FIFOs, stamping, flow-table lookup and
// duration precompute.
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

endmodule
