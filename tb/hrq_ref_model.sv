// Sibuyan-HRQ reference model

`timescale 1ns/1ps

package hrq_ref_model;
  import hrq_tb_pkg::*;

class scoreboard;

  longint now;

  // configuration as the core sees it
  logic [63:0] qst0 [QUEUES];
  logic [63:0] qst1 [QUEUES];
  bit queue_enabled [QUEUES];
  int coalesce_max;
  int qvec [QUEUES];
  int num_vectors;
  int tick_cycles;
  int min_holdoff;
  int max_holdoff;
  int spacing_tick_cycles;
  longint moderation_since;

  // requests in flight
  typedef struct packed {
    logic [127:0] record;
    logic [5:0] queue;
    logic [23:0] did;
    logic [7:0] command;
    logic [31:0] length;
    logic [7:0] attributes;
    logic done;
    logic uncertain;
    logic started;
    logic [10:0] exchange;
    logic [63:0] accepted_cycle;
  } request_info_t;

  request_info_t requests [int];
  int next_request_id;
  int pending [QUEUES][$];
  int exchange_wait [$];

  // submission numbers
  bit sub_known [QUEUES];
  logic [4:0] next_sub [QUEUES];
  bit intake_uncertain;

  // exchange contexts
  context_t contexts [EXCHANGES];
  int context_request [EXCHANGES];
  int open_count;
  int allocations;
  int same_target_reopens;

  // free exchange numbers, oldest first
  int free_order [$];

  // response rings
  int ring_tail [QUEUES];
  bit ring_phase [QUEUES];
  bit posting_uncertain [QUEUES];
  int host_outstanding [QUEUES];

  // counters and flags
  int dropped_events;
  int discarded_requests;
  int discarded_responses_min;
  int discarded_responses_max;
  logic [3:0] error_flags;
  int records_posted;
  int entries_posted;
  int events_accepted;
  int events_dropped_total;

  // posting order across queues
  int run_queue;
  int run_length;
  int longest_run;

  // interrupts
  longint acked_records [64];
  longint interrupts [64];
  longint first_ack_after_interrupt [64];
  longint last_ack_cycle [64];
  longint last_interrupt_cycle [64];

  function new();
    now = 0;
    allocations = 0;
    records_posted = 0;
    entries_posted = 0;
    events_accepted = 0;
    events_dropped_total = 0;
    num_vectors = 32;
    for (int q = 0; q < QUEUES; q++) begin
      qst0[q] = '0;
      qst1[q] = '0;
      queue_enabled[q] = 1'b0;
      posting_uncertain[q] = 1'b0;
    end
    for (int n = 0; n < EXCHANGES; n++) contexts[n] = '0;
    reset_core();
  endfunction

  // core reset
  function void reset_core();
    // Mark the three oldest free numbers as possibly used once more without a start seen here,
    // because an initial context is written as its number is popped and the exchange start can
    // still wait in the two-entry start buffer or the xs register when the reset arrives. Only a
    // request still waiting for its start can have popped a number, which also leaves a reset
    // inside the sweep without a mark.
    for (int i = 0; i < 3 && i < free_order.size() && i < exchange_wait.size(); i++)
      contexts[free_order[i]].unseen_start = 1'b1;

    for (int n = 0; n < EXCHANGES; n++) begin
      if (contexts[n].state == CONTEXT_OPEN) begin
        contexts[n].stale_valid = 1'b1;
        contexts[n].stale_oxid = contexts[n].oxid;
      end else begin
        contexts[n].stale_valid = 1'b0;
        contexts[n].stale_oxid = '0;
      end
      contexts[n].state = CONTEXT_FREE;

      // Count resets since the last start up to 16, where every even step is allowed.
      if (contexts[n].last_known && contexts[n].resets_since_start < 5'd16) contexts[n].resets_since_start++;
      context_request[n] = -1;
    end
    requests.delete();
    exchange_wait.delete();
    next_request_id = 0;
    free_order.delete();
    for (int n = 0; n < EXCHANGES; n++) free_order.push_back(n);
    for (int q = 0; q < QUEUES; q++) begin
      pending[q].delete();
      sub_known[q] = 1'b1;
      next_sub[q] = '0;
      ring_tail[q] = 0;
      ring_phase[q] = 1'b1;
      host_outstanding[q] = 0;
      qvec[q] = q % num_vectors;
    end
    run_queue = -1;
    run_length = 0;
    longest_run = 0;
    open_count = 0;
    allocations = 0;
    same_target_reopens = 0;
    intake_uncertain = 1'b0;
    coalesce_max = 1;
    tick_cycles = 64;
    min_holdoff = 0;
    max_holdoff = 16;
    spacing_tick_cycles = 64;
    moderation_since = now;
    dropped_events = 0;
    discarded_requests = 0;
    discarded_responses_min = 0;
    discarded_responses_max = 0;
    error_flags = '0;
    for (int v = 0; v < 64; v++) begin
      acked_records[v] = 0;
      interrupts[v] = 0;
      first_ack_after_interrupt[v] = -1;
      last_ack_cycle[v] = -1;
      last_interrupt_cycle[v] = -1;
    end
  endfunction

  // queue enable as the core sees it
  function void set_enabled(input int queue, input bit enabled);
    if (enabled && !queue_enabled[queue]) begin
      ring_tail[queue] = 0;
      ring_phase[queue] = 1'b1;
    end
    queue_enabled[queue] = enabled;
  endfunction

  function int vector_of(input int queue);
    return qvec[queue];
  endfunction

  // host submits a request
  function void submitted(input int queue);
    host_outstanding[queue]++;
  endfunction

  function int credit(input int queue);
    int limit;
    limit = ring_entries(qst1[queue]);
    if (limit > SLOTS_PER_QUEUE) limit = SLOTS_PER_QUEUE;
    return limit - host_outstanding[queue];
  endfunction

  // request accepted at hreq
  function void request_accepted(input request_t entry);
    request_info_t info;
    int id;
    int queue;
    bit rejected;
    bit uncertain;
    uncertain = intake_uncertain;
    queue = int'(entry.queue0);
    rejected = (entry.beat0[255:64] != '0) || (entry.beat1[255:24] != '0) ||
               entry.last0 || !entry.last1;
    if (entry.queue0 != entry.queue1) begin
      fail($sformatf("bench sent an entry with two queue numbers (%0d, %0d)", entry.queue0, entry.queue1));
      return;
    end
    if (!queue_enabled[queue] && !uncertain) begin
      discarded_requests++;
      error_flags[ERROR_DISABLED_REQUEST] = 1'b1;
      discarded_responses_max++;
      sub_known[queue] = 1'b0;
      host_outstanding[queue]--;
      return;
    end
    id = next_request_id++;
    info.queue = entry.queue0;
    info.did = entry.beat1[23:0];
    info.command = entry.beat0[23:16];
    info.attributes = entry.beat0[31:24];
    info.length = entry.beat0[63:32];
    info.uncertain = uncertain;
    info.accepted_cycle = now;
    info.done = rejected;
    info.started = 1'b0;
    info.exchange = '0;
    info.record = pack_record(entry.beat0[15:0], 16'd0, 16'd0, 16'd0, 8'd0, 8'd0,
                              rejected ? DONE_RESERVED : DONE_GOOD, 5'd0, entry.queue0);
    requests[id] = info;
    pending[queue].push_back(id);
    if (!rejected) exchange_wait.push_back(id);
  endfunction

  // mark requests near a queue disable as possibly discarded
  function void mark_uncertain(input longint since_cycle);
    foreach (requests[id]) begin
      if (requests[id].accepted_cycle >= since_cycle) requests[id].uncertain = 1'b1;
    end
    for (int q = 0; q < QUEUES; q++) begin
      posting_uncertain[q] = 1'b1;
      sub_known[q] = 1'b0;
    end
    intake_uncertain = 1'b1;
  endfunction

  function void remove_pending(input int id);
    int queue;
    queue = int'(requests[id].queue);
    foreach (pending[queue][i]) begin
      if (pending[queue][i] == id) begin
        pending[queue].delete(i);
        break;
      end
    end
    host_outstanding[queue]--;
  endfunction

  // Allow an even step of 2 to 2k after k core resets, because each sweep adds two and a reset
  // during a sweep can leave a row unswept. Allow one more after a start that was not seen.
  function bit reuse_step_allowed(input logic [4:0] step, input int resets, input bit unseen_start);
    for (int sweeps = 1; sweeps <= resets; sweeps++) begin
      if (step == 5'(2 * sweeps)) return 1'b1;
      if (unseen_start && step == 5'(2 * sweeps + 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // exchange start at xs
  function int exchange_started(input logic [127:0] xs);
    int id;
    int number;
    int queue;
    logic [63:0] row;
    request_info_t info;
    bit match;
    number = int'(xs[10:0]);
    if (free_order.size() == 0 || free_order[0] != number) begin
      fail($sformatf("cycle %0d: exchange start %h takes number %0d, expected %0d, the oldest of %0d free",
                     now, xs, number, (free_order.size() == 0) ? -1 : free_order[0], free_order.size()));
      return -1;
    end
    void'(free_order.pop_front());
    forever begin
      if (exchange_wait.size() == 0) begin
        fail($sformatf("cycle %0d: exchange start %h with no request waiting", now, xs));
        return -1;
      end
      id = exchange_wait[0];
      info = requests[id];
      queue = int'(info.queue);
      row = qst0[queue];
      match = (xs[39:16] == row[23:0]) && (xs[63:40] == info.did) && (xs[71:64] == info.command) &&
              (xs[79:72] == row[31:24]) && (xs[111:80] == info.length) && (xs[113:112] == row[33:32]) &&
              (xs[119:114] == info.queue) && (xs[127:120] == info.attributes);
      if (match || !info.uncertain) break;
      void'(exchange_wait.pop_front());
      remove_pending(id);
      requests.delete(id);
      discarded_requests++;
      discarded_responses_max++;
      error_flags[ERROR_DISABLED_REQUEST] = 1'b1;
    end
    void'(exchange_wait.pop_front());
    if (!match) begin
      fail($sformatf("cycle %0d: exchange start %h, expected S_ID %h D_ID %h command %h CS_CTL %h length %h port %0d queue %0d attributes %h",
                     now, xs, row[23:0], info.did, info.command, row[31:24], info.length,
                     row[33:32], info.queue, info.attributes));
      return -1;
    end
    if (contexts[number].state == CONTEXT_OPEN) begin
      fail($sformatf("cycle %0d: exchange %0d started again while open (OX_ID %h, new %h)",
                     now, number, contexts[number].oxid, xs[15:0]));
      return -1;
    end
    if (contexts[number].last_known && contexts[number].resets_since_start == 0 &&
        xs[15:11] != contexts[number].last_oxid[15:11] + 5'd1) begin
      fail($sformatf("cycle %0d: exchange %0d reuse count %0d, expected %0d after OX_ID %h",
                     now, number, xs[15:11], contexts[number].last_oxid[15:11] + 5'd1,
                     contexts[number].last_oxid));
      return -1;
    end
    if (contexts[number].last_known && contexts[number].resets_since_start != 0 &&
        !reuse_step_allowed(xs[15:11] - contexts[number].last_oxid[15:11],
                            int'(contexts[number].resets_since_start), contexts[number].unseen_start)) begin
      string unseen;
      unseen = contexts[number].unseen_start ? ", or one more for a start lost in a reset" : "";
      fail($sformatf("cycle %0d: exchange %0d reuse count %0d after OX_ID %h and %0d core resets, expected its count plus an even step of 2 to %0d%s",
                     now, number, xs[15:11], contexts[number].last_oxid, contexts[number].resets_since_start,
                     2 * contexts[number].resets_since_start, unseen));
      return -1;
    end
    if (contexts[number].stale_valid && xs[15:0] == contexts[number].stale_oxid) begin
      fail($sformatf("cycle %0d: OX_ID %h reissued although it was open before the core reset",
                     now, xs[15:0]));
      return -1;
    end
    if (contexts[number].stale_valid && xs[63:40] == contexts[number].did && xs[39:16] == contexts[number].sid)
      same_target_reopens++;
    contexts[number].state = CONTEXT_OPEN;
    contexts[number].queue = xs[119:114];
    contexts[number].oxid = xs[15:0];
    contexts[number].sid = xs[39:16];
    contexts[number].did = xs[63:40];
    contexts[number].rxid = 16'hFFFF;
    contexts[number].rx_known = 1'b0;
    contexts[number].seq_id = '0;
    contexts[number].seq_known = 1'b0;
    contexts[number].seq_cnt = '0;
    contexts[number].seq_error = 1'b0;
    contexts[number].last_known = 1'b1;
    contexts[number].last_oxid = xs[15:0];
    contexts[number].resets_since_start = '0;
    contexts[number].unseen_start = 1'b0;
    context_request[number] = id;
    requests[id].uncertain = 1'b0;
    requests[id].started = 1'b1;
    requests[id].exchange = 11'(number);
    open_count++;
    allocations++;
    return id;
  endfunction

  // completion event at xc; returns 1 when the event ends its exchange
  function bit event_accepted(input logic [127:0] event_data);
    int number;
    int id;
    context_t exchange;
    logic [7:0] code;
    bit ok;
    logic [7:0] completion;
    number = int'(event_data[10:0]);
    exchange = contexts[number];
    code = event_data[111:104];
    events_accepted++;
    ok = (exchange.state == CONTEXT_OPEN) && (exchange.oxid[15:11] == event_data[15:11]) &&
         (event_data[55:32] == exchange.did) && (event_data[79:56] == exchange.sid) &&
         (!exchange.rx_known || event_data[31:16] == exchange.rxid) &&
         (code >= EVENT_DATA) && (code <= EVENT_ABORT);
    if (!ok) begin
      if (dropped_events < 16'hFFFF) dropped_events++;
      events_dropped_total++;
      error_flags[ERROR_DROPPED_EVENT] = 1'b1;
      return 1'b0;
    end
    if (exchange.seq_known && exchange.seq_id == event_data[87:80] && exchange.seq_cnt != event_data[103:88])
      exchange.seq_error = 1'b1;
    exchange.rxid = event_data[31:16];
    exchange.rx_known = 1'b1;
    exchange.seq_id = event_data[87:80];
    exchange.seq_known = 1'b1;
    exchange.seq_cnt = event_data[103:88] + 16'd1;
    if (code == EVENT_RSP || code == EVENT_ABORT) begin
      exchange.state = CONTEXT_FINISHED;
      id = context_request[number];
      if (code == EVENT_ABORT) completion = DONE_ABORTED;
      else if (exchange.seq_error) completion = DONE_SEQUENCE;
      else completion = DONE_GOOD;
      requests[id].record = pack_record(requests[id].record[15:0], exchange.oxid, exchange.rxid,
                                        exchange.seq_cnt, event_data[119:112], event_data[127:120],
                                        completion, 5'd0, requests[id].queue);
      requests[id].done = 1'b1;
      context_request[number] = -1;
      open_count--;
      free_order.push_back(number);
    end
    contexts[number] = exchange;
    return exchange.state == CONTEXT_FINISHED;
  endfunction

  function int queue_of_address(input logic [63:0] address);
    for (int q = 0; q < QUEUES; q++) begin
      logic [63:0] base;
      longint span;
      base = {qst1[q][57:0], 6'd0};
      span = longint'(ring_entries(qst1[q])) * 64;
      if (address >= base && address < base + span) return q;
    end
    return -1;
  endfunction

  // response entry written to the host
  function void check_entry(input logic [63:0] address, input logic [511:0] data,
                                      output int queue, output int count);
    logic [127:0] record;
    logic [127:0] expected;
    logic [63:0] expected_address;
    int id;
    bit seen_empty;
    queue = queue_of_address(address);
    count = 0;
    if (queue < 0) begin
      fail($sformatf("cycle %0d: response entry written to %h, outside every ring", now, address));
      return;
    end
    if (!queue_enabled[queue] && !posting_uncertain[queue]) begin
      fail($sformatf("cycle %0d: response entry written to the ring of disabled queue %0d", now, queue));
      return;
    end
    expected_address = {qst1[queue][57:0], 6'd0} + 64'(ring_tail[queue]) * 64;
    if (address != expected_address) begin
      fail($sformatf("cycle %0d: queue %0d response entry at %h, expected %h (tail %0d)",
                     now, queue, address, expected_address, ring_tail[queue]));
      return;
    end
    seen_empty = 1'b0;
    for (int k = 0; k < 4; k++) begin
      record = data[128 * k +: 128];
      if (!record[127]) begin
        seen_empty = 1'b1;
        if (record != '0) begin
          fail($sformatf("cycle %0d: queue %0d entry at %h, unused record %0d is %h, expected zero",
                         now, queue, address, k, record));
          return;
        end
        continue;
      end
      if (seen_empty) begin
        fail($sformatf("cycle %0d: queue %0d entry at %h has a valid record %0d after an unused one",
                       now, queue, address, k));
        return;
      end
      count++;
    end
    if (count == 0 || count > coalesce_max) begin
      fail($sformatf("cycle %0d: queue %0d entry at %h holds %0d records, expected 1 to %0d",
                     now, queue, address, count, coalesce_max));
      return;
    end
    for (int k = 0; k < count; k++) begin
      record = data[128 * k +: 128];
      if (pending[queue].size() <= k) begin
        fail($sformatf("cycle %0d: queue %0d record %h has no outstanding request", now, queue, record));
        return;
      end
      id = pending[queue][k];
      if (!requests[id].done) begin
        fail($sformatf("cycle %0d: queue %0d record %h posted before its request completed (host tag %h)",
                       now, queue, record, requests[id].record[15:0]));
        return;
      end
      expected = requests[id].record;
      expected[126] = ring_phase[queue];
      if (sub_known[queue]) expected[92:88] = next_sub[queue];
      else expected[92:88] = record[92:88];
      if (record != expected) begin
        fail($sformatf("cycle %0d: queue %0d record %0d at %h is %h, expected %h",
                       now, queue, k, address, record, expected));
        return;
      end
      next_sub[queue] = record[92:88] + 5'd1;
      sub_known[queue] = 1'b1;
    end
    for (int k = 0; k < count; k++) begin
      id = pending[queue].pop_front();
      requests.delete(id);
    end
    ring_tail[queue]++;
    if (ring_tail[queue] == ring_entries(qst1[queue])) begin
      ring_tail[queue] = 0;
      ring_phase[queue] = !ring_phase[queue];
    end
    records_posted += count;
    entries_posted++;
    if (queue == run_queue) begin
      run_length++;
    end else begin
      run_queue = queue;
      run_length = 1;
    end
    if (run_length > longest_run) longest_run = run_length;
  endfunction

  // B response of an entry
  function void entry_acknowledged(input int queue, input int count, input logic [1:0] bresp);
    int vector;
    if (bresp != 2'b00) error_flags[ERROR_BRESP] = 1'b1;
    vector = qvec[queue];
    if (vector >= num_vectors) return;
    acked_records[vector] += count;
    last_ack_cycle[vector] = now;
    if (first_ack_after_interrupt[vector] < 0) first_ack_after_interrupt[vector] = now;
  endfunction

  // host consumed an entry
  function void entry_consumed(input int queue, input int count);
    host_outstanding[queue] -= count;
  endfunction

  // interrupt request seen on msix
  function void interrupt_started(input int vector);
    longint spacing;
    if (vector >= num_vectors) begin
      fail($sformatf("cycle %0d: MSI-X vector %0d, only %0d vectors exist", now, vector, num_vectors));
      return;
    end
    interrupts[vector]++;
    if (interrupts[vector] > acked_records[vector]) begin
      fail($sformatf("cycle %0d: interrupt %0d of vector %0d with only %0d records acknowledged by B responses",
                     now, interrupts[vector], vector, acked_records[vector]));
      return;
    end

    // The arbiter takes a vector as it enters the msix output register, so every interrupt needs a
    // write response after the previous one. A response up to four cycles before the previous
    // interrupt may still count toward this one, because it reaches the vector late.
    if (last_interrupt_cycle[vector] >= 0 && last_ack_cycle[vector] < last_interrupt_cycle[vector] - 4) begin
      fail($sformatf("cycle %0d: vector %0d announced again with no new records: its last write response was at cycle %0d, before its interrupt at cycle %0d",
                     now, vector, last_ack_cycle[vector], last_interrupt_cycle[vector]));
      return;
    end

    if (last_interrupt_cycle[vector] >= moderation_since && min_holdoff > 1) begin
      spacing = now - last_interrupt_cycle[vector];
      if (spacing < longint'(min_holdoff - 1) * spacing_tick_cycles) begin
        fail($sformatf("cycle %0d: vector %0d interrupts %0d cycles apart, minimum holdoff %0d ticks of %0d cycles",
                       now, vector, spacing, min_holdoff, spacing_tick_cycles));
        return;
      end
    end
    last_interrupt_cycle[vector] = now;
    first_ack_after_interrupt[vector] = -1;
  endfunction

  // drop records that a disabled queue discarded
  function void resolve_queue(input int queue);
    int lost;
    lost = 0;
    while (pending[queue].size() != 0) begin
      int id;
      id = pending[queue][0];
      if (!requests[id].done) begin
        fail($sformatf("queue %0d request with host tag %h still open after the drain", queue,
                       requests[id].record[15:0]));
        return;
      end
      void'(pending[queue].pop_front());
      requests.delete(id);
      lost++;
    end
    host_outstanding[queue] = 0;
    if (lost != 0) error_flags[ERROR_DISCARDED_RESPONSE] = 1'b1;
    discarded_responses_min += (lost + coalesce_max - 1) / coalesce_max;
    discarded_responses_max += lost;
    posting_uncertain[queue] = 1'b0;
    sub_known[queue] = 1'b0;
  endfunction

  function void resolve_uncertain();
    while (exchange_wait.size() != 0) begin
      int id;
      id = exchange_wait.pop_front();
      if (!requests[id].uncertain) begin
        fail($sformatf("request with host tag %h never started an exchange", requests[id].record[15:0]));
        return;
      end
      remove_pending(id);
      requests.delete(id);
      discarded_requests++;
      discarded_responses_max++;
      error_flags[ERROR_DISABLED_REQUEST] = 1'b1;
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (posting_uncertain[q]) resolve_queue(q);
    end
    intake_uncertain = 1'b0;
  endfunction

  // exchange of the oldest request of a queue that is still open, or -1
  function int oldest_open(input int queue);
    foreach (pending[queue][i]) begin
      if (!requests[pending[queue][i]].done) begin
        if (!requests[pending[queue][i]].started) return -1;
        return int'(requests[pending[queue][i]].exchange);
      end
    end
    return -1;
  endfunction

  // records the host still waits for
  function int outstanding_records();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) total += pending[q].size();
    return total;
  endfunction

  // queues with a record ready for posting
  function int postable_queues();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (pending[q].size() != 0 && requests[pending[q][0]].done) total++;
    end
    return total;
  endfunction

  // records ready for posting, in order, not yet posted
  function int postable_records();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      foreach (pending[q][i]) begin
        if (!requests[pending[q][i]].done) break;
        total++;
      end
    end
    return total;
  endfunction

endclass

  scoreboard model;

endpackage
