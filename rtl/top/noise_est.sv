// Noise floor estimator

module noise_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         any_occasion,
  input  logic         sample_valid,
  input  logic [1:0]   sample_hop,
  input  logic [63:0]  sample_data,
  input  logic         sample_first,
  input  logic         sample_last,
  input  logic [2:0]   sample_reps,
  output logic [3:0]   nf_valid,
  output logic [127:0] nf_floor
);

  localparam logic [14:0] THIRD = 15'd21846;

  localparam logic [4:0] STEP_LOAD     = 5'd0;
  localparam logic [4:0] STEP_MULTIPLY = 5'd1;
  localparam logic [4:0] STEP_ROTATE   = 5'd16;
  localparam logic [4:0] STEP_COMPARE  = 5'd17;
  localparam logic [4:0] STEP_INSERT   = 5'd24;

  logic         noise_clk;
  logic         busy;

  logic         parts_valid;
  logic [1:0]   parts_hop;
  logic         parts_first;
  logic         parts_last;
  logic [2:0]   parts_reps;
  logic [191:0] parts;
  logic         magnitude_valid;
  logic [1:0]   magnitude_hop;
  logic         magnitude_first;
  logic         magnitude_last;
  logic [2:0]   magnitude_reps;
  logic [63:0]  magnitudes;

  logic         squares_valid;
  logic [1:0]   squares_hop;
  logic         squares_first;
  logic         squares_last;
  logic [2:0]   squares_reps;
  logic [123:0] squares;

  logic         power_valid;
  logic [1:0]   power_hop;
  logic         power_first;
  logic         power_last;
  logic [2:0]   power_reps;
  logic [32:0]  power;

  logic [87:0]  lower_sums;
  logic [21:0]  lower_running;
  logic [22:0]  lower_sum;
  logic         upper_valid;
  logic [1:0]   upper_hop;
  logic         upper_first;
  logic         upper_last;
  logic [2:0]   upper_reps;
  logic [10:0]  upper_power;
  logic         upper_carry;
  logic [87:0]  upper_sums;
  logic [21:0]  upper_running;
  logic [21:0]  upper_sum;
  logic [11:0]  occasion_reps;
  logic [3:0]   pending;

  logic         active;
  logic [4:0]   step;
  logic [1:0]   hop;
  logic [1:0]   next_hop;
  logic [43:0]  total;
  logic [2:0]   reps;
  logic [32:0]  scaled;
  logic [14:0]  multiplier;
  logic [32:0]  partial;
  logic [33:0]  partial_sum;
  logic [31:0]  mean;
  logic [31:0]  floor_value;
  logic [31:0]  candidate;
  logic [127:0] oldest;
  logic [31:0]  oldest_value;
  logic [31:0]  oldest_q;
  logic [3:0]   rotate;
  logic [3:0]   insert;
  logic         multiply;
  logic         rotating;
  logic         comparing;
  logic         last_step;

  // Run the clock during the core reset too. A simulator that sees the reset
  // start low finds no falling edge, and only clock edges then clear the
  // gated registers.
  assign busy = !rst_n || any_occasion || sample_valid || magnitude_valid || parts_valid || squares_valid
             || power_valid || upper_valid || |pending || active || |nf_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  // take |v|
  function automatic logic [15:0] magnitude_of(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // split |v| = 256 h + l
  function automatic logic [47:0] square_parts(input logic [15:0] magnitude);
    logic [15:0] high_high;
    logic [15:0] high_low;
    logic [15:0] low_low;
    high_high = magnitude[15:8] * magnitude[15:8];
    high_low  = magnitude[15:8] * magnitude[7:0];
    low_low   = magnitude[7:0] * magnitude[7:0];
    return {high_high, high_low, low_low};
  endfunction

  // add h^2 2^16 + h l 2^9 + l^2
  function automatic logic [30:0] square_sum(input logic [47:0] part);
    return 31'({part[47:32], 16'd0} + {6'd0, part[31:16], 9'd0} + {16'd0, part[15:0]});
  endfunction

  // take the magnitudes
  // The negation gets a stage of its own, because with the partial products behind it the path missed the
  // slow corner by 2.3 ns at placement.
  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= sample_valid;
    end
  end

  always_ff @(posedge noise_clk) begin
    magnitude_hop   <= sample_hop;
    magnitude_first <= sample_first;
    magnitude_last  <= sample_last;
    magnitude_reps  <= sample_reps;
    magnitudes      <= {magnitude_of(sample_data[63:48]), magnitude_of(sample_data[47:32]),
                        magnitude_of(sample_data[31:16]), magnitude_of(sample_data[15:0])};
  end

  // form the partial squares
  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      parts_valid <= 1'b0;
    end else begin
      parts_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge noise_clk) begin
    parts_hop   <= magnitude_hop;
    parts_first <= magnitude_first;
    parts_last  <= magnitude_last;
    parts_reps  <= magnitude_reps;
    parts       <= {square_parts(magnitudes[63:48]), square_parts(magnitudes[47:32]),
                    square_parts(magnitudes[31:16]), square_parts(magnitudes[15:0])};
  end

  // add the partial squares
  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_valid <= 1'b0;
    end else begin
      squares_valid <= parts_valid;
    end
  end

  always_ff @(posedge noise_clk) begin
    squares_hop   <= parts_hop;
    squares_first <= parts_first;
    squares_last  <= parts_last;
    squares_reps  <= parts_reps;
    squares       <= {square_sum(parts[191:144]), square_sum(parts[143:96]),
                      square_sum(parts[95:48]), square_sum(parts[47:0])};
  end

  // sum the beat power
  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= squares_valid;
    end
  end

  always_ff @(posedge noise_clk) begin
    power_hop   <= squares_hop;
    power_first <= squares_first;
    power_last  <= squares_last;
    power_reps  <= squares_reps;
    power       <= {2'd0, squares[123:93]} + {2'd0, squares[92:62]}
                 + {2'd0, squares[61:31]} + {2'd0, squares[30:0]};
  end

  // Add the upper 22 bits of the sum and the carry a cycle after the lower
  // 22, which keeps the carry chain of the loop short.
  always_comb begin
    case (power_hop)
      2'd0:    lower_running = lower_sums[21:0];
      2'd1:    lower_running = lower_sums[43:22];
      2'd2:    lower_running = lower_sums[65:44];
      default: lower_running = lower_sums[87:66];
    endcase
    if (power_first) begin
      lower_running = '0;
    end
  end

  assign lower_sum = {1'b0, lower_running} + {1'b0, power[21:0]};

  always_ff @(posedge noise_clk) begin
    if (power_valid && power_hop == 2'd0) begin
      lower_sums[21:0] <= lower_sum[21:0];
    end
    if (power_valid && power_hop == 2'd1) begin
      lower_sums[43:22] <= lower_sum[21:0];
    end
    if (power_valid && power_hop == 2'd2) begin
      lower_sums[65:44] <= lower_sum[21:0];
    end
    if (power_valid && power_hop == 2'd3) begin
      lower_sums[87:66] <= lower_sum[21:0];
    end
  end

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= power_valid;
    end
  end

  always_ff @(posedge noise_clk) begin
    upper_hop   <= power_hop;
    upper_first <= power_first;
    upper_last  <= power_last;
    upper_reps  <= power_reps;
    upper_power <= power[32:22];
    upper_carry <= lower_sum[22];
  end

  always_comb begin
    case (upper_hop)
      2'd0:    upper_running = upper_sums[21:0];
      2'd1:    upper_running = upper_sums[43:22];
      2'd2:    upper_running = upper_sums[65:44];
      default: upper_running = upper_sums[87:66];
    endcase
    if (upper_first) begin
      upper_running = '0;
    end
  end

  assign upper_sum = upper_running + {11'd0, upper_power} + {21'd0, upper_carry};

  always_ff @(posedge noise_clk) begin
    if (upper_valid && upper_hop == 2'd0) begin
      upper_sums[21:0] <= upper_sum;
    end
    if (upper_valid && upper_hop == 2'd1) begin
      upper_sums[43:22] <= upper_sum;
    end
    if (upper_valid && upper_hop == 2'd2) begin
      upper_sums[65:44] <= upper_sum;
    end
    if (upper_valid && upper_hop == 2'd3) begin
      upper_sums[87:66] <= upper_sum;
    end
  end

  // A completed sum stays in its accumulator until the next start of the hop
  // set, which ingress holds until the partition has used the floor. One
  // engine therefore serves the four hop sets in turn.
  always_ff @(posedge noise_clk) begin
    if (upper_valid && upper_last && upper_hop == 2'd0) begin
      occasion_reps[2:0] <= upper_reps;
    end
    if (upper_valid && upper_last && upper_hop == 2'd1) begin
      occasion_reps[5:3] <= upper_reps;
    end
    if (upper_valid && upper_last && upper_hop == 2'd2) begin
      occasion_reps[8:6] <= upper_reps;
    end
    if (upper_valid && upper_last && upper_hop == 2'd3) begin
      occasion_reps[11:9] <= upper_reps;
    end
  end

  // pick the lowest hop set waiting for its floor
  always_comb begin
    if (pending[0]) begin
      next_hop = 2'd0;
    end else if (pending[1]) begin
      next_hop = 2'd1;
    end else if (pending[2]) begin
      next_hop = 2'd2;
    end else begin
      next_hop = 2'd3;
    end
  end

  always_comb begin
    case (next_hop)
      2'd0:    {total, reps} = {upper_sums[21:0], lower_sums[21:0], occasion_reps[2:0]};
      2'd1:    {total, reps} = {upper_sums[43:22], lower_sums[43:22], occasion_reps[5:3]};
      2'd2:    {total, reps} = {upper_sums[65:44], lower_sums[65:44], occasion_reps[8:6]};
      default: {total, reps} = {upper_sums[87:66], lower_sums[87:66], occasion_reps[11:9]};
    endcase
  end

  // decode the engine steps
  assign multiply  = active && step >= STEP_MULTIPLY && step < STEP_ROTATE;
  assign rotating  = active && step >= STEP_ROTATE && step < STEP_ROTATE + 5'd7;
  assign comparing = active && step >= STEP_COMPARE && step < STEP_INSERT;
  assign last_step = active && step == STEP_INSERT;

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      active  <= 1'b0;
      step    <= STEP_LOAD;
      hop     <= '0;
    end else begin
      if (!active && |pending) begin
        active <= 1'b1;
        step   <= STEP_MULTIPLY;
        hop    <= next_hop;
      end else if (last_step) begin
        active <= 1'b0;
        step   <= STEP_LOAD;
      end else if (active) begin
        step <= step + 5'd1;
      end

      pending[0] <= (pending[0] && !(!active && next_hop == 2'd0))
                 || (upper_valid && upper_last && upper_hop == 2'd0);
      pending[1] <= (pending[1] && !(!active && next_hop == 2'd1))
                 || (upper_valid && upper_last && upper_hop == 2'd1);
      pending[2] <= (pending[2] && !(!active && next_hop == 2'd2))
                 || (upper_valid && upper_last && upper_hop == 2'd2);
      pending[3] <= (pending[3] && !(!active && next_hop == 2'd3))
                 || (upper_valid && upper_last && upper_hop == 2'd3);
    end
  end

  // Multiply by 21846 a bit at a time, lowest first. Shifting the partial
  // product right keeps the adder at 34 bits and leaves the product >> 15.
  assign partial_sum = {1'b0, partial} + (multiplier[0] ? {1'b0, scaled} : 34'd0);
  assign mean        = partial[32:1];

  always_ff @(posedge noise_clk) begin
    if (!active) begin
      scaled     <= 33'(total >> ({1'b0, reps} + 4'd4));
      multiplier <= THIRD;
      partial    <= '0;
    end else if (multiply) begin
      multiplier <= {1'b0, multiplier[14:1]};
      partial    <= 33'(partial_sum >> 1);
    end
  end

  // select the oldest mean
  always_comb begin
    case (hop)
      2'd0:    oldest_value = oldest[31:0];
      2'd1:    oldest_value = oldest[63:32];
      2'd2:    oldest_value = oldest[95:64];
      default: oldest_value = oldest[127:96];
    endcase
  end

  // compare a cycle after each rotation
  always_ff @(posedge noise_clk) begin
    oldest_q <= oldest_value;
  end

  assign candidate = step == STEP_COMPARE ? mean : floor_value;

  always_ff @(posedge noise_clk) begin
    if (comparing) begin
      floor_value <= oldest_q < candidate ? oldest_q : candidate;
    end
  end

  assign rotate[0] = rotating && hop == 2'd0;
  assign rotate[1] = rotating && hop == 2'd1;
  assign rotate[2] = rotating && hop == 2'd2;
  assign rotate[3] = rotating && hop == 2'd3;
  assign insert[0] = last_step && hop == 2'd0;
  assign insert[1] = last_step && hop == 2'd1;
  assign insert[2] = last_step && hop == 2'd2;
  assign insert[3] = last_step && hop == 2'd3;

  floor_history u_history0 (
    .clk     (noise_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rotate  (rotate[0]),
    .insert  (insert[0]),
    .mean    (mean),
    .oldest  (oldest[31:0])
  );

  floor_history u_history1 (
    .clk     (noise_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rotate  (rotate[1]),
    .insert  (insert[1]),
    .mean    (mean),
    .oldest  (oldest[63:32])
  );

  floor_history u_history2 (
    .clk     (noise_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rotate  (rotate[2]),
    .insert  (insert[2]),
    .mean    (mean),
    .oldest  (oldest[95:64])
  );

  floor_history u_history3 (
    .clk     (noise_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rotate  (rotate[3]),
    .insert  (insert[3]),
    .mean    (mean),
    .oldest  (oldest[127:96])
  );

  // send the floor
  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      nf_valid <= '0;
      nf_floor <= '0;
    end else begin
      nf_valid <= insert;
      if (insert[0]) begin
        nf_floor[31:0] <= floor_value;
      end
      if (insert[1]) begin
        nf_floor[63:32] <= floor_value;
      end
      if (insert[2]) begin
        nf_floor[95:64] <= floor_value;
      end
      if (insert[3]) begin
        nf_floor[127:96] <= floor_value;
      end
    end
  end

endmodule
