`timescale 1ns/1ps

module soft_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check,         // outputs of the design are judged
  input  logic        capture_done,  // drain may have started
  input  logic        soft_valid,
  output logic        soft_ready,
  input  logic [31:0] soft_data,
  input  logic        soft_last
);

  localparam int  DEPTH = 2048;
  localparam int  REPORT_LIMIT = 8;
  localparam real DRIVE_DELAY = 1.0;   // soft_ready changes this long after the clk edge

  logic [32:0] expected [DEPTH];    // bit 32 marks an entry the file did not fill
  logic [31:0] taken    [DEPTH];
  int          count;
  int          received;
  bit          armed;
  bit          stalls;
  bit          compare;             // judge each beat against the expected file
  int          stall_left;
  logic [31:0] random_state;
  longint      cycle;
  longint      first_cycle;         // cycle of the first soft_valid of the job
  bit          first_seen;
  int          errors;
  int          mismatches;

  logic        last_valid;
  logic        last_ready;
  logic [31:0] last_data;
  logic        last_flag;

  initial begin
    soft_ready = 1'b0;
    count = 0;
    received = 0;
    armed = 1'b0;
    stalls = 1'b0;
    compare = 1'b1;
    stall_left = 0;
    random_state = 32'h9E37_79B9;
    cycle = 0;
    first_cycle = 0;
    first_seen = 1'b0;
    errors = 0;
    mismatches = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    last_flag = 1'b0;
  end

  task automatic load(input string path, output int words);
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = {1'b1, 32'h0};
    end
    $readmemh(path, expected);
    words = 0;
    while (words < DEPTH && !expected[words][32]) begin
      words++;
    end
  endtask

  task automatic arm(input int symbols);
    count = symbols;
    received = 0;
    first_seen = 1'b0;
    mismatches = 0;
    armed = 1'b1;
  endtask

  task automatic stop();
    armed = 1'b0;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The stream is sampled at the falling edge, where it holds what the next rising edge
  // takes, and soft_ready is driven just after the rising edge.
  always begin
    @(negedge clk);
    cycle++;

    if (check && !rst_n) begin
      if (soft_valid) begin
        $display("ERROR: soft_valid high during core reset");
        errors++;
      end
    end else if (check) begin
      // HOLD WHILE STALLED
      if (last_valid && !last_ready) begin
        if (!soft_valid) begin
          $display("ERROR: soft_valid dropped before its beat moved (symbol %0d)", received);
          errors++;
        end else if (soft_data !== last_data || soft_last !== last_flag) begin
          $display("ERROR: soft_data or soft_last changed while stalled (symbol %0d), %h/%0d then %h/%0d",
                   received, last_data, last_flag, soft_data, soft_last);
          errors++;
        end
      end

      // VALID ONLY WHILE DRAINING
      if (soft_valid && !(armed && capture_done && received < count)) begin
        $display("ERROR: soft_valid high outside a drain (%0d of %0d symbols taken)", received, count);
        errors++;
      end
      // With soft_ready held high the drain moves one beat a cycle.
      if (!soft_valid && armed && first_seen && received < count && !stalls) begin
        $display("ERROR: gap in the soft stream at symbol %0d with soft_ready held high", received);
        errors++;
      end
      if (soft_valid && armed && !first_seen) begin
        first_seen = 1'b1;
        first_cycle = cycle;
      end

      // BEAT
      if (soft_valid && soft_ready && armed && received < count) begin
        taken[received] = soft_data;
        if (compare && (soft_data !== expected[received][31:0] || soft_last !== (received == count - 1))) begin
          mismatches++;
          errors++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("MISMATCH soft symbol %0d: expected %h last %0d, got %h last %0d", received,
                     expected[received][31:0], received == count - 1, soft_data, soft_last);
          end
        end
        received++;
      end
    end

    last_valid = rst_n && soft_valid;
    last_ready = soft_ready;
    last_data = soft_data;
    last_flag = soft_last;

    // READY
    @(posedge clk);
    #(DRIVE_DELAY);
    if (stalls) begin
      if (stall_left > 0) begin
        stall_left--;
        soft_ready = 1'b0;
      end else if (next_random() % 6 == 0) begin
        stall_left = int'(next_random() % 12);
        soft_ready = 1'b0;
      end else begin
        soft_ready = 1'b1;
      end
    end else begin
      soft_ready = 1'b1;
    end
  end

endmodule
