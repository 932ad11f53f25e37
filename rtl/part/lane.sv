// Candidate lane

module lane #(
  parameter int LANE_INDEX = 0,
  parameter int LANES      = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic [2:0]   reps,
  input  logic         format,

  input  logic         clear_start,
  input  logic         doppler_start,
  input  logic         sweep,
  input  logic         round_start,
  input  logic [3:0]   round_candidate,
  input  logic [15:0]  round_doppler,
  output logic         busy,

  input  logic         bin_valid,
  input  logic [7:0]   bin_address,
  input  logic [31:0]  bin_current,
  input  logic [31:0]  bin_previous,

  input  logic         sample_valid,
  input  logic         sample_parity,
  input  logic [8:0]   sample_group,
  input  logic [3:0]   sample_hop,
  input  logic [191:0] sample_words,

  output logic         peak_valid,
  output logic [3:0]   peak_candidate,
  output logic [31:0]  peak_value,
  input  logic         peak_accept,

  input  logic         floor_ready,
  input  logic [31:0]  floor_level,

  output logic         result_valid,
  output logic         result_detected,
  output logic [3:0]   result_delay,
  output logic [4:0]   result_frequency,
  output logic [31:0]  result_power,
  output logic [15:0]  result_doppler,
  input  logic         result_taken
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    SCAN,
    PACK,
    TRANSFORM,
    HANDOFF,
    GAP,
    FOLD,
    THRESHOLD,
    RESULT
  } state_t;

  // number the stages from span 8 along d (0) to span 1 along t (8)
  localparam logic [3:0] STAGE_WORD  = 4'd3;
  localparam logic [3:0] STAGE_T16   = 4'd4;
  localparam logic [3:0] STAGE_FINAL = 4'd8;

  state_t      state;
  logic        doppler_mode;
  logic [1:0]  pair;
  logic [3:0]  stage;
  logic [9:0]  tau;
  logic        read_slot;

  assign read_slot = ~phase;

  // Read a pair's first word at 4n and its second at 4n + 2. Every later event of the pair follows at a fixed offset.
  logic [7:0]  pair_count;
  logic [7:0]  tau_pair;
  logic [1:0]  tau_step;
  logic [2:0]  lag_valid;
  logic [2:0][6:0] lag_index;
  logic        stage_end;

  always_comb begin
    case (state)
      PACK:    pair_count = 8'd32;
      default: pair_count = doppler_mode ? 8'd16 : 8'd128;
    endcase
    tau_pair = tau[9:2];
    tau_step = tau[1:0];
    for (int l = 0; l < 3; l++) begin
      lag_valid[l] = (tau_pair >= 8'(l)) && ((tau_pair - 8'(l)) < pair_count);
      lag_index[l] = 7'(tau_pair - 8'(l));
    end
  end

  // end after the last write-back at 4 (count - 1) + 11
  assign stage_end = (tau == {pair_count, 2'b00} + 10'd7);

  logic event_read;
  logic event_first_data;
  logic event_second_data;
  logic event_6;
  logic event_7;
  logic event_8;
  logic event_9;
  logic event_10;
  logic event_11;

  always_comb begin
    event_read        = lag_valid[0] && !tau_step[0];
    event_first_data  = lag_valid[0] && (tau_step == 2'd3);
    event_second_data = lag_valid[1] && (tau_step == 2'd1);
    event_6           = lag_valid[1] && (tau_step == 2'd2);
    event_7           = lag_valid[1] && (tau_step == 2'd3);
    event_8           = lag_valid[2] && (tau_step == 2'd0);
    event_9           = lag_valid[2] && (tau_step == 2'd1);
    event_10          = lag_valid[2] && (tau_step == 2'd2);
    event_11          = lag_valid[2] && (tau_step == 2'd3);
  end

  logic word_mode;
  logic final_mode;
  logic pair_mode;

  assign word_mode  = (state == TRANSFORM) && (stage == STAGE_WORD);
  assign final_mode = (state == TRANSFORM) && (stage == STAGE_FINAL);
  assign pair_mode  = (state == TRANSFORM) && !word_mode && !final_mode;

  // address the butterfly pairs
  function automatic logic [4:0] insert_zero(input logic [3:0] value, input logic [2:0] position);
    logic [4:0] low_mask;
    low_mask = (5'd1 << position) - 5'd1;
    return (({1'b0, value} & ~low_mask) << 1) | ({1'b0, value} & low_mask);
  endfunction

  function automatic logic [7:0] first_word(input logic [3:0] stage_index, input logic [6:0] n,
                                            input logic in_doppler);
    logic [2:0] row;
    if (stage_index < STAGE_WORD) begin
      row = 3'(insert_zero({2'b00, n[6:5]}, 3'(2 - int'(stage_index))));
      return {row, n[4:0]};
    end else if (stage_index == STAGE_WORD) begin
      return {n, 1'b0};
    end
    return {in_doppler ? 3'd6 : n[6:4], insert_zero(n[3:0], 3'(8 - int'(stage_index)))};
  endfunction

  function automatic logic [7:0] span_bit(input logic [3:0] stage_index);
    if (stage_index < STAGE_WORD) begin
      return 8'd32 << (2 - int'(stage_index));
    end else if (stage_index == STAGE_WORD) begin
      return 8'd1;
    end
    return 8'd1 << (8 - int'(stage_index));
  endfunction

  // index twiddles on the 32-point scale, twice j N / (2 s) along d
  function automatic logic [3:0] twiddle_index(input logic [3:0] stage_index, input logic [2:0] row_pair,
                                               input logic [3:0] column, input logic odd);
    logic [3:0] j;
    if (stage_index < STAGE_WORD) begin
      j = {row_pair, odd} & ((4'd8 >> stage_index) - 4'd1);
      return j << (stage_index + 4'd1);
    end
    j = column & ((4'd1 << (4'd8 - stage_index)) - 4'd1);
    return j << (stage_index - 4'd4);
  endfunction

  // list round(32767 sin(2 pi k / 32))
  function automatic logic [15:0] twiddle_magnitude(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd0;
      4'd1:    return 16'd6393;
      4'd2:    return 16'd12539;
      4'd3:    return 16'd18204;
      4'd4:    return 16'd23170;
      4'd5:    return 16'd27245;
      4'd6:    return 16'd30273;
      4'd7:    return 16'd32137;
      default: return 16'd32767;
    endcase
  endfunction

  logic [2:0][7:0] lag_word;
  logic [7:0]      read_word;
  logic [3:0]      twiddle;
  logic [15:0]     twiddle_cos;
  logic [15:0]     twiddle_sin;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      lag_word[l] = first_word(stage, lag_index[l], doppler_mode);
    end
    read_word = tau_step[1] ? (lag_word[0] | span_bit(stage)) : lag_word[0];

    // twiddle the even butterfly at offsets 5 and 6, the odd one at 7 and 8
    twiddle = event_8 ? twiddle_index(stage, lag_word[2][7:5], lag_word[2][3:0], 1'b1)
                      : twiddle_index(stage, lag_word[1][7:5], lag_word[1][3:0], tau_step[1] & tau_step[0]);
    if (twiddle <= 4'd8) begin
      twiddle_cos = twiddle_magnitude(4'd8 - twiddle);
      twiddle_sin = twiddle_magnitude(twiddle);
    end else begin
      twiddle_cos = -twiddle_magnitude(twiddle - 4'd8);
      twiddle_sin = twiddle_magnitude(4'd0 - twiddle);
    end
  end

  // instantiate the grid SRAM
  logic        grid_enable;
  logic        grid_write;
  logic [1:0]  grid_mask;
  logic [7:0]  grid_address;
  logic [63:0] grid_write_data;
  logic [63:0] grid_read_data;

  sram_256x64 u_grid (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (grid_enable),
    .write      (grid_write),
    .half_mask  (grid_mask),
    .address    (grid_address),
    .write_data (grid_write_data),
    .read_data  (grid_read_data)
  );

  logic [16:0] mult_x_i;
  logic [16:0] mult_x_q;
  logic [15:0] mult_w_i;
  logic [15:0] mult_w_q;
  logic        mult_swap;
  logic [4:0]  mult_shift;
  logic [31:0] mult_result;

  // share one multiplier for products, derotation, twiddles and powers
  mult_add #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_mult (
    .clk      (clk),
    .a0       (mult_swap ? mult_x_q : mult_x_i),
    .b0       (mult_w_i),
    .a1       (mult_swap ? mult_x_i : mult_x_q),
    .b1       (mult_w_q),
    .subtract (mult_swap),
    .shift    (mult_shift),
    .result   (mult_result)
  );

  logic [3:0]  candidate;
  logic [15:0] doppler;
  logic [17:0] phase_step;
  logic [17:0] gap_step;
  logic [17:0] accumulator;
  logic [4:0]  derotate_shift;

  assign derotate_shift = (reps > 3'd3) ? 5'(5'd12 + {2'b00, reps}) : 5'd15;
  assign phase_step     = 18'(signed'(doppler));

  function automatic logic [3:0] add_mod12(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  // locate the candidate in the broadcast group
  logic [3:0]  base_subcarrier;
  logic [3:0]  subcarrier;
  logic [4:0]  group_column;

  always_comb begin
    base_subcarrier = add_mod12(candidate, sample_hop);
    case (sample_group[1:0])
      2'd0:    subcarrier = base_subcarrier;
      2'd1:    subcarrier = base_subcarrier ^ 4'd1;
      2'd2:    subcarrier = add_mod12(base_subcarrier ^ 4'd1, 4'd6);
      default: subcarrier = add_mod12(base_subcarrier, 4'd6);
    endcase
    group_column = 5'({sample_group, 3'b000} >> reps);
  end

  logic        fold_start;
  logic        fold_last;
  logic [2:0]  fold_token;
  logic [3:0]  fold_subcarrier;
  logic [4:0]  fold_column;
  logic        fold_gap;
  logic [31:0] sample;
  logic [31:0] sample_held;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  table_index;
  logic [14:0] table_value;
  logic [14:0] table_first;
  logic [14:0] table_second;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] cosine_held;
  logic [15:0] sine_held;

  assign fold_start = (state == FOLD) && sample_valid && !sample_parity && !fold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_token <= 3'd0;
    end else begin
      fold_token <= {fold_token[1:0], fold_start};
    end
  end

  // pick the sample from its broadcast cycle
  always_ff @(posedge clk) begin
    if (fold_start) begin
      fold_subcarrier <= subcarrier;
      fold_column     <= group_column;
      fold_gap        <= (reps == 3'd7) && (sample_group == 9'd255);
      if (!subcarrier[1]) begin
        sample <= sample_words[{subcarrier[3:2], subcarrier[0], 5'd0} +: 32];
      end
    end
    if (fold_token[0] && fold_subcarrier[1]) begin
      sample <= sample_words[{fold_subcarrier[3:2], fold_subcarrier[0], 5'd0} +: 32];
    end
  end

  // look up Q(v), then Q(256 - v)
  assign table_index = fold_token[0] ? {1'b0, accumulator[15:8]} : (9'd256 - {1'b0, offset});

  quarter_wave u_quarter_wave (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    if (fold_token[0]) begin
      quadrant    <= accumulator[17:16];
      offset      <= accumulator[15:8];
      table_first <= table_value;
    end
    if (fold_token[1]) begin
      table_second <= table_value;
    end
  end

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = {1'b0, table_second};
        sine   = {1'b0, table_first};
      end
      2'd1: begin
        cosine = -{1'b0, table_first};
        sine   = {1'b0, table_second};
      end
      2'd2: begin
        cosine = -{1'b0, table_second};
        sine   = -{1'b0, table_first};
      end
      default: begin
        cosine = {1'b0, table_first};
        sine   = -{1'b0, table_second};
      end
    endcase
  end

  // multiply by the conjugate over two cycles
  logic        derotate_first;
  logic        derotate_second;
  logic [2:0]  derotate_token;
  logic        derotate_bin;
  logic [7:0]  derotate_address;
  logic        derotate_half;
  logic [31:0] product_i;

  assign derotate_first = fold_token[2] | bin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotate_token <= 3'd0;
    end else begin
      derotate_token <= {derotate_token[1:0], derotate_first};
    end
  end

  assign derotate_second = derotate_token[0];

  always_ff @(posedge clk) begin
    if (fold_token[1]) begin
      sample_held      <= sample;
      derotate_address <= {fold_subcarrier[3:1], fold_column};
      derotate_half    <= fold_subcarrier[0];
      derotate_bin     <= 1'b0;
    end
    if (fold_token[2]) begin
      cosine_held <= cosine;
      sine_held   <= sine;
    end
    if (bin_valid) begin
      sample_held      <= bin_current;
      cosine_held      <= bin_previous[15:0];
      sine_held        <= bin_previous[31:16];
      derotate_address <= bin_address;
      derotate_bin     <= 1'b1;
    end
    if (derotate_token[2]) begin
      product_i <= mult_result;
    end
  end

  // read, add and write back
  logic       rmw_read;
  logic [1:0] rmw_mask;

  logic [2:0]      rmw_valid;
  logic [2:0][7:0] rmw_address;
  logic [2:0][1:0] rmw_mask_q;
  logic [2:0]      rmw_forward;

  logic        rmw_write;
  logic [31:0] pending_half;
  logic [31:0] old_half;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [63:0] rmw_data;

  assign rmw_read = derotate_second;
  assign rmw_mask = derotate_bin ? 2'b11 : (derotate_half ? 2'b10 : 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= 3'd0;
    end else begin
      rmw_valid <= {rmw_valid[1:0], rmw_read};
    end
  end

  // Forward the pending half to a read of the same half two cycles later, because its write-back has not reached the macro yet.
  always_ff @(posedge clk) begin
    rmw_address <= {rmw_address[1:0], derotate_address};
    rmw_mask_q  <= {rmw_mask_q[1:0], rmw_mask};
    rmw_forward <= {rmw_forward[1:0],
                    rmw_valid[1] && (rmw_address[1] == derotate_address) && (rmw_mask_q[1] == rmw_mask)};
  end

  assign rmw_write = rmw_valid[2];
  assign old_half  = rmw_forward[2] ? pending_half
                                    : (rmw_mask_q[2][1] ? grid_read_data[63:32] : grid_read_data[31:0]);
  assign sum_i     = old_half[15:0] + product_i[15:0];
  assign sum_q     = old_half[31:16] + mult_result[15:0];

  always_comb begin
    if (rmw_mask_q[2] == 2'b11) begin
      rmw_data = {grid_read_data[63:32] + mult_result, grid_read_data[31:0] + product_i};
    end else begin
      rmw_data = {sum_q, sum_i, sum_q, sum_i};
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_write) begin
      pending_half <= rmw_data[31:0];
    end
  end

  // normalize the pass 1 bins
  logic [30:0] magnitude;
  logic [30:0] scan_bits;
  logic [4:0]  shift_first;
  logic [4:0]  shift_second;
  logic [4:0]  pack_shift;
  logic [31:0] packed_data;

  assign scan_bits = (grid_read_data[30:0] ^ {31{grid_read_data[31]}})
                   | (grid_read_data[62:32] ^ {31{grid_read_data[63]}});

  function automatic logic [4:0] normalize_shift(input logic [30:0] bits);
    logic [4:0] width;
    width = 5'd0;
    for (int b = 0; b < 31; b++) begin
      if (bits[b]) begin
        width = 5'(b + 1);
      end
    end
    return (width > 5'd15) ? width - 5'd15 : 5'd0;
  endfunction

  function automatic logic [15:0] shift_part(input logic [31:0] value, input logic [4:0] amount);
    return 16'(signed'(value) >>> amount);
  endfunction

  assign pack_shift  = event_first_data ? shift_first : shift_second;
  assign packed_data = {shift_part(grid_read_data[63:32], pack_shift), shift_part(grid_read_data[31:0], pack_shift)};

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      if (tau == 10'd35) begin
        shift_first <= normalize_shift(magnitude);
        magnitude   <= scan_bits;
      end else if (tau == 10'd67) begin
        shift_second <= normalize_shift(magnitude);
      end else if (tau == 10'd3) begin
        magnitude <= scan_bits;
      end else begin
        magnitude <= magnitude | scan_bits;
      end
    end
  end

  // halve the 17-bit sums
  function automatic logic [31:0] half_sum(input logic [31:0] a, input logic [31:0] b);
    return {16'((17'(signed'(a[31:16])) + 17'(signed'(b[31:16]))) >> 1),
            16'((17'(signed'(a[15:0])) + 17'(signed'(b[15:0]))) >> 1)};
  endfunction

  function automatic logic [33:0] difference(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] difference_i;
    logic [16:0] difference_q;
    difference_i = 17'(signed'(a[15:0])) - 17'(signed'(b[15:0]));
    difference_q = 17'(signed'(a[31:16])) - 17'(signed'(b[31:16]));
    return {difference_q, difference_i};
  endfunction

  // Form (d x 32767) >>> 16 for k = 0 as d >>> 1 corrected by one, so the span-1 stages need no multiplier.
  function automatic logic [15:0] scale_unit(input logic [16:0] value);
    logic [15:0] half;
    logic        up;
    logic        down;
    half = value[16:1];
    if (value[0]) begin
      up   = (half[15:14] == 2'b10);
      down = (half[15:14] == 2'b01);
    end else begin
      up   = (half == 16'h8000);
      down = !half[15] && (half != 16'd0);
    end
    return half + {{15{down}}, up | down};
  endfunction

  function automatic logic [31:0] scale_pair(input logic [33:0] delta);
    return {scale_unit(delta[33:17]), scale_unit(delta[16:0])};
  endfunction

  logic [63:0] word_first;
  logic [31:0] even_first;
  logic [31:0] even_second;
  logic [31:0] odd_first;
  logic [31:0] odd_second;
  logic [33:0] delta_even;
  logic [33:0] delta_odd;
  logic [63:0] sum_word;
  logic [63:0] lower_word;
  logic [63:0] first_update;
  logic [63:0] held_word;
  logic [33:0] delta_odd_held;

  // Pair the same half of two words. The span-1 stage along d pairs the two halves of each word instead.
  always_comb begin
    even_first  = word_first[31:0];
    even_second = word_mode ? word_first[63:32] : grid_read_data[31:0];
    odd_first   = word_mode ? grid_read_data[31:0] : word_first[63:32];
    odd_second  = grid_read_data[63:32];
    delta_even  = difference(even_first, even_second);
    delta_odd   = difference(odd_first, odd_second);
    sum_word    = {half_sum(odd_first, odd_second), half_sum(even_first, even_second)};
    lower_word  = {scale_pair(delta_odd), scale_pair(delta_even)};
    if (word_mode) begin
      first_update = {lower_word[31:0], sum_word[31:0]};
    end else if (final_mode && !doppler_mode) begin
      first_update = 64'd0;
    end else begin
      first_update = sum_word;
    end
  end

  // hold the second word's outputs
  always_ff @(posedge clk) begin
    if (event_first_data) begin
      word_first <= (state == PACK) ? {32'd0, packed_data} : grid_read_data;
    end
    if (event_second_data) begin
      delta_odd_held <= delta_odd;
    end
    if (event_second_data && !pair_mode) begin
      held_word <= word_mode ? {lower_word[63:32], sum_word[63:32]} : lower_word;
    end
    if (pair_mode && event_8) begin
      held_word[15:0] <= mult_result[15:0];
    end
    if (pair_mode && event_9) begin
      held_word[31:16] <= mult_result[15:0];
    end
    if (pair_mode && event_10) begin
      held_word[47:32] <= mult_result[15:0];
    end
  end

  // search the peak in storage order
  logic [31:0] best_power_even;
  logic [8:0]  best_position_even;
  logic [31:0] best_power_odd;
  logic [7:0]  best_word_odd;
  logic        power_event;
  logic        power_odd;
  logic [8:0]  power_position;

  always_comb begin
    power_event    = final_mode && (event_8 || event_9 || event_10 || event_11);
    power_odd      = tau_step[0];
    power_position = {tau_step[1] ? (lag_word[2] | span_bit(stage)) : lag_word[2], power_odd};
  end

  always_ff @(posedge clk) begin
    if (final_mode && tau == 10'd0) begin
      best_power_even    <= 32'd0;
      best_position_even <= doppler_mode ? 9'd384 : 9'd0;
      best_power_odd     <= 32'd0;
      best_word_odd      <= 8'd192;
    end else if (power_event) begin
      if (doppler_mode && power_odd) begin
        if (mult_result > best_power_odd) begin
          best_power_odd    <= mult_result;
          best_word_odd     <= power_position[8:1];
        end
      end else if (mult_result > best_power_even) begin
        best_power_even    <= mult_result;
        best_position_even <= power_position;
      end
    end
  end

  logic handoff_odd;

  function automatic logic [3:0] slot_candidate(input logic [2:0] slot);
    return 4'(int'(slot) * LANES + LANE_INDEX + (sweep ? 6 * LANES : 0));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      doppler_mode <= 1'b0;
      pair         <= 2'd0;
      stage        <= 4'd0;
      tau          <= 10'd0;
      handoff_odd  <= 1'b0;
      fold_last    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      tau <= tau + 10'd1;

      case (state)
        IDLE: begin
          tau <= 10'd0;
          if (clear_start) begin
            state <= CLEAR;
          end else if (doppler_start) begin
            state        <= SCAN;
            doppler_mode <= 1'b1;
            pair         <= 2'd0;
          end else if (round_start) begin
            state        <= GAP;
            doppler_mode <= 1'b0;
          end
        end

        CLEAR: begin
          if (tau == 10'd255) begin
            state <= IDLE;
          end
        end

        SCAN: begin
          if (tau >= 10'd68 && !read_slot) begin
            state <= PACK;
            tau   <= 10'd0;
          end
        end

        PACK: begin
          if (stage_end) begin
            state <= TRANSFORM;
            stage <= STAGE_T16;
            tau   <= 10'd0;
          end
        end

        TRANSFORM: begin
          if (stage_end) begin
            tau <= 10'd0;
            if (stage != STAGE_FINAL) begin
              stage <= stage + 4'd1;
            end else if (doppler_mode) begin
              state       <= HANDOFF;
              handoff_odd <= 1'b0;
            end else begin
              state <= THRESHOLD;
            end
          end
        end

        // offer each winning point until the CORDIC takes it
        HANDOFF: begin
          if (tau == 10'd3) begin
            tau <= 10'd0;
            if (peak_accept) begin
              handoff_odd <= 1'b1;
              if (handoff_odd) begin
                if (pair == 2'd2) begin
                  state <= IDLE;
                end else begin
                  state <= SCAN;
                  pair  <= pair + 2'd1;
                end
              end
            end
          end
        end

        GAP: begin
          if (tau == 10'd3) begin
            state     <= FOLD;
            fold_last <= 1'b0;
          end
        end

        FOLD: begin
          if (fold_start && sample_group == 9'((12'd4 << reps) - 12'd1)) begin
            fold_last <= 1'b1;
          end
          if (fold_last && fold_token == 3'd0 && derotate_token == 3'd0 && !rmw_write && !read_slot) begin
            state <= TRANSFORM;
            stage <= 4'd0;
            tau   <= 10'd0;
          end
        end

        // compare once the floor level is stable
        THRESHOLD: begin
          if (!floor_ready) begin
            tau <= 10'd0;
          end else if (tau == 10'd2) begin
            state        <= RESULT;
            result_valid <= 1'b1;
          end
        end

        RESULT: begin
          if (result_taken) begin
            state        <= IDLE;
            result_valid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

  // set up the round
  always_ff @(posedge clk) begin
    if (state == IDLE && round_start) begin
      candidate <= round_candidate;
      doppler   <= round_doppler;
    end
    if (state == GAP && tau == 10'd3) begin
      gap_step <= phase_step + mult_result[17:0];
    end
    if (state == GAP) begin
      accumulator <= 18'd0;
    end else if (fold_token[0]) begin
      accumulator <= accumulator + (fold_gap ? gap_step : phase_step);
    end
    if (state == THRESHOLD) begin
      result_detected <= best_power_even > floor_level;
    end
  end

  assign peak_valid     = (state == HANDOFF) && (tau == 10'd3);
  assign peak_candidate = slot_candidate({pair, handoff_odd});
  assign peak_value     = handoff_odd ? grid_read_data[63:32] : grid_read_data[31:0];

  // select the multiplier operands
  always_comb begin
    logic [31:0] point;
    mult_x_i   = 17'd0;
    mult_x_q   = 17'd0;
    mult_w_i   = 16'd0;
    mult_w_q   = 16'd0;
    mult_swap  = 1'b0;
    mult_shift = 5'd16;
    point      = 32'd0;

    if (state == GAP) begin
      mult_x_i   = 17'(signed'(doppler));
      mult_w_i   = format ? 16'd400 : 16'd457;
      mult_shift = 5'd4;
    end else if (bin_valid) begin
      mult_x_i   = 17'(signed'(bin_current[15:0]));
      mult_x_q   = 17'(signed'(bin_current[31:16]));
      mult_w_i   = bin_previous[15:0];
      mult_w_q   = bin_previous[31:16];
      mult_shift = 5'd10;
    end else if (fold_token[2]) begin
      mult_x_i   = 17'(signed'(sample_held[15:0]));
      mult_x_q   = 17'(signed'(sample_held[31:16]));
      mult_w_i   = cosine;
      mult_w_q   = sine;
      mult_shift = derotate_shift;
    end else if (derotate_second) begin
      mult_x_i   = 17'(signed'(sample_held[15:0]));
      mult_x_q   = 17'(signed'(sample_held[31:16]));
      mult_w_i   = cosine_held;
      mult_w_q   = sine_held;
      mult_swap  = 1'b1;
      mult_shift = derotate_bin ? 5'd10 : derotate_shift;
    end else if (pair_mode && (event_second_data || event_6)) begin
      mult_x_i  = delta_even[16:0];
      mult_x_q  = delta_even[33:17];
      mult_w_i  = twiddle_cos;
      mult_w_q  = twiddle_sin;
      mult_swap = event_6;
    end else if (pair_mode && (event_7 || event_8)) begin
      mult_x_i  = delta_odd_held[16:0];
      mult_x_q  = delta_odd_held[33:17];
      mult_w_i  = twiddle_cos;
      mult_w_q  = twiddle_sin;
      mult_swap = event_8;
    end else if (final_mode && (event_second_data || event_6 || event_7 || event_8)) begin
      if (event_second_data) begin
        point = sum_word[31:0];
      end else if (event_6) begin
        point = sum_word[63:32];
      end else if (event_7) begin
        point = held_word[31:0];
      end else begin
        point = held_word[63:32];
      end
      mult_x_i   = 17'(signed'(point[15:0]));
      mult_x_q   = 17'(signed'(point[31:16]));
      mult_w_i   = point[15:0];
      mult_w_q   = point[31:16];
      mult_shift = 5'd0;
    end
  end

  // request reads on one phase and writes on the other
  always_comb begin
    grid_enable     = 1'b0;
    grid_write      = 1'b0;
    grid_mask       = 2'b11;
    grid_address    = 8'd0;
    grid_write_data = 64'd0;

    if (state == CLEAR) begin
      grid_enable  = 1'b1;
      grid_write   = 1'b1;
      grid_address = tau[7:0];
    end else if (rmw_read) begin
      grid_enable  = 1'b1;
      grid_address = derotate_address;
    end else if (rmw_write) begin
      grid_enable     = 1'b1;
      grid_write      = 1'b1;
      grid_mask       = rmw_mask_q[2];
      grid_address    = rmw_address[2];
      grid_write_data = rmw_data;
    end else if (state == SCAN) begin
      grid_enable  = (tau < 10'd64);
      grid_address = {pair, tau[5:0]};
    end else if (state == HANDOFF) begin
      grid_enable  = (tau == 10'd0);
      grid_address = handoff_odd ? best_word_odd : best_position_even[8:1];
    end else if (state == PACK) begin
      if (event_read) begin
        grid_enable  = 1'b1;
        grid_address = {pair, tau_step[1], lag_index[0][4:0]};
      end else if (event_second_data) begin
        grid_enable     = 1'b1;
        grid_write      = 1'b1;
        grid_address    = {3'd6, lag_index[1][4:0]};
        grid_write_data = {packed_data, word_first[31:0]};
      end
    end else if (state == TRANSFORM) begin
      if (event_read) begin
        grid_enable  = 1'b1;
        grid_address = read_word;
      end else if (event_second_data) begin
        grid_enable     = 1'b1;
        grid_write      = 1'b1;
        grid_address    = lag_word[1];
        grid_write_data = first_update;
      end else if ((pair_mode && event_11) || (!pair_mode && event_7)) begin
        grid_enable     = 1'b1;
        grid_write      = 1'b1;
        grid_address    = (pair_mode ? lag_word[2] : lag_word[1]) | span_bit(stage);
        if (pair_mode) begin
          grid_write_data = {mult_result[15:0], held_word[47:0]};
        end else if (final_mode && !doppler_mode) begin
          grid_write_data = 64'd0;
        end else begin
          grid_write_data = held_word;
        end
      end
    end
  end

  // report the peak as bitrev4(dp) and bitrev5(tp)
  assign result_delay     = {best_position_even[0], best_position_even[6], best_position_even[7],
                             best_position_even[8]};
  assign result_frequency = {best_position_even[1], best_position_even[2], best_position_even[3],
                             best_position_even[4], best_position_even[5]};
  assign result_power     = best_power_even;
  assign result_doppler   = doppler;

endmodule
