// 64-bit event counter with a snapshot of the high word.
// The low word adds the event count each cycle and its carry goes into the high
// word one cycle later, so neither add is wider than 32 bits. The count at any
// cycle is {high + carry, low}, and a snapshot stores high + carry, which is the
// high word's next value, so a snapshot always matches the low word read with it.
module ats_counter64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [1:0]  increment,
  input  logic        snapshot,
  output logic [31:0] low,
  output logic [31:0] high_snapshot
);

  logic [32:0] low_sum;
  logic        carry;
  logic [31:0] high;
  logic [31:0] high_next;

  assign low_sum = {1'b0, low} + 33'(increment);
  assign high_next = high + 32'(carry);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low <= '0;
      carry <= 1'b0;
      high <= '0;
    end else begin
      low <= low_sum[31:0];
      carry <= low_sum[32];
      high <= high_next;
    end
  end

  // snapshot, cleared by reset
  logic snapshot_clk;

  ats_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot || !reset_n),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!reset_n) begin
      high_snapshot <= '0;
    end else begin
      high_snapshot <= high_next;
    end
  end

endmodule
