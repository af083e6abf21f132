Sixth routed pass of the chip: clock balanced on the extraction
===============================================================

Run: ``make phrae_ddm-gds`` from the clock tree at c9411e0 (placement and
scan of the same flow as ``chip_route_7.rst`` with the channel exit of
d52b622), its repair stage run again from the routed database at 72e94aa
(``make -o build/phrae_ddm/5_2_route.odb phrae_ddm-gds``), 8 threads and 12
for routing, on the partition of ``band_route_4.rst``. Checks on its final
database: ``make phrae_ddm-clock-report``, ``make
phrae_ddm-floorplan-check`` and ``signoff run signoff/phrae_ddm.toml -j 6
--only antenna,electrical,slack,clocks`` (a partial run, no sign-off). The
flat setup and hold script, the lane report, scan shift, hand-off and the
rest of sign-off were not run on it. The trials before it and the faults
that stopped the earlier runs of its repair stage are in ``chip_eco_3.rst``.

Stage times: clock tree 186 s, lane capture 240 s, global route 889 s,
detailed route 1,254 s, repair 3,578 s (five extractions, two clock passes,
two timing passes, and a new global routing in passes 2 and 4 for nets
left without wires), connection 31 s, final 57 s.

Repair stage
------------

.. code-block:: text

   repair pass 1: setup -1.063 ns, hold -0.540 ns, shift hold -0.540 ns, 119 antenna nets
   repair pass 1: core clock top 3.338 to 4.386 ns, partition registers 3.675 to 3.823 ns, target 4.386 ns, 82 balancing buffers short
   repair pass 2: setup -0.942 ns, hold -0.163 ns, shift hold -0.163 ns, 11 antenna nets
   repair pass 2: core clock top 3.890 to 4.459 ns, partition registers 4.141 to 4.289 ns, target 4.386 ns, 85 balancing buffers short
   repair pass 2: 86 nets without wires: clock_balance_net26105 ...
   repair pass 3: setup -0.914 ns, hold -0.105 ns, shift hold -0.105 ns, 7 antenna nets
   repair pass 3: core clock top 4.029 to 4.453 ns, partition registers 4.250 to 4.346 ns, target 4.386 ns, 152 balancing buffers short
   repair pass 4: setup -0.014 ns, hold 0.054 ns, shift hold 0.054 ns, 17 antenna nets
   repair pass 4: 66 nets without wires: net26921 ...
   repair pass 5: setup 0.159 ns, hold 0.076 ns, shift hold 0.076 ns, 1 antenna nets
   repair pass 5: core clock top 3.983 to 4.453 ns, partition registers 4.213 to 4.308 ns, target 4.386 ns, 228 balancing buffers short
   repair pass 5: 7 slew, capacitance and fanout misses at the slow corner
   [WARNING FLW-0043] repair stopped at its limit of 4 passes

