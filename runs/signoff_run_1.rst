First whole run: both levels from an empty build folder
=======================================================

Run: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone at
commit 7de64ce, with ``build/`` a link to an empty folder, from 02:05 to
05:40 UTC (3 hours 35 minutes). It builds the partition to GDS and its views, runs the
partition's whole sign-off beside the chip's flow, builds the chip to GDS
through the repair stage, runs the chip's whole sign-off beside the
project's own checks, and ends with the IR sum. Thread counts as fixed in
the flow: 4 for the partition's stages, 8 for the chip's and 12 for its
routing. Since this run is the first whole one, it also shows what each
violation class of the earlier partial runs came to.

Stage times: partition flow 29 minutes of stages (detailed routing
925 s); chip synthesis to placement 380 s, scan 38 s, clock tree 227 s, lane
capture 342 s, global route 831 s, detailed route 1,269 s, repair stage
5,124 s (six passes, the limit), connection 26 s, final 49 s, GDS 176 s
(162 s of fill); the chip's GDS was written at 04:55. Chip sign-off
2,679 s, drc last, without the kit's extra rules (``signoff/phrae_ddm.toml``
gives the reason), beside the own checks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ddm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL phrae_ddm (not signed off): 26 passed; failed: antenna, clocks, electrical; open: slack; not applicable: frozen, rebuilt, faults, record

The partition is signed off again, at this commit, with the same figures
as ``band_signoff_3.rst`` (setup +0.177 ns, hold +0.060 ns, 630,225 um2 of
cells, die 1,777,706 um2). The chip is not signed off; what failed is below.

Chip sign-off
-------------

.. code-block:: text

   PASS  lock, design, size, bench (18 of 18), structure, placement, parasitics
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row phrae_ddm:antenna: remove the row
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank2.u_sram.u_macro/B_DIN[20] 0.6159 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank2.u_sram.u_macro/B_DIN[20] 0.6159 ns (at most 0.5952)
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.87309 ns, adc_data1[2] to u_front.u_lane1.u_capture.fall_sample[2]$_DFF_P_/D; 16 of 14883 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.44655 ns, adc_data1[0] to u_front.u_lane1.u_capture.fall_sample[0]$_DFF_P_/D; 16 of 14854 endpoints miss
   PASS  crossings, equiv, corners, grid, constrained
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row phrae_ddm:clocks: remove the row
   PASS  sdc, exceptions, coverage (10 of 10), macros, power (6 of 6), ir, routing, gatesim (24 of 24)
   PASS  lvs          25 of 25 items passed, 1770 s
   PASS  rtl, mutants
   PASS  drc          3 of 3 items passed, 2679 s
   PASS  levels, goals (2 of 2)
   figures: die_area_um2=1.8756e+07 core_area_um2=1.2956e+07 cell_area_um2=9.6422e+05 wire_length_um=6.1128e+06
            power_mw=125.73 setup_slack_ns=-0.87309 hold_slack_ns=-0.44655 timed_endpoints=31886

The checks are condensed to one line for each group that passed; the
lines of those that did not are as printed. Both slack items are the lane
capture alone. ``antenna`` and ``clocks`` measured nothing over their
limits and failed only because their pending rows, written from the sixth
pass's misses, had nothing left under them. ``electrical`` fails on one
SRAM data pin. Without those two stale rows and that pin the verdict
would have been SIGNOFF OPEN with only the lane capture pending; it was
not, and the run stands as SIGNOFF FAIL. Power is 125.7 mW at the
workload; drc and lvs pass with the partitions as black boxes, which
passed in the partition's own sign-off of this run.

