// Slicer of one complex value onto the odd multiples of the QAM grid step.
module beq_slicer (
  input  logic [1:0]         cfg_qam,          // 0 16-QAM, 1 64-QAM, 2 and 3 256-QAM
  input  logic [3:0]         cfg_grid_shift,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  logic signed [11:0] half;   // levels a component over two

  always_comb begin
    case (cfg_qam)
      2'd0:    half = 12'sd2;
      2'd1:    half = 12'sd4;
      default: half = 12'sd8;
    endcase
  end

  function automatic logic signed [11:0] slice_component(
    input logic signed [11:0] value,
    input logic signed [11:0] levels_half,
    input logic [3:0]         shift
  );
    logic signed [11:0] index;
    logic signed [5:0]  level;
    logic signed [5:0]  odd;
    logic signed [21:0] scaled;
    logic [4:0]         index_shift;

    index_shift = {1'b0, shift} + 5'd1;
    index = value >>> index_shift;

    if (index < -levels_half) begin
      level = 6'(-levels_half);
    end else if (index > levels_half - 12'sd1) begin
      level = 6'(levels_half - 12'sd1);
    end else begin
      level = index[5:0];
    end

    odd = (level <<< 1) + 6'sd1;
    scaled = 22'(odd) <<< shift;

    if (scaled > 22'sd2047) begin
      slice_component = 12'sd2047;
    end else if (scaled < -22'sd2048) begin
      slice_component = -12'sd2048;
    end else begin
      slice_component = scaled[11:0];
    end
  endfunction

  assign out_i = slice_component(in_i, half, cfg_grid_shift);
  assign out_q = slice_component(in_q, half, cfg_grid_shift);

endmodule
