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

Repair on the extracted routes
------------------------------

First whole run of the repair stage in passes (``chip_eco_2.rst`` has its
trial). Its own figures, on a separate extraction at the start of each pass
(core and link clocks, lane capture aside):

.. code-block:: text

   repair pass 1: setup -2.940 ns, hold -0.356 ns, shift hold -0.356 ns, 129 antenna nets
   repair pass 1: 2357 nets changed
   repair pass 2: setup -0.546 ns, hold -0.031 ns, shift hold -0.031 ns, 32 antenna nets
   repair pass 2: 165 nets changed
   repair pass 3: setup -0.118 ns, hold 0.047 ns, shift hold 0.047 ns, 4 antenna nets
   repair pass 3: 37 nets changed
   repair pass 4: setup -0.118 ns, hold 0.047 ns, shift hold 0.047 ns, 0 antenna nets
   [WARNING FLW-0043] repair stopped at its limit of 3 passes

The incremental router went from 10,231, 3,239 and 431 violations to 0 in
each pass (6, 6 and 3 iterations); the stage took 2,425 s. Pass 1 took bank
2's path from -2.940 ns by sizing the two ``sg13g2_buf_1`` repeaters that
drove 0.54 and 0.29 pF on the extracted routes.

Open pins after the repair
--------------------------

The flat timing script stopped on the first final database:

.. code-block:: text

   FAIL  no parasitics at driver u_band0/output108/X _58843_/A _59023_/A1 partition_diode_119/A partition_diode_120/A

Five nets from partition output pins (``u_receive0.res_data[25]``,
``u_receive2.res_data[21]``, ``[23]``, ``[25]`` and ``u_receive3.res_valid``)
had their wires end 11 to 18 um short of the partition's pin. The extraction
of pass 1 still lists the pin (``*I *82739:res_data[21] O *D ddm_band``);
from pass 2 on it does not, so the repair's reroute of pass 1, which
changed these nets (a hold buffer and a diode each), lost the connection,
while the router reported no violation and ``design_is_routed`` held. A new
stage (``flow/phrae_ddm/connect.tcl``, ``5_4_connect``) compares the
connections that each net has in the extraction with its pins in the
database and routes those nets again:

.. code-block:: text

   open: u_receive0.res_data[25] has 5 pins, 4 connected
   open: u_receive2.res_data[21] has 3 pins, 2 connected
   open: u_receive2.res_data[23] has 3 pins, 2 connected
   open: u_receive2.res_data[25] has 3 pins, 2 connected
   open: u_receive3.res_valid has 3 pins, 2 connected
   connection pass 1: 5 nets with an open pin
   connection pass 2: 0 nets with an open pin

The stage's check was thus seen to fail on a database with open pins. The
router took 8 violations to 0; the final database was rebuilt from this
stage (``make phrae_ddm-gds``), the rest as before.

Final database
--------------

The flow's own timing on the final extraction:

.. code-block:: text

   paths                  corner setup_wns  setup_tns  hold_wns   hold_tns
   core_clk               slow     -0.118     -0.299     0.201      0.000
   core_clk               fast      4.336      0.000     0.092      0.000
   host_tx_clk            slow      0.450      0.000    14.292      0.000
   lane 0 capture         slow     -0.984     -7.322     3.059      0.000
   lane 0 capture         fast      3.401      0.000    -0.332     -2.311
   lane 1 capture         slow     -0.837     -6.232     2.921      0.000
   lane 1 capture         fast      3.551      0.000    -0.438     -3.124

The four endpoints below zero are bank 0's read data into
``stored_read_data``: the SRAM's clock-to-output is 7.880 ns at the slow
corner, and its clock pin arrives at 4.547 ns (late) against 3.558 ns
(early) at the register, so the bank's SRAM pins trail the register by about
0.7 ns nominal where this path needs them to lead. It is the path that an
SRAM lead in the clock windows would serve.

Stage times: synthesis 40 s, floorplan and grid 36 s, placement 345 s, scan
62 s, clock tree 327 s, lane capture 319 s, global route 2,803 s, detailed
route 3,053 s, repair 2,425 s, connection about 600 s, final 70 s, GDS 248 s.

Own checks on the final database
--------------------------------

``make phrae_ddm-timing`` (flat timing of both levels on their extracted
routes, the clock report and the lane report):

