// Queue state RAM wrapper

module hrq_sram_qst (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  ram_1r1w_64x64 u_macro (
    .wr_clk     (wclk),
    .wr_we_in   (we),
    .wr_addr_in (waddr),
    .wd_in      (wdata),
    .rd_clk     (rclk),
    .rd_ce_in   (re),
    .rd_addr_in (raddr),
    .rd_out     (rdata)
  );

endmodule
