// Exchange engine model

`timescale 1ns/1ps

module hrq_tb_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xs_valid,
  output logic         xs_ready,
  input  logic [127:0] xs_data,
  output logic         xc_valid,
  input  logic         xc_ready,
  output logic [127:0] xc_data
);
  import hrq_tb_pkg::*;
  import hrq_ref_model::*;

  typedef struct packed {
    logic raw;
    logic [127:0] raw_event;
    logic [10:0] number;
    logic [7:0] code;
    logic [15:0] gap;
    logic seq_gap;
  } script_t;

  // knobs
  int xs_ready_percent = 100;
  bit auto_events = 1'b0;
  int offer_percent = 100;
  int run_percent = 20;
  int run_max = 20;
  bit finals_enabled = 1'b1;
  bit finals_only = 1'b0;
  bit final_hold [QUEUES];
  int data_min = 0;
  int data_max = 4;
  int abort_percent = 0;
  int bad_percent = 0;
  int stale_percent = 0;
  int seq_gap_percent = 0;
  int new_sequence_percent = 0;
  bit reject_reused = 1'b0;
  bit stress_in_reset = 1'b0;

  // open exchanges
  int open_numbers [EXCHANGES];
  int open_position [EXCHANGES];
  int open_size = 0;
  int data_left [EXCHANGES];
  int exchange_queue [EXCHANGES];
  logic [15:0] rxid_choice [EXCHANGES];
  bit scripted [EXCHANGES];

  // late events and script
  logic [127:0] stale_events [$];
  logic [127:0] finished_events [EXCHANGES];
  bit finished_valid [EXCHANGES];
  script_t script [$];
  int gap_left = -1;

  // state of the bus
  bit holding = 1'b0;
  bit holding_scripted = 1'b0;
  bit in_reset = 1'b0;
  int run_number = -1;
  int run_left = 0;

  // statistics
  longint events_sent = 0;
  longint finals_sent = 0;
  longint exchanges_started = 0;
  longint last_final_cycle = 0;
  longint stall_cycles = 0;
  bit count_stalls = 1'b0;

  initial begin
    xs_ready = 1'b0;
    xc_valid = 1'b0;
    xc_data = '0;
    for (int n = 0; n < EXCHANGES; n++) begin
      open_position[n] = -1;
      scripted[n] = 1'b0;
      finished_valid[n] = 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) final_hold[q] = 1'b0;
  end

  function automatic void open_add(input int number);
    open_numbers[open_size] = number;
    open_position[number] = open_size;
    open_size++;
  endfunction

  function automatic void open_remove(input int number);
    int position;
    int last;
    position = open_position[number];
    if (position < 0) return;
    last = open_numbers[open_size - 1];
    open_numbers[position] = last;
    open_position[last] = position;
    open_position[number] = -1;
    open_size--;
  endfunction

  function automatic void clear();
    for (int i = 0; i < open_size; i++) open_position[open_numbers[i]] = -1;
    open_size = 0;
    script.delete();
    gap_left = -1;
    holding = 1'b0;
    holding_scripted = 1'b0;
    run_left = 0;
    for (int n = 0; n < EXCHANGES; n++) begin
      scripted[n] = 1'b0;
      finished_valid[n] = 1'b0;
    end
  endfunction

  // good event for an open exchange, from the exchange the model holds
  function automatic logic [127:0] build_event(input int number, input logic [7:0] code, input bit seq_gap);
    logic [15:0] rxid;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
    context_t exchange;
    exchange = model.contexts[number];
    rxid = exchange.rx_known ? exchange.rxid : rxid_choice[number];
    if (exchange.seq_known && $urandom_range(99) >= new_sequence_percent) begin
      seq_id = exchange.seq_id;
      seq_cnt = exchange.seq_cnt;
    end else begin
      seq_id = exchange.seq_id + 8'd1 + 8'($urandom_range(3));
      seq_cnt = 16'($urandom);
    end
    if (seq_gap) seq_cnt = seq_cnt + 16'd1 + 16'($urandom_range(3));
    return pack_event(exchange.oxid, rxid, exchange.did, exchange.sid, seq_id, seq_cnt, code,
                      8'($urandom), 8'($urandom));
  endfunction

  // an event that the exchange must refuse
  function automatic logic [127:0] corrupt_event(input logic [127:0] event_data);
    logic [127:0] bad;
    bad = event_data;
    case ($urandom_range(4))
      0: bad[15:11] = bad[15:11] + 5'd1 + 5'($urandom_range(30));
      1: bad[55:32] = bad[55:32] ^ (24'd1 << $urandom_range(23));
      2: bad[79:56] = bad[79:56] ^ (24'd1 << $urandom_range(23));
      3: begin
        if (model.contexts[bad[10:0]].rx_known) bad[31:16] = bad[31:16] ^ (16'd1 << $urandom_range(15));
        else bad[111:104] = 8'd0;
      end
      default: bad[111:104] = ($urandom_range(1) == 0) ? 8'd0 : 8'($urandom_range(255, 5));
    endcase
    return bad;
  endfunction

  function automatic void push_script(input int number, input logic [7:0] code, input int gap, input bit seq_gap);
    script_t entry;
    entry.raw = 1'b0;
    entry.raw_event = '0;
    entry.number = 11'(number);
    entry.code = code;
    entry.gap = 16'(gap);
    entry.seq_gap = seq_gap;
    script.push_back(entry);
    scripted[number] = 1'b1;
  endfunction

  function automatic void push_raw(input logic [127:0] event_data, input int gap);
    script_t entry;
    entry.raw = 1'b1;
    entry.raw_event = event_data;
    entry.number = event_data[10:0];
    entry.code = event_data[111:104];
    entry.gap = 16'(gap);
    entry.seq_gap = 1'b0;
    script.push_back(entry);
  endfunction

  // late events for exchanges that were open before the core reset
  function automatic int push_stale_after_reset(input int gap);
    int count;
    int first_gap;
    context_t exchange;
    first_gap = gap;
    count = 0;
    for (int n = 0; n < EXCHANGES; n++) begin
      exchange = model.contexts[n];
      if (exchange.stale_valid) begin
        push_raw(pack_event(exchange.stale_oxid, exchange.rx_known ? exchange.rxid : 16'h1234, exchange.did,
                            exchange.sid, exchange.seq_id, exchange.seq_cnt,
                            ($urandom_range(1) == 0) ? EVENT_RSP : EVENT_DATA, 8'h55, 8'hAA), first_gap);
        first_gap = 0;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pick_open();
    return open_numbers[$urandom_range(open_size - 1)];
  endfunction

  // oldest open exchange of a queue, so its record leaves the reorder slots at once
  function automatic int open_of_queue(input int queue);
    int number;
    number = model.oldest_open(queue);
    if (number < 0 || open_position[number] < 0 || scripted[number]) return -1;
    return number;
  endfunction

  function automatic void finish_exchange(input int number, input int gap);
    open_remove(number);
    push_script(number, ($urandom_range(99) < abort_percent) ? EVENT_ABORT : EVENT_RSP, gap, 1'b0);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) clear();
      in_reset = 1'b1;
      xs_ready <= stress_in_reset;
      xc_valid <= stress_in_reset;
      xc_data <= {4{$urandom}};
    end else begin
      in_reset = 1'b0;

      // exchange start
      if (xs_valid && xs_ready) begin
        int id;
        int number;
        id = model.exchange_started(xs_data);
        number = int'(xs_data[10:0]);
        if (id >= 0 && open_position[number] < 0) begin
          open_add(number);
          data_left[number] = $urandom_range(data_max, data_min);
          exchange_queue[number] = int'(xs_data[119:114]);
          rxid_choice[number] = 16'($urandom_range(16'hFFFE));
          scripted[number] = 1'b0;
          exchanges_started++;
          if (reject_reused && finished_valid[number]) begin
            push_raw(finished_events[number], 0);
            finish_exchange(number, 0);
            script[$].code = EVENT_ABORT;
          end
        end
      end
      xs_ready <= ($urandom_range(99) < xs_ready_percent);

      // completion event taken
      if (xc_valid && xc_ready) begin
        if (!holding) begin
          fail($sformatf("cycle %0d: xc_ready accepted a transfer that no event drives", model.now));
        end else begin
          bit finished;
          int number;
          number = int'(xc_data[10:0]);
          finished = model.event_accepted(xc_data);
          events_sent++;
          holding = 1'b0;
          holding_scripted = 1'b0;
          if (finished) begin
            finals_sent++;
            last_final_cycle = model.now;
            scripted[number] = 1'b0;
            finished_events[number] = xc_data;
            finished_events[number][111:104] = EVENT_DATA;
            finished_valid[number] = 1'b1;
            stale_events.push_back(finished_events[number]);
            if (stale_events.size() > 256) void'(stale_events.pop_front());
          end
        end
      end else if (xc_valid && count_stalls) begin
        stall_cycles++;
      end

      // next event
      if (holding) begin
        xc_valid <= 1'b1;
      end else if (script.size() != 0) begin
        if (gap_left < 0) gap_left = int'(script[0].gap);
        if (gap_left > 0) begin
          gap_left--;
          xc_valid <= 1'b0;
        end else begin
          script_t entry;
          entry = script.pop_front();
          gap_left = -1;
          xc_valid <= 1'b1;
          xc_data <= entry.raw ? entry.raw_event : build_event(int'(entry.number), entry.code, entry.seq_gap);
          holding = 1'b1;
          holding_scripted = 1'b1;
        end
      end else if (auto_events && open_size != 0 && $urandom_range(99) < offer_percent) begin
        int number;
        logic [7:0] code;
        logic [127:0] event_data;
        bit final_allowed;
        if (run_left > 0 && open_position[run_number] >= 0 && !scripted[run_number]) begin
          number = run_number;
          run_left--;
        end else begin
          number = pick_open();
          run_left = 0;
          if ($urandom_range(99) < run_percent) begin
            run_number = number;
            run_left = $urandom_range(run_max, 2) - 1;
          end
        end
        if (scripted[number]) begin
          xc_valid <= 1'b0;
        end else begin
          final_allowed = !final_hold[exchange_queue[number]] &&
                          (finals_only || (finals_enabled && data_left[number] == 0));
          if (final_allowed) begin
            code = ($urandom_range(99) < abort_percent) ? EVENT_ABORT : EVENT_RSP;
            open_remove(number);
          end else begin
            code = ($urandom_range(4) == 0) ? EVENT_XFER_RDY : EVENT_DATA;
            if (data_left[number] > 0) data_left[number]--;
          end
          event_data = build_event(number, code, $urandom_range(99) < seq_gap_percent);
          if (!final_allowed && $urandom_range(99) < bad_percent) event_data = corrupt_event(event_data);
          if (!final_allowed && stale_events.size() != 0 && $urandom_range(99) < stale_percent) begin
            event_data = stale_events[$urandom_range(stale_events.size() - 1)];
            event_data[103:80] = 24'($urandom);
          end
          xc_valid <= 1'b1;
          xc_data <= event_data;
          holding = 1'b1;
        end
      end else begin
        xc_valid <= 1'b0;
      end
    end
  end

endmodule
