// Regulator slice for one egress port.
// Lane entries are queued per ingress port and class in the queue SRAMs, and each queue's head is evaluated
// once under the eligibility rule when it reaches the head. The selector releases one eligible head a cycle
// by class priority and round-robin; the successor of a released head is read in R1 and evaluated in R2 to
// R4, so one queue can release every six cycles. Every input and output has a register at the boundary.
module ats_slice
  import ats_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    lane_valid,
  input  logic [QUEUE_BITS-1:0]   lane_queue,
  input  logic [ENTRY_BITS-1:0]   lane_entry,
  input  logic [TIME_BITS-1:0]    lane_now,

  output logic                    rel_valid,
  output logic [DESC_BITS-1:0]    rel_desc,
  input  logic [CLASSES-1:0]      rel_credit,

  output logic                    drop_valid,
  output logic [DESC_BITS-1:0]    drop_desc,
  output logic                    drop_residence_valid,
  output logic [DESC_BITS-1:0]    drop_residence_desc,

  output logic                    evt_pass,
  output logic [1:0]              evt_discard,

  input  logic [7:0]              ctrl
);

  localparam int PENDING_BITS = QUEUE_BITS + SLOT_BITS;

  // the chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic                  rst_n;
  logic                  in_valid;
  logic [QUEUE_BITS-1:0] in_queue;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [TIME_BITS-1:0]  now;
  logic [CLASSES-1:0]    credit_pulse;
  logic                  enable;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credit_pulse <= '0;
      enable <= 1'b0;
    end else begin
      in_valid <= lane_valid;
      credit_pulse <= rel_credit;
      enable <= ctrl[0];
    end
    in_queue <= lane_queue;
    in_entry <= lane_entry;
    now <= lane_now;
  end

  // One copy of now for each class's 16 eligibility compares, so that no register drives all 128
  // compares. The copies are taken from now rather than from the pins, to keep lane_now at one
  // register a pin, so F compares against the time of day of the cycle before. That can delay a
  // flag by one cycle but never sets it early.
  logic [TIME_BITS-1:0] now_class [CLASSES];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      now_class[c] <= now;
    end
  end

  // age-bit epoch, a change of time-of-day bit EPOCH_BIT
  logic epoch_bit;
  logic epoch;

  always_ff @(posedge core_clk) begin
    epoch_bit <= now[EPOCH_BIT];
  end

  assign epoch = now[EPOCH_BIT] != epoch_bit;

  // selector
  logic [QUEUES-1:0]     eligible;
  logic [QUEUES-1:0]     has_successor;
  logic [QUEUES-1:0]     successor_next;
  logic                  starved;
  logic [QUEUES-1:0]     grant;
  logic                  release_valid;
  logic [QUEUE_BITS-1:0] release_queue;
  logic [QUEUES-1:0]     release_select;

  ats_selector u_selector (
    .clk(core_clk),
    .rst_n(rst_n),
    .eligible(eligible),
    .successor_next(successor_next),
    .starved(starved),
    .credit_pulse(credit_pulse),
    .grant(grant),
    .release_valid(release_valid),
    .release_queue(release_queue),
    .release_select(release_select)
  );

  // queues, enqueue and R1
  logic [CLASSES-1:0]             bank_write;
  logic [PORT_BITS+SLOT_BITS-1:0] write_address;
  logic [CLASSES-1:0]             bank_read;
  logic [PORT_BITS+SLOT_BITS-1:0] read_address;
  logic                           enqueue_drop;
  logic [DESC_BITS-1:0]           enqueue_drop_desc;
  logic                           new_head;
  logic [PENDING_BITS-1:0]        new_head_entry;
  logic                           discard_valid;
  logic [QUEUE_BITS-1:0]          discard_queue;
  logic [SLOT_BITS-1:0]           discard_slot;
  logic [HEAD_DESC_BITS-1:0]      discard_desc;
  logic                           discard_successor;
  logic [PENDING_BITS-1:0]        discard_successor_entry;
  logic                           pending_nonempty;
  logic [PENDING_BITS-1:0]        pending_head;
  logic                           pending_pop;
  logic                           fetch_valid;
  logic [CLASSES-1:0]             fetch_bank;
  logic [QUEUE_BITS-1:0]          fetch_queue;
  logic [SLOT_BITS-1:0]           fetch_slot;

  ats_slice_queues u_queues (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(enable),
    .in_valid(in_valid),
    .in_queue(in_queue),
    .in_desc(in_entry[ENTRY_FLOW_LSB +: HEAD_DESC_BITS]),
    .bank_write(bank_write),
    .write_address(write_address),
    .drop(enqueue_drop),
    .drop_desc(enqueue_drop_desc),
    .new_head(new_head),
    .new_head_entry(new_head_entry),
    .release_valid(release_valid),
    .release_queue(release_queue),
    .release_select(release_select),
    .has_successor(has_successor),
    .successor_next(successor_next),
    .discard_valid(discard_valid),
    .discard_queue(discard_queue),
    .discard_slot(discard_slot),
    .discard_successor(discard_successor),
    .discard_successor_entry(discard_successor_entry),
    .pending_nonempty(pending_nonempty),
    .pending_head(pending_head),
    .pending_pop(pending_pop),
    .bank_read(bank_read),
    .read_address(read_address),
    .fetch_valid(fetch_valid),
    .fetch_bank(fetch_bank),
    .fetch_queue(fetch_queue),
    .fetch_slot(fetch_slot)
  );

  // pending list
  ats_pending_list u_pending (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_first(discard_successor),
    .push_first_data(discard_successor_entry),
    .push_second(new_head),
    .push_second_data(new_head_entry),
    .pop(pending_pop),
    .head_data(pending_head),
    .nonempty(pending_nonempty),
    .starved(starved)
  );

  // queue SRAMs, one pair a class
  logic [ENTRY_BITS/2-1:0] bank_low [CLASSES];
  logic [ENTRY_BITS/2-1:0] bank_high [CLASSES];

  for (genvar b = 0; b < CLASSES; b++) begin : g_bank
    ats_regfile_128x64 u_low (
      .clk(core_clk),
      .read_enable(bank_read[b]),
      .read_address(read_address),
      .read_data(bank_low[b]),
      .write_enable(bank_write[b]),
      .write_address(write_address),
      .write_data(in_entry[ENTRY_BITS/2-1:0])
    );

    ats_regfile_128x64 u_high (
      .clk(core_clk),
      .read_enable(bank_read[b]),
      .read_address(read_address),
      .read_data(bank_high[b]),
      .write_enable(bank_write[b]),
      .write_address(write_address),
      .write_data(in_entry[ENTRY_BITS-1:ENTRY_BITS/2])
    );
  end

  // R2 entry, one-hot bank select
  logic [ENTRY_BITS-1:0] fetch_entry;

  always_comb begin
    fetch_entry = '0;
    for (int b = 0; b < CLASSES; b++) begin
      fetch_entry = fetch_entry | ({bank_high[b], bank_low[b]} & {ENTRY_BITS{fetch_bank[b]}});
    end
  end

  // head state and F
  logic                      select_valid;
  logic [QUEUE_BITS-1:0]     select_queue;
  logic                      load_pass;
  logic [TIME_BITS-1:0]      load_time;
  logic [HEAD_DESC_BITS-1:0] load_desc;
  logic [HEAD_DESC_BITS-1:0] release_desc;
  logic [TIME_BITS-1:0]      group_time;
  logic                      group_valid;

  ats_slice_heads u_heads (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .now_class(now_class),
    .epoch(epoch),
    .select_valid(select_valid),
    .select_queue(select_queue),
    .load_pass(load_pass),
    .load_time(load_time),
    .load_desc(load_desc),
    .grant(grant),
    .eligible(eligible),
    .release_select(release_select),
    .release_desc(release_desc),
    .group_queue(fetch_queue),
    .group_time(group_time),
    .group_valid(group_valid)
  );

  // recompute
  ats_recompute u_recompute (
    .clk(core_clk),
    .rst_n(rst_n),
    .now(now),
    .epoch(epoch),
    .fetch_valid(fetch_valid),
    .fetch_queue(fetch_queue),
    .fetch_slot(fetch_slot),
    .fetch_entry(fetch_entry),
    .group_time(group_time),
    .group_valid(group_valid),
    .select_valid(select_valid),
    .select_queue(select_queue),
    .load_pass(load_pass),
    .load_time(load_time),
    .load_desc(load_desc),
    .discard_valid(discard_valid),
    .discard_queue(discard_queue),
    .discard_slot(discard_slot),
    .discard_desc(discard_desc)
  );

  // release and drop registers
  logic                 release_stage_valid;
  logic [DESC_BITS-1:0] release_stage_desc;
  logic                 drop_stage_valid;
  logic [DESC_BITS-1:0] drop_stage_desc;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_stage_valid <= 1'b0;
      drop_stage_valid <= 1'b0;
    end else begin
      release_stage_valid <= release_valid;
      drop_stage_valid <= enqueue_drop;
    end
    release_stage_desc <= {release_desc, release_queue[PORT_BITS-1:0],
                           CLASS_BITS'(release_queue[QUEUE_BITS-1:PORT_BITS])};
    drop_stage_desc <= enqueue_drop_desc;
  end

  // output registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      drop_valid <= 1'b0;
      drop_residence_valid <= 1'b0;
      evt_pass <= 1'b0;
      evt_discard <= '0;
    end else begin
      rel_valid <= release_stage_valid;
      drop_valid <= drop_stage_valid;
      drop_residence_valid <= discard_valid;
      evt_pass <= release_stage_valid;
      evt_discard <= 2'(drop_stage_valid) + 2'(discard_valid);
    end
    rel_desc <= release_stage_desc;
    drop_desc <= drop_stage_desc;
    drop_residence_desc <= {discard_desc, discard_queue[PORT_BITS-1:0],
                            CLASS_BITS'(discard_queue[QUEUE_BITS-1:PORT_BITS])};
  end

endmodule