The project's own checks
------------------------

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.428 ns, limit 5.900 ns
   pass  core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism: 0.785 ns, limit 0.800 ns,
         earliest 3.590 ns at u_receive1.spare_data[16]$_DFFE_PP_/CLK, 0.052 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion, pad to capture flops: 1.903 ns, limit 3.500 ns
   pass  adc_clk1 insertion, pad to capture flops: 1.822 ns, limit 3.500 ns
   pass  flat func slow setup core_clk: WNS 0.177 ns, 0 of 58389 endpoints violating
   pass  flat func fast hold core_clk: WNS 0.065 ns, 0 of 58275 endpoints violating
   pass  flat shift fast hold core_clk: WNS 0.065 ns, 0 of 55919 endpoints violating
   FAIL  flat func slow setup adc_clk0 capture: WNS -0.809 ns, 8 of 8 endpoints violating
   FAIL  flat func slow setup adc_clk1 capture: WNS -0.873 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk0 capture: WNS -0.404 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk1 capture: WNS -0.447 ns, 8 of 8 endpoints violating
   pass  lane 0 skew, slow: 0.251 ns, limit 0.400 ns
   pass  lane 1 skew, slow: 0.273 ns, limit 0.400 ns
   pass  lane 0 skew, fast: 0.121 ns, limit 0.400 ns
   pass  lane 1 skew, fast: 0.126 ns, limit 0.400 ns
   pass  channel u_band0 to u_band1 holds 36 repeaters and no other cell
   pass  channel u_band1 to u_band2 holds 56 repeaters and no other cell
   pass  channel u_band2 to u_band3 holds 38 repeaters and no other cell
   pass  utilization 52.0% within 2 points of 52%
   scan shift, band: every chain returns its pattern
   scan shift, chip: every chain returns its pattern
   fourstate: 68 passed, 0 failed
   handoff: 20 views in build/handoff, listed in build/handoff/manifest.tsv
   pass  VDD: 0.099% in ddm_band + 1.005% in phrae_ddm = 1.104% (at most 3%)
   pass  VSS: 0.072% in ddm_band + 0.882% in phrae_ddm = 0.954% (at most 3%)

Every own check passes but the lane capture, design review R1's listed
miss: ``make phrae_ddm-timing`` fails on it alone. The flat timing covers
every other path of both modes at slow and fast.

Clock windows at the slow corner, with OCV, from the clock pad's pin:

.. code-block:: text

   kind                           sinks  early_min   late_max     spread
   partition registers            20300      3.641      4.344      0.703
   partition SRAM pins                8      3.764      4.295      0.531
   map bank pins                     16      3.702      4.374      0.672
   bank pipelines                  3128      3.664      4.413      0.749
   front end                       1052      3.729      4.428      0.699
   link, core side                  472      3.790      4.420      0.631
   receive, readout, control       1519      3.590      4.372      0.782

The repair stage
----------------

.. code-block:: text

   repair pass 1: setup -0.570 ns, hold -0.681 ns, shift hold -0.681 ns, 129 antenna nets
   repair pass 1: core clock top 3.376 to 4.359 ns, partition registers 3.627 to 3.721 ns, target 4.359 ns, 48 balancing buffers short
   repair pass 2: core clock top 3.629 to 4.489 ns, partition registers 4.258 to 4.354 ns, target 4.359 ns, 149 balancing buffers short
   repair pass 3: core clock top 3.949 to 4.490 ns, partition registers 4.257 to 4.353 ns, target 4.359 ns, 262 balancing buffers short
   repair pass 4: setup -1.191 ns, hold -0.252 ns, shift hold -0.252 ns, 1 antenna nets
   repair pass 4: core clock top 4.044 to 4.484 ns, partition registers 4.201 to 4.316 ns, target 4.359 ns, 211 balancing buffers short
   repair pass 5: setup -1.274 ns, hold 0.033 ns, shift hold 0.033 ns, 0 antenna nets
   repair pass 6: setup -0.524 ns, hold 0.092 ns, shift hold 0.092 ns, 0 antenna nets
   repair pass 7: setup 0.199 ns, hold 0.100 ns, shift hold 0.100 ns, 0 antenna nets
   repair pass 7: core clock top 4.037 to 4.474 ns, partition registers 4.185 to 4.311 ns, target 4.359 ns, 201 balancing buffers short
   repair pass 7: 5 slew, capacitance and fanout misses at the slow corner
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

