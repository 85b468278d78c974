// Signal and error power accumulators of the last sweep.
module beq_mer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic        enable,         // last sweep
  input  logic [23:0] signal_power,
  input  logic        signal_valid,
  input  logic [23:0] error_power,
  input  logic        error_valid,
  output logic [31:0] mer_signal,
  output logic [31:0] mer_error
);

  logic [34:0] signal_sum;
  logic [34:0] error_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_sum <= 35'd0;
      error_sum  <= 35'd0;
    end else if (job_start) begin
      signal_sum <= 35'd0;
      error_sum  <= 35'd0;
    end else begin
      if (enable && signal_valid) begin
        signal_sum <= signal_sum + 35'(signal_power);
      end
      if (enable && error_valid) begin
        error_sum <= error_sum + 35'(error_power);
      end
    end
  end

  // Results are the sums over four, saturated to 32 bits.
  assign mer_signal = signal_sum[34] ? 32'hFFFF_FFFF : signal_sum[33:2];
  assign mer_error = error_sum[34] ? 32'hFFFF_FFFF : error_sum[33:2];

endmodule
