Seventh whole run: make signoff from a clean checkout
=====================================================

Run: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone, with
``build/`` a link to an empty folder, from 19:02 UTC to 22:38 UTC. The
clone was at 08e231e when the run started. At 19:07, during the
partition's global route and before any sign-off step, it moved to e2957a6
(``git pull``), which changes the pending list, ``scripts/own_verdict.py``,
``scripts/flat_timing.tcl``, the make rules that call them and their tests,
and no input of any layout stage. The flow's stages therefore ran on the
inputs of 08e231e, which are also those of e2957a6. The layout stages
before the chip's repair stage have the same inputs as in the sixth whole
run (``signoff_run_6.rst``, 611185d), and the RTL is the same.

Stage times: partition synthesis 31 s, global and detailed placement 44 s,
clock tree 143 s, global route 345 s, detailed route 729 s, repair after
routing 278 s, final 39 s, views 39 s (done at 19:30); chip synthesis 31 s,
placement 244 s, clock tree 207 s, lane stage 283 s, global route 953 s,
detailed route 981 s, repair stage 4,748 s (seven passes), connection 40 s,
final 81 s, GDS at 21:41.
The chip's sign-off then ran beside the project's own checks.

Partition
---------

.. code-block:: text

   SIGNOFF OPEN ddm_band (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.026096 ns (at least 0), u_drain.lag_select[3]$_DFFE_PN0P_/Q to u_drain.value[6]$_DFFE_PP_/D; 1 of 10415 endpoints miss, by 0.0261 ns in all [open: the whole run's final database misses on one endpoint, ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=32776 die_area_um2=1.7887e+06 power_mw=23.327 setup_slack_ns=-0.026096 hold_slack_ns=0.063631 timed_endpoints=21540

The partition is the sixth whole run's again: the same slack on the same
path, and every figure that ``runs/signoff.csv`` held for it read the same.
The path's cause and its ECO are in ``band_eco_1.rst``. Its final database
holds 32,117 cells less 53,070 fill cells.

Chip
----

.. code-block:: text

   SIGNOFF OPEN phrae_ddm (not signed off): 27 passed; open: slack, clocks, levels; not applicable: frozen, rebuilt, faults, record
   PASS  lock, design, size, structure, bench (18 of 18), placement, antenna, equiv, crossings, parasitics, corners, grid
   PASS  electrical (19 of 19), coverage (10 of 10), constrained, sdc, exceptions, power (6 of 6), routing, macros, ir
   PASS  gatesim (24 of 24), rtl, mutants, goals
   PASS  lvs          25 of 25 items passed, 3048 s
   PASS  drc          3 of 3 items passed, 3374 s (the kit's extra rules left out)
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.89723 ns (at least 0), adc_data0[2] to u_front.u_lane0.u_capture.fall_sample[2]$_DFF_P_/D; 16 of 15243 endpoints miss, by 11.94 ns in all [open: ...]
         fail hold/func/fast_1p32V_m40C: -0.44473 ns (at least 0), adc_data1[0] to u_front.u_lane1.u_capture.fall_sample[0]$_DFF_P_/D; 16 of 15215 endpoints miss, by 6.047 ns in all [open: ...]
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 238.57 ps (at most 150), u_bank7.g_band_slot[3].data[13]$_DFF_P_/CLK; 7 of 7259 pins over [open: ...]
         fail slew/shift/typ_1p20V_25C: 238.57 ps (at most 150), the same pins [open: ...]
   OPEN  levels       0 of 1 items passed
         fail ddm_band: build/signoff/ddm_band/report.json says OPEN [open: listed at the block's level]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=41965 die_area_um2=1.8842e+07 power_mw=128.11 setup_slack_ns=-0.89723 hold_slack_ns=-0.44473 timed_endpoints=32658 excepted_endpoints=693

With ``--record`` the run renewed ``runs/signoff.csv``: the partition's
rows read as before, and the chip's rows now hold this run's figures.

The slack items miss on the lane capture's 16 endpoints alone (design
review R1), as their rows allow: setup -0.897 ns at slow on lane 0 and hold
-0.445 ns at fast on lane 1.

The clock slew at the typical corner misses on 7 of 7,259 flop clock
pins, worst 238.57 ps against 150 ps. Read in an OpenROAD session on the
final database with its extraction, at the slow corner:

.. code-block:: text

   0.287 to 0.293 ns  five data flops of u_bank7.g_band_slot[3]   895 to 1047 um from clkbuf_3_1__f_u_bank7.g_slot_clock[3]... (sg13g2_buf_16)
   0.219 ns           two data flops of u_bank5.g_band_slot[1]    747 and 760 um from clkbuf_3_1__f_u_bank5.g_slot_clock[1]... (sg13g2_buf_16)
   0.192 ns           two data flops of u_bank5.g_band_slot[2]    792 and 886 um from their leaf buffer
   0.162 ns           the next, u_bank0.stored_read_data[31]      586 um from its leaf buffer

It is the sixth whole run's cause (``chip_eco_final_1.rst``): a slot's
leaf clock buffer stands by the slot's clock gate, and flops of the slot
that the placer puts far away sit on a long leaf wire. The slots and the
distances differ from the sixth whole run's (bank 3's slot 0, 700 to 840
um, 172.17 ps), although the placement's inputs are the same; see below.
The chip ECO's clock rule, a ``sg13g2_buf_8`` at flop clock pins over
0.18 ns at slow, would take all nine pins above 0.18 ns here. It has not
run on this database.

The project's own checks
------------------------

.. code-block:: text

   pass  flat_timing: flat func slow setup core_clk: WNS 0.076 ns, TNS 0.000 ns, 0 of 15482 endpoints violating
   FAIL  flat_timing_partition: flat func slow setup core_clk partitions: WNS -0.026 ns, TNS -0.104 ns, 4 of 43836 endpoints violating
   pass  flat_timing: flat func fast hold core_clk: WNS 0.065 ns; flat_timing_partition +0.069 ns
   pass  flat_timing: flat shift fast hold core_clk: WNS 0.065 ns; flat_timing_partition +0.046 ns
   FAIL  flat_timing_lane_capture: setup -0.897 and -0.701 ns at slow, hold -0.399 and -0.445 ns at fast
   pass  flat_timing: all 24 verdicts pass
   open  flat_timing_lane_capture: 4 of 6 verdicts fail, pending
   open  flat_timing_partition: 1 of 6 verdicts fail, pending
   flat timing OPEN
   pass  core_clk insertion, pad to any flop or SRAM: 4.271 ns, limit 5.900 ns
   pass  core_clk skew, chip-wide: 0.771 ns, limit 0.800 ns, 0.053 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion 1.973 ns, adc_clk1 insertion 1.807 ns, limit 3.500 ns
   pass  lane_report: lane 0 skew, slow: 0.231 ns; lane 1 0.255 ns; lane 0 fast 0.127 ns; lane 1 fast 0.123 ns
   FAIL  lane_report: all 6 verdicts pass on phrae_ddm, so its row in signoff/pending must go
   handoff: 21 views in build/handoff
   fourstate: 68 passed, 0 failed
   scan shift, band: every chain returns its pattern; chip: every chain returns its pattern
   pass  utilization 51.7% within 2 points of 52%
   pass  channels u_band0 to u_band3: 33, 48 and 52 repeaters and no other cell
   pass  VDD: 0.105% in ddm_band + 1.025% in phrae_ddm = 1.130% (at most 3%)
   pass  VSS: 0.075% in ddm_band + 0.961% in phrae_ddm = 1.035% (at most 3%)

The flat timing judged the partitions' endpoints under their own key for
the first time: the top's 15,482 core setup endpoints met at +0.076 ns,
and the partitions' 43,836 missed only at ``u_bandN/u_drain.value[6]``,
the partition's own drain path, under ``phrae_ddm/flat_timing_partition``.

The lane report failed on a pending row of e2957a6 for lane 0's skew,
written from the repaired sixth whole run (0.438 ns), under which nothing
failed here: lane 0's skew read 0.231 ns. The row was taken out, and
``make phrae_ddm-timing`` on this run's databases with the pending list of
the commit that records this run gave:

.. code-block:: text

   pass  flat_timing: all 24 verdicts pass
   open  flat_timing_lane_capture: 4 of 6 verdicts fail, pending
   open  flat_timing_partition: 1 of 6 verdicts fail, pending
   flat timing OPEN
   pass  core_clk insertion 4.271 ns; core_clk skew, chip-wide 0.771 ns
   pass  lane_report: all 6 verdicts pass
   open  lane_report_capture: 4 of 4 verdicts fail, pending
   lane report OPEN
   make phrae_ddm-timing: exit 0, 281 s, at 57c9a13

``make signoff`` itself exited 2 in the run, on that target alone; every
other step passed or ended open.

The data window that the capture needs is 5.696 ns for lane 0 and 5.546 ns
for lane 1 against the digitizer's 4.4 ns. The chip's final database holds
51,235 cells less 199,925 core fill and 255 I/O fillers, and no decap.

.. image:: ../doc/images/signoff_run_7_chip.png

The repair stage
----------------

.. code-block:: text

   repair pass 1: setup -0.286 ns, hold -0.235 ns, shift hold -0.234 ns, 96 antenna nets
   repair pass 2: setup -0.358 ns, hold -0.153 ns, shift hold -0.153 ns, 2 antenna nets
   repair pass 3: setup -0.329 ns, hold -0.101 ns, shift hold -0.123 ns, 0 antenna nets
   repair pass 4: setup -0.307 ns, hold -0.101 ns, shift hold -0.123 ns; 28 cells sized up
   repair pass 5: setup 0.095 ns, hold 0.031 ns, shift hold 0.031 ns; 1 hold miss to take a delay cell
   repair pass 6: setup 0.076 ns, hold 0.065 ns, shift hold 0.065 ns; 0 endpoints under 0.05 ns, 0 nets changed
   repair pass 7: setup 0.076 ns, hold 0.065 ns, shift hold 0.065 ns, 0 antenna nets

Same inputs, another chip
-------------------------

Every input of the chip's stages up to detailed routing, and the RTL, are
those of the sixth whole run, and the partition came out the same, yet the
chip did not. With the same repair stage, the sixth whole run's routed
database gave lane 0 a skew of 0.438 ns at slow (``chip_eco_final_2.rst``)
and this run's gives 0.231 ns, and the flops that miss the clock slew sit
in other slots. Where the chip's flow first parts from the sixth run's was
not looked for: no database of that run is left on this machine to compare
with. The release's layout (``chip_eco_final_2.rst``) is therefore not what
the flow builds from a clean checkout here.

Per class, sixth whole run to seventh
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Sixth whole run (611185d), repaired again (``chip_eco_final_2.rst``)
     - This run
   * - partition
     - SIGNOFF FAIL on slack and the bench's gatesim; setup -0.026 ns
     - SIGNOFF OPEN, setup -0.026 ns on the same path, pending
   * - chip core setup, flat
     - -0.026 ns, the partitions' path only
     - top +0.076 ns; partitions -0.026 ns on the same path
   * - chip core hold, flat
     - +0.068 ns func, +0.058 ns shift
     - +0.065 ns func and shift in the top; partitions +0.069 and +0.046 ns
   * - core clock skew, insertion
     - 0.779 ns, 4.315 ns
     - 0.771 ns, 4.271 ns
   * - lane skew at slow
     - 0.438 and 0.255 ns
     - 0.231 and 0.255 ns
   * - lane capture (R1)
     - -0.924 / -0.461 ns
     - -0.897 / -0.445 ns; window 5.696 / 5.546 ns
   * - flop clock pins over 150 ps at typical
     - 5 at bank 3's slot 0, 172 ps (before the repair stage's rerun)
     - 7 at bank 7's slot 3 and bank 5's slot 1, 238.57 ps
   * - chip sign-off
     - not finished
     - SIGNOFF OPEN: slack on the lane capture, clocks on 7 pins at typical, levels on the partition's OPEN; drc and lvs pass

Still open
----------

- The whole run misses, each under a pending row of its own: the
  partition's drain path, the chip's clock slew at the typical corner and
  the partitions' endpoints in flat timing. The partition ECO closes the
  first and third on the sixth whole run's database; the chip ECO's clock
  rule would buffer this run's pins, and neither ECO has run on this run.
- ``make ddm_band-eco`` stops at once at this commit: the rule in
  ``flow/ddm_band/eco_final.mk`` passes its content stamp
  (``build/ddm_band_eco.stamp``) as the ECO's input database
  (``STAGE_INPUT=$(abspath $<)``), and OpenROAD stops with "database file
  is not an OpenDB Database". Since ``make phrae_ddm-eco`` needs the
  partition ECO's views, ``make release`` cannot build the ECOs from a clean
  checkout. Seen at 19:42 in this run's clone; not mended here.
- Why the chip differs from the sixth whole run's. A whole run that comes
  out as the sixth did would fail the lane report on lane 0's skew (0.438
  ns on its routed database with this repair stage, ``chip_eco_final_2.rst``),
  for which no row stands now, and would miss the clock slew on other pins
  under the same items.
- The lane capture (design review R1).
