// Louth-BEQ top level: equalizer core, job units, memories and the AHB slave.
module louth_beq #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // samples
  input  logic        samp_valid,
  output logic        samp_ready,
  input  logic [31:0] samp_data,

  // soft decisions
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [31:0] soft_data,
  output logic        soft_last,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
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

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESETS AND CROSSINGS
  logic core_rst_n;
  logic link_rst_n;
  logic link_ready;
  logic start_request;
  logic start_request_core;
  logic window_request;
  logic window_request_core;
  logic core_busy;
  logic core_busy_ahb;
  logic job_done;
  logic job_done_ahb;
  logic window_ack;
  logic window_ack_ahb;
  logic core_up_ahb;

  beq_crossings u_crossings (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .link_rst_n          (link_rst_n),
    .start_request_core  (start_request_core),
    .window_request_core (window_request_core),
    .core_busy           (core_busy),
    .job_done            (job_done),
    .window_ack          (window_ack),
    .core_up_ahb         (core_up_ahb),
    .core_busy_ahb       (core_busy_ahb),
    .job_done_ahb        (job_done_ahb),
    .window_ack_ahb      (window_ack_ahb),
    .start_request       (start_request),
    .window_request      (window_request)
  );

  // AHB SLAVE
  logic        core_reset_ahb;
  logic        window_start;
  logic [9:0]  window_word;
  logic        window_finish;
  logic        window_fail;
  logic [9:0]  window_address;
  logic [31:0] window_data;
  logic [10:0] job_last_symbol;
  logic [1:0]  job_sweeps_m1;
  logic [1:0]  job_qam;
  logic [3:0]  job_grid_shift;
  logic [2:0]  job_sample_shift;
  logic [15:0] job_cma_r2;
  logic [3:0]  job_mu_f_cma;
  logic [3:0]  job_mu_b_cma;
  logic [3:0]  job_mu_f_dd;
  logic [3:0]  job_mu_b_dd;
  logic [3:0]  job_loop_kp;
  logic [3:0]  job_loop_ki;
  logic [31:0] mer_signal;
  logic [31:0] mer_error;
  logic [15:0] carrier_phase;
  logic [15:0] carrier_freq;

  beq_ahb_slave #(
    .LANES (LANES)
  ) u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .core_up          (core_up_ahb),
    .core_busy        (core_busy_ahb),
    .job_done         (job_done_ahb),
    .start_request    (start_request),
    .window_start     (window_start),
    .window_word      (window_word),
    .window_finish    (window_finish),
    .window_fail      (window_fail),
    .window_data      (window_data),
    .job_last_symbol  (job_last_symbol),
    .job_sweeps_m1    (job_sweeps_m1),
    .job_qam          (job_qam),
    .job_grid_shift   (job_grid_shift),
    .job_sample_shift (job_sample_shift),
    .job_cma_r2       (job_cma_r2),
    .job_mu_f_cma     (job_mu_f_cma),
    .job_mu_b_cma     (job_mu_b_cma),
    .job_mu_f_dd      (job_mu_f_dd),
    .job_mu_b_dd      (job_mu_b_dd),
    .job_loop_kp      (job_loop_kp),
    .job_loop_ki      (job_loop_ki),
    .mer_signal       (mer_signal),
    .mer_error        (mer_error),
    .carrier_phase    (carrier_phase),
    .carrier_freq     (carrier_freq),
    .core_reset       (core_reset_ahb)
  );

  beq_window_requester u_window_requester (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .start      (window_start),
    .word       (window_word),
    .core_reset (core_reset_ahb),
    .finish     (window_finish),
    .fail       (window_fail),
    .request    (window_request),
    .address    (window_address),
    .ack        (window_ack_ahb)
  );

  // JOB CONTROL
  logic [10:0] cfg_last_symbol;
  logic [1:0]  cfg_sweeps_m1;
  logic [1:0]  cfg_qam;
  logic [3:0]  cfg_grid_shift;
  logic [2:0]  cfg_sample_shift;
  logic [15:0] cfg_cma_r2;
  logic [3:0]  cfg_mu_f_cma;
  logic [3:0]  cfg_mu_b_cma;
  logic [3:0]  cfg_mu_f_dd;
  logic [3:0]  cfg_mu_b_dd;
  logic [3:0]  cfg_loop_kp;
  logic [3:0]  cfg_loop_ki;
  logic        capture_start;
  logic        capture_done;
  logic        sweep_start;
  logic        sweep_done;
  logic        drain_start;
  logic        drain_done;

  beq_job_control u_job_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .link_rst_n       (link_rst_n),
    .start_request    (start_request_core),
    .core_busy        (core_busy),
    .job_done         (job_done),
    .link_ready       (link_ready),
    .job_last_symbol  (job_last_symbol),
    .job_sweeps_m1    (job_sweeps_m1),
    .job_qam          (job_qam),
    .job_grid_shift   (job_grid_shift),
    .job_sample_shift (job_sample_shift),
    .job_cma_r2       (job_cma_r2),
    .job_mu_f_cma     (job_mu_f_cma),
    .job_mu_b_cma     (job_mu_b_cma),
    .job_mu_f_dd      (job_mu_f_dd),
    .job_mu_b_dd      (job_mu_b_dd),
    .job_loop_kp      (job_loop_kp),
    .job_loop_ki      (job_loop_ki),
    .cfg_last_symbol  (cfg_last_symbol),
    .cfg_sweeps_m1    (cfg_sweeps_m1),
    .cfg_qam          (cfg_qam),
    .cfg_grid_shift   (cfg_grid_shift),
    .cfg_sample_shift (cfg_sample_shift),
    .cfg_cma_r2       (cfg_cma_r2),
    .cfg_mu_f_cma     (cfg_mu_f_cma),
    .cfg_mu_b_cma     (cfg_mu_b_cma),
    .cfg_mu_f_dd      (cfg_mu_f_dd),
    .cfg_mu_b_dd      (cfg_mu_b_dd),
    .cfg_loop_kp      (cfg_loop_kp),
    .cfg_loop_ki      (cfg_loop_ki),
    .capture_start    (capture_start),
    .capture_done     (capture_done),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .drain_start      (drain_start),
    .drain_done       (drain_done)
  );

  // CAPTURE AND DRAIN
  logic        capture_write_en;
  logic [11:0] capture_write_sample;
  logic [31:0] capture_write_data;
  logic        drain_rd_en;
  logic [10:0] drain_rd_symbol;
  logic [31:0] soft_rd_data;

  beq_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (capture_start),
    .last_symbol  (cfg_last_symbol),
    .done         (capture_done),
    .samp_valid   (samp_valid),
    .samp_ready   (samp_ready),
    .samp_data    (samp_data),
    .write_en     (capture_write_en),
    .write_sample (capture_write_sample),
    .write_data   (capture_write_data)
  );

  beq_drain u_drain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (drain_start),
    .last_symbol (cfg_last_symbol),
    .done        (drain_done),
    .read_en     (drain_rd_en),
    .read_symbol (drain_rd_symbol),
    .read_data   (soft_rd_data),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_data   (soft_data),
    .soft_last   (soft_last)
  );

  // WINDOW READS
  logic       window_read;
  logic [9:0] window_read_word;
  logic       window_grant;
  logic       window_data_valid;

  beq_window_reader u_window_reader (
    .clk             (clk),
    .rst_n           (link_rst_n),
    .link_ready      (link_ready),
    .request         (window_request_core),
    .address         (window_address),
    .ack             (window_ack),
    .read            (window_read),
    .read_word       (window_read_word),
    .read_grant      (window_grant),
    .read_data_valid (window_data_valid)
  );

  // MEMORIES
  logic        cap_rd_en;
  logic [10:0] cap_rd_symbol;
  logic [63:0] cap_rd_data;
  logic        soft_wr_en;
  logic [10:0] soft_wr_symbol;
  logic [31:0] soft_wr_data;
  logic        soft_rd_en;
  logic [10:0] soft_rd_symbol;
  logic        snap_wr_en;
  logic [8:0]  snap_wr_addr;
  logic [31:0] snap_wr_even;
  logic [31:0] snap_wr_odd;

  beq_memory_ports u_memory_ports (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .capture_write_en     (capture_write_en),
    .capture_write_sample (capture_write_sample),
    .capture_write_data   (capture_write_data),
    .cap_rd_en            (cap_rd_en),
    .cap_rd_symbol        (cap_rd_symbol),
    .cap_rd_data          (cap_rd_data),
    .soft_wr_en           (soft_wr_en),
    .soft_wr_symbol       (soft_wr_symbol),
    .soft_wr_data         (soft_wr_data),
    .soft_rd_en           (soft_rd_en),
    .soft_rd_symbol       (soft_rd_symbol),
    .drain_rd_en          (drain_rd_en),
    .drain_rd_symbol      (drain_rd_symbol),
    .soft_rd_data         (soft_rd_data),
    .snap_wr_en           (snap_wr_en),
    .snap_wr_addr         (snap_wr_addr),
    .snap_wr_even         (snap_wr_even),
    .snap_wr_odd          (snap_wr_odd),
    .window_read          (window_read),
    .window_word          (window_read_word),
    .window_grant         (window_grant),
    .window_data_valid    (window_data_valid),
    .window_data          (window_data)
  );

  // EQUALIZER CORE
  beq_core #(
    .LANES (LANES)
  ) u_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_last_symbol  (cfg_last_symbol),
    .cfg_sweeps_m1    (cfg_sweeps_m1),
    .cfg_qam          (cfg_qam),
    .cfg_grid_shift   (cfg_grid_shift),
    .cfg_sample_shift (cfg_sample_shift),
    .cfg_cma_r2       (cfg_cma_r2),
    .cfg_mu_f_cma     (cfg_mu_f_cma),
    .cfg_mu_b_cma     (cfg_mu_b_cma),
    .cfg_mu_f_dd      (cfg_mu_f_dd),
    .cfg_mu_b_dd      (cfg_mu_b_dd),
    .cfg_loop_kp      (cfg_loop_kp),
    .cfg_loop_ki      (cfg_loop_ki),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_symbol    (cap_rd_symbol),
    .cap_rd_data      (cap_rd_data),
    .soft_wr_en       (soft_wr_en),
    .soft_wr_symbol   (soft_wr_symbol),
    .soft_wr_data     (soft_wr_data),
    .soft_rd_en       (soft_rd_en),
    .soft_rd_symbol   (soft_rd_symbol),
    .soft_rd_data     (soft_rd_data),
    .snap_wr_en       (snap_wr_en),
    .snap_wr_addr     (snap_wr_addr),
    .snap_wr_even     (snap_wr_even),
    .snap_wr_odd      (snap_wr_odd),
    .mer_signal       (mer_signal),
    .mer_error        (mer_error),
    .carrier_phase    (carrier_phase),
    .carrier_freq     (carrier_freq)
  );

endmodule
