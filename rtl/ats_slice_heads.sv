// Per-queue head state and the F stage.
// Each queue keeps its group time and head descriptor behind its own clock gate, which opens only when R4
// loads that queue. The group time is also the head's eligibility time, because R4 writes both as ceil(ET).
// F registers a sticky eligible flag per queue from head_valid and one compare of the time against now; the
// grant clears the flag and head_valid on the same edge, so a head is never granted twice.
module ats_slice_heads
  import ats_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [TIME_BITS-1:0]      now,
  input  logic                      epoch,

  input  logic                      load_valid,
  input  logic [QUEUE_BITS-1:0]     load_queue,
  input  logic [TIME_BITS-1:0]      load_time,
  input  logic [HEAD_DESC_BITS-1:0] load_desc,

  input  logic [QUEUES-1:0]         grant,
  output logic [QUEUES-1:0]         eligible,

  input  logic [QUEUES-1:0]         release_select,
  output logic [HEAD_DESC_BITS-1:0] release_desc,

  input  logic [QUEUE_BITS-1:0]     group_queue,
  output logic [TIME_BITS-1:0]      group_time,
  output logic                      group_valid
);

  logic [QUEUES-1:0]         load;
  logic [TIME_BITS-1:0]      head_time [QUEUES];
  logic [HEAD_DESC_BITS-1:0] head_desc [QUEUES];
  logic [QUEUES-1:0]         head_valid;
  logic [QUEUES-1:0]         due;
  logic [QUEUES-1:0]         age_this;
  logic [QUEUES-1:0]         age_last;

  // head registers, one clock gate a queue
  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    logic                      head_clk;
    logic [TIME_BITS-1:0]      time_register;
    logic [HEAD_DESC_BITS-1:0] desc_register;

    assign load[q] = load_valid && (load_queue == QUEUE_BITS'(q));

    ats_clock_gate u_gate (
      .clk(clk),
      .enable(load[q]),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      time_register <= load_time;
      desc_register <= load_desc;
    end

    assign head_time[q] = time_register;
    assign head_desc[q] = desc_register;

    // head_time <= now, as the sign of (head_time - now - 1)
    assign due[q] = !(head_time[q][TIME_BITS-1] ^ now[TIME_BITS-1]
                      ^ (head_time[q][TIME_BITS-2:0] > now[TIME_BITS-2:0]));
  end

  // head-valid and sticky eligible flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      eligible <= '0;
    end else begin
      head_valid <= (head_valid & ~grant) | load;
      eligible <= head_valid & (eligible | due) & ~grant;
    end
  end

  // group-time age bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_this <= '0;
      age_last <= '0;
    end else if (epoch) begin
      age_this <= load;
      age_last <= age_this;
    end else begin
      age_this <= age_this | load;
    end
  end

  // R1 release descriptor
  always_comb begin
    release_desc = '0;
    for (int q = 0; q < QUEUES; q++) begin
      release_desc = release_desc | (head_desc[q] & {HEAD_DESC_BITS{release_select[q]}});
    end
  end

  // R2 group time
  assign group_time = head_time[group_queue];
  assign group_valid = age_this[group_queue] || age_last[group_queue];

endmodule
