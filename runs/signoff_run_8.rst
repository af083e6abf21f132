Eighth whole run: make release from a clean checkout, and a second clean run beside it
======================================================================================

Two faults kept ``make release`` from building one release from a checkout:
the partition ECO's rule gave OpenROAD its content stamp as the input
database, and the same commit built different chips in different shells.
Both are mended at 4cc3d95 and a52f78f; this run is the first ``make
release`` after them.

Where the chips parted
----------------------

The seventh whole run's databases (``signoff_run_7.rst``, 08e231e's layout
inputs) were still on this machine. The chip's stages were run again at
83f76a2, whose layout inputs are the same, in two fresh clones with that
run's partition, and each stage's database was compared with the seventh
run's:

.. code-block:: text

   1_synth.v            equal to the seventh run's, and between the two clones
   2_1_floorplan.odb    differs from the seventh run's (23 bytes); equal between the clones
                        DEF of both: 6 cells move, the lane 0 capture group's
                        u_capture.g_pin[1] and g_pin[3] fall delay cells and rise_sample[1]

The floorplan script (``flow/phrae_ddm/floorplan.tcl``) fixes each lane's
capture cells in a packed group beside its pads, in the order that
``capture_cone`` returns them, and ``loads_of`` sorted each cell's loads
with ``lsort -unique`` on their database handles. A handle spells the
object's memory address, and the addresses move with the process's
environment: the stage run by hand on the same netlist gave another lane 0
group than the make run, and a third order with one more environment
variable (``X=1``) or another allocator threshold
(``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096``). Every later stage
starts from those fixed cells, which is why clean runs of one commit gave
different chips: the sixth and seventh whole runs here and a run on
another machine, with lane 0's skew at 0.438, 0.231 and 0.220 ns after
the same repair stage.

a52f78f sorts the loads by cell name. With it, the stage gave the same
database byte for byte in a shell, with ``X=1`` and with the other
allocator threshold. ``make phrae_ddm-floorplan-repeat``, now in
``make check``, runs the stage twice on one input, the second time with
one more variable and that threshold, and compares the two databases byte
for byte: it failed on 83f76a2's script (the databases differ at byte
15,910,722) and passes at a52f78f. Handles are sorted nowhere else in the
chip's or the partition's stages; ``flow/lane_capture/design_2.tcl``
already kept its objects in the order first met for the same reason
(``signoff_run_4.rst``).

In the two clones at 83f76a2, the second with one more environment
variable, the chip's stages from placement to the lane stage gave equal
databases byte for byte (``3_place.odb`` to ``4_2_lane.odb``).

The partition ECO's input
-------------------------

``flow/ddm_band/eco_final.mk`` gave the ECO's OpenROAD session
``STAGE_INPUT=$(abspath $<)``, where ``$<`` is the content stamp
``build/ddm_band_eco.stamp``, and ``flow/ddm_band/eco_final.tcl`` read its
SPEF beside that name. 4cc3d95 passes the whole run's final database,
``$(BAND_RESULTS)/6_final.odb``; the stamp still decides when the ECO runs
again. ``tests/test_flow_rules.py`` reads every ``STAGE_INPUT`` that
``make -n`` prints for the partition's stages, its views, the partition ECO
and the chip ECO (14 in all), and checks that each is an ``.odb`` of a
stage, that the partition ECO reads ``6_final.odb`` with the three SPEF
that its stamp hashes, and that the chip ECO starts from
``build/phrae_ddm/6_final``. On 83f76a2's rule two of its three tests fail.
The chip ECO's rule and every other rule with a content stamp name their
input databases themselves; none passes a stamp.

The run
-------

``make release SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone at a52f78f
with ``build/`` a link to an empty folder, from 04:14 UTC. The commits after
a52f78f change the documents, the run records, ``runs/signoff.csv`` and
the pending list, and no input of a layout stage. The partition's sign-off in
that clone found no lock to compare (``N/A lock``: the clone's parent
folder held none); ``signoff run signoff/ddm_band.toml --only lock`` then
passed (2 of 2), and the chip's sign-offs ran with the lock in place.

Beside it, a second clone at a52f78f with its own empty build folder, under
another path, another ``HOME``, ``LC_ALL=C`` and one more variable, ran
``make ddm_band-views build/phrae_ddm/5_2_route.odb`` once the first run's
partition sign-off had ended (05:15 to 07:12).

Stage times of the release run (CPU shared with the second run and the
sign-offs): partition synthesis 36 s, placement 53 s, clock tree 170 s,
global route 462 s, detailed route 930 s, repair 267 s, final 55 s, views
49 s; chip synthesis 37 s, floorplan 5 s, grid 26 s, placement 323 s, scan
60 s, clock tree 336 s, lane stage 371 s, global route 1,425 s, detailed
route 1,648 s.

