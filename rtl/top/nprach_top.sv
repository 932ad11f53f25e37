// NPRACH detector top

module nprach_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [63:0]  ing_data,
  input  logic         ing_first,
  input  logic [3:0]   ing_start,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  input  logic [260:0] beam_in,
  output logic [260:0] beam_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic         core_rst_n;
  logic         bus_rst_sync_n;
  logic         reg_rst_sync_n;

  logic [3:0]   enable;
  logic [8:0]   cell_id;
  logic         cell_id_written;
  logic [5:0]   gap_groups;
  logic [11:0]  reps;
  logic [3:0]   format;
  logic [63:0]  threshold;
  logic         table_ready;

  logic [3:0]   part_ready;
  logic [3:0]   part_enable;
  logic         table_wait;
  logic [3:0]   part_busy;
  logic [3:0]   occasion;
  logic [63:0]  occasions;
  logic         sample_valid;
  logic [1:0]   sample_hop;
  logic [63:0]  sample_data;
  logic         sample_first;
  logic         sample_last;
  logic [2:0]   sample_reps;

  logic [3:0]   smp_valid;
  logic [3:0]   smp_ready;
  logic [255:0] smp_data;
  logic [3:0]   smp_first;
  logic [3:0]   smp_start;
  logic [27:0]  hop_addr;
  logic [15:0]  hop_offset;
  logic [3:0]   nf_valid;
  logic [127:0] nf_floor;
  logic [3:0]   cfg_enable_stage;
  logic [11:0]  cfg_reps_stage;
  logic [3:0]   cfg_format_stage;
  logic [63:0]  cfg_threshold_stage;
  logic [3:0]   cfg_enable;
  logic [11:0]  cfg_reps;
  logic [3:0]   cfg_format;
  logic [63:0]  cfg_threshold;
  logic [3:0]   det_valid;
  logic [3:0]   det_ready;
  logic [255:0] det_data;

  // synchronize the resets
  reset_sync u_rst_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_rst_bus (
    .clk         (bus_clk),
    .async_rst_n (bus_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (bus_rst_sync_n)
  );

  reset_sync u_rst_reg (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_rst_sync_n)
  );

  csr u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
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
    .floor           (nf_floor),
    .occasions       (occasions)
  );

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_first      (ing_first),
    .ing_start      (ing_start),
    .enable         (enable),
    .reps           (reps),
    .gap_groups     (gap_groups),
    .table_wait     (table_wait),
    .smp_ready      (smp_ready),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_start      (smp_start),
    .part_ready     (part_ready),
    .part_enable    (part_enable),
    .part_busy      (part_busy),
    .occasion       (occasion),
    .occasions      (occasions),
    .sample_valid   (sample_valid),
    .sample_hop     (sample_hop),
    .sample_data    (sample_data),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_reps    (sample_reps)
  );

  hop_gen u_hop_gen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .build       (cell_id_written),
    .cell_id     (cell_id),
    .part_busy   (part_busy),
    .table_ready (table_ready),
    .table_wait  (table_wait),
    .hop_addr    (hop_addr),
    .hop_offset  (hop_offset)
  );

  noise_est u_noise_est (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .any_occasion (|occasion),
    .sample_valid (sample_valid),
    .sample_hop   (sample_hop),
    .sample_data  (sample_data),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_reps  (sample_reps),
    .nf_valid     (nf_valid),
    .nf_floor     (nf_floor)
  );

  report_merge u_report_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .det_valid (det_valid),
    .det_data  (det_data),
    .det_ready (det_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  beam_pipe u_beam_pipe (
    .bus_clk   (bus_clk),
    .bus_rst_n (bus_rst_sync_n),
    .test_mode (test_mode),
    .beam_in   (beam_in),
    .beam_out  (beam_out)
  );

  // Delay the configuration by two cycles like the samples, so that a
  // partition takes at smp_start the values that ingress framed with. The
  // enable is ingress's, which stays high until an occasion counted
  // complete has delivered its last word.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable_stage    <= '0;
      cfg_reps_stage      <= '0;
      cfg_format_stage    <= '0;
      cfg_threshold_stage <= '0;
      cfg_enable          <= '0;
      cfg_reps            <= '0;
      cfg_format          <= '0;
      cfg_threshold       <= '0;
    end else begin
      cfg_enable_stage    <= part_enable;
      cfg_reps_stage      <= reps;
      cfg_format_stage    <= format;
      cfg_threshold_stage <= threshold;
      cfg_enable          <= cfg_enable_stage;
      cfg_reps            <= cfg_reps_stage;
      cfg_format          <= cfg_format_stage;
      cfg_threshold       <= cfg_threshold_stage;
    end
  end

  // place the partitions
  nprach_part u_part0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[0]),
    .smp_ready     (smp_ready[0]),
    .smp_data      (smp_data[63:0]),
    .smp_first     (smp_first[0]),
    .smp_start     (smp_start[0]),
    .hop_addr      (hop_addr[6:0]),
    .hop_offset    (hop_offset[3:0]),
    .nf_valid      (nf_valid[0]),
    .nf_floor      (nf_floor[31:0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_reps      (cfg_reps[2:0]),
    .cfg_format    (cfg_format[0]),
    .cfg_threshold (cfg_threshold[15:0]),
    .det_valid     (det_valid[0]),
    .det_ready     (det_ready[0]),
    .det_data      (det_data[63:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  nprach_part u_part1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[1]),
    .smp_ready     (smp_ready[1]),
    .smp_data      (smp_data[127:64]),
    .smp_first     (smp_first[1]),
    .smp_start     (smp_start[1]),
    .hop_addr      (hop_addr[13:7]),
    .hop_offset    (hop_offset[7:4]),
    .nf_valid      (nf_valid[1]),
    .nf_floor      (nf_floor[63:32]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_reps      (cfg_reps[5:3]),
    .cfg_format    (cfg_format[1]),
    .cfg_threshold (cfg_threshold[31:16]),
    .det_valid     (det_valid[1]),
    .det_ready     (det_ready[1]),
    .det_data      (det_data[127:64]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  nprach_part u_part2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[2]),
    .smp_ready     (smp_ready[2]),
    .smp_data      (smp_data[191:128]),
    .smp_first     (smp_first[2]),
    .smp_start     (smp_start[2]),
    .hop_addr      (hop_addr[20:14]),
    .hop_offset    (hop_offset[11:8]),
    .nf_valid      (nf_valid[2]),
    .nf_floor      (nf_floor[95:64]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_reps      (cfg_reps[8:6]),
    .cfg_format    (cfg_format[2]),
    .cfg_threshold (cfg_threshold[47:32]),
    .det_valid     (det_valid[2]),
    .det_ready     (det_ready[2]),
    .det_data      (det_data[191:128]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  nprach_part u_part3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[3]),
    .smp_ready     (smp_ready[3]),
    .smp_data      (smp_data[255:192]),
    .smp_first     (smp_first[3]),
    .smp_start     (smp_start[3]),
    .hop_addr      (hop_addr[27:21]),
    .hop_offset    (hop_offset[15:12]),
    .nf_valid      (nf_valid[3]),
    .nf_floor      (nf_floor[127:96]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_reps      (cfg_reps[11:9]),
    .cfg_format    (cfg_format[3]),
    .cfg_threshold (cfg_threshold[63:48]),
    .det_valid     (det_valid[3]),
    .det_ready     (det_ready[3]),
    .det_data      (det_data[255:192]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Tie off the top's own chains, which the flow stitches.
  assign scan_out[20:16] = '0;

endmodule
