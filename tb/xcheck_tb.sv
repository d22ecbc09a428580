// Four-state reset check of ats_top: no control output unknown after reset
`timescale 1ns / 1ps

module xcheck_tb;
  import ats_pkg::*;

  // Both resets are held for their minimum length from time 0 (core_rst_n 16 core_clk
  // cycles, axi_rst_n 8 axi_clk cycles), and every control output must be 0 or 1 from
  // core cycle CHECK_FROM on, the last cycle of the core reset.
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_AXI_CYCLES = 8;
  localparam int CHECK_FROM = RESET_CORE_CYCLES - 1;
  localparam int SENDER_WAIT = 16;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES = 100;
  localparam int FLOWS_USED = 4;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0010;
  localparam logic [15:0] REG_TABLE_INDEX = 16'h0020;
  localparam logic [15:0] REG_TABLE_LO = 16'h0024;
  localparam logic [15:0] REG_TABLE_HI = 16'h0028;
  localparam logic [15:0] REG_TABLE_COMMAND = 16'h002C;
  localparam logic [15:0] REG_COUNTERS = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4154_5301;

  // Flow word: 0.25 time units per byte (about 400 Gb/s), a 60,000-byte burst and the
  // longest residence time, so that every frame is released soon after it arrives.
  localparam logic [63:0] FLOW_WORD = {32'h0000_4000, 16'd60000, 16'hFFFF};

  // clocks: axi_clk is core_clk divided by two, rising with it
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #0.42;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.42;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // pins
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
  logic [3:0]  s_axi_wstrb = 4'hF;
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

  logic [PORTS-1:0]                arr_valid = '0;
  logic [PORTS-1:0][DESC_BITS-1:0] arr_desc = '0;
  logic [PORTS-1:0]                arr_credit;
  logic [TIME_BITS-1:0]            tod = 48'h0000_0100_0000;
  logic [PORTS-1:0]                rel_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] rel_desc;
  logic [PORTS-1:0][CLASSES-1:0]   rel_credit = '0;
  logic [PORTS-1:0]                drop_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] drop_desc;
  logic [PORTS-1:0]                residence_valid;
  logic [PORTS-1:0][DESC_BITS-1:0] residence_desc;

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

  // errors
  int errors = 0;

  // The first few failures are printed, the rest only counted.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // time of day, 13.44 units a cycle
  int unsigned tod_remainder = 0;

  always @(posedge core_clk) begin
    tod <= tod + 48'((tod_remainder + 336) / 25);
    tod_remainder <= (tod_remainder + 336) % 25;
  end

  // control outputs, sampled mid-cycle
  logic [8:0] axi_controls;
  int         first_clean = -1;
  int         x_cycles = 0;

  assign axi_controls = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                         s_axi_rvalid, s_axi_bresp, s_axi_rresp};

  always @(negedge core_clk) begin
    bit unknown;
    unknown = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown({arr_credit[p], rel_valid[p], drop_valid[p], residence_valid[p]})) begin
        unknown = 1'b1;
        if (cycle >= CHECK_FROM) begin
          fail($sformatf("port %0d: arr_credit %b rel_valid %b drop_valid %b drop_residence_valid %b",
                         p, arr_credit[p], rel_valid[p], drop_valid[p], residence_valid[p]));
        end
      end
    end
    if ($isunknown(axi_controls)) begin
      unknown = 1'b1;
      if (cycle >= CHECK_FROM) begin
        fail($sformatf("AXI: awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                       s_axi_rvalid, s_axi_rresp));
      end
    end
    if ($isunknown(scan_out)) begin
      unknown = 1'b1;
      if (cycle >= CHECK_FROM) begin
        fail($sformatf("scan_out %b", scan_out));
      end
    end
    // The events behind the pass and discard counters have no pin, so they are probed.
    if ($isunknown({dut.evt_pass, dut.evt_discard})) begin
      unknown = 1'b1;
      if (cycle >= CHECK_FROM) begin
        fail($sformatf("events: pass %b discard %b", dut.evt_pass, dut.evt_discard));
      end
    end
    if (unknown) begin
      x_cycles++;
      first_clean = -1;
    end else if (first_clean < 0) begin
      first_clean = cycle;
    end
  end

  // AXI4-Lite master, one access at a time
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    while (!s_axi_bvalid) @(posedge axi_clk);
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of %h to %h: response %b", data, address, s_axi_bresp));
    end
    @(posedge axi_clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    while (!s_axi_rvalid) @(posedge axi_clk);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of %h: response %b", address, s_axi_rresp));
    end
    @(posedge axi_clk);
    s_axi_rready <= 1'b0;
  endtask

  // buffer manager: one descriptor a cycle while credits last
  bit traffic_on = 1'b0;
  int arrival_credits [PORTS];
  int sent [PORTS];
  int released [PORTS];
  int dropped [PORTS];
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      arrival_credits[p] = ARRIVAL_CREDITS;
      sent[p] = 0;
      released[p] = 0;
      dropped[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      int unsigned pick;
      logic [3:0] ingress;
      logic [2:0] class_number;
      logic [8:0] flow;
      logic [13:0] length;
      if (arr_credit[p] === 1'b1) begin
        arrival_credits[p]++;
      end
      if (rel_valid[p] === 1'b1) begin
        released[p]++;
      end
      if (drop_valid[p] === 1'b1 || residence_valid[p] === 1'b1) begin
        dropped[p]++;
      end
      pick = random_next();
      if (traffic_on && arrival_credits[p] > 0 && pick[0]) begin
        ingress = pick[4:1];
        class_number = pick[7:5];
        flow = 9'(pick[9:8] % FLOWS_USED);
        length = 14'(64 + pick[20:10]);
        arr_valid[p] <= 1'b1;
        arr_desc[p] <= {18'(pick[31:14]), length, flow, ingress, class_number};
        arrival_credits[p]--;
        sent[p]++;
      end else begin
        arr_valid[p] <= 1'b0;
        arr_desc[p] <= '0;
      end
    end
  end

  // transmission selection: a credit back for each release, a few cycles later
  logic [PORTS-1:0][CLASSES-1:0] credit_pipe [4];

  always @(posedge core_clk) begin
    logic [PORTS-1:0][CLASSES-1:0] returned;
    returned = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (rel_valid[p] === 1'b1) begin
        returned[p][rel_desc[p][2:0]] = 1'b1;
      end
    end
    credit_pipe[0] <= returned;
    for (int i = 1; i < 4; i++) begin
      credit_pipe[i] <= credit_pipe[i-1];
    end
    rel_credit <= credit_pipe[3];
  end

  initial begin
    for (int i = 0; i < 4; i++) begin
      credit_pipe[i] = '0;
    end
  end

  // run
  initial begin
    logic [31:0] data;
    int total_sent;
    int total_released;

    // The SRAM models are four-state arrays that nothing has written yet.
    #0.1;
    if (!$isunknown(dut.u_arrival.g_lane[0].u_lane.g_table[0].u_table.u_macro.memory[0]) ||
        !$isunknown(dut.u_slice0.g_bank[0].u_low.u_macro.memory[0])) begin
      fail("SRAM models do not start unknown");
    end

    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
        axi_rst_n <= 1'b1;
      end
    join
    repeat (SENDER_WAIT) @(posedge core_clk);
    if (first_clean < 0) begin
      $display("XCHECK reset released at cycle %0d; control outputs still unknown", RESET_CORE_CYCLES);
    end else begin
      $display("XCHECK reset released at cycle %0d; control outputs known from cycle %0d on",
               RESET_CORE_CYCLES, first_clean);
    end

    // configuration
    axi_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    axi_write(REG_TABLE_LO, FLOW_WORD[31:0]);
    axi_write(REG_TABLE_HI, FLOW_WORD[63:32]);
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FLOWS_USED; f++) begin
        axi_write(REG_TABLE_INDEX, {21'd0, 2'(p), 9'(f)});
        axi_write(REG_TABLE_COMMAND, 32'd1);
      end
      axi_write(REG_CTRL + 16'(4 * p), 32'h1);
    end

    // traffic, with register reads alongside
    traffic_on = 1'b1;
    fork
      repeat (TRAFFIC_CYCLES) @(posedge core_clk);
      repeat (8) begin
        axi_read(REG_COUNTERS, data);
      end
    join
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    total_sent = 0;
    total_released = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("XCHECK port %0d: %0d sent, %0d released, %0d dropped", p, sent[p], released[p],
               dropped[p]);
      total_sent += sent[p];
      total_released += released[p];
    end
    if (total_released == 0) begin
      fail("no descriptor was released, so the traffic did not run");
    end
    axi_read(REG_COUNTERS, data);
    if (data == 32'd0 || $isunknown(data)) begin
      fail($sformatf("pass counter of port 0 reads %h", data));
    end

    $display("XCHECK %0d cycles checked from cycle %0d, %0d cycles with an unknown control output in all",
             cycle - CHECK_FROM, CHECK_FROM, x_cycles);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
