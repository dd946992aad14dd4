// OR of four context banks' read words, kept as a module through synthesis
//
// The banks drive zero outside their data cycle, and one bank at most reads in a cycle, so the OR
// selects the reading bank. Synthesis keeps this module whole (keep_hierarchy), so that each
// side of the floorplan combines its own four banks and sends one 128-bit word to the centre.
// Flattened, synthesis had paired each east bank with a west bank in the read multiplexers, and
// every east bank's terms crossed the column east of the centre on their own.

(* keep_hierarchy *)
module hrq_read_merge (
  input  logic [127:0] data0,
  input  logic [127:0] data1,
  input  logic [127:0] data2,
  input  logic [127:0] data3,
  output logic [127:0] merged
);

  assign merged = data0 | data1 | data2 | data3;

endmodule
