module link_decoder (
  input  logic             core_clk,
  input  logic             core_rst_n,
  // request fifo read side
  input  logic             fifo_valid,
  output logic             fifo_ready,
  input  logic [5:0]       fifo_data,
  input  logic             fifo_blocked,
  // register bus
  output logic             reg_valid,
  output logic             reg_write,
  output logic [15:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_done,
  input  logic [31:0]      reg_rdata,
  // map readout request
  output logic             map_req_valid,
  output logic [1:0]       map_req_band,
  input  logic             map_req_ready,
  // request held for the response generator
  output logic [1:0]       kind,
  output logic [15:0]      address,
  output logic [15:0]      length,
  output logic [3:0][31:0] words,
  output logic             response_start,
  input  logic             response_idle,
  input  logic             response_uses_request,
  // error events
  output logic             crc_error,
  output logic             format_error
);

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_MAP = 4'h3;
  localparam logic [5:0] HEADER_NIBBLES = 6'd9;
  localparam logic [5:0] PAYLOAD_END = 6'd41;
  localparam logic [5:0] COUNT_LIMIT = 6'd63;

  typedef enum logic [1:0] {
    IDLE,
    PARSE,
    CHECK,
    HELD
  } parse_state_t;

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    ISSUE,
    ACCESS,
    MAP,
    START,
    HOLD
  } issue_state_t;

  parse_state_t     parse_state;
  issue_state_t     state;
  logic [3:0]       parsed_opcode;
  logic [5:0]       count;
  logic [15:0]      crc;
  logic [31:0]      header;
  logic [3:0][31:0] payload;
  logic [3:0]       opcode;
  logic [31:0]      request_header;
  logic [1:0]       word_index;
  logic [3:0]       entry_nibble;
  logic             entry_first;
  logic             entry_last;
  logic             take;
  logic             restart;
  logic [15:0]      crc_base;
  logic [15:0]      crc_next;
  logic [1:0]       payload_word;
  logic             payload_shift;
  logic [15:0]      parsed_address;
  logic [15:0]      parsed_length;
  logic             length_in_range;
  logic             format_good;
  logic             request_good;
  logic             handover;
  logic             last_word;

  // Take a new request only while the issue stage is free or waits for the
  // response path. Requests behind a running access then stay in the fifo,
  // where a flush discards them, and one parsed during a wait is held in the
  // parse stage while the fifo drains behind it.
  assign entry_nibble = fifo_data[3:0];
  assign entry_first = fifo_data[4];
  assign entry_last = fifo_data[5];
  assign fifo_ready = (parse_state == PARSE) || ((parse_state == IDLE) && (state == FREE || state == WAIT));
  assign take = fifo_valid && fifo_ready;

  // a first flag inside a packet starts over on the packet that follows a cut one
  assign restart = take && entry_first;

  // crc over opcode to crc leaves zero for a good packet
  assign crc_base = entry_first ? 16'hFFFF : crc;

  link_crc4 u_crc (
    .crc_in (crc_base),
    .nibble (entry_nibble),
    .crc_out(crc_next)
  );

  assign parsed_address = header[31:16];
  assign parsed_length = header[15:0];
  assign payload_word = 2'((count - HEADER_NIBBLES) >> 3);

  // format check
  assign length_in_range = (parsed_length != 16'd0) && (parsed_length <= 16'd4);
  always_comb begin
    case (parsed_opcode)
      OPCODE_WRITE: format_good = length_in_range;
      OPCODE_READ: format_good = length_in_range;
      OPCODE_MAP: format_good = (parsed_length == 16'd0) && (parsed_address <= 16'd3);
      default: format_good = 1'b0;
    endcase
  end

  // parsed request into the issue stage
  assign request_good = (crc == 16'd0) && format_good;
  assign handover = (state == FREE) && (((parse_state == CHECK) && request_good) || (parse_state == HELD));

  // request held for the response generator
  assign kind = opcode[1:0];
  assign address = request_header[31:16];
  assign length = request_header[15:0];

  // register bus and map request
  assign reg_write = opcode == OPCODE_WRITE;
  assign reg_wdata = words[word_index];
  assign map_req_band = address[1:0];
  assign last_word = ({1'b0, word_index} + 3'd1) == length[2:0];
  assign response_start = state == START;

  // parse stage
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parse_state <= IDLE;
      count <= 6'd0;
      crc <= 16'd0;
      parsed_opcode <= 4'd0;
      header <= 32'd0;
      crc_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      crc_error <= 1'b0;
      format_error <= 1'b0;
      case (parse_state)
        IDLE: begin
          // entries up to the next first flag are discarded
          if (restart) begin
            parse_state <= PARSE;
            parsed_opcode <= entry_nibble;
            crc <= crc_next;
            count <= 6'd1;
          end
        end
        PARSE: begin
          // a flush abandons the request
          if (fifo_blocked) begin
            parse_state <= IDLE;
          end else if (restart) begin
            parsed_opcode <= entry_nibble;
            crc <= crc_next;
            count <= 6'd1;
          end else if (take) begin
            crc <= crc_next;
            // the count stops short of wrapping, so a long write cannot load its header again
            if (count != COUNT_LIMIT) begin
              count <= count + 6'd1;
            end
            if (count < HEADER_NIBBLES) begin
              header <= {header[27:0], entry_nibble};
            end
            if (entry_last) begin
              parse_state <= CHECK;
            end
          end
        end
        CHECK: begin
          if (crc != 16'd0) begin
            crc_error <= 1'b1;
            parse_state <= IDLE;
          end else if (!format_good) begin
            format_error <= 1'b1;
            parse_state <= IDLE;
          end else if (handover) begin
            parse_state <= IDLE;
          end else begin
            parse_state <= HELD;
          end
        end
        default: begin
          if (handover) begin
            parse_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign payload_shift = parse_state == PARSE && take && !restart && count >= HEADER_NIBBLES && count < PAYLOAD_END;

  for (genvar word = 0; word < 4; word++) begin : g_payload
    always_ff @(posedge core_clk) begin
      if (payload_shift && payload_word == 2'(word)) begin
        payload[word] <= {payload[word][27:0], entry_nibble};
      end
    end
  end

  // issue stage
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= FREE;
      opcode <= 4'd0;
      request_header <= 32'd0;
      word_index <= 2'd0;
      reg_valid <= 1'b0;
      reg_addr <= 16'd0;
      map_req_valid <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (handover) begin
            state <= WAIT;
            opcode <= parsed_opcode;
            request_header <= header;
          end
        end
        WAIT: begin
          // responses leave in request order
          if (response_idle) begin
            word_index <= 2'd0;
            reg_addr <= address;
            if (opcode == OPCODE_MAP) begin
              map_req_valid <= 1'b1;
              state <= MAP;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          reg_valid <= 1'b1;
          state <= ACCESS;
        end
        ACCESS: begin
          reg_valid <= 1'b0;
          if (reg_done) begin
            word_index <= word_index + 2'd1;
            reg_addr <= reg_addr + 16'd1;
            if (last_word) begin
              state <= START;
            end else begin
              state <= ISSUE;
            end
          end
        end
        MAP: begin
          if (map_req_ready) begin
            map_req_valid <= 1'b0;
            state <= START;
          end
        end
        START: begin
          state <= HOLD;
        end
        default: begin
          // the generator reads the request fields until it lets go
          if (!response_uses_request) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  // payload words, later replaced by the read data
  always_ff @(posedge core_clk) begin
    if (handover) begin
      words <= payload;
    end else if (state == ACCESS && reg_done && !reg_write) begin
      words[word_index] <= reg_rdata;
    end
  end

endmodule
