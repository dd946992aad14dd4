// Clock gate wrapper

module hrq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // Open the gate during reset so gated registers see their synchronous reset.
  logic gate_enable;
  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
