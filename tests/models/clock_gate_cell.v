module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  // The kit's own model is built from primitives that Verilator does not
  // read, and Liberty import leaves the cell out, so this stands in for it.
  reg enable;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
