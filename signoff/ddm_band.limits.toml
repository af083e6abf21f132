# Band partition ddm_band: limits from the Phrae-DDM specification
kind = "block"
kit = "ihp-sg13g2"

# first estimate 17,000 instances at LAGS = 32; ceiling at twice that
cells = 34000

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
# 3% per rail, shared: 1.5% inside the partition, 1.5% from the pads to its pins
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at 52% utilization of the final cells (627,400 um2 at the first
# whole sign-off) over the core less the two SRAMs, 3:2, rounded up by about 1%
[[goal]]
figure = "die_area_um2"
max = 1800000
