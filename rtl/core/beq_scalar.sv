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
  input  logic               reverse,          // after B+20 of the last slot, before sweep_start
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
  output logic               redec_valid,      // one cycle, S+6
  output logic signed [11:0] redec_i,
  output logic signed [11:0] redec_q,
  output logic [31:0]        mer_signal,
  output logic [31:0]        mer_error,
  output logic [15:0]        carrier_phase,
  output logic [15:0]        carrier_freq
);


  localparam logic [2:0] KIND_FORWARD = 3'd0;
  localparam logic [2:0] KIND_SIGNAL  = 3'd1;
  localparam logic [2:0] KIND_MODULUS = 3'd2;
  localparam logic [2:0] KIND_ENERGY  = 3'd3;
  localparam logic [2:0] KIND_ERROR   = 3'd4;
  localparam logic [2:0] KIND_STORED  = 3'd5;

  localparam logic [1:0] ROUND_NONE = 2'd0;   // derotator rounding constants, in units of 2^9
  localparam logic [1:0] ROUND_10   = 2'd1;
  localparam logic [1:0] ROUND_11   = 2'd2;

  logic signed [11:0] forward_i;
  logic signed [11:0] forward_q;
  logic signed [25:0] rot_i;                   // rotated forward sum plus 2^10
  logic signed [25:0] rot_q;
  logic signed [30:0] z_sum_i;
  logic signed [30:0] z_sum_q;
  logic signed [11:0] z_next_i;
  logic signed [11:0] z_next_q;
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
  logic signed [11:0] error_next_i;
  logic signed [11:0] error_next_q;
  logic signed [15:0] theta;
  logic               theta_valid;
  logic [23:0]        phase;
  logic [23:0]        freq;
  logic               phase_changed;
  logic               w_load;
  logic signed [12:0] w_cos;
  logic signed [12:0] w_sin;
  logic signed [12:0] w_sin_negated;
  logic               table_lookup;
  logic [15:0]        table_angle;
  logic signed [12:0] table_cos;
  logic signed [12:0] table_sin;
  logic signed [12:0] table_sin_negated;
  logic               derotator_load;
  logic [2:0]         derotator_kind;
  logic signed [11:0] derotator_i;
  logic signed [11:0] derotator_q;
  logic signed [12:0] derotator_cos;
  logic signed [12:0] derotator_sin_i;
  logic signed [12:0] derotator_sin_q;
  logic [1:0]         derotator_round;
  logic               sum_valid;
  logic [2:0]         sum_kind;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic signed [11:0] sum_round_i;             // sat12(rnd(sum, 11))
  logic signed [11:0] sum_round_q;
  logic signed [11:0] modulus_error_i;         // sat12(rnd(sum, 10))
  logic signed [11:0] modulus_error_q;
  logic signed [11:0] stored_rot_i;
  logic signed [11:0] stored_rot_q;
  logic               stored_rot_valid;
  logic signed [11:0] reslice_i;
  logic signed [11:0] reslice_q;

  // Re-rotation pipeline
  logic               stored_take;
  logic               in_slots;
  logic [23:0]        nine_freq;
  logic [15:0]        slot_ahead;              // (phi + 9 f)[23:8]
  logic [23:0]        preload_ahead;           // phi + m f for the next preload word
  logic [15:0]        stored_ahead;
  logic [1:0]         stage_valid;
  logic signed [11:0] stored_z_i;
  logic signed [11:0] stored_z_q;
  logic signed [11:0] looked_up_z_i;           // stored z beside the table lookup
  logic signed [11:0] looked_up_z_q;
  logic [15:0]        stored_angle;

  // Saturation tests the bits above the result instead of comparing, to keep it off the adds.
  function automatic logic signed [11:0] saturate_12(input logic signed [19:0] value);
    if (value[19:11] == 9'h000 || value[19:11] == 9'h1FF) begin
      saturate_12 = value[11:0];
    end else if (value[19]) begin
      saturate_12 = -12'sd2048;
    end else begin
      saturate_12 = 12'sd2047;
    end
  endfunction

  // FORWARD SUM
  assign forward_i = saturate_12(20'((30'(yf_i) + 30'sd512) >>> 10));
  assign forward_q = saturate_12(20'((30'(yf_q) + 30'sd512) >>> 10));

  // DEROTATOR
  // Its uses fall in different cycles of the slot, by the timing rules on the strobes: the
  // forward sum at Y, |d|^2 at B+1, the modulus product at B+2, |z - d|^2 at B+3, the error
  // rotation at B+4 and stored decisions from S+2. Each loads the operand registers in the
  // cycle its value is formed, so the multipliers see no select. The select is ordered by
  // arrival, latest first, and relies on the strobes never meeting.
  always_comb begin
    derotator_load  = 1'b0;
    derotator_kind  = KIND_ERROR;
    derotator_i     = error_next_i;
    derotator_q     = error_next_q;
    derotator_cos   = w_cos;
    derotator_sin_i = w_sin_negated;
    derotator_sin_q = w_sin;
    derotator_round = ROUND_11;
    if (step[2]) begin
      derotator_load = 1'b1;
    end else if (yf_valid) begin
      derotator_load  = 1'b1;
      derotator_kind  = KIND_FORWARD;
      derotator_i     = forward_i;
      derotator_q     = forward_q;
      derotator_sin_i = w_sin;
      derotator_sin_q = w_sin_negated;
    end else if (step[0]) begin
      derotator_load  = sweep_first;
      derotator_kind  = KIND_MODULUS;
      derotator_i     = z_i;
      derotator_q     = z_q;
      derotator_cos   = modulus;
      derotator_sin_i = 13'sd0;
      derotator_sin_q = 13'sd0;
      derotator_round = ROUND_10;
    end else if (z_valid) begin
      derotator_load  = sweep_last;
      derotator_kind  = KIND_SIGNAL;
      derotator_i     = slice_i;
      derotator_q     = slice_q;
      derotator_cos   = 13'(slice_i);
      derotator_sin_i = 13'(slice_q);
      derotator_sin_q = 13'sd0;
      derotator_round = ROUND_NONE;
    end else if (stage_valid[1]) begin
      derotator_load  = 1'b1;
      derotator_kind  = KIND_STORED;
      derotator_i     = looked_up_z_i;
      derotator_q     = looked_up_z_q;
      derotator_cos   = table_cos;
      derotator_sin_i = table_sin;
      derotator_sin_q = table_sin_negated;
    end else if (step[1]) begin
      derotator_load  = sweep_last;
      derotator_kind  = KIND_ENERGY;
      derotator_i     = direct_i;
      derotator_q     = direct_q;
      derotator_cos   = 13'(direct_i);
      derotator_sin_i = 13'(direct_q);
      derotator_sin_q = 13'sd0;
      derotator_round = ROUND_NONE;
    end
  end

  // Icarus miscounts the bits of a concatenation in $onehot0, so the strobes are named first.
  logic [5:0] derotator_strobes;
  assign derotator_strobes = {step[2], yf_valid, step[0], z_valid, stage_valid[1], step[1]};

  // Judged out of reset only. A random start can hold rst_n low without a falling edge, and the
  // strobe flops then keep their start values until the first clk edge.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(derotator_strobes));
    end
  end

  beq_derotator u_derotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (derotator_load),
    .kind       (derotator_kind),
    .data_i     (derotator_i),
    .data_q     (derotator_q),
    .cos_value  (derotator_cos),
    .sin_for_i  (derotator_sin_i),
    .sin_for_q  (derotator_sin_q),
    .round_step (derotator_round),
    .sum_valid  (sum_valid),
    .sum_kind   (sum_kind),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .round10_i  (modulus_error_i),
    .round10_q  (modulus_error_q),
    .round11_i  (sum_round_i),
    .round11_q  (sum_round_q)
  );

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
  assign z_sum_i = 31'(rot_i) + (31'(yb_i) <<< 1);
  assign z_sum_q = 31'(rot_q) + (31'(yb_q) <<< 1);
  assign z_next_i = saturate_12(20'(z_sum_i >>> 11));
  assign z_next_q = saturate_12(20'(z_sum_q >>> 11));

  always_ff @(posedge clk) begin
    if (yb_valid) begin
      z_i       <= z_next_i;
      z_q       <= z_next_q;
      soft_word <= {z_next_i, z_next_q, phase[23:16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      step    <= 3'd0;
    end else begin
      z_valid <= yb_valid;
      step    <= {step[1:0], z_valid};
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
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_cma_r2 (cfg_cma_r2),
    .start      (z_valid),
    .z_i        (z_i),
    .z_q        (z_q),
    .slice_i    (slice_i),
    .slice_q    (slice_q),
    .dec_i      (dec_i),
    .dec_q      (dec_q),
    .direct_i   (direct_i),
    .direct_q   (direct_q),
    .power      (power),
    .modulus    (modulus)
  );

  // ERROR SELECT
  assign error_next_i = sweep_first ? modulus_error_i : direct_i;
  assign error_next_q = sweep_first ? modulus_error_q : direct_q;

  always_ff @(posedge clk) begin
    if (step[2]) begin
      err_i <= error_next_i;
      err_q <= error_next_q;
    end
  end

  beq_mer u_mer (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_start    (job_start),
    .enable       (sweep_last),
    .power        (sum_i[23:0]),
    .signal_valid (sum_valid && sum_kind == KIND_SIGNAL),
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
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_loop_kp   (cfg_loop_kp),
    .cfg_loop_ki   (cfg_loop_ki),
    .job_start     (job_start),
    .reverse       (reverse),
    .theta_valid   (theta_valid),
    .theta         (theta),
    .phase         (phase),
    .freq          (freq),
    .phase_changed (phase_changed)
  );

  assign carrier_phase = phase[23:8];
  assign carrier_freq = freq[23:8];

  // SINE TABLE
  // Shared by the loop and the re-rotation, which never look it up in the same cycle.
  assign table_lookup = phase_changed || stage_valid[0];
  assign table_angle = phase_changed ? phase[23:8] : stored_angle;

  beq_sincos u_sincos (
    .clk         (clk),
    .lookup      (table_lookup),
    .angle       (table_angle),
    .cos_value   (table_cos),
    .sin_value   (table_sin),
    .sin_negated (table_sin_negated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_load <= 1'b0;
    end else begin
      w_load <= phase_changed && !job_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_cos         <= 13'sd2048;
      w_sin         <= 13'sd0;
      w_sin_negated <= 13'sd0;
    end else if (job_start) begin
      w_cos         <= 13'sd2048;
      w_sin         <= 13'sd0;
      w_sin_negated <= 13'sd0;
    end else if (w_load) begin
      w_cos         <= table_cos;
      w_sin         <= table_sin;
      w_sin_negated <= table_sin_negated;
    end
  end

  // RE-ROTATION OF STORED DECISIONS
  // The extrapolated phase is kept ready before the word arrives: phi + 9 f for the slots, and
  // for the preload phi + f from sweep_start, advanced by f with every word taken.
  assign stored_take = stored_valid && sweep_backward;

  always_ff @(posedge clk) begin
    nine_freq  <= freq + (freq << 3);
    slot_ahead <= 16'((phase + nine_freq) >> 8);
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      preload_ahead <= phase + freq;
    end else if (stored_take && !in_slots) begin
      preload_ahead <= preload_ahead + freq;
    end
  end

  assign stored_ahead = in_slots ? slot_ahead : preload_ahead[23:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slots    <= 1'b0;
      stage_valid <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[0], stored_take};
      if (sweep_start) begin
        in_slots <= 1'b0;
      end else if (slot_start) begin
        in_slots <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored_take) begin
      stored_z_i   <= signed'(stored_word[31:20]);
      stored_z_q   <= signed'(stored_word[19:8]);
      stored_angle <= stored_ahead - {stored_word[7:0], 8'h80};
    end
    if (stage_valid[0]) begin
      looked_up_z_i <= stored_z_i;
      looked_up_z_q <= stored_z_q;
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
