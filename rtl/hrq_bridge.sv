// APB to core register bridge

module hrq_bridge
  import hrq_pkg::*;
(
  input  logic               pclk,
  input  logic               core_rst,
  input  logic               start,
  input  logic               start_write,
  input  logic [9:0]         start_word,
  input  logic [31:0]        start_wdata,
  input  logic               start_qst_select,
  input  logic [QUEUE_W-1:0] start_qst_row,
  output logic               done,
  output logic [31:0]        done_rdata,
  input  logic [QUEUES-1:0]  queue_enable_apb,

  input  logic               clk,
  input  logic               apb_rst,
  output logic               access_valid,
  output logic               access_write,
  output logic [9:0]         access_word,
  output logic [31:0]        access_wdata,
  output logic               access_qst_select,
  output logic [QUEUE_W-1:0] access_qst_row,
  input  logic               access_done,
  input  logic [31:0]        access_rdata,
  output logic [QUEUES-1:0]  queue_enable
);

  logic        request_toggle;
  logic        pending;
  logic        ack_seen;
  logic        request_seen;
  logic        ack_toggle;
  logic        busy;
  logic        new_request;
  logic [31:0] held_rdata;

  // Request side. Both toggles stay clear while either domain is in reset, so a
  // reset of one side alone can neither lose nor replay a transfer.
  always_ff @(posedge pclk) begin
    if (core_rst) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // Hold the access until it is acknowledged
  always_ff @(posedge pclk) begin
    if (start) begin
      access_write <= start_write;
      access_word <= start_word;
      access_wdata <= start_wdata;
      access_qst_select <= start_qst_select;
      access_qst_row <= start_qst_row;
    end
  end

  hrq_sync u_ack_sync (
    .clk (pclk),
    .rst (core_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  assign done = pending & (ack_seen == request_toggle);
  assign done_rdata = held_rdata;

  // Acknowledge side
  hrq_sync u_request_sync (
    .clk (clk),
    .rst (apb_rst),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign new_request = !busy & (request_seen != ack_toggle);

  always_ff @(posedge clk) begin
    if (apb_rst) begin
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= new_request;
      if (new_request) begin
        busy <= 1'b1;
      end else if (busy & access_done) begin
        busy <= 1'b0;
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy & access_done) begin
      held_rdata <= access_rdata;
    end
  end

  // Queue enables, one synchronizer each. They clear on apb_rst, whose own
  // synchronizer sits by the bridge, rather than at the far end of the core reset tree.
  hrq_sync #(
    .WIDTH (QUEUES)
  ) u_enable_sync (
    .clk (clk),
    .rst (apb_rst),
    .d   (queue_enable_apb),
    .q   (queue_enable)
  );

endmodule
