// Sample stream framing and the memory ports of the delay RAMs and sample banks.
module stream_in
  import howrah_pci_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic [63:0]                           s_axis_tdata,
  input  logic                                  s_axis_tvalid,
  input  logic                                  s_axis_tuser,
  input  logic                                  s_axis_tlast,
  output logic                                  s_axis_tready,
  input  logic                                  control_ready,
  input  logic                                  bank_release,
  output logic                                  tile_start,
  output logic                                  event_start,
  output logic                                  event_loaded,
  output logic [3:0]                            event_index,
  output logic [COUNT_WIDTH-1:0]                frame_errors,
  output logic [COUNT_WIDTH-1:0]                tlast_errors,
  input  logic                                  delay_read,
  input  logic [BANK_ADDR_WIDTH-1:0]            delay_read_addr,
  output logic [1:0]                            delay_enable,
  output logic [1:0]                            delay_write,
  output logic [1:0][BANK_ADDR_WIDTH-1:0]       delay_addr,
  output logic [1:0][47:0]                      delay_wdata,
  input  logic [BANKS-1:0]                      bank_read,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_read_addr,
  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_addr,
  output logic [BANKS-1:0][31:0]                bank_wdata
);

  // BEAT CLASSES
  logic       expect_start;   // the next beat must start a tile
  logic       in_table;
  logic [3:0] load_event;
  logic [8:0] beat;
  logic       take;
  logic       restart;
  logic       discard;
  logic       accept;
  logic       beat_final;
  logic       event_first;
  logic       event_final;
  logic       frame_error;
  logic       tlast_error;

  assign take = s_axis_tvalid & s_axis_tready;
  assign restart = take & s_axis_tuser;
  assign discard = take & ~s_axis_tuser & expect_start;
  assign accept = take & ~s_axis_tuser & ~expect_start;
  assign beat_final = (beat == 9'd511);
  assign event_first = accept & ~in_table & (beat == 9'd0);
  assign event_final = accept & ~in_table & beat_final;

  assign frame_error = (restart & ~expect_start) | discard;
  assign tlast_error = (restart & s_axis_tlast) | (accept & (s_axis_tlast ^ beat_final));

  // FRAMING
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expect_start <= 1'b1;
      in_table     <= 1'b0;
      load_event   <= '0;
      beat         <= '0;
    end else if (restart) begin
      expect_start <= 1'b0;
      in_table     <= 1'b1;
      load_event   <= '0;
      beat         <= 9'd1;
    end else if (accept) begin
      beat <= beat + 9'd1;
      if (beat_final) begin
        in_table <= 1'b0;
      end
      if (event_final) begin
        load_event <= load_event + 4'd1;
        if (load_event == 4'd15) begin
          expect_start <= 1'b1;
        end
      end
    end
  end

  // EVENT PULSES AND READY
  logic compute_wait;   // an event is loaded and its reads are not all issued
  logic last_written;   // the last beat of an event is being written
  logic wait_next;

  assign wait_next = event_final | (compute_wait & ~bank_release);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_start    <= 1'b0;
      event_start   <= 1'b0;
      event_loaded  <= 1'b0;
      event_index   <= '0;
      last_written  <= 1'b0;
      compute_wait  <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      tile_start    <= restart;
      event_start   <= event_first;
      if (event_first) begin
        event_index <= load_event;
      end
      last_written  <= event_final;
      event_loaded  <= last_written;
      compute_wait  <= wait_next;
      s_axis_tready <= control_ready & ~wait_next;
    end
  end

  // ERROR COUNTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_errors <= '0;
      tlast_errors <= '0;
    end else begin
      frame_errors <= frame_errors + COUNT_WIDTH'(frame_error);
      tlast_errors <= tlast_errors + COUNT_WIDTH'(tlast_error);
    end
  end

  // BEAT REGISTER
  // The beat registers are clocked only for a beat that will be written, and
  // hold their last beat otherwise, since every port below qualifies them
  // with write_valid.
  logic        write_valid;
  logic        write_table;
  logic        write_half;    // delay RAM 1, or sample banks 2 and 3
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (restart | accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= restart | accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    write_table <= restart | in_table;
    write_half  <= beat[0] & ~restart;
    write_addr  <= beat[8:1] & {8{~restart}};
    write_data  <= s_axis_tdata;
  end

  // DELAY RAM PORTS
  for (genvar k = 0; k < 2; k++) begin : g_delay
    assign delay_write[k]  = write_valid & write_table & (write_half == 1'(k));
    assign delay_enable[k] = delay_write[k] | delay_read;
    assign delay_addr[k]   = delay_write[k] ? write_addr : delay_read_addr;
    assign delay_wdata[k]  = {8'd0, write_data[39:0]};
  end

  // SAMPLE BANK PORTS
  // Sample 2j of a beat goes to bank 0 or 2 and sample 2j+1 to bank 1 or 3.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_write[b]  = write_valid & ~write_table & (write_half == 1'(b / 2));
    assign bank_enable[b] = bank_write[b] | bank_read[b];
    assign bank_addr[b]   = bank_write[b] ? write_addr : bank_read_addr[b];
    assign bank_wdata[b]  = write_data[32*(b%2) +: 32];
  end

  // ASSERTIONS
  // A tile that restarts on the second beat of an event writes table beat 0
  // while the pixel 0 read of the dropped event is on the delay RAM ports.
  // The write wins, and the next event start fetches pixel 0 again.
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
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_read[b] && bank_write[b]));
      end
      for (int k = 0; k < 2; k++) begin
        assert (!(delay_read && delay_write[k]) || (write_addr == 8'd0 && !write_half));
      end
    end
  end
`endif

endmodule
