// Bitwise two-way select that synthesis keeps apart from the logic around it.
(* keep_hierarchy *)
module conditional_select #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0] when_clear,
  input  logic [WIDTH-1:0] when_set,
  output logic [WIDTH-1:0] result
);

  assign result = (when_set & select) | (when_clear & ~select);

endmodule
