// AHB-Lite slave with the register file and the AHB ends of the job handshakes.
module beq_ahb_slave #(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,

  // bus
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // synchronized core state
  input  logic        core_up,            // asserted asynchronously with the core reset
  input  logic        core_busy,
  input  logic        job_done,

  // start request
  output logic        start_request,

  // snapshot window
  output logic        window_start,
  output logic [9:0]  window_word,
  input  logic        window_finish,
  input  logic        window_fail,
  input  logic [31:0] window_data,        // core domain, stable once finish is seen

  // job registers
  output logic [10:0] job_last_symbol,
  output logic [1:0]  job_sweeps_m1,
  output logic [1:0]  job_qam,
  output logic [3:0]  job_grid_shift,
  output logic [2:0]  job_sample_shift,
  output logic [15:0] job_cma_r2,
  output logic [3:0]  job_mu_f_cma,
  output logic [3:0]  job_mu_b_cma,
  output logic [3:0]  job_mu_f_dd,
  output logic [3:0]  job_mu_b_dd,
  output logic [3:0]  job_loop_kp,
  output logic [3:0]  job_loop_ki,

  // results, core domain, stable while the core is idle
  input  logic [31:0] mer_signal,
  input  logic [31:0] mer_error,
  input  logic [15:0] carrier_phase,
  input  logic [15:0] carrier_freq,

  output logic        core_reset          // registered CORE_RESET
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_CONFIG     = 10'h003;
  localparam logic [9:0] ADDR_JOB_LENGTH = 10'h004;
  localparam logic [9:0] ADDR_JOB_MODE   = 10'h005;
  localparam logic [9:0] ADDR_JOB_CMA    = 10'h006;
  localparam logic [9:0] ADDR_JOB_STEP   = 10'h007;
  localparam logic [9:0] ADDR_JOB_LOOP   = 10'h008;
  localparam logic [9:0] ADDR_MER_SIGNAL = 10'h010;
  localparam logic [9:0] ADDR_MER_ERROR  = 10'h011;
  localparam logic [9:0] ADDR_CARRIER    = 10'h012;

  localparam logic [31:0] BLOCK_ID = 32'h4C42_5130;

  typedef enum logic [2:0] {
    READY,
    READ_WAIT,
    CTRL_WAIT,
    WINDOW,
    ERROR_FIRST,
    RESULT_WAIT,
    RESULT_CHECK
  } bus_phase_t;

  bus_phase_t phase;

  logic       transfer;
  logic [9:0] word;
  logic       word_aligned;
  logic       in_window;
  logic       is_job_register;
  logic       is_writable;
  logic       is_readable;
  logic       illegal;

  logic       busy;
  logic       irq_enable;
  logic       done;
  logic       lost;
  logic       core_reset_late;
  logic       busy_seen;
  logic       done_seen;
  logic [2:0] host_settle;
  logic       done_event;
  logic       lost_pending;
  logic       lost_event;
  logic       results_valid;
  logic       is_result;
  logic       result_met;

  logic       write_pending;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       start_allowed;
  logic [31:0] read_value;

  // ADDRESS DECODE
  assign transfer     = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign word         = ahb_haddr[11:2];
  assign word_aligned = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign in_window    = ahb_haddr[12];

  assign is_job_register = (word == ADDR_JOB_LENGTH)
                        || (word == ADDR_JOB_MODE)
                        || (word == ADDR_JOB_CMA)
                        || (word == ADDR_JOB_STEP)
                        || (word == ADDR_JOB_LOOP);

  assign is_writable = (word == ADDR_CTRL)
                    || (word == ADDR_STATUS)
                    || is_job_register;

  assign is_readable = is_writable
                    || (word == ADDR_ID)
                    || (word == ADDR_CONFIG)
                    || (word == ADDR_MER_SIGNAL)
                    || (word == ADDR_MER_ERROR)
                    || (word == ADDR_CARRIER);

  always_comb begin
    if (!word_aligned) begin
      illegal = 1'b1;
    end else if (in_window) begin
      illegal = ahb_hwrite || core_reset;
    end else if (ahb_hwrite) begin
      illegal = !is_writable || (is_job_register && busy);
    end else begin
      illegal = !is_readable;
    end
  end

  assign window_start = transfer && !illegal && in_window;
  assign window_word  = word;

  // BUS PHASE
  assign start_allowed = !busy && !core_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase         <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      write_pending <= 1'b0;
      write_word    <= 10'd0;
      read_word     <= 10'd0;
      result_met    <= 1'b0;
    end else begin
      write_pending <= 1'b0;

      case (phase)
        READ_WAIT: begin
          ahb_hrdata <= read_value;
          if (is_result) begin
            result_met <= core_reset;
            phase      <= RESULT_WAIT;
          end else begin
            ahb_hreadyout <= 1'b1;
            phase         <= READY;
          end
        end

        // A result word was taken at the last edge. A core reset that cleared the results
        // before that edge has reached the CORE_RESET register by the next one, so the read
        // ends one cycle after that with ERROR, and never with a cleared or mixed word.
        RESULT_WAIT: begin
          result_met <= result_met || core_reset;
          phase      <= RESULT_CHECK;
        end

        RESULT_CHECK: begin
          if (result_met || core_reset) begin
            ahb_hresp <= 1'b1;
            phase     <= ERROR_FIRST;
          end else begin
            ahb_hreadyout <= 1'b1;
            phase         <= READY;
          end
        end

        // CTRL takes one wait state because only the write data says whether START is set.
        CTRL_WAIT: begin
          if (ahb_hwdata[0] && !start_allowed) begin
            ahb_hresp <= 1'b1;
            phase     <= ERROR_FIRST;
          end else begin
            ahb_hreadyout <= 1'b1;
            phase         <= READY;
          end
        end

        WINDOW: begin
          if (window_fail) begin
            ahb_hresp <= 1'b1;
            phase     <= ERROR_FIRST;
          end else if (window_finish) begin
            ahb_hrdata    <= window_data;
            ahb_hreadyout <= 1'b1;
            phase         <= READY;
          end
        end

        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          phase         <= READY;
        end

        default: begin
          if (transfer) begin
            if (illegal) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              phase         <= ERROR_FIRST;
            end else if (in_window) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b0;
              phase         <= WINDOW;
            end else if (!ahb_hwrite) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b0;
              read_word     <= word;
              phase         <= READ_WAIT;
            end else if (word == ADDR_CTRL) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b0;
              phase         <= CTRL_WAIT;
            end else begin
              ahb_hresp     <= 1'b0;
              write_pending <= 1'b1;
              write_word    <= word;
            end
          end else begin
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // CONTROL AND JOB REGISTERS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable       <= 1'b0;
      job_last_symbol  <= 11'd0;
      job_sweeps_m1    <= 2'd1;
      job_qam          <= 2'd2;
      job_grid_shift   <= 4'd7;
      job_sample_shift <= 3'd0;
      job_cma_r2       <= 16'd0;
      job_mu_f_cma     <= 4'd0;
      job_mu_b_cma     <= 4'd0;
      job_mu_f_dd      <= 4'd0;
      job_mu_b_dd      <= 4'd0;
      job_loop_kp      <= 4'd0;
      job_loop_ki      <= 4'd0;
    end else begin
      if ((phase == CTRL_WAIT) && !(ahb_hwdata[0] && !start_allowed)) begin
        irq_enable <= ahb_hwdata[1];
      end

      if (write_pending) begin
        case (write_word)
          ADDR_JOB_LENGTH: begin
            job_last_symbol <= ahb_hwdata[10:0];
          end
          ADDR_JOB_MODE: begin
            job_sweeps_m1    <= ahb_hwdata[1:0];
            job_qam          <= ahb_hwdata[5:4];
            job_grid_shift   <= ahb_hwdata[11:8];
            job_sample_shift <= ahb_hwdata[14:12];
          end
          ADDR_JOB_CMA: begin
            job_cma_r2 <= ahb_hwdata[15:0];
          end
          ADDR_JOB_STEP: begin
            job_mu_f_cma <= ahb_hwdata[3:0];
            job_mu_b_cma <= ahb_hwdata[7:4];
            job_mu_f_dd  <= ahb_hwdata[11:8];
            job_mu_b_dd  <= ahb_hwdata[15:12];
          end
          ADDR_JOB_LOOP: begin
            job_loop_kp <= ahb_hwdata[3:0];
            job_loop_ki <= ahb_hwdata[11:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // START REQUEST
  // The request is a level that is dropped in the cycle the synchronized core busy is seen,
  // so BUSY never falls in between. A core reset withdraws it. BUSY is also held for the
  // cycle in which a fall of core busy under a core reset has not yet set LOST, so a STATUS
  // read never shows BUSY 0 before that LOST.
  assign busy = start_request || core_busy || lost_pending;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      start_request <= 1'b0;
    end else if (core_reset || core_busy) begin
      start_request <= 1'b0;
    end else if ((phase == CTRL_WAIT) && ahb_hwdata[0] && start_allowed) begin
      start_request <= 1'b1;
    end
  end

  // CORE STATE
  // core_up falls asynchronously, so it is registered before any decision uses it. For three
  // cycles after an AHB reset the synchronizers may still show their reset values, so no
  // edge of job_done or core busy is taken then. Only a rise of job_done counts, because a
  // core reset can only make it fall.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset      <= 1'b0;
      core_reset_late <= 1'b0;
      busy_seen       <= 1'b1;
      done_seen       <= 1'b0;
      host_settle     <= 3'b111;
    end else begin
      core_reset      <= !core_up;
      core_reset_late <= core_reset;
      busy_seen       <= core_busy;
      done_seen       <= job_done;
      host_settle     <= {1'b0, host_settle[2:1]};
    end
  end

  assign done_event   = job_done && !done_seen && !host_settle[0];
  assign lost_pending = busy_seen && !core_busy && (core_reset || core_reset_late) && !host_settle[0];
  assign lost_event   = (start_request && core_reset) || lost_pending;

  // STATUS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      done <= 1'b0;
      lost <= 1'b0;
      irq  <= 1'b0;
    end else begin
      if (done_event) begin
        done <= 1'b1;
      end else if (write_pending && (write_word == ADDR_STATUS) && ahb_hwdata[1]) begin
        done <= 1'b0;
      end

      if (lost_event) begin
        lost <= 1'b1;
      end else if (write_pending && (write_word == ADDR_STATUS) && ahb_hwdata[3]) begin
        lost <= 1'b0;
      end

      irq <= done && irq_enable;
    end
  end

  // READ DATA
  // Results are taken only while the core is idle and out of reset, when they are stable. A
  // result read that a core reset meets ends with ERROR (RESULT_CHECK).
  assign results_valid = !busy && !core_reset;
  assign is_result     = (read_word == ADDR_MER_SIGNAL)
                      || (read_word == ADDR_MER_ERROR)
                      || (read_word == ADDR_CARRIER);

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_value[0] = start_request;
        read_value[1] = irq_enable;
      end
      ADDR_STATUS: begin
        read_value[0] = busy;
        read_value[1] = done;
        read_value[2] = core_reset;
        read_value[3] = lost;
      end
      ADDR_CONFIG: begin
        read_value[1:0] = 2'(LANES);
      end
      ADDR_JOB_LENGTH: begin
        read_value[10:0] = job_last_symbol;
      end
      ADDR_JOB_MODE: begin
        read_value[1:0]   = job_sweeps_m1;
        read_value[5:4]   = job_qam;
        read_value[11:8]  = job_grid_shift;
        read_value[14:12] = job_sample_shift;
      end
      ADDR_JOB_CMA: begin
        read_value[15:0] = job_cma_r2;
      end
      ADDR_JOB_STEP: begin
        read_value[3:0]   = job_mu_f_cma;
        read_value[7:4]   = job_mu_b_cma;
        read_value[11:8]  = job_mu_f_dd;
        read_value[15:12] = job_mu_b_dd;
      end
      ADDR_JOB_LOOP: begin
        read_value[3:0]  = job_loop_kp;
        read_value[11:8] = job_loop_ki;
      end
      ADDR_MER_SIGNAL: begin
        read_value = results_valid ? mer_signal : 32'd0;
      end
      ADDR_MER_ERROR: begin
        read_value = results_valid ? mer_error : 32'd0;
      end
      ADDR_CARRIER: begin
        read_value = results_valid ? {carrier_freq, carrier_phase} : 32'd0;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

endmodule
