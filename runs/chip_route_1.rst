Chip from placement to global routing, first run
================================================

Run: ``make phrae_ddm-route`` at commit 3d559b3 and later, with the views of
the routed partition (``band_signoff_1.rst``), 4 threads. Placement took 14
minutes, scan 2, the clock tree 12 and global routing, once it converged,
about 25.

Scan
----

The top's flops fall into four clock groups: core_clk (6,170 flops), each
lane clock (173, of which 4 on the inverted clock) and host_rx_clk (554).
Each of the two chains starts with one lane's four falling-edge flops right
behind its scan input (design review R9) and then runs by location, with a
lockup latch at each change of clock group:

.. code-block:: text

   chain 8: 3535 flops, u_front.u_lane0.u_capture.fall_sample\[0\]$_DFF_P_ to u_receive0.bank_data\[28\]$_DFFE_PP_
   chain 8: lockup latches 1, wire 69.0 mm from pad to pad between cell centres
   chain 9: 3535 flops, u_front.u_lane1.u_capture.fall_sample\[0\]$_DFF_P_ to u_link.u_transmitter.words_left\[14\]$_DFFE_PN0P_
   chain 9: lockup latches 2, wire 75.3 mm from pad to pad between cell centres

The chain walker passes, and the scan shift simulation returns every pattern
after exactly its chain's length on all ten chains of the clock tree
database.

Clock tree
----------

The stock tree put the partitions' clock pins on a separate tree for macros
and the top's registers on another, with clock gates in between. The core
clock sinks arrived from 2.1 to 5.8 ns at the slow corner, the partitions'
registers (pin arrival plus their own 1.95 ns) from 4.4 to 4.8 ns. The
balancing pass of the stage then puts buffers in front of every branch that
arrives a step (0.12 ns) or more ahead of the partitions' latest registers:

.. code-block:: text

   core clock pass 1: top 6179 sinks 2.121 to 4.996 ns, partition registers 4.395 to 4.819 ns, target 4.819 ns
   core clock pass 1: 307 buffers
   core clock pass 3: top 6179 sinks 3.446 to 5.181 ns, partition registers 4.722 to 5.110 ns, target 5.110 ns
   core clock pass 6: top 6179 sinks 3.806 to 5.333 ns, partition registers 5.167 to 5.293 ns, target 5.293 ns

It did not converge. Buffers put in front of branches shared with a
partition pin raise the target itself, and six passes left the top's sinks
spread over 1.5 ns. The tree's buffers stand up to 400 um apart,
since at 100 um the 2.5 mm from the pad to the far banks took 25 stages.
Hold repair then added 2,983 buffers.

.. code-block:: text

   paths                  corner setup_wns  setup_tns  hold_wns   hold_tns
   core_clk               slow     -1.143    -35.393     0.030      0.000
   core_clk               fast      4.285      0.000     0.067      0.000
   host_tx_clk            slow     -0.544     -1.758    16.736      0.000

The worst core_clk paths are reset recovery checks: the synchronized core
reset reaches every bank's flops through chains of small buffers that
placement repair built (7.7 ns from the synchronizer to the far bank). The
``host_tx_clk`` miss is the forwarded clock's output timing.

Global routing
--------------

The first global routing ran for 50 minutes of extra iterations and never
ended. The router dropped the clock nets' double spacing one net at a time
(GRT-0273) and rerouted everything after each drop. With the clock nets on
the default rule, global routing took 51 s. Its overflow sat almost wholly
over the partitions, where only TopMetal2 runs horizontally and no layer runs
upright, so nets that cross a partition have no room:

.. list-table::
   :header-rows: 1

   * - Global routing
     - Overflow over partitions
     - Elsewhere
     - Total overflow
   * - 2 iterations, clock nets on the default rule
     - 5,926
     - 528
     - 6,638
   * - 20 iterations
     - 193
     - 215
     - 487

The remaining overflow lies over ``u_band1`` and in the north channel
beside bank 1. Slack on the global routes fell to -2.875 ns at slow on
core_clk, and hold to -1.917 ns at fast, before the repair of the stage.

Second global routing, TopMetal1 open over the partitions
---------------------------------------------------------

The partition carries nothing on TopMetal1 but its supply straps, 2.2 um
wide every 75.6 um, and those stand in its abstract as pins. The abstract's
blanket TopMetal1 obstruction was dropped (commit after 4044ebd), and the
chip was built again from the floorplan, since its outline view changed.
Placement, scan and the clock tree came out alike (balancing: top sinks 3.93
to 5.62 ns, partition registers 5.17 to 5.23 ns after six passes; setup WNS
-1.754 ns and hold -0.109 ns at slow after the tree's repair).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3         1326439        225291           16.98%             1 /  0 / 1024
   TopMetal1       379918          5244            1.38%             0 /  1 /  1
   TopMetal2       267548          9985            3.73%             1 /  0 /  2
   Total          6401294        736316           11.50%             3 /  3 / 1045

The congestion report now names 8 gcells against 408 before, 5 of them in
the north channel at bank 1 and 3 over a partition, with an overflow of one
track each. Setup on the global routes read -3.064 ns (TNS -404) at slow and
hold -1.306 ns at fast, before the stage's repair.

Not done in this run: the repair after global routing had not ended when the
run was stopped, and the chip has no routed database, GDS or sign-off run.
The next changes that these results call for: the core reset distributed as a
buffered tree, since its recovery paths lead the setup misses; a balancing
pass that leaves branches shared with a partition pin alone; and the cause of
the 3 ns setup loss between the tree and the global routes, which the
extracted parasitics will settle.
