// Host memory and ring reader

`timescale 1ns/1ps

module hrq_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         post_awvalid,
  output logic         post_awready,
  input  logic [63:0]  post_awaddr,
  input  logic [7:0]   post_awlen,
  input  logic         post_wvalid,
  output logic         post_wready,
  input  logic [255:0] post_wdata,
  input  logic         post_wlast,
  output logic         post_bvalid,
  input  logic         post_bready,
  output logic [1:0]   post_bresp
);
  import hrq_tb_pkg::*;
  import hrq_ref_model::*;

  typedef struct packed {
    logic [63:0] address;
    logic [63:0] due;
    logic [1:0] bresp;
    logic [7:0] queue;
    logic [7:0] count;
  } burst_t;

  typedef struct packed {
    logic [63:0] address;
    logic [63:0] visible;
    logic [7:0] count;
  } visible_t;

  // knobs
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_ready_percent = 100;
  int b_delay_min = 1;
  int b_delay_max = 4;
  int error_percent = 0;
  int read_delay = 0;
  bit stress_in_reset = 1'b0;

  // state
  logic [63:0] addresses [$];
  logic [255:0] beats [$];
  burst_t bursts [$];
  visible_t ring [QUEUES][$];
  bit occupied [longint];
  longint last_due = 0;
  int outstanding = 0;
  int w_beat = 0;
  bit b_holding = 1'b0;
  longint entries_written = 0;
  longint error_responses = 0;

  initial begin
    post_awready = 1'b0;
    post_wready = 1'b0;
    post_bvalid = 1'b0;
    post_bresp = 2'b00;
  end

  function automatic void clear();
    addresses.delete();
    beats.delete();
    bursts.delete();
    for (int q = 0; q < QUEUES; q++) ring[q].delete();
    occupied.delete();
    b_holding = 1'b0;
    last_due = 0;
    outstanding = 0;
    w_beat = 0;
  endfunction

  function automatic int unconsumed(input int queue);
    return ring[queue].size();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      post_awready <= stress_in_reset;
      post_wready <= stress_in_reset;
      post_bvalid <= stress_in_reset;
      post_bresp <= 2'b00;
    end else begin

      // address channel
      if (post_awvalid && post_awready) begin
        if (post_awlen != 8'd1)
          fail($sformatf("cycle %0d: post_awlen %0d, expected 1", model.now, post_awlen));
        if (post_awaddr[5:0] != 6'd0)
          fail($sformatf("cycle %0d: post_awaddr %h is not 64-byte aligned", model.now, post_awaddr));
        addresses.push_back(post_awaddr);
        outstanding++;
        if (outstanding > MAX_BURSTS)
          fail($sformatf("cycle %0d: %0d write bursts outstanding, at most %0d", model.now, outstanding, MAX_BURSTS));
      end

      // data channel
      if (post_wvalid && post_wready) begin
        if (post_wlast != (w_beat == 1))
          fail($sformatf("cycle %0d: post_wlast %0d on beat %0d", model.now, post_wlast, w_beat));
        beats.push_back(post_wdata);
        w_beat = 1 - w_beat;
      end

      // complete a burst
      if (addresses.size() != 0 && beats.size() >= 2) begin
        burst_t burst;
        int queue;
        int count;
        logic [511:0] data;
        burst.address = addresses.pop_front();
        data[255:0] = beats.pop_front();
        data[511:256] = beats.pop_front();
        model.check_entry(burst.address, data, queue, count);
        if (occupied.exists(burst.address))
          fail($sformatf("cycle %0d: entry at %h overwritten before the host read it", model.now, burst.address));
        occupied[burst.address] = 1'b1;
        burst.queue = 8'(queue);
        burst.count = 8'(count);
        burst.due = model.now + $urandom_range(b_delay_max, b_delay_min);
        if (burst.due < last_due) burst.due = last_due;
        last_due = burst.due;
        burst.bresp = ($urandom_range(99) < error_percent) ? (($urandom_range(1) == 0) ? 2'b10 : 2'b11) : 2'b00;
        bursts.push_back(burst);
        entries_written++;
      end

      // write response
      if (post_bvalid && post_bready) begin
        burst_t burst;
        b_holding = 1'b0;
        if (bursts.size() == 0) begin
          fail($sformatf("cycle %0d: post_bready took a B response with no burst outstanding", model.now));
        end else begin
          visible_t entry;
          burst = bursts.pop_front();
          outstanding--;
          if (burst.bresp != 2'b00) error_responses++;
          model.entry_acknowledged(int'(burst.queue), int'(burst.count), burst.bresp);
          entry.address = burst.address;
          entry.visible = model.now;
          entry.count = burst.count;
          ring[burst.queue].push_back(entry);
        end
      end
      if (b_holding && !post_bready) begin
        post_bvalid <= 1'b1;
      end else if (bursts.size() != 0 && bursts[0].due <= model.now && $urandom_range(99) < b_ready_percent) begin
        post_bvalid <= 1'b1;
        post_bresp <= bursts[0].bresp;
        b_holding = 1'b1;
      end else begin
        post_bvalid <= 1'b0;
        b_holding = 1'b0;
      end

      // host reads its rings
      for (int q = 0; q < QUEUES; q++) begin
        while (ring[q].size() != 0 && ring[q][0].visible + read_delay <= model.now) begin
          visible_t entry;
          entry = ring[q].pop_front();
          occupied.delete(entry.address);
          model.entry_consumed(q, int'(entry.count));
        end
      end

      post_awready <= ($urandom_range(99) < aw_ready_percent);
      post_wready <= ($urandom_range(99) < w_ready_percent);
    end
  end

endmodule
