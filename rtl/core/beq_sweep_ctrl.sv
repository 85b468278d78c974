// Sweep controller: job start, sweep order, line fills, memory requests and the reversal.
module beq_sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] cfg_last_symbol,
  input  logic [1:0]  cfg_sweeps_m1,
  input  logic        sweep_start,
  output logic        sweep_done,

  // slot sequencer
  output logic [1:0]  mode,
  input  logic        slot_last,
  input  logic        fetch_next,
  input  logic        soft_read_next,

  // scalar path
  output logic        scalar_job_start,
  output logic        scalar_sweep_start,
  output logic        sweep_first,
  output logic        sweep_backward,
  output logic        sweep_last,
  output logic        reverse,
  output logic        stored_valid,
  input  logic        soft_valid,
  input  logic        redec_valid,

  // lines
  output logic        sample_shift,
  output logic        sample_valid,
  output logic        decision_shift,
  output logic [1:0]  decision_source,    // 0 zero, 1 own slicer, 2 stored decision

  // snapshots
  output logic        snapshot_arm,
  output logic [4:0]  snapshot_index,
  input  logic        snapshot_busy,

  // memories
  output logic        cap_rd_en,
  output logic [10:0] cap_rd_symbol,
  output logic        soft_rd_en,
  output logic [10:0] soft_rd_symbol,
  output logic        soft_wr_en,
  output logic [10:0] soft_wr_symbol
);

  localparam logic [1:0] MODE_OFF  = 2'd0;
  localparam logic [1:0] MODE_INIT = 2'd1;
  localparam logic [1:0] MODE_SLOT = 2'd2;
  localparam logic [1:0] MODE_TAIL = 2'd3;

  localparam logic [1:0] SOURCE_ZERO   = 2'd0;
  localparam logic [1:0] SOURCE_SLICER = 2'd1;
  localparam logic [1:0] SOURCE_STORED = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    BEGIN,
    FILL,
    SLOTS,
    FINISH
  } state_t;

  state_t             state;
  logic [1:0]         sweep;
  logic [10:0]        symbol;
  logic signed [12:0] fetch_symbol;       // next capture word, outside the burst near the ends
  logic signed [12:0] stored_symbol;      // next soft read of a backward sweep
  logic [3:0]         fetch_count;
  logic [3:0]         decision_count;
  logic               decision_waiting;   // stored decision in the scalar path
  logic [3:0]         fetch_pipe;         // from the request decision to the data cycle
  logic [2:0]         read_pipe;          // from the capture read to its data cycle
  logic [2:0]         stored_pipe;
  logic               soft_pending;
  logic               stored_zero;        // slot's stored decision lies before symbol 0
  logic               fetch_go;
  logic               fetch_in_burst;
  logic               stored_go;
  logic               stored_in_burst;
  logic               fill_decision_go;
  logic               fill_done;
  logic               stored_return;
  logic               sweep_end;
  logic [10:0]        end_symbol;

  assign sweep_first    = (sweep == 2'd0);
  assign sweep_backward = sweep[0];
  assign sweep_last     = (sweep == cfg_sweeps_m1);
  assign end_symbol     = sweep_backward ? 11'd0 : cfg_last_symbol;
  assign sweep_end      = (symbol == end_symbol);

  always_comb begin
    case (state)
      INIT:    mode = MODE_INIT;
      SLOTS:   mode = MODE_SLOT;
      FINISH:  mode = MODE_TAIL;
      default: mode = MODE_OFF;
    endcase
  end

  // CAPTURE FETCH
  // A word is fetched for each shift of the sample line, eight at the fill and one a slot. Words
  // outside the burst are not read, and the line takes zeros in their place.
  assign fetch_go       = ((state == FILL) && (fetch_count < 4'd8)) || fetch_next;
  assign fetch_in_burst = (fetch_symbol >= 13'sd0) && (fetch_symbol <= 13'(cfg_last_symbol));

  // STORED DECISIONS
  // At the fill of a backward sweep one stored decision is read at a time, the next after the
  // scalar path has returned the previous one.
  assign fill_decision_go = (state == FILL) && sweep_backward && (decision_count < 4'd8)
                            && !decision_waiting;
  assign stored_in_burst  = (stored_symbol >= 13'sd0);
  assign stored_go        = (fill_decision_go || (soft_read_next && sweep_backward))
                            && stored_in_burst;

  assign stored_return    = decision_waiting && redec_valid;

  assign fill_done = (fetch_count == 4'd8) && (fetch_pipe == 4'd0) && (decision_count == 4'd8);

  // SWEEP STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      sweep              <= '0;
      symbol             <= '0;
      fetch_symbol       <= '0;
      stored_symbol      <= '0;
      fetch_count        <= '0;
      decision_count     <= '0;
      decision_waiting   <= 1'b0;
      stored_zero        <= 1'b0;
      scalar_job_start   <= 1'b0;
      scalar_sweep_start <= 1'b0;
      reverse            <= 1'b0;
      sweep_done         <= 1'b0;
      snapshot_arm       <= 1'b0;
      snapshot_index     <= '0;
    end else begin
      scalar_job_start   <= 1'b0;
      scalar_sweep_start <= 1'b0;
      reverse            <= 1'b0;
      sweep_done         <= 1'b0;
      snapshot_arm       <= 1'b0;

      case (state)
        IDLE: begin
          if (sweep_start) begin
            state            <= INIT;
            sweep            <= '0;
            scalar_job_start <= 1'b1;
          end
        end

        INIT: begin
          if (slot_last) begin
            state <= BEGIN;
          end
        end

        BEGIN: begin
          state              <= FILL;
          scalar_sweep_start <= 1'b1;
          fetch_count        <= '0;
          decision_count     <= '0;
          decision_waiting   <= 1'b0;
          if (sweep_backward) begin
            symbol        <= cfg_last_symbol;
            fetch_symbol  <= 13'(cfg_last_symbol) + 13'sd3;
            stored_symbol <= 13'(cfg_last_symbol) - 13'sd1;
          end else begin
            symbol        <= '0;
            fetch_symbol  <= -13'sd4;
            stored_symbol <= '0;
          end
        end

        FILL: begin
          if (fetch_go) begin
            fetch_count <= fetch_count + 4'd1;
          end
          if (!sweep_backward) begin
            if (decision_count < 4'd8) begin
              decision_count <= decision_count + 4'd1;
            end
          end else if (fill_decision_go && !stored_in_burst) begin
            decision_count <= decision_count + 4'd1;
          end else if (fill_decision_go) begin
            decision_waiting <= 1'b1;
          end else if (stored_return) begin
            decision_waiting <= 1'b0;
            decision_count   <= decision_count + 4'd1;
          end
          if (fill_done) begin
            state <= SLOTS;
          end
        end

        SLOTS: begin
          if (soft_read_next && sweep_backward) begin
            stored_zero <= !stored_in_burst;
          end
          if (slot_last) begin
            if (sweep_last && symbol[5:0] == 6'd63) begin
              snapshot_arm   <= 1'b1;
              snapshot_index <= symbol[10:6];
            end
            if (sweep_end) begin
              state <= FINISH;
            end else if (sweep_backward) begin
              symbol <= symbol - 11'd1;
            end else begin
              symbol <= symbol + 11'd1;
            end
          end
        end

        FINISH: begin
          if (slot_last && !snapshot_busy && !soft_pending) begin
            if (sweep_last) begin
              state      <= IDLE;
              sweep_done <= 1'b1;
            end else begin
              state   <= BEGIN;
              sweep   <= sweep + 2'd1;
              reverse <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (fetch_go) begin
        fetch_symbol <= sweep_backward ? fetch_symbol - 13'sd1 : fetch_symbol + 13'sd1;
      end
      if (fill_decision_go || (soft_read_next && sweep_backward)) begin
        stored_symbol <= stored_symbol - 13'sd1;
      end
    end
  end

  // MEMORY REQUESTS
  // A soft write waits for a cycle without a soft read, because the soft memories are single-port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_en       <= 1'b0;
      cap_rd_symbol   <= '0;
      soft_rd_en      <= 1'b0;
      soft_rd_symbol  <= '0;
      soft_wr_en      <= 1'b0;
      soft_wr_symbol  <= '0;
      soft_pending    <= 1'b0;
      fetch_pipe      <= '0;
      read_pipe       <= '0;
      stored_pipe     <= '0;
    end else begin
      cap_rd_en      <= fetch_go && fetch_in_burst;
      cap_rd_symbol  <= fetch_symbol[10:0];
      soft_rd_en     <= stored_go;
      soft_rd_symbol <= stored_symbol[10:0];

      soft_wr_en <= (soft_valid || soft_pending) && !stored_go;
      if (soft_valid || soft_pending) begin
        soft_wr_symbol <= symbol;
      end
      soft_pending <= (soft_valid || soft_pending) && stored_go;

      fetch_pipe      <= {fetch_pipe[2:0], fetch_go};
      read_pipe       <= {read_pipe[1:0], cap_rd_en};
      stored_pipe     <= {stored_pipe[1:0], soft_rd_en};
    end
  end

  assign stored_valid = stored_pipe[2];

  // LINE CONTROL
  assign sample_shift = fetch_pipe[3];
  assign sample_valid = read_pipe[2];

  always_comb begin
    decision_shift  = 1'b0;
    decision_source = SOURCE_ZERO;
    if (state == FILL) begin
      if (!sweep_backward) begin
        decision_shift = (decision_count < 4'd8);
      end else begin
        decision_shift  = (fill_decision_go && !stored_in_burst) || stored_return;
        decision_source = stored_return ? SOURCE_STORED : SOURCE_ZERO;
      end
    end else if (state == SLOTS && slot_last) begin
      decision_shift = 1'b1;
      if (!sweep_backward) begin
        decision_source = SOURCE_SLICER;
      end else if (!stored_zero) begin
        decision_source = SOURCE_STORED;
      end
    end
  end

endmodule
