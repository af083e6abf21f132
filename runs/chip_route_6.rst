Chip routed to GDS, fourth pass
===============================

Run: ``make phrae_ddm-gds PHRAE_DDM_THREADS=8 PHRAE_DDM_ROUTE_THREADS=14`` in
``build/phrae_ddm`` from the scan database of the third pass
(``chip_route_5.rst``), with the flow of commit 81565cd. The clock tree stage
took 7 minutes, the lane stage 7, global routing 10, detailed routing 30, the
final database 1 and the GDS 8. This is the database of the second whole
sign-off run (``chip_signoff_2.rst``).

What changed against the third pass:

- Each clock gate and test clock mux is moved to the loads of its output
  before the balancing; 68 were moved.
- The lane stage sets its cells on their rows' y, site and orientation and
  stops on any mismatch; none of the 1,492 capture cells mismatches.

Clock tree and global routing
-----------------------------

.. code-block:: text

   core clock tree: 78 drivers of listed nets held in place
   core clock tree: 68 clock gates and muxes moved to their loads
   core clock tree: 35 buffers moved to their flops
   core clock tree: 10 nets over fanout 8 split with 30 buffers
   core clock pass 1: top 6187 sinks 1.495 to 3.349 ns, partition registers 3.283 to 3.508 ns, target 3.508 ns
   core clock pass 9: top 6187 sinks 3.388 to 3.536 ns, partition registers 3.392 to 3.460 ns, target 3.508 ns

The stage's repair then left setup at +0.073 ns and hold at +0.097 ns (fast)
with 852 hold buffers, against 1,279 in the third pass. The lane stage ended
at setup -0.572 to -0.687 ns (slow) and hold -0.646 to -0.782 ns (fast) on
estimated wires. Global routing ended without overflow (Metal2 at 14.8% and
Metal3 at 16.8% of their resources). Its repair took setup from -0.961 to
+0.007 ns; one antenna round placed 438 jumpers and 211 diodes and left 17
nets. The stage ended at setup +0.005 ns and hold +0.066 ns (fast).
Detailed routing converged in 13 iterations to no violations (28,841, 7,430,
6,572, 234, 71, 24, 22, 20, 17, 17, 6, 6, 0), with 5,176 mm of wire and
375,078 vias, and reported 83 nets above the antenna ratio.

On the extracted routes
-----------------------

From ``make phrae_ddm-timing`` pointed at this database and its SPEF, with
both netlists flat:

.. code-block:: text

   FAIL  flat func slow setup core_clk: WNS -1.085 ns, TNS -33.490 ns, 112 of 58377 endpoints violating
   pass  flat func slow hold core_clk: WNS 0.018 ns, TNS 0.000 ns, 0 of 58263 endpoints violating
   FAIL  flat func fast hold core_clk: WNS -0.168 ns, TNS -1.062 ns, 36 of 58263 endpoints violating
   FAIL  flat shift slow hold core_clk: WNS -0.355 ns, TNS -1.875 ns, 12 of 55907 endpoints violating
   FAIL  flat shift fast hold core_clk: WNS -0.225 ns, TNS -2.630 ns, 49 of 55907 endpoints violating
   pass  core_clk insertion, pad to any flop or SRAM: 4.070 ns, limit 5.900 ns
   FAIL  core_clk skew, chip-wide, latest late less earliest early: 1.479 ns, limit 0.800 ns
   pass  adc_clk0 insertion, pad to capture flops: 2.000 ns, limit 3.500 ns
   pass  adc_clk1 insertion, pad to capture flops: 1.823 ns, limit 3.500 ns
   FAIL  lane 0 skew, slow: 0.424 ns, limit 0.400 ns (setup view 0.424, hold view 0.389)
   pass  lane 1 skew, slow: 0.366 ns, limit 0.400 ns (setup view 0.304, hold view 0.366)
   pass  lane 0 skew, fast: 0.166 ns, limit 0.400 ns
   pass  lane 1 skew, fast: 0.156 ns, limit 0.400 ns
   FAIL  lane 0 capture slack, slow: setup -0.967 ns, hold 2.727 ns, limit 0
   FAIL  lane 1 capture slack, slow: setup -0.915 ns, hold 2.833 ns, limit 0
   FAIL  lane 0 capture slack, fast: setup 3.506 ns, hold -0.488 ns, limit 0
   FAIL  lane 1 capture slack, fast: setup 3.538 ns, hold -0.469 ns, limit 0

The clock report's groups (slow, with OCV):

.. code-block:: text

   group      sinks  early_min   late_max     spread
   u_band0     5077      2.794      3.500      0.706
   u_band1     5077      2.668      3.361      0.693
   u_band2     5077      2.591      3.276      0.685
   u_band3     5077      2.707      3.404      0.697
   top         6171      3.049      4.070      1.021
   banks         16      3.183      3.952      0.768

Moving the clock gates took the latest sink from 5.81 ns to 4.07 ns and the
skew from 2.64 ns to 1.48 ns. The skew is now set by two things: the
partitions' SRAM clocks, which arrive 0.17 ns before their registers inside
the partition, and the bank pipelines' registers, which still arrive about
0.5 ns later on the extracted routes than on the estimate that the balancing
used (latest ``u_bank3.update_owner[4]`` at 4.070 ns).

The worst setup path is still bank 6's read data into the readout register,
now with the bank's clock at 4.164 ns against 3.663 ns at the readout, and
three weak gates driving 0.18 to 0.32 pF each on the way:

.. code-block:: text

   4    0.026    0.152    0.433    4.597 v u_bank6.read_data[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1    0.230    1.444    1.120    5.717 ^ _60763_/Y (sg13g2_nand2_1)
   1    0.321    1.018    1.169    6.886 ^ place14484/X (sg13g2_buf_2)
   1    0.183    1.732    1.996    8.882 v _60764_/Y (sg13g2_nand2_1)

Global routing's repair read this path as met, so the loads that these gates
see grow by half or more from the global routes to the extracted ones.

Other own checks on this database:

- Floorplan (``scripts/check_floorplan.py``): channels 40.00 um, but they
  hold 26 flops, 12 tie cells, 3 clock gates and a few gates of the bank
  pipelines besides repeaters; the clock gates are there since they now
  stand at their trees.
- Scan shift (``make scan-shift-chip``): see ``chip_signoff_2.rst``.

.. image:: ../doc/images/phrae_ddm_routed.png
