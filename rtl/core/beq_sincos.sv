// Cosine and sine of a 16-bit phase from the quarter-wave table, one cycle after the lookup.
module beq_sincos (
  input  logic               clk,
  input  logic               lookup,          // angle valid in this cycle
  input  logic [15:0]        angle,           // 65536 a turn
  output logic signed [12:0] cos_value,       // 2048 is 1.0, valid the cycle after lookup
  output logic signed [12:0] sin_value,
  output logic signed [12:0] sin_negated
);

  logic [9:0]  step;
  logic [15:0] rounded;
  logic [8:0]  near_index;
  logic [8:0]  far_index;
  logic [11:0] near_table;
  logic [11:0] far_table;
  logic [1:0]  quadrant;
  logic [11:0] near;
  logic [11:0] far;

  assign rounded = angle + 16'd32;
  assign step = rounded[15:6];
  assign near_index = {1'b0, step[7:0]};
  assign far_index = 9'd256 - near_index;

  beq_sine_table u_near (
    .index (near_index),
    .value (near_table)
  );

  beq_sine_table u_far (
    .index (far_index),
    .value (far_table)
  );

  always_ff @(posedge clk) begin
    if (lookup) begin
      quadrant <= step[9:8];
      near     <= near_table;
      far      <= far_table;
    end
  end

  // QUADRANT SELECT
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_value   = signed'({1'b0, far});
        sin_value   = signed'({1'b0, near});
        sin_negated = -signed'({1'b0, near});
      end
      2'd1: begin
        cos_value   = -signed'({1'b0, near});
        sin_value   = signed'({1'b0, far});
        sin_negated = -signed'({1'b0, far});
      end
      2'd2: begin
        cos_value   = -signed'({1'b0, far});
        sin_value   = -signed'({1'b0, near});
        sin_negated = signed'({1'b0, near});
      end
      default: begin
        cos_value   = signed'({1'b0, near});
        sin_value   = -signed'({1'b0, far});
        sin_negated = signed'({1'b0, far});
      end
    endcase
  end

endmodule
