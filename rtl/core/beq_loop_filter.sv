// Second-order carrier loop filter and phase accumulator.
module beq_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         cfg_loop_kp,
  input  logic [3:0]         cfg_loop_ki,
  input  logic               job_start,
  input  logic               reverse,
  input  logic               theta_valid,
  input  logic signed [15:0] theta,
  input  logic               extrapolate,         // stored word, one stage in
  input  logic [3:0]         distance,            // symbols ahead of the current one
  output logic [23:0]        phase,               // 2^24 a turn
  output logic [23:0]        freq,
  output logic               phase_changed,       // one cycle after an update or reversal
  output logic [15:0]        extrapolated_phase   // valid the cycle after extrapolate
);

  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic [23:0]        next_freq;
  logic [23:0]        freq_times_distance;

  function automatic logic signed [23:0] scaled_error(
    input logic signed [15:0] error,
    input logic [3:0]         shift
  );
    logic signed [23:0] wide;
    logic signed [23:0] half;
    wide = 24'(error) <<< 8;
    half = shift == 4'd0 ? 24'sd0 : 24'sd1 <<< (shift - 4'd1);
    if (shift == 4'd15) begin
      scaled_error = 24'sd0;
    end else begin
      scaled_error = (wide + half) >>> shift;
    end
  endfunction

  assign integral_step = scaled_error(theta, cfg_loop_ki);
  assign proportional_step = scaled_error(theta, cfg_loop_kp);
  assign next_freq = freq + integral_step;

  // ACCUMULATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= 24'd0;
      freq          <= 24'd0;
      phase_changed <= 1'b0;
    end else if (job_start) begin
      phase         <= 24'd0;
      freq          <= 24'd0;
      phase_changed <= 1'b0;
    end else begin
      phase_changed <= theta_valid || reverse;
      if (reverse) begin
        phase <= phase - freq;
        freq  <= -freq;
      end else if (theta_valid) begin
        freq  <= next_freq;
        phase <= phase + next_freq + proportional_step;
      end
    end
  end

  // EXTRAPOLATION
  always_comb begin
    freq_times_distance = 24'd0;
    for (int b = 0; b < 4; b++) begin
      if (distance[b]) begin
        freq_times_distance = freq_times_distance + (freq << b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (extrapolate) begin
      logic [23:0] ahead;
      ahead = phase + freq_times_distance;
      extrapolated_phase <= ahead[23:8];
    end
  end

endmodule
