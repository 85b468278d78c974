// Scan shift testbench: both clocks at 40 ns, shift mode held, one stimulus word a cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 20.0;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  wire        samp_ready;
  wire        soft_valid;
  wire [31:0] soft_data;
  wire        soft_last;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;

  // Resets are held inactive, so test_mode hands every flop its port reset.
  louth_beq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .samp_valid    (1'b0),
    .samp_ready    (samp_ready),
    .samp_data     (32'd0),
    .soft_valid    (soft_valid),
    .soft_ready    (1'b1),
    .soft_data     (soft_data),
    .soft_last     (soft_last),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (13'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(HALF_PERIOD) clk = !clk;
  always #(HALF_PERIOD) hclk = !hclk;

  // SHIFT
  // scan_out is recorded and scan_in changed at each falling edge, halfway between shifts.
  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +stimulus, +response and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $display("DONE %0d cycles at %0.1f ns", cycles, $realtime);
    $finish;
  end

endmodule
