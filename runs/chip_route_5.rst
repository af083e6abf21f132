Chip routed to GDS, third pass
==============================

Run: ``make phrae_ddm-gds PHRAE_DDM_ROUTE_THREADS=12`` in ``build/phrae_ddm``
from the scan database of the stitch of commit ab324eb, with the clock tree
stage and global routing stage of commit 03a62a4. The clock tree stage took
7 minutes, the lane stage 10, global routing 18, detailed routing 34, the
final database 2 and the GDS 8. A whole sign-off run was started on it and
stopped after its grid check, for the fault below; its database was then
replaced by the fourth pass (``chip_route_6.rst``), so no layout picture of
it is kept.

What changed against the second pass:

- The tree builder no longer copies clock gates: the drivers of the listed
  clock nets are held FIRM while it runs, since it copies only drivers that
  are not fixed. No copy was made.
- Ten tree nets above fanout 8 were split with 30 ``sg13g2_buf_8``; no clock
  net above fanout 8 remained (counted on ``4_cts.odb``).
- Global routing repairs with 30% slew and 40% capacitance margin, and its
  diode round aims 30% below the antenna ratio.

Clock tree and global routing
-----------------------------

.. code-block:: text

   core clock tree: 78 drivers of listed nets held in place
   core clock tree: 10 nets over fanout 8 split with 30 buffers
   core clock pass 1: top 6187 sinks 1.470 to 4.023 ns, partition registers 3.283 to 3.508 ns, target 4.023 ns
   core clock pass 8: top 6187 sinks 3.903 to 4.046 ns, partition registers 3.916 to 4.031 ns, target 4.023 ns

The stage ended at setup -0.087 ns and hold +0.078 ns (fast) with 1,279 hold
buffers. Global routing ended without overflow; its repair took setup from
-1.032 to +0.008 ns, and the stage ended at -0.053 ns setup and -0.102 ns
hold (fast) after one antenna round (459 jumpers, 204 diodes, 8 nets left).
Detailed routing converged to no violations and reported 105 nets above the
antenna ratio.

On the extracted routes
-----------------------

From ``make phrae_ddm-timing`` pointed at this database:

.. code-block:: text

   FAIL  flat func slow setup core_clk: WNS -1.452 ns, TNS -182.167 ns, 383 of 58377 endpoints violating
   FAIL  flat func slow hold core_clk: WNS -0.694 ns, TNS -32.882 ns, 176 of 58263 endpoints violating
   FAIL  flat func fast hold core_clk: WNS -0.254 ns, TNS -11.567 ns, 178 of 58263 endpoints violating
   FAIL  flat shift slow hold core_clk: WNS -0.712 ns, TNS -39.200 ns, 189 of 55907 endpoints violating
   FAIL  flat shift fast hold core_clk: WNS -0.354 ns, TNS -14.860 ns, 193 of 55907 endpoints violating
   pass  core_clk insertion, pad to any flop or SRAM: 5.808 ns, limit 5.900 ns
   FAIL  core_clk skew, chip-wide, latest late less earliest early: 2.635 ns, limit 0.800 ns

Shift hold improved from -2.171 ns to -0.712 ns with the delay cells on the
partitions' scan inputs. The lane capture came out at setup -0.959 and
-0.956 ns (slow) and hold -0.424 and -0.406 ns (fast).

Faults found
------------

Two faults made this pass unfit for sign-off; both are fixed in the flow and
routed in the fourth pass.

- **Clock gates far from their trees.** The worst setup path starts at a
  read data register of bank 6, whose clock arrives at 5.175 ns against an
  estimate near 4.0 ns. Its clock gate, an ``sg13g2_slgcp_1``, stood away
  from the first buffer of its tree and drove 0.173 pF with 1.087 ns of slew:

  .. code-block:: text

          0.038    3.316 ^ u_bank6.u_clock_gate.u_cell/CLK (sg13g2_slgcp_1)
   1    0.173    1.087    0.886    4.203 ^ u_bank6.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
                 1.092    0.061    4.264 ^ clkbuf_0_u_bank6.gated_clk/A (sg13g2_buf_16)

  The filter bank's code registers, behind their own gates, arrived at
  5.81 ns. The clock tree stage now moves each clock gate and test clock mux
  to the loads of its output.
- **Lane capture cells on flipped rows.** Sign-off's grid check found 1,729
  supply pins of the lane capture cells cut off for each of VDD and VSS. The
  lane stage sets its cells down unflipped and holds them FIRM through
  legalization, so that 729 of the 1,491 capture cells stood unflipped on flipped rows
  with their supply pins on the opposite rails (counted on ``6_final.odb``).
  The lane stage now takes each cell's row, site and orientation, and stops
  if any of its cells does not match its row.
