Phrae-DDM
=========

Phrae-DDM is a four-band delay-Doppler map correlator for a smallsat GNSS
reflectometry instrument, built in IHP SG13G2 with a 103 MHz core clock. Two
digitizer lanes bring 80 MS/s complex samples. A polyphase filter bank splits
them into eight 10 MHz channels, and four hardened band partitions
(`ddm_band`) each record one channel, replay every coherent interval eight
times through 48 complex correlators and send 384 map cells an interval to
eight two-port map banks in the top (`phrae_ddm`), where the maps are summed.
The payload computer configures the chip and reads the maps over a 4-bit host
link.

![Chip after routing](doc/images/phrae_ddm_routed.png)

The routed chip of release 1.1 after its ECO (`runs/chip_eco_final_2.rst`):
four partitions in a row, map banks north and south of them, the lane
capture and filter bank along the west pads, the link along the east pads
and the pad ring around.

Status
------

Release 1.1 is one layout: the sixth whole `make signoff` from an empty
build folder (`runs/signoff_run_6.rst`, RTL commit 611185d), whose routed
chip the committed repair stage repaired again (`runs/chip_eco_final_2.rst`),
then an ECO on each level's final database, each signed off with its own
configuration. The figures below come from that layout unless a row names
another run.

- The partition ECO (`make ddm_band-eco`, `runs/band_eco_1.rst`) put in
  three buffers on the one drain path that the whole run left 0.026 ns short:
  SIGNOFF PASS with `signoff/ddm_band_eco.toml`, 30 checks, setup +0.194 ns,
  hold +0.064 ns, die 1,788,696 um2 against the goal of 1,800,000.
- The repair stage, which now ends on its best pass and sizes the size-one
  buffers of `repair_design` up, left the chip's own core endpoints met:
  +0.140 ns at slow on its last extraction, where the sixth whole run had
  ended at -0.329 ns.
- The chip ECO (`make phrae_ddm-eco`, `runs/chip_eco_final_2.rst`) carries
  the partition ECO and sizes nothing. It puts a buffer at five bank 3 flops
  whose clock slew missed at the typical corner, takes one trim buffer out
  of each lane's pin 0, whose data arrived last, and puts a buffer ahead of
  each lane's pin 0 falling-edge flop, which takes lane 0's skew from 0.438
  to 0.368 ns. Its sign-off with `signoff/phrae_ddm_eco.toml` is
  SIGNOFF OPEN: 30 checks pass, drc and lvs among them, and `[frozen]`
  finds no change of ports, logic, pins or outline; the slack items are open
  on the lane capture alone.

A clean checkout no longer builds that layout. Up to 83f76a2 the chip's
floorplan stage packed each lane's capture cells in an order of database
handles, which follow the process's memory addresses, so one commit gave
another chip in another shell: the sixth, seventh and other clean runs
parted there. Since a52f78f the order is by cell name; two clean runs of
a52f78f in different clones and environments gave the same partition and
byte-equal chip databases up to detailed routing (`runs/signoff_run_8.rst`).
The eighth whole run, `make release` from a clean checkout at a52f78f
(`runs/signoff_run_8.rst`), built the layout that the flow now gives:

- `make signoff` alone, the whole run before the ECOs: the partition is
  SIGNOFF OPEN on its drain path (setup -0.026 ns at slow, one endpoint),
  as before. The chip's sign-off is SIGNOFF FAIL on one drc
  marker (M2.b, a 5 nm Metal2 jog that the router left on net `_12503_`),
  and open on the lane capture's slack, the clock slew and the partition's
  level; lvs and the other checks pass. Each
  whole-run miss stands on a pending row with its figure, under the whole
  run's names (`ddm_band:`, `phrae_ddm:`, and `phrae_ddm/` for the project's
  own checks), so no row stands for the ECOs' sign-offs (`ddm_band-eco`,
  `phrae_ddm-eco`): the drc marker, the clock slew at typical on 4 filter
  bank flop clock pins (313.92 ps against 150 ps), lane 0's skew at slow
  (0.427 ns against 0.4 ns) and, in flat timing, the partitions' drain
  path. The lane skew and the drc marker had no row in the run, so
  `make signoff` failed on them; their rows came after it. The drc marker
  is a miss of the layout, not mended at this commit.
