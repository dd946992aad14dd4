// Reorder slots

module hrq_reorder
  import hrq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [2:0]         cfg_coalesce,

  input  logic               rec_valid,
  input  logic [127:0]       rec_data,

  input  logic               err_valid,
  output logic               err_ready,
  input  logic [127:0]       err_record,

  output logic               retire_valid,
  output logic [QUEUE_W-1:0] retire_queue,
  output logic [2:0]         retire_count,

  output logic               cqe_valid,
  input  logic               cqe_ready,
  output logic [QUEUE_W-1:0] cqe_queue,
  output logic [2:0]         cqe_count,
  output logic [511:0]       cqe_data,

  output logic               spare_valid,
  output logic [QUEUE_W-1:0] spare_queue
);

  // error record holding register
  logic               hold_valid;
  logic               hold_clk;
  logic [127:0]       hold_record;
  logic               err_take;
  logic               hold_release;

  // candidate for the write port
  logic               cand_valid;
  logic [127:0]       cand_record;
  logic [QUEUE_W-1:0] cand_queue;
  logic [SUB_W-1:0]   cand_sub;
  logic [2:0]         cand_bank;
  logic [SUB_W-1:0]   cand_head;

  // per-queue state
  logic [SUB_W-1:0]   head [QUEUES];
  logic [SLOTS-1:0]   ready [QUEUES];
  logic [QUEUES-1:0]  head_ready;

  // picked queue
  logic               chosen_valid;
  logic [QUEUE_W-1:0] chosen_queue;
  logic [QUEUES-1:0]  chosen_onehot;
  logic [QUEUES-1:0]  head_bit [SUB_W];
  logic [SUB_W-1:0]   pick_head;
  logic [SLOTS-1:0]   pick_bits;
  logic [8:0]         pick_window;
  logic [2:0]         pick_offset [BANKS];
  logic [BANKS-1:0]   pick_bank;
  logic               pick_follows;
  logic [3:0]         pick_reach;
  logic               clash;
  logic               issue_normal;
  logic [2:0]         limit;

  // slot RAM ports
  logic [BANKS-1:0]   slot_ce;
  logic [BANKS-1:0]   slot_we;
  logic [ROW_W-1:0]   slot_addr [BANKS];
  logic [127:0]       slot_rdata [BANKS];
  logic [1023:0]      slot_rdata_flat;

  // write stage
  logic               s7_valid;
  logic [127:0]       s7_record;
  logic [QUEUE_W-1:0] s7_queue;
  logic [SUB_W-1:0]   s7_sub;
  logic               s7_is_head;
  logic               issue_valid;
  logic               issue_stale;
  logic [SUB_W-1:0]   issue_head;
  logic [4:0]         issue_window;
  logic               issue_head_set;
  logic               issue_empty;
  logic [QUEUE_W-1:0] issue_queue;
  logic [SUB_W-1:0]   issue_start;
  logic [8:0]         window;
  logic [2:0]         window_limit;

  // take and set
  logic               commit_valid;
  logic               commit_bypass;
  logic [QUEUE_W-1:0] commit_queue;
  logic [SUB_W-1:0]   commit_start;
  logic [2:0]         commit_count;
  logic               commit_next_ready;
  logic [SUB_W-1:0]   commit_head;
  logic               set_valid;
  logic               set_is_head;
  logic               last_commit_valid;
  logic [QUEUE_W-1:0] last_commit_queue;
  logic [SUB_W-1:0]   last_commit_head;
  logic [2:0]         last_commit_count;
  logic               last_set_valid;
  logic [QUEUE_W-1:0] last_set_queue;
  logic [SUB_W-1:0]   last_set_sub;
  logic [SLOTS-1:0]   clear_mask;
  logic [SLOTS-1:0]   set_mask;
  logic               new_head_ready;

  // hold a clashing error record
  assign err_take = err_valid && err_ready;
  assign hold_release = hold_valid && !rec_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      err_ready <= 1'b0;
    end else begin
      hold_valid <= err_take || (hold_valid && !hold_release);
      err_ready <= !(err_take || (hold_valid && !hold_release));
    end
  end

  hrq_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (err_take),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_record <= err_record;
  end

  // Records from reply intake take the write port first.
  assign cand_valid = rec_valid || hold_valid;
  assign cand_record = rec_valid ? rec_data : hold_record;
  assign cand_queue = cand_record[RC_QUEUE_LO +: QUEUE_W];
  assign cand_sub = cand_record[RC_SUB_LO +: SUB_W];
  assign cand_bank = cand_sub[2:0];

  always_comb begin
    limit = cfg_coalesce;
    if (cfg_coalesce == 3'd0) begin
      limit = 3'd1;
    end else if (cfg_coalesce > 3'(COALESCE_MAX)) begin
      limit = 3'(COALESCE_MAX);
    end
  end

  // look up the candidate's head and the picked queue
  assign cand_head = head[cand_queue];
  // Select the picked queue's head with an AND-OR of the one-hot pick
  always_comb begin
    for (int k = 0; k < SUB_W; k++) begin
      for (int q = 0; q < QUEUES; q++) begin
        head_bit[k][q] = head[q][k];
      end
      pick_head[k] = |(chosen_onehot & head_bit[k]);
    end
  end
  assign pick_bits = ready[chosen_queue];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      pick_window[k] = pick_bits[pick_head + SUB_W'(k)];
    end
    for (int b = 0; b < BANKS; b++) begin
      pick_offset[b] = 3'(b) - pick_head[2:0];
      pick_bank[b] = {1'b0, pick_offset[b]} < pick_reach;
    end
  end

  // A take of the picked queue in this cycle moves its head before the issue is
  // decided: a normal take by up to window_limit, the limit of the pick that it
  // issues, and a bypass by one. Read that many slots further than the limit of
  // this pick, which the take in flight may have been decided under another.
  assign pick_follows = (issue_valid && issue_queue == chosen_queue) || (s7_valid && s7_is_head && s7_queue == chosen_queue);
  assign pick_reach = pick_follows ? {1'b0, window_limit} + {1'b0, limit} : {1'b0, limit};

  // A record write delays the pick only when it writes a bank that the pick
  // reads, or a slot of the picked queue, whose window would then be stale.
  assign clash = cand_valid && (pick_bank[cand_bank] || cand_queue == chosen_queue);
  assign issue_normal = chosen_valid && !clash;

  // address the slots
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        slot_ce[b] <= 1'b0;
        slot_we[b] <= 1'b0;
      end else begin
        slot_ce[b] <= (cand_valid && cand_bank == 3'(b)) || (issue_normal && pick_bank[b]);
        slot_we[b] <= cand_valid && cand_bank == 3'(b);
      end
      if (cand_valid && cand_bank == 3'(b)) begin
        slot_addr[b] <= {cand_queue, cand_sub[4:3]};
      end else begin
        slot_addr[b] <= {chosen_queue, 2'((pick_head + SUB_W'(pick_offset[b])) >> 3)};
      end
    end
  end

  // register the write and the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      s7_valid <= cand_valid;
      issue_valid <= issue_normal;
    end
  end

  always_ff @(posedge clk) begin
    s7_record <= cand_record;
    s7_queue <= cand_queue;
    s7_sub <= cand_sub;
    s7_is_head <= cand_sub == cand_head;
    issue_queue <= chosen_queue;
    issue_start <= pick_head;
    window <= pick_window;
    window_limit <= limit;
  end

  // slot banks
  for (genvar b = 0; b < BANKS; b++) begin : slot
    hrq_sram_256x128 u_slot (
      .clk   (clk),
      .ce    (slot_ce[b]),
      .we    (slot_we[b]),
      .addr  (slot_addr[b]),
      .wdata (s7_record),
      .rdata (slot_rdata[b])
    );

    assign slot_rdata_flat[128*b +: 128] = slot_rdata[b];
  end

  // The head and window seen at issue are a cycle old. A take of the same queue
  // at the last edge started at that head, so move both past it, and a set at
  // the last edge may have made the new head ready.
  assign issue_stale = last_commit_valid && last_commit_queue == issue_queue;
  assign issue_head = issue_stale ? last_commit_head : issue_start;
  assign issue_window = issue_stale ? 5'(window >> last_commit_count) : window[4:0];
  assign issue_head_set = last_set_valid && last_set_queue == issue_queue && last_set_sub == issue_head;
  assign issue_empty = issue_valid && !issue_window[0] && !issue_head_set;

  hrq_coalescer u_coalescer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_ready        (head_ready),
    .chosen_valid      (chosen_valid),
    .chosen_queue      (chosen_queue),
    .chosen_onehot     (chosen_onehot),
    .s7_valid          (s7_valid),
    .s7_is_head        (s7_is_head),
    .s7_queue          (s7_queue),
    .s7_sub            (s7_sub),
    .s7_record         (s7_record),
    .issue_valid       (issue_valid),
    .issue_queue       (issue_queue),
    .issue_start       (issue_head),
    .window            (issue_window),
    .window_limit      (window_limit),
    .slot_rdata        (slot_rdata_flat),
    .commit_valid      (commit_valid),
    .commit_bypass     (commit_bypass),
    .commit_queue      (commit_queue),
    .commit_start      (commit_start),
    .commit_count      (commit_count),
    .commit_next_ready (commit_next_ready),
    .retire_valid      (retire_valid),
    .retire_queue      (retire_queue),
    .retire_count      (retire_count),
    .cqe_valid         (cqe_valid),
    .cqe_ready         (cqe_ready),
    .cqe_queue         (cqe_queue),
    .cqe_count         (cqe_count),
    .cqe_data          (cqe_data),
    .spare_valid       (spare_valid),
    .spare_queue       (spare_queue)
  );

  // A record that was not taken straight away becomes ready in its slot.
  assign set_valid = s7_valid && !(commit_valid && commit_bypass);
  assign commit_head = commit_start + SUB_W'(commit_count);

  always_comb begin
    set_is_head = s7_is_head;
    if (last_commit_valid && last_commit_queue == s7_queue) begin
      set_is_head = s7_sub == last_commit_head;
    end
  end

  // A bypass does not read the slot after its record, so its queue is marked
  // ready and cleared again by the first pick that finds the head empty.
  assign new_head_ready = commit_bypass
                       || commit_next_ready
                       || (last_set_valid && last_set_queue == commit_queue && last_set_sub == commit_head);

  // The reset clears every ready bit through the take mask, because every queue gate is open then.
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      logic [SUB_W-1:0] distance;
      distance = SUB_W'(p) - commit_start;
      clear_mask[p] = rst || (commit_valid && distance < SUB_W'(commit_count));
      set_mask[p] = s7_sub == SUB_W'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_commit_valid <= 1'b0;
      last_set_valid <= 1'b0;
    end else begin
      last_commit_valid <= commit_valid;
      last_set_valid <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_commit_queue <= commit_queue;
    last_commit_head <= commit_head;
    last_commit_count <= commit_count;
    last_set_queue <= s7_queue;
    last_set_sub <= s7_sub;
  end

  // Keep each queue's ready bits behind its own clock gate. A take and a set
  // of one queue never fall in one cycle.
  for (genvar q = 0; q < QUEUES; q++) begin : queue
    logic             queue_clk;
    logic             take;
    logic             set;
    logic [SLOTS-1:0] bits;

    assign take = commit_valid && commit_queue == QUEUE_W'(q);
    assign set = set_valid && !rst && s7_queue == QUEUE_W'(q);

    hrq_clock_gate u_gate (
      .clk     (clk),
      .enable  (take || set),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (set) begin
        bits <= bits | set_mask;
      end else begin
        bits <= bits & ~clear_mask;
      end
    end

    assign ready[q] = bits;

    always_ff @(posedge clk) begin
      if (rst) begin
        head[q] <= '0;
        head_ready[q] <= 1'b0;
      end else if (take) begin
        head[q] <= commit_head;
        head_ready[q] <= new_head_ready;
      end else if (set && set_is_head) begin
        head_ready[q] <= 1'b1;
      end else if (issue_empty && issue_queue == QUEUE_W'(q)) begin
        head_ready[q] <= 1'b0;
      end
    end
  end

  // check the write port rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(commit_valid && set_valid && commit_queue == s7_queue))
        else $error("take and set of one queue in one cycle");
      assert (!(set_valid && ready[s7_queue][s7_sub]))
        else $error("record written to a slot that is already ready");
    end
  end

endmodule
