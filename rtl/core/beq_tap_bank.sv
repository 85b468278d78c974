// Tap registers of the equalizer, with one clock gate per complex tap and the lane read muxes.
module beq_tap_bank #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [LANES-1:0][$clog2(24/LANES)-1:0] read_next_group,  // taps each lane reads next cycle
  output logic [LANES-1:0][47:0]        read_tap,                  // {I, Q}, 24 bits each
  input  logic [24/LANES-1:0]           write_select,              // one-hot group written back
  input  logic [LANES-1:0][47:0]        write_tap
);

  localparam int GROUPS = 24 / LANES;

  logic [23:0][47:0] tap;

  // TAP REGISTERS
  // Tap t belongs to group t / LANES and is written only by lane t % LANES.
  for (genvar t = 0; t < 24; t++) begin : g_tap
    logic        gated_clk;
    logic [47:0] value;

    beq_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_select[t / LANES]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_tap[t % LANES];
    end

    assign tap[t] = value;
  end

  // READ MUXES
  // The group is decoded a cycle ahead into a one-hot select register, so the mux is a single
  // AND-OR level behind a flop instead of a binary decode that fans out to every tap bit.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [GROUPS-1:0] select;

    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        select[group] <= (int'(read_next_group[lane]) == group);
      end
    end

    always_comb begin
      read_tap[lane] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_tap[lane] = read_tap[lane] | ({48{select[group]}} & tap[group * LANES + lane]);
      end
    end
  end

endmodule
