// Vectoring CORDIC

module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] value_i,
  input  logic [15:0] value_q,
  output logic        busy,
  output logic        done,
  output logic [15:0] angle
);

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [15:0]        step;
  logic signed [19:0] start_i;
  logic signed [19:0] start_q;

  // list the arctangent steps
  always_comb begin
    case (iteration)
      4'd0:    step = 16'd8192;
      4'd1:    step = 16'd4836;
      4'd2:    step = 16'd2555;
      4'd3:    step = 16'd1297;
      4'd4:    step = 16'd651;
      4'd5:    step = 16'd326;
      4'd6:    step = 16'd163;
      4'd7:    step = 16'd81;
      4'd8:    step = 16'd41;
      4'd9:    step = 16'd20;
      4'd10:   step = 16'd10;
      4'd11:   step = 16'd5;
      4'd12:   step = 16'd3;
      default: step = 16'd1;
    endcase
  end

  assign start_i   = 20'(signed'(value_i));
  assign start_q   = 20'(signed'(value_q));
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // count the iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // rotate towards the positive x axis, one step a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      if (start_i < 0) begin
        x <= -start_i;
        y <= -start_q;
        z <= 16'd32768;
      end else begin
        x <= start_i;
        y <= start_q;
        z <= 16'd0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step;
      end
    end
  end

  assign angle = z;

endmodule
