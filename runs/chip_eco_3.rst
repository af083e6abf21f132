Clock balancing on the extracted routes: trials of the repair stage
===================================================================

Runs: ``flow/phrae_ddm/eco.tcl`` alone, 6 threads, in a build folder of its
own, on the routed database of the fifth pass (``5_2_route.odb`` of
``chip_route_7.rst``), at commits d52b622 and 941342b; and the repair stage of
the sixth pass's first run (``make phrae_ddm-gds`` started at bab5a43, its
repair stage at 941342b). Each trial was stopped once its next extraction had shown
what it needed to show. The figures are the stage's own log lines: nominal
arrivals at the slow corner, midway between early and late, in the chip's
session with the partitions' timing views, so that they include the board
driver ahead of the clock pad (about 0.26 ns more than the clock report,
which starts at the pad's own pin).

What the extraction showed
--------------------------

On the fifth pass's final database the flat clock report's per-sink table
(``clock_func_slow_sinks.tsv``, added to ``scripts/clock_report.tcl`` for
this) gave nominal arrivals, from the pad's pin, of 3.08 to 3.44 ns at the
partitions' registers and 3.28 to 4.20 ns at the top's sinks, where the clock
stage had balanced every branch to 3.66 to 3.82 ns on estimated wires. The
chip's session read the partitions' clock pins at 1.78 to 1.96 ns; less the
board driver's 0.26 ns, the partitions' registers then sit 1.65 ns behind
their pin in the chip, against the 1.92 ns of the partition's own report,
which its constraints measure behind a ``sg13g2_buf_4`` on the clock port.
``PHRAE_DDM_BAND_LATENCY`` is now 1.65 ns.

First trial: balancing in rounds (d52b622)
------------------------------------------

The pass took out 22 of the clock stage's balancing buffers above late
branches and then added buffers in rounds, timing again after each:

.. code-block:: text

   repair pass 1: core clock top 3.542 to 4.730 ns, partition registers 3.427 to 3.605 ns, target 4.420 ns
   repair pass 1: 2 clock leaf buffers sized up, 22 balancing buffers out and 986 in, in 7 rounds;
                  top 4.301 to 4.458 ns, partition registers 4.315 to 4.360 ns
   repair pass 2: core clock top 3.807 to 4.741 ns, partition registers 4.401 to 4.658 ns, target 4.420 ns

The rounds overshot: each round read the nets that the previous one had
changed as wires of no length, since a net whose pins change loses its
extracted parasitics, and so found the same branches early again. An attempt
to put placement estimates under the extraction for such nets stopped on
EST-0104 (inconsistent parasitics state) at the first repair command.

Second trial: balancing once a pass (941342b)
---------------------------------------------

.. code-block:: text

   repair pass 1: core clock top 3.542 to 4.730 ns, partition registers 3.427 to 3.605 ns, target 4.420 ns, 85 balancing buffers short
   repair pass 1: 2 clock leaf buffers sized up, 20 balancing buffers out and 84 in;
                  top 3.640 to 4.458 ns, partition registers 4.064 to 4.243 ns as the pass reads them
   repair pass 2: core clock top 3.633 to 4.369 ns, partition registers 4.109 to 4.289 ns, target 4.420 ns, 72 balancing buffers short

The partitions came out within 0.05 ns of the pass's own reading and
within a step of the target. The earliest top sinks were the filter bank's
accumulate tree, the latest of the first pass at 4.73 ns: taking out its
four balancing buffers took it to 3.63 ns rather than the 4.2 ns counted,
since those buffers had stood apart from their loads and their wires went
with them. The next pass adds buffers there.

Sixth pass's first repair stage (941342b)
-----------------------------------------

.. code-block:: text

   repair pass 1: setup -0.714 ns, hold -0.662 ns, shift hold -0.662 ns, 130 antenna nets
   repair pass 1: core clock top 3.388 to 4.345 ns, partition registers 3.687 to 3.785 ns, target 4.266 ns, 52 balancing buffers short
   repair pass 1: 1 clock leaf buffers sized up, 3 balancing buffers out and 63 in
   repair pass 2: setup -1.059 ns, hold -0.033 ns, shift hold -0.033 ns, 27 antenna nets
   repair pass 2: core clock top 3.801 to 4.287 ns, partition registers 4.013 to 4.112 ns, target 4.266 ns, 257 balancing buffers short
   [ERROR DRT-0073] No access point for wire27340/A (sg13g2_buf_1).
   [ERROR DRT-0073] No access point for fanout27342/A (sg13g2_buf_1).

With the clock stage counting the partitions at 1.65 ns, the partitions
needed 0.5 ns rather than 0.9 ns. Two faults ended the run:

- Pass 1 repaired hold in the same pass as it balanced the clock, on
  arrivals that read the changed clock nets as free wires. The hold buffers
  went onto bank 3's SRAM data inputs (``hold26043`` to ``hold26045``,
  ``sg13g2_dlygate4sd3_1``, 0.7 to 0.8 ns each), and setup from
  ``u_bank3.hit_last`` to ``u_bank3.u_sram.u_macro/B_DIN[0]`` missed by
  1.059 ns on the next extraction. Fix (18e1041): a pass that moves the
  clock repairs no timing; up to two such passes come first, then the timing
  passes, four passes in all.
