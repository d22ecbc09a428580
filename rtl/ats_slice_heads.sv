// Per-queue head state and the F stage.
// Each queue keeps its group time, which is also its head's eligibility time, and its head descriptor
// behind its own clock gate. The gate opens for every R4 evaluation of the queue, pass or discard, and a
// discard writes the old group time back, so only head_valid and the age bits see the decision. F registers
// a sticky eligible flag per queue, cleared by the grant on the same edge as head_valid, so a head is never
// granted twice.
module ats_slice_heads
  import ats_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [TIME_BITS-1:0]      now_class [CLASSES],
  input  logic                      epoch,

  input  logic                      select_valid,
  input  logic [QUEUE_BITS-1:0]     select_queue,
  input  logic                      load_pass,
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

  localparam int LB = TIME_BITS - 1;

  // head_time <= now, as the sign of (head_time - now - 1). The carry from the low bits is written as
  // a tree of (greater, equal) pairs, because a plain compare came out as a ripple chain that missed
  // the cycle once placed.
  function automatic logic not_after(input logic [TIME_BITS-1:0] head, input logic [TIME_BITS-1:0] current);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = '0;
    equal = '1;
    for (int i = 0; i < LB; i++) begin
      greater[i] = head[i] & ~current[i];
      equal[i] = ~(head[i] ^ current[i]);
    end
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i + width < 64; i = i + 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return !(head[LB] ^ current[LB] ^ greater[0]);
  endfunction

  logic [QUEUES-1:0]         load_select;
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

    // The gate's clock arrives well ahead of the registers' clock, so its enable is a register
    // set at the end of R3, with no logic behind it.
    always_ff @(posedge clk) begin
      load_select[q] <= select_valid && (select_queue == QUEUE_BITS'(q));
    end

    ats_clock_gate u_gate (
      .clk(clk),
      .enable(load_select[q]),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      time_register <= load_time;
      desc_register <= load_desc;
    end

    assign head_time[q] = time_register;
    assign head_desc[q] = desc_register;
    assign due[q] = not_after(time_register, now_class[q / INGRESS_PORTS]);
  end

  assign load = load_select & {QUEUES{load_pass}};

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
