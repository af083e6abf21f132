`timescale 1ns/1ps

interface ddm_pins;
  logic       adc_clk0 = 1'b0;
  logic       adc_clk1 = 1'b0;
  logic [3:0] adc_data0 = 4'h0;
  logic [3:0] adc_data1 = 4'h0;
  logic       adc_rst0_n = 1'b0;
  logic       adc_rst1_n = 1'b0;
  logic       host_rx_clk;
  logic [3:0] host_rx_data = 4'h0;
  logic       host_rst_n = 1'b0;
  logic       core_clk;
  logic       core_rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [9:0] scan_in = 10'h000;
  logic       host_tx_clk;
  logic [3:0] host_tx_data;
  logic [9:0] scan_out;
endinterface

package ddm_tb_pkg;

  localparam int LANE_DEPTH = 131072;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int CONFIG_DEPTH = 256;
  localparam int MAX_MAPS = 64;
  localparam int RESPONSE_TIMEOUT = 20000;
  localparam int DONE_SLACK = 600;
  // one-word read on an idle link, from the last request nibble to the first response nibble
  // at the pins, as derived in the interface manual, section "Response latency"
  localparam real ANSWER_MIN = 10.5;
  localparam real ANSWER_MAX = 11.5;
  localparam realtime HOST_PERIOD = 40.0;
  localparam realtime HOST_DRIVE = 10.0;
  localparam realtime LANE_PERIOD = 25.0;
  localparam realtime LANE_SKEW = 3.0;
  localparam realtime LANE_PHASE = 1.3;
  localparam realtime BLOCK_TIME = 100.0;

  // chip registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_N_COH = 16'h0003;
  localparam logic [15:0] ADDR_N_SUM = 16'h0004;
  localparam logic [15:0] ADDR_SLIP = 16'h0005;
  localparam logic [15:0] ADDR_START_BLOCK = 16'h0006;
  localparam logic [15:0] ADDR_LANE0_ERRORS = 16'h0007;
  localparam logic [15:0] ADDR_LANE1_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_PAIR_ERRORS = 16'h0009;
  localparam logic [15:0] ADDR_LANE_DROPS = 16'h000A;
  localparam logic [15:0] ADDR_LINK_ERRORS = 16'h000B;
  localparam logic [15:0] ADDR_DISCARDED = 16'h000C;
  localparam logic [15:0] ADDR_COEF = 16'h0010;
  localparam logic [15:0] ADDR_BAND = 16'h0100;

  // band register offsets
  localparam int OFFSET_CHANNEL = 0;
  localparam int OFFSET_THRESHOLD = 1;
  localparam int OFFSET_DOP_BASE = 2;
  localparam int OFFSET_DOP_STEP = 3;
  localparam int OFFSET_CODE_STEP = 4;
  localparam int OFFSET_CODE_INIT = 5;
  localparam int OFFSET_CODE_PHASE = 6;
  localparam int OFFSET_SHIFT = 7;
  localparam int OFFSET_BAND_STATUS = 8;
  localparam int OFFSET_MAP_CYCLES = 9;
  localparam int OFFSET_DRAIN_CYCLES = 10;
  localparam int OFFSET_LAGS = 11;

  localparam logic [31:0] CHIP_ID = 32'h5044_0001;
  localparam logic [31:0] CODE_INIT_RESET = 32'h062F_FFFF;

  // CTRL fields
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_LANE_EN = 32'h2;
  localparam logic [31:0] CTRL_RAMP_CHECK = 32'h4;
  localparam logic [31:0] CTRL_CLEAR_COUNTS = 32'h8;

  // STATUS fields
  localparam int STATUS_RECORDING = 0;
  localparam int STATUS_WAITING = 1;
  localparam int STATUS_SLIP_LOST = 2;
  localparam int STATUS_REPLAY_OVERRUN = 3;

  // BAND_STATUS fields
  localparam int BAND_REPLAY_OVERRUN = 29;
  localparam int BAND_OVERRUN = 30;
  localparam int BAND_UNREAD = 31;

  // link opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_MAP_READ = 4'h3;
  localparam logic [3:0] OP_WRITE_ACK = 4'h9;
  localparam logic [3:0] OP_READ_DATA = 4'hA;
  localparam logic [3:0] OP_MAP_DATA = 4'hB;

  function automatic logic [15:0] band_addr(input int band, input int offset);
    return ADDR_BAND + 16'(16 * band + offset);
  endfunction

  // crc-16, polynomial 0x1021, four bits a step, most significant first
  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [3:0] nibble);
    logic [15:0] value;
    value = crc;
    for (int position = 3; position >= 0; position--) begin
      if (value[15] ^ nibble[position]) begin
        value = {value[14:0], 1'b0} ^ 16'h1021;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  class Response;
    logic [3:0]  opcode;
    logic [15:0] address;
    logic [15:0] length;
    logic [31:0] words[$];
    logic [3:0]  payload[$];
    logic [15:0] crc_received;
    logic [15:0] crc_expected;
    realtime     start_time;
    realtime     payload_time;
    realtime     end_time;
    realtime     request_end;

    function bit crc_ok();
      return crc_received == crc_expected;
    endfunction
  endclass

  typedef struct {
    logic [3:0]  opcode;
    logic [15:0] address;
    logic [15:0] length;
    realtime     end_time;
  } request_t;

  // Values carried from one pass of a waiting loop to the next, or past its end, are kept in array
  // elements. This Verilator drops stores to a scalar in such a loop and reads back the value from
  // before it.
  class Bench;

    virtual ddm_pins vif;

    string   test_name = "workload";
    real     period_ns = 9.708;
    int      error_count = 0;
    bit      stopped = 1'b0;
    bit      verbose = 1'b0;
    realtime watchdog_limit = 1.0e6;
    int      lags = 0;

    // reporting
    function void note(input string message);
      if (stopped) return;
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    function void fail(input string message);
      if (stopped) return;
      error_count++;
      $display("[%0.1f ns] ERROR %s", $realtime, message);
      if (error_count >= 25) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
        stopped = 1'b1;
        $finish;
      end
    endfunction

    function void fatal(input string message);
      if (stopped) return;
      error_count++;
      $display("[%0.1f ns] ERROR %s", $realtime, message);
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      stopped = 1'b1;
      $finish;
    endfunction

    task finish_bench();
      if (stopped) return;
      stopped = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      end
      $finish;
    endtask

    // MAP_CYCLES holds 16 bits, less than eight passes of the longest interval
    function int eight_passes(input int n_coh);
      return 8 * n_coh > 65535 ? 65535 : 8 * n_coh;
    endfunction

    // a saturated MAP_CYCLES stands for the eight passes themselves
    function int replay_cycles(input int band, input int index);
      if (done_map_cycles[band][index] == 65535 && interval_samples > 0) return 8 * interval_samples;
      return done_map_cycles[band][index];
    endfunction

    function real cycles(input realtime span);
      return span / period_ns;
    endfunction

    // scan outputs stay at 0 while test_mode is 0
    task watch_scan();
      forever begin
        @(vif.scan_out);
        if (monitor_enable && !vif.test_mode && vif.scan_out != 10'h000) begin
          fail($sformatf("scan_out %03h with test_mode at 0", vif.scan_out));
        end
      end
    endtask

    // watchdog
    task watch_time();
      forever begin
        #(1000.0);
        if ($realtime > watchdog_limit) begin
          fatal($sformatf("watchdog: test still running at %0.0f ns", $realtime));
        end
      end
    endtask

    // digitizer lanes
    logic [8:0] lane_file0 [0:LANE_DEPTH-1];
    logic [8:0] lane_file1 [0:LANE_DEPTH-1];
    bit         lane_from_file = 1'b0;
    int         lane_file_words = 0;
    bit         lane_on [2] = '{1'b0, 1'b0};
    int         lane_start_request [2] = '{-1, -1};
    int         lane_stop_request [2] = '{-1, -1};
    int         lane_word [2] = '{0, 0};
    int         lane_edges [2] = '{0, 0};
    longint     lane_tick = 0;
    realtime    lane_start_time [2] = '{0.0, 0.0};

    function logic [7:0] lane_value(input int lane);
      if (lane_from_file) begin
        return lane == 0 ? lane_file0[lane_word[0]][7:0] : lane_file1[lane_word[1]][7:0];
      end
      // the test ramp runs on the digitizer whether a lane clock runs or not
      return {4'(2 * lane_tick), 4'(2 * lane_tick + 1)};
    endfunction

    task drive_lanes();
      logic [7:0] word_value [2];
      #(LANE_PHASE);
      forever begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_stop_request[lane] == 0) begin
            lane_on[lane] = 1'b0;
          end
          if (lane_stop_request[lane] >= 0) begin
            lane_stop_request[lane]--;
          end
          if (lane_start_request[lane] == 0) begin
            lane_on[lane] = 1'b1;
            lane_word[lane] = 0;
            lane_start_time[lane] = $realtime;
          end
          if (lane_start_request[lane] >= 0) begin
            lane_start_request[lane]--;
          end
          if (lane_from_file && lane_on[lane] && lane_word[lane] >= lane_file_words) begin
            lane_on[lane] = 1'b0;
          end
          word_value[lane] = lane_value(lane);
        end

        if (lane_on[0]) begin
          vif.adc_clk0 = 1'b1;
          lane_edges[0]++;
        end
        if (lane_on[1]) begin
          vif.adc_clk1 = 1'b1;
          lane_edges[1]++;
        end
        #(LANE_SKEW);
        if (lane_on[0]) vif.adc_data0 = word_value[0][7:4];
        if (lane_on[1]) vif.adc_data1 = word_value[1][7:4];
        #(LANE_PERIOD / 2.0 - LANE_SKEW);
        vif.adc_clk0 = 1'b0;
        vif.adc_clk1 = 1'b0;
        #(LANE_SKEW);
        if (lane_on[0]) begin
          vif.adc_data0 = word_value[0][3:0];
          lane_word[0]++;
        end
        if (lane_on[1]) begin
          vif.adc_data1 = word_value[1][3:0];
          lane_word[1]++;
        end
        #(LANE_PERIOD / 2.0 - LANE_SKEW);
        lane_tick++;
      end
    endtask

    task lanes_start(input int lane1_delay);
      lane_start_request[0] = 0;
      lane_start_request[1] = lane1_delay;
      #((lane1_delay + 1) * LANE_PERIOD + 1.0);
    endtask

    task lanes_stop(input int lane1_delay);
      lane_stop_request[0] = 0;
      lane_stop_request[1] = lane1_delay;
      #((lane1_delay + 1) * LANE_PERIOD + 1.0);
    endtask

    // last sample of block m is in file word 4m + 4 of lane 0, joined at its rising edge
    function realtime block_ready_time(input int block);
      return lane_start_time[0] + real'(4 * block + 4) * LANE_PERIOD;
    endfunction

    // host link, request side
    request_t pending[$];
    Response  response_queue[$];
    realtime  last_send_end = 0.0;

    function void build_packet(ref logic [3:0] stream[$], input logic [3:0] opcode,
                                         input logic [15:0] address, input logic [15:0] length,
                                         input logic [31:0] payload[$], input logic [15:0] crc_flip);
      logic [3:0]  body[$];
      logic [15:0] crc;
      body.push_back(opcode);
      for (int index = 3; index >= 0; index--) body.push_back(address[4*index +: 4]);
      for (int index = 3; index >= 0; index--) body.push_back(length[4*index +: 4]);
      foreach (payload[word]) begin
        for (int index = 7; index >= 0; index--) body.push_back(payload[word][4*index +: 4]);
      end
      crc = 16'hFFFF;
      foreach (body[index]) crc = crc_update(crc, body[index]);
      crc = crc ^ crc_flip;
      stream.push_back(4'hA);
      stream.push_back(4'h5);
      foreach (body[index]) stream.push_back(body[index]);
      for (int index = 3; index >= 0; index--) stream.push_back(crc[4*index +: 4]);
    endfunction

    // nibbles change 10 ns after the rising edge and are taken on the next one
    task host_send(input logic [3:0] stream[$]);
      foreach (stream[index]) begin
        @(posedge vif.host_rx_clk);
        #(HOST_DRIVE);
        vif.host_rx_data = stream[index];
      end
      @(posedge vif.host_rx_clk);
      last_send_end = $realtime;
      #(HOST_DRIVE);
      vif.host_rx_data = 4'h0;
    endtask

    task host_idle(input int count);
      repeat (count) @(posedge vif.host_rx_clk);
    endtask

    function void add_pending(input logic [3:0] opcode, input logic [15:0] address,
                                        input logic [15:0] length);
      request_t request;
      request.opcode = opcode;
      request.address = address;
      request.length = length;
      request.end_time = last_send_end;
      pending.push_back(request);
    endfunction

    task send_request(input logic [3:0] opcode, input logic [15:0] address,
                                input logic [15:0] length, input logic [31:0] payload[$]);
      logic [3:0] stream[$];
      if (pending.size() >= 2) begin
        fail("bench would exceed two unanswered requests");
      end
      build_packet(stream, opcode, address, length, payload, 16'h0000);
      host_send(stream);
      add_pending(opcode, address, length);
    endtask

    // a packet that must get no response
    task send_unanswered(input logic [3:0] opcode, input logic [15:0] address,
                                   input logic [15:0] length, input logic [31:0] payload[$],
                                   input logic [15:0] crc_flip);
      logic [3:0] stream[$];
      build_packet(stream, opcode, address, length, payload, crc_flip);
      host_send(stream);
    endtask

    // host link, response side
    bit          monitor_enable = 1'b0;
    int          monitor_state = 0;
    int          monitor_count = 0;
    int          monitor_payload_nibbles = 0;
    logic [15:0] monitor_crc = 16'hFFFF;
    logic [35:0] monitor_header = '0;
    logic [31:0] monitor_word = '0;
    realtime     monitor_start = 0.0;
    Response     monitor_packet;
    int          monitor_cut = 0;
    int          stray_nibbles = 0;

    task watch_link();
      forever begin
      @(posedge vif.host_tx_clk);
      if (!monitor_enable) begin
        monitor_state = 0;
      end else if (!vif.host_rst_n) begin
        if (monitor_state >= 2) begin
          monitor_cut++;
        end
        monitor_state = 0;
      end else begin
        case (monitor_state)
          0: begin
            if (vif.host_tx_data == 4'hA) begin
              monitor_state = 1;
              monitor_start = $realtime;
            end else if (vif.host_tx_data != 4'h0) begin
              stray_nibbles++;
              fail($sformatf("nibble %h on host_tx_data between packets", vif.host_tx_data));
            end
          end
          1: begin
            if (vif.host_tx_data == 4'h5) begin
              monitor_state = 2;
              monitor_count = 0;
              monitor_crc = 16'hFFFF;
              monitor_packet = new;
              monitor_packet.start_time = monitor_start;
            end else begin
              stray_nibbles++;
              fail($sformatf("start code 0xA followed by %h on host_tx_data", vif.host_tx_data));
              monitor_state = vif.host_tx_data == 4'hA ? 1 : 0;
              monitor_start = $realtime;
            end
          end
          2: begin
            monitor_crc = crc_update(monitor_crc, vif.host_tx_data);
            monitor_header = {monitor_header[31:0], vif.host_tx_data};
            monitor_count++;
            if (monitor_count == 9) begin
              monitor_packet.opcode = monitor_header[35:32];
              monitor_packet.address = monitor_header[31:16];
              monitor_packet.length = monitor_header[15:0];
              monitor_packet.payload_time = $realtime + HOST_PERIOD;
              monitor_count = 0;
              monitor_state = 4;
              if (monitor_header[35:32] == OP_READ_DATA || monitor_header[35:32] == OP_MAP_DATA) begin
                monitor_payload_nibbles = 8 * int'(monitor_header[15:0]);
                if (monitor_payload_nibbles > 0) begin
                  monitor_state = 3;
                end
              end else if (monitor_header[35:32] != OP_WRITE_ACK) begin
                stray_nibbles++;
                fail($sformatf("response with unknown opcode %h", monitor_header[35:32]));
                monitor_state = 0;
              end
            end
          end
          3: begin
            monitor_crc = crc_update(monitor_crc, vif.host_tx_data);
            monitor_packet.payload.push_back(vif.host_tx_data);
            monitor_word = {monitor_word[27:0], vif.host_tx_data};
            monitor_count++;
            if (monitor_count % 8 == 0) begin
              monitor_packet.words.push_back(monitor_word);
            end
            if (monitor_count == monitor_payload_nibbles) begin
              monitor_count = 0;
              monitor_state = 4;
            end
          end
          default: begin
            monitor_packet.crc_received = {monitor_packet.crc_received[11:0], vif.host_tx_data};
            monitor_count++;
            if (monitor_count == 4) begin
              monitor_packet.crc_expected = monitor_crc;
              monitor_packet.end_time = $realtime;
              response_queue.push_back(monitor_packet);
              monitor_state = 0;
            end
          end
        endcase
      end
      end
    endtask

    function bit map_reply_running(input int nibbles);
      return monitor_state == 3 && monitor_packet.opcode == OP_MAP_DATA && monitor_count >= nibbles;
    endfunction

    task wait_map_reply(input int nibbles);
      int waited;
      waited = 0;
      while (!map_reply_running(nibbles)) begin
        @(posedge vif.host_rx_clk);
        waited++;
        if (waited > RESPONSE_TIMEOUT) begin
          fatal("map reply did not start");
          return;
        end
      end
    endtask

    function logic [3:0] reply_opcode(input logic [3:0] opcode);
      return opcode + 4'h8;
    endfunction

    task recv_response(output Response response, input int timeout = RESPONSE_TIMEOUT,
                                 input bit allow_bad_crc = 1'b0);
      request_t    request;
      int          waited;
      logic [15:0] length;
      response = null;
      if (pending.size() == 0) begin
        fatal("response awaited with no request pending");
        return;
      end
      request = pending.pop_front();
      waited = 0;
      while (response_queue.size() == 0) begin
        if (waited >= timeout) begin
          fatal($sformatf("no response to opcode %h at %04h within %0d host cycles",
                          request.opcode, request.address, timeout));
          return;
        end
        @(posedge vif.host_rx_clk);
        waited++;
      end
      response = response_queue.pop_front();
      response.request_end = request.end_time;
      length = request.opcode == OP_MAP_READ ? 16'(1 + 16 * lags) : request.length;
      if (response.opcode != reply_opcode(request.opcode) || response.address != request.address ||
          response.length != length) begin
        fail($sformatf("response %h %04h length %0d to request %h %04h length %0d, expected length %0d",
                       response.opcode, response.address, response.length, request.opcode,
                       request.address, request.length, length));
      end
      if (!allow_bad_crc && !response.crc_ok()) begin
        fail($sformatf("response %h %04h has crc %04h, expected %04h", response.opcode,
                       response.address, response.crc_received, response.crc_expected));
      end
    endtask

    // a response that may be dropped: returns null after the timeout
    task recv_optional(output Response response, input int timeout);
      request_t request;
      int       waited;
      response = null;
      request = pending.pop_front();
      waited = 0;
      while (response_queue.size() == 0 && waited < timeout) begin
        @(posedge vif.host_rx_clk);
        waited++;
      end
      if (response_queue.size() > 0) begin
        response = response_queue.pop_front();
        response.request_end = request.end_time;
        if (response.opcode != reply_opcode(request.opcode) || response.address != request.address ||
            response.length != request.length || !response.crc_ok()) begin
          fail($sformatf("response %h %04h length %0d crc %0d to request %h %04h length %0d",
                         response.opcode, response.address, response.length, response.crc_ok(),
                         request.opcode, request.address, request.length));
        end
      end
    endtask

    task expect_silence(input int count);
      host_idle(count);
      while (response_queue.size() > 0) begin
        Response response;
        response = response_queue.pop_front();
        fail($sformatf("unexpected response %h %04h", response.opcode, response.address));
      end
    endtask

    // register access
    task reg_write(input logic [15:0] address, input logic [31:0] values[$]);
      Response response;
      send_request(OP_WRITE, address, 16'(values.size()), values);
      recv_response(response);
    endtask

    task reg_write1(input logic [15:0] address, input logic [31:0] value);
      logic [31:0] values[$];
      values.push_back(value);
      reg_write(address, values);
    endtask

    task reg_read(input logic [15:0] address, input int count, output logic [31:0] values[$]);
      Response     response;
      logic [31:0] none[$];
      send_request(OP_READ, address, 16'(count), none);
      recv_response(response);
      values = response.words;
      if (values.size() != count) begin
        fail($sformatf("read of %0d words at %04h returned %0d", count, address, values.size()));
        while (values.size() < count) values.push_back(32'h0);
      end
    endtask

    task reg_read1(input logic [15:0] address, output logic [31:0] value);
      logic [31:0] values[$];
      reg_read(address, 1, values);
      value = values[0];
    endtask

    task reg_expect(input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      reg_read1(address, value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value,
                       expected, mask));
      end
    endtask

    function logic [31:0] register_mask(input logic [15:0] address);
      if (address == ADDR_CTRL) return 32'h0000_0007;
      if (address == ADDR_N_COH) return 32'h0000_3FFF;
      if (address == ADDR_N_SUM) return 32'h0000_FFFF;
      if (address == ADDR_SLIP) return 32'h0000_000F;
      if (address == ADDR_START_BLOCK) return 32'hFFFF_FFFF;
      if (address >= ADDR_COEF && address < ADDR_COEF + 16) return 32'hFFFF_FFFF;
      if (address >= ADDR_BAND && address < ADDR_BAND + 16'h40) begin
        case (int'(address[3:0]))
          OFFSET_CHANNEL: return 32'h0000_0007;
          OFFSET_THRESHOLD: return 32'h0001_FFFF;
          OFFSET_DOP_BASE, OFFSET_DOP_STEP, OFFSET_CODE_STEP, OFFSET_CODE_PHASE: return 32'hFFFF_FFFF;
          OFFSET_CODE_INIT: return 32'h0FFF_FFFF;
          OFFSET_SHIFT: return 32'h0000_000F;
          default: return 32'h0000_0000;
        endcase
      end
      return 32'h0000_0000;
    endfunction

    function logic [31:0] register_readback(input logic [15:0] address, input logic [31:0] value);
      logic [31:0] masked;
      masked = value & register_mask(address);
      if (address == ADDR_N_SUM && masked == 0) return 32'h1;
      return masked;
    endfunction

    function logic [31:0] pattern(input logic [15:0] address, input int pass);
      logic [31:0] value;
      value = 32'h9E37_79B9 * (32'(address) + 32'h1) + 32'h7F4A_7C15;
      return pass == 0 ? value : ~value;
    endfunction

    task expect_link_errors(input int crc_errors, input int format_errors, input int drops);
      logic [31:0] value;
      logic [31:0] expected;
      expected = {8'h00, 8'(drops > 255 ? 255 : drops), 8'(format_errors > 255 ? 255 : format_errors),
                  8'(crc_errors > 255 ? 255 : crc_errors)};
      reg_read1(ADDR_LINK_ERRORS, value);
      if (value != expected) begin
        fail($sformatf("LINK_ERRORS reads %08h, expected %08h (crc %0d, format %0d, dropped %0d)", value,
                       expected, crc_errors, format_errors, drops));
      end
    endtask

    task read_lags();
      logic [31:0] value;
      for (int band = 0; band < 4; band++) begin
        reg_read1(band_addr(band, OFFSET_LAGS), value);
        if (value[31:8] != 0 || value == 0 || value > 64) begin
          fail($sformatf("LAGS of band %0d reads %08h", band, value));
        end
        if (band == 0) begin
          lags = int'(value[7:0]);
        end else if (int'(value[7:0]) != lags) begin
          fail($sformatf("LAGS of band %0d reads %0d, band 0 has %0d", band, value[7:0], lags));
        end
      end
    endtask

    // held maps
    task map_read(input int band, output logic [31:0] status, output logic [31:0] cells[$],
                            output Response response);
      logic [31:0] none[$];
      send_request(OP_MAP_READ, 16'(band), 16'h0000, none);
      recv_response(response);
      status = response.words.size() > 0 ? response.words[0] : 32'h0;
      cells = response.words;
      if (cells.size() > 0) void'(cells.pop_front());
    endtask

    // case files
    logic [31:0] case_params [0:15];
    logic [48:0] case_config [0:CONFIG_DEPTH-1];
    logic [32:0] expected0 [0:EXPECTED_DEPTH-1];
    logic [32:0] expected1 [0:EXPECTED_DEPTH-1];
    logic [32:0] expected2 [0:EXPECTED_DEPTH-1];
    logic [32:0] expected3 [0:EXPECTED_DEPTH-1];
    int          case_lane_words = 0;
    int          case_n_coh = 0;
    int          case_n_sum = 0;
    int          case_start_block = 0;
    int          case_summations = 0;
    int          case_lags = 0;
    int          case_config_count = 0;
    int          case_slip = 0;
    int          case_map_words = 0;
    int          case_expected_count = 0;
    logic [31:0] written [0:65535];
    bit          written_valid [0:65535];

    function logic [32:0] expected_cell(input int band, input int index);
      case (band)
        0: return expected0[index];
        1: return expected1[index];
        2: return expected2[index];
        default: return expected3[index];
      endcase
    endfunction

    task load_case(input string name);
      string folder;
      int    cells;
      folder = {"tests/cases/", name};
      for (int index = 0; index < 16; index++) case_params[index] = 32'hFFFF_FFFF;
      for (int index = 0; index < LANE_DEPTH; index++) begin
        lane_file0[index] = 9'h1FF;
        lane_file1[index] = 9'h1FF;
      end
      for (int index = 0; index < CONFIG_DEPTH; index++) case_config[index] = {1'b1, 48'h0};
      for (int index = 0; index < EXPECTED_DEPTH; index++) begin
        expected0[index] = {1'b1, 32'h0};
        expected1[index] = {1'b1, 32'h0};
        expected2[index] = {1'b1, 32'h0};
        expected3[index] = {1'b1, 32'h0};
      end

      $readmemh({folder, "/params.hex"}, case_params);
      for (int index = 0; index < 10; index++) begin
        if (case_params[index] == 32'hFFFF_FFFF) begin
          fatal($sformatf("%s/params.hex has no line %0d", folder, index));
          return;
        end
      end
      case_lane_words = int'(case_params[0]);
      case_n_coh = int'(case_params[1]);
      case_n_sum = int'(case_params[2]);
      case_start_block = int'(case_params[3]);
      case_summations = int'(case_params[4]);
      case_lags = int'(case_params[5]);
      case_config_count = int'(case_params[6]);
      case_slip = int'(case_params[7]);
      case_map_words = int'(case_params[8]);
      case_expected_count = int'(case_params[9]);
      note($sformatf("case %s: %0d lane words, N_COH %0d, N_SUM %0d, START_BLOCK %0d, SLIP %0h, %0d summations, LAGS %0d",
                     name, case_lane_words, case_n_coh, case_n_sum, case_start_block, case_slip, case_summations,
                     case_lags));
      if (case_lane_words < 1 || case_lane_words >= LANE_DEPTH || case_config_count < 1 ||
          case_config_count > CONFIG_DEPTH || case_map_words != 1 + 16 * case_lags ||
          case_expected_count * 16 * case_lags > EXPECTED_DEPTH) begin
        fatal($sformatf("%s/params.hex does not fit the bench", folder));
        return;
      end
      if (case_lane_words < 4 * (case_start_block + case_summations * case_n_sum * case_n_coh) + 2) begin
        fatal($sformatf("%s: %0d lane words cannot complete %0d summations", folder, case_lane_words,
                        case_summations));
        return;
      end

      $readmemh({folder, "/lane0.hex"}, lane_file0);
      $readmemh({folder, "/lane1.hex"}, lane_file1);
      if (lane_file0[case_lane_words - 1][8] || lane_file1[case_lane_words - 1][8] ||
          !lane_file0[case_lane_words][8] || !lane_file1[case_lane_words][8]) begin
        fatal($sformatf("%s: lane files do not hold exactly %0d words", folder, case_lane_words));
        return;
      end
      $readmemh({folder, "/config.hex"}, case_config);
      if (case_config[case_config_count - 1][48] ||
          (case_config_count < CONFIG_DEPTH && !case_config[case_config_count][48])) begin
        fatal($sformatf("%s: config.hex does not hold exactly %0d lines", folder, case_config_count));
        return;
      end
      $readmemh({folder, "/expected_b0.hex"}, expected0);
      $readmemh({folder, "/expected_b1.hex"}, expected1);
      $readmemh({folder, "/expected_b2.hex"}, expected2);
      $readmemh({folder, "/expected_b3.hex"}, expected3);
      cells = case_expected_count * 16 * case_lags;
      for (int band = 0; band < 4; band++) begin
        if (cells == 0 || expected_cell(band, cells - 1)[32] ||
            (cells < EXPECTED_DEPTH && !expected_cell(band, cells)[32])) begin
          fatal($sformatf("%s: expected_b%0d.hex does not hold exactly %0d cells", folder, band, cells));
          return;
        end
      end
      lane_from_file = 1'b1;
      lane_file_words = case_lane_words;
    endtask

    // config.hex, consecutive addresses grouped up to four words, CTRL last
    task configure_case();
      Response     response;
      logic [31:0] values[$];
      logic [15:0] address;
      logic [15:0] last_address;
      int          index [1];
      last_address = case_config[case_config_count - 1][47:32];
      if (last_address != ADDR_CTRL || (case_config[case_config_count - 1][1:0] != 2'b11)) begin
        fatal("config.hex does not end with CTRL run and lane_en");
        return;
      end
      for (int clear = 0; clear <= 16'h013F; clear++) written_valid[clear] = 1'b0;
      index[0] = 0;
      while (index[0] < case_config_count - 1) begin
        address = case_config[index[0]][47:32];
        values.delete();
        values.push_back(case_config[index[0]][31:0]);
        index[0]++;
        while (values.size() < 4 && index[0] < case_config_count - 1 &&
               case_config[index[0]][47:32] == address + 16'(values.size())) begin
          values.push_back(case_config[index[0]][31:0]);
          index[0]++;
        end
        foreach (values[word]) begin
          if (address + 16'(word) <= 16'h013F) begin
            written[address + 16'(word)] = values[word];
            written_valid[address + 16'(word)] = 1'b1;
          end
        end
        if (pending.size() == 2) recv_response(response);
        send_request(OP_WRITE, address, 16'(values.size()), values);
      end
      while (pending.size() > 0) recv_response(response);
      reg_write1(ADDR_CTRL, case_config[case_config_count - 1][31:0]);
    endtask

    // shadowed read-back of everything config.hex wrote
    task verify_config();
      logic [31:0] value;
      int          checked [1];
      checked[0] = 0;
      for (int address = 0; address <= 16'h013F; address++) begin
        if (written_valid[address] && address != int'(ADDR_CTRL)) begin
          reg_read1(16'(address), value);
          if (value != register_readback(16'(address), written[address])) begin
            fail($sformatf("register %04h reads %08h after config wrote %08h", address, value,
                           written[address]));
          end
          checked[0]++;
        end
      end
      note($sformatf("%0d configured registers read back", checked[0]));
    endtask

    task configure_basic(input int start_block, input logic [3:0] slip, input logic [31:0] control);
      logic [31:0] values[$];
      values.push_back(32'd1000);
      values.push_back(32'd1);
      values.push_back(32'(slip));
      values.push_back(32'(start_block));
      reg_write(ADDR_N_COH, values);
      reg_write1(ADDR_CTRL, control);
    endtask

    // band tracking from BAND_STATUS, MAP_CYCLES and DRAIN_CYCLES polls
    int          band_count [4];
    realtime     band_sample_time [4];
    bit          band_unread [4];
    int          band_overrun [4];
    realtime     readout_end [4];
    realtime     done_low [4][MAX_MAPS];
    realtime     done_high [4][MAX_MAPS];
    int          done_map_cycles [4][MAX_MAPS];
    int          done_drain_cycles [4][MAX_MAPS];
    int          map_cycles_max = 0;
    int          drain_cycles_max = 0;
    int          expected_map_cycles = 0;
    int          interval_samples = 0;
    logic [31:0] status_last = '0;
    int          status_waiting_seen = 0;
    logic [3:0]  status_busy_seen = 4'h0;
    bit          allow_replay_overrun = 1'b0;

    task tracking_reset();
      for (int band = 0; band < 4; band++) begin
        band_count[band] = 0;
        band_sample_time[band] = $realtime;
        band_unread[band] = 1'b0;
        band_overrun[band] = 0;
        readout_end[band] = 0.0;
      end
      status_waiting_seen = 0;
      status_busy_seen = 4'h0;
    endtask

    function void take_poll(input Response response);
      int          band;
      int          count;
      logic [31:0] status;
      if (response == null || response.words.size() == 0) return;
      if (response.address == ADDR_STATUS) begin
        status_last = response.words[0];
        status_busy_seen = status_busy_seen | status_last[11:8];
        if (verbose) note($sformatf("poll STATUS %08h", status_last));
        if (status_last[STATUS_WAITING]) begin
          status_waiting_seen++;
          if (status_last[STATUS_RECORDING]) begin
            fail($sformatf("STATUS %08h: recording while waiting for new settings", status_last));
          end
        end
        if (!allow_replay_overrun && status_last[STATUS_REPLAY_OVERRUN]) begin
          fail($sformatf("STATUS %08h: replay overrun", status_last));
        end
        return;
      end
      band = (int'(response.address) - int'(ADDR_BAND) - OFFSET_BAND_STATUS) / 16;
      if (band < 0 || band > 3 || response.words.size() != 3) begin
        fail($sformatf("poll response at %04h", response.address));
        return;
      end
      status = response.words[0];
      count = int'(status[15:0]);
      if (verbose) begin
        note($sformatf("poll band %0d: BAND_STATUS %08h MAP_CYCLES %0d DRAIN_CYCLES %0d", band, status,
                       response.words[1], response.words[2]));
      end
      if (status[28:16] != 0) begin
        fail($sformatf("BAND_STATUS of band %0d reads %08h", band, status));
      end
      if (!allow_replay_overrun && status[BAND_REPLAY_OVERRUN]) begin
        fail($sformatf("band %0d: replay overrun, BAND_STATUS %08h", band, status));
      end
      if (count < band_count[band]) begin
        fail($sformatf("band %0d: map_count went from %0d to %0d", band, band_count[band], count));
      end else if (count > band_count[band]) begin
        for (int index = band_count[band]; index < count && index < MAX_MAPS; index++) begin
          done_low[band][index] = band_sample_time[band];
          done_high[band][index] = response.start_time;
          done_map_cycles[band][index] = int'(response.words[1][15:0]);
          done_drain_cycles[band][index] = int'(response.words[2][15:0]);
          // a completion during a readout may or may not find unread still set
          if (band_unread[band]) begin
            band_overrun[band] = 1;
          end else if (done_low[band][index] < readout_end[band] && band_overrun[band] == 0) begin
            band_overrun[band] = -1;
          end
          band_unread[band] = 1'b1;
        end
        if (count - band_count[band] > 1) begin
          note($sformatf("band %0d: map_count went from %0d to %0d between polls", band, band_count[band],
                         count));
        end
        band_count[band] = count;
        if (int'(response.words[1][15:0]) > map_cycles_max) map_cycles_max = int'(response.words[1][15:0]);
        if (int'(response.words[2][15:0]) > drain_cycles_max) drain_cycles_max = int'(response.words[2][15:0]);
        if (expected_map_cycles > 0 && int'(response.words[1][15:0]) != expected_map_cycles) begin
          fail($sformatf("band %0d map %0d: MAP_CYCLES %0d, eight passes of the interval take %0d", band,
                         count - 1, response.words[1][15:0], expected_map_cycles));
        end
      end
      if (status[BAND_UNREAD] != band_unread[band]) begin
        fail($sformatf("band %0d: unread %0d, expected %0d (BAND_STATUS %08h)", band, status[BAND_UNREAD],
                       band_unread[band], status));
      end
      if (band_overrun[band] >= 0 && status[BAND_OVERRUN] != band_overrun[band][0]) begin
        fail($sformatf("band %0d: overrun %0d, expected %0d (BAND_STATUS %08h)", band, status[BAND_OVERRUN],
                       band_overrun[band], status));
      end
      band_sample_time[band] = response.request_end;
    endfunction

    task poll_bands(input bit with_status);
      Response     response;
      logic [31:0] none[$];
      for (int item = 0; item < (with_status ? 5 : 4); item++) begin
        if (pending.size() == 2) begin
          recv_response(response);
          take_poll(response);
        end
        if (item < 4) begin
          send_request(OP_READ, band_addr(item, OFFSET_BAND_STATUS), 16'd3, none);
        end else begin
          send_request(OP_READ, ADDR_STATUS, 16'd1, none);
        end
      end
      while (pending.size() > 0) begin
        recv_response(response);
        take_poll(response);
      end
    endtask

    task track_until(input int target, input realtime deadline, input bit with_status);
      int lowest;
      forever begin
        lowest = band_count[0];
        for (int band = 1; band < 4; band++) begin
          if (band_count[band] < lowest) lowest = band_count[band];
        end
        if (lowest >= target) break;
        if ($realtime > deadline) begin
          fatal($sformatf("map_count %0d %0d %0d %0d has not reached %0d", band_count[0], band_count[1],
                          band_count[2], band_count[3], target));
          return;
        end
        poll_bands(with_status);
      end
    endtask

    // a summation completes one replay and drain after its last block is ready
    function void check_done_time(input int band, input int index, input realtime ready);
      realtime work;
      realtime earliest;
      realtime latest;
      work = real'(replay_cycles(band, index) + done_drain_cycles[band][index]) * period_ns;
      earliest = ready + work - 3.0 * LANE_PERIOD;
      latest = ready + work + real'(DONE_SLACK) * period_ns;
      note($sformatf("band %0d map %0d done %0.0f to %0.0f cycles after its last block (MAP_CYCLES %0d, DRAIN_CYCLES %0d)",
                     band, index, cycles(done_low[band][index] - ready), cycles(done_high[band][index] - ready),
                     done_map_cycles[band][index], done_drain_cycles[band][index]));
      if (done_high[band][index] < earliest) begin
        fail($sformatf("band %0d map %0d seen done %0.0f cycles after its last block, previous MAP_CYCLES + DRAIN_CYCLES",
                       band, index, cycles(done_high[band][index] - ready)));
      end
      if (done_low[band][index] > latest) begin
        fail($sformatf("band %0d map %0d not done %0.0f cycles after its last block, MAP_CYCLES + DRAIN_CYCLES is %0d",
                       band, index, cycles(done_low[band][index] - ready),
                       done_map_cycles[band][index] + done_drain_cycles[band][index]));
      end
    endfunction

    // The bands dump in step, so with no readout in the banks every drain takes the same cycles.
    function void check_drains_equal(input int summations);
      for (int band = 0; band < 4; band++) begin
        for (int index = 0; index < summations && index < MAX_MAPS; index++) begin
          if (done_drain_cycles[band][index] != done_drain_cycles[0][0] ||
              done_map_cycles[band][index] != done_map_cycles[0][0]) begin
            fail($sformatf("band %0d map %0d: MAP_CYCLES %0d, DRAIN_CYCLES %0d, band 0 map 0 has %0d and %0d", band,
                           index, done_map_cycles[band][index], done_drain_cycles[band][index],
                           done_map_cycles[0][0], done_drain_cycles[0][0]));
          end
        end
      end
    endfunction

    function void check_done_spacing(input int band, input int index, input realtime spacing);
      realtime shortest;
      realtime longest;
      realtime tolerance;
      shortest = done_low[band][index] - done_high[band][index - 1];
      longest = done_high[band][index] - done_low[band][index - 1];
      tolerance = 100.0 * period_ns;
      if (shortest > spacing + tolerance || longest < spacing - tolerance) begin
        fail($sformatf("band %0d maps %0d and %0d done %0.0f to %0.0f cycles apart, expected %0.0f", band,
                       index - 1, index, cycles(shortest), cycles(longest), cycles(spacing)));
      end
    endfunction

    task check_map(input int band, input logic [31:0] status, input logic [31:0] cells[$],
                             input int expected_count, input int expected_overrun);
      int index;
      int mismatches [1];
      int base;
      if (status[15:0] != 16'(expected_count) || !status[31] || status[29:16] != 0 ||
          (expected_overrun >= 0 && status[30] != expected_overrun[0])) begin
        fail($sformatf("band %0d map status word %08h, expected unread 1, overrun %0d, map_count %0d", band,
                       status, expected_overrun, expected_count));
      end
      index = int'(status[15:0]) - 1;
      if (index < 0 || index >= case_expected_count) begin
        fail($sformatf("band %0d: no expected map for map_count %0d", band, status[15:0]));
        return;
      end
      if (cells.size() != 16 * lags) begin
        fail($sformatf("band %0d: %0d cells read, expected %0d", band, cells.size(), 16 * lags));
        return;
      end
      mismatches[0] = 0;
      base = index * 16 * lags;
      foreach (cells[item]) begin
        if ({1'b0, cells[item]} != expected_cell(band, base + item)) begin
          if (mismatches[0] < 8) begin
            fail($sformatf("band %0d map %0d bin %0d lag %0d: %08h, expected %08h", band, index, item / lags,
                           item % lags, cells[item], expected_cell(band, base + item)[31:0]));
          end
          mismatches[0]++;
        end
      end
      if (mismatches[0] > 0) begin
        fail($sformatf("band %0d map %0d: %0d of %0d cells differ", band, index, mismatches[0], cells.size()));
      end else begin
        note($sformatf("band %0d map %0d: %0d cells match", band, index, cells.size()));
      end
    endtask

    task read_and_check_map(input int band, input int expected_count, input int expected_overrun,
                                      output Response response);
      logic [31:0] status;
      logic [31:0] cells[$];
      map_read(band, status, cells, response);
      check_map(band, status, cells, expected_count, expected_overrun);
      band_unread[band] = 1'b0;
      readout_end[band] = response.end_time;
    endtask

    task start_case_lanes();
      lanes_start(0);
      note($sformatf("lanes started, %0d words each", case_lane_words));
    endtask

    // resets
    task power_on_reset();
      vif.core_rst_n = 1'b0;
      vif.host_rst_n = 1'b0;
      vif.adc_rst0_n = 1'b0;
      vif.adc_rst1_n = 1'b0;
      lanes_start(0);
      #(310.3);
      vif.core_rst_n = 1'b1;
      vif.host_rst_n = 1'b1;
      vif.adc_rst0_n = 1'b1;
      vif.adc_rst1_n = 1'b1;
      #(20.0 * LANE_PERIOD);
      lanes_stop(0);
      host_idle(8);
      monitor_enable = 1'b1;
      host_idle(8);
    endtask

    task crc_self_test();
      logic [15:0] crc;
      string       text;
      text = "123456789";
      crc = 16'hFFFF;
      for (int index = 0; index < text.len(); index++) begin
        crc = crc_update(crc, text[index][7:4]);
        crc = crc_update(crc, text[index][3:0]);
      end
      if (crc != 16'h29B1) begin
        fatal($sformatf("crc of the check string is %04h, expected 29b1", crc));
      end
    endtask

    // tests

    task test_workload();
      logic [31:0] values[$];
      Response     response;
      int          last_block;
      realtime     spacing;
      realtime     lanes_end;

      load_case("workload");
      read_lags();
      if (lags != case_lags) fatal($sformatf("design has LAGS %0d, case made for %0d", lags, case_lags));
      configure_case();
      tracking_reset();
      expected_map_cycles = eight_passes(case_n_coh);
      interval_samples = case_n_coh;
      lanes_end = $realtime + real'(case_lane_words) * LANE_PERIOD;
      watchdog_limit = lanes_end + 1.2e6;
      start_case_lanes();

      // every band completes a map every interval
      track_until(case_summations, lanes_end + 2.0 * real'(case_n_coh) * BLOCK_TIME, 1'b1);
      spacing = real'(case_n_sum * case_n_coh) * BLOCK_TIME;
      for (int band = 0; band < 4; band++) begin
        for (int index = 0; index < case_summations; index++) begin
          last_block = int'(case_start_block) + int'(index + 1) * case_n_sum * case_n_coh - 1;
          check_done_time(band, index, block_ready_time(last_block));
          if (index > 0) check_done_spacing(band, index, spacing);
        end
      end
      check_drains_equal(case_summations);

      // nothing completes once the lanes stop
      while ($realtime < lanes_end + 10000.0) host_idle(25);
      poll_bands(1'b1);
      for (int band = 0; band < 4; band++) begin
        if (band_count[band] != case_summations) begin
          fail($sformatf("band %0d: map_count %0d after the lanes stopped, expected %0d", band, band_count[band],
                         case_summations));
        end
      end
      if (status_last[STATUS_WAITING] || status_last[11:8] != 0) begin
        fail($sformatf("STATUS %08h after the last map: waiting or busy", status_last));
      end
      if (status_busy_seen != 4'hF) begin
        fail($sformatf("STATUS.busy never showed a replay in every partition (seen %h)", status_busy_seen));
      end
      reg_expect(ADDR_DISCARDED, 32'h0);

      // throughput figures
      for (int band = 0; band < 4; band++) begin
        reg_read(band_addr(band, OFFSET_MAP_CYCLES), 2, values);
        if (values[0] != 32'(done_map_cycles[0][0]) || values[1] != 32'(done_drain_cycles[0][0])) begin
          fail($sformatf("band %0d: MAP_CYCLES %0d, DRAIN_CYCLES %0d after the lanes stopped, band 0 had %0d and %0d",
                         band, values[0], values[1], done_map_cycles[0][0], done_drain_cycles[0][0]));
        end

        // with no readout in the banks, 2 LAGS results at one every two cycles and the squarer stages
        if (int'(values[1]) < 4 * lags || int'(values[1]) > 4 * lags + 12) begin
          fail($sformatf("band %0d: DRAIN_CYCLES %0d, an uncontended drain takes %0d to %0d", band, values[1],
                         4 * lags, 4 * lags + 12));
        end
        if (int'(values[0][15:0]) > map_cycles_max) map_cycles_max = int'(values[0][15:0]);
        if (int'(values[1][15:0]) > drain_cycles_max) drain_cycles_max = int'(values[1][15:0]);
      end
      $display("FIGURE map_cycles %0d", map_cycles_max);
      $display("FIGURE drain_cycles %0d", drain_cycles_max);
      if (map_cycles_max > 8000) begin
        fail($sformatf("map_cycles %0d exceeds 8000", map_cycles_max));
      end
      if (map_cycles_max < eight_passes(case_n_coh)) begin
        fail($sformatf("map_cycles %0d is below the %0d accumulates of eight passes", map_cycles_max,
                       eight_passes(case_n_coh)));
      end
      if (drain_cycles_max > 8 * lags) begin
        fail($sformatf("drain_cycles %0d exceeds %0d", drain_cycles_max, 8 * lags));
      end

      // held maps
      for (int band = 0; band < 4; band++) begin
        read_and_check_map(band, case_summations, band_overrun[band], response);
      end
      poll_bands(1'b1);
      expect_link_errors(0, 0, 0);
    endtask

    task test_contention();
      Response response;
      realtime readout_start;
      realtime readout_stop;
      realtime lanes_end;
      realtime ready;
      realtime work;
      int      last_block;
      bit      met_dump;

      load_case("contention");
      read_lags();
      if (lags != case_lags) fatal($sformatf("design has LAGS %0d, case made for %0d", lags, case_lags));
      if (case_summations < 2) fatal("contention case needs two summations");
      configure_case();
      verify_config();
      tracking_reset();
      expected_map_cycles = eight_passes(case_n_coh);
      interval_samples = case_n_coh;
      lanes_end = $realtime + real'(case_lane_words) * LANE_PERIOD;
      watchdog_limit = lanes_end + 1.4e6;
      start_case_lanes();

      // readouts against the dumps of summation 0, which has no held map yet
      read_and_check_link_map(3);
      read_and_check_link_map(2);

      track_until(1, lanes_end, 1'b0);
      last_block = int'(case_start_block) + int'(case_n_sum * case_n_coh) - 1;
      for (int band = 0; band < 4; band++) check_done_time(band, 0, block_ready_time(last_block));

      // held map of summation 0 while summation 1 dumps
      read_and_check_map(0, 1, band_overrun[0], response);
      readout_start = response.request_end;
      readout_stop = response.end_time;
      met_dump = 1'b0;
      work = real'(done_map_cycles[0][0] + done_drain_cycles[0][0]) * period_ns;
      for (int interval = 0; interval < case_n_sum; interval++) begin
        ready = block_ready_time(last_block + int'((interval + 1) * case_n_coh));
        if (ready < readout_stop && ready + work > readout_start) met_dump = 1'b1;
      end
      if (!met_dump) begin
        fail("the map readout did not overlap a dump of the next summation");
      end else begin
        note($sformatf("map readout from %0.0f to %0.0f ns overlaps the dumps of summation 1", readout_start,
                       readout_stop));
      end
      read_and_check_map(1, 1, band_overrun[1], response);
      poll_bands(1'b0);

      track_until(2, lanes_end + 2.0 * real'(case_n_coh) * BLOCK_TIME, 1'b0);
      last_block = int'(case_start_block) + int'(2 * case_n_sum * case_n_coh) - 1;
      for (int band = 0; band < 4; band++) begin
        check_done_time(band, 1, block_ready_time(last_block));
        check_done_spacing(band, 1, real'(case_n_sum * case_n_coh) * BLOCK_TIME);
      end

      // summation 1 in the other bands
      for (int band = 1; band < 4; band++) begin
        read_and_check_map(band, 2, band_overrun[band], response);
      end
      poll_bands(1'b1);
      expect_link_errors(0, 0, 0);
    endtask

    task test_saturation();
      Response     response;
      realtime     lanes_end;
      int          last_block;
      int          saturated [1];
      logic [31:0] shift;

      load_case("saturation");
      read_lags();
      if (lags != case_lags) fatal($sformatf("design has LAGS %0d, case made for %0d", lags, case_lags));
      saturated[0] = 0;
      for (int band = 0; band < 4; band++) begin
        for (int item = 0; item < 16 * lags; item++) begin
          if (expected_cell(band, (case_summations - 1) * 16 * lags + item) == {1'b0, 32'hFFFF_FFFF}) saturated[0]++;
        end
      end
      if (saturated[0] == 0) fatal("saturation case has no saturated cell");
      note($sformatf("%0d expected cells are saturated", saturated[0]));
      configure_case();
      tracking_reset();
      expected_map_cycles = eight_passes(case_n_coh);
      interval_samples = case_n_coh;
      lanes_end = $realtime + real'(case_lane_words) * LANE_PERIOD;
      watchdog_limit = lanes_end + 1.5 * real'(8 * case_n_coh) * period_ns + 8.0e5;
      start_case_lanes();

      // SHIFT written in the last interval is shadowed, so the map still takes the case's
      last_block = int'(case_start_block) + int'(case_summations * case_n_sum * case_n_coh) - int'(case_n_coh / 2);
      while ($realtime < block_ready_time(last_block)) host_idle(25);
      for (int band = 0; band < 4; band++) begin
        reg_read1(band_addr(band, OFFSET_SHIFT), shift);
        reg_write1(band_addr(band, OFFSET_SHIFT), shift ^ 32'h1);
      end

      track_until(case_summations, lanes_end + 1.5 * real'(8 * case_n_coh) * period_ns + 1.0e5, 1'b1);
      for (int index = 0; index < case_summations; index++) begin
        last_block = int'(case_start_block) + int'((index + 1) * case_n_sum * case_n_coh) - 1;
        for (int band = 0; band < 4; band++) check_done_time(band, index, block_ready_time(last_block));
      end
      check_drains_equal(case_summations);
      for (int band = 0; band < 4; band++) begin
        read_and_check_map(band, case_summations, band_overrun[band], response);
      end
      expect_link_errors(0, 0, 0);
    endtask

    task test_ncoh_change();
      Response     response;
      logic [31:0] value;
      logic [31:0] values[$];
      realtime     lanes_end;
      int          last_block;
      int          discarded;
      int          first_n_coh;

      load_case("ncoh_change");
      read_lags();
      if (lags != case_lags) fatal($sformatf("design has LAGS %0d, case made for %0d", lags, case_lags));
      first_n_coh = case_n_coh;
      if (first_n_coh == 1000 || case_n_sum != 1) fatal("ncoh_change case must start with another N_COH");
      configure_case();
      tracking_reset();
      expected_map_cycles = eight_passes(first_n_coh);
      interval_samples = first_n_coh;
      lanes_end = $realtime + real'(case_lane_words) * LANE_PERIOD;
      watchdog_limit = lanes_end + 0.8e6;
      start_case_lanes();

      // new coherent length in the middle of summation 0
      while ($realtime < block_ready_time(int'(case_start_block + first_n_coh / 2))) host_idle(25);
      reg_write1(ADDR_N_COH, 32'd1000);
      reg_expect(ADDR_N_COH, 32'd1000);
      track_until(1, lanes_end, 1'b1);
      last_block = int'(case_start_block + first_n_coh) - 1;
      for (int band = 0; band < 4; band++) check_done_time(band, 0, block_ready_time(last_block));
      if (status_waiting_seen == 0) begin
        fail("STATUS.waiting never seen while summation 0 replayed after the N_COH write");
      end

      // summation 0 is held until summation 2 dumps
      read_and_check_map(0, 1, band_overrun[0], response);
      poll_bands(1'b1);

      expected_map_cycles = 8000;
      interval_samples = 1000;
      track_until(3, lanes_end + 4.0e5, 1'b1);
      reg_read1(ADDR_DISCARDED, value);
      discarded = int'(value);
      note($sformatf("DISCARDED %0d blocks", discarded));
      if (discarded == 0) fail("DISCARDED is 0 after a stop for new settings");
      for (int index = 1; index < 3; index++) begin
        last_block = int'(case_start_block + first_n_coh) + discarded + int'(index * 1000) - 1;
        for (int band = 0; band < 4; band++) begin
          check_done_time(band, index, block_ready_time(last_block));
          if (index == 2) check_done_spacing(band, index, 1000.0 * BLOCK_TIME);
        end
      end
      poll_bands(1'b1);
      if (status_last[STATUS_WAITING] || status_last[STATUS_REPLAY_OVERRUN]) begin
        fail($sformatf("STATUS %08h after summation 2: waiting or replay overrun", status_last));
      end
      for (int band = 0; band < 4; band++) begin
        reg_read(band_addr(band, OFFSET_BAND_STATUS), 2, values);
        if (values[0][BAND_REPLAY_OVERRUN] || values[1] != 32'd8000) begin
          fail($sformatf("band %0d: BAND_STATUS %08h, MAP_CYCLES %0d, expected no replay overrun and 8000", band,
                         values[0], values[1]));
        end
      end
      expect_link_errors(0, 0, 0);
    endtask

    // every read-write register against the last value written
    task check_read_write(input string when);
      logic [31:0] values[$];
      logic [15:0] address;
      logic [15:0] starts[$];
      starts = '{ADDR_CTRL, ADDR_N_SUM, ADDR_COEF, ADDR_COEF + 16'd4, ADDR_COEF + 16'd8, ADDR_COEF + 16'd12};
      for (int band = 0; band < 4; band++) begin
        starts.push_back(band_addr(band, 0));
        starts.push_back(band_addr(band, 4));
      end
      foreach (starts[group]) begin
        reg_read(starts[group], 4, values);
        for (int word = 0; word < 4; word++) begin
          address = starts[group] + 16'(word);
          if (register_mask(address) != 0 && values[word] != register_readback(address, written[address])) begin
            fail($sformatf("register %04h reads %08h %s, last written %08h", address, values[word], when,
                           written[address]));
          end
        end
      end
    endtask

    function void check_latency(input Response response);
      real latency;
      latency = (response.start_time - response.request_end) / HOST_PERIOD;
      note($sformatf("read on an idle link answered %0.1f host cycles after the request", latency));
      if (latency < ANSWER_MIN - 0.01 || latency > ANSWER_MAX + 0.01) begin
        fail($sformatf("read on an idle link answered %0.1f host cycles after the request, expected %0.1f to %0.1f",
                       latency, ANSWER_MIN, ANSWER_MAX));
      end
    endfunction

    task test_registers();
      logic [31:0] values[$];
      logic [31:0] previous[$];
      logic [15:0] address;
      logic [15:0] read_only[$];
      int          lengths[$];
      int          index [1];
      logic [15:0] unmapped[$];
      logic [3:0]  stream[$];
      logic [31:0] none[$];
      Response     response;

      // identity and reset values
      reg_expect(ADDR_ID, CHIP_ID);

      // Anything queued ahead of a read on an idle link shows as a later start code. The idle gaps
      // move the request against the core clock.
      for (int item = 0; item < 4; item++) begin
        host_idle(40 + 3 * item);
        send_request(OP_READ, ADDR_ID, 16'd1, none);
        recv_response(response);
        check_latency(response);
      end
      reg_expect(ADDR_CTRL, 32'h0);
      reg_expect(ADDR_N_COH, 32'd1000);
      reg_expect(ADDR_N_SUM, 32'd1);
      reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0F0B);
      reg_read(ADDR_LANE0_ERRORS, 3, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
        fail($sformatf("ramp counters %0d %0d %0d after reset", values[0], values[1], values[2]));
      end
      reg_read(ADDR_LINK_ERRORS, 2, values);
      if (values[0] != 0 || values[1] != 0) begin
        fail($sformatf("LINK_ERRORS %08h and DISCARDED %08h after reset", values[0], values[1]));
      end
      for (int band = 0; band < 4; band++) begin
        reg_expect(band_addr(band, OFFSET_CODE_INIT), CODE_INIT_RESET);
        reg_expect(band_addr(band, OFFSET_BAND_STATUS), 32'h0);
      end
      read_lags();

      // every read-write register with a pattern and then its complement
      for (int pass = 0; pass < 2; pass++) begin
        values.delete();
        values.push_back(pass == 0 ? 32'hABCD_C000 | 32'd10000 : 32'h5432_0000 | 32'd5461);
        values.push_back(pass == 0 ? 32'hFFFF_5555 : 32'h0000_AAAA);
        values.push_back(pattern(ADDR_SLIP, pass));
        values.push_back(pattern(ADDR_START_BLOCK, pass));
        for (int word = 0; word < 4; word++) written[ADDR_N_COH + 16'(word)] = values[word];
        reg_write(ADDR_N_COH, values);
        for (int group = 0; group < 4; group++) begin
          values.delete();
          for (int word = 0; word < 4; word++) begin
            address = ADDR_COEF + 16'(4 * group + word);
            values.push_back(pattern(address, pass));
            written[address] = values[word];
          end
          reg_write(ADDR_COEF + 16'(4 * group), values);
        end
        for (int band = 0; band < 4; band++) begin
          for (int group = 0; group < 2; group++) begin
            values.delete();
            for (int word = 0; word < 4; word++) begin
              address = band_addr(band, 4 * group + word);
              values.push_back(pattern(address, pass));
              written[address] = values[word];
            end
            reg_write(band_addr(band, 4 * group), values);
          end
        end
        written[ADDR_CTRL] = pass == 0 ? 32'hFFFF_FFF6 : 32'h0000_0009;
        reg_write1(ADDR_CTRL, written[ADDR_CTRL]);

        check_read_write($sformatf("after pass %0d", pass));
      end
      reg_write1(ADDR_CTRL, 32'h0);
      written[ADDR_CTRL] = 32'h0;

      // N_SUM of 0 reads as 1
      reg_write1(ADDR_N_SUM, 32'h0);
      reg_expect(ADDR_N_SUM, 32'h1);
      reg_write1(ADDR_N_SUM, 32'h0001_0000);
      reg_expect(ADDR_N_SUM, 32'h1);
      reg_write1(ADDR_N_SUM, 32'h0000_FFFF);
      reg_expect(ADDR_N_SUM, 32'h0000_FFFF);
      written[ADDR_N_SUM] = 32'h0000_FFFF;
      reg_write1(ADDR_N_COH, 32'd6826);
      reg_expect(ADDR_N_COH, 32'd6826);
      written[ADDR_N_COH] = 32'd6826;

      // read-only registers ignore writes, one burst per group
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_LANE0_ERRORS, ADDR_LINK_ERRORS, band_addr(0, OFFSET_BAND_STATUS),
                    band_addr(1, OFFSET_BAND_STATUS), band_addr(2, OFFSET_BAND_STATUS), band_addr(3, OFFSET_BAND_STATUS)};
      lengths = '{1, 1, 4, 2, 4, 4, 4, 4};
      previous.delete();
      foreach (read_only[group]) begin
        reg_read(read_only[group], lengths[group], values);
        foreach (values[word]) previous.push_back(values[word]);
      end
      foreach (read_only[group]) begin
        values.delete();
        for (int word = 0; word < lengths[group]; word++) values.push_back(32'hFFFF_FFFF);
        reg_write(read_only[group], values);
      end
      reg_write1(ADDR_LANE_DROPS, 32'hFFFF_FFFF);
      reg_write1(band_addr(2, OFFSET_LAGS), 32'h0000_0000);
      index[0] = 0;
      foreach (read_only[group]) begin
        reg_read(read_only[group], lengths[group], values);
        foreach (values[word]) begin
          if (values[word] != previous[index[0]]) begin
            fail($sformatf("read-only %04h reads %08h after a write, %08h before", read_only[group] + 16'(word),
                           values[word], previous[index[0]]));
          end
          index[0]++;
        end
      end
      if (previous[0] != CHIP_ID) fail($sformatf("ID reads %08h", previous[0]));

      // unmapped addresses read 0 and ignore writes
      unmapped = '{16'h000D, 16'h000F, 16'h0020, 16'h00FF, 16'h010C, 16'h013F, 16'h0140, 16'h0200, 16'h1001,
                   16'h1103, 16'h8000, 16'hFFFF};
      foreach (unmapped[item]) begin
        reg_expect(unmapped[item], 32'h0);
        reg_write1(unmapped[item], 32'hFFFF_FFFF);
        reg_expect(unmapped[item], 32'h0);
      end

      // nothing aliased onto a real register
      check_read_write("after the unmapped writes");

      // bursts of one to four words across register kinds
      values.delete();
      values.push_back(32'h0102_0304);
      values.push_back(32'hFFFF_FFFF);
      reg_write(16'h001F, values);
      written[16'h001F] = 32'h0102_0304;
      reg_read(16'h001E, 4, values);
      if (values[0] != written[16'h001E] || values[1] != 32'h0102_0304 || values[2] != 0 || values[3] != 0) begin
        fail($sformatf("burst at 001e reads %08h %08h %08h %08h", values[0], values[1], values[2], values[3]));
      end
      reg_read(ADDR_ID, 4, values);
      if (values[0] != CHIP_ID || values[1] != 0 || values[3] != written[ADDR_N_COH]) begin
        fail($sformatf("burst at 0000 reads %08h %08h %08h %08h", values[0], values[1], values[2], values[3]));
      end
      reg_read(16'h00FE, 4, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != register_readback(16'h0100, written[16'h0100]) ||
          values[3] != register_readback(16'h0101, written[16'h0101])) begin
        fail($sformatf("burst at 00fe reads %08h %08h %08h %08h", values[0], values[1], values[2], values[3]));
      end
      reg_read(band_addr(3, OFFSET_MAP_CYCLES), 4, values);
      if (values[2] != 32'(lags) || values[3] != 0) begin
        fail($sformatf("burst at %04h reads %08h %08h %08h %08h", band_addr(3, OFFSET_MAP_CYCLES), values[0],
                       values[1], values[2], values[3]));
      end
      values.delete();
      for (int word = 0; word < 3; word++) values.push_back(pattern(16'h0114 + 16'(word), 2));
      reg_write(16'h0114, values);
      for (int word = 0; word < 3; word++) written[16'h0114 + 16'(word)] = values[word];
      reg_read(16'h0113, 4, values);
      for (int word = 0; word < 4; word++) begin
        address = 16'h0113 + 16'(word);
        if (values[word] != register_readback(address, written[address])) begin
          fail($sformatf("burst at 0113 word %0d reads %08h, expected %08h", word, values[word],
                         register_readback(address, written[address])));
        end
      end
      values.delete();
      for (int word = 0; word < 4; word++) values.push_back(32'hFFFF_FFFF);
      reg_write(band_addr(1, OFFSET_DRAIN_CYCLES), values);
      reg_read(band_addr(1, OFFSET_DRAIN_CYCLES), 4, values);
      if (values[1] != 32'(lags) || values[2] != 0 || values[3] != 0) begin
        fail($sformatf("read-only and unmapped burst at %04h reads %08h %08h %08h %08h",
                       band_addr(1, OFFSET_DRAIN_CYCLES), values[0], values[1], values[2], values[3]));
      end
      reg_read(ADDR_LANE_DROPS, 3, values);
      if (values[1] != 0 || values[2] != 0) begin
        fail($sformatf("burst at 000a reads %08h %08h %08h", values[0], values[1], values[2]));
      end

      // a write and a read of the same register in one stream
      values.delete();
      values.push_back(32'h5A5A_0FF0);
      stream.delete();
      build_packet(stream, OP_WRITE, 16'h0012, 16'd1, values, 16'h0000);
      build_packet(stream, OP_READ, 16'h0012, 16'd1, none, 16'h0000);
      host_send(stream);
      add_pending(OP_WRITE, 16'h0012, 16'd1);
      add_pending(OP_READ, 16'h0012, 16'd1);
      recv_response(response);
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != 32'h5A5A_0FF0) begin
        fail("a read that follows a write in the same stream does not see the written value");
      end

      // two four-word reads with no idle nibble between them
      stream.delete();
      build_packet(stream, OP_READ, band_addr(1, 2), 16'd4, none, 16'h0000);
      build_packet(stream, OP_READ, band_addr(2, 4), 16'd4, none, 16'h0000);
      host_send(stream);
      add_pending(OP_READ, band_addr(1, 2), 16'd4);
      add_pending(OP_READ, band_addr(2, 4), 16'd4);
      for (int item = 0; item < 2; item++) begin
        recv_response(response);
        for (int word = 0; word < 4; word++) begin
          address = (item == 0 ? band_addr(1, 2) : band_addr(2, 4)) + 16'(word);
          if (response.words.size() != 4 || response.words[word] != register_readback(address, written[address])) begin
            fail($sformatf("back-to-back read of %04h returned %08h, expected %08h", address,
                           response.words.size() == 4 ? response.words[word] : 32'h0,
                           register_readback(address, written[address])));
          end
        end
      end

      expect_link_errors(0, 0, 0);
      if (stray_nibbles != 0) fail("stray nibbles on host_tx_data");

      replay_overrun();
      top_scan_chains();
    endtask

    // A write to COEF 0 of more than four words. With an offset of zero or more its payload
    // holds a good one-word write of the value to COEF 8 from that nibble on, else random
    // nibbles. The last word of an eight-word write reads as a header of a one-word write to
    // COEF 8, to catch a parse count that wraps.
    function void build_long_write(ref logic [3:0] stream[$], input logic [15:0] length, input int offset,
                                             input logic [31:0] value);
      logic [3:0]  inner[$];
      logic [3:0]  nibbles[$];
      logic [31:0] values[$];
      logic [31:0] words[$];
      for (int index = 0; index < 8 * int'(length); index++) nibbles.push_back(4'($urandom_range(0, 15)));
      if (offset >= 0) begin
        values.push_back(value);
        build_packet(inner, OP_WRITE, 16'h0018, 16'd1, values, 16'h0000);
        foreach (inner[index]) nibbles[offset + index] = inner[index];
      end
      for (int word = 0; word < int'(length); word++) begin
        words.push_back('0);
        for (int index = 0; index < 8; index++) words[word] = {words[word][27:0], nibbles[8 * word + index]};
      end
      if (length == 16'd8) words[7] = 32'h0018_0001;
      build_packet(stream, OP_WRITE, 16'h0010, length, words, 16'h0000);
    endfunction

    task test_link_errors();
      logic [31:0] coef [16];
      logic [31:0] values[$];
      logic [31:0] none[$];
      logic [3:0]  stream[$];
      logic [3:0]  extra_stream[$];
      logic [15:0] crc;
      logic [15:0] extra_address[$];
      logic [3:0]  bad_opcodes[$];
      Response     response;
      int          count [5];
      int          first_length;
      int          length;

      // crc, format and dropped requests, then the answers beyond two outstanding
      count = '{0, 0, 0, 0, 0};
      for (int group = 0; group < 4; group++) begin
        values.delete();
        for (int word = 0; word < 4; word++) begin
          coef[4 * group + word] = pattern(ADDR_COEF + 16'(4 * group + word), 0);
          values.push_back(coef[4 * group + word]);
        end
        reg_write(ADDR_COEF + 16'(4 * group), values);
      end
      expect_link_errors(0, 0, 0);

      // bad crc: no response, no effect, counted
      values.delete();
      values.push_back(32'h1111_1111);
      send_unanswered(OP_WRITE, 16'h0010, 16'd1, values, 16'h8000);
      send_unanswered(OP_READ, 16'h0010, 16'd1, none, 16'h0001);
      send_unanswered(OP_MAP_READ, 16'h0000, 16'd0, none, 16'h0100);
      stream.delete();
      build_packet(stream, OP_WRITE, 16'h0011, 16'd1, values, 16'h0000);
      stream[15] = stream[15] ^ 4'h4;
      host_send(stream);
      count[0] += 4;
      expect_silence(100);
      reg_expect(16'h0010, coef[0]);
      reg_expect(16'h0011, coef[1]);
      expect_link_errors(count[0], count[1], count[2]);

      // unknown opcodes and lengths out of range: no response, counted as format
      bad_opcodes = '{4'h0, 4'h4, 4'h5, 4'h9, 4'hA, 4'hF};
      foreach (bad_opcodes[index]) begin
        send_unanswered(bad_opcodes[index], 16'h0001, 16'd0, none, 16'h0000);
        count[1]++;
      end
      send_unanswered(OP_READ, 16'h0010, 16'd0, none, 16'h0000);
      send_unanswered(OP_READ, 16'h0010, 16'd5, none, 16'h0000);
      send_unanswered(OP_READ, 16'h0010, 16'h8001, none, 16'h0000);
      send_unanswered(OP_WRITE, 16'h0010, 16'd0, none, 16'h0000);
      count[1] += 4;
      expect_silence(100);
      expect_link_errors(count[0], count[1], count[2]);

      // writes longer than four words are taken whole, with a packet or random data inside
      stream.delete();
      first_length = $urandom_range(5, 7);
      for (int index = 0; index < 3; index++) begin
        length = 5 + (first_length - 5 + index) % 3;
        build_long_write(stream, 16'(length), $urandom_range(3, 8 * length - 23), 32'h0BAD_0000 + 32'(index));
      end
      build_long_write(stream, 16'd8, -1, 32'h0);
      build_long_write(stream, 16'h0100 + 16'($urandom_range(0, 15)), -1, 32'h0);
      build_packet(stream, OP_READ, 16'h0018, 16'd1, none, 16'h0000);
      host_send(stream);
      count[1] += 5;
      add_pending(OP_READ, 16'h0018, 16'd1);
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != coef[8]) begin
        fail("COEF 8 changed by a packet inside the payload of a long write");
      end
      expect_silence(50);
      reg_expect(16'h0010, coef[0]);
      expect_link_errors(count[0], count[1], count[2]);

      // reads and map reads with a bad length carry no payload
      stream.delete();
      build_packet(stream, OP_READ, 16'h0010, 16'd6, none, 16'h0000);
      build_packet(stream, OP_MAP_READ, 16'h0001, 16'd2, none, 16'h0000);
      build_packet(stream, OP_READ, 16'h0018, 16'h8001, none, 16'h0000);
      build_packet(stream, OP_READ, ADDR_ID, 16'd1, none, 16'h0000);
      host_send(stream);
      count[1] += 3;
      add_pending(OP_READ, ADDR_ID, 16'd1);
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != CHIP_ID) begin
        fail("read behind reads with a bad length does not return ID");
      end
      expect_link_errors(count[0], count[1], count[2]);

      // a cut packet absorbs the idle nibbles that follow and fails its crc
      values.delete();
      for (int word = 0; word < 4; word++) values.push_back(32'hC0DE_0000 + 32'(word));
      forever begin
        stream.delete();
        build_packet(stream, OP_WRITE, 16'h0014, 16'd4, values, 16'h0000);
        crc = 16'hFFFF;
        for (int index = 2; index < 43; index++) crc = crc_update(crc, index < 27 ? stream[index] : 4'h0);
        if (crc != 16'h0000) break;
        values[0] = values[0] + 1;
      end
      stream = stream[0:26];
      host_send(stream);
      host_idle(64);
      count[0]++;
      reg_read(16'h0014, 4, values);
      for (int word = 0; word < 4; word++) begin
        if (values[word] != coef[4 + word]) begin
          fail($sformatf("COEF %0d reads %08h after a cut write, expected %08h", 4 + word, values[word],
                         coef[4 + word]));
        end
      end
      expect_link_errors(count[0], count[1], count[2]);

      // packets with no idle nibble between them
      values.delete();
      values.push_back(32'h2468_ACE0);
      values.push_back(32'h1357_9BDF);
      stream.delete();
      build_packet(stream, OP_WRITE, 16'h0018, 16'd2, values, 16'h0000);
      build_packet(stream, OP_READ, 16'h0018, 16'd2, none, 16'h0000);
      host_send(stream);
      add_pending(OP_WRITE, 16'h0018, 16'd2);
      add_pending(OP_READ, 16'h0018, 16'd2);
      recv_response(response);
      recv_response(response);
      if (response.words.size() != 2 || response.words[0] != values[0] || response.words[1] != values[1]) begin
        fail("back-to-back write and read: the read does not return the written words");
      end
      coef[8] = values[0];
      coef[9] = values[1];
      stream.delete();
      build_packet(stream, OP_READ, 16'h0010, 16'd1, none, 16'h0400);
      build_packet(stream, OP_READ, 16'h0000, 16'd1, none, 16'h0000);
      build_packet(stream, OP_READ, 16'h0001, 16'd1, none, 16'h0000);
      host_send(stream);
      count[0]++;
      add_pending(OP_READ, 16'h0000, 16'd1);
      add_pending(OP_READ, 16'h0001, 16'd1);
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != CHIP_ID) begin
        fail("back-to-back read after a bad packet does not return ID");
      end
      recv_response(response);
      expect_link_errors(count[0], count[1], count[2]);

      // requests beyond the two outstanding during a long map reply
      read_lags();
      send_request(OP_MAP_READ, 16'h0002, 16'd0, none);
      send_request(OP_READ, 16'h0010, 16'd1, none);
      wait_map_reply(8);
      extra_address.delete();
      for (int extra = 0; extra < 6; extra++) begin
        extra_address.push_back(16'h0011 + 16'(extra));
        extra_stream.delete();
        build_packet(extra_stream, OP_READ, extra_address[extra], 16'd1, none, 16'h0000);
        host_send(extra_stream);
      end
      recv_response(response);
      if (response.words.size() != 1 + 16 * lags) fail("map reply length");
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != coef[0]) fail("second request answered wrongly");
      host_idle(600);
      count[3] = 0;
      count[4] = 0;
      while (response_queue.size() > 0) begin
        response = response_queue.pop_front();
        while (count[4] < 6 && response.address != extra_address[count[4]]) count[4]++;
        if (count[4] >= 6 || response.opcode != OP_READ_DATA || !response.crc_ok() ||
            response.words.size() != 1 || response.words[0] != coef[1 + count[4]]) begin
          fail($sformatf("response %h %04h to a request beyond two is out of order or wrong", response.opcode,
                         response.address));
        end
        count[3]++;
        count[4]++;
      end
      count[2] += 6 - count[3];
      note($sformatf("of six requests beyond two outstanding, %0d answered and %0d dropped", count[3], 6 - count[3]));
      expect_link_errors(count[0], count[1], count[2]);

      // A long write that fills the fifo behind a held read is cut and dropped. The request
      // after it is parsed whole once the fifo drains.
      send_request(OP_MAP_READ, 16'h0001, 16'd0, none);
      send_request(OP_READ, 16'h0010, 16'd1, none);
      wait_map_reply(8);
      stream.delete();
      build_packet(stream, OP_READ, 16'h0011, 16'd1, none, 16'h0000);
      build_long_write(stream, 16'd8, -1, 32'h0);
      host_send(stream);
      add_pending(OP_READ, 16'h0011, 16'd1);
      count[2]++;
      recv_response(response);
      recv_response(response);
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != coef[1]) fail("read held behind a map reply answered wrongly");
      send_request(OP_READ, ADDR_ID, 16'd1, none);
      recv_response(response, 500);
      if (response == null || response.words.size() != 1 || response.words[0] != CHIP_ID) begin
        fail("read after a write cut by a full fifo does not return ID");
      end
      reg_expect(16'h0010, coef[0]);
      expect_link_errors(count[0], count[1], count[2]);

      // the crc counter saturates
      stream.delete();
      for (int packet = 0; packet < 260; packet++) build_packet(stream, OP_READ, 16'(packet), 16'd1, none, 16'h0010);
      host_send(stream);
      count[0] += 260;
      expect_silence(50);
      expect_link_errors(count[0], count[1], count[2]);
      reg_expect(ADDR_ID, CHIP_ID);
    endtask

    task test_reset_core();
      Response     response;
      Response     answer;
      logic [31:0] values[$];
      logic [31:0] value;
      logic [3:0]  stream[$];
      logic [31:0] none[$];
      realtime     reset_time;
      int          late_nonzero [1];

      configure_basic(8, 4'h0, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK);
      tracking_reset();
      lanes_start(0);
      watchdog_limit = $realtime + 8.0e5;
      host_idle(500);
      reg_expect(ADDR_STATUS, 32'h1, 32'h1);
      read_lags();

      // core reset while a map reply is on the link
      send_request(OP_MAP_READ, 16'h0001, 16'd0, none);
      wait_map_reply(200);
      #(7.3);
      reset_time = $realtime;
      vif.core_rst_n = 1'b0;
      #(200.0);
      @(posedge vif.core_clk);
      #(1.0);
      vif.core_rst_n = 1'b1;
      note("core reset released");

      // first nibble in the first host cycle after the two synchronizer stages
      @(posedge vif.host_rx_clk);
      stream.delete();
      build_packet(stream, OP_READ, ADDR_ID, 16'd1, none, 16'h0000);
      host_send(stream);
      add_pending(OP_READ, ADDR_ID, 16'd1);

      recv_response(response, RESPONSE_TIMEOUT, 1'b1);
      if (response.crc_received != ~response.crc_expected) begin
        fail($sformatf("map reply cut by the core reset ends with crc %04h, expected the inverse %04h",
                       response.crc_received, ~response.crc_expected));
      end
      late_nonzero[0] = 0;
      foreach (response.payload[index]) begin
        if (response.payload_time + real'(index) * HOST_PERIOD > reset_time + 8.0 * HOST_PERIOD &&
            response.payload[index] != 4'h0) begin
          late_nonzero[0]++;
        end
      end
      if (late_nonzero[0] > 0) fail($sformatf("%0d nonzero nibbles in the map reply after the core reset", late_nonzero[0]));
      if (response.payload.size() != 8 * (1 + 16 * lags)) fail("map reply cut by the core reset is not well framed");

      recv_optional(answer, 400);
      reg_read1(ADDR_LINK_ERRORS, value);
      if (answer != null) begin
        if (answer.words[0] != CHIP_ID) fail("request after the core reset answered wrongly");
        if (value != 32'h0) fail($sformatf("LINK_ERRORS %08h after an answered request", value));
        note("request in the first cycle after the core reset answered");
      end else begin
        if (value != 32'h0001_0000) begin
          fail($sformatf("request after the core reset neither answered nor counted, LINK_ERRORS %08h", value));
        end
        note("request in the first cycle after the core reset dropped and counted");
      end

      // registers back at their reset values
      reg_expect(ADDR_ID, CHIP_ID);
      reg_expect(ADDR_CTRL, 32'h0);
      reg_expect(ADDR_N_COH, 32'd1000);
      reg_expect(ADDR_N_SUM, 32'd1);
      for (int band = 0; band < 4; band++) begin
        reg_expect(band_addr(band, OFFSET_CODE_INIT), CODE_INIT_RESET);
        reg_expect(band_addr(band, OFFSET_BAND_STATUS), 32'h0);
      end

      // normal operation resumes: a full map reply while recording, then a summation
      tracking_reset();
      expected_map_cycles = 8000;
      interval_samples = 1000;
      configure_basic(8, 4'h0, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK);
      read_and_check_link_map(1);
      track_until(1, $realtime + 3.0e5, 1'b1);

      // both lane FIFOs flushed by the core reset restart in step
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK | CTRL_CLEAR_COUNTS);
      #(100.0 * LANE_PERIOD);
      reg_read(ADDR_LANE0_ERRORS, 3, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
        fail($sformatf("ramp counters %0d %0d %0d after the core reset", values[0], values[1], values[2]));
      end

      core_reset_in_header();
      core_reset_drops();
    endtask

    // a map read of unknown contents: framing, crc and the status word
    task read_and_check_link_map(input int band);
      logic [31:0] status;
      logic [31:0] cells[$];
      Response     response;
      map_read(band, status, cells, response);
      if (status[31] != band_unread[band] || status[29:0] != 30'(band_count[band]) ||
          (band_overrun[band] >= 0 && status[30] != band_overrun[band][0])) begin
        fail($sformatf("band %0d map status word %08h, expected unread %0d, overrun %0d, map_count %0d", band,
                       status, band_unread[band], band_overrun[band], band_count[band]));
      end
      band_unread[band] = 1'b0;
      readout_end[band] = response.end_time;
    endtask

    task test_reset_host();
      Response     response;
      logic [31:0] first[$];
      logic [31:0] second[$];
      logic [31:0] values[$];
      logic [31:0] value;
      logic [3:0]  stream[$];
      logic [31:0] none[$];

      configure_basic(8, 4'h0, CTRL_LANE_EN | CTRL_RAMP_CHECK);
      tracking_reset();
      lanes_start(0);
      watchdog_limit = $realtime + 6.0e5;
      read_lags();
      for (int word = 0; word < 4; word++) begin
        first.push_back(32'hF00D_0000 + 32'(word));
        second.push_back(32'hBEEF_0000 + 32'(word));
      end
      reg_write(ADDR_COEF, first);

      // host reset in the middle of a write
      build_packet(stream, OP_WRITE, ADDR_COEF, 16'd4, second, 16'h0000);
      stream = stream[0:19];
      host_send(stream);
      #(3.0);
      vif.host_rst_n = 1'b0;
      #(200.0);
      @(posedge vif.host_rx_clk);
      #(5.0);
      vif.host_rst_n = 1'b1;
      note("host reset released");

      // the next request starts in the first cycle after the synchronizer
      @(posedge vif.host_rx_clk);
      send_request(OP_READ, ADDR_COEF, 16'd4, none);
      recv_response(response);
      if (response.words.size() != 4 || response.words[0] != first[0] || response.words[3] != first[3]) begin
        fail("COEF changed by a write cut by the host reset");
      end
      reg_read1(ADDR_LINK_ERRORS, value);
      if (value[15:0] != 0 || value[23:16] > 1) begin
        fail($sformatf("LINK_ERRORS %08h after a request cut by the host reset", value));
      end
      note($sformatf("request cut by the host reset: LINK_ERRORS %08h", value));
      reg_write(ADDR_COEF, second);
      reg_read(ADDR_COEF, 4, values);
      if (values[0] != second[0] || values[3] != second[3]) fail("COEF write after the host reset");

      // host reset while a map reply leaves
      send_request(OP_MAP_READ, 16'h0000, 16'd0, none);
      wait_map_reply(300);
      #(3.0);
      vif.host_rst_n = 1'b0;
      #(200.0);
      @(posedge vif.host_rx_clk);
      #(5.0);
      vif.host_rst_n = 1'b1;
      pending.delete();
      if (monitor_cut != 1) fail("map reply was not on the link at the host reset");
      @(posedge vif.host_rx_clk);
      send_request(OP_READ, ADDR_ID, 16'd1, none);
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != CHIP_ID) fail("ID read after the host reset");

      // The flush drops the rest of the cut reply. Had it stayed, this answer would wait for the reply's
      // remaining nibbles, so the limit is half of them.
      note($sformatf("ID read after the host reset answered %0.0f host cycles after its request",
                     (response.start_time - response.request_end) / HOST_PERIOD));
      if (response.start_time - response.request_end > real'(4 * (1 + 16 * lags) - 150) * HOST_PERIOD) begin
        fail($sformatf("ID read after the host reset answered %0.0f host cycles late, the cut reply was not dropped",
                       (response.start_time - response.request_end) / HOST_PERIOD));
      end
      read_and_check_link_map(0);
      reg_read1(ADDR_LINK_ERRORS, value);
      if (value[15:0] != 0) fail($sformatf("LINK_ERRORS %08h at the end", value));

      host_reset_queued();
      host_reset_two_writes();
    endtask

    // The reset lasts the minimum of four host cycles and starts 3 ns after the given number of
    // edges from the last request nibble. The stream's first nibble is taken at the first rising
    // edge after the release.
    realtime host_release_time = 0.0;

    task host_reset_then_send(input int cycles, input logic [3:0] stream[$]);
      repeat (cycles) @(posedge vif.host_rx_clk);
      #(3.0);
      vif.host_rst_n = 1'b0;
      repeat (4) begin
        @(posedge vif.host_tx_clk);
        if (vif.host_tx_data != 4'h0) fail($sformatf("host_tx_data %h during the host reset", vif.host_tx_data));
        @(posedge vif.host_rx_clk);
      end
      #(3.0);
      vif.host_rst_n = 1'b1;
      host_release_time = $realtime;
      #(HOST_DRIVE - 3.0);
      vif.host_rx_data = stream.pop_front();
      host_send(stream);
    endtask

    // responses queued in the core at a host reset
    task host_reset_queued();
      Response     response;
      logic [31:0] values[$];
      logic [31:0] none[$];
      logic [31:0] errors;
      logic [31:0] value;
      logic [3:0]  stream[$];
      logic [3:0]  next[$];
      int          delays[$];
      int          cut;
      int          polls [1];
      bit          unread [1];

      reg_read1(ADDR_LINK_ERRORS, errors);
      cut = monitor_cut;

      // A one-word read that the core has taken is dropped, whether the reset comes before its
      // response begins or while the response is written into the FIFO.
      delays = '{5, 9};
      foreach (delays[item]) begin
        stream.delete();
        build_packet(stream, OP_READ, ADDR_COEF + 16'(item), 16'd1, none, 16'h0000);
        host_send(stream);
        next.delete();
        build_packet(next, OP_READ, ADDR_N_SUM, 16'd1, none, 16'h0000);
        host_reset_then_send(delays[item], next);
        add_pending(OP_READ, ADDR_N_SUM, 16'd1);
        recv_response(response);
        if (response.words.size() != 1 || response.words[0] != 32'd1) begin
          fail("N_SUM read in the first cycle after the host reset");
        end
        if (response.start_time < host_release_time) fail("response to a request after the host reset came early");
      end
      note("one-word reads queued in the core dropped by the host reset");

      // a four-word write taken just before the reset is carried out and acknowledged after it
      for (int word = 0; word < 4; word++) values.push_back(32'hC0DE_0000 + 32'(word));
      stream.delete();
      build_packet(stream, OP_WRITE, ADDR_COEF, 16'd4, values, 16'h0000);
      host_send(stream);
      add_pending(OP_WRITE, ADDR_COEF, 16'd4);
      next.delete();
      build_packet(next, OP_READ, ADDR_COEF, 16'd4, none, 16'h0000);
      host_reset_then_send(5, next);
      add_pending(OP_READ, ADDR_COEF, 16'd4);
      recv_response(response);
      if (response.start_time < host_release_time) fail("write acknowledge not held past the host reset");
      note($sformatf("write taken before the host reset acknowledged %0.1f host cycles after the release",
                     (response.start_time - host_release_time) / HOST_PERIOD));
      recv_response(response);
      if (response.words.size() != 4 || response.words[0] != values[0] || response.words[3] != values[3]) begin
        fail("write taken before the host reset did not take effect");
      end

      // a read cut on the link, and the read behind it in the request FIFO discarded
      stream.delete();
      build_packet(stream, OP_READ, band_addr(0, OFFSET_DOP_BASE), 16'd4, none, 16'h0000);
      build_packet(stream, OP_READ, ADDR_ID, 16'd1, none, 16'h0000);
      host_send(stream);
      next.delete();
      build_packet(next, OP_READ, ADDR_N_SUM, 16'd1, none, 16'h0000);
      host_reset_then_send(5, next);
      add_pending(OP_READ, ADDR_N_SUM, 16'd1);
      if (monitor_cut != cut + 1) fail("four-word read was not on the link at the host reset");
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != 32'd1) begin
        fail("N_SUM read after a read left in the request FIFO");
      end

      // one summation, so that band 3 holds an unread map
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK);
      reg_expect(ADDR_STATUS, 32'h1, 32'h1);
      reg_write1(ADDR_CTRL, CTRL_LANE_EN | CTRL_RAMP_CHECK);
      polls[0] = 0;
      unread[0] = 1'b0;
      while (!unread[0] && polls[0] < 40) begin
        host_idle(250);
        reg_read1(band_addr(3, OFFSET_BAND_STATUS), value);
        unread[0] = value[BAND_UNREAD];
        polls[0]++;
      end
      if (!unread[0]) fatal("no summation completed in band 3");

      // A read waiting behind a map reply is answered after the rest of the map has been read
      // and dropped. The readout still runs to its end and clears unread.
      send_request(OP_MAP_READ, 16'h0003, 16'd0, none);
      wait_map_reply(100);
      send_request(OP_READ, ADDR_ID, 16'd1, none);
      next.delete();
      build_packet(next, OP_READ, ADDR_N_SUM, 16'd1, none, 16'h0000);
      host_reset_then_send(5, next);
      add_pending(OP_READ, ADDR_N_SUM, 16'd1);
      void'(pending.pop_front());
      if (monitor_cut != cut + 2) fail("map reply was not cut by the host reset");
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != CHIP_ID) fail("ID read held past the host reset");
      note($sformatf("read behind the cut map reply answered %0.1f host cycles after the release",
                     (response.start_time - host_release_time) / HOST_PERIOD));
      recv_response(response);
      if (response.words.size() != 1 || response.words[0] != 32'd1) begin
        fail("N_SUM read after the held read");
      end
      reg_expect(band_addr(3, OFFSET_BAND_STATUS), 32'h0000_0001);

      expect_silence(50);
      reg_read1(ADDR_LINK_ERRORS, value);
      if (value != errors) fail($sformatf("LINK_ERRORS %08h after the queued responses, %08h before", value, errors));
      if (stray_nibbles != 0) fail("stray nibbles on host_tx_data");
    endtask

    // A host reset while a map reply leaves and a request waits behind it, then two four-word
    // writes at once. The host counts only these two, and both are carried out.
    task host_reset_two_writes();
      Response     response;
      logic [31:0] errors;
      logic [31:0] value;
      logic [31:0] old_values[$];
      logic [31:0] values[$];
      logic [31:0] first[$];
      logic [31:0] second[$];
      logic [31:0] held[$];
      logic [31:0] none[$];
      logic [3:0]  stream[$];
      logic [15:0] old_length;
      int          band;
      int          cut;

      watchdog_limit = $realtime + 4.0e5;
      reg_read1(ADDR_LINK_ERRORS, errors);
      for (int round = 0; round < 2; round++) begin
        old_values.delete();
        first.delete();
        second.delete();
        held.delete();
        for (int word = 0; word < 4; word++) begin
          held.push_back($urandom());
          old_values.push_back($urandom());
          first.push_back($urandom());
          second.push_back($urandom());
        end
        reg_write(ADDR_COEF, old_values);
        cut = monitor_cut;

        // map read and a read or four-word write behind it
        band = $urandom_range(0, 3);
        old_length = round == 0 ? 16'($urandom_range(1, 4)) : 16'd4;
        send_request(OP_MAP_READ, 16'(band), 16'd0, none);
        if (round == 0) begin
          send_request(OP_READ, ADDR_COEF, old_length, none);
        end else begin
          send_request(OP_WRITE, ADDR_COEF, old_length, held);
        end
        wait_map_reply($urandom_range(20, 1220));

        // reset of 4 to 6 cycles, writes 8 to 11 cycles after it
        #(3.0);
        vif.host_rst_n = 1'b0;
        repeat ($urandom_range(4, 6)) @(posedge vif.host_rx_clk);
        #(3.0);
        vif.host_rst_n = 1'b1;
        void'(pending.pop_front());
        band_unread[band] = 1'b0;
        if (monitor_cut != cut + 1) fail("map reply was not on the link at the host reset");
        host_idle($urandom_range(7, 10));
        stream.delete();
        build_packet(stream, OP_WRITE, 16'h0014, 16'd4, first, 16'h0000);
        build_packet(stream, OP_WRITE, 16'h0018, 16'd4, second, 16'h0000);
        host_send(stream);
        add_pending(OP_WRITE, 16'h0014, 16'd4);
        add_pending(OP_WRITE, 16'h0018, 16'd4);

        // the request from before the reset, then both writes
        recv_response(response);
        if (round == 0) begin
          for (int word = 0; word < int'(old_length); word++) begin
            if (response.words.size() != int'(old_length) || response.words[word] != old_values[word]) begin
              fail($sformatf("read held past the host reset returns wrong word %0d", word));
            end
          end
        end
        recv_response(response, 2000);
        recv_optional(response, 2000);
        if (response == null) fail("second write behind the host reset got no response");
        reg_read(16'h0014, 4, values);
        for (int word = 0; word < 4; word++) begin
          if (values[word] != first[word]) fail($sformatf("COEF %0d after the first write behind the host reset", 4 + word));
        end
        reg_read(16'h0018, 4, values);
        for (int word = 0; word < 4; word++) begin
          if (values[word] != second[word]) fail($sformatf("COEF %0d after the second write behind the host reset", 8 + word));
        end
        if (round == 1) begin
          reg_read1(ADDR_COEF, value);
          if (value != held[0]) fail("four-word write held past the host reset did not take effect");
        end
      end
      reg_read1(ADDR_LINK_ERRORS, value);
      if (value != errors) fail($sformatf("LINK_ERRORS %08h after two writes behind a host reset, %08h before", value, errors));
      expect_silence(50);
    endtask

    task test_reset_lane(input int lane);
      logic [31:0] values[$];
      logic [31:0] value;
      realtime     release_time;
      realtime     recording [2];
      realtime     restart;
      realtime     work;
      int          drops_before;
      int          drops_after;
      Response     response;
      logic [31:0] none[$];

      // ramp on both lanes in phase, so the equal slip of 1 and 1 pairs them
      configure_basic(300, 4'h5, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK);
      tracking_reset();
      expected_map_cycles = 8000;
      interval_samples = 1000;
      lanes_start(0);
      restart = lane_start_time[0];
      watchdog_limit = $realtime + 5.0e5;
      #(40.0 * LANE_PERIOD);
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK | CTRL_CLEAR_COUNTS);
      #(100.0 * LANE_PERIOD);
      reg_read(ADDR_LANE0_ERRORS, 4, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
        fail($sformatf("ramp counters %0d %0d %0d previous the lane reset", values[0], values[1], values[2]));
      end
      drops_before = int'(values[3][15:0]);
      reg_expect(ADDR_STATUS, 32'h0, 32'h5);
      while ($realtime < restart + 600.0 * BLOCK_TIME) host_idle(25);
      reg_expect(ADDR_STATUS, 32'h1, 32'h5);
      reg_expect(ADDR_LANE_DROPS, 32'(drops_before));

      // lane reset in mid-traffic
      #(7.0);
      if (lane == 0) vif.adc_rst0_n = 1'b0;
      else vif.adc_rst1_n = 1'b0;
      #(8.0 * LANE_PERIOD);
      if (lane == 0) @(posedge vif.adc_clk0);
      else @(posedge vif.adc_clk1);
      #(5.0);
      if (lane == 0) vif.adc_rst0_n = 1'b1;
      else vif.adc_rst1_n = 1'b1;
      release_time = $realtime;
      note($sformatf("lane %0d reset released", lane));

      // both lanes keep presenting words, and the host reads at once
      @(posedge vif.host_rx_clk);
      reg_read1(ADDR_STATUS, value);
      if (!value[STATUS_SLIP_LOST] || value[STATUS_RECORDING]) begin
        fail($sformatf("STATUS %08h after the lane %0d reset, expected slip_lost and no recording", value, lane));
      end

      // recording resumes START_BLOCK blocks after the restart
      recording[0] = $realtime;
      recording[1] = 0.0;
      forever begin
        send_request(OP_READ, ADDR_STATUS, 16'd1, none);
        recv_response(response);
        if (response.words[0][STATUS_RECORDING]) begin
          recording[1] = response.start_time;
          break;
        end
        recording[0] = response.request_end;
        if ($realtime > release_time + 1.0e5) begin
          fail("recording did not resume after the lane reset");
          break;
        end
      end
      note($sformatf("recording resumed %0.0f to %0.0f ns after the release", recording[0] - release_time,
                     recording[1] - release_time));
      if (recording[1] < release_time + 300.0 * BLOCK_TIME ||
          recording[0] > release_time + 300.0 * BLOCK_TIME + 40.0 * LANE_PERIOD) begin
        fail("recording did not resume START_BLOCK blocks after the lane restart");
      end

      // pairing and drops
      reg_read(ADDR_LANE0_ERRORS, 4, values);
      if (values[2] != 0) fail($sformatf("PAIR_ERRORS %0d after the lane %0d reset and restart", values[2], lane));
      drops_after = int'(values[3][15:0]);
      note($sformatf("LANE_DROPS went from %0d to %0d", drops_before, drops_after));
      if (drops_after - drops_before < 4 || drops_after - drops_before > 64) begin
        fail($sformatf("LANE_DROPS counted %0d words over a reset of 8 lane cycles", drops_after - drops_before));
      end
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK | CTRL_CLEAR_COUNTS);
      #(100.0 * LANE_PERIOD);
      reg_read(ADDR_LANE0_ERRORS, 3, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
        fail($sformatf("ramp counters %0d %0d %0d after the restart", values[0], values[1], values[2]));
      end
      reg_expect(ADDR_STATUS, 32'h1, 32'h5);

      // the abandoned interval is not replayed, the next summation completes in full
      track_until(1, release_time + 3.0e5, 1'b1);
      for (int band = 0; band < 4; band++) begin
        work = real'(done_map_cycles[band][0] + done_drain_cycles[band][0]) * period_ns;
        if (done_high[band][0] < release_time + 1300.0 * BLOCK_TIME + work ||
            done_low[band][0] > release_time + 1300.0 * BLOCK_TIME + 40.0 * LANE_PERIOD + work +
                                real'(DONE_SLACK) * period_ns) begin
          fail($sformatf("band %0d map done %0.0f to %0.0f ns after the lane reset, expected %0.0f", band,
                         done_low[band][0] - release_time, done_high[band][0] - release_time,
                         1300.0 * BLOCK_TIME + work));
        end
      end
      expect_link_errors(0, 0, 0);

      lane_enable_in_reset(lane);
      flush_keeps_held_map(lane);
    endtask

    task test_lane_slip();
      logic [31:0] values[$];
      logic [31:0] control[$];
      logic [31:0] none[$];
      Response     response;
      realtime     clear_low;
      realtime     clear_high;
      int          low_pairs;
      int          high_pairs;
      int          found [2];
      int          edges [2];
      int          drops;
      logic [31:0] value;

      watchdog_limit = $realtime + 4.0e5;
      // pairs with no pair error, and the first of them
      found = '{0, -1};
      for (int slip0 = 0; slip0 < 4; slip0++) begin
        for (int slip1 = 0; slip1 < 4; slip1++) begin
          // stop with equal word counts, then empty both FIFOs with writing off
          lanes_stop(1);
          reg_write1(ADDR_CTRL, CTRL_RAMP_CHECK);
          lanes_start(0);
          #(8.0 * LANE_PERIOD);
          lanes_stop(0);

          // lane 1 starts one word late
          reg_write1(ADDR_SLIP, 32'(slip1 * 4 + slip0));
          reg_write1(ADDR_CTRL, CTRL_LANE_EN | CTRL_RAMP_CHECK);
          lanes_start(1);
          #(32.0 * LANE_PERIOD);
          control.delete();
          control.push_back(CTRL_LANE_EN | CTRL_RAMP_CHECK | CTRL_CLEAR_COUNTS);
          send_request(OP_WRITE, ADDR_CTRL, 16'd1, control);
          clear_low = last_send_end;
          recv_response(response);
          clear_high = response.start_time;
          #(128.0 * LANE_PERIOD);
          send_request(OP_READ, ADDR_LANE0_ERRORS, 16'd3, none);
          recv_response(response);
          values = response.words;
          if (values.size() != 3) continue;
          low_pairs = 2 * int'((response.request_end - clear_high) / LANE_PERIOD) - 8;
          high_pairs = 2 * int'((response.start_time - clear_low) / LANE_PERIOD) + 8;
          if (values[0] != 0 || values[1] != 0) begin
            fail($sformatf("slip %0d %0d: LANE0_ERRORS %0d, LANE1_ERRORS %0d on a clean ramp", slip0, slip1,
                           values[0], values[1]));
          end
          if (slip1 == slip0 + 2) begin
            if (values[2] != 0) fail($sformatf("slip %0d %0d: PAIR_ERRORS %0d", slip0, slip1, values[2]));
          end else if (int'(values[2]) < low_pairs || int'(values[2]) > high_pairs) begin
            fail($sformatf("slip %0d %0d: PAIR_ERRORS %0d, every pair of %0d to %0d differs", slip0, slip1,
                           values[2], low_pairs, high_pairs));
          end
          if (verbose) begin
            note($sformatf("slip %0d %0d: LANE0_ERRORS %0d LANE1_ERRORS %0d PAIR_ERRORS %0d", slip0, slip1, values[0],
                           values[1], values[2]));
          end
          if (values[2] == 0) begin
            note($sformatf("PAIR_ERRORS is 0 at slip %0d %0d", slip0, slip1));
            if (found[1] < 0) found[1] = slip0 * 4 + slip1;
            found[0]++;
          end
        end
      end
      if (found[0] != 2 || found[1] != 2) fail("the slip search did not find lane 1 one word ahead");

      // with ramp_check at 0 the counters hold, even at a wrong slip
      reg_write1(ADDR_CTRL, CTRL_LANE_EN | CTRL_CLEAR_COUNTS);
      #(64.0 * LANE_PERIOD);
      reg_read(ADDR_LANE0_ERRORS, 3, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
        fail($sformatf("ramp counters %0d %0d %0d with ramp_check at 0", values[0], values[1], values[2]));
      end
      reg_write1(ADDR_CTRL, CTRL_LANE_EN | CTRL_RAMP_CHECK);
      #(64.0 * LANE_PERIOD);
      reg_read(ADDR_LANE0_ERRORS, 3, values);
      if (values[0] != 0 || values[1] != 0 || values[2] == 0) begin
        fail($sformatf("ramp counters %0d %0d %0d at slip 3 3 once ramp_check is set", values[0], values[1],
                       values[2]));
      end

      // With the other lane stopped the core reads nothing, so once a lane's FIFO is full every
      // rising edge of its clock drops exactly one word.
      for (int lane = 0; lane < 2; lane++) begin
        lane_stop_request[1 - lane] = 0;
        #(40.0 * LANE_PERIOD);
        lane_stop_request[lane] = 0;
        #(4.0 * LANE_PERIOD);
        reg_read1(ADDR_LANE_DROPS, value);
        for (int burst = 1; burst <= 6; burst++) begin
          edges[0] = lane_edges[lane];
          lane_start_request[lane] = 0;
          #(real'(burst) * LANE_PERIOD - 1.0);
          lane_stop_request[lane] = 0;
          #(4.0 * LANE_PERIOD);
          edges[1] = lane_edges[lane] - edges[0];
          drops = int'(value[15:0]) + edges[1];
          reg_read1(ADDR_LANE_DROPS, value);
          if (verbose) note($sformatf("lane %0d: %0d edges, LANE_DROPS %0d", lane, edges[1], value[15:0]));
          if (edges[1] < 1 || int'(value[15:0]) != drops) begin
            fail($sformatf("lane %0d: LANE_DROPS %0d after %0d edges into a full FIFO, expected %0d", lane,
                           value[15:0], edges[1], drops));
          end
        end
        lanes_start(0);
        #(40.0 * LANE_PERIOD);
      end
      expect_link_errors(0, 0, 0);
      flush_keeps_held_map(2);
    endtask

    task test_run_stop();
      logic [31:0] values[$];
      logic [31:0] control[$];
      logic [31:0] value;
      Response     response;
      realtime     restart [2];
      realtime     work;
      int          first_block [2];

      // ramp on both lanes, summations of two intervals
      values = '{32'd1000, 32'd2, 32'd0, 32'd8};
      reg_write(ADDR_N_COH, values);
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN);
      tracking_reset();
      expected_map_cycles = 8000;
      interval_samples = 1000;
      lanes_start(0);
      watchdog_limit = $realtime + 8.0e5;

      // run cleared in the second interval: summation 0 still ends at its boundary
      while ($realtime < block_ready_time(1500)) host_idle(25);
      reg_write1(ADDR_CTRL, CTRL_LANE_EN);
      reg_expect(ADDR_STATUS, 32'h1, 32'h1);
      track_until(1, block_ready_time(2007) + 2.0e5, 1'b1);
      for (int band = 0; band < 4; band++) check_done_time(band, 0, block_ready_time(2007));
      host_idle(250);
      poll_bands(1'b1);
      if (status_last[STATUS_RECORDING]) fail($sformatf("STATUS %08h: still recording with run at 0", status_last));
      for (int band = 0; band < 4; band++) begin
        if (band_count[band] != 1) fail($sformatf("band %0d: map_count %0d with run at 0", band, band_count[band]));
      end

      // Run is set again with summations of 17 intervals, so the interval count passes 16. The next
      // summation starts with the next block.
      reg_write1(ADDR_N_SUM, 32'd17);
      watchdog_limit = $realtime + 2.2e6;
      control.push_back(CTRL_RUN | CTRL_LANE_EN);
      send_request(OP_WRITE, ADDR_CTRL, 16'd1, control);
      restart[0] = last_send_end;
      recv_response(response);
      restart[1] = response.start_time;
      first_block[0] = int'((restart[0] - lane_start_time[0]) / BLOCK_TIME) - 2;
      first_block[1] = int'((restart[1] - lane_start_time[0]) / BLOCK_TIME) + 1;
      reg_expect(ADDR_STATUS, 32'h1, 32'h1);
      track_until(2, $realtime + 1.9e6, 1'b1);
      for (int band = 0; band < 4; band++) begin
        work = real'(done_map_cycles[band][1] + done_drain_cycles[band][1]) * period_ns;
        if (done_high[band][1] < block_ready_time(first_block[0] + 16999) + work ||
            done_low[band][1] > block_ready_time(first_block[1] + 16999) + work + real'(DONE_SLACK) * period_ns) begin
          fail($sformatf("band %0d: summation after run was set again done %0.0f to %0.0f ns after the write", band,
                         done_low[band][1] - restart[0], done_high[band][1] - restart[0]));
        end
      end
      reg_read1(ADDR_DISCARDED, value);
      note($sformatf("DISCARDED %0d blocks with run at 0", value));
      expect_link_errors(0, 0, 0);
    endtask

    // core reset while the header of a read response is on the link
    task core_reset_in_header();
      Response     response;
      logic [3:0]  stream[$];
      logic [3:0]  sent [9];
      logic [3:0]  expected [9];
      logic [15:0] address;
      logic [31:0] none[$];
      int          waited [1];
      int          cut [1];

      address = band_addr(1, OFFSET_DOP_BASE);
      expected[0] = OP_READ_DATA;
      for (int index = 0; index < 4; index++) begin
        expected[1 + index] = address[12 - 4 * index +: 4];
        expected[5 + index] = 4'(index == 3 ? 4 : 0);
      end
      build_packet(stream, OP_READ, address, 16'd4, none, 16'h0000);
      host_send(stream);
      waited[0] = 0;
      while (!(monitor_state == 2 && monitor_count >= 1)) begin
        @(posedge vif.host_rx_clk);
        waited[0]++;
        if (waited[0] > RESPONSE_TIMEOUT) begin
          fatal("read response did not start");
          return;
        end
      end
      #(2.0);
      vif.core_rst_n = 1'b0;
      #(200.0);
      @(posedge vif.core_clk);
      #(1.0);
      vif.core_rst_n = 1'b1;

      // the header goes on with zero nibbles, then the payload it announces and the inverted crc
      waited[0] = 0;
      while (response_queue.size() == 0 && waited[0] < 400) begin
        @(posedge vif.host_rx_clk);
        waited[0]++;
      end
      if (response_queue.size() == 0) begin
        fail("read response cut by a core reset in its header never ended");
        return;
      end
      response = response_queue.pop_front();
      sent[0] = response.opcode;
      for (int index = 0; index < 4; index++) begin
        sent[1 + index] = response.address[12 - 4 * index +: 4];
        sent[5 + index] = response.length[12 - 4 * index +: 4];
      end
      cut[0] = 9;
      for (int index = 8; index >= 0; index--) begin
        if (sent[index] != expected[index]) cut[0] = index;
      end
      if (cut[0] == 9) fail("core reset missed the header of the read response");
      for (int index = cut[0]; index < 9; index++) begin
        if (sent[index] != 4'h0) fail($sformatf("header nibble %0d is %h after the core reset", index, sent[index]));
      end
      foreach (response.payload[index]) begin
        if (response.payload[index] != 4'h0) fail("payload nibble not zero after a core reset in the header");
      end
      if (response.crc_received != ~response.crc_expected) begin
        fail($sformatf("response cut in its header ends with crc %04h, expected the inverse %04h",
                       response.crc_received, ~response.crc_expected));
      end
      note($sformatf("core reset in the header: zero nibbles from header nibble %0d, length %0d, inverted crc",
                     cut[0], response.length));
      host_idle(64);
      reg_expect(ADDR_ID, CHIP_ID);
    endtask

    // three requests while the core is in reset, all counted once it is released
    task core_reset_drops();
      logic [31:0] none[$];

      vif.core_rst_n = 1'b0;
      host_idle(2);
      send_unanswered(OP_READ, ADDR_ID, 16'd1, none, 16'h0000);
      send_unanswered(OP_READ, ADDR_CTRL, 16'd1, none, 16'h0000);
      send_unanswered(OP_READ, ADDR_STATUS, 16'd1, none, 16'h0000);
      host_idle(4);
      @(posedge vif.core_clk);
      #(1.0);
      vif.core_rst_n = 1'b1;
      expect_silence(64);
      expect_link_errors(0, 0, 3);
    endtask

    // lane_en cleared while a lane is held in reset, and set again after its release
    task lane_enable_in_reset(input int lane);
      logic [31:0] control[$];
      logic [31:0] values[$];
      logic [31:0] none[$];
      Response     response;
      realtime     restart;
      realtime     recording [2];

      if (lane == 0) vif.adc_rst0_n = 1'b0;
      else vif.adc_rst1_n = 1'b0;
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_RAMP_CHECK);
      if (lane == 0) @(posedge vif.adc_clk0);
      else @(posedge vif.adc_clk1);
      #(5.0);
      if (lane == 0) vif.adc_rst0_n = 1'b1;
      else vif.adc_rst1_n = 1'b1;
      host_idle(50);
      reg_expect(ADDR_STATUS, 32'h4, 32'h5);

      control.push_back(CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK);
      send_request(OP_WRITE, ADDR_CTRL, 16'd1, control);
      restart = last_send_end;
      recv_response(response);
      recording[0] = restart;
      recording[1] = 0.0;
      forever begin
        send_request(OP_READ, ADDR_STATUS, 16'd1, none);
        recv_response(response);
        if (response.words[0][STATUS_RECORDING]) begin
          recording[1] = response.start_time;
          break;
        end
        recording[0] = response.request_end;
        if ($realtime > restart + 1.0e5) begin
          fail("recording did not resume once lane_en was set again");
          break;
        end
      end
      if (recording[1] < restart + 300.0 * BLOCK_TIME ||
          recording[0] > restart + 300.0 * BLOCK_TIME + 40.0 * LANE_PERIOD) begin
        fail($sformatf("recording resumed %0.0f to %0.0f ns after lane_en was set again, expected START_BLOCK blocks",
                       recording[0] - restart, recording[1] - restart));
      end
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK | CTRL_CLEAR_COUNTS);
      #(100.0 * LANE_PERIOD);
      reg_read(ADDR_LANE0_ERRORS, 3, values);
      if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
        fail($sformatf("ramp counters %0d %0d %0d after lane_en was set again", values[0], values[1], values[2]));
      end
    endtask

    // A flush abandons the summation in progress. The next summation must sum into the map that the
    // abandoned one used, because the other map is the held one that a readout returns.
    // how: 0 lane 0 reset, 1 both lanes reset just after a summation's last block, 2 lane_en cleared
    task flush_keeps_held_map(input int how);
      logic [31:0] values[$];
      logic [31:0] control[$];
      logic [31:0] held[$];
      logic [31:0] cells[$];
      logic [31:0] status;
      logic [31:0] value;
      Response     response;
      realtime     restart;
      int          band;
      int          start_block;
      int          flush_block;
      int          base;
      int          nonzero;
      int          changed;

      band = (how + 1) % 4;
      // after the flush in summation 1's replay, the next summation must start late enough that the
      // readout of the held map ends before that summation's first dump
      start_block = how == 1 ? 1400 : 7 + 11 * how;
      flush_block = how == 1 ? start_block + 4000 + 6 : start_block + 5650 + 120 * how;
      read_lags();
      watchdog_limit = $realtime + 2.0e6;

      // writing off ends what runs, a readout clears unread, then summations of two intervals of 2,000
      // samples
      reg_write1(ADDR_CTRL, CTRL_RAMP_CHECK);
      map_read(band, status, cells, response);
      #(0.4e5);
      reg_write1(ADDR_CTRL, CTRL_RAMP_CHECK | CTRL_CLEAR_COUNTS);
      values = '{32'd2000, 32'd2, 32'h5, 32'(start_block)};
      reg_write(ADDR_N_COH, values);
      reg_read1(band_addr(band, OFFSET_BAND_STATUS), value);
      base = int'(value[15:0]);
      control.push_back(CTRL_RUN | CTRL_LANE_EN | CTRL_RAMP_CHECK);
      send_request(OP_WRITE, ADDR_CTRL, 16'd1, control);
      restart = last_send_end;
      recv_response(response);

      // flush in summation 2, or a few blocks into it while summation 1 still replays
      while ($realtime < restart + real'(flush_block) * BLOCK_TIME) host_idle(25);
      if (how == 2) begin
        reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_RAMP_CHECK);
        host_idle(20 + 5 * how);
        send_request(OP_WRITE, ADDR_CTRL, 16'd1, control);
        restart = last_send_end;
        recv_response(response);
      end else begin
        vif.adc_rst0_n = 1'b0;
        if (how == 1) vif.adc_rst1_n = 1'b0;
        #(0.1e3 + 1.4e3 * how);
        vif.adc_rst0_n = 1'b1;
        vif.adc_rst1_n = 1'b1;
        restart = $realtime;
      end
      reg_expect(ADDR_STATUS, how == 2 ? 32'h0 : 32'h4, 32'h4);
      note($sformatf("flush %0d at block %0d of summations from block %0d, band %0d read", how, flush_block,
                     start_block, band));

      // summation 1 is held and intact
      forever begin
        reg_read1(band_addr(band, OFFSET_BAND_STATUS), value);
        if (int'(value[15:0]) > base) break;
        if ($realtime > restart + 2.0e5) begin
          fail($sformatf("band %0d: summation 1 did not complete, BAND_STATUS %08h", band, value));
          break;
        end
        host_idle(200);
      end
      map_read(band, status, held, response);
      if (status != {1'b1, 15'h0, 16'(base + 1)} || held.size() != 16 * lags) begin
        fail($sformatf("band %0d: held map status %08h with %0d cells after the flush", band, status, held.size()));
      end
      nonzero = 0;
      foreach (held[index]) if (held[index] != 0) nonzero++;
      if (nonzero < held.size() / 2) begin
        fail($sformatf("band %0d: only %0d of %0d held cells are nonzero, too few to tell maps apart", band,
                       nonzero, held.size()));
      end

      // the next summation has replayed and dumped its first interval, the held map reads the same
      while ($realtime < restart + real'(start_block + 3640) * BLOCK_TIME) host_idle(25);
      map_read(band, status, cells, response);
      if (status != {16'h0, 16'(base + 1)}) begin
        fail($sformatf("band %0d: status %08h once the next summation dumped an interval, expected %08h", band,
                       status, {16'h0, 16'(base + 1)}));
      end
      changed = 0;
      foreach (held[index]) if (index >= cells.size() || cells[index] != held[index]) changed++;
      if (changed != 0) begin
        fail($sformatf("band %0d: %0d of %0d cells of the held map changed after flush %0d", band, changed,
                       held.size(), how));
      end
    endtask

    // An N_COH far below the specified 1,000 closes each interval while the replay of the one before
    // still waits for the drains of its passes. It is the only way to a replay overrun from the pins.
    task replay_overrun();
      logic [31:0] values[$];
      logic [31:0] value;
      realtime     start;
      int          waited [1];

      allow_replay_overrun = 1'b1;
      watchdog_limit = $realtime + 4.0e5;
      values = '{32'd50, 32'd1, 32'd0, 32'd8};
      reg_write(ADDR_N_COH, values);
      reg_write1(ADDR_CTRL, CTRL_RUN | CTRL_LANE_EN);
      lanes_start(0);
      start = lane_start_time[0];
      while ($realtime < start + real'(8 + 20 * 50 + 12) * BLOCK_TIME) host_idle(25);

      // A replay takes about eight drains of 2 LAGS results, so every other interval is dropped and
      // about half of the twenty reach the banks.
      reg_expect(ADDR_STATUS, 32'h9, 32'h9);
      for (int band = 0; band < 4; band++) begin
        reg_read1(band_addr(band, OFFSET_BAND_STATUS), value);
        note($sformatf("band %0d: BAND_STATUS %08h after 20 intervals of 50 samples", band, value));
        if (!value[BAND_REPLAY_OVERRUN] || value[15:0] < 4 || value[15:0] > 14) begin
          fail($sformatf("band %0d: BAND_STATUS %08h after 20 intervals, each closed during the replay of the one before",
                         band, value));
        end
      end

      // stop at the summation boundary, then clear the sticky bits
      reg_write1(ADDR_CTRL, CTRL_LANE_EN);
      waited[0] = 0;
      forever begin
        reg_read1(ADDR_STATUS, value);
        if (!value[STATUS_RECORDING] && value[11:8] == 4'h0) break;
        waited[0]++;
        if (waited[0] > 20) begin
          fail($sformatf("STATUS %08h: still recording or busy with run at 0", value));
          break;
        end
      end
      reg_write1(ADDR_CTRL, CTRL_LANE_EN | CTRL_CLEAR_COUNTS);
      reg_expect(ADDR_STATUS, 32'h0, 32'h8);
      for (int band = 0; band < 4; band++) begin
        reg_expect(band_addr(band, OFFSET_BAND_STATUS), 32'h0, 32'h6000_0000);
      end
      lanes_stop(0);
      allow_replay_overrun = 1'b0;
    endtask

    // In test mode each of the top's two chains carries what is shifted into scan_in to scan_out,
    // after as many shifts as it has flops, at most 8,192. Shifting leaves every flop at random, so
    // this is the last step of its run.
    task top_scan_chains();
      logic [15:0] first [1];
      logic [14:0] second [1];
      bit          shifted [2][$];
      int          matched [2][];
      int          found [2];
      int          shifts [1];
      bit          value [1];

      monitor_enable = 1'b0;
      vif.scan_en = 1'b1;
      vif.test_mode = 1'b1;
      first[0] = 16'hACE1;
      second[0] = 15'h1234;
      found = '{0, 0};
      for (int chain = 0; chain < 2; chain++) matched[chain] = new[8193];
      shifts[0] = 0;
      while ((found[0] == 0 || found[1] == 0) && shifts[0] < 8192 + 64) begin
        @(negedge vif.core_clk);
        for (int chain = 0; chain < 2; chain++) begin
          value[0] = vif.scan_out[8 + chain];
          for (int delay = 1; delay <= 8192 && delay <= shifted[chain].size(); delay++) begin
            if (value[0] == shifted[chain][shifted[chain].size() - delay]) begin
              matched[chain][delay]++;
            end else begin
              matched[chain][delay] = 0;
            end
            if (matched[chain][delay] >= 64 && found[chain] == 0) found[chain] = delay;
          end
        end
        first[0] = {first[0][14:0], first[0][15] ^ first[0][13] ^ first[0][12] ^ first[0][10]};
        second[0] = {second[0][13:0], second[0][14] ^ second[0][13]};
        vif.scan_in[8] = first[0][0];
        vif.scan_in[9] = second[0][0];
        shifted[0].push_back(first[0][0]);
        shifted[1].push_back(second[0][0]);
        shifts[0]++;
      end
      for (int chain = 0; chain < 2; chain++) begin
        if (found[chain] == 0) begin
          fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] in test mode within 8192 shifts", 8 + chain,
                         8 + chain));
        end else begin
          note($sformatf("scan_out[%0d] follows scan_in[%0d] %0d shifts later", 8 + chain, 8 + chain, found[chain]));
        end
      end

      // In a netlist the shift leaves every flop in an arbitrary state, so the core is held in
      // reset on the way out of test mode.
      vif.core_rst_n = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_en = 1'b0;
      vif.scan_in = 10'h000;
      #(20.0);
      if (vif.scan_out != 10'h000) fail($sformatf("scan_out %03h once test_mode is 0 again", vif.scan_out));
      #(310.3);
      vif.core_rst_n = 1'b1;
      host_idle(8);
    endtask

    task run();
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 9.708;
      end
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      verbose = $test$plusargs("verbose");
      note($sformatf("test %s, core clock period %0.3f ns", test_name, period_ns));
      fork
        drive_lanes();
        watch_link();
        watch_time();
        watch_scan();
      join_none
      crc_self_test();
      power_on_reset();
      case (test_name)
        "workload": test_workload();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_lane0": test_reset_lane(0);
        "reset_lane1": test_reset_lane(1);
        "reset_host": test_reset_host();
        "link_errors": test_link_errors();
        "lane_slip": test_lane_slip();
        "ncoh_change": test_ncoh_change();
        "contention": test_contention();
        "saturation": test_saturation();
        "run_stop": test_run_stop();
        default: fatal($sformatf("unknown test %s", test_name));
      endcase
      host_idle(20);
      if (response_queue.size() != 0) fail($sformatf("%0d responses left unread", response_queue.size()));
      finish_bench();
    endtask

    function new(virtual ddm_pins pins);
      vif = pins;
    endfunction

  endclass

endpackage
