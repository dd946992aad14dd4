// Coalescing buffer

module hrq_cqe_buffer
  import hrq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               cqe_valid,
  output logic               cqe_ready,
  input  logic [QUEUE_W-1:0] cqe_queue,
  input  logic [2:0]         cqe_count,
  input  logic [511:0]       cqe_data,

  output logic               write_done,
  output logic [QUEUE_W-1:0] write_queue,

  output logic               head_valid,
  output logic [QUEUE_W-1:0] head_queue,
  output logic [2:0]         head_count,
  input  logic               head_take,

  input  logic               read_request,
  output logic [511:0]       read_data,
  input  logic               release_entry
);

  localparam int PTR_W = $clog2(CQE_ENTRIES);

  logic [PTR_W:0]       write_pointer;
  logic [PTR_W:0]       head_pointer;
  logic [PTR_W:0]       after_pointer;
  logic                 head_more;
  logic [PTR_W:0]       free_pointer;
  logic                 full;
  logic [QUEUE_W-1:0]   entry_queue [CQE_ENTRIES];
  logic [2:0]           entry_count [CQE_ENTRIES];
  logic                 ram_ce;
  logic                 ram_we;
  logic [PTR_W-1:0]     ram_addr;

  // Occupancy from the pointers
  assign full = (write_pointer[PTR_W] != free_pointer[PTR_W]) & (write_pointer[PTR_W-1:0] == free_pointer[PTR_W-1:0]);

  // Give the posting read the RAM cycle, so the coalescer writes in the cycles between
  assign cqe_ready = !full & !read_request;
  assign write_done = cqe_valid & cqe_ready;
  assign write_queue = cqe_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      head_pointer <= '0;
      after_pointer <= (PTR_W+1)'(1);
      free_pointer <= '0;
    end else begin
      if (write_done) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_take) begin
        head_pointer <= head_pointer + 1'b1;
        after_pointer <= after_pointer + 1'b1;
      end
      if (release_entry) begin
        free_pointer <= free_pointer + 1'b1;
      end
    end
  end

  // Queue and record count of each entry
  always_ff @(posedge clk) begin
    if (write_done) begin
      entry_queue[write_pointer[PTR_W-1:0]] <= cqe_queue;
      entry_count[write_pointer[PTR_W-1:0]] <= cqe_count;
    end
  end

  // Hold the head's valid flag in a register
  // Posting's take decision returns to this register and the head registers below, so the flag
  // comes from a register instead of a compare of the pointers.
  assign head_more = after_pointer != write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (write_done) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= head_more;
    end
  end

  // Hold the head entry's queue and count in registers
  // Posting selects the queue's vector and enable from these, so they must not come through the
  // 64-way read of the entry array. The register loads the entry after the head when the head is
  // taken, and the offered entry whenever the head slot is the next to be written. The offer is
  // loaded whether or not the buffer takes it, because the head flag stays low until it does, and
  // the buffer's ready then stays out of this path.
  always_ff @(posedge clk) begin
    if (head_take) begin
      if (write_pointer == after_pointer) begin
        head_queue <= cqe_queue;
        head_count <= cqe_count;
      end else begin
        head_queue <= entry_queue[after_pointer[PTR_W-1:0]];
        head_count <= entry_count[after_pointer[PTR_W-1:0]];
      end
    end else if (write_pointer == head_pointer) begin
      head_queue <= cqe_queue;
      head_count <= cqe_count;
    end
  end

  // Entry RAMs, beat 0 and beat 1
  assign ram_ce = read_request | write_done;
  assign ram_we = !read_request;
  assign ram_addr = read_request ? free_pointer[PTR_W-1:0] : write_pointer[PTR_W-1:0];

  hrq_sram_64x256 u_entry0 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (cqe_data[255:0]),
    .rdata (read_data[255:0])
  );

  hrq_sram_64x256 u_entry1 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (cqe_data[511:256]),
    .rdata (read_data[511:256])
  );

  // Checks
  // Hold the checks off until the first reset has reached the flops. The flag
  // starts at 0 because a two-state simulator gives an uninitialized flop a
  // random value, and synthesis removes it with the checks.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen & !rst) begin
      assert (!(head_take & !head_valid)) else $error("coalescing buffer head taken while empty");
      assert (head_valid == (head_pointer != write_pointer)) else $error("coalescing buffer head flag differs from its pointers");
      assert (!(head_valid & (head_queue != entry_queue[head_pointer[PTR_W-1:0]]))) else $error("coalescing buffer head register differs from its entry");
      assert (!(read_request & (free_pointer == head_pointer))) else $error("coalescing buffer read of an entry not yet taken");
      assert (!(release_entry & (free_pointer == head_pointer))) else $error("coalescing buffer release of an entry not yet taken");
    end
  end

endmodule
