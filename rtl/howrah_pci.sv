// Top level of the Howrah-PCI phase coherence imaging engine.
module howrah_pci
  import howrah_pci_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // SAMPLE STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // PIXEL STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,

  // REGISTER BUS
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .reset_in_n  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  // REGISTER FILE AND CROSSINGS
  logic [MODE_WIDTH+SHIFT_WIDTH-1:0] fabric_control;
  logic [MODE_WIDTH+SHIFT_WIDTH-1:0] core_control;
  logic                              control_ready;
  logic [3*COUNT_WIDTH-1:0]          core_status;
  logic [3*COUNT_WIDTH-1:0]          status_word;
  logic                              status_valid;
  logic                              status_baseline;

  ahb_regs u_ahb_regs (
    .clk             (clk_fabric),
    .reset_n         (fabric_reset_n),
    .bus_reset_n     (rst_fabric_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .control_word    (fabric_control),
    .status_valid    (status_valid),
    .status_baseline (status_baseline),
    .status_word     (status_word)
  );

  cdc u_cdc (
    .clk_fabric      (clk_fabric),
    .fabric_reset_n  (fabric_reset_n),
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .fabric_control  (fabric_control),
    .status_valid    (status_valid),
    .status_baseline (status_baseline),
    .status_word     (status_word),
    .core_control    (core_control),
    .control_ready   (control_ready),
    .core_status     (core_status)
  );

  // TILE AND EVENT SEQUENCING
  logic                   tile_start;
  logic                   event_start;
  logic                   event_loaded;
  logic [3:0]             event_index;
  logic                   bank_release;
  logic                   compute_start;
  logic                   issue_done;
  logic [MODE_WIDTH-1:0]  pass_mode;
  logic [SHIFT_WIDTH-1:0] pass_shift;
  logic [COUNT_WIDTH-1:0] tile_count;
  logic [COUNT_WIDTH-1:0] frame_errors;
  logic [COUNT_WIDTH-1:0] tlast_errors;
  logic                   pass_read_done;
  logic                   tile_sent;

  assign core_status = {tlast_errors, frame_errors, tile_count};

  core_ctrl u_core_ctrl (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .core_control   (core_control),
    .tile_start     (tile_start),
    .event_loaded   (event_loaded),
    .event_index    (event_index),
    .issue_done     (issue_done),
    .pass_read_done (pass_read_done),
    .tile_sent      (tile_sent),
    .bank_release   (bank_release),
    .compute_start  (compute_start),
    .pass_mode      (pass_mode),
    .pass_shift     (pass_shift),
    .tile_count     (tile_count)
  );

  // STREAM INPUT AND MEMORY PORTS
  logic                                    delay_read;
  logic [BANK_ADDR_WIDTH-1:0]              delay_read_addr;
  logic [1:0]                              delay_enable;
  logic [1:0]                              delay_write;
  logic [1:0][BANK_ADDR_WIDTH-1:0]         delay_addr;
  logic [1:0][47:0]                        delay_wdata;
  logic [1:0][47:0]                        delay_rdata;
  logic [BANKS-1:0]                        bank_read;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0]   bank_read_addr;
  logic [BANKS-1:0]                        bank_enable;
  logic [BANKS-1:0]                        bank_write;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0]   bank_addr;
  logic [BANKS-1:0][31:0]                  bank_wdata;
  logic [BANKS-1:0][31:0]                  bank_rdata;

  stream_in u_stream_in (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .control_ready   (control_ready),
    .bank_release    (bank_release),
    .tile_start      (tile_start),
    .event_start     (event_start),
    .event_loaded    (event_loaded),
    .event_index     (event_index),
    .frame_errors    (frame_errors),
    .tlast_errors    (tlast_errors),
    .delay_read      (delay_read),
    .delay_read_addr (delay_read_addr),
    .delay_enable    (delay_enable),
    .delay_write     (delay_write),
    .delay_addr      (delay_addr),
    .delay_wdata     (delay_wdata),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x32 u_sample_bank (
      .clk          (clk_core),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_addr[bank]),
      .write_data   (bank_wdata[bank]),
      .read_data    (bank_rdata[bank])
    );
  end

  for (genvar table_half = 0; table_half < 2; table_half++) begin : g_delay
    sram_256x48 u_delay_ram (
      .clk          (clk_core),
      .enable       (delay_enable[table_half]),
      .write_enable (delay_write[table_half]),
      .address      (delay_addr[table_half]),
      .write_data   (delay_wdata[table_half]),
      .read_data    (delay_rdata[table_half])
    );
  end

  // READ ISSUE
  logic [LANES-1:0][1:0] lane_select;
  logic [LANES-1:0]      lane_valid;
  logic                  issue_last;
  logic [7:0]            issue_pixel;
  logic                  issue_event0;
  logic                  issue_event15;

  issue u_issue (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .prefetch_start  (event_start),
    .prefetch_event  (event_index),
    .compute_start   (compute_start),
    .delay_read      (delay_read),
    .delay_read_addr (delay_read_addr),
    .delay_data0     (delay_rdata[0][39:0]),
    .delay_data1     (delay_rdata[1][39:0]),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .lane_select     (lane_select),
    .lane_valid      (lane_valid),
    .pixel_last      (issue_last),
    .pixel_index     (issue_pixel),
    .pixel_event0    (issue_event0),
    .pixel_event15   (issue_event15),
    .issue_done      (issue_done)
  );

  // CAPTURE AND CROSSBAR
  logic [LANES-1:0][31:0] lane_sample;
  logic [LANES-1:0]       lane_sample_valid;
  logic                   stage_last;
  logic [7:0]             stage_pixel;
  logic                   stage_event0;
  logic                   stage_event15;

  crossbar u_crossbar (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .bank_read         (bank_read),
    .bank_data         (bank_rdata),
    .lane_select       (lane_select),
    .lane_valid        (lane_valid),
    .pixel_last        (issue_last),
    .pixel_index       (issue_pixel),
    .pixel_event0      (issue_event0),
    .pixel_event15     (issue_event15),
    .lane_sample       (lane_sample),
    .lane_sample_valid (lane_sample_valid),
    .stage_last        (stage_last),
    .stage_pixel       (stage_pixel),
    .stage_event0      (stage_event0),
    .stage_event15     (stage_event15)
  );

  // NORMALIZATION LANES
  logic [LANES-1:0][PHASOR_WIDTH-1:0] phasor_i;
  logic [LANES-1:0][PHASOR_WIDTH-1:0] phasor_q;
  logic [LANES-1:0]                   phasor_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    norm_lane u_norm_lane (
      .clk          (clk_core),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .sample       (lane_sample[lane]),
      .sample_valid (lane_sample_valid[lane]),
      .phasor_i     (phasor_i[lane]),
      .phasor_q     (phasor_q[lane]),
      .phasor_valid (phasor_valid[lane])
    );
  end

  // SUMS OVER LANES AND ISSUE CYCLES
  logic                       acc_read_request;
  logic [7:0]                 acc_read_pixel;
  logic                       pixel_valid;
  logic [7:0]                 pixel_index;
  logic                       pixel_event0;
  logic                       pixel_event15;
  logic [COHERENT_WIDTH-1:0]  pixel_coherent_i;
  logic [COHERENT_WIDTH-1:0]  pixel_coherent_q;
  logic [PHASE_SUM_WIDTH-1:0] pixel_phase_i;
  logic [PHASE_SUM_WIDTH-1:0] pixel_phase_q;

  sum_tree u_sum_tree (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .lane_sample       (lane_sample),
    .lane_sample_valid (lane_sample_valid),
    .stage_last        (stage_last),
    .stage_pixel       (stage_pixel),
    .stage_event0      (stage_event0),
    .stage_event15     (stage_event15),
    .phasor_i          (phasor_i),
    .phasor_q          (phasor_q),
    .phasor_valid      (phasor_valid),
    .read_request      (acc_read_request),
    .read_pixel        (acc_read_pixel),
    .pixel_valid       (pixel_valid),
    .pixel_index       (pixel_index),
    .pixel_event0      (pixel_event0),
    .pixel_event15     (pixel_event15),
    .pixel_coherent_i  (pixel_coherent_i),
    .pixel_coherent_q  (pixel_coherent_q),
    .pixel_phase_i     (pixel_phase_i),
    .pixel_phase_q     (pixel_phase_q)
  );

  // ACCUMULATORS
  logic        pass_read;
  logic [7:0]  pass_addr;
  logic        tile_written;
  logic        coherent_enable;
  logic        coherent_write;
  logic [7:0]  coherent_addr;
  logic [47:0] coherent_wdata;
  logic [47:0] coherent_rdata;
  logic        phase_enable;
  logic        phase_write;
  logic [7:0]  phase_addr;
  logic [47:0] phase_wdata;
  logic [47:0] phase_rdata;

  accumulate u_accumulate (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .read_request     (acc_read_request),
    .read_pixel       (acc_read_pixel),
    .pixel_valid      (pixel_valid),
    .pixel_index      (pixel_index),
    .pixel_event0     (pixel_event0),
    .pixel_event15    (pixel_event15),
    .pixel_coherent_i (pixel_coherent_i),
    .pixel_coherent_q (pixel_coherent_q),
    .pixel_phase_i    (pixel_phase_i),
    .pixel_phase_q    (pixel_phase_q),
    .pass_read        (pass_read),
    .pass_addr        (pass_addr),
    .coherent_enable  (coherent_enable),
    .coherent_write   (coherent_write),
    .coherent_addr    (coherent_addr),
    .coherent_wdata   (coherent_wdata),
    .coherent_rdata   (coherent_rdata),
    .phase_enable     (phase_enable),
    .phase_write      (phase_write),
    .phase_addr       (phase_addr),
    .phase_wdata      (phase_wdata),
    .phase_rdata      (phase_rdata),
    .tile_written     (tile_written)
  );

  sram_256x48 u_acc_coherent (
    .clk          (clk_core),
    .enable       (coherent_enable),
    .write_enable (coherent_write),
    .address      (coherent_addr),
    .write_data   (coherent_wdata),
    .read_data    (coherent_rdata)
  );

  sram_256x48 u_acc_phase (
    .clk          (clk_core),
    .enable       (phase_enable),
    .write_enable (phase_write),
    .address      (phase_addr),
    .write_data   (phase_wdata),
    .read_data    (phase_rdata)
  );

  // OUTPUT PASS
  output_stage u_output_stage (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .pass_start     (tile_written),
    .pass_mode      (pass_mode),
    .pass_shift     (pass_shift),
    .tile_count     (tile_count),
    .pass_read      (pass_read),
    .pass_addr      (pass_addr),
    .coherent_rdata (coherent_rdata),
    .phase_rdata    (phase_rdata),
    .pass_read_done (pass_read_done),
    .tile_sent      (tile_sent),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast)
  );

  // SCAN
  // Chains are stitched after placement and drive these outputs then.
  assign scan_out = '0;

endmodule
