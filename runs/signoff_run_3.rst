Third whole run: both levels from an empty build folder
=======================================================

Run: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone at
commit b01b4c3, with ``build/`` a link to an empty folder, from 19:28 to
23:05 UTC (3 hours 36 minutes). It builds the partition to GDS and its
views, runs the partition's whole sign-off beside the chip's flow, builds
the chip to GDS through the repair stage, runs the chip's whole sign-off
beside the project's own checks and the hand-off views, and ends with the
IR sum. Thread counts as fixed in the flow: 4 for the partition's stages, 8
for the chip's and 12 for its routing and repair stage. This is the first
whole run with the repair stage's last-miss fixes of e212c36
(``chip_eco_5.rst``).

Stage times: partition flow 27 minutes of stages (detailed routing 823 s);
chip synthesis to placement 265 s, scan 41 s, clock tree 215 s, lane
capture 252 s, global route 932 s, detailed route 1,559 s, repair stage
4,518 s (six passes, the limit), connection 240 s, final 65 s, GDS 217 s
(199 s of fill). Chip sign-off 3,066 s, drc last, beside the own checks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ddm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN phrae_ddm (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

The partition is signed off again with the same figures as the first two
whole runs (setup +0.177 ns, hold +0.060 ns, 630,225 um2 of cells, die
1,777,706 um2). The chip is not signed off. Its verdict is OPEN, but one
endpoint other than the lane capture misses inside the open slack item
(below): the pending row covers the whole item, and the miss is not
pending.

Chip sign-off
-------------

.. code-block:: text

   PASS  lock, design, size, bench (18 of 18), structure, antenna, placement, parasitics
   PASS  electrical   19 of 19 items passed
   PASS  crossings
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.87348 ns (at least 0), adc_data1[2] to u_front.u_lane1.u_capture.rise_sample[2]$_DFF_P_/D; 17 of 14886 endpoints miss, by 12.32 ns in all [open: the 16 lane capture endpoints of lane_capture (R1), ...]
         fail hold/func/fast_1p32V_m40C: -0.43241 ns (at least 0), adc_data1[3] to u_front.u_lane1.u_capture.fall_sample[3]$_DFF_P_/D; 16 of 14854 endpoints miss, by 5.869 ns in all [open: the 16 lane capture endpoints of lane_capture (R1), ...]
   PASS  corners, equiv, grid, constrained, clocks, sdc, exceptions
   PASS  coverage (10 of 10), macros, power (6 of 6), routing, gatesim (24 of 24), ir
   PASS  lvs          25 of 25 items passed, 2091 s
   PASS  rtl, mutants
   PASS  drc          3 of 3 items passed, 3066 s
   PASS  levels, goals (2 of 2)
   figures: die_area_um2=1.8756e+07 core_area_um2=1.2956e+07 cell_area_um2=9.7037e+05 wire_length_um=6.1134e+06
            power_mw=126.25 setup_slack_ns=-0.87348 hold_slack_ns=-0.43241 timed_endpoints=31889

The lines of groups that passed are condensed; the slack lines are as
printed, with the pending row's reason cut at "...". The setup item's
seventeenth endpoint is the one miss besides the lane capture:

.. code-block:: text

   func slow setup   -0.0110 ns  u_bank3.read_data[21]$_DFF_P_/D from u_bank3.stored_read_data[0]$_DFF_P_/Q

(from ``build/signoff/phrae_ddm/timing/*/*/sta.tsv``). Every hold item
passes besides the lane capture: the worst core clock hold is +0.095 ns at
fast, in func and in shift, at a map bank's scan data input. Electrical,
antenna and clocks pass with no pending row. Power is 126.3 mW at the
workload; drc and lvs pass with the partitions as black boxes. The final
database holds 51,471 instances besides 197,578 filler cells and no decap
cells; 248 of them are I/O fillers, which leaves 51,223.

The project's own checks
------------------------

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.377 ns, limit 5.900 ns
   pass  core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism: 0.707 ns, limit 0.800 ns,
         earliest 3.619 ns at u_bank3.prior_write_data[30]$_DFF_P_/CLK, 0.052 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion, pad to capture flops: 1.901 ns, limit 3.500 ns
   pass  adc_clk1 insertion, pad to capture flops: 1.822 ns, limit 3.500 ns
   FAIL  flat func slow setup core_clk: WNS -0.011 ns, TNS -0.011 ns, 1 of 58389 endpoints violating
   pass  flat func slow hold core_clk: WNS 0.154 ns, TNS 0.000 ns, 0 of 58275 endpoints violating
   pass  flat func fast hold core_clk: WNS 0.065 ns, TNS 0.000 ns, 0 of 58275 endpoints violating
   pass  flat shift slow setup core_clk: WNS 11.026 ns, TNS 0.000 ns, 0 of 55919 endpoints violating
   pass  flat shift fast hold core_clk: WNS 0.065 ns, TNS 0.000 ns, 0 of 55919 endpoints violating
   pass  flat func, host_rx_clk, host_tx_clk and the lane registers: every endpoint met at slow and fast
   FAIL  flat func slow setup adc_clk0 capture: WNS -0.810 ns, 8 of 8 endpoints violating
   FAIL  flat func slow setup adc_clk1 capture: WNS -0.873 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk0 capture: WNS -0.403 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk1 capture: WNS -0.432 ns, 8 of 8 endpoints violating
   pass  lane 0 skew, slow: 0.251 ns, limit 0.400 ns (setup view 0.159, hold view 0.251)
   pass  lane 1 skew, slow: 0.244 ns, limit 0.400 ns (setup view 0.193, hold view 0.244)
   pass  lane 0 skew, fast: 0.121 ns, limit 0.400 ns (setup view 0.080, hold view 0.121)
   pass  lane 1 skew, fast: 0.122 ns, limit 0.400 ns (setup view 0.091, hold view 0.122)
   pass  channel u_band0 to u_band1 holds 36 repeaters and no other cell
   pass  channel u_band1 to u_band2 holds 56 repeaters and no other cell
   pass  channel u_band2 to u_band3 holds 38 repeaters and no other cell
   pass  utilization 52.0% within 2 points of 52%
   scan shift, band: every chain returns its pattern
   scan shift, chip: every chain returns its pattern
   fourstate: 68 passed, 0 failed
   handoff: 20 views in build/handoff, listed in build/handoff/manifest.tsv
   pass  VDD: 0.099% in ddm_band + 1.008% in phrae_ddm = 1.107% (at most 3%)
   pass  VSS: 0.072% in ddm_band + 0.883% in phrae_ddm = 0.955% (at most 3%)

``make signoff`` ended with ``make signoff: phrae_ddm-timing failed``: the
flat timing fails on the lane capture, design review R1's listed miss, and
on the one core clock endpoint above; the lane report fails on the
capture slack only. The flat shift hold now passes (-0.098 ns on the
second whole run).

The lane report's data window: 5.613 ns for lane 0 and 5.706 ns for lane 1
across both corners, against the 4.4 ns that the digitizer guarantees.
Its capture slack: setup -0.810 and -0.874 ns at slow, hold -0.403 and
-0.432 ns at fast.

Clock windows at the slow corner, with OCV, from the clock pad's pin
(``build/phrae_ddm/timing/clock_func_slow.txt``):

.. code-block:: text

   kind                           sinks  early_min   late_max     spread
   partition registers            20300      3.707      4.371      0.664
   partition SRAM pins                8      3.830      4.322      0.492
   map bank pins                     16      3.789      4.343      0.553
   bank pipelines                  3128      3.619      4.377      0.758
   front end                       1052      3.755      4.342      0.587
   link, core side                  472      3.778      4.335      0.557
   receive, readout, control       1519      3.726      4.340      0.613

The repair stage
----------------

.. code-block:: text

   repair pass 1: setup -0.507 ns, hold -0.660 ns, shift hold -0.660 ns, 126 antenna nets
   repair pass 1: core clock top 3.376 to 4.359 ns, partition registers 3.622 to 3.700 ns, target 4.359 ns, 45 balancing buffers short
   repair pass 2: setup -0.798 ns, hold -0.718 ns, shift hold -0.718 ns, 1 antenna nets
   repair pass 2: core clock top 3.578 to 4.393 ns, partition registers 4.263 to 4.339 ns, target 4.359 ns, 274 balancing buffers short
   repair pass 3: setup -0.631 ns, hold -0.332 ns, shift hold -0.332 ns, 0 antenna nets
   repair pass 3: core clock top 3.874 to 4.395 ns, partition registers 4.263 to 4.339 ns, target 4.359 ns, 436 balancing buffers short
   repair pass 4: setup -0.631 ns, hold -0.260 ns, shift hold -0.260 ns, 0 antenna nets
   repair pass 4: 412 endpoints under 0.05 ns on the extraction; 0 cells sized up on setup paths, 1 drivers sized up at slew and capacitance misses, 0 hold misses to take a delay cell
   repair pass 5: setup -0.020 ns, hold -0.017 ns, shift hold -0.017 ns, 0 antenna nets
   repair pass 5: 7 endpoints under 0.05 ns on the extraction; 4 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 2 hold misses to take a delay cell
   repair pass 6: setup 0.138 ns, hold 0.089 ns, shift hold 0.085 ns, 0 antenna nets
   repair pass 6: 2 slew, capacitance and fanout misses at the slow corner
   repair pass 6: 0 endpoints under 0.05 ns on the extraction; 0 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 0 hold misses to take a delay cell
   repair pass 6: 16 nets changed
   repair pass 7: setup -0.011 ns, hold 0.095 ns, shift hold 0.085 ns, 0 antenna nets
   repair pass 7: core clock top 4.068 to 4.426 ns, partition registers 4.254 to 4.336 ns, target 4.359 ns, 169 balancing buffers short
   repair pass 7: 2 slew, capacitance and fanout misses at the slow corner
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

Three clock passes, then three timing passes; the seventh reading is the
final measure. The last-miss fixes worked as on the stage trial: pass 5's
sizing and delay cells took setup from -0.020 to +0.138 ns and hold and
shift hold from -0.017 to +0.089 and +0.085 ns on the next extraction, and
no pass stopped OpenROAD. The stage's reading of pass 7 agrees with
sign-off to the picosecond at the one miss.

Why the last miss stayed
------------------------

Pass 6 read no timing miss, but two fanout misses kept the stage going,
and the OpenROAD repairs ran in it as in every timing pass. They count a
violation under their margins (0.1 ns hold, 0.2 ns setup) on the
placement estimate: ``Found 4 endpoints with hold violations``,
``Inserted 2 hold buffers``, two cells sized up and one pin swap for
setup, and three more hold buffers in shift. One of them, ``hold28168``
(``sg13g2_dlygate4sd3_1``), went onto ``u_bank3.stored_read_data[0]``;
sign-off's missing path runs through it, 0.669 ns for that cell alone
(``timing/func/slow_1p08V_125C/setup.rpt``). Pass 7 was the last, so
nothing repaired it. ``chip_eco_6.rst`` gives the fix (each repair runs
only where the extraction reads a miss of its kind) and a stage trial of
it on this run's pass 6 database, which left only the lane capture in
sign-off's slack.

Violation classes
-----------------

Each class with its figure on the second whole run (``signoff_run_2.rst``)
and on this one.

.. list-table::
   :header-rows: 1

   * - Class
     - Second whole run
     - This run
     - Cause and fix
   * - core clock skew, chip-wide, flat with OCV
     - 0.751 ns, insertion 4.390 ns
     - 0.707 ns, insertion 4.377 ns
     - No change to the clock passes. Passes.
   * - setup, core clock, beside the lane capture
     - -0.058 ns, one endpoint
     - -0.011 ns, one endpoint (``u_bank3.read_data[21]``)
     - The miss of the second run closed (sizing on the extraction,
       e212c36). The new one comes from a hold buffer that the last
       pass's repair put in with no miss read. Fixed after the run
       (``chip_eco_6.rst``); not in a whole run.
   * - hold, func, beside the lane capture
     - -0.007 ns, one scan data input
     - none; +0.095 ns
     - Delay cells at the pins that the extraction reads under margin
       (e212c36). Closed.
   * - shift hold from the scan inputs
     - -0.060 ns at sign-off
     - none; +0.095 ns at sign-off, flat +0.065 ns
     - As for func hold. Closed.
   * - antennas
     - none
     - none
     - No change.
   * - slew, capacitance and fanout
     - ``u_bank2.u_sram.u_macro/B_DIN[20]``, 0.617 ns against 0.595 ns
     - none; electrical passes 19 of 19
     - Driver sizing at the pins over their limit on the extraction
       (e212c36). Closed.
   * - clock pins over 150 ps at typical
     - none
     - none; clocks passes
     - No change; not fixed at a cause.
   * - channels, cells other than repeaters
     - none
     - none
     - No change.
   * - lane capture (R1)
     - setup -0.823 and -0.882 ns, hold -0.401 and -0.432 ns (flat);
       window 5.624 and 5.714 ns
     - setup -0.810 and -0.874 ns at slow, hold -0.403 and -0.432 ns at
       fast (lane report); window 5.613 and 5.706 ns against 4.4 ns
     - Design review R1's listed miss; unchanged design 3.

What stays open
---------------

- The chip's sign-off: SIGNOFF OPEN, with one core clock endpoint
  (-0.011 ns) behind the lane capture's pending setup row. The fix of
  ``chip_eco_6.rst`` needs a whole run.
- The repair stage ends at its pass limit: the clock's count of
  balancing buffers short stays above its bar after the three clock
  passes, and the stage's fanout count is not sign-off's.
- No stray file was left in the clone (``git clean -n`` after the run
  listed none).
