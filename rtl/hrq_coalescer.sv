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
  output logic [511:0]       cqe_data
);

  logic [QUEUE_W-1:0] rr_next;
  logic               pick_valid;
  logic [QUEUE_W-1:0] pick;

  logic               allowed;
  logic               bypass_go;
  logic               normal_go;
  logic [2:0]         run;
  logic               last_commit;

  logic               assemble;
  logic               assemble_bypass;
  logic [2:0]         assemble_start;
  logic [2:0]         assemble_count;
  logic [QUEUE_W-1:0] assemble_queue;

  logic               first_clk;
  logic               rest_clk;
  logic               first_enable;
  logic [127:0]       first_record;
  logic [127:0]       first_slot;
  logic [383:0]       rest_slots;
  logic [127:0]       bank_record [BANKS];

  // pick a queue with a ready head, round robin
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (head_ready[q]) begin
        pick_valid = 1'b1;
        pick = QUEUE_W'(q);
      end
    end
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (head_ready[q] && QUEUE_W'(q) >= rr_next) begin
        pick = QUEUE_W'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
      chosen_queue <= '0;
      rr_next <= '0;
    end else begin
      chosen_valid <= pick_valid;
      chosen_queue <= pick;
      if (commit_valid && !commit_bypass) begin
        rr_next <= commit_queue + QUEUE_W'(1);
      end
    end
  end

  // Take at most one entry every two cycles, and only when the entry register
  // is sure to be free when the slot data arrive.
  assign allowed = !last_commit && (!cqe_valid || cqe_ready);
  assign bypass_go = s7_valid && s7_is_head;
  assign normal_go = issue_valid && window[0];

  // count the run of ready records
  always_comb begin
    if (bypass_go) begin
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
    end else begin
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
    end
    if (run > window_limit) begin
      run = window_limit;
    end
  end

  assign commit_valid = allowed && (bypass_go || normal_go);
  assign commit_bypass = bypass_go;
  assign commit_queue = bypass_go ? s7_queue : issue_queue;
  assign commit_start = bypass_go ? s7_sub : issue_start;
  assign commit_count = run;
  assign commit_next_ready = window[run];

  // record the take for the entry register and for retire
  always_ff @(posedge clk) begin
    if (rst) begin
      last_commit <= 1'b0;
      assemble <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      last_commit <= commit_valid;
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

  // Mark every packed record valid with phase 0.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_record[b] = slot_rdata[128*b +: 128];
      bank_record[b][RC_VALID] = 1'b1;
      bank_record[b][RC_PHASE] = 1'b0;
    end
    first_record = assemble ? bank_record[assemble_start] : s7_record;
    first_record[RC_VALID] = 1'b1;
    first_record[RC_PHASE] = 1'b0;
  end

  // Load record 0 at the take when it bypasses the slot, and the rest when the
  // slot data arrive one cycle later.
  assign first_enable = (commit_valid && commit_bypass) || (assemble && !assemble_bypass);

  hrq_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  hrq_clock_gate u_rest_gate (
    .clk     (clk),
    .enable  (assemble),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (rest_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slot <= first_record;
  end

  always_ff @(posedge rest_clk) begin
    for (int k = 1; k < COALESCE_MAX; k++) begin
      if (3'(k) < assemble_count) begin
        rest_slots[128*(k-1) +: 128] <= bank_record[assemble_start + 3'(k)];
      end else begin
        rest_slots[128*(k-1) +: 128] <= '0;
      end
    end
  end

  assign cqe_data = {rest_slots, first_slot};

  // hand the entry to the coalescing buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      cqe_valid <= 1'b0;
    end else if (assemble) begin
      cqe_valid <= 1'b1;
    end else if (cqe_ready) begin
      cqe_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (assemble) begin
      cqe_queue <= assemble_queue;
      cqe_count <= assemble_count;
    end
  end

  // check the entry register
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(assemble && cqe_valid))
        else $error("slot data arrived while the entry register was full");
      assert (!(bypass_go && issue_valid))
        else $error("bypass and picked queue issued together");
    end
  end

endmodule
