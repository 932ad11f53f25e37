// Property harness for the storage write data (formal, SymbiYosys)
//
// Until the per-SRAM write-data registers, store_write had one write-data register loaded with smp_data on
// every cycle. The harness keeps that register as old_write_data and proves, for every input sequence, that
// whenever a storage SRAM is written (write_enable[j]) its own register holds what the single register held.
// The rest of store_write, store_read and the SRAM wrappers are unchanged, so the words written are the same.

module write_data_props (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [63:0] smp_data,
  input logic        smp_first,
  input logic        smp_start,
  input logic        cfg_enable,
  input logic [2:0]  cfg_reps,
  input logic        cfg_format,
  input logic [15:0] cfg_threshold,
  input logic        reopen
);

  logic [2:0]   write_enable;
  logic [191:0] write_data;
  logic [63:0]  old_write_data;

  store_write dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_first     (smp_first),
    .smp_start     (smp_start),
    .cfg_enable    (cfg_enable),
    .cfg_reps      (cfg_reps),
    .cfg_format    (cfg_format),
    .cfg_threshold (cfg_threshold),
    .reopen        (reopen),
    .smp_ready     (),
    .started       (),
    .capturing     (),
    .captured      (),
    .reps          (),
    .format        (),
    .threshold     (),
    .write_enable  (write_enable),
    .write_address (),
    .write_data    (write_data)
  );

  always_ff @(posedge clk) begin
    old_write_data <= smp_data;
  end

  // start from reset
  logic started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end
  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      for (int j = 0; j < 3; j++) begin
        if (write_enable[j]) assert (write_data[j*64 +: 64] == old_write_data);
      end
      // at most one SRAM is written in a cycle
      assert ($onehot0(write_enable));
    end
  end

endmodule
