module link_receiver (
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic [3:0] rx_data,
  output logic       fifo_valid,
  input  logic       fifo_ready,
  output logic [5:0] fifo_data,
  input  logic [6:0] fifo_free,
  input  logic       fifo_blocked,
  output logic       drop
);

  localparam logic [3:0] START_FIRST = 4'hA;
  localparam logic [3:0] START_SECOND = 4'h5;
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [6:0] LONGEST_REQUEST = 7'd45;
  localparam logic [18:0] CRC_NIBBLES = 19'd4;

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    BODY
  } state_t;

  state_t          state;
  logic [3:0][3:0] rx_delay;
  logic [3:0]      nibble;
  logic            seen_start;
  logic [3:0]      header_count;
  logic [3:0]      opcode;
  logic [11:0]     length_high;
  logic [18:0]     body_left;
  logic            writing;
  logic [15:0]     length;
  logic [18:0]     payload_nibbles;
  logic            in_packet;
  logic            at_opcode;
  logic            at_last;
  logic            room;
  logic            accepted;

  // input stages without reset. A request may start in the cycle that
  // releases the host reset, and its opcode must not reach the fifo before
  // the reset synchronizer and the fifo's clear delay have let go.
  always_ff @(posedge host_clk) begin
    rx_delay <= {rx_delay[2:0], rx_data};
  end

  assign nibble = rx_delay[3];

  // header fields; a write of any length brings its payload, which the
  // decoder rejects when the length is out of range
  assign length = {length_high, nibble};
  assign payload_nibbles = (opcode == OPCODE_WRITE) ? {length, 3'b000} : 19'd0;

  // request fifo write
  assign in_packet = state != HUNT;
  assign at_opcode = (state == HEADER) && (header_count == 4'd0);
  assign at_last = (state == BODY) && (body_left == 19'd1);
  assign room = !fifo_blocked && (fifo_free >= LONGEST_REQUEST);
  assign fifo_valid = in_packet && (at_opcode ? room : writing);
  assign fifo_data = {at_last, at_opcode, nibble};
  assign accepted = fifo_valid && fifo_ready;

  // a packet without room at its opcode, or cut by a flush, is dropped
  assign drop = in_packet && (at_opcode || writing) && !accepted;

  // packet framing
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state <= HUNT;
      seen_start <= 1'b0;
      header_count <= 4'd0;
      opcode <= 4'd0;
      length_high <= 12'd0;
      body_left <= 19'd0;
      writing <= 1'b0;
    end else begin
      seen_start <= (state == HUNT) && (nibble == START_FIRST);
      if (in_packet) begin
        writing <= accepted;
      end
      case (state)
        HUNT: begin
          if (seen_start && nibble == START_SECOND) begin
            state <= HEADER;
            header_count <= 4'd0;
          end
        end
        HEADER: begin
          header_count <= header_count + 4'd1;
          if (at_opcode) begin
            opcode <= nibble;
          end
          if (header_count >= 4'd5) begin
            length_high <= length[11:0];
          end
          if (header_count == 4'd8) begin
            state <= BODY;
            body_left <= payload_nibbles + CRC_NIBBLES;
          end
        end
        default: begin
          body_left <= body_left - 19'd1;
          if (at_last) begin
            state <= HUNT;
          end
        end
      endcase
    end
  end

endmodule
