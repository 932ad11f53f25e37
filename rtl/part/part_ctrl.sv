// Partition sequencer

module part_ctrl #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             started,
  input  logic             capturing,
  input  logic             captured,
  output logic             reopen,
  input  logic [2:0]       reps,
  input  logic [15:0]      threshold,

  input  logic             nf_valid,
  input  logic [31:0]      nf_floor,
  output logic             floor_ready,
  output logic [31:0]      floor_value,
  output logic [31:0]      floor_level,

  output logic             phase,
  output logic             lane_clock_enable,
  output logic             pass1_clock_enable,
  output logic             pass1_hop,

  output logic             clear_start,
  output logic             doppler_start,
  output logic             round_start,
  output logic             sweep,
  output logic [3:0]       round,
  input  logic [LANES-1:0] lane_busy,

  output logic             pass1_start,
  input  logic             pass1_busy,
  input  logic             cordic_active,

  output logic             broadcast_start,
  input  logic             broadcast_busy,

  output logic [3:0]       occasion_count,
  input  logic             report_done
);

  localparam int SWEEPS = (LANES == 1) ? 2 : 1;
  localparam int ROUNDS = 12 / LANES;

  typedef enum logic [3:0] {
    IDLE,
    EARLY_CLEAR,
    CAPTURE,
    BIN,
    DOPPLER,
    SWEEP_CLEAR,
    CLEAR,
    ROUND,
    ROUND_WAIT,
    REPORT
  } state_t;

  state_t     state;
  logic [2:0] settle;
  logic       lanes_idle;
  logic       settled;

  assign lanes_idle = (lane_busy == '0);
  assign settled    = (settle == 3'd7);

  // Wait a few cycles after each command before testing busy, because a unit shows busy a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      settle          <= 3'd0;
      phase           <= 1'b0;
      clear_start     <= 1'b0;
      doppler_start   <= 1'b0;
      round_start     <= 1'b0;
      pass1_start     <= 1'b0;
      broadcast_start <= 1'b0;
      reopen          <= 1'b0;
      sweep           <= 1'b0;
      round           <= 4'd0;
      occasion_count  <= 4'd0;
    end else begin
      phase           <= ~phase;
      clear_start     <= 1'b0;
      doppler_start   <= 1'b0;
      round_start     <= 1'b0;
      pass1_start     <= 1'b0;
      broadcast_start <= 1'b0;
      reopen          <= 1'b0;
      if (!settled) begin
        settle <= settle + 3'd1;
      end

      case (state)
        IDLE: begin
          if (capturing) begin
            state       <= EARLY_CLEAR;
            clear_start <= 1'b1;
            settle      <= 3'd0;
          end
        end

        // clear the grids during capture
        EARLY_CLEAR: begin
          if (settled && lanes_idle) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (captured) begin
            state          <= BIN;
            pass1_start    <= 1'b1;
            sweep          <= 1'b0;
            settle         <= 3'd0;
            occasion_count <= occasion_count + 4'd1;
          end else if (!capturing) begin
            state <= IDLE;
          end
        end

        BIN: begin
          if (settled && !pass1_busy) begin
            state         <= DOPPLER;
            doppler_start <= 1'b1;
            settle        <= 3'd0;
          end
        end

        DOPPLER: begin
          if (settled && lanes_idle && !cordic_active) begin
            clear_start <= 1'b1;
            settle      <= 3'd0;
            if (int'(sweep) + 1 < SWEEPS) begin
              state <= SWEEP_CLEAR;
              sweep <= 1'b1;
            end else begin
              state <= CLEAR;
            end
          end
        end

        SWEEP_CLEAR: begin
          if (settled && lanes_idle) begin
            state       <= BIN;
            pass1_start <= 1'b1;
            settle      <= 3'd0;
          end
        end

        CLEAR: begin
          if (settled && lanes_idle) begin
            state       <= ROUND;
            round       <= 4'd0;
            round_start <= 1'b1;
            settle      <= 3'd0;
          end
        end

        // let the lanes form the gap step
        ROUND: begin
          if (settled) begin
            state           <= ROUND_WAIT;
            broadcast_start <= 1'b1;
            settle          <= 3'd0;
          end
        end

        ROUND_WAIT: begin
          if (settled && lanes_idle && !broadcast_busy) begin
            settle <= 3'd0;
            if (int'(round) + 1 < ROUNDS) begin
              state       <= ROUND;
              round       <= round + 4'd1;
              round_start <= 1'b1;
            end else begin
              state <= REPORT;
            end
          end
        end

        REPORT: begin
          if (report_done) begin
            state  <= IDLE;
            reopen <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Run the gated clocks during the core reset too, as noise_est does. A simulator that sees the reset start
  // low finds no falling edge, and only clock edges then clear the gated registers.
  assign lane_clock_enable  = !rst_n || ((state != IDLE) && (state != CAPTURE) && (state != REPORT));
  assign pass1_clock_enable = !rst_n || (state == BIN) || (state == DOPPLER);
  assign pass1_hop          = (state == BIN);

  // Compare P with (T x F) >> S, which is exact because P << S has no bits below S.
  logic [4:0]  floor_count;
  logic [47:0] floor_product;
  logic [4:0]  threshold_shift;

  assign threshold_shift = (reps < 3'd3) ? 5'(5'd24 - {2'b00, reps}) : 5'(5'd18 + {2'b00, reps});
  assign floor_level     = 32'(floor_product >> threshold_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_ready <= 1'b0;
      floor_count <= 5'd0;
    end else if (started) begin
      floor_ready <= 1'b0;
      floor_count <= 5'd0;
    end else if (nf_valid) begin
      floor_ready <= 1'b0;
      floor_count <= 5'd16;
    end else if (floor_count != 5'd0) begin
      floor_count <= floor_count - 5'd1;
      if (floor_count == 5'd1) begin
        floor_ready <= 1'b1;
      end
    end
  end

  // multiply by one bit of T a cycle
  always_ff @(posedge clk) begin
    if (nf_valid) begin
      floor_value   <= nf_floor;
      floor_product <= 48'd0;
    end else if (floor_count != 5'd0) begin
      floor_product <= {floor_product[46:0], 1'b0}
                     + (threshold[4'(floor_count - 5'd1)] ? {16'd0, floor_value} : 48'd0);
    end
  end

endmodule
