Chip sign-off, second whole run
===============================

Run: ``signoff run signoff/phrae_ddm.toml --record -j 12`` at commit 81565cd
plus the run record of ``chip_route_5.rst`` (not an input), on the final
database and GDS of the fourth routed pass (``chip_route_6.rst``), with the
partition of ``band_signoff_2.rst``. A run on the third pass was stopped after
its grid check found the lane capture cells' supply pins cut off
(``chip_route_5.rst``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        18 of 18 items passed, 48 s
   PASS  placement    3 of 3 items passed, 74 s
   FAIL  structure    7 of 8 items passed, 116 s
   OPEN  antenna      0 of 1 items passed, 126 s
   FAIL  crossings    16 of 17 items passed, 142 s
   FAIL  equiv        6 of 7 items passed, 151 s
   FAIL  grid         11 of 12 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 320 s
   OPEN  electrical   11 of 19 items passed, 329 s
   OPEN  slack        30 of 36 items passed, 336 s
   PASS  corners      12 of 12 items passed, 340 s
   PASS  coverage     10 of 10 items passed, 351 s
   PASS  macros       11 of 11 items passed, 388 s
   FAIL  constrained  19 of 20 items passed, 412 s
   OPEN  clocks       14 of 16 items passed, 413 s
   PASS  sdc          23 of 23 items passed, 418 s
   PASS  exceptions   3 of 3 items passed, 418 s
   FAIL  gatesim      24 of 25 items passed, 1229 s
   PASS  routing      5 of 5 items passed, 1262 s
   FAIL  power        6 of 7 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 2140 s
   FAIL  ir           2 of 3 items passed, 2440 s
   PASS  rtl          6 of 6 items passed, 2669 s
   FAIL  lvs          25 of 26 items passed, 3995 s
   PASS  drc          3 of 3 items passed, 8404 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL phrae_ddm (not signed off): 17 passed; failed: gatesim, equiv, structure, crossings, grid, power, ir, lvs, constrained; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

The run took 2 hours 20 minutes. drc, which started about 40 minutes in,
ended last, at 8,404 s. drc and lvs
pass, with the partitions black-boxed as before: the 1,624 minimum-area
markers (M2.d, M3.d, M4.d) that the main deck draws inside the four
partitions, as on the first run, are not counted. The bench, equivalence,
gate-level simulation of the final netlist, routing, the grid and static IR
drop pass on a chip whose registers all have a clock and whose cells all sit
on the grid. Power is 122.8 mW (126.3 mW on the first run), 92.5 mW of it in
the four partitions, which the check counts at their own run's 23.11 mW
each. No recovery path misses
any longer.

The project's IR sum (``scripts/ir_sum.py`` on this run's report and the
partition's) passes: 0.088% in the partition and 0.910% in the top make
0.998% on VDD, and 0.069% and 0.763% make 0.832% on VSS, against 3% a rail.

Checks that failed only on a stale pending row
----------------------------------------------

structure, crossings, equiv, grid, constrained, gatesim, power, ir and lvs
passed every item of their own; each failed only on the item that reports a
pending row under which nothing fails ("nothing fails under the pending row
...: remove the row"). The rows were written for the second pass, whose
copied clock gates had no clock and whose lane cells had open supply pins.
They are removed after this run, so that these checks pass as they stand.

Failing checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - func setup -1.085 ns at slow (bank 6's read data into the readout
       register, 128 endpoints, TNS -45.9 ns); hold -0.103 ns at typical (a
       scan data input of bank 3) and -0.488 ns at fast (the lane capture);
       shift hold -0.355 ns at slow, -0.264 ns at typical and -0.225 ns at
       fast on the response FIFO's synchronizer; no recovery miss
     - the extracted routes load weak gates by half again what the global
       routes' estimate had, and the bank pipelines' clocks arrive 0.5 ns
       later than estimated; shift hold on paths that func does not time;
       the lane capture is design review R1's listed miss
   * - antenna
     - 83 nets above the ratio, worst 1,002.8 against 200 (``net16593``);
       many on the bank clock trees' Metal4 into balancing buffers
     - one diode round at global routing, none after detailed routing
   * - electrical
     - slew up to 3.62 ns against 2.51 ns at slow on 34 pins, the worst the
       enable of a bank 7 slot clock gate and its diode; capacitance up to
       409 fF against 300 fF on 19 pins; no fanout over 8
     - the gate now stands at its tree, which lengthened its enable net,
       and the diode went on after the repair at global routing; the loads
       grow from the global routes' estimate to the extracted routes
   * - clocks
     - one clock pin above 150 ps of slew at typical: 198 ps at
       ``u_bank2.update_data[0]``
     - a leaf of a bank pipeline's tree

Since this run, the repair on the extracted routes (``chip_eco_1.rst``)
brought the core clock's flat func setup to +0.033 ns and hold to
+0.007 ns; it has had no sign-off run.
