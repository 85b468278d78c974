// Snapshot writer: copies the 24 taps into the snapshot memories from the lanes' tap registers.
module beq_snapshot_writer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   arm,            // snapshot due after the last update
  input  logic [4:0]             index,          // snapshot n, held until the next arm
  input  logic                   start,          // held taps of group 0 show next cycle
  input  logic [$clog2(24/LANES)-1:0]            next_group,       // issue group of the next cycle
  output logic [LANES-1:0][$clog2(24/LANES)-1:0] read_next_group,  // tap read of the next cycle
  input  logic [LANES-1:0][47:0] held_tap,
  output logic                   busy,
  output logic                   snap_wr_en,
  output logic [8:0]             snap_wr_addr,
  output logic [31:0]            snap_wr_even,
  output logic [31:0]            snap_wr_odd
);

  localparam int GROUPS = 24 / LANES;

  logic [LANES-1:0][31:0] tap_word;    // top 16 bits of each component

  // WORDS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign tap_word[lane] = {held_tap[lane][47:32], held_tap[lane][23:8]};
  end

  if (LANES < 3) begin : g_filter_pass
    // The filter pass of the next slot reads the taps in order, and the writer follows it.
    logic                      running;
    logic [$clog2(GROUPS)-1:0] group;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_read
      assign read_next_group[lane] = next_group;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        group   <= '0;
      end else if (start && arm) begin
        running <= 1'b1;
        group   <= '0;
      end else if (running) begin
        running <= (group != $clog2(GROUPS)'(GROUPS - 1));
        group   <= group + 1'b1;
      end
    end

    assign busy = running;

    if (LANES == 2) begin : g_two
      assign snap_wr_en   = running;
      assign snap_wr_addr = {index, group};
      assign snap_wr_even = tap_word[0];
      assign snap_wr_odd  = tap_word[1];
    end else begin : g_one
      // One tap a cycle, so the even tap waits a cycle for its odd partner.
      logic [31:0] even_word;

      always_ff @(posedge clk) begin
        even_word <= tap_word[0];
      end

      assign snap_wr_en   = running && group[0];
      assign snap_wr_addr = {index, group[4:1]};
      assign snap_wr_even = even_word;
      assign snap_wr_odd  = tap_word[0];
    end
  end else begin : g_idle_lanes
    // Three taps a cycle would outrun the two-tap write, so the pairs are read in the lanes' idle
    // cycles of the next slot instead, each lane selecting its own group. Pairs 0 to 10 go in
    // cycles 8 to 18. Pair 11 goes in cycle 27, before group 7 of the next update is written back.
    logic [4:0] cycle;                   // slot cycle, start comes in cycle 0
    logic [4:0] cycle_next;
    logic       counting;
    logic       counting_next;
    logic       select;
    logic       select_next;
    logic [3:0] pair;
    logic [3:0] pair_next;
    logic [1:0] even_lane;
    logic [1:0] select_lane;
    logic [1:0] select_lane_next;
    logic [2:0] even_group_next;
    logic [2:0] odd_group_next;

    // The tap bank registers its read select, so the read group is formed from the counter's next
    // state, a cycle before the read.
    always_comb begin
      if (start && arm) begin
        counting_next = 1'b1;
        cycle_next    = 5'd1;
      end else if (counting) begin
        counting_next = (cycle != 5'd27);
        cycle_next    = cycle + 5'd1;
      end else begin
        counting_next = 1'b0;
        cycle_next    = cycle;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counting <= 1'b0;
        cycle    <= '0;
      end else begin
        counting <= counting_next;
        cycle    <= cycle_next;
      end
    end

    assign select      = counting && ((cycle >= 5'd8 && cycle <= 5'd18) || cycle == 5'd27);
    assign pair        = (cycle == 5'd27) ? 4'd11 : 4'(cycle - 5'd8);
    assign select_lane = 2'((5'(pair) * 5'd2) % 5'd3);

    assign select_next      = counting_next
                              && ((cycle_next >= 5'd8 && cycle_next <= 5'd18) || cycle_next == 5'd27);
    assign pair_next        = (cycle_next == 5'd27) ? 4'd11 : 4'(cycle_next - 5'd8);
    assign select_lane_next = 2'((5'(pair_next) * 5'd2) % 5'd3);
    assign even_group_next  = 3'((5'(pair_next) * 5'd2) / 5'd3);
    assign odd_group_next   = 3'((5'(pair_next) * 5'd2 + 5'd1) / 5'd3);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_read
      assign read_next_group[lane] = !select_next ? next_group :
                                     (select_lane_next == 2'(lane)) ? even_group_next : odd_group_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_wr_en   <= 1'b0;
        snap_wr_addr <= '0;
        even_lane    <= '0;
      end else begin
        snap_wr_en   <= select;
        snap_wr_addr <= {index, pair};
        even_lane    <= select_lane;
      end
    end

    assign busy = counting || snap_wr_en;

    always_comb begin
      case (even_lane)
        2'd0: begin
          snap_wr_even = tap_word[0];
          snap_wr_odd  = tap_word[1];
        end
        2'd1: begin
          snap_wr_even = tap_word[1];
          snap_wr_odd  = tap_word[2];
        end
        default: begin
          snap_wr_even = tap_word[2];
          snap_wr_odd  = tap_word[0];
        end
      endcase
    end
  end

endmodule
