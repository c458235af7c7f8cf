// Sizes and constants shared by the Howrah-PCI units.
package howrah_pci_pkg;

  // SIZING
  localparam int LANES = 3;               // normalization lanes, 3 or 4
  localparam int ELEMENTS = 16;
  localparam int PIXELS = 256;
  localparam int EVENTS = 16;
  localparam int BANKS = 4;
  localparam int BEATS = 512;             // beats in the delay table and in each event

  // SAMPLE AND PHASOR WIDTHS
  localparam int SAMPLE_WIDTH = 16;
  localparam int PHASOR_WIDTH = 12;
  localparam int RESIDUAL_WIDTH = 5;
  localparam int BANK_ADDR_WIDTH = 8;

  // ACCUMULATOR WIDTHS
  localparam int COHERENT_WIDTH = 24;
  localparam int PHASE_SUM_WIDTH = 20;
  localparam int COHERENT_MAG_WIDTH = 19;
  localparam int PHASE_MAG_WIDTH = 19;

  // NORMALIZATION CORDIC
  localparam int VECTOR_ITERATIONS = 10;
  localparam int ROTATE_WIDTH = 16;
  localparam int ROTATE_START = 9944;     // 16376 divided by the gain of ten iterations
  localparam int PHASOR_LIMIT = 2047;

  // MAGNITUDE CORDIC
  localparam int MAGNITUDE_ITERATIONS = 9;
  localparam int COHERENT_DROP = 6;       // low bits of the coherent sums left out of the magnitude
  localparam int PHASE_DROP = 2;          // low bits of the phasor sums left out of the magnitude
  localparam int COHERENT_UNIT = 1 << 17; // stands in for the coherent magnitude when mode[1] is set
  localparam int PHASE_UNIT = 1 << 17;    // stands in for the phasor magnitude when mode[0] is set

  // CONTROL WORD
  localparam int MODE_WIDTH = 2;
  localparam int SHIFT_WIDTH = 5;
  localparam int COUNT_WIDTH = 8;

endpackage
