// Two-entry skid buffer

module hrq_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             push;
  logic             pop;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             gclk0;
  logic             gclk1;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? entry1 : entry0;

  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 2'd1;
    end else if (pop & !push) begin
      count_next = count - 2'd1;
    end
  end

  // Count and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Entry registers, each behind its own gate
  hrq_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (push & !write_pointer),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  hrq_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (push & write_pointer),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    entry0 <= in_data;
  end

  always_ff @(posedge gclk1) begin
    entry1 <= in_data;
  end

endmodule