- Pass 2 stopped the stage from a worker thread, which no catch reaches,
  with DRT-0073 (no access point) on two of ``repair_design``'s new
  buffers. The message came right after the antenna repair's ``Inserted 67
  diodes``: ``repair_antennas`` takes the pin access of every cell, and it
  ran before the pass's legalization, while those buffers still stood where
  the repair had put them, off the rows. The same stop came again on the
  sixth pass's second run of the stage (at 925f5a0, pass 2, three buffers
  ``fanout26198`` to ``fanout26200``, after ``Inserted 12 diodes``). Fixes:
  the antenna repair runs after the legalization (e630cf2), and before each
  pass's routing a session of its own (``flow/phrae_ddm/access.tcl``, 05880aa)
  runs the router's pin access on the legalized database; a cell that it
  names moves 20 um along its row and is legalized again with the others
  held, up to three times. Given a database that does not exist, that check
  ends without its verdict line and the stage stops (FLW-0048).

The scan enable's slew was found at its cause in the same run: after the
clock tree, bank 1's clock gates' SCE already read 3.67 ns against 2.51 ns
on placement estimates, because ``repair_design`` ran under func's case
analysis, which makes ``scan_en`` a constant net that repair passes over.
The clock tree, global routing and repair stages now free the test pins
around ``repair_design`` (c9411e0); at the clock tree it then repaired 22
slew, 9 capacitance and 4 fanout misses with 38 buffers.

Third trial: a clock pass on the sixth pass's second extraction (05880aa)
-------------------------------------------------------------------------

The stage alone on the sixth pass's ``5_3_eco_pass2.odb``, one pass:

.. code-block:: text

   repair pass 1: core clock top 3.801 to 4.287 ns, partition registers 4.013 to 4.112 ns, target 4.203 ns, 159 balancing buffers short
   repair pass 1, clock: 0 clock leaf buffers sized up, 9 balancing buffers out and 66 in;
                  top 2.663 to 4.234 ns, partition registers 4.025 to 4.092 ns as the pass reads them
   repair pass 1: 183 nets changed
   repair pass 2: core clock top 3.051 to 4.490 ns, partition registers 4.131 to 4.268 ns, target 4.203 ns, 147 balancing buffers short

The pin access check ran (``pin access: complete``) and the routing went
through. The clock got worse at both ends:

- The earliest sinks, ``u_receive1``'s registers at 3.05 ns, sit below a
  branch that lost balancing buffers.
- The latest, a bank 2 slot register at 4.49 ns, got two new buffers
  beside it, 730 um from the leaf buffer that drives it. The nets of those
  buffers read no wire at all (``Wire capacitance: 0.00``): the new buffers
  and their nets had the same names (``clock_balance27095``), and the
  extraction's nets of such names were not found when it was read back. The
  stage's own end renames such nets, but only after its last pass.

Fixes: the balancing names its nets ``clock_balance_net…``, apart from
its buffers, and it only adds buffers, to the latest sink of the first pass
(``::balance_remove`` left off).

Sixth pass's second run of the stage (925f5a0)
----------------------------------------------

The chip flow again from the clock tree (``make phrae_ddm-gds`` at c9411e0,
the repair stage read at 925f5a0), with the scan enable repaired at the
clock tree and no hold repair at global routing:

.. code-block:: text

   repair pass 1: setup -1.063 ns, hold -0.540 ns, shift hold -0.540 ns, 119 antenna nets
   repair pass 1: core clock top 3.338 to 4.386 ns, partition registers 3.675 to 3.823 ns, target 4.386 ns, 82 balancing buffers short
   repair pass 1: 22 slew, capacitance and fanout misses at the slow corner
   repair pass 1, clock: 1 clock leaf buffers sized up, 0 balancing buffers out and 78 in
   repair pass 2: setup -1.195 ns, hold -0.189 ns, shift hold -0.189 ns, 7 antenna nets
   repair pass 2: core clock top 3.847 to 4.462 ns, partition registers 4.144 to 4.292 ns, target 4.386 ns, 93 balancing buffers short
   repair pass 2: 14 slew, capacitance and fanout misses at the slow corner

The first clock pass took the partitions from 3.68-3.82 ns to 4.14-4.29 ns
and the top's earliest sinks from 3.34 to 3.85 ns (bank 3's pipeline, whose
gate stands at the south bank row and drives its registers at the north row
through three ``sg13g2_buf_16`` wire repeaters). The scan enable no longer
shows among the misses (22 against 89 on the fifth pass's database). The
stage then stopped in pass 2's antenna repair, as described above.

Global and detailed routing of the sixth pass
---------------------------------------------

Without the hold repair on global-route parasitics, global routing took
889 s (1,358 s with it on the sixth pass's first run, 2,803 s on the fifth
pass) and detailed routing 1,254 s, to no violation. The first global route
overflowed by 782, again in the north channel between the partition row and
the north banks (y 2,400 to 2,800 um), as on the fifth pass; the router
cleared it. At the end of global routing setup read -0.782 ns and hold
-0.274 ns on global-route parasitics, both left to the repair stage.
