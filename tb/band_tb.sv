`timescale 1ns/1ps

module band_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime DRIVE = 1.0;
  localparam int BAND = 1;
  localparam int BINS = 16;
  localparam int MAX_LAGS = 48;
  localparam longint WATCHDOG_CYCLES = 600000;

  localparam int OFFSET_DOP_BASE = 'h2;
  localparam int OFFSET_DOP_STEP = 'h3;
  localparam int OFFSET_CODE_STEP = 'h4;
  localparam int OFFSET_CODE_INIT = 'h5;
  localparam int OFFSET_CODE_PHASE = 'h6;
  localparam int OFFSET_SHIFT = 'h7;
  localparam int OFFSET_BAND_STATUS = 'h8;
  localparam int OFFSET_MAP_CYCLES = 'h9;
  localparam int OFFSET_DRAIN_CYCLES = 'hA;
  localparam int OFFSET_LAGS = 'hB;

  localparam logic [27:0] CODE_INIT_RESET = 28'h62F_FFFF;
  localparam logic [31:0] CODE_STEP_GPS = 32'd439375154;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [1:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_data = '0;
  logic        ivl_end = 1'b0;
  logic        ivl_first = 1'b0;
  logic        ivl_last = 1'b0;
  logic        ivl_map = 1'b0;
  logic        apply = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;
  logic [3:0]  res_bin;
  logic [5:0]  res_lag;
  logic        res_first;
  logic        res_last;
  logic        res_map;
  logic        res_end;
  logic        busy;

  ddm_band dut (
    .core_clk (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (scan_out),
    .smp_valid(smp_valid),
    .smp_data (smp_data),
    .ivl_end  (ivl_end),
    .ivl_first(ivl_first),
    .ivl_last (ivl_last),
    .ivl_map  (ivl_map),
    .apply    (apply),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .res_bin  (res_bin),
    .res_lag  (res_lag),
    .res_first(res_first),
    .res_last (res_last),
    .res_map  (res_map),
    .res_end  (res_end),
    .busy     (busy)
  );

  // the top's receive register and skid buffer, with the bench standing in for the eight banks
  // hold takes res_ready low at the partition and res_valid low at the receiver together, so
  // both sides agree on every move
  logic        hold = 1'b0;
  logic        receive_ready;
  logic [7:0]  bank_valid;
  logic [7:0]  bank_ready = '1;
  logic [7:0]  bank_address;
  logic [31:0] bank_data;
  logic        bank_first;
  logic        path_busy;
  logic        sum_done;
  logic        sum_done_map;

  assign res_ready = receive_ready & ~hold;

  top_receive #(
    .BAND(BAND)
  ) u_receive (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .res_valid   (res_valid & ~hold),
    .res_ready   (receive_ready),
    .res_data    (res_data),
    .res_bin     (res_bin),
    .res_lag     (res_lag),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_map     (res_map),
    .res_end     (res_end),
    .bank_valid  (bank_valid),
    .bank_ready  (bank_ready),
    .bank_address(bank_address),
    .bank_data   (bank_data),
    .bank_first  (bank_first),
    .bank_busy   (8'd0),
    .path_busy   (path_busy),
    .sum_done    (sum_done),
    .sum_done_map(sum_done_map)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  string  test_name;
  int     error_count = 0;
  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("[%0d] ERROR %s", cycle, message);
  endfunction

  task automatic finish();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL band_tb %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish();
    end
  end

  // settings and expected results
  typedef struct {
    logic [31:0] dop_base;
    logic [31:0] dop_step;
    logic [31:0] code_step;
    logic [27:0] code_init;
    logic [31:0] code_phase;
    logic [3:0]  shift;
  } settings_t;

  typedef struct {
    logic [31:0] value;
    logic [3:0]  bin;
    logic [5:0]  lag;
    logic        first;
    logic        last;
    logic        map;
    logic        final_result;
  } result_t;

  int          lags;
  settings_t   active;
  bit          chips [];
  logic [3:0]  samples [];
  result_t     band_expected [$];
  result_t     bank_expected [$];
  logic        sum_maps [$];
  int          saturated_cells;
  longint      largest_unsaturated;

  // samples from a linear congruential generator, so that the model can repeat them
  logic [31:0] sample_state = 32'h1234_5678;

  function automatic logic [3:0] next_sample();
    sample_state = sample_state * 32'd1664525 + 32'd1013904223;
    return sample_state[31:28];
  endfunction

  function automatic int code_value(input logic [1:0] code);
    return code[1] ? (code[0] ? -3 : -1) : (code[0] ? 3 : 1);
  endfunction

  function automatic int cosine(input int k);
    int table_values [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return table_values[k];
  endfunction

  function automatic int sine(input int k);
    int table_values [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return table_values[k];
  endfunction

  function automatic bit tap(input logic [9:0] g2, input int stage);
    return (stage >= 1 && stage <= 10) ? g2[stage-1] : 1'b0;
  endfunction

  // code chips of a summation from its start
  function automatic void make_chips(input settings_t settings, input int count);
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [32:0] fraction;
    int          tap_first;
    int          tap_second;
    g1 = settings.code_init[9:0];
    g2 = settings.code_init[19:10];
    fraction = {1'b0, settings.code_phase};
    tap_first = int'(settings.code_init[23:20]);
    tap_second = int'(settings.code_init[27:24]);
    chips = new[count];
    for (int kappa = 0; kappa < count; kappa++) begin
      chips[kappa] = g1[9] ^ tap(g2, tap_first) ^ tap(g2, tap_second);
      fraction = {1'b0, fraction[31:0]} + {1'b0, settings.code_step};
      if (fraction[32]) begin
        g1 = {g1[8:0], g1[2] ^ g1[9]};
        g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      end
    end
  endfunction

  // every result of an interval that starts at sample start of its summation, in the order sent
  function automatic void expect_interval(input int start, input int length, input logic first,
                                          input logic last, input logic map);
    int     wiped_i [];
    int     wiped_q [];
    longint sum_i;
    longint sum_q;
    longint power;
    longint scaled;
    longint result_sum;
    result_t result;

    result_sum = 0;
    wiped_i = new[length];
    wiped_q = new[length];
    for (int bin = 0; bin < BINS; bin++) begin
      logic [31:0] increment;
      logic [31:0] phase;
      increment = active.dop_base + 32'(bin) * active.dop_step;
      phase = '0;
      for (int n = 0; n < length; n++) begin
        int value_i;
        int value_q;
        int k;
        value_i = code_value(samples[n][3:2]);
        value_q = code_value(samples[n][1:0]);
        k = int'(phase[31:29]);
        wiped_i[n] = value_i * cosine(k) + value_q * sine(k);
        wiped_q[n] = value_q * cosine(k) - value_i * sine(k);
        phase = phase + increment;
      end
      for (int lag = 0; lag < lags; lag++) begin
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < length; n++) begin
          int index;
          bit chip;
          index = start + n - lag;
          chip = index >= 0 ? chips[index] : 1'b0;
          if (chip) begin
            sum_i -= wiped_i[n];
            sum_q -= wiped_q[n];
          end else begin
            sum_i += wiped_i[n];
            sum_q += wiped_q[n];
          end
        end
        power = sum_i * sum_i + sum_q * sum_q;
        scaled = power >> active.shift;
        if (scaled > 64'hFFFF_FFFF) begin
          scaled = 64'hFFFF_FFFF;
          saturated_cells++;
        end else if (scaled > largest_unsaturated) begin
          largest_unsaturated = scaled;
        end
        result_sum += scaled;
        result.value = 32'(scaled);
        result.bin = 4'(bin);
        result.lag = 6'(lag);
        result.first = first;
        result.last = last;
        result.map = map;
        result.final_result = bin == BINS - 1 && lag == lags - 1;
        band_expected.push_back(result);
        bank_expected.push_back(result);
      end
    end
    $display("[%0d] samples %0d to %0d of the summation: results sum to %0d", cycle, start, start + length - 1,
             result_sum);
  endfunction

  // results leaving the partition
  int results_moved = 0;
  int held_offers = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && res_valid && hold) held_offers++;
    if (core_rst_n && res_valid && res_ready) begin
      if (band_expected.size() == 0) begin
        fail($sformatf("result bin %0d lag %0d left the partition with none expected", res_bin, res_lag));
      end else begin
        result_t want;
        want = band_expected.pop_front();
        if ({res_bin, res_lag} != {want.bin, want.lag}) begin
          fail($sformatf("result for bin %0d lag %0d, expected bin %0d lag %0d", res_bin, res_lag, want.bin, want.lag));
        end else if (res_data != want.value) begin
          fail($sformatf("bin %0d lag %0d: res_data %08h, expected %08h", res_bin, res_lag, res_data, want.value));
        end
        if ({res_first, res_last, res_map, res_end} != {want.first, want.last, want.map, want.final_result}) begin
          fail($sformatf("bin %0d lag %0d: tags first/last/map/end %b, expected %b", res_bin, res_lag,
                         {res_first, res_last, res_map, res_end},
                         {want.first, want.last, want.map, want.final_result}));
        end
        results_moved++;
      end
    end
  end

  // results reaching the banks, in order through the receive register and its skid entry
  int spare_full_cycles = 0;
  int bank_stall_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && !receive_ready && bank_valid != 0) spare_full_cycles++;
    if (core_rst_n && (bank_valid & ~bank_ready) != 0) bank_stall_cycles++;
    if ((bank_valid & (bank_valid - 8'd1)) != 0) fail($sformatf("requests to several banks at once: %b", bank_valid));
    for (int bank = 0; bank < 8; bank++) begin
      if (core_rst_n && bank_valid[bank] && bank_ready[bank]) begin
        if (bank_expected.size() == 0) begin
          fail($sformatf("request to bank %0d with no result expected", bank));
        end else begin
          result_t want;
          int      want_bank;
          want = bank_expected.pop_front();
          want_bank = (int'(want.lag) + 2 * BAND) % 8;
          if (bank != want_bank) begin
            fail($sformatf("bin %0d lag %0d went to bank %0d, expected %0d", want.bin, want.lag, bank, want_bank));
          end
          if (bank_address != {want.map, want.bin, want.lag[5:3]}) begin
            fail($sformatf("bin %0d lag %0d: bank address %02h, expected %02h", want.bin, want.lag, bank_address,
                           {want.map, want.bin, want.lag[5:3]}));
          end
          if (bank_data != want.value || bank_first != want.first) begin
            fail($sformatf("bin %0d lag %0d: bank data %08h first %b, expected %08h %b", want.bin, want.lag,
                           bank_data, bank_first, want.value, want.first));
          end
        end
      end
    end
  end

  // a summation completes once its last result is in a bank
  int sums_done = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && sum_done) begin
      if (sum_maps.size() == 0) begin
        fail("summation done with none pending");
      end else begin
        logic want_map;
        want_map = sum_maps.pop_front();
        if (sum_done_map != want_map) fail($sformatf("summation done for map %b, expected %b", sum_done_map, want_map));
        if (bank_expected.size() != 0) fail("summation done with results still on their way");
      end
      sums_done++;
    end
  end

  // busy stands while a result of a closed interval is still in the partition
  int since_close = 0;

  always @(posedge core_clk) begin
    if (ivl_end && smp_valid) begin
      since_close = 0;
    end else if (since_close < 1000) begin
      since_close++;
    end
    if (core_rst_n && band_expected.size() != 0 && since_close > 16 && !busy) begin
      fail($sformatf("busy low with %0d results still to leave", band_expected.size()));
    end
  end

  // drive in the cycle after an edge
  task automatic step();
    @(posedge core_clk);
    #(DRIVE);
  endtask

  task automatic write_register(input int offset, input logic [31:0] value);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 4'(offset - 2);
    cfg_wdata = value;
    step();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  // read data stands exactly two cycles after the request
  task automatic read_register(input int offset, output logic [31:0] value);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 4'(offset - 2);
    step();
    cfg_valid = 1'b0;
    step();
    value = cfg_rdata;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      step();
      if (!busy && !path_busy && band_expected.size() == 0 && bank_expected.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // pending settings, then the apply pulse while the partition is idle
  task automatic configure(input settings_t settings);
    write_register(OFFSET_DOP_BASE, settings.dop_base);
    write_register(OFFSET_DOP_STEP, settings.dop_step);
    write_register(OFFSET_CODE_STEP, settings.code_step);
    write_register(OFFSET_CODE_INIT, {4'd0, settings.code_init});
    write_register(OFFSET_CODE_PHASE, settings.code_phase);
    write_register(OFFSET_SHIFT, {28'd0, settings.shift});
    wait_idle();
    apply = 1'b1;
    step();
    apply = 1'b0;
    repeat (4) step();
    active = settings;
  endtask

  // one interval, a sample every cadence cycles; the closing sample waits until the
  // partition is idle, so that no interval is dropped as a replay overrun
  task automatic record_interval(input int start, input int length, input int cadence, input bit random_samples,
                                 input logic first, input logic last, input logic map);
    samples = new[length];
    for (int n = 0; n < length; n++) begin
      samples[n] = random_samples ? next_sample() : 4'b0101;
    end
    for (int n = 0; n < length; n++) begin
      if (n == length - 1) begin
        while (busy || band_expected.size() != 0) step();
        expect_interval(start, length, first, last, map);
        if (last) sum_maps.push_back(map);
      end
      smp_valid = 1'b1;
      smp_data = samples[n];
      ivl_end = n == length - 1;
      ivl_first = first;
      ivl_last = last;
      ivl_map = map;
      step();
      smp_valid = 1'b0;
      ivl_end = 1'b0;
      repeat (cadence - 1) step();
    end
  endtask

  task automatic expect_register(input int offset, input string name, input logic [31:0] want);
    logic [31:0] value;
    read_register(offset, value);
    if (value != want) fail($sformatf("%s reads %0d, expected %0d", name, value, want));
  endtask

  // A constant sample with no carrier and no code step puts lag 0 of the even bins just above
  // 2^32 - 1 after the shift and lag 1 just below it, in both intervals.
  task automatic test_saturation();
    settings_t settings;
    int        lengths [2] = '{6909, 9770};
    logic [3:0] shifts [2] = '{4'd0, 4'd1};

    for (int interval = 0; interval < 2; interval++) begin
      settings.dop_base = '0;
      settings.dop_step = 32'h8000_0000;
      settings.code_step = '0;
      settings.code_init = CODE_INIT_RESET;
      settings.code_phase = '0;
      settings.shift = shifts[interval];
      configure(settings);
      make_chips(settings, lengths[interval]);
      saturated_cells = 0;
      largest_unsaturated = 0;
      record_interval(0, lengths[interval], 2, 1'b0, 1'b1, 1'b1, 1'(interval));
      $display("[%0d] %0d samples, SHIFT %0d: %0d saturated results, largest other %0d (%08h)", cycle,
               lengths[interval], shifts[interval], saturated_cells, largest_unsaturated, 32'(largest_unsaturated));
      if (saturated_cells == 0 || largest_unsaturated < 64'hFFE0_0000) begin
        fail("stimulus does not reach both sides of the saturation limit");
      end
      wait_idle();
      if (8 * lengths[interval] < 65536) begin
        expect_register(OFFSET_MAP_CYCLES, "MAP_CYCLES", 32'(8 * lengths[interval]));
      end
    end
  endtask

  // res_ready held low by the bench and through a full skid buffer, over passes and the last drain
  task automatic test_stall();
    settings_t   settings;
    logic [31:0] value;
    int          length;
    int          moved_before;
    int          last_hold;

    length = 1000;
    settings.dop_base = 32'h0123_4567;
    settings.dop_step = 32'h0089_ABCD;
    settings.code_step = CODE_STEP_GPS;
    settings.code_init = 28'h84F_FFFF;
    settings.code_phase = 32'h7654_3210;
    settings.shift = 4'd3;
    configure(settings);
    make_chips(settings, 3 * length);

    // first interval with no stall, for the undisturbed figures
    record_interval(0, length, 4, 1'b1, 1'b1, 1'b0, 1'b0);
    wait_idle();
    expect_register(OFFSET_MAP_CYCLES, "MAP_CYCLES", 32'(8 * length));
    read_register(OFFSET_DRAIN_CYCLES, value);
    $display("[%0d] no stall: DRAIN_CYCLES %0d", cycle, value);
    if (value < 32'(4 * lags) || value > 32'(4 * lags + 30)) begin
      fail($sformatf("DRAIN_CYCLES %0d without a stall, expected one result every two cycles and the squarer", value));
    end

    // second interval: held from the close for three passes' worth of cycles, so that the
    // replay waits on the drain, then random holds at both ends
    fork
      record_interval(length, length, 4, 1'b1, 1'b0, 1'b0, 1'b0);
      begin
        wait (ivl_end && smp_valid);
        step();
        hold = 1'b1;
        repeat (3 * length) step();
        hold = 1'b0;
        while (band_expected.size() > 0) begin
          hold = $urandom_range(3) == 0;
          bank_ready = $urandom_range(4) == 0 ? 8'h00 : 8'hFF;
          repeat ($urandom_range(1, 30)) step();
        end
        hold = 1'b0;
        bank_ready = '1;
      end
    join
    wait_idle();
    read_register(OFFSET_MAP_CYCLES, value);
    $display("[%0d] held: MAP_CYCLES %0d for %0d samples", cycle, value, length);
    if (value <= 32'(8 * length)) fail($sformatf("MAP_CYCLES %0d with the replay held, expected more than %0d", value, 8 * length));

    // third interval: the banks refuse for long stretches, so only the skid buffer holds the
    // partition, and the last drain is held by the bench after the first result of pass 7
    last_hold = 600;
    fork
      record_interval(2 * length, length, 4, 1'b1, 1'b0, 1'b1, 1'b0);
      begin
        wait (ivl_end && smp_valid);
        moved_before = results_moved;
        while (results_moved < moved_before + 7 * 2 * lags) begin
          bank_ready = ($urandom_range(2) == 0) ? 8'h00 : 8'hFF;
          repeat ($urandom_range(1, 200)) step();
        end
        bank_ready = '1;
        while (results_moved < moved_before + 7 * 2 * lags + 1) step();
        hold = 1'b1;
        repeat (last_hold) step();
        hold = 1'b0;
      end
    join
    wait_idle();
    read_register(OFFSET_DRAIN_CYCLES, value);
    $display("[%0d] last drain held %0d cycles: DRAIN_CYCLES %0d", cycle, last_hold, value);
    if (value < 32'(last_hold + 2 * (2 * lags - 1))) begin
      fail($sformatf("DRAIN_CYCLES %0d with the last drain held %0d cycles", value, last_hold));
    end

    $display("[%0d] offers held %0d, receive ready low %0d, bank refusals %0d", cycle, held_offers,
             spare_full_cycles, bank_stall_cycles);
    if (held_offers == 0 || spare_full_cycles == 0 || bank_stall_cycles == 0) begin
      fail("the stall did not reach the drain and the skid buffer");
    end
  endtask

  // res_ready high in every other cycle from the first offer of an interval on, in both phases;
  // each pass's results must leave within the pass, so the replay never waits
  task automatic test_alternate();
    settings_t   settings;
    logic [31:0] value;
    int          length;

    length = 1000;
    settings.dop_base = 32'h0345_6789;
    settings.dop_step = 32'h0067_89AB;
    settings.code_step = CODE_STEP_GPS;
    settings.code_init = 28'h51A_FFFF;
    settings.code_phase = 32'h1234_5678;
    settings.shift = 4'd2;
    configure(settings);
    make_chips(settings, 2 * length);

    for (int phase = 0; phase < 2; phase++) begin
      fork
        record_interval(phase * length, length, 4, 1'b1, 1'(phase == 0), 1'(phase == 1), 1'b0);
        begin
          wait (ivl_end && smp_valid);
          step();
          while (!res_valid) step();
          hold = phase == 0;
          while (band_expected.size() > 0 || busy) begin
            step();
            hold = ~hold;
          end
          hold = 1'b0;
        end
      join
      wait_idle();
      read_register(OFFSET_MAP_CYCLES, value);
      $display("[%0d] res_ready in every other cycle, phase %0d: MAP_CYCLES %0d, %0d results moved", cycle, phase,
               value, results_moved);
      if (value != 32'(8 * length)) begin
        fail($sformatf("MAP_CYCLES %0d with res_ready in every other cycle, expected %0d", value, 8 * length));
      end
    end
  endtask

  initial begin
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    repeat (4) step();
    core_rst_n = 1'b1;
    repeat (8) step();

    read_register(OFFSET_LAGS, value);
    lags = int'(value);
    if (lags < 24 || lags > MAX_LAGS) begin
      fail($sformatf("LAGS reads %0d", lags));
      finish();
    end

    case (test_name)
      "saturation": test_saturation();
      "stall": test_stall();
      "alternate": test_alternate();
      default: fail($sformatf("no test %s", test_name));
    endcase

    wait_idle();
    expect_register(OFFSET_BAND_STATUS, "BAND_STATUS", 32'd0);
    if (results_moved == 0) fail("no result left the partition");
    if (sum_maps.size() != 0) fail($sformatf("%0d summations not done", sum_maps.size()));
    $display("[%0d] %s: %0d results checked, %0d summations done", cycle, test_name, results_moved, sums_done);
    finish();
  end

endmodule
