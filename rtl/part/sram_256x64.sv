// Grid SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [1:0]  half_mask,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        mem_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [1:0]  half_mask_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_dout;

  // register every macro input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q   <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
    end else begin
      mem_enable_q   <= enable;
      write_enable_q <= enable & write;
      read_enable_q  <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    half_mask_q  <= half_mask;
    address_q    <= address;
    write_data_q <= write_data;
  end

  // tie A_DLY high and keep BIST inactive
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (mem_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({{32{half_mask_q[1]}}, {32{half_mask_q[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // capture the read word at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
