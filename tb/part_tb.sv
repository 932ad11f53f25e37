// Dungarvan-NPRACH partition testbench

`timescale 1ns / 1ps

module part_tb;

  // smp_ready rises with rising edge RESET_EXIT_EDGES of clk after rst_n rises at the pin: two edges for the
  // partition's reset synchronizer, one for the ready register. Sampled at the edges, it is low at edges 1 to
  // RESET_EXIT_EDGES and high from the next one on while the partition is idle.
  localparam int RESET_EXIT_EDGES = 3;
  localparam int RESETS = 24;
  localparam int IDLE_EDGES = 8;
  localparam int MAX_RESET_CYCLES = 12;
  localparam int CAPTURE_WORDS = 5;
  localparam real DRIVE_NS = 1.0;
  localparam longint MAX_CYCLES = 2000000;
  localparam int OCCASION_WORDS = 24;
  localparam int REPORTS = 13;
  localparam int MAX_ERRORS = 20;

  // Case files
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_REPORTS = 512;
  localparam int TABLE_LENGTH = 128;
  localparam logic [7:0] PIN_WORD = 8'd1;
  localparam logic [7:0] PIN_CONFIG = 8'd2;
  localparam logic [7:0] PIN_FLOOR = 8'd3;
  localparam logic [7:0] PIN_ABORT = 8'd4;

  // Waits that end a run
  localparam int WORD_TIMEOUT = 120000;
  localparam int REPORT_TIMEOUT = 120000;
  localparam int LONG_STALL = 3000;
  localparam int FLOOR_DELAY = 12;
  localparam int LATE_FLOOR = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [63:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic smp_start = 1'b0;
  wire [6:0] hop_addr;
  logic [3:0] hop_offset = '0;
  logic nf_valid = 1'b0;
  logic [31:0] nf_floor = '0;
  logic cfg_enable = 1'b0;
  logic [2:0] cfg_reps = '0;
  logic cfg_format = 1'b0;
  logic [15:0] cfg_threshold = 16'd3520;
  wire det_valid;
  logic det_ready = 1'b1;
  wire [63:0] det_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  nprach_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_start(smp_start),
    .hop_addr(hop_addr),
    .hop_offset(hop_offset),
    .nf_valid(nf_valid),
    .nf_floor(nf_floor),
    .cfg_enable(cfg_enable),
    .cfg_reps(cfg_reps),
    .cfg_format(cfg_format),
    .cfg_threshold(cfg_threshold),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "reset_exit";
  string case_name = "workload";
  string hop_name = "all";
  int seed = 1;
  real clk_period_ns = 9.708;
  int errors = 0;
  longint unsigned cycle = 0;
  int exits_judged = 0;
  logic occasion_test = 1'b0;
  logic case_test = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("hop=%s", hop_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  // Hopping table port
  // The case's table h(0..127) answers, two cycles after the address, as the top's hop_gen does. Runs without a
  // case take any offset.
  logic [7:0] hop_file [0:TABLE_LENGTH];
  logic [3:0] hop_pipe [2];
  always @(posedge clk) begin
    hop_pipe[0] <= case_test ? hop_file[1 + int'(hop_addr)][3:0] : hop_addr[3:0] % 4'd12;
    hop_pipe[1] <= hop_pipe[0];
    hop_offset <= hop_pipe[1];
  end

  // Reset checks at every rising edge
  // While rst_n is low (from the second edge on), smp_ready and det_valid are low. After rst_n rises, smp_ready
  // as sampled is low at edges 1 to RESET_EXIT_EDGES and high at the IDLE_EDGES edges after, while the partition
  // is idle.
  int edges_low = 0;
  int edges_high = -1;
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_low <= edges_low + 1;
      edges_high <= 0;
      if (edges_low >= 1 && (smp_ready !== 1'b0 || det_valid !== 1'b0)) begin
        fail($sformatf("smp_ready %b, det_valid %b during the core reset, expected both low", smp_ready,
                       det_valid));
      end
    end else begin
      edges_low <= 0;
      if (edges_high >= 0) begin
        edges_high <= edges_high + 1;
        if (edges_high + 1 <= RESET_EXIT_EDGES && smp_ready !== 1'b0) begin
          fail($sformatf("smp_ready high at edge %0d after the reset's release, expected low", edges_high + 1));
        end
        if (edges_high + 1 > RESET_EXIT_EDGES && edges_high + 1 <= RESET_EXIT_EDGES + IDLE_EDGES) begin
          if (smp_ready !== 1'b1) begin
            fail($sformatf("smp_ready low at edge %0d after the reset's release, expected high while idle",
                           edges_high + 1));
          end
          if (edges_high + 1 == RESET_EXIT_EDGES + 1) begin
            exits_judged++;
          end
        end
        if (det_valid !== 1'b0 && !occasion_test && !case_test) begin
          fail("det_valid high after a reset with no occasion");
        end
      end
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Start an occasion and send a few of its words while smp_ready shows high at the pins
  task automatic start_capture(int words);
    int sent = 0;
    cfg_enable = 1'b1;
    cfg_reps = 3'd0;
    while (sent < words) begin
      smp_valid = smp_ready;
      smp_first = (sent == 0);
      smp_start = (sent == 0);
      smp_data = {$urandom, $urandom};
      wait_edges(1);
      if (smp_valid) begin
        sent++;
      end
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_start = 1'b0;
  endtask

  // One reset: asserted at a random point of a cycle, released just after a rising edge as the top's reset
  // synchronizer releases it
  task automatic core_reset();
    #($urandom_range(1, 9) * clk_period_ns / 10.0);
    rst_n = 1'b0;
    smp_valid = 1'b0;
    nf_valid = 1'b0;
    wait_edges($urandom_range(2, MAX_RESET_CYCLES));
    rst_n = 1'b1;
    cfg_enable = 1'b0;
  endtask

  // Occasion end: transfers and reports counted at the pins, at every rising edge
  int transfers = 0;
  int reports = 0;
  int late_transfers = 0;
  bit occasion_done = 1'b0;
  always @(posedge clk) begin
    if (occasion_test && rst_n === 1'b1) begin
      if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
        if (transfers >= OCCASION_WORDS && !occasion_done) begin
          late_transfers++;
          fail($sformatf("word transferred after the occasion's last word (%0d reports accepted so far), expected none before the end-of-occasion report", reports));
        end
        transfers++;
      end
      if (det_valid === 1'b1 && det_ready === 1'b1 && !occasion_done) begin
        if (reports < REPORTS - 1) begin
          if (det_data[63:62] !== 2'b01 || det_data[59:56] !== 4'(reports)) begin
            fail($sformatf("report %0d: kind %b candidate %0d, expected a candidate report for candidate %0d",
                           reports, det_data[63:62], det_data[59:56], reports));
          end
        end else if (det_data[63:62] !== 2'b10) begin
          fail($sformatf("report %0d: kind %b, expected the end-of-occasion report", reports, det_data[63:62]));
        end
        reports++;
        if (reports == REPORTS) begin
          occasion_done = 1'b1;
        end
      end
    end
  end

  task automatic occasion_end();
    int wait_cycles = 0;
    int after_last = 0;
    occasion_test = 1'b1;
    cfg_enable = 1'b1;
    cfg_reps = 3'd0;
    det_ready = 1'b1;
    // offer a word in every cycle in which smp_ready shows high; after the occasion's words, keep offering
    // words of a next group without smp_start until the end-of-occasion report
    while (!occasion_done) begin
      smp_valid = smp_ready;
      smp_first = (transfers % 6 == 0);
      smp_start = (transfers == 0);
      smp_data = {$urandom, $urandom};
      // the floor, as the top sends it: once, a few cycles after the occasion's last word
      after_last = (transfers >= OCCASION_WORDS) ? after_last + 1 : 0;
      nf_valid = (after_last == 4);
      nf_floor = 32'd4000;
      wait_edges(1);
      wait_cycles++;
      if (wait_cycles > WORD_TIMEOUT) begin
        fail($sformatf("end-of-occasion report not seen after %0d cycles (%0d words transferred, %0d reports)",
                       wait_cycles, transfers, reports));
        break;
      end
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_start = 1'b0;
    nf_valid = 1'b0;
    // idle again: smp_ready high within a few edges of the last report
    wait_edges(RESET_EXIT_EDGES);
    if (smp_ready !== 1'b1) begin
      fail("smp_ready low after the end-of-occasion report, expected high while idle");
    end
    if (transfers != OCCASION_WORDS || reports != REPORTS || late_transfers != 0) begin
      fail($sformatf("%0d words transferred, %0d reports, %0d late transfers; expected %0d, %0d and 0",
                     transfers, reports, late_transfers, OCCASION_WORDS, REPORTS));
    end
    $display("occasion end: %0d words transferred, %0d reports accepted, %0d late transfers, %0d cycles",
             transfers, reports, late_transfers, wait_cycles);
  endtask

  // Case streams
  // smpK.hex holds the events at partition K's pins that the reference model records for the case (words,
  // HOP_CFG at each start, the floor after each occasion's last word), detK.hex the partition's reports.
  logic [79:0] event_file [0:MAX_EVENTS];
  logic [63:0] report_file [0:MAX_REPORTS];
  int event_count = 0;
  int report_count = 0;
  logic [63:0] expected [$];
  int expected_next = 0;
  int completed = 0;
  int reports_checked = 0;
  int words_sent = 0;
  int occasions_played = 0;
  int resets_in_occasion = 0;
  int resets_applied = 0;
  int last_word_cycle = 0;
  int worst_latency = 0;

  // Test modes of the player
  logic gaps = 1'b0;
  logic stalls = 1'b0;
  logic disturb = 1'b0;
  logic resets = 1'b0;
  logic reset_hit = 1'b0;
  logic reset_busy = 1'b0;

  task automatic load_stream(int k);
    string path = {"tests/cases/", case_name, "/"};
    foreach (event_file[i]) event_file[i] = '1;
    foreach (report_file[i]) report_file[i] = '1;
    foreach (hop_file[i]) hop_file[i] = '1;
    $readmemh({path, $sformatf("smp%0d.hex", k)}, event_file);
    $readmemh({path, $sformatf("det%0d.hex", k)}, report_file);
    $readmemh({path, "hops.hex"}, hop_file);
    event_count = int'(event_file[0]);
    report_count = int'(report_file[0]);
    if (&event_file[0] || event_count > MAX_EVENTS || (event_count > 0 && &event_file[event_count])) begin
      fail({"cannot read ", path, $sformatf("smp%0d.hex", k)});
      finish_bench();
    end
    if (&report_file[0] || report_count > MAX_REPORTS || (report_count > 0 && &report_file[report_count])) begin
      fail({"cannot read ", path, $sformatf("det%0d.hex", k)});
      finish_bench();
    end
    if (&hop_file[0] || hop_file[0] != 8'(TABLE_LENGTH) || &hop_file[TABLE_LENGTH]) begin
      fail({"cannot read ", path, "hops.hex"});
      finish_bench();
    end
    expected.delete();
    for (int i = 1; i <= report_count; i++) begin
      expected.push_back(report_file[i]);
    end
    expected_next = 0;
    completed = 0;
    $display("case %s, hop set %0d: %0d events, %0d reports", case_name, k, event_count, report_count);
  endtask

  // Report checks at every rising edge
  // Each report must be the model's, except for the occasion count of the end-of-occasion report, which counts
  // the occasions completed since the partition's own reset. A report that is not accepted is held.
  logic [63:0] held_data;
  logic held = 1'b0;
  always @(posedge clk) begin
    logic [63:0] want;
    if (case_test && rst_n === 1'b1) begin
      if (held && (det_valid !== 1'b1 || det_data !== held_data)) begin
        fail($sformatf("report %016h withdrawn or changed to %016h before it was accepted", held_data, det_data));
      end
      held <= det_valid === 1'b1 && det_ready !== 1'b1;
      held_data <= det_data;
      if (det_valid === 1'b1 && det_ready === 1'b1) begin
        if (expected_next >= expected.size()) begin
          fail($sformatf("report %016h with none expected", det_data));
        end else begin
          want = expected[expected_next];
          if (want[63:62] == 2'b10) begin
            want[35:32] = 4'(completed + 1);
          end
          if (det_data !== want) begin
            fail($sformatf("report %0d is %016h, expected %016h", expected_next, det_data, want));
          end
          if (det_data[63:62] == 2'b10) begin
            completed <= completed + 1;
            if (int'(cycle) - last_word_cycle > worst_latency) begin
              worst_latency <= int'(cycle) - last_word_cycle;
            end
          end
        end
        expected_next <= expected_next + 1;
        reports_checked <= reports_checked + 1;
      end
    end else begin
      held <= 1'b0;
    end
  end

  // Report acceptance: always ready, or stalls of random length with some long ones
  initial begin
    forever begin
      wait_edges(1);
      if (!stalls) begin
        det_ready = 1'b1;
      end else if ($urandom_range(0, 99) < 2) begin
        det_ready = 1'b0;
        wait_edges($urandom_range(1, ($urandom_range(0, 9) == 0) ? LONG_STALL : 40));
        det_ready = 1'b1;
      end else begin
        det_ready = $urandom_range(0, 3) != 0;
      end
    end
  end

  // Random start, first and data while smp_valid is low, which the partition must ignore
  task automatic idle_word();
    smp_valid = 1'b0;
    smp_start = gaps ? 1'($urandom) : 1'b0;
    smp_first = gaps ? 1'($urandom) : 1'b0;
    smp_data = gaps ? {$urandom, $urandom} : '0;
  endtask

  // Send one word on smp_, holding it until smp_ready takes it. A reset ends the wait.
  task automatic send_word(logic start, logic first, logic [63:0] data);
    int waited = 0;
    logic taken;
    if (gaps && $urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(1, 6)) begin
        idle_word();
        wait_edges(1);
      end
    end
    smp_valid = 1'b1;
    smp_start = start;
    smp_first = first;
    smp_data = data;
    do begin
      taken = smp_ready === 1'b1 && rst_n === 1'b1;
      wait_edges(1);
      waited++;
      if (waited > WORD_TIMEOUT) begin
        fail($sformatf("smp_ready low for %0d cycles", waited));
        finish_bench();
      end
    end while (!taken && !reset_hit);
    idle_word();
    if (taken) begin
      words_sent++;
    end
  endtask

  // Words of no occasion: random data, without smp_start unless asked
  task automatic send_noise(int count, logic start);
    for (int i = 0; i < count && !reset_hit; i++) begin
      send_word(start && i == 0, i % 6 == 0, {$urandom, $urandom});
    end
  endtask

  // Wait until every report of the stream so far has been accepted
  task automatic wait_reports();
    int waited = 0;
    while (expected_next < expected.size() && !reset_hit) begin
      wait_edges(1);
      waited++;
      if (waited > REPORT_TIMEOUT) begin
        fail($sformatf("%0d of %0d reports after %0d cycles", expected_next, expected.size(), waited));
        finish_bench();
      end
    end
  endtask

  // Core reset in the given occasion, if it is still being played: during capture, during processing, or
  // at one of its reports
  int reset_target = -1;
  task automatic arm_reset(int occasion);
    reset_target = occasion;
    fork
      begin
        case ($urandom_range(0, 2))
          0: wait_edges($urandom_range(1, 60));
          1: wait_edges($urandom_range(1, 30000));
          default: begin
            wait (det_valid === 1'b1 || occasions_played != reset_target);
            wait_edges($urandom_range(0, 12));
          end
        endcase
        if (occasions_played == reset_target && !reset_hit) begin
          resets_applied++;
          reset_hit = 1'b1;
          reset_busy = 1'b1;
          core_reset();
          wait_edges(RESET_EXIT_EDGES + 1);
          reset_busy = 1'b0;
        end
      end
    join_none
  endtask

  // Play one occasion's events from its HOP_CFG event; return the index after its floor event
  task automatic play_occasion(int first_event, output int next_event);
    int i = first_event;
    logic [79:0] entry;
    logic last_word;
    while (i <= event_count && !reset_hit) begin
      entry = event_file[i];
      case (entry[79:72])
        PIN_CONFIG: begin
          if (i != first_event) begin
            break;
          end
          cfg_reps = entry[2:0];
          cfg_format = entry[4];
          cfg_threshold = entry[31:16];
          cfg_enable = 1'b1;
        end
        PIN_WORD: begin
          send_word(entry[65], entry[64], entry[63:0]);

          // Settings at the pins change once the start word is in, and the partition keeps those of that word
          if (disturb && entry[65] && !reset_hit) begin
            cfg_reps = 3'($urandom);
            cfg_format = 1'($urandom);
            cfg_threshold = 16'($urandom);
          end
        end
        PIN_FLOOR: begin
          last_word_cycle = int'(cycle);

          // A late floor must hold the lanes before their threshold step
          if (disturb && $urandom_range(0, 3) == 0) begin
            wait_edges($urandom_range(1, LATE_FLOOR));
          end else begin
            wait_edges($urandom_range(1, FLOOR_DELAY));
          end
          if (!reset_hit) begin
            nf_floor = entry[31:0];
            nf_valid = 1'b1;
            wait_edges(1);
            nf_valid = 1'b0;
          end

          // An enable cleared after the last word must not stop the reports
          if (disturb && $urandom_range(0, 1) == 0) begin
            cfg_enable = 1'b0;
          end
          i++;
          break;
        end
        PIN_ABORT: begin
          cfg_enable = 1'b0;
          wait_edges(1);
        end
        default: begin
          fail($sformatf("event %0d has kind %0d", i, entry[79:72]));
          finish_bench();
        end
      endcase
      i++;
    end
    next_event = i;
  endtask

  // Before an occasion: a few words while idle, an aborted capture or a restarted one
  task automatic disturbance();
    case ($urandom_range(0, 3))
      0: begin
        send_noise($urandom_range(1, 6), 1'b0);
      end
      1: begin
        cfg_enable = 1'b1;
        cfg_reps = 3'($urandom_range(0, 7));
        send_noise($urandom_range(1, 20), 1'b1);
        cfg_enable = 1'b0;
        wait_edges($urandom_range(1, 3));
      end
      2: begin
        cfg_enable = 1'b1;
        cfg_reps = 3'($urandom_range(0, 7));
        send_noise($urandom_range(1, 20), 1'b1);
      end
      default: ;
    endcase
  endtask

  // Play a stream: each occasion in turn, again from its start when a reset hits it
  task automatic play_stream(int k);
    int i = 1;
    int next_event = 1;
    int first_report;
    logic idle = 1'b1;
    load_stream(k);
    while (i <= event_count) begin
      if (event_file[i][79:72] != PIN_CONFIG) begin
        fail($sformatf("event %0d of hop set %0d is no occasion start", i, k));
        finish_bench();
      end
      first_report = occasion_first_report_after(i - 1);
      reset_hit = 1'b0;
      if (resets && resets_in_occasion == 0 && $urandom_range(0, 1) == 0) begin
        arm_reset(occasions_played);
      end

      // Disturb only an idle partition, not one that a start word of the case restarts
      if (disturb && idle) begin
        disturbance();
      end
      if (!reset_hit) begin
        play_occasion(i, next_event);
      end

      // Each occasion that completes its capture ends with its reports
      idle = event_file[next_event - 1][79:72] == PIN_FLOOR;
      if (!reset_hit && idle) begin
        wait_reports_to(occasion_first_report_after(next_event - 1));
      end
      if (reset_hit) begin
        // the reset ends the occasion and clears the count: play it again from its start
        wait (!reset_busy);
        expected_next = first_report;
        completed = 0;
        resets_in_occasion++;
        reset_hit = 1'b0;
        idle = 1'b1;
        continue;
      end
      resets_in_occasion = 0;
      occasions_played++;
      i = next_event;
    end
    wait_reports();
    if (expected_next != expected.size()) begin
      fail($sformatf("%0d of %0d reports of hop set %0d", expected_next, expected.size(), k));
    end
  endtask

  // The report index after the occasion whose floor is event floor_event
  function automatic int occasion_first_report_after(int floor_event);
    int floors = 0;
    for (int i = 1; i <= floor_event; i++) begin
      if (event_file[i][79:72] == PIN_FLOOR) begin
        floors++;
      end
    end
    return floors * REPORTS;
  endfunction

  task automatic wait_reports_to(int count);
    int waited = 0;
    while (expected_next < count && !reset_hit) begin
      wait_edges(1);
      waited++;
      if (waited > REPORT_TIMEOUT) begin
        fail($sformatf("%0d of %0d reports after %0d cycles", expected_next, count, waited));
        finish_bench();
      end
    end
  endtask

  // Play the named hop set of the case, or every hop set in turn with a core reset before each
  task automatic play_case();
    case_test = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (hop_name != "all" && hop_name != $sformatf("%0d", k)) begin
        continue;
      end
      if (k > 0 && hop_name == "all") begin
        core_reset();
        wait_edges(RESET_EXIT_EDGES + 1);
      end
      play_stream(k);
    end
    $display("case %s: %0d occasions, %0d words sent, %0d reports checked, %0d core resets, %0d cycles", case_name,
             occasions_played, words_sent, reports_checked, resets_applied, cycle);
    if (reports_checked == 0) begin
      fail("no report checked");
    end
  endtask

  // The run's verdict, as its last line
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(DRIVE_NS);
    wait_edges(6);
    rst_n = 1'b1;
    wait_edges(RESET_EXIT_EDGES + IDLE_EDGES + 1);
    case (test_name)
      "reset_exit": begin
        for (int n = 0; n < RESETS; n++) begin
          if (n % 2 == 1) begin
            start_capture(CAPTURE_WORDS);
          end else begin
            wait_edges($urandom_range(0, 3));
          end
          core_reset();
          wait_edges(RESET_EXIT_EDGES + IDLE_EDGES + 1);
        end
        wait_edges(2);
        if (exits_judged != RESETS + 1) begin
          fail($sformatf("%0d reset exits judged, expected %0d", exits_judged, RESETS + 1));
        end
        $display("reset exits judged: %0d, errors: %0d", exits_judged, errors);
      end
      "occasion_end": begin
        occasion_end();
      end
      "workload", "case": begin
        if (test_name == "workload") begin
          case_name = "workload";
        end
        play_case();
        if (test_name == "workload") begin
          $display("FIGURE report_latency_cycles %0d", worst_latency);
        end
      end
      "stalls": begin
        gaps = 1'b1;
        stalls = 1'b1;
        play_case();
      end
      "disturb": begin
        disturb = 1'b1;
        gaps = 1'b1;
        play_case();
      end
      "reset_core": begin
        resets = 1'b1;
        stalls = 1'b1;
        play_case();
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish_bench();
  end

endmodule
