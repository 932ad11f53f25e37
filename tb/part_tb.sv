// Dungarvan-NPRACH partition testbench: reset exit at the partition's pins
//
// The partition's main bench is the top's (nprach_tb), which reaches the partition only through the top's
// ports and registers. This bench drives the partition's own pins, and checks what the top cannot see: the
// exact edge at which the partition shows smp_ready after its reset (specification, section "Partition
// control"). It runs a series of core resets, each asserted at a random time within a clock cycle and held for
// a random number of cycles, some while the partition is idle and some during capture.
//
// Plusargs: +test=reset_exit, +seed=N, +period_ns=P.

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
  localparam longint MAX_CYCLES = 20000;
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
        if (det_valid !== 1'b0) begin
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

  initial begin
    #(DRIVE_NS);
    wait_edges(6);
    rst_n = 1'b1;
    if (test_name != "reset_exit") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $fatal(1, "unknown test");
    end
    wait_edges(RESET_EXIT_EDGES + IDLE_EDGES + 1);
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
