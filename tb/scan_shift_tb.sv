`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CHIP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 8192;
  localparam realtime PERIOD = 40.0;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef CHIP
  wire       host_tx_clk;
  wire [3:0] host_tx_data;

  // functional clocks held low, the test clock muxes pass core_clk
  phrae_ddm dut (
    .adc_clk0    (1'b0),
    .adc_data0   (4'd0),
    .adc_rst0_n  (core_rst_n),
    .adc_clk1    (1'b0),
    .adc_data1   (4'd0),
    .adc_rst1_n  (core_rst_n),
    .host_rx_clk (1'b0),
    .host_rx_data(4'd0),
    .host_rst_n  (core_rst_n),
    .host_tx_clk (host_tx_clk),
    .host_tx_data(host_tx_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire [31:0] cfg_rdata;
  wire        res_valid;
  wire [31:0] res_data;
  wire [3:0]  res_bin;
  wire [5:0]  res_lag;
  wire        res_first;
  wire        res_last;
  wire        res_map;
  wire        res_end;
  wire        busy;

  ddm_band dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_valid (1'b0),
    .smp_data  (4'd0),
    .ivl_end   (1'b0),
    .ivl_first (1'b0),
    .ivl_last  (1'b0),
    .ivl_map   (1'b0),
    .apply     (1'b0),
    .cfg_valid (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (4'd0),
    .cfg_wdata (32'd0),
    .cfg_rdata (cfg_rdata),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .res_bin   (res_bin),
    .res_lag   (res_lag),
    .res_first (res_first),
    .res_last  (res_last),
    .res_map   (res_map),
    .res_end   (res_end),
    .busy      (busy)
  );
`endif

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // expected lengths, in flops
  int length [CHAINS];
  int longest = 0;
  int pattern_bits;
  int cycles;

  // sent and returned bits, 2 for an unknown level
  bit [1:0] sent [CHAINS][2*MAX_LENGTH+64];
  bit [1:0] returned [CHAINS][2*MAX_LENGTH+64];

  int failed = 0;
  int passed = 0;

  // first latency at which the whole returned window matches, else -1
  function automatic int latency_of(input int chain);
    for (int delay = 0; delay + pattern_bits / 2 <= cycles; delay++) begin
      bit match;
      match = 1'b1;
      for (int n = delay; n < cycles && match; n++) begin
        match = returned[chain][n] == sent[chain][n - delay];
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    string name;
    bit [31:0] lfsr;

    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c])) begin
        $display("SCAN FAIL: no expected length for chain %0d (+length%0d)", c, c);
        $finish;
      end
      if (length[c] < 0 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has %0d flops, outside 0 to %0d", c, length[c], MAX_LENGTH);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end

    // every chain gets a pattern longer than the longest chain
    pattern_bits = longest + 64;
    cycles = longest + pattern_bits;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int n = 0; n < cycles; n++) begin
        lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h04C1_1DB7 : 32'h0);
        sent[c][n] = {1'b0, lfsr[0]};
      end
    end

    // reset pulse, then shift mode throughout
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // Drive after the falling edge and strobe before the rising one, so that
    // a falling-edge flop at a chain's head costs a full cycle like any other.
    for (int n = 0; n < cycles; n++) begin
      @(posedge core_clk);
      #(PERIOD * 5 / 8);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = sent[c][n][0];
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        returned[c][n] = $isunknown(scan_out[c]) ? 2'd2 : {1'b0, scan_out[c]};
      end
    end

    // each chain returns its pattern exactly after its length
    for (int c = 0; c < CHAINS; c++) begin
      int mismatches;
      int unknown;
      int first_bad;
      int ones;
      int delay;

      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      ones = 0;

      for (int n = length[c]; n < length[c] + pattern_bits; n++) begin
        if (returned[c][n] == 2'd2) unknown++;
        if (returned[c][n] != sent[c][n - length[c]]) begin
          mismatches++;
          if (first_bad < 0) first_bad = n;
        end
        ones += int'(sent[c][n - length[c]] == 2'd1);
      end

      if (mismatches == 0 && ones > 0 && ones < pattern_bits) begin
        passed++;
        $display("chain %0d: %0d bits returned after %0d cycles", c, pattern_bits, length[c]);
      end else begin
        failed++;
        delay = latency_of(c);
        $display("chain %0d: %0d of %0d bits wrong (%0d unknown), the first in cycle %0d, and %s", c,
                 mismatches, pattern_bits, unknown, first_bad,
                 delay < 0 ? "the pattern never returns"
                           : $sformatf("the pattern returns after %0d cycles, not %0d", delay, length[c]));
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * (4 * MAX_LENGTH + 1000));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
