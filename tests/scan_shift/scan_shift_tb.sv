module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 40.0;     // shift clock, 25 MHz
  localparam int CHAINS = 4;
  localparam int WATCHED = 64;       // bits compared at each scan_out
  localparam int MAX_LENGTH = 4096;

  // CLOCKS
  // Chains 0 to 2 shift on clk_core and chain 3 on clk_fabric. No chain
  // crosses clocks, so both clocks run in phase.
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  always #(PERIOD / 2.0) begin
    clk_core = ~clk_core;
    clk_fabric = ~clk_fabric;
  end

  // DESIGN IN SHIFT MODE
  // test_mode bypasses the reset synchronisers, so both reset pins are held
  // inactive. Every other input is held at 0.
  howrah_pci dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS AND PATTERNS
  int length [CHAINS];
  int longest = 0;
  int failed = 0;
  int passed = 0;
  bit pattern [CHAINS][MAX_LENGTH + WATCHED];
  int mismatches [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1 || given > MAX_LENGTH) begin
        $display("FAIL  chain %0d has no length given", chain);
        $display("0 passed, 1 failed");
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      for (int bit_index = 0; bit_index < MAX_LENGTH + WATCHED; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // SHIFT
    // Bit k enters before edge k + 1 and must leave a chain of L flops
    // after edge k + L, where it is read at the falling edge.
    for (int shift = 0; shift < longest + WATCHED; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = shift + 1 - length[chain];
        if (position >= 0 && position < WATCHED && scan_out[chain] !== pattern[chain][position]) begin
          mismatches[chain]++;
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = chain < 3 ? "clk_core" : "clk_fabric";
      if (mismatches[chain] == 0) begin
        passed++;
        $display("pass  chain %0d on %0s: %0d bits left scan_out[%0d] in order after exactly %0d shifts",
                 chain, clock_name, WATCHED, chain, length[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d on %0s: %0d of %0d bits wrong at scan_out[%0d] after %0d shifts",
                 chain, clock_name, mismatches[chain], WATCHED, chain, length[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
