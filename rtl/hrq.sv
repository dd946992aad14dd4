// Sibuyan-HRQ top level

module hrq
  import hrq_pkg::*;
#(
  parameter int NUM_VECTORS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [255:0] hreq_data,
  input  logic         hreq_last,
  input  logic [5:0]   hreq_queue,

  output logic         post_awvalid,
  input  logic         post_awready,
  output logic [63:0]  post_awaddr,
  output logic [7:0]   post_awlen,
  output logic         post_wvalid,
  input  logic         post_wready,
  output logic [255:0] post_wdata,
  output logic         post_wlast,
  input  logic         post_bvalid,
  output logic         post_bready,
  input  logic [1:0]   post_bresp,

  output logic         msix_valid,
  input  logic         msix_ready,
  output logic [5:0]   msix_vector,

  output logic         xs_valid,
  input  logic         xs_ready,
  output logic [127:0] xs_data,

  input  logic         xc_valid,
  output logic         xc_ready,
  input  logic [127:0] xc_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic                      rst;
  logic                      hreq_rst;
  logic                      post_rst;
  logic                      xc_rst;
  logic                      prst;
  logic                      core_rst;
  logic                      apb_rst;
  logic                      both_rst_n;

  logic                      sweep_done;
  logic                      sweep_fl_valid;
  logic [ROW_W-1:0]          sweep_fl_row;
  logic [63:0]               sweep_fl_even;
  logic [63:0]               sweep_fl_odd;
  logic                      free_push_valid;
  logic [OXID_W-1:0]         free_push_oxid;
  logic                      pop_valid;
  logic                      pop_ready;
  logic [OXID_W-1:0]         pop_oxid;
  logic [11:0]               free_count;

  logic                      init_valid;
  logic [OXID_W-1:0]         init_oxid;
  logic [127:0]              init_ctx;
  logic [BANKS-1:0]          init_ready;
  logic                      err_valid;
  logic                      err_ready;
  logic [127:0]              err_record;
  logic                      rec_valid;
  logic [127:0]              rec_data;
  logic                      retire_valid;
  logic [QUEUE_W-1:0]        retire_queue;
  logic [2:0]                retire_count;

  logic                      cqe_valid;
  logic                      cqe_ready;
  logic [QUEUE_W-1:0]        cqe_queue;
  logic [2:0]                cqe_count;
  logic [511:0]              cqe_data;
  logic                      write_done;
  logic [QUEUE_W-1:0]        write_queue;
  logic                      head_valid;
  logic [QUEUE_W-1:0]        head_queue;
  logic [2:0]                head_count;
  logic                      head_take;
  logic                      read_request;
  logic [511:0]              read_data;
  logic                      release_entry;
  logic                      ack_valid;
  logic [QUEUE_W-1:0]        ack_vector;
  logic [2:0]                ack_count;

  logic                      qst0_we;
  logic                      qst1_we;
  logic [QUEUE_W-1:0]        qst_waddr;
  logic [63:0]               qst_wdata;
  logic                      qst0_re;
  logic [QUEUE_W-1:0]        qst0_raddr;
  logic [63:0]               qst0_rdata;
  logic                      qst1_re;
  logic [QUEUE_W-1:0]        qst1_raddr;
  logic [63:0]               qst1_rdata;
  logic                      qst_rd_req;
  logic                      qst_rd_sel;
  logic [QUEUE_W-1:0]        qst_rd_row;
  logic                      qst0_rd_gnt;
  logic                      qst0_rd_data_valid;
  logic [63:0]               qst0_rd_data;
  logic                      qst1_rd_gnt;
  logic                      qst1_rd_data_valid;
  logic [63:0]               qst1_rd_data;

  logic                      bridge_start;
  logic                      bridge_write;
  logic [9:0]                bridge_word;
  logic [31:0]               bridge_wdata;
  logic                      bridge_qst_select;
  logic [QUEUE_W-1:0]        bridge_qst_row;
  logic                      bridge_done;
  logic [31:0]               bridge_rdata;
  logic                      access_valid;
  logic                      access_write;
  logic [9:0]                access_word;
  logic [31:0]               access_wdata;
  logic                      access_qst_select;
  logic [QUEUE_W-1:0]        access_qst_row;
  logic                      access_done;
  logic [31:0]               access_rdata;

  logic [QUEUES-1:0]         queue_enable_apb;
  logic [QUEUES-1:0]         queue_enable;
  logic [QUEUES-1:0]         queue_outstanding_nz;
  logic [QUEUES-1:0]         queue_posting_nz;
  logic [QUEUES-1:0]         queue_coalescer_nz;
  logic                      spare_valid;
  logic [QUEUE_W-1:0]        spare_queue;
  logic [QUEUES-1:0]         queue_active;
  logic [2:0]                cfg_coalesce;
  logic [7:0]                cfg_mod_min;
  logic [7:0]                cfg_mod_max;
  logic [3:0]                cfg_mod_gain;
  logic [7:0]                cfg_mod_tick;
  logic [QUEUES*QUEUE_W-1:0] cfg_qvec;
  logic                      stat_event_dropped;
  logic                      stat_request_discarded;
  logic                      stat_response_discarded;
  logic                      stat_bresp_error;

  assign scan_out = '0;

  // Reset synchronizers
  hrq_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  hrq_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // Give each ready output its own copy of the core reset, so the AND in front of
  // the pin is not at the end of the core reset tree. A copy may release a cycle
  // apart from rst, which is harmless because each ready register is still low then.
  hrq_reset_sync u_hreq_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (hreq_rst)
  );

  hrq_reset_sync u_post_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (post_rst)
  );

  hrq_reset_sync u_xc_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (xc_rst)
  );

  // Either reset holds the bridge in both domains.
  assign both_rst_n = rst_n & presetn;

  hrq_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .arst_n    (both_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  hrq_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .arst_n    (both_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // Request intake and free list
  hrq_req_intake u_req (
    .clk                    (clk),
    .rst                    (rst),
    .port_rst               (hreq_rst),
    .scan_en                (scan_en),
    .hreq_valid             (hreq_valid),
    .hreq_ready             (hreq_ready),
    .hreq_data              (hreq_data),
    .hreq_last              (hreq_last),
    .hreq_queue             (hreq_queue),
    .sweep_done             (sweep_done),
    .queue_enable           (queue_enable),
    .stat_request_discarded (stat_request_discarded),
    .queue_outstanding_nz   (queue_outstanding_nz),
    .retire_valid           (retire_valid),
    .retire_queue           (retire_queue),
    .retire_count           (retire_count),
    .pop_valid              (pop_valid),
    .pop_ready              (pop_ready),
    .pop_oxid               (pop_oxid),
    .qst_re                 (qst0_re),
    .qst_raddr              (qst0_raddr),
    .qst_rdata              (qst0_rdata),
    .qst_rd_req             (qst_rd_req),
    .qst_rd_sel             (qst_rd_sel),
    .qst_rd_row             (qst_rd_row),
    .qst_rd_gnt             (qst0_rd_gnt),
    .qst_rd_data_valid      (qst0_rd_data_valid),
    .qst_rd_data            (qst0_rd_data),
    .init_valid             (init_valid),
    .init_oxid              (init_oxid),
    .init_ctx               (init_ctx),
    .init_ready             (init_ready),
    .err_valid              (err_valid),
    .err_ready              (err_ready),
    .err_record             (err_record),
    .xs_valid               (xs_valid),
    .xs_ready               (xs_ready),
    .xs_data                (xs_data)
  );

  hrq_free_list u_free (
    .clk             (clk),
    .rst             (rst),
    .free_push_valid (free_push_valid),
    .free_push_oxid  (free_push_oxid),
    .sweep_fl_valid  (sweep_fl_valid),
    .sweep_fl_row    (sweep_fl_row),
    .sweep_fl_even   (sweep_fl_even),
    .sweep_fl_odd    (sweep_fl_odd),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_oxid        (pop_oxid),
    .free_count      (free_count)
  );

  // Reply intake and context table
  hrq_reply_intake u_reply (
    .clk                (clk),
    .rst                (rst),
    .port_rst           (xc_rst),
    .scan_en            (scan_en),
    .xc_valid           (xc_valid),
    .xc_ready           (xc_ready),
    .xc_data            (xc_data),
    .init_valid         (init_valid),
    .init_oxid          (init_oxid),
    .init_ctx           (init_ctx),
    .init_ready         (init_ready),
    .free_push_valid    (free_push_valid),
    .free_push_oxid     (free_push_oxid),
    .sweep_fl_valid     (sweep_fl_valid),
    .sweep_fl_row       (sweep_fl_row),
    .sweep_fl_even      (sweep_fl_even),
    .sweep_fl_odd       (sweep_fl_odd),
    .sweep_done         (sweep_done),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .stat_event_dropped (stat_event_dropped)
  );

  // Reorder slots and coalescer
  hrq_reorder u_reorder (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_record   (err_record),
    .cfg_coalesce (cfg_coalesce),
    .retire_valid (retire_valid),
    .retire_queue (retire_queue),
    .retire_count (retire_count),
    .cqe_valid    (cqe_valid),
    .cqe_ready    (cqe_ready),
    .cqe_queue    (cqe_queue),
    .cqe_count    (cqe_count),
    .cqe_data     (cqe_data),
    .spare_valid  (spare_valid),
    .spare_queue  (spare_queue)
  );

  // Coalescing buffer and posting
  hrq_cqe_buffer u_cqe (
    .clk           (clk),
    .rst           (rst),
    .cqe_valid     (cqe_valid),
    .cqe_ready     (cqe_ready),
    .cqe_queue     (cqe_queue),
    .cqe_count     (cqe_count),
    .cqe_data      (cqe_data),
    .write_done    (write_done),
    .write_queue   (write_queue),
    .head_valid    (head_valid),
    .head_queue    (head_queue),
    .head_count    (head_count),
    .head_take     (head_take),
    .read_request  (read_request),
    .read_data     (read_data),
    .release_entry (release_entry)
  );

  hrq_posting u_post (
    .clk                     (clk),
    .rst                     (rst),
    .port_rst                (post_rst),
    .scan_en                 (scan_en),
    .head_valid              (head_valid),
    .head_queue              (head_queue),
    .head_count              (head_count),
    .head_take               (head_take),
    .read_request            (read_request),
    .read_data               (read_data),
    .release_entry           (release_entry),
    .write_done              (write_done),
    .write_queue             (write_queue),
    .qst_re                  (qst1_re),
    .qst_raddr               (qst1_raddr),
    .qst_rdata               (qst1_rdata),
    .qst_rd_req              (qst_rd_req),
    .qst_rd_sel              (qst_rd_sel),
    .qst_rd_row              (qst_rd_row),
    .qst_rd_gnt              (qst1_rd_gnt),
    .qst_rd_data_valid       (qst1_rd_data_valid),
    .qst_rd_data             (qst1_rd_data),
    .queue_enable            (queue_enable),
    .cfg_qvec                (cfg_qvec),
    .post_awvalid            (post_awvalid),
    .post_awready            (post_awready),
    .post_awaddr             (post_awaddr),
    .post_awlen              (post_awlen),
    .post_wvalid             (post_wvalid),
    .post_wready             (post_wready),
    .post_wdata              (post_wdata),
    .post_wlast              (post_wlast),
    .post_bvalid             (post_bvalid),
    .post_bready             (post_bready),
    .post_bresp              (post_bresp),
    .ack_valid               (ack_valid),
    .ack_vector              (ack_vector),
    .ack_count               (ack_count),
    .stat_response_discarded (stat_response_discarded),
    .stat_bresp_error        (stat_bresp_error),
    .queue_posting_nz        (queue_posting_nz)
  );

  // Interrupt moderation
  hrq_moderation #(
    .NUM_VECTORS (NUM_VECTORS)
  ) u_mod (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_mod_min  (cfg_mod_min),
    .cfg_mod_max  (cfg_mod_max),
    .cfg_mod_gain (cfg_mod_gain),
    .cfg_mod_tick (cfg_mod_tick),
    .ack_valid    (ack_valid),
    .ack_vector   (ack_vector),
    .ack_count    (ack_count),
    .msix_valid   (msix_valid),
    .msix_ready   (msix_ready),
    .msix_vector  (msix_vector)
  );

  // Queue state RAMs, written from APB and read by the core
  hrq_sram_qst u_qst0 (
    .wclk  (pclk),
    .we    (qst0_we),
    .waddr (qst_waddr),
    .wdata (qst_wdata),
    .rclk  (clk),
    .re    (qst0_re),
    .raddr (qst0_raddr),
    .rdata (qst0_rdata)
  );

  hrq_sram_qst u_qst1 (
    .wclk  (pclk),
    .we    (qst1_we),
    .waddr (qst_waddr),
    .wdata (qst_wdata),
    .rclk  (clk),
    .re    (qst1_re),
    .raddr (qst1_raddr),
    .rdata (qst1_rdata)
  );

  // Configuration
  hrq_apb u_apb (
    .pclk              (pclk),
    .prst              (prst),
    .core_rst          (core_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .sweep_done        (sweep_done),
    .queue_enable_apb  (queue_enable_apb),
    .qst0_we           (qst0_we),
    .qst1_we           (qst1_we),
    .qst_waddr         (qst_waddr),
    .qst_wdata         (qst_wdata),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_word       (bridge_word),
    .bridge_wdata      (bridge_wdata),
    .bridge_qst_select (bridge_qst_select),
    .bridge_qst_row    (bridge_qst_row),
    .bridge_done       (bridge_done),
    .bridge_rdata      (bridge_rdata)
  );

  hrq_bridge u_bridge (
    .pclk              (pclk),
    .core_rst          (core_rst),
    .start             (bridge_start),
    .start_write       (bridge_write),
    .start_word        (bridge_word),
    .start_wdata       (bridge_wdata),
    .start_qst_select  (bridge_qst_select),
    .start_qst_row     (bridge_qst_row),
    .done              (bridge_done),
    .done_rdata        (bridge_rdata),
    .queue_enable_apb  (queue_enable_apb),
    .clk               (clk),
    .apb_rst           (apb_rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_wdata      (access_wdata),
    .access_qst_select (access_qst_select),
    .access_qst_row    (access_qst_row),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .queue_enable      (queue_enable)
  );

  // Queue activity
  // An entry in the coalescer's output or spare register has already retired from
  // request intake but is not yet in the coalescing buffer, so it is counted here.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_coalescer_nz[q] = (cqe_valid & (cqe_queue == QUEUE_W'(q))) | (spare_valid & (spare_queue == QUEUE_W'(q)));
    end
  end

  assign queue_active = queue_enable | queue_outstanding_nz | queue_coalescer_nz | queue_posting_nz;

  hrq_core_regs #(
    .NUM_VECTORS (NUM_VECTORS)
  ) u_regs (
    .clk                     (clk),
    .rst                     (rst),
    .apb_rst                 (apb_rst),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_word             (access_word),
    .access_wdata            (access_wdata),
    .access_qst_select       (access_qst_select),
    .access_qst_row          (access_qst_row),
    .access_done             (access_done),
    .access_rdata            (access_rdata),
    .qst_rd_req              (qst_rd_req),
    .qst_rd_sel              (qst_rd_sel),
    .qst_rd_row              (qst_rd_row),
    .qst0_rd_gnt             (qst0_rd_gnt),
    .qst0_rd_data_valid      (qst0_rd_data_valid),
    .qst0_rd_data            (qst0_rd_data),
    .qst1_rd_gnt             (qst1_rd_gnt),
    .qst1_rd_data_valid      (qst1_rd_data_valid),
    .qst1_rd_data            (qst1_rd_data),
    .cfg_coalesce            (cfg_coalesce),
    .cfg_mod_min             (cfg_mod_min),
    .cfg_mod_max             (cfg_mod_max),
    .cfg_mod_gain            (cfg_mod_gain),
    .cfg_mod_tick            (cfg_mod_tick),
    .cfg_qvec                (cfg_qvec),
    .stat_event_dropped      (stat_event_dropped),
    .stat_request_discarded  (stat_request_discarded),
    .stat_response_discarded (stat_response_discarded),
    .stat_bresp_error        (stat_bresp_error),
    .free_count              (free_count),
    .queue_active            (queue_active)
  );

endmodule
