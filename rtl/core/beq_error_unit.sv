// Decision, decision-directed error and the modulus terms of the constant-modulus error.
module beq_error_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        cfg_cma_r2,
  input  logic               start,           // z and its slice valid (cycle B+1)
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic signed [11:0] slice_i,
  input  logic signed [11:0] slice_q,
  output logic signed [11:0] dec_i,           // valid from B+2
  output logic signed [11:0] dec_q,
  output logic signed [11:0] direct_i,        // z - d, valid from B+2
  output logic signed [11:0] direct_q,
  output logic [23:0]        power,           // |z|^2, valid from B+3
  output logic signed [12:0] modulus,         // rnd(|z|^2/256 - R2, 4), valid from B+3
  output logic [23:0]        signal_power,    // |d|^2, valid in B+3
  output logic               signal_valid
);

  logic               squares_z;
  logic signed [11:0] square_in_i;
  logic signed [11:0] square_in_q;
  logic signed [23:0] square_wide_i;
  logic signed [23:0] square_wide_q;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic [23:0]        square_sum;
  logic signed [16:0] modulus_error;
  logic signed [16:0] modulus_rounded;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;

  function automatic logic signed [11:0] saturate_13(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      saturate_13 = 12'sd2047;
    end else if (value < -13'sd2048) begin
      saturate_13 = -12'sd2048;
    end else begin
      saturate_13 = value[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_z    <= 1'b0;
      signal_valid <= 1'b0;
    end else begin
      squares_z    <= start;
      signal_valid <= squares_z;
    end
  end

  // DECISION AND DECISION-DIRECTED ERROR
  assign difference_i = 13'(z_i) - 13'(slice_i);
  assign difference_q = 13'(z_q) - 13'(slice_q);

  always_ff @(posedge clk) begin
    if (start) begin
      dec_i    <= slice_i;
      dec_q    <= slice_q;
      direct_i <= saturate_13(difference_i);
      direct_q <= saturate_13(difference_q);
    end
  end

  // SQUARERS
  // z at B+1 and the decision at B+2.
  assign square_in_i = squares_z ? dec_i : z_i;
  assign square_in_q = squares_z ? dec_q : z_q;
  assign square_wide_i = square_in_i * square_in_i;
  assign square_wide_q = square_in_q * square_in_q;

  always_ff @(posedge clk) begin
    if (start || squares_z) begin
      square_i <= square_wide_i[22:0];
      square_q <= square_wide_q[22:0];
    end
  end

  assign square_sum = {1'b0, square_i} + {1'b0, square_q};
  assign signal_power = square_sum;

  // MODULUS TERM
  assign modulus_error = signed'({1'b0, square_sum[23:8]}) - signed'({1'b0, cfg_cma_r2});
  assign modulus_rounded = modulus_error + 17'sd8;

  always_ff @(posedge clk) begin
    if (squares_z) begin
      power   <= square_sum;
      modulus <= modulus_rounded[16:4];
    end
  end

endmodule
