module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 7.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real SKEW = 1.0;             // inputs change this long after an edge
  localparam int  CORE_RESET = 12;        // minimum low time, clk_core cycles
  localparam int  FABRIC_RESET = 4;       // minimum low time, clk_fabric cycles
  localparam int  WATCH = 3000;           // clk_core cycles checked after the release
  localparam int  STREAM_BEATS = 1024;    // delay table and event 0
  localparam int  MAX_BEATS = 65536;
  localparam logic [31:0] ID_VALUE = 32'h4850_4349;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // DESIGN
  // Every input is known from time 0. Registers without a reset start
  // unknown, as they do in silicon.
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

  // UNKNOWN MONITORS
  // Each output is tested alone with ^v === 1'bx, because Icarus gets
  // $isunknown wrong on concatenations. Outputs are read mid-cycle, from the
  // first cycle after their own reset pin rises.
  typedef enum int {TREADY, TVALID, TLAST, HREADYOUT, HRESP, IRQ} output_t;
  localparam int OUTPUTS = 6;
  string output_name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                   "ahb_hreadyout", "ahb_hresp", "irq"};

  bit     core_watch = 1'b0;
  bit     fabric_watch = 1'b0;
  int     core_cycles = 0;
  int     fabric_cycles = 0;
  int     unknown_cycles [OUTPUTS] = '{0, 0, 0, 0, 0, 0};
  int     first_unknown [OUTPUTS] = '{-1, -1, -1, -1, -1, -1};

  task automatic note_value(input output_t index, input logic value, input int cycle);
    if (value === 1'bx || value === 1'bz) begin
      unknown_cycles[index]++;
      if (first_unknown[index] < 0) first_unknown[index] = cycle;
    end
  endtask

  always @(negedge clk_core) begin
    if (core_watch) begin
      core_cycles++;
      note_value(TREADY, ^s_axis_tready, core_cycles);
      note_value(TVALID, ^m_axis_tvalid, core_cycles);
      note_value(TLAST, ^m_axis_tlast, core_cycles);
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_watch) begin
      fabric_cycles++;
      note_value(HREADYOUT, ^ahb_hreadyout, fabric_cycles);
      note_value(HRESP, ^ahb_hresp, fabric_cycles);
      note_value(IRQ, ^irq, fabric_cycles);
    end
  end

  // REGISTER BUS
  // One transfer at a time: the address phase waits for hready, and the data
  // phase ends at the next edge with hready high.
  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    #(SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : '0;
    do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    #(SKEW);
    ahb_hwdata = '0;
  endtask

  // SAMPLE STREAM
  logic [67:0] beats [MAX_BEATS];
  logic [31:0] info [64];
  int          beats_taken = 0;

  task automatic send_stream();
    while (beats_taken < STREAM_BEATS && core_cycles < WATCH) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[beats_taken][63:0];
      s_axis_tlast = beats[beats_taken][64];
      s_axis_tuser = beats[beats_taken][65];
      @(posedge clk_core);
      if (s_axis_tready === 1'b1) beats_taken++;
      #(SKEW);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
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
  // Both resets are low from time 0 for exactly their minimum length. The
  // fabric domain then writes CTRL and IRQ_ENABLE and reads ID and STATUS
  // while the compute domain takes the delay table and one event.
  logic [31:0] id_read = 'x;
  logic [31:0] status_read = 'x;
  logic [31:0] ignored;

  initial begin
    $readmemh("tests/cases/workload.beats.hex", beats);
    $readmemh("tests/cases/workload.info.hex", info);
    if (^beats[STREAM_BEATS - 1] === 1'bx || ^info[8] === 1'bx) begin
      $display("FAIL  tests/cases/workload files missing or short");
      $display("0 passed, 1 failed");
      $finish;
    end

    fork
      begin
        repeat (FABRIC_RESET) @(posedge clk_fabric);
        #(SKEW);
        rst_fabric_n = 1'b1;
        fabric_watch = 1'b1;
        ahb_transfer(1'b1, 8'h00, info[8], ignored);
        ahb_transfer(1'b1, 8'h0C, 32'h7, ignored);
        ahb_transfer(1'b0, 8'h10, '0, id_read);
        ahb_transfer(1'b0, 8'h04, '0, status_read);
      end
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        #(SKEW);
        rst_core_n = 1'b1;
        core_watch = 1'b1;
        send_stream();
      end
    join

    while (core_cycles < WATCH) @(posedge clk_core);

    for (int index = 0; index < OUTPUTS; index++) begin
      int    watched;
      string clock_name;
      watched = index < 3 ? core_cycles : fabric_cycles;
      clock_name = index < 3 ? "clk_core" : "clk_fabric";
      if (unknown_cycles[index] == 0) begin
        verdict(watched > 0, $sformatf("%0s known in all %0d %0s cycles after reset",
                                       output_name[index], watched, clock_name));
      end else begin
        verdict(1'b0, $sformatf("%0s unknown in %0d of %0d %0s cycles after reset, first in cycle %0d",
                                output_name[index], unknown_cycles[index], watched, clock_name, first_unknown[index]));
      end
    end
    verdict(beats_taken == STREAM_BEATS, $sformatf("%0d of %0d stream beats taken", beats_taken, STREAM_BEATS));
    verdict(id_read === ID_VALUE, $sformatf("ID read returned %08h (%08h), STATUS %08h", id_read, ID_VALUE, status_read));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
