// Request intake

module hrq_req_intake
  import hrq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,
  input  logic               scan_en,

  input  logic               hreq_valid,
  output logic               hreq_ready,
  input  logic [255:0]       hreq_data,
  input  logic               hreq_last,
  input  logic [QUEUE_W-1:0] hreq_queue,

  input  logic               sweep_done,
  input  logic [QUEUES-1:0]  queue_enable,
  output logic               stat_request_discarded,
  output logic [QUEUES-1:0]  queue_outstanding_nz,

  input  logic               retire_valid,
  input  logic [QUEUE_W-1:0] retire_queue,
  input  logic [2:0]         retire_count,

  input  logic               pop_valid,
  output logic               pop_ready,
  input  logic [OXID_W-1:0]  pop_oxid,

  output logic               qst_re,
  output logic [QUEUE_W-1:0] qst_raddr,
  input  logic [63:0]        qst_rdata,

  input  logic               qst_rd_req,
  input  logic               qst_rd_sel,
  input  logic [QUEUE_W-1:0] qst_rd_row,
  output logic               qst_rd_gnt,
  output logic               qst_rd_data_valid,
  output logic [63:0]        qst_rd_data,

  output logic               init_valid,
  output logic [OXID_W-1:0]  init_oxid,
  output logic [127:0]       init_ctx,
  input  logic [BANKS-1:0]   init_ready,

  output logic               err_valid,
  input  logic               err_ready,
  output logic [127:0]       err_record,

  output logic               xs_valid,
  input  logic               xs_ready,
  output logic [127:0]       xs_data
);

  // Beat 1 staging word keeps D_ID and the entry's own fields in its reserved bits
  localparam int SG_QUEUE_LO = 24;
  localparam int SG_SUB_LO = 30;
  localparam int SG_ERROR = 35;
  localparam int SG_USED_W = 36;
  localparam int PENDING_W = RQ0_USED_W + SG_USED_W;
  localparam int CAPTURE_W = 256 + 1 + QUEUE_W;

  logic                 capture_rst;
  logic                 capture_ready;
  logic                 beat_valid;
  logic                 beat_take;
  logic [255:0]         beat_data;
  logic                 beat_last;
  logic [QUEUE_W-1:0]   beat_queue;
  logic                 beat_odd;
  logic [7:0]           beat_group;
  logic [1:0]           beat_mid;

  logic                 beat_gclk;
  logic                 d_valid;
  logic                 d_odd;
  logic                 d_fresh;
  logic [255:0]         d_data;
  logic                 d_last;
  logic [QUEUE_W-1:0]   d_queue;
  logic [7:0]           d_group;
  logic [1:0]           d_mid;
  logic                 d_reserved;
  logic                 d_advance;

  logic [QUEUE_W-1:0]   entry_queue;
  logic                 entry_error0;
  logic                 entry_error;
  logic                 lookup_enable;
  logic                 lookup_full;
  logic [SUB_W-1:0]     lookup_sub;
  logic                 discard;
  logic                 accept;

  logic [5:0]           outstanding [QUEUES];
  logic [SUB_W-1:0]     next_sub [QUEUES];
  logic                 retire_seen;
  logic [QUEUE_W-1:0]   retire_seen_queue;
  logic [2:0]           retire_seen_count;

  logic [5:0]           write_pointer;
  logic [5:0]           read_pointer;
  logic [6:0]           stage_count;
  logic                 stage_room;
  logic                 stage0_write;
  logic                 stage1_write;
  logic                 read_second;
  logic                 read0;
  logic                 read1;
  logic                 read0_pending;
  logic                 read1_pending;
  logic                 stage0_ce;
  logic                 stage1_ce;
  logic [5:0]           stage0_addr;
  logic [5:0]           stage1_addr;
  logic [255:0]         stage1_wdata;
  // Only the used fields of each staging word are read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]         stage0_rdata;
  logic [255:0]         stage1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 head_gclk;
  logic [RQ0_USED_W-1:0] head_beat;

  logic                 pending_in_ready;
  logic                 pending_valid;
  logic                 pending_take;
  logic [PENDING_W-1:0] pending_data;
  logic [15:0]          pending_tag;
  logic [QUEUE_W-1:0]   pending_queue;
  logic [SUB_W-1:0]     pending_sub;
  logic                 pending_error;
  logic                 to_start;
  logic                 to_error;

  logic [1:0]           x_valid;
  logic [1:0]           x_wait;
  logic                 x_head;
  logic                 x_tail;
  logic [1:0]           x_valid_next;
  logic                 x_tail_next;
  logic                 slot_free;
  logic                 x_fire;
  logic [PENDING_W-2:0] x_entry;
  logic [33:0]          x_qst;
  logic [15:0]          x_tag;
  logic [7:0]           x_command;
  logic [7:0]           x_attributes;
  logic [31:0]          x_length;
  logic [23:0]          x_did;
  logic [QUEUE_W-1:0]   x_queue;
  logic [SUB_W-1:0]     x_sub;
  logic [23:0]          x_sid;
  logic [7:0]           x_csctl;
  logic [1:0]           x_port;
  logic [127:0]         start_word;

  logic                 start_in_ready;
  logic                 start_valid;
  logic [127:0]         start_data;
  logic                 xs_load;

  logic                 error_gclk;

  // Capture at the pins
  assign capture_rst = rst | !sweep_done;

  hrq_skid #(
    .WIDTH (CAPTURE_W)
  ) u_capture (
    .clk       (clk),
    .rst       (capture_rst),
    .scan_en   (scan_en),
    .in_valid  (hreq_valid),
    .in_ready  (capture_ready),
    .in_data   ({hreq_queue, hreq_last, hreq_data}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  ({beat_queue, beat_last, beat_data})
  );

  assign hreq_ready = capture_ready & !port_rst;

  // Count beats so framing does not depend on hreq_last
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_odd <= 1'b0;
    end else if (beat_take) begin
      beat_odd <= !beat_odd;
    end
  end

  // Reduce the reserved bits in groups before the beat register
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      beat_group[g] = |beat_data[64 + 24*g +: 24];
    end
    beat_mid[0] = |beat_data[43:24];
    beat_mid[1] = |beat_data[63:44];
  end

  // Beat register next to the staging RAMs
  // Count the entry whose beat 1 is in the beat register, since it may be accepted in this cycle.
  assign stage_room = (stage_count + {6'd0, d_valid & d_odd}) < 7'(STAGE_ENTRIES);
  assign d_advance = !d_valid | !d_odd | discard | accept;
  assign beat_take = beat_valid & d_advance & (beat_odd | stage_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_odd <= 1'b0;
      d_fresh <= 1'b0;
    end else begin
      d_fresh <= beat_take;
      if (beat_take) begin
        d_valid <= 1'b1;
        d_odd <= beat_odd;
      end else if (d_advance) begin
        d_valid <= 1'b0;
      end
    end
  end

  hrq_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_take),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    d_data <= beat_data;
    d_last <= beat_last;
    d_queue <= beat_queue;
    d_group <= beat_group;
    d_mid <= beat_mid;
  end

  assign d_reserved = (|d_group) | (d_odd & (|d_mid));

  // Entry fields kept from beat 0
  always_ff @(posedge clk) begin
    if (beat_take & !beat_odd) begin
      entry_queue <= beat_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid & !d_odd) begin
      entry_error0 <= d_reserved | d_last;
    end
  end

  assign entry_error = entry_error0 | d_reserved | !d_last | (d_queue != entry_queue);

  // Look up the entry's queue one cycle ahead of the decision
  always_ff @(posedge clk) begin
    lookup_enable <= queue_enable[entry_queue];
    lookup_full <= outstanding[entry_queue][5];
    lookup_sub <= next_sub[entry_queue];
  end

  // Decide on beat 1
  assign discard = d_valid & d_odd & !lookup_enable;
  assign accept = d_valid & d_odd & lookup_enable & !lookup_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_request_discarded <= 1'b0;
    end else begin
      stat_request_discarded <= discard;
    end
  end

  // Register the retire input
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_seen <= 1'b0;
    end else begin
      retire_seen <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_seen_queue <= retire_queue;
    retire_seen_count <= retire_count;
  end

  // Submission numbers and outstanding counts
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        outstanding[q] <= 6'd0;
        next_sub[q] <= '0;
      end else begin
        outstanding[q] <= outstanding[q] + {5'd0, accept & (entry_queue == q[QUEUE_W-1:0])} - ((retire_seen & (retire_seen_queue == q[QUEUE_W-1:0])) ? {3'd0, retire_seen_count} : 6'd0);
        if (accept & (entry_queue == q[QUEUE_W-1:0])) begin
          next_sub[q] <= next_sub[q] + 1'b1;
        end
      end
    end
  end

  // Count a request as outstanding from the cycle of its acceptance, which can
  // be the first cycle that its queue reads as disabled
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_outstanding_nz[q] = (outstanding[q] != 6'd0) | (accept & (entry_queue == QUEUE_W'(q)));
    end
  end

  // Staging RAM ports, writes before reads
  assign stage0_write = d_fresh & d_valid & !d_odd;
  assign stage1_write = d_fresh & d_valid & d_odd;

  // Admit a beat 1 read only when the pending buffer will have room for its data.
  assign read0 = !read_second & (stage_count != 7'd0) & !stage0_write;
  assign read1 = read_second & !stage1_write & (read1_pending ? !pending_valid : pending_in_ready);

  assign stage0_ce = stage0_write | read0;
  assign stage1_ce = stage1_write | read1;
  assign stage0_addr = stage0_write ? write_pointer : read_pointer;
  assign stage1_addr = stage1_write ? write_pointer : read_pointer;

  always_comb begin
    stage1_wdata = '0;
    stage1_wdata[RQ1_USED_W-1:0] = d_data[RQ1_USED_W-1:0];
    stage1_wdata[SG_QUEUE_LO +: QUEUE_W] = entry_queue;
    stage1_wdata[SG_SUB_LO +: SUB_W] = lookup_sub;
    stage1_wdata[SG_ERROR] = entry_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stage_count <= 7'd0;
      read_second <= 1'b0;
      read0_pending <= 1'b0;
      read1_pending <= 1'b0;
    end else begin
      read0_pending <= read0;
      read1_pending <= read1;
      if (accept) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read1) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stage_count <= stage_count + {6'd0, accept} - {6'd0, read1};
      if (read0) begin
        read_second <= 1'b1;
      end else if (read1) begin
        read_second <= 1'b0;
      end
    end
  end

  hrq_sram_64x256 u_stage0 (
    .clk   (clk),
    .ce    (stage0_ce),
    .we    (stage0_write),
    .addr  (stage0_addr),
    .wdata (d_data),
    .rdata (stage0_rdata)
  );

  hrq_sram_64x256 u_stage1 (
    .clk   (clk),
    .ce    (stage1_ce),
    .we    (stage1_write),
    .addr  (stage1_addr),
    .wdata (stage1_wdata),
    .rdata (stage1_rdata)
  );

  // Hold the used half of beat 0 until beat 1 is read
  hrq_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (read0_pending),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_beat <= stage0_rdata[RQ0_USED_W-1:0];
  end

  // Entries read from staging
  hrq_skid #(
    .WIDTH (PENDING_W)
  ) u_pending (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (read1_pending),
    .in_ready  (pending_in_ready),
    .in_data   ({stage1_rdata[SG_USED_W-1:0], head_beat}),
    .out_valid (pending_valid),
    .out_ready (pending_take),
    .out_data  (pending_data)
  );

  assign pending_tag = pending_data[RQ0_TAG_LO +: 16];
  assign pending_queue = pending_data[RQ0_USED_W + SG_QUEUE_LO +: QUEUE_W];
  assign pending_sub = pending_data[RQ0_USED_W + SG_SUB_LO +: SUB_W];
  assign pending_error = pending_data[RQ0_USED_W + SG_ERROR];

  // Start an entry only into a free slot, so the queue state read does not wait
  // for the exchange start of the entry ahead. The slot's free flag is a register of its own,
  // so the take of the pending entry does not wait on the slot registers across the block.
  assign to_start = pending_valid & !pending_error & slot_free;
  assign to_error = pending_valid & pending_error & (!err_valid | err_ready);
  assign pending_take = to_start | to_error;

  // Queue state 0 read port, shared with the bridge
  assign qst_rd_gnt = qst_rd_req & !qst_rd_sel & !to_start;
  assign qst_re = to_start | qst_rd_gnt;
  assign qst_raddr = to_start ? pending_queue : qst_rd_row;
  assign qst_rd_data = qst_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      qst_rd_data_valid <= 1'b0;
    end else begin
      qst_rd_data_valid <= qst_rd_gnt;
    end
  end

  // Open the exchanges in order from two slots, once each queue state row is back
  always_comb begin
    x_valid_next = x_valid;
    for (int i = 0; i < 2; i++) begin
      if (to_start & (x_tail == i[0])) begin
        x_valid_next[i] = 1'b1;
      end else if (x_fire & (x_head == i[0])) begin
        x_valid_next[i] = 1'b0;
      end
    end
    x_tail_next = x_tail ^ to_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 2'b00;
      x_wait <= 2'b00;
      x_head <= 1'b0;
      x_tail <= 1'b0;
      slot_free <= 1'b1;
    end else begin
      for (int i = 0; i < 2; i++) begin
        x_wait[i] <= to_start & (x_tail == i[0]);
      end
      x_valid <= x_valid_next;
      x_tail <= x_tail_next;
      slot_free <= !x_valid_next[x_tail_next];
      if (x_fire) begin
        x_head <= !x_head;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : slot
    logic                 slot_clk;
    logic [PENDING_W-2:0] stored_entry;
    logic [33:0]          stored_qst;

    hrq_clock_gate u_open_gate (
      .clk     (clk),
      .enable  (to_start & (x_tail == index)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_entry <= pending_data[PENDING_W-2:0];
    end

    always_ff @(posedge clk) begin
      if (x_wait[index]) begin
        stored_qst <= qst_rdata[33:0];
      end
    end
  end

  assign x_entry = x_head ? slot[1].stored_entry : slot[0].stored_entry;
  assign x_qst = x_head ? slot[1].stored_qst : slot[0].stored_qst;

  assign x_tag = x_entry[RQ0_TAG_LO +: 16];
  assign x_command = x_entry[RQ0_CMD_LO +: 8];
  assign x_attributes = x_entry[RQ0_ATTR_LO +: 8];
  assign x_length = x_entry[RQ0_LEN_LO +: 32];
  assign x_did = x_entry[RQ0_USED_W + RQ1_DID_LO +: 24];
  assign x_queue = x_entry[RQ0_USED_W + SG_QUEUE_LO +: QUEUE_W];
  assign x_sub = x_entry[RQ0_USED_W + SG_SUB_LO +: SUB_W];
  assign x_sid = x_qst[QS0_SID_LO +: 24];
  assign x_csctl = x_qst[QS0_CSCTL_LO +: 8];
  assign x_port = x_qst[QS0_PORT_LO +: 2];

  assign x_fire = x_valid[x_head] & !x_wait[x_head] & pop_valid & init_ready[pop_oxid[2:0]] & start_in_ready;
  assign pop_ready = x_fire;

  // Initial context word
  assign init_valid = x_fire;
  assign init_oxid = pop_oxid;

  always_comb begin
    init_ctx = '0;
    init_ctx[CX_SID_LO +: 24] = x_sid;
    init_ctx[CX_DID_LO +: 24] = x_did;
    init_ctx[CX_REUSE_LO +: REUSE_W] = pop_oxid[OXID_W-1 -: REUSE_W];
    init_ctx[CX_RXID_LO +: 16] = 16'hFFFF;
    init_ctx[CX_TAG_LO +: 16] = x_tag;
    init_ctx[CX_QUEUE_LO +: QUEUE_W] = x_queue;
    init_ctx[CX_SUB_LO +: SUB_W] = x_sub;
    init_ctx[CX_STATE_LO +: 2] = STATE_OPEN;
  end

  // Exchange start word
  always_comb begin
    start_word = '0;
    start_word[XS_OXID_LO +: OXID_W] = pop_oxid;
    start_word[XS_SID_LO +: 24] = x_sid;
    start_word[XS_DID_LO +: 24] = x_did;
    start_word[XS_CMD_LO +: 8] = x_command;
    start_word[XS_CSCTL_LO +: 8] = x_csctl;
    start_word[XS_LEN_LO +: 32] = x_length;
    start_word[XS_PORT_LO +: 2] = x_port;
    start_word[XS_QUEUE_LO +: QUEUE_W] = x_queue;
    start_word[XS_ATTR_LO +: 8] = x_attributes;
  end

  hrq_skid #(
    .WIDTH (128)
  ) u_start (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (x_fire),
    .in_ready  (start_in_ready),
    .in_data   (start_word),
    .out_valid (start_valid),
    .out_ready (xs_load),
    .out_data  (start_data)
  );

  // Exchange start output register, loaded straight from xs_ready
  assign xs_load = !xs_valid | xs_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      xs_valid <= 1'b0;
    end else if (xs_load) begin
      xs_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (xs_load) begin
      xs_data <= start_data;
    end
  end

  // Error record of a request that opens no exchange
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else if (to_error) begin
      err_valid <= 1'b1;
    end else if (err_ready) begin
      err_valid <= 1'b0;
    end
  end

  hrq_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (to_error),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (error_gclk)
  );

  always_ff @(posedge error_gclk) begin
    err_record <= '0;
    err_record[RC_TAG_LO +: 16] <= pending_tag;
    err_record[RC_CODE_LO +: 8] <= COMP_RESERVED;
    err_record[RC_SUB_LO +: SUB_W] <= pending_sub;
    err_record[RC_QUEUE_LO +: QUEUE_W] <= pending_queue;
    err_record[RC_VALID] <= 1'b1;
  end

  // Checks
  // Hold the checks off until the first reset has reached the flops. The flag
  // starts at 0 because a two-state simulator gives an uninitialized flop a
  // random value, and synthesis removes it with the checks.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen & !rst) begin
      assert (!(retire_seen & (outstanding[retire_seen_queue] < {3'd0, retire_seen_count}))) else $error("retire below zero outstanding");
      assert (!(init_valid & !init_ready[init_oxid[2:0]])) else $error("initial context write without room");
      assert (slot_free == !x_valid[x_tail]) else $error("slot free flag differs from the slot state");
    end
  end

endmodule
