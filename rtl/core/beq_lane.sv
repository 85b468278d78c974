// One complex multiply-accumulate lane: operand select, partial products, product sum, tap add.
module beq_lane (
  input  logic               clk,

  input  logic               select_error,   // update issue, the error replaces the tap
  input  logic [47:0]        tap,            // {I, Q} from the read mux
  input  logic [23:0]        data,           // {I, Q} sample or decision
  input  logic [23:0]        error,          // {I, Q} errw or err

  input  logic               conjugate,      // stage 3 forms error * conj(data)
  input  logic [3:0]         round_shift,    // stage 3 step shift, 0 for the filter

  input  logic               load_initial,   // stage 4 writes the job-start value
  input  logic               initial_one,

  output logic [47:0]        held_tap,       // tap read in the previous cycle
  output logic signed [25:0] sum_i,
  output logic signed [25:0] sum_q,
  output logic [47:0]        new_tap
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

  always_ff @(posedge clk) begin
    product_ii  <= operand_a_i * operand_b_i;
    product_qq  <= operand_a_q * operand_b_q;
    product_iq  <= operand_a_i * operand_b_q;
    product_qi  <= operand_a_q * operand_b_i;
    product_tap <= held_tap;
  end

  // PRODUCT SUM
  // An update is rounded and shifted by its step here, which keeps the tap add short.
  logic [47:0]        sum_tap;
  logic               sum_freeze;
  logic signed [25:0] half;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;

  assign half = (round_shift == 4'd0) ? 26'sd0 : 26'sd1 <<< (round_shift - 4'd1);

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
    sum_i      <= total_i >>> round_shift;
    sum_q      <= total_q >>> round_shift;
    sum_freeze <= (round_shift == 4'd15);
    sum_tap    <= product_tap;
  end

  // TAP ADD
  logic [23:0] updated_i;
  logic [23:0] updated_q;

  beq_tap_add u_add_i (
    .tap    (sum_tap[47:24]),
    .step   (sum_i),
    .freeze (sum_freeze),
    .result (updated_i)
  );

  beq_tap_add u_add_q (
    .tap    (sum_tap[23:0]),
    .step   (sum_q),
    .freeze (sum_freeze),
    .result (updated_q)
  );

  always_comb begin
    if (load_initial) begin
      new_tap = initial_one ? {24'h40_0000, 24'h00_0000} : 48'd0;
    end else begin
      new_tap = {updated_i, updated_q};
    end
  end

endmodule
