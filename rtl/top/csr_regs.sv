// Register file

module csr_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         hold_write,
  input  logic [7:0]   hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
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

  localparam logic [31:0] ID_VALUE        = 32'h4E50_5201;
  localparam logic [15:0] THRESHOLD_RESET = 16'd3520;

  logic        request_seen;
  logic        access;
  logic        write;
  logic        read;
  logic [31:0] read_value;

  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // perform the access once per request
  assign access = request_seen && !core_ack;
  assign write  = access && hold_write;
  assign read   = access && !hold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= '0;
      cell_id         <= '0;
      cell_id_written <= 1'b0;
      gap_groups      <= '0;
      reps            <= '0;
      format          <= '0;
      threshold       <= {4{THRESHOLD_RESET}};
    end else begin
      cell_id_written <= write && hold_addr == 8'h02;

      if (write) begin
        case (hold_addr)
          8'h01: enable     <= hold_wdata[3:0];
          8'h02: cell_id    <= hold_wdata[8:0];
          8'h04: gap_groups <= hold_wdata[5:0];
          8'h08: {threshold[15:0], format[0], reps[2:0]}   <= {hold_wdata[31:16], hold_wdata[4], hold_wdata[2:0]};
          8'h09: {threshold[31:16], format[1], reps[5:3]}  <= {hold_wdata[31:16], hold_wdata[4], hold_wdata[2:0]};
          8'h0A: {threshold[47:32], format[2], reps[8:6]}  <= {hold_wdata[31:16], hold_wdata[4], hold_wdata[2:0]};
          8'h0B: {threshold[63:48], format[3], reps[11:9]} <= {hold_wdata[31:16], hold_wdata[4], hold_wdata[2:0]};
          default: ;
        endcase
      end
    end
  end

  // select the read data
  always_comb begin
    case (hold_addr)
      8'h00:   read_value = ID_VALUE;
      8'h01:   read_value = {28'd0, enable};
      8'h02:   read_value = {23'd0, cell_id};
      8'h03:   read_value = {20'd0, part_ready, occasion, 3'd0, table_ready};
      8'h04:   read_value = {26'd0, gap_groups};
      8'h08:   read_value = {threshold[15:0], 11'd0, format[0], 1'b0, reps[2:0]};
      8'h09:   read_value = {threshold[31:16], 11'd0, format[1], 1'b0, reps[5:3]};
      8'h0A:   read_value = {threshold[47:32], 11'd0, format[2], 1'b0, reps[8:6]};
      8'h0B:   read_value = {threshold[63:48], 11'd0, format[3], 1'b0, reps[11:9]};
      8'h0C:   read_value = floor[31:0];
      8'h0D:   read_value = floor[63:32];
      8'h0E:   read_value = floor[95:64];
      8'h0F:   read_value = floor[127:96];
      8'h10:   read_value = {16'd0, occasions[15:0]};
      8'h11:   read_value = {16'd0, occasions[31:16]};
      8'h12:   read_value = {16'd0, occasions[47:32]};
      8'h13:   read_value = {16'd0, occasions[63:48]};
      default: read_value = '0;
    endcase
  end

  // capture the read data
  always_ff @(posedge clk) begin
    if (read) begin
      core_rdata <= read_value;
    end
  end

endmodule
