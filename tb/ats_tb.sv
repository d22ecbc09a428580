// Self-checking testbench of the ATS interleaved regulator
`timescale 1ns / 1ps

module ats_tb;
  import ats_pkg::*;

  `include "ats_tb_model.svh"

  localparam int DRAIN_CYCLES = 400;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_AXI_CYCLES = 8;
  localparam int SENDER_WAIT = 16;
  localparam int RESET_QUIET = 4;
  localparam int RELEASE_DELAY = 9;
  localparam int LATE_CYCLES = 16;

  // A class takes part in the selection only while it holds this many release credits, so
  // at most USABLE_CREDITS of its releases can wait for their credits.
  localparam int CREDIT_THRESHOLD = 1;
  localparam int USABLE_CREDITS = RELEASE_CREDITS - CREDIT_THRESHOLD + 1;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0010;
  localparam logic [15:0] REG_TABLE_INDEX = 16'h0020;
  localparam logic [15:0] REG_TABLE_LO = 16'h0024;
  localparam logic [15:0] REG_TABLE_HI = 16'h0028;
  localparam logic [15:0] REG_TABLE_COMMAND = 16'h002C;
  localparam logic [15:0] REG_COUNTERS = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4154_5301;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Clocks and pins

  real period_ns;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.84;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  logic                   core_rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic                 arr_valid [PORTS];
  logic [DESC_BITS-1:0] arr_desc [PORTS];
  logic                 arr_credit [PORTS];
  logic [TIME_BITS-1:0] tod = '0;
  logic                 rel_valid [PORTS];
  logic [DESC_BITS-1:0] rel_desc [PORTS];
  logic [CLASSES-1:0]   rel_credit [PORTS];
  logic                 drop_valid [PORTS];
  logic [DESC_BITS-1:0] drop_desc [PORTS];
  logic                 residence_valid [PORTS];
  logic [DESC_BITS-1:0] residence_desc [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      arr_valid[p] = 1'b0;
      arr_desc[p] = '0;
      rel_credit[p] = '0;
    end
  end

  ats_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .arr0_valid(arr_valid[0]),
    .arr0_desc(arr_desc[0]),
    .arr0_credit(arr_credit[0]),
    .arr1_valid(arr_valid[1]),
    .arr1_desc(arr_desc[1]),
    .arr1_credit(arr_credit[1]),
    .arr2_valid(arr_valid[2]),
    .arr2_desc(arr_desc[2]),
    .arr2_credit(arr_credit[2]),
    .arr3_valid(arr_valid[3]),
    .arr3_desc(arr_desc[3]),
    .arr3_credit(arr_credit[3]),
    .tod(tod),
    .rel0_valid(rel_valid[0]),
    .rel0_desc(rel_desc[0]),
    .rel0_credit(rel_credit[0]),
    .rel1_valid(rel_valid[1]),
    .rel1_desc(rel_desc[1]),
    .rel1_credit(rel_credit[1]),
    .rel2_valid(rel_valid[2]),
    .rel2_desc(rel_desc[2]),
    .rel2_credit(rel_credit[2]),
    .rel3_valid(rel_valid[3]),
    .rel3_desc(rel_desc[3]),
    .rel3_credit(rel_credit[3]),
    .drop0_valid(drop_valid[0]),
    .drop0_desc(drop_desc[0]),
    .drop0_residence_valid(residence_valid[0]),
    .drop0_residence_desc(residence_desc[0]),
    .drop1_valid(drop_valid[1]),
    .drop1_desc(drop_desc[1]),
    .drop1_residence_valid(residence_valid[1]),
    .drop1_residence_desc(residence_desc[1]),
    .drop2_valid(drop_valid[2]),
    .drop2_desc(drop_desc[2]),
    .drop2_residence_valid(residence_valid[2]),
    .drop2_residence_desc(residence_desc[2]),
    .drop3_valid(drop_valid[3]),
    .drop3_desc(drop_desc[3]),
    .drop3_residence_valid(residence_valid[3]),
    .drop3_residence_desc(residence_desc[3])
  );

  // ---------------------------------------------------------------------------
  // Errors, random numbers, watchdog

  int errors = 0;
  string test_name;
  int unsigned random_state = 32'h1234_5679;
  int watchdog_cycles = 80000;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $error("too many errors");
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  always @(posedge core_clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $fatal(1, "watchdog");
    end
  end

  // ---------------------------------------------------------------------------
  // Time of day: a fixed-point accumulator plus steps

  int unsigned tod_numerator = 336;
  int unsigned tod_denominator = 25;
  int unsigned tod_remainder = 0;
  logic [47:0] tod_base = 48'h0000_1000_0000;
  logic [47:0] tod_offset = '0;
  logic [63:0] tod_full = '0;
  int epoch = 0;
  // The largest step that the bench adds to the time of day in one cycle: below the
  // integration notes' limit of 2^44 units a cycle (section Time of day), with 2^20 units
  // left for the rate's own advance (at most 2^18 units a cycle in the sweeps)
  localparam logic [47:0] STEP_LIMIT = 48'h0FFF_FFF0_0000;
  localparam logic [47:0] ADVANCE_LIMIT = 48'h1000_0000_0000;
  int step_cycle [$];
  logic [63:0] tod_history [16];

  always @(posedge core_clk) begin
    logic [47:0] next_base;
    logic [47:0] next_tod;
    logic [47:0] advance;
    int unsigned total;
    total = tod_remainder + tod_numerator;
    next_base = tod_base + 48'(total / tod_denominator);
    tod_remainder <= total % tod_denominator;
    tod_base <= next_base;
    next_tod = next_base + tod_offset;
    if (next_tod[EPOCH_BIT] != tod[EPOCH_BIT]) begin
      epoch <= epoch + 1;
    end
    tod <= next_tod;
    tod_history[cycle % 16] <= tod_full;
    advance = next_tod - tod;
    // The integration notes' rules for tod hold out of reset: monotonic, and less than
    // 2^44 units a cycle (a step back reads as an advance of nearly 2^48)
    if (core_rst_n === 1'b1 && advance >= ADVANCE_LIMIT) begin
      fail($sformatf("time of day advanced by 0x%012h units in one cycle, at or above 2^44",
                     advance));
    end
    tod_full <= tod_full + {16'd0, advance};
  end

  // The value that tod takes at this edge, which the block samples together with a
  // descriptor driven at the same edge
  function automatic logic [47:0] tod_next();
    int unsigned total;
    total = tod_remainder + tod_numerator;
    return tod_base + 48'(total / tod_denominator) + tod_offset;
  endfunction

  // The time-of-day tasks write at a falling edge, so that tod takes the change at the next
  // rising edge in every simulator. A write made just after a rising edge reached that
  // edge's time of day in some simulators and the next edge's in others, and tod_rate's
  // remainder write met the accumulator's own write at the same edge. Each task returns at
  // the falling edge of its last write, and step_cycle holds the cycle in which tod first
  // shows the step.

  // Adds a step to the time of day at the next rising edge. A step above STEP_LIMIT is made
  // over as many consecutive cycles as the limit needs, so that tod never advances by 2^44
  // units or more in one cycle.
  task automatic tod_step(input logic [47:0] amount);
    while (amount > STEP_LIMIT) begin
      @(negedge core_clk);
      tod_offset <= tod_offset + STEP_LIMIT;
      step_cycle.push_back(cycle + 1);
      amount = amount - STEP_LIMIT;
    end
    @(negedge core_clk);
    tod_offset <= tod_offset + amount;
    step_cycle.push_back(cycle + 1);
  endtask

  task automatic tod_rate(input int unsigned numerator, input int unsigned denominator);
    @(negedge core_clk);
    tod_numerator <= numerator;
    tod_denominator <= denominator;
    tod_remainder <= 0;
  endtask

  // Holds the time of day still, then moves it forward to the given value in steps of at
  // most STEP_LIMIT
  task automatic tod_hold_at(input logic [47:0] value);
    logic [47:0] distance;
    tod_rate(0, 1);
    repeat (2) @(posedge core_clk);
    distance = value - tod;
    while (distance != 0) begin
      logic [47:0] amount;
      amount = distance > STEP_LIMIT ? STEP_LIMIT : distance;
      tod_step(amount);
      distance = distance - amount;
    end
    @(posedge core_clk);
  endtask

  task automatic tod_set(input logic [47:0] value);
    @(negedge core_clk);
    tod_offset <= value - tod_base;
    step_cycle.push_back(cycle + 1);
  endtask

  // ---------------------------------------------------------------------------
  // Reset state seen by the agents

  int core_reset_fall = 0;
  int core_reset_rise = -1000;
  bit in_core_reset = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n && !in_core_reset) begin
      in_core_reset <= 1'b1;
      core_reset_fall <= cycle;
    end
    if (core_rst_n && in_core_reset) begin
      in_core_reset <= 1'b0;
      core_reset_rise <= cycle;
    end
  end

  function automatic bit senders_held();
    return in_core_reset || !core_rst_n || (cycle < core_reset_rise + SENDER_WAIT);
  endfunction

  function automatic bit outputs_quiet();
    return in_core_reset && (cycle > core_reset_fall + RESET_QUIET);
  endfunction

  // ---------------------------------------------------------------------------
  // Flow tables and the regulator's reference state

  logic [63:0] table_word [PORTS][FLOWS];
  bit          table_written [PORTS][FLOWS];
  logic [63:0] bucket [PORTS][FLOWS];
  int          bucket_epoch [PORTS][FLOWS];
  bit          bucket_known [PORTS][FLOWS];
  bit          flow_shared [PORTS][FLOWS];
  logic [47:0] group [PORTS][QUEUES];
  int          group_epoch [PORTS][QUEUES];
  bit          group_known [PORTS][QUEUES];
  localparam int NEVER = -1000000;

  task automatic clear_state();
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FLOWS; f++) begin
        bucket_epoch[p][f] = NEVER;
        bucket_known[p][f] = 1'b1;
        flow_shared[p][f] = 1'b0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        group_epoch[p][q] = NEVER;
        group_known[p][q] = 1'b1;
      end
    end
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FLOWS; f++) begin
        table_word[p][f] = 64'hFFFF_FFFF_FFFF_FFFF;
        table_written[p][f] = 1'b0;
        bucket[p][f] = '0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        group[p][q] = '0;
      end
    end
    clear_state();
  end

  // ---------------------------------------------------------------------------
  // Scoreboard

  typedef struct {
    logic [47:0] desc;
    logic [47:0] stamp;
    logic [63:0] stamp_full;
    logic [63:0] word;
    int          send_cycle;
    int          send_epoch;
    bit          dropped;
  } frame_t;

  frame_t      pending [PORTS][QUEUES][$];
  int          last_exit_cycle [PORTS][QUEUES];
  logic [47:0] last_exit_tod [PORTS][QUEUES];
  logic [63:0] last_exit_full [PORTS][QUEUES];
  int          last_exit_epoch [PORTS][QUEUES];
  int          last_release_cycle [PORTS][QUEUES];
  logic [63:0] last_release_ready [PORTS][QUEUES];
  bit          ctrl_enabled [PORTS];
  int          tolerance_cycles = 64;

  int sent_count [PORTS];
  int release_count [PORTS];
  int drop_count [PORTS];
  int residence_count [PORTS];
  int both_drops_count [PORTS];
  int lone_releases [PORTS];
  int late_cycles_max [PORTS];
  int successor_gap_max = 0;
  int successor_pairs = 0;
  bit measure_successor = 1'b0;
  bit check_lateness [PORTS];

  // what each queue has been through, for the sweeps
  int reached_full [PORTS][QUEUES];
  int reached_successor [PORTS][QUEUES];
  int reached_alone [PORTS][QUEUES];
  int reached_discard [PORTS][QUEUES];

  // per-queue release statistics for the rate runs
  int          rate_count [PORTS];
  logic [47:0] rate_first [PORTS];
  logic [47:0] rate_last [PORTS];

  task automatic clear_scoreboard();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        pending[p][q].delete();
        last_exit_cycle[p][q] = NEVER;
        last_release_cycle[p][q] = NEVER;
      end
      sent_count[p] = 0;
      release_count[p] = 0;
      drop_count[p] = 0;
      residence_count[p] = 0;
    end
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ctrl_enabled[p] = 1'b0;
      both_drops_count[p] = 0;
      lone_releases[p] = 0;
      late_cycles_max[p] = 0;
      check_lateness[p] = 1'b0;
      rate_count[p] = 0;
      for (int q = 0; q < QUEUES; q++) begin
        reached_full[p][q] = 0;
        reached_successor[p][q] = 0;
        reached_alone[p][q] = 0;
        reached_discard[p][q] = 0;
      end
    end
    clear_scoreboard();
  end

  function automatic int queue_of(input logic [47:0] desc);
    return int'({desc[2:0], desc[6:3]});
  endfunction

  function automatic bit near_step(input int first, input int last);
    foreach (step_cycle[i]) begin
      if (step_cycle[i] >= first && step_cycle[i] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int live_ahead(input int p, input int q, input logic [47:0] desc);
    int count;
    count = 0;
    for (int i = 0; i < pending[p][q].size(); i++) begin
      if (pending[p][q][i].desc == desc) begin
        return count;
      end
      if (!pending[p][q][i].dropped) begin
        count++;
      end
    end
    return -1;
  endfunction

  // A descriptor dropped at enqueue: its queue was full or its port disabled
  task automatic enqueue_drop(input int p, input logic [47:0] desc);
    int q;
    int ahead;
    bit found;
    q = queue_of(desc);
    ahead = live_ahead(p, q, desc);
    found = 1'b0;
    for (int i = 0; i < pending[p][q].size(); i++) begin
      if (pending[p][q][i].desc == desc && !pending[p][q][i].dropped) begin
        pending[p][q][i].dropped = 1'b1;
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("port %0d drop lane: unknown descriptor %h", p, desc));
      return;
    end
    if (cycle - last_exit_cycle[p][q] <= 8) begin
      ahead++;
    end
    if (ctrl_enabled[p] && ahead < QUEUE_DEPTH) begin
      fail($sformatf("port %0d queue %0d: descriptor %h dropped with %0d ahead", p, q, desc,
                     ahead));
    end
    if (ctrl_enabled[p]) begin
      reached_full[p][q]++;
    end
    drop_count[p]++;
  endtask

  // a later descriptor of the queue that must have been enqueued by now
  function automatic bit behind_in_queue(input int p, input int q);
    for (int i = 0; i < pending[p][q].size(); i++) begin
      if (!pending[p][q][i].dropped && pending[p][q][i].send_cycle + 14 < cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A descriptor released or discarded for residence: check order and fate
  task automatic retire(input int p, input logic [47:0] desc, input bit released);
    int q;
    int flow;
    frame_t frame;
    durations_t entry;
    evaluation_t result;
    logic [47:0] head_now;
    logic [63:0] head_full;
    logic [63:0] ready_full;
    logic [47:0] waited;
    logic [47:0] held;
    int head_epoch;
    int head_cycle;
    bit tolerant;
    bit group_valid;
    bit bucket_valid;
    bit unknown;

    q = queue_of(desc);
    flow = int'(desc[15:7]);
    while (pending[p][q].size() > 0 && pending[p][q][0].dropped) begin
      void'(pending[p][q].pop_front());
    end
    if (pending[p][q].size() == 0) begin
      fail($sformatf("port %0d %s of unknown descriptor %h", p,
                     released ? "release" : "residence drop", desc));
      return;
    end
    frame = pending[p][q][0];
    if (frame.desc != desc) begin
      fail($sformatf("port %0d queue %0d: %s of %h, expected %h next", p, q,
                     released ? "release" : "residence drop", desc, frame.desc));
      for (int i = 0; i < pending[p][q].size(); i++) begin
        if (pending[p][q][i].desc == desc) begin
          pending[p][q].delete(i);
          break;
        end
      end
      return;
    end
    void'(pending[p][q].pop_front());
    if (behind_in_queue(p, q)) begin
      if (released) begin
        reached_successor[p][q]++;
      end else begin
        reached_discard[p][q]++;
      end
    end else if (released) begin
      reached_alone[p][q]++;
    end

    // when the frame became the head
    if (frame.send_cycle >= last_exit_cycle[p][q]) begin
      head_now = frame.stamp;
      head_full = frame.stamp_full;
      head_epoch = frame.send_epoch;
      head_cycle = frame.send_cycle;
    end else begin
      head_now = last_exit_tod[p][q];
      head_full = last_exit_full[p][q];
      head_epoch = last_exit_epoch[p][q];
      head_cycle = last_exit_cycle[p][q];
    end
    tolerant = near_step(head_cycle - 16, head_cycle + tolerance_cycles);

    entry = encode(desc[29:16], frame.word);
    group_valid = (head_epoch - group_epoch[p][q]) <= 1;
    bucket_valid = (head_epoch - bucket_epoch[p][flow]) <= 1;
    unknown = tolerant || flow_shared[p][flow] || (group_valid && !group_known[p][q]) ||
              (bucket_valid && !bucket_known[p][flow]);
    result = evaluate(head_now, frame.stamp[38:0], entry, group[p][q],
                      group_valid && group_known[p][q], bucket[p][flow],
                      bucket_valid && bucket_known[p][flow]);

    if (!unknown && result.discard == released) begin
      fail($sformatf("port %0d queue %0d: %h %s, the model %s it (ET %h, arrival %h, word %h, group %h %b, bucket %h %b)",
                     p, q, desc, released ? "released" : "discarded",
                     result.discard ? "discards" : "releases", result.eligibility,
                     result.arrival, frame.word, group[p][q], group_valid,
                     bucket[p][flow], bucket_valid));
    end

    // eligibility time on the bench's unwrapped time line: a sticky head may leave
    // more than 2^47 units after it became eligible
    waited = head_now - result.arrival;
    held = result.head_time - result.arrival;
    ready_full = head_full - {16'd0, waited} + {16'd0, held};

    if (released) begin
      // the model's time is a lower bound when some term is unknown
      if (!tolerant && !flow_shared[p][flow] &&
          ready_full > tod_history[(cycle - RELEASE_DELAY) % 16]) begin
        fail($sformatf("port %0d queue %0d: %h released at %h, with tod of %0d cycles before under its eligibility time %h",
                       p, q, desc, tod, RELEASE_DELAY, result.head_time));
      end
      if (check_lateness[p] && !unknown) begin
        int late;
        late = int'((tod_full - ready_full) * tod_denominator / tod_numerator);
        if (cycle - last_release_cycle[p][q] > 7 && late > late_cycles_max[p]) begin
          late_cycles_max[p] = late;
        end
      end
      if (measure_successor && last_release_cycle[p][q] != NEVER &&
          frame.send_cycle + 16 < last_release_cycle[p][q] &&
          ready_full <= last_release_ready[p][q]) begin
        successor_pairs++;
        if (cycle - last_release_cycle[p][q] > successor_gap_max) begin
          successor_gap_max = cycle - last_release_cycle[p][q];
        end
      end
      last_release_cycle[p][q] = cycle;
      last_release_ready[p][q] = tod_full;
      if (rate_count[p] == 0) begin
        rate_first[p] = tod;
      end
      rate_last[p] = tod;
      rate_count[p]++;
      release_count[p]++;
      if (pending[p][q].size() == 0 || pending[p][q][0].send_cycle > cycle - 14) begin
        lone_releases[p]++;
      end

      group[p][q] = result.head_time;
      group_epoch[p][q] = tolerant ? head_epoch + 1 : head_epoch;
      group_known[p][q] = !unknown;
      bucket[p][flow] = result.bucket_empty;
      bucket_epoch[p][flow] = tolerant ? head_epoch + 1 : head_epoch;
      bucket_known[p][flow] = !unknown;
    end else begin
      residence_count[p]++;
    end

    last_exit_cycle[p][q] = cycle;
    last_exit_tod[p][q] = tod;
    last_exit_full[p][q] = tod_full;
    last_exit_epoch[p][q] = epoch;
  endtask

  function automatic int outstanding(input int p);
    int count;
    count = 0;
    for (int q = 0; q < QUEUES; q++) begin
      count += pending[p][q].size();
    end
    return count;
  endfunction

  function automatic int live_in_queue(input int p, input int q);
    int count;
    count = 0;
    for (int i = 0; i < pending[p][q].size(); i++) begin
      if (!pending[p][q][i].dropped) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer manager: one sender a port with arrival credits

  typedef struct {
    logic [47:0] desc;
  } send_t;

  send_t       send_queue [PORTS][$];
  int          arrival_credits [PORTS];
  bit          workload [PORTS];
  int          workload_queue [PORTS];
  int unsigned buffer_next [PORTS];
  bit          junk_during_reset = 1'b0;
  int          accepted_window [PORTS];
  int          released_window [PORTS];
  bit          window_open = 1'b0;
  logic [47:0] sent_stamp [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      arrival_credits[p] = ARRIVAL_CREDITS;
      workload[p] = 1'b0;
      workload_queue[p] = p * 17;
      buffer_next[p] = 0;
      accepted_window[p] = 0;
      released_window[p] = 0;
    end
  end

  function automatic logic [47:0] make_desc(input int p, input int q, input int flow,
                                            input int length);
    logic [17:0] buffer;
    buffer = 18'(buffer_next[p]);
    buffer_next[p]++;
    return {buffer, 14'(length), 9'(flow), 4'(q % 16), 3'(q / 16)};
  endfunction

  task automatic send(input int p, input int q, input int flow, input int length);
    send_t item;
    item.desc = make_desc(p, q, flow, length);
    send_queue[p].push_back(item);
  endtask

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [47:0] desc;
      bit go;

      // credits back from the arrival partition
      if (arr_credit[p] === 1'b1 && core_rst_n) begin
        arrival_credits[p]++;
        if (arrival_credits[p] > ARRIVAL_CREDITS) begin
          fail($sformatf("port %0d: arrival credit beyond the %0d given", p, ARRIVAL_CREDITS));
          arrival_credits[p] = ARRIVAL_CREDITS;
        end
      end else if (arr_credit[p] !== 1'b0 && outputs_quiet()) begin
        fail($sformatf("port %0d: arrival credit while in reset", p));
      end
      if (!core_rst_n) begin
        arrival_credits[p] = ARRIVAL_CREDITS;
      end

      go = 1'b0;
      desc = '0;
      if (!senders_held() && arrival_credits[p] > 0) begin
        if (send_queue[p].size() > 0) begin
          send_t item;
          item = send_queue[p].pop_front();
          desc = item.desc;
          go = 1'b1;
        end else if (workload[p]) begin
          int q;
          q = workload_queue[p];
          workload_queue[p] = (q + 37) % QUEUES;
          desc = make_desc(p, q, workload_flow(q), random_range(64, 1518));
          go = 1'b1;
        end
      end

      if (go) begin
        frame_t frame;
        frame.desc = desc;
        frame.stamp = tod_next();
        frame.stamp_full = tod_full + {16'd0, frame.stamp - tod};
        sent_stamp[p] = frame.stamp;
        frame.word = table_word[p][int'(desc[15:7])];
        frame.send_cycle = cycle;
        frame.send_epoch = epoch;
        frame.dropped = 1'b0;
        pending[p][queue_of(desc)].push_back(frame);
        arrival_credits[p]--;
        sent_count[p]++;
        if (window_open) begin
          accepted_window[p]++;
        end
        arr_valid[p] <= 1'b1;
        arr_desc[p] <= desc;
      end else if (junk_during_reset && !core_rst_n) begin
        arr_valid[p] <= random_next() % 2 == 0;
        arr_desc[p] <= {random_next(), random_next()};
      end else begin
        arr_valid[p] <= 1'b0;
        arr_desc[p] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transmission selection: release credits

  int credits_out [PORTS][CLASSES];
  bit credit_hold [PORTS][CLASSES];
  int credit_due [PORTS][CLASSES][$];
  int credit_delay = 0;
  int credit_extra [PORTS][CLASSES];
  int credit_limit [PORTS][CLASSES];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        credits_out[p][c] = 0;
        credit_hold[p][c] = 1'b0;
        credit_extra[p][c] = 0;
        credit_limit[p][c] = USABLE_CREDITS;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [CLASSES-1:0] pulses;
      pulses = '0;

      // drops come first in a cycle, then residence drops, then releases
      if (core_rst_n) begin
        if (drop_valid[p] === 1'b1 && residence_valid[p] === 1'b1) begin
          both_drops_count[p]++;
        end
        if (drop_valid[p] === 1'b1) begin
          enqueue_drop(p, drop_desc[p]);
        end
        if (residence_valid[p] === 1'b1) begin
          retire(p, residence_desc[p], 1'b0);
        end
        if (rel_valid[p] === 1'b1) begin
          int c;
          c = int'(rel_desc[p][2:0]);
          credits_out[p][c]++;
          credit_due[p][c].push_back(cycle + credit_delay);
          if (credits_out[p][c] > credit_limit[p][c]) begin
            fail($sformatf("port %0d class %0d released without a credit", p, c));
          end
          if (window_open) begin
            released_window[p]++;
          end
          retire(p, rel_desc[p], 1'b1);
        end
      end
      if (outputs_quiet() && (rel_valid[p] !== 1'b0 || drop_valid[p] !== 1'b0 ||
                              residence_valid[p] !== 1'b0)) begin
        fail($sformatf("port %0d: output valid while in reset", p));
      end
      if (core_rst_n && (rel_valid[p] === 1'bx || drop_valid[p] === 1'bx ||
                         residence_valid[p] === 1'bx || arr_credit[p] === 1'bx) &&
          cycle > core_reset_rise + RESET_QUIET) begin
        fail($sformatf("port %0d: unknown control output", p));
      end

      if (!core_rst_n) begin
        for (int c = 0; c < CLASSES; c++) begin
          credits_out[p][c] = 0;
          credit_due[p][c].delete();
          credit_limit[p][c] = USABLE_CREDITS;
          if (junk_during_reset) begin
            pulses[c] = random_next() % 2 == 0;
          end
        end
      end else if (!senders_held()) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (credit_extra[p][c] > 0) begin
            credit_extra[p][c]--;
            pulses[c] = 1'b1;
          end else if (credits_out[p][c] > 0 && !credit_hold[p][c] &&
                       credit_due[p][c][0] <= cycle) begin
            credits_out[p][c]--;
            void'(credit_due[p][c].pop_front());
            pulses[c] = 1'b1;
          end
        end
      end
      rel_credit[p] <= pulses;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master and monitor

  int          axi_request = 0;
  int          axi_done = 0;
  bit          axi_request_write;
  logic [15:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [31:0] axi_read_data;
  logic [1:0]  axi_response;
  bit          axi_aborted;
  int          axi_state = 0;
  bit          axi_address_done;
  bit          axi_data_done;
  int          axi_start_cycle;
  int          axi_accept_cycle;
  int          axi_accept_latency;
  int          axi_reset_fall = -1000;
  logic [3:0]  axi_strobe = 4'hF;
  bit          axi_direct = 1'b0;
  bit          axi_in_reset = 1'b1;

  // The master leaves reset one cycle ahead of the pin, so that a request can stand
  // on the bus in the first cycle after axi_rst_n rises.
  bit axi_release_pending = 1'b0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n && !axi_release_pending) begin
      if (!axi_in_reset) begin
        axi_reset_fall <= cycle;
      end
      axi_in_reset <= 1'b1;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      if (axi_state != 0) begin
        axi_aborted <= 1'b1;
        axi_done <= axi_request;
        axi_state <= 0;
      end
    end else begin
      axi_in_reset <= 1'b0;
      case (axi_state)
        0: begin
          if (axi_request != axi_done) begin
            axi_aborted <= 1'b0;
            axi_start_cycle <= cycle;
            if (axi_request_write) begin
              s_axi_awvalid <= 1'b1;
              s_axi_awaddr <= axi_request_address;
              s_axi_wvalid <= 1'b1;
              s_axi_wdata <= axi_request_data;
              s_axi_wstrb <= axi_strobe;
              s_axi_bready <= 1'b1;
              axi_address_done <= 1'b0;
              axi_data_done <= 1'b0;
            end else begin
              s_axi_arvalid <= 1'b1;
              s_axi_araddr <= axi_request_address;
              s_axi_rready <= 1'b1;
            end
            axi_state <= 1;
          end
        end
        1: begin
          if (axi_request_write) begin
            bit address_now;
            bit data_now;
            address_now = axi_address_done || (s_axi_awvalid && s_axi_awready === 1'b1);
            data_now = axi_data_done || (s_axi_wvalid && s_axi_wready === 1'b1);
            if (address_now) begin
              s_axi_awvalid <= 1'b0;
            end
            if (data_now) begin
              s_axi_wvalid <= 1'b0;
            end
            axi_address_done <= address_now;
            axi_data_done <= data_now;
            if (address_now && data_now) begin
              axi_state <= 2;
              axi_accept_cycle <= cycle;
              axi_accept_latency <= cycle - axi_start_cycle;
            end
          end else if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            s_axi_arvalid <= 1'b0;
            axi_state <= 2;
            axi_accept_cycle <= cycle;
            axi_accept_latency <= cycle - axi_start_cycle;
          end
        end
        2: begin
          if (axi_request_write && s_axi_bvalid === 1'b1) begin
            s_axi_bready <= 1'b0;
            axi_response <= s_axi_bresp;
            axi_done <= axi_request;
            axi_state <= 0;
          end else if (!axi_request_write && s_axi_rvalid === 1'b1) begin
            s_axi_rready <= 1'b0;
            axi_response <= s_axi_rresp;
            axi_read_data <= s_axi_rdata;
            axi_done <= axi_request;
            axi_state <= 0;
          end
        end
        default: axi_state <= 0;
      endcase
      if (axi_state == 2 && cycle - axi_accept_cycle > 32) begin
        fail($sformatf("AXI response to %h more than 16 cycles after acceptance",
                       axi_request_address));
      end
      if (axi_state != 0 && cycle - axi_start_cycle > 400) begin
        fail($sformatf("AXI access to %h does not complete", axi_request_address));
        axi_aborted <= 1'b1;
        axi_done <= axi_request;
        axi_state <= 0;
      end
    end
  end

  // responses only for an accepted request; quiet while the slave is in reset
  int axi_low_cycles = 0;

  always @(posedge axi_clk) begin
    axi_low_cycles <= axi_rst_n ? 0 : axi_low_cycles + 1;
    if (axi_rst_n && !axi_in_reset && !axi_direct) begin
      if (s_axi_awready !== s_axi_wready) begin
        fail("awready and wready differ");
      end
      if (axi_state == 2 && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)) begin
        fail("a ready is high while a transaction is open");
      end
      if (s_axi_bvalid === 1'b1 && !(axi_state == 2 && axi_request_write)) begin
        fail("write response without a write");
      end
      if (s_axi_rvalid === 1'b1 && !(axi_state == 2 && !axi_request_write)) begin
        fail("read response without a read");
      end
    end
    if (!axi_rst_n && axi_low_cycles >= 4 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
         s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail($sformatf("AXI ready or valid while axi_rst_n is asserted (%0d cycles): awready %b wready %b arready %b bvalid %b rvalid %b", axi_low_cycles, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // Starts an access in the next AXI cycle and waits for its end
  task automatic axi_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic [1:0] response, output bit aborted);
    @(posedge core_clk);
    while (axi_done != axi_request) begin
      @(posedge core_clk);
    end
    axi_request_write <= write;
    axi_request_address <= address;
    axi_request_data <= data;
    axi_request <= axi_request + 1;
    @(posedge core_clk);
    while (axi_done != axi_request) begin
      @(posedge core_clk);
    end
    read_data = axi_read_data;
    response = axi_response;
    aborted = axi_aborted;
  endtask

  logic [15:0] shadow_index = 16'hFFFF;
  logic [31:0] shadow_low = 32'hFFFF_FFFF;
  logic [31:0] shadow_high = 32'hFFFF_FFFF;
  bit          shadow_valid = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic [1:0] response;
    bit aborted;
    axi_access(1'b1, address, data, read_data, response, aborted);
    if (aborted || response !== OKAY) begin
      fail($sformatf("write of %h to %h: response %b%s", data, address, response,
                     aborted ? " (aborted)" : ""));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_access(1'b0, address, '0, data, response, aborted);
    if (aborted || response !== OKAY) begin
      fail($sformatf("read of %h: response %b%s", address, response,
                     aborted ? " (aborted)" : ""));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
    end
  endtask

  task automatic set_ctrl(input int p, input logic [7:0] value);
    axi_write(REG_CTRL + 16'(4 * p), {24'd0, value});
    ctrl_enabled[p] = value[0];
  endtask

  // Reset clears no table, so a word that this run already wrote is not written again
  task automatic table_set(input int p, input int flow, input logic [63:0] word);
    logic [15:0] index;
    if (table_written[p][flow] && table_word[p][flow] == word) begin
      return;
    end
    index = {5'd0, 2'(p), 9'(flow)};
    if (!shadow_valid || shadow_index != index) begin
      axi_write(REG_TABLE_INDEX, {16'd0, index});
    end
    if (!shadow_valid || shadow_low != word[31:0]) begin
      axi_write(REG_TABLE_LO, word[31:0]);
    end
    if (!shadow_valid || shadow_high != word[63:32]) begin
      axi_write(REG_TABLE_HI, word[63:32]);
    end
    axi_write(REG_TABLE_COMMAND, 32'd1);
    shadow_index = index;
    shadow_low = word[31:0];
    shadow_high = word[63:32];
    shadow_valid = 1'b1;
    table_word[p][flow] = word;
    table_written[p][flow] = 1'b1;
  endtask

  task automatic table_check(input int p, input int flow);
    logic [31:0] low;
    logic [31:0] high;
    axi_write(REG_TABLE_INDEX, {16'd0, 5'd0, 2'(p), 9'(flow)});
    axi_write(REG_TABLE_COMMAND, 32'd2);
    axi_read(REG_TABLE_LO, low);
    axi_read(REG_TABLE_HI, high);
    shadow_valid = 1'b0;
    if ({high, low} !== table_word[p][flow]) begin
      fail($sformatf("table %0d flow %0d reads %h, written %h", p, flow, {high, low},
                     table_word[p][flow]));
    end
  endtask

  task automatic read_counter(input logic [15:0] address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(address, low);
    axi_read(address + 16'd4, high);
    value = {high, low};
  endtask

  // pass and discard counters against the lanes since the last core reset
  task automatic check_counters();
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] passes;
      logic [63:0] discards;
      read_counter(REG_COUNTERS + 16'(32 * p), passes);
      read_counter(REG_COUNTERS + 16'(32 * p + 8), discards);
      if (passes !== 64'(release_count[p])) begin
        fail($sformatf("port %0d pass counter %0d, releases %0d", p, passes,
                       release_count[p]));
      end
      if (discards !== 64'(drop_count[p] + residence_count[p])) begin
        fail($sformatf("port %0d discard counter %0d, drops %0d", p, discards,
                       drop_count[p] + residence_count[p]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset(input int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (2) @(posedge core_clk);
    clear_scoreboard();
    clear_state();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      ctrl_enabled[p] = 1'b0;
    end
    shadow_valid = 1'b0;
    repeat (length - 2) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic axi_reset(input int length);
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (length - 1) @(posedge axi_clk);
    axi_release_pending <= 1'b1;
    @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    axi_release_pending <= 1'b0;
  endtask

  task automatic wait_senders();
    @(posedge core_clk);
    while (senders_held()) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++) begin
      workload[p] = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        credit_hold[p][c] = 1'b0;
      end
    end
    while (waited < limit) begin
      int left;
      left = 0;
      for (int p = 0; p < PORTS; p++) begin
        left += send_queue[p].size();
        for (int q = 0; q < QUEUES; q++) begin
          left += live_in_queue(p, q);
        end
      end
      if (left == 0) begin
        break;
      end
      @(posedge core_clk);
      waited++;
    end
    // dropped entries stay until a later exit of their queue passes them
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        while (pending[p][q].size() > 0 && pending[p][q][0].dropped) begin
          void'(pending[p][q].pop_front());
        end
        if (pending[p][q].size() > 0) begin
          fail($sformatf("port %0d queue %0d: %0d descriptors never left (first %h)", p, q,
                         pending[p][q].size(), pending[p][q][0].desc));
          pending[p][q].delete();
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference vectors from the model

  logic [255:0] duration_cases [0:1023];
  logic [639:0] eligibility_cases [0:1023];
  logic [255:0] rate_cases [0:15];

  task automatic check_vectors();
    int count;
    for (int i = 0; i < 1024; i++) begin
      duration_cases[i] = '1;
      eligibility_cases[i] = '1;
    end
    for (int i = 0; i < 16; i++) begin
      rate_cases[i] = '1;
    end
    $readmemh("tests/cases/durations.hex", duration_cases);
    $readmemh("tests/cases/eligibility.hex", eligibility_cases);
    $readmemh("tests/cases/rates.hex", rate_cases);

    count = 0;
    for (int i = 0; i < 1024 && duration_cases[i] !== '1; i++) begin
      logic [255:0] line;
      durations_t entry;
      line = duration_cases[i];
      entry = encode(line[221:208], {line[255:224], line[207:192], 16'd0});
      if (entry.lrd_exponent != line[188:184] || entry.lrd_fraction != line[181:168] ||
          entry.etf_exponent != line[164:160] || entry.etf_fraction != line[158:152] ||
          entry.covers != line[144] ||
          decode_lrd(entry.lrd_exponent, entry.lrd_fraction) != line[127:64] ||
          decode_etf(entry.etf_exponent, entry.etf_fraction) != line[63:0]) begin
        fail($sformatf("duration case %0d differs from the model: %h", i, line));
      end
      count++;
    end
    if (count < 100) begin
      fail("duration cases missing");
    end

    count = 0;
    for (int i = 0; i < 1024 && eligibility_cases[i] !== '1; i++) begin
      logic [639:0] line;
      logic [63:0] parameters;
      durations_t entry;
      evaluation_t result;
      line = eligibility_cases[i];
      parameters = line[383:320];
      entry.lrd_exponent = parameters[52:48];
      entry.lrd_fraction = parameters[45:32];
      entry.etf_exponent = parameters[28:24];
      entry.etf_fraction = parameters[22:16];
      entry.covers = parameters[58];
      entry.mrt = parameters[15:0];
      result = evaluate(line[623:576], line[550:512], entry, line[495:448], parameters[56],
                        line[447:384], parameters[57]);
      if (result.arrival != line[303:256] || result.eligibility != line[255:192] ||
          result.head_time != line[175:128] || result.bucket_empty != line[127:64] ||
          result.discard != line[0]) begin
        fail($sformatf("eligibility case %0d differs from the model", i));
      end
      count++;
    end
    if (count < 100) begin
      fail("eligibility cases missing");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common set-up

  function automatic logic [63:0] rate_word(input int index, input logic [15:0] mrt);
    return {rate_cases[index][255:224], rate_cases[index][207:192], mrt};
  endfunction

  task automatic start(input logic [47:0] start_tod);
    tod_set(start_tod);
    core_rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(RESET_CORE_CYCLES + 4);
    clear_scoreboard();
    clear_state();
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_senders();
    expect_read(REG_ID, ID_VALUE);
  endtask

  task automatic enable_ports();
    for (int p = 0; p < PORTS; p++) begin
      set_ctrl(p, 8'h01);
    end
  endtask

  `include "ats_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Run

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "successor": test_successor();
      "rates": test_rates();
      "drops": test_drops();
      "pending": test_pending();
      "starvation": test_starvation();
      "withhold_enqueue": test_withhold_enqueue();
      "epoch": test_epoch();
      "resets": test_resets();
      "registers": test_registers();
      "axi_reset": test_axi_reset();
      "collisions": test_collisions();
      "withhold": test_withhold();
      "epoch_write": test_epoch_write();
      default: fail($sformatf("no test %s", name));
    endcase
  endtask

  // A run takes a second test after the first with +then=NAME, because the bench check
  // takes twelve runs at most.
  initial begin
    int seed;
    string next_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ seed;
    end
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 80000;
    end
    check_vectors();

    run_test(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      $display("INFO %s ends at cycle %0d, %s follows", test_name, cycle, next_name);
      test_name = next_name;
      run_test(test_name);
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
