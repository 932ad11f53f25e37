// Reference for make formal-floor-history: floor_history as it was before its clock gate (commit 34988ec),
// renamed, with an unused scan_en input so that both have the same ports. Do not edit.
// Means of the last seven occasions

module floor_history_old (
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

  // Seven rotations show every entry at oldest and restore the order. An
  // insert drops the oldest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '1;
      entry1 <= '1;
      entry2 <= '1;
      entry3 <= '1;
      entry4 <= '1;
      entry5 <= '1;
      entry6 <= '1;
    end else if (rotate || insert) begin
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
