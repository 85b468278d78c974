// Slot sequencer: cycle count of the symbol slot, lane issue and the lane control pipeline.
module beq_slot_seq #(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [1:0]                          mode,            // from the sweep controller
  output logic                                slot_first,      // cycle 0 of a symbol slot
  output logic                                slot_last,       // last cycle of any counted slot
  output logic                                fetch_next,      // capture request in the next cycle
  output logic                                soft_read_next,  // soft read in the next cycle
  output logic                                snapshot_next,   // group 0 held taps next cycle

  output logic [$clog2(24/LANES)-1:0]         next_group,      // issue group of the next cycle
  output logic                                issue_update,    // from a register
  output logic                                product_update,
  output logic [$clog2(24/LANES)-1:0]         product_group,
  output logic                                sum_update,
  output logic                                add_filter,
  output logic                                add_initial,
  output logic [$clog2(24/LANES)-1:0]         add_group,
  output logic [24/LANES-1:0]                 write_select,    // one-hot, write-back this cycle

  output logic                                forward_valid,   // y_f, this cycle only
  output logic                                feedback_valid   // y_b in the accumulator
);

  localparam int GROUPS         = 24 / LANES;
  localparam int FORWARD_GROUPS = (16 + LANES - 1) / LANES;
  localparam int SLOT           = 2 * GROUPS + 12;
  localparam int FORWARD_VALID  = FORWARD_GROUPS + 3;
  // The scalar path needs y_b at least three cycles after y_f, and e w seven cycles after y_b.
  localparam int FEEDBACK_VALID = (GROUPS + 3 > FORWARD_VALID + 3) ? GROUPS + 3 : FORWARD_VALID + 3;
  localparam int UPDATE_START   = FEEDBACK_VALID + 7;
  localparam int FETCH_CYCLE    = SLOT - 4;
  localparam int SOFT_READ      = UPDATE_START - 2;
  localparam int GROUP_BITS     = $clog2(GROUPS);

  localparam logic [1:0] MODE_OFF  = 2'd0;
  localparam logic [1:0] MODE_INIT = 2'd1;
  localparam logic [1:0] MODE_SLOT = 2'd2;
  localparam logic [1:0] MODE_TAIL = 2'd3;

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_FILTER = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_INIT   = 2'd3;

  logic [5:0]            cycle;
  logic [5:0]            cycle_next;
  logic [1:0]            issue_op;
  logic [GROUP_BITS-1:0] issue_group;
  logic                  next_update;
  logic [1:0]            op1;
  logic [1:0]            op2;
  logic [1:0]            op3;
  logic [GROUP_BITS-1:0] group1;
  logic [GROUP_BITS-1:0] group2;
  logic [GROUP_BITS-1:0] group3;

  // Group of a slot cycle, whatever the mode
  function automatic logic [GROUP_BITS-1:0] group_of(input logic [5:0] count);
    if (count >= 6'(UPDATE_START) && count < 6'(UPDATE_START + GROUPS)) begin
      group_of = GROUP_BITS'(count - 6'(UPDATE_START));
    end else begin
      group_of = GROUP_BITS'(count);
    end
  endfunction

  // CYCLE COUNT
  assign cycle_next = (mode == MODE_OFF || slot_last) ? 6'd0 : cycle + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  assign slot_first     = (mode == MODE_SLOT) && (cycle == 6'd0);
  assign slot_last      = (mode != MODE_OFF) && (cycle == 6'(SLOT - 1));
  assign fetch_next     = (mode == MODE_SLOT) && (cycle == 6'(FETCH_CYCLE - 1));
  assign soft_read_next = (mode == MODE_SLOT) && (cycle == 6'(SOFT_READ - 1));
  assign snapshot_next  = (mode == MODE_SLOT || mode == MODE_TAIL) && (cycle == 6'd0);
  assign forward_valid  = (mode == MODE_SLOT) && (cycle == 6'(FORWARD_VALID));
  assign feedback_valid = (mode == MODE_SLOT) && (cycle == 6'(FEEDBACK_VALID));

  // ISSUE
  always_comb begin
    issue_op = OP_NONE;
    if (cycle < 6'(GROUPS)) begin
      if (mode == MODE_SLOT) begin
        issue_op = OP_FILTER;
      end else if (mode == MODE_INIT) begin
        issue_op = OP_INIT;
      end
    end else if (cycle >= 6'(UPDATE_START) && cycle < 6'(UPDATE_START + GROUPS)) begin
      if (mode == MODE_SLOT) begin
        issue_op = OP_UPDATE;
      end
    end
  end

  assign issue_group = group_of(cycle);
  assign next_group  = group_of(cycle_next);

  // The mode changes only into cycle 0, and no update is issued there, so the update flag of the
  // next cycle can be decoded with the mode of this one. The lanes then take it from a register.
  assign next_update = (mode == MODE_SLOT) && (cycle_next >= 6'(UPDATE_START))
                       && (cycle_next < 6'(UPDATE_START + GROUPS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_update <= 1'b0;
    end else begin
      issue_update <= next_update;
    end
  end

  // LANE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op1          <= OP_NONE;
      op2          <= OP_NONE;
      op3          <= OP_NONE;
      group1       <= '0;
      group2       <= '0;
      group3       <= '0;
      write_select <= '0;
    end else begin
      op1    <= issue_op;
      op2    <= op1;
      op3    <= op2;
      group1 <= issue_group;
      group2 <= group1;
      group3 <= group2;
      for (int group = 0; group < GROUPS; group++) begin
        write_select[group] <= (op3 == OP_UPDATE || op3 == OP_INIT) && (int'(group3) == group);
      end
    end
  end

  assign product_update = (op1 == OP_UPDATE);
  assign product_group  = group1;
  assign sum_update     = (op2 == OP_UPDATE);
  assign add_filter     = (op3 == OP_FILTER);
  assign add_initial    = (op3 == OP_INIT);
  assign add_group      = group3;

  // READ AFTER WRITE
  // A tap group must never be read for filtering while its update is in a lane stage or waits for
  // its write-back, because the filter would then see the tap of the symbol before last.
  // Judged out of reset only, since a random start keeps the pipeline's start values until the
  // first clk edge.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (issue_op == OP_FILTER) begin
        assert (!(op1 == OP_UPDATE && group1 == issue_group));
        assert (!(op2 == OP_UPDATE && group2 == issue_group));
        assert (!(op3 == OP_UPDATE && group3 == issue_group));
        assert (!write_select[issue_group]);
      end
      assert (issue_update == (issue_op == OP_UPDATE));
    end
  end

endmodule
