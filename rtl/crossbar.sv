// Sample bank capture registers and the lane by bank select.
module crossbar
  import howrah_pci_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [BANKS-1:0]        bank_read,
  input  logic [BANKS-1:0][31:0]  bank_data,
  input  logic [LANES-1:0][1:0]   lane_select,
  input  logic [LANES-1:0]        lane_valid,
  input  logic                    pixel_last,
  input  logic [7:0]              pixel_index,
  input  logic                    pixel_event0,
  input  logic                    pixel_event15,
  output logic [LANES-1:0][31:0]  lane_sample,
  output logic [LANES-1:0]        lane_sample_valid,
  output logic                    stage_last,
  output logic [7:0]              stage_pixel,
  output logic                    stage_event0,
  output logic                    stage_event15
);

  localparam int SELECT_SLICE = 8;                         // sample bits steered by one select copy
  localparam int SELECT_COPIES = 32 / SELECT_SLICE;

  // ADDRESS CYCLE
  // Loaded at the edge at which the banks register their read addresses.
  logic [BANKS-1:0]            capture_enable;
  logic [LANES-1:0][BANKS-1:0] select_delay;     // one-hot bank of each lane
  logic [LANES-1:0]            valid_delay;
  logic                        last_delay;
  logic [7:0]                  pixel_delay;
  logic                        event0_delay;
  logic                        event15_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_enable <= '0;
      valid_delay    <= '0;
      last_delay     <= 1'b0;
      event0_delay   <= 1'b0;
      event15_delay  <= 1'b0;
    end else begin
      capture_enable <= bank_read;
      valid_delay    <= lane_valid;
      last_delay     <= pixel_last;
      event0_delay   <= pixel_event0;
      event15_delay  <= pixel_event15;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_delay[lane] <= BANKS'(1) << lane_select[lane];
    end
    pixel_delay <= pixel_index;
  end

  // BANK CAPTURE
  // Each bank's registers are clocked only in the cycle after its read.
  logic [BANKS-1:0][31:0] capture_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    logic        capture_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data <= bank_data[bank];
    end

    assign capture_data[bank] = data;
  end

  // DATA CYCLE SIDEBAND
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_sample_valid <= '0;
      stage_last        <= 1'b0;
      stage_event0      <= 1'b0;
      stage_event15     <= 1'b0;
    end else begin
      lane_sample_valid <= valid_delay;
      stage_last        <= last_delay;
      stage_event0      <= event0_delay;
      stage_event15     <= event15_delay;
    end
  end

  always_ff @(posedge clk) begin
    stage_pixel <= pixel_delay;
  end

  // LANE SELECT
  // The select registers hold one-hot bank flags, decoded ahead of the
  // first stage, so that each flag drives one gate per sample bit. Each copy
  // of the second stage steers one slice of the sample.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_copy
      logic [BANKS-1:0]        select;
      logic [SELECT_SLICE-1:0] term [BANKS];
      logic [SELECT_SLICE-1:0] slice;

      (* keep *)
      always_ff @(posedge clk) begin
        select <= select_delay[lane];
      end

      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign term[bank] = capture_data[bank][copy*SELECT_SLICE +: SELECT_SLICE] & {SELECT_SLICE{select[bank]}};
      end

      always_comb begin
        slice = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          slice = slice | term[bank];
        end
      end

      assign lane_sample[lane][copy*SELECT_SLICE +: SELECT_SLICE] = slice;
    end
  end

endmodule
