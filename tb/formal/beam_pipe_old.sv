// Reference for make formal-beam-pipe: beam_pipe as it was before its staged reset release (commit 34988ec),
// renamed. Do not edit.
// Beam bus pipeline

module beam_pipe_old (
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic [260:0] beam_in,
  output logic [260:0] beam_out
);

  // Keep these names. The floorplan places the stages at 0, 1/3, 2/3 and 1
  // of the spine.
  logic [260:0] stage1;
  logic [260:0] stage2;
  logic [260:0] stage3;
  logic [260:0] stage4;

  // shift the beam bus
  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else begin
      stage1 <= beam_in;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  assign beam_out = stage4;

endmodule
