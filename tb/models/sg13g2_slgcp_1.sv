// Model of the kit's clock gate sg13g2_slgcp_1 for Verilator, from its Liberty function: a latch that is open
// while CLK is low takes GATE or SCE, and GCLK is CLK and the latch. The kit's Verilog model is built from
// user-defined primitives, which Verilator does not read.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
