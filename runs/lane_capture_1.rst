Lane capture, design 1: balanced delay chains
=============================================

Run: the chip's clock tree stage (``make phrae_ddm-cts``) at commit 3d559b3 with
the routed partition's views,
slow and fast corners, 5% derates, propagated clocks, wires estimated from
placement. These figures are not from extracted parasitics, since the chip
had not been routed when they were taken.

Design 1 is the balanced design of the specification (section "Lane
capture"). Each pin of a lane passes 14 ``sg13g2_dlygate4sd3_1`` cells ahead of
its rising-edge flop and one more ahead of its falling-edge flop, which runs on
the lane clock inverted. The chains and flops are fixed cells that no repair
may change, and the lane clock gets its own small tree from the clock tree
stage. The chain length was chosen at placement, with ideal clocks, to split
the miss between slow-corner setup and fast-corner hold.

.. code-block:: text

   paths                  corner setup_wns  setup_tns  hold_wns   hold_tns
   lane 0 capture         slow     -0.921     -6.685     2.266      0.000
   lane 0 capture         fast      4.409      0.000    -1.444    -11.336
   lane 1 capture         slow     -1.256     -9.396     2.636      0.000
   lane 1 capture         fast      4.203      0.000    -1.218     -9.535

At the fast corner a delay cell takes 0.238 ns, so the 15 stages give 3.65 ns
of data delay, while hold needs the new data to arrive 4.1 ns plus the clock
path (1.145 ns) plus the flop's hold after the edge. At the slow corner the
same chain takes about 9.3 ns and the data path misses setup by about 1 ns.
The ratio of about 2.6 between the corners, against the 1.75 that the window
allows, is the one the design review (R1) computed, and no length of the
chain closes both corners.

.. list-table::
   :header-rows: 1

   * - Figure, after the clock tree
     - Lane 0
     - Lane 1
   * - setup WNS, slow
     - -0.921 ns
     - -1.256 ns
   * - hold WNS, fast
     - -1.444 ns
     - -1.218 ns
   * - lane clock insertion, slow (limit 3.5 ns)
     - 2.25 ns
     - 1.93 ns
   * - per-lane skew, slow / fast (limit 0.4 ns)
     - 0.225 / 0.094 ns
     - 0.196 / 0.077 ns

The insertion and skew figures come from the lane report script
(``scripts/lane_report.tcl``) on an earlier tree of the same stage, with the
same lane placement. The design stays a listed miss (``lane_capture`` in
``signoff/pending``). Not yet done: the figures from extracted parasitics,
and designs 2 and 3.
