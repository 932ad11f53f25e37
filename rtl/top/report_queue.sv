// Report queue of one partition

module report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        det_valid,
  input  logic [63:0] det_data,
  output logic        det_ready,
  output logic        head_valid,
  output logic [61:0] head_data,
  input  logic        pop
);

  logic        arrive_valid;
  logic [61:0] arrive_data;
  logic        ready_before;
  logic        arrived;

  logic [61:0] slot0;
  logic [61:0] slot1;
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;

  // Register the partition outputs on entry. Bits 61:60 are left out,
  // because the merge replaces them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      arrive_valid <= det_valid;
      ready_before <= det_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data <= {det_data[63:62], det_data[59:0]};
  end

  // A report was transferred if det_ready was high at the pins with it.
  assign arrived = arrive_valid && ready_before;

  // queue two reports
  assign count_next = count + {1'b0, arrived} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= '0;
      det_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (arrived) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end

      // Keep room for a report still on its way, since a transfer is seen
      // only a cycle after det_ready.
      det_ready <= count_next == 2'd0 || (count_next == 2'd1 && !det_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (arrived && !write_ptr) begin
      slot0 <= arrive_data;
    end
    if (arrived && write_ptr) begin
      slot1 <= arrive_data;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data  = read_ptr ? slot1 : slot0;

endmodule
