// Reset synchronizer

module hrq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // Assert at once with the pin and release after two clock edges.
  // Keep each instance's flops, which synthesis would otherwise merge with the other copies.
  (* keep *)
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // Bypass the flops in test mode so scan controls the reset from the pin.
  assign rst = test_mode ? !arst_n : stage[1];

endmodule
