// Reference arithmetic of the queue-entry formats and the recompute stage

typedef struct packed {
  logic [4:0]  lrd_exponent;
  logic [13:0] lrd_fraction;
  logic        covers;
  logic [4:0]  etf_exponent;
  logic [6:0]  etf_fraction;
  logic [15:0] mrt;
} durations_t;

typedef struct packed {
  logic [47:0] arrival;
  logic [63:0] eligibility;
  logic        discard;
  logic [47:0] head_time;
  logic [63:0] bucket_empty;
} evaluation_t;

function automatic int msb_index(input logic [63:0] value);
  int index;
  index = -1;
  for (int i = 0; i < 64; i++) begin
    if (value[i]) begin
      index = i;
    end
  end
  return index;
endfunction

// Flow-table reciprocal for a number of units per byte with the given fraction bits (at
// most 27), rounded up, with the smallest exponent whose mantissa fits 28 bits
function automatic logic [31:0] reciprocal_word(input logic [63:0] per_byte, input int fraction_bits);
  logic [63:0] value;
  logic [63:0] mantissa;
  value = per_byte << (27 - fraction_bits);
  for (int shift = 0; shift < 16; shift++) begin
    mantissa = (value + (64'd1 << shift) - 64'd1) >> shift;
    if (mantissa < 64'h1000_0000) begin
      return {4'(shift), mantissa[27:0]};
    end
  end
  return 32'hFFFF_FFFF;
endfunction

function automatic durations_t encode(input logic [13:0] length, input logic [63:0] word);
  durations_t result;
  logic [3:0]  shift;
  logic [63:0] reciprocal;
  logic [15:0] burst;
  logic [63:0] exact;
  logic [63:0] product;
  logic        below;
  logic [63:0] scaled;
  logic [15:0] mantissa;
  int msb;

  // units per byte with 27 fraction bits
  shift = word[63:60];
  reciprocal = 64'(word[59:32]) << shift;
  burst = word[31:16];
  result.mrt = word[15:0];
  result.covers = (burst >= {2'b00, length});

  // length-recovery duration in F15 units, rounded up to 15 significant bits
  exact = 64'(length) * reciprocal;
  product = exact >> 12;
  below = (exact[11:0] != 0);
  if (product < 64'h4000) begin
    result.lrd_exponent = 0;
    result.lrd_fraction = product[13:0];
    if (below) begin
      result.lrd_exponent = 5'(&product[13:0]);
      result.lrd_fraction = product[13:0] + 14'd1;
    end
  end else begin
    msb = msb_index(product);
    result.lrd_exponent = 5'(msb - 13);
    result.lrd_fraction = 14'(product >> (msb - 14));
    if (below || (product & ((64'd1 << (msb - 14)) - 1)) != 0) begin
      mantissa = {2'b01, result.lrd_fraction} + 16'd1;
      if (mantissa[15]) begin
        result.lrd_exponent = result.lrd_exponent + 5'd1;
        result.lrd_fraction = 0;
      end else begin
        result.lrd_fraction = mantissa[13:0];
      end
    end
  end

  // empty-to-full duration, rounded down to 8 significant bits
  scaled = (64'(burst) * reciprocal) >> (11 + ETF_SCALE);
  if (scaled < 64'd128) begin
    result.etf_exponent = 0;
    result.etf_fraction = scaled[6:0];
  end else begin
    msb = msb_index(scaled);
    result.etf_exponent = 5'(msb - 6);
    result.etf_fraction = 7'(scaled >> (msb - 7));
  end
  return result;
endfunction

function automatic logic [63:0] decode_lrd(input logic [4:0] exponent, input logic [13:0] fraction);
  logic [63:0] value;
  if (exponent == 0) begin
    value = 64'(fraction);
  end else begin
    value = 64'({1'b1, fraction}) << (exponent - 1);
  end
  return value << 1;
endfunction

function automatic logic [63:0] decode_etf(input logic [4:0] exponent, input logic [6:0] fraction);
  logic [63:0] value;
  if (exponent == 0) begin
    value = 64'(fraction);
  end else begin
    value = 64'({1'b1, fraction}) << (exponent - 1);
  end
  return value << ETF_SCALE;
endfunction

function automatic bit later48(input logic [47:0] a, input logic [47:0] b);
  logic [47:0] difference;
  difference = a - b;
  return (difference != 0) && !difference[47];
endfunction

function automatic bit later64(input logic [63:0] a, input logic [63:0] b);
  logic [63:0] difference;
  difference = a - b;
  return (difference != 0) && !difference[63];
endfunction

function automatic logic [63:0] max64(input logic [63:0] a, input logic [63:0] b);
  return later64(a, b) ? a : b;
endfunction

function automatic logic [47:0] rebuild_arrival(input logic [47:0] now, input logic [38:0] stamp);
  logic [38:0] age;
  age = now[38:0] - stamp;
  return now - 48'(age);
endfunction

function automatic evaluation_t evaluate(
  input logic [47:0] now,
  input logic [38:0] stamp,
  input durations_t  entry,
  input logic [47:0] group_time,
  input bit          group_valid,
  input logic [63:0] bucket_empty,
  input bit          bucket_valid
);
  evaluation_t result;
  logic [63:0] lrd;
  logic [63:0] etf;
  logic [63:0] emptied;
  logic [47:0] deadline;

  lrd = decode_lrd(entry.lrd_exponent, entry.lrd_fraction);
  etf = decode_etf(entry.etf_exponent, entry.etf_fraction);
  if (entry.covers && lrd > etf) begin
    etf = lrd;
  end

  result.arrival = rebuild_arrival(now, stamp);
  result.eligibility = {result.arrival, 16'h0000};
  if (group_valid) begin
    result.eligibility = max64(result.eligibility, {group_time, 16'h0000});
  end
  if (bucket_valid) begin
    result.eligibility = max64(result.eligibility, bucket_empty + lrd);
  end

  deadline = result.arrival + {22'd0, entry.mrt, 10'd0};
  result.discard = later64(result.eligibility, {deadline, 16'h0000});

  result.head_time = 48'((result.eligibility + 64'h0000_0000_0000_FFFF) >> 16);
  emptied = result.eligibility - etf;
  if (bucket_valid) begin
    emptied = max64(bucket_empty, emptied);
  end
  result.bucket_empty = lrd + emptied;
  return result;
endfunction
