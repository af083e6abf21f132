Second whole run: both levels from an empty build folder
========================================================

Run: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone at
commit a6376b4, with ``build/`` a link to an empty folder, from 13:38 to
17:17 UTC (3 hours 39 minutes). It builds the partition to GDS and its
views, runs the partition's whole sign-off beside the chip's flow, builds
the chip to GDS through the repair stage, runs the chip's whole sign-off
beside the project's own checks and the hand-off views, and ends with the
IR sum. Thread counts as fixed in the flow: 4 for the partition's stages, 8
for the chip's and 12 for its routing. The same run had been started once
before at this commit on an earlier machine, which was replaced during its
repair stage; nothing of it was kept, and this run is the one recorded.

Stage times: partition flow 23 minutes of stages (detailed routing 711 s);
chip synthesis to placement 262 s, scan 38 s, clock tree 222 s, lane
capture 297 s, global route 962 s, detailed route 1,592 s, repair stage
4,552 s (six passes, the limit), connection 265 s, final 56 s, GDS 199 s
(183 s of fill). Chip sign-off 3,257 s, drc last, beside the own checks.
Global and detailed routing took longer than on the first whole run
(831 s and 1,269 s) while the partition's sign-off ran beside them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ddm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL phrae_ddm (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record

The partition is signed off again with the same figures as the first whole
run (setup +0.177 ns, hold +0.060 ns, 630,225 um2 of cells, die
1,777,706 um2). The chip is not signed off.

Chip sign-off
-------------

.. code-block:: text

   PASS  lock, design, size, bench (18 of 18), structure, placement, antenna, parasitics
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank2.u_sram.u_macro/B_DIN[20] 0.6173 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank2.u_sram.u_macro/B_DIN[20] 0.6173 ns (at most 0.5952)
   FAIL  slack        33 of 36 items passed
         fail hold/shift/fast_1p32V_m40C: -0.0597 ns (at least 0), scan_in[6] to u_band3/scan_in[0]; 2 of 14853 endpoints miss, by 0.06712 ns in all
         fail setup/func/slow_1p08V_125C: -0.88226 ns (at least 0), adc_data1[2] to u_front.u_lane1.u_capture.fall_sample[2]$_DFF_P_/D; 17 of 14885 endpoints miss, by 12.4 ns in all [open: the 16 lane capture endpoints of lane_capture (R1), ...]
         fail hold/func/fast_1p32V_m40C: -0.43157 ns (at least 0), adc_data1[3] to u_front.u_lane1.u_capture.fall_sample[3]$_DFF_P_/D; 17 of 14854 endpoints miss, by 5.853 ns in all [open: the 16 lane capture endpoints of lane_capture (R1), ...]
   PASS  crossings, corners, grid, equiv, constrained, sdc, clocks, exceptions
   PASS  coverage (10 of 10), macros, power (6 of 6), routing, ir, gatesim (24 of 24)
   PASS  lvs          25 of 25 items passed, 2254 s
   PASS  rtl, mutants
   PASS  drc          3 of 3 items passed, 3257 s
   PASS  levels, goals (2 of 2)
   figures: die_area_um2=1.8756e+07 core_area_um2=1.2956e+07 cell_area_um2=9.6501e+05 wire_length_um=6.1149e+06
            power_mw=125.94 setup_slack_ns=-0.88226 hold_slack_ns=-0.43157 timed_endpoints=31888

The lines of groups that passed are condensed; the lines of the two that
failed are as printed, with the pending row's reason cut at "...". Beside
the lane capture, four endpoints miss:

.. code-block:: text

   func slow setup   -0.0575 ns  u_reg_block.reg_rdata[16]$_SDFFCE_PP0P_/D from u_reg_block.request_addr[0]$_DFFE_PP_/Q
   func fast hold    -0.0074 ns  u_front.u_filter_bank.u_branch.branch_imag[10]$_DFF_P_/SCD from u_front.u_filter_bank.u_history.line[463]$_DFF_PN0_/Q
   shift fast hold   -0.0597 ns  u_band3/scan_in[0] from scan_in[6]
   shift fast hold   -0.0074 ns  the same scan data input as in func