Two clean runs, compared
------------------------

Each stage's output of the two runs, compared byte for byte
(``cmp``):

.. code-block:: text

   partition 1_synth.odb to 4_cts.odb            equal
   partition 5_1_grt.odb to 6_final.odb          296 (global route) and 224 bytes differ, same size;
                                                 6_final.def, 6_final.v and the SPEF of each corner
                                                 (less the *DATE line) equal
   partition 6_final.gds                         differs only in the structures' dates
   partition views (LEF, Liberty at three corners) equal
   chip 1_synth.v, 2_1_floorplan.odb to 4_2_lane.odb, 3_2_scan.chains   equal
   chip 5_1_grt_repaired.odb, 5_1_grt.odb        differ (the second run's is 136 bytes longer);
                                                 DEF equal, every net's guides and flags equal,
                                                 the stage's timing report equal
   chip 5_2_route.odb                            equal

Which fields of the partition's global-route databases and of the chip's
differ was not found: nets' flags, guides and parasitic counts, the cells'
flags, and the partition's routing grid capacities and usage read the same
in both. Every layout that the later stages read is equal: the partition's
placement, routing, netlist, extraction and views, and the chip's routed
database. The repair stage and the stages after it were run in the release
run only, so they were not compared.

Partition
---------

.. code-block:: text

   SIGNOFF OPEN ddm_band (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.026096 ns (at least 0), u_drain.lag_select[3]$_DFFE_PN0P_/Q to u_drain.value[6]$_DFFE_PP_/D; 1 of 10415 endpoints miss [open: ...]
   figures: synth_cells=32776 die_area_um2=1.7887e+06 power_mw=23.327 setup_slack_ns=-0.026096 hold_slack_ns=0.063631

The partition is the one of the sixth and seventh whole runs: the same
path, the same figures, and ``runs/signoff.csv``'s rows were renewed with
the same values. ``lock`` was not applicable in this sign-off (see above)
and passed on its own.

Partition ECO
-------------

``make ddm_band-eco`` in the same clone from 05:18 to 05:25, beside the
chip's flow (4cc3d95's rule: the ECO read
``build/ddm_band/results/.../6_final.odb`` and its SPEF). It put in the
same three ``sg13g2_buf_4`` as ``band_eco_1.rst``:

.. code-block:: text

   buffer at _35393_ on _22724_, loads up to 466 um away
   buffer at _28027_ on _15914_, loads up to 418 um away
   buffer at u_drain.lag_select\[3\]$_DFFE_PN0P_ on u_drain.lag_select\[3\], loads up to 426 um away

``make ddm_band-eco-signoff SIGNOFF_FLAGS="-j 4"`` by hand, from 07:42:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed, 766 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  gatesim      24 of 24 items passed, 2263 s
   PASS  mutants      2 of 2 items passed, 2438 s
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=0.19442 hold_slack_ns=0.063552 power_mw=23.327 timed_endpoints=21540
   SIGNOFF PASS ddm_band-eco: 31 passed; not applicable: rebuilt, levels, faults

Chip, whole run
---------------

The chip's repair stage ran seven passes and ended on pass 6's database
(8,685 s, with the CPU shared):

.. code-block:: text

   repair pass 1: setup -0.803 ns, hold -0.340 ns, shift hold -0.340 ns, 94 antenna nets
   repair pass 2: setup -0.755 ns, hold -0.305 ns, shift hold -0.305 ns, 0 antenna nets
   repair pass 3: setup -0.776 ns, hold -0.327 ns, shift hold -0.327 ns, 0 antenna nets
   repair pass 4: setup -0.776 ns, hold -0.323 ns, shift hold -0.323 ns, 0 antenna nets
   repair pass 5: setup -0.232 ns, hold 0.053 ns, shift hold 0.036 ns, 9 antenna nets
   repair pass 6: setup 0.072 ns, hold 0.053 ns, shift hold 0.053 ns, 0 antenna nets
   repair pass 7: setup -0.022 ns, hold 0.053 ns, shift hold 0.053 ns, 0 antenna nets
   repair stage: ended after pass 7, on pass 6's database

Pass 4's worst core path ran from ``u_reg_block.request_addr[1]`` to
``u_reg_block.reg_rdata[2]`` through size-one gates on wires of up to
0.17 pF, launched 0.45 ns after its capture; pass 4's timing repair and
pass 5's sizing took it to +0.072 ns.

The project's own checks, run by ``make signoff``:

.. code-block:: text

   pass  flat_timing: flat func slow setup core_clk: WNS 0.072 ns, 0 of 15487 endpoints violating
   FAIL  flat_timing_partition: flat func slow setup core_clk partitions: WNS -0.026 ns, 4 of 43836 endpoints violating
   pass  flat_timing: flat func fast hold core_clk: WNS 0.053 ns; flat shift fast hold core_clk: WNS 0.053 ns
   pass  core_clk insertion, pad to any flop or SRAM: 4.181 ns, limit 5.900 ns
   pass  core_clk skew, chip-wide: 0.727 ns, limit 0.800 ns, 0.056 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion 1.916 ns, adc_clk1 insertion 1.823 ns, limit 3.500 ns
   FAIL  lane_report: lane 0 skew, slow: 0.427 ns, limit 0.400 ns (setup view 0.325, hold view 0.427)
   pass  lane_report: lane 1 skew, slow: 0.255 ns; lane 0 fast 0.193 ns; lane 1 fast 0.123 ns
   FAIL  lane_report: 1 of 6 verdicts fail, and the key is not pending
   lane report FAIL
   make signoff: phrae_ddm-timing failed
   handoff: 21 views in build/handoff
   fourstate: 68 passed, 0 failed
   scan shift, band: every chain returns its pattern; chip: every chain returns its pattern
   pass  utilization 51.7% within 2 points of 52%
   floorplan check passed

Lane 0's skew missed at slow, on the whole run alone, with pin 0's
rising-edge data the latest by 0.059 ns; the chip ECO closes it (below).
No row stood for it in the run, so ``phrae_ddm-timing`` failed. The row
``phrae_ddm/lane_report``, for the whole run's layout alone, now gives the
figure; with it and the renewed rows, ``scripts/own_verdict.py`` on this
run's logs gives flat timing OPEN and lane report OPEN, exit 0, on both
layouts (``phrae_ddm`` and ``phrae_ddm-eco``).

The chip's sign-off, beside those checks, from 08:29:

.. code-block:: text

   SIGNOFF FAIL phrae_ddm (not signed off): 26 passed; failed: drc; open: slack, clocks, levels; not applicable: frozen, rebuilt, faults, record
   PASS  lock, design, size, bench (18 of 18), structure, placement, antenna, equiv, crossings, parasitics, grid, electrical (19 of 19)
   PASS  corners, constrained, sdc, exceptions, coverage, macros, routing, power, ir, gatesim (24 of 24), rtl, mutants, goals
   PASS  lvs          25 of 25 items passed, 2598 s
   FAIL  drc          3 of 4 items passed, 3977 s
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (733.44, 2642.89) in phrae_ddm
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.94087 ns, adc_data0[0] to u_front.u_lane0.u_capture.rise_sample[0]$_DFF_P_/D; 16 of 15266 endpoints miss, by 11.73 ns in all [open: ...]
         fail hold/func/fast_1p32V_m40C: -0.4698 ns, adc_data0[0] to u_front.u_lane0.u_capture.fall_sample[0]$_DFF_P_/D; 16 of 15220 endpoints miss, by 6.329 ns in all [open: ...]
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 313.92 ps (at most 150), u_front.u_filter_bank.u_rotate.sum_inexact$_DFF_P_/CLK; 4 of 7259 pins over [open: ...]
         fail slew/shift/typ_1p20V_25C: the same pins [open: ...]
   OPEN  levels       0 of 1 items passed (build/signoff/ddm_band/report.json says OPEN)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=41965 die_area_um2=1.8842e+07 power_mw=128.28 setup_slack_ns=-0.94087 hold_slack_ns=-0.4698 timed_endpoints=32686

   pass  VDD: 0.105% in ddm_band + 1.025% in phrae_ddm = 1.130% (at most 3%)
   pass  VSS: 0.075% in ddm_band + 0.960% in phrae_ddm = 1.035% (at most 3%)

The drc marker is a notch in the Metal2 of net ``_12503_``, where the
detailed router left a 5 nm jog beside a via (DEF of the final database):

.. code-block:: text

   _12503_:  NEW Metal2 ( 732960 2642770 ) ( 733435 * )
   _12503_:  + ROUTED Metal2 ( 733440 2643040 ) ( * 2643060 )
   _12503_:  NEW Metal2 ( 733435 2643060 ) ( 733440 * )

The cells there are ``_43368_`` (``sg13g2_a21o_1``) and ``_43367_``. The
seventh whole run's chip passed drc; this layout's routing put the jog
there. The chip ECO reroutes only the 12 nets that it changes, and the
Metal2 shapes of its GDS within 2 um of the marker are those of the whole
run's, so the ECO's drc would report the same marker; its drc has not run.
No stage or ECO rule mends it at this commit. It had no pending row in
the run; the row ``phrae_ddm:drc:rule/M2.b`` now gives it, for the whole
run's layout alone.

With ``--record`` the run renewed the chip's rows of ``runs/signoff.csv``
from this run (timed endpoints 32,686, power 128.28 mW); the partition's
read as before.

Chip ECO
--------

``make phrae_ddm-eco`` by hand in the same clone, from 08:52, beside the
whole run's sign-off (5_3_eco_final 1,079 s, connection 27 s, final 54 s,
GDS):

