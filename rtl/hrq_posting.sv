// Response posting

module hrq_posting
  import hrq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_rst,
  input  logic                      scan_en,

  input  logic                      head_valid,
  input  logic [QUEUE_W-1:0]        head_queue,
  input  logic [2:0]                head_count,
  output logic                      head_take,
  output logic                      read_request,
  input  logic [511:0]              read_data,
  output logic                      release_entry,
  input  logic                      write_done,
  input  logic [QUEUE_W-1:0]        write_queue,

  output logic                      qst_re,
  output logic [QUEUE_W-1:0]        qst_raddr,
  input  logic [63:0]               qst_rdata,
  input  logic                      qst_rd_req,
  input  logic                      qst_rd_sel,
  input  logic [QUEUE_W-1:0]        qst_rd_row,
  output logic                      qst_rd_gnt,
  output logic                      qst_rd_data_valid,
  output logic [63:0]               qst_rd_data,

  input  logic [QUEUES-1:0]         queue_enable,
  input  logic [QUEUES*QUEUE_W-1:0] cfg_qvec,

  output logic                      post_awvalid,
  input  logic                      post_awready,
  output logic [63:0]               post_awaddr,
  output logic [7:0]                post_awlen,
  output logic                      post_wvalid,
  input  logic                      post_wready,
  output logic [255:0]              post_wdata,
  output logic                      post_wlast,
  input  logic                      post_bvalid,
  output logic                      post_bready,
  input  logic [1:0]                post_bresp,

  output logic                      ack_valid,
  output logic [QUEUE_W-1:0]        ack_vector,
  output logic [2:0]                ack_count,

  output logic                      stat_response_discarded,
  output logic                      stat_bresp_error,
  output logic [QUEUES-1:0]         queue_posting_nz
);

  localparam int DECISIONS = 8;
  localparam int BURSTS = 32;
  localparam int BURST_W = $clog2(BURSTS);
  localparam int ADDR_W = QS1_BASE_W;
  localparam int TAIL_W = 12;
  localparam int PENDING_W = 7;

  // Decision stage
  logic               l_valid;
  logic [QUEUE_W-1:0] l_queue;
  logic [2:0]         l_count;
  logic               l_enabled;
  logic [QUEUE_W-1:0] l_vector;
  logic               l_room;
  logic               l_credit;
  logic               l_discard;
  logic               l_issue;
  logic [2:0]         in_flight;
  logic               bridge_grant;

  // Queue state read, data and address stages
  logic               r_valid;
  logic [QUEUE_W-1:0] r_queue;
  logic [2:0]         r_slot;
  logic               d_valid;
  logic [QUEUE_W-1:0] d_queue;
  logic [2:0]         d_slot;
  logic               x_valid;
  logic [QUEUE_W-1:0] x_queue;
  logic [2:0]         x_slot;
  logic [ADDR_W-1:0]  x_base;
  logic [3:0]         x_size;
  logic [TAIL_W-1:0]  x_tail;
  logic               x_phase;
  logic [3:0]         x_size_clamped;
  logic [TAIL_W-1:0]  x_mask;
  logic               x_wrap;
  logic [TAIL_W-1:0]  x_tail_next;
  logic [ADDR_W-1:0]  x_address;

  // Per-queue ring position
  logic [TAIL_W-1:0]  tail [QUEUES];
  logic               phase [QUEUES];
  logic [QUEUES-1:0]  tail_busy;

  // Address queue ahead of the AW register
  logic               aw_load;
  logic               aw_fill;
  logic [1:0]         aq_count;
  logic [ADDR_W-1:0]  aq_address0;
  logic [ADDR_W-1:0]  aq_address1;
  logic [ADDR_W-1:0]  aw_address;
  logic [3:0]         aw_ahead;

  // Decisions in entry order
  logic [3:0]         decision_write;
  logic [3:0]         decision_read;
  logic [3:0]         decision_used;
  logic               decision_discard [DECISIONS];
  logic               decision_phase [DECISIONS];
  logic               decision_head_discard;
  logic               decision_head_phase;

  // Data read and write beats
  logic               data_wait;
  logic               accept;
  logic               arrive;
  logic [255:0]       beat0;
  logic [255:0]       beat1;
  logic               w_load;
  logic               w_pop;
  logic [1:0]         hold_count;
  logic               hold0_last;
  logic [255:0]       hold0_data;
  logic [255:0]       hold1_data;
  logic               hold0_load;
  logic               hold1_load;
  logic               hold0_take_hold1;
  logic               hold0_take_beat1;
  logic               w_gclk;
  logic               hold0_gclk;
  logic               hold1_gclk;

  // Outstanding bursts
  logic [BURST_W:0]   burst_write;
  logic [BURST_W:0]   burst_read;
  logic [BURST_W:0]   burst_used;
  logic [QUEUE_W-1:0] burst_queue [BURSTS];
  logic [QUEUE_W-1:0] burst_vector [BURSTS];
  logic [2:0]         burst_count [BURSTS];
  logic               bready_reg;
  logic               b_valid_pin;
  logic               b_ready_pin;
  logic [1:0]         b_resp_pin;
  logic               b_take;

  // Pending entries per queue
  logic               inc_valid;
  logic [QUEUE_W-1:0] inc_queue;
  logic               discard_valid;
  logic [QUEUE_W-1:0] discard_queue;
  logic               done_valid;
  logic [QUEUE_W-1:0] done_queue;
  logic [PENDING_W-1:0] pending [QUEUES];

  // Load the decision stage from the buffer head
  // The stage loads only while it is empty. An issue cannot follow another in the next cycle
  // anyway, so taking the head in the cycle after an issue keeps one entry every two cycles, and
  // the take depends on registers alone.
  assign head_take = head_valid & !l_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end else if (head_take) begin
      l_valid <= 1'b1;
    end else if (l_discard | l_issue) begin
      l_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      l_queue <= head_queue;
      l_count <= head_count;
      l_vector <= cfg_qvec[head_queue*QUEUE_W +: QUEUE_W];
    end
  end

  // Check the enable before any queue state read
  // The enable is sampled into a register every cycle, so the decision sees it one cycle late
  // and the 64-way select stays out of the path into the load enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      l_enabled <= 1'b0;
    end else if (head_take) begin
      l_enabled <= queue_enable[head_queue];
    end else begin
      l_enabled <= queue_enable[l_queue];
    end
  end
  assign decision_used = decision_write - decision_read;
  assign burst_used = burst_write - burst_read;
  assign l_room = decision_used != 4'(DECISIONS);

  // Admit an entry only while the AW register and its queue have room for every entry in flight
  assign in_flight = 3'(r_valid) + 3'(d_valid) + 3'(x_valid) + 3'(aq_count) + 3'(post_awvalid);
  assign l_credit = (in_flight <= 3'd2) & !r_valid & (burst_used != (BURST_W+1)'(BURSTS));

  assign l_discard = l_valid & !l_enabled & l_room;
  assign l_issue = l_valid & l_enabled & l_room & l_credit;

  // Share the queue state 1 read port with the bridge
  assign bridge_grant = qst_rd_req & qst_rd_sel & !qst_rd_gnt & !l_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      qst_re <= 1'b0;
      qst_rd_gnt <= 1'b0;
      qst_rd_data_valid <= 1'b0;
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      qst_re <= l_issue | bridge_grant;
      qst_rd_gnt <= bridge_grant;
      qst_rd_data_valid <= qst_rd_gnt;
      r_valid <= l_issue;
      d_valid <= r_valid;
      x_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l_issue) begin
      qst_raddr <= l_queue;
    end else if (bridge_grant) begin
      qst_raddr <= qst_rd_row;
    end
  end

  assign qst_rd_data = qst_rdata;

  always_ff @(posedge clk) begin
    r_queue <= l_queue;
    r_slot <= decision_write[2:0];
    d_queue <= r_queue;
    d_slot <= r_slot;
  end

  // Capture the ring base and size with the queue's tail and phase
  always_ff @(posedge clk) begin
    if (d_valid) begin
      x_queue <= d_queue;
      x_slot <= d_slot;
      x_base <= qst_rdata[QS1_BASE_LO +: ADDR_W];
      x_size <= qst_rdata[QS1_SIZE_LO +: 4];
      x_tail <= tail[d_queue];
      x_phase <= phase[d_queue];
    end
  end

  // Form the entry address and the next tail
  assign x_size_clamped = (x_size > 4'd11) ? 4'd11 : x_size;

  always_comb begin
    for (int i = 0; i < TAIL_W; i++) begin
      x_mask[i] = 4'(i) <= x_size_clamped;
    end
  end

  assign x_wrap = (x_tail & x_mask) == x_mask;
  assign x_tail_next = x_wrap ? '0 : ((x_tail + 1'b1) & x_mask);
  assign x_address = x_base + ADDR_W'(x_tail);

  // Hold the tail at 0 and the phase at 1 while the queue is disabled. An entry
  // that passed its enable check keeps the tail until it has taken its address,
  // because presetn can clear the enable while the entry is still in flight. The
  // decision register counts while its enable check holds, since the entry can
  // issue in the cycle when the enable falls.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      tail_busy[q] = (l_valid & l_enabled & (l_queue == QUEUE_W'(q))) | (r_valid & (r_queue == QUEUE_W'(q)))
                   | (d_valid & (d_queue == QUEUE_W'(q))) | (x_valid & (x_queue == QUEUE_W'(q)));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst | (!queue_enable[q] & !tail_busy[q])) begin
        tail[q] <= '0;
        phase[q] <= 1'b1;
      end else if (x_valid & (x_queue == QUEUE_W'(q))) begin
        tail[q] <= x_tail_next;
        phase[q] <= phase[q] ^ x_wrap;
      end
    end
  end

  // AW register, loaded straight from post_awready
  assign aw_load = !post_awvalid | post_awready;
  assign aw_fill = aw_load & ((aq_count != 2'd0) | x_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      post_awvalid <= 1'b0;
    end else if (aw_load) begin
      post_awvalid <= aw_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fill) begin
      aw_address <= (aq_count != 2'd0) ? aq_address0 : x_address;
    end
  end

  assign post_awaddr = {aw_address, 6'd0};
  assign post_awlen = 8'd1;

  // Queue addresses that the AW register cannot take yet
  always_ff @(posedge clk) begin
    if (rst) begin
      aq_count <= 2'd0;
    end else begin
      aq_count <= aq_count + 2'(x_valid) - 2'(aw_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fill) begin
      if (aq_count == 2'd2) begin
        aq_address0 <= aq_address1;
      end else if ((aq_count == 2'd1) & x_valid) begin
        aq_address0 <= x_address;
      end
    end else if (x_valid & (aq_count == 2'd0)) begin
      aq_address0 <= x_address;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      if ((aw_fill & (aq_count == 2'd2)) | (!aw_fill & (aq_count == 2'd1))) begin
        aq_address1 <= x_address;
      end
    end
  end

  // Count AW loads whose data have not been read yet, so no W beat leads its AW
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ahead <= '0;
    end else begin
      aw_ahead <= aw_ahead + 4'(aw_fill) - 4'(accept);
    end
  end

  // Record each decision in entry order
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_write <= '0;
      decision_read <= '0;
    end else begin
      if (l_discard | l_issue) begin
        decision_write <= decision_write + 1'b1;
      end
      if (release_entry) begin
        decision_read <= decision_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l_discard | l_issue) begin
      decision_discard[decision_write[2:0]] <= l_discard;
    end
    if (x_valid) begin
      decision_phase[x_slot] <= x_phase;
    end
  end

  assign decision_head_discard = decision_discard[decision_read[2:0]];
  assign decision_head_phase = decision_phase[decision_read[2:0]];

  // Read an entry once its AW is out and two beats can land
  assign data_wait = (decision_used != 4'd0) & !decision_head_discard;
  assign read_request = data_wait & (aw_ahead != 4'd0) & !arrive & (hold_count != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= read_request;
    end
  end

  // Drop the read data and read the entry again when the beats have no room
  assign w_load = !post_wvalid | post_wready;
  assign accept = arrive & ((hold_count == 2'd0) | ((hold_count == 2'd1) & w_load));
  assign release_entry = accept | ((decision_used != 4'd0) & decision_head_discard);

  // Insert the phase into every valid record
  always_comb begin
    beat0 = read_data[255:0];
    beat1 = read_data[511:256];
    beat0[RC_PHASE] = read_data[RC_VALID] & decision_head_phase;
    beat0[128 + RC_PHASE] = read_data[128 + RC_VALID] & decision_head_phase;
    beat1[RC_PHASE] = read_data[256 + RC_VALID] & decision_head_phase;
    beat1[128 + RC_PHASE] = read_data[384 + RC_VALID] & decision_head_phase;
  end

  // W register, loaded straight from post_wready
  assign w_pop = w_load & ((hold_count != 2'd0) | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      post_wvalid <= 1'b0;
    end else if (w_load) begin
      post_wvalid <= w_pop;
    end
  end

  hrq_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (w_pop),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    if (hold_count != 2'd0) begin
      post_wdata <= hold0_data;
      post_wlast <= hold0_last;
    end else begin
      post_wdata <= beat0;
      post_wlast <= 1'b0;
    end
  end

  // Beat holding registers behind the W register
  assign hold0_take_hold1 = hold_count == 2'd2;
  assign hold0_take_beat1 = (hold_count == 2'd0) & w_load;
  assign hold0_load = accept | (w_load & (hold_count == 2'd2));
  assign hold1_load = accept & !((hold_count == 2'd0) & w_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count + (accept ? 2'd2 : 2'd0) - 2'(w_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (hold0_load) begin
      hold0_last <= hold0_take_hold1 | hold0_take_beat1;
    end
  end

  hrq_clock_gate u_hold0_gate (
    .clk     (clk),
    .enable  (hold0_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (hold0_gclk)
  );

  always_ff @(posedge hold0_gclk) begin
    if (hold0_take_hold1) begin
      hold0_data <= hold1_data;
    end else if (hold0_take_beat1) begin
      hold0_data <= beat1;
    end else begin
      hold0_data <= beat0;
    end
  end

  hrq_clock_gate u_hold1_gate (
    .clk     (clk),
    .enable  (hold1_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (hold1_gclk)
  );

  always_ff @(posedge hold1_gclk) begin
    hold1_data <= beat1;
  end

  // Outstanding bursts, in issue order
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_write <= '0;
      burst_read <= '0;
    end else begin
      if (l_issue) begin
        burst_write <= burst_write + 1'b1;
      end
      if (b_take) begin
        burst_read <= burst_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l_issue) begin
      burst_queue[burst_write[BURST_W-1:0]] <= l_queue;
      burst_vector[burst_write[BURST_W-1:0]] <= l_vector;
      burst_count[burst_write[BURST_W-1:0]] <= l_count;
    end
  end

  // Write responses
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_reg <= 1'b0;
      b_valid_pin <= 1'b0;
      b_ready_pin <= 1'b0;
    end else begin
      bready_reg <= 1'b1;
      b_valid_pin <= post_bvalid;
      b_ready_pin <= bready_reg;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_pin <= post_bresp;
  end

  assign post_bready = bready_reg & !port_rst;
  assign b_take = b_valid_pin & b_ready_pin & (burst_used != '0);

  // Count the records toward their vector only after the write response
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      stat_bresp_error <= 1'b0;
      stat_response_discarded <= 1'b0;
    end else begin
      ack_valid <= b_take;
      stat_bresp_error <= b_take & (b_resp_pin != 2'b00);
      stat_response_discarded <= l_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      ack_vector <= burst_vector[burst_read[BURST_W-1:0]];
      ack_count <= burst_count[burst_read[BURST_W-1:0]];
    end
  end

  // Track entries per queue from the buffer write to the write response or discard
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid <= 1'b0;
      discard_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      inc_valid <= write_done;
      discard_valid <= l_discard;
      done_valid <= b_take;
    end
  end

  always_ff @(posedge clk) begin
    inc_queue <= write_queue;
    discard_queue <= l_queue;
    done_queue <= burst_queue[burst_read[BURST_W-1:0]];
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        pending[q] <= '0;
      end else begin
        pending[q] <= pending[q] + PENDING_W'(inc_valid & (inc_queue == QUEUE_W'(q))) - PENDING_W'(discard_valid & (discard_queue == QUEUE_W'(q))) - PENDING_W'(done_valid & (done_queue == QUEUE_W'(q)));
      end
    end
  end

  // Cover the cycle between the buffer write and the count that it raises
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_posting_nz[q] = (pending[q] != '0) | (inc_valid & (inc_queue == QUEUE_W'(q)));
    end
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
      assert (!(b_valid_pin & b_ready_pin & (burst_used == '0))) else $error("write response with no burst outstanding");
      assert (!(x_valid & (aq_count == 2'd2) & !aw_fill)) else $error("address queue overflow");
      assert (!(accept & (aw_ahead == 4'd0))) else $error("W data read ahead of its AW");
    end
  end

endmodule