(from ``build/signoff/phrae_ddm/timing/*/*/sta.tsv``). The slack row's
reason says that no endpoint but the lane capture misses; on this run that
is not so, and the pending row did not hide them: each item still fails.
``antenna`` and ``clocks`` pass with no pending row. Power is 125.9 mW at
the workload; drc and lvs pass with the partitions as black boxes.

The project's own checks
------------------------

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.390 ns, limit 5.900 ns
   pass  core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism: 0.751 ns, limit 0.800 ns,
         earliest 3.588 ns at u_bank7.issue_data[22]$_DFF_P_/CLK, 0.051 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion, pad to capture flops: 1.902 ns, limit 3.500 ns
   pass  adc_clk1 insertion, pad to capture flops: 1.821 ns, limit 3.500 ns
   FAIL  flat func slow setup core_clk: WNS -0.058 ns, TNS -0.058 ns, 1 of 58389 endpoints violating
   pass  flat func slow hold core_clk: WNS 0.164 ns, TNS 0.000 ns, 0 of 58275 endpoints violating
   FAIL  flat func fast hold core_clk: WNS -0.007 ns, TNS -0.007 ns, 1 of 58275 endpoints violating
   pass  flat shift slow setup core_clk: WNS 10.920 ns, TNS 0.000 ns, 0 of 55919 endpoints violating
   FAIL  flat shift fast hold core_clk: WNS -0.098 ns, TNS -0.105 ns, 2 of 55919 endpoints violating
   pass  flat func, host_rx_clk, host_tx_clk and the lane registers: every endpoint met at slow and fast
   FAIL  flat func slow setup adc_clk0 capture: WNS -0.823 ns, 8 of 8 endpoints violating
   FAIL  flat func slow setup adc_clk1 capture: WNS -0.882 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk0 capture: WNS -0.401 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk1 capture: WNS -0.432 ns, 8 of 8 endpoints violating
   pass  lane 0 skew, slow: 0.248 ns, limit 0.400 ns (setup view 0.172, hold view 0.248)
   pass  lane 1 skew, slow: 0.245 ns, limit 0.400 ns (setup view 0.192, hold view 0.245)
   pass  lane 0 skew, fast: 0.120 ns, limit 0.400 ns (setup view 0.082, hold view 0.120)
   pass  lane 1 skew, fast: 0.122 ns, limit 0.400 ns (setup view 0.091, hold view 0.122)
   pass  channel u_band0 to u_band1 holds 36 repeaters and no other cell
   pass  channel u_band1 to u_band2 holds 56 repeaters and no other cell
   pass  channel u_band2 to u_band3 holds 38 repeaters and no other cell
   pass  utilization 52.0% within 2 points of 52%
   scan shift, band: every chain returns its pattern
   scan shift, chip: every chain returns its pattern
   fourstate: 68 passed, 0 failed
   handoff: 20 views in build/handoff, listed in build/handoff/manifest.tsv
   pass  VDD: 0.099% in ddm_band + 1.006% in phrae_ddm = 1.105% (at most 3%)
   pass  VSS: 0.072% in ddm_band + 0.883% in phrae_ddm = 0.954% (at most 3%)

``make signoff`` ended with ``make signoff: phrae_ddm-timing failed``: the
flat timing fails on the lane capture, design review R1's listed miss, and
on the three core clock endpoints above. The flat shift hold reads the scan
inputs with no input delay and is stricter than sign-off's shift
constraints (-0.098 against -0.060 ns at ``u_band3/scan_in[0]``).

The lane report's data window: 5.624 ns for lane 0 and 5.714 ns for lane 1
across both corners, against the 4.4 ns that the digitizer guarantees.

Clock windows at the slow corner, with OCV, from the clock pad's pin:

