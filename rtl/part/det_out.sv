// Report output

module det_out #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    result_valid,
  input  logic [LANES-1:0]    result_detected,
  input  logic [4*LANES-1:0]  result_delay,
  input  logic [5*LANES-1:0]  result_frequency,
  input  logic [32*LANES-1:0] result_power,
  input  logic [16*LANES-1:0] result_doppler,
  output logic [LANES-1:0]    result_taken,
  input  logic [2:0]          reps,
  input  logic                format,
  input  logic [3:0]          occasion_count,
  input  logic [31:0]         floor_value,
  output logic                report_done,
  output logic                det_valid,
  input  logic                det_ready,
  output logic [63:0]         det_data
);

  logic [3:0]       candidate;
  logic [11:0]      detected_mask;
  logic [LANES-1:0] taken;
  logic             output_last;
  int               lane;
  logic             advance;
  logic             take;
  logic             finish;

  assign lane = (LANES == 1) ? 0 : int'(candidate[0]);

  // Load the output register from det_ready directly, so that a report is held until it moves and is never sent twice.
  assign advance = !det_valid || det_ready;
  assign take    = advance && (candidate < 4'd12) && result_valid[lane] && !taken[lane];
  assign finish  = advance && (candidate == 4'd12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate     <= 4'd0;
      detected_mask <= 12'd0;
      taken         <= '0;
      result_taken  <= '0;
      det_valid     <= 1'b0;
      output_last   <= 1'b0;
      report_done   <= 1'b0;
    end else begin
      report_done  <= det_valid && det_ready && output_last;
      result_taken <= '0;

      // skip a lane until it drops the result taken
      for (int l = 0; l < LANES; l++) begin
        if (!result_valid[l]) begin
          taken[l] <= 1'b0;
        end
      end

      // send candidates in order, then the end report
      if (take) begin
        det_valid                <= 1'b1;
        output_last              <= 1'b0;
        candidate                <= candidate + 4'd1;
        detected_mask[candidate] <= result_detected[lane];
        taken[lane]              <= 1'b1;
        result_taken[lane]       <= 1'b1;
      end else if (finish) begin
        det_valid   <= 1'b1;
        output_last <= 1'b1;
        candidate   <= 4'd13;
      end else if (advance) begin
        det_valid <= 1'b0;
      end

      if (det_valid && det_ready && output_last) begin
        candidate     <= 4'd0;
        detected_mask <= 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      det_data <= {2'b01, 2'b00, candidate, result_detected[lane],
                   result_delay[4*lane +: 4], result_frequency[5*lane +: 5],
                   result_doppler[16*lane + 2 +: 14], result_power[32*lane +: 32]};
    end else if (finish) begin
      det_data <= {2'b10, 2'b00, 4'd0, detected_mask, 4'd0, reps, format, occasion_count, floor_value};
    end
  end

endmodule
