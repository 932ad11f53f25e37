// Beam bus pipeline

module beam_pipe (
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic         test_mode,
  input  logic [260:0] beam_in,
  output logic [260:0] beam_out
);

  // Keep these names. The floorplan places the stages at 0, 1/3, 2/3 and 1
  // of the spine, with every register whose name starts with the stage's.
  logic [260:0] stage1;
  logic [260:0] stage2;
  logic [260:0] stage3;
  logic [260:0] stage4;

  // Release the reset stage by stage
  // One released reset into all 1,044 registers across the spine missed recovery by 0.45 ns at the top's
  // sign-off (run top-route-4). Each later stage now leaves reset one bus_clk cycle after the stage before,
  // from a register beside it, while the reset still clears every stage at once. A stage released late has
  // only zeros at its input during that cycle, since the stage before it has just left reset, so beam_out
  // is the same on every cycle as with one release.
  // In test mode each stage takes the bus reset itself, as the reset synchronizers bypass theirs, because the
  // release registers are scan flip-flops: in shift they would clear the later stages (run top-route-7's scan
  // shift, both bus_clk chains stuck at 0).
  logic stage2_release;
  logic stage3_release;
  logic stage4_release;
  logic stage2_rst_n;
  logic stage3_rst_n;
  logic stage4_rst_n;

  assign stage2_rst_n = test_mode ? bus_rst_n : stage2_release;
  assign stage3_rst_n = test_mode ? bus_rst_n : stage3_release;
  assign stage4_rst_n = test_mode ? bus_rst_n : stage4_release;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      stage2_release <= 1'b0;
      stage3_release <= 1'b0;
      stage4_release <= 1'b0;
    end else begin
      stage2_release <= 1'b1;
      stage3_release <= stage2_release;
      stage4_release <= stage3_release;
    end
  end

  // shift the beam bus
  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= beam_in;
    end
  end

  always_ff @(posedge bus_clk or negedge stage2_rst_n) begin
    if (!stage2_rst_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  always_ff @(posedge bus_clk or negedge stage3_rst_n) begin
    if (!stage3_rst_n) begin
      stage3 <= '0;
    end else begin
      stage3 <= stage2;
    end
  end

  always_ff @(posedge bus_clk or negedge stage4_rst_n) begin
    if (!stage4_rst_n) begin
      stage4 <= '0;
    end else begin
      stage4 <= stage3;
    end
  end

  assign beam_out = stage4;

endmodule
