// Regulator slice for one egress port.
module ats_slice
  import ats_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    lane_valid,
  input  logic [QUEUE_BITS-1:0]   lane_queue,
  input  logic [ENTRY_BITS-1:0]   lane_entry,
  input  logic [TIME_BITS-1:0]    lane_now,

  output logic                    rel_valid,
  output logic [DESC_BITS-1:0]    rel_desc,
  input  logic [CLASSES-1:0]      rel_credit,

  output logic                    drop_valid,
  output logic [DESC_BITS-1:0]    drop_desc,
  output logic                    drop_residence_valid,
  output logic [DESC_BITS-1:0]    drop_residence_desc,

  output logic                    evt_pass,
  output logic [1:0]              evt_discard,

  input  logic [7:0]              ctrl
);

endmodule
