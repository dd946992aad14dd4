// Coalescer

module hrq_coalescer
  import hrq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [QUEUES-1:0]  head_ready,
  output logic               chosen_valid,
  output logic [QUEUE_W-1:0] chosen_queue,
  output logic [QUEUES-1:0]  chosen_onehot,

  input  logic               s7_valid,
  input  logic               s7_is_head,
  input  logic [QUEUE_W-1:0] s7_queue,
  input  logic [SUB_W-1:0]   s7_sub,
  input  logic [127:0]       s7_record,

  input  logic               issue_valid,
  input  logic [QUEUE_W-1:0] issue_queue,
  input  logic [SUB_W-1:0]   issue_start,
  input  logic [4:0]         window,
  input  logic [2:0]         window_limit,

  input  logic [1023:0]      slot_rdata,

  output logic               commit_valid,
  output logic               commit_bypass,
  output logic [QUEUE_W-1:0] commit_queue,
  output logic [SUB_W-1:0]   commit_start,
  output logic [2:0]         commit_count,
  output logic               commit_next_ready,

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

  logic [QUEUES-1:0]  rr_mask;
  logic [QUEUES-1:0]  masked_ready;
  logic [QUEUES-1:0]  pick_from;
  logic               pick_valid;
  logic [QUEUE_W-1:0] pick;
  logic [QUEUES-1:0]  tree_any [QUEUE_W+1];
  logic [QUEUE_W-1:0] tree_index [QUEUE_W+1][QUEUES];

  logic               pop;
  logic [1:0]         held;
  logic               allowed;
  logic               bypass_go;
  logic               normal_go;
  logic [2:0]         run;

  logic               assemble;
  logic               assemble_bypass;
  logic [2:0]         assemble_start;
  logic [2:0]         assemble_count;
  logic [QUEUE_W-1:0] assemble_queue;

  logic               bypass_clk;
  logic [127:0]       bypass_record;
  logic [127:0]       bank_record [BANKS];
  logic [511:0]       entry_next;

  logic               out_free;
  logic               load_out;
  logic               load_spare;
  logic               out_clk;
  logic               spare_clk;
  logic [511:0]       spare_data;
  logic [2:0]         spare_count;

  // Pick a queue with a ready head, round robin
  // The mask holds the queues after the last pick. The lowest ready queue is found by a tree of
  // pairwise choices, which keeps the 64-way pick to six levels.
  assign masked_ready = head_ready & rr_mask;
  assign pick_from = (masked_ready != '0) ? masked_ready : head_ready;
  assign pick_valid = head_ready != '0;

  always_comb begin
    for (int level = 0; level <= QUEUE_W; level++) begin
      tree_any[level] = '0;
      for (int i = 0; i < QUEUES; i++) begin
        tree_index[level][i] = '0;
      end
    end
    tree_any[0] = pick_from;
    for (int level = 1; level <= QUEUE_W; level++) begin
      for (int i = 0; i < (QUEUES >> level); i++) begin
        tree_any[level][i] = tree_any[level-1][2*i] | tree_any[level-1][2*i+1];
        if (tree_any[level-1][2*i]) begin
          tree_index[level][i] = tree_index[level-1][2*i];
        end else begin
          tree_index[level][i] = tree_index[level-1][2*i+1] | QUEUE_W'(1 << (level - 1));
        end
      end
    end
    pick = tree_index[QUEUE_W][0];
  end

  // Move the mask past a queue only when an entry of it is taken, because a pick that is not
  // taken would otherwise skip its queue, and with takes in every other cycle the mask then
  // passed over every second queue. A queue can so be picked up to three times in a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
      chosen_queue <= '0;
      rr_mask <= '1;
    end else begin
      chosen_valid <= pick_valid;
      chosen_queue <= pick;
      if (commit_valid && !commit_bypass) begin
        for (int q = 0; q < QUEUES; q++) begin
          rr_mask[q] <= QUEUE_W'(q) > issue_queue;
        end
      end
    end
  end

  // Decode the pick for the head lookup
  // Reorder selects the picked queue's head with these one-hot bits, each of which can sit beside
  // its queue's head register, so the select is not broadcast across the reorder logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_onehot <= QUEUES'(1);
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        chosen_onehot[q] <= pick == QUEUE_W'(q);
      end
    end
  end

  // Take an entry only if the entry and spare registers can hold it when its
  // slot data arrive, counting the entry now being assembled.
  // The count leaves out an entry that the buffer takes in this cycle, so that the ready bits
  // never wait on the buffer's ready, which comes from posting's read decision.
  assign pop = cqe_valid && cqe_ready;
  assign held = 2'(cqe_valid) + 2'(spare_valid) + 2'(assemble);
  assign allowed = held <= 2'd1;
  assign bypass_go = s7_valid && s7_is_head;
  assign normal_go = issue_valid && window[0];

  // count the run of ready records from the head
  always_comb begin
    run = 3'd0;
    if (window[0]) begin
      run = 3'd1;
      if (window[1]) begin
        run = 3'd2;
        if (window[2]) begin
          run = 3'd3;
          if (window[3]) begin
            run = 3'd4;
          end
        end
      end
    end
    if (run > window_limit) begin
      run = window_limit;
    end
  end

  // A record at its queue's head goes straight into an entry of its own.
  assign commit_valid = allowed && (bypass_go || normal_go);
  assign commit_bypass = bypass_go;
  assign commit_queue = bypass_go ? s7_queue : issue_queue;
  assign commit_start = bypass_go ? s7_sub : issue_start;
  assign commit_count = bypass_go ? 3'd1 : run;
  assign commit_next_ready = window[run];

  // record the take for assembly and for retire
  always_ff @(posedge clk) begin
    if (rst) begin
      assemble <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      assemble <= commit_valid;
      retire_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    assemble_bypass <= commit_bypass;
    assemble_start <= commit_start[2:0];
    assemble_count <= commit_count;
    assemble_queue <= commit_queue;
    retire_queue <= commit_queue;
    retire_count <= commit_count;
  end

  // hold the bypass record until assembly
  hrq_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (commit_valid && commit_bypass),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_record <= s7_record;
  end

  // Assemble the entry, marking every packed record valid with phase 0.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_record[b] = slot_rdata[128*b +: 128];
    end
    entry_next = '0;
    entry_next[127:0] = assemble_bypass ? bypass_record : bank_record[assemble_start];
    for (int k = 1; k < COALESCE_MAX; k++) begin
      if (!assemble_bypass && 3'(k) < assemble_count) begin
        entry_next[128*k +: 128] = bank_record[assemble_start + 3'(k)];
      end
    end
    for (int k = 0; k < COALESCE_MAX; k++) begin
      if (k == 0 || (!assemble_bypass && 3'(k) < assemble_count)) begin
        entry_next[128*k + RC_VALID] = 1'b1;
        entry_next[128*k + RC_PHASE] = 1'b0;
      end
    end
  end

  // The spare register takes an entry that arrives while the entry register waits.
  assign out_free = !cqe_valid || pop;
  assign load_out = out_free && (spare_valid || assemble);
  assign load_spare = assemble && (spare_valid || !out_free);

  hrq_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  hrq_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (load_spare),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      cqe_data <= spare_data;
      cqe_queue <= spare_queue;
      cqe_count <= spare_count;
    end else begin
      cqe_data <= entry_next;
      cqe_queue <= assemble_queue;
      cqe_count <= assemble_count;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= entry_next;
    spare_queue <= assemble_queue;
    spare_count <= assemble_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cqe_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      cqe_valid <= (cqe_valid && !pop) || load_out;
      spare_valid <= (spare_valid && !out_free) || load_spare;
    end
  end

  // check the entry registers
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(assemble && spare_valid && !out_free))
        else $error("slot data arrived while both entry registers were full");
      assert (!(bypass_go && issue_valid && normal_go && commit_queue == issue_queue))
        else $error("bypass and picked queue issued for one queue");
      assert (chosen_onehot == (QUEUES'(1) << chosen_queue))
        else $error("one-hot pick differs from the picked queue");
    end
  end

endmodule
