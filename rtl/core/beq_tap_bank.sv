// Tap registers of the equalizer, with one clock gate per complex tap and the lane read muxes.
module beq_tap_bank #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [LANES-1:0][$clog2(24/LANES)-1:0] read_group,       // taps read by each lane
  output logic [LANES-1:0][47:0]        read_tap,                  // {I, Q}, 24 bits each
  input  logic                          write_enable,
  input  logic [$clog2(24/LANES)-1:0]   write_group,
  input  logic [LANES-1:0][47:0]        write_tap
);

  localparam int GROUPS = 24 / LANES;

  logic [23:0][47:0] tap;

  // TAP REGISTERS
  // Tap t belongs to group t / LANES and is written only by lane t % LANES.
  for (genvar t = 0; t < 24; t++) begin : g_tap
    logic        gated_clk;
    logic        enable;
    logic [47:0] value;

    assign enable = write_enable && (int'(write_group) == t / LANES);

    beq_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_tap[t % LANES];
    end

    assign tap[t] = value;
  end

  // READ MUXES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [47:0] lane_taps [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign lane_taps[group] = tap[group * LANES + lane];
    end

    assign read_tap[lane] = lane_taps[read_group[lane]];
  end

endmodule
