// Context bank

module hrq_ctx_bank
  import hrq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               read_valid,
  input  logic [ROW_W-1:0]   read_row,
  output logic [127:0]       read_data,

  input  logic               wb_valid,
  input  logic [ROW_W-1:0]   wb_row,
  input  logic [127:0]       wb_data,

  input  logic               init_valid,
  input  logic [ROW_W-1:0]   init_row,
  input  logic [127:0]       init_data,

  input  logic               sweep_active,
  input  logic               sweep_clear,
  input  logic               sweep_read,
  input  logic               sweep_write,
  input  logic [ROW_W-1:0]   sweep_row,
  output logic [REUSE_W-1:0] sweep_reuse,

  output logic [3:0]         wb_free,
  output logic [1:0]         init_free
);

  localparam int ENTRIES = WBUF_ENTRIES + INIT_ENTRIES;

  // Entries 0 to 8 take write-backs and entries 9 and 10 take initial contexts,
  // so both writes can land in one cycle without a data mux in front of every entry.
  logic [ENTRIES-1:0]      entry_valid;
  logic [ROW_W-1:0]        entry_row [ENTRIES];
  logic [127:0]            entry_data [ENTRIES];
  logic [WBUF_ENTRIES-1:0] recent1;
  logic [WBUF_ENTRIES-1:0] recent2;
  logic                    count_rst;

  logic                    ram_ce;
  logic                    ram_we;
  logic [ROW_W-1:0]        ram_addr;
  logic [127:0]            ram_wdata;
  logic [127:0]            ram_rdata;
  logic                    reading;
  logic                    sweep_writing;
  logic                    sweep_fetch;
  logic                    sweep_capture;
  logic [ENTRIES-1:0]      drain_select;
  logic                    data_phase;
  logic                    hit;
  logic [127:0]            hit_data;

  logic [ENTRIES-1:0]      read_match;
  logic [ENTRIES-1:0]      wb_match;
  logic [ENTRIES-1:0]      init_match;
  logic [ENTRIES-1:0]      wb_alloc;
  logic [ENTRIES-1:0]      init_alloc;
  logic [ENTRIES-1:0]      entry_write;
  logic [ENTRIES-1:0]      entry_kill;
  logic [ENTRIES-1:0]      eligible;
  logic [ENTRIES-1:0]      candidate;
  logic [ENTRIES-1:0]      launch;
  logic                    drain;
  logic                    drain_blocked;
  logic                    hold;
  logic [ENTRIES-1:0]      sweep_retire;
  logic [ENTRIES-1:0]      valid_next;
  logic [ENTRIES-1:0]      data_select;
  logic [127:0]            buffer_data;
  logic                    wb_hit;
  logic                    init_hit;
  logic [ROW_W-1:0]        drain_row;

  // compare rows
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_match[i] = entry_valid[i] && entry_row[i] == ram_addr;
      wb_match[i] = wb_valid && entry_valid[i] && entry_row[i] == wb_row;
      init_match[i] = init_valid && entry_valid[i] && entry_row[i] == init_row;
    end
  end

  assign wb_hit = |wb_match[WBUF_ENTRIES-1:0];
  assign init_hit = |init_match[ENTRIES-1:WBUF_ENTRIES];

  // allocate the lowest free entry of each group
  always_comb begin
    wb_alloc = '0;
    init_alloc = '0;
    if (wb_valid && !wb_hit) begin
      for (int i = WBUF_ENTRIES - 1; i >= 0; i--) begin
        if (!entry_valid[i]) begin
          wb_alloc = ENTRIES'(1) << i;
        end
      end
    end
    if (init_valid && !init_hit) begin
      for (int i = ENTRIES - 1; i >= WBUF_ENTRIES; i--) begin
        if (!entry_valid[i]) begin
          init_alloc = ENTRIES'(1) << i;
        end
      end
    end
  end

  // A write replaces its own group's entry for the row and retires the other group's copy.
  always_comb begin
    entry_write = '0;
    entry_kill = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < WBUF_ENTRIES) begin
        entry_write[i] = wb_match[i] || wb_alloc[i];
        entry_kill[i] = init_match[i];
      end else begin
        entry_write[i] = init_match[i] || init_alloc[i];
        entry_kill[i] = wb_match[i];
      end
    end
  end

  // Choose the drain from registered state only, so no incoming write reaches the
  // RAM address. An entry written in the last two cycles is not drained, because a
  // forwarded event three cycles behind its writer must still find it. That event
  // may meet the drain in the third cycle, and its write then keeps the entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entry_valid[i];
      if (i < WBUF_ENTRIES) begin
        eligible[i] = eligible[i] && !recent1[i] && !recent2[i];
      end
    end
  end

  // The buffers keep their entries through a reset and drain nothing until the
  // sweep has read every row through them, so a reuse count held only here is kept.
  // The sweep is active from the first edge of a reset. A drain launched before
  // that edge completes, because the RAM port and sweep registers below take no
  // reset, so the launch and its write never see the reset differently.
  assign hold = sweep_active;

  // Drain initial contexts first, because only two entries take them and they gate init_ready.
  always_comb begin
    candidate = '0;
    for (int i = WBUF_ENTRIES - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        candidate = ENTRIES'(1) << i;
      end
    end
    for (int i = ENTRIES - 1; i >= WBUF_ENTRIES; i--) begin
      if (eligible[i]) begin
        candidate = ENTRIES'(1) << i;
      end
    end
  end

  always_comb begin
    drain_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (candidate[i]) begin
        drain_row = entry_row[i];
      end
    end
  end

  assign drain_blocked = hold || sweep_read || sweep_write || read_valid;
  assign launch = drain_blocked ? '0 : candidate;
  assign drain = |launch;

  // The sweep retires the entries of a row in the cycle that the row's FREE word
  // goes to the RAM, and clears every valid bit in its last cycle so that unknown
  // power-up contents are gone too. Retiring at the read would lose the newest
  // count to a reset that falls between the read and the write.
  assign sweep_retire = sweep_writing ? read_match : '0;

  // A write that meets the draining entry keeps it valid. The RAM then takes the
  // new word, because the drain reads the entry one cycle after the launch.
  always_comb begin
    valid_next = (entry_valid | wb_alloc | init_alloc) & ~(launch & ~entry_write) & ~entry_kill & ~sweep_retire;
    if (sweep_clear) begin
      valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    entry_valid <= valid_next;
  end

  // Copy the reset into the bank, so the core reset reaches the counters below through one
  // register placed here instead of across the strip. They need no reset in the first cycle,
  // because no write arrives while the core is in reset. The keep attribute stops synthesis from
  // merging the eight banks' copies into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    count_rst <= rst;
  end

  // track recent writes
  always_ff @(posedge clk) begin
    if (count_rst) begin
      recent1 <= '0;
      recent2 <= '0;
    end else begin
      recent1 <= entry_write[WBUF_ENTRIES-1:0];
      recent2 <= recent1;
    end
  end

  // count free entries
  always_ff @(posedge clk) begin
    if (count_rst) begin
      wb_free <= 4'(WBUF_ENTRIES);
      init_free <= 2'(INIT_ENTRIES);
    end else begin
      wb_free <= 4'(WBUF_ENTRIES - $countones(valid_next[WBUF_ENTRIES-1:0]));
      init_free <= 2'(INIT_ENTRIES - $countones(valid_next[ENTRIES-1:WBUF_ENTRIES]));
    end
  end

  // Store entry rows and data behind a clock gate per entry. These gates take
  // no reset, because an entry that is kept through a reset must not load.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic             entry_clk;
    logic [ROW_W-1:0] stored_row;
    logic [127:0]     stored_data;

    hrq_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[i]),
      .rst     (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i < WBUF_ENTRIES) begin : from_wb
      always_ff @(posedge entry_clk) begin
        stored_row <= wb_row;
        stored_data <= wb_data;
      end
    end else begin : from_init
      always_ff @(posedge entry_clk) begin
        stored_row <= init_row;
        stored_data <= init_data;
      end
    end

    assign entry_row[i] = stored_row;
    assign entry_data[i] = stored_data;
  end

  // Share one data mux between the read compare and the drain.
  assign data_select = (reading || sweep_fetch) ? read_match : drain_select;

  always_comb begin
    buffer_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      buffer_data = buffer_data | ({128{data_select[i]}} & entry_data[i]);
    end
  end

  always_comb begin
    ram_wdata = buffer_data;
    if (sweep_writing) begin
      ram_wdata[CX_REUSE_LO +: REUSE_W] = sweep_reuse;
    end
  end

  // load the RAM port registers
  always_ff @(posedge clk) begin
    ram_ce <= sweep_read || sweep_write || read_valid || drain;
    ram_we <= sweep_write || drain;
    reading <= read_valid && !sweep_read && !sweep_write;
    drain_select <= launch;
    if (sweep_read || sweep_write) begin
      ram_addr <= sweep_row;
    end else if (read_valid) begin
      ram_addr <= read_row;
    end else begin
      ram_addr <= drain_row;
    end
  end

  // Step the sweep in every bank
  // The eight banks' copies have equal inputs. The keep attribute stops synthesis from merging
  // them into one register, which would then drive the write data selects of all eight banks.
  (* keep *)
  always_ff @(posedge clk) begin
    sweep_writing <= sweep_write;
    sweep_fetch <= sweep_read;
    sweep_capture <= sweep_fetch;
  end

  hrq_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // register the buffer hit
  always_ff @(posedge clk) begin
    data_phase <= reading;
    hit <= (reading || sweep_fetch) && |read_match;
  end

  always_ff @(posedge clk) begin
    hit_data <= buffer_data;
  end

  // Drive zero outside the data cycle so the centre can OR the eight banks.
  always_comb begin
    read_data = '0;
    if (data_phase) begin
      read_data = hit ? hit_data : ram_rdata;
    end
  end

  // capture the swept reuse count, the buffered word over the RAM word
  always_ff @(posedge clk) begin
    if (sweep_capture) begin
      sweep_reuse <= (hit ? hit_data[CX_REUSE_LO +: REUSE_W] : ram_rdata[CX_REUSE_LO +: REUSE_W]) + REUSE_W'(SWEEP_REUSE_STEP);
    end
  end

  // check buffer limits
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wb_valid && !wb_hit && &entry_valid[WBUF_ENTRIES-1:0]))
        else $error("write-back arrived at a full write buffer");
      assert (!(init_valid && !init_hit && &entry_valid[ENTRIES-1:WBUF_ENTRIES]))
        else $error("initial context arrived at full initial-context entries");
      assert (!(wb_valid && init_valid && wb_row == init_row))
        else $error("write-back and initial context to one row in one cycle");
      assert (!(reading && $countones(read_match) > 1))
        else $error("read matched more than one buffer entry");
      assert (!(sweep_active && (wb_valid || init_valid)))
        else $error("buffer write during the sweep");
      assert ((^{ram_ce, ram_we}) !== 1'bx)
        else $error("context RAM enable unknown after reset");
      assert (sweep_active || (^entry_valid) !== 1'bx)
        else $error("write buffer valid bits unknown after the sweep");
    end
  end

endmodule
