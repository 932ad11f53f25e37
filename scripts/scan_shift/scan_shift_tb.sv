// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 21;
`else
  localparam int Chains = 4;
`endif

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  integer seed = 32'h5ca9_0001;
  integer cycles;
  integer trace;
  string trace_name;

  // Run every clock at the shift period of 40 ns
  always #20 clock = ~clock;

  // Hold every reset inactive and the functional inputs at 0
`ifdef SCAN_TOP
  nprach_top dut (
    .clk(clock),
    .rst_n(1'b1),
    .bus_clk(clock),
    .bus_rst_n(1'b1),
    .reg_clk(clock),
    .reg_rst_n(1'b1),
    .ing_valid(1'b0),
    .ing_ready(),
    .ing_data(64'd0),
    .ing_first(1'b0),
    .ing_start(4'd0),
    .rpt_valid(),
    .rpt_ready(1'b0),
    .rpt_data(),
    .csr_req(1'b0),
    .csr_ack(),
    .csr_write(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(),
    .beam_in(261'd0),
    .beam_out(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  nprach_part dut (
    .clk(clock),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_ready(),
    .smp_data(64'd0),
    .smp_first(1'b0),
    .smp_start(1'b0),
    .hop_addr(),
    .hop_offset(4'd0),
    .nf_valid(1'b0),
    .nf_floor(32'd0),
    .cfg_enable(1'b0),
    .cfg_reps(3'd0),
    .cfg_format(1'b0),
    .cfg_threshold(16'd0),
    .det_valid(),
    .det_ready(1'b0),
    .det_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift a pseudo-random word in on every falling edge and record scan_out before the next rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_shift_tb: +cycles and +trace are needed");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_name);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      scan_in = $random(seed);
      #15;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
      if (cycle % 500 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    $fclose(trace);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