.. code-block:: text

   kind                           sinks  early_min   late_max     spread
   partition registers            20300      3.713      4.388      0.675
   partition SRAM pins                8      3.836      4.339      0.503
   map bank pins                     16      3.658      4.307      0.649
   bank pipelines                  3128      3.588      4.390      0.802
   front end                       1052      3.781      4.321      0.541
   link, core side                  472      3.792      4.310      0.517
   receive, readout, control       1519      3.769      4.350      0.581

The repair stage
----------------

.. code-block:: text

   repair pass 1: setup -0.901 ns, hold -0.637 ns, shift hold -0.637 ns, 134 antenna nets
   repair pass 1: core clock top 3.396 to 4.363 ns, partition registers 3.633 to 3.726 ns, target 4.363 ns, 48 balancing buffers short
   repair pass 2: setup -0.962 ns, hold -0.683 ns, shift hold -0.683 ns, 0 antenna nets
   repair pass 2: core clock top 3.584 to 4.399 ns, partition registers 4.262 to 4.354 ns, target 4.363 ns, 201 balancing buffers short
   repair pass 3: setup -0.983 ns, hold -0.527 ns, shift hold -0.527 ns, 1 antenna nets
   repair pass 3: core clock top 3.811 to 4.399 ns, partition registers 4.263 to 4.354 ns, target 4.363 ns, 331 balancing buffers short
   repair pass 4: setup -0.983 ns, hold -0.253 ns, shift hold -0.254 ns, 0 antenna nets
   repair pass 5: setup -0.468 ns, hold -0.015 ns, shift hold -0.120 ns, 0 antenna nets
   repair pass 6: setup -0.054 ns, hold -0.015 ns, shift hold -0.120 ns, 0 antenna nets
   repair pass 7: setup -0.058 ns, hold -0.007 ns, shift hold -0.234 ns, 0 antenna nets
   repair pass 7: core clock top 4.032 to 4.438 ns, partition registers 4.261 to 4.353 ns, target 4.363 ns, 231 balancing buffers short
   repair pass 7: 3 slew, capacitance and fanout misses at the slow corner
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

Three clock passes, then three timing passes; the seventh line is the final
measure. The placement estimate of 8f59144 held: no pass met EST-0104, and
setup on each timing pass's extraction came close to what the repair before
it had read, -0.983, -0.468 and -0.054 ns, where the trial without the
estimate had gone from -1.631 to -1.062 to -1.025 ns (``chip_eco_4.rst``).
The stage still ended at its limit with four endpoints and one pin left,
the same ones through its last passes.

Why the last misses stayed
--------------------------

Trials in sessions of their own, on this run's database of pass 7 and its
extraction (``build/phrae_ddm/5_3_eco_pass7*``), found the cause of each.

- Hold at ``u_front.u_filter_bank.u_branch.branch_imag[10]$_DFF_P_/SCD``:
  passes 5 and 6 each read it at -0.015 ns, and each hold repair ended
  with every endpoint met and no cell at it. On the trial the repair did
  the same, with ``Inserted 3 hold buffers`` elsewhere. After it, the
  driver's net (``u_front.u_filter_bank.u_history.line[463]``, about
  720 um to its two loads) had 0.146 pF of wire from the placement
  estimate, where the extraction gives 0.07 pF, and the flop's clock to Q
  delay read 0.320 ns against 0.21 ns; the path read +0.160 ns. The
  repair, in weighing a buffer on the net, makes the estimator take the
  net from placement, and the heavier net covers the miss in its view.
  Read again from the extraction, the path was back at -0.007 ns, and a
  second and a third repair again inserted nothing.
