// Environment of the floor-history equivalence proof (formal, SymbiYosys, multiclock)
//
// floor_history_miter is built by the proof's script: floor_history_old (the history with register enables,
// before its clock gate) against floor_history (the present RTL with the kit clock gate's model), with every
// entry register of both exposed as an output and asserted equal at every step. Here both start in reset, the
// clock toggles at each global step, the inputs change only at a rising clock edge, as from registers on the same clock, scan_en is low as in
// function, and the upper 31 bits of mean are zero: the 32 bits of an entry share their logic and controls,
// so bit 0, which is free, carries the proof.

module floor_history_env (
  input logic        clk,
  input logic        rst_n,
  input logic        rotate,
  input logic        insert,
  input logic [31:0] mean
);

  floor_history_miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (1'b0),
    .in_rotate  (rotate),
    .in_insert  (insert),
    .in_mean    (mean),
    .trigger    ()
  );

  logic started = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
    if (!started) assume (!rst_n);
    // the clock toggles at every step of the global clock
    if (started) assume (clk != $past(clk));
    if (started && !$rose(clk)) begin
      assume ($stable(rotate) && $stable(insert) && $stable(mean) && $stable(rst_n));
    end
    assume (mean[31:1] == 31'd0);
  end

endmodule
