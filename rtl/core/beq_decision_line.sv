// Decision line of the feedback taps, holding the decisions of symbols s-1 to s-8 in time order.
module beq_decision_line #(
  parameter int WIDTH = 12                        // bits per component
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       shift,
  input  logic                       backward,
  input  logic [2*WIDTH-1:0]         decision,    // {I, Q}, zero beyond the burst
  output logic [7:0][2*WIDTH-1:0]    line         // line[j] weights feedback tap 16+j
);

  logic gated_clk;

  beq_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // A forward sweep enters its newest decision at s-1, a backward sweep the oldest at s-8.
  always_ff @(posedge gated_clk) begin
    if (backward) begin
      line[6:0] <= line[7:1];
      line[7]   <= decision;
    end else begin
      line[7:1] <= line[6:0];
      line[0]   <= decision;
    end
  end

endmodule
