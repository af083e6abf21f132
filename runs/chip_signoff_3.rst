Chip sign-off on the fifth routed pass, drc left out
====================================================

Run: ``signoff run signoff/phrae_ddm.toml -j 8 --only`` with every check but
drc, bench, coverage and mutants, at commit aa33019, on the final database
and GDS of ``chip_route_7.rst`` with the partition of ``band_signoff_3.rst``.
drc took 2 hours 20 minutes of the fourth pass's whole run and was left
for the whole run; bench, coverage and mutants judge only the RTL, frozen at
17fa11b, and run in CI at each commit. With checks left out the run is no
sign-off, and it was not recorded in ``runs/signoff.csv``. It took 38
minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  structure    7 of 7 items passed, 54 s
   FAIL  antenna      1 of 2 items passed, 78 s
   PASS  grid         11 of 11 items passed, 152 s
   PASS  crossings    16 of 16 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 169 s
   OPEN  electrical   9 of 19 items passed, 170 s
   OPEN  slack        34 of 36 items passed, 172 s
   PASS  corners      12 of 12 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  macros       11 of 11 items passed, 205 s
   PASS  constrained  19 of 19 items passed, 235 s
   OPEN  clocks       14 of 16 items passed, 235 s
   PASS  sdc          23 of 23 items passed, 237 s
   PASS  exceptions   3 of 3 items passed, 239 s
   PASS  routing      5 of 5 items passed, 868 s
   PASS  power        6 of 6 items passed, 912 s
   PASS  rtl          6 of 6 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1047 s
   PASS  lvs          25 of 25 items passed, 2257 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL phrae_ddm (not signed off): 21 passed; failed: antenna, goals; open: slack, clocks, electrical; not run: bench, coverage, mutants, frozen, drc, rebuilt, faults, record

Two checks failed on what the run left out or on a stale row, not on the
layout:

- antenna: no net breaks the rule; the check failed only because the
  pending row ``phrae_ddm:antenna`` had nothing left under it. The row is
  removed.
- goals: the die area goal passes (18,755,875 um2 against at most
  19,000,000); the other goal item needs ``bench_map_cycles``, which only the
  bench check measures, and the bench was left out.

The open checks, each under its pending row:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.98365 ns (at least 0), adc_data0[0] to u_front.u_lane0.u_capture.rise_sample[0]$_DFF_P_/D; 22 of 14885 endpoints miss, by 13.85 ns in all
   fail hold/func/fast_1p32V_m40C: -0.43829 ns (at least 0), adc_data1[3] to u_front.u_lane1.u_capture.fall_sample[3]$_DFF_P_/D; 16 of 14857 endpoints miss, by 5.435 ns in all
   fail slew/func/slow_1p08V_125C: 61 pins over; worst u_bank1.u_clock_gate.u_cell/SCE 4.226 ns (at most 2.507), u_bank1.g_slot_clock[3].u_clock_gate.u_cell/SCE 4.091 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_receive2.bank_data[1]$_DFFE_PP_/Q 495.5 fF (at most 300), place16285/X 418.7 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 171.79 ps (at most 150), u_bank2.g_band_slot[3].data[2]$_DFF_P_/CLK; 8 of 7080 pins over

Of the 22 setup misses, 16 are the lane capture and 6 bank 0's SRAM read
data (-0.118 ns, ``chip_route_7.rst``); all 16 hold misses are the lane
capture. Shift passes setup and hold at every corner. The slew misses sit on
the test enables of the bank clock gates, whose copies in the clock tree
stage lengthened the ``scan_en`` net, and on their neighbours; the repair
stage repairs timing and antennas but not slew or capacitance, so what the
extracted routes add after global routing stays.

Figures: power 125.5 mW at the workload (16.4 mW in the top's clock), the
four partitions counted at 23.34 mW each from their own run; static IR drop
1.004% (12.05 mV) in the top, and the project's sum (``make ir-sum``)
1.104% on VDD and 0.954% on VSS with the partition, against 3% a rail; lvs
clean with the partitions and SRAMs as black boxes (the partition's own run
passed); 51,309 placed cells in the top, 975,095 um2.
