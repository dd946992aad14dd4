// Staging and coalescing RAM model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  // Read before write
  // An unknown enable or address corrupts the output, and the whole array when it may write.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in) && !$isunknown(we_in)) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 64; row++) begin
          mem[row] <= 'x;
        end
      end
    end
  end

endmodule