.. code-block:: text

   chip eco, start, on the extraction: core setup 0.072 ns at slow, hold 0.053 ns at fast
   chip eco: place19400 (sg13g2_buf_1, 1.101 ns) to sg13g2_buf_4, on the path to u_reg_block.reg_rdata[0]$_SDFFCE_PP0P_/D
   chip eco: place19399 (sg13g2_buf_1, 0.549 ns) and place17455 (sg13g2_buf_1, 0.464 ns) to sg13g2_buf_4, the same path
   chip eco: sg13g2_buf_8 eco_clock_028088 drives 4 pins of clknet_5_11_0_u_front.u_filter_bank.block_clk (0.255 to 0.379 ns at slow)
   chip eco: lane 0 pin 0 is the latest by 0.059 ns; trim buffer u_front.u_lane0.u_capture.pin0_rise_1 out of 1
   chip eco: lane 1 pin 0 is the latest by 0.035 ns with 1 trim buffers; kept
   chip eco: u_front.u_lane0.u_capture.pin0_eco_fall and u_front.u_lane1.u_capture.pin0_eco_fall ahead of the falling-edge flops
   chip eco: 12 nets changed

Its own timing checks (``make phrae_ddm-timing`` with the ECO's folders,
as ``make phrae_ddm-eco-signoff`` runs it):

