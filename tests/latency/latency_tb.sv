module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 7.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real SKEW = 1.0;             // inputs change this long after an edge
  localparam int  TILE_BEATS = 512 * 17;
  localparam int  MAX_BEATS = 65536;
  localparam int  PIXELS = 256;
  localparam int  EVENTS = 16;
  localparam int  LIMIT = 13;             // cycles, for each of the two paths
  localparam int  TIMEOUT = 80000;        // clk_core cycles for the whole run

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [3:0]  scan_out;

  howrah_pci dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // CASE DATA
  // Beat entries are {gap, tuser, tlast, tdata}. Word 8 of the info file is
  // the first control word.
  logic [67:0] beats [MAX_BEATS];
  logic [31:0] info [64];

  // PATH MONITORS
  // Signals are read at the clk_core edge before it updates them, so a
  // register seen loaded here was loaded at the previous edge.
  longint edge_count = 0;
  longint read_edge [PIXELS];
  bit     read_pending [PIXELS];
  longint pass_edge [PIXELS];
  bit     pass_pending [PIXELS];
  int     sample_count = 0;
  int     sample_least = 1 << 30;
  int     sample_most = 0;
  int     sample_unmatched = 0;
  int     output_count = 0;
  int     output_least = 1 << 30;
  int     output_most = 0;
  int     output_unmatched = 0;
  bit     tile_sent = 1'b0;

  initial begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      read_pending[pixel] = 1'b0;
      pass_pending[pixel] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    int pixel;
    int cycles;
    edge_count++;

    // A pixel's last sample reads, registered by the banks at this edge
    if (dut.u_issue.pixel_last && |(dut.bank_enable & ~dut.bank_write)) begin
      pixel = dut.u_issue.pixel_index;
      read_edge[pixel] = edge_count;
      read_pending[pixel] = 1'b1;
    end

    // Accumulator write, registered at this edge
    if (dut.coherent_enable && dut.coherent_write) begin
      pixel = dut.coherent_addr;
      if (read_pending[pixel]) begin
        cycles = edge_count - read_edge[pixel];
        sample_count++;
        if (cycles < sample_least) sample_least = cycles;
        if (cycles > sample_most) sample_most = cycles;
        read_pending[pixel] = 1'b0;
      end else begin
        sample_unmatched++;
      end
    end

    // Output pass read, registered by the accumulator at this edge
    if (dut.coherent_enable && !dut.coherent_write && dut.u_output_stage.pass_read) begin
      pixel = dut.u_output_stage.pass_addr;
      pass_edge[pixel] = edge_count;
      pass_pending[pixel] = 1'b1;
    end

    // Pixel beat, loaded into the m_axis registers at the previous edge
    if (m_axis_tvalid) begin
      pixel = m_axis_tdata[23:16];
      if (pass_pending[pixel]) begin
        cycles = edge_count - 1 - pass_edge[pixel];
        output_count++;
        if (cycles < output_least) output_least = cycles;
        if (cycles > output_most) output_most = cycles;
        pass_pending[pixel] = 1'b0;
      end else begin
        output_unmatched++;
      end
      if (m_axis_tlast) tile_sent = 1'b1;
    end
  end

  // REGISTER BUS
  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    #(SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    #(SKEW);
    ahb_hwdata = '0;
  endtask

  // VERDICT
  int passed = 0;
  int failed = 0;

  task automatic verdict(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("pass  %0s", message);
    end else begin
      failed++;
      $display("FAIL  %0s", message);
    end
  endtask

  // SCENARIO
  // Both domains start in reset. The fabric comes out first and writes CTRL,
  // then the compute domain is released and the tile is sent as fast as
  // s_axis_tready allows.
  initial begin
    int beat;
    $readmemh("tests/cases/workload.beats.hex", beats);
    $readmemh("tests/cases/workload.info.hex", info);
    if (^beats[TILE_BEATS - 1] === 1'bx || ^info[8] === 1'bx) begin
      $display("FAIL  tests/cases/workload files missing or short");
      $display("0 passed, 1 failed");
      $finish;
    end

    repeat (6) @(posedge clk_fabric);
    #(SKEW);
    rst_fabric_n = 1'b1;
    ahb_write(8'h00, info[8]);
    repeat (12) @(posedge clk_core);
    #(SKEW);
    rst_core_n = 1'b1;

    beat = 0;
    while (beat < TILE_BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[beat][63:0];
      s_axis_tlast = beats[beat][64];
      s_axis_tuser = beats[beat][65];
      @(posedge clk_core);
      if (s_axis_tready) beat++;
      #(SKEW);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;

    while (!tile_sent && edge_count < TIMEOUT) @(posedge clk_core);
    repeat (4) @(posedge clk_core);

    verdict(tile_sent, $sformatf("tile of %0d beats sent, last pixel out after %0d clk_core cycles", TILE_BEATS, edge_count));
    verdict(sample_count == PIXELS * EVENTS && sample_unmatched == 0 && sample_most <= LIMIT,
            $sformatf("sample path: %0d accumulator writes (%0d), %0d to %0d cycles from the last sample read address (at most %0d), %0d writes without a read",
                      sample_count, PIXELS * EVENTS, sample_least, sample_most, LIMIT, sample_unmatched));
    verdict(output_count == PIXELS && output_unmatched == 0 && output_most <= LIMIT,
            $sformatf("output path: %0d pixel beats (%0d), %0d to %0d cycles from the accumulator read address (at most %0d), %0d beats without a read",
                      output_count, PIXELS, output_least, output_most, LIMIT, output_unmatched));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
