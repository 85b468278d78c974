// Decision, decision-directed error and the modulus terms of the constant-modulus error.
module beq_error_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        cfg_cma_r2,
  input  logic               start,           // z and its slice valid (cycle B+1)
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic signed [11:0] slice_i,
  input  logic signed [11:0] slice_q,
  output logic signed [11:0] dec_i,           // valid from B+2
  output logic signed [11:0] dec_q,
  output logic signed [11:0] direct_i,        // z - d, valid from B+2
  output logic signed [11:0] direct_q,
  output logic [23:0]        power,           // |z|^2, valid from B+3
  output logic signed [12:0] modulus          // rnd(|z|^2/256 - R2, 4), combinational in B+2
);

  logic               squares_ready;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic [24:0]        modulus_offset;         // 2048 - 256 R2
  logic [24:0]        save_sum;
  logic [23:0]        majority;
  logic [24:0]        save_carry;
  logic [12:0]        low_sum;
  logic [12:0]        high_plain;
  logic [12:0]        high_carry;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;

  function automatic logic signed [11:0] saturate_13(input logic signed [12:0] value);
    if (value[12] == value[11]) begin
      saturate_13 = value[11:0];
    end else if (value[12]) begin
      saturate_13 = -12'sd2048;
    end else begin
      saturate_13 = 12'sd2047;
    end
  endfunction

  // DECISION AND DECISION-DIRECTED ERROR
  assign difference_i = 13'(z_i) - 13'(slice_i);
  assign difference_q = 13'(z_q) - 13'(slice_q);

  always_ff @(posedge clk) begin
    if (start) begin
      dec_i    <= slice_i;
      dec_q    <= slice_q;
      direct_i <= saturate_13(difference_i);
      direct_q <= saturate_13(difference_q);
    end
  end

  // SQUARERS
  always_ff @(posedge clk) begin
    if (start) begin
      square_i <= 23'(z_i * z_i);
      square_q <= 23'(z_q * z_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_ready <= 1'b0;
    end else begin
      squares_ready <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (squares_ready) begin
      power <= {1'b0, square_i} + {1'b0, square_q};
    end
  end

  // MODULUS TERM
  // floor(P/256) - R2 + 8, shifted by 4, equals (P + 2048 - 256 R2) >> 12. The three terms go
  // through one carry-save level and a carry-select add split at bit 12, because the result
  // feeds the shared multiplier in the same cycle.
  always_ff @(posedge clk) begin
    modulus_offset <= 25'd2048 - {1'b0, cfg_cma_r2, 8'd0};
  end

  assign save_sum = {2'b00, square_i} ^ {2'b00, square_q} ^ modulus_offset;
  assign majority = ({1'b0, square_i} & {1'b0, square_q})
                    | ({1'b0, square_i} & modulus_offset[23:0])
                    | ({1'b0, square_q} & modulus_offset[23:0]);
  assign save_carry = {majority, 1'b0};
  assign low_sum = {1'b0, save_sum[11:0]} + {1'b0, save_carry[11:0]};
  assign high_plain = save_sum[24:12] + save_carry[24:12];
  assign high_carry = save_sum[24:12] + save_carry[24:12] + 13'd1;
  assign modulus = low_sum[12] ? signed'(high_carry) : signed'(high_plain);

endmodule
