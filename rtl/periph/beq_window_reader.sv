// Core end of the snapshot window handshake.
module beq_window_reader (
  input  logic       clk,
  input  logic       rst_n,           // link reset, either domain
  input  logic       link_ready,

  // handshake
  input  logic       request,         // synchronized AHB request
  input  logic [9:0] address,         // AHB word index, stable while the request is high
  output logic       ack,

  // snapshot memory port
  output logic       read,
  output logic [9:0] read_word,
  input  logic       read_grant,
  input  logic       read_data_valid
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    HOLD
  } window_state_t;

  window_state_t state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      read      <= 1'b0;
      read_word <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request && link_ready) begin
            read      <= 1'b1;
            read_word <= address;
            state     <= READ;
          end
        end

        READ: begin
          if (read_grant) begin
            read  <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (read_data_valid) begin
            ack   <= 1'b1;
            state <= HOLD;
          end
        end

        HOLD: begin
          if (!request) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
