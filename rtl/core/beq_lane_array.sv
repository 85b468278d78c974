// MAC lane array with its operand muxes and the forward and feedback accumulators.
module beq_lane_array #(
  parameter int LANES     = 2,
  parameter int DEC_WIDTH = 12
) (
  input  logic                                clk,

  input  logic [$clog2(24/LANES)-1:0]         next_group,      // issue group of the next cycle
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
    logic [23:0]       data_of_group [GROUPS];
    logic [GROUPS-1:0] data_select;
    logic [23:0]       data;
    logic [23:0]       error;
    logic              issue_forward;
    logic              product_forward;
    logic [3:0]        step;
    logic              initial_one;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int TAP = group * LANES + lane;
      if (TAP < 16) begin : g_sample
        assign data_of_group[group] = sample[TAP];
      end else begin : g_decision
        assign data_of_group[group] = {12'(signed'(decision[TAP-16][2*DEC_WIDTH-1:DEC_WIDTH])),
                                       12'(signed'(decision[TAP-16][DEC_WIDTH-1:0]))};
      end
    end

    // The data and error selects are decoded a cycle ahead, like the tap read mux.
    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        data_select[group] <= (int'(next_group) == group);
      end
      issue_forward <= (int'(next_group) * LANES + lane) < 16;
    end

    always_comb begin
      data = '0;
      for (int group = 0; group < GROUPS; group++) begin
        data = data | ({24{data_select[group]}} & data_of_group[group]);
      end
    end

    assign error = issue_forward ? error_forward : error_feedback;

    // The step of an update is picked one stage early, to keep the selection out of the
    // product sum.
    assign product_forward = (int'(product_group) * LANES + lane) < 16;

    always_comb begin
      if (!product_update) begin
        step = 4'd0;
      end else if (product_forward) begin
        step = step_forward;
      end else begin
        step = step_feedback;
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
      .step         (step),
      .load_initial (add_initial),
      .initial_one  (initial_one),
      .held_tap     (held_tap[lane]),
      .sum_i        (sum_i[lane]),
      .sum_q        (sum_q[lane]),
      .new_tap      (write_tap[lane])
    );
  end

  // ACCUMULATORS
  // The lane sums are folded into the accumulator input by carry-save steps, so every
  // accumulator has a single carry chain however many lanes it adds.
  function automatic logic [28:0] accumulate(input logic [28:0]            base,
                                             input logic [LANES-1:0][25:0] terms,
                                             input logic [LANES-1:0]       mask);
    logic [28:0] partial_sum;
    logic [28:0] partial_carry;
    logic [28:0] term;
    logic [28:0] next_sum;
    logic [28:0] next_carry;

    partial_sum   = base;
    partial_carry = mask[0] ? 29'(signed'(terms[0])) : 29'd0;
    for (int i = 1; i < LANES; i++) begin
      term          = mask[i] ? 29'(signed'(terms[i])) : 29'd0;
      next_sum      = partial_sum ^ partial_carry ^ term;
      next_carry    = ((partial_sum & partial_carry) | (partial_sum & term)
                       | (partial_carry & term)) << 1;
      partial_sum   = next_sum;
      partial_carry = next_carry;
    end
    accumulate = partial_sum + partial_carry;
  endfunction

  // The accumulator controls are decoded from the group a stage early, so each carry chain
  // starts at a flop.
  logic [$clog2(24/LANES)-1:0] sum_group;             // group in the product sum stage

  always_ff @(posedge clk) begin
    sum_group <= product_group;
  end

  if (LANES < 3) begin : g_shared
    // No issue cycle mixes forward and feedback taps, so one accumulator serves both sums.
    logic signed [28:0] accumulator_i;
    logic signed [28:0] accumulator_q;
    logic               restart_group;
    logic               restart;

    always_ff @(posedge clk) begin
      restart_group <= (sum_group == '0) || (int'(sum_group) == FORWARD_GROUPS);
    end

    // The sums are taken in their strobe cycles only, so the accumulator needs no hold and takes
    // whatever the lanes carry between filter passes.
    assign restart = !add_filter || restart_group;

    always_ff @(posedge clk) begin
      accumulator_i <= accumulate(restart ? 29'd0 : accumulator_i, sum_i, '1);
      accumulator_q <= accumulate(restart ? 29'd0 : accumulator_q, sum_q, '1);
    end

    assign forward_i  = accumulator_i;
    assign forward_q  = accumulator_q;
    assign feedback_i = accumulator_i;
    assign feedback_q = accumulator_q;
  end else begin : g_split
    // The issue cycle of group FORWARD_GROUPS-1 carries both kinds of tap, and y_b must hold for
    // one cycle after it is complete, so each sum has its own accumulator with a hold.
    logic [LANES-1:0]   add_forward;
    logic signed [28:0] forward_accumulator_i;
    logic signed [28:0] forward_accumulator_q;
    logic signed [28:0] feedback_accumulator_i;
    logic signed [28:0] feedback_accumulator_q;
    logic               forward_restart;
    logic               feedback_restart;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        add_forward[lane] <= (int'(sum_group) * LANES + lane) < 16;
      end
      forward_restart  <= (sum_group == '0);
      feedback_restart <= (int'(sum_group) == FORWARD_GROUPS - 1);
    end

    always_ff @(posedge clk) begin
      if (add_filter) begin
        forward_accumulator_i  <= accumulate(forward_restart ? 29'd0 : forward_accumulator_i,
                                             sum_i, add_forward);
        forward_accumulator_q  <= accumulate(forward_restart ? 29'd0 : forward_accumulator_q,
                                             sum_q, add_forward);
        feedback_accumulator_i <= accumulate(feedback_restart ? 29'd0 : feedback_accumulator_i,
                                             sum_i, ~add_forward);
        feedback_accumulator_q <= accumulate(feedback_restart ? 29'd0 : feedback_accumulator_q,
                                             sum_q, ~add_forward);
      end
    end

    assign forward_i  = forward_accumulator_i;
    assign forward_q  = forward_accumulator_q;
    assign feedback_i = feedback_accumulator_i;
    assign feedback_q = feedback_accumulator_q;
  end

endmodule
