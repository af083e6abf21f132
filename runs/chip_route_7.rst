Fifth routed pass of the chip: fitted wire model, balanced clock windows, repair in passes
=========================================================================================

Run: ``make phrae_ddm-gds`` at commit add6888, 8 threads and 12 for detailed
routing, from synthesis, on the partition of ``band_route_4.rst``. The flow
differs from the fourth pass (``chip_route_6.rst``, flow of 81565cd) in:

- wire capacitance per layer fitted to the extraction (``chip_wire_model.rst``),
  in every stage from placement on;
- the partition channels blocked hard through placement and cleared of all
  but repeaters after each later legalization;
- shift's hold repaired beside func's at the clock tree and at global routing;
- the lane capture pins trimmed to their lane's slowest with ``buf_1`` stages;
- the clock tree: a copy of each clock gate whose loads lie in groups more
  than 400 um apart, the tree's cells legalized before the gates follow their
  first buffers, a gate in a partition channel moved to the channel's end
  with its first buffer, leaf buffers sized for the clock slew bar, and slew
  and capacitance repaired before timing;
- the repair stage in passes on the routed database (``chip_eco_2.rst``).

Die 5675 x 3305 um (18,755,875 um2).

Clock tree
----------

The stage's balancing, estimated wires, slow corner:

.. code-block:: text

   core clock tree: 15 clock gate copies for distant load groups
   core clock tree: 76 clock gates and muxes moved to their loads, 4 first buffers with them out of the channels
   core clock pass 1: top 6187 sinks 1.584 to 3.741 ns, partition registers 3.441 to 3.783 ns, target 3.783 ns
   core clock pass 8: top 6187 sinks 3.663 to 3.817 ns, partition registers 3.682 to 3.778 ns, target 3.783 ns
   core clock leaf slew pass 1: 3 buffers sized up

The target, the latest sink after the tree, is now a partition's registers at
3.783 ns; on the same flow without the gate copies and moves it was a bank 2
register behind a gate whose tree spanned 1.8 mm, at 4.978 ns. The tree
before repair read setup -4.787 ns at a bank clock gate's enable; after
``repair_design`` and ``repair_timing`` at this stage, setup was -0.000 ns
and hold +0.093 ns (1,322 hold buffers, most on the map banks' inputs).

Global routing
--------------

The first global route ended with overflow, for the first time on this chip
(the fourth pass had none):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3         1360783        268747           19.75%             2 /  0 / 22
   Metal4         1457126        124792            8.56%             1 /  3 / 27
   Metal5         2064676        270652           13.11%             3 /  1 / 276
   Total          6551188        833455           12.72%             7 /  5 / 336

All 129 congested cells of the report lie in the north channel between the
partition row and the north banks (y 2,400 to 2,800 um, x 1,800 to 3,900
um), on bank and configuration buses (``cfg_rdata``, ``map_word_data``) and
the bank pipelines' nets. That channel is 100 um tall and holds 9,749 cells
(172,420 um2, about 38% of its area) at placement; the south channel holds
7,593 (167,998 um2). Since the partition channels were blocked hard, the
logic that had stood in them is placed in these two channels instead, which
is the likeliest cause; this run does not separate it from the wire model's
larger repair at placement.

The stage's repair took setup from -0.983 to -0.007 ns and hold to +0.1 ns,
then 244 antenna diodes and the reroute around the congestion left setup at
-2.359 ns (TNS -167 ns) on the global routes: bank 2's ``hit_last`` register
reaches its SRAM's data input through two ``sg13g2_buf_1`` repeaters that
now drive 0.43 and 0.29 pF. The stage took 2,803 s, 1,500 s of it in the
hold repair on global-route parasitics (908 endpoints, 50 buffers).

Detailed routing went from 43,481 violations to 0 in 16 iterations and
3,053 s, with 75 left for several iterations (48 Metal5 shorts) in the north
channel.
