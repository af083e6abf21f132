# Chip phrae_ddm: limits from the Phrae-DDM specification
kind = "block"
kit = "ihp-sg13g2"

# first estimate 15,000 instances of the top's own; ceiling at twice that
cells = 30000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 3% per rail, shared: 1.5% from the pads to the partition pins, 1.5% inside
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk0", "adc_clk1"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["host_rx_clk", "host_tx_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# digitizer lanes: data changes from 4.1 ns before to 4.0 ns after each edge
[[timing.port]]
name = ["adc_data0*"]
modes = ["func"]
input_ns = [-4.1, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["adc_data1*"]
modes = ["func"]
input_ns = [-4.1, 4.0]
both_edges = true
against = "pin"

# host link
[[timing.port]]
name = ["host_rx_data*"]
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = ["host_tx_data*"]
modes = ["func"]
output_ns = [-2.0, 16.0]
against = "pin"

# scan, tester strobes a quarter period from the shift clock edge
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
against = "pin"

# board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "bench_map_cycles"
max = 8000

# outline from four partitions at their 52% outline in one row with 40 um
# channels, the map bank rows, the front end and link strips and the pad ring
[[goal]]
figure = "die_area_um2"
max = 19000000
