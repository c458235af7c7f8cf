// Two vectoring iterations of the magnitude CORDIC behind their state registers.

// Each step is mapped on its own, so that area recovery in synthesis holds
// its adders to the step's own critical path and not to longer paths
// elsewhere in the output stage.
(* keep_hierarchy *)
module magnitude_step #(
  parameter int WIDTH = 19,
  parameter int FIRST = 1,                          // shift of the first iteration
  parameter bit LAST = 1'b0,                        // y of the second iteration is not needed
  parameter int DIR_SLICE = 3,                      // adder bits steered by one dir copy
  localparam int OUT_WIDTH = LAST ? WIDTH : 2 * WIDTH
) (
  input  logic                 clk,
  input  logic [2*WIDTH-1:0]   state_in,            // {y, x}, y signed
  output logic [OUT_WIDTH-1:0] state_out            // {y, x} after both iterations, or x alone
);

  localparam int SECOND = FIRST + 1;
  localparam int COPIES = (WIDTH - 2) / DIR_SLICE + 1;
  localparam logic [WIDTH-2:0] FIRST_MASK = {(WIDTH-1){1'b1}} >> FIRST;
  localparam logic [WIDTH-2:0] SECOND_MASK = {(WIDTH-1){1'b1}} >> SECOND;

  // STATE REGISTERS
  // y is held without its sign bit, because the dir copies carry that bit.
  logic [WIDTH-1:0] x;
  logic [WIDTH-2:0] y;
  logic [COPIES-1:0] dir;
  logic [WIDTH-1:0] steer;

  always_ff @(posedge clk) begin
    x <= state_in[WIDTH-1:0];
    y <= state_in[2*WIDTH-2:WIDTH];
  end

  // Each dir copy steers a slice of both adders. The keep attribute stops
  // synthesis from merging the copies, which share their input. The top bit
  // uses the copy of the bit below it, since its sum needs no steering.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) dir[copy] <= !state_in[2*WIDTH-1];
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_steer
    localparam int COPY = (bit_index < WIDTH - 1 ? bit_index : WIDTH - 2) / DIR_SLICE;
    assign steer[bit_index] = dir[COPY];
  end

  // FIRST ITERATION
  // Steered bit by bit from the dir copies. Both addends carry the negation
  // as a carry into an extra low bit.
  logic [WIDTH-1:0] first_x_addend;
  logic [WIDTH-1:0] first_y_addend;
  logic [WIDTH:0]   first_x_sum;
  logic [WIDTH:0]   first_y_sum;
  logic [WIDTH-1:0] middle_x;
  logic [WIDTH-1:0] middle_y;

  assign first_x_addend = {1'b0, (y >> FIRST) ^ (~steer[WIDTH-2:0] & FIRST_MASK)};
  assign first_y_addend = (x >> FIRST) ^ steer;
  assign first_x_sum = {x, 1'b1} + {first_x_addend, !steer[0]};
  assign first_y_sum = {!steer[WIDTH-1], y, 1'b1} + {first_y_addend, steer[0]};
  assign middle_x = first_x_sum[WIDTH:1];
  assign middle_y = first_y_sum[WIDTH:1];

  // SECOND ITERATION
  // Both directions are added at once and the sign of middle_y picks one,
  // which keeps that sign's fanout off the adders.
  logic             middle_up;
  logic [WIDTH-2:0] middle_y_shifted;
  logic [WIDTH-1:0] up_x;
  logic [WIDTH:0]   down_x_sum;

  assign middle_up = !middle_y[WIDTH-1];
  assign middle_y_shifted = middle_y[WIDTH-2:0] >> SECOND;
  assign up_x = middle_x + {1'b0, middle_y_shifted};
  assign down_x_sum = {middle_x, 1'b1} + {1'b0, ~middle_y_shifted & SECOND_MASK, 1'b1};
  assign state_out[WIDTH-1:0] = middle_up ? up_x : down_x_sum[WIDTH:1];

  if (!LAST) begin : g_y
    logic [WIDTH-1:0] middle_x_shifted;
    logic [WIDTH-1:0] up_y;
    logic [WIDTH-1:0] down_y;

    assign middle_x_shifted = middle_x >> SECOND;
    assign up_y = middle_y - middle_x_shifted;
    assign down_y = middle_y + middle_x_shifted;
    assign state_out[2*WIDTH-1:WIDTH] = middle_up ? up_y : down_y;
  end

endmodule
