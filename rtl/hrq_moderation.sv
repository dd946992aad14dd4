// Interrupt moderation

module hrq_moderation #(
  parameter int NUM_VECTORS = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic [7:0] cfg_mod_min,
  input  logic [7:0] cfg_mod_max,
  input  logic [3:0] cfg_mod_gain,
  input  logic [7:0] cfg_mod_tick,

  input  logic       ack_valid,
  input  logic [5:0] ack_vector,
  input  logic [2:0] ack_count,

  output logic       msix_valid,
  input  logic       msix_ready,
  output logic [5:0] msix_vector
);

  logic [7:0]             min_holdoff;
  logic [7:0]             max_holdoff;
  logic [3:0]             gain;
  logic [7:0]             tick_limit;
  logic [7:0]             tick_counter;
  logic                   tick;
  logic                   update;
  logic [NUM_VECTORS-1:0] request;
  logic [NUM_VECTORS-1:0] grant;
  logic                   vector_rst;

  // Register the reset once here, so the settings, prescaler and vectors take it
  // from a nearby flop. The arbiter keeps rst, because msix_valid must fall at the
  // first edge of a reset.
  always_ff @(posedge clk) begin
    vector_rst <= rst;
  end

  // Register the settings near the vectors
  always_ff @(posedge clk) begin
    if (vector_rst) begin
      min_holdoff <= '0;
      max_holdoff <= '0;
      gain <= 4'd1;
      tick_limit <= 8'd1;
    end else begin
      min_holdoff <= cfg_mod_min;
      max_holdoff <= cfg_mod_max;
      gain <= (cfg_mod_gain == 4'd0) ? 4'd1 : cfg_mod_gain;
      tick_limit <= (cfg_mod_tick == 8'd0) ? 8'd1 : cfg_mod_tick;
    end
  end

  // Tick prescaler. A tick length of one cycle is taken as two, because every
  // estimate update takes the cycle after its tick.
  always_ff @(posedge clk) begin
    if (vector_rst) begin
      tick_counter <= '0;
      tick <= 1'b0;
      update <= 1'b0;
    end else begin
      tick <= tick_counter >= tick_limit;
      update <= tick;
      if (tick_counter >= tick_limit) begin
        tick_counter <= '0;
      end else begin
        tick_counter <= tick_counter + 1'b1;
      end
    end
  end

  // One vector each, with its own clock gate
  for (genvar v = 0; v < NUM_VECTORS; v++) begin : vector
    hrq_vector u_vector (
      .clk         (clk),
      .rst         (vector_rst),
      .scan_en     (scan_en),
      .tick        (tick),
      .update      (update),
      .gain        (gain),
      .min_holdoff (min_holdoff),
      .max_holdoff (max_holdoff),
      .ack         (ack_valid & (ack_vector == 6'(v))),
      .ack_count   (ack_count),
      .grant       (grant[v]),
      .request     (request[v])
    );
  end

  hrq_msix_arbiter #(
    .NUM_VECTORS (NUM_VECTORS)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .grant       (grant),
    .msix_valid  (msix_valid),
    .msix_ready  (msix_ready),
    .msix_vector (msix_vector)
  );

endmodule
