// Complex multiplier shared by the derotation, the error terms and the re-rotation.
module beq_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,          // operands valid, products taken this cycle
  input  logic [2:0]         kind,           // carried to the sum stage
  input  logic signed [11:0] data_i,
  input  logic signed [11:0] data_q,
  input  logic signed [12:0] cos_value,
  input  logic signed [12:0] sin_value,
  input  logic               by_w,           // multiply by w, otherwise by conj(w)
  output logic               sum_valid,      // one cycle after start
  output logic [2:0]         sum_kind,
  output logic signed [25:0] sum_i,
  output logic signed [25:0] sum_q
);

  logic               product_by_w;
  logic signed [24:0] product_ic;
  logic signed [24:0] product_qs;
  logic signed [24:0] product_qc;
  logic signed [24:0] product_is;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      sum_kind     <= 3'd0;
      product_by_w <= 1'b0;
    end else begin
      sum_valid <= start;
      if (start) begin
        sum_kind     <= kind;
        product_by_w <= by_w;
      end
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    if (start) begin
      product_ic <= data_i * cos_value;
      product_qs <= data_q * sin_value;
      product_qc <= data_q * cos_value;
      product_is <= data_i * sin_value;
    end
  end

  // SUMS
  always_comb begin
    if (product_by_w) begin
      sum_i = 26'(product_ic) - 26'(product_qs);
      sum_q = 26'(product_qc) + 26'(product_is);
    end else begin
      sum_i = 26'(product_ic) + 26'(product_qs);
      sum_q = 26'(product_qc) - 26'(product_is);
    end
  end

endmodule
