// Host request driver

`timescale 1ns/1ps

module hrq_tb_request_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [255:0] hreq_data,
  output logic         hreq_last,
  output logic [5:0]   hreq_queue
);
  import hrq_tb_pkg::*;
  import hrq_ref_model::*;

  request_t entries [$];
  int beat = 0;
  bit holding = 1'b0;
  int idle_percent = 0;
  bit stress_in_reset = 1'b0;
  int accepted = 0;
  longint beats_accepted = 0;

  initial begin
    hreq_valid = 1'b0;
    hreq_data = '0;
    hreq_last = 1'b0;
    hreq_queue = '0;
  end

  function automatic void push(input request_t entry);
    entries.push_back(entry);
  endfunction

  function automatic int depth();
    return entries.size();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      entries.delete();
      beat = 0;
      holding = 1'b0;
      hreq_valid <= stress_in_reset;
      hreq_data <= {8{$urandom}};
      hreq_last <= 1'($urandom);
      hreq_queue <= 6'($urandom);
    end else begin

      // take a transfer
      if (hreq_valid && hreq_ready) begin
        if (!holding) begin
          fail($sformatf("cycle %0d: hreq_ready accepted a beat that no request drives", model.now));
        end else begin
          beats_accepted++;
          if (beat == 1) begin
            model.request_accepted(entries.pop_front());
            accepted++;
            beat = 0;
          end else begin
            beat = 1;
          end
        end
      end

      if (hreq_valid && hreq_ready) holding = 1'b0;

      // drive the next beat
      if (holding) begin
        hreq_valid <= 1'b1;
      end else if (entries.size() != 0 && ($urandom_range(99) >= idle_percent)) begin
        holding = 1'b1;
        hreq_valid <= 1'b1;
        hreq_data <= (beat == 0) ? entries[0].beat0 : entries[0].beat1;
        hreq_last <= (beat == 0) ? entries[0].last0 : entries[0].last1;
        hreq_queue <= (beat == 0) ? entries[0].queue0 : entries[0].queue1;
      end else begin
        hreq_valid <= 1'b0;
      end
    end
  end

endmodule
