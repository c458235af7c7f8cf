// Event sequencing, tile settings, output pass interlock and tile count.
module core_ctrl
  import howrah_pci_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [MODE_WIDTH+SHIFT_WIDTH-1:0] core_control,
  input  logic                              tile_start,
  input  logic                              event_loaded,
  input  logic [3:0]                        event_index,
  input  logic                              issue_done,
  input  logic                              pass_read_done,
  input  logic                              tile_sent,
  output logic                              bank_release,
  output logic                              compute_start,
  output logic [MODE_WIDTH-1:0]             pass_mode,
  output logic [SHIFT_WIDTH-1:0]            pass_shift,
  output logic [COUNT_WIDTH-1:0]            tile_count
);

  // TILE SETTINGS
  logic [MODE_WIDTH-1:0]  tile_mode;
  logic [SHIFT_WIDTH-1:0] tile_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_mode  <= '0;
      tile_shift <= '0;
    end else if (tile_start) begin
      tile_mode  <= core_control[MODE_WIDTH-1:0];
      tile_shift <= core_control[MODE_WIDTH +: SHIFT_WIDTH];
    end
  end

  // COMPUTE START
  // Event 0 overwrites the accumulators, so it waits until the output pass
  // of the previous tile has read pixel 255.
  logic pass_pending;
  logic compute_waiting;
  logic start_request;
  logic pass_blocks;

  assign start_request = event_loaded | compute_waiting;
  assign pass_blocks = (event_index == 4'd0) & pass_pending & ~pass_read_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compute_start   <= 1'b0;
      compute_waiting <= 1'b0;
    end else begin
      compute_start   <= start_request & ~pass_blocks;
      compute_waiting <= start_request & pass_blocks;
    end
  end

  // RELEASE AND OUTPUT PASS
  logic tile_issued;

  assign tile_issued = issue_done & (event_index == 4'd15);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_release <= 1'b0;
      pass_pending <= 1'b0;
      pass_mode    <= '0;
      pass_shift   <= '0;
    end else begin
      bank_release <= issue_done;
      pass_pending <= tile_issued | (pass_pending & ~pass_read_done);
      if (tile_issued) begin
        pass_mode  <= tile_mode;
        pass_shift <= tile_shift;
      end
    end
  end

  // TILE COUNT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + COUNT_WIDTH'(tile_sent);
    end
  end

endmodule
