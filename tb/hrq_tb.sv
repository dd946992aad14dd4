// Sibuyan-HRQ top-level testbench

`timescale 1ns/1ps

module hrq_tb;
  import hrq_tb_pkg::*;
  import hrq_ref_model::*;

  // clocks and resets
  real period_ns = 1.111;
  real pclk_period_ns = 10.0;
  real reset_length_ns = 40.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 200000;

  // Loop bounds are kept in variables, so the simulator does not unroll them at every call.
  int queue_count = QUEUES;
  int vector_slots = 64;

  // design ports
  logic         hreq_valid;
  logic         hreq_ready;
  logic [255:0] hreq_data;
  logic         hreq_last;
  logic [5:0]   hreq_queue;
  logic         post_awvalid;
  logic         post_awready;
  logic [63:0]  post_awaddr;
  logic [7:0]   post_awlen;
  logic         post_wvalid;
  logic         post_wready;
  logic [255:0] post_wdata;
  logic         post_wlast;
  logic         post_bvalid;
  logic         post_bready;
  logic [1:0]   post_bresp;
  logic         msix_valid;
  logic         msix_ready;
  logic [5:0]   msix_vector;
  logic         xs_valid;
  logic         xs_ready;
  logic [127:0] xs_data;
  logic         xc_valid;
  logic         xc_ready;
  logic [127:0] xc_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  hrq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .hreq_valid   (hreq_valid),
    .hreq_ready   (hreq_ready),
    .hreq_data    (hreq_data),
    .hreq_last    (hreq_last),
    .hreq_queue   (hreq_queue),
    .post_awvalid (post_awvalid),
    .post_awready (post_awready),
    .post_awaddr  (post_awaddr),
    .post_awlen   (post_awlen),
    .post_wvalid  (post_wvalid),
    .post_wready  (post_wready),
    .post_wdata   (post_wdata),
    .post_wlast   (post_wlast),
    .post_bvalid  (post_bvalid),
    .post_bready  (post_bready),
    .post_bresp   (post_bresp),
    .msix_valid   (msix_valid),
    .msix_ready   (msix_ready),
    .msix_vector  (msix_vector),
    .xs_valid     (xs_valid),
    .xs_ready     (xs_ready),
    .xs_data      (xs_data),
    .xc_valid     (xc_valid),
    .xc_ready     (xc_ready),
    .xc_data      (xc_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  hrq_tb_request_driver u_host (
    .clk        (clk),
    .rst_n      (rst_n),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_data  (hreq_data),
    .hreq_last  (hreq_last),
    .hreq_queue (hreq_queue)
  );

  hrq_tb_axi_slave u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .post_awvalid (post_awvalid),
    .post_awready (post_awready),
    .post_awaddr  (post_awaddr),
    .post_awlen   (post_awlen),
    .post_wvalid  (post_wvalid),
    .post_wready  (post_wready),
    .post_wdata   (post_wdata),
    .post_wlast   (post_wlast),
    .post_bvalid  (post_bvalid),
    .post_bready  (post_bready),
    .post_bresp   (post_bresp)
  );

  hrq_tb_engine u_engine (
    .clk      (clk),
    .rst_n    (rst_n),
    .xs_valid (xs_valid),
    .xs_ready (xs_ready),
    .xs_data  (xs_data),
    .xc_valid (xc_valid),
    .xc_ready (xc_ready),
    .xc_data  (xc_data)
  );

  hrq_tb_apb_driver u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  hrq_tb_msix_sink u_msix (
    .clk         (clk),
    .rst_n       (rst_n),
    .msix_valid  (msix_valid),
    .msix_ready  (msix_ready),
    .msix_vector (msix_vector)
  );

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    model = new();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
        if (clk) begin
          cycle++;
          model.now = cycle;
        end
      end
      begin
        #(0.1 + 0.01 * $urandom_range(900));
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // port checks around reset
  bit checks_enabled = 1'b0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  int core_reset_edges = 0;
  bit sweep_pending = 1'b0;
  longint release_cycle = 0;
  longint sweep_cycles = 0;
  bit report_sweep = 1'b1;

  always @(negedge clk) core_reset_seen = !rst_n;
  always @(negedge pclk) apb_reset_seen = !presetn;

  always @(posedge clk) begin
    if (failed) $finish;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s passed %0d cycles", test_name, max_cycles));
      $finish;
    end
    if (checks_enabled && core_reset_seen && !rst_n) begin
      core_reset_edges++;
      if (hreq_ready || xc_ready || post_bready)
        fail($sformatf("cycle %0d: ready during core reset (hreq_ready %0d xc_ready %0d post_bready %0d)",
                       cycle, hreq_ready, xc_ready, post_bready));
      if (core_reset_edges > 2 && (xs_valid || post_awvalid || post_wvalid || msix_valid))
        fail($sformatf("cycle %0d: transfer started during core reset (xs %0d aw %0d w %0d msix %0d)",
                       cycle, xs_valid, post_awvalid, post_wvalid, msix_valid));
      sweep_pending = 1'b1;
      release_cycle = cycle;
    end else if (rst_n) begin
      core_reset_edges = 0;
    end
    if (checks_enabled && rst_n && sweep_pending) begin
      if (cycle - release_cycle < 256 && (hreq_ready || xc_ready))
        fail($sformatf("cycle %0d: ready %0d cycles after the core reset, before the context sweep can end",
                       cycle, cycle - release_cycle));
      if (hreq_ready && xc_ready) begin
        sweep_pending = 1'b0;
        sweep_cycles = cycle - release_cycle;
        if (report_sweep) $display("[%0d] sweep ended %0d cycles after the core reset", cycle, sweep_cycles);
      end else if (cycle - release_cycle > 4000) begin
        fail($sformatf("cycle %0d: hreq_ready %0d xc_ready %0d still low 4000 cycles after the core reset",
                       cycle, hreq_ready, xc_ready));
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_enabled && apb_reset_seen && !presetn && apb_pready)
      fail($sformatf("APB pready during APB reset at %0.1f ns", $realtime));
  end

  // interrupt liveness
  bit liveness_enabled = 1'b1;
  longint sink_open_since = 0;

  always @(posedge clk) begin
    if (u_msix.ready_percent != 100 || u_msix.hold_off) sink_open_since = cycle;
    if (rst_n && liveness_enabled && !sweep_pending && u_msix.ready_percent == 100 && !u_msix.hold_off) begin
      for (int v = 0; v < model.num_vectors; v++) begin
        if (model.first_ack_after_interrupt[v] >= 0) begin
          longint deadline;
          longint by_timer;
          deadline = model.first_ack_after_interrupt[v] + 64;
          by_timer = model.last_interrupt_cycle[v] + longint'(model.max_holdoff + 2) * model.tick_cycles;
          if (by_timer > deadline) deadline = by_timer;
          if (sink_open_since > deadline) deadline = sink_open_since;
          deadline += 4 * model.num_vectors + 64;
          if (cycle > deadline) begin
            fail($sformatf("cycle %0d: vector %0d has records acknowledged since cycle %0d and no interrupt since cycle %0d",
                           cycle, v, model.first_ack_after_interrupt[v], model.last_interrupt_cycle[v]));
            break;
          end
        end
      end
    end
  end

  // completion latency probe
  bit latency_armed = 1'b0;
  longint latency_cycles = -1;

  always @(posedge clk) begin
    if (latency_armed && post_awvalid) begin
      latency_cycles = cycle - u_engine.last_final_cycle;
      latency_armed = 1'b0;
    end
  end

  // request traffic
  bit traffic_on = 1'b0;
  bit traffic_queue [QUEUES];
  int traffic_reject_percent = 0;
  int traffic_framing_percent = 0;
  int traffic_depth = 2;
  longint traffic_limit = -1;
  longint submitted = 0;

  function automatic request_t make_request(input int queue, input int kind);
    request_t entry;
    entry.queue0 = 6'(queue);
    entry.queue1 = 6'(queue);
    entry.last0 = 1'b0;
    entry.last1 = 1'b1;
    entry.beat0 = pack_beat0(16'($urandom), 8'($urandom), 8'($urandom), $urandom);
    entry.beat1 = pack_beat1(24'($urandom));
    if (kind == 1) begin
      if ($urandom_range(1) == 0) entry.beat0[$urandom_range(255, 64)] = 1'b1;
      else entry.beat1[$urandom_range(255, 24)] = 1'b1;
    end else if (kind == 2) begin
      if ($urandom_range(1) == 0) entry.last0 = 1'b1;
      else entry.last1 = 1'b0;
    end
    return entry;
  endfunction

  function automatic void submit(input request_t entry);
    model.submitted(int'(entry.queue0));
    u_host.push(entry);
    submitted++;
  endfunction

  function automatic int pick_traffic_queue();
    int queue;
    for (int attempt = 0; attempt < 16; attempt++) begin
      queue = $urandom_range(QUEUES - 1);
      if (traffic_queue[queue] && model.credit(queue) > 0) return queue;
    end
    for (int q = 0; q < queue_count; q++) begin
      if (traffic_queue[q] && model.credit(q) > 0) return q;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && traffic_on) begin
      while (u_host.depth() < traffic_depth && (traffic_limit < 0 || submitted < traffic_limit)) begin
        int queue;
        int kind;
        int pick;
        queue = pick_traffic_queue();
        if (queue < 0) break;
        pick = $urandom_range(99);
        kind = (pick < traffic_reject_percent) ? 1 : (pick < traffic_reject_percent + traffic_framing_percent) ? 2 : 0;
        submit(make_request(queue, kind));
      end
    end
  end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drained();
    bit rings_read;
    rings_read = 1'b1;
    for (int q = 0; q < queue_count; q++) if (u_memory.unconsumed(q) != 0) rings_read = 1'b0;
    return u_host.depth() == 0 && model.exchange_wait.size() == 0 && model.outstanding_records() == 0 &&
           u_memory.outstanding == 0 && u_memory.bursts.size() == 0 && rings_read && !u_engine.holding &&
           u_engine.script.size() == 0;
  endfunction

  task automatic wait_drained_body(input int timeout);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: not drained after %0d cycles: %0d requests queued, %0d exchanges awaited, %0d records owed (%0d postable), %0d bursts open, %0d exchanges open",
                       cycle, timeout, u_host.depth(), model.exchange_wait.size(), model.outstanding_records(),
                       model.postable_records(), u_memory.outstanding, model.open_count));
        return;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_open(input int count, input int timeout);
    int waited;
    waited = 0;
    while (u_engine.open_size < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: only %0d of %0d exchanges started", cycle, u_engine.open_size, count));
        return;
      end
    end
  endtask

  task automatic wait_sweep();
    wait_cycles(2);
    while (sweep_pending || !rst_n) @(posedge clk);
  endtask

  // resets
  logic [31:0] moderation_written = MODERATION_RESET;

  task automatic align_to_clk();
    @(posedge clk);
    #(period_ns * (0.1 + 0.003 * $urandom_range(100)));
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    model.reset_core();
    moderation_written = MODERATION_RESET;
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    #(reset_length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(reset_length_ns);
    presetn = 1'b1;
  endtask

  // configuration through APB
  logic [63:0] ring_region;
  logic [63:0] queue_enable_mask = '0;
  logic [8:0] qst_row_register = '0;

  task automatic select_qst_row(input int select, input int row);
    u_apb.write(ADDR_QST_ROW, 32'((select << 8) | row));
    qst_row_register = 9'((select << 8) | row);
  endtask

  function automatic logic [63:0] ring_base(input int queue, input int generation);
    return ring_region + (64'(generation) << 24) + (64'(queue) << 18);
  endfunction

  task automatic write_qst(input int select, input int row, input logic [63:0] data);
    select_qst_row(select, row);
    u_apb.write(ADDR_QST_WDATA_LO, data[31:0]);
    u_apb.write(ADDR_QST_WDATA_HI, data[63:32]);
    u_apb.write(ADDR_QST_WRITE, 32'($urandom));
    if (select == 0) model.qst0[row] = data;
    else model.qst1[row] = data;
  endtask

  task automatic check_qst_body(input int select, input int row);
    logic [63:0] expected;
    expected = (select == 0) ? model.qst0[row] : model.qst1[row];
    select_qst_row(select, row);
    u_apb.expect_read(ADDR_QST_RDATA_LO, expected[31:0], 32'hFFFF_FFFF);
    u_apb.expect_read(ADDR_QST_RDATA_HI, expected[63:32], 32'hFFFF_FFFF);
  endtask

  task automatic configure_queue_body(input int queue, input int size, input int generation);
    write_qst(0, queue, pack_qst0(24'($urandom), 8'($urandom), 2'($urandom)));
    write_qst(1, queue, pack_qst1(ring_base(queue, generation), 4'(size)));
  endtask

  task automatic set_queue_enables_body(input logic [63:0] mask);
    u_apb.write(ADDR_QUEUE_ENABLE_LO, mask[31:0]);
    u_apb.write(ADDR_QUEUE_ENABLE_HI, mask[63:32]);
    queue_enable_mask = mask;
    wait_cycles(40);
    for (int q = 0; q < queue_count; q++) model.set_enabled(q, mask[q]);
  endtask

  task automatic set_coalesce_body(input logic [31:0] value);
    int clamped;
    clamped = clamp_coalesce(value);
    if (clamped > model.coalesce_max) model.coalesce_max = clamped;
    u_apb.write(ADDR_COALESCE, value);
    wait_cycles(40);
    model.coalesce_max = clamped;
  endtask

  task automatic set_moderation_body(input int min_ticks, input int max_ticks, input int gain, input int tick);
    logic [31:0] value;
    int settle;
    value = {8'(tick - 1), 4'd0, 4'(gain), 8'(max_ticks), 8'(min_ticks)};
    settle = (model.max_holdoff + 2) * model.tick_cycles;
    if (max_ticks > model.max_holdoff) model.max_holdoff = max_ticks;
    if (tick > model.tick_cycles) model.tick_cycles = tick;
    u_apb.write(ADDR_MODERATION, value);
    moderation_written = value;

    // Judge holdoffs only between interrupts taken under the new setting.
    model.min_holdoff = min_ticks;
    model.spacing_tick_cycles = tick;
    model.moderation_since = cycle + 8;
    u_apb.expect_read(ADDR_MODERATION, value, 32'hFF0F_FFFF);

    // Let timers loaded under the old setting run out before the liveness check tightens.
    wait_cycles(settle);
    model.max_holdoff = max_ticks;
    model.tick_cycles = tick;
  endtask

  task automatic set_qvec(input int queue, input int vector);
    u_apb.write(ADDR_QVEC + 12'(4 * queue), 32'(vector));
    model.qvec[queue] = vector;
  endtask

  // find NUM_VECTORS from the reset values of QVEC
  task automatic discover_vectors(input bit all_rows);
    logic [31:0] value;
    int vectors;
    vectors = 0;
    for (int q = 16; q <= 48 && vectors == 0; q++) begin
      u_apb.read(ADDR_QVEC + 12'(4 * q), value);
      if (value[5:0] == 6'd0) vectors = q;
    end
    if (vectors == 0) begin
      fail("no QVEC row from 16 to 48 reads 0, so NUM_VECTORS is outside 16 to 48");
      return;
    end
    model.num_vectors = vectors;
    for (int q = 0; q < queue_count; q++) model.qvec[q] = q % vectors;
    $display("[%0d] NUM_VECTORS is %0d by the QVEC reset values", cycle, vectors);
    if (all_rows) begin
      for (int q = 0; q < queue_count; q++) u_apb.expect_read(ADDR_QVEC + 12'(4 * q), 32'(q % vectors), 32'h3F);
    end
  endtask

  // counters, flags and free exchanges at rest
  task automatic check_counters_body();
    logic [31:0] value;
    logic [63:0] active;
    int polls;

    // Wait for the disabled queues to go idle, because their discard counts are complete only then
    polls = 0;
    forever begin
      u_apb.read(ADDR_QUEUE_ACTIVE_LO, value);
      active[31:0] = value;
      u_apb.read(ADDR_QUEUE_ACTIVE_HI, value);
      active[63:32] = value;
      if ((active & ~queue_enable_mask) == '0) break;
      if (polls == 0)
        $display("[%0d] waiting for disabled queues %h to go idle before the counters are read", cycle,
                 active & ~queue_enable_mask);
      polls++;
      wait_cycles(50);
    end

    u_apb.read(ADDR_DROPPED_EVENTS, value);
    if (value[15:0] != 16'(model.dropped_events))
      fail($sformatf("DROPPED_EVENTS %0d, expected %0d", value[15:0], model.dropped_events));
    model.dropped_events = 0;
    u_apb.read(ADDR_DISCARDED_REQUESTS, value);
    if (value[15:0] != 16'(model.discarded_requests))
      fail($sformatf("DISCARDED_REQUESTS %0d, expected %0d", value[15:0], model.discarded_requests));
    model.discarded_requests = 0;
    u_apb.read(ADDR_DISCARDED_RESPONSES, value);
    if (int'(value[15:0]) < model.discarded_responses_min || int'(value[15:0]) > model.discarded_responses_max)
      fail($sformatf("DISCARDED_RESPONSES %0d, expected %0d to %0d", value[15:0], model.discarded_responses_min,
                     model.discarded_responses_max));
    model.discarded_responses_min = 0;
    model.discarded_responses_max = 0;
    u_apb.expect_read(ADDR_DROPPED_EVENTS, 32'd0, 32'hFFFF);
    u_apb.read(ADDR_ERRORS, value);
    if (value[3:0] != model.error_flags)
      fail($sformatf("ERRORS %b, expected %b", value[3:0], model.error_flags));
    u_apb.write(ADDR_ERRORS, 32'hF);
    model.error_flags = '0;
    u_apb.expect_read(ADDR_ERRORS, 32'd0, 32'hF);
    u_apb.expect_read(ADDR_FREE_COUNT, 32'(EXCHANGES - model.open_count), 32'hFFF);
    u_apb.read(ADDR_QUEUE_ACTIVE_LO, value);
    active[31:0] = value;
    u_apb.read(ADDR_QUEUE_ACTIVE_HI, value);
    active[63:32] = value;
    if (active != queue_enable_mask && model.open_count == 0)
      fail($sformatf("QUEUE_ACTIVE %h at rest, expected the enable mask %h", active, queue_enable_mask));
    $display("[%0d] counters match: %0d events accepted, %0d dropped, %0d records posted in %0d entries",
             cycle, model.events_accepted, model.events_dropped_total, model.records_posted,
             model.entries_posted);
  endtask

  // every vector with acknowledged records has raised an interrupt since
  task automatic check_interrupts_settled_body();
    wait_cycles((model.max_holdoff + 3) * model.tick_cycles + 200);
    for (int v = 0; v < model.num_vectors; v++) begin
      if (model.first_ack_after_interrupt[v] >= 0)
        fail($sformatf("vector %0d: records acknowledged at cycle %0d, no interrupt since cycle %0d", v,
                       model.first_ack_after_interrupt[v], model.last_interrupt_cycle[v]));
    end
  endtask

  task automatic run_traffic_body(input int count, input int timeout);
    traffic_limit = submitted + count;
    traffic_on = 1'b1;
    while (submitted < traffic_limit) begin
      @(posedge clk);
      if (failed) return;
    end
    traffic_on = 1'b0;
    wait_drained_body(timeout);
  endtask

  // start from reset
  task automatic startup_body(input int configured, input int ring_size);
    ring_region = {8'h00, 8'($urandom), 16'($urandom), 32'h0};

    // Assert both resets as edges before the first clock edge, so the reset synchronizers act
    // at once instead of at the first clock edge from their random start.
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    repeat (4) @(posedge clk);
    checks_enabled = 1'b1;
    repeat (2) @(posedge pclk);
    model.reset_core();
    #(0.01 * $urandom_range(1000));
    presetn = 1'b1;
    align_to_clk();
    rst_n = 1'b1;
    wait_sweep();
    u_apb.expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    u_apb.expect_read(ADDR_STATUS, 32'h2, 32'h3);
    discover_vectors(1'b0);
    for (int q = 0; q < configured; q++) configure_queue_body(q, ring_size, 0);
    $display("[%0d] %0d queues configured", cycle, configured);
  endtask

  // shared sequences, run from one process
  // Each of these runs in the process below and is compiled once, because the simulator inlines
  // every call of a task. Callers pass their arguments through sequence_args.
  bit sequence_pending = 1'b0;
  int sequence_id;
  longint sequence_args [4];

  task automatic run_sequence(input int id, input longint arg0, input longint arg1, input longint arg2,
                              input longint arg3);
    sequence_args[0] = arg0;
    sequence_args[1] = arg1;
    sequence_args[2] = arg2;
    sequence_args[3] = arg3;
    sequence_id = id;
    sequence_pending = 1'b1;
    wait (!sequence_pending);
  endtask

  task automatic check_counters();
    run_sequence(0, 0, 0, 0, 0);
  endtask

  task automatic wait_drained(input int timeout);
    run_sequence(1, timeout, 0, 0, 0);
  endtask

  task automatic set_queue_enables(input logic [63:0] mask);
    run_sequence(2, mask, 0, 0, 0);
  endtask

  task automatic set_coalesce(input logic [31:0] value);
    run_sequence(3, value, 0, 0, 0);
  endtask

  task automatic set_moderation(input int min_ticks, input int max_ticks, input int gain, input int tick);
    run_sequence(4, min_ticks, max_ticks, gain, tick);
  endtask

  task automatic run_traffic(input int count, input int timeout);
    run_sequence(5, count, timeout, 0, 0);
  endtask

  task automatic check_interrupts_settled();
    run_sequence(6, 0, 0, 0, 0);
  endtask

  task automatic check_qst(input int select, input int row);
    run_sequence(7, select, row, 0, 0);
  endtask

  task automatic configure_queue(input int queue, input int size, input int generation);
    run_sequence(8, queue, size, generation, 0);
  endtask

  task automatic startup(input int configured, input int ring_size);
    run_sequence(9, configured, ring_size, 0, 0);
  endtask

  initial begin
    forever begin
      wait (sequence_pending);
      case (sequence_id)
        0: check_counters_body();
        1: wait_drained_body(int'(sequence_args[0]));
        2: set_queue_enables_body(sequence_args[0]);
        3: set_coalesce_body(sequence_args[0]);
        4: set_moderation_body(int'(sequence_args[0]), int'(sequence_args[1]), int'(sequence_args[2]), int'(sequence_args[3]));
        5: run_traffic_body(int'(sequence_args[0]), int'(sequence_args[1]));
        6: check_interrupts_settled_body();
        7: check_qst_body(int'(sequence_args[0]), int'(sequence_args[1]));
        8: configure_queue_body(int'(sequence_args[0]), int'(sequence_args[1]), int'(sequence_args[2]));
        9: startup_body(int'(sequence_args[0]), int'(sequence_args[1]));
        default: fail($sformatf("unknown sequence %0d", sequence_id));
      endcase
      sequence_pending = 1'b0;
    end
  end

  function automatic logic [63:0] low_mask(input int count);
    return (count >= 64) ? '1 : ((64'd1 << count) - 64'd1);
  endfunction

  task automatic finish_test();
    wait_cycles(16);
    if (!failed) begin
      $display("[%0d] test %s done: %0d requests, %0d exchanges, %0d events, %0d records, %0d interrupts",
               cycle, test_name, u_host.accepted, u_engine.exchanges_started, u_engine.events_sent,
               model.records_posted, u_msix.handshakes);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // tests
  // busy wait on a bench counter
  task automatic wait_until_accepted(input int count, input int timeout);
    int waited;
    waited = 0;
    while (u_host.accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: %0d of %0d requests accepted after %0d cycles", cycle, u_host.accepted, count, timeout));
        return;
      end
    end
  endtask

  function automatic void traffic_to(input int first, input int count);
    for (int q = 0; q < queue_count; q++) traffic_queue[q] = (q >= first && q < first + count);
  endfunction

  // length of a core register read in pclk cycles
  task automatic measure_bridge(output int length);
    logic [31:0] value;
    longint start;
    @(posedge pclk);
    start = u_apb.pclk_cycle;
    u_apb.read(ADDR_COALESCE, value);
    length = int'(u_apb.pclk_cycle - start);
    $display("[%0d] a core register read takes %0d pclk cycles", cycle, length);
  endtask

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint requests_start;
    longint events_start;
    longint entries_start;
    longint total;
    int backlog_min;
    int number;
    real events_rate;
    real requests_rate;
    real responses_rate;
    max_cycles = 80000;
    startup(64, 5);
    set_queue_enables('1);
    set_coalesce(1);
    traffic_to(0, 64);

    // open exchanges under a uniform event mix
    u_engine.auto_events = 1'b1;
    u_engine.finals_enabled = 1'b0;
    u_engine.run_percent = 25;
    u_engine.run_max = 24;
    traffic_depth = 4;
    traffic_limit = 1900;
    traffic_on = 1'b1;
    wait_until_accepted(200, 20000);
    window_start = cycle;
    requests_start = u_host.accepted;
    events_start = u_engine.events_sent;
    wait_until_accepted(1700, 20000);
    window_cycles = cycle - window_start;
    requests_rate = real'(u_host.accepted - requests_start) / real'(window_cycles);
    events_rate = real'(u_engine.events_sent - events_start) / real'(window_cycles);
    $display("[%0d] intake window: %0d requests and %0d events in %0d cycles", cycle,
             u_host.accepted - requests_start, u_engine.events_sent - events_start, window_cycles);
    wait_until_accepted(1900, 20000);
    traffic_on = 1'b0;
    while (model.exchange_wait.size() != 0 && !failed) @(posedge clk);
    total = u_engine.open_size;
    $display("[%0d] %0d exchanges open, finishing them in random order", cycle, total);

    // finish them all at one event per cycle while posting is held
    // Random completion order leaves few records in order at any moment, so the backlog is built
    // first and the window then measures posting alone.
    u_memory.aw_ready_percent = 0;
    u_engine.finals_only = 1'b1;
    while (u_engine.open_size != 0 && !failed) @(posedge clk);
    wait_cycles(100);
    $display("[%0d] %0d records postable, releasing posting", cycle, model.postable_records());
    u_memory.aw_ready_percent = 100;
    entries_start = u_memory.entries_written;

    // Follow the queue order from the entries taken after the release, past the 64 of the
    // coalescing buffer and those held in registers. Many queues still have records then, so
    // round robin must not serve one queue more than a few times in a row.
    while (u_memory.entries_written < entries_start + 70 && !failed) @(posedge clk);
    model.run_queue = -1;
    model.run_length = 0;
    model.longest_run = 0;
    while (u_memory.entries_written < entries_start + 200 && !failed) @(posedge clk);
    window_start = cycle;
    entries_start = u_memory.entries_written;
    backlog_min = 1 << 30;
    while (u_memory.entries_written < entries_start + total - 400 && !failed) begin
      @(posedge clk);
      if (model.postable_records() < backlog_min) backlog_min = model.postable_records();
    end
    $display("[%0d] at most %0d entries of one queue in a row, %0d queues still waiting", cycle, model.longest_run,
             model.postable_queues());
    if (model.longest_run > 3)
      fail($sformatf("%0d entries of one queue in a row while many queues had records waiting", model.longest_run));
    window_cycles = cycle - window_start;
    responses_rate = real'(u_memory.entries_written - entries_start) / real'(window_cycles);
    $display("[%0d] posting window: %0d entries in %0d cycles, at least %0d records waiting throughout", cycle,
             u_memory.entries_written - entries_start, window_cycles, backlog_min);
    u_engine.finals_only = 1'b0;
    u_engine.finals_enabled = 1'b1;
    wait_drained(20000);

    // uncontended latency of one completion
    u_engine.auto_events = 1'b0;
    wait_cycles(200);
    submit(make_request(7, 0));
    wait_open(1, 2000);
    number = u_engine.open_numbers[0];
    u_engine.push_script(number, EVENT_DATA, 0, 1'b0);
    wait_cycles(100);
    latency_armed = 1'b1;
    u_engine.open_remove(number);
    u_engine.push_script(number, EVENT_RSP, 0, 1'b0);
    wait_cycles(200);
    if (latency_armed) fail("no response entry within 200 cycles of a lone final event");
    wait_drained(2000);
    check_counters();
    check_interrupts_settled();

    $display("FIGURE events_per_cycle %0.3f", events_rate);
    $display("FIGURE request_entries_per_cycle %0.3f", requests_rate);
    $display("FIGURE response_entries_per_cycle %0.3f", responses_rate);
    $display("FIGURE completion_latency_cycles %0d", latency_cycles);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // two open exchanges on one bank, not used before
  bit used [EXCHANGES];

  function automatic bit pick_pair(output int first, output int second);
    for (int i = 0; i < u_engine.open_size; i++) begin
      first = u_engine.open_numbers[i];
      if (used[first]) continue;
      for (int j = 0; j < u_engine.open_size; j++) begin
        second = u_engine.open_numbers[j];
        if (second != first && !used[second] && second % 8 == first % 8) begin
          used[first] = 1'b1;
          used[second] = 1'b1;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int pick_single();
    for (int i = 0; i < u_engine.open_size; i++) begin
      if (!used[u_engine.open_numbers[i]]) begin
        used[u_engine.open_numbers[i]] = 1'b1;
        return u_engine.open_numbers[i];
      end
    end
    return -1;
  endfunction

  // stop requests and end every exchange with a scripted final event
  task automatic finish_all();
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while ((u_host.depth() != 0 || model.exchange_wait.size() != 0) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("cycle %0d: %0d requests still wait for an exchange", cycle, model.exchange_wait.size()));
        return;
      end
    end
    while (u_engine.open_size != 0) u_engine.finish_exchange(u_engine.open_numbers[0], 0);
  endtask

  task automatic wait_script(input int timeout);
    int waited;
    waited = 0;
    while ((u_engine.script.size() != 0 || u_engine.holding_scripted) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: %0d scripted events still waiting (xc_valid %0d xc_ready %0d, %0d idle cycles left)",
                       cycle, u_engine.script.size(), xc_valid, xc_ready, u_engine.gap_left));
        return;
      end
    end
  endtask

  task automatic check_no_stall(input string what);
    if (u_engine.stall_cycles != 0)
      fail($sformatf("cycle %0d: xc_ready held back %0d events during %s", cycle, u_engine.stall_cycles, what));
    u_engine.stall_cycles = 0;
  endtask

  task automatic test_back_to_back();
    int first;
    int second;
    int single;
    max_cycles = 40000;
    startup(8, 5);
    set_queue_enables(low_mask(8));
    for (int n = 0; n < EXCHANGES; n++) used[n] = 1'b0;

    // open exchanges and give each a first frame
    for (int i = 0; i < 64; i++) submit(make_request(i % 8, 0));
    wait_open(64, 4000);
    for (int i = 0; i < u_engine.open_size; i++) u_engine.push_script(u_engine.open_numbers[i], EVENT_DATA, 3, 1'b0);
    wait_script(4000);
    wait_cycles(20);

    // one long run to one exchange
    single = pick_single();
    u_engine.count_stalls = 1'b1;
    for (int i = 0; i < 32; i++) u_engine.push_script(single, EVENT_DATA, 0, 1'b0);
    u_engine.open_remove(single);
    u_engine.push_script(single, EVENT_RSP, 0, 1'b0);
    wait_script(2000);
    check_no_stall("a run of 33 events to one exchange");
    $display("[%0d] run of 33 events to exchange %0d done", cycle, single);

    // spacing 1 to 8 between events to one exchange
    for (int spacing = 1; spacing <= 8; spacing++) begin
      if (!pick_pair(first, second)) begin
        fail("too few exchanges on one bank for the spacing sweep");
        return;
      end
      for (int i = 0; i < 12; i++) begin
        u_engine.push_script(first, EVENT_DATA, 0, 1'b0);
        for (int j = 1; j < spacing; j++)
          u_engine.push_script(second, (j % 2 == 0) ? EVENT_XFER_RDY : EVENT_DATA, 0, (spacing % 2 == 1) && (i == 6) && (j == 1));
      end
      u_engine.open_remove(first);
      u_engine.open_remove(second);
      u_engine.push_script(first, (spacing == 5) ? EVENT_ABORT : EVENT_RSP, 0, 1'b0);
      u_engine.push_script(second, EVENT_RSP, 0, 1'b0);
      wait_script(2000);
      check_no_stall($sformatf("exchanges %0d and %0d on bank %0d at spacing %0d", first, second, first % 8, spacing));

      // the same spacing with the bank otherwise idle
      single = pick_single();
      for (int i = 0; i < 12; i++) u_engine.push_script(single, EVENT_DATA, spacing - 1, 1'b0);
      u_engine.open_remove(single);
      u_engine.push_script(single, EVENT_RSP, spacing - 1, 1'b0);
      wait_script(2000);
      check_no_stall($sformatf("exchange %0d alone at spacing %0d", single, spacing));
      $display("[%0d] spacing %0d done on exchanges %0d, %0d and %0d", cycle, spacing, first, second, single);
    end
    u_engine.count_stalls = 1'b0;

    // close the rest
    finish_all();
    wait_drained(4000);
    check_counters();
  endtask

  task automatic test_random_order();
    int coalesce_values [4] = '{3, 0, 7, 2};
    max_cycles = 120000;
    ring_region = {8'h00, 8'($urandom), 16'($urandom), 32'h0};
    startup(0, 0);
    for (int q = 0; q < queue_count; q++) configure_queue(q, (q == 63) ? 13 : $urandom_range(6), 0);
    set_queue_enables('1);
    traffic_to(0, 64);
    traffic_reject_percent = 3;
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 5;
    u_engine.offer_percent = 90;
    u_engine.bad_percent = 5;
    u_engine.stale_percent = 3;
    u_engine.seq_gap_percent = 3;
    u_engine.new_sequence_percent = 5;
    u_engine.abort_percent = 10;
    u_engine.xs_ready_percent = 80;
    u_memory.aw_ready_percent = 80;
    u_memory.w_ready_percent = 85;
    u_memory.b_delay_max = 20;
    u_msix.ready_percent = 70;

    // epochs with quick handshakes, then with slow ones and host gaps
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1) begin
        u_engine.xs_ready_percent = 50;
        u_memory.aw_ready_percent = 50;
        u_memory.w_ready_percent = 60;
        u_memory.b_ready_percent = 70;
        u_engine.offer_percent = 60;
        u_host.idle_percent = 20;
      end
      foreach (coalesce_values[epoch]) begin
        set_coalesce(coalesce_values[epoch]);
        u_memory.read_delay = $urandom_range(40);
        run_traffic(700, 30000);
        check_counters();
        $display("[%0d] variant %0d epoch %0d with COALESCE %0d done", cycle, variant, epoch, coalesce_values[epoch]);
      end
    end
    u_msix.ready_percent = 100;
    check_interrupts_settled();
  endtask

  task automatic test_rejects();
    max_cycles = 60000;
    startup(8, 5);
    set_queue_enables(low_mask(8));
    traffic_to(5, 2);
    traffic_reject_percent = 25;
    traffic_framing_percent = 10;
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 3;
    u_engine.run_percent = 10;
    u_engine.abort_percent = 5;
    set_coalesce(4);
    run_traffic(300, 20000);
    check_counters();
    set_coalesce(1);
    run_traffic(300, 20000);
    check_counters();

    // a run of rejected requests between slow exchanges
    set_coalesce(2);
    u_engine.final_hold[5] = 1'b1;
    for (int i = 0; i < 4; i++) submit(make_request(5, 0));
    for (int i = 0; i < 12; i++) submit(make_request(5, 1 + i % 2));
    for (int i = 0; i < 4; i++) submit(make_request(5, 0));
    wait_cycles(400);
    u_engine.final_hold[5] = 1'b0;
    wait_drained(20000);
    check_counters();
  endtask

  // stop new events until those taken have left the pipeline
  task automatic pause_events();
    u_engine.auto_events = 1'b0;
    wait_script(4000);
    wait_cycles(32);
  endtask

  // hold until nothing is left in flight for a while
  task automatic wait_quiet(input int quiet_cycles, input int timeout);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && !failed) begin
      @(posedge clk);
      waited++;
      if (u_host.depth() == 0 && model.open_count == 0 && u_memory.outstanding == 0 && !u_engine.holding &&
          u_engine.script.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: traffic did not stop within %0d cycles (%0d exchanges open, %0d in the engine, %0d requests queued, %0d bursts open, xc_valid %0d xc_ready %0d)",
                       cycle, timeout, model.open_count, u_engine.open_size, u_host.depth(), u_memory.outstanding,
                       xc_valid, xc_ready));
        return;
      end
    end
  endtask

  // the APB side of the configuration returns to its reset state
  function automatic void apb_reset_model();
    traffic_on = 1'b0;
    model.mark_uncertain(cycle - 40);
    for (int q = 0; q < queue_count; q++) model.queue_enabled[q] = 1'b0;
    queue_enable_mask = '0;
    qst_row_register = '0;
  endfunction

  // new requests in exchange number order, to the targets of the exchanges open before the reset
  function automatic void reopen_numbers(input int count);
    int reopened;
    reopened = 0;
    for (int n = 0; n < count; n++) begin
      context_t exchange;
      request_t entry;
      int queue;
      exchange = model.contexts[n];
      queue = exchange.stale_valid ? int'(exchange.queue) : $urandom_range(15);
      if (model.credit(queue) <= 0) queue = $urandom_range(15);
      if (model.credit(queue) <= 0) continue;
      entry = make_request(queue, 0);
      if (exchange.stale_valid && int'(exchange.queue) == queue) begin
        entry.beat1 = pack_beat1(exchange.did);
        reopened++;
      end
      submit(entry);
    end
  endfunction

  // transfers offered in the first cycle after the core reset ends
  function automatic void core_first_cycle(input bit reopen);
    int stale;
    if (reopen) reopen_numbers(64);
    else submit(make_request(0, 0));
    stale = u_engine.push_stale_after_reset(0);
    if (reopen) void'(u_engine.push_stale_after_reset(700));
    $display("[%0d] core reset released: %0d late events queued", cycle, stale);
  endfunction

  // Read queue state through the bridge until the core side is out of reset.
  // A queue state read waits for an idle cycle of the RAM port, so it is the slowest core access.
  // The first one after the reset must still return the row, not the data of an earlier read.
  task automatic first_core_read(input int delay);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit slverr;
    bit aborted;
    int tries;
    expected = qst_row_register[8] ? model.qst1[qst_row_register[5:0]][31:0] : model.qst0[qst_row_register[5:0]][31:0];
    repeat (delay) @(posedge pclk);
    tries = 0;
    do begin
      u_apb.access(1'b0, ADDR_QST_RDATA_LO, 32'd0, rdata, slverr, aborted);
      tries++;
    end while ((slverr || aborted) && tries < 20);
    if (slverr || aborted)
      fail($sformatf("QST_RDATA_LO still ends with pslverr %0d aborted %0d in access %0d after the reset", slverr,
                     aborted, tries));
    else if (rdata != expected)
      fail($sformatf("QST_RDATA_LO %h in access %0d after the reset, expected %h from row %0d of queue state %0d",
                     rdata, tries, expected, qst_row_register[5:0], qst_row_register[8]));
    else
      $display("[%0d] queue state read %0d after the reset returned row %0d after %0d wait states", cycle, tries,
               qst_row_register[5:0], u_apb.last_wait_cycles);
  endtask

  // reset in a given pclk cycle of a core register transfer
  task automatic reset_in_transfer(input int kind, input int transfer_cycle, input int iteration);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int queue;
    int row;
    logic [31:0] old_vector;
    logic [31:0] new_vector;
    bit write;
    realtime released;
    queue = 48 + iteration % 16;
    row = iteration % 16;
    write = (iteration % 2 == 1);
    old_vector = 32'(model.qvec[queue]);
    new_vector = 32'((old_vector + 1 + $urandom_range(5)) % model.num_vectors);
    if (!write) select_qst_row(0, row);
    fork
      u_apb.access(write, write ? (ADDR_QVEC + 12'(4 * queue)) : ADDR_QST_RDATA_LO, new_vector, rdata, slverr, aborted);
      begin
        real offset;
        repeat (transfer_cycle) @(posedge pclk);
        #(0.5 + 0.01 * $urandom_range(800));
        align_to_clk();
        if (kind == 0) begin
          traffic_on = 1'b0;
          pulse_core_reset();
          core_first_cycle(1'b1);
        end else if (kind == 1) begin
          presetn = 1'b0;
          apb_reset_model();
          #(reset_length_ns);
          presetn = 1'b1;
        end else begin
          offset = 0.5 * $urandom_range(10);
          traffic_on = 1'b0;
          assert_core_reset();
          #(offset);
          presetn = 1'b0;
          apb_reset_model();
          #(reset_length_ns - offset);
          rst_n = 1'b1;
          core_first_cycle(1'b0);
          #(offset);
          presetn = 1'b1;
        end
        released = $realtime;
      end
    join
    if (!aborted && !slverr && !write && rdata != model.qst0[row][31:0])
      fail($sformatf("QST_RDATA_LO %h across a reset, expected %h or pslverr", rdata, model.qst0[row][31:0]));
    begin
      string which;
      string operation;
      which = (kind == 0) ? "rst_n" : (kind == 1) ? "presetn" : "rst_n and presetn";
      operation = write ? "write" : "read";
      $display("[%0d] %s asserted in pclk cycle %0d of a core register %s: pslverr %0d aborted %0d", cycle, which,
               transfer_cycle, operation, slverr, aborted);
    end

    // an APB access in the first cycle after the reset ends
    if ($realtime - released >= pclk_period_ns)
      $display("[%0d] the interrupted transfer ended %0.1f ns after the reset", cycle, $realtime - released);
    // Delay the read by one pclk cycle in every other pair of iterations, so the first access
    // that the core takes meets both phases of the release of its synchronized reset.
    first_core_read((iteration / 2) % 2);
    if (kind == 1) begin
      u_apb.expect_read(ADDR_MODERATION, moderation_written, 32'hFF0F_FFFF);
      u_apb.expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    end else begin
      u_apb.access(1'b0, ADDR_COALESCE, 32'd0, rdata, slverr, aborted);
      if (!slverr && !aborted && rdata[2:0] != 3'd1)
        fail($sformatf("COALESCE %0d just after the core reset, expected 1 or pslverr", rdata[2:0]));
    end

    // the interrupted write took effect or not, and nothing else changed
    if (kind == 1 && write) begin
      logic [31:0] value;
      u_apb.read(ADDR_QVEC + 12'(4 * queue), value);
      if (value[5:0] != old_vector[5:0] && value[5:0] != new_vector[5:0])
        fail($sformatf("QVEC[%0d] %0d after an APB reset in a write of %0d over %0d", queue, value[5:0],
                       new_vector, old_vector));
      model.qvec[queue] = int'(value[5:0]);
    end
  endtask

  // bank traffic beside a reused exchange number
  bit bank_busy = 1'b0;
  int busy_numbers [4];
  int busy_next = 0;
  longint busy_events = 0;
  bit busy_refused = 1'b0;

  // With busy_refused set, send each event with the reuse count of a later use. The context refuses
  // it after the bank read, so it takes no write-buffer entry and xc_ready stays high with the bank
  // read in every cycle. Accepted events fill the buffer until xc_ready falls.
  always @(posedge clk) begin
    if (bank_busy && rst_n && u_engine.script.size() < 2) begin
      if (busy_refused) begin
        logic [127:0] refused;
        refused = u_engine.build_event(busy_numbers[busy_next], EVENT_DATA, 1'b0);
        refused[15:11] = refused[15:11] + 5'd1;
        u_engine.push_raw(refused, 0);
      end else begin
        u_engine.push_script(busy_numbers[busy_next], EVENT_DATA, 0, 1'b0);
      end
      busy_next = (busy_next + 1) % 4;
      busy_events++;
    end
  end

  // open 2,047 exchanges, 31 on the given queue and 32 on each other one
  task automatic hold_all_but_zero(input int queue);
    for (int i = 0; i < EXCHANGES - 1; i++) submit(make_request((i < 31) ? queue : (i - 31) / 32, 0));
    wait_open(EXCHANGES - 1, 12000);
    if (u_engine.open_position[0] >= 0) begin
      fail("exchange 0 was taken again before the other 2,047");
      return;
    end
    $display("[%0d] %0d exchanges open, number 0 is the only free one", cycle, u_engine.open_size);
  endtask

  // Late frames of every use of exchange number 0 before a core reset, which the sweep must leave
  // unable to match. The uses follow each other while four other exchanges of bank 0 take events,
  // so the bank RAM is read as often as xc_ready allows and the row has few chances to drain from
  // the write buffer. The bench sees only the ports, so it cannot confirm that the row stayed
  // buffered, and the run passes either way when the design is right.
  task automatic test_reuse_across_reset();
    int queue;
    int number;
    int uses;
    int found;
    int ahead;
    int head;
    longint reuse_start;
    longint entries;
    logic [23:0] target;
    logic [15:0] use_oxid [4];
    logic [15:0] use_rxid [4];
    logic [23:0] use_sid [4];
    logic [15:0] new_oxid;
    request_t entry;
    queue = 63;
    target = 24'($urandom);

    // use 0 moves number 0 to the tail of the free list
    entry = make_request(queue, 0);
    entry.beat1 = pack_beat1(target);
    submit(entry);
    wait_open(1, 4000);
    number = u_engine.open_numbers[0];
    if (number != 0) begin
      fail($sformatf("first exchange after the sweep is %0d, expected 0", number));
      return;
    end
    use_oxid[0] = model.contexts[0].oxid;
    use_sid[0] = model.contexts[0].sid;
    u_engine.open_remove(0);
    u_engine.push_script(0, EVENT_ABORT, 0, 1'b0);
    wait_drained(4000);
    use_rxid[0] = model.contexts[0].rxid;

    // open 2,047 exchanges, so the free list holds number 0 alone
    hold_all_but_zero(queue);
    if (failed) return;

    // four other exchanges of bank 0 keep its RAM busy
    found = 0;
    for (int n = 8; n < EXCHANGES && found < 4; n += 8) begin
      if (u_engine.open_position[n] >= 0) begin
        busy_numbers[found] = n;
        found++;
      end
    end
    busy_events = 0;
    bank_busy = 1'b1;
    wait_cycles(16);

    // Reuse number 0 three times, ending the first two uses with ABORT. Every queue is full, so
    // each new request needs a slot that the finished head exchange of another queue gives back.
    // Those numbers join the free list behind number 0, so number 0 always comes back next.
    ahead = 0;
    reuse_start = cycle;
    for (uses = 1; uses <= 3; uses++) begin
      if (uses > 1) begin
        u_engine.open_remove(0);
        u_engine.push_script(0, EVENT_ABORT, 0, 1'b0);
        for (int i = 0; i <= ahead; i++) begin
          head = u_engine.open_of_queue(9 + uses + i);
          if (head < 0) begin
            fail($sformatf("queue %0d has no open head exchange to finish", 9 + uses + i));
            return;
          end
          u_engine.finish_exchange(head, 0);
        end
        while (model.contexts[0].state == CONTEXT_OPEN && !failed) @(posedge clk);
        use_rxid[uses - 1] = model.contexts[0].rxid;
        for (int i = 0; i <= ahead; i++) begin
          entry = make_request(9 + uses + i, 0);
          entry.beat1 = pack_beat1(target);
          submit(entry);
        end
        ahead++;
      end else begin
        entry = make_request(queue, 0);
        entry.beat1 = pack_beat1(target);
        submit(entry);
      end
      while (u_engine.open_position[0] < 0 && !failed) @(posedge clk);
      use_oxid[uses] = model.contexts[0].oxid;
      use_sid[uses] = model.contexts[0].sid;
    end
    use_rxid[3] = u_engine.rxid_choice[0];
    $display("[%0d] number 0 used as OX_ID %h, %h, %h and %h, the last three within %0d cycles and %0d events to bank 0",
             cycle, use_oxid[0], use_oxid[1], use_oxid[2], use_oxid[3], cycle - reuse_start, busy_events);

    // reset at the minimum length with use 3 open
    bank_busy = 1'b0;
    align_to_clk();
    pulse_core_reset();
    wait_sweep();

    // the first request after the sweep takes number 0 again
    u_engine.auto_events = 1'b0;
    entry = make_request(queue, 0);
    entry.beat1 = pack_beat1(target);
    submit(entry);
    wait_open(1, 4000);
    number = u_engine.open_numbers[0];
    new_oxid = model.contexts[number].oxid;
    if (number != 0)
      fail($sformatf("first exchange after the sweep is %0d, expected 0", number));
    for (int k = 0; k < 4; k++) begin
      if (new_oxid == use_oxid[k])
        fail($sformatf("OX_ID %h after the core reset repeats use %0d of exchange 0", new_oxid, k));
    end

    // late RSP and DATA of every earlier use, each with that use's IDs
    for (int k = 0; k < 4; k++) begin
      u_engine.push_raw(pack_event(use_oxid[k], use_rxid[k], target, use_sid[k], 8'd0, 16'd1, EVENT_RSP, 8'h5A,
                                   8'hA5), 2);
      u_engine.push_raw(pack_event(use_oxid[k], use_rxid[k], target, use_sid[k], 8'd0, 16'd0, EVENT_DATA, 8'h00,
                                   8'h00), 2);
    end
    entries = u_memory.entries_written;
    wait_script(4000);
    wait_cycles(200);
    if (u_memory.entries_written != entries)
      fail($sformatf("%0d response entries posted after late frames of exchange 0", u_memory.entries_written - entries));
    $display("[%0d] new OX_ID %h, 8 late frames of its 4 earlier uses posted nothing", cycle, new_oxid);

    // end the new use normally
    u_engine.open_remove(0);
    u_engine.push_script(0, EVENT_RSP, 0, 1'b0);
    wait_drained(4000);
    check_counters();
  endtask

  // Write each QVEC row as the last core register access before rst_n alone. The write must not
  // survive the reset, which returns the row to its reset value.
  task automatic qvec_after_reset();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    int vector;
    int tries;
    for (int q = 0; q < queue_count && !failed; q++) begin
      vector = (q % model.num_vectors + 1 + $urandom_range(model.num_vectors - 2)) % model.num_vectors;
      set_qvec(q, vector);
      align_to_clk();
      pulse_core_reset();
      tries = 0;
      do begin
        u_apb.access(1'b0, ADDR_QVEC + 12'(4 * q), 32'd0, value, slverr, aborted);
        tries++;
      end while ((slverr || aborted) && tries < 20);
      if (slverr || aborted)
        fail($sformatf("QVEC[%0d] read still ends with pslverr %0d aborted %0d in access %0d after the core reset", q,
                       slverr, aborted, tries));
      else if (value[5:0] != 6'(q % model.num_vectors))
        fail($sformatf("QVEC[%0d] %0d after the core reset that followed its write of %0d, expected the reset value %0d",
                       q, value[5:0], vector, q % model.num_vectors));
      wait_sweep();
    end
    $display("[%0d] every QVEC row back at its reset value after a core reset that followed its write", cycle);
  endtask

  task automatic test_reset_core();
    int length;
    max_cycles = 200000;
    startup(64, 5);
    qvec_after_reset();
    set_queue_enables('1);
    test_reuse_across_reset();
    set_queue_enables(low_mask(16));
    set_coalesce(2);
    traffic_to(0, 16);
    traffic_reject_percent = 5;
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 6;
    u_host.stress_in_reset = 1'b1;
    u_memory.stress_in_reset = 1'b1;
    u_engine.stress_in_reset = 1'b1;
    u_memory.b_delay_max = 12;
    measure_bridge(length);
    for (int k = 0; k <= length + 1; k++) begin
      traffic_limit = -1;
      traffic_on = 1'b1;
      wait_cycles(800 + $urandom_range(400));
      reset_in_transfer(0, k, k);
      wait_sweep();
      wait_until_accepted(u_host.accepted + u_host.depth(), 4000);
      traffic_on = 1'b1;
      u_apb.expect_read(ADDR_QVEC + 12'(4 * (48 + k % 16)), 32'((48 + k % 16) % model.num_vectors), 32'h3F);
      set_coalesce(2);
      wait_script(4000);
      $display("[%0d] %0d new exchanges share the number and target of one open before the reset", cycle,
               model.same_target_reopens);
    end

    // Reset the core in mid-traffic with test_mode set, so the reset follows the pin.
    // Keep test_mode until the pclk synchronizers have released, or they would assert again.
    wait_cycles(600);
    traffic_on = 1'b0;
    align_to_clk();
    test_mode = 1'b1;
    pulse_core_reset();
    repeat (3) @(posedge pclk);
    test_mode = 1'b0;
    wait_sweep();
    $display("[%0d] core reset with test_mode set, sweep ended %0d cycles after it", cycle, sweep_cycles);
    u_apb.expect_read(ADDR_COALESCE, 32'd1, 32'h7);
    set_coalesce(2);
    traffic_on = 1'b1;

    // more than every exchange number once more
    u_engine.data_max = 1;
    u_engine.run_percent = 5;
    while (model.allocations < 2100 && !failed) @(posedge clk);
    traffic_on = 1'b0;
    wait_drained(20000);
    $display("[%0d] %0d exchanges allocated since the last core reset", cycle, model.allocations);
    check_counters();
  endtask

  // wait for the next exchange start
  task automatic wait_exchange_start(input string since, output bit started);
    int waited;
    waited = 0;
    started = 1'b0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cycle %0d: no exchange start within 2000 cycles of %s", cycle, since));
        return;
      end
    end while (!(xs_valid && xs_ready));
    started = 1'b1;
  endtask

  // Pulse rst_n again a given number of clock edges after its release.
  task automatic pulse_core_reset_after(input int edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.25);
    pulse_core_reset();
  endtask

  // Request number 0, which must be the oldest free number after a sweep, and check its count.
  task automatic expect_start_of_zero(input int queue, input logic [4:0] expected, input string rule);
    bit started;
    submit(make_request(queue, 0));
    wait_exchange_start("the sweep", started);
    if (!started) return;
    if (xs_data[10:0] != 11'd0)
      fail($sformatf("cycle %0d: first exchange after the sweep is %0d, expected 0", cycle, xs_data[10:0]));
    else if (xs_data[15:11] != expected)
      fail($sformatf("cycle %0d: exchange 0 starts with reuse count %0d after the sweep, expected %0d, %s",
                     cycle, xs_data[15:11], expected, rule));
    else
      $display("[%0d] exchange 0 starts with reuse count %0d after the sweep, %s", cycle, expected, rule);
  endtask

  // end the use of number 0
  task automatic finish_zero();
    wait_open(1, 100);
    u_engine.finish_exchange(0, 0);
    wait_drained(4000);
  endtask

  // Reuse exchange number 0 while bank 0 is read in every cycle, so that its initial context is
  // still in the write buffer when the core reset arrives one cycle after its exchange start. The
  // RAM word then holds the count of the use before. Number 0 must be the last free number and
  // idle when this starts. Each entry of later_resets pulses rst_n again that many clock edges
  // after the last release, inside the sweep.
  task automatic reuse_zero_and_reset(input int queue, input logic [4:0] last_count, input int later_resets [$],
                                      output logic [4:0] buffered_count);
    bit started;
    buffered_count = 'x;

    // hold every other number, so the free list offers number 0 alone
    hold_all_but_zero(queue);
    if (failed) return;
    wait_cycles(64);

    // read bank 0 in every cycle with refused events to rows 1 to 4
    for (int i = 0; i < 4; i++) busy_numbers[i] = 8 * (i + 1);
    busy_next = 0;
    busy_events = 0;
    busy_refused = 1'b1;
    bank_busy = 1'b1;
    wait_cycles(8);

    // reuse number 0 and reset the core in the cycle after its exchange start
    submit(make_request(queue, 0));
    wait_exchange_start("the request", started);
    if (!started) return;
    buffered_count = xs_data[15:11];
    if (xs_data[10:0] != 11'd0 || buffered_count != last_count + 5'd1) begin
      fail($sformatf("cycle %0d: exchange start %0d with reuse count %0d, expected 0 with %0d", cycle, xs_data[10:0],
                     buffered_count, last_count + 5'd1));
      return;
    end
    #(period_ns * 0.25);
    bank_busy = 1'b0;
    busy_refused = 1'b0;
    pulse_core_reset();
    $display("[%0d] exchange 0 restarted with reuse count %0d after %0d events to bank 0, core reset for %0.1f ns",
             cycle, buffered_count, busy_events, reset_length_ns);

    // reset again inside the sweep
    foreach (later_resets[i]) begin
      pulse_core_reset_after(later_resets[i]);
      $display("[%0d] core reset again %0d clock edges after the last release", cycle, later_resets[i]);
    end
    wait_sweep();
  endtask

  // The sweep must take a count that is still buffered over the older RAM word, also when a
  // reset interrupts it, so the first start of number 0 after it carries the newest count plus
  // two for each sweep that wrote row 0 back.
  task automatic test_sweep_buffered();
    int queue;
    logic [4:0] first_count;
    logic [4:0] buffered_count;
    max_cycles = cycle + 40000;

    // start from a quiet bench
    traffic_on = 1'b0;
    u_engine.auto_events = 1'b0;
    u_host.stress_in_reset = 1'b0;
    u_memory.stress_in_reset = 1'b0;
    u_engine.stress_in_reset = 1'b0;
    startup(64, 5);
    set_queue_enables('1);
    queue = 63;

    // use number 0 once and let its context drain to the RAM
    submit(make_request(queue, 0));
    wait_open(1, 4000);
    if (u_engine.open_numbers[0] != 0) begin
      fail($sformatf("first exchange after the sweep is %0d, expected 0", u_engine.open_numbers[0]));
      return;
    end
    first_count = model.contexts[0].oxid[15:11];
    u_engine.finish_exchange(0, 0);
    wait_drained(4000);
    $display("[%0d] exchange 0 used with reuse count %0d, finished and left idle", cycle, first_count);

    // one reset with the count buffered
    reuse_zero_and_reset(queue, first_count, '{}, buffered_count);
    if (failed) return;
    expect_start_of_zero(queue, buffered_count + 5'd2,
                         $sformatf("the buffered %0d plus two for the one sweep", buffered_count));
    if (failed) return;
    finish_zero();

    // Reset again 4 and then 5 edges after each release, once the sweep has read row 0 and before
    // it writes the row back. Neither interrupted sweep writes row 0, so the buffered count must
    // survive both resets.
    reuse_zero_and_reset(queue, buffered_count + 5'd2, '{4, 5}, buffered_count);
    if (failed) return;
    expect_start_of_zero(queue, buffered_count + 5'd2,
                         $sformatf("the buffered %0d plus two, since only the last of three sweeps wrote row 0",
                                   buffered_count));
    if (failed) return;
    finish_zero();

    // Reset again 6 edges after the release, where the sweep launches the write-back of row 0. The
    // write and the retirement of the buffered entry both complete in the reset, so the next sweep
    // reads the new RAM word.
    reuse_zero_and_reset(queue, buffered_count + 5'd2, '{6}, buffered_count);
    if (failed) return;
    expect_start_of_zero(queue, buffered_count + 5'd4,
                         $sformatf("the buffered %0d plus four, since both sweeps wrote row 0", buffered_count));
    if (failed) return;

    // end the new use
    finish_zero();
    check_counters();
  endtask

  task automatic test_reset_apb();
    int length;
    logic [31:0] value;
    max_cycles = 150000;
    startup(16, 5);
    set_queue_enables(low_mask(16));
    set_coalesce(1);
    u_apb.write(ADDR_MODERATION, 32'h1F04_0802);
    moderation_written = 32'h1F04_0802;
    traffic_to(0, 16);
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 4;
    u_engine.stale_percent = 10;
    measure_bridge(length);
    for (int k = 0; k <= length + 1; k++) begin
      traffic_limit = -1;
      traffic_on = 1'b1;
      wait_cycles(600 + $urandom_range(400));
      pause_events();
      u_apb.read(ADDR_DROPPED_EVENTS, value);
      if (value[15:0] != 16'(model.dropped_events))
        fail($sformatf("DROPPED_EVENTS %0d before the APB reset, expected %0d", value[15:0], model.dropped_events));
      model.dropped_events = 0;
      u_engine.auto_events = 1'b1;
      wait_cycles(200);
      reset_in_transfer(1, k, k);

      // let the exchanges finish into disabled queues
      wait_quiet(300, 20000);
      model.resolve_uncertain();
      u_apb.expect_read(ADDR_COALESCE, 32'd1, 32'h7);
      u_apb.expect_read(ADDR_MODERATION, 32'h1F04_0802, 32'hFF0F_FFFF);
      check_qst(1, k % 16);
      check_counters();
      set_queue_enables(low_mask(16));
    end
    traffic_on = 1'b0;
    wait_drained(20000);
    check_counters();

    // a transfer held open through the reset
    fork
      u_apb.hold_through_reset();
      begin
        #(25.0);
        presetn = 1'b0;
        apb_reset_model();
        #(reset_length_ns);
        presetn = 1'b1;
      end
    join
    model.resolve_uncertain();
    u_apb.expect_read(ADDR_QUEUE_ENABLE_LO, 32'd0, 32'hFFFF_FFFF);
    wait_cycles(100);
    check_counters();
  endtask

  task automatic test_reset_both();
    int length;
    max_cycles = 150000;
    startup(16, 5);
    set_queue_enables(low_mask(16));
    traffic_to(0, 16);
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 4;
    u_host.stress_in_reset = 1'b1;
    u_memory.stress_in_reset = 1'b1;
    u_engine.stress_in_reset = 1'b1;
    measure_bridge(length);
    for (int k = 0; k <= length + 1; k++) begin
      traffic_limit = -1;
      traffic_on = 1'b1;
      wait_cycles(700 + $urandom_range(400));
      reset_in_transfer(2, k, k);
      wait_sweep();
      wait_script(4000);
      wait_cycles(100);
      model.resolve_uncertain();
      check_counters();
      u_apb.expect_read(ADDR_QVEC + 12'(4 * (48 + k % 16)), 32'((48 + k % 16) % model.num_vectors), 32'h3F);
      set_queue_enables(low_mask(16));
    end
    traffic_limit = -1;
    traffic_on = 1'b1;
    wait_cycles(2000);
    traffic_on = 1'b0;
    wait_drained(20000);
    check_counters();
  endtask

  task automatic test_queues();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    logic [11:0] unmapped [9] = '{12'h008, 12'h00C, 12'h018, 12'h030, 12'h0FC, 12'h12C, 12'h1FC, 12'h300, 12'hFFC};
    int discarded;
    max_cycles = 250000;
    startup(64, 4);

    // registers after reset
    discover_vectors(1'b1);
    u_apb.expect_read(ADDR_COALESCE, 32'd1, 32'h7);
    u_apb.expect_read(ADDR_MODERATION, MODERATION_RESET, 32'hFF0F_FFFF);
    u_apb.expect_read(ADDR_QUEUE_ENABLE_LO, 32'd0, 32'hFFFF_FFFF);
    u_apb.expect_read(ADDR_QUEUE_ENABLE_HI, 32'd0, 32'hFFFF_FFFF);
    u_apb.expect_read(ADDR_QUEUE_ACTIVE_LO, 32'd0, 32'hFFFF_FFFF);
    u_apb.expect_read(ADDR_QUEUE_ACTIVE_HI, 32'd0, 32'hFFFF_FFFF);
    check_counters();
    foreach (unmapped[i]) begin
      u_apb.access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, slverr, aborted);
      if (!slverr) fail($sformatf("write to unmapped address %h ended without pslverr", unmapped[i]));
      u_apb.access(1'b0, unmapped[i], 32'd0, value, slverr, aborted);
      if (!slverr || value != 32'd0)
        fail($sformatf("read of unmapped address %h returned %h with pslverr %0d", unmapped[i], value, slverr));
    end
    for (int q = 0; q < queue_count; q++) begin
      check_qst(0, q);
      check_qst(1, q);
    end
    $display("[%0d] all 128 queue state rows read back through the bridge", cycle);
    for (int q = 0; q < queue_count; q++) begin
      set_qvec(q, (q % model.num_vectors + 1 + $urandom_range(model.num_vectors - 2)) % model.num_vectors);
      u_apb.expect_read(ADDR_QVEC + 12'(4 * q), 32'(model.qvec[q]), 32'h3F);
    end
    $display("[%0d] every QVEC row written with a value other than its reset value and read back", cycle);
    for (int value_written = 0; value_written < 8; value_written++) begin
      u_apb.write(ADDR_COALESCE, 32'(value_written));
      if (value_written >= 1 && value_written <= 4) u_apb.expect_read(ADDR_COALESCE, 32'(value_written), 32'h7);
    end
    set_coalesce(4);

    // requests to a disabled queue
    set_qvec(2, 63);
    set_queue_enables(low_mask(8));
    u_apb.expect_read(ADDR_QUEUE_ACTIVE_LO, 32'hFF, 32'hFFFF_FFFF);
    traffic_to(0, 8);
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 3;
    traffic_limit = submitted + 400;
    traffic_on = 1'b1;
    discarded = 0;
    while (submitted < traffic_limit && !failed) begin
      wait_cycles($urandom_range(30, 5));
      if (model.credit(9) > 0) begin
        submit(make_request(9, 0));
        discarded++;
      end
    end
    traffic_on = 1'b0;
    wait_drained(20000);
    $display("[%0d] %0d requests sent to disabled queue 9", cycle, discarded);
    check_counters();

    // disable queues with exchanges open, which keep them active
    u_engine.final_hold[3] = 1'b1;
    u_engine.final_hold[6] = 1'b1;
    u_engine.final_hold[7] = 1'b1;
    for (int i = 0; i < 10; i++) submit(make_request(3, 0));
    for (int i = 0; i < 8; i++) submit(make_request(6 + i % 2, 0));
    while ((model.open_count != 18 || model.postable_records() != 0 || u_memory.outstanding != 0) && !failed)
      @(posedge clk);
    wait_cycles(300);
    if (model.open_count != 18) fail($sformatf("%0d exchanges open, expected 18 on queues 3, 6 and 7", model.open_count));
    set_queue_enables(low_mask(8) & ~64'hC8);
    u_apb.expect_read(ADDR_QUEUE_ACTIVE_LO, 32'hFF, 32'hFFFF_FFFF);
    u_engine.final_hold[3] = 1'b0;
    u_engine.final_hold[6] = 1'b0;
    u_engine.final_hold[7] = 1'b0;
    while (model.open_count != 0 && !failed) @(posedge clk);
    wait_cycles(300);
    model.resolve_queue(3);
    model.resolve_queue(6);
    model.resolve_queue(7);
    u_apb.expect_read(ADDR_QUEUE_ACTIVE_LO, 32'h37, 32'hFFFF_FFFF);
    check_counters();

    // move the ring of the disabled queue and use it again
    configure_queue(3, 1, 1);
    check_qst(1, 3);
    set_queue_enables(low_mask(8));
    traffic_to(3, 1);
    run_traffic(40, 10000);
    traffic_to(0, 8);
    set_coalesce(1);
    run_traffic(200, 20000);
    check_counters();

    // even queues, then odd queues, with the others idle
    idle_queue_activity(64'h5555_5555_5555_5555);
    idle_queue_activity(64'hAAAA_AAAA_AAAA_AAAA);

    // every disabled queue stays active until the write response of its entry
    acknowledged_activity(0);
    acknowledged_activity(32);
    set_queue_enables(low_mask(8));
    check_counters();

    // a disabled queue stays active while its entries wait in the coalescer
    for (int others = 63; others <= 67; others++) begin
      held_entry_activity(others, 1);
      held_entry_activity(others, 2);
    end
    set_queue_enables(low_mask(8));
    check_counters();

    // every queue disabled while its entries stream out
    set_queue_enables('0);
    check_counters();
    set_coalesce(1);
    u_engine.auto_events = 1'b1;
    for (int q = 0; q < queue_count; q++) disable_in_stream(q);
    set_queue_enables(low_mask(8));
    check_counters();
    check_interrupts_settled();
  endtask

  // Post one entry of each queue in a half and hold their write responses, then disable the
  // half. The block keeps at most 32 bursts outstanding, so the queues go in two halves of 32.
  task automatic acknowledged_activity(input int first);
    logic [31:0] value;
    logic [63:0] active;
    logic [63:0] half;
    longint entries;
    int waited;
    half = low_mask(32) << first;
    set_queue_enables('1);
    traffic_on = 1'b0;
    u_engine.auto_events = 1'b1;
    u_memory.b_ready_percent = 0;
    entries = u_memory.entries_written;
    for (int q = first; q < first + 32; q++) submit(make_request(q, 0));
    waited = 0;
    while (u_memory.entries_written < entries + 32 && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("cycle %0d: %0d of 32 entries written with their write responses held", cycle,
                       u_memory.entries_written - entries));
        return;
      end
    end
    set_queue_enables(~half);
    u_apb.read(ADDR_QUEUE_ACTIVE_LO, value);
    active[31:0] = value;
    u_apb.read(ADDR_QUEUE_ACTIVE_HI, value);
    active[63:32] = value;
    if (u_memory.outstanding != 32) fail($sformatf("%0d write responses outstanding, expected 32", u_memory.outstanding));
    if (active != '1)
      fail($sformatf("QUEUE_ACTIVE %h with the write responses of queues %h held, expected all set", active, half));
    u_memory.b_ready_percent = 100;
    while (u_memory.outstanding != 0 && !failed) @(posedge clk);
    wait_cycles(20);
    u_apb.read(ADDR_QUEUE_ACTIVE_LO, value);
    active[31:0] = value;
    u_apb.read(ADDR_QUEUE_ACTIVE_HI, value);
    active[63:32] = value;
    if (active != ~half)
      fail($sformatf("QUEUE_ACTIVE %h after the write responses, expected the enable mask %h", active, ~half));
    $display("[%0d] queues %0d to %0d read active while disabled until their write responses", cycle, first,
             first + 31);
  endtask

  // Fill one lap of a queue's ring, so the next lap has phase 0, then hold posting until the
  // next lap waits in the coalescing buffer. Release posting and disable the queue while its
  // entries stream out at one every two cycles. The entry that passes its enable check as the
  // enable falls is still written at its own tail with the ring's phase, and the rest are
  // discarded.
  task automatic disable_in_stream(input int queue);
    longint entries;
    int lap;
    int posted;
    int waited;

    // give the queue a ring of 32 entries while it is idle
    lap = SLOTS_PER_QUEUE;
    if (ring_entries(model.qst1[queue]) != lap) configure_queue(queue, 4, 2);
    set_queue_enables(64'd1 << queue);
    traffic_to(queue, 1);
    run_traffic(lap, 20000);
    if (model.ring_tail[queue] != 0 || model.ring_phase[queue] != 1'b0)
      fail($sformatf("queue %0d ring at entry %0d phase %0d after one lap", queue, model.ring_tail[queue],
                     model.ring_phase[queue]));

    // the next lap waits behind posting
    u_memory.aw_ready_percent = 0;
    for (int i = 0; i < lap; i++) submit(make_request(queue, 0));
    waited = 0;
    while (model.postable_records() != lap && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("cycle %0d: %0d of %0d records of queue %0d ready to post", cycle, model.postable_records(),
                       lap, queue));
        return;
      end
    end
    wait_cycles(100);

    // disable the queue in mid-stream
    model.posting_uncertain[queue] = 1'b1;
    entries = u_memory.entries_written;
    u_memory.aw_ready_percent = 100;
    u_apb.write((queue < 32) ? ADDR_QUEUE_ENABLE_LO : ADDR_QUEUE_ENABLE_HI, 32'd0);
    queue_enable_mask = '0;
    wait_cycles(40);
    model.set_enabled(queue, 1'b0);
    waited = 0;
    while ((u_memory.outstanding != 0 || u_memory.unconsumed(queue) != 0) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("cycle %0d: %0d write responses of queue %0d still outstanding", cycle, u_memory.outstanding,
                       queue));
        return;
      end
    end
    wait_cycles(100);

    // check that the enable fell inside the stream
    posted = int'(u_memory.entries_written - entries);
    if (posted <= 3 || posted >= lap)
      fail($sformatf("queue %0d: %0d of %0d entries posted, so the enable did not fall while they streamed out",
                     queue, posted, lap));
    model.resolve_queue(queue);
    $display("[%0d] queue %0d disabled in mid-stream: %0d of %0d entries posted, the last at entry %0d", cycle, queue,
             posted, lap, posted - 1);
  endtask

  // exchange of a queue's request, counted in submission order from its oldest outstanding one
  function automatic int open_in_order(input int queue, input int position);
    int id;
    if (position >= model.pending[queue].size()) return -1;
    id = model.pending[queue][position];
    if (!model.requests[id].started || model.requests[id].done) return -1;
    return int'(model.requests[id].exchange);
  endfunction

  // Hold posting, fill the coalescing buffer with entries of queues 0 to 2, then finish one or
  // two requests of queue 11 and disable it. The sweep of the count moves queue 11's entries
  // through the coalescing buffer, the coalescer's registers and the reorder slots. At one count
  // two records wait in the coalescer's output and spare registers, and a lone record waits in
  // the output register with the spare register empty.
  task automatic held_entry_activity(input int others, input int records);
    logic [31:0] value;
    logic [63:0] mask;
    int number;
    int queue;
    queue = 11;
    mask = low_mask(8) | (64'd1 << queue);
    set_queue_enables(mask);
    u_engine.auto_events = 1'b0;
    traffic_on = 1'b0;
    u_memory.aw_ready_percent = 0;
    for (int i = 0; i < others; i++) submit(make_request(i % 3, 0));
    for (int i = 0; i < records; i++) submit(make_request(queue, 0));
    wait_open(others + records, 4000);

    // finish the other queues first, then the tested queue once they have filled the coalescer
    for (int i = 0; i < others; i++) begin
      number = open_in_order(i % 3, i / 3);
      if (number < 0) begin
        fail($sformatf("queue %0d has no open exchange %0d to finish", i % 3, i / 3));
        return;
      end
      u_engine.finish_exchange(number, 0);
    end
    wait_script(4000);
    wait_cycles(100);
    for (int i = 0; i < records; i++) u_engine.finish_exchange(open_in_order(queue, i), 0);
    wait_script(4000);
    wait_cycles(100);

    // disable the queue while posting is held
    model.posting_uncertain[queue] = 1'b1;
    set_queue_enables(low_mask(8));
    u_apb.read(ADDR_QUEUE_ACTIVE_LO, value);
    if (value[queue] != 1'b1)
      fail($sformatf("QUEUE_ACTIVE_LO %h with %0d records of disabled queue %0d behind %0d others, expected bit %0d set",
                     value, records, queue, others, queue));
    u_memory.aw_ready_percent = 100;
    while (model.outstanding_records() != model.pending[queue].size() && !failed) @(posedge clk);
    wait_cycles(300);
    model.resolve_queue(queue);
    u_apb.expect_read(ADDR_QUEUE_ACTIVE_LO, 32'hFF, 32'hFFFF_FFFF);
    $display("[%0d] queue %0d read active with %0d entries behind %0d others", cycle, queue, records, others);
  endtask

  // traffic on the queues of a mask, with QUEUE_ACTIVE and queue state read meanwhile
  task automatic idle_queue_activity(input logic [63:0] mask);
    logic [31:0] value;
    logic [63:0] active;
    int samples;
    set_queue_enables(mask);
    for (int q = 0; q < queue_count; q++) traffic_queue[q] = mask[q];
    traffic_limit = -1;
    traffic_on = 1'b1;
    wait_cycles(100);
    for (samples = 0; samples < 16 && !failed; samples++) begin
      u_apb.read(ADDR_QUEUE_ACTIVE_LO, value);
      active[31:0] = value;
      u_apb.read(ADDR_QUEUE_ACTIVE_HI, value);
      active[63:32] = value;
      if (active != mask)
        fail($sformatf("QUEUE_ACTIVE %h during traffic, expected the enable mask %h", active, mask));
      check_qst(samples % 2, $urandom_range(63));
    end
    traffic_on = 1'b0;
    wait_drained(20000);
    $display("[%0d] %0d QUEUE_ACTIVE and queue state reads during traffic on queues %h", cycle, samples, mask);
  endtask

  // Finish requests of each queue in the mask at a fixed interval, the queues evenly staggered,
  // and give the mean interrupt spacing of each queue's vector in ticks. Each queue needs its own vector.
  real paced_spacing [QUEUES];

  task automatic paced_load(input logic [63:0] queues, input int interval, input int ticks, input int measure_ticks);
    longint start;
    longint count_start [QUEUES];
    longint first_time [QUEUES];
    longint last_time [QUEUES];
    longint last_count [QUEUES];
    int offset [QUEUES];
    int finished [QUEUES];
    int members;
    int slot;
    int vector;
    members = $countones(queues);
    slot = 0;
    for (int q = 0; q < queue_count; q++) begin
      offset[q] = -1;
      if (!queues[q]) continue;
      offset[q] = slot * interval / members;
      slot++;
      vector = model.qvec[q];
      finished[q] = 0;
      first_time[q] = -1;
      last_time[q] = -1;
      last_count[q] = u_msix.interrupt_count[vector];
      count_start[q] = 0;
    end
    start = cycle;
    while (cycle < start + longint'(ticks) * model.tick_cycles && !failed) begin
      int number;
      for (int q = 0; q < queue_count; q++) begin
        if (offset[q] >= 0 && (cycle - start) % interval == offset[q]) begin
          number = u_engine.open_of_queue(q);
          if (number >= 0) begin
            u_engine.finish_exchange(number, 0);
            finished[q]++;
          end
        end
      end
      @(posedge clk);
      for (int q = 0; q < queue_count; q++) begin
        if (offset[q] < 0) continue;
        vector = model.qvec[q];
        if (u_msix.interrupt_count[vector] != last_count[q]) begin
          last_count[q] = u_msix.interrupt_count[vector];
          if (cycle >= start + longint'(ticks - measure_ticks) * model.tick_cycles) begin
            if (first_time[q] < 0) begin
              first_time[q] = cycle;
              count_start[q] = last_count[q];
            end
            last_time[q] = cycle;
          end
        end
      end
    end
    for (int q = 0; q < queue_count; q++) begin
      if (offset[q] < 0) continue;
      vector = model.qvec[q];
      $display("[%0d] %0d exchanges finished on queue %0d, %0d interrupts of vector %0d in the last %0d ticks", cycle,
               finished[q], q, last_count[q] - count_start[q], vector, measure_ticks);
      if (last_count[q] - count_start[q] < 2) paced_spacing[q] = 0.0;
      else paced_spacing[q] = real'(last_time[q] - first_time[q]) / real'(last_count[q] - count_start[q]) /
                              real'(model.tick_cycles);
    end
  endtask

  task automatic check_paced(input logic [63:0] queues, input int rate);
    for (int q = 0; q < queue_count; q++) if (queues[q]) check_spacing(paced_spacing[q], rate);
  endtask

  task automatic check_spacing(input real spacing, input int rate);
    int low;
    int high;
    low = model.min_holdoff + rate - 1;
    high = model.min_holdoff + rate;
    if (low > model.max_holdoff) low = model.max_holdoff;
    if (high > model.max_holdoff) high = model.max_holdoff;
    $display("[%0d] %0d records a tick: interrupts %0.2f ticks apart, holdoff %0d to %0d expected", cycle, rate,
             spacing, low, high);
    if (spacing < real'(low) - 1.0 || spacing > real'(high) + 0.75)
      fail($sformatf("%0d records a tick gave interrupts %0.2f ticks apart, expected %0d to %0d", rate, spacing, low, high));
  endtask

  task automatic test_interrupts();
    longint release_time;
    bit pending_vector [64];
    bit served_vector [64];
    int served [$];
    longint ack_time;
    max_cycles = 150000;
    startup(16, 5);
    set_queue_enables(low_mask(16));
    set_coalesce(1);
    u_engine.auto_events = 1'b1;

    // interrupts wait for the B responses of their entries
    u_memory.b_delay_min = 150;
    u_memory.b_delay_max = 300;
    set_moderation(0, 4, 2, 16);
    traffic_to(0, 4);
    u_engine.offer_percent = 5;
    u_engine.data_max = 1;
    run_traffic(150, 40000);
    $display("[%0d] %0d interrupts with B responses 150 to 300 cycles late", cycle, u_msix.handshakes);

    // rising and falling load on one vector
    u_memory.b_delay_min = 1;
    u_memory.b_delay_max = 2;
    u_engine.offer_percent = 100;
    u_engine.auto_events = 1'b0;
    // Queue 0 takes every step, and other queues join it on their own vectors.
    set_moderation(2, 16, 2, 64);
    for (int q = 0; q < queue_count; q++) traffic_queue[q] = (q < 12);
    traffic_limit = -1;
    traffic_on = 1'b1;
    wait_cycles(200);
    paced_load(64'h0FF, 32, 40, 24);
    check_paced(64'h0FF, 2);
    paced_load(64'h101, 8, 60, 40);
    check_paced(64'h101, 8);
    paced_load(64'h001, 4, 80, 56);
    check_paced(64'h001, 16);
    paced_load(64'hE01, 16, 50, 30);
    check_paced(64'hE01, 4);
    finish_all();
    wait_drained(10000);

    // round robin among vectors held back by the sink
    set_moderation(0, 0, 2, 16);
    traffic_to(0, 16);
    u_engine.auto_events = 1'b1;
    u_engine.offer_percent = 60;
    traffic_limit = -1;
    traffic_on = 1'b1;
    for (int round = 0; round < 5; round++) begin
      u_msix.hold_off = 1'b1;
      wait_cycles(300);
      release_time = cycle;
      for (int v = 0; v < vector_slots; v++) begin
        pending_vector[v] = (v < model.num_vectors) && model.first_ack_after_interrupt[v] >= 0 &&
                            model.first_ack_after_interrupt[v] < release_time - 64;
        served_vector[v] = 1'b0;
      end
      u_msix.served.delete();
      u_msix.record_served = 1'b1;
      u_msix.hold_off = 1'b0;
      wait_cycles(100);
      u_msix.record_served = 1'b0;
      served = u_msix.served;
      // Count the first vector after the release as served. The arbiter may have picked it
      // before the sink opened, and the output register can hold a second one ahead of it.
      for (int i = 0; i < served.size(); i++) begin
        int vector;
        bit all_served;
        vector = served[i];
        all_served = 1'b1;
        for (int v = 0; v < vector_slots; v++) if (pending_vector[v] && !served_vector[v]) all_served = 1'b0;
        if (served_vector[vector] && !all_served)
          fail($sformatf("vector %0d served twice before every waiting vector after release at cycle %0d", vector, release_time));
        served_vector[vector] = 1'b1;
      end
      for (int v = 0; v < vector_slots; v++) begin
        if (pending_vector[v] && !served_vector[v])
          fail($sformatf("vector %0d waited through 100 cycles of open msix_ready", v));
      end
      $display("[%0d] round %0d: %0d interrupts after the sink opened", cycle, round, u_msix.served.size());
    end
    traffic_on = 1'b0;
    wait_drained(10000);

    // an idle vector with a long holdoff across the core reset
    set_moderation(200, 255, 1, 256);
    traffic_to(5, 1);
    run_traffic(400, 40000);
    wait_cycles(500);
    align_to_clk();
    pulse_core_reset();
    wait_sweep();
    u_engine.auto_events = 1'b0;
    for (int i = 0; i < 2; i++) begin
      int number;
      longint count;
      count = u_msix.interrupt_count[5];
      submit(make_request(5, 0));
      wait_open(1, 2000);
      number = u_engine.open_numbers[0];
      u_engine.finish_exchange(number, 0);
      while (model.first_ack_after_interrupt[5] < 0 && !failed) @(posedge clk);
      ack_time = cycle;
      while (u_msix.interrupt_count[5] == count && cycle < ack_time + 200) @(posedge clk);
      if (u_msix.interrupt_count[5] == count)
        fail($sformatf("interrupt %0d of vector 5 after the core reset came more than 200 cycles after its B response", i));
      else
        $display("[%0d] interrupt %0d of vector 5 after the core reset, %0d cycles after its B response", cycle, i, cycle - ack_time);
    end
    wait_drained(4000);
    check_counters();
  endtask

  // waits on the msix port and the write responses
  task automatic wait_presented(input int vector, input int timeout);
    int waited;
    waited = 0;
    while (!(msix_valid && msix_vector == 6'(vector)) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: vector %0d not on msix within %0d cycles", cycle, vector, timeout));
        return;
      end
    end
  endtask

  task automatic wait_acked(input int vector, input longint records, input int timeout);
    int waited;
    waited = 0;
    while (model.acked_records[vector] < records && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: vector %0d has %0d records acknowledged, expected %0d", cycle, vector,
                       model.acked_records[vector], records));
        return;
      end
    end
  endtask

  task automatic wait_interrupts(input int vector, input longint count, input int timeout);
    int waited;
    waited = 0;
    while (u_msix.interrupt_count[vector] < count && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("cycle %0d: vector %0d has %0d interrupts, expected %0d", cycle, vector,
                       u_msix.interrupt_count[vector], count));
        return;
      end
    end
  endtask

  // Hold msix_ready while one vector waits in the output register and a second one gathers
  // records behind it. The second vector is announced once for all of them when it enters the
  // output register, and its holdoff runs from there.
  task automatic test_msix_stall();
    int stalled_queue;
    int behind_queue;
    int stalled_vector;
    int behind_vector;
    int number;
    int stall_tail;
    longint acked;
    longint stalled_count;
    longint behind_count;
    longint first_cycle;
    longint spacing;
    max_cycles = 40000;
    startup(4, 5);
    set_queue_enables(64'hC);
    set_coalesce(1);
    set_moderation(2, 2, 1, 64);
    u_engine.auto_events = 1'b0;

    for (int round = 0; round < 8 && !failed; round++) begin
      stalled_queue = (round % 2 == 0) ? 2 : 3;
      behind_queue = 5 - stalled_queue;
      stalled_vector = model.vector_of(stalled_queue);
      behind_vector = model.vector_of(behind_queue);
      stalled_count = u_msix.interrupt_count[stalled_vector];
      behind_count = u_msix.interrupt_count[behind_vector];

      // open one exchange on the stalled queue and four behind it
      submit(make_request(stalled_queue, 0));
      for (int i = 0; i < 4; i++) submit(make_request(behind_queue, 0));
      wait_open(5, 2000);

      // stall the port with the first vector in the output register
      u_msix.hold_off = 1'b1;
      wait_cycles(2);
      u_engine.finish_exchange(open_in_order(stalled_queue, 0), 0);
      wait_presented(stalled_vector, 1000);

      // three records of the second vector arrive during the stall
      wait_cycles(38);
      acked = model.acked_records[behind_vector];
      for (int i = 0; i < 3; i++) begin
        number = open_in_order(behind_queue, i);
        if (number < 0) begin
          fail($sformatf("queue %0d has no open exchange %0d to finish", behind_queue, i));
          return;
        end
        u_engine.finish_exchange(number, (i == 2) ? 3 : 0);
      end
      wait_acked(behind_vector, acked + 3, 1000);

      // Release the port at a different time in each round. A holdoff started while the vector
      // waited would run out before the release in some rounds and after it in others.
      stall_tail = 20 + 45 * ((round + 1) % 4);
      wait_cycles(stall_tail);
      u_msix.hold_off = 1'b0;
      wait_interrupts(behind_vector, behind_count + 1, 200);
      first_cycle = model.last_interrupt_cycle[behind_vector];

      // One more record, inside the holdoff in the later rounds. In the first four it follows the
      // holdoff, so any interrupt before it repeats the three records.
      if (round < 4) begin
        wait_cycles((model.max_holdoff + 1) * model.tick_cycles);
        if (u_msix.interrupt_count[behind_vector] != behind_count + 1)
          fail($sformatf("cycle %0d: vector %0d announced its three records of the stall %0d times, expected once",
                         cycle, behind_vector, u_msix.interrupt_count[behind_vector] - behind_count));
      end
      number = open_in_order(behind_queue, 0);
      if (number < 0) begin
        fail($sformatf("queue %0d has no open exchange for its fourth record", behind_queue));
        return;
      end
      u_engine.finish_exchange(number, 0);
      wait_acked(behind_vector, acked + 4, 1000);
      if (u_msix.interrupt_count[behind_vector] != behind_count + 1)
        fail($sformatf("cycle %0d: vector %0d announced its three records of the stall %0d times, expected once",
                       cycle, behind_vector, u_msix.interrupt_count[behind_vector] - behind_count));
      wait_interrupts(behind_vector, behind_count + 2, (model.max_holdoff + 2) * model.tick_cycles + 200);
      spacing = model.last_interrupt_cycle[behind_vector] - first_cycle;

      // settle before the next round
      wait_drained(4000);
      wait_cycles((model.max_holdoff + 2) * model.tick_cycles);
      if (u_msix.interrupt_count[stalled_vector] != stalled_count + 1)
        fail($sformatf("vector %0d raised %0d interrupts for one record, expected 1", stalled_vector,
                       u_msix.interrupt_count[stalled_vector] - stalled_count));
      if (u_msix.interrupt_count[behind_vector] != behind_count + 2)
        fail($sformatf("vector %0d raised %0d interrupts in round %0d, expected 2", behind_vector,
                       u_msix.interrupt_count[behind_vector] - behind_count, round));
      $display("[%0d] round %0d: vector %0d waited %0d cycles behind vector %0d, announced its 3 records once at cycle %0d and one more %0d cycles later",
               cycle, round, behind_vector, stall_tail, stalled_vector, first_cycle, spacing);
    end
    check_counters();
    check_interrupts_settled();
  endtask

  task automatic test_errors();
    max_cycles = 120000;
    startup(16, 5);
    set_queue_enables(low_mask(16));
    set_coalesce(3);
    traffic_to(0, 16);
    traffic_reject_percent = 5;
    u_memory.error_percent = 30;
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 2;
    u_engine.bad_percent = 10;
    u_engine.stale_percent = 10;
    u_engine.seq_gap_percent = 5;
    u_engine.abort_percent = 10;
    traffic_limit = -1;
    traffic_on = 1'b1;
    while (model.allocations < 2000 && !failed) @(posedge clk);
    $display("[%0d] exchange numbers now come round again, the engine rejects each at once", cycle);
    u_engine.reject_reused = 1'b1;
    while (model.allocations < 2400 && !failed) @(posedge clk);
    traffic_on = 1'b0;
    wait_drained(20000);
    $display("[%0d] %0d B responses with an error", cycle, u_memory.error_responses);
    if (u_memory.error_responses == 0) fail("no error response was given");
    check_counters();
    check_interrupts_settled();
  endtask

  task automatic test_ring_limit();
    max_cycles = 120000;
    startup(0, 0);
    for (int q = 0; q < 8; q++) configure_queue(q, q % 3, 0);
    set_queue_enables(low_mask(8));
    traffic_to(0, 8);
    u_engine.auto_events = 1'b1;
    u_engine.data_max = 3;
    u_engine.offer_percent = 50;
    u_memory.read_delay = 300;
    set_coalesce(1);
    run_traffic(300, 40000);
    check_counters();
    set_coalesce(4);
    u_memory.read_delay = 150;
    run_traffic(300, 40000);
    check_counters();
  endtask

  // Lower COALESCE while a backlog of one queue leaves the coalescer. The head finishes last, so
  // its record goes alone and the rest follow in takes of that queue in consecutive cycles. The
  // head's final event leaves one cycle later in each round, counted from the pclk edge before
  // the APB write, so the write lands in every cycle around the takes of the old and new setting.
  task automatic lower_coalesce(input int old_value, input int new_value, input int rounds);
    int queue;
    int backlog;
    int head;
    longint entries;
    queue = 44;
    backlog = old_value + new_value + 3;
    entries = u_memory.entries_written;
    $display("[%0d] COALESCE %0d to %0d, the head finished 0 to %0d cycles after the pclk edge before the write", cycle,
             old_value, new_value, rounds - 1);
    for (int delay = 0; delay < rounds && !failed; delay++) begin
      set_coalesce(old_value);

      // open the backlog and finish all but its head, back to back
      for (int i = 0; i < backlog; i++) submit(make_request(queue, 0));
      wait_open(backlog, 4000);
      head = open_in_order(queue, 0);
      for (int i = 1; i < backlog; i++) u_engine.finish_exchange(open_in_order(queue, i), 0);
      wait_script(4000);
      wait_cycles(16);

      // finish the head while the write crosses into the core
      @(posedge pclk);
      fork
        set_coalesce(new_value);
        u_engine.finish_exchange(head, delay);
      join
      wait_drained(4000);
    end
    $display("[%0d] COALESCE %0d to %0d done: %0d rounds of %0d records of queue %0d in %0d entries", cycle, old_value,
             new_value, rounds, backlog, queue, u_memory.entries_written - entries);
  endtask

  task automatic test_coalesce_lowering();
    int old_values [4] = '{4, 3, 2, 4};
    int new_values [4] = '{3, 2, 1, 1};
    max_cycles = cycle + 60000;
    u_engine.auto_events = 1'b0;
    u_engine.offer_percent = 100;
    u_engine.data_max = 4;
    u_memory.read_delay = 0;
    ring_region = {8'h00, 8'($urandom), 16'($urandom), 32'h0};
    startup(0, 0);
    configure_queue(44, 5, 0);
    set_queue_enables(64'd1 << 44);
    foreach (old_values[i]) lower_coalesce(old_values[i], new_values[i], 24);
    check_counters();
  endtask

  // one process for each test, which keeps the generated functions small
  string test_names [$] = '{"workload", "back_to_back", "random_order", "rejects", "reset_core", "reset_apb", "reset_both", "queues", "interrupts", "errors", "ring_limit", "msix_stall", "coalesce_lowering", "sweep_buffered"};

  initial begin
    #0.001;
    $display("[0] test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    begin
      bit known;
      known = 1'b0;
      foreach (test_names[i]) if (test_names[i] == test_name) known = 1'b1;
      if (!known) fail($sformatf("unknown test %s", test_name));
    end
  end

  initial begin
    #0.002;
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "back_to_back") begin
      test_back_to_back();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "random_order") begin
      test_random_order();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "rejects") begin
      test_rejects();
      finish_test();
    end
  end

  initial begin
    #0.002;
    // The bench holds twelve runs, so its reset_core run goes on to reset with a count still buffered.
    if (test_name == "reset_core") begin
      test_reset_core();
      test_sweep_buffered();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "queues") begin
      test_queues();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "interrupts") begin
      test_interrupts();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "errors") begin
      test_errors();
      finish_test();
    end
  end

  initial begin
    #0.002;
    // The bench holds twelve runs, so its ring_limit run goes on to lower COALESCE.
    if (test_name == "ring_limit") begin
      test_ring_limit();
      test_coalesce_lowering();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "msix_stall") begin
      test_msix_stall();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "coalesce_lowering") begin
      test_coalesce_lowering();
      finish_test();
    end
  end

  initial begin
    #0.002;
    if (test_name == "sweep_buffered") begin
      test_sweep_buffered();
      finish_test();
    end
  end
endmodule