(Arrivals in the chip's session with the partitions' views, from the clock
port, about 0.26 ns more than from the pad's pin.) In passes 2 and 4 the
router left every net that the pass had created without wires, and the new
global routing routed them. The timing passes, with the clock held, took
setup from -0.914 to +0.159 ns and hold to +0.076 ns in the stage's own view.

Clock report (flat, extracted, slow)
------------------------------------

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.405 ns, limit 5.900 ns, latest at u_bank7.g_band_slot[2].data[6]$_DFF_P_/CLK
   FAIL  core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism: 0.815 ns, limit 0.800 ns,
         earliest 3.539 ns at u_bank3.stored_read_data[4]$_DFF_P_/CLK, 0.051 ns removed at clock_trunk_0/X

   kind                           sinks  early_min   late_max     spread
   partition registers            20300      3.667      4.344      0.677
   partition SRAM pins                8      3.790      4.295      0.505
   map bank pins                     16      3.687      4.299      0.612
   bank pipelines                  3128      3.539      4.405      0.866
   front end                       1052      3.578      4.359      0.781
   link, core side                  472      3.634      4.301      0.667
   receive, readout, control       1519      3.582      4.311      0.729

Chip-wide skew went from 1.431 ns (``chip_route_7.rst``) to 0.815 ns, against
0.8 ns. The partitions now lie inside the top's spread. The earliest sinks
are bank 3's pipeline registers, 0.3 ns before the target. The repair stage
still counted 152 to 228 balancing buffers short after its second clock
pass. The stage now allows three clock passes.

Partial sign-off on the final database
--------------------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net17410 on Metal3 at _56787_/A_N (ratio 224.40, at most 200.00)
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row phrae_ddm:electrical: remove the row
   OPEN  slack        32 of 36 items passed
         fail setup/func/slow_1p08V_125C: -1.0279 ns, adc_data0[3] to u_front.u_lane0.u_capture.fall_sample[3]$_DFF_P_/D; 16 of 14883 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.44254 ns, adc_data1[0] to u_front.u_lane1.u_capture.fall_sample[0]$_DFF_P_/D; 16 of 14857 endpoints miss
         fail hold/shift/typ_1p20V_25C: -0.067091 ns, scan_in[0] to u_band0/scan_in[0]; 2 of 14856 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.14238 ns, scan_in[0] to u_band0/scan_in[0]; 4 of 14856 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 223.37 ps (at most 150), u_bank2.g_band_slot[0].first$_DFF_P_/CLK; 7 of 7080 pins over

- Slew and capacitance: all pass. On the fifth pass 61 pins were over for
  slew and 6 for capacitance. The electrical pending row is removed.
- Setup in func: only the 16 lane capture endpoints (R1) miss. Bank 0's
  read data (-0.118 ns on the fifth pass) now passes.
- Hold in shift: 4 endpoints miss at fast and 2 at typical. They are new:
  the tester's scan input into partition 0's chain now sees that
  partition's clock about 0.5 ns later, and the repair stage repairs shift
  hold only at its slow and fast corners from the core clock.
- Antennas: one net on Metal3 at 224.4 against 200. It was left by the
  stage's limit of passes.
- Clock slew at typical: 7 pins over 150 ps, worst 223.4 ps (8 pins and
  171.8 ps on the fifth pass). The leaf sizing runs only in clock passes,
  and the timing passes' changes came after it.

Channels
--------

``make phrae_ddm-floorplan-check`` fails on two cells:

.. code-block:: text

   FAIL  channel u_band0 to u_band1 holds 30 repeaters and no other cell: {'sg13g2_slgcp_1': 1}
   FAIL  channel u_band1 to u_band2 holds 58 repeaters and no other cell: {'sg13g2_nand2_1': 1}

Bank 0's clock gate stands again on the row at y = 835.38 um that straddles
the channel's south edge (836.91 um), and a ``nand2_1`` stands one row
above it. A test on the final database confirmed the cause: with every
other cell held, ``clear_channels`` moved both to the row wholly below, and
legalization put them back on their old sites, the nearest free ones. The
soft channel blockage does not bar the legalizer. Keeping them out needs the
channel's sites closed to the legalizer at that step. This is not done yet.

Flat timing and lane report
---------------------------

``make phrae_ddm-flat-timing`` and ``make phrae_ddm-lane-report`` (through
``flow/phrae_ddm/scripts.mk``), run after the checks above:

.. code-block:: text

   pass  flat func slow setup core_clk: WNS 0.159 ns, TNS 0.000 ns, 0 of 58392 endpoints violating
   FAIL  flat func slow setup adc_clk0 capture: WNS -1.028 ns, TNS -7.724 ns, 8 of 8 endpoints violating
   FAIL  flat func slow setup adc_clk1 capture: WNS -0.866 ns, TNS -6.214 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk0 capture: WNS -0.316 ns, TNS -2.219 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk1 capture: WNS -0.443 ns, TNS -3.140 ns, 8 of 8 endpoints violating
   FAIL  flat shift fast hold core_clk: WNS -0.181 ns, TNS -0.552 ns, 7 of 55922 endpoints violating
   pass  lane 0 skew, slow: 0.209 ns, limit 0.400 ns
   pass  lane 1 skew, slow: 0.268 ns, limit 0.400 ns
   pass  lane 0 skew, fast: 0.119 ns, limit 0.400 ns
   pass  lane 1 skew, fast: 0.123 ns, limit 0.400 ns

Flat func timing passes besides the lane capture, which stays R1's listed
miss. The shift hold miss is the same path that sign-off reports, from
``scan_in[0]`` to partition 0's first scan flop (``u_drain.res_data[0]``).
Scan shift, hand-off and the rest of sign-off were not run on this pass.
