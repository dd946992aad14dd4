// MSI-X round-robin arbiter

module hrq_msix_arbiter #(
  parameter int NUM_VECTORS = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [NUM_VECTORS-1:0] request,
  output logic [NUM_VECTORS-1:0] grant,
  output logic                   msix_valid,
  input  logic                   msix_ready,
  output logic [5:0]             msix_vector
);

  logic [NUM_VECTORS-1:0] request_reg;
  logic [NUM_VECTORS-1:0] priority_mask;
  logic [NUM_VECTORS-1:0] masked;
  logic [NUM_VECTORS-1:0] candidates;
  logic [NUM_VECTORS-1:0] winner;
  logic [NUM_VECTORS-1:0] mask_next;
  logic [5:0]             winner_index;
  logic                   seen;
  logic                   above;
  logic                   pick;
  logic                   candidate_valid;
  logic [5:0]             candidate_vector;
  logic                   msix_load;
  logic                   take;
  logic [NUM_VECTORS-1:0] candidate_onehot;

  // Register the requests, masking a vector from its pick, while it waits as the
  // candidate, until its grant has cleared it
  always_ff @(posedge clk) begin
    if (rst) begin
      request_reg <= '0;
    end else begin
      request_reg <= request & ~winner & ~(candidate_valid ? candidate_onehot : '0) & ~grant;
    end
  end

  // Pick the first request above the last winner, else the first of all
  always_comb begin
    masked = request_reg & priority_mask;
    candidates = (masked != '0) ? masked : request_reg;
    seen = 1'b0;
    above = 1'b0;
    winner_index = '0;
    for (int v = 0; v < NUM_VECTORS; v++) begin
      winner[v] = candidates[v] & !seen & !candidate_valid;
      seen = seen | candidates[v];
      mask_next[v] = above;
      above = above | winner[v];
      winner_index = winner_index | (winner[v] ? 6'(v) : 6'd0);
    end
  end

  assign pick = !candidate_valid & (request_reg != '0);

  // Grant the candidate when the output register takes it: the grant clears the
  // vector's pending count and starts its holdoff, so records acknowledged while
  // the candidate waits are announced by this interrupt.
  assign take = msix_load & candidate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      priority_mask <= '0;
    end else begin
      grant <= take ? candidate_onehot : '0;
      if (pick) begin
        priority_mask <= mask_next;
      end
    end
  end

  // Hold the winner until the output register takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (pick) begin
      candidate_valid <= 1'b1;
    end else if (msix_load) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      candidate_vector <= winner_index;
      candidate_onehot <= winner;
    end
  end

  // MSI-X output register, loaded straight from msix_ready
  assign msix_load = !msix_valid | msix_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      msix_valid <= 1'b0;
    end else if (msix_load) begin
      msix_valid <= candidate_valid;
    end
  end

  // Reset the vector too, so the port never shows an unknown value
  always_ff @(posedge clk) begin
    if (rst) begin
      msix_vector <= '0;
    end else if (take) begin
      msix_vector <= candidate_vector;
    end
  end

endmodule
