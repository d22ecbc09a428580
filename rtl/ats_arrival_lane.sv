// One arrival lane: input FIFO, flow-table lookup and duration precompute.
// The FIFO head is looked up in one of the lane's two tables (flow bit 8) in the
// cycle it leaves, unless a configuration access holds that table, and each
// departure returns a credit. The reciprocal's mantissa then feeds two multipliers
// split over A3 and A4, A4 also shifts the sums by the reciprocal's exponent, and A5
// encodes the products into the queue entry's formats.
module ats_arrival_lane
  import ats_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [DESC_BITS-1:0]  in_desc,
  input  logic [STAMP_BITS-1:0] in_stamp,
  output logic                  credit,

  input  logic                  cfg_select,
  input  logic                  cfg_write,
  input  logic                  cfg_side,
  input  logic [7:0]            cfg_address,
  input  logic [63:0]           cfg_write_data,
  output logic [63:0]           table0_read_data,
  output logic [63:0]           table1_read_data,

  output logic                  out_valid,
  output logic [QUEUE_BITS-1:0] out_queue,
  output logic [ENTRY_BITS-1:0] out_entry
);

  localparam int RECORD_BITS = DESC_BITS + STAMP_BITS;
  localparam int INGRESS_BITS = $clog2(INGRESS_PORTS);
  localparam int LENGTH_BITS = DESC_BUFFER_LSB - DESC_LENGTH_LSB;
  localparam int LENGTH_SPLIT = LENGTH_BITS / 2;
  localparam int BURST_SPLIT = 8;
  localparam int MANTISSA_BITS = RECIPROCAL_MANTISSA_BITS;
  localparam int EXTRA_BITS = RECIPROCAL_FRACTION_BITS - FRACTION_BITS;
  localparam int SHIFT_MAX = (1 << RECIPROCAL_EXPONENT_BITS) - 1;
  localparam int LRD_SUM_BITS = LENGTH_BITS + MANTISSA_BITS;
  localparam int ETF_SUM_BITS = 16 + MANTISSA_BITS;
  localparam int LRD_BITS = LRD_SUM_BITS + SHIFT_MAX - EXTRA_BITS;
  localparam int ETF_BITS = ETF_SUM_BITS + SHIFT_MAX - EXTRA_BITS;

  // A0 input FIFO
  logic                   head_ready;
  logic [RECORD_BITS-1:0] head;
  logic                   head_side;
  logic                   pop;

  ats_arrival_fifo u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(in_valid),
    .push_data({in_stamp, in_desc}),
    .pop(pop),
    .not_empty(head_ready),
    .head(head)
  );

  // A1 lookup; a configuration access on the same table goes first
  assign head_side = head[DESC_FLOW_LSB + 8];
  assign pop = head_ready && !(cfg_select && (cfg_side == head_side));

  logic [63:0] table_read_data [2];

  for (genvar s = 0; s < 2; s++) begin : g_table
    logic cfg_here;
    logic lookup_here;

    assign cfg_here = cfg_select && (cfg_side == 1'(s));
    assign lookup_here = pop && (head_side == 1'(s));

    ats_ram_256x64 u_table (
      .clk(clk),
      .enable(cfg_here || lookup_here),
      .write_enable(cfg_here && cfg_write),
      .address(cfg_here ? cfg_address : head[DESC_FLOW_LSB +: 8]),
      .write_data(cfg_write_data),
      .read_data(table_read_data[s])
    );
  end

  assign table0_read_data = table_read_data[0];
  assign table1_read_data = table_read_data[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // A1 descriptor held during the table read
  logic                  a2_valid;
  logic [DESC_BITS-1:0]  a2_desc;
  logic [STAMP_BITS-1:0] a2_stamp;
  logic                  a2_clk;

  ats_clock_gate u_a2_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_desc <= head[DESC_BITS-1:0];
    a2_stamp <= head[DESC_BITS +: STAMP_BITS];
  end

  // A2 table word registered
  logic                  a3_valid;
  logic [DESC_BITS-1:0]  a3_desc;
  logic [STAMP_BITS-1:0] a3_stamp;
  logic [63:0]           a3_word;
  logic                  a3_clk;

  ats_clock_gate u_a3_gate (
    .clk(clk),
    .enable(a2_valid),
    .scan_en(scan_en),
    .gated_clk(a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_desc <= a2_desc;
    a3_stamp <= a2_stamp;
    a3_word <= a2_desc[DESC_FLOW_LSB + 8] ? table_read_data[1] : table_read_data[0];
  end

  logic [MANTISSA_BITS-1:0]            mantissa;
  logic [RECIPROCAL_EXPONENT_BITS-1:0] exponent;
  logic [15:0]                         burst;
  logic [LENGTH_BITS-1:0]              length;

  // The reciprocal has an exponent of its own, so it keeps 24 significant bits at
  // 800 Gb/s. A fixed 16.16 reciprocal kept 14 there and ran flows up to 0.0095% slow.
  assign mantissa = a3_word[TABLE_RECIPROCAL_LSB +: MANTISSA_BITS];
  assign exponent = a3_word[TABLE_RECIPROCAL_LSB + MANTISSA_BITS +: RECIPROCAL_EXPONENT_BITS];
  assign burst = a3_word[TABLE_BURST_LSB +: 16];
  assign length = a3_desc[DESC_LENGTH_LSB +: LENGTH_BITS];

  // A3 partial products, each by one half of the short operand
  logic                                              a4_valid;
  logic [DESC_BITS-1:0]                              a4_desc;
  logic [STAMP_BITS-1:0]                             a4_stamp;
  logic [15:0]                                       a4_mrt;
  logic                                              a4_covers;
  logic [RECIPROCAL_EXPONENT_BITS-1:0]               a4_exponent;
  logic [LENGTH_SPLIT+MANTISSA_BITS-1:0]             a4_lrd_low;
  logic [LENGTH_BITS-LENGTH_SPLIT+MANTISSA_BITS-1:0] a4_lrd_high;
  logic [BURST_SPLIT+MANTISSA_BITS-1:0]              a4_etf_low;
  logic [16-BURST_SPLIT+MANTISSA_BITS-1:0]           a4_etf_high;
  logic                                              a4_clk;

  ats_clock_gate u_a4_gate (
    .clk(clk),
    .enable(a3_valid),
    .scan_en(scan_en),
    .gated_clk(a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    a4_desc <= a3_desc;
    a4_stamp <= a3_stamp;
    a4_mrt <= a3_word[TABLE_MRT_LSB +: 16];
    a4_covers <= (burst >= 16'(length));
    a4_exponent <= exponent;
    a4_lrd_low <= mantissa * length[LENGTH_SPLIT-1:0];
    a4_lrd_high <= mantissa * length[LENGTH_BITS-1:LENGTH_SPLIT];
    a4_etf_low <= mantissa * burst[BURST_SPLIT-1:0];
    a4_etf_high <= mantissa * burst[15:BURST_SPLIT];
  end

  // A4 products summed and shifted by the exponent
  logic [LRD_SUM_BITS-1:0]                     lrd_sum;
  logic [ETF_SUM_BITS-1:0]                     etf_sum;
  logic [LRD_SUM_BITS+SHIFT_MAX-1:0]           lrd_shifted;
  logic [ETF_SUM_BITS+SHIFT_MAX-1:0]           etf_shifted;

  assign lrd_sum = LRD_SUM_BITS'(a4_lrd_low) + (LRD_SUM_BITS'(a4_lrd_high) << LENGTH_SPLIT);
  assign etf_sum = ETF_SUM_BITS'(a4_etf_low) + (ETF_SUM_BITS'(a4_etf_high) << BURST_SPLIT);
  assign lrd_shifted = (LRD_SUM_BITS+SHIFT_MAX)'(lrd_sum) << a4_exponent;
  assign etf_shifted = (ETF_SUM_BITS+SHIFT_MAX)'(etf_sum) << a4_exponent;

  // The products carry 11 fraction bits below F16. LRD is kept in F15 units, so that its
  // largest exponent fits five bits, and the OR of the bits below rounds it up in A5. ETF
  // drops them with its scale, since it is rounded down.
  logic                            a5_valid;
  logic [DESC_BITS-1:0]            a5_desc;
  logic [STAMP_BITS-1:0]           a5_stamp;
  logic [15:0]                     a5_mrt;
  logic                            a5_covers;
  logic [LRD_BITS-LRD_SCALE-1:0]   a5_lrd_scaled;
  logic                            a5_lrd_below;
  logic [ETF_BITS-ETF_SCALE-1:0]   a5_etf_scaled;
  logic                            a5_clk;

  ats_clock_gate u_a5_gate (
    .clk(clk),
    .enable(a4_valid),
    .scan_en(scan_en),
    .gated_clk(a5_clk)
  );

  always_ff @(posedge a5_clk) begin
    a5_desc <= a4_desc;
    a5_stamp <= a4_stamp;
    a5_mrt <= a4_mrt;
    a5_covers <= a4_covers;
    a5_lrd_scaled <= lrd_shifted[EXTRA_BITS + LRD_SCALE +: LRD_BITS - LRD_SCALE];
    a5_lrd_below <= |lrd_shifted[EXTRA_BITS + LRD_SCALE - 1:0];
    a5_etf_scaled <= etf_shifted[EXTRA_BITS + ETF_SCALE +: ETF_BITS - ETF_SCALE];
  end

  // A5 duration formats
  logic [4:0]                   lrd_exponent;
  logic [LRD_FRACTION_BITS-1:0] lrd_fraction;
  logic [4:0]                   etf_exponent;
  logic [ETF_FRACTION_BITS-1:0] etf_fraction;

  ats_duration_encode #(
    .VALUE_BITS(LRD_BITS - LRD_SCALE),
    .FRACTION_BITS(LRD_FRACTION_BITS),
    .ROUND_UP(1'b1)
  ) u_lrd_encode (
    .value(a5_lrd_scaled),
    .below(a5_lrd_below),
    .exponent(lrd_exponent),
    .fraction(lrd_fraction)
  );

  ats_duration_encode #(
    .VALUE_BITS(ETF_BITS - ETF_SCALE),
    .FRACTION_BITS(ETF_FRACTION_BITS),
    .ROUND_UP(1'b0)
  ) u_etf_encode (
    .value(a5_etf_scaled),
    .below(1'b0),
    .exponent(etf_exponent),
    .fraction(etf_fraction)
  );

  // lane output register
  logic out_clk;

  ats_clock_gate u_out_gate (
    .clk(clk),
    .enable(a5_valid),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_queue <= {a5_desc[DESC_CLASS_LSB +: QUEUE_BITS-INGRESS_BITS], a5_desc[DESC_PORT_LSB +: INGRESS_BITS]};
    out_entry <= {a5_desc[DESC_BITS-1:DESC_FLOW_LSB], a5_stamp, lrd_exponent, lrd_fraction, a5_covers,
                  etf_exponent, etf_fraction, a5_mrt};
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      a2_valid <= pop;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      out_valid <= a5_valid;
    end
  end

endmodule
