// Test sequences of the ATS testbench

// reciprocals of 800, 768.011032262, 400, 100 and 1 Gb/s, 10 and 1.983036 Mb/s and one unit a byte
localparam logic [31:0] RECIPROCAL_800G = 32'h0147_AE15;
localparam logic [31:0] RECIPROCAL_768G = 32'h0155_5415;
localparam logic [31:0] RECIPROCAL_400G = 32'h028F_5C29;
localparam logic [31:0] RECIPROCAL_100G = 32'h0A3D_70A4;
localparam logic [31:0] RECIPROCAL_1G = 32'h7800_0000;
localparam logic [31:0] RECIPROCAL_10M = 32'hDC80_0000;
localparam logic [31:0] RECIPROCAL_1983K = 32'hFFC2_37DF;
localparam logic [31:0] RECIPROCAL_UNIT = 32'h0800_0000;
localparam logic [63:0] FAST_FLOW = {RECIPROCAL_800G, 16'hFFFF, 16'hFFFF};

function automatic int queue_index(input int class_number, input int ingress);
  return class_number * 16 + ingress;
endfunction

// Flow of queue q: both tables of the lane, and rates of 800, 400 and 200 Gb/s
function automatic int workload_flow(input int q);
  return q < QUEUES / 2 ? q : 256 + q;
endfunction

// Written one rate at a time, so that consecutive words share their upper half
task automatic configure_all_queues(input int p);
  for (int rate = 0; rate < 3; rate++) begin
    for (int q = rate; q < QUEUES; q += 3) begin
      table_set(p, workload_flow(q), {RECIPROCAL_800G << rate, 16'd4096, 16'hFFFF});
    end
  end
endtask

// Keeps a queue at the given number of descriptors, counting those on their way
task automatic top_up(input int p, input int q, input int flow, input int length,
                      input int depth);
  int queued;
  queued = live_in_queue(p, q);
  for (int i = 0; i < send_queue[p].size(); i++) begin
    if (queue_of(send_queue[p][i].desc) == q) begin
      queued++;
    end
  end
  if (queued < depth) begin
    send(p, q, flow, length);
  end
endtask

task automatic use_up_credits(input int p, input int class_number, input int first_flow);
  credit_hold[p][class_number] = 1'b1;
  for (int i = 0; i < RELEASE_CREDITS; i++) begin
    table_set(p, first_flow + i, FAST_FLOW);
  end
  for (int i = 0; i < RELEASE_CREDITS; i++) begin
    send(p, queue_index(class_number, 8 + i), first_flow + i, 64);
  end
  wait_cycles(80);
endtask

// ---------------------------------------------------------------------------
// Queue sweep. Without flows, every queue of every port discards for residence with a
// successor, fills past full, and releases with and without a successor. Each queue has a
// flow of its own whose maximum residence time is 0 and whose length-recovery duration is
// a fraction of a unit, so a frame passes when its flow was idle for a unit and is
// discarded behind a frame of the same unit, and with credits held a block of them fills
// the queue. With flows, the queues of ingress ports 0 to 3 take frames of a second flow
// instead, with length-recovery products from 2^6 to 2^46 and bursts below, at and
// above the frame length, so that both encoders run through their exponents. Queue q uses
// flows {q[0], 1, 1, q[6:1]} and {q[0], 1, 0, q[6:1]}, so each lane reads both of its
// tables at the same addresses. Each round runs the time of day at another speed, from
// 1/64 to 2^18 units a cycle, which moves the flows that are held for tens to hundreds of
// cycles.

