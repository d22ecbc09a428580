// Shared sizes and field layouts of the ATS interleaved regulator
package ats_pkg;

  // sizing
  localparam int CLASSES = 8;
  localparam int PORTS = 4;
  localparam int INGRESS_PORTS = 16;
  localparam int QUEUES = INGRESS_PORTS * CLASSES;
  localparam int QUEUE_BITS = $clog2(QUEUES);
  localparam int CLASS_BITS = 3;
  localparam int QUEUE_DEPTH = 8;
  localparam int FLOWS = 512;

  // scan chains: three a slice, two in the arrival partition, one a clock in the top
  localparam int SLICE_CHAINS = 3;
  localparam int ARRIVAL_CHAINS = 2;
  localparam int SCAN_CHAINS = PORTS * SLICE_CHAINS + ARRIVAL_CHAINS + 2;

  // link sizes
  localparam int ARRIVAL_FIFO_DEPTH = 16;
  localparam int ARRIVAL_CREDITS = ARRIVAL_FIFO_DEPTH;
  localparam int RELEASE_CREDITS = 8;
  localparam int CREDIT_BITS = 4;
  localparam int RELEASE_THRESHOLD = 1;

  // time of day, in units of 1/16 ns
  localparam int TIME_BITS = 48;
  localparam int STAMP_BITS = 39;
  localparam int EPOCH_BIT = 45;

  // descriptor {buffer, length, flow, ingress_port, class}
  localparam int DESC_BITS = 48;
  localparam int DESC_CLASS_LSB = 0;
  localparam int DESC_PORT_LSB = 3;
  localparam int DESC_FLOW_LSB = 7;
  localparam int DESC_LENGTH_LSB = 16;
  localparam int DESC_BUFFER_LSB = 30;

  // flow-table word {reciprocal exponent, mantissa, burst, maximum residence}
  localparam int TABLE_MRT_LSB = 0;
  localparam int TABLE_BURST_LSB = 16;
  localparam int TABLE_RECIPROCAL_LSB = 32;
  localparam int RECIPROCAL_MANTISSA_BITS = 28;
  localparam int RECIPROCAL_EXPONENT_BITS = 4;
  localparam int RECIPROCAL_FRACTION_BITS = 27;

  // queue entry, 128 bits; word 0 is bits 63:0 and word 1 bits 127:64
  localparam int ENTRY_BITS = 128;
  localparam int ENTRY_MRT_LSB = 0;
  localparam int ENTRY_ETF_FRACTION_LSB = 16;
  localparam int ENTRY_ETF_EXPONENT_LSB = 23;
  localparam int ENTRY_COVERS_BIT = 28;
  localparam int ENTRY_LRD_FRACTION_LSB = 29;
  localparam int ENTRY_LRD_EXPONENT_LSB = 43;
  localparam int ENTRY_STAMP_LSB = 48;
  localparam int ENTRY_FLOW_LSB = 87;
  localparam int ENTRY_LENGTH_LSB = 96;
  localparam int ENTRY_BUFFER_LSB = 110;
  localparam int HEAD_DESC_BITS = 41;

  // durations
  localparam int FRACTION_BITS = 16;
  localparam int LRD_FRACTION_BITS = 14;
  localparam int LRD_SCALE = 1;
  localparam int ETF_FRACTION_BITS = 7;
  localparam int ETF_SCALE = 12;
  localparam int MRT_SCALE = 10;

  // regulator slice
  localparam int PORT_BITS = $clog2(INGRESS_PORTS);
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);
  localparam int FLOW_BITS = $clog2(FLOWS);
  localparam int FLOW_STATE_BANKS = 4;
  localparam int EXTENDED_TIME_BITS = TIME_BITS + FRACTION_BITS;
  localparam int PENDING_WAIT = 16;
  localparam int WITHHOLD_SPACING = 128;

endpackage
