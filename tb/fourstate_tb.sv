// Four-state reset bench

`timescale 1ns / 1ps

module fourstate_tb;

  // Clock periods
  localparam real CLK_PERIOD_NS = 9.708;
  localparam real BUS_PERIOD_NS = 6.4;
  localparam real REG_PERIOD_NS = 40.0;

  // Run lengths
  localparam int RESET_REG_CYCLES = 10;
  localparam int IDLE_CLK_CYCLES = 200;
  localparam int RUN_CLK_CYCLES = 600;
  localparam int CSR_LIMIT_EDGES = 40;
  localparam int BEAM_DEPTH = 4;
  localparam int BEAM_LIMIT_EDGES = 12;
  localparam real TIME_LIMIT_NS = 50000.0;
  localparam real DRIVE_NS = 1.0;

  // A reset held from time 0 gives no falling edge, so the synchronizers clear on the first rising edge of
  // their clock. The outputs are judged from the third edge of their own clock on.
  localparam int SETTLE_EDGES = 2;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_GAP = 8'h04;
  localparam logic [31:0] GAP_VALUE = 32'h0000_0002;

  // Checked outputs
  localparam int OUT_ING_READY = 0;
  localparam int OUT_RPT_VALID = 1;
  localparam int OUT_RPT_DATA = 2;
  localparam int OUT_CSR_ACK = 3;
  localparam int OUT_CSR_RDATA = 4;
  localparam int OUT_BEAM_OUT = 5;
  localparam int OUTPUTS = 6;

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
  logic [260:0] beam_in = '0;
  wire [260:0] beam_out;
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

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(BUS_PERIOD_NS / 2.0) bus_clk = ~bus_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // Run state
  string skip_reset = "";
  string output_names [OUTPUTS];
  int judged_edges [OUTPUTS];
  int unknown_edges [OUTPUTS];
  realtime unknown_first [OUTPUTS];
  int errors = 0;
  int clk_edges = 0;
  int bus_edges = 0;
  int reg_edges = 0;
  bit csr_read_access = 1'b0;
  bit scan_out_unknown = 1'b0;

  function automatic string now();
    return $sformatf("%10.3f ns", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%s  %s", now(), message);
  endfunction

  function automatic void error(string message);
    errors++;
    $display("%s  ERROR %s", now(), message);
  endfunction

  // Record an unknown output, printing only its first edge
  function automatic void judge(int index, bit unknown, string edge_name);
    judged_edges[index]++;
    if (!unknown) return;
    if (unknown_edges[index] == 0) begin
      unknown_first[index] = $realtime;
      note($sformatf("UNKNOWN %s at %s", output_names[index], edge_name));
    end
    unknown_edges[index]++;
  endfunction

  initial begin
    output_names[OUT_ING_READY] = "ing_ready";
    output_names[OUT_RPT_VALID] = "rpt_valid";
    output_names[OUT_RPT_DATA] = "rpt_data";
    output_names[OUT_CSR_ACK] = "csr_ack";
    output_names[OUT_CSR_RDATA] = "csr_rdata";
    output_names[OUT_BEAM_OUT] = "beam_out";
    foreach (unknown_edges[i]) begin
      judged_edges[i] = 0;
      unknown_edges[i] = 0;
    end
  end

  // Judge the core outputs on every clk edge
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > SETTLE_EDGES) begin
      judge(OUT_ING_READY, $isunknown(ing_ready), $sformatf("clk edge %0d", clk_edges));
      judge(OUT_RPT_VALID, $isunknown(rpt_valid), $sformatf("clk edge %0d", clk_edges));
      if (rpt_valid === 1'b1) judge(OUT_RPT_DATA, $isunknown(rpt_data), $sformatf("clk edge %0d", clk_edges));
    end
    if (clk_edges % 100 == 0) note($sformatf("clk edge %0d", clk_edges));
  end

  // Judge the register port on every reg_clk edge
  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges > SETTLE_EDGES) begin
      judge(OUT_CSR_ACK, $isunknown(csr_ack), $sformatf("reg_clk edge %0d", reg_edges));
      if (csr_ack === 1'b1 && csr_read_access)
        judge(OUT_CSR_RDATA, $isunknown(csr_rdata), $sformatf("reg_clk edge %0d", reg_edges));
    end
  end

  // Judge the beam bus on every bus_clk edge
  always @(posedge bus_clk) begin
    bus_edges++;
    if (bus_edges > SETTLE_EDGES) begin
      judge(OUT_BEAM_OUT, $isunknown(beam_out), $sformatf("bus_clk edge %0d", bus_edges));
    end
    if ($isunknown(scan_out)) scan_out_unknown = 1'b1;
  end

  // Release a reset a little after an edge of its own clock
  task automatic release_reset(string name);
    if (name == "rst_n") begin
      @(posedge clk);
      #(DRIVE_NS) rst_n = 1'b1;
    end else if (name == "bus_rst_n") begin
      @(posedge bus_clk);
      #(DRIVE_NS) bus_rst_n = 1'b1;
    end else begin
      @(posedge reg_clk);
      #(DRIVE_NS) reg_rst_n = 1'b1;
    end
    note($sformatf("%s released", name));
  endtask

  // Run one four-phase register access
  task automatic csr_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    read_data = 'x;
    @(posedge reg_clk);
    #(DRIVE_NS);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
    csr_read_access = !write;
    csr_req = 1'b1;
    while (csr_ack !== 1'b1 && waited < CSR_LIMIT_EDGES) begin
      @(posedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      error($sformatf("no csr_ack within %0d reg_clk edges for address 0x%02h", CSR_LIMIT_EDGES, addr));
    end else begin
      read_data = csr_rdata;
      note($sformatf("csr_ack after %0d reg_clk edges", waited));
    end
    #(DRIVE_NS);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < CSR_LIMIT_EDGES) begin
      @(posedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) error($sformatf("csr_ack not low within %0d reg_clk edges of csr_req falling", CSR_LIMIT_EDGES));
    #(DRIVE_NS);
    csr_read_access = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  endtask

  // Send one beam word and find it again at beam_out
  task automatic beam_word();
    logic [260:0] word;
    int edges = 0;
    bit seen = 1'b0;
    word = {5'h15, {8{32'hA5C3_0F96}}};
    @(posedge bus_clk);
    #(DRIVE_NS) beam_in = word;
    @(posedge bus_clk);
    #(DRIVE_NS) beam_in = '0;
    edges = 1;
    while (!seen && edges < BEAM_LIMIT_EDGES) begin
      @(posedge bus_clk);
      #(DRIVE_NS);
      edges++;
      seen = beam_out === word;
    end
    if (!seen) error($sformatf("beam word not seen at beam_out within %0d bus_clk edges", BEAM_LIMIT_EDGES));
    else if (edges != BEAM_DEPTH) error($sformatf("beam word at beam_out after %0d bus_clk edges", edges));
    else note($sformatf("beam word at beam_out after %0d bus_clk edges", edges));
  endtask

  // Print the verdict
  task automatic finish_run();
    int unknown_outputs = 0;
    string listed = "";
    foreach (unknown_edges[i]) begin
      if (unknown_edges[i] == 0) continue;
      unknown_outputs++;
      listed = {listed, $sformatf(" %s (first %0.3f ns, %0d edges)", output_names[i], unknown_first[i], unknown_edges[i])};
    end
    note($sformatf("checked %0d clk, %0d bus_clk and %0d reg_clk edges after the first %0d of each",
                   clk_edges - SETTLE_EDGES, bus_edges - SETTLE_EDGES, reg_edges - SETTLE_EDGES, SETTLE_EDGES));
    foreach (judged_edges[i]) note($sformatf("%-9s judged on %0d edges", output_names[i], judged_edges[i]));
    if (scan_out_unknown) note("scan_out not judged (unknown on some bus_clk edges)");
    else note("scan_out not judged (known on every bus_clk edge)");
    if (unknown_outputs > 0) listed = {":", listed};
    if (errors > 0) listed = {listed, $sformatf(", %0d errors", errors)};
    if (unknown_outputs == 0 && errors == 0) $display("fourstate: PASS");
    else $display("fourstate: FAIL %0d unknown outputs%s", unknown_outputs, listed);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("fourstate: FAIL time-out at %0.3f ns", $realtime);
    $finish;
  end

  // Main sequence
  initial begin
    logic [31:0] read_data;
    void'($value$plusargs("skip_reset=%s", skip_reset));
    note("ing_ready and rpt_valid judged on clk edges, csr_ack on reg_clk edges, beam_out on bus_clk edges");
    note("rpt_data judged while rpt_valid is high, csr_rdata while csr_ack is high on a read");

    // Leave one reset inactive for the bad-input run
    if (skip_reset == "rst_n") rst_n = 1'b1;
    else if (skip_reset == "bus_rst_n") bus_rst_n = 1'b1;
    else if (skip_reset == "reg_rst_n") reg_rst_n = 1'b1;
    else if (skip_reset != "") begin
      error($sformatf("unknown reset %s", skip_reset));
      finish_run();
    end
    if (skip_reset != "") note($sformatf("%s held high from time 0", skip_reset));

    // Hold the resets
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    note($sformatf("resets held for %0d clk, %0d bus_clk and %0d reg_clk edges", clk_edges, bus_edges, reg_edges));
    fork
      if (rst_n !== 1'b1) release_reset("rst_n");
      if (bus_rst_n !== 1'b1) release_reset("bus_rst_n");
      if (reg_rst_n !== 1'b1) release_reset("reg_rst_n");
    join

    // Keep the link idle
    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    note("link idle, write GAP");
    csr_access(1'b1, ADDR_GAP, GAP_VALUE, read_data);
    note("read ID");
    csr_access(1'b0, ADDR_ID, '0, read_data);
    note($sformatf("ID reads 0x%08h", read_data));
    note("send one beam word");
    beam_word();

    // Run on idle
    while (clk_edges < RUN_CLK_CYCLES) @(posedge clk);
    finish_run();
  end

endmodule
