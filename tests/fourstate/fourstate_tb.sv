// Four-state reset test: known inputs, both resets, then no unknown control output.
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF  = 4.237;
  localparam real HCLK_HALF = 6.6665;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        samp_valid = 1'b0;
  logic [31:0] samp_data = 32'd0;
  logic        soft_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = 13'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  wire         samp_ready;
  wire         soft_valid;
  wire [31:0]  soft_data;
  wire         soft_last;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  wire [7:0]   scan_out;
  wire         ahb_hready;

  // One slave on the bus, and hready is kept known even when hreadyout is not.
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  louth_beq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .samp_valid    (samp_valid),
    .samp_ready    (samp_ready),
    .samp_data     (samp_data),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_data     (soft_data),
    .soft_last     (soft_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  // PHASES
  localparam int IDLE = 0;
  localparam int RESET = 1;
  localparam int RUN = 2;

  int phase = IDLE;
  int reset_cycles = 5;
  int run_cycles = 200;
  int clk_count = 0;
  int hclk_count = 0;
  int control_unknowns = 0;
  int data_unknowns = 0;
  int mismatches = 0;
  logic [31:0] read_data;
  bit reported [2][9];   // phase, signal

  // An unknown is printed the first time for each signal and phase, and counted every time.
  task automatic judge(input int signal, input string name, input int width,
                       input logic [31:0] value, input bit control, input string clock_name);
    string kind;
    string bits;
    string when;
    if (!$isunknown(value)) begin
      return;
    end
    if (control) begin
      control_unknowns++;
      kind = "UNKNOWN";
    end else begin
      data_unknowns++;
      kind = "unknown data";
    end
    if (!reported[phase - 1][signal]) begin
      reported[phase - 1][signal] = 1'b1;
      bits = $sformatf("%b", value);
      when = (phase == RESET) ? "in reset" : "after release";
      $display("%s %s = %s at %0.3f ns, %s edge, %s", kind, name, bits.substr(32 - width, 31),
               $realtime, clock_name, when);
    end
  endtask

  // Every control output here is reset asynchronously by its own domain's reset, so each is
  // judged in reset too. scan_out is only judged after release, because a chain may end on a
  // flop that has no reset.
  task automatic judge_all(input string clock_name);
    judge(0, "samp_ready", 1, 32'(samp_ready), 1'b1, clock_name);
    judge(1, "soft_valid", 1, 32'(soft_valid), 1'b1, clock_name);
    judge(2, "soft_last", 1, 32'(soft_last), 1'b1, clock_name);
    judge(3, "ahb_hreadyout", 1, 32'(ahb_hreadyout), 1'b1, clock_name);
    judge(4, "ahb_hresp", 1, 32'(ahb_hresp), 1'b1, clock_name);
    judge(5, "irq", 1, 32'(irq), 1'b1, clock_name);
    if (phase == RUN) begin
      judge(6, "scan_out", 8, 32'(scan_out), 1'b1, clock_name);
    end
    judge(7, "soft_data", 32, soft_data, 1'b0, clock_name);
    judge(8, "ahb_hrdata", 32, ahb_hrdata, 1'b0, clock_name);
  endtask

  always @(posedge clk) begin
    if (phase != IDLE) begin
      judge_all("clk");
    end
    if (phase == RUN) begin
      clk_count++;
    end
  end

  always @(posedge hclk) begin
    if (phase != IDLE) begin
      judge_all("hclk");
    end
    if (phase == RUN) begin
      hclk_count++;
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // Both resets fall between edges, so their asynchronous assertion is seen first.
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(negedge clk);
    phase = RESET;
    repeat (reset_cycles) @(posedge clk);
    repeat (reset_cycles) @(posedge hclk);

    // hresetn is released by the fabric just after an hclk edge, rst_n at any time.
    #1.0;
    hresetn = 1'b1;
    @(negedge clk);
    #1.3;
    rst_n = 1'b1;
    phase = RUN;
    $display("released at %0.3f ns", $realtime);

    // One read of ID shows that the bus is alive.
    repeat (20) @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && hclk_count < run_cycles) begin
      @(posedge hclk);
    end
    read_data = ahb_hrdata;
    $display("ID read %h at %0.3f ns", read_data, $realtime);
    if (read_data !== 32'h4C42_5130 || ahb_hresp !== 1'b0) begin
      mismatches++;
      $display("MISMATCH ID read %h, response %b", read_data, ahb_hresp);
    end

    wait (clk_count >= run_cycles && hclk_count >= run_cycles);
    $display("SUMMARY control_unknowns=%0d data_unknowns=%0d mismatches=%0d clk_cycles=%0d hclk_cycles=%0d end_ns=%0.3f",
             control_unknowns, data_unknowns, mismatches, clk_count, hclk_count, $realtime);
    $finish;
  end

endmodule
