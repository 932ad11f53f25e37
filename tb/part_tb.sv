// Dungarvan-NPRACH partition testbench: reset exit and occasion end at the partition's pins
//
// The partition's main bench is the top's (nprach_tb), which reaches the partition only through the top's
// ports and registers. This bench drives the partition's own pins, and checks what the top cannot see.
//
// +test=reset_exit: the exact edge at which the partition shows smp_ready after its reset (specification,
// section "Partition control"). It runs a series of core resets, each asserted at a random time within a clock
// cycle and held for a random number of cycles, some while the partition is idle and some during capture.
//
// +test=occasion_end: the end of capture (specification, "Partition control"; interface, the smp_ handshake).
// A sender that sends a word in every cycle in which it sees smp_ready high (the fastest that the handshake
// allows) sends one occasion of R = 1 (24 words), then keeps offering words without smp_start. Once the
// occasion's last word has been transferred, no further word may be transferred (smp_valid and smp_ready high
// at one edge) until the end-of-occasion report has been accepted on det_; the partition must send 13
// reports, candidates 0 to 11 and then the end-of-occasion report, and show smp_ready again after it.
//
// Plusargs: +test=reset_exit or +test=occasion_end, +seed=N, +period_ns=P.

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
  localparam longint MAX_CYCLES = 200000;
  localparam int OCCASION_WORDS = 24;
  localparam int REPORTS = 13;
  localparam int MAX_ERRORS = 20;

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
  int seed = 1;
  real clk_period_ns = 9.708;
  int errors = 0;
  longint unsigned cycle = 0;
  int exits_judged = 0;
  logic occasion_test = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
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

  // The partition's hop table port: any offset serves here, two cycles after the address
  logic [3:0] hop_pipe [2];
  always @(posedge clk) begin
    hop_pipe[0] <= hop_addr[3:0] % 4'd12;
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
        if (det_valid !== 1'b0 && !occasion_test) begin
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
      if (wait_cycles > MAX_CYCLES - 1000) begin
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
    if (test_name != "reset_exit" && test_name != "occasion_end") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $fatal(1, "unknown test");
    end
    wait_edges(RESET_EXIT_EDGES + IDLE_EDGES + 1);
    if (test_name == "occasion_end") begin
      occasion_end();
      finish_bench();
    end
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
    finish_bench();
  end

endmodule
