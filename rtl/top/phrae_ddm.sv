module phrae_ddm (
  // west, digitizer lanes
  input  logic       adc_clk0,
  input  logic [3:0] adc_data0,
  input  logic       adc_rst0_n,
  input  logic       adc_clk1,
  input  logic [3:0] adc_data1,
  input  logic       adc_rst1_n,

  // east, host link
  input  logic       host_rx_clk,
  input  logic [3:0] host_rx_data,
  input  logic       host_rst_n,
  output logic       host_tx_clk,
  output logic [3:0] host_tx_data,

  // south, clock, reset and test
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  // Lags per pass. It must equal the default of ddm_band, which is hardened
  // and instantiated without an override, and the assertion on the last result
  // of each interval below checks that it does.
  localparam int LAGS = 24;

  // core side of the pads
  logic       adc_clk0_p2c;
  logic [3:0] adc_data0_p2c;
  logic       adc_rst0_n_p2c;
  logic       adc_clk1_p2c;
  logic [3:0] adc_data1_p2c;
  logic       adc_rst1_n_p2c;
  logic       host_rx_clk_p2c;
  logic [3:0] host_rx_data_p2c;
  logic       host_rst_n_p2c;
  logic       host_tx_clk_c2p;
  logic [3:0] host_tx_data_c2p;
  logic       core_clk_p2c;
  logic       core_rst_n_p2c;
  logic       scan_en_p2c;
  logic       test_mode_p2c;
  logic [9:0] scan_in_p2c;
  logic [9:0] scan_out_c2p;

  // clocks and reset
  logic lane0_clk;
  logic lane1_clk;
  logic host_clk;
  logic core_rst_sync_n;

  // front end
  logic         blk_valid;
  logic [15:0]  blk_samples;
  logic [31:0]  blk_index;
  logic         lane_restart;
  logic [15:0]  lane0_errors;
  logic [15:0]  lane1_errors;
  logic [15:0]  pair_errors;
  logic [15:0]  lane_drops;
  logic         slip_lost;

  // link
  logic         reg_valid;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         map_req_valid;
  logic [1:0]   map_req_band;
  logic         map_req_ready;
  logic         map_word_valid;
  logic [31:0]  map_word_data;
  logic         map_word_ready;
  logic         crc_error;
  logic         format_error;
  logic         drop_error;

  // settings
  logic         run;
  logic         lane_en;
  logic         ramp_check;
  logic         clear_counts;
  logic [1:0]   slip0;
  logic [1:0]   slip1;
  logic [31:0]  start_block;
  logic [511:0] coef;
  logic [13:0]  n_coh;
  logic [15:0]  n_sum;
  logic [11:0]  channel;
  logic [67:0]  threshold;
  logic         settings_dirty;
  logic         apply;

  // summation control
  logic         smp_valid;
  logic [15:0]  smp_data;
  logic         ivl_end;
  logic         ivl_first;
  logic         ivl_last;
  logic         ivl_map;
  logic         recording;
  logic         waiting;
  logic         discarded;
  logic [63:0]  map_count;
  logic [3:0]   unread;
  logic [3:0]   overrun;
  logic [3:0]   held_map;
  logic [3:0]   read_done;

  // partitions, band b in element or slice b
  logic [1:0]   band_scan_out [4];
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [127:0] cfg_rdata;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [31:0]  res_data [4];
  logic [3:0]   res_bin [4];
  logic [5:0]   res_lag [4];
  logic [3:0]   res_first;
  logic [3:0]   res_last;
  logic [3:0]   res_map;
  logic [3:0]   res_end;
  logic [3:0]   partition_busy;

  // result receive to the banks
  logic [7:0]   receive_valid [4];
  logic [7:0]   receive_ready [4];
  logic [7:0]   receive_busy [4];
  logic [31:0]  receive_address;
  logic [127:0] receive_data;
  logic [3:0]   receive_first;
  logic [3:0]   path_busy;
  logic [3:0]   sum_done;
  logic [3:0]   sum_done_map;
  logic [3:0]   bank_valid [8];
  logic [3:0]   bank_ready [8];
  logic [3:0]   bank_busy [8];

  // readout to the banks
  logic [7:0]   read_valid;
  logic [7:0]   read_ready;
  logic [9:0]   read_address;
  logic [7:0]   read_data_valid;
  logic [255:0] read_data;

  // the top's own scan chains, stitched after placement
  logic [1:0]   top_scan_out;

  // west pads
  sg13g2_IOPadIn u_pad_west_adc_clk0 (.pad(adc_clk0), .p2c(adc_clk0_p2c));
  sg13g2_IOPadIn u_pad_west_adc_data0_0 (.pad(adc_data0[0]), .p2c(adc_data0_p2c[0]));
  sg13g2_IOPadIn u_pad_west_adc_data0_1 (.pad(adc_data0[1]), .p2c(adc_data0_p2c[1]));
  sg13g2_IOPadIn u_pad_west_adc_data0_2 (.pad(adc_data0[2]), .p2c(adc_data0_p2c[2]));
  sg13g2_IOPadIn u_pad_west_adc_data0_3 (.pad(adc_data0[3]), .p2c(adc_data0_p2c[3]));
  sg13g2_IOPadIn u_pad_west_adc_rst0_n (.pad(adc_rst0_n), .p2c(adc_rst0_n_p2c));
  sg13g2_IOPadIn u_pad_west_adc_clk1 (.pad(adc_clk1), .p2c(adc_clk1_p2c));
  sg13g2_IOPadIn u_pad_west_adc_data1_0 (.pad(adc_data1[0]), .p2c(adc_data1_p2c[0]));
  sg13g2_IOPadIn u_pad_west_adc_data1_1 (.pad(adc_data1[1]), .p2c(adc_data1_p2c[1]));
  sg13g2_IOPadIn u_pad_west_adc_data1_2 (.pad(adc_data1[2]), .p2c(adc_data1_p2c[2]));
  sg13g2_IOPadIn u_pad_west_adc_data1_3 (.pad(adc_data1[3]), .p2c(adc_data1_p2c[3]));
  sg13g2_IOPadIn u_pad_west_adc_rst1_n (.pad(adc_rst1_n), .p2c(adc_rst1_n_p2c));

  // east pads
  sg13g2_IOPadIn u_pad_east_host_rx_clk (.pad(host_rx_clk), .p2c(host_rx_clk_p2c));
  sg13g2_IOPadIn u_pad_east_host_rx_data_0 (.pad(host_rx_data[0]), .p2c(host_rx_data_p2c[0]));
  sg13g2_IOPadIn u_pad_east_host_rx_data_1 (.pad(host_rx_data[1]), .p2c(host_rx_data_p2c[1]));
  sg13g2_IOPadIn u_pad_east_host_rx_data_2 (.pad(host_rx_data[2]), .p2c(host_rx_data_p2c[2]));
  sg13g2_IOPadIn u_pad_east_host_rx_data_3 (.pad(host_rx_data[3]), .p2c(host_rx_data_p2c[3]));
  sg13g2_IOPadIn u_pad_east_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_p2c));
  sg13g2_IOPadOut16mA u_pad_east_host_tx_clk (.pad(host_tx_clk), .c2p(host_tx_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_east_host_tx_data_0 (.pad(host_tx_data[0]), .c2p(host_tx_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_east_host_tx_data_1 (.pad(host_tx_data[1]), .c2p(host_tx_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_east_host_tx_data_2 (.pad(host_tx_data[2]), .c2p(host_tx_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_east_host_tx_data_3 (.pad(host_tx_data[3]), .c2p(host_tx_data_c2p[3]));

  // south pads
  sg13g2_IOPadIn u_pad_south_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  sg13g2_IOPadIn u_pad_south_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_p2c));
  sg13g2_IOPadIn u_pad_south_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_south_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_south_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_p2c[0]));
  sg13g2_IOPadIn u_pad_south_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_p2c[1]));
  sg13g2_IOPadIn u_pad_south_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_p2c[2]));
  sg13g2_IOPadIn u_pad_south_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_p2c[3]));
  sg13g2_IOPadIn u_pad_south_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_p2c[4]));
  sg13g2_IOPadIn u_pad_south_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_p2c[5]));
  sg13g2_IOPadIn u_pad_south_scan_in_6 (.pad(scan_in[6]), .p2c(scan_in_p2c[6]));
  sg13g2_IOPadIn u_pad_south_scan_in_7 (.pad(scan_in[7]), .p2c(scan_in_p2c[7]));
  sg13g2_IOPadIn u_pad_south_scan_in_8 (.pad(scan_in[8]), .p2c(scan_in_p2c[8]));
  sg13g2_IOPadIn u_pad_south_scan_in_9 (.pad(scan_in[9]), .p2c(scan_in_p2c[9]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_6 (.pad(scan_out[6]), .c2p(scan_out_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_7 (.pad(scan_out[7]), .c2p(scan_out_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_8 (.pad(scan_out[8]), .c2p(scan_out_c2p[8]));
  sg13g2_IOPadOut16mA u_pad_south_scan_out_9 (.pad(scan_out[9]), .c2p(scan_out_c2p[9]));

  // supply pads, joined by the flow
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();

  // test clock muxes, core_clk for every clock in test mode
  clock_mux u_lane0_clock_mux (
    .clk_func   (adc_clk0_p2c),
    .clk_test   (core_clk_p2c),
    .select_test(test_mode_p2c),
    .clk_out    (lane0_clk)
  );

  clock_mux u_lane1_clock_mux (
    .clk_func   (adc_clk1_p2c),
    .clk_test   (core_clk_p2c),
    .select_test(test_mode_p2c),
    .clk_out    (lane1_clk)
  );

  clock_mux u_host_clock_mux (
    .clk_func   (host_rx_clk_p2c),
    .clk_test   (core_clk_p2c),
    .select_test(test_mode_p2c),
    .clk_out    (host_clk)
  );

  // forwarded transmit clock
  clock_inverter u_host_tx_clock (
    .clk_in (host_clk),
    .clk_out(host_tx_clk_c2p)
  );

  reset_sync u_core_reset (
    .clk      (core_clk_p2c),
    .rst_in_n (core_rst_n_p2c),
    .test_mode(test_mode_p2c),
    .rst_out_n(core_rst_sync_n)
  );

  // The top's two chains are stitched after placement between these scan
  // inputs and their output gates, so the netlist keeps both ends.
  assign top_scan_out = scan_in_p2c[9:8];

  // scan outputs, held at 0 outside test mode

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scan_out_c2p[2*b +: 2] = band_scan_out[b] & {2{test_mode_p2c}};
    end
    scan_out_c2p[9:8] = top_scan_out & {2{test_mode_p2c}};
  end

  front_end u_front (
    .lane0_clk      (lane0_clk),
    .lane0_data     (adc_data0_p2c),
    .lane0_rst_pin_n(adc_rst0_n_p2c),
    .lane1_clk      (lane1_clk),
    .lane1_data     (adc_data1_p2c),
    .lane1_rst_pin_n(adc_rst1_n_p2c),
    .core_clk       (core_clk_p2c),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_pin_n (core_rst_n_p2c),
    .test_mode      (test_mode_p2c),
    .scan_en        (scan_en_p2c),
    .lane_en        (lane_en),
    .ramp_check     (ramp_check),
    .clear_counts   (clear_counts),
    .slip0          (slip0),
    .slip1          (slip1),
    .coef           (coef),
    .channel        (channel),
    .threshold      (threshold),
    .blk_valid      (blk_valid),
    .blk_samples    (blk_samples),
    .blk_index      (blk_index),
    .lane_restart   (lane_restart),
    .lane0_errors   (lane0_errors),
    .lane1_errors   (lane1_errors),
    .pair_errors    (pair_errors),
    .lane_drops     (lane_drops),
    .slip_lost      (slip_lost)
  );

  host_link #(
    .LAGS(LAGS)
  ) u_link (
    .host_clk      (host_clk),
    .host_rst_pin_n(host_rst_n_p2c),
    .rx_data       (host_rx_data_p2c),
    .tx_data       (host_tx_data_c2p),
    .core_clk      (core_clk_p2c),
    .core_rst_n    (core_rst_sync_n),
    .core_rst_pin_n(core_rst_n_p2c),
    .test_mode     (test_mode_p2c),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .map_req_valid (map_req_valid),
    .map_req_band  (map_req_band),
    .map_req_ready (map_req_ready),
    .map_word_valid(map_word_valid),
    .map_word_data (map_word_data),
    .map_word_ready(map_word_ready),
    .crc_error     (crc_error),
    .format_error  (format_error),
    .drop_error    (drop_error)
  );

  reg_block u_reg_block (
    .clk           (core_clk_p2c),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en_p2c),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .run           (run),
    .lane_en       (lane_en),
    .ramp_check    (ramp_check),
    .clear_counts  (clear_counts),
    .slip0         (slip0),
    .slip1         (slip1),
    .start_block   (start_block),
    .coef          (coef),
    .n_coh         (n_coh),
    .n_sum         (n_sum),
    .channel       (channel),
    .threshold     (threshold),
    .settings_dirty(settings_dirty),
    .apply         (apply),
    .recording     (recording),
    .waiting       (waiting),
    .partition_busy(partition_busy),
    .discarded     (discarded),
    .map_count     (map_count),
    .unread        (unread),
    .overrun       (overrun),
    .lane0_errors  (lane0_errors),
    .lane1_errors  (lane1_errors),
    .pair_errors   (pair_errors),
    .lane_drops    (lane_drops),
    .slip_lost     (slip_lost),
    .crc_error     (crc_error),
    .format_error  (format_error),
    .drop_error    (drop_error)
  );

  top_control u_control (
    .clk           (core_clk_p2c),
    .rst_n         (core_rst_sync_n),
    .run           (run),
    .start_block   (start_block),
    .n_coh         (n_coh),
    .n_sum         (n_sum),
    .settings_dirty(settings_dirty),
    .clear_counts  (clear_counts),
    .apply         (apply),
    .blk_valid     (blk_valid),
    .blk_samples   (blk_samples),
    .blk_index     (blk_index),
    .lane_restart  (lane_restart),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .ivl_end       (ivl_end),
    .ivl_first     (ivl_first),
    .ivl_last      (ivl_last),
    .ivl_map       (ivl_map),
    .partition_busy(partition_busy),
    .path_busy     (path_busy),
    .sum_done      (sum_done),
    .sum_done_map  (sum_done_map),
    .read_done     (read_done),
    .recording     (recording),
    .waiting       (waiting),
    .discarded     (discarded),
    .map_count     (map_count),
    .unread        (unread),
    .overrun       (overrun),
    .held_map      (held_map)
  );

  // band partitions
  ddm_band u_band0 (
    .core_clk  (core_clk_p2c),
    .core_rst_n(core_rst_sync_n),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .scan_in   (scan_in_p2c[1:0]),
    .scan_out  (band_scan_out[0]),
    .smp_valid (smp_valid),
    .smp_data  (smp_data[3:0]),
    .ivl_end   (ivl_end),
    .ivl_first (ivl_first),
    .ivl_last  (ivl_last),
    .ivl_map   (ivl_map),
    .apply     (apply),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[31:0]),
    .res_valid (res_valid[0]),
    .res_ready (res_ready[0]),
    .res_data  (res_data[0]),
    .res_bin   (res_bin[0]),
    .res_lag   (res_lag[0]),
    .res_first (res_first[0]),
    .res_last  (res_last[0]),
    .res_map   (res_map[0]),
    .res_end   (res_end[0]),
    .busy      (partition_busy[0])
  );

  ddm_band u_band1 (
    .core_clk  (core_clk_p2c),
    .core_rst_n(core_rst_sync_n),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .scan_in   (scan_in_p2c[3:2]),
    .scan_out  (band_scan_out[1]),
    .smp_valid (smp_valid),
    .smp_data  (smp_data[7:4]),
    .ivl_end   (ivl_end),
    .ivl_first (ivl_first),
    .ivl_last  (ivl_last),
    .ivl_map   (ivl_map),
    .apply     (apply),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[63:32]),
    .res_valid (res_valid[1]),
    .res_ready (res_ready[1]),
    .res_data  (res_data[1]),
    .res_bin   (res_bin[1]),
    .res_lag   (res_lag[1]),
    .res_first (res_first[1]),
    .res_last  (res_last[1]),
    .res_map   (res_map[1]),
    .res_end   (res_end[1]),
    .busy      (partition_busy[1])
  );

  ddm_band u_band2 (
    .core_clk  (core_clk_p2c),
    .core_rst_n(core_rst_sync_n),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .scan_in   (scan_in_p2c[5:4]),
    .scan_out  (band_scan_out[2]),
    .smp_valid (smp_valid),
    .smp_data  (smp_data[11:8]),
    .ivl_end   (ivl_end),
    .ivl_first (ivl_first),
    .ivl_last  (ivl_last),
    .ivl_map   (ivl_map),
    .apply     (apply),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[95:64]),
    .res_valid (res_valid[2]),
    .res_ready (res_ready[2]),
    .res_data  (res_data[2]),
    .res_bin   (res_bin[2]),
    .res_lag   (res_lag[2]),
    .res_first (res_first[2]),
    .res_last  (res_last[2]),
    .res_map   (res_map[2]),
    .res_end   (res_end[2]),
    .busy      (partition_busy[2])
  );

  ddm_band u_band3 (
    .core_clk  (core_clk_p2c),
    .core_rst_n(core_rst_sync_n),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .scan_in   (scan_in_p2c[7:6]),
    .scan_out  (band_scan_out[3]),
    .smp_valid (smp_valid),
    .smp_data  (smp_data[15:12]),
    .ivl_end   (ivl_end),
    .ivl_first (ivl_first),
    .ivl_last  (ivl_last),
    .ivl_map   (ivl_map),
    .apply     (apply),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[127:96]),
    .res_valid (res_valid[3]),
    .res_ready (res_ready[3]),
    .res_data  (res_data[3]),
    .res_bin   (res_bin[3]),
    .res_lag   (res_lag[3]),
    .res_first (res_first[3]),
    .res_last  (res_last[3]),
    .res_map   (res_map[3]),
    .res_end   (res_end[3]),
    .busy      (partition_busy[3])
  );

  // result receive at each partition edge
  top_receive #(
    .BAND(0)
  ) u_receive0 (
    .clk         (core_clk_p2c),
    .rst_n       (core_rst_sync_n),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .res_data    (res_data[0]),
    .res_bin     (res_bin[0]),
    .res_lag     (res_lag[0]),
    .res_first   (res_first[0]),
    .res_last    (res_last[0]),
    .res_map     (res_map[0]),
    .res_end     (res_end[0]),
    .bank_valid  (receive_valid[0]),
    .bank_ready  (receive_ready[0]),
    .bank_address(receive_address[7:0]),
    .bank_data   (receive_data[31:0]),
    .bank_first  (receive_first[0]),
    .bank_busy   (receive_busy[0]),
    .path_busy   (path_busy[0]),
    .sum_done    (sum_done[0]),
    .sum_done_map(sum_done_map[0])
  );

  top_receive #(
    .BAND(1)
  ) u_receive1 (
    .clk         (core_clk_p2c),
    .rst_n       (core_rst_sync_n),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .res_data    (res_data[1]),
    .res_bin     (res_bin[1]),
    .res_lag     (res_lag[1]),
    .res_first   (res_first[1]),
    .res_last    (res_last[1]),
    .res_map     (res_map[1]),
    .res_end     (res_end[1]),
    .bank_valid  (receive_valid[1]),
    .bank_ready  (receive_ready[1]),
    .bank_address(receive_address[15:8]),
    .bank_data   (receive_data[63:32]),
    .bank_first  (receive_first[1]),
    .bank_busy   (receive_busy[1]),
    .path_busy   (path_busy[1]),
    .sum_done    (sum_done[1]),
    .sum_done_map(sum_done_map[1])
  );

  top_receive #(
    .BAND(2)
  ) u_receive2 (
    .clk         (core_clk_p2c),
    .rst_n       (core_rst_sync_n),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .res_data    (res_data[2]),
    .res_bin     (res_bin[2]),
    .res_lag     (res_lag[2]),
    .res_first   (res_first[2]),
    .res_last    (res_last[2]),
    .res_map     (res_map[2]),
    .res_end     (res_end[2]),
    .bank_valid  (receive_valid[2]),
    .bank_ready  (receive_ready[2]),
    .bank_address(receive_address[23:16]),
    .bank_data   (receive_data[95:64]),
    .bank_first  (receive_first[2]),
    .bank_busy   (receive_busy[2]),
    .path_busy   (path_busy[2]),
    .sum_done    (sum_done[2]),
    .sum_done_map(sum_done_map[2])
  );

  top_receive #(
    .BAND(3)
  ) u_receive3 (
    .clk         (core_clk_p2c),
    .rst_n       (core_rst_sync_n),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .res_data    (res_data[3]),
    .res_bin     (res_bin[3]),
    .res_lag     (res_lag[3]),
    .res_first   (res_first[3]),
    .res_last    (res_last[3]),
    .res_map     (res_map[3]),
    .res_end     (res_end[3]),
    .bank_valid  (receive_valid[3]),
    .bank_ready  (receive_ready[3]),
    .bank_address(receive_address[31:24]),
    .bank_data   (receive_data[127:96]),
    .bank_first  (receive_first[3]),
    .bank_busy   (receive_busy[3]),
    .path_busy   (path_busy[3]),
    .sum_done    (sum_done[3]),
    .sum_done_map(sum_done_map[3])
  );

  // band b to bank k and back
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 4; b++) begin
        bank_valid[k][b] = receive_valid[b][k];
        receive_ready[b][k] = bank_ready[k][b];
        receive_busy[b][k] = bank_busy[k][b];
      end
    end
  end

  // map banks
  top_bank u_bank0 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[0]),
    .band_ready     (bank_ready[0]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[0]),
    .read_valid     (read_valid[0]),
    .read_ready     (read_ready[0]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[0]),
    .read_data      (read_data[31:0])
  );

  top_bank u_bank1 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[1]),
    .band_ready     (bank_ready[1]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[1]),
    .read_valid     (read_valid[1]),
    .read_ready     (read_ready[1]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[1]),
    .read_data      (read_data[63:32])
  );

  top_bank u_bank2 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[2]),
    .band_ready     (bank_ready[2]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[2]),
    .read_valid     (read_valid[2]),
    .read_ready     (read_ready[2]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[2]),
    .read_data      (read_data[95:64])
  );

  top_bank u_bank3 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[3]),
    .band_ready     (bank_ready[3]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[3]),
    .read_valid     (read_valid[3]),
    .read_ready     (read_ready[3]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[3]),
    .read_data      (read_data[127:96])
  );

  top_bank u_bank4 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[4]),
    .band_ready     (bank_ready[4]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[4]),
    .read_valid     (read_valid[4]),
    .read_ready     (read_ready[4]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[4]),
    .read_data      (read_data[159:128])
  );

  top_bank u_bank5 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[5]),
    .band_ready     (bank_ready[5]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[5]),
    .read_valid     (read_valid[5]),
    .read_ready     (read_ready[5]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[5]),
    .read_data      (read_data[191:160])
  );

  top_bank u_bank6 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[6]),
    .band_ready     (bank_ready[6]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[6]),
    .read_valid     (read_valid[6]),
    .read_ready     (read_ready[6]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[6]),
    .read_data      (read_data[223:192])
  );

  top_bank u_bank7 (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en_p2c),
    .band_valid     (bank_valid[7]),
    .band_ready     (bank_ready[7]),
    .band_address   (receive_address),
    .band_data      (receive_data),
    .band_first     (receive_first),
    .band_busy      (bank_busy[7]),
    .read_valid     (read_valid[7]),
    .read_ready     (read_ready[7]),
    .read_address   (read_address),
    .read_data_valid(read_data_valid[7]),
    .read_data      (read_data[255:224])
  );

  // The last result of an interval is bin 15, lag LAGS - 1. The check waits
  // for the reset pin, since a gate-level netlist starts from random state
  // and takes its reset only at the first clock edge, and it rests in test
  // mode, where the chains of a netlist shift through every flop.
  for (genvar b = 0; b < 4; b++) begin : g_lags_check
    always_ff @(posedge core_clk_p2c) begin
      if (core_rst_n_p2c && core_rst_sync_n && !test_mode_p2c && res_valid[b] && res_end[b]) begin
        partition_lags_match: assert (res_lag[b] == 6'(LAGS - 1));
      end
    end
  end

  top_readout #(
    .LAGS(LAGS)
  ) u_readout (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_sync_n),
    .map_req_valid  (map_req_valid),
    .map_req_band   (map_req_band),
    .map_req_ready  (map_req_ready),
    .map_word_valid (map_word_valid),
    .map_word_data  (map_word_data),
    .map_word_ready (map_word_ready),
    .map_count      (map_count),
    .unread         (unread),
    .overrun        (overrun),
    .held_map       (held_map),
    .read_done      (read_done),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_address   (read_address),
    .read_data_valid(read_data_valid),
    .read_data      (read_data)
  );

endmodule
