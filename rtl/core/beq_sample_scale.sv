// Scaling of one 16-bit sample component to the 12-bit line format, with rounding and saturation.
module beq_sample_scale (
  input  logic [2:0]  shift,
  input  logic        valid,
  input  logic [15:0] sample,
  output logic [11:0] scaled
);

  logic signed [16:0] extended;
  logic signed [16:0] rounded;
  logic signed [16:0] shifted;

  assign extended = 17'(signed'(sample));

  // Half an output step is added before the arithmetic shift, so ties round up.
  assign rounded = (shift == 3'd0) ? extended : extended + (17'sd1 <<< (shift - 3'd1));
  assign shifted = rounded >>> shift;

  always_comb begin
    scaled = shifted[11:0];
    if (!valid) begin
      scaled = 12'd0;
    end else if (shifted > 17'sd2047) begin
      scaled = 12'h7ff;
    end else if (shifted < -17'sd2048) begin
      scaled = 12'h800;
    end
  end

endmodule
