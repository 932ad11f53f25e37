// Ingress

module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [63:0]  ing_data,
  input  logic         ing_first,
  input  logic [3:0]   ing_start,
  input  logic [3:0]   enable,
  input  logic [11:0]  reps,
  input  logic [5:0]   gap_groups,
  input  logic         table_wait,
  input  logic [3:0]   smp_ready,
  output logic [3:0]   smp_valid,
  output logic [255:0] smp_data,
  output logic [3:0]   smp_first,
  output logic [3:0]   smp_start,
  output logic [3:0]   part_ready,
  output logic [3:0]   part_enable,
  output logic [3:0]   part_busy,
  output logic [3:0]   occasion,
  output logic [63:0]  occasions,
  output logic         sample_valid,
  output logic [1:0]   sample_hop,
  output logic [63:0]  sample_data,
  output logic         sample_first,
  output logic         sample_last,
  output logic [2:0]   sample_reps
);

  logic [68:0] entry0;
  logic [68:0] entry1;
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        accept;
  logic        head_valid;
  logic [68:0] head_beat;

  logic        synced;
  logic [2:0]  position_hop;
  logic [2:0]  position_word;
  logic [3:0]  start_pending;

  logic [63:0] beat_data;
  logic        beat_first;
  logic [3:0]  beat_start;
  logic [2:0]  beat_hop;
  logic [2:0]  beat_word;
  logic        live;
  logic [3:0]  group_starts;
  logic [3:0]  here;
  logic        start_hold;
  logic        take;

  logic [3:0]  idle;
  logic [3:0]  starting;
  logic [3:0]  forward;
  logic [3:0]  stall;
  logic [3:0]  complete;
  logic [3:0]  finishing;
  logic [11:0] occasion_reps;
  logic        sample_word0;
  logic [3:0]  last_pending;
  logic [3:0]  delivered;

  // Address the skid buffer by pointers, so that the decision to take the
  // head beat drives no data register.
  assign accept     = ing_valid && ing_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, take};
  assign head_valid = count != 2'd0;
  assign head_beat  = read_ptr ? entry1 : entry0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= '0;
      ing_ready <= 1'b0;
    end else begin
      count     <= count_next;
      ing_ready <= count_next != 2'd2;
      if (accept) begin
        write_ptr <= !write_ptr;
      end
      if (take) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // write the skid buffer
  always_ff @(posedge clk) begin
    if (accept && !write_ptr) begin
      entry0 <= {ing_start, ing_first, ing_data};
    end
    if (accept && write_ptr) begin
      entry1 <= {ing_start, ing_first, ing_data};
    end
  end

  // place the head beat in its symbol group
  assign beat_data  = head_beat[63:0];
  assign beat_first = head_beat[64];
  assign beat_start = head_beat[68:65];

  assign beat_hop     = beat_first ? 3'd0 : position_hop;
  assign beat_word    = beat_first ? 3'd0 : position_word;
  assign live         = head_valid && (beat_first || synced) && !beat_hop[2];
  assign group_starts = beat_first ? beat_start & enable : start_pending;

  assign here[0] = live && beat_hop[1:0] == 2'd0;
  assign here[1] = live && beat_hop[1:0] == 2'd1;
  assign here[2] = live && beat_hop[1:0] == 2'd2;
  assign here[3] = live && beat_hop[1:0] == 2'd3;

  // Hold the beat that signals a start until every partition it starts is
  // idle. The whole link waits with it. While a new hopping table waits for
  // the occasions that read the one in use, hold it too, but only while no
  // hop set is in capture: those occasions then end without another beat.
  // With one in capture the beat goes on, since that occasion needs the
  // beats behind it, and its occasion reads the table in use.
  assign start_hold = beat_first && |(beat_start & enable & (~idle | {4{table_wait && !(|occasion)}}));

  assign take = head_valid && !start_hold && !(|(here & stall));

  // advance the beat position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced        <= 1'b0;
      position_hop  <= '0;
      position_word <= '0;
      start_pending <= '0;
    end else if (take) begin
      if (beat_first) begin
        synced        <= 1'b1;
        start_pending <= beat_start & enable;
      end

      if (live) begin
        if (beat_word == 3'd5) begin
          position_word <= '0;
          position_hop  <= beat_hop + 3'd1;
        end else begin
          position_word <= beat_word + 3'd1;
          position_hop  <= beat_hop;
        end
      end
    end
  end

  // register the partition ready flags on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_ready <= '0;
    end else begin
      part_ready <= smp_ready;
    end
  end

  // Each partition's enable stays high from the take of its occasion's last
  // beat until the last word is delivered.
  assign part_enable = enable | finishing;

  // frame each hop set
  occasion_frame u_frame0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable[0]),
    .reps          (reps[2:0]),
    .gap_groups    (gap_groups),
    .part_ready    (part_ready[0]),
    .last_pending  (last_pending[0]),
    .delivered     (delivered[0]),
    .beat_word     (beat_word),
    .beat_start    (group_starts[0]),
    .beat_take     (take && here[0]),
    .idle          (idle[0]),
    .starting      (starting[0]),
    .forward       (forward[0]),
    .stall         (stall[0]),
    .complete      (complete[0]),
    .finishing     (finishing[0]),
    .busy          (part_busy[0]),
    .occasion_reps (occasion_reps[2:0]),
    .occasion      (occasion[0]),
    .occasions     (occasions[15:0])
  );

  occasion_frame u_frame1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable[1]),
    .reps          (reps[5:3]),
    .gap_groups    (gap_groups),
    .part_ready    (part_ready[1]),
    .last_pending  (last_pending[1]),
    .delivered     (delivered[1]),
    .beat_word     (beat_word),
    .beat_start    (group_starts[1]),
    .beat_take     (take && here[1]),
    .idle          (idle[1]),
    .starting      (starting[1]),
    .forward       (forward[1]),
    .stall         (stall[1]),
    .complete      (complete[1]),
    .finishing     (finishing[1]),
    .busy          (part_busy[1]),
    .occasion_reps (occasion_reps[5:3]),
    .occasion      (occasion[1]),
    .occasions     (occasions[31:16])
  );

  occasion_frame u_frame2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable[2]),
    .reps          (reps[8:6]),
    .gap_groups    (gap_groups),
    .part_ready    (part_ready[2]),
    .last_pending  (last_pending[2]),
    .delivered     (delivered[2]),
    .beat_word     (beat_word),
    .beat_start    (group_starts[2]),
    .beat_take     (take && here[2]),
    .idle          (idle[2]),
    .starting      (starting[2]),
    .forward       (forward[2]),
    .stall         (stall[2]),
    .complete      (complete[2]),
    .finishing     (finishing[2]),
    .busy          (part_busy[2]),
    .occasion_reps (occasion_reps[8:6]),
    .occasion      (occasion[2]),
    .occasions     (occasions[47:32])
  );

  occasion_frame u_frame3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable[3]),
    .reps          (reps[11:9]),
    .gap_groups    (gap_groups),
    .part_ready    (part_ready[3]),
    .last_pending  (last_pending[3]),
    .delivered     (delivered[3]),
    .beat_word     (beat_word),
    .beat_start    (group_starts[3]),
    .beat_take     (take && here[3]),
    .idle          (idle[3]),
    .starting      (starting[3]),
    .forward       (forward[3]),
    .stall         (stall[3]),
    .complete      (complete[3]),
    .finishing     (finishing[3]),
    .busy          (part_busy[3]),
    .occasion_reps (occasion_reps[11:9]),
    .occasion      (occasion[3]),
    .occasions     (occasions[63:48])
  );

  // Register the forwarded beat centrally. It feeds the noise floor and the
  // smp_ registers, which sit at the partitions and take it without logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_hop   <= '0;
      sample_word0 <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
      sample_reps  <= '0;
    end else begin
      sample_valid <= take && |(here & forward);
      sample_hop   <= beat_hop[1:0];
      sample_word0 <= beat_word == 3'd0;
      sample_first <= |(here & starting);
      sample_last  <= |(here & complete);
      case (beat_hop[1:0])
        2'd0:    sample_reps <= occasion_reps[2:0];
        2'd1:    sample_reps <= occasion_reps[5:3];
        2'd2:    sample_reps <= occasion_reps[8:6];
        default: sample_reps <= occasion_reps[11:9];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      sample_data <= beat_data;
    end
  end

  // drive the smp_ ports
  smp_port u_port0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (sample_valid && sample_hop == 2'd0),
    .sample_data  (sample_data),
    .sample_word0 (sample_word0),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .part_ready   (part_ready[0]),
    .last_pending (last_pending[0]),
    .delivered    (delivered[0]),
    .smp_valid    (smp_valid[0]),
    .smp_data     (smp_data[63:0]),
    .smp_first    (smp_first[0]),
    .smp_start    (smp_start[0])
  );

  smp_port u_port1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (sample_valid && sample_hop == 2'd1),
    .sample_data  (sample_data),
    .sample_word0 (sample_word0),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .part_ready   (part_ready[1]),
    .last_pending (last_pending[1]),
    .delivered    (delivered[1]),
    .smp_valid    (smp_valid[1]),
    .smp_data     (smp_data[127:64]),
    .smp_first    (smp_first[1]),
    .smp_start    (smp_start[1])
  );

  smp_port u_port2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (sample_valid && sample_hop == 2'd2),
    .sample_data  (sample_data),
    .sample_word0 (sample_word0),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .part_ready   (part_ready[2]),
    .last_pending (last_pending[2]),
    .delivered    (delivered[2]),
    .smp_valid    (smp_valid[2]),
    .smp_data     (smp_data[191:128]),
    .smp_first    (smp_first[2]),
    .smp_start    (smp_start[2])
  );

  smp_port u_port3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (sample_valid && sample_hop == 2'd3),
    .sample_data  (sample_data),
    .sample_word0 (sample_word0),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .part_ready   (part_ready[3]),
    .last_pending (last_pending[3]),
    .delivered    (delivered[3]),
    .smp_valid    (smp_valid[3]),
    .smp_data     (smp_data[255:192]),
    .smp_first    (smp_first[3]),
    .smp_start    (smp_start[3])
  );

endmodule
