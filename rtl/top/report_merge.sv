// Report merge

module report_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   det_valid,
  input  logic [255:0] det_data,
  output logic [3:0]   det_ready,
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready
);

  logic [3:0]   head_valid;
  logic [247:0] head_data;
  logic [3:0]   pop;
  logic [1:0]   last;
  logic [1:0]   grant;
  logic [1:0]   grant_q;
  logic         waiting;
  logic [61:0]  granted;
  logic         fill;
  logic         move;
  logic         next_valid;
  logic [63:0]  next_data;

  report_queue u_queue0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_valid  (det_valid[0]),
    .det_data   (det_data[63:0]),
    .det_ready  (det_ready[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[61:0]),
    .pop        (pop[0])
  );

  report_queue u_queue1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_valid  (det_valid[1]),
    .det_data   (det_data[127:64]),
    .det_ready  (det_ready[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[123:62]),
    .pop        (pop[1])
  );

  report_queue u_queue2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_valid  (det_valid[2]),
    .det_data   (det_data[191:128]),
    .det_ready  (det_ready[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[185:124]),
    .pop        (pop[2])
  );

  report_queue u_queue3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_valid  (det_valid[3]),
    .det_data   (det_data[255:192]),
    .det_ready  (det_ready[3]),
    .head_valid (head_valid[3]),
    .head_data  (head_data[247:186]),
    .pop        (pop[3])
  );

  // pick round robin
  always_comb begin
    if (head_valid[last + 2'd1]) begin
      grant = last + 2'd1;
    end else if (head_valid[last + 2'd2]) begin
      grant = last + 2'd2;
    end else if (head_valid[last + 2'd3]) begin
      grant = last + 2'd3;
    end else begin
      grant = last;
    end
  end

  // Register the grant. The stage fills at most every other cycle, so the
  // grant always follows the last pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      waiting <= 1'b0;
    end else begin
      grant_q <= grant;
      waiting <= |head_valid;
    end
  end

  always_comb begin
    case (grant_q)
      2'd0:    granted = head_data[61:0];
      2'd1:    granted = head_data[123:62];
      2'd2:    granted = head_data[185:124];
      default: granted = head_data[247:186];
    endcase
  end

  // Stage the granted report, so that rpt_ready reaches only the report
  // register and not the queues.
  assign fill = !next_valid && waiting;
  assign move = next_valid && (!rpt_valid || rpt_ready);

  assign pop[0] = fill && grant_q == 2'd0;
  assign pop[1] = fill && grant_q == 2'd1;
  assign pop[2] = fill && grant_q == 2'd2;
  assign pop[3] = fill && grant_q == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      last       <= '0;
      rpt_valid  <= 1'b0;
    end else begin
      if (fill) begin
        next_valid <= 1'b1;
        last       <= grant_q;
      end else if (move) begin
        next_valid <= 1'b0;
      end

      // hold the report until accepted
      if (move) begin
        rpt_valid <= 1'b1;
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      next_data <= {granted[61:60], grant_q, granted[59:0]};
    end
    if (move) begin
      rpt_data <= next_data;
    end
  end

endmodule
