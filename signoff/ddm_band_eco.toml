include = "signoff/ddm_band.limits.toml"
design = "designs/ddm_band.json"

# The partition after the ECO of flow/ddm_band/eco_final.tcl on the whole
# run's final database, with the same limits and RTL
name = "ddm_band-eco"

[frozen]
start = "build/ddm_band/results/ihp-sg13g2/ddm_band/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds buffers beside drivers of long wires on setup paths and reroutes their nets, and moves nothing else"

[files]
synth = "build/ddm_band/results/ihp-sg13g2/ddm_band/base/1_2_yosys.v"
odb = "build/ddm_band_eco/results/ihp-sg13g2/ddm_band/base/6_final.odb"
gds = "build/ddm_band_eco/results/ihp-sg13g2/ddm_band/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddm_band/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_band/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the chip's bench, in which the partition is tested, needs the map banks and
# the pads as well
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# partition ports are registered on both sides; the top and the partition each
# take a share of the cycle (doc/spec.rst, section "Latencies")
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 5.8248]
output_ns = [0.0, 5.8248]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, synchronized again inside the partition"

# coverage: code that no input sequence at the chip's pins reaches
[[coverage.exclude]]
module = "band_drain"
text = ["if (move) begin"]
reason = "the stages stop only while res_ready is low, which the chip's receive register never drives because each band reaches a bank only with every eighth result while a bank grants within five cycles; with res_ready at 1 every result moves in the cycle that offers it, so an output slot is always free for the power register, and squares come in pairs at most every other cycle"

[[coverage.exclude]]
module = "band_writer"
text = ["full ? 14'h3FFF : count"]
reason = "the chip closes every interval within 16,384 samples (N_COH has 14 bits, 0 counting as 16,384) and applies settings, which restarts the writer, before recording after an abandoned interval, so the count never passes 16,383 between a close and the next sample"
