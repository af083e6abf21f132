`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 9.708;
  localparam realtime LANE_PERIOD = 25.0;
  localparam realtime HOST_PERIOD = 40.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 5000;
  localparam int SIGNALS = 3 + 4 * 16;

  logic       adc_clk0 = 1'b0;
  logic [3:0] adc_data0 = 4'd0;
  logic       adc_rst0_n = 1'b0;
  logic       adc_clk1 = 1'b0;
  logic [3:0] adc_data1 = 4'd0;
  logic       adc_rst1_n = 1'b0;
  logic       host_rx_clk = 1'b0;
  logic [3:0] host_rx_data = 4'd0;
  logic       host_rst_n = 1'b0;
  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [9:0] scan_in = 10'd0;
  wire        host_tx_clk;
  wire  [3:0] host_tx_data;
  wire  [9:0] scan_out;

  phrae_ddm dut (
    .adc_clk0    (adc_clk0),
    .adc_data0   (adc_data0),
    .adc_rst0_n  (adc_rst0_n),
    .adc_clk1    (adc_clk1),
    .adc_data1   (adc_data1),
    .adc_rst1_n  (adc_rst1_n),
    .host_rx_clk (host_rx_clk),
    .host_rx_data(host_rx_data),
    .host_rst_n  (host_rst_n),
    .host_tx_clk (host_tx_clk),
    .host_tx_data(host_tx_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // free-running clocks, the lanes offset from the core and from each other
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2.0) host_rx_clk = ~host_rx_clk;

  initial begin
    #3.1;
    forever #(LANE_PERIOD / 2.0) adc_clk0 = ~adc_clk0;
  end

  initial begin
    #7.7;
    forever #(LANE_PERIOD / 2.0) adc_clk1 = ~adc_clk1;
  end

  // lane data changes between the edges of its clock
  always @(adc_clk0) begin
    #(LANE_PERIOD / 4.0);
    adc_data0 = 4'($urandom);
  end

  always @(adc_clk1) begin
    #(LANE_PERIOD / 4.0);
    adc_data1 = 4'($urandom);
  end

  // unknown samples per watched signal
  int    unknown [SIGNALS];
  string label [SIGNALS];
  bit    checking = 1'b0;
  int    samples = 0;
  int    host_tx_edges = 0;

  always @(posedge host_tx_clk) if (checking) host_tx_edges++;

  task automatic watch(input int index, input string name, input logic [63:0] value, input bit valid);
    label[index] = name;
    if (valid && $isunknown(value)) begin
      if (unknown[index] == 0) $display("%0t ps: %s unknown (%0b)", $time, name, value);
      unknown[index]++;
    end
  endtask

  // Controls count in every sample, data and the result flags only while
  // their valid is high.
  task automatic watch_band(input int base, input string name, input logic res_valid, input logic res_ready,
                            input logic res_first, input logic res_last, input logic res_map,
                            input logic res_end, input logic [41:0] res_payload, input logic busy,
                            input logic [1:0] band_scan_out, input logic [3:0] interval, input logic apply,
                            input logic cfg_valid, input logic cfg_write, input logic [35:0] cfg_request,
                            input logic smp_valid, input logic [3:0] smp_data, input logic rst_n);
    watch(base + 0, {name, ".res_valid"}, res_valid, 1'b1);
    watch(base + 1, {name, ".res_ready"}, res_ready, 1'b1);
    watch(base + 2, {name, ".busy"}, busy, 1'b1);
    watch(base + 3, {name, ".scan_out"}, band_scan_out, 1'b1);
    watch(base + 4, {name, ".ivl_*"}, interval, 1'b1);
    watch(base + 5, {name, ".apply"}, apply, 1'b1);
    watch(base + 6, {name, ".cfg_valid"}, cfg_valid, 1'b1);
    watch(base + 7, {name, ".smp_valid"}, smp_valid, 1'b1);
    watch(base + 8, {name, ".core_rst_n"}, rst_n, 1'b1);
    watch(base + 9, {name, ".res_first"}, res_first, res_valid === 1'b1);
    watch(base + 10, {name, ".res_last"}, res_last, res_valid === 1'b1);
    watch(base + 11, {name, ".res_map"}, res_map, res_valid === 1'b1);
    watch(base + 12, {name, ".res_end"}, res_end, res_valid === 1'b1);
    watch(base + 13, {name, ".res_data/bin/lag"}, res_payload, res_valid === 1'b1);
    watch(base + 14, {name, ".cfg_write/addr/wdata"}, {cfg_write, cfg_request}, cfg_valid === 1'b1);
    watch(base + 15, {name, ".smp_data"}, smp_data, smp_valid === 1'b1);
  endtask

  `define WATCH_BAND(base, band) \
    watch_band(base, `"band`", dut.band.res_valid, dut.band.res_ready, dut.band.res_first, dut.band.res_last, \
               dut.band.res_map, dut.band.res_end, {dut.band.res_data, dut.band.res_bin, dut.band.res_lag}, \
               dut.band.busy, dut.band.scan_out, \
               {dut.band.ivl_end, dut.band.ivl_first, dut.band.ivl_last, dut.band.ivl_map}, \
               dut.band.apply, dut.band.cfg_valid, dut.band.cfg_write, {dut.band.cfg_addr, dut.band.cfg_wdata}, \
               dut.band.smp_valid, dut.band.smp_data, dut.band.core_rst_n)

  // sampled every nanosecond, half way between the steps of the clocks
  initial begin
    #0.5;
    forever begin
      #1.0;
      if (checking) begin
        samples++;
        watch(0, "host_tx_clk", host_tx_clk, 1'b1);
        watch(1, "host_tx_data", host_tx_data, 1'b1);
        watch(2, "scan_out", scan_out, 1'b1);
        `WATCH_BAND(3, u_band0);
        `WATCH_BAND(19, u_band1);
        `WATCH_BAND(35, u_band2);
        `WATCH_BAND(51, u_band3);
      end
    end
  end

  // resets with every clock running, then release and watch
  initial begin
    int failed;
    int passed;

    repeat (RESET_CYCLES) @(posedge host_rx_clk);
    #1.3;
    core_rst_n = 1'b1;
    adc_rst0_n = 1'b1;
    adc_rst1_n = 1'b1;
    host_rst_n = 1'b1;
    $display("%0t ps: resets released", $time);

    repeat (SETTLE_CYCLES) @(posedge host_rx_clk);
    checking = 1'b1;
    $display("%0t ps: checking from here for %0d core cycles", $time, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    failed = 0;
    passed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("%s: unknown in %0d of %0d samples", label[i], unknown[i], samples);
      end
    end
    // a forwarded clock that stands still would pass unseen
    if (host_tx_edges < CHECK_CYCLES / 8) begin
      failed++;
      $display("host_tx_clk: %0d rising edges while checked", host_tx_edges);
    end else begin
      passed++;
    end

    $display("fourstate: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && samples > 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
