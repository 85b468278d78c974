// AHB end of the snapshot window handshake.
module beq_window_requester (
  input  logic       hclk,
  input  logic       hresetn,

  input  logic       start,
  input  logic [9:0] word,
  input  logic       core_reset,      // registered CORE_RESET
  output logic       finish,          // data may be taken in this cycle
  output logic       fail,

  // handshake
  output logic       request,
  output logic [9:0] address,
  input  logic       ack              // synchronized core acknowledge
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    REQUEST
  } requester_state_t;

  requester_state_t state;

  // A new request waits for the acknowledge of the previous one to fall.
  assign finish = (state == REQUEST) && ack && !core_reset;
  assign fail   = ((state == WAIT_LOW) || (state == REQUEST)) && core_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state   <= IDLE;
      request <= 1'b0;
      address <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            address <= word;
            state   <= WAIT_LOW;
          end
        end

        WAIT_LOW: begin
          if (core_reset) begin
            state <= IDLE;
          end else if (!ack) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end

        REQUEST: begin
          if (finish || fail) begin
            request <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
