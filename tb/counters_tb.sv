`timescale 1ns/1ps

module counters_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime DRIVE = 1.0;
  localparam int LIMIT = 65535;
  localparam longint WATCHDOG_CYCLES = 1000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;

  logic [1:0]  lane0_gray = 2'b00;
  logic [1:0]  lane1_gray = 2'b00;
  logic [15:0] drops;

  logic        check = 1'b0;
  logic        enable = 1'b1;
  logic        continued = 1'b0;
  logic [11:0] lane0_recent = '0;
  logic [11:0] lane1_recent = '0;
  logic [15:0] lane0_errors;
  logic [15:0] lane1_errors;
  logic [15:0] pair_errors;

  front_drops u_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .lane0_gray(lane0_gray),
    .lane1_gray(lane1_gray),
    .drops     (drops)
  );

  front_ramp_check u_ramp (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (check),
    .enable      (enable),
    .clear       (clear),
    .continued   (continued),
    .lane0_recent(lane0_recent),
    .lane1_recent(lane1_recent),
    .lane0_errors(lane0_errors),
    .lane1_errors(lane1_errors),
    .pair_errors (pair_errors)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int     error_count = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("[%0d] ERROR %s", cycle, message);
  endfunction

  task automatic finish();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL counters_tb: %0d errors", error_count);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish();
    end
  end

  task automatic step();
    @(posedge clk);
    #(DRIVE);
  endtask

  function automatic int saturate(input longint count);
    return count > LIMIT ? LIMIT : int'(count);
  endfunction

  // LANE_DROPS: each lane's dropped words arrive as a two-bit Gray count
  longint dropped;
  int     drops_seen;

  function automatic logic [1:0] gray_step(input logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  // a lane drops at most one word a lane cycle, about 2.6 core cycles, so the steps come every third cycle
  task automatic drop_words(input bit lane0, input bit lane1);
    if (lane0) lane0_gray = gray_step(lane0_gray);
    if (lane1) lane1_gray = gray_step(lane1_gray);
    dropped += int'(lane0) + int'(lane1);
    repeat (3) step();
  endtask

  task automatic expect_drops(input string when);
    repeat (6) step();
    if (int'(drops) != saturate(dropped)) fail($sformatf("LANE_DROPS %0d %s, expected %0d", drops, when, saturate(dropped)));
  endtask

  // the count never falls between clears, so a wrap past the limit shows at once
  bit drops_cleared = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !drops_cleared && int'(drops) < drops_seen) begin
      fail($sformatf("LANE_DROPS fell from %0d to %0d", drops_seen, drops));
    end
    drops_seen = int'(drops);
    drops_cleared = clear;
  end

  task automatic test_drops();
    longint limit_reached;

    dropped = 0;
    expect_drops("after reset");

    while (dropped < LIMIT - 1) begin
      bit lane0;
      bit lane1;
      lane0 = $urandom_range(3) != 0;
      lane1 = $urandom_range(3) != 0;
      if (dropped + int'(lane0) + int'(lane1) > LIMIT - 1) lane1 = 1'b0;
      drop_words(lane0, lane1);
      if (dropped % 4096 < 2) expect_drops($sformatf("after %0d words", dropped));
    end
    expect_drops("one below the limit");

    // both lanes in one step from 65,534, then more drops at the limit
    drop_words(1'b1, 1'b1);
    expect_drops("at the limit");
    for (int word = 0; word < 40; word++) drop_words(1'b1, word % 2 == 0);
    expect_drops("past the limit");
    limit_reached = dropped;

    clear = 1'b1;
    step();
    clear = 1'b0;
    dropped = 0;
    expect_drops("after clear");
    for (int word = 0; word < 5; word++) drop_words(1'b1, 1'b0);
    expect_drops("after clear and five drops");
    $display("[%0d] LANE_DROPS: %0d words dropped before the clear, held at %0d", cycle, limit_reached, LIMIT);
  endtask

  // LANE0_ERRORS, LANE1_ERRORS and PAIR_ERRORS: a check takes two samples of each lane, with the
  // sample before them, and y(0) of a lane start has no predecessor
  logic [3:0] previous0;
  logic [3:0] previous1;
  bit         has_previous;
  longint     lane0_count;
  longint     lane1_count;
  longint     pair_count;
  int         checks;

  task automatic check_samples(input logic [3:0] first0, input logic [3:0] second0, input logic [3:0] first1,
                               input logic [3:0] second1);
    check = 1'b1;
    continued = has_previous;
    lane0_recent = {second0, first0, previous0};
    lane1_recent = {second1, first1, previous1};
    if (enable) begin
      if (has_previous && first0 != previous0 + 4'd1) lane0_count++;
      if (second0 != first0 + 4'd1) lane0_count++;
      if (has_previous && first1 != previous1 + 4'd1) lane1_count++;
      if (second1 != first1 + 4'd1) lane1_count++;
      if (first0 != first1) pair_count++;
      if (second0 != second1) pair_count++;
    end
    previous0 = second0;
    previous1 = second1;
    has_previous = 1'b1;
    checks++;
    step();
    check = 1'b0;
    lane0_recent = $urandom;
    lane1_recent = $urandom;
    if (int'(lane0_errors) != saturate(lane0_count) || int'(lane1_errors) != saturate(lane1_count) ||
        int'(pair_errors) != saturate(pair_count)) begin
      fail($sformatf("check %0d: counts %0d %0d %0d, expected %0d %0d %0d", checks, lane0_errors, lane1_errors,
                     pair_errors, saturate(lane0_count), saturate(lane1_count), saturate(pair_count)));
    end
    if ($urandom_range(1) == 0) step();
  endtask

  task automatic clear_counts();
    clear = 1'b1;
    step();
    clear = 1'b0;
    lane0_count = 0;
    lane1_count = 0;
    pair_count = 0;
    if (lane0_errors != 0 || lane1_errors != 0 || pair_errors != 0) fail("counts not cleared");
  endtask

  function automatic logic [3:0] ramp_sample(input logic [3:0] previous);
    return $urandom_range(3) != 0 ? previous + 4'd1 : 4'($urandom);
  endfunction

  task automatic test_ramp();
    logic [3:0] sample0 [2];
    logic [3:0] sample1 [2];

    lane0_count = 0;
    lane1_count = 0;
    pair_count = 0;
    checks = 0;
    previous0 = 4'($urandom);
    previous1 = 4'($urandom);
    has_previous = 1'b0;

    // mostly a ramp, with breaks, a skew between the lanes, stretches with the check off,
    // a clear and a lane start
    for (int index = 0; index < 4000; index++) begin
      if (index == 1500) clear_counts();
      if (index == 2500) has_previous = 1'b0;
      enable = !(index % 700 >= 600);
      sample0[0] = ramp_sample(previous0);
      sample0[1] = ramp_sample(sample0[0]);
      sample1[0] = $urandom_range(3) != 0 ? sample0[0] : ramp_sample(previous1);
      sample1[1] = $urandom_range(3) != 0 ? sample0[1] : ramp_sample(sample1[0]);
      check_samples(sample0[0], sample0[1], sample1[0], sample1[1]);
    end
    enable = 1'b1;

    // to the limit: lane 0 stands still (two errors a check, past 65,534 by one), lane 1 steps
    // from 0 to 1 (one error a check, to exactly 65,535), and the lanes always differ
    clear_counts();
    while (lane1_count < LIMIT + 20) begin
      check_samples(4'd5, 4'd5, 4'd0, 4'd1);
    end
    $display("[%0d] ramp counters after %0d checks: %0d %0d %0d, unsaturated %0d %0d %0d", cycle, checks,
             lane0_errors, lane1_errors, pair_errors, lane0_count, lane1_count, pair_count);

    // held while the check is off, then cleared
    enable = 1'b0;
    for (int index = 0; index < 50; index++) check_samples(4'd5, 4'd5, 4'd0, 4'd1);
    enable = 1'b1;
    clear_counts();
    check_samples(4'd5, 4'd7, 4'd5, 4'd6);
  endtask

  initial begin
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    test_drops();
    test_ramp();

    finish();
  end

endmodule
