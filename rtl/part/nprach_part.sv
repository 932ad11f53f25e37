// NPRACH partition

// LANES is 2, or 1 at about half the rate
module nprach_part #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_start,
  output logic [6:0]  hop_addr,
  input  logic [3:0]  hop_offset,
  input  logic        nf_valid,
  input  logic [31:0] nf_floor,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_reps,
  input  logic        cfg_format,
  input  logic [15:0] cfg_threshold,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic core_rst_n;

  // synchronize the core reset locally
  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // capture every input at its pin
  logic        smp_valid_q;
  logic [63:0] smp_data_q;
  logic        smp_first_q;
  logic        smp_start_q;
  logic [3:0]  hop_offset_q;
  logic        nf_valid_q;
  logic [31:0] nf_floor_q;
  logic        cfg_enable_q;
  logic [2:0]  cfg_reps_q;
  logic        cfg_format_q;
  logic [15:0] cfg_threshold_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid_q  <= 1'b0;
      nf_valid_q   <= 1'b0;
      cfg_enable_q <= 1'b0;
    end else begin
      smp_valid_q  <= smp_valid;
      nf_valid_q   <= nf_valid;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q      <= smp_data;
    smp_first_q     <= smp_first;
    smp_start_q     <= smp_start;
    hop_offset_q    <= hop_offset;
    nf_floor_q      <= nf_floor;
    cfg_reps_q      <= cfg_reps;
    cfg_format_q    <= cfg_format;
    cfg_threshold_q <= cfg_threshold;
  end

  // capture the occasion
  logic        started;
  logic        capturing;
  logic        captured;
  logic        reopen;
  logic [2:0]  reps;
  logic        format;
  logic [15:0] threshold;
  logic [2:0]  write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  store_write u_store_write (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid_q),
    .smp_data      (smp_data_q),
    .smp_first     (smp_first_q),
    .smp_start     (smp_start_q),
    .cfg_enable    (cfg_enable_q),
    .cfg_reps      (cfg_reps_q),
    .cfg_format    (cfg_format_q),
    .cfg_threshold (cfg_threshold_q),
    .reopen        (reopen),
    .smp_ready     (smp_ready),
    .started       (started),
    .capturing     (capturing),
    .captured      (captured),
    .reps          (reps),
    .format        (format),
    .threshold     (threshold),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // sequence the occasion
  logic             phase;
  logic             lane_clock_enable;
  logic             pass1_clock_enable;
  logic             pass1_hop;
  logic             clear_start;
  logic             doppler_start;
  logic             round_start;
  logic             sweep;
  logic [3:0]       round;
  logic [LANES-1:0] lane_busy;
  logic             pass1_start;
  logic             pass1_busy;
  logic             cordic_active;
  logic             broadcast_start;
  logic             broadcast_busy;
  logic [3:0]       occasion_count;
  logic             report_done;
  logic             floor_ready;
  logic [31:0]      floor_value;
  logic [31:0]      floor_level;

  part_ctrl #(
    .LANES (LANES)
  ) u_part_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .started            (started),
    .capturing          (capturing),
    .captured           (captured),
    .reopen             (reopen),
    .reps               (reps),
    .threshold          (threshold),
    .nf_valid           (nf_valid_q),
    .nf_floor           (nf_floor_q),
    .floor_ready        (floor_ready),
    .floor_value        (floor_value),
    .floor_level        (floor_level),
    .phase              (phase),
    .lane_clock_enable  (lane_clock_enable),
    .pass1_clock_enable (pass1_clock_enable),
    .pass1_hop          (pass1_hop),
    .clear_start        (clear_start),
    .doppler_start      (doppler_start),
    .round_start        (round_start),
    .sweep              (sweep),
    .round              (round),
    .lane_busy          (lane_busy),
    .pass1_start        (pass1_start),
    .pass1_busy         (pass1_busy),
    .cordic_active      (cordic_active),
    .broadcast_start    (broadcast_start),
    .broadcast_busy     (broadcast_busy),
    .occasion_count     (occasion_count),
    .report_done        (report_done)
  );

  // store the samples in S0 to S2
  logic [2:0]   store_enable;
  logic [2:0]   store_write;
  logic [29:0]  store_address;
  logic [191:0] store_write_data;
  logic [191:0] store_words;
  logic         pass1_read;
  logic [2:0]   pass1_mask;
  logic [9:0]   pass1_address;
  logic [6:0]   broadcast_hop_address;
  logic         sample_valid;
  logic         sample_parity;
  logic [8:0]   sample_group;
  logic [3:0]   sample_hop;

  store_read u_store_read (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .phase            (phase),
    .reps             (reps),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .pass1_read       (pass1_read),
    .pass1_mask       (pass1_mask),
    .pass1_address    (pass1_address),
    .broadcast_start  (broadcast_start),
    .broadcast_busy   (broadcast_busy),
    .hop_address      (broadcast_hop_address),
    .hop_offset       (hop_offset_q),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .sample_valid     (sample_valid),
    .sample_parity    (sample_parity),
    .sample_group     (sample_group),
    .sample_hop       (sample_hop)
  );

  sram_1024x64 u_store0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address[9:0]),
    .write_data (store_write_data[63:0]),
    .read_data  (store_words[63:0])
  );

  sram_1024x64 u_store1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .address    (store_address[19:10]),
    .write_data (store_write_data[127:64]),
    .read_data  (store_words[127:64])
  );

  sram_1024x64 u_store2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (store_enable[2]),
    .write      (store_write[2]),
    .address    (store_address[29:20]),
    .write_data (store_write_data[191:128]),
    .read_data  (store_words[191:128])
  );

  // gate the pass 1 clock
  logic                pass1_clk;
  logic [6:0]          pass1_hop_address;
  logic [LANES-1:0]    bin_valid;
  logic [7:0]          bin_address;
  logic [31:0]         bin_current;
  logic [31:0]         bin_previous;
  logic [LANES-1:0]    peak_valid;
  logic [4*LANES-1:0]  peak_candidate;
  logic [32*LANES-1:0] peak_value;
  logic [LANES-1:0]    peak_accept;
  logic [191:0]        doppler_steps;

  clock_gate u_pass1_gate (
    .clk         (clk),
    .enable      (pass1_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pass1_clk)
  );

  diff_corr #(
    .LANES (LANES)
  ) u_diff_corr (
    .clk            (pass1_clk),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .reps           (reps),
    .start          (pass1_start),
    .sweep          (sweep),
    .busy           (pass1_busy),
    .read_valid     (pass1_read),
    .read_mask      (pass1_mask),
    .read_address   (pass1_address),
    .store_words    (store_words),
    .hop_address    (pass1_hop_address),
    .hop_offset     (hop_offset_q),
    .bin_valid      (bin_valid),
    .bin_address    (bin_address),
    .bin_current    (bin_current),
    .bin_previous   (bin_previous),
    .peak_valid     (peak_valid),
    .peak_candidate (peak_candidate),
    .peak_value     (peak_value),
    .peak_accept    (peak_accept),
    .cordic_active  (cordic_active),
    .doppler_steps  (doppler_steps)
  );

  // register the hop address
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hop_addr <= 7'd0;
    end else begin
      hop_addr <= pass1_hop ? pass1_hop_address : broadcast_hop_address;
    end
  end

  // gate each lane's clock
  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_detected;
  logic [4*LANES-1:0]  result_delay;
  logic [5*LANES-1:0]  result_frequency;
  logic [32*LANES-1:0] result_power;
  logic [16*LANES-1:0] result_doppler;
  logic [LANES-1:0]    result_taken;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       lane_clk;
    logic [3:0] lane_candidate;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    assign lane_candidate = 4'(int'(round) * LANES + l);

    lane #(
      .LANE_INDEX (l),
      .LANES      (LANES)
    ) u_lane (
      .clk              (lane_clk),
      .rst_n            (core_rst_n),
      .phase            (phase),
      .reps             (reps),
      .format           (format),
      .clear_start      (clear_start),
      .doppler_start    (doppler_start),
      .sweep            (sweep),
      .round_start      (round_start),
      .round_candidate  (lane_candidate),
      .round_doppler    (doppler_steps[16*lane_candidate +: 16]),
      .busy             (lane_busy[l]),
      .bin_valid        (bin_valid[l]),
      .bin_address      (bin_address),
      .bin_current      (bin_current),
      .bin_previous     (bin_previous),
      .sample_valid     (sample_valid),
      .sample_parity    (sample_parity),
      .sample_group     (sample_group),
      .sample_hop       (sample_hop),
      .sample_words     (store_words),
      .peak_valid       (peak_valid[l]),
      .peak_candidate   (peak_candidate[4*l +: 4]),
      .peak_value       (peak_value[32*l +: 32]),
      .peak_accept      (peak_accept[l]),
      .floor_ready      (floor_ready),
      .floor_level      (floor_level),
      .result_valid     (result_valid[l]),
      .result_detected  (result_detected[l]),
      .result_delay     (result_delay[4*l +: 4]),
      .result_frequency (result_frequency[5*l +: 5]),
      .result_power     (result_power[32*l +: 32]),
      .result_doppler   (result_doppler[16*l +: 16]),
      .result_taken     (result_taken[l])
    );
  end

  // send the reports
  det_out #(
    .LANES (LANES)
  ) u_det_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .result_valid     (result_valid),
    .result_detected  (result_detected),
    .result_delay     (result_delay),
    .result_frequency (result_frequency),
    .result_power     (result_power),
    .result_doppler   (result_doppler),
    .result_taken     (result_taken),
    .reps             (reps),
    .format           (format),
    .occasion_count   (occasion_count),
    .floor_value      (floor_value),
    .report_done      (report_done),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_data         (det_data)
  );

  // leave the scan chains to the flow
  assign scan_out = 4'b0;

endmodule
