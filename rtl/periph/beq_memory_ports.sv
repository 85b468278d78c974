// Capture, soft decision and snapshot memories with their port selection.
module beq_memory_ports (
  input  logic        clk,
  input  logic        rst_n,

  // capture: written by the capture sequencer, read by the core
  input  logic        capture_write_en,
  input  logic [11:0] capture_write_sample,
  input  logic [31:0] capture_write_data,
  input  logic        cap_rd_en,
  input  logic [10:0] cap_rd_symbol,
  output logic [63:0] cap_rd_data,

  // soft decisions: written and read by the core, read by the drain
  input  logic        soft_wr_en,
  input  logic [10:0] soft_wr_symbol,
  input  logic [31:0] soft_wr_data,
  input  logic        soft_rd_en,
  input  logic [10:0] soft_rd_symbol,
  input  logic        drain_rd_en,
  input  logic [10:0] drain_rd_symbol,
  output logic [31:0] soft_rd_data,

  // snapshots: written by the core, read through the AHB window
  input  logic        snap_wr_en,
  input  logic [8:0]  snap_wr_addr,
  input  logic [31:0] snap_wr_even,
  input  logic [31:0] snap_wr_odd,
  input  logic        window_read,
  input  logic [9:0]  window_word,
  output logic        window_grant,
  output logic        window_data_valid,
  output logic [31:0] window_data
);

  localparam logic [63:0] LOW_HALF  = {32'h0000_0000, 32'hFFFF_FFFF};
  localparam logic [63:0] HIGH_HALF = {32'hFFFF_FFFF, 32'h0000_0000};

  // CAPTURE PORTS
  logic [10:0] capture_symbol;
  logic [3:0]  capture_enable;
  logic [8:0]  capture_addr;
  logic [63:0] capture_mask;
  logic [63:0] capture_wdata;
  logic [63:0] capture_rdata [4];
  logic [1:0]  capture_select [2];
  logic [1:0]  capture_valid;

  assign capture_symbol = capture_write_sample[11:1];
  assign capture_addr   = capture_write_en ? capture_symbol[8:0] : cap_rd_symbol[8:0];
  assign capture_mask   = capture_write_sample[0] ? HIGH_HALF : LOW_HALF;
  assign capture_wdata  = {capture_write_data, capture_write_data};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      capture_enable[i] = (capture_write_en && (capture_symbol[10:9] == 2'(i)))
                       || (cap_rd_en && (cap_rd_symbol[10:9] == 2'(i)));
    end
  end

  beq_sram_512x64 u_capture_mem0 (
    .clk     (clk),
    .enable  (capture_enable[0]),
    .write   (capture_write_en),
    .addr    (capture_addr),
    .wdata   (capture_wdata),
    .wmask   (capture_mask),
    .rdata_q (capture_rdata[0])
  );

  beq_sram_512x64 u_capture_mem1 (
    .clk     (clk),
    .enable  (capture_enable[1]),
    .write   (capture_write_en),
    .addr    (capture_addr),
    .wdata   (capture_wdata),
    .wmask   (capture_mask),
    .rdata_q (capture_rdata[1])
  );

  beq_sram_512x64 u_capture_mem2 (
    .clk     (clk),
    .enable  (capture_enable[2]),
    .write   (capture_write_en),
    .addr    (capture_addr),
    .wdata   (capture_wdata),
    .wmask   (capture_mask),
    .rdata_q (capture_rdata[2])
  );

  beq_sram_512x64 u_capture_mem3 (
    .clk     (clk),
    .enable  (capture_enable[3]),
    .write   (capture_write_en),
    .addr    (capture_addr),
    .wdata   (capture_wdata),
    .wmask   (capture_mask),
    .rdata_q (capture_rdata[3])
  );

  // capture read selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid     <= 2'd0;
      capture_select[0] <= 2'd0;
      capture_select[1] <= 2'd0;
    end else begin
      capture_valid     <= {capture_valid[0], cap_rd_en};
      capture_select[0] <= cap_rd_symbol[10:9];
      capture_select[1] <= capture_select[0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid[1]) begin
      cap_rd_data <= capture_rdata[capture_select[1]];
    end
  end

  // SOFT DECISION PORTS
  logic        soft_read;
  logic [10:0] soft_read_symbol;
  logic [10:0] soft_symbol;
  logic [1:0]  soft_enable;
  logic [63:0] soft_mask;
  logic [63:0] soft_wdata;
  logic [63:0] soft_rdata [2];
  logic [1:0]  soft_select [2];   // memory in [1], half in [0]
  logic [1:0]  soft_valid;
  logic [63:0] soft_word;

  // The core and the drain never read in the same job phase.
  assign soft_read        = soft_rd_en || drain_rd_en;
  assign soft_read_symbol = soft_rd_en ? soft_rd_symbol : drain_rd_symbol;
  assign soft_symbol      = soft_wr_en ? soft_wr_symbol : soft_read_symbol;
  assign soft_mask        = soft_wr_symbol[0] ? HIGH_HALF : LOW_HALF;
  assign soft_wdata       = {soft_wr_data, soft_wr_data};
  assign soft_enable[0]   = (soft_wr_en || soft_read) && !soft_symbol[10];
  assign soft_enable[1]   = (soft_wr_en || soft_read) && soft_symbol[10];

  beq_sram_512x64 u_soft_mem0 (
    .clk     (clk),
    .enable  (soft_enable[0]),
    .write   (soft_wr_en),
    .addr    (soft_symbol[9:1]),
    .wdata   (soft_wdata),
    .wmask   (soft_mask),
    .rdata_q (soft_rdata[0])
  );

  beq_sram_512x64 u_soft_mem1 (
    .clk     (clk),
    .enable  (soft_enable[1]),
    .write   (soft_wr_en),
    .addr    (soft_symbol[9:1]),
    .wdata   (soft_wdata),
    .wmask   (soft_mask),
    .rdata_q (soft_rdata[1])
  );

  // soft read selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid     <= 2'd0;
      soft_select[0] <= 2'd0;
      soft_select[1] <= 2'd0;
    end else begin
      soft_valid     <= {soft_valid[0], soft_read};
      soft_select[0] <= {soft_read_symbol[10], soft_read_symbol[0]};
      soft_select[1] <= soft_select[0];
    end
  end

  assign soft_word = soft_rdata[soft_select[1][1]];

  always_ff @(posedge clk) begin
    if (soft_valid[1]) begin
      soft_rd_data <= soft_select[1][0] ? soft_word[63:32] : soft_word[31:0];
    end
  end

  // SNAPSHOT PORTS
  logic        window_blank;
  logic [8:0]  snapshot_addr;
  logic [1:0]  snapshot_enable;
  logic [31:0] snapshot_rdata [2];
  logic [1:0]  window_select [2];   // blank in [1], memory in [0]
  logic [1:0]  window_valid;

  // Taps 24 to 31 of a snapshot are not stored and read as zero.
  assign window_blank       = (window_word[4:3] == 2'b11);
  assign window_grant       = window_read && !snap_wr_en;
  assign snapshot_addr      = snap_wr_en ? snap_wr_addr : {window_word[9:5], window_word[4:1]};
  assign snapshot_enable[0] = snap_wr_en || (window_grant && !window_blank && !window_word[0]);
  assign snapshot_enable[1] = snap_wr_en || (window_grant && !window_blank && window_word[0]);

  beq_sram_512x32 u_snapshot_mem0 (
    .clk     (clk),
    .enable  (snapshot_enable[0]),
    .write   (snap_wr_en),
    .addr    (snapshot_addr),
    .wdata   (snap_wr_even),
    .wmask   (32'hFFFF_FFFF),
    .rdata_q (snapshot_rdata[0])
  );

  beq_sram_512x32 u_snapshot_mem1 (
    .clk     (clk),
    .enable  (snapshot_enable[1]),
    .write   (snap_wr_en),
    .addr    (snapshot_addr),
    .wdata   (snap_wr_odd),
    .wmask   (32'hFFFF_FFFF),
    .rdata_q (snapshot_rdata[1])
  );

  // window read selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid      <= 2'd0;
      window_select[0]  <= 2'd0;
      window_select[1]  <= 2'd0;
      window_data_valid <= 1'b0;
    end else begin
      window_valid      <= {window_valid[0], window_grant};
      window_select[0]  <= {window_blank, window_word[0]};
      window_select[1]  <= window_select[0];
      window_data_valid <= window_valid[1];
    end
  end

  // The window word has no reset: the AHB side takes it after the acknowledge, and a core
  // reset in between must leave it as it was.
  always_ff @(posedge clk) begin
    if (window_valid[1]) begin
      window_data <= window_select[1][1] ? 32'd0 : snapshot_rdata[window_select[1][0]];
    end
  end

endmodule
