// Second-order carrier loop filter and phase accumulator, one add a stage.
module beq_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         cfg_loop_kp,
  input  logic [3:0]         cfg_loop_ki,
  input  logic               job_start,
  input  logic               reverse,
  input  logic               theta_valid,
  input  logic signed [15:0] theta,
  output logic [23:0]        phase,               // 2^24 a turn, written three cycles after theta
  output logic [23:0]        freq,                // written two cycles after theta
  output logic               phase_changed        // one cycle after the phase write or a reversal
);

  logic               step_valid;
  logic               freq_valid;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic [23:0]        partial_phase;              // phase plus the proportional step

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid    <= 1'b0;
      freq_valid    <= 1'b0;
      phase_changed <= 1'b0;
    end else if (job_start) begin
      step_valid    <= 1'b0;
      freq_valid    <= 1'b0;
      phase_changed <= 1'b0;
    end else begin
      step_valid    <= theta_valid;
      freq_valid    <= step_valid;
      phase_changed <= freq_valid || reverse;
    end
  end

  // STEPS
  always_ff @(posedge clk) begin
    if (theta_valid) begin
      integral_step     <= scaled_error(theta, cfg_loop_ki);
      proportional_step <= scaled_error(theta, cfg_loop_kp);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      partial_phase <= phase + proportional_step;
    end
  end

  // ACCUMULATORS
  // The integral term is written first, and the phase adds its new value a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 24'd0;
      freq  <= 24'd0;
    end else if (job_start) begin
      phase <= 24'd0;
      freq  <= 24'd0;
    end else if (reverse) begin
      phase <= phase - freq;
      freq  <= -freq;
    end else begin
      if (step_valid) begin
        freq <= freq + integral_step;
      end
      if (freq_valid) begin
        phase <= partial_phase + freq;
      end
    end
  end

endmodule
