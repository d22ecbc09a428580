// Floating-point encoder for the durations of a queue entry.
// A value below 2^FRACTION_BITS is kept exactly with exponent 0. A larger value
// is normalized by its leading one, which becomes the hidden bit, and the next
// FRACTION_BITS bits are kept with exponent = MSB index - FRACTION_BITS + 1. With
// ROUND_UP set, any dropped bit, or a set `below` flag for bits already cut off
// beneath the value, rounds the fraction up, and a carry out of the fraction moves
// to the exponent, so the decoded value is never below the input.
module ats_duration_encode #(
  parameter int VALUE_BITS = 46,
  parameter int FRACTION_BITS = 16,
  parameter bit ROUND_UP = 1'b1
) (
  input  logic [VALUE_BITS-1:0]    value,
  input  logic                     below,
  output logic [4:0]               exponent,
  output logic [FRACTION_BITS-1:0] fraction
);

  localparam int SHIFT_BITS = $clog2(VALUE_BITS);
  localparam int DROPPED_BITS = VALUE_BITS - 1 - FRACTION_BITS;

  // leading zeros
  logic [SHIFT_BITS-1:0] leading_zeros;

  always_comb begin
    leading_zeros = '0;
    for (int i = 0; i < VALUE_BITS; i++) begin
      if (value[i]) begin
        leading_zeros = SHIFT_BITS'(VALUE_BITS - 1 - i);
      end
    end
  end

  // normalize
  logic [VALUE_BITS-2:0]    normalized;
  logic                     below_normal;
  logic [FRACTION_BITS-1:0] mantissa;
  logic                     sticky;
  logic [4:0]               exponent_normal;

  assign normalized = (VALUE_BITS-1)'(value << leading_zeros);
  assign below_normal = (value[VALUE_BITS-1:FRACTION_BITS] == '0);
  assign mantissa = normalized[VALUE_BITS-2 -: FRACTION_BITS];
  assign sticky = |normalized[DROPPED_BITS-1:0];
  assign exponent_normal = 5'(VALUE_BITS - FRACTION_BITS) - 5'(leading_zeros);

  // round
  always_comb begin
    if (below_normal && ROUND_UP && below) begin
      exponent = 5'(&value[FRACTION_BITS-1:0]);
      fraction = value[FRACTION_BITS-1:0] + 1'b1;
    end else if (below_normal) begin
      exponent = '0;
      fraction = value[FRACTION_BITS-1:0];
    end else if (ROUND_UP && (sticky || below)) begin
      exponent = exponent_normal + 5'(&mantissa);
      fraction = mantissa + 1'b1;
    end else begin
      exponent = exponent_normal;
      fraction = mantissa;
    end
  end

endmodule
