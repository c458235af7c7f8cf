// Bitwise conditional inverter that synthesis keeps apart from the logic around it.
(* keep_hierarchy *)
module conditional_invert #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] invert,
  output logic [WIDTH-1:0] result
);

  assign result = value ^ invert;

endmodule
