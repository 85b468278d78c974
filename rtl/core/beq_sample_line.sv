// Forward sample line, sixteen 12-bit complex samples that shift two at a time in either direction.
module beq_sample_line (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [2:0]        cfg_sample_shift,
  input  logic              shift,             // take one symbol word
  input  logic              backward,
  input  logic              word_valid,        // 0 pads with zeros beyond the burst
  input  logic [63:0]       word,              // [31:0] sample 2s, [63:32] sample 2s+1
  output logic [15:0][23:0] sample             // sample i meets forward tap i
);

  logic        gated_clk;
  logic [23:0] first;
  logic [23:0] second;

  // SAMPLE SCALING
  beq_sample_scale u_scale_first_i (
    .shift  (cfg_sample_shift),
    .valid  (word_valid),
    .sample (word[31:16]),
    .scaled (first[23:12])
  );

  beq_sample_scale u_scale_first_q (
    .shift  (cfg_sample_shift),
    .valid  (word_valid),
    .sample (word[15:0]),
    .scaled (first[11:0])
  );

  beq_sample_scale u_scale_second_i (
    .shift  (cfg_sample_shift),
    .valid  (word_valid),
    .sample (word[63:48]),
    .scaled (second[23:12])
  );

  beq_sample_scale u_scale_second_q (
    .shift  (cfg_sample_shift),
    .valid  (word_valid),
    .sample (word[47:32]),
    .scaled (second[11:0])
  );

  // LINE
  beq_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // A forward sweep enters the later samples at the top, a backward sweep the earlier ones at
  // the bottom.
  always_ff @(posedge gated_clk) begin
    if (backward) begin
      sample[15:2] <= sample[13:0];
      sample[1]    <= second;
      sample[0]    <= first;
    end else begin
      sample[13:0] <= sample[15:2];
      sample[15]   <= second;
      sample[14]   <= first;
    end
  end

endmodule
