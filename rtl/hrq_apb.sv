// APB completer

module hrq_apb
  import hrq_pkg::*;
(
  input  logic               pclk,
  input  logic               prst,
  input  logic               core_rst,

  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               sweep_done,
  output logic [QUEUES-1:0]  queue_enable_apb,

  output logic               qst0_we,
  output logic               qst1_we,
  output logic [QUEUE_W-1:0] qst_waddr,
  output logic [63:0]        qst_wdata,

  output logic               bridge_start,
  output logic               bridge_write,
  output logic [9:0]         bridge_word,
  output logic [31:0]        bridge_wdata,
  output logic               bridge_qst_select,
  output logic [QUEUE_W-1:0] bridge_qst_row,
  input  logic               bridge_done,
  input  logic [31:0]        bridge_rdata
);

  logic [9:0]  word;
  logic        start;
  logic        finish;
  logic        is_local;
  logic        is_core;
  logic [31:0] local_rdata;
  logic        pready_reg;
  logic        waiting;
  logic        sweep_done_apb;
  logic        local_write;
  logic        core_rst_seen;
  logic [1:0]  done_delay;

  // Decode the word address
  assign word = apb_paddr[11:2];

  // Take an access in its setup phase, or in its access phase when it began
  // while the completer was still in reset
  assign start = apb_psel & !pready_reg & !waiting;
  assign finish = apb_psel & apb_penable & apb_pready;

  always_comb begin
    is_local = 1'b1;
    local_rdata = '0;
    case (word)
      REG_ID[11:2]: local_rdata = ID_VALUE;
      REG_STATUS[11:2]: local_rdata = {30'd0, sweep_done_apb, core_rst_seen};
      REG_QUEUE_ENABLE_LO[11:2]: local_rdata = queue_enable_apb[31:0];
      REG_QUEUE_ENABLE_HI[11:2]: local_rdata = queue_enable_apb[63:32];
      REG_QST_ROW[11:2]: local_rdata = {23'd0, bridge_qst_select, 2'd0, bridge_qst_row};
      REG_QST_WDATA_LO[11:2]: local_rdata = qst_wdata[31:0];
      REG_QST_WDATA_HI[11:2]: local_rdata = qst_wdata[63:32];
      REG_QST_WRITE[11:2]: local_rdata = '0;
      default: is_local = 1'b0;
    endcase
  end

  assign is_core = ((apb_paddr >= REG_QST_RDATA_LO) & (apb_paddr <= (REG_QUEUE_ACTIVE_HI | 12'd3))) | (apb_paddr[11:8] == REG_QVEC_BASE[11:8]);

  // Synchronize the sweep status
  hrq_sync u_sweep_sync (
    .clk (pclk),
    .rst (prst),
    .d   (sweep_done),
    .q   (sweep_done_apb)
  );

  // Synchronize the core reset. core_rst asserts with the pin, at any time in a
  // pclk cycle, so STATUS[0], the start of a core access and the answer to one
  // read this copy, which reads 1 during presetn too. core_rst itself still
  // clears the bridge's toggles.
  hrq_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  // Delay the bridge's answer by the two stages of that copy. At the pclk edge
  // where core_rst arrives, the bridge flops that it clears may take it at that
  // edge or at the next, and their mix can show an answer in the cycle after.
  // By the time that answer is read here, core_rst_seen is set, and decides.
  always_ff @(posedge pclk) begin
    if (prst) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[0], bridge_done};
    end
  end

  // Start a core access, unless either domain is in reset
  assign bridge_start = start & is_core & !core_rst_seen;
  assign bridge_write = apb_pwrite;
  assign bridge_word = word;
  assign bridge_wdata = apb_pwdata;

  // Answer local registers with no wait state, and core registers when the bridge returns
  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_reg <= 1'b0;
      waiting <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (finish) begin
      pready_reg <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (waiting) begin
      if (core_rst_seen | done_delay[1]) begin
        waiting <= 1'b0;
        pready_reg <= 1'b1;
        apb_pslverr <= core_rst_seen;
        apb_prdata <= (core_rst_seen | apb_pwrite) ? 32'd0 : bridge_rdata;
      end
    end else if (bridge_start) begin
      waiting <= 1'b1;
    end else if (start) begin
      pready_reg <= 1'b1;
      apb_pslverr <= !is_local;
      apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
    end
  end

  assign apb_pready = pready_reg & !prst;

  // Local register writes at the end of the access phase
  assign local_write = finish & apb_pwrite & !apb_pslverr;

  always_ff @(posedge pclk) begin
    if (prst) begin
      queue_enable_apb <= '0;
      bridge_qst_select <= 1'b0;
      bridge_qst_row <= '0;
      qst_wdata <= '0;
      qst0_we <= 1'b0;
      qst1_we <= 1'b0;
    end else begin
      qst0_we <= local_write & (word == REG_QST_WRITE[11:2]) & !bridge_qst_select;
      qst1_we <= local_write & (word == REG_QST_WRITE[11:2]) & bridge_qst_select;
      if (local_write) begin
        case (word)
          REG_QUEUE_ENABLE_LO[11:2]: queue_enable_apb[31:0] <= apb_pwdata;
          REG_QUEUE_ENABLE_HI[11:2]: queue_enable_apb[63:32] <= apb_pwdata;
          REG_QST_ROW[11:2]: begin
            bridge_qst_row <= apb_pwdata[QUEUE_W-1:0];
            bridge_qst_select <= apb_pwdata[8];
          end
          REG_QST_WDATA_LO[11:2]: qst_wdata[31:0] <= apb_pwdata;
          REG_QST_WDATA_HI[11:2]: qst_wdata[63:32] <= apb_pwdata;
          default: ;
        endcase
      end
    end
  end

  assign qst_waddr = bridge_qst_row;

endmodule
