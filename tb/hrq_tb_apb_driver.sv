// APB requester

`timescale 1ns/1ps

module hrq_tb_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import hrq_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;

  realtime end_time = -1.0;
  int last_wait_cycles = 0;
  longint pclk_cycle = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  always @(posedge pclk) pclk_cycle++;

  // request to the transfer loop
  bit request_pending = 1'b0;
  int request_mode;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_mask;
  logic [31:0] response_rdata;
  bit response_slverr;
  bit response_aborted;

  localparam int MODE_RAW = 0;
  localparam int MODE_WRITE = 1;
  localparam int MODE_READ = 2;
  localparam int MODE_EXPECT = 3;

  task automatic transfer(input int mode, input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask);
    if (request_pending) fail("APB driver called twice at once");
    request_mode = mode;
    request_address = address;
    request_wdata = data;
    request_mask = mask;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // one transfer; aborted when presetn is asserted meanwhile
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit aborted);
    request_write = write;
    transfer(MODE_RAW, address, wdata, '0);
    rdata = response_rdata;
    slverr = response_slverr;
    aborted = response_aborted;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    request_write = 1'b1;
    transfer(MODE_WRITE, address, data, '0);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    request_write = 1'b0;
    transfer(MODE_READ, address, '0, '0);
    data = response_rdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    request_write = 1'b0;
    transfer(MODE_EXPECT, address, expected, mask);
  endtask

  // check the outcome the caller asked for
  function automatic void judge();
    if (request_mode == MODE_RAW) return;
    if (response_slverr || response_aborted) begin
      fail($sformatf("APB %s of %h ended with pslverr %0d aborted %0d", request_write ? "write" : "read",
                     request_address, response_slverr, response_aborted));
    end else if (request_mode == MODE_EXPECT && (response_rdata & request_mask) != (request_wdata & request_mask)) begin
      fail($sformatf("APB read of %h returned %h, expected %h (mask %h)", request_address, response_rdata,
                     request_wdata, request_mask));
    end
  endfunction

  initial begin
    forever begin
      int cycles;
      wait (request_pending);
      response_rdata = '0;
      response_slverr = 1'b0;
      response_aborted = 1'b0;
      if ($realtime != end_time) @(posedge pclk);
      if (!presetn) begin
        response_aborted = 1'b1;
      end else begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request_write;
        apb_paddr <= request_address;
        apb_pwdata <= request_write ? request_wdata : 32'($urandom);
        @(posedge pclk);
        if (!presetn) begin
          apb_psel <= 1'b0;
          response_aborted = 1'b1;
        end else begin
          apb_penable <= 1'b1;
          cycles = 0;
          forever begin
            @(posedge pclk);
            if (!presetn) begin
              response_aborted = 1'b1;
              break;
            end
            if (apb_pready) begin
              response_rdata = apb_prdata;
              response_slverr = apb_pslverr;
              break;
            end
            cycles++;
            if (cycles > TIMEOUT_CYCLES) begin
              fail($sformatf("APB access to %h did not end within %0d pclk cycles (psel %0d penable %0d pready %0d)",
                             request_address, TIMEOUT_CYCLES, apb_psel, apb_penable, apb_pready));
              break;
            end
          end
          last_wait_cycles = cycles;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;

          // A core register answers only after the acknowledge has passed the two-flop
          // synchronizer on pclk, which takes at least two wait states.
          if (request_address >= ADDR_QST_RDATA_LO && !response_slverr && !response_aborted && cycles < 2)
            fail($sformatf("APB access (write %0d) to core register %h ended after %0d wait states", request_write,
                           request_address, cycles));
        end
      end
      judge();
      end_time = $realtime;
      request_pending = 1'b0;
    end
  end

  // hold a transfer open across a reset to see that pready stays low
  task automatic hold_through_reset();
    apb_psel <= 1'b1;
    apb_penable <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= ADDR_ID;
    wait (!presetn);
    wait (presetn);
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    end_time = $realtime;
  endtask

endmodule
