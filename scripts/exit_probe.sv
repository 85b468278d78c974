// Last values of the MER results read over AHB, printed at the end of a bench run.
module exit_probe (
  input wire        hclk,
  input wire        ahb_hsel,
  input wire [12:0] ahb_haddr,
  input wire [1:0]  ahb_htrans,
  input wire        ahb_hwrite,
  input wire        ahb_hready,
  input wire [31:0] ahb_hrdata
);

  localparam logic [12:0] MER_SIGNAL = 13'h040;
  localparam logic [12:0] MER_ERROR  = 13'h044;

  logic        reading = 1'b0;
  logic [12:0] address = 13'h0;
  logic [31:0] signal_sum = 32'h0;
  logic [31:0] error_sum = 32'h0;
  int          signal_reads = 0;
  int          error_reads = 0;

  // DATA PHASE
  always @(posedge hclk) begin
    if (ahb_hready) begin
      if (reading && address == MER_SIGNAL) begin
        signal_sum <= ahb_hrdata;
        signal_reads <= signal_reads + 1;
      end
      if (reading && address == MER_ERROR) begin
        error_sum <= ahb_hrdata;
        error_reads <= error_reads + 1;
      end
      reading <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
      address <= ahb_haddr;
    end
  end

  final begin
    $display("PROBE mer_signal %08h %0d", signal_sum, signal_reads);
    $display("PROBE mer_error %08h %0d", error_sum, error_reads);
  end

endmodule

bind louth_beq exit_probe u_exit_probe (
  .hclk       (hclk),
  .ahb_hsel   (ahb_hsel),
  .ahb_haddr  (ahb_haddr),
  .ahb_htrans (ahb_htrans),
  .ahb_hwrite (ahb_hwrite),
  .ahb_hready (ahb_hready),
  .ahb_hrdata (ahb_hrdata)
);
