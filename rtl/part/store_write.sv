// Capture into storage

module store_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_start,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_reps,
  input  logic        cfg_format,
  input  logic [15:0] cfg_threshold,
  input  logic        reopen,
  output logic        smp_ready,
  output logic        started,
  output logic        capturing,
  output logic        captured,
  output logic [2:0]  reps,
  output logic        format,
  output logic [15:0] threshold,
  output logic [2:0]  write_enable,
  output logic [9:0]  write_address,
  output logic [63:0] write_data
);

  typedef enum logic [1:0] {
    OPEN,
    CAPTURE,
    CLOSED
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_delayed;
  logic        accepted;
  logic [8:0]  group;
  logic [2:0]  beat;
  logic [8:0]  group_next;
  logic [2:0]  beat_next;
  logic [2:0]  reps_next;
  logic [11:0] words_next;
  logic [11:0] words_total;
  logic        store_word;
  logic        last_word;

  // accept a word that moved on the last edge
  assign accepted = smp_valid & ready_delayed;

  always_comb begin
    state_next = state;
    group_next = group;
    beat_next  = beat;
    reps_next  = reps;
    store_word = 1'b0;

    if (accepted && smp_start) begin
      state_next = CAPTURE;
      group_next = 9'd0;
      beat_next  = 3'd0;
      reps_next  = cfg_reps;
      store_word = 1'b1;
    end else if (state == CAPTURE && !cfg_enable) begin
      state_next = OPEN;
    end else if (accepted && state == CAPTURE) begin
      if (smp_first) begin
        group_next = group + 9'd1;
        beat_next  = 3'd0;
      end else begin
        beat_next = beat + 3'd1;
      end
      store_word = (beat_next <= 3'd5);
    end

    // close after the last group's beat 5
    words_total = 12'd24 << reps_next;
    words_next  = 12'(group_next) * 12'd6 + 12'(beat_next) + 12'd1;
    last_word   = store_word && (words_next == words_total);
    if (last_word) begin
      state_next = CLOSED;
    end
    if (state == CLOSED && reopen) begin
      state_next = OPEN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= OPEN;
      group         <= 9'd0;
      beat          <= 3'd0;
      smp_ready     <= 1'b0;
      ready_delayed <= 1'b0;
      write_enable  <= 3'b000;
    end else begin
      state         <= state_next;
      group         <= group_next;
      beat          <= beat_next;
      ready_delayed <= smp_ready;

      // Drop ready a cycle early near the end, because a word may be moving while ready is decided.
      case (state_next)
        OPEN:    smp_ready <= 1'b1;
        CAPTURE: smp_ready <= (words_next + 12'(smp_ready)) < words_total;
        default: smp_ready <= 1'b0;
      endcase

      write_enable <= 3'b000;
      if (store_word) begin
        write_enable[beat_next[2:1]] <= 1'b1;
      end
    end
  end

  // latch the occasion's configuration with its first word
  always_ff @(posedge clk) begin
    if (accepted && smp_start) begin
      reps      <= cfg_reps;
      format    <= cfg_format;
      threshold <= cfg_threshold;
    end
    write_address <= {group_next, beat_next[0]};
    write_data    <= smp_data;
  end

  assign started   = accepted & smp_start;
  assign capturing = (state == CAPTURE);
  assign captured  = (state == CLOSED);

endmodule
