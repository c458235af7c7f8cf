// AHB-Lite register file and interrupt of the fabric domain.
module ahb_regs
  import howrah_pci_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              bus_reset_n,
  input  logic                              ahb_hsel,
  input  logic [7:0]                        ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hresp,
  output logic                              irq,
  output logic [MODE_WIDTH+SHIFT_WIDTH-1:0] control_word,
  input  logic                              status_valid,
  input  logic                              status_baseline,
  input  logic [3*COUNT_WIDTH-1:0]          status_word
);

  localparam logic [31:0] ID_VALUE = 32'h4850_4349;

  // ADDRESS PHASE
  // These registers have no reset, so an address phase taken while the
  // register file is still in reset is kept until the data phase completes.
  logic [7:0] data_address;
  logic       data_write;
  logic [2:0] data_size;
  logic       data_select;
  logic       data_transfer;   // cleared by the pin so that no transfer is replayed

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_address <= ahb_haddr;
      data_write <= ahb_hwrite;
      data_size <= ahb_hsize;
      data_select <= ahb_hsel;
    end
  end

  always_ff @(posedge clk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      data_transfer <= 1'b0;
    end else if (ahb_hready) begin
      data_transfer <= ahb_htrans[1];
    end
  end

  // DATA PHASE
  logic active;
  logic legal;
  logic error_second;   // second cycle of an ERROR response
  logic write_access;
  logic read_access;

  assign active = data_transfer && data_select;
  assign legal = data_size == 3'd2 && data_address[1:0] == 2'd0 && data_address[7:2] <= 6'd4;
  assign write_access = active && legal && data_write;
  assign read_access = active && legal && !data_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= active && !legal && !error_second;
    end
  end

  // A transfer taken while the register file is still in reset waits for it
  // to leave reset. With the pin low no transfer is active, so HREADYOUT is
  // high through the reset as AHB-Lite requires.
  assign ahb_hreadyout = !(active && (!reset_n || (!legal && !error_second)));
  assign ahb_hresp = reset_n && active && !legal;

  // REGISTERS
  logic [MODE_WIDTH-1:0]    mode;
  logic [SHIFT_WIDTH-1:0]   shift;
  logic [3*COUNT_WIDTH-1:0] status;
  logic [2:0]               irq_status;
  logic [2:0]               irq_enable;
  logic [2:0]               irq_event;
  logic [2:0]               irq_clear;

  // A count that changed between two words that are not a baseline
  for (genvar count = 0; count < 3; count++) begin : g_event
    assign irq_event[count] = status_valid && !status_baseline
      && status_word[COUNT_WIDTH*count +: COUNT_WIDTH] != status[COUNT_WIDTH*count +: COUNT_WIDTH];
  end

  assign irq_clear = write_access && data_address[4:2] == 3'd2 ? ahb_hwdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode <= '0;
      shift <= '0;
      status <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_access && data_address[4:2] == 3'd0) begin
        mode <= ahb_hwdata[MODE_WIDTH-1:0];
        shift <= ahb_hwdata[8 +: SHIFT_WIDTH];
      end
      if (write_access && data_address[4:2] == 3'd3) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      if (status_valid) begin
        status <= status_word;
      end
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  assign control_word = {shift, mode};

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (data_address[4:2])
      3'd0:    read_value = {19'd0, shift, 6'd0, mode};
      3'd1:    read_value = {8'd0, status};
      3'd2:    read_value = {29'd0, irq_status};
      3'd3:    read_value = {29'd0, irq_enable};
      3'd4:    read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  assign ahb_hrdata = read_access ? read_value : '0;

endmodule
