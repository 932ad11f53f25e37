// Register port and register file

module csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic [3:0]   enable,
  output logic [8:0]   cell_id,
  output logic         cell_id_written,
  output logic [5:0]   gap_groups,
  output logic [11:0]  reps,
  output logic [3:0]   format,
  output logic [63:0]  threshold,
  input  logic         table_ready,
  input  logic [3:0]   occasion,
  input  logic [3:0]   part_ready,
  input  logic [127:0] floor,
  input  logic [63:0]  occasions
);

  logic        request;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  csr_front u_front (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .request    (request),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  csr_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .enable          (enable),
    .cell_id         (cell_id),
    .cell_id_written (cell_id_written),
    .gap_groups      (gap_groups),
    .reps            (reps),
    .format          (format),
    .threshold       (threshold),
    .table_ready     (table_ready),
    .occasion        (occasion),
    .part_ready      (part_ready),
    .floor           (floor),
    .occasions       (occasions)
  );

endmodule
