// Drain: reads the soft decisions in symbol order and sends them on the soft stream.
module beq_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [10:0] last_symbol,
  output logic        done,

  // soft memory read, data in the third cycle after the request
  output logic        read_en,
  output logic [10:0] read_symbol,
  input  logic [31:0] read_data,

  // soft stream
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [31:0] soft_data,
  output logic        soft_last
);

  // Five entries cover the five cycles from a read to the output register, so the stream
  // can move one beat per cycle.
  localparam int DEPTH = 5;

  logic        gated_clk;
  logic        clock_enable;
  logic        issuing;
  logic        issue;
  logic        issue_last;
  logic        read_last;
  logic        pop;
  logic [10:0] next_symbol;
  logic [2:0]  credits;
  logic [2:0]  return_valid;
  logic [2:0]  return_last;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fill;
  logic [31:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];

  // CLOCK GATE
  assign clock_enable = start || issuing || (credits != 3'd0) || soft_valid || done;

  beq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // READ ISSUE
  assign pop        = (fill != 3'd0) && (!soft_valid || soft_ready);
  assign issue      = issuing && ((credits < 3'(DEPTH)) || pop);
  assign issue_last = (next_symbol == last_symbol);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      next_symbol <= 11'd0;
      read_en     <= 1'b0;
      read_last   <= 1'b0;
      read_symbol <= 11'd0;
      credits     <= 3'd0;
    end else begin
      read_en   <= issue;
      read_last <= issue && issue_last;
      credits <= credits + 3'(issue) - 3'(pop);
      if (start) begin
        issuing     <= 1'b1;
        next_symbol <= 11'd0;
      end else if (issue) begin
        issuing     <= !issue_last;
        next_symbol <= next_symbol + 11'd1;
        read_symbol <= next_symbol;
      end
    end
  end

  // RETURN PIPELINE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
      return_last  <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_en};
      return_last  <= {return_last[1:0], read_last};
    end
  end

  // BUFFER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fill          <= 3'd0;
    end else begin
      if (return_valid[2]) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      fill <= fill + 3'(return_valid[2]) - 3'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_valid[2]) begin
      fifo_data[write_pointer] <= read_data;
      fifo_last[write_pointer] <= return_last[2];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_data  <= 32'd0;
      soft_last  <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (pop) begin
        soft_valid <= 1'b1;
        soft_data  <= fifo_data[read_pointer];
        soft_last  <= fifo_last[read_pointer];
      end else if (soft_ready) begin
        soft_valid <= 1'b0;
      end
      done <= soft_valid && soft_ready && soft_last;
    end
  end

endmodule
