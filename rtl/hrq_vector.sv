// Interrupt moderation vector

module hrq_vector (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       tick,
  input  logic       update,
  input  logic [3:0] gain,
  input  logic [7:0] min_holdoff,
  input  logic [7:0] max_holdoff,
  input  logic       ack,
  input  logic [2:0] ack_count,
  input  logic       grant,
  output logic       request
);

  logic               gclk;
  logic [7:0]         pending;
  logic [7:0]         window;
  logic signed [12:0] difference;
  logic [11:0]        estimate;
  logic [7:0]         timer;
  logic [8:0]         pending_sum;
  logic [8:0]         window_sum;
  logic [7:0]         added;
  logic signed [12:0] step;
  logic signed [12:0] estimate_next;
  logic [8:0]         holdoff_sum;
  logic [7:0]         holdoff;

  // Clock the vector only when it has work
  hrq_clock_gate u_gate (
    .clk     (clk),
    .enable  (ack | tick | update | grant),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Saturating record counts
  assign added = ack ? {5'd0, ack_count} : 8'd0;
  assign pending_sum = {1'b0, pending} + {1'b0, added};
  assign window_sum = {1'b0, window} + {1'b0, added};

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= '0;
      window <= '0;
    end else begin
      if (grant) begin
        pending <= added;
      end else begin
        pending <= pending_sum[8] ? 8'hFF : pending_sum[7:0];
      end
      if (tick) begin
        window <= added;
      end else begin
        window <= window_sum[8] ? 8'hFF : window_sum[7:0];
      end
    end
  end

  // Rate estimate in 8.4 fixed point, updated in the cycle after each tick
  assign step = difference >>> gain;
  assign estimate_next = $signed({1'b0, estimate}) + step;

  always_ff @(posedge gclk) begin
    if (rst) begin
      difference <= '0;
      estimate <= '0;
    end else begin
      if (tick) begin
        difference <= $signed({1'b0, window, 4'd0}) - $signed({1'b0, estimate});
      end
      if (update) begin
        estimate <= estimate_next[11:0];
      end
    end
  end

  // Holdoff length, limited to the maximum
  assign holdoff_sum = {1'b0, min_holdoff} + {1'b0, estimate[11:4]};
  assign holdoff = (holdoff_sum > {1'b0, max_holdoff}) ? max_holdoff : holdoff_sum[7:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      timer <= '0;
    end else if (grant) begin
      timer <= holdoff;
    end else if (tick & (timer != 8'd0)) begin
      timer <= timer - 1'b1;
    end
  end

  assign request = (pending != 8'd0) & (timer == 8'd0);

  // Checks
  always_ff @(posedge gclk) begin
    if (!rst & update) begin
      assert (!estimate_next[12]) else $error("rate estimate below zero");
    end
  end

endmodule
