// Reset four-state testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int SETTLE_CYCLES = 2;
  localparam int SWEEP_LIMIT = 2000;
  localparam int TAIL_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Idle inputs
  logic         hreq_valid = 1'b0;
  logic [255:0] hreq_data = '0;
  logic         hreq_last = 1'b0;
  logic [5:0]   hreq_queue = '0;
  logic         post_awready = 1'b1;
  logic         post_wready = 1'b1;
  logic         post_bvalid = 1'b0;
  logic [1:0]   post_bresp = 2'b00;
  logic         msix_ready = 1'b1;
  logic         xs_ready = 1'b1;
  logic         xc_valid = 1'b0;
  logic [127:0] xc_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;

  // Outputs
  wire         hreq_ready;
  wire         post_awvalid;
  wire [63:0]  post_awaddr;
  wire [7:0]   post_awlen;
  wire         post_wvalid;
  wire [255:0] post_wdata;
  wire         post_wlast;
  wire         post_bready;
  wire         msix_valid;
  wire [5:0]   msix_vector;
  wire         xs_valid;
  wire [127:0] xs_data;
  wire         xc_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;

  hrq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .hreq_valid   (hreq_valid),
    .hreq_ready   (hreq_ready),
    .hreq_data    (hreq_data),
    .hreq_last    (hreq_last),
    .hreq_queue   (hreq_queue),
    .post_awvalid (post_awvalid),
    .post_awready (post_awready),
    .post_awaddr  (post_awaddr),
    .post_awlen   (post_awlen),
    .post_wvalid  (post_wvalid),
    .post_wready  (post_wready),
    .post_wdata   (post_wdata),
    .post_wlast   (post_wlast),
    .post_bvalid  (post_bvalid),
    .post_bready  (post_bready),
    .post_bresp   (post_bresp),
    .msix_valid   (msix_valid),
    .msix_ready   (msix_ready),
    .msix_vector  (msix_vector),
    .xs_valid     (xs_valid),
    .xs_ready     (xs_ready),
    .xs_data      (xs_data),
    .xc_valid     (xc_valid),
    .xc_ready     (xc_ready),
    .xc_data      (xc_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Unknown control outputs
  int unknowns = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  bit clk_armed = 1'b0;
  bit pclk_armed = 1'b0;

  task automatic note_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset_xcheck: %t: %s is %s", $realtime, name, value);
    end
  endtask

  // Sample in mid-cycle, on the falling edge
  always @(negedge clk) begin
    if (clk_armed) begin
      clk_checks++;
      if ($isunknown(hreq_ready)) note_unknown("hreq_ready", $sformatf("%b", hreq_ready));
      if ($isunknown(post_awvalid)) note_unknown("post_awvalid", $sformatf("%b", post_awvalid));
      if ($isunknown(post_awlen)) note_unknown("post_awlen", $sformatf("%b", post_awlen));
      if ($isunknown(post_wvalid)) note_unknown("post_wvalid", $sformatf("%b", post_wvalid));
      if ($isunknown(post_wlast)) note_unknown("post_wlast", $sformatf("%b", post_wlast));
      if ($isunknown(post_bready)) note_unknown("post_bready", $sformatf("%b", post_bready));
      if ($isunknown(msix_valid)) note_unknown("msix_valid", $sformatf("%b", msix_valid));
      if ($isunknown(msix_vector)) note_unknown("msix_vector", $sformatf("%b", msix_vector));
      if ($isunknown(xs_valid)) note_unknown("xs_valid", $sformatf("%b", xs_valid));
      if ($isunknown(xc_ready)) note_unknown("xc_ready", $sformatf("%b", xc_ready));
    end
  end

  always @(negedge pclk) begin
    if (pclk_armed) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) note_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) note_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // Arm each domain two cycles after its reset ends
  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    clk_armed = 1'b1;
  end

  initial begin
    wait (presetn === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    pclk_armed = 1'b1;
  end

  // Reset, sweep and verdict
  initial begin
    int cycle;
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset_xcheck: rst_n and presetn asserted for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_xcheck: resets released at %t", $realtime);

    cycle = 0;
    while (!(hreq_ready === 1'b1 && xc_ready === 1'b1) && cycle < SWEEP_LIMIT) begin
      @(posedge clk);
      cycle++;
      if (cycle % 100 == 0) begin
        $display("reset_xcheck: cycle %0d, sweep running, %0d unknown outputs so far", cycle, unknowns);
      end
    end
    if (cycle >= SWEEP_LIMIT) begin
      $display("reset_xcheck: hreq_ready and xc_ready still low %0d cycles after release", SWEEP_LIMIT);
      $display("RESET XCHECK FAIL");
      $finish;
    end
    $display("reset_xcheck: sweep done, hreq_ready and xc_ready high after %0d cycles", cycle);

    repeat (TAIL_CYCLES) @(posedge clk);
    $display("reset_xcheck: %0d clk and %0d pclk samples, %0d unknown control outputs", clk_checks, pclk_checks, unknowns);
    if (unknowns == 0 && clk_checks > 0 && pclk_checks > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
