// Coherent and phasor sums over the lanes and over a pixel's issue cycles.
module sum_tree
  import howrah_pci_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [LANES-1:0][2*SAMPLE_WIDTH-1:0] lane_sample,
  input  logic [LANES-1:0]                     lane_sample_valid,
  input  logic                                 stage_last,
  input  logic [7:0]                           stage_pixel,
  input  logic                                 stage_event0,
  input  logic                                 stage_event15,
  input  logic [LANES-1:0][PHASOR_WIDTH-1:0]   phasor_i,
  input  logic [LANES-1:0][PHASOR_WIDTH-1:0]   phasor_q,
  input  logic [LANES-1:0]                     phasor_valid,
  output logic                                 read_request,
  output logic [7:0]                           read_pixel,
  output logic                                 pixel_valid,
  output logic [7:0]                           pixel_index,
  output logic                                 pixel_event0,
  output logic                                 pixel_event15,
  output logic [COHERENT_WIDTH-1:0]            pixel_coherent_i,
  output logic [COHERENT_WIDTH-1:0]            pixel_coherent_q,
  output logic [PHASE_SUM_WIDTH-1:0]           pixel_phase_i,
  output logic [PHASE_SUM_WIDTH-1:0]           pixel_phase_q
);

  localparam int LANE_SUM_WIDTH = SAMPLE_WIDTH + $clog2(LANES);
  localparam int LANE_PHASE_WIDTH = PHASOR_WIDTH + $clog2(LANES);
  localparam int RUN_WIDTH = SAMPLE_WIDTH + $clog2(ELEMENTS);            // one pixel in one event
  localparam int RUN_PHASE_WIDTH = PHASOR_WIDTH + $clog2(ELEMENTS);
  localparam int FIRST_STAGE = 2;                                       // sample cycle of the raw registers
  localparam int LAST_STAGE = 9;                                        // sample cycle of the lane sums
  localparam int REQUEST_STAGE = 8;

  // SIDEBAND
  // Entry n holds the sideband of the samples registered at the end of
  // sample cycle n. Entry 1 is the crossbar's output.
  logic [LAST_STAGE:FIRST_STAGE-1]      side_last;
  logic [LAST_STAGE:FIRST_STAGE-1]      side_any;      // at least one lane valid
  logic [LAST_STAGE:FIRST_STAGE-1]      side_event0;
  logic [LAST_STAGE:FIRST_STAGE-1]      side_event15;
  logic [LAST_STAGE:FIRST_STAGE-1][7:0] side_pixel;

  assign side_last[FIRST_STAGE-1] = stage_last;
  assign side_any[FIRST_STAGE-1] = |lane_sample_valid;
  assign side_event0[FIRST_STAGE-1] = stage_event0;
  assign side_event15[FIRST_STAGE-1] = stage_event15;
  assign side_pixel[FIRST_STAGE-1] = stage_pixel;

  for (genvar n = FIRST_STAGE; n <= LAST_STAGE; n++) begin : g_side
    logic       last;
    logic       any;
    logic       event0;
    logic       event15;
    logic [7:0] pixel;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        last    <= 1'b0;
        any     <= 1'b0;
        event0  <= 1'b0;
        event15 <= 1'b0;
      end else begin
        last    <= side_last[n-1];
        any     <= side_any[n-1];
        event0  <= side_event0[n-1];
        event15 <= side_event15[n-1];
      end
    end

    always_ff @(posedge clk) begin
      pixel <= side_pixel[n-1];
    end

    assign side_last[n] = last;
    assign side_any[n] = any;
    assign side_event0[n] = event0;
    assign side_event15[n] = event15;
    assign side_pixel[n] = pixel;
  end

  // ACCUMULATOR READ
  // Issued with the sideband of cycle 8 so that the read address is
  // registered at the end of cycle 9, ahead of the write in cycle 11.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= side_any[REQUEST_STAGE-1] & side_last[REQUEST_STAGE-1] & ~side_event0[REQUEST_STAGE-1];
    end
  end

  always_ff @(posedge clk) begin
    read_pixel <= side_pixel[REQUEST_STAGE-1];
  end

  // RAW SAMPLES
  // An invalid lane contributes zero to the coherent sums.
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] raw_i;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] raw_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_raw
    always_ff @(posedge clk) begin
      raw_i[lane] <= lane_sample_valid[lane] ? lane_sample[lane][SAMPLE_WIDTH-1:0] : '0;
      raw_q[lane] <= lane_sample_valid[lane] ? lane_sample[lane][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH] : '0;
    end
  end

  // COHERENT LANE SUMS AND DELAY LINE
  // Entry n is loaded at the end of sample cycle n. Entry 2 is the sum of
  // the raw registers.
  logic [LANE_SUM_WIDTH-1:0]                         coherent_sum_i;
  logic [LANE_SUM_WIDTH-1:0]                         coherent_sum_q;
  logic [LAST_STAGE:FIRST_STAGE][LANE_SUM_WIDTH-1:0] coherent_delay_i;
  logic [LAST_STAGE:FIRST_STAGE][LANE_SUM_WIDTH-1:0] coherent_delay_q;

  always_comb begin
    coherent_sum_i = '0;
    coherent_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      coherent_sum_i = coherent_sum_i + LANE_SUM_WIDTH'($signed(raw_i[lane]));
      coherent_sum_q = coherent_sum_q + LANE_SUM_WIDTH'($signed(raw_q[lane]));
    end
  end

  assign coherent_delay_i[FIRST_STAGE] = coherent_sum_i;
  assign coherent_delay_q[FIRST_STAGE] = coherent_sum_q;

  for (genvar n = FIRST_STAGE + 1; n <= LAST_STAGE; n++) begin : g_coherent
    logic [LANE_SUM_WIDTH-1:0] sum_i;
    logic [LANE_SUM_WIDTH-1:0] sum_q;

    always_ff @(posedge clk) begin
      sum_i <= coherent_delay_i[n-1];
      sum_q <= coherent_delay_q[n-1];
    end

    assign coherent_delay_i[n] = sum_i;
    assign coherent_delay_q[n] = sum_q;
  end

  // PHASOR LANE SUMS
  logic [LANE_PHASE_WIDTH-1:0] phase_sum_i;
  logic [LANE_PHASE_WIDTH-1:0] phase_sum_q;
  logic [LANE_PHASE_WIDTH-1:0] lane_phase_i;
  logic [LANE_PHASE_WIDTH-1:0] lane_phase_q;

  always_comb begin
    phase_sum_i = '0;
    phase_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (phasor_valid[lane]) begin
        phase_sum_i = phase_sum_i + LANE_PHASE_WIDTH'($signed(phasor_i[lane]));
        phase_sum_q = phase_sum_q + LANE_PHASE_WIDTH'($signed(phasor_q[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_phase_i <= phase_sum_i;
    lane_phase_q <= phase_sum_q;
  end

  // PIXEL SUMS
  // The sums restart with the first valid issue cycle after a pixel's last
  // one. Cycles without a valid lane leave them alone, so the delay line
  // needs no reset.
  logic                       restart;
  logic [RUN_WIDTH-1:0]       run_i;
  logic [RUN_WIDTH-1:0]       run_q;
  logic [RUN_PHASE_WIDTH-1:0] run_phase_i;
  logic [RUN_PHASE_WIDTH-1:0] run_phase_q;
  logic [RUN_WIDTH-1:0]       run_base_i;
  logic [RUN_WIDTH-1:0]       run_base_q;
  logic [RUN_PHASE_WIDTH-1:0] run_base_phase_i;
  logic [RUN_PHASE_WIDTH-1:0] run_base_phase_q;

  assign run_base_i = restart ? '0 : run_i;
  assign run_base_q = restart ? '0 : run_q;
  assign run_base_phase_i = restart ? '0 : run_phase_i;
  assign run_base_phase_q = restart ? '0 : run_phase_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      restart       <= 1'b1;
      pixel_valid   <= 1'b0;
      pixel_event0  <= 1'b0;
      pixel_event15 <= 1'b0;
    end else begin
      pixel_valid <= side_any[LAST_STAGE] & side_last[LAST_STAGE];
      if (side_any[LAST_STAGE]) begin
        restart       <= side_last[LAST_STAGE];
        pixel_event0  <= side_event0[LAST_STAGE];
        pixel_event15 <= side_event15[LAST_STAGE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_any[LAST_STAGE]) begin
      run_i       <= run_base_i + RUN_WIDTH'($signed(coherent_delay_i[LAST_STAGE]));
      run_q       <= run_base_q + RUN_WIDTH'($signed(coherent_delay_q[LAST_STAGE]));
      run_phase_i <= run_base_phase_i + RUN_PHASE_WIDTH'($signed(lane_phase_i));
      run_phase_q <= run_base_phase_q + RUN_PHASE_WIDTH'($signed(lane_phase_q));
      pixel_index <= side_pixel[LAST_STAGE];
    end
  end

  assign pixel_coherent_i = COHERENT_WIDTH'($signed(run_i));
  assign pixel_coherent_q = COHERENT_WIDTH'($signed(run_q));
  assign pixel_phase_i = PHASE_SUM_WIDTH'($signed(run_phase_i));
  assign pixel_phase_q = PHASE_SUM_WIDTH'($signed(run_phase_q));

endmodule
