// Occasion framing of one hop set

module occasion_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [2:0]  reps,
  input  logic [5:0]  gap_groups,
  input  logic        part_ready,
  input  logic        last_pending,
  input  logic        delivered,
  input  logic [2:0]  beat_word,
  input  logic        beat_start,
  input  logic        beat_take,
  output logic        idle,
  output logic        starting,
  output logic        forward,
  output logic        stall,
  output logic        complete,
  output logic        finishing,
  output logic        busy,
  output logic [2:0]  occasion_reps,
  output logic        occasion,
  output logic [15:0] occasions
);

  logic       in_gap;
  logic [8:0] groups_left;
  logic [5:0] gap_left;
  logic [5:0] gap_taken;
  logic [2:0] latched_reps;
  logic       wait_busy;
  logic       group_end;
  logic       enter_gap;

  logic       load_groups;
  logic       count_group;
  logic       load_gap;
  logic       count_gap;
  logic       completed;

  // After the last word the partition needs a few cycles to drop smp_ready,
  // so a new occasion waits until the word is taken and the low level seen.
  assign idle = part_ready && !wait_busy && !last_pending;

  // The occasion is complete when ingress takes its last beat: it is counted
  // then, and its last word must still reach the partition. Keep the
  // partition's enable high from that take until the word is delivered,
  // since the partition leaves capture when its enable falls.
  assign finishing = completed || last_pending;

  // Decode the beat at the head of ingress. The occasion's last beat goes on
  // without waiting for part_ready, since smp_port holds its word until the
  // partition takes it: a write performed after its transfer then cannot
  // reach it.
  assign group_end     = beat_word == 3'd5;
  assign starting      = enable && beat_start && beat_word == 3'd0;
  assign forward       = enable && (starting || (occasion && !in_gap));
  assign stall         = forward && !complete && !(starting ? idle : part_ready);
  assign complete      = forward && !starting && group_end && groups_left == '0;
  assign occasion_reps = starting ? reps : latched_reps;

  // Only R = 128 has 256 groups left after group 255.
  assign enter_gap = groups_left == 9'd256 && gap_groups != '0;

  // track the occasion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occasion     <= 1'b0;
      in_gap       <= 1'b0;
      latched_reps <= '0;
    end else if (!enable) begin
      occasion <= 1'b0;
      in_gap   <= 1'b0;
    end else if (beat_take) begin
      if (starting) begin
        occasion     <= 1'b1;
        in_gap       <= 1'b0;
        latched_reps <= reps;
      end else if (occasion && group_end) begin
        if (in_gap) begin
          if (gap_left == 6'd1) begin
            in_gap <= 1'b0;
          end
        end else if (groups_left == '0) begin
          occasion <= 1'b0;
        end else if (enter_gap) begin
          in_gap <= 1'b1;
        end
      end
    end
  end

  // Update the counters a cycle after the beat, which keeps them out of the
  // path that decides whether ingress takes it. The next group end of the
  // hop set is at least five beats later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_groups <= 1'b0;
      count_group <= 1'b0;
      load_gap    <= 1'b0;
      count_gap   <= 1'b0;
      completed   <= 1'b0;
    end else begin
      load_groups <= beat_take && starting;
      count_group <= beat_take && forward && !starting && group_end && groups_left != '0;
      load_gap    <= beat_take && forward && !starting && group_end && enter_gap;
      count_gap   <= beat_take && enable && !starting && occasion && in_gap && group_end;
      completed   <= beat_take && complete;
    end
  end

  // Keep the gap length that the take of group 255's last beat saw, so that
  // the decision to enter the gap and its count use one value of GAP.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_taken <= '0;
    end else begin
      gap_taken <= gap_groups;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_left <= '0;
      gap_left    <= '0;
      occasions   <= '0;
    end else begin
      if (load_groups) begin
        groups_left <= (9'd4 << latched_reps) - 9'd1;
      end else if (count_group) begin
        groups_left <= groups_left - 9'd1;
      end

      if (load_gap) begin
        gap_left <= gap_taken;
      end else if (count_gap) begin
        gap_left <= gap_left - 6'd1;
      end

      if (completed) begin
        occasions <= occasions + 16'd1;
      end
    end
  end

  // wait for the partition busy
  // Set the flag as the occasion's last beat is taken, since the pending last word shows only a cycle later
  // and a start beat in that cycle would otherwise pass for an idle partition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_busy <= 1'b0;
    end else if (enable && beat_take && complete) begin
      wait_busy <= 1'b1;
    end else if (!part_ready) begin
      wait_busy <= 1'b0;
    end else if (delivered) begin
      wait_busy <= 1'b1;
    end
  end

  // The partition reads the hopping table until it has reported and shows
  // idle again. Mark the occasion from its start until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (beat_take && starting) begin
      busy <= 1'b1;
    end else if (!occasion && idle) begin
      busy <= 1'b0;
    end
  end

endmodule
