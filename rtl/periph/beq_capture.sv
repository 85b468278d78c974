// Capture sequencer: takes 2N samples from the sample stream, one half-word write each.
module beq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [10:0] last_symbol,
  output logic        done,

  // sample stream
  input  logic        samp_valid,
  output logic        samp_ready,
  input  logic [31:0] samp_data,

  // capture memory write
  output logic        write_en,
  output logic [11:0] write_sample,    // symbol in [11:1], half in [0]
  output logic [31:0] write_data
);

  logic        gated_clk;
  logic        clock_enable;
  logic        accept;
  logic        last_sample;
  logic [11:0] sample_count;

  // CLOCK GATE
  assign clock_enable = start || samp_ready || write_en || done;

  beq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // HANDSHAKE
  assign accept      = samp_valid && samp_ready;
  assign last_sample = (sample_count == {last_symbol, 1'b1});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      samp_ready   <= 1'b0;
      sample_count <= 12'd0;
    end else if (start) begin
      samp_ready   <= 1'b1;
      sample_count <= 12'd0;
    end else if (accept) begin
      samp_ready   <= !last_sample;
      sample_count <= sample_count + 12'd1;
    end
  end

  // WRITE STAGE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      done     <= 1'b0;
    end else begin
      write_en <= accept;
      done     <= accept && last_sample;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      write_sample <= sample_count;
      write_data   <= samp_data;
    end
  end

endmodule