- Shift hold at ``u_band0/scan_in[0]`` and ``u_band3/scan_in[0]``: the
  same; pass 6's repair put one buffer ahead of the delay chain into
  partition 3 and the next extraction read -0.234 ns in the stage's own
  shift view (sign-off's shift constraints: -0.060 ns).
- Setup at ``u_reg_block.reg_rdata[16]``: pass 6's repair read +0.143 ns
  after four cells sized and seven pins swapped; the next extraction read
  -0.058 ns. The path runs through seven ``sg13g2_buf_1`` repeaters of the
  register address decode, 0.44 to 0.62 ns each.
- Slew at ``u_bank2.u_sram.u_macro/B_DIN[20]``: the net (a
  ``sg13g2_buf_2`` 300 um from the pin, 0.135 pF) was never changed by any
  pass, in this run or the first; ``repair_design -slew_margin 20`` on the
  trial found ten slew violations and left this net as it was.

On the same trials, the fixes now in ``flow/phrae_ddm/eco_pass.tcl``
(after this run's commit) gave, each judged on the extraction read again
after the change:

.. code-block:: text

   setup, the slowest stage of the path sized up a step:   -0.058 ns -> +0.096 ns, 2 cells
   func hold, a delay cell at the endpoint pin:            -0.007 ns -> +0.093 ns (worst of the chip), 1 cell
   shift hold, the same:                                   -0.234 ns -> +0.073 ns, 3 cells
   slew, the pin's driver up a size:                       0.617 ns -> no pin over its limit, 1 cell

These are single-session trials on one database, not a run of the stage:
the cells have not been legalized or routed there, and a whole run has
still to show that the next extraction agrees.

Violation classes
-----------------

Each class with its figure on the first whole run (``signoff_run_1.rst``)
and on this one.

.. list-table::
   :header-rows: 1

   * - Class
     - First whole run
     - This run
     - Cause and fix
   * - core clock skew, chip-wide, flat with OCV
     - 0.785 ns, insertion 4.428 ns
     - 0.751 ns, insertion 4.390 ns
     - Balancing kept off nets longer than 400 um (caa9656) and clock
       passes in sessions of their own (68a8edc). Passes.
   * - setup, core clock, beside the lane capture
     - none at sign-off (flat +0.177 ns)
     - -0.058 ns, one endpoint (``u_reg_block.reg_rdata[16]``)
     - New. The sizing repair reads a gain on nets that it retimes from
       placement and that the extraction does not bear out. Fixed after
       the run by sizing on the extraction (see above); not in a run.
   * - hold, func, beside the lane capture
     - none (flat +0.065 ns)
     - -0.007 ns, one scan data input
     - New. The hold repair's estimate of the driver's net covers the
       miss. Fixed after the run by a delay cell at the pin; not in a run.
   * - shift hold from the scan inputs
     - none (flat +0.065 ns)
     - -0.060 ns at sign-off, ``u_band3/scan_in[0]``
     - As for func hold.
   * - antennas
     - none (stale pending row)
     - none; passes with no pending row
     - No change.
   * - slew, capacitance and fanout
     - ``u_bank2.u_sram.u_macro/B_DIN[20]``, 0.616 ns against 0.595 ns
     - the same pin, 0.617 ns
     - ``repair_design`` leaves the net; the 20% margin of 4a3cf42 did
       not reach it. Fixed after the run by sizing the driver; not in a
       run.
   * - clock pins over 150 ps at typical
     - none (stale pending row)
     - none; passes with no pending row
     - No change; not fixed at a cause.
   * - channels, cells other than repeaters
     - none
     - none
     - No change.
   * - lane capture (R1)
     - setup -0.809 and -0.873 ns, hold -0.404 and -0.447 ns (flat)
     - setup -0.823 and -0.882 ns at slow, hold -0.401 and -0.432 ns at
       fast (flat); window needed 5.624 and 5.714 ns against 4.4 ns
     - Design review R1's listed miss; unchanged design 3.

What stays open
---------------

- The chip's sign-off: SIGNOFF FAIL on three core clock endpoints and one
  SRAM pin's slew, besides the lane capture. The fixes found on the trials
  above, and a stage trial with them (``chip_eco_5.rst``), need a whole
  run.
- The repair stage ends at its pass limit.
- Stray files with names made of net pin lists appeared in the working
  folder on earlier runs of the repair stage. This run, the first whole
  one whose repair stage writes no congestion report, left none in its
  clone (``git status`` after the run), which agrees with the cause that
  ``eco_pass.tcl`` names; one run does not prove it.
