// One complex multiply-accumulate lane: operand select, partial products, product sum, tap add.
module beq_lane (
  input  logic               clk,

  input  logic               select_error,   // update issue, the error replaces the tap
  input  logic [47:0]        tap,            // {I, Q} from the read mux
  input  logic [23:0]        data,           // {I, Q} sample or decision
  input  logic [23:0]        error,          // {I, Q} errw or err

  input  logic               conjugate,      // stage 3 forms error * conj(data)
  input  logic [3:0]         step,           // stage 2 step shift of an update, 0 for the filter

  input  logic               load_initial,   // stage 4 writes the job-start value
  input  logic               initial_one,

  output logic [47:0]        held_tap,       // tap read in the previous cycle
  output logic signed [25:0] sum_i,
  output logic signed [25:0] sum_q,
  output logic [47:0]        new_tap         // registered, written back in the next cycle
);

  // 24-bit tap to the 12-bit multiplier input, rounded, saturating at positive full scale
  function automatic logic [11:0] round_tap(input logic [23:11] value);
    logic [12:0] rounded;
    rounded = {value[23], value[23:12]} + 13'(value[11]);
    if (rounded[12] != rounded[11]) begin
      round_tap = 12'h7ff;
    end else begin
      round_tap = rounded[11:0];
    end
  endfunction

  // OPERAND SELECT
  logic [11:0] rounded_i;
  logic [11:0] rounded_q;

  logic signed [11:0] operand_a_i;
  logic signed [11:0] operand_a_q;
  logic signed [11:0] operand_b_i;
  logic signed [11:0] operand_b_q;

  assign rounded_i = round_tap(tap[47:35]);
  assign rounded_q = round_tap(tap[23:11]);

  always_ff @(posedge clk) begin
    if (select_error) begin
      operand_a_i <= error[23:12];
      operand_a_q <= error[11:0];
    end else begin
      operand_a_i <= rounded_i;
      operand_a_q <= rounded_q;
    end
    operand_b_i <= data[23:12];
    operand_b_q <= data[11:0];
    held_tap    <= tap;
  end

  // PARTIAL PRODUCTS
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;
  logic [47:0]        product_tap;
  logic [3:0]         round_shift;
  logic signed [25:0] half;

  always_ff @(posedge clk) begin
    product_ii  <= operand_a_i * operand_b_i;
    product_qq  <= operand_a_q * operand_b_q;
    product_iq  <= operand_a_i * operand_b_q;
    product_qi  <= operand_a_q * operand_b_i;
    product_tap <= held_tap;
    round_shift <= step;
    half        <= (step == 4'd0) ? 26'sd0 : 26'sd1 <<< (step - 4'd1);
  end

  // PRODUCT SUM
  // An update is rounded here and shifted by the multiple of four in its step. The remaining
  // shift of 0 to 3 is done ahead of the tap add, because two arithmetic shifts in a row give
  // the floor of the whole shift exactly. The filter has a step of 0 and skips it.
  logic [47:0]        sum_tap;
  logic [1:0]         sum_shift;
  logic               sum_freeze;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;

  always_comb begin
    if (conjugate) begin
      total_i = 26'(product_ii) + 26'(product_qq) + half;
      total_q = 26'(product_qi) - 26'(product_iq) + half;
    end else begin
      total_i = 26'(product_ii) - 26'(product_qq);
      total_q = 26'(product_iq) + 26'(product_qi);
    end
  end

  always_ff @(posedge clk) begin
    sum_i      <= total_i >>> {round_shift[3:2], 2'b00};
    sum_q      <= total_q >>> {round_shift[3:2], 2'b00};
    sum_shift  <= round_shift[1:0];
    sum_freeze <= (round_shift == 4'd15);
    sum_tap    <= product_tap;
  end

  // TAP ADD
  // The result is registered here, so the saturation and the fanout to the tap registers fall in
  // separate cycles.
  logic signed [25:0] step_i;
  logic signed [25:0] step_q;
  logic [23:0]        updated_i;
  logic [23:0]        updated_q;

  assign step_i = sum_i >>> sum_shift;
  assign step_q = sum_q >>> sum_shift;

  beq_tap_add u_add_i (
    .tap    (sum_tap[47:24]),
    .step   (step_i),
    .freeze (sum_freeze),
    .result (updated_i)
  );

  beq_tap_add u_add_q (
    .tap    (sum_tap[23:0]),
    .step   (step_q),
    .freeze (sum_freeze),
    .result (updated_q)
  );

  always_ff @(posedge clk) begin
    if (load_initial) begin
      new_tap <= initial_one ? {24'h40_0000, 24'h00_0000} : 48'd0;
    end else begin
      new_tap <= {updated_i, updated_q};
    end
  end

endmodule
