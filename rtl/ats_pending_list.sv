// Pending list of queues whose head waits for its first evaluation.
// A FIFO of {queue, slot} with two pushes and one pop a cycle; a queue is in it at most once, so it never
// holds more than QUEUES entries. It reports starved when it holds more entries than were pushed in the
// last PENDING_WAIT cycles, which means its oldest entry has waited at least that long. Pushes are
// registered first, so a queue shows up one cycle after its push.
module ats_pending_list
  import ats_pkg::*;
#(
  parameter int WIDTH = QUEUE_BITS + SLOT_BITS
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_first,
  input  logic [WIDTH-1:0] push_first_data,
  input  logic             push_second,
  input  logic [WIDTH-1:0] push_second_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             nonempty,
  output logic             starved
);

  localparam int DEPTH = QUEUES;
  localparam int PB = $clog2(DEPTH);

  // push registers
  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= push_first;
      second_valid <= push_second;
    end
    first_data <= push_first_data;
    second_data <= push_second_data;
  end

  logic [PB-1:0]    head;
  logic [PB-1:0]    tail;
  logic [PB-1:0]    second_tail;
  logic [PB:0]      count;
  logic [WIDTH-1:0] storage [DEPTH];

  assign second_tail = tail + PB'(first_valid);

  // storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_first;
    logic write_second;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_register;

    assign write_first = first_valid && (tail == PB'(i));
    assign write_second = second_valid && (second_tail == PB'(i));

    ats_clock_gate u_gate (
      .clk(clk),
      .enable(write_first || write_second),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= write_first ? first_data : second_data;
    end

    assign storage[i] = entry_register;
  end

  // pointers
  logic [1:0] push_count;

  assign push_count = 2'(first_valid) + 2'(second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + PB'(pop);
      tail <= tail + PB'(push_count);
      count <= count + (PB+1)'(push_count) - (PB+1)'(pop);
    end
  end

  assign head_data = storage[head];
  assign nonempty = count != '0;

  // pushes of the last PENDING_WAIT cycles
  logic [1:0]                         history [PENDING_WAIT];
  logic [$clog2(2*PENDING_WAIT+1)-1:0] recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PENDING_WAIT; i++) begin
        history[i] <= '0;
      end
      recent <= '0;
    end else begin
      history[0] <= push_count;
      for (int i = 1; i < PENDING_WAIT; i++) begin
        history[i] <= history[i-1];
      end
      recent <= recent + $bits(recent)'(push_count) - $bits(recent)'(history[PENDING_WAIT-1]);
    end
  end

  assign starved = count > (PB+1)'(recent);

endmodule
