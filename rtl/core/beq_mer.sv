// Signal and error power accumulators of the last sweep.
module beq_mer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic        enable,         // last sweep
  input  logic [23:0] power,          // from the shared multiplier's sum stage
  input  logic        signal_valid,   // power is |d|^2
  input  logic        error_valid,    // power is |z - d|^2
  output logic [31:0] mer_signal,
  output logic [31:0] mer_error
);

  logic        add_signal;
  logic        add_error;
  logic [23:0] held_power;
  logic [34:0] signal_sum;
  logic [34:0] error_sum;

  // The power is registered before the accumulate, because it comes straight from an add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_signal <= 1'b0;
      add_error  <= 1'b0;
    end else begin
      add_signal <= enable && signal_valid;
      add_error  <= enable && error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (signal_valid || error_valid) begin
      held_power <= power;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_sum <= 35'd0;
      error_sum  <= 35'd0;
    end else if (job_start) begin
      signal_sum <= 35'd0;
      error_sum  <= 35'd0;
    end else begin
      if (add_signal) begin
        signal_sum <= signal_sum + 35'(held_power);
      end
      if (add_error) begin
        error_sum <= error_sum + 35'(held_power);
      end
    end
  end

  // Results are the sums over four, saturated to 32 bits.
  assign mer_signal = signal_sum[34] ? 32'hFFFF_FFFF : signal_sum[33:2];
  assign mer_error = error_sum[34] ? 32'hFFFF_FFFF : error_sum[33:2];

endmodule