- The partition ECO, on that run's final database: the same three buffers
  as before, SIGNOFF PASS with 31 checks, setup +0.194 ns, hold +0.064 ns.
- The chip ECO: it sizes three size-one buffers on a register block read
  path, buffers the 4 filter bank flops' clock, and takes one trim buffer
  out of lane 0's pin 0 with a buffer ahead of each lane's pin 0
  falling-edge flop. Its own checks pass but the lane capture: core setup
  +0.072 ns (partitions +0.194 ns), core hold +0.053 ns in func and shift,
  core clock skew 0.754 ns, lane skew 0.349 and 0.221 ns at slow. Sign-off's
  slack, clocks and frozen checks, run alone on it, find the lane capture's
  16 endpoints alone open, clock slew at typical 108.46 ps, and no change of
  ports, logic, pins or outline. Its whole sign-off (drc, lvs and the rest)
  has not run. The ECO leaves the whole run's M2.b marker as it is: its
  Metal2 shapes there are the whole run's, so its drc would fail the same
  way. This layout is not signed off as the release.

The one item that keeps the release's chip from SIGNOFF PASS is the lane capture
(design review R1): setup -0.924 ns and hold -0.461 ns on its 16 endpoints,
flat and in sign-off's slack items. It stands in `signoff/pending` with its
figures; the two slack rows allow its 16 endpoints and no more. Flat timing
judges every other endpoint on its own keys and passes.

The project's own checks on that layout (`make phrae_ddm-eco-signoff`):
- flat timing: core setup +0.140 ns at slow and hold +0.068 ns (func) and
  +0.059 ns (shift) at fast, with the partitions flat; 24 of 24 verdicts
  pass, the lane capture's pending (a run judged before the partitions'
  endpoints had a key of their own);
- chip-wide core clock skew: 0.779 ns against 0.8 ns (insertion 4.315 ns);
- per-lane skew: 0.368 and 0.173 ns at slow, 0.183 and 0.098 ns at fast,
  against 0.4 ns;
- the channels hold only repeaters, and the partition's utilization is 51.7%;
- scan shift through every chain of both levels; the four-state check ran in
  the whole run, on the same RTL;
- the hand-off, 21 views with the lane report, from both ECOs' databases;
- the sum of IR drop of both levels: 1.132% on VDD and 1.039% on VSS
  against 3% (`runs/chip_eco_final_2.rst`).

