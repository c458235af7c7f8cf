// Delay fetch, read table and bank arbiter that issue a pixel's 16 sample reads.
module issue
  import howrah_pci_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic                                  prefetch_start,
  input  logic [3:0]                            prefetch_event,
  input  logic                                  compute_start,
  output logic                                  delay_read,
  output logic [BANK_ADDR_WIDTH-1:0]            delay_read_addr,
  input  logic [39:0]                           delay_data0,
  input  logic [39:0]                           delay_data1,
  output logic [BANKS-1:0]                      bank_read,
  output logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_read_addr,
  output logic [LANES-1:0][1:0]                 lane_select,
  output logic [LANES-1:0]                      lane_valid,
  output logic                                  pixel_last,
  output logic [7:0]                            pixel_index,
  output logic                                  pixel_event0,
  output logic                                  pixel_event15,
  output logic                                  issue_done
);

  localparam int COUNT_BITS = $clog2(ELEMENTS + 1);

  // Balanced adder tree, so the count settles in four small adds.
  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [ELEMENTS-1:0] bits);
    logic [15:0] pairs;    // eight 2-bit counts
    logic [11:0] quads;    // four 3-bit counts
    logic [7:0]  octets;   // two 4-bit counts
    for (int i = 0; i < 8; i++) begin
      pairs[2*i +: 2] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[3*i +: 3] = {1'b0, pairs[4*i +: 2]} + {1'b0, pairs[4*i+2 +: 2]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[4*i +: 4] = {1'b0, quads[6*i +: 3]} + {1'b0, quads[6*i+3 +: 3]};
    end
    return {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
  endfunction

  function automatic logic [2:0] count_banks(input logic [BANKS-1:0] bits);
    return {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // EVENT NUMBER
  logic [3:0] event_number;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_number <= '0;
    end else if (prefetch_start) begin
      event_number <= prefetch_event;
    end
  end

  // DELAY FETCH
  logic fetch_capture;   // read data valid at the delay RAM outputs
  logic residual_ready;  // residual register holds the fetched pixel
  logic advance;         // next pixel moves into the first half

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_read      <= 1'b0;
      delay_read_addr <= '0;
      fetch_capture   <= 1'b0;
      residual_ready  <= 1'b0;
    end else begin
      if (prefetch_start) begin
        delay_read      <= 1'b1;
        delay_read_addr <= '0;
      end else if (advance && delay_read_addr != 8'd255) begin
        delay_read      <= 1'b1;
        delay_read_addr <= delay_read_addr + 8'd1;
      end else begin
        delay_read      <= 1'b0;
      end
      fetch_capture  <= delay_read;
      residual_ready <= fetch_capture;
    end
  end

  // RESIDUAL REGISTER
  logic                                    residual_clk;
  logic [ELEMENTS-1:0][RESIDUAL_WIDTH-1:0] residual;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (fetch_capture),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= {delay_data1, delay_data0};
  end

  // SECOND HALF
  // Event e transmits on element e, so its residual is the transmit residual.
  logic                          next_clk;
  logic [RESIDUAL_WIDTH-1:0]     transmit_residual;
  logic [ELEMENTS-1:0][1:0]      index_bank;
  logic [ELEMENTS-1:0][3:0]      index_offset;   // sample index / 4
  logic [ELEMENTS-1:0][1:0]      next_bank;
  logic [ELEMENTS-1:0][3:0]      next_offset;

  assign transmit_residual = residual[event_number];

  for (genvar r = 0; r < ELEMENTS; r++) begin : g_index
    logic [5:0] sample_index;
    assign sample_index = {1'b0, transmit_residual} + {1'b0, residual[r]};
    assign index_bank[r] = sample_index[1:0];
    assign index_offset[r] = sample_index[5:2];
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (residual_ready),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_bank   <= index_bank;
    next_offset <= index_offset;
  end

  // FIRST HALF
  // table_stall holds the first half and drives nothing but the enable of
  // its clock gate. compute_start opens the gate for pixel 0 of an event.
  logic                             table_stall;
  logic                             table_clk;
  logic                             current_valid;
  logic [7:0]                       current_pixel;
  logic [ELEMENTS-1:0][3:0]         current_offset;
  logic                             current_final;
  logic [BANKS-1:0][ELEMENTS-1:0]   pending;
  logic [BANKS-1:0][COUNT_BITS-1:0] pending_count;
  logic [BANKS-1:0][ELEMENTS-1:0]   next_pending;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (~table_stall | compute_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    current_pixel  <= delay_read_addr;
    current_offset <= next_offset;
  end

  assign current_final = (current_pixel == 8'd255);

  for (genvar b = 0; b < BANKS; b++) begin : g_next_pending
    for (genvar r = 0; r < ELEMENTS; r++) begin : g_element
      assign next_pending[b][r] = (next_bank[r] == 2'(b));
    end
  end

  // ARBITER
  // A bank is ahead of another when it holds more pending reads, or as many
  // and a lower number. Only LANES < BANKS needs the order.
  logic [BANKS-1:0]               bank_busy;
  logic [BANKS-1:0]               bank_win;
  logic [BANKS-1:0]               bank_grant;
  logic [BANKS-1:0][ELEMENTS-1:0] grant_mask;
  logic [BANKS-1:0][3:0]          grant_element;
  logic [BANKS-1:0][3:0]          grant_offset;
  logic [BANKS-1:0][1:0]          grant_lane;
  logic [3:0][ELEMENTS-1:0]       offset_plane;   // bit j of every element's offset
  logic [LANES-1:0][1:0]          lane_bank;
  logic [LANES-1:0]               lane_used;

  for (genvar r = 0; r < ELEMENTS; r++) begin : g_offset_plane
    for (genvar j = 0; j < 4; j++) begin : g_bit
      assign offset_plane[j][r] = current_offset[r][j];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ELEMENTS-1:0] lower_pending;   // a lower element of this bank is pending
    logic [BANKS-1:0]    element_before;

    assign bank_busy[b] = (pending_count[b] != '0);

    if (LANES < BANKS) begin : g_order
      logic [BANKS-1:0] ahead;
      for (genvar c = 0; c < BANKS; c++) begin : g_other
        if (c < b) begin : g_lower
          assign ahead[c] = (pending_count[c] >= pending_count[b]);
        end else if (c > b) begin : g_higher
          assign ahead[c] = (pending_count[c] > pending_count[b]);
        end else begin : g_self
          assign ahead[c] = 1'b0;
        end
      end
      assign bank_win[b] = (count_banks(ahead) < 3'(LANES));
    end else begin : g_all
      assign bank_win[b] = 1'b1;
    end

    assign bank_grant[b] = bank_busy[b] & bank_win[b] & current_valid;

    // Lowest pending element
    assign lower_pending[0] = 1'b0;
    for (genvar r = 1; r < ELEMENTS; r++) begin : g_lower
      assign lower_pending[r] = lower_pending[r-1] | pending[b][r-1];
    end
    assign grant_mask[b] = pending[b] & ~lower_pending;

    assign grant_element[b][0] = |(grant_mask[b] & 16'hAAAA);
    assign grant_element[b][1] = |(grant_mask[b] & 16'hCCCC);
    assign grant_element[b][2] = |(grant_mask[b] & 16'hF0F0);
    assign grant_element[b][3] = |(grant_mask[b] & 16'hFF00);

    for (genvar j = 0; j < 4; j++) begin : g_offset
      assign grant_offset[b][j] = |(grant_mask[b] & offset_plane[j]);
    end

    // Lanes in element order
    for (genvar c = 0; c < BANKS; c++) begin : g_before
      if (c != b) begin : g_other
        assign element_before[c] = bank_grant[c] & (grant_element[c] < grant_element[b]);
      end else begin : g_self
        assign element_before[c] = 1'b0;
      end
    end
    assign grant_lane[b] = 2'(count_banks(element_before));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0] lane_hit;
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lane_hit[b] = bank_grant[b] & (grant_lane[b] == 2'(l));
    end
    assign lane_used[l] = |lane_hit;
    assign lane_bank[l] = {lane_hit[2] | lane_hit[3], lane_hit[1] | lane_hit[3]};
  end

  // PIXEL END
  // A pixel ends in the cycle where no bank holds more than one pending read
  // and the lanes cover every bank that holds one. table_stall is predicted a
  // cycle ahead from the counts left after this cycle's grants.
  logic [BANKS-1:0] bank_single;
  logic [BANKS-1:0] single_after;
  logic             all_single;
  logic             after_single;
  logic             finishing;
  logic             stall_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_single
    assign bank_single[b] = (pending_count[b] <= COUNT_BITS'(1));
    assign single_after[b] = bank_single[b] | ((pending_count[b] == COUNT_BITS'(2)) & bank_grant[b]);
  end

  if (LANES < BANKS) begin : g_lane_limit
    logic [BANKS-1:0] busy_after;
    for (genvar b = 0; b < BANKS; b++) begin : g_busy_after
      assign busy_after[b] = ~bank_single[b] | (bank_busy[b] & ~bank_grant[b]);
    end
    assign all_single = (&bank_single) & (count_banks(bank_busy) <= 3'(LANES));
    assign after_single = (&single_after) & (count_banks(busy_after) <= 3'(LANES));
  end else begin : g_no_limit
    assign all_single = &bank_single;
    assign after_single = &single_after;
  end

  assign finishing = current_valid & all_single;
  assign advance = compute_start | (finishing & ~current_final);
  assign stall_next = ~(current_valid & ~all_single & after_single & ~current_final);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      table_stall   <= 1'b0;
    end else begin
      current_valid <= compute_start | (current_valid & ~(finishing & current_final));
      table_stall   <= stall_next;
    end
  end

  // PENDING READS
  logic [BANKS-1:0][ELEMENTS-1:0]   pending_next;
  logic [BANKS-1:0][COUNT_BITS-1:0] count_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_pending
    assign pending_next[b] = advance ? next_pending[b]
                                     : pending[b] & ~(grant_mask[b] & {ELEMENTS{bank_grant[b]}});
    assign count_next[b] = advance ? count_ones(next_pending[b])
                                   : pending_count[b] - COUNT_BITS'(bank_grant[b]);
  end

  always_ff @(posedge clk) begin
    pending       <= pending_next;
    pending_count <= count_next;
  end

  // ISSUE REGISTERS
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] grant_addr;

  for (genvar b = 0; b < BANKS; b++) begin : g_addr
    assign grant_addr[b] = {grant_element[b], grant_offset[b]};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_read  <= '0;
      lane_valid <= '0;
      pixel_last <= 1'b0;
      issue_done <= 1'b0;
    end else begin
      bank_read  <= bank_grant;
      lane_valid <= lane_used;
      pixel_last <= finishing;
      issue_done <= finishing & current_final;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_addr <= grant_addr;
    lane_select    <= lane_bank;
    pixel_index    <= current_pixel;
    pixel_event0   <= (event_number == 4'd0);
    pixel_event15  <= (event_number == 4'd15);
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
  logic next_valid;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (residual_ready) begin
      next_valid <= 1'b1;
    end else if (advance) begin
      next_valid <= 1'b0;
    end
  end

  // Every element in exactly one bank, every grant a pending read, at most
  // one grant per bank, and no pending read left when a pixel ends.
  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      if (advance) begin
        assert (next_valid);
        assert ((next_pending[0] | next_pending[1] | next_pending[2] | next_pending[3]) == 16'hFFFF);
      end
      if (compute_start || prefetch_start) begin
        assert (!current_valid);
      end
      if (current_valid) begin
        assert (table_stall == ~(finishing & ~current_final));
        assert (bank_grant != '0);
        assert (count_banks(bank_grant) <= 3'(LANES));
        for (int b = 0; b < BANKS; b++) begin
          assert ((grant_mask[b] & (grant_mask[b] - 16'd1)) == '0);
          assert ((grant_mask[b] & ~pending[b]) == '0);
          assert (pending_count[b] == count_ones(pending[b]));
          for (int c = b + 1; c < BANKS; c++) begin
            assert ((pending[b] & pending[c]) == '0);
          end
          if (finishing) begin
            assert ((pending[b] & ~(grant_mask[b] & {ELEMENTS{bank_grant[b]}})) == '0);
          end
        end
      end
    end
  end
`endif

endmodule
