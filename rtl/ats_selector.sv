// Release selector, stage S.
// Every class picks one eligible queue round-robin over its ingress ports from its own pointer, and the highest
// class that has a pick and enough credits wins. When the pending list has starved, the grant would go to a
// queue that has a successor in R1 (two or more entries, or one and an entry enqueued to it in this cycle), and
// no grant was withheld in the last WITHHOLD_SPACING cycles, the grant is withheld so that R1 has a free slot
// for the pending list. The grant is registered for R1 as a queue number and a
// one-hot select.
module ats_selector
  import ats_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [QUEUES-1:0]       eligible,
  input  logic [QUEUES-1:0]       successor_next,
  input  logic                    starved,
  input  logic [CLASSES-1:0]      credit_pulse,

  output logic [QUEUES-1:0]       grant,

  output logic                    release_valid,
  output logic [QUEUE_BITS-1:0]   release_queue,
  output logic [QUEUES-1:0]       release_select
);

  localparam int CB = QUEUE_BITS - PORT_BITS;

  logic [CREDIT_BITS-1:0]   credit [CLASSES];
  logic [PORT_BITS-1:0]     pointer [CLASSES];
  logic [INGRESS_PORTS-1:0] pick [CLASSES];
  logic [PORT_BITS-1:0]     pick_port [CLASSES];
  logic [CLASSES-1:0]       class_ready;
  logic [CLASSES-1:0]       class_successor;

  // round-robin pick inside each class
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [INGRESS_PORTS-1:0] request;
    logic [INGRESS_PORTS-1:0] upper;
    logic [INGRESS_PORTS-1:0] candidates;

    assign request = eligible[c*INGRESS_PORTS +: INGRESS_PORTS];
    assign upper = request & ~((INGRESS_PORTS'(1) << pointer[c]) - INGRESS_PORTS'(1));
    assign candidates = (upper != '0) ? upper : request;
    assign pick[c] = candidates & (~candidates + INGRESS_PORTS'(1));

    always_comb begin
      pick_port[c] = '0;
      for (int p = 0; p < INGRESS_PORTS; p++) begin
        if (pick[c][p]) begin
          pick_port[c] = PORT_BITS'(p);
        end
      end
    end

    assign class_ready[c] = (request != '0) && (credit[c] >= CREDIT_BITS'(RELEASE_THRESHOLD));
    assign class_successor[c] = (pick[c] & successor_next[c*INGRESS_PORTS +: INGRESS_PORTS]) != '0;
  end

  // class priority, highest first
  logic [CLASSES-1:0] winner;
  logic [CB-1:0]      winner_class;
  logic               any_ready;

  always_comb begin
    winner = '0;
    winner_class = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (class_ready[c]) begin
        winner = CLASSES'(1) << c;
        winner_class = CB'(c);
      end
    end
  end

  assign any_ready = class_ready != '0;

  // withhold rule
  logic [$clog2(WITHHOLD_SPACING)-1:0] withhold_wait;
  logic                                withhold;
  logic                                grant_valid;

  assign withhold = starved && (withhold_wait == '0) && any_ready && ((winner & class_successor) != '0);
  assign grant_valid = any_ready && !withhold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withhold_wait <= '0;
    end else if (withhold) begin
      withhold_wait <= '1;
    end else if (withhold_wait != '0) begin
      withhold_wait <= withhold_wait - 1'b1;
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_grant
    assign grant[c*INGRESS_PORTS +: INGRESS_PORTS] = pick[c] & {INGRESS_PORTS{grant_valid && winner[c]}};
  end

  // credits and pointers
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (!rst_n) begin
        credit[c] <= CREDIT_BITS'(RELEASE_CREDITS);
        pointer[c] <= '0;
      end else begin
        if (grant_valid && winner[c] && !credit_pulse[c]) begin
          credit[c] <= credit[c] - 1'b1;
        end else if (!(grant_valid && winner[c]) && credit_pulse[c] && (credit[c] != '1)) begin
          credit[c] <= credit[c] + 1'b1;
        end
        if (grant_valid && winner[c]) begin
          pointer[c] <= pick_port[c] + 1'b1;
        end
      end
    end
  end

  // grant register for R1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_select <= '0;
    end else begin
      release_valid <= grant_valid;
      release_select <= grant;
    end
    release_queue <= {winner_class, pick_port[winner_class]};
  end

endmodule
