// Sample port of one partition

module smp_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] sample_data,
  input  logic        sample_word0,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        part_ready,
  output logic        last_pending,
  output logic        delivered,
  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic        smp_first,
  output logic        smp_start
);

  logic last_shown;
  logic retry;

  // The partition may lower smp_ready before the last word of an occasion,
  // so hold that word until part_ready shows it was taken. Repeat it three
  // cycles apart, which cannot lock to a ready that toggles every cycle.
  // Ingress has counted the occasion as it took the last beat, so the word
  // is sent even when the enable bit is cleared meanwhile.
  assign delivered = last_shown && part_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid    <= 1'b0;
      smp_first    <= 1'b0;
      smp_start    <= 1'b0;
      last_pending <= 1'b0;
      last_shown   <= 1'b0;
      retry        <= 1'b0;
    end else begin
      smp_valid  <= load || (retry && last_pending);
      last_shown <= smp_valid && last_pending;
      retry      <= last_shown && !part_ready;

      if (load) begin
        smp_first    <= sample_word0;
        smp_start    <= sample_first;
        last_pending <= sample_last;
      end else if (delivered) begin
        last_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      smp_data <= sample_data;
    end
  end

endmodule
