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

endmodule
