// Hopping pattern generator

module hop_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        build,
  input  logic [8:0]  cell_id,
  input  logic [3:0]  part_busy,
  output logic        table_ready,
  output logic        table_wait,
  input  logic [27:0] hop_addr,
  output logic [15:0] hop_offset
);

  localparam logic [10:0] WARMUP_STEPS = 11'd1600;

  logic         building;
  logic [10:0]  warmup_left;
  logic [30:0]  x1;
  logic [30:0]  x2;
  logic [3:0]   bit_index;
  logic [6:0]   hop_index;
  logic [3:0]   residue;
  logic [3:0]   hop;
  logic [3:0]   next_table [1:127];
  logic [3:0]   hop_table [1:127];
  logic [27:0]  addr_q;
  logic         copy;
  logic         store;
  logic         build_clk;
  logic         table_clk;

  logic         chip;
  logic [3:0]   weight;
  logic [4:0]   residue_sum;
  logic [3:0]   residue_next;
  logic [4:0]   hop_sum;
  logic [3:0]   hop_next;
  logic         hop_done;

  // form c(10t + n)
  assign chip = x1[0] ^ x2[0];

  // look up 2^(n-1) mod 11
  always_comb begin
    case (bit_index)
      4'd1:    weight = 4'd1;
      4'd2:    weight = 4'd2;
      4'd3:    weight = 4'd4;
      4'd4:    weight = 4'd8;
      4'd5:    weight = 4'd5;
      4'd6:    weight = 4'd10;
      4'd7:    weight = 4'd9;
      4'd8:    weight = 4'd7;
      4'd9:    weight = 4'd3;
      default: weight = 4'd0;
    endcase
  end

  // add the bit into the running sum mod 11
  assign residue_sum  = {1'b0, residue} + (chip ? {1'b0, weight} : 5'd0);
  assign residue_next = residue_sum >= 5'd11 ? 4'(residue_sum - 5'd11) : residue_sum[3:0];

  // step f(t) mod 12
  assign hop_sum  = {1'b0, hop} + {1'b0, residue_next} + 5'd1;
  assign hop_next = hop_sum >= 5'd12 ? 4'(hop_sum - 5'd12) : hop_sum[3:0];

  assign hop_done = building && warmup_left == '0 && bit_index == 4'd9;

  // Build into a second table and copy it into the one in use once no
  // partition is in an occasion, since an occasion reads the table in use
  // from its start to its reports. Until the copy, table_wait holds a start
  // beat in ingress while no hop set is in capture.
  assign store      = hop_done && hop_index != '0;
  assign copy       = table_wait && !(|part_busy);

  // run the shift registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building    <= 1'b0;
      table_ready <= 1'b0;
      table_wait  <= 1'b0;
      warmup_left <= '0;
      x1          <= '0;
      x2          <= '0;
      bit_index   <= '0;
      hop_index   <= '0;
      residue     <= '0;
      hop         <= '0;
    end else if (build) begin
      building    <= 1'b1;
      table_ready <= 1'b0;
      table_wait  <= 1'b0;
      warmup_left <= WARMUP_STEPS;
      x1          <= 31'd1;
      x2          <= {22'd0, cell_id};
      bit_index   <= '0;
      hop_index   <= '0;
      residue     <= '0;
      hop         <= '0;
    end else begin
      if (copy) begin
        table_wait <= 1'b0;
      end
      if (building) begin
        x1 <= {x1[3] ^ x1[0], x1[30:1]};
        x2 <= {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};

        if (warmup_left != '0) begin
          warmup_left <= warmup_left - 11'd1;
        end else if (bit_index == 4'd9) begin
          bit_index <= '0;
          hop_index <= hop_index + 7'd1;
          residue   <= '0;
          hop       <= hop_next;
          if (hop_index == 7'd127) begin
            building    <= 1'b0;
            table_ready <= 1'b1;
            table_wait  <= 1'b1;
          end
        end else begin
          bit_index <= bit_index + 4'd1;
          residue   <= residue_next;
        end
      end
    end
  end

  // Shift h(1) to h(127) into the second table, h(1) first, so that each
  // lands at its index. h(0) is always 0 and has no entry, and STATUS[0]
  // tells when the table is complete, so neither table takes a reset. Both
  // sit behind clock gates, which saves the enable of every entry.
  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    for (int i = 1; i < 127; i++) begin
      next_table[i] <= next_table[i + 1];
    end
    next_table[127] <= hop_next;
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 1; i <= 127; i++) begin
      hop_table[i] <= next_table[i];
    end
  end

  function automatic logic [3:0] table_read(input logic [6:0] addr);
    return addr == '0 ? 4'd0 : hop_table[addr];
  endfunction

  // register the partition addresses on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= hop_addr;
    end
  end

  // read the table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_offset <= '0;
    end else begin
      hop_offset[3:0]   <= table_read(addr_q[6:0]);
      hop_offset[7:4]   <= table_read(addr_q[13:7]);
      hop_offset[11:8]  <= table_read(addr_q[20:14]);
      hop_offset[15:12] <= table_read(addr_q[27:21]);
    end
  end

endmodule
