// Theta-matching phase detector: power level, same-power candidates, sector match.
module beq_phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         cfg_qam,
  input  logic [3:0]         cfg_grid_shift,
  input  logic               job_start,
  input  logic               start,          // z valid (B+1)
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic [23:0]        power,          // |z|^2, valid from B+3
  output logic signed [15:0] theta,          // zero when nothing matched
  output logic               theta_valid     // one cycle, B+18
);

  logic [2:0]         step;                  // start delayed by 1 to 3 cycles
  logic [15:0]        angle;
  logic               angle_done;
  logic [23:0]        grid_power;
  logic [9:0]         level_power;
  logic [4:0]         level_index;
  logic               level_found;
  logic [4:0]         level;
  logic               level_valid;
  logic [3:0]         table_valid;
  logic [13:0]        table_angle [4];
  logic [3:0]         candidate_valid;
  logic [13:0]        candidate_angle [4];
  logic               sectors_ready;
  logic [3:0]         current_valid;
  logic [3:0]         current_sector [4];
  logic signed [13:0] current_theta [4];
  logic [13:0]        current_magnitude [4];
  logic [3:0]         matched;
  logic [3:0]         previous_valid;
  logic [3:0]         previous_sector [4];
  logic [3:0]         winner;
  logic signed [13:0] best_theta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else begin
      step <= {step[1:0], start};
    end
  end

  beq_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (start),
    .z_i     (z_i),
    .z_q     (z_q),
    .angle   (angle),
    .done    (angle_done)
  );

  // POWER LEVEL
  assign grid_power = power >> {cfg_grid_shift, 1'b0};
  assign level_power = grid_power > 24'd1023 ? 10'd1023 : grid_power[9:0];

  beq_power_levels u_levels (
    .qam   (cfg_qam),
    .power (level_power),
    .level (level_index),
    .valid (level_found)
  );

  always_ff @(posedge clk) begin
    if (step[1]) begin
      level       <= level_index;
      level_valid <= level_found;
    end
  end

  // CANDIDATES
  beq_candidate_table u_candidates (
    .qam   (cfg_qam),
    .level (level),
    .valid (table_valid),
    .angle (table_angle)
  );

  always_ff @(posedge clk) begin
    if (step[2]) begin
      candidate_valid <= level_valid ? table_valid : 4'b0000;
      for (int k = 0; k < 4; k++) begin
        candidate_angle[k] <= table_angle[k];
      end
    end
  end

  // PHASE ERRORS, SECTORS AND MATCHES
  // The match against the previous symbol's sectors is made here, beside the subtractions, so
  // that the next stage only chooses among the matches.
  always_ff @(posedge clk) begin
    if (angle_done) begin
      current_valid <= candidate_valid;
      for (int k = 0; k < 4; k++) begin
        logic [13:0] folded;
        logic [13:0] negated;
        logic [13:0] centred;
        logic        hit;
        folded = angle[13:0] - candidate_angle[k];
        negated = candidate_angle[k] - angle[13:0];
        centred = angle[13:0] - candidate_angle[k] + 14'd512;
        hit = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (previous_valid[j] && previous_sector[j] == centred[13:10]) begin
            hit = 1'b1;
          end
        end
        current_theta[k]     <= signed'(folded);
        current_magnitude[k] <= folded[13] ? negated : folded;
        current_sector[k]    <= centred[13:10];
        matched[k]           <= candidate_valid[k] && hit;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sectors_ready <= 1'b0;
    end else begin
      sectors_ready <= angle_done;
    end
  end

  // CHOICE
  // Of several matches the smallest |theta| wins, the first on a tie. Every pair is compared at
  // once, and exactly one candidate wins when any matched.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      winner[k] = matched[k];
      for (int m = 0; m < 4; m++) begin
        if (m < k && matched[m] && current_magnitude[m] <= current_magnitude[k]) begin
          winner[k] = 1'b0;
        end
        if (m > k && matched[m] && current_magnitude[m] < current_magnitude[k]) begin
          winner[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    best_theta = 14'sd0;
    for (int k = 0; k < 4; k++) begin
      if (winner[k]) begin
        best_theta = best_theta | current_theta[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 4'b0000;
      theta_valid    <= 1'b0;
      theta          <= 16'sd0;
    end else begin
      theta_valid <= sectors_ready;
      if (job_start) begin
        previous_valid <= 4'b0000;
      end else if (sectors_ready) begin
        previous_valid <= current_valid;
      end
      if (sectors_ready) begin
        theta <= 16'(best_theta);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sectors_ready) begin
      for (int k = 0; k < 4; k++) begin
        previous_sector[k] <= current_sector[k];
      end
    end
  end

endmodule
