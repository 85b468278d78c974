// Saturating tap update of one component, c - rnd(p, m), with a shift of 15 freezing the tap.
module beq_tap_add (
  input  logic [23:0]        tap,
  input  logic signed [25:0] step,        // rnd(p, m)
  input  logic               freeze,
  output logic [23:0]        result
);

  logic signed [26:0] difference;

  assign difference = 27'(signed'(tap)) - 27'(step);

  always_comb begin
    if (freeze) begin
      result = tap;
    end else if (difference > 27'sd8388607) begin
      result = 24'h7f_ffff;
    end else if (difference < -27'sd8388608) begin
      result = 24'h80_0000;
    end else begin
      result = difference[23:0];
    end
  end

endmodule
