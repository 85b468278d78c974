`timescale 1ns/1ps

module samp_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check,        // outputs of the design are judged
  output logic        samp_valid,
  input  logic        samp_ready,
  output logic [31:0] samp_data,
  output logic        done          // every sample of the job accepted
);

  localparam int  DEPTH = 4096;
  localparam real DRIVE_DELAY = 1.0;   // inputs change this long after the clk edge

  logic [32:0] samples [DEPTH];     // bit 32 marks an entry the file did not fill
  int          count;
  int          sent;
  bit          armed;               // offering the job's samples
  bit          open;                // capture may run, samp_ready may be high
  bit          gaps;
  bit          paused;              // nothing new offered
  logic [31:0] random_state;
  bit          pending;             // offer not taken at the last edge
  int          offered;             // index of the sample on offer, -1 for none or filler
  bit          ready_seen;          // samp_ready has risen in this capture
  longint      cycle;
  longint      last_cycle;          // cycle of the last accepted sample
  int          errors;

  initial begin
    samp_valid = 1'b0;
    samp_data = '0;
    done = 1'b0;
    count = 0;
    sent = 0;
    armed = 1'b0;
    open = 1'b0;
    gaps = 1'b0;
    paused = 1'b0;
    random_state = 32'h2545_F491;
    pending = 1'b0;
    offered = -1;
    ready_seen = 1'b0;
    cycle = 0;
    last_cycle = 0;
    errors = 0;
  end

  // Returns the number of words read from the file.
  task automatic load(input string path, output int words);
    for (int i = 0; i < DEPTH; i++) begin
      samples[i] = {1'b1, 32'h0};
    end
    $readmemh(path, samples);
    words = 0;
    while (words < DEPTH && !samples[words][32]) begin
      words++;
    end
  endtask

  task automatic arm(input int samples_in_job);
    count = samples_in_job;
    sent = 0;
    pending = 1'b0;
    ready_seen = 1'b0;
    done = 1'b0;
    paused = 1'b0;
    armed = 1'b1;
  endtask

  task automatic stop();
    armed = 1'b0;
    open = 1'b0;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The stream is sampled at the falling edge, where it holds what the next rising edge
  // takes, and driven just after the rising edge.
  always begin
    @(negedge clk);
    cycle++;

    // READY ONLY WHILE CAPTURING
    if (check && samp_ready) begin
      if (!rst_n) begin
        $display("ERROR: samp_ready high during core reset");
        errors++;
      end else if (!(open && armed && sent < count)) begin
        $display("ERROR: samp_ready high outside a capture (%0d of %0d samples taken)", sent, count);
        errors++;
      end
    end

    // Once raised, samp_ready stays high until the last sample is taken.
    if (check && rst_n && open && armed && sent < count) begin
      if (samp_ready) begin
        ready_seen = 1'b1;
      end else if (ready_seen) begin
        $display("ERROR: samp_ready fell during the capture (%0d of %0d samples taken)", sent, count);
        errors++;
      end
    end

    // BEAT AT THE NEXT EDGE
    pending = samp_valid && !samp_ready;
    if (samp_valid && samp_ready && armed && sent < count) begin
      sent++;
      last_cycle = cycle;
      if (sent == count) begin
        done = 1'b1;
      end
    end

    // NEXT OFFER
    @(posedge clk);
    #(DRIVE_DELAY);
    if (pending && armed && sent < count && offered == sent) begin
      // held until taken
    end else if (armed && sent < count) begin
      if (paused) begin
        samp_valid = 1'b0;
        samp_data = 32'h0;
        offered = -1;
      end else if (gaps && next_random() % 4 == 0) begin
        samp_valid = 1'b0;
        samp_data = next_random();
        offered = -1;
      end else begin
        samp_valid = 1'b1;
        samp_data = samples[sent][31:0];
        offered = sent;
      end
    end else if (armed) begin
      // Keep a word on offer after the capture, so an extra beat would be seen.
      samp_valid = 1'b1;
      samp_data = 32'h5A5A_A5A5;
      offered = -1;
    end else begin
      samp_valid = 1'b0;
      samp_data = 32'h0;
      offered = -1;
    end
  end

endmodule