localparam int SWEEP_BLOCK = 11;
localparam logic [63:0] DISCARD_WORD = {32'h0000_0800, 16'd0, 16'd0};

int sweep_length [PORTS][QUEUES];

function automatic int discard_flow(input int q);
  return (q % 2) * 256 + 192 + q / 2;
endfunction

function automatic int sweep_flow(input int q);
  return (q % 2) * 256 + 128 + q / 2;
endfunction

function automatic bit sweep_queue(input int q);
  return q % INGRESS_PORTS < 4;
endfunction

// Flows of ingress ports 0 and 1 hold their frames rather than discard them: their
// bursts stay within two frames and their maximum residence time is the longest.
function automatic logic [63:0] sweep_word(input int p, input int q);
  bit held;
  int length;
  int shift;
  int burst;
  int mrt;
  logic [63:0] product;
  logic [63:0] reciprocal;

  length = random_next() % 2 == 0 ? random_range(64, 1518) : random_range(1519, 16383);
  sweep_length[p][q] = length;
  held = q % INGRESS_PORTS < 2;
  shift = random_range(6, held ? 38 : 45);
  product = (64'd1 << shift) | (64'(random_next()) & ((64'd1 << shift) - 64'd1));
  reciprocal = product / 64'(length);
  if (reciprocal == 0) begin
    reciprocal = 1;
  end
  if (reciprocal > 64'hFFFF_FFFF) begin
    reciprocal = 64'hFFFF_FFFF;
  end
  case (random_next() % 4)
    0: burst = random_range(0, 63);
    1: burst = random_range(64, length - 1);
    2: burst = length;
    default: burst = random_range(length, held ? 2 * length : 65535);
  endcase
  if (burst > 65535) begin
    burst = 65535;
  end
  shift = random_range(0, 16);
  mrt = (1 << shift) - 1 + random_range(0, (1 << shift) - 1);
  if (mrt > 65535 || held) begin
    mrt = 65535;
  end
  return {reciprocal_word(reciprocal, 16), 16'(burst), 16'(mrt)};
endfunction

task automatic sweep_tables(input bit with_flows);
  for (int p = 0; p < PORTS; p++) begin
    set_ctrl(p, 8'h01);
    for (int q = 0; q < QUEUES && !with_flows; q++) begin
      table_set(p, discard_flow(q), DISCARD_WORD);
    end
  end
  for (int p = 0; p < PORTS && with_flows; p++) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (sweep_queue(q)) begin
        table_set(p, sweep_flow(q), sweep_word(p, q));
      end
    end
  end
endtask

// one frame into each queue of the given ingress ports, which leaves alone
task automatic sweep_lone(input int first, input int last);
  for (int c = 0; c < CLASSES; c++) begin
    for (int i = first; i <= last; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, queue_index(c, i), discard_flow(queue_index(c, i)), 64);
      end
    end
  end
endtask

// Rounds at 2^(4 r - 6) units a cycle for each r in the list
task automatic sweep_queues(input int rounds [$], input bit with_flows);
  int order [QUEUES];
  int missing;
  int numerator;
  int denominator;

  for (int p = 0; p < PORTS; p++) begin
    for (int q = 0; q < QUEUES; q++) begin
      reached_full[p][q] = 0;
      reached_successor[p][q] = 0;
      reached_alone[p][q] = 0;
      reached_discard[p][q] = 0;
    end
  end

  foreach (rounds[r]) begin
    if (rounds[r] < 2) begin
      numerator = 1;
      denominator = 64 >> (4 * rounds[r]);
    end else begin
      numerator = 4 << (4 * (rounds[r] - 2));
      denominator = 1;
    end
    // Each round starts on an epoch boundary, so that the upper bits of a held head's
    // eligibility time equal those of the time of day until it is due.
    tod_step({tod[47:45] + 3'd1, 45'd0} - tod);
    wait_cycles(tolerance_cycles + 8);
    $display("INFO sweep at %0d/%0d units a cycle from cycle %0d", numerator, denominator, cycle);
    tod_rate(numerator, denominator);

    // the credits of every class go to lone frames of ingress ports 0 to 7
    for (int p = 0; p < PORTS && !with_flows; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        credit_hold[p][c] = 1'b1;
      end
    end
    if (!with_flows) begin
      sweep_lone(0, USABLE_CREDITS - 1);
      wait_cycles(120);
    end

    // blocks fill every queue behind its held head
    for (int q = 0; q < QUEUES; q++) begin
      order[q] = q;
    end
    for (int q = QUEUES - 1; q > 0; q--) begin
      int other;
      int swap;
      other = random_range(0, q);
      swap = order[q];
      order[q] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < QUEUES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        int q;
        q = order[(i + 37 * p) % QUEUES];
        if (with_flows && !sweep_queue(q)) begin
          continue;
        end
        for (int k = 0; k < (with_flows ? QUEUE_DEPTH : SWEEP_BLOCK); k++) begin
          if (with_flows) begin
            send(p, q, sweep_flow(q), sweep_length[p][q]);
          end else begin
            send(p, q, discard_flow(q), 64 + k);
          end
        end
      end
    end
    wait_cycles((with_flows ? QUEUES / 4 * QUEUE_DEPTH : QUEUES * SWEEP_BLOCK) + 40);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        credit_hold[p][c] = 1'b0;
      end
    end
    wait_cycles(with_flows ? 800 : 100);

    // held heads become eligible, and the queues drain
    tod_rate(336, 25);
    tod_step(48'h0000_4000_0000);
    drain(3000);

    // lone frames for the other ingress ports
    wait_cycles(20);
    if (!with_flows) begin
      sweep_lone(USABLE_CREDITS, INGRESS_PORTS - 1);
      drain(600);
    end
  end

  missing = 0;
  for (int p = 0; p < PORTS && !with_flows; p++) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (reached_full[p][q] == 0 || reached_successor[p][q] == 0 ||
          reached_alone[p][q] == 0 || reached_discard[p][q] == 0) begin
        if (missing < 8) begin
          $display("INFO port %0d queue %0d: %0d full drops, %0d releases with a successor, %0d without, %0d residence drops with a successor",
                   p, q, reached_full[p][q], reached_successor[p][q], reached_alone[p][q],
                   reached_discard[p][q]);
        end
        missing++;
      end
    end
  end
  $display("INFO queue sweep: %0d queues missed a state", missing);
  if (missing > 0) begin
    fail($sformatf("queue sweep: %0d queues missed a state", missing));
  end
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Sustained workload: throughput and activity

task automatic test_workload();
  int least;
  start(48'h0000_2000_0000_0000);
  enable_ports();
  for (int p = 0; p < PORTS; p++) begin
    configure_all_queues(p);
  end
  $display("INFO flow tables written at cycle %0d", cycle);
  credit_delay = 4;

  for (int p = 0; p < PORTS; p++) begin
    workload[p] = 1'b1;
  end
  wait_cycles(500);
  @(posedge core_clk);
  $display("FIGURE workload_start_ns %0.1f", $realtime);
  window_open = 1'b1;
  for (int p = 0; p < PORTS; p++) begin
    accepted_window[p] = 0;
    released_window[p] = 0;
  end
  wait_cycles(2000);
  window_open = 1'b0;
  $display("FIGURE workload_end_ns %0.1f", $realtime);

  least = 2000;
  for (int p = 0; p < PORTS; p++) begin
    $display("INFO port %0d accepted %0d released %0d in 2000 cycles", p, accepted_window[p],
             released_window[p]);
    if (accepted_window[p] < least) least = accepted_window[p];
    if (released_window[p] < least) least = released_window[p];
  end
  $display("FIGURE throughput_pct %0.2f", 100.0 * least / 2000.0);
  if (least < 1980) begin
    fail($sformatf("throughput %0d of 2000 descriptors", least));
  end

  drain(2000);
  check_counters();
  table_check(3, workload_flow(127));

  // epoch shift of the workload's flows on every port, with frames long enough that the
  // second of each pair waits 4,587 to 18,349 units
  for (int p = 0; p < PORTS; p++) begin
    for (int q = 0; q < QUEUES; q++) begin
      round_flow[p][q] = workload_flow(q);
    end
  end
  shift_round(16383, 1'b0, 48'h0000_0000_8000);

  credit_delay = 0;
  sweep_tables(1'b1);
  sweep_queues('{0, 2, 4, 6}, 1'b1);
endtask

// ---------------------------------------------------------------------------
// Successor release latency, and one head with many credits (DR-1, DR-9)

task automatic test_successor();
  int previous;
  start(48'h0000_0100_0000_0000);
  enable_ports();
  for (int phase = 0; phase < 4; phase++) begin
    for (int p = 0; p < PORTS; p++) begin
      table_set(p, 10 * phase + p, FAST_FLOW);
    end
  end

  measure_successor = 1'b1;
  for (int phase = 0; phase < 4; phase++) begin
    repeat (400) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        int q;
        q = queue_index((p + 3 * phase) % CLASSES, (5 * phase + 3 * p) % 16);
        top_up(p, q, 10 * phase + p, 64 + 100 * phase, 7);
      end
    end
  end
  drain(200);
  measure_successor = 1'b0;
  $display("INFO %0d successor pairs measured", successor_pairs);
  $display("FIGURE successor_latency_cycles %0d", successor_gap_max);
  if (successor_pairs < 200) begin
    fail("too few successor pairs measured");
  end
  if (successor_gap_max > 7) begin
    fail($sformatf("successor released %0d cycles after its head", successor_gap_max));
  end

  // one eligible head and eight credits: released exactly once
  for (int p = 0; p < PORTS; p++) begin
    previous = release_count[p];
    send(p, queue_index(7, 15), 10 * 3 + p, 64);
    wait_cycles(100);
    if (release_count[p] != previous + 1) begin
      fail($sformatf("port %0d: %0d releases of one head", p, release_count[p] - previous));
    end
  end
  drain(200);
  round_robin_order();
  check_counters();
  pointers_after_reset();
endtask

// Round-robin order inside each class. Eight grants of ingress port 3 leave the class's
// pointer at 4 and its credits used up. Of two eligible heads at ports 3 and 9, one credit
// then releases port 9, and the next credit port 3. The classes take their heads and credits
// one after another, from class 0 up, so that a pointer that moved with another class's grant
// would show.
function automatic int order_flow(input int class_number, input int ingress);
  return 100 + 2 * class_number + (ingress == 3 ? 0 : 1);
endfunction

task automatic credit_pulse_class(input int class_number);
  @(negedge core_clk);
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][class_number] = 1'b0;
  end
  @(negedge core_clk);
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][class_number] = 1'b1;
  end
endtask

task automatic round_robin_order();
  int order [PORTS][CLASSES][$];

  for (int p = 0; p < PORTS; p++) begin
    for (int c = 0; c < CLASSES; c++) begin
      table_set(p, order_flow(c, 3), FAST_FLOW);
      table_set(p, order_flow(c, 9), FAST_FLOW);
      credit_hold[p][c] = 1'b1;
    end
  end
  for (int k = 0; k < RELEASE_CREDITS; k++) begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, queue_index(c, 3), order_flow(c, 3), 64);
      end
    end
  end
  wait_cycles(160);

  for (int c = 0; c < CLASSES; c++) begin
    for (int p = 0; p < PORTS; p++) begin
      send(p, queue_index(c, 9), order_flow(c, 9), 64);
      send(p, queue_index(c, 3), order_flow(c, 3), 64);
    end
    wait_cycles(30);
    for (int pulse = 0; pulse < 2; pulse++) begin
      credit_pulse_class(c);
      repeat (16) begin
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          if (rel_valid[p] === 1'b1) begin
            order[p][int'(rel_desc[p][2:0])].push_back(int'(rel_desc[p][6:3]));
          end
        end
      end
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (order[p][c].size() != 2 || order[p][c][0] != 9 || order[p][c][1] != 3) begin
        fail($sformatf("port %0d class %0d: released ingress ports %p on two credits, expected 9 then 3",
                       p, c, order[p][c]));
      end
    end
  end
  drain(200);
endtask

// Round-robin pointers after a core reset. The order check above leaves every class's
// pointer at 4, and the reset must bring it back to port 0. Class 7 keeps the lower classes
// from a grant with a backlog of heads that wait for credits, while a head at port 9 and then
// one at port 3 arrive in each of classes 6 down to 0. Class 7's credits come back once
// those heads are evaluated, and each class must then release port 3 ahead of port 9.
localparam int BLOCKING_QUEUES = 6;

function automatic int blocking_ingress(input int i);
  int ingress [BLOCKING_QUEUES] = '{0, 1, 2, 3, 9, 15};
  return ingress[i];
endfunction

// the flows that these queues had in the phases and the order check
function automatic int blocking_flow(input int p, input int i);
  int flows [BLOCKING_QUEUES] = '{0, 10, 20, 0, 0, 30};
  if (i == 3) begin
    return order_flow(7, 3);
  end else if (i == 4) begin
    return order_flow(7, 9);
  end
  return flows[i] + p;
endfunction

task automatic pointers_after_reset();
  int order [PORTS][CLASSES][$];

  core_reset(RESET_CORE_CYCLES);
  enable_ports();

  // class 7's credits used up, then a backlog of class-7 heads
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][7] = 1'b1;
    for (int k = 0; k < USABLE_CREDITS; k++) begin
      send(p, queue_index(7, blocking_ingress(k % BLOCKING_QUEUES)), blocking_flow(p, k % BLOCKING_QUEUES), 64);
    end
  end
  wait_cycles(80);
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < BLOCKING_QUEUES; i++) begin
      send(p, queue_index(7, blocking_ingress(i)), blocking_flow(p, i), 64);
    end
  end
  wait_cycles(40);

  // port 9 ahead of port 3 in every lower class, then class 7's credits
  for (int c = CLASSES - 2; c >= 0; c--) begin
    for (int p = 0; p < PORTS; p++) begin
      send(p, queue_index(c, 9), order_flow(c, 9), 64);
      send(p, queue_index(c, 3), order_flow(c, 3), 64);
    end
  end
  wait_cycles(10);
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][7] = 1'b0;
  end
  repeat (60) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (rel_valid[p] === 1'b1 && rel_desc[p][2:0] != 3'd7) begin
        order[p][int'(rel_desc[p][2:0])].push_back(int'(rel_desc[p][6:3]));
      end
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    for (int c = 0; c < CLASSES - 1; c++) begin
      if (order[p][c].size() != 2 || order[p][c][0] != 3 || order[p][c][1] != 9) begin
        fail($sformatf("port %0d class %0d: released ingress ports %p after a core reset, expected 3 then 9",
                       p, c, order[p][c]));
      end
    end
  end
  drain(200);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Rate accuracy: DR-7, the one-frame burst (SR-5) and the reciprocal's worst case (P-1)

task automatic measure_rate(input int p, input int index, input real units_per_cycle);
  real measured;
  real model;
  real committed;
  real slack;
  if (rate_count[p] < 3) begin
    fail($sformatf("port %0d: %0d releases, too few to measure", p, rate_count[p]));
    return;
  end
  measured = real'(rate_last[p] - rate_first[p]) / real'(rate_count[p] - 1);
  model = real'(rate_cases[index][127:64]) / 65536.0;
  committed = real'(rate_cases[index][63:0]) / 4294967296.0;
  slack = (LATE_CYCLES + 2) * units_per_cycle / real'(rate_count[p] - 1);
  $display("RATE port %0d %0d Mb/s: %0d frames, spacing %0.4f units, model %0.4f, committed %0.4f, model slower by %0.5f%%, latest release %0d cycles after eligibility",
           p, rate_cases[index][175:128], rate_count[p], measured, model, committed,
           100.0 * (model - committed) / committed, late_cycles_max[p]);
  if (measured < model - slack || measured > model + slack) begin
    fail($sformatf("port %0d: release spacing %0.4f against the model's %0.4f", p, measured,
                   model));
  end
  if (model < committed || model > committed * 1.0001) begin
    fail($sformatf("port %0d: model spacing %0.4f against the committed %0.4f", p, model,
                   committed));
  end
  if (late_cycles_max[p] > LATE_CYCLES) begin
    fail($sformatf("port %0d: release %0d cycles after the eligibility time", p,
                   late_cycles_max[p]));
  end
endtask

// The flows that no other run's shift probe reaches, one queue each in two rounds
function automatic int rates_shift_flow(input int round, input int q);
  if (round == 0) begin
    return 64 + q;
  end
  return q < QUEUES / 2 ? 256 + q : 320 + q;
endfunction

task automatic test_rates();
  int q;
  start(48'h0000_0300_0000_0000);
  enable_ports();

  // Words of the shift rounds go in while the rates are measured, since the bus is idle then.
  for (int round = 0; round < 2; round++) begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        fill_port.push_back(p);
        fill_flow.push_back(rates_shift_flow(round, q));
      end
    end
  end

  // exact-rate flows, 64 B frames, time running at 1.28 units a cycle
  for (int p = 0; p < PORTS; p++) begin
    table_set(p, 3, rate_word(p, 16'hFFFF));
  end
  // words of the bursts and chains at the end, so that they need the bus no more
  table_set(0, 7, shortfall_word(RECIPROCAL_1G, 65535));
  table_set(0, 8, shortfall_word(RECIPROCAL_400G, 7590));
  table_set(0, 10, shortfall_word(RECIPROCAL_1983K, 65520));
  table_set(0, 9, {RECIPROCAL_800G, 16'd0, 16'hFFFF});
  table_set(1, 9, {RECIPROCAL_768G, 16'd0, 16'hFFFF});
  tod_rate(32, 25);
  q = queue_index(1, 2);
  fill_stop = 1'b0;
  fork
    begin
      repeat (800) begin
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          top_up(p, q, 3, 64, 4);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        rate_count[p] = 0;
        late_cycles_max[p] = 0;
        check_lateness[p] = 1'b1;
      end
      repeat (6400) begin
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          top_up(p, q, 3, 64, 4);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        check_lateness[p] = 1'b0;
        measure_rate(p, p, 1.28);
      end
      tod_rate(336, 25);
      drain(1000);
      fill_stop = 1'b1;
    end
    fill_tables(DISCARD_WORD);
  join

  // one-frame burst: 1 Gb/s, 1518 B burst and frames, time at 1024 units a cycle
  tod_rate(1024, 1);
  table_set(0, 5, rate_word(4, 16'hFFFF));
  q = queue_index(2, 0);
  fill_stop = 1'b0;
  fork
    begin
      repeat (400) begin
        @(posedge core_clk);
        top_up(0, q, 5, 1518, 3);
      end
      rate_count[0] = 0;
      late_cycles_max[0] = 0;
      check_lateness[0] = 1'b1;
      repeat (4000) begin
        @(posedge core_clk);
        top_up(0, q, 5, 1518, 3);
      end
      check_lateness[0] = 1'b0;
      measure_rate(0, 4, 1024.0);
      drain(1000);
      fill_stop = 1'b1;
    end
    fill_tables(DISCARD_WORD);
  join

  // the reciprocal's worst case: 799.98 Gb/s, 12,885 B frames, time at 32 units a cycle
  tod_rate(32, 1);
  table_set(1, 6, rate_word(5, 16'hFFFF));
  q = queue_index(5, 1);
  fill_stop = 1'b0;
  fork
    begin
      repeat (400) begin
        @(posedge core_clk);
        top_up(1, q, 6, 12885, 3);
      end
      rate_count[1] = 0;
      late_cycles_max[1] = 0;
      check_lateness[1] = 1'b1;
      repeat (8000) begin
        @(posedge core_clk);
        top_up(1, q, 6, 12885, 3);
      end
      check_lateness[1] = 1'b0;
      measure_rate(1, 5, 32.0);
      drain(1000);
      fill_stop = 1'b1;
    end
    fill_tables(DISCARD_WORD);
  join
  tod_rate(336, 25);
  $display("INFO rates: %0d of %0d shift words written while the rates were measured",
           2 * QUEUES * PORTS - fill_flow.size(), 2 * QUEUES * PORTS);

  // The ETF shortfall (P-1a), LRD's round-up over a burst (R-1), LRD below its normal range,
  // and every flow's stale state. Their words are already in, so the shift words can go on
  // beside them.
  fill_stop = 1'b0;
  fork
    begin
      shortfall_case("P-1a", 0, 7, 64'd1_000_000_000, RECIPROCAL_1G, 1518, 43, 247, 65535);
      shortfall_case("400G", 0, 8, 64'd400_000_000_000, RECIPROCAL_400G, 1518, 5, 0, 7590);
      shortfall_case("R-1", 0, 10, 64'd1_983_036, RECIPROCAL_1983K, 260, 252, 95, 65520);
      short_frames();
      stale_all();
      fill_stop = 1'b1;
    end
    fill_tables(DISCARD_WORD);
  join

  // epoch shift of the flows that the rounds of other runs leave out, the first round beside
  // the last shift words
  $display("INFO rates: %0d shift words left at cycle %0d", fill_flow.size(), cycle);
  for (int round = 0; round < 2; round++) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        round_flow[p][q] = rates_shift_flow(round, q);
      end
    end
    fill_stop = 1'b0;
    fork
      begin
        if (round == 1) begin
          fill_tables(DISCARD_WORD);
        end
        shift_round(64, 1'b1, '0);
        fill_stop = 1'b1;
      end
      if (round == 0) begin
        fill_tables(DISCARD_WORD);
      end
    join
  end
  lane_chains();
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Eligibility of frame chains against the queue-entry formats

// Head times of frames of one idle flow in one queue, by the queue-entry arithmetic
task automatic chain_heads(input logic [63:0] word, input int lengths [$],
                           input logic [47:0] arrivals [$], output logic [47:0] heads [$]);
  logic [47:0] group_time;
  logic [63:0] bucket_empty;
  heads.delete();
  group_time = '0;
  bucket_empty = '0;
  foreach (lengths[k]) begin
    evaluation_t result;
    result = evaluate(arrivals[k], arrivals[k][38:0], encode(14'(lengths[k]), word), group_time,
                      k > 0, bucket_empty, k > 0);
    heads.push_back(result.head_time);
    group_time = result.head_time;
    bucket_empty = result.bucket_empty;
  end
endtask

// IEEE 802.1Qcr's token bucket with the exact rate and burst, full at the first arrival: the
// longest wait of any frame, in units rounded up. Tokens count bytes times 128e9, so that one
// unit refills the rate in b/s.
function automatic longint exact_wait(input logic [47:0] arrivals [$], input int lengths [$],
                                      input longint burst, input longint rate);
  localparam longint BYTE = 64'd128_000_000_000;
  longint tokens;
  longint clock;
  longint longest;
  tokens = burst * BYTE;
  clock = longint'(arrivals[0]);
  longest = 0;
  foreach (lengths[k]) begin
    longint need;
    if (longint'(arrivals[k]) > clock) begin
      tokens += (longint'(arrivals[k]) - clock) * rate;
      clock = longint'(arrivals[k]);
      if (tokens > burst * BYTE) begin
        tokens = burst * BYTE;
      end
    end
    need = longint'(lengths[k]) * BYTE;
    if (tokens < need) begin
      longint delay;
      delay = (need - tokens + rate - 1) / rate;
      clock += delay;
      tokens += delay * rate;
    end
    tokens -= need;
    if (clock - longint'(arrivals[k]) > longest) begin
      longest = clock - longint'(arrivals[k]);
    end
  end
  return longest;
endfunction

// Longest wait that a frame at the end of a conforming burst may see, in units rounded up:
// the encoded ETF's shortfall against burst times the reciprocal, plus 2^-14 of that product
// for the round-up of each frame's LRD. The sum is formed with 41 fraction bits.
function automatic longint burst_allowance(input logic [31:0] recip, input int burst);
  durations_t entry;
  logic [63:0] exact;
  logic [63:0] encoded;
  logic [79:0] scaled;
  entry = encode(14'd0, {recip, 16'(burst), 16'd0});
  exact = 64'(burst) * (64'(recip[27:0]) << recip[31:28]);
  encoded = decode_etf(entry.etf_exponent, entry.etf_fraction) << 11;
  scaled = (80'(exact - encoded) << 14) + 80'(exact);
  return longint'((scaled + (80'd1 << 41) - 80'd1) >> 41);
endfunction

// Table word of a burst flow, with its maximum residence time set to the allowance
function automatic logic [63:0] shortfall_word(input logic [31:0] recip, input int burst);
  longint allowance;
  allowance = burst_allowance(recip, burst);
  return {recip, 16'(burst), 16'((allowance + 1023) / 1024)};
endfunction

function automatic bit still_queued(input int p, input logic [47:0] desc);
  int q;
  q = queue_of(desc);
  for (int i = 0; i < pending[p][q].size(); i++) begin
    if (pending[p][q][i].desc == desc && !pending[p][q][i].dropped) begin
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

// Holds the time of day one unit before each head time still ahead and at it, and checks at
// each stop that exactly the frames whose head time has come have left.
task automatic check_chain(input int p, input logic [47:0] descs [$], input logic [47:0] heads [$],
                           input string name);
  logic [47:0] stops [$];
  int misses;
  foreach (heads[k]) begin
    if (later48(heads[k], tod)) begin
      stops.push_back(heads[k] - 48'd1);
      stops.push_back(heads[k]);
    end
  end
  stops.sort();
  stops.push_front(tod);
  misses = 0;
  foreach (stops[n]) begin
    if (later48(stops[n], tod)) begin
      tod_hold_at(stops[n]);
      wait_cycles(30);
    end
    foreach (descs[k]) begin
      if (still_queued(p, descs[k]) != later48(heads[k], tod) && misses < 4) begin
        fail($sformatf("%s: frame %0d with head time %h %s at %h", name, k, heads[k],
                       later48(heads[k], tod) ? "released" : "still queued", tod));
        misses++;
      end
    end
  end
endtask

// Frames of one flow at the given spacing in units (0 holds the time of day), whose burst
// conforms exactly under the exact rule. The flow's maximum residence time is the allowance, so
// every frame must be released, and the last frame's wait from the queue-entry arithmetic must
// stay within the allowance. The block must release every frame at its head time from that
// arithmetic.
task automatic shortfall_case(input string name, input int p, input int flow, input longint rate,
                              input logic [31:0] recip, input int length, input int count,
                              input int spacing, input int burst);
  logic [63:0] word;
  int q;
  int lengths [$];
  logic [47:0] arrivals [$];
  logic [47:0] descs [$];
  logic [47:0] heads [$];
  longint exact;
  longint waited;
  longint allowance;
  int released;
  int dropped;

  word = shortfall_word(recip, burst);
  table_set(p, flow, word);
  q = queue_index(2, flow % 16);
  released = release_count[p];
  dropped = drop_count[p] + residence_count[p];
  tod_hold_at(tod + 48'h0000_0100_0000);
  wait_cycles(20);
  if (spacing > 0) begin
    tod_rate(spacing, 8);
  end
  for (int k = 0; k < count; k++) begin
    logic [47:0] desc;
    desc = make_desc(p, q, flow, length);
    send_queue[p].push_back('{desc: desc});
    wait_cycles(spacing > 0 ? 8 : 2);
    lengths.push_back(length);
    arrivals.push_back(sent_stamp[p]);
    descs.push_back(desc);
  end
  tod_rate(0, 1);
  wait_cycles(tolerance_cycles + 8);

  chain_heads(word, lengths, arrivals, heads);
  exact = exact_wait(arrivals, lengths, burst, rate);
  waited = longint'(heads[count - 1] - arrivals[count - 1]);
  allowance = burst_allowance(recip, burst);
  $display("SHORTFALL %s: %0d frames of %0d bytes at %0d b/s, %0d units apart, burst %0d: the last waits %0d units, the exact rule %0d, allowance %0d units (MRT %0d)",
           name, count, length, rate, spacing, burst, waited, exact, allowance, word[15:0]);
  if (exact != 0) begin
    fail($sformatf("%s: the exact rule holds a frame for %0d units", name, exact));
  end
  if (waited > allowance) begin
    fail($sformatf("%s: the last frame waits %0d units, over the allowance of %0d", name,
                   waited, allowance));
  end
  check_chain(p, descs, heads, name);
  tod_rate(336, 25);
  drain(200);

  if (release_count[p] - released != count || drop_count[p] + residence_count[p] != dropped) begin
    fail($sformatf("%s: %0d of %0d frames released, %0d dropped or discarded", name,
                   release_count[p] - released, count,
                   drop_count[p] + residence_count[p] - dropped));
  end
endtask

// LRD below its normal range: with no burst, each frame of a chain waits for the LRD of those
// before it. One byte at 800 Gb/s has bits below the kept LSB, and 3 and 6 bytes at
// 768,011,032,262 b/s carry into exponent 1 with 14 and 16 fraction bits.
task automatic short_frames();
  logic [63:0] words [2];
  int lengths [2][$];
  logic [47:0] arrivals [2][$];
  logic [47:0] descs [2][$];
  logic [47:0] heads [2][$];
  logic [47:0] start_time;

  words[0] = {RECIPROCAL_800G, 16'd0, 16'hFFFF};
  words[1] = {RECIPROCAL_768G, 16'd0, 16'hFFFF};
  for (int k = 0; k < 8; k++) begin
    lengths[0].push_back(1);
    lengths[1].push_back(k % 2 == 0 ? 3 : 6);
  end
  for (int p = 0; p < 2; p++) begin
    table_set(p, 9, words[p]);
  end
  start_time = tod + 48'h0000_0100_0000;
  tod_hold_at(start_time);
  wait_cycles(20);
  for (int k = 0; k < 8; k++) begin
    for (int p = 0; p < 2; p++) begin
      logic [47:0] desc;
      desc = make_desc(p, queue_index(3, p), 9, lengths[p][k]);
      send_queue[p].push_back('{desc: desc});
      descs[p].push_back(desc);
      arrivals[p].push_back(start_time);
    end
  end
  wait_cycles(tolerance_cycles + 8);
  for (int p = 0; p < 2; p++) begin
    chain_heads(words[p], lengths[p], arrivals[p], heads[p]);
    $display("INFO short frames on port %0d leave %0d to %0d units after arrival", p,
             heads[p][1] - start_time, heads[p][7] - start_time);
  end
  check_chain(0, descs[0], heads[0], "1-byte frames at 800 Gb/s");
  check_chain(1, descs[1], heads[1], "3- and 6-byte frames at 768 Gb/s");
  tod_rate(336, 25);
  drain(200);
endtask

// Duration corners on every lane, with chains of frames that arrive together into idle flows
// and queues. 4- to 6-byte frames at 800 Gb/s reach the smallest normal LRD exponent. The
// word 0x0800_0200 (about 128 Gb/s) gives a 1-byte frame an LRD of one unit that only the bits
// below the kept LSB round up, and an 8-byte frame one that a single dropped bit rounds up, so
// that in both the rounding moves the next head time by a unit. A one-frame burst at 1 Gb/s
// needs the covers bit, five 1518-byte frames at 400 Gb/s use up a 7,590-byte burst, and a
// 512-byte burst at 64,000,000,239 b/s (M = 2^28 - 1) lies just below a power of two, where
// ETF loses the most to truncation (1020 units of 1024).
localparam int LANE_CHAINS = 6;
localparam int LANE_FLOW = 10;

function automatic logic [63:0] lane_word(input int chain);
  case (chain)
    0: return {RECIPROCAL_800G, 16'd0, 16'hFFFF};
    1, 2: return {32'h0800_0200, 16'd0, 16'hFFFF};
    3: return {RECIPROCAL_1G, 16'd1518, 16'hFFFF};
    4: return {RECIPROCAL_400G, 16'd7590, 16'hFFFF};
    default: return {32'h0FFF_FFFF, 16'd512, 16'hFFFF};
  endcase
endfunction

task automatic lane_chains();
  int lengths [LANE_CHAINS][$];
  int ports [$];
  logic [47:0] descs [$];
  logic [47:0] heads [$];
  logic [47:0] start_time;

  lengths[0] = '{4, 5, 6};
  lengths[1] = '{1, 1};
  lengths[2] = '{8, 8};
  lengths[3] = '{1518, 1518};
  lengths[4] = '{1518, 1518, 1518, 1518, 1518};
  lengths[5] = '{256, 256};
  for (int chain = 0; chain < LANE_CHAINS; chain++) begin
    for (int p = 0; p < PORTS; p++) begin
      table_set(p, LANE_FLOW + chain, lane_word(chain));
    end
  end

  start_time = tod + 48'h0000_0100_0000;
  tod_hold_at(start_time);
  wait_cycles(20);
  for (int chain = 0; chain < LANE_CHAINS; chain++) begin
    logic [47:0] arrivals [$];
    logic [47:0] chain_times [$];
    for (int k = 0; k < lengths[chain].size(); k++) begin
      arrivals.push_back(start_time);
    end
    chain_heads(lane_word(chain), lengths[chain], arrivals, chain_times);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < lengths[chain].size(); k++) begin
        logic [47:0] desc;
        desc = make_desc(p, LANE_FLOW + chain, LANE_FLOW + chain, lengths[chain][k]);
        send_queue[p].push_back('{desc: desc});
        ports.push_back(p);
        descs.push_back(desc);
        heads.push_back(chain_times[k]);
      end
    end
    $display("INFO lane chain %0d: the last frame leaves %0d units after arrival", chain,
             chain_times[chain_times.size() - 1] - start_time);
  end
  wait_cycles(tolerance_cycles + 8);
  check_heads(ports, descs, heads, "lane chains");
  tod_rate(336, 25);
  drain(200);
endtask

// Holds the time of day one unit before each head time still ahead and at it, and checks at
// each stop that exactly the frames whose head time has come have left, on their own ports.
task automatic check_heads(input int ports [$], input logic [47:0] descs [$],
                           input logic [47:0] heads [$], input string name);
  logic [47:0] stops [$];
  int misses;
  foreach (heads[k]) begin
    if (later48(heads[k], tod)) begin
      stops.push_back(heads[k] - 48'd1);
      stops.push_back(heads[k]);
    end
  end
  stops.sort();
  misses = 0;
  foreach (stops[n]) begin
    if (later48(stops[n], tod)) begin
      tod_hold_at(stops[n]);
      wait_cycles(30);
    end
    foreach (descs[k]) begin
      if (still_queued(ports[k], descs[k]) != later48(heads[k], tod) && misses < 8) begin
        fail($sformatf("%s: port %0d queue %0d frame %h with head time %h %s at %h", name,
                       ports[k], queue_of(descs[k]), descs[k], heads[k],
                       later48(heads[k], tod) ? "released" : "still queued", tod));
        misses++;
      end
    end
  end
endtask

// ---------------------------------------------------------------------------
// Drops: flood into a full queue with residence discards (DR-2, DR-8, SR-1), and a
// disabled port

// Line-rate flood into a full queue of each listed port, while held releases go and
// chains of over-residence heads discard
task automatic flood(input int ports [$]);
  int queue_full;
  int released_before [PORTS];
  int released_during;
  int dropped_before [PORTS];
  int discarded_before [PORTS];

  // slow flow that keeps its queue full, residence chains, conforming flows
  queue_full = queue_index(1, 0);
  foreach (ports[n]) begin
    int p;
    p = ports[n];
    table_set(p, 1, {RECIPROCAL_10M, 16'd64, 16'hFFFF});
    for (int i = 0; i < 8; i++) begin
      table_set(p, 16 + i, {RECIPROCAL_10M, 16'd64, 16'd1});
    end
    for (int i = 0; i < 8; i++) begin
      table_set(p, 32 + i, FAST_FLOW);
    end
  end
  foreach (ports[n]) begin
    int p;
    p = ports[n];
    dropped_before[p] = drop_count[p];
    discarded_before[p] = residence_count[p];
    credit_hold[p][3] = 1'b1;
    for (int i = 0; i < 9; i++) begin
      send(p, queue_full, 1, 64);
    end
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 8; i++) begin
        send(p, queue_index(3, i), 32 + i, 64 + i);
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 8; i++) begin
        send(p, queue_index(2, i), 16 + i, 64);
      end
    end
  end
  wait_cycles(150);

  foreach (ports[n]) begin
    int p;
    p = ports[n];
    released_before[p] = release_count[p];
    both_drops_count[p] = 0;
    credit_hold[p][3] = 1'b0;
    for (int i = 0; i < 200; i++) begin
      send(p, queue_full, 1, 64);
      if (i % 4 == 3) begin
        send(p, queue_index(2, (i / 4) % 8), 16 + (i / 4) % 8, 64);
      end
    end
  end
  wait_cycles(300);
  foreach (ports[n]) begin
    int p;
    p = ports[n];
    released_during = release_count[p] - released_before[p];
    $display("INFO port %0d: %0d releases, %0d drops, %0d residence drops, %0d cycles with both drops",
             p, released_during, drop_count[p] - dropped_before[p],
             residence_count[p] - discarded_before[p], both_drops_count[p]);
    if (released_during < 30) begin
      fail($sformatf("port %0d: only %0d releases during the flood", p, released_during));
    end
    if (drop_count[p] - dropped_before[p] < 150 || residence_count[p] - discarded_before[p] < 60) begin
      fail($sformatf("port %0d: the flood or the residence chains did not drop", p));
    end
    if (both_drops_count[p] == 0) begin
      fail($sformatf("port %0d: no cycle had both drop lanes", p));
    end
  end
  check_counters();

  // the full queues drain once time moves past their eligibility times
  tod_step(48'h0010_0000_0000);
  drain(600);
  check_counters();
endtask

task automatic test_drops();
  start(48'h0000_0400_0000_0000);
  for (int p = 0; p < 3; p++) begin
    set_ctrl(p, 8'h01);
  end
  set_ctrl(3, 8'h7E);
  expect_read(REG_CTRL + 16'd12, 32'h0000_007E);

  // a disabled port drops everything, beside the flood of the others
  table_set(3, 0, FAST_FLOW);
  for (int i = 0; i < 20; i++) begin
    send(3, queue_index(0, 0), 0, 64);
  end
  flood('{0, 1, 2});
  if (drop_count[3] != 20 || release_count[3] != 0) begin
    fail($sformatf("disabled port: %0d drops, %0d releases", drop_count[3], release_count[3]));
  end
  set_ctrl(3, 8'h01);
  flood('{3});

  // every queue of every port through full, residence and release
  sweep_tables(1'b0);
  sweep_queues('{1}, 1'b0);

  // epoch shift of the sweep's flows on every port
  for (int p = 0; p < PORTS; p++) begin
    for (int q = 0; q < QUEUES; q++) begin
      round_flow[p][q] = discard_flow(q);
    end
  end
  shift_round(64, 1'b1, '0);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// New heads under a saturating load in the lowest classes (DR-3, SR-2)

// The load takes as many classes as it needs for its credits to cover the credit loop of
// eight cycles, so that it releases every cycle.
localparam int LOAD_CLASSES = (8 + USABLE_CREDITS - 1) / USABLE_CREDITS;

function automatic int load_queue(input int ingress);
  return queue_index(ingress % LOAD_CLASSES, ingress);
endfunction

task automatic test_pending();
  int gaps [PORTS];
  int last_gap [PORTS];
  int close_gaps [PORTS];
  int latency_max [PORTS];
  int waiting [PORTS][int];
  int sent7;
  start(48'h0000_0500_0000_0000);
  enable_ports();
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < 16; i++) begin
      table_set(p, i, FAST_FLOW);
      table_set(p, 100 + i, FAST_FLOW);
    end
  end

  // Load queues filled behind held credits, so that every grant has a successor. They are
  // kept full, so each release from a full queue meets the next arrival, which must be
  // accepted.
  for (int p = 0; p < PORTS; p++) begin
    for (int c = 0; c < LOAD_CLASSES; c++) begin
      credit_hold[p][c] = 1'b1;
    end
  end
  repeat (200) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++) begin
        top_up(p, load_queue(i), i, 64, QUEUE_DEPTH);
      end
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    for (int c = 0; c < LOAD_CLASSES; c++) begin
      credit_hold[p][c] = 1'b0;
    end
  end
  repeat (100) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++) begin
        top_up(p, load_queue(i), i, 64, QUEUE_DEPTH);
      end
    end
  end

  // class-7 heads arrive in groups of three and faster than withholds come, so that the
  // pending list holds several entries whenever it takes a push, and wraps around
  for (int p = 0; p < PORTS; p++) begin
    lone_releases[p] = 0;
    gaps[p] = 0;
    close_gaps[p] = 0;
    last_gap[p] = -1000;
    latency_max[p] = 0;
  end
  sent7 = 0;
  for (int t = 0; t < 3000; t++) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (rel_valid[p] !== 1'b1) begin
        gaps[p]++;
        if (cycle - last_gap[p] < 128) begin
          close_gaps[p]++;
        end
        last_gap[p] = cycle;
      end else if (rel_desc[p][2:0] == 3'd7) begin
        int buffer;
        buffer = int'(rel_desc[p][47:30]);
        if (waiting[p].exists(buffer)) begin
          if (cycle - waiting[p][buffer] > latency_max[p]) begin
            latency_max[p] = cycle - waiting[p][buffer];
          end
          waiting[p].delete(buffer);
        end
      end
    end
    if (t % 60 == 0) begin
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          logic [47:0] desc;
          send_t item;
          desc = make_desc(p, queue_index(7, (sent7 + 5 * p) % 16), 100 + (sent7 + 5 * p) % 16,
                           64);
          item.desc = desc;
          send_queue[p].push_front(item);
          waiting[p][int'(desc[47:30])] = cycle;
        end
        sent7++;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 16; i++) begin
          top_up(p, load_queue(i), i, 64, QUEUE_DEPTH);
        end
      end
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    $display("INFO port %0d: %0d class-7 heads, longest wait %0d cycles; %0d cycles without a release, %0d of them within 128 cycles of another; %0d releases without a successor",
             p, sent7, latency_max[p], gaps[p], close_gaps[p], lone_releases[p]);
    foreach (waiting[p][buffer]) begin
      if (cycle - waiting[p][buffer] > 128 + 16 + 64) begin
        fail($sformatf("port %0d: a class-7 head still waits after %0d cycles", p,
                       cycle - waiting[p][buffer]));
      end
    end
    if (latency_max[p] > 128 + 16 + 64) begin
      fail($sformatf("port %0d: a new head waited %0d cycles", p, latency_max[p]));
    end
    if (close_gaps[p] > 2 || gaps[p] > 3000 / 128 + 4) begin
      fail($sformatf("port %0d: grants withheld more than once in 128 cycles", p));
    end
    if (gaps[p] < 3000 / 128 - 4) begin
      fail($sformatf("port %0d: %0d grants withheld in 3000 cycles", p, gaps[p]));
    end
  end
  $display("FIGURE new_head_wait_cycles %0d", latency_max[0]);
  drain(400);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Stored times: reset past 2^47 (DR-4), long steps of the time of day (DR-5), a 20 s
// stall (SR-3), credits after reset (SR-4)

// Further bits of first difference for the compare probe at the end of the epoch run. With
// bits 0 to 13 and 45, bits 17 to 41 in steps of 4 reach every node of the compare tree from
// two bits wide up, and bit 44 the lower half of the pair under bit 45.
localparam int PROBE_BITS [8] = '{17, 21, 25, 29, 33, 37, 41, 44};

task automatic test_epoch();
  int passed [PORTS];
  int released_at [PORTS];
  int credit_cycle;
  int first_release;
  int previous;
  int queue_stall;
  int gap;

  // write flow state and group times while time is near 0xE000_0000_0000, on the flows
  // and words that the probes at the end use
  start(48'hE000_0000_0000);
  enable_ports();
  probe_tables('{0, 1, 2}, 0);
  for (int p = 0; p < 2; p++) begin
    workload[p] = 1'b1;
  end
  wait_cycles(300);
  for (int p = 0; p < 2; p++) begin
    workload[p] = 1'b0;
  end
  wait_cycles(100);

  // class 5 of port 1 left without credits across the reset
  credit_hold[1][5] = 1'b1;
  for (int i = 0; i < RELEASE_CREDITS; i++) begin
    send(1, queue_index(5, i), workload_flow(queue_index(5, i)), 64);
  end
  wait_cycles(60);

  // reset with the time of day 2^46 behind the stored times: one frame a queue
  @(posedge core_clk);
  core_rst_n <= 1'b0;
  clear_scoreboard();
  clear_state();
  for (int p = 0; p < PORTS; p++) begin
    ctrl_enabled[p] = 1'b0;
    send_queue[p].delete();
  end
  tod_set(48'hA000_0000_0000);
  wait_cycles(RESET_CORE_CYCLES);
  core_rst_n <= 1'b1;
  wait_senders();
  enable_ports();

  // one frame a queue from the first cycle; credits after reset: the usable credits of
  // the class left without credits are released, then no more until a credit
  for (int q = 0; q < QUEUES; q++) begin
    send(0, q, workload_flow(q), 64);
  end
  for (int i = 0; i < 12; i++) begin
    send(1, queue_index(5, i), workload_flow(queue_index(5, i)), 64);
  end
  wait_cycles(400);
  if (drop_count[0] + residence_count[0] + drop_count[1] + residence_count[1] != 0) begin
    fail("frames dropped after the reset");
  end
  if (release_count[0] != QUEUES) begin
    fail($sformatf("%0d of %0d first frames released", release_count[0], QUEUES));
  end
  if (release_count[1] != USABLE_CREDITS) begin
    fail($sformatf("%0d releases on the credits of a reset", release_count[1]));
  end
  credit_hold[1][5] = 1'b0;
  wait_cycles(100);

  // heads blocked on credits, an idle flow, and a 20 s stall, before the steps
  for (int p = 0; p < PORTS; p++) begin
    use_up_credits(p, 6, 200);
    for (int i = 0; i < 4; i++) begin
      table_set(p, 220 + i, FAST_FLOW);
      for (int k = 0; k < 3; k++) begin
        send(p, queue_index(6, i), 220 + i, 64);
      end
    end
    table_set(p, 300, {RECIPROCAL_10M, 16'd64, 16'd100});
    send(p, queue_index(5, 3), 300, 64);
    send(p, queue_index(5, 3), 300, 64);
  end
  wait_cycles(100);

  // ten steps just under the limit of 2^44 units a cycle under full load, nearly 2^47 + 2^45
  // in all
  tolerance_cycles = 600;
  for (int p = 0; p < 2; p++) begin
    workload[p] = 1'b1;
  end
  for (int s = 0; s < 10; s++) begin
    wait_cycles(40);
    tod_step(STEP_LIMIT - 48'(s * 77));
  end
  wait_cycles(300);
  for (int p = 0; p < 2; p++) begin
    workload[p] = 1'b0;
  end
  wait_cycles(700);
  tolerance_cycles = 64;

  // the idle flows pass
  for (int p = 0; p < PORTS; p++) begin
    passed[p] = release_count[p];
    send(p, queue_index(5, 3), 300, 64);
  end
  wait_cycles(100);
  for (int p = 0; p < PORTS; p++) begin
    if (release_count[p] != passed[p] + 1) begin
      fail($sformatf("port %0d: the idle flow's frame did not pass after the steps", p));
    end
  end

  // the blocked heads go within a few cycles of the first credit
  @(posedge core_clk);
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][6] = 1'b0;
    released_at[p] = -1;
  end
  credit_cycle = cycle + 1;
  repeat (60) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (released_at[p] < 0 && rel_valid[p] === 1'b1 && rel_desc[p][2:0] == 3'd6) begin
        released_at[p] = cycle - credit_cycle;
      end
    end
  end
  // the slowest port, or 1000 when one port released nothing
  first_release = 0;
  for (int p = 0; p < PORTS; p++) begin
    if (released_at[p] < 0) begin
      first_release = 1000;
    end else if (released_at[p] > first_release) begin
      first_release = released_at[p];
    end
  end
  $display("FIGURE credit_to_release_cycles %0d", first_release);
  if (first_release > 12) begin
    fail($sformatf("blocked head released %0d cycles after its credit", first_release));
  end
  drain(400);

  // a 20 s stall of one class: the successor goes right after its head
  use_up_credits(3, 4, 400);
  table_set(3, 420, {RECIPROCAL_100G, 16'd2048, 16'hFFFF});
  queue_stall = queue_index(4, 7);
  for (int k = 0; k < 3; k++) begin
    send(3, queue_stall, 420, 64);
  end
  wait_cycles(100);
  tod_step(48'd320_000_000_000);
  wait_cycles(200);
  credit_hold[3][4] = 1'b0;
  gap = -1;
  previous = -1;
  repeat (100) begin
    @(posedge core_clk);
    if (rel_valid[3] === 1'b1 && queue_of(rel_desc[3]) == queue_stall) begin
      if (previous >= 0 && gap < 0) begin
        gap = cycle - previous;
      end
      previous = cycle;
    end
  end
  $display("FIGURE stall_successor_gap_cycles %0d", gap);
  if (gap < 0 || gap > 7) begin
    fail($sformatf("successor after a 20 s stall released %0d cycles after its head", gap));
  end
  drain(400);

  // a bucket-empty time written just before an epoch change still holds the next frame
  // of its flow after the change
  for (int p = 0; p < PORTS; p++) begin
    table_set(p, 310, {reciprocal_word(64'h4000_0000, 16), 16'd64, 16'hFFFF});
  end
  tod_step({tod[47:45] + 3'd1, 45'd0} - tod - 48'd13440);
  wait_cycles(600);
  for (int p = 0; p < PORTS; p++) begin
    passed[p] = release_count[p];
    send(p, queue_index(4, 5), 310, 64);
  end
  wait_cycles(500);
  for (int p = 0; p < PORTS; p++) begin
    send(p, queue_index(4, 5), 310, 64);
  end
  wait_cycles(200);
  for (int p = 0; p < PORTS; p++) begin
    if (release_count[p] != passed[p] + 1) begin
      fail($sformatf("port %0d: %0d releases of a flow held across an epoch change", p,
                     release_count[p] - passed[p]));
    end
  end
  tod_step(48'h0000_1000_0000);
  drain(400);

  compare_probe('{0, 1, 2}, 45, 1'b1);
  foreach (PROBE_BITS[n]) begin
    compare_probe('{0, 1, 2}, PROBE_BITS[n], 1'b0);
  end
  own_write_probe('{0, 1, 2});
  stale_state_probe('{0});
  tod_rate(336, 25);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Stored times against the time of day, bit by bit

// One unit a byte, no burst and the longest residence, so that two frames of 64 and L bytes
// into an idle flow give the second an eligibility time exactly 64 + L units after the first
// frame's arrival. Set 0 is the workload's flows; sets 1 and 2 give each queue q the flows
// 4q + 1 and 4q + 2 as well, which reach every bit of the flow index.
localparam logic [63:0] PROBE_WORD = {RECIPROCAL_UNIT, 16'd0, 16'hFFFF};
localparam int PROBE_ONES = 14;

function automatic int probe_flow(input int q, input int flow_set);
  if (flow_set == 0) begin
    return workload_flow(q);
  end
  return 4 * q + flow_set;
endfunction

task automatic probe_tables(input int ports [$], input int flow_set);
  foreach (ports[n]) begin
    for (int q = 0; q < QUEUES; q++) begin
      table_set(ports[n], probe_flow(q, flow_set), PROBE_WORD);
    end
  end
endtask

// Every queue holds a head whose eligibility time is H = T + 2^14 - 1, with T an odd
// multiple of 2^b. The time of day then holds still at T - 8, which differs from H first in
// bit b, and with steps set at H - 2^k for k from 13 down to 0, which differ from H in bit k
// alone. No flag may be set at any of these. At H + 1, which differs from H first in bit 14
// with every lower bit of H set, every flag must be set and every head released. With steps
// set, a third frame of each flow then checks that the bucket written before the epoch change
// at T still counts.
task automatic compare_probe(input int ports [$], input int bit_number, input bit steps);
  logic [47:0] boundary;
  logic [47:0] head;
  logic [47:0] setup;
  int passed_before [PORTS];

  probe_tables(ports, 0);
  boundary = ((tod >> bit_number) + 48'd1) << bit_number;
  if (!boundary[bit_number]) begin
    boundary = boundary + (48'd1 << bit_number);
  end
  head = boundary + 48'((1 << PROBE_ONES) - 1);
  setup = boundary - 48'd40;
  $display("INFO compare probe: heads at %h, time held from %h", head, setup);

  // The first frames pass at once and leave the flows' buckets 64 units ahead of setup, and
  // the second frames, each its queue's successor, are held until head.
  tod_hold_at(setup);
  wait_cycles(20);
  foreach (ports[n]) begin
    passed_before[ports[n]] = release_count[ports[n]] + QUEUES;
  end
  for (int q = 0; q < QUEUES; q++) begin
    foreach (ports[n]) begin
      send(ports[n], q, probe_flow(q, 0), 64);
      send(ports[n], q, probe_flow(q, 0), int'(head - setup) - 64);
    end
  end
  wait_cycles(2 * QUEUES + 40);
  tod_hold_at(boundary - 48'd8);
  wait_cycles(10);
  for (int k = PROBE_ONES - 1; k >= 0 && steps; k--) begin
    tod_hold_at(head - (48'd1 << k));
    wait_cycles(10);
  end
  wait_cycles(20);
  check_probe_releases(ports, passed_before, 0, "with the time of day below their eligibility time");
  tod_hold_at(head + 48'd1);
  wait_cycles(QUEUES + 40);
  check_probe_releases(ports, passed_before, QUEUES, "one unit past their eligibility time");
  if (!steps) begin
    tod_rate(336, 25);
    drain(400);
    return;
  end

  // third frames, after the epoch change at T, held by the bucket that the second frames
  // wrote in the epoch before
  wait_cycles(20);
  foreach (ports[n]) begin
    passed_before[ports[n]] = release_count[ports[n]];
  end
  for (int q = 0; q < QUEUES; q++) begin
    foreach (ports[n]) begin
      send(ports[n], q, probe_flow(q, 0), 64);
    end
  end
  wait_cycles(QUEUES + 40);
  check_probe_releases(ports, passed_before, 0, "before their flow's bucket allows");
  tod_hold_at(head + (head - setup));
  wait_cycles(QUEUES + 80);
  check_probe_releases(ports, passed_before, QUEUES, "when their flow's bucket allows");
  tod_rate(336, 25);
  drain(400);
endtask

// A flow's age bit must be set by its own write. Each round moves the time of day three
// epochs on, so that every stored bucket is stale, and holds it there while the workload
// flows of one parity of their number take two frames each. The first frame passes and
// writes its flow's bucket, and the second must wait 128 units for it. A flow whose number
// differs from another in one bit has the other parity, so it writes nothing in that round.
task automatic own_write_probe(input int ports [$]);
  for (int parity = 0; parity < 2; parity++) begin
    int passed [PORTS];
    int pairs;

    tod_hold_at({tod[47:EPOCH_BIT] + 3'd3, 45'd0} + 48'd1000);
    wait_cycles(20);
    foreach (ports[n]) begin
      passed[ports[n]] = release_count[ports[n]];
    end
    pairs = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if ($countones(9'(probe_flow(q, 0))) % 2 == parity) begin
        foreach (ports[n]) begin
          send(ports[n], q, probe_flow(q, 0), 64);
          send(ports[n], q, probe_flow(q, 0), 64);
        end
        pairs++;
      end
    end
    wait_cycles(2 * pairs + 60);
    foreach (ports[n]) begin
      if (release_count[ports[n]] - passed[ports[n]] != pairs) begin
        fail($sformatf("port %0d: %0d releases of %0d pairs of flows of parity %0d, expected the first frames alone",
                       ports[n], release_count[ports[n]] - passed[ports[n]], pairs, parity));
      end
    end
    tod_rate(336, 25);
    drain(400);
  end
endtask

task automatic check_probe_releases(input int ports [$], input int first [PORTS],
                                    input int expected, input string when);
  foreach (ports[n]) begin
    int p;
    p = ports[n];
    if (release_count[p] - first[p] != expected) begin
      fail($sformatf("port %0d: %0d of %0d heads released %s", p, release_count[p] - first[p],
                     QUEUES, when));
    end
  end
endtask

// Flow state that has gone stale must be left out. Every probe flow's bucket-empty time was
// written, and the time of day then moves on by about 3 * 2^46 units, so that a stale value
// that were still used would lie 2^46 units ahead of the next frame and discard it. The time
// crosses its last epoch boundary a fixed number of cycles before the frames, and the second
// round comes one cycle later, so that each flow is evaluated once on either side.
task automatic stale_state_probe(input int ports [$]);
  for (int flow_set = 1; flow_set < 3; flow_set++) begin
    probe_tables(ports, flow_set);
    for (int q = 0; q < QUEUES; q++) begin
      foreach (ports[n]) begin
        send(ports[n], q, probe_flow(q, flow_set), 64);
      end
    end
    drain(400);
  end

  for (int round = 0; round < 2; round++) begin
    logic [47:0] target;
    target = tod + 48'hC000_0000_0000;
    target = {target[47:EPOCH_BIT], 45'd0};
    tod_hold_at(target - 48'd100);
    wait_cycles(4);
    tod_hold_at(target + 48'd100);
    tod_rate(336, 25);
    wait_cycles(20 + round);
    for (int flow_set = 0; flow_set < 3; flow_set++) begin
      for (int q = 0; q < QUEUES; q++) begin
        foreach (ports[n]) begin
          send(ports[n], q, probe_flow(q, flow_set), 64);
        end
      end
      drain(400);
    end
  end
endtask

// ---------------------------------------------------------------------------
// Resets: alone and together, mid-traffic, in every cycle of an AXI transfer

bit random_traffic = 1'b0;

initial begin
  forever begin
    @(posedge core_clk);
    if (random_traffic) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ctrl_enabled[p] && !senders_held() && random_next() % 2 == 0 &&
            send_queue[p].size() < 2) begin
          int index;
          int q;
          index = random_range(0, 15);
          q = queue_index(index % CLASSES, (index * 5 + p) % 16);
          if (live_in_queue(p, q) < 7) begin
            send(p, q, 64 + index, random_range(64, 1518));
          end
        end
      end
    end
  end
end

// One random word a flow index, the same on every port, so that only the first port's write
// changes the data registers
task automatic configure_random_flows();
  for (int i = 0; i < 16; i++) begin
    logic [31:0] recip;
    logic [63:0] word;
    recip = reciprocal_word(64'(random_range(32'h28F6, 32'h1_0000)), 16);
    word = {recip, 16'(random_range(64, 9000)), 16'(random_range(20, 65535))};
    for (int p = 0; p < PORTS; p++) begin
      table_set(p, 64 + i, word);
    end
  end
endtask

// Core reset at its minimum length, then an access in the first AXI cycle after it
task automatic core_reset_and_access(output logic [1:0] response, output logic [31:0] data);
  bit aborted;
  @(posedge axi_clk);
  core_rst_n <= 1'b0;
  clear_scoreboard();
  clear_state();
  for (int p = 0; p < PORTS; p++) begin
    send_queue[p].delete();
    ctrl_enabled[p] = 1'b0;
  end
  shadow_valid = 1'b0;
  repeat (RESET_CORE_CYCLES - 2) @(posedge core_clk);
  fork
    begin
      repeat (2) @(posedge core_clk);
      core_rst_n <= 1'b1;
    end
    axi_access(1'b0, REG_CTRL, '0, data, response, aborted);
  join
endtask

task automatic after_core_reset();
  logic [1:0] response;
  logic [31:0] data;
  bit aborted;
  core_reset_and_access(response, data);
  if (data !== 32'd0) begin
    fail($sformatf("CTRL reads %h right after a core reset", data));
  end else if (response !== OKAY && response !== SLVERR) begin
    fail("no valid response right after a core reset");
  end
  axi_access(1'b0, REG_ID, '0, data, response, aborted);
  if (response !== OKAY || data !== ID_VALUE) begin
    fail($sformatf("ID reads %h, response %b, after a core reset", data, response));
  end
endtask

task automatic after_axi_reset(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] response;
  bit aborted;
  fork
    axi_reset(RESET_AXI_CYCLES);
    begin
      repeat (4) @(posedge core_clk);
      axi_access(1'b0, address, '0, data, response, aborted);
    end
  join
  if (aborted || response !== OKAY) begin
    fail($sformatf("read of %h after an AXI reset: response %b%s", address, response,
                   aborted ? " (aborted)" : ""));
  end
  if (axi_accept_latency > 10) begin
    fail($sformatf("access waiting at the end of an AXI reset accepted after %0d core cycles",
                   axi_accept_latency));
  end
endtask

task automatic test_resets();
  logic [1:0] response;
  logic [31:0] data;
  bit aborted;
  int duration [2];

  junk_during_reset = 1'b1;
  start(48'h0000_0600_0000_0000 + 48'(random_next()));
  enable_ports();
  configure_random_flows();
  random_traffic = 1'b1;
  wait_cycles(random_range(200, 400));

  // core reset alone in mid-traffic
  after_core_reset();
  enable_ports();
  wait_cycles(random_range(200, 300));
  random_traffic = 1'b0;
  drain(2000);
  check_counters();
  random_traffic = 1'b1;
  wait_cycles(random_range(50, 100));

  // AXI reset alone in mid-traffic, with a write in flight
  fork
    axi_access(1'b1, REG_CTRL + 16'd8, 32'h0000_0003, data, response, aborted);
    begin
      wait_cycles(random_range(1, 8));
      after_axi_reset(REG_CTRL, data);
      if (data !== 32'h0000_0001) begin
        fail($sformatf("CTRL 0 reads %h after an AXI reset", data));
      end
    end
  join
  axi_read(REG_CTRL + 16'd8, data);
  if (data !== 32'h0000_0001 && data !== 32'h0000_0003) begin
    fail($sformatf("CTRL 2 reads %h after an AXI reset during its write", data));
  end
  wait_cycles(random_range(100, 200));

  // both together
  fork
    after_core_reset();
    begin
      wait_cycles(1);
      axi_reset(RESET_AXI_CYCLES);
    end
  join
  enable_ports();
  wait_cycles(random_range(200, 300));
  random_traffic = 1'b0;
  drain(2000);
  check_counters();

  // accesses while the core is in reset: SLVERR at once, read data 0, no effect
  fork
    begin
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      clear_scoreboard();
      clear_state();
      for (int p = 0; p < PORTS; p++) begin
        ctrl_enabled[p] = 1'b0;
      end
      wait_cycles(RESET_CORE_CYCLES * 2);
      core_rst_n <= 1'b1;
    end
    begin
      int started;
      wait_cycles(6);
      started = cycle;
      axi_access(1'b1, REG_CTRL + 16'd4, 32'h0000_0001, data, response, aborted);
      if (response !== SLVERR) begin
        fail($sformatf("write during a core reset: response %b", response));
      end
      axi_access(1'b0, REG_ID, '0, data, response, aborted);
      if (response !== SLVERR || data !== 32'd0) begin
        fail($sformatf("read during a core reset: response %b, data %h", response, data));
      end
      if (cycle - started > RESET_CORE_CYCLES + 4) begin
        fail($sformatf("accesses during a core reset took %0d cycles", cycle - started));
      end
    end
  join
  wait_senders();
  expect_read(REG_CTRL + 16'd4, 32'd0);
  expect_read(REG_TABLE_INDEX, 32'd0);
  expect_read(REG_TABLE_LO, 32'd0);
  expect_read(REG_COUNTERS + 16'd4, 32'd0);

  // duration of a plain read and write, in core cycles
  for (int op = 0; op < 2; op++) begin
    int started;
    started = cycle;
    axi_access(op == 1, REG_CTRL + 16'd12, 32'h0000_0002, data, response, aborted);
    duration[op] = cycle - started;
  end
  $display("INFO AXI read %0d and write %0d core cycles", duration[0], duration[1]);

  // each reset in every cycle of a read and of a write, after odd and even counts
  for (int kind = 0; kind < 2; kind++) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int op = 0; op < 2; op++) begin
        for (int offset = 0; offset <= duration[op] + 1; offset++) begin
          logic [31:0] value;
          logic [31:0] old_value;
          logic [31:0] read_back;
          repeat (parity) axi_read(REG_ID, data);
          axi_read(REG_CTRL + 16'd12, old_value);
          value = {24'd0, 1'b0, 6'(offset + 1), 1'b0};
          fork
            axi_access(op == 1, op == 1 ? REG_CTRL + 16'd12 : REG_ID, value, data, response,
                       aborted);
            begin
              wait_cycles(offset);
              if (kind == 0) begin
                after_core_reset();
              end else begin
                after_axi_reset(REG_CTRL + 16'd12, read_back);
                if (read_back !== old_value && !(op == 1 && read_back === value)) begin
                  fail($sformatf("CTRL 3 reads %h right after an AXI reset", read_back));
                end
              end
            end
          join
          axi_read(REG_CTRL + 16'd12, read_back);
          if (kind == 0 && read_back !== 32'd0) begin
            fail($sformatf("CTRL 3 reads %h after a core reset", read_back));
          end
          if (kind == 1 && op == 1 && read_back !== old_value && read_back !== value) begin
            fail($sformatf("CTRL 3 reads %h after an AXI reset, written %h over %h", read_back,
                           value, old_value));
          end
          if (kind == 1 && op == 0 && read_back !== old_value) begin
            fail($sformatf("CTRL 3 reads %h after an AXI reset during a read, was %h", read_back,
                           old_value));
          end
        end
      end
    end
  end
  expect_read(REG_CONFIG, {16'd0, 8'd16, 4'd4, 4'(CLASSES)});
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Registers: reset values, access rules, table commands, counters

task automatic expect_response(input bit write, input logic [15:0] address,
                               input logic [31:0] data, input logic [1:0] expected);
  logic [31:0] read_data;
  logic [1:0] response;
  bit aborted;
  axi_access(write, address, data, read_data, response, aborted);
  if (response !== expected || (!write && expected == SLVERR && read_data !== 32'd0)) begin
    fail($sformatf("%s of %h: response %b, data %h", write ? "write" : "read", address,
                   response, read_data));
  end
endtask

// A write and a read put on the bus in the same cycle: the write goes first. The bus
// is sampled and driven at the falling edge, away from the slave's clock edge.
task automatic write_and_read_together(input logic [15:0] address, input logic [31:0] value);
  int write_accepted;
  int read_accepted;
  bit write_done;
  bit read_done;
  logic [31:0] read_data;
  write_accepted = -1;
  read_accepted = -1;
  write_done = 1'b0;
  read_done = 1'b0;
  axi_direct = 1'b1;
  @(negedge axi_clk);
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = address;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = value;
  s_axi_wstrb = 4'hF;
  s_axi_bready = 1'b1;
  s_axi_arvalid = 1'b1;
  s_axi_araddr = address;
  s_axi_rready = 1'b1;
  repeat (80) begin
    bit write_now;
    bit read_now;
    bit response_now;
    bit data_now;
    write_now = s_axi_awvalid && s_axi_awready === 1'b1;
    read_now = s_axi_arvalid && s_axi_arready === 1'b1;
    response_now = s_axi_bready && s_axi_bvalid === 1'b1;
    data_now = s_axi_rready && s_axi_rvalid === 1'b1;
    if (data_now) begin
      read_data = s_axi_rdata;
    end
    @(negedge axi_clk);
    if (write_now) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      write_accepted = cycle;
    end
    if (read_now) begin
      s_axi_arvalid = 1'b0;
      read_accepted = cycle;
    end
    if (response_now) begin
      s_axi_bready = 1'b0;
      write_done = 1'b1;
    end
    if (data_now) begin
      s_axi_rready = 1'b0;
      read_done = 1'b1;
    end
    if (write_done && read_done) begin
      break;
    end
  end
  axi_direct = 1'b0;
  if (!write_done || !read_done || write_accepted < 0 || read_accepted < write_accepted) begin
    fail($sformatf("a write and a read together: the write did not go first (write %0d %b, read %0d %b)", write_accepted, write_done, read_accepted, read_done));
  end else if (read_data !== value) begin
    fail($sformatf("read beside a write of %h returned %h", value, read_data));
  end
endtask

task automatic test_registers();
  logic [31:0] data;
  logic [31:0] low;
  logic [31:0] previous;
  start(48'h0000_0700_0000_0000);

  // reset values
  expect_read(REG_ID, ID_VALUE);
  expect_read(REG_CONFIG, 32'h0000_1048);
  for (int p = 0; p < PORTS; p++) begin
    expect_read(REG_CTRL + 16'(4 * p), 32'd0);
    expect_read(REG_COUNTERS + 16'(32 * p) + 16'd4, 32'd0);
    expect_read(REG_COUNTERS + 16'(32 * p) + 16'd12, 32'd0);
    expect_read(REG_COUNTERS + 16'(32 * p), 32'd0);
    expect_read(REG_COUNTERS + 16'(32 * p) + 16'd8, 32'd0);
  end
  expect_read(REG_TABLE_INDEX, 32'd0);
  expect_read(REG_TABLE_LO, 32'd0);
  expect_read(REG_TABLE_HI, 32'd0);
  expect_read(REG_TABLE_COMMAND, 32'd0);

  // unmapped addresses, read-only registers, unused bits, byte lanes
  expect_response(1'b0, 16'h0008, '0, SLVERR);
  expect_response(1'b1, 16'h0008, 32'h1, SLVERR);
  expect_response(1'b0, 16'h0030, '0, SLVERR);
  expect_response(1'b0, 16'h0180, '0, SLVERR);
  expect_response(1'b0, 16'hFFFC, '0, SLVERR);
  expect_response(1'b1, REG_ID, 32'h1234_5678, OKAY);
  expect_read(REG_ID, ID_VALUE);
  expect_response(1'b1, REG_CONFIG, 32'h0, OKAY);
  expect_read(REG_CONFIG, 32'h0000_1048);
  axi_write(REG_CTRL, 32'hFFFF_FF80);
  expect_read(REG_CTRL, 32'h0000_0080);
  axi_write(REG_TABLE_INDEX, 32'hFFFF_FFFF);
  expect_read(REG_TABLE_INDEX, 32'h0000_07FF);
  axi_write(REG_CTRL + 16'd6, 32'h0000_0055);
  expect_read(REG_CTRL + 16'd4, 32'h0000_0055);
  expect_read(REG_CTRL + 16'd7, 32'h0000_0055);
  axi_strobe = 4'h0;
  axi_write(REG_CTRL + 16'd4, 32'h0000_0033);
  expect_read(REG_CTRL + 16'd4, 32'h0000_0055);
  axi_strobe = 4'hE;
  axi_write(REG_CTRL + 16'd4, 32'h0000_0033);
  expect_read(REG_CTRL + 16'd4, 32'h0000_0055);
  axi_strobe = 4'h1;
  axi_write(REG_CTRL + 16'd4, 32'h0000_0033);
  axi_strobe = 4'hF;
  expect_read(REG_CTRL + 16'd4, 32'h0000_0033);
  axi_write(REG_CTRL, 32'd0);
  axi_write(REG_CTRL + 16'd4, 32'd0);

  // table by command, and a command value that does nothing
  table_set(1, 300, 64'h0123_4567_89AB_CDEF);
  table_check(1, 300);
  axi_write(REG_TABLE_LO, 32'h5555_5555);
  axi_write(REG_TABLE_COMMAND, 32'd3);
  axi_write(REG_TABLE_COMMAND, 32'd2);
  expect_read(REG_TABLE_LO, 32'h89AB_CDEF);
  expect_read(REG_TABLE_HI, 32'h0123_4567);
  shadow_valid = 1'b0;

  // a write and a read arriving together
  write_and_read_together(REG_CTRL + 16'd8, 32'h0000_002A);
  write_and_read_together(REG_TABLE_LO, 32'hA5A5_0F0F);
  shadow_valid = 1'b0;

  // traffic while tables are written and counters read
  enable_ports();
  configure_random_flows();
  random_traffic = 1'b1;
  previous = 0;
  for (int i = 0; i < 30; i++) begin
    table_set(i % PORTS, 128 + i, {reciprocal_word(64'(32'h1000 + i), 16), 16'd1518, 16'd5000});
    axi_read(REG_COUNTERS, low);
    axi_read(REG_COUNTERS + 16'd4, data);
    if (low < previous || data !== 32'd0) begin
      fail($sformatf("pass counter read %h_%h after %h", data, low, previous));
    end
    previous = low;
  end
  for (int i = 0; i < 30; i++) begin
    table_check(i % PORTS, 128 + i);
  end

  // a flow's word changed between its descriptors; the flow is none of the random
  // traffic's, which would put it in two queues
  random_traffic = 1'b0;
  table_set(2, 170, {RECIPROCAL_UNIT, 16'd3000, 16'd9000});
  wait_cycles(50);
  for (int k = 0; k < 6; k++) begin
    send(2, queue_index(3, 3), 170, 200);
  end
  wait_cycles(30);
  table_set(2, 170, {reciprocal_word(64'h0002_0000, 16), 16'd64, 16'd40});
  for (int k = 0; k < 6; k++) begin
    send(2, queue_index(3, 3), 170, 200);
  end

  // CTRL enable against the descriptors after its response
  wait_cycles(100);
  set_ctrl(1, 8'h00);
  for (int k = 0; k < 4; k++) begin
    send(1, queue_index(1, 1), 64, 100);
  end
  wait_cycles(60);
  set_ctrl(1, 8'h01);
  for (int k = 0; k < 4; k++) begin
    send(1, queue_index(1, 1), 64, 100);
  end
  drain(3000);
  if (drop_count[1] < 4) begin
    fail("descriptors of a disabled port were not dropped");
  end
  check_counters();
endtask

// ---------------------------------------------------------------------------
// AXI reset with the last access still held in the slave

// Lane 1 runs one descriptor a cycle on flows 0 to 15, all in table 2, so a table access that the
// core side starts takes the table from a lookup and leaves one cycle without an arrival credit on
// the pins. After three or four accesses since the last AXI reset, the bus rests for 30 cycles and
// axi_rst_n is held low for its minimum length, asserted and released either at an axi_clk edge or
// one core cycle after it. The reset starts no access on the core side, so the credit comes in
// every cycle from 16 cycles before the reset until 40 after it. A CTRL or data write run again
// would write the value that the register holds, and a renewed counter snapshot would differ only
// once the low word wraps, so the lane's credit is where a repeated access shows at the pins.
localparam int LANE_STREAM_FLOWS = 16;
localparam int LANE_STREAM_FLOW = 5;

bit lane_stream = 1'b0;
int lane_stream_sent = 0;
int axi_reset_asserted = 0;

initial begin
  forever begin
    @(posedge core_clk);
    while (lane_stream && send_queue[1].size() < 4) begin
      int flow;
      flow = lane_stream_sent % LANE_STREAM_FLOWS;
      send(1, queue_index(flow % CLASSES, 4 + flow / CLASSES), flow, 64);
      lane_stream_sent++;
    end
  end
end

// phase 0 changes the pin at an axi_clk edge, phase 1 one core cycle later
task automatic axi_reset_phase(input int phase);
  @(posedge axi_clk);
  repeat (phase) @(posedge core_clk);
  axi_rst_n <= 1'b0;
  axi_reset_asserted = cycle;
  repeat (RESET_AXI_CYCLES - 1) @(posedge axi_clk);
  axi_release_pending <= 1'b1;
  @(posedge axi_clk);
  repeat (phase) @(posedge core_clk);
  axi_rst_n <= 1'b1;
  axi_release_pending <= 1'b0;
endtask

task automatic watch_arrival_credit(input int p, input int length, output int missing,
                                    output int first);
  missing = 0;
  first = -1;
  repeat (length) begin
    @(posedge core_clk);
    if (arr_credit[p] !== 1'b1) begin
      if (first < 0) begin
        first = cycle;
      end
      missing++;
    end
  end
endtask

// Case 0 is TABLE_INDEX, a read of ID and a table read (three accesses), case 1 the same with
// a table write, and case 2 TABLE_INDEX, two reads of ID and a table read (four).
task automatic reset_case(input int kind, input int phase);
  logic [15:0] index;
  int accesses;
  int missing;
  int first;
  string name;

  index = {5'd0, 2'd1, 9'(LANE_STREAM_FLOW)};
  axi_reset(RESET_AXI_CYCLES);
  wait_cycles(20);
  axi_write(REG_TABLE_INDEX, {16'd0, index});
  expect_read(REG_ID, ID_VALUE);
  accesses = 3;
  if (kind == 2) begin
    expect_read(REG_ID, ID_VALUE);
    accesses = 4;
  end
  axi_write(REG_TABLE_COMMAND, kind == 1 ? 32'd1 : 32'd2);
  shadow_valid = 1'b0;

  // quiet bus, then the reset
  wait_cycles(14);
  fork
    begin
      wait_cycles(16);
      axi_reset_phase(phase);
    end
    watch_arrival_credit(1, 16 + 2 * RESET_AXI_CYCLES + 40, missing, first);
  join
  name = $sformatf("%0d accesses ending in TABLE_COMMAND = %0d, reset %s", accesses,
                   kind == 1 ? 1 : 2, phase == 0 ? "at an axi_clk edge" : "between axi_clk edges");
  $display("INFO AXI reset after %s: cycles without an arrival credit %0d", name, missing);
  if (missing > 0) begin
    fail($sformatf("AXI reset after %s: lane 1 without an arrival credit in %0d cycles, the first %0d cycles after axi_rst_n fell",
                   name, missing, first - axi_reset_asserted));
  end

  // registers as the accesses left them
  wait_cycles(20);
  expect_read(REG_TABLE_INDEX, {16'd0, index});
  expect_read(REG_TABLE_LO, FAST_FLOW[31:0]);
  expect_read(REG_TABLE_HI, FAST_FLOW[63:32]);
  expect_read(REG_CTRL + 16'd4, 32'h0000_0001);
endtask

task automatic test_axi_reset();
  start(48'h0000_0C00_0000_0000);
  set_ctrl(1, 8'h01);
  for (int f = 0; f < LANE_STREAM_FLOWS; f++) begin
    table_set(1, f, FAST_FLOW);
  end

  lane_stream_sent = 0;
  lane_stream = 1'b1;
  wait_cycles(40);
  for (int phase = 0; phase < 2; phase++) begin
    for (int kind = 0; kind < 3; kind++) begin
      reset_case(kind, phase);
    end
  end
  lane_stream = 1'b0;
  $display("INFO AXI reset: %0d descriptors on lane 1", lane_stream_sent);
  drain(400);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Meetings on one resource that no other run forces

task automatic test_collisions();
  int previous;
  int dropped;
  int q_full;
  int released [PORTS];
  int saturated [PORTS] = '{0, 5, 7, 2};
  start(48'h0000_0800_0000_0000);
  enable_ports();

  // configuration accesses meeting lookups of the same table
  configure_random_flows();
  random_traffic = 1'b1;
  for (int i = 0; i < 40; i++) begin
    table_set(i % PORTS, 200 + i, {reciprocal_word(64'(32'h2000 + 7 * i), 16), 16'd3000, 16'd9000});
  end
  random_traffic = 1'b0;
  drain(3000);

  // one flow in two queues: every frame leaves once, other flows keep their rate
  table_set(2, 10, {RECIPROCAL_100G, 16'd64, 16'hFFFF});
  table_set(2, 11, {RECIPROCAL_100G, 16'd64, 16'hFFFF});
  flow_shared[2][10] = 1'b1;
  for (int k = 0; k < 12; k++) begin
    send(2, queue_index(2, 0), 10, 64 + k);
    send(2, queue_index(3, 1), 10, 64 + k);
    send(2, queue_index(4, 2), 11, 64 + k);
  end
  drain(1500);

  // credits returned to a full counter are lost: 15 credits give 15 releases less the
  // threshold's spare credits, then none, in another class on each port; the counter holds
  // 15 credits from then on
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][saturated[p]] = 1'b1;
    credit_extra[p][saturated[p]] = 10;
    credit_limit[p][saturated[p]] = 15 - CREDIT_THRESHOLD + 1;
  end
  wait_cycles(30);
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < 10; i++) begin
      table_set(p, 20 + i, FAST_FLOW);
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    released[p] = release_count[p];
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 10; i++) begin
        send(p, queue_index(saturated[p], i), 20 + i, 64);
      end
    end
  end
  wait_cycles(200);
  for (int p = 0; p < PORTS; p++) begin
    if (release_count[p] - released[p] != 15 - CREDIT_THRESHOLD + 1) begin
      fail($sformatf("port %0d: %0d releases on a saturated credit counter", p,
                     release_count[p] - released[p]));
    end
  end
  drain(600);

  // an arrival meeting the release of the head of a full queue, or of its only entry
  table_set(1, 20, FAST_FLOW);
  q_full = queue_index(4, 2);
  for (int depth = 1; depth <= QUEUE_DEPTH; depth += QUEUE_DEPTH - 1) begin
    dropped = 0;
    for (int offset = 0; offset < 14; offset++) begin
      use_up_credits(1, 4, 40);
      for (int k = 0; k < depth; k++) begin
        send(1, q_full, 20, 64);
      end
      wait_cycles(40);
      previous = drop_count[1];
      fork
        begin
          wait_cycles(6);
          credit_hold[1][4] = 1'b0;
        end
        begin
          wait_cycles(offset);
          send(1, q_full, 20, 64);
        end
      join
      drain(400);
      dropped += drop_count[1] - previous;
    end
    $display("INFO arrivals meeting the head of a queue of %0d: %0d of 14 dropped", depth,
             dropped);
    if (depth == 1 && dropped != 0) begin
      fail("an arrival meeting the release of a queue's only entry was dropped");
    end
    if (depth == QUEUE_DEPTH && (dropped == 0 || dropped == 14)) begin
      fail("the sweep did not reach the release of a full queue");
    end
  end
  check_counters();
endtask

// ---------------------------------------------------------------------------
// The first withhold after a core reset

// The time of day runs at exactly 16 units a cycle, so that the second frame of each slow
// flow becomes eligible 21 cycles after its first and one cycle after the second frame of
// the queue before. The fast frames then pile up behind those heads, and every grant of the
// stream that follows has a successor.
localparam logic [63:0] HOLD_WORD = {reciprocal_word(64'h0002_A000, 16), 16'd0, 16'hFFFF};
localparam int STREAM_QUEUES = 6;
localparam int NEW_HEAD_FLOW = 60;

// Stream queue i sits at ingress port 2i + 1 in every round, and the classes turn by one a
// round, so that the first withhold falls on the grant of another class each round.
function automatic int stream_queue(input int round, input int i);
  return queue_index((i + round) % STREAM_QUEUES, 2 * i + 1);
endfunction

// pin-to-pin latency of one descriptor of port 0
task automatic watch_latency(input logic [47:0] desc, input int limit, output int latency);
  int seen;
  seen = -1;
  latency = -1;
  repeat (limit) begin
    @(posedge core_clk);
    if (arr_valid[0] === 1'b1 && arr_desc[0] == desc && seen < 0) begin
      seen = cycle;
    end
    if (rel_valid[0] === 1'b1 && rel_desc[0] == desc && seen >= 0) begin
      latency = cycle - seen;
      break;
    end
  end
endtask

// Reset clears the withhold history, so the first withhold can come as soon as the class-7
// head has waited 16 cycles in the pending list, about 58 cycles after the slice leaves
// reset. A lone frame takes its R1 slot in the first cycle in which it stands in the list,
// and the starved head 17 cycles later, so it leaves at most 17 cycles after a lone frame
// would. Each round starts with a core reset. Only port 0 runs, because one CTRL write is all
// that fits before the senders' first cycle.
task automatic test_withhold();
  logic [47:0] lone;
  logic [47:0] new_head;
  int idle_latency;
  int withheld_latency;

  start(48'h0000_0700_0000_0000);
  set_ctrl(0, 8'h01);
  for (int i = 0; i < STREAM_QUEUES; i++) begin
    table_set(0, 40 + i, HOLD_WORD);
  end
  for (int i = 0; i < STREAM_QUEUES; i++) begin
    table_set(0, 50 + i, FAST_FLOW);
  end
  table_set(0, NEW_HEAD_FLOW, FAST_FLOW);
  tod_rate(16, 1);

  // a lone frame into an idle slice
  lone = make_desc(0, queue_index(7, 0), NEW_HEAD_FLOW, 64);
  send_queue[0].push_back('{desc: lone});
  watch_latency(lone, 40, idle_latency);
  drain(100);

  for (int round = 0; round < STREAM_QUEUES; round++) begin
    // from the senders' first cycle after a core reset: the slow pairs, one fast frame a
    // queue, the class-7 head, and fast frames that keep the stream going
    core_reset(RESET_CORE_CYCLES);
    set_ctrl(0, 8'h01);
    for (int k = 0; k < 2 * STREAM_QUEUES; k++) begin
      send(0, stream_queue(round, k % STREAM_QUEUES), 40 + k % STREAM_QUEUES, 64);
    end
    for (int k = 0; k < STREAM_QUEUES; k++) begin
      send(0, stream_queue(round, k), 50 + k, 64);
    end
    new_head = make_desc(0, queue_index(7, 15), NEW_HEAD_FLOW, 64);
    send_queue[0].push_back('{desc: new_head});
    for (int k = 0; k < 5 * STREAM_QUEUES; k++) begin
      send(0, stream_queue(round, k % STREAM_QUEUES), 50 + k % STREAM_QUEUES, 64);
    end
    if (!senders_held()) begin
      fail($sformatf("CTRL written %0d cycles after the reset, after the senders' first cycle",
                     cycle - core_reset_rise));
    end
    watch_latency(new_head, 120, withheld_latency);
    drain(200);

    $display("INFO withhold round %0d: lone frame %0d cycles, class-7 head behind the stream %0d cycles",
             round, idle_latency, withheld_latency);
    if (round == 0) begin
      $display("FIGURE first_withhold_delay_cycles %0d", withheld_latency - idle_latency);
    end
    if (idle_latency < 0 || withheld_latency < idle_latency + 16) begin
      fail($sformatf("round %0d: the class-7 head left %0d cycles after arrival, so it was not starved",
                     round, withheld_latency));
    end else if (withheld_latency > idle_latency + 17) begin
      fail($sformatf("round %0d: the class-7 head left %0d cycles after arrival, a lone frame %0d: no withhold when it had waited 16 cycles",
                     round, withheld_latency, idle_latency));
    end
  end
  tod_rate(336, 25);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// A new head behind a stream that meets its queues' grants

// Six queues of classes 7 and 6 take one 64-byte frame of a fast flow a cycle in turn, so each
// queue gets a frame every six cycles, its successor spacing. A frame enqueued in the S cycle
// of its queue's only entry is that entry's successor by R1, so in this phase every R1 slot
// goes to a successor and the pending list moves only on a withhold. Flow 300 runs at
// 1,953,126 b/s with no burst and a maximum residence time of 0. One 16,383-byte frame leaves
// its bucket-empty time 67 ms ahead, and the flow's next frame, a new head of queue {7,9} sent
// after the first twelve frames of the stream, must be discarded when it is evaluated.
localparam logic [63:0] SLOW_WORD = {32'hFFFF_FF77, 16'd0, 16'd0};
localparam int SLOW_FLOW = 300;
localparam int STARVE_FLOW = 200;
localparam int STARVE_QUEUES = 6;
localparam int STARVE_LEAD = 12;

// The bound of 16,385 cycles runs from the cycle in which the head enters the pending list to
// its R1. The head enters the list 11 cycles after it stands on the arrival pins (enqueue in
// cycle 9, and the list registers its pushes), and a head in R1 in cycle r stands on the
// residence drop pins in cycle r + 6, so the bound is 16,402 cycles from pins to pins. The
// list is starved once the head has waited 16 cycles in it, and a withhold in S shows four
// cycles later as a cycle without a release on the pins. From 31 cycles after the arrival,
// 128 cycles in a row that all have a release therefore mean a withhold missed.
localparam int LIST_ENTRY = 11;
localparam int R1_TO_RESIDENCE = 6;
localparam int STARVE_BOUND = 16385 + LIST_ENTRY + R1_TO_RESIDENCE;
localparam int STARVE_FROM = LIST_ENTRY + 16 + 4;
localparam int WITHHOLD_EVERY = 128;

function automatic int starve_queue(input int i);
  return queue_index(i < 3 ? 7 : 6, i % 3);
endfunction

task automatic test_starvation();
  logic [47:0] slow;
  int sent;
  int arrived;
  int discarded;
  int streak;
  int streak_max;
  int gaps;
  bit slow_sent;

  start(48'h0000_0B00_0000_0000);
  set_ctrl(0, 8'h01);
  credit_delay = 0;
  for (int i = 0; i < STARVE_QUEUES; i++) begin
    table_set(0, STARVE_FLOW + i, FAST_FLOW);
  end
  table_set(0, SLOW_FLOW, SLOW_WORD);

  // the bucket of flow 300 far ahead
  send(0, queue_index(7, 9), SLOW_FLOW, 16383);
  drain(100);

  // the stream, with the new head after its first twelve frames
  slow = make_desc(0, queue_index(7, 9), SLOW_FLOW, 64);
  slow_sent = 1'b0;
  sent = 0;
  arrived = -1;
  discarded = -1;
  streak = 0;
  streak_max = 0;
  gaps = 0;
  while (discarded < 0 && (arrived < 0 || cycle - arrived <= STARVE_BOUND)) begin
    while (send_queue[0].size() < 4) begin
      if (sent == STARVE_LEAD && !slow_sent) begin
        send_queue[0].push_back('{desc: slow});
        slow_sent = 1'b1;
      end else begin
        send(0, starve_queue(sent % STARVE_QUEUES), STARVE_FLOW + sent % STARVE_QUEUES, 64);
        sent++;
      end
    end
    @(posedge core_clk);
    if (arr_valid[0] === 1'b1 && arr_desc[0] == slow) begin
      arrived = cycle;
    end
    if (residence_valid[0] === 1'b1 && residence_desc[0] == slow) begin
      discarded = cycle;
    end
    if (arrived >= 0 && cycle >= arrived + STARVE_FROM) begin
      if (rel_valid[0] === 1'b1) begin
        streak++;
      end else begin
        gaps++;
        streak = 0;
      end
      if (streak > streak_max) begin
        streak_max = streak;
      end
    end
  end

  $display("INFO starvation: %0d stream frames, head of flow %0d discarded %0d cycles after arrival, while starved releases missing in %0d cycles and present in up to %0d in a row",
           sent, SLOW_FLOW, discarded < 0 ? -1 : discarded - arrived, gaps, streak_max);
  if (discarded < 0) begin
    fail($sformatf("starvation: the new head of queue {7,9} was not discarded within %0d cycles of its arrival",
                   STARVE_BOUND));
  end
  if (streak_max >= WITHHOLD_EVERY) begin
    fail($sformatf("starvation: %0d cycles in a row with a release while the pending list was starved, and no withhold",
                   streak_max));
  end
  drain(2000);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Withholds on an entry enqueued in the grant's cycle

// Six queues of a port take one 64-byte frame a cycle in turn, each of its own fast flow.
// Their first frames are new heads, and a new head A follows them. From then on each queue
// takes a frame every six cycles, so that every grant meets the enqueue of its queue's next
// entry while the queue holds one, and each grant's successor takes the R1 slot. When A has
// waited 16 cycles, the grant falls on the sixth queue T, whose entry of that cycle goes to
// the empty queue N instead. T then has no successor, so that grant must not be withheld,
// and A takes the free R1 slot. A still stands in the list in the next cycle, when the grant
// falls on the first queue M with its next entry enqueued in the same cycle, and that grant
// must be withheld. The first cycle without a release is therefore STARVE_FROM + 1 cycles
// after A's arrival. A withhold of T's grant shows one cycle earlier, and a grant of M
// without a withhold leaves the list to N, which has not waited, so the stream runs on.
//
// Round k gives the withheld grant to queue 32P + k of port P, so that the rounds reach
// every queue. T runs through every queue too, and N differs from it in bit k mod 7 of the
// queue number. A round takes 132 cycles, so that T's grant of the next round comes more
// than 128 cycles after this round's withhold. The flows are those of the round-robin check
// of test=successor, which this test follows in its run.
localparam int ENQUEUE_ROUNDS = 32;
localparam int ENQUEUE_SLOTS = 26;
localparam int ENQUEUE_ROUND_CYCLES = 132;
localparam int ENQUEUE_FLOW = 100;
localparam int SLOT_A = 6;
localparam int SLOT_N = 24;

// lane slot roles: M, three other stream queues, T, A and N
localparam int ROLE_M = 0;
localparam int ROLE_T = 5;
localparam int ROLE_A = 6;
localparam int ROLE_N = 7;
localparam int ENQUEUE_ROLES = 8;

function automatic int enqueue_role(input int slot);
  int turn;
  if (slot == SLOT_A) begin
    return ROLE_A;
  end
  turn = slot < SLOT_A ? slot : (slot - SLOT_A - 1) % 6;
  if (turn == ROLE_T && slot >= SLOT_N) begin
    return ROLE_N;
  end
  return turn;
endfunction

task automatic enqueue_queues(input int round, input int p, output int queues [ENQUEUE_ROLES]);
  int candidate;
  int role;
  queues[ROLE_M] = 32 * p + round;
  queues[ROLE_T] = (queues[ROLE_M] + 77) % QUEUES;
  queues[ROLE_N] = queues[ROLE_T] ^ (1 << (round % 7));
  candidate = queues[ROLE_M];
  role = 1;
  while (role < ENQUEUE_ROLES) begin
    if (role == ROLE_T || role == ROLE_N) begin
      role++;
      continue;
    end
    candidate = (candidate + 19) % QUEUES;
    if (candidate != queues[ROLE_T] && candidate != queues[ROLE_N]) begin
      queues[role] = candidate;
      role++;
    end
  end
endtask

task automatic test_withhold_enqueue();
  int queues [PORTS][ENQUEUE_ROLES];
  logic [47:0] head [PORTS];
  int arrived [PORTS];
  int releasing [PORTS];
  int gap [PORTS];
  int missed;

  start(48'h0000_0C00_0000_0000);
  enable_ports();
  for (int p = 0; p < PORTS; p++) begin
    for (int role = 0; role < ENQUEUE_ROLES; role++) begin
      table_set(p, ENQUEUE_FLOW + role, FAST_FLOW);
    end
  end
  drain(100);

  missed = 0;
  for (int round = 0; round < ENQUEUE_ROUNDS; round++) begin
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      enqueue_queues(round, p, queues[p]);
      for (int slot = 0; slot < ENQUEUE_SLOTS; slot++) begin
        int role;
        logic [47:0] desc;
        role = enqueue_role(slot);
        desc = make_desc(p, queues[p][role], ENQUEUE_FLOW + role, 64);
        send_queue[p].push_back('{desc: desc});
        if (role == ROLE_A) begin
          head[p] = desc;
        end
      end
      arrived[p] = -1;
      releasing[p] = 0;
      gap[p] = -1;
    end

    repeat (ENQUEUE_ROUND_CYCLES) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (arr_valid[p] === 1'b1 && arr_desc[p] == head[p]) begin
          arrived[p] = cycle;
        end
        if (rel_valid[p] === 1'b1) begin
          releasing[p] = 1;
        end else if (releasing[p] && gap[p] < 0) begin
          gap[p] = cycle;
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (arrived[p] < 0 || gap[p] < 0) begin
        missed++;
        fail($sformatf("port %0d round %0d: new head seen at %0d, first cycle without a release %0d",
                       p, round, arrived[p], gap[p]));
      end else if (gap[p] == arrived[p] + STARVE_FROM) begin
        missed++;
        fail($sformatf("port %0d round %0d: the grant of queue %0d was withheld, while the entry of its cycle went to queue %0d",
                       p, round, queues[p][ROLE_T], queues[p][ROLE_N]));
      end else if (gap[p] != arrived[p] + STARVE_FROM + 1) begin
        missed++;
        fail($sformatf("port %0d round %0d: the first cycle without a release came %0d cycles after the new head, where the withhold of queue %0d's grant with its next entry enqueued in that cycle shows after %0d",
                       p, round, gap[p] - arrived[p], queues[p][ROLE_M], STARVE_FROM + 1));
      end
    end
  end
  $display("INFO withholds on same-cycle entries: %0d rounds on %0d ports, %0d withholds missing or out of place",
           ENQUEUE_ROUNDS, PORTS, missed);
  drain(400);
  withhold_after_idle();
  withhold_disabled_port();
  check_counters();
endtask

// A grant to a queue that holds one entry, in a cycle without an enqueue, has no successor,
// even though the last entry enqueued on the port went to that queue. On each port the
// credits of classes C = 5 - P and C - 1 are used up, and six queues fill: T (class C,
// ingress port 8) with six entries, S1 and S2 (class C, ingress ports 9 and 10) and S3 to
// S5 (class C - 1, ingress ports 11 to 13) with seven each. Two classes share the stream
// because one class alone cannot take a release every cycle at a credit threshold of three.
// When the credits come back, the six queues are granted in turn, T first, and each grant
// has a successor. The new head A (class C, ingress port 6) is sent so that its wait
// reaches 16 cycles at T's seventh grant, and one more entry of T follows A as the port's
// last arrival. T then holds one entry, so that grant must not be withheld, and A takes the
// free R1 slot. A's grant takes T's turn six cycles later, the five other queues are empty
// one cycle after that, and the first cycle without a release comes IDLE_GAP cycles after
// A stood on the arrival pins. A withhold of T's grant shows at STARVE_FROM.
localparam int IDLE_T_ENTRIES = 6;
localparam int IDLE_STREAM_ENTRIES = 7;
localparam int IDLE_A_AFTER_T = 5;
localparam int IDLE_GAP = STARVE_FROM + 7;

task automatic withhold_after_idle();
  int class_number [PORTS];
  logic [47:0] first_t [PORTS];
  logic [47:0] head [PORTS];
  int t_release [PORTS];
  int arrived [PORTS];
  int gap [PORTS];

  // use up the credits of both classes
  for (int p = 0; p < PORTS; p++) begin
    class_number[p] = 5 - p;
    for (int c = class_number[p] - 1; c <= class_number[p]; c++) begin
      credit_hold[p][c] = 1'b1;
      for (int i = 0; i < USABLE_CREDITS; i++) begin
        send(p, queue_index(c, i), ENQUEUE_FLOW + 7, 64);
      end
    end
  end
  wait_cycles(60);

  // fill the stream's queues
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < IDLE_T_ENTRIES; i++) begin
      logic [47:0] desc;
      desc = make_desc(p, queue_index(class_number[p], 8), ENQUEUE_FLOW + 5, 64);
      send_queue[p].push_back('{desc: desc});
      if (i == 0) begin
        first_t[p] = desc;
      end
    end
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < IDLE_STREAM_ENTRIES; i++) begin
        send(p, queue_index(class_number[p] - (s < 2 ? 0 : 1), 9 + s), ENQUEUE_FLOW + s, 64);
      end
    end
    head[p] = make_desc(p, queue_index(class_number[p], 6), ENQUEUE_FLOW + 6, 64);
    t_release[p] = -1;
    arrived[p] = -1;
    gap[p] = -1;
  end
  wait_cycles(80);

  @(negedge core_clk);
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][class_number[p] - 1] = 1'b0;
    credit_hold[p][class_number[p]] = 1'b0;
  end
  repeat (120) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (rel_valid[p] === 1'b1 && rel_desc[p] == first_t[p]) begin
        t_release[p] = cycle;
      end
      if (arr_valid[p] === 1'b1 && arr_desc[p] == head[p]) begin
        arrived[p] = cycle;
      end
      if (t_release[p] >= 0 && rel_valid[p] !== 1'b1 && gap[p] < 0) begin
        gap[p] = cycle;
      end
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (t_release[p] >= 0 && cycle == t_release[p] + IDLE_A_AFTER_T - 1) begin
        send_queue[p].push_back('{desc: head[p]});
        send(p, queue_index(class_number[p], 8), ENQUEUE_FLOW + 5, 64);
      end
    end
  end

  for (int p = 0; p < PORTS; p++) begin
    if (t_release[p] < 0 || arrived[p] != t_release[p] + IDLE_A_AFTER_T) begin
      fail($sformatf("port %0d: the stream's first release at %0d, new head at %0d, not %0d cycles later",
                     p, t_release[p], arrived[p], IDLE_A_AFTER_T));
    end else if (gap[p] == arrived[p] + STARVE_FROM) begin
      fail($sformatf("port %0d: the grant of queue %0d was withheld, while it held one entry and the port's last enqueue, in an earlier cycle, went to it",
                     p, queue_index(class_number[p], 8)));
    end else if (gap[p] != arrived[p] + IDLE_GAP) begin
      fail($sformatf("port %0d: the first cycle without a release came %0d cycles after the new head, not %0d",
                     p, gap[p] - arrived[p], IDLE_GAP));
    end
  end
  drain(400);
endtask

// The same grant, with one entry in its queue and an arrival to that queue in its cycle,
// must not be withheld either while the port is disabled, because the arrival is dropped at
// enqueue. No arrival is accepted once the port is disabled, so the starved head comes from
// a residence discard. The queues fill with the port enabled, the credits of both classes
// used up and the time of day standing still. Class C holds S1 and S2 (ingress ports 4 and
// 5) with six entries, T (ingress port 8) with five, and Y (ingress port 10) with a frame
// that passes, one that is discarded behind it in the same time unit and a third, B. Class
// C - 1 holds L1 and L2 (ingress ports 7 and 9) with five and L3 (ingress port 11) with
// four. With the port disabled and the credits back, Y is granted once, its second frame
// is read as the successor and discarded, and B goes to the pending list. From then on the
// six other queues are granted in turn, and B's wait reaches 16 cycles at T's fifth grant.
// An arrival to T meets that grant at enqueue and is dropped. T holds one entry, so the
// grant must not be withheld, and B takes the free R1 slot. L3 follows T and has no
// successor either, so the list that B is still leaving in that cycle causes no withhold.
// B's grant comes six cycles after T's, the other queues are empty by then, and the first
// cycle without a release comes DISABLED_GAP cycles after the dropped arrival stood on the
// pins.
localparam int DISABLED_FLOW = 450;
localparam int DISABLED_T_ENTRIES = 5;
localparam int DISABLED_ARRIVAL_AFTER_Y = 10;
localparam int DISABLED_WITHHELD = 13;
localparam int DISABLED_GAP = 20;

task automatic withhold_disabled_port();
  int unsigned numerator;
  int unsigned denominator;
  int class_number [PORTS];
  int stream_class [5] = '{0, 0, 1, 1, 1};
  int stream_ingress [5] = '{4, 5, 7, 9, 11};
  int stream_entries [5] = '{6, 6, 5, 5, 4};
  logic [47:0] first_y [PORTS];
  logic [47:0] dropped [PORTS];
  int y_release [PORTS];
  int arrived [PORTS];
  int gap [PORTS];

  numerator = tod_numerator;
  denominator = tod_denominator;
  tod_rate(0, 1);

  // use up the credits of both classes
  for (int p = 0; p < PORTS; p++) begin
    table_set(p, DISABLED_FLOW, DISCARD_WORD);
    class_number[p] = 5 - p;
    for (int c = class_number[p] - 1; c <= class_number[p]; c++) begin
      credit_hold[p][c] = 1'b1;
      for (int i = 0; i < USABLE_CREDITS; i++) begin
        send(p, queue_index(c, 8 + i), ENQUEUE_FLOW + 7, 64);
      end
    end
  end
  wait_cycles(60);

  // fill the stream's queues
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < DISABLED_T_ENTRIES; i++) begin
      send(p, queue_index(class_number[p], 8), ENQUEUE_FLOW + 5, 64);
    end
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < stream_entries[s]; i++) begin
        send(p, queue_index(class_number[p] - stream_class[s], stream_ingress[s]), ENQUEUE_FLOW + s,
             64);
      end
    end
    first_y[p] = make_desc(p, queue_index(class_number[p], 10), DISABLED_FLOW, 64);
    send_queue[p].push_back('{desc: first_y[p]});
    send(p, queue_index(class_number[p], 10), DISABLED_FLOW, 64);
    send(p, queue_index(class_number[p], 10), ENQUEUE_FLOW + 6, 64);
    dropped[p] = make_desc(p, queue_index(class_number[p], 8), ENQUEUE_FLOW + 5, 64);
    y_release[p] = -1;
    arrived[p] = -1;
    gap[p] = -1;
  end
  wait_cycles(80);
  for (int p = 0; p < PORTS; p++) begin
    set_ctrl(p, 8'h00);
  end

  @(negedge core_clk);
  for (int p = 0; p < PORTS; p++) begin
    credit_hold[p][class_number[p] - 1] = 1'b0;
    credit_hold[p][class_number[p]] = 1'b0;
  end
  repeat (100) begin
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (rel_valid[p] === 1'b1 && rel_desc[p] == first_y[p]) begin
        y_release[p] = cycle;
      end
      if (arr_valid[p] === 1'b1 && arr_desc[p] == dropped[p]) begin
        arrived[p] = cycle;
      end
      if (y_release[p] >= 0 && rel_valid[p] !== 1'b1 && gap[p] < 0) begin
        gap[p] = cycle;
      end
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (y_release[p] >= 0 && cycle == y_release[p] + DISABLED_ARRIVAL_AFTER_Y - 1) begin
        send_queue[p].push_back('{desc: dropped[p]});
      end
    end
  end

  for (int p = 0; p < PORTS; p++) begin
    if (y_release[p] < 0 || arrived[p] != y_release[p] + DISABLED_ARRIVAL_AFTER_Y) begin
      fail($sformatf("port %0d: the discarding queue's first release at %0d, arrival to the disabled port at %0d, not %0d cycles later",
                     p, y_release[p], arrived[p], DISABLED_ARRIVAL_AFTER_Y));
    end else if (gap[p] == arrived[p] + DISABLED_WITHHELD) begin
      fail($sformatf("port %0d: the grant of queue %0d was withheld, while it held one entry and the entry of its cycle was dropped at the disabled port",
                     p, queue_index(class_number[p], 8)));
    end else if (gap[p] != arrived[p] + DISABLED_GAP) begin
      fail($sformatf("port %0d: the first cycle without a release came %0d cycles after the arrival to the disabled port, not %0d",
                     p, gap[p] - arrived[p], DISABLED_GAP));
    end
  end
  enable_ports();
  tod_rate(numerator, denominator);
  drain(400);
endtask

// ---------------------------------------------------------------------------
// Flow-state writes in the cycle of an epoch change

// Each round holds the time of day 100 units before an epoch boundary B and sends two
// 64-byte frames of a fresh probe flow on every port. The first frame writes its flow's
// bucket-empty time in R5, five cycles before a lone frame reaches the release pins, and
// the time of day moves to B + 8 so that the slice's now, four cycles behind the pins,
// changes bit 45 in exactly that cycle. The write must count, so the second frame is held
// until B + 28. The rounds reach flows 256 to 383, a quarter of them on each port.
// The first frame must leave nine cycles after the time of day past B stands on the pins,
// which shows that its write fell in the epoch cycle. The step is written at a falling
// edge, as every time-of-day task writes, because a step written just after a rising edge
// lands one cycle apart in different simulators, and the write then misses the epoch cycle.
localparam int EPOCH_TO_RELEASE = 9;
localparam int EPOCH_WRITE_ROUNDS = 32;
localparam int EPOCH_WRITE_FIRST = 256;

task automatic test_epoch_write();
  logic [47:0] lone;
  int lone_latency;
  int released_before [PORTS];
  int first_release [PORTS];
  int crossing;
  int early;

  start(48'h0000_0800_0000_0000);
  enable_ports();
  table_set(0, 0, FAST_FLOW);
  for (int k = 0; k < EPOCH_WRITE_ROUNDS; k++) begin
    for (int p = 0; p < PORTS; p++) begin
      table_set(p, EPOCH_WRITE_FIRST + 4 * k + p, PROBE_WORD);
    end
  end

  lone = make_desc(0, queue_index(3, 5), 0, 64);
  send_queue[0].push_back('{desc: lone});
  watch_latency(lone, 40, lone_latency);
  $display("INFO epoch writes: a lone frame leaves %0d cycles after arrival", lone_latency);
  if (lone_latency < 12) begin
    fail("the lone frame was not released");
    lone_latency = 19;
  end

  early = 0;
  for (int k = 0; k < EPOCH_WRITE_ROUNDS; k++) begin
    logic [47:0] boundary;
    boundary = {tod[47:EPOCH_BIT] + 3'd1, 45'd0};
    tod_hold_at(boundary - 48'd100);
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      released_before[p] = release_count[p];
    end

    // pushed between edges, so the frames stand on the pins from the next edge on
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        send(p, queue_index(3, 6 + k % 2), EPOCH_WRITE_FIRST + 4 * k + p, 64);
      end
    end
    crossing = -1;
    for (int p = 0; p < PORTS; p++) begin
      first_release[p] = -1;
    end
    for (int t = 0; t < lone_latency + 21; t++) begin
      @(posedge core_clk);
      if (crossing < 0 && tod[EPOCH_BIT] == boundary[EPOCH_BIT]) begin
        crossing = cycle;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (first_release[p] < 0 && rel_valid[p] === 1'b1) begin
          first_release[p] = cycle;
        end
      end
      if (t == lone_latency - 10) begin
        tod_step(boundary + 48'd8 - tod);
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (first_release[p] - crossing != EPOCH_TO_RELEASE) begin
        fail($sformatf("port %0d flow %0d: the first frame left %0d cycles after the time of day passed the boundary, not %0d, so its write missed the epoch cycle",
                       p, EPOCH_WRITE_FIRST + 4 * k + p, first_release[p] - crossing,
                       EPOCH_TO_RELEASE));
      end
      if (release_count[p] - released_before[p] != 1) begin
        early++;
        fail($sformatf("port %0d flow %0d: %0d releases before the bucket written at the epoch change allows",
                       p, EPOCH_WRITE_FIRST + 4 * k + p, release_count[p] - released_before[p]));
      end
    end
  end
  $display("INFO epoch writes: %0d flows, %0d second frames released early",
           EPOCH_WRITE_ROUNDS * PORTS, early);
  tod_rate(336, 25);
  drain(400);
  check_counters();
endtask

// ---------------------------------------------------------------------------
// Epoch shift of every flow's age bits

// A shift round gives each queue the flow in round_flow (-1 for none). The credits of every
// class are used up first by frames of the round's own flows while the time of day runs, and
// the time then moves on by three epochs, so that those frames' flow state is stale. With the
// time held 32 units before an epoch boundary, each queue takes two frames of its flow, A and
// B. A is evaluated at once, writes its flow's bucket-empty time and waits for a credit. The
// time then steps past the boundary and the credits come back, so that B is evaluated in the
// next epoch while it arrived in the same unit as A. The bucket-empty time written in the epoch
// before must still count through the "last epoch" bit: with a maximum residence time of 0, B
// is discarded, and otherwise it waits for the time of day to move.
int round_flow [PORTS][QUEUES];

task automatic shift_round(input int length, input bit discarding, input logic [47:0] hold_span);
  int pairs [PORTS];
  int discarded_before [PORTS];
  logic [47:0] seconds [$];
  int seconds_port [$];
  logic [47:0] boundary;
  int missed;

  // credits used up by the round's flows
  for (int p = 0; p < PORTS; p++) begin
    pairs[p] = 0;
    for (int c = 0; c < CLASSES; c++) begin
      credit_hold[p][c] = 1'b1;
      for (int i = 0; i < INGRESS_PORTS; i++) begin
        int q;
        q = queue_index(c, i);
        if (round_flow[p][q] >= 0) begin
          for (int k = 0; k < USABLE_CREDITS; k++) begin
            send(p, q, round_flow[p][q], 64);
          end
          break;
        end
      end
    end
  end
  wait_cycles(CLASSES * USABLE_CREDITS + 100);

  // pairs in the unit before the boundary
  boundary = {tod[47:EPOCH_BIT] + 3'd3, 45'd0};
  tod_hold_at(boundary - 48'd32);
  wait_cycles(20);
  for (int q = 0; q < QUEUES; q++) begin
    for (int p = 0; p < PORTS; p++) begin
      if (round_flow[p][q] >= 0) begin
        logic [47:0] second;
        send(p, q, round_flow[p][q], length);
        second = make_desc(p, q, round_flow[p][q], length);
        send_queue[p].push_back('{desc: second});
        seconds.push_back(second);
        seconds_port.push_back(p);
        pairs[p]++;
      end
    end
  end
  wait_cycles(2 * QUEUES + 150);

  // B evaluated in the next epoch
  tod_step(48'd48);
  wait_cycles(tolerance_cycles + 8);
  for (int p = 0; p < PORTS; p++) begin
    discarded_before[p] = residence_count[p];
    for (int c = 0; c < CLASSES; c++) begin
      credit_hold[p][c] = 1'b0;
    end
  end
  wait_cycles(QUEUES * 2 + 100);

  missed = 0;
  foreach (seconds[n]) begin
    if (still_queued(seconds_port[n], seconds[n]) == discarding) begin
      missed++;
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    if (discarding) begin
      missed += pairs[p] - (residence_count[p] - discarded_before[p]);
    end
  end
  $display("INFO shift round: %0d %0d %0d %0d flows on ports 0 to 3, %0d second frames not %s",
           pairs[0], pairs[1], pairs[2], pairs[3], missed, discarding ? "discarded" : "held");
  if (missed > 0) begin
    fail($sformatf("shift round: %0d second frames were not %s by the bucket of the epoch before",
                   missed, discarding ? "discarded" : "held"));
  end
  if (!discarding) begin
    tod_hold_at(tod + hold_span);
  end
  tod_rate(336, 25);
  drain(1000);
endtask

// Every flow of every port takes a frame, and the time of day then moves on by 3 * 2^46 units,
// so that a bucket-empty time still taken as valid would lie 2^46 units ahead of the next frame
// and discard it. A frame of an idle flow is eligible on arrival whatever its word, so flows
// whose table word this run never wrote take part too. The second round runs down from the
// last flow, so that in one round or the other every flow is evaluated after the write of any
// other flow, which must not make it fresh.
task automatic stale_all();
  int released [PORTS];
  int discarded [PORTS];

  for (int round = 0; round < 2; round++) begin
    tod_hold_at(round == 0 ? {tod[47:EPOCH_BIT] + 3'd3, 45'd0} : tod + 48'hC000_0000_0000);
    tod_rate(336, 25);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      released[p] = release_count[p];
      discarded[p] = residence_count[p];
    end
    for (int n = 0; n < FLOWS; n++) begin
      int f;
      f = round == 0 ? n : FLOWS - 1 - n;
      for (int p = 0; p < PORTS; p++) begin
        send(p, f % QUEUES, f, 64);
      end
    end
    drain(FLOWS + 1000);
    for (int p = 0; p < PORTS; p++) begin
      if (release_count[p] - released[p] != FLOWS || residence_count[p] != discarded[p]) begin
        fail($sformatf("stale flows, port %0d: %0d releases and %0d residence drops of %0d frames",
                       p, release_count[p] - released[p], residence_count[p] - discarded[p],
                       FLOWS));
      end
    end
  end
endtask

// Table words written while a run waits for something else, stopped by fill_stop after the
// word in progress
int fill_port [$];
int fill_flow [$];
bit fill_stop;

task automatic fill_tables(input logic [63:0] word);
  while (fill_flow.size() > 0 && !fill_stop) begin
    table_set(fill_port.pop_front(), fill_flow.pop_front(), word);
  end
endtask
