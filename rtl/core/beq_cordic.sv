// Iterative CORDIC arctangent of z folded into the first quadrant, 14 cycles.
module beq_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  output logic [15:0]        angle,     // 65536 a turn, modulo 90 degrees
  output logic               done       // one cycle, angle valid
);

  localparam int ITERATIONS = 14;

  logic               busy;
  logic [3:0]         count;
  logic               gated_clk;
  logic signed [12:0] fold_x;
  logic signed [12:0] fold_y;
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [15:0] x_shifted;
  logic signed [15:0] y_shifted;
  logic [15:0]        step_angle;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= 4'd0;
      done  <= 1'b0;
    end else begin
      done <= busy && count == 4'(ITERATIONS - 1);
      if (start) begin
        busy  <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  beq_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // QUADRANT FOLD
  always_comb begin
    if (z_i > 12'sd0 && z_q >= 12'sd0) begin
      fold_x = 13'(z_i);
      fold_y = 13'(z_q);
    end else if (z_i <= 12'sd0 && z_q > 12'sd0) begin
      fold_x = 13'(z_q);
      fold_y = -13'(z_i);
    end else if (z_i < 12'sd0 && z_q <= 12'sd0) begin
      fold_x = -13'(z_i);
      fold_y = -13'(z_q);
    end else if (z_i >= 12'sd0 && z_q < 12'sd0) begin
      fold_x = -13'(z_q);
      fold_y = 13'(z_i);
    end else begin
      fold_x = 13'sd0;
      fold_y = 13'sd0;
    end
  end

  // ARCTANGENT STEPS
  always_comb begin
    case (count)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> count;
  assign y_shifted = y >>> count;

  // ITERATION
  always_ff @(posedge gated_clk) begin
    if (start) begin
      x     <= 16'(fold_x) <<< 2;
      y     <= 16'(fold_y) <<< 2;
      angle <= 16'd0;
    end else if (busy) begin
      if (y >= 16'sd0) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

endmodule
