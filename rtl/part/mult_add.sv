// Pipelined multiply-add

module mult_add #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a0,
  input  logic signed [B_WIDTH-1:0] b0,
  input  logic signed [A_WIDTH-1:0] a1,
  input  logic signed [B_WIDTH-1:0] b1,
  input  logic                      subtract,
  input  logic [4:0]                shift,
  output logic [31:0]               result
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;
  localparam int S_WIDTH = P_WIDTH + 1;

  logic signed [A_WIDTH-1:0] a0_q;
  logic signed [B_WIDTH-1:0] b0_q;
  logic signed [A_WIDTH-1:0] a1_q;
  logic signed [B_WIDTH-1:0] b1_q;
  logic                      subtract_q;
  logic [4:0]                shift_q;
  logic signed [P_WIDTH-1:0] product0_q;
  logic signed [P_WIDTH-1:0] product1_q;
  logic                      subtract_qq;
  logic [4:0]                shift_qq;
  logic signed [S_WIDTH-1:0] sum;

  // register the operands
  always_ff @(posedge clk) begin
    a0_q       <= a0;
    b0_q       <= b0;
    a1_q       <= a1;
    b1_q       <= b1;
    subtract_q <= subtract;
    shift_q    <= shift;
  end

  // register the two products
  always_ff @(posedge clk) begin
    product0_q  <= a0_q * b0_q;
    product1_q  <= a1_q * b1_q;
    subtract_qq <= subtract_q;
    shift_qq    <= shift_q;
  end

  // add or subtract, then shift right arithmetically
  always_comb begin
    if (subtract_qq) begin
      sum = S_WIDTH'(product0_q) - S_WIDTH'(product1_q);
    end else begin
      sum = S_WIDTH'(product0_q) + S_WIDTH'(product1_q);
    end
  end

  always_ff @(posedge clk) begin
    result <= 32'(sum >>> shift_qq);
  end

endmodule
