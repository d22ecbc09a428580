// Eligibility recompute engine, stages R2 to R5.
// R2 decodes the head entry, rebuilds its arrival time from now and issues the flow-state read. R3 adds the
// bucket-empty time to the length-recovery duration and builds every other candidate that R4 may pick, so
// that R4 is left with modular compares and muxes: eligibility time, the discard decision and the new
// bucket-empty time. R4 loads the head registers of the queue that R3 selected, and the flow-state write
// and any discard follow in R5.
module ats_recompute
  import ats_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [TIME_BITS-1:0]          now,
  input  logic                          epoch,

  input  logic                          fetch_valid,
  input  logic [QUEUE_BITS-1:0]         fetch_queue,
  input  logic [SLOT_BITS-1:0]          fetch_slot,
  input  logic [ENTRY_BITS-1:0]         fetch_entry,
  input  logic [TIME_BITS-1:0]          group_time,
  input  logic                          group_valid,

  output logic                          select_valid,
  output logic [QUEUE_BITS-1:0]         select_queue,
  output logic                          load_pass,
  output logic [TIME_BITS-1:0]          load_time,
  output logic [HEAD_DESC_BITS-1:0]     load_desc,

  output logic                          discard_valid,
  output logic [QUEUE_BITS-1:0]         discard_queue,
  output logic [SLOT_BITS-1:0]          discard_slot,
  output logic [HEAD_DESC_BITS-1:0]     discard_desc
);

  localparam int XB = EXTENDED_TIME_BITS;
  localparam int FB = FRACTION_BITS;

  // modular order: a is later than b when (a - b) mod 2^N lies in (0, 2^(N-1))
  function automatic logic later_time(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return !difference[TIME_BITS-1] && (a != b);
  endfunction

  function automatic logic later_extended(input logic [XB-1:0] a, input logic [XB-1:0] b);
    logic [XB-1:0] difference;
    difference = a - b;
    return !difference[XB-1] && (a != b);
  endfunction

  // R2: entry fields
  logic [STAMP_BITS-1:0]     stamp;
  logic [FLOW_BITS-1:0]      flow;
  logic [4:0]                lrd_exponent;
  logic [LRD_FRACTION_BITS-1:0] lrd_fraction;
  logic [4:0]                etf_exponent;
  logic [ETF_FRACTION_BITS-1:0] etf_fraction;
  logic [TIME_BITS-1:0]      lrd_value;
  logic [TIME_BITS-1:0]      etf_value;
  logic [TIME_BITS-1:0]      arrival;

  assign stamp = fetch_entry[ENTRY_STAMP_LSB +: STAMP_BITS];
  assign flow = fetch_entry[ENTRY_FLOW_LSB +: FLOW_BITS];
  assign lrd_exponent = fetch_entry[ENTRY_LRD_EXPONENT_LSB +: 5];
  assign lrd_fraction = fetch_entry[ENTRY_LRD_FRACTION_LSB +: LRD_FRACTION_BITS];
  assign etf_exponent = fetch_entry[ENTRY_ETF_EXPONENT_LSB +: 5];
  assign etf_fraction = fetch_entry[ENTRY_ETF_FRACTION_LSB +: ETF_FRACTION_BITS];

  // R2: durations in F16 units
  always_comb begin
    if (lrd_exponent == 5'd0) begin
      lrd_value = TIME_BITS'(lrd_fraction) << LRD_SCALE;
    end else begin
      lrd_value = (TIME_BITS'({1'b1, lrd_fraction}) << (lrd_exponent - 5'd1)) << LRD_SCALE;
    end
    if (etf_exponent == 5'd0) begin
      etf_value = TIME_BITS'(etf_fraction) << ETF_SCALE;
    end else begin
      etf_value = (TIME_BITS'({1'b1, etf_fraction}) << (etf_exponent - 5'd1)) << ETF_SCALE;
    end
  end

  // R2: arrival time, the latest time not after now with the stamp's low bits
  logic [TIME_BITS-STAMP_BITS-1:0] now_high;

  assign now_high = now[TIME_BITS-1:STAMP_BITS];

  always_comb begin
    if (stamp <= now[STAMP_BITS-1:0]) begin
      arrival = {now_high, stamp};
    end else begin
      arrival = {now_high - 1'b1, stamp};
    end
  end

  // R2: flow-state read
  logic [FLOW_STATE_BANKS-1:0] state_read;
  logic [XB-1:0]               state_data [FLOW_STATE_BANKS];
  logic [FLOW_STATE_BANKS-1:0] state_write;

  logic                        r5_pass;
  logic [FLOW_BITS-1:0]        r5_flow;
  logic [XB-1:0]               r5_bucket;

  for (genvar b = 0; b < FLOW_STATE_BANKS; b++) begin : g_state
    assign state_read[b] = fetch_valid && (flow[FLOW_BITS-1 -: 2] == 2'(b));
    assign state_write[b] = r5_pass && (r5_flow[FLOW_BITS-1 -: 2] == 2'(b));

    ats_regfile_128x64 u_state (
      .clk(clk),
      .read_enable(state_read[b]),
      .read_address(flow[FLOW_BITS-3:0]),
      .read_data(state_data[b]),
      .write_enable(state_write[b]),
      .write_address(r5_flow[FLOW_BITS-3:0]),
      .write_data(r5_bucket)
    );
  end

  // R3 registers
  logic                      r3_valid;
  logic [QUEUE_BITS-1:0]     r3_queue;
  logic [SLOT_BITS-1:0]      r3_slot;
  logic [HEAD_DESC_BITS-1:0] r3_desc;
  logic [TIME_BITS-1:0]      r3_lrd;
  logic [TIME_BITS-1:0]      r3_etf;
  logic                      r3_covers;
  logic [15:0]               r3_mrt;
  logic [TIME_BITS-1:0]      r3_arrival;
  logic [TIME_BITS-1:0]      r3_group;
  logic                      r3_group_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= fetch_valid;
    end
    r3_queue <= fetch_queue;
    r3_slot <= fetch_slot;
    r3_desc <= fetch_entry[ENTRY_FLOW_LSB +: HEAD_DESC_BITS];
    r3_lrd <= lrd_value;
    r3_etf <= etf_value;
    r3_covers <= fetch_entry[ENTRY_COVERS_BIT];
    r3_mrt <= fetch_entry[ENTRY_MRT_LSB +: 16];
    r3_arrival <= arrival;
    r3_group <= group_time;
    r3_group_valid <= group_valid;
  end

  // R3: flow age bits, set by every flow-state write, shifted at each epoch
  logic [FLOWS-1:0] flow_this;
  logic [FLOWS-1:0] flow_last;
  logic [FLOWS-1:0] flow_fresh;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (!rst_n) begin
        flow_this[f] <= 1'b0;
        flow_last[f] <= 1'b0;
      end else if (epoch) begin
        flow_this[f] <= r5_pass && (r5_flow == FLOW_BITS'(f));
        flow_last[f] <= flow_this[f];
      end else if (r5_pass && (r5_flow == FLOW_BITS'(f))) begin
        flow_this[f] <= 1'b1;
      end
    end
  end

  assign flow_fresh = flow_this | flow_last;

  // R3: bucket-empty time and the sums that do not need it
  logic [FLOW_BITS-1:0] r3_flow;
  logic [XB-1:0]        bucket;
  logic                 bucket_valid;
  logic [XB-1:0]        scheduler;
  logic [TIME_BITS-1:0] deadline;
  logic                 etf_borrow;
  logic [TIME_BITS-1:0] spread;
  logic                 keep_base;
  logic [XB-1:0]        arrival_extended;
  logic [XB-1:0]        group_extended;
  logic [XB-1:0]        arrival_candidate;
  logic [XB-1:0]        group_candidate;
  logic [TIME_BITS-1:0] surplus;
  logic                 group_after_arrival;

  assign r3_flow = r3_desc[FLOW_BITS-1:0];
  assign bucket = state_data[r3_flow[FLOW_BITS-1 -: 2]];
  assign bucket_valid = flow_fresh[r3_flow];
  assign scheduler = bucket + XB'(r3_lrd);
  assign deadline = r3_arrival + (TIME_BITS'(r3_mrt) << MRT_SCALE);

  // The covers bit makes the effective ETF max(ETF, LRD), so a head whose LRD exceeds ETF keeps its base
  // time as the candidate; without it the surplus LRD - ETF is added to the bucket. LRD equal to ETF gives
  // the same result either way, so the borrow of one subtraction decides both.
  assign {etf_borrow, spread} = {1'b0, r3_lrd} - {1'b0, r3_etf};
  assign keep_base = r3_covers && !etf_borrow;
  assign arrival_extended = {r3_arrival, FB'(0)};
  assign group_extended = {r3_group, FB'(0)};
  assign arrival_candidate = keep_base ? arrival_extended : arrival_extended + XB'(r3_lrd) - XB'(r3_etf);
  assign group_candidate = keep_base ? group_extended : group_extended + XB'(r3_lrd) - XB'(r3_etf);
  assign surplus = (!r3_covers && !etf_borrow) ? spread : '0;
  assign group_after_arrival = r3_group_valid && later_time(r3_group, r3_arrival);

  // R4 registers
  logic                      r4_valid;
  logic [QUEUE_BITS-1:0]     r4_queue;
  logic [SLOT_BITS-1:0]      r4_slot;
  logic [HEAD_DESC_BITS-1:0] r4_desc;
  logic [XB-1:0]             r4_scheduler;
  logic                      r4_bucket_valid;
  logic [TIME_BITS-1:0]      r4_deadline;
  logic [TIME_BITS-1:0]      r4_arrival;
  logic [TIME_BITS-1:0]      r4_group;
  logic                      r4_use_group;
  logic [XB-1:0]             r4_arrival_candidate;
  logic [XB-1:0]             r4_group_candidate;
  logic [TIME_BITS-1:0]      r4_surplus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
    r4_queue <= r3_queue;
    r4_slot <= r3_slot;
    r4_desc <= r3_desc;
    r4_scheduler <= scheduler;
    r4_bucket_valid <= bucket_valid;
    r4_deadline <= deadline;
    r4_arrival <= r3_arrival;
    r4_group <= r3_group;
    r4_use_group <= group_after_arrival;
    r4_arrival_candidate <= arrival_candidate;
    r4_group_candidate <= group_candidate;
    r4_surplus <= surplus;
  end

  // R4: compares, all from registers
  logic                 scheduler_after_arrival;
  logic                 scheduler_after_group;
  logic                 scheduler_late;
  logic                 group_late;
  logic                 arrival_candidate_after;
  logic                 group_candidate_after;
  logic [TIME_BITS-1:0] scheduler_ceiling;
  logic [XB-1:0]        scheduler_surplus;

  assign scheduler_after_arrival = later_extended(r4_scheduler, {r4_arrival, FB'(0)});
  assign scheduler_after_group = later_extended(r4_scheduler, {r4_group, FB'(0)});
  assign scheduler_late = later_extended(r4_scheduler, {r4_deadline, FB'(0)});
  assign group_late = later_time(r4_group, r4_deadline);
  assign arrival_candidate_after = later_extended(r4_arrival_candidate, r4_scheduler);
  assign group_candidate_after = later_extended(r4_group_candidate, r4_scheduler);
  assign scheduler_ceiling = r4_scheduler[XB-1:FB] + TIME_BITS'(r4_scheduler[FB-1:0] != '0);
  assign scheduler_surplus = r4_scheduler + XB'(r4_surplus);

  // R4: eligibility time, discard and new bucket-empty time
  logic          use_scheduler;
  logic          late;
  logic [XB-1:0] bucket_next;

  // The head registers load on a discard too, so a late head writes the group time back unchanged.
  always_comb begin
    use_scheduler = r4_bucket_valid && (r4_use_group ? scheduler_after_group : scheduler_after_arrival);

    if (use_scheduler) begin
      load_time = scheduler_late ? r4_group : scheduler_ceiling;
      late = scheduler_late;
    end else if (r4_use_group) begin
      load_time = r4_group;
      late = group_late;
    end else begin
      load_time = r4_arrival;
      late = 1'b0;
    end

    if (!r4_bucket_valid) begin
      bucket_next = r4_use_group ? r4_group_candidate : r4_arrival_candidate;
    end else if (use_scheduler) begin
      bucket_next = scheduler_surplus;
    end else if (r4_use_group) begin
      bucket_next = group_candidate_after ? r4_group_candidate : r4_scheduler;
    end else begin
      bucket_next = arrival_candidate_after ? r4_arrival_candidate : r4_scheduler;
    end
  end

  assign select_valid = r3_valid;
  assign select_queue = r3_queue;
  assign load_pass = r4_valid && !late;
  assign load_desc = r4_desc;

  // R5 registers
  logic r5_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_pass <= 1'b0;
      r5_discard <= 1'b0;
    end else begin
      r5_pass <= r4_valid && !late;
      r5_discard <= r4_valid && late;
    end
    r5_flow <= r4_desc[FLOW_BITS-1:0];
    r5_bucket <= bucket_next;
    discard_queue <= r4_queue;
    discard_slot <= r4_slot;
    discard_desc <= r4_desc;
  end

  assign discard_valid = r5_discard;

endmodule
