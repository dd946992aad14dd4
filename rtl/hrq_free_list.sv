// Exchange free list

module hrq_free_list
  import hrq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              free_push_valid,
  input  logic [OXID_W-1:0] free_push_oxid,

  input  logic              sweep_fl_valid,
  input  logic [7:0]        sweep_fl_row,
  input  logic [63:0]       sweep_fl_even,
  input  logic [63:0]       sweep_fl_odd,

  output logic              pop_valid,
  input  logic              pop_ready,
  output logic [OXID_W-1:0] pop_oxid,

  output logic [11:0]       free_count
);

  logic              push_valid;
  logic [OXID_W-1:0] push_oxid;
  logic [63:0]       push_word;
  logic [1:0]        push_fill;
  logic              push_word_full;

  logic              write_valid;
  logic [63:0]       write_word;
  logic              write_bypass;
  logic              write_ram;

  logic [8:0]        head_word;
  logic [8:0]        tail_word;
  logic [9:0]        ram_words;

  logic              read_issue;
  logic              read_pending;
  logic              read_select;
  logic [63:0]       read_word;

  logic [63:0]       next_word;
  logic [2:0]        next_count;
  logic [63:0]       current_word;
  logic [2:0]        current_count;
  logic              current_empty_next;
  logic              partial_take;
  logic              output_load;
  logic              offer_valid;
  logic              popped;

  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [7:0]        ram_addr [2];
  logic [63:0]       ram_wdata [2];
  logic [63:0]       ram_rdata [2];

  // Register the push input
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= free_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_oxid <= free_push_oxid;
  end

  // Collect pushes into a word
  assign push_word_full = push_valid & (push_fill == 2'd3);

  // Hand the partial word to the pop side only when nothing older is left.
  assign partial_take = (push_fill != 2'd0) & !push_word_full & !write_valid & (ram_words == 10'd0) & !read_pending & (next_count == 3'd0) & (current_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_fill <= 2'd0;
    end else if (partial_take) begin
      push_fill <= {1'b0, push_valid};
    end else if (push_valid) begin
      push_fill <= push_fill + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      if (partial_take) begin
        push_word[15:0] <= push_oxid;
      end else begin
        case (push_fill)
          2'd0: push_word[15:0] <= push_oxid;
          2'd1: push_word[31:16] <= push_oxid;
          2'd2: push_word[47:32] <= push_oxid;
          default: push_word[63:48] <= push_oxid;
        endcase
      end
    end
  end

  // Hold a full word for one cycle before it is written
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push_word_full;
    end
  end

  always_ff @(posedge clk) begin
    if (push_word_full) begin
      write_word <= {push_oxid, push_word[47:0]};
    end
  end

  // Skip the RAM when it holds nothing older
  assign write_bypass = write_valid & (ram_words == 10'd0) & !read_pending & (next_count == 3'd0);
  assign write_ram = write_valid & !write_bypass;

  // Sweep and push writes take the RAMs before any read
  assign read_issue = !sweep_fl_valid & !write_ram & !read_pending & (next_count == 3'd0) & (ram_words != 10'd0);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ram_ce[i] = 1'b0;
      ram_we[i] = 1'b0;
      ram_addr[i] = head_word[8:1];
      ram_wdata[i] = write_word;
      if (sweep_fl_valid) begin
        ram_ce[i] = 1'b1;
        ram_we[i] = 1'b1;
        ram_addr[i] = sweep_fl_row;
        ram_wdata[i] = (i == 0) ? sweep_fl_even : sweep_fl_odd;
      end else if (write_ram & (tail_word[0] == i[0])) begin
        ram_ce[i] = 1'b1;
        ram_we[i] = 1'b1;
        ram_addr[i] = tail_word[8:1];
      end else if (read_issue & (head_word[0] == i[0])) begin
        ram_ce[i] = 1'b1;
      end
    end
  end

  // Word list pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_word <= 9'd0;
      tail_word <= 9'd0;
      ram_words <= 10'd0;
      read_pending <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_select <= head_word[0];
        head_word <= head_word + 9'd1;
      end
      if (sweep_fl_valid) begin
        tail_word <= {sweep_fl_row + 8'd1, 1'b0};
      end else if (write_ram) begin
        tail_word <= tail_word + 9'd1;
      end
      ram_words <= ram_words + (sweep_fl_valid ? 10'd2 : 10'd0) + {9'd0, write_ram} - {9'd0, read_issue};
    end
  end

  assign read_word = read_select ? ram_rdata[1] : ram_rdata[0];

  // Register the pop, so pop_ready loads one flop here. The offer is withdrawn in
  // the cycle after a pop, which still serves one pop every two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop_valid & pop_ready;
    end
  end

  assign pop_valid = offer_valid & !popped;

  // Prefetched word
  assign output_load = (!offer_valid | popped) & (current_count != 3'd0);
  assign current_empty_next = (current_count == 3'd0) | (output_load & (current_count == 3'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_count <= 3'd0;
    end else if (read_pending | write_bypass) begin
      next_count <= 3'd4;
    end else if (partial_take) begin
      next_count <= {1'b0, push_fill};
    end else if (current_empty_next) begin
      next_count <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      next_word <= read_word;
    end else if (write_bypass) begin
      next_word <= write_word;
    end else if (partial_take) begin
      next_word <= push_word;
    end
  end

  // Word being handed out
  always_ff @(posedge clk) begin
    if (rst) begin
      current_count <= 3'd0;
    end else if (current_empty_next) begin
      current_count <= next_count;
    end else if (output_load) begin
      current_count <= current_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (current_empty_next) begin
      current_word <= next_word;
    end else if (output_load) begin
      current_word <= {16'd0, current_word[63:16]};
    end
  end

  // Pop output register
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else if (output_load) begin
      offer_valid <= 1'b1;
    end else if (popped) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      pop_oxid <= current_word[15:0];
    end
  end

  // Free exchange count
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 12'd0;
    end else begin
      free_count <= free_count + (sweep_fl_valid ? 12'd8 : 12'd0) + {11'd0, push_valid} - {11'd0, popped};
    end
  end

  // List RAMs, even words in list 0 and odd words in list 1
  hrq_sram_256x64 u_list0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  hrq_sram_256x64 u_list1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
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
      assert (!(sweep_fl_valid & free_push_valid)) else $error("free list push during sweep");
      assert (ram_words <= 10'd512) else $error("free list RAM overflow");
      assert (free_count <= 12'(EXCHANGES)) else $error("free list count above 2048");
    end
  end

endmodule
