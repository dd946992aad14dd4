// MSI-X sink

`timescale 1ns/1ps

module hrq_tb_msix_sink (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       msix_valid,
  output logic       msix_ready,
  input  logic [5:0] msix_vector
);
  import hrq_tb_pkg::*;
  import hrq_ref_model::*;

  int ready_percent = 100;
  bit hold_off = 1'b0;
  bit waiting = 1'b0;
  logic [5:0] waiting_vector;
  longint handshakes = 0;
  int served [$];
  bit record_served = 1'b0;
  longint interrupt_count [64];

  initial begin
    msix_ready = 1'b0;
    for (int v = 0; v < 64; v++) interrupt_count[v] = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting = 1'b0;
      msix_ready <= 1'b1;
      for (int v = 0; v < 64; v++) interrupt_count[v] = 0;
    end else begin
      if (msix_valid && !waiting) begin
        model.interrupt_started(int'(msix_vector));
        interrupt_count[msix_vector]++;
        waiting = 1'b1;
        waiting_vector = msix_vector;
        if (record_served) served.push_back(int'(msix_vector));
      end else if (waiting && !msix_valid) begin
        fail($sformatf("cycle %0d: msix_valid fell before msix_ready took vector %0d", model.now, waiting_vector));
      end else if (waiting && msix_vector != waiting_vector) begin
        fail($sformatf("cycle %0d: msix_vector changed from %0d to %0d while waiting", model.now,
                       waiting_vector, msix_vector));
      end
      if (msix_valid && msix_ready) begin
        waiting = 1'b0;
        handshakes++;
      end
      msix_ready <= !hold_off && ($urandom_range(99) < ready_percent);
    end
  end

endmodule