.. code-block:: text

   pass  flat_timing: flat func slow setup core_clk: WNS 0.072 ns; partitions +0.194 ns
   pass  flat_timing: flat func fast hold core_clk: WNS 0.053 ns; shift 0.053 ns; partitions +0.068 ns
   pass  flat_timing: all 24 verdicts pass; flat_timing_partition: all 6 verdicts pass
   open  flat_timing_lane_capture: 4 of 6 verdicts fail, pending
   pass  core_clk insertion 4.179 ns; core_clk skew, chip-wide 0.754 ns, limit 0.800 ns
   pass  lane_report: lane 0 skew, slow: 0.349 ns; lane 1 0.221 ns; fast 0.169 and 0.123 ns
   pass  lane_report: all 6 verdicts pass
   open  lane_report_capture: 4 of 4 verdicts fail, pending
   lane report OPEN

``signoff run signoff/phrae_ddm_eco.toml --only slack,clocks,frozen`` into
a folder of its own:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.92379 ns, adc_data0[3] to u_front.u_lane0.u_capture.rise_sample[3]$_DFF_P_/D; 16 of 15266 endpoints miss [open: ...]
         fail hold/func/fast_1p32V_m40C: -0.46432 ns, adc_data0[0] to u_front.u_lane0.u_capture.fall_sample[0]$_DFF_P_/D; 16 of 15220 endpoints miss [open: ...]
   PASS  frozen       5 of 5 items passed
   PASS  clocks       16 of 16 items passed; slew/func/typ_1p20V_25C: 108.46 ps (at most 150), 0 of 7259 pins over
   SIGNOFF PARTIAL phrae_ddm-eco (not signed off): 2 passed; open: slack

The lane capture needs a data window of 5.788 and 5.617 ns across both
corners (lane report). The chip ECO's final database holds 51,031 cells
less 199,983 core fill cells and 255 I/O fillers, the whole run's 51,021.

.. image:: ../doc/images/signoff_run_8_chip_eco.png

What did not run
----------------

``make release`` went on after the whole run to the partition ECO's
sign-off and would then sign off the chip ECO (85 minutes with ``-j 6`` on
the earlier ECO); the run was stopped there, at 09:37, so ``make release``
did not end and gave no exit status. The partition ECO's sign-off had
already run by hand on the same databases (above). The chip ECO's whole
sign-off (drc, lvs, bench, gatesim, mutants and the rest), its hand-off and
its scan shift and IR sum were not run. The chip's repair stage and the
stages after it ran in one run only. Release 1.1's hand-off views and
figures in the README remain those of ``chip_eco_final_2.rst``.

Still open
----------

- The M2.b notch on net ``_12503_`` in the whole run's chip, which the chip
  ECO keeps: a drc miss of the layout that a clean checkout builds.
- The chip ECO's whole sign-off, and ``make release`` run to its end.
- The lane capture (design review R1).
- Which fields of the global-route databases differ between the two clean
  runs; the routed databases after them are equal.
