include = "signoff/phrae_ddm.limits.toml"
design = "design.json"
patience = 4

# The chip after the ECO of flow/phrae_ddm/eco_final.tcl on a whole run's
# final database, carrying the partition after its own ECO
# (signoff/ddm_band_eco.toml), with the same limits and RTL; apart from
# name, files, the partition's views and report and [frozen], the same as
# signoff/phrae_ddm.toml
name = "phrae_ddm-eco"

[frozen]
start = "build/phrae_ddm/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO sizes size-one buffers on setup paths up, puts a buffer on a clock net at flops whose clock slew is over the limit, takes one trim buffer out of a lane's delay line and legalizes the cells that it changed, so the clock tree and the placement change where it works"

[vars]
views = "build/ddm_band_eco/views"
build = "build/phrae_ddm_eco"

[files]
synth = "build/phrae_ddm/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The kit's extra rules are left out, as a release run leaves them out over
# 10,000 cells. With them, drc ended last in the fourth routed pass's whole
# run (runs/chip_signoff_2.rst), 8,404 s in and 4,409 s after lvs. The
# partition's own sign-off runs them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/phrae_ddm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phrae_ddm/shift.sdc"]

# pads' timing views, one per locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "ddm_band"
lef = "$views/ddm_band.lef"
gds = "build/ddm_band_eco/results/ihp-sg13g2/ddm_band/base/6_final.gds"
report = "build/signoff/ddm_band-eco/report.json"
lib = { slow = "$views/ddm_band_slow.lib", typical = "$views/ddm_band_typ.lib", fast = "$views/ddm_band_fast.lib" }

# the board's 5 pF load is beyond the output pads' own Liberty limits (2.1 pF,
# 1.2 ns), although their tables reach it
[[timing.macro_pin]]
name = ["u_pad_east_host_tx_clk/pad", "u_pad_east_host_tx_data_*/pad", "u_pad_south_scan_out_*/pad"]
reason = "board load beyond the output pad's Liberty limit, within its tables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock groups of the top's scan chains"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage*", "u_front.u_lane*.u_drop_reset_sync.stage*"]
reason = "core reset pin into the core's reset synchronizer and into one in each lane, which clears the lane's drop count"

[[crossing]]
scheme = "reset"
from = ["adc_rst0_n"]
to = ["u_front.u_lane0.u_reset_sync.stage*"]
reason = "lane 0 reset pin into the lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst1_n"]
to = ["u_front.u_lane1.u_reset_sync.stage*"]
reason = "lane 1 reset pin into the lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_link.u_host_reset.stage*"]
reason = "host reset pin into the link's reset synchronizer"

# FIFO flush
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_front.u_lane*.u_fifo.u_wr_foreign_sync.stage1", "u_link.u_request_fifo.u_wr_foreign_sync.stage1"]
reason = "core reset pin as data into the flush synchronizers of the lane FIFOs' write sides and of the link FIFOs' host side, each cleared by its own domain's reset. The request and response FIFOs take the same pin there and share one synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst0_n", "adc_rst1_n"]
to = ["u_front.u_lane0.u_fifo.u_rd_foreign_sync.stage1", "u_front.u_lane*.u_fifo.u_wr_foreign_sync.stage1"]
reason = "either lane reset flushes both lane FIFOs, so the two pins are ANDed as data into the flush synchronizer of the core side, which both FIFOs share, and each pin into the other lane's write-side flush synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_link.u_response_fifo.u_wr_foreign_sync.stage1"]
reason = "host reset pin as data into the core side's flush synchronizer, which the request and response FIFOs share"

# FIFO pointers and control bits
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_lane*.u_fifo.wr_gray", "u_front.u_lane*.u_fifo.rd_gray", "u_link.u_request_fifo.wr_gray", "u_link.u_request_fifo.rd_gray", "u_link.u_request_fifo.wr_pointer[6]", "u_link.u_request_fifo.rd_pointer[6]", "u_link.u_response_fifo.wr_gray", "u_link.u_response_fifo.rd_gray", "u_link.u_response_fifo.wr_pointer[4]", "u_link.u_response_fifo.rd_pointer[4]"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers on the other side. The top bit of a Gray pointer equals that of the binary pointer, and synthesis keeps one flop for both in the link FIFOs, named after the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_control.lane_start", "u_front.u_control.lane_count"]
reason = "core start and count levels, each into a two-flop synchronizer in every lane. They never change within four core cycles of each other, so a lane sees them in the order sent"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_lane*.drop_gray"]
reason = "two-bit Gray count of dropped lane words, each bit into a two-flop synchronizer in the core. It moves by one bit at most once a lane cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_drop_sync.request", "u_link.u_drop_sync.acknowledge"]
reason = "four-phase handshake for the link's drop events, each level held until the other side's synchronized answer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_front.u_lane*.u_fifo.memory"]
reason = "lane FIFO words, taken into core registers only on a pair read, while the synchronized write pointers show a word in both FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_request_fifo.memory"]
reason = "request FIFO words, taken by the decoder only while the synchronized write pointer shows the FIFO not empty"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_response_fifo.memory"]
reason = "response FIFO words, taken by the transmitter only while the synchronized write pointer shows the FIFO not empty"

# coverage: code that no input sequence at the pins reaches
[[coverage.exclude]]
module = "top_receive"
text = ["if (spare_valid) begin", "end else if (push) begin", "if (head_from_spare) begin", "if (spare_from_input) begin"]
reason = "the skid entry never fills: a band sends at most one result every other cycle and reaches a bank only with every eighth result (LAGS = 24 is a multiple of eight), while round robin over five sources grants a waiting request within five cycles, so the bank's request register of the band is always free and res_ready never falls"

[[coverage.exclude]]
module = "band_drain"
text = ["if (move) begin"]
reason = "the stages stop only while res_ready is low, which top_receive never drives; with res_ready at 1 every result moves in the cycle that offers it, so an output slot is always free for the power register, and squares come in pairs at most every other cycle"

[[coverage.exclude]]
module = "band_writer"
text = ["full ? 14'h3FFF : count"]
reason = "the top closes every interval within 16,384 samples (N_COH has 14 bits, 0 counting as 16,384) and applies settings, which restarts the writer, before recording after an abandoned interval, so the count never passes 16,383 between a close and the next sample"

[[coverage.exclude]]
module = "link_decoder"
text = ["if (map_req_ready) begin"]
reason = "a map request is raised only while the response generator is idle, and the readout lets go when the generator takes the last map word, before the generator is idle again, so map_req_ready is 1 whenever the decoder waits in MAP"