The chip's sign-off leaves out the kit's extra DRC rules, as a release run
over 10,000 cells does (`signoff/phrae_ddm.toml` gives the reason). The
table gives the targets of the specification against what has been
measured, with the run that measured each figure; all figures come from
extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| map cycles, 0.1 ms, four bands | at most 8,000 | 8,000 (drain 102 beside it) | sign-off bench, `runs/chip_eco_final_2.rst` |
| chip bench on RTL | all pass | 18 of 18 items pass | `runs/chip_eco_final_2.rst` |
| coverage, lines and branches | 90% each | chip 99.86% and 99.54%, partition 100% and 100% | `runs/chip_eco_final_2.rst`, `runs/band_eco_1.rst` |
| mutants caught, chip | 26 of 30 and 14 of 20 | 26 of 30, 14 of 20 | `runs/chip_eco_final_2.rst` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 29 of 30, 16 of 20 | `runs/signoff_run_6.rst` |
| partition sign-off | SIGNOFF PASS | after the ECO: SIGNOFF PASS, 30 checks (31 on the eighth whole run's ECO); whole run: SIGNOFF OPEN, setup -0.026 ns on one path, pending | `runs/band_eco_1.rst`, `runs/signoff_run_8.rst`, `runs/signoff.csv` |
| chip sign-off | SIGNOFF PASS | after the ECO: SIGNOFF OPEN, 30 checks pass, slack open on the lane capture's 16 endpoints alone (R1); eighth whole run (the layout that a clean checkout now builds): SIGNOFF FAIL on one M2.b drc marker, open on the lane capture and on clock slew at typical on 4 flop pins (313.92 ps), pending; lvs passes | `runs/chip_eco_final_2.rst`, `runs/signoff_run_8.rst`, `runs/signoff.csv` |
| partition setup and hold, both modes, three corners | no violation | after the ECO: setup +0.194 ns (func, slow); hold +0.064 ns (fast); whole run: setup -0.026 ns | `runs/band_eco_1.rst` |
| chip setup and hold, both modes | no violation | flat after the ECO: core setup +0.140 ns (slow), core hold +0.068 ns (func) and +0.059 ns (shift) at fast; lane capture setup -0.924 ns and hold -0.461 ns on its 16 endpoints; before the ECO, with the partition before its ECO: core setup -0.026 ns on the partition's own drain path alone; sixth whole run before the repair stage changed: -0.329 ns on 18 endpoints | `runs/chip_eco_final_2.rst`, `runs/signoff_run_6.rst`, `make phrae_ddm-timing` |
| partition clock tree (0.3 ns of the chip's skew) | about 2 ns, at most 0.3 ns spread, SRAM pins counted | 1.920 ns mean, 0.180 ns spread, slow; SRAM pins at 1.938 and 1.941 ns | the partition's flow in `runs/signoff_run_1.rst` |
| core_clk insertion, pad to any sink, flat with OCV | at most 5.9 ns | 4.315 ns | `runs/chip_eco_final_2.rst` |
| core_clk skew, chip-wide, flat with OCV | at most 0.8 ns | 0.779 ns, after 0.054 ns of common trunk pessimism removed | `runs/chip_eco_final_2.rst` |
| lane clock insertion | at most 3.5 ns | 1.916 and 1.822 ns | `runs/chip_eco_final_2.rst` |
| per-lane skew, clock minus data | at most 0.4 ns at each corner | after the ECO: 0.368 and 0.173 ns slow, 0.183 and 0.098 ns fast; before it: lane 0 0.438 ns at slow, a miss (0.465 ns on the sixth whole run) | `runs/chip_eco_final_2.rst`, `runs/signoff_run_6.rst` |
| lane capture slack (design review R1) | no violation | design 3 after the ECO: setup -0.924 and -0.702 ns slow, hold -0.461 and -0.447 ns fast; data window needed 5.785 and 5.549 ns across both corners against 4.4 ns | `runs/chip_eco_final_2.rst`, `runs/lane_capture_3.rst` |
| partition static IR drop | 1.5% | 0.105% | `runs/signoff_run_6.rst`, `runs/band_eco_1.rst` |
| static IR drop, both levels added | 3% a rail | 1.132% VDD, 1.039% VSS (chip 1.027% and 0.964%) | `scripts/ir_sum.py` on both ECOs' reports, `runs/chip_eco_final_2.rst` |
| partition drc and lvs | no violation | 0 and clean, before and after the ECO | `runs/signoff_run_6.rst`, `runs/band_eco_1.rst` |
| chip drc and lvs | no violation | after the ECO: drc 0 (without the kit's extra rules) and lvs clean, the partitions as black boxes | `runs/chip_eco_final_2.rst` |
| partition utilization, cells over core less SRAMs | 52% at the final design | 51.7% on the ECO's final database | `make ddm_band-utilization` in `runs/chip_eco_final_2.rst` |
| die area (goals at RTL freeze) | partition at most 1,800,000 um2, chip at most 19,000,000 um2 | partition 1,788,696 um2 (1092 x 1638 um); chip 18,841,968 um2 (5689 x 3312 um), both kept by the ECOs | `runs/signoff_run_6.rst`, `runs/chip_eco_final_2.rst` |
| partition instances | 17,000 first estimate, 29,000 corrected plan | 28,883 placed (`runs/band_sizing.rst`), 31,933 final at LAGS = 24 | `runs/signoff_run_1.rst` |
| top instances | 15,000 first estimate, 38,000 corrected plan | 38,104 placed (`runs/chip_place_1.rst`), 51,460 final after the ECO (cells less core and I/O fill; no decap) | `runs/chip_eco_final_2.rst` |
| partition channels | at most 40 um, plain | 40 um, repeaters only | `make phrae_ddm-floorplan-check` in `runs/chip_eco_final_2.rst` |
| scan shift through every chain | every chain returns its pattern | partition 2 of 2, chip 10 of 10, on both ECOs' databases | `make scan-shift-band`, `make scan-shift-chip` in `runs/chip_eco_final_2.rst` |
| four-state control outputs after reset | never unknown | 68 checks pass | `make fourstate` in `runs/signoff_run_6.rst` |
| power at the workload | none set | chip 128.8 mW at typical on the workload, each partition counted at 23.3 mW | `runs/chip_eco_final_2.rst` |

The lane capture stands in `signoff/pending` with its figures, under its
own keys for flat timing and the lane report, so that any other miss of
those checks fails them. Flat timing judges the endpoints inside the
partitions under a key of their own as well (`flat_timing_partition`), and
a row of the project's own checks applies to every layout (`KEY`) or to the
one that it names (`LAYOUT/KEY`, as sign-off names the layout). The chip's sign-off command is run whole with
`signoff run signoff/phrae_ddm.toml`, or on the ECO with
`signoff/phrae_ddm_eco.toml`; on the ECO it took 85 minutes with `-j 6`,
drc last (`runs/chip_eco_final_2.rst`).

RTL freeze
----------

The RTL of release 1.1 is frozen at commit 611185d, at which the sixth whole
run laid out both levels (`runs/signoff_run_6.rst`). It differs from release
1.0 (17fa11b) in four places, each with a test that fails on release 1.0:

- a flush of the lane FIFOs that abandons a summation sets the map back, so
  the next summation no longer sums into the held map (`reset_lane0`,
  `reset_lane1` and `lane_slip` runs);
- the partition keeps `res_valid` and its result until the result moves, from
  two output slots, so any `res_ready` pattern makes progress (`alternate` run
  of `make bench-band-unit`);
- the link receiver takes the payload of a write of any length whole
  (`link_errors` run);
- the link decoder parses and holds the next request while an older one waits
  for the response path, so two writes sent right after a host reset are both
  carried out (`reset_host` run).

Release 1.1's layout is the sixth whole run, its chip repaired again by
the committed repair stage from its routed database, with an ECO on each
level: scripted stages that run on the final databases and keep the RTL,
`flow/ddm_band/eco_final.tcl` (`runs/band_eco_1.rst`) and
`flow/phrae_ddm/eco_final.tcl` (`runs/chip_eco_final_2.rst`). Each ECO's
sign-off checks the ECO against the whole run's final database with a
`[frozen]` table: the partition's keeps ports, logic, clock tree,
placement, pins and outline; the chip's keeps ports, logic, pins and
outline, since it adds a clock buffer and legalizes the cells that it
changed. `make release` runs the whole run and both ECOs with their
sign-off. From a clean checkout at a52f78f it built the whole run and
signed it off, and the partition ECO and the chip ECO were built in the same
clone beside it; the partition ECO's sign-off ran there by hand, and the
chip ECO's whole sign-off has not run (`runs/signoff_run_8.rst`). Release
1.1's own layout came from the sixth whole run's floorplan, which the flow
no longer builds.

Known gaps in verification
--------------------------

These survive the mutant check, are not covered, or are misses that a probe
found, and are listed so that a later test can close them:

- The result skid buffers at the partition edges and the partitions' drain
  stall are never exercised from the pins, since each band reaches a bank only
  with every eighth result and a bank grants within five cycles. Sign-off's
  coverage excludes them with that reason. The partition testbench
  (`tb/band_tb.sv`, run by `make bench-band-unit`) holds `res_ready` low at
  the partition and through a full skid buffer, and drives it high in every
  other cycle in both phases, and checks every result, but it is not one of
  sign-off's benches.
- Round-robin order in the bank arbiters does not show at the pins, since no
  request waits more than one cycle. The bank-level testbench checks the order
  of every grant.
- Clock-gate enables that only save power, the reset value of a synchronizer
  stage, and the sample buffer's 16,384-sample limit are not observable within
  the bench's limits (`N_COH` at most 10,000).
- After a host reset shorter than the core's remaining work, the host can
  receive the response to a request that it sent before the reset, up to about
  840 host cycles later behind a map reply, and a map cut by a host reset is
  still marked read. The interface manual specifies both and the `reset_host`
  run tests them. The host counts only the requests that it sends after the
  reset, and the same run sends two four-word writes right after a host reset
  in a map reply and checks that both are carried out.
- The partition's 32-bit result saturation and the 65,535 limit of
  `LANE_DROPS` and of the ramp counters are reached only in the unit benches of
  `make bench-band-unit`, not through the chip's pins. The block index at
  2^32 - 1 is reachable but not reached.
- The `registers` run checks the one-word read latency against the interface
  manual's derived 10.5 to 11.5 host cycles. Simulation has no metastability,
  so only 10.5 is ever seen.
- The four-state check covers the idle chip after reset only, and Icarus
  lets unknowns pass through `if` and `case`. The scan shift simulation has
  no delays, so hold across the lockup latches is left to timing.
- Either lane reset flushes both lane FIFOs through one synchronizer fed by
  the AND of the two raw reset pins. A release of one pin while the other
  falls could make a short pulse there; no test covers it, and the crossings
  check judges only structure.
- The clock report in estimate mode (`PHRAE_DDM_TIMING_INPUTS=estimate`)
  reads no SDC when it writes its netlist, so clock nets get the signal wire's
  resistance instead of the Metal4 and Metal5 that the tree is built on. Its
  estimate-mode figures for the chip's core clock are therefore pessimistic;
  the figures in the table come from extracted parasitics.

Repository
----------

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface manual (`interface.rst`), integration notes (`integration.rst`), design review table (`design_review.rst`) |
| `rtl/` | SystemVerilog: `common/` wrappers, `band/` the partition, `front/` lane capture and filter bank, `link/` host link, `top/` the chip |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tb/` | self-checking chip testbench (`phrae_ddm_tb`), the bank-level testbench (`bank_tb`) and the unit benches of the partition (`band_tb`) and the lane counters (`counters_tb`) |
| `tests/` | model unit tests, the generated cases, and tests of the project's own scripts and of the layout rules' input databases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `signoff/` | sign-off configurations and the pending list; `*.limits.toml` are the specification's locked limits |
| `runs/` | table of runs (`runs.rst`) and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan and utilization, scan shift, four-state, flat timing, clock and lane reports, IR drop of both levels |

Tools
-----

The project needs the machine's installed tools: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3.11 with NumPy and pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`. Sign-off is the installed `signoff` command, which the project
configures in `signoff/` and does not copy or wrap.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's unit tests, the bank-level testbench, the partition and
counter unit benches (`make bench-band-unit`),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
four-state check after reset, the partition flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the early sign-off run on the placed
partition and on the synthesized chip, the floorplan and scan check, the
scan shift through the placed partition's chains, and the chip's floorplan
stage run twice on one input under two heap layouts, whose databases must be
equal byte for byte (`make phrae_ddm-floorplan-repeat`). `.ci/run` in a fresh clone
with an empty HOME took 15 minutes at commit a52f78f, beside a layout run on the same machine.

    make signoff

rebuilds both levels from the sources to GDS, runs `signoff` whole on each
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), builds the hand-off
views, then runs the project's own checks, which cover what the command does not
measure. The partition's sign-off runs beside the chip's flow once the
partition's views are built, and the own checks beside the chip's sign-off;
their output goes to `build/logs/` and is printed when each ends. The own
checks are: the four-state check, the scan shift through every chain of both
levels, flat timing across the hierarchy with the core clock's insertion and
skew and the lane report (`flow/phrae_ddm/scripts.mk`), the partition's
final utilization, the chip's channels, and the IR drop of both levels added
per rail. From a clean checkout, with a second layout run sharing the
machine, it reached the chip's GDS in 4 h 14 min (the repair stage alone
2 h 25 min) and ended after 5 h 21 min (`runs/signoff_run_8.rst`); it runs outside CI. `make ddm_band-eco` and
`make ddm_band-eco-signoff` then run the partition's ECO on that run's final
database and its sign-off (`runs/band_eco_1.rst`). `make phrae_ddm-eco` runs
the chip's ECO on the chip's final database with the partition after its
ECO, to GDS in `build/phrae_ddm_eco/` (about 20 minutes with 8 threads), and
`make phrae_ddm-eco-signoff` signs it off with `signoff/phrae_ddm_eco.toml`
beside the project's own checks on its databases and the hand-off from both
ECOs (`runs/chip_eco_final_2.rst`). `make release` runs all of them in turn.

`make handoff` writes the views that chip integration takes into
`build/handoff/`: GDS of the partition and of the chip (with pad ring, seal
ring and fill), the partition's LEF and its Liberty at slow, typical and
fast, netlists of both levels with and without supply pins, SPEF of both
levels at each corner, standalone SDC of both levels for `func` and
`shift`, and the lane report. `doc/integration.rst` lists each view's source stage and corner.

Other targets: `make cases` regenerates `tests/cases/` from the model, and
`make ddm_band-views`, `make phrae_ddm-route` and `make phrae_ddm-gds` build
each level's stages, with a database after each stage in `build/`. A stage is
rebuilt when the content of its inputs changes. The chip's repair stage
(`flow/phrae_ddm/eco.tcl`) works in passes on the detailed routes. Each
pass (`flow/phrae_ddm/eco_pass.tcl`) runs in an OpenROAD session of its own
from the database that the pass before it wrote, and extracts that database
in another session. Up to three clock passes balance the core clock on that
extraction, with no new pin on a clock net that spans more than 400 um; the
timing passes then repair hold in func and in shift (the scan inputs timed
from the tester's strobe) and setup by sizing, each repair only where the
pass's extraction reads a miss of its kind, since the repairs aim at their
margins on the placement estimate and otherwise put in cells that the
extraction shows no need for (`runs/chip_eco_6.rst`). Once at most 20 endpoints
are left, the pass also fixes them as its extraction shows them, since the
repairs time the nets that they touch on the placement estimate: the two
slowest stages of a setup miss go up a size, a delay cell goes in at the
pin of a hold miss, and the driver of a slew or capacitance miss goes up
a size (`runs/chip_eco_5.rst`). The stage counts fanout without antenna
diodes, as sign-off does; OpenROAD's `repair_design`, which runs in
every pass, still counts them (`runs/chip_eco_7.rst`). The
timing passes read the clock but do not balance it; each pass lists in its
log the signal nets whose coupling to a clock net grew by 30 fF or more
since the pass before (`flow/phrae_ddm/clock_coupling.py`,
`runs/chip_eco_8.rst`), and does not repair them. Every pass moves any
cell but a repeater out of the partition channels, routes the whole chip
globally again, reroutes only the nets that it changed, and puts diodes on
antenna nets before and after that routing. The stage stops when nothing
is left, when a timing pass gains nothing, or after six passes; after the
sixth, one closing pass, where timing and antennas are met and a slew,
capacitance or fanout miss is left, only sizes up the drivers at slew and
capacitance misses. Where it stops on a pass that reads worse than an
earlier one, it ends on the earlier pass's database: the one with the
highest worst slack of setup, hold and shift hold among the passes with no
antenna and no electrical miss. Each size-one buffer that `repair_design`
puts in goes up to `sg13g2_buf_4` at once. Both came in after the sixth
whole run (`runs/signoff_run_6.rst`). There, pass 6 read every endpoint
met, `repair_design` put in a size-one fanout buffer, and the stage ended on
pass 7 at -0.329 ns. Run again from that run's routed database, the stage
sized 21 such buffers, pass 6 read +0.140 ns with nothing left to repair,
and the stage ended there (`runs/chip_eco_final_2.rst`). The connection
stage after it (`flow/phrae_ddm/connect.tcl`) compares each net's
connections in the extraction with its pins in the database and routes any
net with an open pin again; it fails if one remains.