.. code-block:: text

   FAIL  flat func slow setup core_clk: WNS -0.118 ns, TNS -0.299 ns, 6 of 58392 endpoints violating
   pass  core_clk insertion, pad to any flop or SRAM: 4.411 ns, limit 5.900 ns, latest at u_bank2.g_band_slot[3].address[4]$_DFF_P_/CLK
   FAIL  core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism: 1.431 ns, limit 0.800 ns, earliest 2.923 ns at u_band2/g_group[2].u_even.g_lag[7].clear$_DFF_P_/CLK, 0.056 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion, pad to capture flops: 1.971 ns, limit 3.500 ns
   pass  adc_clk1 insertion, pad to capture flops: 1.808 ns, limit 3.500 ns
   pass  lane 0 skew, slow: 0.259 ns, limit 0.400 ns (setup view 0.161, hold view 0.259)
   FAIL  lane 0 capture slack, slow: setup -0.984 ns, hold 3.059 ns, limit 0
   pass  lane 1 skew, slow: 0.244 ns, limit 0.400 ns (setup view 0.171, hold view 0.244)
   FAIL  lane 1 capture slack, slow: setup -0.837 ns, hold 2.921 ns, limit 0
   pass  lane 0 skew, fast: 0.137 ns, limit 0.400 ns (setup view 0.099, hold view 0.137)
   FAIL  lane 0 capture slack, fast: setup 3.401 ns, hold -0.332 ns, limit 0
   pass  lane 1 skew, fast: 0.123 ns, limit 0.400 ns (setup view 0.077, hold view 0.123)
   FAIL  lane 1 capture slack, fast: setup 3.551 ns, hold -0.438 ns, limit 0

Flat hold passes in both modes at both corners besides the lane capture.
The lane report's data window: 5.716 and 5.675 ns needed across both
corners against the digitizer's 4.4 ns.

The clock report's windows (slow, early with the early derate, late with
the late one, ns from the clock pad's pin):

.. code-block:: text

   kind                           sinks  early_min   late_max     spread
   partition registers            20300      2.923      3.611      0.688
   partition SRAM pins                8      3.046      3.562      0.516
   map bank pins                     16      3.438      4.249      0.812
   bank pipelines                  3128      3.131      4.411      1.280
   front end                       1052      3.118      4.386      1.268
   link, core side                  472      3.137      4.159      1.022
   receive, readout, control       1519      3.152      4.354      1.202

Against the specification's windows (3.45 to 3.96 ns for the partitions,
3.53 to 4.07 ns for the top's sinks) the partitions arrive about 0.5 ns
early and the top's latest sinks about 0.35 ns late. The balancing had put
every group at 3.66 to 3.82 ns on estimated wires; the extracted top tree is
slower and the partitions' trunk chains faster than estimated, branch by
branch, so a fixed scale of the wire model does not cover it. The chip-wide
skew went from 1.479 to 1.431 ns only. Balancing on the latencies of the
extracted routes, in the repair stage, is the next step.

``make phrae_ddm-floorplan-check``: fails on one cell:

.. code-block:: text

   FAIL  channel u_band0 to u_band1 holds 29 repeaters and no other cell: {'sg13g2_slgcp_1': 1}

Bank 0's clock gate, sent to the channel's south end with its first buffer,
stands on the row at y = 835.38 um, whose cells reach 2.25 um into the
channel (which starts at 836.91 um): the rows do not end at the channel's
edge, and ``clear_channels`` puts a cell one cell height below the edge,
from where legalization takes it back onto that row. The other channels
hold only repeaters; the fourth pass had 26 flops, 12 tie cells and 3 clock
gates in them.

``make scan-shift-chip``: all ten chains return every pattern. ``make
handoff``: 20 views written and read back without a warning.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (``chip_route_6.rst``, ``chip_signoff_2.rst``)
     - Fifth pass (this run)
   * - core setup, func, slow, flat
     - -1.085 ns, TNS -33.5 ns
     - -0.118 ns, TNS -0.299 ns
   * - core hold, func fast and shift slow
     - -0.168 ns, -0.355 ns
     - pass, pass
   * - antenna nets (sign-off)
     - 83
     - 0
   * - slew and capacitance pins over, slow (sign-off)
     - 34 and 19
     - 61 and 6
   * - clock pins over 150 ps, typical
     - 1
     - 8
   * - core clock skew and insertion
     - 1.479 and 4.070 ns
     - 1.431 and 4.411 ns
   * - per-lane skew, worst
     - 0.424 ns (lane 0, slow)
     - 0.259 ns (lane 0, slow)
   * - lane capture, worst setup and hold
     - -0.967 and -0.488 ns
     - -0.984 and -0.438 ns
   * - cells other than repeaters in the partition channels
     - 26 flops, 12 tie cells, 3 clock gates
     - 1 clock gate

.. image:: ../doc/images/phrae_ddm_routed.png
