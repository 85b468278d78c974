// Complex multiplier shared by the derotation, the power terms, the error rotation and the re-rotation.
module beq_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,           // operands taken at the end of this cycle
  input  logic [2:0]         kind,           // carried to the sum stage
  input  logic signed [11:0] data_i,
  input  logic signed [11:0] data_q,
  input  logic signed [12:0] cos_value,
  input  logic signed [12:0] sin_for_i,      // sum_i = data_i cos + data_q sin_for_i
  input  logic signed [12:0] sin_for_q,      // sum_q = data_q cos + data_i sin_for_q
  input  logic [1:0]         round_step,     // adds round_step << 9 to both sums
  output logic               sum_valid,      // two cycles after load
  output logic [2:0]         sum_kind,
  output logic signed [25:0] sum_i,
  output logic signed [25:0] sum_q,
  output logic signed [11:0] round10_i,      // sat12(rnd(sum, 10)) with the rounding step 1
  output logic signed [11:0] round10_q,
  output logic signed [11:0] round11_i,      // sat12(rnd(sum, 11)) with the rounding step 2
  output logic signed [11:0] round11_q
);

  logic               operand_valid;
  logic [2:0]         operand_kind;
  logic [1:0]         operand_round;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [12:0] operand_cos;
  logic signed [12:0] operand_sin_i;
  logic signed [12:0] operand_sin_q;
  logic [1:0]         product_round;
  logic signed [24:0] product_ic;
  logic signed [24:0] product_qs;
  logic signed [24:0] product_qc;
  logic signed [24:0] product_is;

  logic [9:0]         low_i;
  logic [9:0]         low_q;
  logic signed [16:0] high_plain_i;
  logic signed [16:0] high_plain_q;
  logic signed [16:0] high_carry_i;
  logic signed [16:0] high_carry_q;

  function automatic logic signed [16:0] high_sum(
    input logic signed [15:0] first,
    input logic signed [15:0] second,
    input logic [1:0]         round,
    input logic               carry
  );
    high_sum = 17'(first) + 17'(second) + 17'(round) + 17'(carry);
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [15:0] value);
    if (value[15:11] == 5'h00 || value[15:11] == 5'h1F) begin
      saturate_12 = value[11:0];
    end else if (value[15]) begin
      saturate_12 = -12'sd2048;
    end else begin
      saturate_12 = 12'sd2047;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= load;
      sum_valid     <= operand_valid;
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (load) begin
      operand_kind  <= kind;
      operand_round <= round_step;
      operand_i     <= data_i;
      operand_q     <= data_q;
      operand_cos   <= cos_value;
      operand_sin_i <= sin_for_i;
      operand_sin_q <= sin_for_q;
    end
  end

  // PRODUCTS
  // Loaded every cycle to keep the enable select off the multipliers. They change only after
  // an operand load, and sum_valid marks the cycle they are used.
  always_ff @(posedge clk) begin
    sum_kind      <= operand_kind;
    product_round <= operand_round;
    product_ic    <= operand_i * operand_cos;
    product_qs    <= operand_q * operand_sin_i;
    product_qc    <= operand_q * operand_cos;
    product_is    <= operand_i * operand_sin_q;
  end

  // SUMS
  // Carry-select at bit 9, so the sum and its rounding constant cost about half a ripple add.
  // Both halves are saturated before the select, to keep the clamp off the carry.
  assign low_i = {1'b0, product_ic[8:0]} + {1'b0, product_qs[8:0]};
  assign low_q = {1'b0, product_qc[8:0]} + {1'b0, product_is[8:0]};
  assign high_plain_i = high_sum(product_ic[24:9], product_qs[24:9], product_round, 1'b0);
  assign high_plain_q = high_sum(product_qc[24:9], product_is[24:9], product_round, 1'b0);
  assign high_carry_i = high_sum(product_ic[24:9], product_qs[24:9], product_round, 1'b1);
  assign high_carry_q = high_sum(product_qc[24:9], product_is[24:9], product_round, 1'b1);

  assign sum_i = {low_i[9] ? high_carry_i : high_plain_i, low_i[8:0]};
  assign sum_q = {low_q[9] ? high_carry_q : high_plain_q, low_q[8:0]};

  assign round10_i = low_i[9] ? saturate_12(high_carry_i[16:1])
                               : saturate_12(high_plain_i[16:1]);
  assign round10_q = low_q[9] ? saturate_12(high_carry_q[16:1])
                               : saturate_12(high_plain_q[16:1]);
  assign round11_i = low_i[9] ? saturate_12(16'(high_carry_i >>> 2))
                               : saturate_12(16'(high_plain_i >>> 2));
  assign round11_q = low_q[9] ? saturate_12(16'(high_carry_q >>> 2))
                               : saturate_12(16'(high_plain_q >>> 2));

endmodule
