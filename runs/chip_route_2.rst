Chip from synthesis to global routing, second run
=================================================

Run: ``make phrae_ddm-route PHRAE_DDM_THREADS=8 PHRAE_DDM_ROUTE_THREADS=12``
with the RTL of commit 17fa11b (the link's drop crossing counts every dropped
request), the partition views of ``band_signoff_1.rst``, and the flow of
commits cec7c00 to 3935e3d. Placement took 6 minutes, scan 1.3, the clock tree
10 and global routing 66. Detailed routing was started and then stopped,
because the placement it would have routed was broken by the last
legalization (below).

Clock tree
----------

Two changes to the balancing pass let it settle. Its target is now taken once,
from the stock tree, and a branch gets at most six buffers a pass. In the first
run a map bank's clock pin took up to 25 buffers in one pass, since each
buffer in front of the bank's large pin is slower than a step, and the pin
ended at 6.5 ns against a target of 5.2 ns.

.. code-block:: text

   core clock pass 1: top 6179 sinks 2.376 to 5.501 ns, partition registers 4.265 to 4.781 ns, target 4.781 ns
   core clock pass 1: 149 buffers
   core clock pass 4: top 6179 sinks 3.694 to 5.460 ns, partition registers 4.706 to 4.767 ns, target 4.781 ns
   core clock pass 7: top 6179 sinks 4.632 to 5.460 ns, partition registers 4.706 to 4.767 ns, target 4.781 ns
   core clock pass 8: top 6179 sinks 4.661 to 5.460 ns, partition registers 4.706 to 4.767 ns, target 4.781 ns
   core clock pass 8: 0 buffers

The passes added 1,160 buffers. Sinks above the target stay as they are; in
the first run's database the latest flops were the slot registers of banks 0
and 4, behind two levels of clock gates. The figures are from placement parasitics at the slow corner, without
derates.

.. list-table::
   :header-rows: 1

   * - Core clock, slow, estimate
     - First run
     - This run
   * - top sinks
     - 3.93 to 5.62 ns
     - 4.66 to 5.46 ns
   * - partition registers
     - 5.17 to 5.23 ns
     - 4.71 to 4.77 ns
   * - spread over all sinks
     - 1.69 ns
     - 0.80 ns
   * - setup WNS after the tree's repair
     - -1.754 ns
     - -1.066 ns
   * - hold buffers
     - 2,983
     - 4,164

The worst setup path after the tree ends on the enable of bank 0's clock gate,
whose clock pin sits 2.2 ns ahead of the bank's registers, through a
``sg13g2_nand4_1`` with a 4.9 ns slew. Of the hold buffer chains, 1,447 end
on a flop's scan input.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3         1326439        231075           17.42%             1 /  0 / 599
   Total          6401294        755473           11.80%             4 /  2 / 663

The congestion report names 48 gcells with an overflow of one track, all
between x = 2,000 and 2,700 um and y = 2,400 and 2,550 um, on nets of the
register read data and the map readout. On the global routes the stage's repair took setup from -2.117 to
-0.271 ns at slow, and hold to -0.201 ns (RSZ-0064 on scan inputs of bank 2).

Three faults of the stage came up and were fixed in turn:

- The legalizer after the repair could not place 2 repair buffers within its
  default reach (DPL-0036). It may now move cells up to 1,500 sites.
- The reroute inside ``repair_antennas`` chased the last overflow for over an
  hour and was stopped. It now runs with ``-allow_congestion``.
- A second antenna round stopped on 33 diodes that its own legalizer could not
  place. One round is kept: 697 violations, 638 jumpers, then 632 diodes,
  leaving 268 nets in ``check_antennas`` with the 10% margin.

The stage then ended, but with setup at -18.571 ns at slow and hold at
-1.077 ns at fast:

.. code-block:: text

   paths                  corner setup_wns  setup_tns  hold_wns   hold_tns
   core_clk               slow    -18.571  -1015.973    -0.932    -23.826
   core_clk               fast     -2.751    -31.006    -1.077   -109.266
   host_tx_clk            slow     -0.532     -1.944    16.766      0.000

The cause is the placement, not the routes. Both legalizations of the stage
moved cells of the bank pipelines far from their nets (``_50604_`` of bank 6
moved from x = 3,518 um to 3,671 um and then to 3,751 um), and their wires
grew to 0.25 pF on single gates. The bank channels had no room left. In
windows of 100 by 50 um, the fullest parts of the south bank channel hold 70%
of cells after placement and 96% to 104% after the clock tree stage.

Placement at a density of 0.45
------------------------------

The chip was then placed again at a global density of 0.45 in place of 0.60
and taken to the clock tree (``make phrae_ddm-cts``, 8 threads). The bank
pipelines now spread beside the map banks as well as into the channels
(``doc/images/phrae_ddm_placed.png``).

.. list-table::
   :header-rows: 1

   * - After the clock tree stage
     - Density 0.60
     - Density 0.45
   * - fullest 100 x 50 um window, after placement
     - 73%
     - 57%
   * - fullest 100 x 50 um window, after the tree
     - 104%
     - 85%
   * - core clock sinks after the stock tree
     - 2.38 to 5.50 ns
     - 2.19 to 6.46 ns
   * - top sinks after balancing
     - 4.66 to 5.46 ns
     - 5.48 to 6.34 ns
   * - partition registers after balancing
     - 4.71 to 4.77 ns
     - 5.48 to 5.90 ns
   * - setup WNS at slow, after repair
     - -1.066 ns
     - -0.455 ns
   * - hold buffers
     - 4,164
     - 3,149

The spread placement has room for the tree and its repairs, and setup after
the tree improved by 0.6 ns. The stock tree is slower across the wider
spread, though: its latest partition reaches 6.0 ns, so the balancing target
stops at the 5.6 ns ceiling and the latest sinks, at 6.34 ns, break the
5.9 ns insertion limit. The tree's insertion is the next item: the trunk from
the south pad and the clock gates in series each add a subtree's delay.

Not done in this run: global and detailed routing of the second placement,
the final database, GDS and the sign-off run.
