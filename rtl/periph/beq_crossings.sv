// Reset synchronizers and every single-bit crossing between clk and hclk.
module beq_crossings (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,

  // core domain
  output logic core_rst_n,         // core domain reset
  output logic link_rst_n,         // core ends of the handshakes
  output logic start_request_core,
  output logic window_request_core,
  input  logic core_busy,
  input  logic job_done,
  input  logic window_ack,

  // AHB domain
  output logic core_up_ahb,        // core domain out of reset, seen on hclk
  output logic core_busy_ahb,
  output logic job_done_ahb,
  output logic window_ack_ahb,
  input  logic start_request,
  input  logic window_request
);

  logic host_up;

  // RESETS
  beq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // The AHB reset reaches the core ends of the handshakes only on clk edges, so the registers
  // that load from them and are cleared by the core reset alone (job control, the memory
  // ports' window registers) never see them change between edges.
  beq_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_host_reset_sync (
    .clk         (clk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (host_up)
  );

  // Asserted at once with the core reset, so the AHB side sees it before core busy falls.
  beq_reset_sync u_core_reset_ahb_sync (
    .clk         (hclk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_up_ahb)
  );

  assign link_rst_n = core_rst_n & host_up;

  // AHB TO CORE
  beq_sync u_start_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .async_in (start_request),
    .sync_out (start_request_core)
  );

  beq_sync u_window_request_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .async_in (window_request),
    .sync_out (window_request_core)
  );

  // CORE TO AHB
  // Busy resets to 1 because the core may still run a job after an AHB reset.
  beq_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_busy),
    .sync_out (core_busy_ahb)
  );

  beq_sync u_done_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (job_done),
    .sync_out (job_done_ahb)
  );

  beq_sync u_window_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (window_ack),
    .sync_out (window_ack_ahb)
  );

endmodule