Three clock passes, then three timing passes; the seventh line is the
final measure. The clock passes used buffers at load pins of long nets,
the scheme that ``chip_eco_4.rst`` found to drift (caa9656 changes it; it
was not in this run). No pass's global routing ended with overflow, and
no net was left without wires.

Violation classes
-----------------

Each class of the earlier chip runs, with its figure before (the sixth
routed pass, ``chip_route_8.rst``, partial sign-off, or the run named) and
in this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - This run
     - Cause and fix
   * - core clock skew, chip-wide, flat with OCV
     - 0.815 ns (1.431 ns on ``chip_route_7.rst``)
     - 0.785 ns, passes 0.8 ns; insertion 4.428 ns
     - Extracted routes move the tree that the clock stage balanced on
       estimates. The repair stage balances the clock again on each
       pass's extraction, now in up to three passes (9694795).
   * - shift hold, scan inputs into the partitions
     - -0.142 ns at fast, -0.067 ns at typical (sign-off)
     - passes; flat shift hold +0.065 ns at fast
     - func's case analysis held the scan inputs constant, so the repair
       stage never timed them. It now frees them with the tester's strobe
       as shift's constraints set it (80ed785).
   * - antennas
     - 1 net (224.4 against 200)
     - none; sign-off's check failed only on its now empty pending row
     - Each pass's routing made new antenna nets after the diodes were
       placed. Diodes now follow the detailed routing too, in up to two
       rounds (80ed785).
   * - clock pins over 150 ps at typical
     - 7 pins, 223.4 ps
     - none; sign-off's check failed only on its now empty pending row
     - Not fixed at a cause: this run's tree left no register leaf at the
       end of a long wire, as the sixth pass's did (``chip_eco_4.rst``).
       A buffer at such loads made the clock worse and was taken out.
   * - channels, cells other than repeaters
     - 2 (bank 0's clock gate, a nand2_1)
     - none
     - The soft blockage did not bar the legalizer. The repair stage
       closes the channels to it around each of its legalizations and
       moves out any offender from an earlier stage (80ed785).
   * - slew, capacitance and fanout
     - none (61 slew and 6 capacitance pins on ``chip_route_7.rst``)
     - 1 pin: ``u_bank2.u_sram.u_macro/B_DIN[20]``, 0.616 ns against the
       SRAM's 0.595 ns at slow, in both modes
     - New. The repair stage's final measure counted five such misses at
       the slow corner and stopped at its pass limit, with no pass left to
       repair them. Not fixed.
   * - lane capture (R1)
     - setup -1.028 and -0.866 ns, hold -0.316 and -0.443 ns (flat)
     - setup -0.809 and -0.873 ns at slow, hold -0.404 and -0.447 ns at
       fast (flat); sign-off: -0.873 ns and -0.447 ns
     - Design review R1's listed miss; unchanged design 3.
   * - pending rows
     - 
     - antenna and clocks failed for rows with nothing left under them
     - The rows were written from the sixth pass's misses. They are
       removed, and the slack row is narrowed to the lane capture items.

With the pending rows that the project now holds (the antenna and clocks
rows removed, the slack row narrowed to the two lane capture items, a row
for the pin's slew), ``signoff run signoff/phrae_ddm.toml -j 4 --only
antenna,electrical,slack,clocks`` on this run's final database gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  electrical   17 of 19 items passed
   PASS  clocks       16 of 16 items passed

What stays open
---------------

- The chip's sign-off: SIGNOFF FAIL on one SRAM pin's slew and two stale
  pending rows, besides the lane capture.
- The repair stage's clock balancing still drifts with the reroute of
  long nets; the skew passed here by 0.015 ns. The fix (caa9656) gave
  0.710 ns on a trial's fifth pass and was not in this run; that trial
  stopped on EST-0104, which is not fixed (``chip_eco_4.rst``).
- The repair stage ends at its pass limit with slew misses left.
- Stray files with names made of net pin lists and bytes appear in the
  working folder during the repair stage; their source was not found.
