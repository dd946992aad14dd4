// Core registers

module hrq_core_regs
  import hrq_pkg::*;
#(
  parameter int NUM_VECTORS = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      apb_rst,

  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [9:0]                access_word,
  input  logic [31:0]               access_wdata,
  input  logic                      access_qst_select,
  input  logic [QUEUE_W-1:0]        access_qst_row,
  output logic                      access_done,
  output logic [31:0]               access_rdata,

  output logic                      qst_rd_req,
  output logic                      qst_rd_sel,
  output logic [QUEUE_W-1:0]        qst_rd_row,
  input  logic                      qst0_rd_gnt,
  input  logic                      qst0_rd_data_valid,
  input  logic [63:0]               qst0_rd_data,
  input  logic                      qst1_rd_gnt,
  input  logic                      qst1_rd_data_valid,
  input  logic [63:0]               qst1_rd_data,

  output logic [2:0]                cfg_coalesce,
  output logic [7:0]                cfg_mod_min,
  output logic [7:0]                cfg_mod_max,
  output logic [3:0]                cfg_mod_gain,
  output logic [7:0]                cfg_mod_tick,
  output logic [QUEUES*QUEUE_W-1:0] cfg_qvec,

  input  logic                      stat_event_dropped,
  input  logic                      stat_request_discarded,
  input  logic                      stat_response_discarded,
  input  logic                      stat_bresp_error,
  input  logic [11:0]               free_count,
  input  logic [QUEUES-1:0]         queue_active
);

  logic               op_valid;
  logic               op_write;
  logic [9:0]         op_word;
  logic [31:0]        op_wdata;
  logic               op_read;
  logic               op_qst;
  logic               qst_wait;
  logic               qst_gnt;
  logic               qst_data_valid;
  logic [63:0]        qst_data;
  logic [31:0]        qst_high;
  logic [15:0]        dropped_events;
  logic [15:0]        discarded_requests;
  logic [15:0]        discarded_responses;
  logic [3:0]         errors;
  logic [3:0]         error_set;
  logic [11:0]        free_count_reg;
  logic [QUEUES-1:0]  queue_active_reg;
  logic [QUEUE_W-1:0] qvec [QUEUES];
  logic [31:0]        read_value;
  logic               read_dropped;
  logic               read_requests;
  logic               read_responses;
  logic               write_errors;
  logic [2:0]         coalesce_value;
  logic [31:0]        moderation;
  logic               event_dropped;
  logic               request_discarded;
  logic               response_discarded;
  logic               bresp_error;

  // Capture the access from the bridge. The access state also clears in an APB
  // reset, so an access that the bridge abandoned cannot answer a later one.
  always_ff @(posedge clk) begin
    if (apb_rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      op_write <= access_write;
      op_word <= access_word;
      op_wdata <= access_wdata;
      qst_rd_sel <= access_qst_select;
      qst_rd_row <= access_qst_row;
    end
  end

  assign op_read = op_valid & !op_write;
  assign op_qst = op_read & (op_word == REG_QST_RDATA_LO[11:2]);

  // Read a queue state row through the port owner's idle cycle
  assign qst_gnt = qst_rd_sel ? qst1_rd_gnt : qst0_rd_gnt;
  assign qst_data_valid = qst_rd_sel ? qst1_rd_data_valid : qst0_rd_data_valid;
  assign qst_data = qst_rd_sel ? qst1_rd_data : qst0_rd_data;

  always_ff @(posedge clk) begin
    if (apb_rst) begin
      qst_rd_req <= 1'b0;
      qst_wait <= 1'b0;
    end else begin
      if (op_qst) begin
        qst_rd_req <= 1'b1;
      end else if (qst_rd_req & qst_gnt) begin
        qst_rd_req <= 1'b0;
        qst_wait <= 1'b1;
      end else if (qst_wait & qst_data_valid) begin
        qst_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (qst_wait & qst_data_valid) begin
      qst_high <= qst_data[63:32];
    end
  end

  // Register the status inputs
  always_ff @(posedge clk) begin
    free_count_reg <= free_count;
    queue_active_reg <= queue_active;
  end

  // Register the event pulses
  // The pulses come from across the strip, so each lands in a register here before the counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_dropped <= 1'b0;
      request_discarded <= 1'b0;
      response_discarded <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      event_dropped <= stat_event_dropped;
      request_discarded <= stat_request_discarded;
      response_discarded <= stat_response_discarded;
      bresp_error <= stat_bresp_error;
    end
  end

  // Clear-on-read counters; an event in the reading cycle counts after the clear
  assign read_dropped = op_read & (op_word == REG_DROPPED_EVENTS[11:2]);
  assign read_requests = op_read & (op_word == REG_DISCARDED_REQUESTS[11:2]);
  assign read_responses = op_read & (op_word == REG_DISCARDED_RESPONSES[11:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_events <= '0;
      discarded_requests <= '0;
      discarded_responses <= '0;
    end else begin
      if (read_dropped) begin
        dropped_events <= 16'(event_dropped);
      end else if (event_dropped & (dropped_events != 16'hFFFF)) begin
        dropped_events <= dropped_events + 1'b1;
      end
      if (read_requests) begin
        discarded_requests <= 16'(request_discarded);
      end else if (request_discarded & (discarded_requests != 16'hFFFF)) begin
        discarded_requests <= discarded_requests + 1'b1;
      end
      if (read_responses) begin
        discarded_responses <= 16'(response_discarded);
      end else if (response_discarded & (discarded_responses != 16'hFFFF)) begin
        discarded_responses <= discarded_responses + 1'b1;
      end
    end
  end

  // Error flags, write 1 to clear; a new error wins over the clear
  assign error_set = {response_discarded, event_dropped, request_discarded, bresp_error};
  assign write_errors = op_valid & op_write & (op_word == REG_ERRORS[11:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (write_errors) begin
      errors <= error_set | (errors & ~op_wdata[3:0]);
    end else begin
      errors <= error_set | errors;
    end
  end

  // Settings
  always_comb begin
    coalesce_value = op_wdata[2:0];
    if (op_wdata[2:0] == 3'd0) begin
      coalesce_value = 3'd1;
    end else if (op_wdata[2:0] > 3'd4) begin
      coalesce_value = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_coalesce <= 3'd1;
      moderation <= MODERATION_RESET;
    end else if (op_valid & op_write) begin
      if (op_word == REG_COALESCE[11:2]) begin
        cfg_coalesce <= coalesce_value;
      end
      if (op_word == REG_MODERATION[11:2]) begin
        moderation <= op_wdata & MODERATION_MASK;
      end
    end
  end

  assign cfg_mod_min = moderation[7:0];
  assign cfg_mod_max = moderation[15:8];
  assign cfg_mod_gain = moderation[19:16];
  assign cfg_mod_tick = moderation[31:24];

  // MSI-X vector of each queue
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        qvec[q] <= QUEUE_W'(q % NUM_VECTORS);
      end else if (op_valid & op_write & (op_word == {REG_QVEC_BASE[11:8], QUEUE_W'(q)})) begin
        qvec[q] <= op_wdata[QUEUE_W-1:0];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      cfg_qvec[q*QUEUE_W +: QUEUE_W] = qvec[q];
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (op_word)
      REG_QST_RDATA_HI[11:2]: read_value = qst_high;
      REG_COALESCE[11:2]: read_value = {29'd0, cfg_coalesce};
      REG_MODERATION[11:2]: read_value = moderation;
      REG_DROPPED_EVENTS[11:2]: read_value = {16'd0, dropped_events};
      REG_DISCARDED_REQUESTS[11:2]: read_value = {16'd0, discarded_requests};
      REG_DISCARDED_RESPONSES[11:2]: read_value = {16'd0, discarded_responses};
      REG_ERRORS[11:2]: read_value = {28'd0, errors};
      REG_FREE_COUNT[11:2]: read_value = {20'd0, free_count_reg};
      REG_QUEUE_ACTIVE_LO[11:2]: read_value = queue_active_reg[31:0];
      REG_QUEUE_ACTIVE_HI[11:2]: read_value = queue_active_reg[63:32];
      default: begin
        if (op_word[9:6] == REG_QVEC_BASE[11:8]) begin
          read_value = {26'd0, qvec[op_word[5:0]]};
        end
      end
    endcase
  end

  // Answer the bridge
  always_ff @(posedge clk) begin
    if (apb_rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (op_valid & !op_qst) | (qst_wait & qst_data_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (qst_wait & qst_data_valid) begin
      access_rdata <= qst_data[31:0];
    end else if (op_valid) begin
      access_rdata <= op_write ? 32'd0 : read_value;
    end
  end

endmodule
