// Equalizer core: lanes, taps, lines, sweep control and the scalar path.
module beq_core #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [10:0] cfg_last_symbol,
  input  logic [1:0]  cfg_sweeps_m1,
  input  logic [1:0]  cfg_qam,
  input  logic [3:0]  cfg_grid_shift,
  input  logic [2:0]  cfg_sample_shift,
  input  logic [15:0] cfg_cma_r2,
  input  logic [3:0]  cfg_mu_f_cma,
  input  logic [3:0]  cfg_mu_b_cma,
  input  logic [3:0]  cfg_mu_f_dd,
  input  logic [3:0]  cfg_mu_b_dd,
  input  logic [3:0]  cfg_loop_kp,
  input  logic [3:0]  cfg_loop_ki,

  input  logic        sweep_start,
  output logic        sweep_done,

  output logic        cap_rd_en,
  output logic [10:0] cap_rd_symbol,
  input  logic [63:0] cap_rd_data,

  output logic        soft_wr_en,
  output logic [10:0] soft_wr_symbol,
  output logic [31:0] soft_wr_data,
  output logic        soft_rd_en,
  output logic [10:0] soft_rd_symbol,
  input  logic [31:0] soft_rd_data,

  output logic        snap_wr_en,
  output logic [8:0]  snap_wr_addr,
  output logic [31:0] snap_wr_even,
  output logic [31:0] snap_wr_odd,

  output logic [31:0] mer_signal,
  output logic [31:0] mer_error,
  output logic [15:0] carrier_phase,
  output logic [15:0] carrier_freq
);

  localparam int GROUP_BITS = $clog2(24 / LANES);

  localparam logic [1:0] SOURCE_SLICER = 2'd1;
  localparam logic [1:0] SOURCE_STORED = 2'd2;

  // SWEEP CONTROL
  logic [1:0]  mode;
  logic        slot_first;
  logic        slot_last;
  logic        fetch_next;
  logic        soft_read_next;
  logic        snapshot_next;
  logic        job_start;
  logic        scalar_sweep_start;
  logic        sweep_first;
  logic        sweep_backward;
  logic        sweep_last;
  logic        reverse;
  logic        stored_valid;
  logic        soft_valid;
  logic        redec_valid;
  logic        sample_shift;
  logic        sample_valid;
  logic        decision_shift;
  logic [1:0]  decision_source;
  logic        snapshot_arm;
  logic [4:0]  snapshot_index;
  logic        snapshot_busy;

  beq_sweep_ctrl u_sweep (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_last_symbol    (cfg_last_symbol),
    .cfg_sweeps_m1      (cfg_sweeps_m1),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .mode               (mode),
    .slot_last          (slot_last),
    .fetch_next         (fetch_next),
    .soft_read_next     (soft_read_next),
    .scalar_job_start   (job_start),
    .scalar_sweep_start (scalar_sweep_start),
    .sweep_first        (sweep_first),
    .sweep_backward     (sweep_backward),
    .sweep_last         (sweep_last),
    .reverse            (reverse),
    .stored_valid       (stored_valid),
    .soft_valid         (soft_valid),
    .redec_valid        (redec_valid),
    .sample_shift       (sample_shift),
    .sample_valid       (sample_valid),
    .decision_shift     (decision_shift),
    .decision_source    (decision_source),
    .snapshot_arm       (snapshot_arm),
    .snapshot_index     (snapshot_index),
    .snapshot_busy      (snapshot_busy),
    .cap_rd_en          (cap_rd_en),
    .cap_rd_symbol      (cap_rd_symbol),
    .soft_rd_en         (soft_rd_en),
    .soft_rd_symbol     (soft_rd_symbol),
    .soft_wr_en         (soft_wr_en),
    .soft_wr_symbol     (soft_wr_symbol)
  );

  // SLOT SEQUENCE
  logic [GROUP_BITS-1:0] next_group;
  logic                  issue_update;
  logic                  product_update;
  logic [GROUP_BITS-1:0] product_group;
  logic                  sum_update;
  logic                  add_filter;
  logic                  add_initial;
  logic [GROUP_BITS-1:0] add_group;
  logic [24/LANES-1:0]   write_select;
  logic                  yf_valid;
  logic                  yb_valid;

  beq_slot_seq #(
    .LANES (LANES)
  ) u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode           (mode),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .fetch_next     (fetch_next),
    .soft_read_next (soft_read_next),
    .snapshot_next  (snapshot_next),
    .next_group     (next_group),
    .issue_update   (issue_update),
    .product_update (product_update),
    .product_group  (product_group),
    .sum_update     (sum_update),
    .add_filter     (add_filter),
    .add_initial    (add_initial),
    .add_group      (add_group),
    .write_select   (write_select),
    .forward_valid  (yf_valid),
    .feedback_valid (yb_valid)
  );

  // LINES
  logic [15:0][23:0] sample;
  logic [7:0][23:0]  decision;
  logic [23:0]       decision_in;
  logic [11:0]       dec_i;
  logic [11:0]       dec_q;
  logic [11:0]       redec_i;
  logic [11:0]       redec_q;

  beq_sample_line u_sample_line (
    .clk              (clk),
    .scan_en          (scan_en),
    .cfg_sample_shift (cfg_sample_shift),
    .shift            (sample_shift),
    .backward         (sweep_backward),
    .word_valid       (sample_valid),
    .word             (cap_rd_data),
    .sample           (sample)
  );

  always_comb begin
    case (decision_source)
      SOURCE_SLICER: decision_in = {dec_i, dec_q};
      SOURCE_STORED: decision_in = {redec_i, redec_q};
      default:       decision_in = '0;
    endcase
  end

  beq_decision_line #(
    .WIDTH (12)
  ) u_decision_line (
    .clk      (clk),
    .scan_en  (scan_en),
    .shift    (decision_shift),
    .backward (sweep_backward),
    .decision (decision_in),
    .line     (decision)
  );

  // TAPS AND LANES
  logic [LANES-1:0][GROUP_BITS-1:0] read_next_group;
  logic [LANES-1:0][47:0] read_tap;
  logic [LANES-1:0][47:0] held_tap;
  logic [LANES-1:0][47:0] write_tap;
  logic signed [28:0]     yf_i;
  logic signed [28:0]     yf_q;
  logic signed [28:0]     yb_i;
  logic signed [28:0]     yb_q;
  logic [11:0]            err_i;
  logic [11:0]            err_q;
  logic [11:0]            errw_i;
  logic [11:0]            errw_q;
  logic [3:0]             step_forward;
  logic [3:0]             step_feedback;

  assign step_forward  = sweep_first ? cfg_mu_f_cma : cfg_mu_f_dd;
  assign step_feedback = sweep_first ? cfg_mu_b_cma : cfg_mu_b_dd;

  beq_tap_bank #(
    .LANES (LANES)
  ) u_taps (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_next_group (read_next_group),
    .read_tap        (read_tap),
    .write_select    (write_select),
    .write_tap       (write_tap)
  );

  beq_lane_array #(
    .LANES     (LANES),
    .DEC_WIDTH (12)
  ) u_lanes (
    .clk            (clk),
    .next_group     (next_group),
    .issue_update   (issue_update),
    .product_update (product_update),
    .product_group  (product_group),
    .sum_update     (sum_update),
    .add_filter     (add_filter),
    .add_initial    (add_initial),
    .add_group      (add_group),
    .sample         (sample),
    .decision       (decision),
    .error_forward  ({errw_i, errw_q}),
    .error_feedback ({err_i, err_q}),
    .step_forward   (step_forward),
    .step_feedback  (step_feedback),
    .read_tap       (read_tap),
    .held_tap       (held_tap),
    .write_tap      (write_tap),
    .forward_i      (yf_i),
    .forward_q      (yf_q),
    .feedback_i     (yb_i),
    .feedback_q     (yb_q)
  );

  // SNAPSHOTS
  beq_snapshot_writer #(
    .LANES (LANES)
  ) u_snapshot (
    .clk             (clk),
    .rst_n           (rst_n),
    .arm             (snapshot_arm),
    .index           (snapshot_index),
    .start           (snapshot_next),
    .next_group      (next_group),
    .read_next_group (read_next_group),
    .held_tap        (held_tap),
    .busy            (snapshot_busy),
    .snap_wr_en      (snap_wr_en),
    .snap_wr_addr    (snap_wr_addr),
    .snap_wr_even    (snap_wr_even),
    .snap_wr_odd     (snap_wr_odd)
  );

  // SCALAR PATH
  beq_scalar u_scalar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_qam        (cfg_qam),
    .cfg_grid_shift (cfg_grid_shift),
    .cfg_cma_r2     (cfg_cma_r2),
    .cfg_loop_kp    (cfg_loop_kp),
    .cfg_loop_ki    (cfg_loop_ki),
    .job_start      (job_start),
    .sweep_start    (scalar_sweep_start),
    .sweep_first    (sweep_first),
    .sweep_backward (sweep_backward),
    .sweep_last     (sweep_last),
    .reverse        (reverse),
    .slot_start     (slot_first),
    .yf_valid       (yf_valid),
    .yf_i           (yf_i),
    .yf_q           (yf_q),
    .yb_valid       (yb_valid),
    .yb_i           (yb_i),
    .yb_q           (yb_q),
    .stored_valid   (stored_valid),
    .stored_word    (soft_rd_data),
    .err_i          (err_i),
    .err_q          (err_q),
    .errw_i         (errw_i),
    .errw_q         (errw_q),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .soft_valid     (soft_valid),
    .soft_word      (soft_wr_data),
    .redec_valid    (redec_valid),
    .redec_i        (redec_i),
    .redec_q        (redec_q),
    .mer_signal     (mer_signal),
    .mer_error      (mer_error),
    .carrier_phase  (carrier_phase),
    .carrier_freq   (carrier_freq)
  );

endmodule
