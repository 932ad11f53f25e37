// Means of the last seven occasions

module floor_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rotate,
  input  logic        insert,
  input  logic [31:0] mean,
  output logic [31:0] oldest
);

  // Reset to all ones, which marks an empty entry. A mean is at most
  // 3 x 2^31 x 21846 / 2^16, just above 2^31, so it always wins over one.
  logic [31:0] entry0;
  logic [31:0] entry1;
  logic [31:0] entry2;
  logic [31:0] entry3;
  logic [31:0] entry4;
  logic [31:0] entry5;
  logic [31:0] entry6;

  // Clock the entries only when they move
  // The entries sit behind a clock gate of their own, so that the rotate and insert enables reach one gate
  // instead of the 224 registers' enable inputs. Those enables missed setup by up to 2.08 ns at the top's
  // sign-off (run top-route-4), buffered across the spine. The gate also runs during the core reset, as the
  // other gates do, so that a simulator that sees the reset start low still clears the entries.
  logic history_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rotate || insert || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Seven rotations show every entry at oldest and restore the order. An
  // insert drops the oldest.
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '1;
      entry1 <= '1;
      entry2 <= '1;
      entry3 <= '1;
      entry4 <= '1;
      entry5 <= '1;
      entry6 <= '1;
    end else begin
      entry0 <= insert ? mean : entry6;
      entry1 <= entry0;
      entry2 <= entry1;
      entry3 <= entry2;
      entry4 <= entry3;
      entry5 <= entry4;
      entry6 <= entry5;
    end
  end

  assign oldest = entry6;

endmodule
