// Output pass: accumulator reads, magnitudes, product, scaling and the pixel stream.

// The unit is mapped on its own, so that area recovery in synthesis works
// against the unit's own critical path and not the longest path of the block.
(* keep_hierarchy *)
module output_stage
  import howrah_pci_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   pass_start,
  input  logic [MODE_WIDTH-1:0]  pass_mode,
  input  logic [SHIFT_WIDTH-1:0] pass_shift,
  input  logic [COUNT_WIDTH-1:0] tile_count,
  output logic                   pass_read,
  output logic [7:0]             pass_addr,
  input  logic [47:0]            coherent_rdata,
  input  logic [47:0]            phase_rdata,
  output logic                   pass_read_done,
  output logic                   tile_sent,
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast
);

  localparam int WIDTH = COHERENT_MAG_WIDTH;           // x and y of both magnitudes
  localparam int PRODUCT_WIDTH = COHERENT_MAG_WIDTH + PHASE_MAG_WIDTH;
  localparam int DIGITS = PHASE_MAG_WIDTH / 2 + 1;     // radix-4 Booth digits of the phasor factor
  localparam int ROW_WIDTH = COHERENT_MAG_WIDTH + 2;   // a Booth row with its inverted sign
  localparam int ROWS = DIGITS + 1;                    // Booth rows and the offset row
  localparam int STEPS = (MAGNITUDE_ITERATIONS - 1) / 2;
  localparam int LOW_WIDTH = 20;                       // product bits added in the tree stage

  // Row k carries its sign inverted at bit ROW_WIDTH - 1 + 2k. The offset
  // takes off the 2^(ROW_WIDTH-1+2k) that this adds to every signed row, so
  // no row needs sign extension. The top digit is never negative.
  function automatic logic [PRODUCT_WIDTH-1:0] booth_offset();
    logic [PRODUCT_WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      offset = offset - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] BOOTH_OFFSET = booth_offset();

  // Bits of the offset row that some pass shift changes. The others are
  // constants and are not registered.
  function automatic logic [PRODUCT_WIDTH-1:0] offset_varying();
    logic [PRODUCT_WIDTH-1:0] varying;
    varying = '0;
    for (int shift = 0; shift < 2 ** SHIFT_WIDTH; shift++) begin
      varying = varying | (BOOTH_OFFSET ^ (BOOTH_OFFSET + ((PRODUCT_WIDTH'(1) << shift) >> 1)));
    end
    return varying;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] OFFSET_VARYING = offset_varying();

  // PASS READ SEQUENCE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_read <= 1'b0;
      pass_addr <= '0;
      pass_read_done <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_read <= 1'b1;
        pass_addr <= '0;
      end else if (pass_read) begin
        pass_read <= pass_addr != 8'd255;
        pass_addr <= pass_addr + 8'd1;
      end
      pass_read_done <= !pass_start && pass_read && pass_addr == 8'd254;
    end
  end

  // PASS SETTINGS
  logic [MODE_WIDTH-1:0]    pixel_mode;
  logic [SHIFT_WIDTH-1:0]   pixel_shift;
  logic [COUNT_WIDTH-1:0]   pixel_tile;
  logic [PRODUCT_WIDTH-1:0] offset_row;        // Booth offset plus the rounding half
  logic [PRODUCT_WIDTH-1:0] saturation_mask;   // bits at and above shift + 16
  logic                     settings_clk;

  // The settings load once a pass, so their clock runs only on pass_start.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    pixel_mode <= pass_mode;
    pixel_shift <= pass_shift;
    pixel_tile <= tile_count;
    saturation_mask <= {PRODUCT_WIDTH{1'b1}} << ({1'b0, pass_shift} + 6'd16);
  end

  logic [PRODUCT_WIDTH-1:0] offset_next;
  wire  [PRODUCT_WIDTH-1:0] offset_bits;

  assign offset_next = BOOTH_OFFSET + ((PRODUCT_WIDTH'(1) << pass_shift) >> 1);

  for (genvar b = 0; b < PRODUCT_WIDTH; b++) begin : g_offset_bit
    if (OFFSET_VARYING[b]) begin : g_register
      logic offset_bit;

      always_ff @(posedge settings_clk) begin
        offset_bit <= offset_next[b];
      end

      assign offset_bits[b] = offset_bit;
    end else begin : g_constant
      assign offset_bits[b] = BOOTH_OFFSET[b];
    end
  end

  assign offset_row = offset_bits;

  // STAGE VALID BITS
  logic [8:1] stage_valid;   // bit k is high while stage k computes a pixel

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], pass_read};
    end
  end

  // DATAPATH CLOCK GATE
  // Stages 1 to 7 are clocked only while a pixel is in them. The m_axis
  // registers stay on the free-running clock.
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (|stage_valid[7:1]),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // MAGNITUDES
  // Channel 0 is the coherent sum, channel 1 the phasor sum.
  logic [WIDTH-1:0] coherent_magnitude;
  logic [WIDTH-1:0] phase_magnitude;

  for (genvar channel = 0; channel < 2; channel++) begin : g_magnitude
    localparam int SUM_WIDTH = channel == 0 ? COHERENT_WIDTH : PHASE_SUM_WIDTH;
    localparam int DROP = channel == 0 ? COHERENT_DROP : PHASE_DROP;
    localparam int FOLD_WIDTH = SUM_WIDTH - DROP;

    logic [47:0]          word;
    logic [SUM_WIDTH-1:0] sum_i;
    logic [SUM_WIDTH-1:0] sum_q;
    logic [WIDTH-1:0]     next_x [STEPS+1];
    logic [WIDTH-1:0]     next_y [STEPS];

    assign word = channel == 0 ? coherent_rdata : phase_rdata;

    // Capture
    always_ff @(posedge datapath_clk) begin
      sum_i <= word[SUM_WIDTH-1:0];
      sum_q <= word[2*SUM_WIDTH-1:SUM_WIDTH];
    end

    // Fold and iteration 0
    // A negative sum folds to (~sum >> DROP) plus one exactly when its
    // dropped bits are all zero. Iteration 0 always turns up, because the
    // folded y is never negative, so x = fold_i + fold_q and y = fold_q -
    // fold_i, and each increment joins the adder as a carry.
    logic                  negative_i;
    logic                  negative_q;
    logic [FOLD_WIDTH-1:0] inverted_i;
    logic [FOLD_WIDTH-1:0] inverted_q;
    logic                  carry_i;
    logic                  carry_q;
    logic [WIDTH-1:0]      half_x;
    logic [WIDTH-1:0]      half_y;
    logic [WIDTH-1:0]      carry_x;
    logic [WIDTH-1:0]      carry_y;
    logic [WIDTH:0]        x_sum;
    logic [WIDTH:0]        y_sum;

    assign negative_i = sum_i[SUM_WIDTH-1];
    assign negative_q = sum_q[SUM_WIDTH-1];
    assign inverted_i = sum_i[SUM_WIDTH-1:DROP] ^ {FOLD_WIDTH{negative_i}};
    assign inverted_q = sum_q[SUM_WIDTH-1:DROP] ^ {FOLD_WIDTH{negative_q}};
    assign carry_i = negative_i && sum_i[DROP-1:0] == '0;
    assign carry_q = negative_q && sum_q[DROP-1:0] == '0;

    // fold_i + fold_q = inverted_i + inverted_q + carry_i + carry_q
    assign half_x = WIDTH'(inverted_i) ^ WIDTH'(inverted_q) ^ WIDTH'(carry_i);
    assign carry_x = {WIDTH'(inverted_i) & WIDTH'(inverted_q) | WIDTH'(carry_i) & (WIDTH'(inverted_i) ^ WIDTH'(inverted_q))} << 1;
    assign x_sum = {half_x, 1'b1} + {carry_x, carry_q};
    assign next_x[0] = x_sum[WIDTH:1];

    // fold_q - fold_i = inverted_q + ~inverted_i + carry_q + !carry_i
    logic [WIDTH-1:0] minus_i;

    assign minus_i = ~WIDTH'(inverted_i);
    assign half_y = WIDTH'(inverted_q) ^ minus_i ^ WIDTH'(!carry_i);
    assign carry_y = {WIDTH'(inverted_q) & minus_i | WIDTH'(!carry_i) & (WIDTH'(inverted_q) ^ minus_i)} << 1;
    assign y_sum = {half_y, 1'b1} + {carry_y, carry_q};
    assign next_y[0] = y_sum[WIDTH:1];

    // Iterations 1 to 8, two per stage
    for (genvar step = 0; step < STEPS; step++) begin : g_step
      localparam bit LAST = step == STEPS - 1;

      logic [(LAST ? WIDTH : 2 * WIDTH)-1:0] state;

      magnitude_step #(
        .WIDTH (WIDTH),
        .FIRST (2 * step + 1),
        .LAST  (LAST)
      ) u_step (
        .clk       (datapath_clk),
        .state_in  ({next_y[step], next_x[step]}),
        .state_out (state)
      );

      assign next_x[step+1] = state[WIDTH-1:0];

      if (!LAST) begin : g_y
        assign next_y[step+1] = state[2*WIDTH-1:WIDTH];
      end
    end
  end

  assign coherent_magnitude = g_magnitude[0].next_x[STEPS];
  assign phase_magnitude = g_magnitude[1].next_x[STEPS];

  // PRODUCT FACTORS
  logic [COHERENT_MAG_WIDTH-1:0] factor_a;
  logic [PHASE_MAG_WIDTH-1:0]    factor_b;

  always_ff @(posedge datapath_clk) begin
    factor_a <= pixel_mode[1] ? COHERENT_MAG_WIDTH'(COHERENT_UNIT) : coherent_magnitude;
    factor_b <= pixel_mode[0] ? PHASE_MAG_WIDTH'(PHASE_UNIT) : phase_magnitude;
  end

  // BOOTH ROWS
  // Digit k looks at bits 2k+1, 2k and 2k-1 of factor_b. Row k holds the
  // selected multiple, inverted when negative, and the negation carry of
  // digit k-1 in the two free bits below it.
  logic [2*DIGITS:0]        booth_bits;
  logic [PRODUCT_WIDTH-1:0] rows [ROWS];
  logic [DIGITS-1:0]        negative;

  assign booth_bits = {{(2*DIGITS-PHASE_MAG_WIDTH){1'b0}}, factor_b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]                  bits;
    logic                        one;
    logic                        two;
    logic [COHERENT_MAG_WIDTH:0] multiple;
    logic [ROW_WIDTH-1:0]        row;

    assign bits = booth_bits[2*digit+2:2*digit];
    assign one = bits[1] ^ bits[0];
    assign two = bits == 3'b011 || bits == 3'b100;
    assign negative[digit] = bits[2];
    assign multiple = one ? {1'b0, factor_a} : two ? {factor_a, 1'b0} : '0;
    assign row = {!negative[digit], multiple ^ {(COHERENT_MAG_WIDTH+1){negative[digit]}}};

    if (digit == 0) begin : g_first
      assign rows[digit] = PRODUCT_WIDTH'(row);
    end else begin : g_next
      assign rows[digit] = (PRODUCT_WIDTH'(row) << 2 * digit) | (PRODUCT_WIDTH'(negative[digit-1]) << 2 * digit - 2);
    end
  end

  assign rows[DIGITS] = offset_row;

  // CARRY-SAVE TREE
  // Each level takes the rows in threes through 3:2 compressors and passes
  // the rest down, until two rows remain.
  function automatic int rows_after(input int count);
    return count / 3 * 2 + count % 3;
  endfunction

  function automatic int tree_rows(input int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    for (int level = 0; level < ROWS; level++) begin
      if (tree_rows(level) <= 2) begin
        return level;
      end
    end
    return ROWS;
  endfunction

  localparam int LEVELS = tree_levels();

  // One 3:2 compressor per bit gives the sum row and the carry row above it.
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b,
    input logic [PRODUCT_WIDTH-1:0] c
  );
    logic [PRODUCT_WIDTH-1:0] carry;
    carry = a & b | a & c | b & c;
    return {carry << 1, a ^ b ^ c};
  endfunction

  logic [PRODUCT_WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_tree_input
    assign tree[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = tree_rows(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign {tree[level+1][2*group+1], tree[level+1][2*group]} =
        compress(tree[level][3*group], tree[level][3*group+1], tree[level][3*group+2]);
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign tree[level+1][rest - GROUPS] = tree[level][rest];
    end
  end

  // The low bits of the two rows settle early, so they are added here and
  // only the upper bits are left to the next stage. product_sum holds the low
  // result under the sum row, and product_carry holds the carry row with the
  // carry out of the low add as its bottom bit, which the upper add takes
  // as its carry in.
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH:0]       low_sum;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [HIGH_WIDTH:0]      product_carry;

  assign low_sum = tree[LEVELS][0][LOW_WIDTH-1:0] + tree[LEVELS][1][LOW_WIDTH-1:0];

  always_ff @(posedge datapath_clk) begin
    product_sum <= {tree[LEVELS][0][PRODUCT_WIDTH-1:LOW_WIDTH], low_sum[LOW_WIDTH-1:0]};
    product_carry <= {tree[LEVELS][1][PRODUCT_WIDTH-1:LOW_WIDTH], low_sum[LOW_WIDTH]};
  end

  // FINAL ADD, SHIFT AND SATURATION
  // The overflow test uses a mask made at the pass start, so it runs beside
  // the shifter instead of after it.
  logic [HIGH_WIDTH:0]      high_sum;
  logic [PRODUCT_WIDTH-1:0] rounded;
  logic [PRODUCT_WIDTH-1:0] scaled;
  logic                     overflow;
  logic [15:0]              value;

  assign high_sum = {product_sum[PRODUCT_WIDTH-1:LOW_WIDTH], 1'b1} + product_carry;
  assign rounded = {high_sum[HIGH_WIDTH:1], product_sum[LOW_WIDTH-1:0]};
  assign scaled = rounded >> pixel_shift;
  assign overflow = |(rounded & saturation_mask);
  assign value = overflow ? 16'hffff : scaled[15:0];

  // PIXEL STREAM
  // Beats of a pass are back to back, so the pixel index counts from the
  // first valid beat.
  logic [7:0] pixel_index;
  logic       pixel_last;

  assign pixel_index = m_axis_tvalid ? m_axis_tdata[23:16] + 8'd1 : 8'd0;
  assign pixel_last = stage_valid[8] && pixel_index == 8'd255;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      m_axis_tvalid <= stage_valid[8];
      m_axis_tdata <= stage_valid[8] ? {pixel_tile, pixel_index, value} : '0;
      m_axis_tlast <= pixel_last;
      tile_sent <= pixel_last;
    end
  end

endmodule
