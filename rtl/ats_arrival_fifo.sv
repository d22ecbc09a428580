// Input FIFO of one arrival lane, in flops with one clock gate per entry.
// The head is read through a plain multiplexer so that the lookup can use it in
// the cycle it leaves. A push into a full FIFO is ignored, which only happens
// when the sender breaks its credit count.
module ats_arrival_fifo
  import ats_pkg::*;
#(
  parameter int DATA_BITS = DESC_BITS + STAMP_BITS
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [DATA_BITS-1:0] push_data,

  input  logic                 pop,
  output logic                 not_empty,
  output logic [DATA_BITS-1:0] head
);

  localparam int DEPTH = ARRIVAL_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic                    write;
  logic                    read;

  assign full = (count == (POINTER_BITS+1)'(DEPTH));
  assign not_empty = (count != '0);
  assign write = push && !full;
  assign read = pop && not_empty;

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(read);
    end
  end

  // entries
  logic [DATA_BITS-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] data;

    ats_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_pointer == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  assign head = entries[read_pointer];

endmodule
