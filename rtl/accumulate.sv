// Read, add and write-back of the coherent and phasor accumulators.
module accumulate
  import howrah_pci_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       read_request,
  input  logic [7:0]                 read_pixel,
  input  logic                       pixel_valid,
  input  logic [7:0]                 pixel_index,
  input  logic                       pixel_event0,
  input  logic                       pixel_event15,
  input  logic [COHERENT_WIDTH-1:0]  pixel_coherent_i,
  input  logic [COHERENT_WIDTH-1:0]  pixel_coherent_q,
  input  logic [PHASE_SUM_WIDTH-1:0] pixel_phase_i,
  input  logic [PHASE_SUM_WIDTH-1:0] pixel_phase_q,
  input  logic                       pass_read,
  input  logic [7:0]                 pass_addr,
  output logic                       coherent_enable,
  output logic                       coherent_write,
  output logic [7:0]                 coherent_addr,
  output logic [47:0]                coherent_wdata,
  input  logic [47:0]                coherent_rdata,
  output logic                       phase_enable,
  output logic                       phase_write,
  output logic [7:0]                 phase_addr,
  output logic [47:0]                phase_wdata,
  input  logic [47:0]                phase_rdata,
  output logic                       tile_written
);

  // PORT SELECT
  // The write of a pixel and the read of the next one are at least four
  // cycles apart, and the output pass never overlaps either, so the select
  // needs no arbitration.
  logic       access;
  logic [7:0] access_addr;

  assign access = pixel_valid | read_request | pass_read;
  assign access_addr = pixel_valid ? pixel_index : (read_request ? read_pixel : pass_addr);

  assign coherent_enable = access;
  assign coherent_write  = pixel_valid;
  assign coherent_addr   = access_addr;
  assign phase_enable    = access;
  assign phase_write     = pixel_valid;
  assign phase_addr      = access_addr;

  // OLD VALUES
  logic                       old_ready;   // read data of this unit's read at the outputs
  logic [COHERENT_WIDTH-1:0]  old_coherent_i;
  logic [COHERENT_WIDTH-1:0]  old_coherent_q;
  logic [PHASE_SUM_WIDTH-1:0] old_phase_i;
  logic [PHASE_SUM_WIDTH-1:0] old_phase_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      old_ready <= 1'b0;
    end else begin
      old_ready <= read_request;
    end
  end

  logic old_clk;

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_ready),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_coherent_i <= coherent_rdata[COHERENT_WIDTH-1:0];
    old_coherent_q <= coherent_rdata[2*COHERENT_WIDTH-1:COHERENT_WIDTH];
    old_phase_i    <= phase_rdata[PHASE_SUM_WIDTH-1:0];
    old_phase_q    <= phase_rdata[2*PHASE_SUM_WIDTH-1:PHASE_SUM_WIDTH];
  end

  // ADD AND WRITE BACK
  // Each add is a Sklansky parallel-prefix adder whose levels are kept
  // through synthesis, because the add and the SRAM setup share one cycle
  // and a restructured carry chain takes most of it.
  logic [3:0][COHERENT_WIDTH-1:0] add_pixel;
  logic [3:0][COHERENT_WIDTH-1:0] add_old;    // old value, or 0 in event 0
  logic [3:0][COHERENT_WIDTH-1:0] add_sum;

  assign add_pixel[0] = pixel_coherent_i;
  assign add_pixel[1] = pixel_coherent_q;
  assign add_pixel[2] = COHERENT_WIDTH'(pixel_phase_i);
  assign add_pixel[3] = COHERENT_WIDTH'(pixel_phase_q);
  assign add_old[0] = pixel_event0 ? '0 : old_coherent_i;
  assign add_old[1] = pixel_event0 ? '0 : old_coherent_q;
  assign add_old[2] = pixel_event0 ? '0 : COHERENT_WIDTH'(old_phase_i);
  assign add_old[3] = pixel_event0 ? '0 : COHERENT_WIDTH'(old_phase_q);

  for (genvar k = 0; k < 4; k++) begin : g_adder
    localparam int WIDTH = (k < 2) ? COHERENT_WIDTH : PHASE_SUM_WIDTH;
    localparam int LEVELS = $clog2(WIDTH);

    (* keep *) logic [LEVELS:0][WIDTH-1:0]   carry_generate;
    (* keep *) logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;

    assign carry_generate[0] = add_pixel[k][WIDTH-1:0] & add_old[k][WIDTH-1:0];
    assign carry_propagate[0] = add_pixel[k][WIDTH-1:0] ^ add_old[k][WIDTH-1:0];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        if (((i >> level) & 1) == 1) begin : g_merge
          localparam int SOURCE = ((i >> level) << level) - 1;
          assign carry_generate[level+1][i] = carry_generate[level][i]
                                              | (carry_propagate[level][i] & carry_generate[level][SOURCE]);
          if (level < LEVELS - 1) begin : g_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][SOURCE];
          end
        end else begin : g_pass
          assign carry_generate[level+1][i] = carry_generate[level][i];
          if (level < LEVELS - 1) begin : g_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i];
          end
        end
      end
    end

    assign add_sum[k] = COHERENT_WIDTH'(carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0});
  end

  assign coherent_wdata = {add_sum[1], add_sum[0]};
  assign phase_wdata    = {8'd0, add_sum[3][PHASE_SUM_WIDTH-1:0], add_sum[2][PHASE_SUM_WIDTH-1:0]};

  // TILE WRITTEN
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_written <= 1'b0;
    end else begin
      tile_written <= pixel_valid & pixel_event15 & (pixel_index == 8'd255);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks start once a clock edge has seen the reset, since a random start
  // state leaves the pipelines meaningless until then.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end
  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(read_request && pixel_valid));
      assert (!(pass_read && (read_request || pixel_valid)));
    end
  end
`endif

endmodule
