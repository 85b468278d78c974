// MAC lane array with its operand muxes and the forward and feedback accumulators.
module beq_lane_array #(
  parameter int LANES     = 2,
  parameter int DEC_WIDTH = 12
) (
  input  logic                                clk,

  input  logic [$clog2(24/LANES)-1:0]         issue_group,
  input  logic                                issue_update,
  input  logic                                product_update,  // stage 2 holds an update
  input  logic [$clog2(24/LANES)-1:0]         product_group,
  input  logic                                sum_update,      // stage 3 holds an update
  input  logic                                add_filter,      // stage 4 accumulates
  input  logic                                add_initial,     // stage 4 writes the job-start taps
  input  logic [$clog2(24/LANES)-1:0]         add_group,

  input  logic [15:0][23:0]                   sample,
  input  logic [7:0][2*DEC_WIDTH-1:0]         decision,
  input  logic [23:0]                         error_forward,   // e * w_k, {I, Q}
  input  logic [23:0]                         error_feedback,  // e, {I, Q}
  input  logic [3:0]                          step_forward,
  input  logic [3:0]                          step_feedback,

  input  logic [LANES-1:0][47:0]              read_tap,
  output logic [LANES-1:0][47:0]              held_tap,
  output logic [LANES-1:0][47:0]              write_tap,

  output logic signed [28:0]                  forward_i,
  output logic signed [28:0]                  forward_q,
  output logic signed [28:0]                  feedback_i,
  output logic signed [28:0]                  feedback_q
);

  localparam int GROUPS = 24 / LANES;
  localparam int FORWARD_GROUPS = (16 + LANES - 1) / LANES;

  logic [LANES-1:0][25:0]        sum_i;
  logic [LANES-1:0][25:0]        sum_q;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] data_of_group [GROUPS];
    logic [23:0] data;
    logic [23:0] error;
    logic        issue_forward;
    logic        product_forward;
    logic [3:0]  round_shift;
    logic        initial_one;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int TAP = group * LANES + lane;
      if (TAP < 16) begin : g_sample
        assign data_of_group[group] = sample[TAP];
      end else begin : g_decision
        assign data_of_group[group] = {12'(signed'(decision[TAP-16][2*DEC_WIDTH-1:DEC_WIDTH])),
                                       12'(signed'(decision[TAP-16][DEC_WIDTH-1:0]))};
      end
    end

    assign data = data_of_group[issue_group];
    assign issue_forward = (int'(issue_group) * LANES + lane) < 16;
    assign error = issue_forward ? error_forward : error_feedback;

    // The step of an update is picked one stage early, to keep the selection out of the
    // product sum.
    assign product_forward = (int'(product_group) * LANES + lane) < 16;

    always_ff @(posedge clk) begin
      if (!product_update) begin
        round_shift <= 4'd0;
      end else if (product_forward) begin
        round_shift <= step_forward;
      end else begin
        round_shift <= step_feedback;
      end
    end

    assign initial_one = (int'(add_group) * LANES + lane) == 8;

    beq_lane u_lane (
      .clk          (clk),
      .select_error (issue_update),
      .tap          (read_tap[lane]),
      .data         (data),
      .error        (error),
      .conjugate    (sum_update),
      .round_shift  (round_shift),
      .load_initial (add_initial),
      .initial_one  (initial_one),
      .held_tap     (held_tap[lane]),
      .sum_i        (sum_i[lane]),
      .sum_q        (sum_q[lane]),
      .new_tap      (write_tap[lane])
    );
  end

  // ACCUMULATORS
  if (LANES < 3) begin : g_shared
    // No issue cycle mixes forward and feedback taps, so one accumulator serves both sums.
    logic signed [28:0] total_i;
    logic signed [28:0] total_q;
    logic signed [28:0] accumulator_i;
    logic signed [28:0] accumulator_q;
    logic               restart;

    always_comb begin
      total_i = '0;
      total_q = '0;
      for (int i = 0; i < LANES; i++) begin
        total_i = total_i + 29'(signed'(sum_i[i]));
        total_q = total_q + 29'(signed'(sum_q[i]));
      end
    end

    // The sums are taken in their strobe cycles only, so the accumulator needs no hold and takes
    // whatever the lanes carry between filter passes.
    assign restart = !add_filter || (add_group == '0) || (int'(add_group) == FORWARD_GROUPS);

    always_ff @(posedge clk) begin
      accumulator_i <= (restart ? 29'sd0 : accumulator_i) + total_i;
      accumulator_q <= (restart ? 29'sd0 : accumulator_q) + total_q;
    end

    assign forward_i  = accumulator_i;
    assign forward_q  = accumulator_q;
    assign feedback_i = accumulator_i;
    assign feedback_q = accumulator_q;
  end else begin : g_split
    // The issue cycle of group FORWARD_GROUPS-1 carries both kinds of tap, and y_b must hold for
    // one cycle after it is complete, so each sum has its own accumulator with a hold.
    logic [LANES-1:0]   add_forward;
    logic signed [28:0] forward_total_i;
    logic signed [28:0] forward_total_q;
    logic signed [28:0] feedback_total_i;
    logic signed [28:0] feedback_total_q;
    logic signed [28:0] forward_accumulator_i;
    logic signed [28:0] forward_accumulator_q;
    logic signed [28:0] feedback_accumulator_i;
    logic signed [28:0] feedback_accumulator_q;
    logic               forward_restart;
    logic               feedback_restart;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_kind
      assign add_forward[lane] = (int'(add_group) * LANES + lane) < 16;
    end

    always_comb begin
      forward_total_i  = '0;
      forward_total_q  = '0;
      feedback_total_i = '0;
      feedback_total_q = '0;
      for (int i = 0; i < LANES; i++) begin
        if (add_forward[i]) begin
          forward_total_i = forward_total_i + 29'(signed'(sum_i[i]));
          forward_total_q = forward_total_q + 29'(signed'(sum_q[i]));
        end else begin
          feedback_total_i = feedback_total_i + 29'(signed'(sum_i[i]));
          feedback_total_q = feedback_total_q + 29'(signed'(sum_q[i]));
        end
      end
    end

    assign forward_restart  = (add_group == '0);
    assign feedback_restart = (int'(add_group) == FORWARD_GROUPS - 1);

    always_ff @(posedge clk) begin
      if (add_filter) begin
        forward_accumulator_i  <= (forward_restart ? 29'sd0 : forward_accumulator_i)
                                  + forward_total_i;
        forward_accumulator_q  <= (forward_restart ? 29'sd0 : forward_accumulator_q)
                                  + forward_total_q;
        feedback_accumulator_i <= (feedback_restart ? 29'sd0 : feedback_accumulator_i)
                                  + feedback_total_i;
        feedback_accumulator_q <= (feedback_restart ? 29'sd0 : feedback_accumulator_q)
                                  + feedback_total_q;
      end
    end

    assign forward_i  = forward_accumulator_i;
    assign forward_q  = forward_accumulator_q;
    assign feedback_i = feedback_accumulator_i;
    assign feedback_q = feedback_accumulator_q;
  end

endmodule
