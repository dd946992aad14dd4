// Reply intake and context table

module hrq_reply_intake
  import hrq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,
  input  logic              scan_en,

  input  logic              xc_valid,
  output logic              xc_ready,
  input  logic [127:0]      xc_data,

  input  logic              init_valid,
  input  logic [OXID_W-1:0] init_oxid,
  input  logic [127:0]      init_ctx,
  output logic [BANKS-1:0]  init_ready,

  output logic              free_push_valid,
  output logic [OXID_W-1:0] free_push_oxid,

  output logic              sweep_fl_valid,
  output logic [ROW_W-1:0]  sweep_fl_row,
  output logic [63:0]       sweep_fl_even,
  output logic [63:0]       sweep_fl_odd,
  output logic              sweep_done,

  output logic              rec_valid,
  output logic [127:0]      rec_data,

  output logic              stat_event_dropped
);

  localparam int SWEEP_LAST = 2 * (1 << ROW_W) + 2;

  logic               xc_ready_q;
  logic               events_fit;
  logic [BANKS-1:0]   init_ready_q;

  // initial write
  logic [BANKS-1:0]   init_bank;
  logic [BANKS-1:0]   init_hold_bank;
  logic [ROW_W-1:0]   init_hold_row;
  logic [127:0]       init_hold_ctx;
  logic               init_gclk;

  // capture stage
  logic               s1_seen;
  logic               s1_open;
  logic [127:0]       s1_event;
  logic               s1_valid;
  logic               match2;
  logic               match3;
  logic               match4;
  logic               fwd1;
  logic               fwd2;
  logic               fwd3;
  logic               skip_read;

  // address stage
  logic               s2_valid;
  logic [127:0]       s2_event;
  logic               s2_fwd1;
  logic               s2_fwd2;
  logic               s2_fwd3;

  // read data stage
  logic               s3_valid;
  logic [127:0]       s3_event;
  logic               s3_fwd1;
  logic               s3_fwd2;
  logic               s3_fwd3;

  // loop stage
  logic               s4_valid;
  logic [127:0]       s4_event;
  logic               s4_fwd1;
  logic               s4_fwd2;
  logic               s4_fwd3;
  logic [7:0]         s4_code;
  logic               s4_code_ok;
  logic               s4_final;
  logic               s4_abort;
  logic [15:0]        s4_seq_cnt_next;
  logic [OXID_W-1:0]  s4_push_oxid;
  logic [127:0]       s4_read_ctx;

  logic [127:0]       loop_ctx;
  logic [127:0]       loop_next;
  logic [7:0]         ctx_state;
  logic               ctx_open;
  logic               reuse_ok;
  logic               sid_ok;
  logic               did_ok;
  logic               rx_ok;
  logic               ok;
  logic               seq_bad;

  // result and history
  logic               s5_valid;
  logic [127:0]       loop_result;
  logic [OXID_W-1:0]  s5_oxid;
  logic               s5_dropped;
  logic               s5_finished;
  logic               s5_abort;
  logic [7:0]         s5_status;
  logic [7:0]         s5_flags;
  logic [OXID_W-1:0]  s5_push_oxid;
  logic [127:0]       hist2;
  logic [127:0]       hist3;
  logic               hist2_dropped;
  logic               hist3_dropped;

  // banks
  logic [BANKS-1:0]   bank_read;
  logic [BANKS-1:0]   bank_wb;
  logic [127:0]       bank_read_data [BANKS];
  logic [REUSE_W-1:0] bank_sweep_reuse [BANKS];
  logic [3:0]         bank_wb_free [BANKS];
  logic [1:0]         bank_init_free [BANKS];
  logic [127:0]       read_merge;
  logic [127:0]       read_west;
  logic [127:0]       read_east;

  // sweep
  logic [9:0]         sweep_step;
  logic               sweep_run;
  logic               sweep_active;
  logic               sweep_clear;
  logic               sweep_read;
  logic               sweep_write;
  logic [ROW_W-1:0]   sweep_row;
  logic [ROW_W-1:0]   sweep_write_row;

  // admission
  logic [2:0]         reserve [BANKS];
  logic [BANKS-1:0]   bank_room;
  logic [BANKS-1:0]   init_room;

  // capture the event at the pins
  always_ff @(posedge clk) begin
    s1_seen <= xc_valid;
    s1_open <= xc_ready;
    s1_event <= xc_data;
  end

  assign s1_valid = s1_seen && s1_open;

  // flag the youngest event ahead on the same exchange
  assign match2 = s2_valid && s2_event[XC_OXID_LO +: OXID_W] == s1_event[XC_OXID_LO +: OXID_W];
  assign match3 = s3_valid && s3_event[XC_OXID_LO +: OXID_W] == s1_event[XC_OXID_LO +: OXID_W];
  assign match4 = s4_valid && s4_event[XC_OXID_LO +: OXID_W] == s1_event[XC_OXID_LO +: OXID_W];
  assign fwd1 = match2;
  assign fwd2 = match3 && !match2;
  assign fwd3 = match4 && !match3 && !match2;
  assign skip_read = match2 || match3 || match4;

  // read the bank unless the context will be forwarded
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = s1_valid && !skip_read && s1_event[2:0] == 3'(b);
    end
  end

  // advance the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_event <= s1_event;
    s2_fwd1 <= s1_valid && fwd1;
    s2_fwd2 <= s1_valid && fwd2;
    s2_fwd3 <= s1_valid && fwd3;

    s3_event <= s2_event;
    s3_fwd1 <= s2_fwd1;
    s3_fwd2 <= s2_fwd2;
    s3_fwd3 <= s2_fwd3;

    s4_event <= s3_event;
    s4_fwd1 <= s3_fwd1;
    s4_fwd2 <= s3_fwd2;
    s4_fwd3 <= s3_fwd3;
    s4_read_ctx <= read_merge;
  end

  // precompute event fields for the loop
  always_ff @(posedge clk) begin
    s4_seq_cnt_next <= s3_event[XC_SEQCNT_LO +: 16] + 16'd1;
    s4_push_oxid <= {s3_event[OXID_W-1 -: REUSE_W] + REUSE_W'(1), s3_event[XNUM_W-1:0]};
  end

  // Merge the bank read data, four banks a side. Banks 0 to 3 stand west of the centre and
  // banks 4 to 7 east of it, and each side's merge stays a module of its own in synthesis.
  hrq_read_merge u_merge_west (
    .data0  (bank_read_data[0]),
    .data1  (bank_read_data[1]),
    .data2  (bank_read_data[2]),
    .data3  (bank_read_data[3]),
    .merged (read_west)
  );

  hrq_read_merge u_merge_east (
    .data0  (bank_read_data[4]),
    .data1  (bank_read_data[5]),
    .data2  (bank_read_data[6]),
    .data3  (bank_read_data[7]),
    .merged (read_east)
  );

  assign read_merge = read_west | read_east;

  // Select the context by the flags only. No compare may sit on this select,
  // because the result register feeds it back in the next cycle.
  assign loop_ctx = ({128{s4_fwd1}} & loop_result)
                  | ({128{s4_fwd2}} & hist2)
                  | ({128{s4_fwd3}} & hist3)
                  | ({128{!(s4_fwd1 || s4_fwd2 || s4_fwd3)}} & s4_read_ctx);

  // decode the event code
  assign s4_code = s4_event[XC_CODE_LO +: 8];
  assign s4_code_ok = s4_code == CODE_DATA || s4_code == CODE_XFER_RDY || s4_code == CODE_RSP || s4_code == CODE_ABORT;
  assign s4_final = s4_code == CODE_RSP || s4_code == CODE_ABORT;
  assign s4_abort = s4_code == CODE_ABORT;

  // check the event against the context
  assign ctx_state = loop_ctx[CX_STATE_LO +: 8];
  assign ctx_open = ctx_state[1:0] == STATE_OPEN;
  assign reuse_ok = loop_ctx[CX_REUSE_LO +: REUSE_W] == s4_event[OXID_W-1 -: REUSE_W];
  assign sid_ok = s4_event[XC_SID_LO +: 24] == loop_ctx[CX_DID_LO +: 24];
  assign did_ok = s4_event[XC_DID_LO +: 24] == loop_ctx[CX_SID_LO +: 24];
  assign rx_ok = !ctx_state[ST_RX_KNOWN] || s4_event[XC_RXID_LO +: 16] == loop_ctx[CX_RXID_LO +: 16];
  assign ok = s4_code_ok && ctx_open && reuse_ok && sid_ok && did_ok && rx_ok;
  assign seq_bad = ctx_state[ST_SEQ_KNOWN]
                && s4_event[XC_SEQID_LO +: 8] == loop_ctx[CX_SEQID_LO +: 8]
                && s4_event[XC_SEQCNT_LO +: 16] != loop_ctx[CX_SEQCNT_LO +: 16];

  // update the context
  always_comb begin
    loop_next = loop_ctx;
    if (ok) begin
      loop_next[CX_RXID_LO +: 16] = s4_event[XC_RXID_LO +: 16];
      loop_next[CX_SEQID_LO +: 8] = s4_event[XC_SEQID_LO +: 8];
      loop_next[CX_SEQCNT_LO +: 16] = s4_seq_cnt_next;
      loop_next[CX_STATE_LO +: 2] = s4_final ? STATE_FINISHED : STATE_OPEN;
      loop_next[CX_STATE_LO + ST_RX_KNOWN] = 1'b1;
      loop_next[CX_STATE_LO + ST_SEQ_KNOWN] = 1'b1;
      loop_next[CX_STATE_LO + ST_SEQ_ERROR] = ctx_state[ST_SEQ_ERROR] || seq_bad;
      loop_next[CX_STATE_LO + 5 +: 3] = 3'b0;
    end
  end

  // register the loop result and keep two older results
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_dropped <= 1'b0;
      s5_finished <= 1'b0;
      hist2_dropped <= 1'b0;
      hist3_dropped <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_dropped <= s4_valid && !ok;
      s5_finished <= s4_valid && ok && s4_final;
      hist2_dropped <= s5_dropped;
      hist3_dropped <= hist2_dropped;
    end
  end

  always_ff @(posedge clk) begin
    loop_result <= loop_next;
    s5_oxid <= s4_event[XC_OXID_LO +: OXID_W];
    s5_abort <= s4_abort;
    s5_status <= s4_event[XC_STATUS_LO +: 8];
    s5_flags <= s4_event[XC_FLAGS_LO +: 8];
    s5_push_oxid <= s4_push_oxid;
    hist2 <= loop_result;
    hist3 <= hist2;
  end

  // write back unless dropped
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wb[b] = s5_valid && !s5_dropped && s5_oxid[2:0] == 3'(b);
    end
  end

  // Hold each initial write for one cycle here, so the bank compares rows from a
  // register and the path from the free list ends at this register.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      init_bank[b] = init_valid && init_oxid[2:0] == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_hold_bank <= '0;
    end else begin
      init_hold_bank <= init_bank;
    end
  end

  hrq_clock_gate u_init_gate (
    .clk     (clk),
    .enable  (init_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (init_gclk)
  );

  always_ff @(posedge init_gclk) begin
    init_hold_row <= init_oxid[XNUM_W-1:3];
    init_hold_ctx <= init_ctx;
  end

  // free the exchange and form the record
  assign free_push_valid = s5_finished;
  assign free_push_oxid = s5_push_oxid;
  assign stat_event_dropped = s5_dropped;
  assign rec_valid = s5_finished;

  always_comb begin
    rec_data = '0;
    rec_data[RC_TAG_LO +: 16] = loop_result[CX_TAG_LO +: 16];
    rec_data[RC_OXID_LO +: 16] = s5_oxid;
    rec_data[RC_RXID_LO +: 16] = loop_result[CX_RXID_LO +: 16];
    rec_data[RC_SEQCNT_LO +: 16] = loop_result[CX_SEQCNT_LO +: 16];
    rec_data[RC_STATUS_LO +: 8] = s5_status;
    rec_data[RC_FLAGS_LO +: 8] = s5_flags;
    if (s5_abort) begin
      rec_data[RC_CODE_LO +: 8] = COMP_ABORTED;
    end else if (loop_result[CX_STATE_LO + ST_SEQ_ERROR]) begin
      rec_data[RC_CODE_LO +: 8] = COMP_SEQ_ERROR;
    end else begin
      rec_data[RC_CODE_LO +: 8] = COMP_GOOD;
    end
    rec_data[RC_SUB_LO +: SUB_W] = loop_result[CX_SUB_LO +: SUB_W];
    rec_data[RC_QUEUE_LO +: QUEUE_W] = loop_result[CX_QUEUE_LO +: QUEUE_W];
    rec_data[RC_VALID] = 1'b1;
  end

  // context banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    hrq_ctx_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_valid   (bank_read[b]),
      .read_row     (s1_event[XNUM_W-1:3]),
      .read_data    (bank_read_data[b]),
      .wb_valid     (bank_wb[b]),
      .wb_row       (s5_oxid[XNUM_W-1:3]),
      .wb_data      (loop_result),
      .init_valid   (init_hold_bank[b]),
      .init_row     (init_hold_row),
      .init_data    (init_hold_ctx),
      .sweep_active (sweep_active),
      .sweep_clear  (sweep_clear),
      .sweep_read   (sweep_read),
      .sweep_write  (sweep_write),
      .sweep_row    (sweep_row),
      .sweep_reuse  (bank_sweep_reuse[b]),
      .wb_free      (bank_wb_free[b]),
      .init_free    (bank_init_free[b])
    );
  end

  // Sweep every row after reset. Row r is read through the write buffers at step
  // 2r and written back as FREE at step 2r + 3, once its reuse count has come
  // back from all eight banks. The buffers are cleared at the last step.
  // sweep_run, which the reset clears, holds the steps, reads, writes and the clear
  // until the second cycle after the reset, since the banks' RAM port and sweep
  // registers take no reset and would otherwise read row 0 and retire its buffered
  // entries in every cycle of the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_run <= 1'b0;
    end else begin
      sweep_run <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_step <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_run && !sweep_done) begin
      sweep_step <= sweep_step + 10'd1;
      sweep_done <= sweep_step == 10'(SWEEP_LAST);
    end
  end

  assign sweep_active = !sweep_done;
  assign sweep_clear = sweep_run && !sweep_done && sweep_step == 10'(SWEEP_LAST);
  assign sweep_write_row = ROW_W'((sweep_step - 10'd3) >> 1);
  assign sweep_read = sweep_run && !sweep_done && !sweep_step[0] && sweep_step < 10'(2 << ROW_W);
  assign sweep_write = sweep_run && !sweep_done && sweep_step[0] && sweep_step >= 10'd3 && sweep_step < 10'(SWEEP_LAST);
  assign sweep_row = sweep_step[0] ? sweep_write_row : sweep_step[ROW_W:1];

  // hand the swept numbers to the free list
  // The valid bit equals each bank's sweep write register, and the keep attribute holds it apart,
  // so that it can sit by the free list.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_fl_valid <= 1'b0;
    end else begin
      sweep_fl_valid <= sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    sweep_fl_row <= sweep_write_row;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sweep_fl_even[16*j +: 16] = {bank_sweep_reuse[j], sweep_fl_row, 3'(j)};
      sweep_fl_odd[16*j +: 16] = {bank_sweep_reuse[j+4], sweep_fl_row, 3'(j+4)};
    end
  end

  // Count the accepted events that may still take a write-back entry in each bank.
  // A forwarded event replaces its source's entry, unless the source was dropped.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reserve[b] = 3'(s1_valid && s1_event[2:0] == 3'(b))
                 + 3'(s2_valid && s2_event[2:0] == 3'(b)
                      && (!(s2_fwd1 || s2_fwd2 || s2_fwd3) || (s2_fwd3 && s5_dropped)))
                 + 3'(s3_valid && s3_event[2:0] == 3'(b)
                      && (!(s3_fwd1 || s3_fwd2 || s3_fwd3) || (s3_fwd2 && s5_dropped) || (s3_fwd3 && hist2_dropped)))
                 + 3'(s4_valid && s4_event[2:0] == 3'(b)
                      && (!(s4_fwd1 || s4_fwd2 || s4_fwd3) || (s4_fwd1 && s5_dropped) || (s4_fwd2 && hist2_dropped)
                          || (s4_fwd3 && hist3_dropped)))
                 + 3'(s5_valid && !s5_dropped && s5_oxid[2:0] == 3'(b));
      bank_room[b] = {1'b0, bank_wb_free[b]} >= {2'b0, reserve[b]} + 5'd3;
      init_room[b] = {1'b0, bank_init_free[b]} > 3'(init_hold_bank[b]) + 3'(init_bank[b]);
    end
  end

  // The room check is registered at the banks and again beside the pin, so the ready output
  // comes from a register with no logic behind it. With the two registers, the check leaves
  // room for the event now at the pins and the two after it.
  // An initial write counts from its cycle at request intake until the bank takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      events_fit <= 1'b0;
      xc_ready_q <= 1'b0;
      init_ready_q <= '0;
    end else begin
      events_fit <= sweep_done && &bank_room;
      xc_ready_q <= events_fit;
      init_ready_q <= sweep_done ? init_room : '0;
    end
  end

  // Gate the pin with its own reset copy, which drives nothing else.
  assign xc_ready = xc_ready_q && !port_rst;
  assign init_ready = init_ready_q;

  // check the initial context against its OX_ID
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(init_valid && init_ctx[CX_REUSE_LO +: REUSE_W] != init_oxid[OXID_W-1 -: REUSE_W]))
        else $error("initial context reuse count differs from its OX_ID");
      assert (!(init_valid && !init_ready[init_oxid[2:0]]))
        else $error("initial context write without room");
    end
  end

endmodule
