// Job sequencing in the core domain: start handshake, job copy, capture, sweeps, drain.
module beq_job_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  // start handshake
  input  logic        start_request,     // synchronized AHB request
  output logic        core_busy,
  output logic        job_done,          // high from the end of a job to the next copy
  output logic        link_ready,

  // job registers, stable while the request is high
  input  logic [10:0] job_last_symbol,
  input  logic [1:0]  job_sweeps_m1,
  input  logic [1:0]  job_qam,
  input  logic [3:0]  job_grid_shift,
  input  logic [2:0]  job_sample_shift,
  input  logic [15:0] job_cma_r2,
  input  logic [3:0]  job_mu_f_cma,
  input  logic [3:0]  job_mu_b_cma,
  input  logic [3:0]  job_mu_f_dd,
  input  logic [3:0]  job_mu_b_dd,
  input  logic [3:0]  job_loop_kp,
  input  logic [3:0]  job_loop_ki,

  // copied configuration
  output logic [10:0] cfg_last_symbol,
  output logic [1:0]  cfg_sweeps_m1,
  output logic [1:0]  cfg_qam,
  output logic [3:0]  cfg_grid_shift,
  output logic [2:0]  cfg_sample_shift,
  output logic [15:0] cfg_cma_r2,
  output logic [3:0]  cfg_mu_f_cma,
  output logic [3:0]  cfg_mu_b_cma,
  output logic [3:0]  cfg_mu_f_dd,
  output logic [3:0]  cfg_mu_b_dd,
  output logic [3:0]  cfg_loop_kp,
  output logic [3:0]  cfg_loop_ki,

  // phases
  output logic        capture_start,
  input  logic        capture_done,
  output logic        sweep_start,
  input  logic        sweep_done,
  output logic        drain_start,
  input  logic        drain_done
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CAPTURE,
    SWEEP,
    DRAIN,
    FINISH,
    RELEASE
  } job_state_t;

  job_state_t state;
  logic [1:0] wait_count;
  logic [2:0] link_count;
  logic       copy;

  // LINK SETTLE
  // Start requests and the end of a job wait eight cycles after either domain leaves reset,
  // so a request that the AHB side is still withdrawing is never taken, and the AHB side has
  // finished its own settling before job_done rises.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_count <= 3'd0;
      link_ready <= 1'b0;
    end else begin
      if (!link_ready) begin
        link_count <= link_count + 3'd1;
      end
      if (link_count == 3'd7) begin
        link_ready <= 1'b1;
      end
    end
  end

  // JOB STATE
  assign copy = (state == IDLE) && start_request && link_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      wait_count    <= 2'd0;
      core_busy     <= 1'b0;
      job_done      <= 1'b0;
      capture_start <= 1'b0;
      sweep_start   <= 1'b0;
      drain_start   <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      sweep_start   <= 1'b0;
      drain_start   <= 1'b0;

      case (state)
        IDLE: begin
          wait_count <= 2'd0;
          if (copy) begin
            core_busy <= 1'b1;
            job_done  <= 1'b0;
            state     <= CHECK;
          end
        end

        // The request must still be high three cycles after the copy. An AHB reset in the
        // meantime has withdrawn it, and then nothing starts.
        CHECK: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            if (start_request) begin
              capture_start <= 1'b1;
              state         <= CAPTURE;
            end else begin
              core_busy <= 1'b0;
              state     <= IDLE;
            end
          end
        end

        CAPTURE: begin
          if (capture_done) begin
            sweep_start <= 1'b1;
            state       <= SWEEP;
          end
        end

        SWEEP: begin
          if (sweep_done) begin
            drain_start <= 1'b1;
            state       <= DRAIN;
          end
        end

        DRAIN: begin
          wait_count <= 2'd0;
          if (drain_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (!start_request && link_ready) begin
            job_done <= 1'b1;
            state    <= RELEASE;
          end
        end

        // Busy falls four cycles after job_done rises, more than two hclk periods, so the AHB
        // side sets DONE no later than it sees busy fall.
        RELEASE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            core_busy <= 1'b0;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // JOB COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_last_symbol  <= 11'd0;
      cfg_sweeps_m1    <= 2'd0;
      cfg_qam          <= 2'd0;
      cfg_grid_shift   <= 4'd0;
      cfg_sample_shift <= 3'd0;
      cfg_cma_r2       <= 16'd0;
      cfg_mu_f_cma     <= 4'd0;
      cfg_mu_b_cma     <= 4'd0;
      cfg_mu_f_dd      <= 4'd0;
      cfg_mu_b_dd      <= 4'd0;
      cfg_loop_kp      <= 4'd0;
      cfg_loop_ki      <= 4'd0;
    end else if (copy) begin
      cfg_last_symbol  <= job_last_symbol;
      cfg_sweeps_m1    <= job_sweeps_m1;
      cfg_qam          <= job_qam;
      cfg_grid_shift   <= job_grid_shift;
      cfg_sample_shift <= job_sample_shift;
      cfg_cma_r2       <= job_cma_r2;
      cfg_mu_f_cma     <= job_mu_f_cma;
      cfg_mu_b_cma     <= job_mu_b_cma;
      cfg_mu_f_dd      <= job_mu_f_dd;
      cfg_mu_b_dd      <= job_mu_b_dd;
      cfg_loop_kp      <= job_loop_kp;
      cfg_loop_ki      <= job_loop_ki;
    end
  end

endmodule
