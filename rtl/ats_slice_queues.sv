// Queue pointers and counts, enqueue, and the R1 read issue.
// Enqueue writes a lane entry to its queue's SRAM pair, or drops it when the port is disabled or the queue
// holds QUEUE_DEPTH; an entry that becomes a queue's head goes to the pending list. In R1 the released queue's
// successor, if any, owns the read port; otherwise the pending list's oldest queue gets it. A release in R1
// and a residence discard in R5 each retire the queue's head. The selector's withhold reads, for each queue,
// whether it will have a successor at the start of the next cycle, when a grant of this cycle reaches R1.
module ats_slice_queues
  import ats_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            enable,

  input  logic                            in_valid,
  input  logic [QUEUE_BITS-1:0]           in_queue,
  input  logic [HEAD_DESC_BITS-1:0]       in_desc,

  output logic [CLASSES-1:0]              bank_write,
  output logic [PORT_BITS+SLOT_BITS-1:0]  write_address,
  output logic                            drop,
  output logic [DESC_BITS-1:0]            drop_desc,
  output logic                            new_head,
  output logic [QUEUE_BITS+SLOT_BITS-1:0] new_head_entry,

  input  logic                            release_valid,
  input  logic [QUEUE_BITS-1:0]           release_queue,
  input  logic [QUEUES-1:0]               release_select,
  output logic [QUEUES-1:0]               has_successor,
  output logic [QUEUES-1:0]               successor_next,

  input  logic                            discard_valid,
  input  logic [QUEUE_BITS-1:0]           discard_queue,
  input  logic [SLOT_BITS-1:0]            discard_slot,
  output logic                            discard_successor,
  output logic [QUEUE_BITS+SLOT_BITS-1:0] discard_successor_entry,

  input  logic                            pending_nonempty,
  input  logic [QUEUE_BITS+SLOT_BITS-1:0] pending_head,
  output logic                            pending_pop,

  output logic [CLASSES-1:0]              bank_read,
  output logic [PORT_BITS+SLOT_BITS-1:0]  read_address,
  output logic                            fetch_valid,
  output logic [CLASSES-1:0]              fetch_bank,
  output logic [QUEUE_BITS-1:0]           fetch_queue,
  output logic [SLOT_BITS-1:0]            fetch_slot
);

  localparam int CB = QUEUE_BITS - PORT_BITS;
  localparam int NB = $clog2(QUEUE_DEPTH + 1);

  logic [NB-1:0]        count [QUEUES];
  logic [SLOT_BITS-1:0] read_slot [QUEUES];
  logic [QUEUES-1:0]    increment;
  logic [QUEUES-1:0]    retire;

  // QUEUE_DEPTH is a power of two, so the count's top bit alone marks a full queue
  logic [QUEUES-1:0] full;

  for (genvar q = 0; q < QUEUES; q++) begin : g_successor
    assign has_successor[q] = count[q] > NB'(1);
    assign full[q] = count[q][NB-1];
    // as R1 will see it: two or more entries, or one and an entry accepted to the queue in this cycle
    assign successor_next[q] = has_successor[q]
                            || ((count[q] == NB'(1)) && in_valid && enable && (in_queue == QUEUE_BITS'(q)));
  end

  // enqueue
  logic [NB-1:0]        in_count;
  logic [SLOT_BITS-1:0] in_slot;
  logic                 accept;
  logic                 in_retire;

  assign in_count = count[in_queue];
  assign in_slot = read_slot[in_queue] + SLOT_BITS'(in_count);
  assign accept = in_valid && enable && !full[in_queue];
  assign drop = in_valid && !accept;
  assign drop_desc = {in_desc, in_queue[PORT_BITS-1:0], CLASS_BITS'(in_queue[QUEUE_BITS-1:PORT_BITS])};

  for (genvar b = 0; b < CLASSES; b++) begin : g_write
    assign bank_write[b] = accept && (in_queue[QUEUE_BITS-1:PORT_BITS] == CB'(b));
  end

  assign write_address = {in_queue[PORT_BITS-1:0], in_slot};

  // An entry becomes the head when its queue is empty after this cycle's retirement, so a release or
  // discard of the only entry in the same cycle still sends the new one to the pending list.
  assign in_retire = (release_valid && (release_queue == in_queue))
                  || (discard_valid && (discard_queue == in_queue));
  assign new_head = accept && ((in_count == '0) || ((in_count == NB'(1)) && in_retire));
  assign new_head_entry = {in_queue, in_slot};

  // discard successor
  assign discard_successor = discard_valid && has_successor[discard_queue];
  assign discard_successor_entry = {discard_queue, discard_slot + 1'b1};

  // counts and read pointers
  // Each queue tests its own count for full, so the shared count mux stays off the update path.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      increment[q] = in_valid && enable && (in_queue == QUEUE_BITS'(q)) && !full[q];
      retire[q] = release_select[q] || (discard_valid && (discard_queue == QUEUE_BITS'(q)));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        count[q] <= '0;
        read_slot[q] <= '0;
      end else begin
        if (increment[q] && !retire[q]) begin
          count[q] <= count[q] + 1'b1;
        end else if (!increment[q] && retire[q]) begin
          count[q] <= count[q] - 1'b1;
        end
        if (retire[q]) begin
          read_slot[q] <= read_slot[q] + 1'b1;
        end
      end
    end
  end

  // R1: successor of the released head, else the oldest pending head
  logic                  successor;
  logic [SLOT_BITS-1:0]  successor_slot;
  logic                  issue;
  logic [QUEUE_BITS-1:0] issue_queue;
  logic [SLOT_BITS-1:0]  issue_slot;

  always_comb begin
    successor = 1'b0;
    successor_slot = '0;
    for (int q = 0; q < QUEUES; q++) begin
      successor = successor | (release_select[q] & has_successor[q]);
      successor_slot = successor_slot | (read_slot[q] & {SLOT_BITS{release_select[q]}});
    end
    successor_slot = successor_slot + 1'b1;
  end

  assign pending_pop = !successor && pending_nonempty;
  assign issue = successor || pending_nonempty;
  assign issue_queue = successor ? release_queue : pending_head[SLOT_BITS +: QUEUE_BITS];
  assign issue_slot = successor ? successor_slot : pending_head[SLOT_BITS-1:0];

  for (genvar b = 0; b < CLASSES; b++) begin : g_read
    assign bank_read[b] = issue && (issue_queue[QUEUE_BITS-1:PORT_BITS] == CB'(b));
  end

  assign read_address = {issue_queue[PORT_BITS-1:0], issue_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank <= '0;
    end else begin
      fetch_valid <= issue;
      fetch_bank <= bank_read;
    end
    fetch_queue <= issue_queue;
    fetch_slot <= issue_slot;
  end

endmodule
