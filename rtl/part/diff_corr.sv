// Pass 1 differential correlation

module diff_corr #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,
  input  logic [2:0]           reps,
  input  logic                 start,
  input  logic                 sweep,
  output logic                 busy,

  output logic                 read_valid,
  output logic [2:0]           read_mask,
  output logic [9:0]           read_address,
  input  logic [191:0]         store_words,

  output logic [6:0]           hop_address,
  input  logic [3:0]           hop_offset,

  output logic [LANES-1:0]     bin_valid,
  output logic [7:0]           bin_address,
  output logic [31:0]          bin_current,
  output logic [31:0]          bin_previous,

  input  logic [LANES-1:0]     peak_valid,
  input  logic [4*LANES-1:0]   peak_candidate,
  input  logic [32*LANES-1:0]  peak_value,
  output logic [LANES-1:0]     peak_accept,
  output logic                 cordic_active,
  output logic [191:0]         doppler_steps
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_HOP,
    SECOND_HOP,
    REPETITION,
    FILL,
    PRODUCT,
    ADVANCE,
    DRAIN
  } state_t;

  state_t     state;
  logic [6:0] rep;
  logic [1:0] group;
  logic       parity;
  logic [2:0] product;
  logic       flip;
  logic [3:0] hop_previous;
  logic [3:0] hop_current;
  logic [2:0] hop_wait;
  logic [3:0] drain_count;
  logic       last_rep;

  assign last_rep = ({1'b0, rep} + 8'd1) == (8'd1 << reps);

  function automatic logic [3:0] add_mod12(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  function automatic logic [3:0] sub_mod12(input logic [3:0] a, input logic [3:0] b);
    return (a >= b) ? a - b : 4'(a + 4'd12 - b);
  endfunction

  // map n(4r) to n(4r+g), which is its own inverse
  function automatic logic [3:0] group_map(input logic [1:0] g, input logic [3:0] base);
    case (g)
      2'd0:    return base;
      2'd1:    return base ^ 4'd1;
      2'd2:    return add_mod12(base ^ 4'd1, 4'd6);
      default: return add_mod12(base, 4'd6);
    endcase
  endfunction

  function automatic logic [3:0] candidate_of(input logic [1:0] g, input logic [3:0] k0,
                                              input logic [3:0] hop);
    return sub_mod12(group_map(g, k0), hop);
  endfunction

  function automatic logic lane_of(input logic odd);
    return (LANES == 1) ? 1'b0 : odd;
  endfunction

  logic [3:0] k0;
  logic [3:0] k1;
  logic [3:0] candidate;
  logic       lane;
  logic [2:0] slot;
  logic [4:0] bin;
  logic       in_sweep;
  logic       first_lane;
  logic       issue_allowed;

  always_comb begin
    k0        = {product[2:1], parity, product[0] ^ flip};
    candidate = candidate_of(group, k0, hop_previous);
    k1        = group_map(group, add_mod12(candidate, hop_current));
    bin       = 5'(k1 - k0);
    lane      = lane_of(candidate[0]);
    if (LANES == 1) begin
      slot     = (candidate >= 4'd6) ? 3'(candidate - 4'd6) : candidate[2:0];
      in_sweep = (candidate >= 4'd6) == sweep;
    end else begin
      slot     = candidate[3:1];
      in_sweep = 1'b1;
    end

    // Keep each lane's bin reads on one phase, so that its write-backs never meet a read.
    issue_allowed = (phase == lane);

    // Order the first batch product by lane. Groups 1 and 2 flip the parity of an even k0.
    first_lane = lane_of((group == 2'd1 || group == 2'd2) ^ hop_previous[0]);
  end

  // step through repetitions, groups and batches
  logic       issue;
  logic       fill;

  always_comb begin
    issue = (state == PRODUCT) && in_sweep && issue_allowed;
    fill  = (state == FILL);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      rep          <= 7'd0;
      group        <= 2'd0;
      parity       <= 1'b0;
      product      <= 3'd0;
      flip         <= 1'b0;
      hop_address  <= 7'd0;
      hop_wait     <= 3'd0;
      hop_previous <= 4'd0;
      hop_current  <= 4'd0;
      drain_count  <= 4'd0;
    end else begin
      if (hop_wait != 3'd7) begin
        hop_wait <= hop_wait + 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state       <= FIRST_HOP;
            hop_address <= 7'd0;
            hop_wait    <= 3'd0;
          end
        end

        FIRST_HOP: begin
          if (hop_wait == 3'd7) begin
            state        <= SECOND_HOP;
            hop_previous <= hop_offset;
            hop_address  <= 7'd1;
            hop_wait     <= 3'd0;
          end
        end

        SECOND_HOP: begin
          if (hop_wait == 3'd7) begin
            hop_current <= hop_offset;
            rep         <= 7'd1;
            hop_address <= 7'd2;
            hop_wait    <= 3'd0;
            if (reps == 3'd0) begin
              state <= DRAIN;
            end else begin
              state <= REPETITION;
            end
          end
        end

        // leave out the product across the gap
        REPETITION: begin
          group  <= 2'd0;
          parity <= 1'b0;
          if (reps == 3'd7 && rep == 7'd64) begin
            state <= ADVANCE;
          end else begin
            state <= FILL;
          end
        end

        FILL: begin
          product <= 3'd0;
          flip    <= (LANES != 1) && ((~phase) != first_lane);
          state   <= PRODUCT;
        end

        PRODUCT: begin
          if (issue || !in_sweep) begin
            product <= product + 3'd1;
            if (product == 3'd5) begin
              parity <= ~parity;
              if (parity) begin
                group <= group + 2'd1;
              end
              if (parity && group == 2'd3) begin
                state <= ADVANCE;
              end else begin
                state <= FILL;
              end
            end
          end
        end

        ADVANCE: begin
          if (hop_wait == 3'd7) begin
            hop_previous <= hop_current;
            hop_current  <= hop_offset;
            rep          <= rep + 7'd1;
            hop_address  <= rep + 7'd2;
            hop_wait     <= 3'd0;
            if (last_rep) begin
              state <= DRAIN;
            end else begin
              state <= REPETITION;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd12) begin
            drain_count <= 4'd0;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

  // read a y(r-1) word for the buffer, then one y(r) word per product
  logic [3:0]       fill_tag;
  logic [3:0]       issue_tag;
  logic [3:0]       tag_lane;
  logic [3:0][7:0]  tag_bin;
  logic [3:0][2:0]  tag_current;
  logic [3:0][2:0]  tag_previous;
  logic [191:0]     previous_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fill_tag   <= '0;
      issue_tag  <= '0;
    end else begin
      read_valid <= fill | issue;
      fill_tag   <= {fill_tag[2:0], fill};
      issue_tag  <= {issue_tag[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      read_mask    <= 3'b111;
      read_address <= {rep - 7'd1, group, parity};
    end else begin
      read_mask    <= 3'b001 << k1[3:2];
      read_address <= {rep, group, k1[1]};
    end
    tag_lane     <= {tag_lane[2:0], lane};
    tag_bin      <= {tag_bin[2:0], {slot, bin}};
    tag_current  <= {tag_current[2:0], {k1[3:2], k1[0]}};
    tag_previous <= {tag_previous[2:0], {k0[3:2], k0[0]}};
    if (fill_tag[3]) begin
      previous_words <= store_words;
    end
  end

  // hand the samples and bin to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bin_valid[l] <= issue_tag[3] && (tag_lane[3] == 1'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_address  <= tag_bin[3];
    bin_current  <= store_words[{tag_current[3][2:1], tag_current[3][0], 5'd0} +: 32];
    bin_previous <= previous_words[{tag_previous[3][2:1], tag_previous[3][0], 5'd0} +: 32];
  end

  // run the CORDIC for one peak at a time
  logic        cordic_start;
  logic        cordic_busy;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic [3:0]  cordic_candidate;
  logic        cordic_zero;
  logic [15:0] start_i;
  logic [15:0] start_q;
  logic [3:0]  start_candidate;

  always_comb begin
    cordic_start    = 1'b0;
    peak_accept     = '0;
    start_i         = 16'd0;
    start_q         = 16'd0;
    start_candidate = 4'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (peak_valid[l]) begin
        start_i         = peak_value[32*l +: 16];
        start_q         = peak_value[32*l + 16 +: 16];
        start_candidate = peak_candidate[4*l +: 4];
        peak_accept     = '0;
        peak_accept[l]  = !cordic_busy;
        cordic_start    = !cordic_busy;
      end
    end
  end

  cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (cordic_start),
    .value_i (start_i),
    .value_q (start_q),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .angle   (cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (cordic_start) begin
      cordic_candidate <= start_candidate;
      cordic_zero      <= (start_i == 16'd0) && (start_q == 16'd0);
    end

    // store a zero step for a zero peak
    for (int c = 0; c < 12; c++) begin
      if (cordic_done && cordic_candidate == 4'(c)) begin
        doppler_steps[16*c +: 16] <= cordic_zero ? 16'd0 : cordic_angle;
      end
    end
  end

  assign cordic_active = cordic_busy | cordic_done;

endmodule
