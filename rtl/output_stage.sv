// Output pass: accumulator reads, magnitudes, product, scaling and the pixel stream.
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

  localparam int PRODUCT_WIDTH = COHERENT_MAG_WIDTH + PHASE_MAG_WIDTH;
  localparam int DIGITS = PHASE_MAG_WIDTH / 2 + 1;   // radix-4 Booth digits of the phasor factor

  // Row k carries its sign inverted at bit 26 + 2k. The offset takes off the
  // 2^(26+2k) that this adds to every row, so no row needs sign extension.
  localparam logic [PRODUCT_WIDTH-1:0] BOOTH_OFFSET = -(PRODUCT_WIDTH'(20'h55555) << 26);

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

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pixel_mode <= pass_mode;
      pixel_shift <= pass_shift;
      pixel_tile <= tile_count;
      offset_row <= BOOTH_OFFSET + ((PRODUCT_WIDTH'(1) << pass_shift) >> 1);
      saturation_mask <= {PRODUCT_WIDTH{1'b1}} << ({1'b0, pass_shift} + 6'd16);
    end
  end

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
  // Stages 1 to 7 are clocked only while a pixel is in them. The settings and
  // the m_axis registers stay on the free-running clock.
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (|stage_valid[7:1]),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // MAGNITUDES
  // Channel 0 is the coherent sum, channel 1 the phasor sum. The y registers
  // hold y without its sign bit, because the dir copies carry that bit.
  logic [COHERENT_MAG_WIDTH-1:0] coherent_magnitude;
  logic [PHASE_MAG_WIDTH-1:0]    phase_magnitude;

  for (genvar channel = 0; channel < 2; channel++) begin : g_magnitude
    localparam int WIDTH = channel == 0 ? COHERENT_MAG_WIDTH : PHASE_MAG_WIDTH;

    logic [47:0]      word;
    logic [WIDTH-2:0] sum_i;
    logic [WIDTH-2:0] sum_q;
    logic [WIDTH-1:0] next_x [5];
    logic [WIDTH-1:0] next_y [5];

    assign word = channel == 0 ? coherent_rdata : phase_rdata;

    // Capture
    always_ff @(posedge datapath_clk) begin
      sum_i <= word[WIDTH-2:0];
      sum_q <= word[2*WIDTH-3:WIDTH-1];
    end

    // Fold and iteration 0, whose direction is always up
    logic [WIDTH-2:0] fold_i;
    logic [WIDTH-2:0] fold_q;

    assign fold_i = sum_i[WIDTH-2] ? -sum_i : sum_i;
    assign fold_q = sum_q[WIDTH-2] ? -sum_q : sum_q;
    assign next_x[0] = {1'b0, fold_i} + {1'b0, fold_q};
    assign next_y[0] = {1'b0, fold_q} - {1'b0, fold_i};

    // Iterations 1 to 8, two per stage
    for (genvar step = 0; step < 4; step++) begin : g_step
      localparam int FIRST = 2 * step + 1;
      localparam int SECOND = 2 * step + 2;
      localparam logic [WIDTH-2:0] FIRST_MASK = {(WIDTH-1){1'b1}} >> FIRST;
      localparam logic [WIDTH-2:0] SECOND_MASK = {(WIDTH-1){1'b1}} >> SECOND;

      logic [WIDTH-1:0] x;
      logic [WIDTH-2:0] y;
      logic [WIDTH-1:0] steer;

      always_ff @(posedge datapath_clk) begin
        x <= next_x[step];
        y <= next_y[step][WIDTH-2:0];
      end

      // One dir copy steers one bit of both adders, because the mapped adder
      // loads each steering input up to six times. The keep attribute stops
      // synthesis from merging the copies, which share their input. The top
      // bit uses the copy below it, since its sum needs no steering.
      for (genvar copy = 0; copy < WIDTH - 1; copy++) begin : g_copy
        logic dir;

        (* keep *)
        always_ff @(posedge datapath_clk) dir <= !next_y[step][WIDTH-1];
      end

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_steer
        localparam int COPY = bit_index < WIDTH - 1 ? bit_index : WIDTH - 2;
        assign steer[bit_index] = g_copy[COPY].dir;
      end

      // First iteration, steered bit by bit from the dir copies. Both addends
      // carry the negation as a carry into an extra low bit.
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

      // Second iteration. Both directions are added at once and the sign of
      // middle_y picks one, which keeps that sign's fanout off the adders.
      logic             middle_up;
      logic [WIDTH-2:0] middle_y_shifted;
      logic [WIDTH-1:0] middle_x_shifted;
      logic [WIDTH-1:0] up_x;
      logic [WIDTH-1:0] up_y;
      logic [WIDTH:0]   down_x_sum;
      logic [WIDTH-1:0] down_y;

      assign middle_up = !middle_y[WIDTH-1];
      assign middle_y_shifted = middle_y[WIDTH-2:0] >> SECOND;
      assign middle_x_shifted = middle_x >> SECOND;
      assign up_x = middle_x + {1'b0, middle_y_shifted};
      assign up_y = middle_y - middle_x_shifted;
      assign down_x_sum = {middle_x, 1'b1} + {1'b0, ~middle_y_shifted & SECOND_MASK, 1'b1};
      assign down_y = middle_y + middle_x_shifted;
      assign next_x[step+1] = middle_up ? up_x : down_x_sum[WIDTH:1];
      assign next_y[step+1] = middle_up ? up_y : down_y;
    end
  end

  assign coherent_magnitude = g_magnitude[0].next_x[4];
  assign phase_magnitude = g_magnitude[1].next_x[4];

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
  logic [2*DIGITS+1:0]      booth_bits;
  logic [PRODUCT_WIDTH-1:0] rows [DIGITS+1];
  logic [DIGITS-1:0]        negative;

  assign booth_bits = {{(2*DIGITS+1-PHASE_MAG_WIDTH){1'b0}}, factor_b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]                  bits;
    logic                        one;
    logic                        two;
    logic [COHERENT_MAG_WIDTH:0] multiple;
    logic [COHERENT_MAG_WIDTH+1:0] row;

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
  // Twelve rows reduce to two in five levels of 3:2 compressors.
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b,
    input logic [PRODUCT_WIDTH-1:0] c
  );
    logic [PRODUCT_WIDTH-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  logic [PRODUCT_WIDTH-1:0] level1 [8];
  logic [PRODUCT_WIDTH-1:0] level2 [6];
  logic [PRODUCT_WIDTH-1:0] level3 [4];
  logic [PRODUCT_WIDTH-1:0] level4 [3];
  logic [PRODUCT_WIDTH-1:0] level5 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;

  always_ff @(posedge datapath_clk) begin
    product_sum <= level5[0];
    product_carry <= level5[1];
  end

  // FINAL ADD, SHIFT AND SATURATION
  // The overflow test uses a mask made at the pass start, so it runs beside
  // the shifter instead of after it.
  logic [PRODUCT_WIDTH-1:0] rounded;
  logic [PRODUCT_WIDTH-1:0] scaled;
  logic                     overflow;
  logic [15:0]              value;

  assign rounded = product_sum + product_carry;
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
