// Dungarvan-NPRACH top-level testbench

`timescale 1ns / 1ps

module nprach_tb;

  // Sizes and limits
  localparam int BEAM_WIDTH = 261;
  localparam int BEAM_DEPTH = 4;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_REPORTS = 8192;
  localparam int MAX_WRITES = 256;
  localparam int REPORTS_PER_OCCASION = 13;
  localparam int LATENCY_LIMIT = 80000;
  localparam int IDLE_WINDOW = 2000;
  localparam int REPORT_TIMEOUT = 120000;
  localparam int PROGRESS_LIMIT = 200000;
  localparam longint MAX_CYCLES = 4000000;
  localparam int STALL_LIMIT = 64;
  localparam int PROBE_LIMIT = 64;
  localparam int CSR_TIMEOUT = 2000;
  localparam int TABLE_TIMEOUT = 20000;
  localparam int LONG_STALL = 30000;
  localparam int MAX_ERRORS = 20;
  localparam int HANDSHAKE_POINTS = 28;

  // A start for a busy partition may be taken into the ingress registers before the link stops, and a few
  // reports may sit in the merge registers after the partition has gone idle. Neither depth is specified, so
  // the hold check allows four of each.
  localparam int SKID_BEATS = 4;
  localparam int MERGE_SLACK = 4;

  // csr_ack must not rise while rst_n is low, and must be low from the second reg_clk edge after rst_n falls
  // (interface, "Register port").
  localparam int CSR_GRACE_EDGES = 2;

  // The bus reset synchronizer delays the refill, so data may first appear up to nine edges after the release.
  localparam int BEAM_REFILL_LIMIT = 9;

  // Clock periods
  localparam real BUS_PERIOD_NS = 6.4;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 1.0;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ENABLE = 8'h01;
  localparam logic [7:0] ADDR_CELL_ID = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_GAP = 8'h04;
  localparam logic [7:0] ADDR_HOP_CFG = 8'h08;
  localparam logic [7:0] ADDR_FLOOR = 8'h0C;
  localparam logic [7:0] ADDR_OCCASIONS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4E50_5201;
  localparam logic [31:0] HOP_CFG_RESET = 32'h0DC0_0000;
  localparam logic [7:0] RW_ADDRESSES [7] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B};
  localparam logic [7:0] UNLISTED_ADDRESSES [6] = '{8'h05, 8'h06, 8'h07, 8'h14, 8'h7F, 8'hFF};

  // Random streams
  localparam int STREAM_TEST = 0;
  localparam int STREAM_INGRESS = 1;
  localparam int STREAM_REPORT = 2;
  localparam int STREAM_BEAM = 3;
  localparam int STREAM_CSR = 4;

  // Design ports
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ing_valid = 1'b0;
  wire ing_ready;
  logic [63:0] ing_data = '0;
  logic ing_first = 1'b0;
  logic [3:0] ing_start = '0;
  wire rpt_valid;
  logic rpt_ready = 1'b0;
  wire [63:0] rpt_data;
  logic csr_req = 1'b0;
  wire csr_ack;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;
  logic [BEAM_WIDTH-1:0] beam_in = '0;
  wire [BEAM_WIDTH-1:0] beam_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  nprach_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_first(ing_first),
    .ing_start(ing_start),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .beam_in(beam_in),
    .beam_out(beam_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real clk_period_ns = 9.708;

  // Run state
  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;
  int core_resets = 0;
  int register_resets = 0;
  int bus_resets = 0;
  int csr_accesses = 0;
  longint unsigned beam_checks = 0;

  // Progress and errors

  function automatic string now();
    return $sformatf("%11.1f ns", $realtime);
  endfunction

  // Print nothing once the verdict is out, because $finish lets the current time step run to its end.
  bit stopping = 1'b0;

  function automatic void note(string message);
    if (!stopping) $display("%s  %s", now(), message);
  endfunction

  function automatic void fail(string message);
    if (stopping) return;
    errors++;
    $display("%s  ERROR %s", now(), message);
    if (errors >= MAX_ERRORS) begin
      $display("%s  stopping after %0d errors", now(), errors);
      $display("BENCH FAIL");
      stopping = 1'b1;
      $finish;
    end
  endfunction

  // Random numbers

  logic [31:0] random_state [5];

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic real random_real(int stream, real low, real high);
    return low + (high - low) * real'(random_next(stream) % 32'd1000000) / 1.0e6;
  endfunction

  function automatic logic [BEAM_WIDTH-1:0] random_beam();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) word[32*i +: 32] = random_next(STREAM_BEAM);
    return word[BEAM_WIDTH-1:0];
  endfunction

  function automatic void seed_streams(int value);
    for (int s = 0; s < 5; s++) begin
      random_state[s] = 32'(value) * 32'h9E37_79B9 + 32'(s) * 32'h85EB_CA6B + 32'h2545_F491;
      if (random_state[s] == 0) random_state[s] = 32'h1;
      repeat (8) void'(random_next(s));
    end
  endfunction

  // Register model

  logic [31:0] reg_expect [256];

  function automatic bit is_rw(logic [7:0] addr);
    return addr == ADDR_ENABLE || addr == ADDR_CELL_ID || addr == ADDR_GAP ||
           (addr >= ADDR_HOP_CFG && addr < ADDR_HOP_CFG + 4);
  endfunction

  function automatic logic [31:0] rw_mask(logic [7:0] addr);
    if (addr == ADDR_ENABLE) return 32'h0000_000F;
    if (addr == ADDR_CELL_ID) return 32'h0000_01FF;
    if (addr == ADDR_GAP) return 32'h0000_003F;
    if (addr >= ADDR_HOP_CFG && addr < ADDR_HOP_CFG + 4) return 32'hFFFF_0017;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] addr);
    if (addr == ADDR_ID) return ID_VALUE;
    if (addr >= ADDR_HOP_CFG && addr < ADDR_HOP_CFG + 4) return HOP_CFG_RESET;
    return 32'h0;
  endfunction

  // STATUS, FLOOR and OCCASIONS follow the traffic. Every other address reads a value that the bench knows.
  function automatic bit is_known(logic [7:0] addr);
    return addr != ADDR_STATUS && !(addr >= ADDR_FLOOR && addr < ADDR_OCCASIONS + 4);
  endfunction

  function automatic logic [31:0] expected_read(logic [7:0] addr);
    if (is_rw(addr)) return reg_expect[addr];
    return reset_value(addr);
  endfunction

  function automatic void reset_register_model();
    foreach (RW_ADDRESSES[i]) reg_expect[RW_ADDRESSES[i]] = reset_value(RW_ADDRESSES[i]);
  endfunction

  function automatic logic [7:0] random_rw_address(logic [7:0] avoid);
    logic [7:0] addr;
    do addr = RW_ADDRESSES[random_range(STREAM_TEST, 0, 6)]; while (addr == avoid);
    return addr;
  endfunction

  function automatic logic [31:0] random_value(logic [7:0] addr, logic [31:0] avoid_a, logic [31:0] avoid_b);
    logic [31:0] value;
    do value = random_next(STREAM_TEST) & rw_mask(addr); while (value == avoid_a || value == avoid_b);
    return value;
  endfunction

  // Case data

  logic [71:0] beat_file [MAX_BEATS + 1];
  logic [63:0] report_file [MAX_REPORTS + 1];
  logic [39:0] write_file [MAX_WRITES + 1];
  int beat_count = 0;
  int report_count = 0;
  int write_count = 0;
  logic [63:0] expected [4][$];
  int group_start [$];

  // Occasion tracking from accepted beats

  bit occasion_active [4];
  int occasion_group [4];
  int occasion_last_group [4];
  bit group_open = 1'b0;
  int beat_in_group = 0;
  int completed [4];
  int received [4];
  longint unsigned completion_cycle [4];
  longint unsigned last_report_cycle [4];
  bit start_held [4];
  int beats_past_start [4];
  longint unsigned beats_accepted = 0;
  longint unsigned last_beat_cycle = 0;
  longint unsigned reports_accepted = 0;
  int longest_hold = 0;
  bit reports_complete = 1'b0;
  bit progress_lost = 1'b0;

  // Traffic of the bench's own making, whose reports are counted but not compared (the enable sweep)
  bit free_reports = 1'b0;
  int free_ends [4];
  logic [3:0] free_count [4];
  longint unsigned free_last_cycle [4];
  logic [68:0] free_last_beat [4];

  function automatic int outstanding(int k);
    return REPORTS_PER_OCCASION * completed[k] - received[k];
  endfunction

  function automatic void clear_traffic_state();
    for (int k = 0; k < 4; k++) begin
      occasion_active[k] = 1'b0;
      occasion_group[k] = 0;
      completed[k] = 0;
      received[k] = 0;
      start_held[k] = 1'b0;
      beats_past_start[k] = 0;
    end
    group_open = 1'b0;
    beat_in_group = 0;
    reports_complete = all_reports_in();
  endfunction

  // Last symbol group of hop set K's occasion, from the settings in force
  function automatic int last_group_of(int k);
    int reps = int'(reg_expect[ADDR_HOP_CFG + k][2:0]);
    return (4 << reps) - 1 + (reps == 7 ? int'(reg_expect[ADDR_GAP][5:0]) : 0);
  endfunction

  function automatic void track_beat(logic [71:0] word);
    logic first = word[64];
    logic [3:0] start = word[68:65];
    beats_accepted++;
    last_beat_cycle = cycle;
    last_progress = cycle;
    if (free_reports) begin
      for (int k = 0; k < 4; k++) if (word[68:0] == free_last_beat[k]) free_last_cycle[k] = cycle;
      return;
    end

    // Count beats taken behind a start that must be held
    for (int k = 0; k < 4; k++) begin
      if (start_held[k] && outstanding(k) > MERGE_SLACK) begin
        beats_past_start[k]++;
        if (beats_past_start[k] == SKID_BEATS + 1)
          fail($sformatf("hop set %0d: ingress kept taking beats after a start for its busy partition (%0d reports outstanding)",
                         k, outstanding(k)));
      end
    end

    // Frame symbol groups and occasions
    if (first) begin
      group_open = 1'b1;
      beat_in_group = 0;
      for (int k = 0; k < 4; k++) if (occasion_active[k]) occasion_group[k]++;
      for (int k = 0; k < 4; k++) begin
        if (start[k] && reg_expect[ADDR_ENABLE][k]) begin
          if (outstanding(k) > 0) begin
            start_held[k] = 1'b1;
            beats_past_start[k] = 0;
          end
          occasion_active[k] = 1'b1;
          occasion_group[k] = 0;
          occasion_last_group[k] = last_group_of(k);
        end
      end
    end else if (group_open) begin
      beat_in_group++;
    end

    // Take HOP_CFG(K) again at hop set K's first beat (beat 6K), where the design takes it, since a write
    // performed between the group's first beat and that beat applies to the occasion.
    if (group_open) begin
      for (int k = 1; k < 4; k++) begin
        if (occasion_active[k] && occasion_group[k] == 0 && beat_in_group == 6 * k)
          occasion_last_group[k] = last_group_of(k);
      end
    end

    // Close occasions at their last beat
    if (group_open) begin
      for (int k = 0; k < 4; k++) begin
        if (occasion_active[k] && beat_in_group == 6 * k + 5 && occasion_group[k] == occasion_last_group[k]) begin
          occasion_active[k] = 1'b0;
          completed[k]++;
          completion_cycle[k] = cycle;
          note($sformatf("hop set %0d: occasion %0d captured", k, completed[k]));
        end
      end
    end
  endfunction

  function automatic string describe_report(logic [63:0] word);
    if (word[63:62] == 2'b01)
      return $sformatf("candidate: hop set %0d, c %0d, detected %0d, delay %0d, frequency %0d, D[15:2] 0x%04h, P 0x%08h",
                       word[61:60], word[59:56], word[55], word[54:51], word[50:46], word[45:32], word[31:0]);
    if (word[63:62] == 2'b10)
      return $sformatf("end: hop set %0d, mask 0x%03h, e %0d, format %0d, count %0d, F 0x%08h",
                       word[61:60], word[55:44], word[39:37], word[36], word[35:32], word[31:0]);
    return "malformed type";
  endfunction

  function automatic void check_report(logic [63:0] word);
    int k = int'(word[61:60]);
    reports_accepted++;
    last_progress = cycle;
    if (free_reports) begin
      if (word[63:62] == 2'b10) begin
        free_ends[k]++;
        free_count[k] = word[35:32];
      end
      return;
    end
    if (received[k] >= expected[k].size()) begin
      fail($sformatf("unexpected report %016h (%s)", word, describe_report(word)));
    end else if (word !== expected[k][received[k]]) begin
      fail($sformatf("hop set %0d report %0d is %016h, expected %016h\n    got      %s\n    expected %s",
                     k, received[k], word, expected[k][received[k]],
                     describe_report(word), describe_report(expected[k][received[k]])));
    end
    received[k]++;
    reports_complete = all_reports_in();
    last_report_cycle[k] = cycle;
    if (outstanding(k) <= 0) start_held[k] = 1'b0;
    if (word[63:62] == 2'b10)
      note($sformatf("hop set %0d: %0d of %0d reports in, %s", k, received[k], expected[k].size(), describe_report(word)));
  endfunction

  // Clock generators

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #1.303;
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    #0.517;
    forever begin
      bus_clk = 1'b1;
      #(BUS_PERIOD_NS / 2.0);
      bus_clk = 1'b0;
      #(BUS_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #2.911;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Core domain monitor

  bit core_release_seen = 1'b0;
  int core_reset_edges = 0;
  int core_reset_settle = 2;
  bit report_waiting = 1'b0;
  logic [63:0] report_waiting_data = '0;

  always @(posedge rst_n) core_release_seen = 1'b1;
  always @(negedge rst_n) report_waiting = 1'b0;

  real last_clk_time = 0.0;

  always @(posedge clk) begin : core_monitor
    bit first_edge;
    cycle++;
    last_clk_time = $realtime;

    // Stop a run that hangs
    if (cycle - last_progress > PROGRESS_LIMIT || cycle > MAX_CYCLES) begin
      if (!stopping) begin
        $display("%s  ERROR watchdog: no beat, report or register access for %0d cycles", now(), cycle - last_progress);
        $display("BENCH FAIL");
      end
      stopping = 1'b1;
      $finish;
    end

    progress_lost = cycle - last_progress >= REPORT_TIMEOUT;
    first_edge = core_release_seen;
    core_release_seen = 1'b0;
    if (!rst_n) begin
      if (core_reset_edges >= core_reset_settle) begin
        if (ing_ready) fail("ing_ready is high during the core reset");
        if (rpt_valid) fail("rpt_valid is high during the core reset");
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
      if (first_edge) begin
        core_reset_settle = 0;
        if (ing_ready) fail("ing_ready is high in the first cycle after the core reset");
        if (rpt_valid) fail("rpt_valid is high in the first cycle after the core reset");
      end
      if (report_waiting && (!rpt_valid || rpt_data !== report_waiting_data))
        fail($sformatf("stalled report %016h was withdrawn or changed to %016h", report_waiting_data, rpt_data));
      if (rpt_valid && rpt_ready) check_report(rpt_data);
      if (ing_valid && ing_ready) track_beat({3'b000, ing_start, ing_first, ing_data});
      report_waiting = rpt_valid && !rpt_ready;
      report_waiting_data = rpt_data;
    end
  end

  // Report stalls

  bit report_stalls = 1'b0;
  bit long_stall_armed = 1'b0;
  int long_stall_left = 0;
  int stall_burst_left = 0;

  always @(posedge clk) begin : report_driver
    if (long_stall_armed && rpt_valid && rst_n) begin
      long_stall_armed = 1'b0;
      long_stall_left = LONG_STALL;
      note($sformatf("holding rpt_ready low for %0d cycles", LONG_STALL));
    end
    if (long_stall_left > 0) begin
      rpt_ready <= 1'b0;
      long_stall_left--;
      if (long_stall_left == 0) note("releasing the long report stall");
    end else if (report_stalls && stall_burst_left > 0) begin
      rpt_ready <= 1'b0;
      stall_burst_left--;
    end else if (report_stalls && random_range(STREAM_REPORT, 0, 5) == 0) begin
      rpt_ready <= 1'b0;
      stall_burst_left = random_range(STREAM_REPORT, 0, 30);
    end else begin
      rpt_ready <= 1'b1;
    end
  end

  // Beam bus stimulus and check

  logic [BEAM_WIDTH-1:0] beam_history [BEAM_DEPTH];
  int bus_reset_edges = 0;
  int bus_reset_settle = 2;
  int bus_release_edges = 0;
  bit beam_refilled = 1'b0;

  always @(posedge bus_clk) begin : beam_driver
    if (!bus_rst_n) begin
      if (bus_reset_edges >= bus_reset_settle && beam_out != '0) fail("beam_out is not zero during the bus reset");
      bus_reset_edges++;
      bus_release_edges = 0;
      beam_refilled = 1'b0;
    end else begin
      bus_reset_edges = 0;
      bus_reset_settle = 0;
      bus_release_edges++;
      if (beam_refilled) begin
        beam_checks++;
        if (beam_out !== beam_history[BEAM_DEPTH-1])
          fail($sformatf("beam_out differs from beam_in four edges earlier (bits 31:0 %08h, expected %08h)",
                         beam_out[31:0], beam_history[BEAM_DEPTH-1][31:0]));
      end else if (beam_out != '0) begin
        beam_refilled = 1'b1;
        beam_checks++;
        note($sformatf("beam pipe refilled %0d edges after the bus reset", bus_release_edges - 1));
        if (bus_release_edges <= BEAM_DEPTH)
          fail("beam_out carries data less than four edges after the bus reset");
        else if (beam_out !== beam_history[BEAM_DEPTH-1])
          fail("first beam word after the bus reset differs from beam_in four edges earlier");
      end else if (bus_release_edges > BEAM_REFILL_LIMIT) begin
        beam_refilled = 1'b1;
        fail("beam pipe still empty nine edges after the bus reset");
      end
    end
    for (int i = BEAM_DEPTH - 1; i > 0; i--) beam_history[i] = beam_history[i-1];
    beam_history[0] = beam_in;
    beam_in <= random_beam();
  end

  task automatic bus_reset();
    @(posedge bus_clk);
    #(random_real(STREAM_TEST, 1.5, BUS_PERIOD_NS - 1.5));
    bus_rst_n = 1'b0;
    bus_resets++;
    note("bus reset asserted");
    #0.5;
    if (beam_out != '0) fail("beam_out did not clear when bus_rst_n was asserted");
    repeat (random_range(STREAM_TEST, 2, 6)) @(posedge bus_clk);
    #(random_real(STREAM_TEST, 1.5, BUS_PERIOD_NS - 1.5));
    bus_rst_n = 1'b1;
    note("bus reset released");
  endtask

  // Register port monitor

  bit csr_read_access = 1'b0;
  bit csr_prev_ack = 1'b0;
  bit csr_prev_req = 1'b0;
  logic [31:0] csr_prev_rdata = '0;
  bit csr_disturbed = 1'b0;
  int reg_reset_edges = 0;
  int reg_reset_settle = 2;
  int core_reset_reg_edges = 0;

  always @(negedge rst_n) csr_disturbed = 1'b1;
  always @(negedge reg_rst_n) csr_disturbed = 1'b1;

  always @(posedge reg_clk) begin : csr_monitor
    if (!reg_rst_n) begin
      if (reg_reset_edges >= reg_reset_settle && csr_ack) fail("csr_ack is high during the register reset");
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
      reg_reset_settle = 0;
      if (!rst_n) begin
        if (core_reset_reg_edges >= 1 && csr_ack && !csr_prev_ack) fail("csr_ack rose during the core reset");
        core_reset_reg_edges++;
        if (core_reset_reg_edges > CSR_GRACE_EDGES && csr_ack) fail("csr_ack is high during the core reset");
      end else begin
        core_reset_reg_edges = 0;
      end
      if (csr_ack && !csr_prev_ack && !csr_prev_req) fail("csr_ack rose without a request");
      if (!csr_ack && csr_prev_ack && csr_prev_req && !csr_disturbed) fail("csr_ack fell while csr_req was still high");
      if (csr_ack && csr_prev_ack && csr_read_access && csr_rdata !== csr_prev_rdata)
        fail("csr_rdata changed while csr_ack was high");
    end
    if (!csr_req && !csr_ack && rst_n && reg_rst_n) csr_disturbed = 1'b0;
    csr_prev_ack = csr_ack;
    csr_prev_req = csr_req;
    csr_prev_rdata = csr_rdata;
  end

  // Vary the request fields while no request is raised
  initial begin : csr_idle_driver
    forever begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (!csr_req) begin
        csr_write = random_next(STREAM_CSR) % 2 == 1;
        csr_addr = random_next(STREAM_CSR) % 256;
        csr_wdata = random_next(STREAM_CSR);
      end
    end
  end

  // Register port master

  task automatic csr_raise(bit write, logic [7:0] addr, logic [31:0] data);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
    csr_read_access = !write;
    csr_req = 1'b1;
  endtask

  task automatic csr_complete(output logic [31:0] data);
    int waited = 0;
    data = '0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < CSR_TIMEOUT);
    if (!csr_ack) begin
      fail($sformatf("no csr_ack for the access to 0x%02h", csr_addr));
      csr_req = 1'b0;
      return;
    end
    data = csr_rdata;
    #(DRIVE_NS);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && waited < CSR_TIMEOUT);
    if (csr_ack) fail("csr_ack stays high after csr_req fell");
    #(DRIVE_NS);
    csr_accesses++;
    last_progress = cycle;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_raise(1'b1, addr, data);
    csr_complete(unused);
    if (is_rw(addr)) reg_expect[addr] = data & rw_mask(addr);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_raise(1'b0, addr, 32'h0);
    csr_complete(data);
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic check_rw_registers(string what);
    foreach (RW_ADDRESSES[i]) reg_check(RW_ADDRESSES[i], reg_expect[RW_ADDRESSES[i]], what);
  endtask

  task automatic wait_table_ready();
    logic [31:0] status;
    longint unsigned started = cycle;
    reg_read(ADDR_STATUS, status);
    if (status[0]) fail("STATUS[0] still reads 1 right after the write of CELL_ID");
    while (!status[0] && cycle - started < TABLE_TIMEOUT) begin
      reg_read(ADDR_STATUS, status);
    end
    if (!status[0]) fail("hopping table not ready");
    else note($sformatf("hopping table ready within %0d cycles", cycle - started));
  endtask

  // Core reset

  task automatic core_assert();
    rst_n = 1'b0;
    core_resets++;
    clear_traffic_state();
    reset_register_model();
    note("core reset asserted");
    fork
      begin
        #0.5;
        if (ing_ready) fail("ing_ready did not fall when rst_n was asserted");
        if (rpt_valid) fail("rpt_valid did not fall when rst_n was asserted");
      end
    join_none
  endtask

  // Offer a beat on the last edge before the release, so that it meets the first edge after the reset.
  task automatic core_release();
    probe_request = 1'b1;
    @(posedge clk);
    #(random_real(STREAM_TEST, 2.0, clk_period_ns - 2.0));
    rst_n = 1'b1;
    note("core reset released with a beat offered");
  endtask

  // Ingress driver

  bit ingress_gaps = 1'b0;
  bit play_busy = 1'b0;
  int play_next = 0;
  int play_last = 0;
  bit probe_request = 1'b0;
  bit probe_active = 1'b0;
  int offer_wait = 0;
  int unexplained_wait = 0;
  int idle_left = 0;
  bit stall_flagged = 1'b0;

  function automatic bit stall_allowed(logic [71:0] word);
    for (int k = 0; k < 4; k++) begin
      if (start_held[k]) return 1'b1;
      if (word[64] && word[65 + k] && reg_expect[ADDR_ENABLE][k] && outstanding(k) > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin : ingress_driver

    // Close the beat taken at this edge
    if (ing_valid && ing_ready && rst_n) begin
      if (probe_active) begin
        probe_active = 1'b0;
      end else if (play_busy) begin
        if (play_next % 3000 == 0) note($sformatf("beat %0d of %0d accepted", play_next, beat_count));
        play_next++;
        if (play_next > play_last) play_busy = 1'b0;
        else if (ingress_gaps && random_range(STREAM_INGRESS, 0, 3) == 0) idle_left = random_range(STREAM_INGRESS, 1, 12);
      end
      if (offer_wait > longest_hold) longest_hold = offer_wait;
      offer_wait = 0;
      unexplained_wait = 0;
      stall_flagged = 1'b0;
    end else if (ing_valid && rst_n) begin
      offer_wait++;
      if (probe_active || !stall_allowed(beat_file[play_next])) unexplained_wait++;
      else unexplained_wait = 0;
      if (!stall_flagged && probe_active && unexplained_wait > PROBE_LIMIT) begin
        fail("ingress took no beat within 64 cycles of the core reset");
        stall_flagged = 1'b1;
      end else if (!stall_flagged && !probe_active && unexplained_wait > STALL_LIMIT) begin
        fail($sformatf("ingress stalled for %0d cycles on beat %0d with no start held for a busy partition",
                       unexplained_wait, play_next));
        stall_flagged = 1'b1;
      end
    end

    // Offer the next beat
    if (probe_request) begin
      probe_request = 1'b0;
      probe_active = 1'b1;
      offer_wait = 0;
      unexplained_wait = 0;
      stall_flagged = 1'b0;
      ing_valid <= 1'b1;
      ing_first <= 1'b1;
      ing_start <= 4'hF;
      ing_data <= {random_next(STREAM_INGRESS), random_next(STREAM_INGRESS)};
    end else if (probe_active) begin
      ing_valid <= 1'b1;
    end else if (!rst_n) begin
      play_busy = 1'b0;
      idle_left = 0;
      ing_valid <= 1'b0;
    end else if (play_busy && idle_left == 0) begin
      ing_valid <= 1'b1;
      {ing_start, ing_first, ing_data} <= beat_file[play_next][68:0];
    end else begin
      if (idle_left > 0) idle_left--;
      ing_valid <= 1'b0;
      {ing_start, ing_first} <= 5'(random_next(STREAM_INGRESS));
      ing_data <= {random_next(STREAM_INGRESS), random_next(STREAM_INGRESS)};
    end
  end

  task automatic start_play(int first_index, int last_index);
    play_next = first_index;
    play_last = last_index;
    idle_left = 0;
    play_busy = 1'b1;
  endtask

  task automatic play_beats(int first_index, int last_index);
    start_play(first_index, last_index);
    wait (!play_busy);
  endtask

  // Case loading and programming

  task automatic load_case(string name);
    string path = {"tests/cases/", name, "/"};
    int k;
    note($sformatf("loading case %s", name));
    foreach (beat_file[i]) beat_file[i] = '1;
    foreach (report_file[i]) report_file[i] = '1;
    foreach (write_file[i]) write_file[i] = '1;
    $readmemh({path, "regs.hex"}, write_file);
    $readmemh({path, "beats.hex"}, beat_file);
    $readmemh({path, "reports.hex"}, report_file);
    write_count = int'(write_file[0]);
    beat_count = int'(beat_file[0]);
    report_count = int'(report_file[0]);

    // Check counts and formats
    if (&write_file[0] || write_count > MAX_WRITES || &write_file[write_count]) begin
      fail({"cannot read ", path, "regs.hex"});
      finish_run();
    end
    if (&beat_file[0] || beat_count > MAX_BEATS || beat_count == 0 || beat_file[beat_count][71:69] != 3'b000) begin
      fail({"cannot read ", path, "beats.hex"});
      finish_run();
    end
    if (&report_file[0] || report_count > MAX_REPORTS || (report_count > 0 && &report_file[report_count])) begin
      fail({"cannot read ", path, "reports.hex"});
      finish_run();
    end

    // Split the expected reports by hop set
    for (k = 0; k < 4; k++) expected[k].delete();
    for (int i = 1; i <= report_count; i++) begin
      if (report_file[i][63:62] != 2'b01 && report_file[i][63:62] != 2'b10)
        fail($sformatf("reports.hex entry %0d has no report type", i));
      expected[report_file[i][61:60]].push_back(report_file[i]);
    end
    reports_complete = all_reports_in();
    group_start.delete();
    for (int i = 1; i <= beat_count; i++) if (beat_file[i][64]) group_start.push_back(i);
    note($sformatf("%0d register writes, %0d beats in %0d groups, reports per hop set %0d %0d %0d %0d",
                   write_count, beat_count, group_start.size(),
                   expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size()));
  endtask

  task automatic program_case_registers();
    logic [7:0] addr;
    note("programming the case registers");
    for (int i = 1; i <= write_count; i++) begin
      addr = write_file[i][39:32];
      reg_write(addr, write_file[i][31:0]);
      if (addr == ADDR_CELL_ID) wait_table_ready();
    end
  endtask

  // Reset values and register map

  task automatic check_register_map();
    logic [7:0] addr;
    note("checking identity and reset values");
    for (int a = 0; a < 'h14; a++) begin
      addr = 8'(a);
      reg_check(addr, addr == ADDR_STATUS ? 32'h0000_0F00 : reset_value(addr), "reset value");
    end
    foreach (UNLISTED_ADDRESSES[i]) reg_check(UNLISTED_ADDRESSES[i], 32'h0, "unlisted address");

    // Write read-only and unlisted addresses
    reg_write(ADDR_ID, random_next(STREAM_TEST));
    reg_write(ADDR_STATUS, random_next(STREAM_TEST));
    reg_write(ADDR_FLOOR + 8'(random_range(STREAM_TEST, 0, 3)), random_next(STREAM_TEST));
    reg_write(ADDR_OCCASIONS + 8'(random_range(STREAM_TEST, 0, 3)), random_next(STREAM_TEST));
    foreach (UNLISTED_ADDRESSES[i]) reg_write(UNLISTED_ADDRESSES[i], random_next(STREAM_TEST));
    for (int a = 0; a < 'h14; a++) begin
      addr = 8'(a);
      reg_check(addr, addr == ADDR_STATUS ? 32'h0000_0F00 : reset_value(addr), "after writes to read-only addresses");
    end
    foreach (UNLISTED_ADDRESSES[i]) reg_check(UNLISTED_ADDRESSES[i], 32'h0, "after writes to unlisted addresses");

    // Check the field widths with all ones, leaving CELL_ID alone
    foreach (RW_ADDRESSES[i]) if (RW_ADDRESSES[i] != ADDR_CELL_ID) reg_write(RW_ADDRESSES[i], 32'hFFFF_FFFF);
    check_rw_registers("all ones");
    foreach (RW_ADDRESSES[i]) if (RW_ADDRESSES[i] != ADDR_CELL_ID) reg_write(RW_ADDRESSES[i], reset_value(RW_ADDRESSES[i]));
    check_rw_registers("restored");
  endtask

  // End of traffic

  function automatic bit all_reports_in();
    for (int k = 0; k < 4; k++) if (received[k] < expected[k].size()) return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_traffic();
    note("waiting for the last reports");
    wait (reports_complete || progress_lost);
    for (int k = 0; k < 4; k++)
      if (received[k] < expected[k].size())
        fail($sformatf("hop set %0d: %0d of %0d reports arrived", k, received[k], expected[k].size()));

    // Watch for extra reports
    report_stalls = 1'b0;
    long_stall_armed = 1'b0;
    repeat (IDLE_WINDOW) @(posedge clk);

    // Compare the framing with the case
    for (int k = 0; k < 4; k++)
      if (REPORTS_PER_OCCASION * completed[k] != expected[k].size())
        fail($sformatf("hop set %0d: %0d occasions completed, but the case expects %0d reports",
                       k, completed[k], expected[k].size()));

    // Check the status and counters
    note("checking status, floors and occasion counts");
    check_status_occasions("after the traffic");
    for (int k = 0; k < 4; k++) begin
      reg_check(ADDR_FLOOR + 8'(k), completed[k] > 0 && expected[k].size() > 0 ? expected[k][expected[k].size() - 1][31:0] : 32'h0,
                $sformatf("FLOOR(%0d)", k));
      reg_check(ADDR_OCCASIONS + 8'(k), 32'(completed[k] % 65536), $sformatf("OCCASIONS(%0d)", k));
    end
    check_rw_registers("after the traffic");
    note($sformatf("longest wait of a beat on ing_ready: %0d cycles", longest_hold));
  endtask

  task automatic report_latency();
    longint worst = -1;
    longint latency;
    for (int k = 0; k < 4; k++) begin
      if (completed[k] > 0 && received[k] == expected[k].size()) begin
        latency = longint'(last_report_cycle[k] - completion_cycle[k]);
        note($sformatf("hop set %0d: %0d cycles from its last beat to its last report", k, latency));
        if (latency > worst) worst = latency;
      end
    end
    if (worst < 0) begin
      fail("no complete occasion to measure the report latency on");
      return;
    end
    $display("FIGURE report_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("report latency %0d cycles is above %0d", worst, LATENCY_LIMIT));
  endtask

  // Register port resets in mid-access

  // Reset the register side at a point of an access, counted in half reg_clk cycles from the request, raise
  // the next access at the release and repeat the interrupted one afterwards.
  task automatic register_reset_access(bit write, logic [7:0] target, logic [31:0] value, bit follow_write,
                                       logic [7:0] other, logic [31:0] other_value, int point);
    logic [31:0] old_value = expected_read(target);
    logic [31:0] first_data = '0;
    logic [31:0] follow_data;
    logic [31:0] data;
    bit acked = 1'b0;
    bit hit = 1'b0;
    real offset = point * REG_PERIOD_NS / 2.0 + random_real(STREAM_TEST, 1.0, 19.0);

    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_raise(write, target, value);
    fork
      begin
        forever begin
          @(posedge reg_clk);
          if (hit) break;
          if (csr_req && csr_ack) begin
            acked = 1'b1;
            first_data = csr_rdata;
            #(DRIVE_NS);
            if (!hit) csr_req = 1'b0;
          end else if (!csr_req && !csr_ack) begin
            break;
          end
        end
      end
      begin
        #(offset);
        reg_rst_n = 1'b0;
        hit = 1'b1;
        csr_req = 1'b0;
        register_resets++;
        #0.5;
        if (csr_ack) fail("csr_ack did not fall when reg_rst_n was asserted");
        repeat (random_range(STREAM_TEST, 2, 4)) @(posedge reg_clk);
        #(random_real(STREAM_TEST, 2.0, 38.0));
        reg_rst_n = 1'b1;
        csr_raise(follow_write, other, other_value);
      end
    join
    csr_complete(follow_data);

    // Check the access raised at the release
    if (follow_write) begin
      if (is_rw(other)) reg_expect[other] = other_value & rw_mask(other);
    end else if (is_known(other) && follow_data !== expected_read(other)) begin
      fail($sformatf("read of 0x%02h right after the register reset returned 0x%08h, expected 0x%08h",
                     other, follow_data, expected_read(other)));
    end

    // Check the interrupted access, then repeat it
    if (write) begin
      reg_read(target, data);
      if (is_rw(target)) begin
        if (data !== old_value && data !== (value & rw_mask(target)))
          fail($sformatf("write of 0x%08h to 0x%02h cut by the register reset left 0x%08h (old value 0x%08h)",
                         value, target, data, old_value));
        else if (acked && data !== (value & rw_mask(target)))
          fail($sformatf("acknowledged write to 0x%02h was lost in the register reset", target));
        reg_expect[target] = data;
      end else if (data !== expected_read(target)) begin
        fail($sformatf("write to 0x%02h cut by the register reset changed it to 0x%08h", target, data));
      end
      reg_write(target, value);
    end else begin
      if (acked && is_known(target) && first_data !== old_value)
        fail($sformatf("read of 0x%02h acknowledged before the register reset returned 0x%08h, expected 0x%08h",
                       target, first_data, old_value));
      reg_read(target, data);
      if (is_known(target) && data !== expected_read(target))
        fail($sformatf("repeated read of 0x%02h returned 0x%08h, expected 0x%08h", target, data, expected_read(target)));
    end
    note($sformatf("register reset at point %0d of a %s of 0x%02h, %sacknowledged before it",
                   point, write ? "write" : "read", target, acked ? "" : "not "));
    check_rw_registers($sformatf("register reset at point %0d", point));
  endtask

  // Reset the core at a point of an access, counted as above. An access acknowledged before the reset must not
  // be repeated, and one that was not must be performed once after it.
  task automatic core_reset_access(bit write, logic [7:0] target, logic [31:0] value, int point, int hold);
    logic [31:0] old_value = reg_expect[target];
    logic [31:0] first_data = '0;
    logic [31:0] after_data = '0;
    logic [31:0] follow_data;
    logic [31:0] target_after;
    bit acked = 1'b0;
    bit acked_early = 1'b0;
    bit after_seen = 1'b0;
    bit lowered = 1'b0;
    bit master_done = 1'b0;
    bit follow = 1'b0;
    int phase = 0;
    int held = 0;
    int waited = 0;
    real offset = point * REG_PERIOD_NS / 2.0 + random_real(STREAM_TEST, 1.0, 19.0);

    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_raise(write, target, value);

    // Follow the handshake in the background
    fork
      begin
        forever begin
          @(posedge reg_clk);
          waited++;
          if (waited > CSR_TIMEOUT) begin
            fail($sformatf("access to 0x%02h did not finish around the core reset", target));
            csr_req = 1'b0;
            master_done = 1'b1;
            break;
          end
          if (!lowered) begin
            if (csr_ack) begin
              if (!acked) begin
                acked = 1'b1;
                first_data = csr_rdata;
                acked_early = phase != 2;
              end
              if (phase == 2 && !after_seen) begin
                after_seen = 1'b1;
                after_data = csr_rdata;
              end
              if ((phase == 0 && held >= hold) || (phase == 2 && after_seen)) begin
                #(DRIVE_NS);
                csr_req = 1'b0;
                lowered = 1'b1;
              end
              held++;
            end
          end else if (!csr_ack) begin
            master_done = 1'b1;
            break;
          end
        end
      end
    join_none

    // Reset the core at the chosen point
    #(offset);
    core_assert();
    phase = 1;
    repeat (random_range(STREAM_TEST, 4, 8)) @(posedge reg_clk);
    core_release();
    phase = 2;
    if (master_done) begin
      csr_raise(1'b0, target, 32'h0);
      follow = 1'b1;
    end
    wait (master_done);
    if (follow) csr_complete(follow_data);
    wait (!probe_active);

    // Check what the reset left
    if (write) begin
      target_after = acked_early ? reset_value(target) : value;
      reg_expect[target] = target_after;
    end else if (acked_early) begin
      if (first_data !== old_value)
        fail($sformatf("read of 0x%02h acknowledged before the core reset returned 0x%08h, expected 0x%08h",
                       target, first_data, old_value));
      if (after_seen && after_data !== first_data)
        fail($sformatf("read data of 0x%02h changed from 0x%08h to 0x%08h when csr_ack rose again after the core reset",
                       target, first_data, after_data));
    end else if (first_data !== reset_value(target)) begin
      fail($sformatf("read of 0x%02h performed after the core reset returned 0x%08h, expected its reset value 0x%08h",
                     target, first_data, reset_value(target)));
    end
    if (follow && follow_data !== reg_expect[target])
      fail($sformatf("read of 0x%02h raised at the core reset release returned 0x%08h, expected 0x%08h",
                     target, follow_data, reg_expect[target]));
    note($sformatf("core reset at point %0d of a %s of 0x%02h, %sacknowledged before it",
                   point, write ? "write" : "read", target, acked_early ? "" : "not "));
    check_rw_registers($sformatf("core reset at point %0d", point));
  endtask

  task automatic write_random_registers();
    foreach (RW_ADDRESSES[i]) begin
      reg_write(RW_ADDRESSES[i], random_value(RW_ADDRESSES[i], reset_value(RW_ADDRESSES[i]), reg_expect[RW_ADDRESSES[i]]));
      if (RW_ADDRESSES[i] == ADDR_CELL_ID) wait_table_ready();
    end
  endtask

  // Tests

  // Read timing (interface, "Register port" and "Registers"): an access is performed at the third rising edge of
  // clk after the reg_clk edge that first samples csr_req high, and a read returns the value from just before that
  // edge; STATUS bit 4 + K rises at the first clk edge after the transfer of hop set K's first beat of an
  // occasion, when ingress holds no other beat. Play the case up to the first occasion's first beat, raise a read
  // of STATUS, and offer that beat so that it is transferred at the second clk edge after the sampling reg_clk
  // edge. The bit then rises at the read's own edge, so the read must return 0, and the next read 1. A read that
  // took its value one edge later, or an access repeated while csr_req is high, returns 1. Returns the index of
  // the next beat to play.
  task automatic check_read_timing(output int next_beat);
    logic [31:0] status;
    logic [3:0] started;
    int k;
    int first;
    longint unsigned planned;
    next_beat = 1;
    started = 4'h0;
    foreach (group_start[i]) begin
      started = beat_file[group_start[i]][68:65] & reg_expect[ADDR_ENABLE][3:0];
      if (started != 4'h0) begin
        first = group_start[i];
        break;
      end
    end
    if (started == 4'h0) begin
      fail("read timing: the case starts no occasion");
      return;
    end
    k = 0;
    while (!started[k]) k++;
    first = first + 6 * k;
    if (first > beat_count) begin
      fail($sformatf("read timing: the case has no beat %0d for hop set %0d", first, k));
      return;
    end
    if (first > 1) play_beats(1, first - 1);
    repeat (8) @(posedge clk);

    // Raise the read, find the edge that samples it, and offer the beat at the second clk edge after it
    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_raise(1'b0, ADDR_STATUS, 32'h0);
    @(posedge reg_clk);
    #0.5;
    planned = cycle + 2;
    start_play(first, first);
    wait (!play_busy);
    #(DRIVE_NS);
    if (cycle != planned) fail($sformatf("read timing: the first beat was taken at cycle %0d, not %0d", cycle, planned));
    csr_complete(status);
    if (status[4 + k] !== 1'b0)
      fail($sformatf("read timing: STATUS reads 0x%08h with bit %0d set, from after the third clk edge of the read",
                     status, 4 + k));
    reg_read(ADDR_STATUS, status);
    if (status[4 + k] !== 1'b1)
      fail($sformatf("read timing: STATUS reads 0x%08h with bit %0d clear in the occasion of hop set %0d", status,
                     4 + k, k));
    note($sformatf("read timing: hop set %0d's first beat taken at cycle %0d", k, planned));
    next_beat = first + 1;
  endtask

  // Count of clk edges up to a time ahead, from the last clk edge and the clock period
  function automatic longint unsigned clk_edges_by(real at_ns);
    return cycle + longint'($floor((at_ns - last_clk_time) / clk_period_ns));
  endfunction

  // Raise a write after the next reg_clk edge and return the clk edge W at which the design performs it: the
  // third after the reg_clk edge that first samples csr_req (interface, "Register port").
  task automatic raise_write_at(logic [7:0] addr, logic [31:0] data, output longint unsigned w_edge);
    longint unsigned planned;
    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_raise(1'b1, addr, data);
    planned = clk_edges_by($realtime - DRIVE_NS + REG_PERIOD_NS);
    @(posedge reg_clk);
    #0.1;
    if (cycle != planned) fail($sformatf("edge planning: %0d clk edges counted at the sampling edge, %0d planned", cycle, planned));
    w_edge = cycle + 3;
  endtask

  // Raise a write and return its edge W as above, and transfer beat FIRST at W + OFFSET, playing on to beat LAST.
  // Call it with ingress empty, since a beat that has to wait is transferred later than planned.
  task automatic write_at_beat(logic [7:0] addr, logic [31:0] data, int first, int last, int offset,
                               output longint unsigned w_edge);
    longint unsigned e_edge;
    longint unsigned target;
    logic [31:0] unused;

    // Plan the reg_clk edge that samples the request three periods ahead, and so W
    @(posedge reg_clk);
    e_edge = clk_edges_by($realtime + 3.0 * REG_PERIOD_NS);
    target = e_edge + 3 + longint'(offset);
    fork
      begin
        while (cycle < target - 2) begin
          @(posedge clk);
          #0.1;
        end
        #0.4;
        start_play(first, last);
        wait (!play_busy);
      end
      begin
        #(2.0 * REG_PERIOD_NS);
        raise_write_at(addr, data, w_edge);
        if (w_edge != e_edge + 3) fail($sformatf("edge planning: the write of 0x%02h is not performed at the planned edge", addr));
        csr_complete(unused);
        if (is_rw(addr)) reg_expect[addr] = data & rw_mask(addr);
      end
    join
  endtask

  // ENABLE cleared around the last beat of an occasion (specification, "Partition control"; interface, "Register
  // port"). Each trial sends one occasion of one repetition on every hop set and performs the write of ENABLE = 0
  // at a planned clk edge W. Hop set K's last beat (beat 6K + 5 of the fourth symbol group) is transferred at
  // W + d + 6K or a cycle later, for d = -7 to -1 over the trials, so that the last beats fall from W - 7 to W + 18,
  // hop set 0's at W - 7 to W - 1 and hop set 1's from W on. OCCASIONS(K)
  // must count an occasion exactly when hop set K reports it, with the count of OCCASIONS(K) in its
  // end-of-occasion report; an occasion whose last beat is transferred at W - 1 or earlier is complete, and one
  // transferred at W or later is not.
  task automatic sweep_enable_end();
    localparam int GROUP_BEATS = 24;
    localparam int WAIT_CYCLES = 34000;
    int last [4];
    logic [31:0] count_before [4];
    logic [31:0] after;
    logic [31:0] status;
    int ends_before [4];
    longint unsigned w_edge;
    int offset;
    int counted;
    int reported;
    string edge_name;

    note("enable sweep: occasions of one repetition with ENABLE cleared around their last beats");
    for (int i = 1; i <= 4 * GROUP_BEATS; i++)
      beat_file[i] = {3'b000, i == 1 ? 4'hF : 4'h0, (i - 1) % GROUP_BEATS == 0, random_next(STREAM_INGRESS),
                      random_next(STREAM_INGRESS)};
    for (int k = 0; k < 4; k++) begin
      last[k] = 3 * GROUP_BEATS + 6 * k + 6;
      free_last_beat[k] = beat_file[last[k]][68:0];
      free_ends[k] = 0;
    end
    free_reports = 1'b1;
    reg_write(ADDR_CELL_ID, random_value(ADDR_CELL_ID, 32'h0, 32'h0));
    wait_table_ready();
    for (int k = 0; k < 4; k++) reg_write(ADDR_HOP_CFG + 8'(k), HOP_CFG_RESET);

    for (int d = -7; d <= -1; d++) begin
      reg_write(ADDR_ENABLE, 32'hF);
      for (int k = 0; k < 4; k++) begin
        reg_read(ADDR_OCCASIONS + 8'(k), count_before[k]);
        ends_before[k] = free_ends[k];
        free_last_cycle[k] = 0;
      end
      play_beats(1, last[0] - 1);
      repeat (8) @(posedge clk);

      // Clear ENABLE at W
      write_at_beat(ADDR_ENABLE, 32'h0, last[0], 4 * GROUP_BEATS, d, w_edge);

      // Let every counted occasion report, then compare
      repeat (WAIT_CYCLES) @(posedge clk);
      do reg_read(ADDR_STATUS, status); while (status[11:8] != 4'hF && cycle - last_progress < REPORT_TIMEOUT);
      for (int k = 0; k < 4; k++) begin
        reg_read(ADDR_OCCASIONS + 8'(k), after);
        offset = int'(longint'(free_last_cycle[k]) - longint'(w_edge));
        counted = int'(after) - int'(count_before[k]);
        reported = free_ends[k] - ends_before[k];
        edge_name = offset < 0 ? $sformatf("W-%0d", -offset) : $sformatf("W+%0d", offset);
        note($sformatf("enable sweep: hop set %0d, last beat at %s: %0d counted, %0d reported", k, edge_name, counted,
                       reported));
        if (free_last_cycle[k] == 0) fail($sformatf("enable sweep: hop set %0d's last beat was not transferred", k));
        else if (counted != reported)
          fail($sformatf("enable sweep: hop set %0d, last beat at %s: OCCASIONS counts %0d, but %0d end-of-occasion reports came",
                         k, edge_name, counted, reported));
        else if (offset < 0 && counted != 1)
          fail($sformatf("enable sweep: hop set %0d's occasion, complete before ENABLE was cleared at W, was counted %0d times", k, counted));
        else if (offset >= 0 && counted != 0)
          fail($sformatf("enable sweep: hop set %0d's occasion, whose last beat came at or after W, was counted", k));
        if (reported > 0 && free_count[k] !== after[3:0])
          fail($sformatf("enable sweep: hop set %0d's end-of-occasion report counts %0d, OCCASIONS reads %0d", k,
                         free_count[k], after));
      end
    end
    free_reports = 1'b0;

    // Clear the counters for the case that follows
    core_assert();
    repeat (random_range(STREAM_TEST, 20, 60)) @(posedge clk);
    core_release();
    wait (!probe_active);
  endtask

  // GAP written as group 255 of a 128-repetition occasion ends (interface, "Register port" and "Registers"). Each
  // trial sends hop set 0 one occasion with GAP = 14 and performs a write of GAP = 0 at a planned clk edge W, with
  // the hop set's last beat of group 255 transferred at W + d and ingress otherwise empty, for d = -3 to 1. The
  // occasion must drop 14 groups when that beat came before W and none when it came at W or later, so STATUS bit 4
  // must fall, and OCCASIONS(0) count one, at the end of group 525 or group 511.
  task automatic sweep_gap_take();
    localparam int GROUP_BEATS = 24;
    localparam int DATA_GROUPS = 512;
    localparam int GAP_OLD = 14;
    localparam int GAP_LIMIT = 64;
    localparam logic [31:0] HOP_CFG_128 = 32'h0DC0_0007;
    int take_beat = 255 * GROUP_BEATS + 6;
    logic [31:0] status;
    logic [31:0] count;
    longint unsigned w_edge;
    int offset;
    int groups;
    int dropped;
    int expect_dropped;
    string edge_name;

    note("gap sweep: occasions of 128 repetitions with GAP = 14 written to 0 as group 255 ends");
    for (int i = 1; i <= (DATA_GROUPS + GAP_LIMIT + 1) * GROUP_BEATS; i++)
      beat_file[i] = {3'b000, i == 1 ? 4'h1 : 4'h0, (i - 1) % GROUP_BEATS == 0, random_next(STREAM_INGRESS),
                      random_next(STREAM_INGRESS)};
    free_last_beat[0] = beat_file[take_beat][68:0];
    free_reports = 1'b1;

    for (int d = -3; d <= 1; d++) begin
      reg_write(ADDR_HOP_CFG, HOP_CFG_128);
      reg_write(ADDR_GAP, GAP_OLD);
      reg_write(ADDR_ENABLE, 32'h1);
      free_last_cycle[0] = 0;
      play_beats(1, take_beat - 1);
      repeat (8) @(posedge clk);

      // Write GAP = 0 at W
      write_at_beat(ADDR_GAP, 32'h0, take_beat, DATA_GROUPS * GROUP_BEATS, d, w_edge);
      offset = int'(longint'(free_last_cycle[0]) - longint'(w_edge));
      edge_name = offset < 0 ? $sformatf("W-%0d", -offset) : $sformatf("W+%0d", offset);
      expect_dropped = offset < 0 ? GAP_OLD : 0;

      // Find the occasion's end
      groups = DATA_GROUPS;
      reg_read(ADDR_STATUS, status);
      while (status[4] && groups <= DATA_GROUPS + GAP_LIMIT) begin
        play_beats(groups * GROUP_BEATS + 1, (groups + 1) * GROUP_BEATS);
        groups++;
        reg_read(ADDR_STATUS, status);
      end
      dropped = groups - DATA_GROUPS;
      reg_read(ADDR_OCCASIONS, count);
      note($sformatf("gap sweep: last beat of group 255 at %s: the occasion ended after %0d groups, %0d dropped, OCCASIONS(0) %0d",
                     edge_name, groups, dropped, count));
      if (free_last_cycle[0] == 0)
        fail("gap sweep: the last beat of group 255 was not transferred");
      else if (offset != d)
        fail($sformatf("gap sweep: the last beat of group 255 was transferred at %s, not at the planned edge", edge_name));
      else if (status[4])
        fail($sformatf("gap sweep: last beat of group 255 at %s: hop set 0 is still in its occasion after %0d groups",
                       edge_name, groups));
      else if (count != 1)
        fail($sformatf("gap sweep: last beat of group 255 at %s: OCCASIONS(0) reads %0d after the occasion ended",
                       edge_name, count));
      else if (dropped != expect_dropped)
        fail($sformatf("gap sweep: last beat of group 255 at %s: the occasion dropped %0d groups, expected %0d (GAP %0d before W, 0 from W)",
                       edge_name, dropped, expect_dropped, GAP_OLD));

      // Reset the core rather than wait about 40,000 cycles for the partition to report.
      core_assert();
      repeat (random_range(STREAM_TEST, 20, 60)) @(posedge clk);
      core_release();
      wait (!probe_active);
    end
    free_reports = 1'b0;
  endtask

  // Core resets between a write's edge and its acknowledge (interface, "Register port"). The core performs the
  // write at W, and rst_n falls two to five clk edges later, before csr_ack has risen, for 20 to 60 clk cycles or
  // for about one reg_clk period, with csr_req held high. csr_ack must stay low while rst_n is low (the monitor
  // judges it), and the write must be performed once after the reset, so that the register reads its value.
  task automatic sweep_reset_after_write();
    localparam int TRIALS = 40;
    logic [7:0] target;
    logic [31:0] value;
    logic [31:0] unused;
    longint unsigned w_edge;
    longint unsigned reset_edge;
    int late = 0;
    note("core resets between a write's edge and its acknowledge");
    for (int i = 0; i < TRIALS; i++) begin
      target = random_rw_address(ADDR_CELL_ID);
      value = random_value(target, reset_value(target), reg_expect[target]);
      raise_write_at(target, value, w_edge);
      reset_edge = w_edge + longint'(random_range(STREAM_TEST, 1, 4));
      while (cycle < reset_edge) begin
        @(posedge clk);
        #0.1;
      end
      #(random_real(STREAM_TEST, 0.5, clk_period_ns - 0.5));
      if (csr_ack) begin
        late++;
        csr_complete(unused);
        reg_expect[target] = value;
        continue;
      end
      core_assert();
      if (i % 4 == 3) #(REG_PERIOD_NS / 2.0);
      else repeat (random_range(STREAM_TEST, 20, 60)) @(posedge clk);
      core_release();
      csr_complete(unused);
      wait (!probe_active);
      reg_expect[target] = value;
      repeat (4) @(posedge reg_clk);
      reg_check(target, value, $sformatf("write of 0x%02h performed before a core reset that came ahead of its acknowledge", target));
      check_rw_registers("after a core reset between a write and its acknowledge");
    end
    if (late > TRIALS / 4) fail($sformatf("%0d of %0d writes were acknowledged before the planned reset", late, TRIALS));
  endtask

  // CELL_ID written while occasions are in processing (interface, "Registers"). 50 cycles after the case's last
  // beat, with every occasion captured under the case's cell identity A, ENABLE = 0 and then CELL_ID = B are
  // written, as the interface asks for a change of cell. The new table must be ready in the usual time while the
  // occasions are still in processing, and they must report as under A (finish_traffic compares them with the
  // model). A start beat for hop set 0, offered once the table is ready, must wait in ingress until every
  // occasion has reported: STATUS bit 4 stays low until then and rises after.
  task automatic change_cell_in_processing();
    localparam int START_LIMIT = 200;
    logic [31:0] cell_a = reg_expect[ADDR_CELL_ID];
    logic [31:0] status;
    longint unsigned waited_from;
    repeat (50) @(posedge clk);
    reg_write(ADDR_ENABLE, 32'h0);
    reg_write(ADDR_CELL_ID, random_value(ADDR_CELL_ID, cell_a, 32'h0));
    note($sformatf("cell change: CELL_ID 0x%03h written after the last beat, in processing", reg_expect[ADDR_CELL_ID]));
    wait_table_ready();
    if (reports_complete) begin
      fail("cell change: the occasions had reported before the new table was ready");
      return;
    end

    // Offer a start beat for hop set 0 while the occasions still read the table in use
    reg_write(ADDR_ENABLE, 32'h1);
    beat_file[beat_count + 1] = {3'b000, 4'h1, 1'b1, random_next(STREAM_INGRESS), random_next(STREAM_INGRESS)};
    play_beats(beat_count + 1, beat_count + 1);
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[4] && !reports_complete)
        fail("cell change: an occasion started on the new table while occasions still read the table in use");
    end while (!status[4] && !reports_complete && !progress_lost);
    waited_from = cycle;
    while (!status[4] && cycle - waited_from < START_LIMIT) reg_read(ADDR_STATUS, status);
    if (!status[4]) fail("cell change: the waiting start beat did not start its occasion after the last report");
    else note($sformatf("cell change: the start beat waited until the last report, and its occasion started within %0d cycles",
                        cycle - waited_from));

    // End that occasion, which the case does not hold
    reg_write(ADDR_ENABLE, 32'h0);
    occasion_active[0] = 1'b0;
    start_held[0] = 1'b0;
  endtask

  // CELL_ID written while an occasion is in capture (interface, "Registers"). In the mixed case hop set 1 starts an
  // occasion of 8 repetitions after hop set 0's last one, while hop set 2's occasion of 128 repetitions runs on to
  // the end of the case. Six symbol groups into hop set 1's occasion a new CELL_ID is written, and once STATUS[0]
  // reads 1 the next symbol group carries a start for the idle hop set 0. That start beat must go on, since the
  // occasions in capture need the beats behind it, and start hop set 0's occasion, which its enable bit then ends.
  // Hop set 2 keeps a partition in an occasion up to the case's end, so the new table cannot take over, and every
  // report must still be the case's. Returns the index of the next beat to play.
  task automatic change_cell_in_capture(inout int next_beat);
    localparam int GROUPS_IN = 6;
    logic [31:0] cell_a = reg_expect[ADDR_CELL_ID];
    logic [31:0] enable = reg_expect[ADDR_ENABLE];
    logic [31:0] status;
    int last_zero = -1;
    int capture = -1;
    int start_group;
    int start_beat;

    // Find hop set 1's occasion
    foreach (group_start[g]) if (beat_file[group_start[g]][65]) last_zero = g;
    foreach (group_start[g]) if (capture < 0 && g > last_zero && beat_file[group_start[g]][66]) capture = g;
    if (capture < 0 || capture + GROUPS_IN + 1 >= group_start.size() || enable[1:0] != 2'b11) begin
      fail("cell change in capture: the case has no occasion of hop set 1 after hop set 0's last, with both enabled");
      return;
    end
    start_group = capture + GROUPS_IN;
    start_beat = group_start[start_group];

    // Play into that occasion
    play_beats(next_beat, start_beat - 1);
    reg_read(ADDR_STATUS, status);
    if (!status[5] || status[4] || !status[8] || outstanding(0) > 0)
      fail($sformatf("cell change in capture: STATUS reads 0x%08h, not hop set 1 in capture with hop set 0 idle", status));

    // Write a new CELL_ID
    reg_write(ADDR_CELL_ID, random_value(ADDR_CELL_ID, cell_a, 32'h0));
    note($sformatf("cell change in capture: CELL_ID 0x%03h written in group %0d of hop set 1's occasion",
                   reg_expect[ADDR_CELL_ID], GROUPS_IN));
    wait_table_ready();

    // Start hop set 0's occasion
    beat_file[start_beat][65] = 1'b1;
    start_play(start_beat, group_start[start_group + 1] - 1);
    wait (!play_busy || progress_lost);
    if (play_busy) begin
      fail($sformatf("cell change in capture: ingress has taken no beat for %0d cycles, from beat %0d, %0d beats behind the start beat for hop set 0",
                     cycle - last_progress, play_next, play_next - start_beat));
      finish_run();
    end

    // Check and end it
    reg_read(ADDR_STATUS, status);
    if (!status[4] || !status[5])
      fail($sformatf("cell change in capture: STATUS reads 0x%08h after the start beat, not hop sets 0 and 1 in occasions", status));
    else
      note("cell change in capture: the start beat for hop set 0 went on and started its occasion");
    reg_write(ADDR_ENABLE, enable & ~32'h1);
    occasion_active[0] = 1'b0;
    start_held[0] = 1'b0;
    reg_write(ADDR_ENABLE, enable);
    next_beat = group_start[start_group + 1];
  endtask

  task automatic run_plain();
    int next_beat;
    load_case(case_name);
    program_case_registers();
    check_read_timing(next_beat);
    if (test_name == "mixed" && case_name == "mixed") change_cell_in_capture(next_beat);
    play_beats(next_beat, beat_count);
    if (test_name == "workload") change_cell_in_processing();
    finish_traffic();
    if (test_name == "workload") report_latency();
  endtask

  task automatic play_prefix();
    int last = group_start.size() > 3 ? group_start[2] + 10 : beat_count / 2;
    play_beats(1, last);
  endtask

  task automatic check_status_occasions(string what);
    logic [31:0] status;
    logic [3:0] mask;
    for (int k = 0; k < 4; k++) mask[k] = occasion_active[k];
    reg_read(ADDR_STATUS, status);
    if (status !== {20'h0, 4'hF, mask, 4'h1})
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, status, {20'h0, 4'hF, mask, 4'h1}));
  endtask

  task automatic run_stalls();
    logic [31:0] enable;
    sweep_enable_end();
    load_case(case_name);
    program_case_registers();
    enable = reg_expect[ADDR_ENABLE];
    ingress_gaps = 1'b1;
    report_stalls = 1'b1;

    // Cut the first occasions short by clearing the enable bits
    note("starting the case and clearing the enable bits after two symbol groups");
    play_prefix();
    check_status_occasions("in the first occasions");
    reg_write(ADDR_ENABLE, 32'h0);
    for (int k = 0; k < 4; k++) occasion_active[k] = 1'b0;
    check_status_occasions("after the enable bits were cleared");
    reg_write(ADDR_ENABLE, enable);

    // Cut them short again with repeated starts
    note("starting the case again and restarting it after two symbol groups");
    play_prefix();
    check_status_occasions("in the restarted occasions");

    // Play the whole case with a long report stall and a bus reset
    long_stall_armed = 1'b1;
    fork
      play_beats(1, beat_count);
      begin
        repeat (random_range(STREAM_TEST, 2000, 8000)) @(posedge clk);
        bus_reset();
      end
    join
    finish_traffic();
  endtask

  // Pick another format, threshold and repetition count
  function automatic logic [31:0] altered_settings(logic [31:0] value);
    return {~value[31:16], 11'h0, ~value[4], 1'b0, 3'(value[2:0] + 3'd3)};
  endfunction

  // Write other settings to HOP_CFG(K) from hop set K's first beat in the group before its first occasion, and
  // the case's back at the edge W that transfers the occasion's start beat (beat 6K). Then write other settings
  // again while the first word waits at its partition, and the case's back at the end of that symbol group. The
  // occasions must run with the case's settings throughout.
  task automatic run_settings();
    int prime_at [4];
    int alter_at [4];
    int restore_at [4];
    logic [31:0] saved [4];
    longint unsigned w_edge;
    int group;
    int played = 0;
    int next;
    int timed;

    sweep_gap_take();
    load_case(case_name);
    program_case_registers();

    // Find the first word of each hop set's first occasion and the hop set's first beat in the group before
    for (int k = 0; k < 4; k++) begin
      prime_at[k] = 0;
      alter_at[k] = 0;
      restore_at[k] = 0;
      for (group = 0; group < group_start.size(); group++)
        if (beat_file[group_start[group]][65 + k] && reg_expect[ADDR_ENABLE][k]) break;
      if (group < group_start.size()) begin
        prime_at[k] = group > 0 ? group_start[group - 1] + 6 * k : 0;
        alter_at[k] = group_start[group] + 6 * k;
        restore_at[k] = group + 1 < group_start.size() ? group_start[group + 1] - 1 : beat_count;
      end
    end

    while (played < beat_count) begin

      // Find a start beat next whose settings were changed in the group before
      timed = -1;
      for (int k = 0; k < 4; k++) if (prime_at[k] != 0 && alter_at[k] == played + 1) timed = k;

      // Restore the case's settings at the edge that transfers that beat. The model takes the value first,
      // since the beat is tracked at W and the write completes some cycles later.
      if (timed >= 0) begin
        reg_expect[ADDR_HOP_CFG + timed] = saved[timed];
        write_at_beat(ADDR_HOP_CFG + 8'(timed), saved[timed], played + 1, played + 1, 0, w_edge);
        played++;
        if (last_beat_cycle != w_edge)
          fail($sformatf("settings: hop set %0d's start beat was transferred at cycle %0d, not at the restoring write's edge %0d",
                         timed, last_beat_cycle, w_edge));
        else
          note($sformatf("hop set %0d: HOP_CFG restored at the edge that transferred its start beat", timed));
      end else begin

        // Play up to the next change
        next = beat_count;
        for (int k = 0; k < 4; k++) begin
          if (prime_at[k] > played && prime_at[k] < next) next = prime_at[k];
          if (prime_at[k] != 0 && alter_at[k] - 1 > played && alter_at[k] - 1 < next) next = alter_at[k] - 1;
          if (alter_at[k] > played && alter_at[k] < next) next = alter_at[k];
          if (restore_at[k] > played && restore_at[k] < next) next = restore_at[k];
        end
        play_beats(played + 1, next);
        played = next;
      end

      // Change or restore the settings while the link is idle
      for (int k = 0; k < 4; k++) begin
        if (prime_at[k] == played && prime_at[k] != 0) begin
          saved[k] = reg_expect[ADDR_HOP_CFG + k];
          reg_write(ADDR_HOP_CFG + 8'(k), altered_settings(saved[k]));
          note($sformatf("hop set %0d: HOP_CFG changed from 0x%08h to 0x%08h in the group before its occasion",
                         k, saved[k], reg_expect[ADDR_HOP_CFG + k]));
        end
        if (alter_at[k] == played) begin
          saved[k] = reg_expect[ADDR_HOP_CFG + k];
          reg_write(ADDR_HOP_CFG + 8'(k), altered_settings(saved[k]));
          note($sformatf("hop set %0d: HOP_CFG changed from 0x%08h to 0x%08h after the first word of its occasion",
                         k, saved[k], reg_expect[ADDR_HOP_CFG + k]));
        end
        if (restore_at[k] == played && alter_at[k] != 0) begin
          reg_write(ADDR_HOP_CFG + 8'(k), saved[k]);
          note($sformatf("hop set %0d: HOP_CFG restored at the end of the symbol group", k));
        end
      end
    end
    finish_traffic();
  endtask

  task automatic run_reset_core();
    int mid;
    int target;
    int occasion;
    int delay;
    int reps;
    logic [31:0] gap_value;
    logic [31:0] unused;
    longint unsigned started;

    load_case(case_name);
    program_case_registers();

    // Reset the core while a beat is offered in the middle of a symbol group
    mid = group_start[random_range(STREAM_TEST, 1, group_start.size() > 6 ? group_start.size() / 3 : 1)] +
          random_range(STREAM_TEST, 1, 22);
    if (mid > beat_count) mid = beat_count;
    note($sformatf("playing up to beat %0d, then resetting the core", mid));
    start_play(1, beat_count);
    wait (play_next == mid);
    #(random_real(STREAM_TEST, 0.5, clk_period_ns - 0.5));
    core_assert();

    // Raise a register write while the core is in reset
    repeat (random_range(STREAM_TEST, 2, 4)) @(posedge reg_clk);
    #(DRIVE_NS);
    gap_value = random_value(ADDR_GAP, 32'h0, 32'h0);
    csr_raise(1'b1, ADDR_GAP, gap_value);
    repeat (random_range(STREAM_TEST, 4, 8)) @(posedge reg_clk);
    core_release();
    csr_complete(unused);
    reg_expect[ADDR_GAP] = gap_value;
    wait (!probe_active);
    check_rw_registers("after the core reset with a pending write");
    reg_check(ADDR_STATUS, 32'h0000_0F00, "STATUS after the core reset");
    for (int k = 0; k < 4; k++) begin
      reg_check(ADDR_FLOOR + 8'(k), 32'h0, "FLOOR after the core reset");
      reg_check(ADDR_OCCASIONS + 8'(k), 32'h0, "OCCASIONS after the core reset");
    end

    // Replay the case and reset the core during pass 2 of its second occasion of a hop set, if there is one.
    // The history of means then holds two entries, so a history that survived the reset changes the floors.
    note("replaying the case");
    program_case_registers();
    do target = random_range(STREAM_TEST, 0, 3); while (expected[target].size() == 0);
    occasion = expected[target].size() > REPORTS_PER_OCCASION ? 2 : 1;
    start_play(1, beat_count);
    fork
      begin
        repeat (random_range(STREAM_TEST, 500, 1500)) @(posedge clk);
        bus_reset();
      end
    join_none
    wait (completed[target] >= occasion);
    reps = int'(reg_expect[ADDR_HOP_CFG + target][2:0]);
    delay = reps == 7 ? 10000 : 4000;
    started = completion_cycle[target];
    while (cycle - started < delay && received[target] <= REPORTS_PER_OCCASION * (occasion - 1)) @(posedge clk);
    if (received[target] > REPORTS_PER_OCCASION * (occasion - 1))
      note($sformatf("hop set %0d had started reporting before the reset", target));
    note($sformatf("resetting the core %0d cycles after hop set %0d captured occasion %0d", cycle - started, target, occasion));
    #(random_real(STREAM_TEST, 0.5, clk_period_ns - 0.5));
    core_assert();
    repeat (random_range(STREAM_TEST, 3, 40)) @(posedge clk);

    // Release it with a register read raised at once
    core_release();
    csr_raise(1'b0, ADDR_HOP_CFG + 8'(target), 32'h0);
    csr_complete(unused);
    if (unused !== HOP_CFG_RESET)
      fail($sformatf("HOP_CFG(%0d) read at the core reset release returned 0x%08h, expected the reset value", target, unused));
    wait (!probe_active);

    // Replay the case once more and check it all
    note("replaying the case for the full check");
    program_case_registers();
    play_beats(1, beat_count);
    finish_traffic();
  endtask

  task automatic run_reset_reg();
    logic [7:0] target;
    logic [7:0] other;
    logic [31:0] unused;
    bit traffic_done = 1'b0;
    int choice;
    int point;

    // Sweep register resets across writes and reads
    note("register resets across the handshake");
    write_random_registers();
    for (int write = 1; write >= 0; write--) begin
      for (point = 0; point < HANDSHAKE_POINTS; point++) begin
        target = random_rw_address(8'hFF);
        other = random_rw_address(target);
        register_reset_access(write[0], target, random_value(target, reg_expect[target], 32'hFFFF_FFFF),
                              point % 2 == 0, other, random_value(other, reg_expect[other], 32'hFFFF_FFFF), point);
      end
    end

    // Sweep core resets across writes and reads
    note("core resets across the handshake");
    for (int write = 1; write >= 0; write--) begin
      for (point = 0; point < HANDSHAKE_POINTS; point++) begin
        target = random_rw_address(8'hFF);
        if (reg_expect[target] == reset_value(target))
          reg_write(target, random_value(target, reset_value(target), reset_value(target)));
        core_reset_access(write[0], target, random_value(target, reg_expect[target], reset_value(target)),
                          point, random_range(STREAM_TEST, 0, 3));
      end
    end

    sweep_reset_after_write();

    // Raise a write while the core is in reset
    note("register write during a core reset");
    @(posedge clk);
    #(random_real(STREAM_TEST, 0.5, clk_period_ns - 0.5));
    core_assert();
    repeat (2) @(posedge reg_clk);
    #(DRIVE_NS);
    target = random_rw_address(8'hFF);
    reg_expect[target] = random_value(target, reset_value(target), reset_value(target));
    csr_raise(1'b1, target, reg_expect[target]);
    repeat (random_range(STREAM_TEST, 4, 8)) @(posedge reg_clk);
    core_release();
    csr_complete(unused);
    wait (!probe_active);
    check_rw_registers("write raised during the core reset");

    // Play a case with register resets and a bus reset in its traffic
    load_case(case_name);
    program_case_registers();
    fork
      begin
        play_beats(1, beat_count);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          repeat (random_range(STREAM_TEST, 30, 90)) @(posedge reg_clk);
          if (traffic_done) break;
          choice = random_range(STREAM_TEST, 0, 3);
          point = random_range(STREAM_TEST, 0, HANDSHAKE_POINTS - 1);
          target = random_rw_address(ADDR_CELL_ID);
          other = random_rw_address(8'hFF);
          case (choice)
            0: register_reset_access(1'b0, ADDR_ID, 32'h0, 1'b0, other, 32'h0, point);
            1: register_reset_access(1'b0, target, 32'h0, 1'b0, other, 32'h0, point);
            2: register_reset_access(1'b1, target, reg_expect[target], 1'b0, other, 32'h0, point);
            default: register_reset_access(1'b1, UNLISTED_ADDRESSES[random_range(STREAM_TEST, 0, 5)],
                                           random_next(STREAM_TEST), 1'b0, other, 32'h0, point);
          endcase
        end
      end
      begin
        repeat (random_range(STREAM_TEST, 3000, 9000)) @(posedge clk);
        bus_reset();
      end
    join
    finish_traffic();
  endtask

  // Bring-up and end of run

  task automatic bring_up();
    logic [31:0] id;

    // Hold every reset for a few cycles of its clock
    repeat (8) @(posedge clk);

    // Release the bus reset
    @(posedge bus_clk);
    #(random_real(STREAM_TEST, 1.5, BUS_PERIOD_NS - 1.5));
    bus_rst_n = 1'b1;

    // Release the register reset with a read of ID raised, which must wait for the core
    @(posedge reg_clk);
    #(random_real(STREAM_TEST, 2.0, 38.0));
    reg_rst_n = 1'b1;
    csr_raise(1'b0, ADDR_ID, 32'h0);
    repeat (random_range(STREAM_TEST, 6, 10)) @(posedge reg_clk);

    // Release the core reset with a beat offered
    reset_register_model();
    core_release();
    csr_complete(id);
    if (id !== ID_VALUE) fail($sformatf("ID read during the core reset returned 0x%08h", id));
    wait (!probe_active);
  endtask

  task automatic finish_run();
    if (stopping) return;
    note($sformatf("%0d beats, %0d reports, %0d register accesses, %0d beam words checked",
                   beats_accepted, reports_accepted, csr_accesses, beam_checks));
    note($sformatf("resets: core %0d, register %0d, bus %0d, errors %0d",
                   core_resets, register_resets, bus_resets, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    stopping = 1'b1;
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "stalls": case_name = "full_set";
      "reset_core": case_name = "workload";
      "reset_reg": case_name = "doppler";
      "settings": case_name = "workload";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    seed_streams(seed);
    clear_traffic_state();
    reset_register_model();
    #0.1;
    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period_ns));

    bring_up();
    check_register_map();
    case (test_name)
      "workload", "mixed", "doppler", "full_set": run_plain();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "settings": run_settings();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
