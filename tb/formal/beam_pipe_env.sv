// Environment of the beam-pipe equivalence proof (formal, SymbiYosys)
//
// beam_pipe_miter is built by the proof's script: the earlier beam_pipe (one reset release for all four
// stages) against the present one (each later stage released a cycle after the stage before). Both start in
// reset; the reset and the bus input are free on every cycle after that. The asynchronous resets are
// modelled by SymbiYosys's default (async2sync): a register in reset shows its reset value at once.

module beam_pipe_env (
  input logic         bus_clk,
  input logic         bus_rst_n,
  input logic [260:0] beam_in
);

  beam_pipe_miter u_miter (
    .in_bus_clk   (bus_clk),
    .in_bus_rst_n (bus_rst_n),
    .in_beam_in   (beam_in),
    .trigger      ()
  );

  logic started = 1'b0;
  always_ff @(posedge bus_clk) begin
    started <= 1'b1;
  end
  always_comb begin
    if (!started) assume (!bus_rst_n);
  end

endmodule
