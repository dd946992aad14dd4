// Testbench definitions

`timescale 1ns/1ps

package hrq_tb_pkg;

  localparam int QUEUES = 64;
  localparam int EXCHANGES = 2048;
  localparam int SLOTS_PER_QUEUE = 32;
  localparam int MAX_BURSTS = 32;

  // event codes
  localparam logic [7:0] EVENT_DATA = 8'd1;
  localparam logic [7:0] EVENT_XFER_RDY = 8'd2;
  localparam logic [7:0] EVENT_RSP = 8'd3;
  localparam logic [7:0] EVENT_ABORT = 8'd4;

  // completion codes
  localparam logic [7:0] DONE_GOOD = 8'd0;
  localparam logic [7:0] DONE_RESERVED = 8'd1;
  localparam logic [7:0] DONE_SEQUENCE = 8'd2;
  localparam logic [7:0] DONE_ABORTED = 8'd3;

  // context states
  localparam logic [1:0] CONTEXT_FREE = 2'd0;
  localparam logic [1:0] CONTEXT_OPEN = 2'd1;
  localparam logic [1:0] CONTEXT_FINISHED = 2'd2;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QUEUE_ENABLE_LO = 12'h010;
  localparam logic [11:0] ADDR_QUEUE_ENABLE_HI = 12'h014;
  localparam logic [11:0] ADDR_QST_ROW = 12'h020;
  localparam logic [11:0] ADDR_QST_WDATA_LO = 12'h024;
  localparam logic [11:0] ADDR_QST_WDATA_HI = 12'h028;
  localparam logic [11:0] ADDR_QST_WRITE = 12'h02C;
  localparam logic [11:0] ADDR_QST_RDATA_LO = 12'h100;
  localparam logic [11:0] ADDR_QST_RDATA_HI = 12'h104;
  localparam logic [11:0] ADDR_COALESCE = 12'h108;
  localparam logic [11:0] ADDR_MODERATION = 12'h10C;
  localparam logic [11:0] ADDR_DROPPED_EVENTS = 12'h110;
  localparam logic [11:0] ADDR_DISCARDED_REQUESTS = 12'h114;
  localparam logic [11:0] ADDR_DISCARDED_RESPONSES = 12'h118;
  localparam logic [11:0] ADDR_ERRORS = 12'h11C;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h120;
  localparam logic [11:0] ADDR_QUEUE_ACTIVE_LO = 12'h124;
  localparam logic [11:0] ADDR_QUEUE_ACTIVE_HI = 12'h128;
  localparam logic [11:0] ADDR_QVEC = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4852_5101;
  localparam logic [31:0] MODERATION_RESET = 32'h3F02_1000;

  // error flags
  localparam int ERROR_BRESP = 0;
  localparam int ERROR_DISABLED_REQUEST = 1;
  localparam int ERROR_DROPPED_EVENT = 2;
  localparam int ERROR_DISCARDED_RESPONSE = 3;

  // request entry as the host offers it
  typedef struct packed {
    logic [5:0] queue0;
    logic [5:0] queue1;
    logic last0;
    logic last1;
    logic [255:0] beat0;
    logic [255:0] beat1;
  } request_t;

  // exchange context as the reference model keeps it
  typedef struct packed {
    logic [1:0] state;
    logic [5:0] queue;
    logic [15:0] oxid;
    logic [23:0] sid;
    logic [23:0] did;
    logic [15:0] rxid;
    logic rx_known;
    logic [7:0] seq_id;
    logic seq_known;
    logic [15:0] seq_cnt;
    logic seq_error;
    logic last_known;
    logic [15:0] last_oxid;
    logic [4:0] resets_since_start;
    logic unseen_start;
    logic stale_valid;
    logic [15:0] stale_oxid;
  } context_t;

  bit failed = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $error("%s", message);
  endfunction

  function automatic logic [127:0] pack_event(input logic [15:0] oxid, input logic [15:0] rxid,
                                              input logic [23:0] sid, input logic [23:0] did,
                                              input logic [7:0] seq_id, input logic [15:0] seq_cnt,
                                              input logic [7:0] code, input logic [7:0] status,
                                              input logic [7:0] flags);
    return {flags, status, code, seq_cnt, seq_id, did, sid, rxid, oxid};
  endfunction

  function automatic logic [127:0] pack_record(input logic [15:0] tag, input logic [15:0] oxid,
                                               input logic [15:0] rxid, input logic [15:0] seq_cnt,
                                               input logic [7:0] status, input logic [7:0] flags,
                                               input logic [7:0] code, input logic [4:0] sub,
                                               input logic [5:0] queue);
    return {1'b1, 1'b0, 27'd0, queue, sub, code, flags, status, seq_cnt, rxid, oxid, tag};
  endfunction

  function automatic logic [255:0] pack_beat0(input logic [15:0] tag, input logic [7:0] command,
                                              input logic [7:0] attributes, input logic [31:0] length);
    return {192'd0, length, attributes, command, tag};
  endfunction

  function automatic logic [255:0] pack_beat1(input logic [23:0] did);
    return {232'd0, did};
  endfunction

  function automatic logic [63:0] pack_qst0(input logic [23:0] sid, input logic [7:0] cs_ctl,
                                            input logic [1:0] port);
    return {30'd0, port, cs_ctl, sid};
  endfunction

  function automatic logic [63:0] pack_qst1(input logic [63:0] base, input logic [3:0] size);
    return {2'd0, size, base[63:6]};
  endfunction

  function automatic int ring_entries(input logic [63:0] qst1_row);
    int size;
    size = int'(qst1_row[61:58]);
    if (size > 11) size = 11;
    return 2 << size;
  endfunction

  function automatic int clamp_coalesce(input logic [31:0] value);
    if (value[2:0] == 3'd0) return 1;
    if (value[2:0] > 3'd4) return 4;
    return int'(value[2:0]);
  endfunction

endpackage
