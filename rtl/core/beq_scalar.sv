// Scalar path of the equalizer: derotation, slicing, errors and the carrier loop.
module beq_scalar (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         cfg_qam,
  input  logic [3:0]         cfg_grid_shift,
  input  logic [15:0]        cfg_cma_r2,
  input  logic [3:0]         cfg_loop_kp,
  input  logic [3:0]         cfg_loop_ki,
  input  logic               job_start,        // clears loop, sectors and MER
  input  logic               sweep_start,      // starts the preload count of a backward sweep
  input  logic               sweep_first,      // level, constant-modulus error
  input  logic               sweep_backward,   // level, stored words are taken only then
  input  logic               sweep_last,       // level, MER accumulates
  input  logic               reverse,          // after B+19 of the last slot, before sweep_start
  input  logic               slot_start,       // a symbol slot has begun in this sweep
  input  logic               yf_valid,         // cycle Y
  input  logic signed [28:0] yf_i,
  input  logic signed [28:0] yf_q,
  input  logic               yb_valid,         // cycle B, at least Y+3, no register on yb
  input  logic signed [28:0] yb_i,
  input  logic signed [28:0] yb_q,
  input  logic               stored_valid,     // cycle S, B+3 to B+10 in a slot
  input  logic [31:0]        stored_word,
  output logic signed [11:0] err_i,            // e, from B+5
  output logic signed [11:0] err_q,
  output logic signed [11:0] errw_i,           // e w, from B+7
  output logic signed [11:0] errw_q,
  output logic signed [11:0] dec_i,            // decision, from B+2
  output logic signed [11:0] dec_q,
  output logic               soft_valid,       // one cycle, B+1
  output logic [31:0]        soft_word,
  output logic               redec_valid,      // one cycle, S+7
  output logic signed [11:0] redec_i,
  output logic signed [11:0] redec_q,
  output logic [31:0]        mer_signal,
  output logic [31:0]        mer_error,
  output logic [15:0]        carrier_phase,
  output logic [15:0]        carrier_freq
);

  localparam logic [2:0] KIND_FORWARD = 3'd0;
  localparam logic [2:0] KIND_ENERGY  = 3'd1;
  localparam logic [2:0] KIND_MODULUS = 3'd2;
  localparam logic [2:0] KIND_ERROR   = 3'd3;
  localparam logic [2:0] KIND_STORED  = 3'd4;

  logic signed [11:0] forward_i;
  logic signed [11:0] forward_q;
  logic               forward_ready;
  logic signed [25:0] rot_i;
  logic signed [25:0] rot_q;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic               z_valid;
  logic [2:0]         step;                    // z_valid delayed by 1 to 3 cycles
  logic signed [11:0] slice_i;
  logic signed [11:0] slice_q;
  logic signed [11:0] direct_i;
  logic signed [11:0] direct_q;
  logic [23:0]        power;
  logic signed [12:0] modulus;
  logic [23:0]        signal_power;
  logic               signal_valid;
  logic               err_valid;
  logic signed [15:0] theta;
  logic               theta_valid;
  logic [23:0]        phase;
  logic [23:0]        freq;
  logic               phase_changed;
  logic [15:0]        extrapolated_phase;
  logic signed [12:0] w_cos;
  logic signed [12:0] w_sin;
  logic [15:0]        table_angle;
  logic signed [12:0] table_cos;
  logic signed [12:0] table_sin;
  logic               derotator_start;
  logic [2:0]         derotator_kind;
  logic               derotator_by_w;
  logic signed [11:0] derotator_i;
  logic signed [11:0] derotator_q;
  logic signed [12:0] derotator_cos;
  logic signed [12:0] derotator_sin;
  logic               sum_valid;
  logic [2:0]         sum_kind;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic signed [11:0] sum_round_i;
  logic signed [11:0] sum_round_q;
  logic signed [11:0] modulus_error_i;
  logic signed [11:0] modulus_error_q;
  logic signed [11:0] stored_rot_i;
  logic signed [11:0] stored_rot_q;
  logic               stored_rot_valid;
  logic signed [11:0] reslice_i;
  logic signed [11:0] reslice_q;

  // Re-rotation pipeline, one stage a cycle from stored_valid.
  logic               in_slots;
  logic [3:0]         preload_distance;
  logic [3:0]         stage_valid;
  logic [3:0]         stage1_distance;
  logic signed [11:0] stage1_i;
  logic signed [11:0] stage1_q;
  logic [7:0]         stage1_phase;
  logic signed [11:0] stage2_i;
  logic signed [11:0] stage2_q;
  logic [7:0]         stage2_phase;
  logic signed [11:0] stage3_i;
  logic signed [11:0] stage3_q;
  logic [15:0]        stage3_angle;
  logic signed [11:0] stage4_i;
  logic signed [11:0] stage4_q;
  logic signed [12:0] stage4_cos;
  logic signed [12:0] stage4_sin;

  function automatic logic signed [11:0] round_saturate(
    input logic signed [30:0] value,
    input logic [3:0]         shift
  );
    logic signed [30:0] rounded;
    logic signed [30:0] shifted;
    rounded = value + (31'sd1 <<< (shift - 4'd1));
    shifted = rounded >>> shift;
    if (shifted > 31'sd2047) begin
      round_saturate = 12'sd2047;
    end else if (shifted < -31'sd2048) begin
      round_saturate = -12'sd2048;
    end else begin
      round_saturate = shifted[11:0];
    end
  endfunction

  // FORWARD SUM
  always_ff @(posedge clk) begin
    if (yf_valid) begin
      forward_i <= round_saturate(31'(yf_i), 4'd10);
      forward_q <= round_saturate(31'(yf_q), 4'd10);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_ready <= 1'b0;
    end else begin
      forward_ready <= yf_valid;
    end
  end

  // DEROTATOR
  // Its uses fall in different cycles of the slot, by the timing rules on the strobes: the
  // forward sum at Y+1, the error energy at B+2, the modulus product at B+3, the error
  // rotation at B+5 and stored decisions from B+7 to B+14.
  always_comb begin
    derotator_start = 1'b0;
    derotator_kind  = KIND_FORWARD;
    derotator_by_w  = 1'b0;
    derotator_i     = forward_i;
    derotator_q     = forward_q;
    derotator_cos   = w_cos;
    derotator_sin   = w_sin;
    if (forward_ready) begin
      derotator_start = 1'b1;
    end else if (step[0]) begin
      derotator_start = sweep_last;
      derotator_kind  = KIND_ENERGY;
      derotator_i     = direct_i;
      derotator_q     = direct_q;
      derotator_cos   = 13'(direct_i);
      derotator_sin   = 13'(direct_q);
    end else if (step[1]) begin
      derotator_start = sweep_first;
      derotator_kind  = KIND_MODULUS;
      derotator_i     = z_i;
      derotator_q     = z_q;
      derotator_cos   = modulus;
      derotator_sin   = 13'sd0;
    end else if (err_valid) begin
      derotator_start = 1'b1;
      derotator_kind  = KIND_ERROR;
      derotator_by_w  = 1'b1;
      derotator_i     = err_i;
      derotator_q     = err_q;
    end else if (stage_valid[3]) begin
      derotator_start = 1'b1;
      derotator_kind  = KIND_STORED;
      derotator_i     = stage4_i;
      derotator_q     = stage4_q;
      derotator_cos   = stage4_cos;
      derotator_sin   = stage4_sin;
    end
  end

  beq_derotator u_derotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (derotator_start),
    .kind      (derotator_kind),
    .data_i    (derotator_i),
    .data_q    (derotator_q),
    .cos_value (derotator_cos),
    .sin_value (derotator_sin),
    .by_w      (derotator_by_w),
    .sum_valid (sum_valid),
    .sum_kind  (sum_kind),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  assign sum_round_i = round_saturate(31'(sum_i), 4'd11);
  assign sum_round_q = round_saturate(31'(sum_q), 4'd11);
  assign modulus_error_i = round_saturate(31'(sum_i), 4'd10);
  assign modulus_error_q = round_saturate(31'(sum_q), 4'd10);

  always_ff @(posedge clk) begin
    if (sum_valid && sum_kind == KIND_FORWARD) begin
      rot_i <= sum_i;
      rot_q <= sum_q;
    end
    if (sum_valid && sum_kind == KIND_ERROR) begin
      errw_i <= sum_round_i;
      errw_q <= sum_round_q;
    end
    if (sum_valid && sum_kind == KIND_STORED) begin
      stored_rot_i <= sum_round_i;
      stored_rot_q <= sum_round_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_rot_valid <= 1'b0;
    end else begin
      stored_rot_valid <= sum_valid && sum_kind == KIND_STORED;
    end
  end

  // EQUALIZER OUTPUT
  always_ff @(posedge clk) begin
    if (yb_valid) begin
      z_i       <= round_saturate(31'(rot_i) + (31'(yb_i) <<< 1), 4'd11);
      z_q       <= round_saturate(31'(rot_q) + (31'(yb_q) <<< 1), 4'd11);
      soft_word <= {round_saturate(31'(rot_i) + (31'(yb_i) <<< 1), 4'd11),
                    round_saturate(31'(rot_q) + (31'(yb_q) <<< 1), 4'd11),
                    phase[23:16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid   <= 1'b0;
      step      <= 3'd0;
      err_valid <= 1'b0;
    end else begin
      z_valid   <= yb_valid;
      step      <= {step[1:0], z_valid};
      err_valid <= step[2];
    end
  end

  assign soft_valid = z_valid;

  // SLICER AND ERROR
  beq_slicer u_slicer (
    .cfg_qam        (cfg_qam),
    .cfg_grid_shift (cfg_grid_shift),
    .in_i           (z_i),
    .in_q           (z_q),
    .out_i          (slice_i),
    .out_q          (slice_q)
  );

  beq_error_unit u_error (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_cma_r2   (cfg_cma_r2),
    .start        (z_valid),
    .z_i          (z_i),
    .z_q          (z_q),
    .slice_i      (slice_i),
    .slice_q      (slice_q),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .direct_i     (direct_i),
    .direct_q     (direct_q),
    .power        (power),
    .modulus      (modulus),
    .signal_power (signal_power),
    .signal_valid (signal_valid)
  );

  // ERROR SELECT
  always_ff @(posedge clk) begin
    if (step[2]) begin
      if (sweep_first) begin
        err_i <= modulus_error_i;
        err_q <= modulus_error_q;
      end else begin
        err_i <= direct_i;
        err_q <= direct_q;
      end
    end
  end

  beq_mer u_mer (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_start    (job_start),
    .enable       (sweep_last),
    .signal_power (signal_power),
    .signal_valid (signal_valid),
    .error_power  (sum_i[23:0]),
    .error_valid  (sum_valid && sum_kind == KIND_ENERGY),
    .mer_signal   (mer_signal),
    .mer_error    (mer_error)
  );

  // CARRIER LOOP
  beq_phase_detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_qam        (cfg_qam),
    .cfg_grid_shift (cfg_grid_shift),
    .job_start      (job_start),
    .start          (z_valid),
    .z_i            (z_i),
    .z_q            (z_q),
    .power          (power),
    .theta          (theta),
    .theta_valid    (theta_valid)
  );

  beq_loop_filter u_loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_loop_kp        (cfg_loop_kp),
    .cfg_loop_ki        (cfg_loop_ki),
    .job_start          (job_start),
    .reverse            (reverse),
    .theta_valid        (theta_valid),
    .theta              (theta),
    .extrapolate        (stage_valid[0]),
    .distance           (stage1_distance),
    .phase              (phase),
    .freq               (freq),
    .phase_changed      (phase_changed),
    .extrapolated_phase (extrapolated_phase)
  );

  assign carrier_phase = phase[23:8];
  assign carrier_freq = freq[23:8];

  // SINE TABLE
  // Shared by the loop and the re-rotation, which never look it up in the same cycle.
  assign table_angle = phase_changed ? phase[23:8] : stage3_angle;

  beq_sincos u_sincos (
    .angle     (table_angle),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_cos <= 13'sd2048;
      w_sin <= 13'sd0;
    end else if (job_start) begin
      w_cos <= 13'sd2048;
      w_sin <= 13'sd0;
    end else if (phase_changed) begin
      w_cos <= table_cos;
      w_sin <= table_sin;
    end
  end

  // RE-ROTATION OF STORED DECISIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slots         <= 1'b0;
      preload_distance <= 4'd1;
      stage_valid      <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], stored_valid && sweep_backward};
      if (sweep_start) begin
        in_slots         <= 1'b0;
        preload_distance <= 4'd1;
      end else begin
        if (slot_start) begin
          in_slots <= 1'b1;
        end
        if (stored_valid && sweep_backward && !in_slots) begin
          preload_distance <= preload_distance + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored_valid && sweep_backward) begin
      stage1_i        <= signed'(stored_word[31:20]);
      stage1_q        <= signed'(stored_word[19:8]);
      stage1_phase    <= stored_word[7:0];
      stage1_distance <= in_slots ? 4'd9 : preload_distance;
    end
    if (stage_valid[0]) begin
      stage2_i     <= stage1_i;
      stage2_q     <= stage1_q;
      stage2_phase <= stage1_phase;
    end
    if (stage_valid[1]) begin
      stage3_i     <= stage2_i;
      stage3_q     <= stage2_q;
      stage3_angle <= extrapolated_phase - {stage2_phase, 8'h80};
    end
    if (stage_valid[2]) begin
      stage4_i   <= stage3_i;
      stage4_q   <= stage3_q;
      stage4_cos <= table_cos;
      stage4_sin <= table_sin;
    end
  end

  beq_slicer u_reslicer (
    .cfg_qam        (cfg_qam),
    .cfg_grid_shift (cfg_grid_shift),
    .in_i           (stored_rot_i),
    .in_q           (stored_rot_q),
    .out_i          (reslice_i),
    .out_q          (reslice_q)
  );

  always_ff @(posedge clk) begin
    if (stored_rot_valid) begin
      redec_i <= reslice_i;
      redec_q <= reslice_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redec_valid <= 1'b0;
    end else begin
      redec_valid <= stored_rot_valid;
    end
  end

endmodule
