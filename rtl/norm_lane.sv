// Normalization lane that turns a {Q, I} sample into a 12-bit unit phasor.

// The lane is mapped on its own, so that area recovery in synthesis works
// against the lane's own critical paths and not the longest path of the block.
(* keep_hierarchy *)
module norm_lane
  import howrah_pci_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [2*SAMPLE_WIDTH-1:0] sample,
  input  logic                      sample_valid,
  output logic [PHASOR_WIDTH-1:0]   phasor_i,
  output logic [PHASOR_WIDTH-1:0]   phasor_q,
  output logic                      phasor_valid
);

  localparam int VECTOR_WIDTH = SAMPLE_WIDTH + 2;
  localparam int STAGES = VECTOR_ITERATIONS / 2;
  localparam int DEPTH = STAGES + 2;                 // register stages from the fold to the phasor
  localparam int ROUND_WIDTH = ROTATE_WIDTH - 3;
  localparam int DIR_SLICE = 8;                      // most inverter bits driven by one dir copy
  localparam int SELECT_SLICE = 6;                   // most select bits, which may take two gates each

  localparam logic signed [ROUND_WIDTH-1:0] ROUND_LIMIT = ROUND_WIDTH'(PHASOR_LIMIT);

  // First rotation sums, constants because stage 0 rotates a constant
  localparam logic [ROTATE_WIDTH-1:0] START = ROTATE_WIDTH'(ROTATE_START);
  localparam logic [ROTATE_WIDTH-1:0] ADDED = START + (START >> 1);
  localparam logic [ROTATE_WIDTH-1:0] SUBTRACTED = START - (START >> 1);
  localparam logic [ROTATE_WIDTH-1:0] HELD = ~(ADDED ^ SUBTRACTED);  // state bits that no direction of stage 0 changes

  function automatic logic [PHASOR_WIDTH-1:0] clamp_phasor(input logic signed [ROUND_WIDTH-1:0] value);
    if (value > ROUND_LIMIT) begin
      return PHASOR_WIDTH'(ROUND_LIMIT);
    end
    if (value < -ROUND_LIMIT) begin
      return PHASOR_WIDTH'(-ROUND_LIMIT);
    end
    return value[PHASOR_WIDTH-1:0];
  endfunction

  function automatic int dir_copies(input int bits);
    return (bits + DIR_SLICE - 1) / DIR_SLICE;
  endfunction

  function automatic int select_copies(input int bits);
    return (bits + SELECT_SLICE - 1) / SELECT_SLICE;
  endfunction

  // Inverter bit that takes operand bit b, counting only the bits not held
  function automatic int inverter_index(input logic [ROTATE_WIDTH-1:0] held, input int b);
    int index = 0;
    for (int i = 0; i < b; i++) begin
      if (!held[i]) begin
        index++;
      end
    end
    return index;
  endfunction

  // The second direction of rotation stage k selects its registers' inputs.
  // Stage 0 selects between constants, so one copy is enough there.
  function automatic int second_copies(input int k);
    if (k == 0) begin
      return 1;
    end
    return select_copies(k < STAGES - 1 ? ROTATE_WIDTH : PHASOR_WIDTH);
  endfunction

  // STAGE VALID AND CLOCK GATES
  // Entry k is loaded at the end of sample cycle k + 2.
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_enable;
  logic [DEPTH-1:0] stage_clk;

  assign stage_enable = {stage_valid[DEPTH-2:0], sample_valid};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign phasor_valid = stage_valid[DEPTH-1];

  // QUADRANT FOLD
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic [SAMPLE_WIDTH-1:0] fold_i;    // -32768 folds to 32768, still 16 bits unsigned
  logic [SAMPLE_WIDTH-1:0] fold_q;
  logic                    fold_zero;

  assign sample_i = sample[SAMPLE_WIDTH-1:0];
  assign sample_q = sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
  assign fold_i = sample_i[SAMPLE_WIDTH-1] ? -sample_i : sample_i;
  assign fold_q = sample_q[SAMPLE_WIDTH-1] ? -sample_q : sample_q;
  assign fold_zero = (sample == '0);

  // LEADING-ZERO SHIFT
  // Shifting by 8, 4, 2 and 1 wherever the top bits of the OR are clear
  // gives the leading-zero shift without a separate count.
  logic [SAMPLE_WIDTH-1:0] norm_x;
  logic [SAMPLE_WIDTH-1:0] norm_y;

  always_comb begin
    norm_x = fold_i;
    norm_y = fold_q;
    for (int step = 3; step >= 0; step--) begin
      if (((norm_x | norm_y) & ~({SAMPLE_WIDTH{1'b1}} >> (1 << step))) == '0) begin
        norm_x = norm_x << (1 << step);
        norm_y = norm_y << (1 << step);
      end
    end
  end

  logic [SAMPLE_WIDTH-1:0] shift_x;
  logic [SAMPLE_WIDTH-1:0] shift_y;

  always_ff @(posedge stage_clk[0]) begin
    shift_x <= norm_x;
    shift_y <= norm_y;
  end

  // SIGN AND ZERO FLAGS
  // Entry k is loaded with stage k and read by the unfold in cycle 8.
  logic [DEPTH-2:0] sign_i_delay;
  logic [DEPTH-2:0] sign_q_delay;
  logic [DEPTH-2:0] zero_delay;

  for (genvar stage = 0; stage < DEPTH - 1; stage++) begin : g_flag
    logic sign_i;
    logic sign_q;
    logic zero;

    if (stage == 0) begin : g_load
      always_ff @(posedge stage_clk[stage]) begin
        sign_i <= sample_i[SAMPLE_WIDTH-1];
        sign_q <= sample_q[SAMPLE_WIDTH-1];
        zero   <= fold_zero;
      end
    end else begin : g_load
      always_ff @(posedge stage_clk[stage]) begin
        sign_i <= sign_i_delay[stage-1];
        sign_q <= sign_q_delay[stage-1];
        zero   <= zero_delay[stage-1];
      end
    end

    assign sign_i_delay[stage] = sign_i;
    assign sign_q_delay[stage] = sign_q;
    assign zero_delay[stage] = zero;
  end

  // VECTORING
  // Stage k runs iterations 2k and 2k + 1 in sample cycle k + 3 and records
  // both directions for the rotation one stage behind. The direction of the
  // first iteration comes from dir copies, each of which drives a slice of a
  // conditional inverter and nothing else, or the adder's carry input. The
  // inverter's top bit, where x is zero extended, is a buffer of its dir copy
  // for the sign extension, which would otherwise load the copy with up to 23
  // pins. The second iteration takes the sign just computed.
  for (genvar k = 0; k < STAGES; k++) begin : g_vector
    localparam int FIRST = 2 * k;
    localparam int SECOND = 2 * k + 1;
    localparam int X_BITS = VECTOR_WIDTH - FIRST;          // distinct bits of y >>> FIRST
    localparam int Y_BITS = VECTOR_WIDTH - FIRST + 1;      // x >> FIRST and its zero extension

    logic [VECTOR_WIDTH-1:0] x_in;
    logic [VECTOR_WIDTH-1:0] y_in;
    logic [VECTOR_WIDTH-1:0] y_operand;
    logic                    y_carry_in_dir;
    logic [VECTOR_WIDTH-1:0] y_mid;
    logic                    mid_dir;

    if (k == 0) begin : g_input
      // y0 is never negative, so iteration 0 always takes direction 1.
      assign x_in = VECTOR_WIDTH'(shift_x);
      assign y_in = VECTOR_WIDTH'(shift_y);
      assign y_operand = ~x_in;
      assign y_carry_in_dir = 1'b1;
    end else begin : g_input
      logic [Y_BITS-1:0] y_dir_bits;
      logic [Y_BITS-1:0] y_steered;

      assign x_in = g_vector[k-1].g_state.x;
      assign y_in = g_vector[k-1].g_state.y;

      for (genvar b = 0; b < Y_BITS; b++) begin : g_bit
        assign y_dir_bits[b] = g_vector[k-1].g_state.y_dir[b * dir_copies(Y_BITS) / Y_BITS];
      end

      conditional_invert #(
        .WIDTH (Y_BITS)
      ) u_y_invert (
        .value  ({1'b0, x_in[VECTOR_WIDTH-1:FIRST]}),
        .invert (y_dir_bits),
        .result (y_steered)
      );

      assign y_operand = {{(FIRST - 1){y_steered[Y_BITS-1]}}, y_steered};
      assign y_carry_in_dir = g_vector[k-1].g_state.y_carry_dir;
    end

    // First iteration, y
    assign y_mid = y_in + y_operand + VECTOR_WIDTH'(y_carry_in_dir);
    assign mid_dir = ~y_mid[VECTOR_WIDTH-1];

    // Directions for the rotation, each copy set holding its operand's
    // subtract flag. Direction 0 is always 1 and needs no register.
    localparam int FIRST_COPIES = dir_copies(ROTATE_WIDTH - FIRST);
    localparam int SECOND_COPIES = second_copies(k);

    logic [SECOND_COPIES-1:0] u_second_dir;
    logic [SECOND_COPIES-1:0] v_second_dir;

    if (k > 0) begin : g_first_dir
      logic [FIRST_COPIES-1:0] u_first_dir;
      logic [FIRST_COPIES-1:0] v_first_dir;
      logic                    u_first_carry_dir;
      logic                    v_first_carry_dir;
      logic                    first_dir;

      // Direction 2k is the vectoring direction of this stage, taken one
      // stage later from the last y dir copy.
      assign first_dir = g_vector[k-1].g_state.y_dir[dir_copies(Y_BITS)-1];

      for (genvar copy = 0; copy <= FIRST_COPIES; copy++) begin : g_copy
        logic u_dir;
        logic v_dir;

        (* keep *)
        always_ff @(posedge stage_clk[k+1]) begin
          u_dir <= first_dir;
        end

        (* keep *)
        always_ff @(posedge stage_clk[k+1]) begin
          v_dir <= ~first_dir;
        end

        if (copy < FIRST_COPIES) begin : g_slice
          assign u_first_dir[copy] = u_dir;
          assign v_first_dir[copy] = v_dir;
        end else begin : g_carry
          assign u_first_carry_dir = u_dir;
          assign v_first_carry_dir = v_dir;
        end
      end
    end

    for (genvar copy = 0; copy < SECOND_COPIES; copy++) begin : g_second_dir
      logic u_dir;
      logic v_dir;

      (* keep *)
      always_ff @(posedge stage_clk[k+1]) begin
        u_dir <= mid_dir;
      end

      (* keep *)
      always_ff @(posedge stage_clk[k+1]) begin
        v_dir <= ~mid_dir;
      end

      assign u_second_dir[copy] = u_dir;
      assign v_second_dir[copy] = v_dir;
    end

    // First iteration, x, and the second iteration, neither needed once the
    // last direction is known
    if (k < STAGES - 1) begin : g_state
      localparam int NEXT_X_BITS = VECTOR_WIDTH - FIRST - 2;
      localparam int NEXT_Y_BITS = VECTOR_WIDTH - FIRST - 1;
      localparam int NEXT_X_COPIES = dir_copies(NEXT_X_BITS);
      localparam int NEXT_Y_COPIES = dir_copies(NEXT_Y_BITS);

      logic [VECTOR_WIDTH-1:0]        x_operand;
      logic                           x_carry_in_dir;
      logic [VECTOR_WIDTH-1:0]        x_mid;
      logic signed [VECTOR_WIDTH-1:0] y_mid_step;
      logic [VECTOR_WIDTH-1:0]        x_mid_step;
      logic                           x_mid_negate;
      logic [VECTOR_WIDTH-1:0]        x_out;
      logic [VECTOR_WIDTH-1:0]        y_out;
      logic [VECTOR_WIDTH-1:0]        x;
      logic [VECTOR_WIDTH-1:0]        y;
      logic [NEXT_Y_COPIES-1:0]       y_dir;        // 1 where the next stage subtracts from y
      logic                           y_carry_dir;

      if (k == 0) begin : g_operand
        assign x_operand = y_in;
        assign x_carry_in_dir = 1'b0;
      end else begin : g_operand
        logic [X_BITS-1:0] x_dir_bits;
        logic [X_BITS-1:0] x_steered;

        for (genvar b = 0; b < X_BITS; b++) begin : g_bit
          assign x_dir_bits[b] = ~g_vector[k-1].g_state.g_x_dir.x_dir[b * dir_copies(X_BITS) / X_BITS];
        end

        conditional_invert #(
          .WIDTH (X_BITS)
        ) u_x_invert (
          .value  (y_in[VECTOR_WIDTH-1:FIRST]),
          .invert (x_dir_bits),
          .result (x_steered)
        );

        assign x_operand = {{FIRST{x_steered[X_BITS-1]}}, x_steered};
        assign x_carry_in_dir = ~g_vector[k-1].g_state.g_x_dir.x_carry_dir;
      end

      assign x_mid = x_in + x_operand + VECTOR_WIDTH'(x_carry_in_dir);
      assign y_mid_step = $signed(y_mid) >>> SECOND;
      assign x_mid_step = x_mid >> SECOND;
      assign x_mid_negate = ~mid_dir;
      assign x_out = x_mid + (y_mid_step ^ {VECTOR_WIDTH{x_mid_negate}}) + VECTOR_WIDTH'(x_mid_negate);
      assign y_out = y_mid + (x_mid_step ^ {VECTOR_WIDTH{mid_dir}}) + VECTOR_WIDTH'(mid_dir);

      always_ff @(posedge stage_clk[k+1]) begin
        x <= x_out;
        y <= y_out;
      end

      for (genvar copy = 0; copy <= NEXT_Y_COPIES; copy++) begin : g_y_dir
        logic dir;

        (* keep *)
        always_ff @(posedge stage_clk[k+1]) begin
          dir <= ~y_out[VECTOR_WIDTH-1];
        end

        if (copy < NEXT_Y_COPIES) begin : g_slice
          assign y_dir[copy] = dir;
        end else begin : g_carry
          assign y_carry_dir = dir;
        end
      end

      // The last stage updates y only.
      if (k < STAGES - 2) begin : g_x_dir
        logic [NEXT_X_COPIES-1:0] x_dir;        // 1 where y >= 0, so the next stage adds to x
        logic                     x_carry_dir;

        for (genvar copy = 0; copy <= NEXT_X_COPIES; copy++) begin : g_copy
          logic dir;

          (* keep *)
          always_ff @(posedge stage_clk[k+1]) begin
            dir <= ~y_out[VECTOR_WIDTH-1];
          end

          if (copy < NEXT_X_COPIES) begin : g_slice
            assign x_dir[copy] = dir;
          end else begin : g_carry
            assign x_carry_dir = dir;
          end
        end
      end
    end
  end

  // ROTATION
  // Stage k rotates by directions 2k and 2k + 1 in sample cycle k + 4. The
  // first iteration inverts its operand under the first direction, and the
  // second computes both sums and selects one by the second direction at the
  // register inputs, so that a dir copy drives one or two gates per bit.
  for (genvar k = 0; k < STAGES; k++) begin : g_rotate
    localparam int FIRST = 2 * k;
    localparam int SECOND = 2 * k + 1;
    localparam int FIRST_BITS = ROTATE_WIDTH - FIRST;     // distinct bits of a shifted operand
    localparam int FIRST_COPIES = dir_copies(FIRST_BITS);
    localparam int SECOND_BITS = (k < STAGES - 1) ? ROTATE_WIDTH : PHASOR_WIDTH;
    localparam int SECOND_COPIES = second_copies(k);

    logic [ROTATE_WIDTH-1:0]        u_in;
    logic [ROTATE_WIDTH-1:0]        v_in;
    logic [ROTATE_WIDTH-1:0]        u_operand;
    logic [ROTATE_WIDTH-1:0]        v_operand;
    logic                           u_carry_dir;
    logic                           v_carry_dir;
    logic [ROTATE_WIDTH-1:0]        u_mid;
    logic [ROTATE_WIDTH-1:0]        v_mid;
    logic signed [ROTATE_WIDTH-1:0] u_mid_step;
    logic signed [ROTATE_WIDTH-1:0] v_mid_step;
    logic [SECOND_BITS-1:0]         u_select_dir;
    logic [SECOND_BITS-1:0]         v_select_dir;

    // First iteration
    if (k == 0) begin : g_first
      assign u_in = ROTATE_WIDTH'(ROTATE_START);
      assign v_in = '0;
      assign u_operand = ~v_in;
      assign v_operand = u_in;
      assign u_carry_dir = 1'b1;
      assign v_carry_dir = 1'b0;
    end else begin : g_first
      localparam logic [ROTATE_WIDTH-1:0] FIRST_HELD = (k == 1) ? (HELD >> FIRST) : '0;
      localparam int INVERTER_BITS = inverter_index(FIRST_HELD, FIRST_BITS);

      logic [FIRST_BITS-1:0]    u_dir_bits;
      logic [FIRST_BITS-1:0]    v_dir_bits;
      logic [FIRST_BITS-1:0]    u_steered;
      logic [FIRST_BITS-1:0]    v_steered;
      logic [INVERTER_BITS-1:0] u_value;
      logic [INVERTER_BITS-1:0] v_value;
      logic [INVERTER_BITS-1:0] u_invert;
      logic [INVERTER_BITS-1:0] v_invert;
      logic [INVERTER_BITS-1:0] u_result;
      logic [INVERTER_BITS-1:0] v_result;

      assign u_in = g_rotate[k-1].g_state.u;
      assign v_in = g_rotate[k-1].g_state.v;

      for (genvar b = 0; b < FIRST_BITS; b++) begin : g_bit
        assign u_dir_bits[b] = g_vector[k].g_first_dir.u_first_dir[b * FIRST_COPIES / FIRST_BITS];
        assign v_dir_bits[b] = g_vector[k].g_first_dir.v_first_dir[b * FIRST_COPIES / FIRST_BITS];
      end

      // Operand bits that stage 0 holds constant are steered outside the
      // kept inverters, so that synthesis folds them into the adders.
      for (genvar b = 0; b < FIRST_BITS; b++) begin : g_steer
        if (FIRST_HELD[b]) begin : g_held
          assign u_steered[b] = v_in[FIRST+b] ^ u_dir_bits[b];
          assign v_steered[b] = u_in[FIRST+b] ^ v_dir_bits[b];
        end else begin : g_inverted
          localparam int INDEX = inverter_index(FIRST_HELD, b);

          assign u_value[INDEX] = v_in[FIRST+b];
          assign v_value[INDEX] = u_in[FIRST+b];
          assign u_invert[INDEX] = u_dir_bits[b];
          assign v_invert[INDEX] = v_dir_bits[b];
          assign u_steered[b] = u_result[INDEX];
          assign v_steered[b] = v_result[INDEX];
        end
      end

      conditional_invert #(
        .WIDTH (INVERTER_BITS)
      ) u_u_invert (
        .value  (u_value),
        .invert (u_invert),
        .result (u_result)
      );

      conditional_invert #(
        .WIDTH (INVERTER_BITS)
      ) u_v_invert (
        .value  (v_value),
        .invert (v_invert),
        .result (v_result)
      );

      assign u_operand = {{FIRST{u_steered[FIRST_BITS-1]}}, u_steered};
      assign v_operand = {{FIRST{v_steered[FIRST_BITS-1]}}, v_steered};
      assign u_carry_dir = g_vector[k].g_first_dir.u_first_carry_dir;
      assign v_carry_dir = g_vector[k].g_first_dir.v_first_carry_dir;
    end

    assign u_mid = u_in + u_operand + ROTATE_WIDTH'(u_carry_dir);
    assign v_mid = v_in + v_operand + ROTATE_WIDTH'(v_carry_dir);

    // Second iteration, both ways
    assign v_mid_step = $signed(v_mid) >>> SECOND;
    assign u_mid_step = $signed(u_mid) >>> SECOND;

    for (genvar b = 0; b < SECOND_BITS; b++) begin : g_second_bit
      assign u_select_dir[b] = g_vector[k].u_second_dir[b * SECOND_COPIES / SECOND_BITS];
      assign v_select_dir[b] = g_vector[k].v_second_dir[b * SECOND_COPIES / SECOND_BITS];
    end

    if (k < STAGES - 1) begin : g_state
      logic [ROTATE_WIDTH-1:0] u_add;
      logic [ROTATE_WIDTH-1:0] u_subtract;
      logic [ROTATE_WIDTH-1:0] v_add;
      logic [ROTATE_WIDTH-1:0] v_subtract;
      logic [ROTATE_WIDTH-1:0] u_next;
      logic [ROTATE_WIDTH-1:0] v_next;
      logic [ROTATE_WIDTH-1:0] u;
      logic [ROTATE_WIDTH-1:0] v;

      assign u_add = u_mid + v_mid_step;
      assign u_subtract = u_mid - v_mid_step;
      assign v_add = v_mid + u_mid_step;
      assign v_subtract = v_mid - u_mid_step;

      if (k == 0) begin : g_select
        // The first stage rotates a constant, so both sums are constants.
        assign u_next = u_select_dir[0] ? u_subtract : u_add;
        assign v_next = v_select_dir[0] ? v_subtract : v_add;
      end else begin : g_select
        conditional_select #(
          .WIDTH (ROTATE_WIDTH)
        ) u_u_select (
          .select     (u_select_dir),
          .when_clear (u_add),
          .when_set   (u_subtract),
          .result     (u_next)
        );

        conditional_select #(
          .WIDTH (ROTATE_WIDTH)
        ) u_v_select (
          .select     (v_select_dir),
          .when_clear (v_add),
          .when_set   (v_subtract),
          .result     (v_next)
        );
      end

      if (k == 0) begin : g_register
        // The first stage rotates a constant, so a state bit either is the
        // same under both directions or follows them. Only the latter are
        // registers.
        wire [ROTATE_WIDTH-1:0] held_u;
        wire [ROTATE_WIDTH-1:0] held_v;

        for (genvar b = 0; b < ROTATE_WIDTH; b++) begin : g_bit
          if (HELD[b]) begin : g_constant
            assign held_u[b] = ADDED[b];
            assign held_v[b] = ADDED[b];
          end else begin : g_follow
            logic u_bit;
            logic v_bit;

            always_ff @(posedge stage_clk[k+2]) begin
              u_bit <= u_next[b];
              v_bit <= v_next[b];
            end

            assign held_u[b] = u_bit;
            assign held_v[b] = v_bit;
          end
        end

        assign u = held_u;
        assign v = held_v;

`ifndef SYNTHESIS
        always_comb begin
          assert (u_add == ADDED && v_add == ADDED && u_subtract == SUBTRACTED && v_subtract == SUBTRACTED)
            else $error("first rotation sums differ from their constants");
        end
`endif
      end else begin : g_register
        always_ff @(posedge stage_clk[k+2]) begin
          u <= u_next;
          v <= v_next;
        end
      end
    end else begin : g_final
      // ROUNDING, CLAMP AND UNFOLD
      // A negated component equals (~u + 4) >> 3 and the clamp is
      // symmetric, so the unfold inverts u ahead of the rounding. Because
      // ~(a + b) = ~a - b, the inversion moves onto the first sum and swaps
      // the two candidates of the last iteration, and the rounding constant
      // joins their adders.
      logic                    sign_i;
      logic                    sign_q;
      logic [ROTATE_WIDTH-1:0] unfold_u;
      logic [ROTATE_WIDTH-1:0] unfold_v;
      logic [ROTATE_WIDTH-1:0] round_u_add;
      logic [ROTATE_WIDTH-1:0] round_u_subtract;
      logic [ROTATE_WIDTH-1:0] round_v_add;
      logic [ROTATE_WIDTH-1:0] round_v_subtract;
      logic [PHASOR_WIDTH-1:0] phasor_i_add;
      logic [PHASOR_WIDTH-1:0] phasor_i_subtract;
      logic [PHASOR_WIDTH-1:0] phasor_q_add;
      logic [PHASOR_WIDTH-1:0] phasor_q_subtract;
      logic [SECOND_BITS-1:0]  i_select;
      logic [SECOND_BITS-1:0]  q_select;
      logic [PHASOR_WIDTH-1:0] phasor_i_next;
      logic [PHASOR_WIDTH-1:0] phasor_q_next;

      assign sign_i = sign_i_delay[DEPTH-2];
      assign sign_q = sign_q_delay[DEPTH-2];
      assign unfold_u = u_mid ^ {ROTATE_WIDTH{sign_i}};
      assign unfold_v = v_mid ^ {ROTATE_WIDTH{sign_q}};
      assign round_u_add = unfold_u + v_mid_step + ROTATE_WIDTH'(4);
      assign round_u_subtract = unfold_u - v_mid_step + ROTATE_WIDTH'(4);
      assign round_v_add = unfold_v + u_mid_step + ROTATE_WIDTH'(4);
      assign round_v_subtract = unfold_v - u_mid_step + ROTATE_WIDTH'(4);
      assign phasor_i_add = clamp_phasor(round_u_add[ROTATE_WIDTH-1:3]);
      assign phasor_i_subtract = clamp_phasor(round_u_subtract[ROTATE_WIDTH-1:3]);
      assign phasor_q_add = clamp_phasor(round_v_add[ROTATE_WIDTH-1:3]);
      assign phasor_q_subtract = clamp_phasor(round_v_subtract[ROTATE_WIDTH-1:3]);
      assign i_select = u_select_dir ^ {SECOND_BITS{sign_i}};
      assign q_select = v_select_dir ^ {SECOND_BITS{sign_q}};

      conditional_select #(
        .WIDTH (PHASOR_WIDTH)
      ) u_i_select (
        .select     (i_select),
        .when_clear (phasor_i_add),
        .when_set   (phasor_i_subtract),
        .result     (phasor_i_next)
      );

      conditional_select #(
        .WIDTH (PHASOR_WIDTH)
      ) u_q_select (
        .select     (q_select),
        .when_clear (phasor_q_add),
        .when_set   (phasor_q_subtract),
        .result     (phasor_q_next)
      );

      always_ff @(posedge stage_clk[DEPTH-1]) begin
        phasor_i <= zero_delay[DEPTH-2] ? '0 : phasor_i_next;
        phasor_q <= zero_delay[DEPTH-2] ? '0 : phasor_q_next;
      end
    end
  end

endmodule
