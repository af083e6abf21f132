Chip ECO on the sixth whole run's final database
================================================

The sixth whole run (``signoff_run_6.rst``, commit 611185d) left the chip
with three misses besides the lane capture (design review R1), and its
partition one path short, which ``band_eco_1.rst`` closed:

.. code-block:: text

   FAIL  flat_timing: flat func slow setup core_clk: WNS -0.329 ns, TNS -1.311 ns, 18 of 59316 endpoints violating
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 172.17 ps (at most 150), u_bank3.g_band_slot[0].data[27]$_DFF_P_/CLK; 5 of 7259 pins over
   FAIL  lane_report: lane 0 skew, slow: 0.465 ns, limit 0.400 ns (setup view 0.388, hold view 0.465)

This run carries both ECOs in one layout: the chip ECO of
``flow/phrae_ddm/eco_final.tcl`` on the whole run's chip ``6_final.odb``,
with the partition after its ECO (views, GDS and sign-off report of
``band_eco_1.rst``).

Causes
------

All three were read on the whole run's final extraction, in OpenROAD
sessions on ``6_final.odb`` with its SPEF, before the ECO was written.

Core setup. The repair stage's pass 6 read every endpoint met (+0.025 ns),
sized two cells and ran ``repair_design``, which put two size-one fanout
buffers in series on a net of the register block's address decode
(``fanout28431`` and ``fanout28430``, from the net of ``place18697``). The
pass's routing gave ``fanout28431`` a 621 um wire to ``_49717_`` and 192 fF;
pass 7's extraction read it at 1.081 ns with a 1.216 ns slew, and the stage,
at its limit, ended there. The same address decode feeds the other 17
endpoints under 0 ns, through more size-one buffers of the placement's
repair (``place18695``, ``place18694``, ``place17977`` and others, 0.4 to
1.2 ns each on 70 to 170 fF).

Clock slew. The five pins are flops of bank 3's slot 0, at 700 to 840 um
from their leaf buffer ``clkbuf_3_1__f_u_bank3.g_slot_clock[0]...``, a
``sg13g2_buf_16`` that stands by the slot's clock gate: 0.208 to 0.214 ns
at slow on a 0.247 pF net. No size change of the buffer shortens the wire.
Among all flop clock pins of the chip the next worst read 0.162 ns at
slow. Clock gates' clock pins read up to 0.647 ns at slow and were not
among sign-off's misses.

Lane 0 skew. The lane stage (``flow/lane_capture/design_2.tcl``,
``trim_lane``) put two trim buffers ahead of pin 0's chain, since on wires
estimated from placement its rising-edge flop had 0.14 to 0.22 ns more setup
slack than the other pins. On the extraction it had the least, by 0.069 ns
(-0.993 ns against -0.815 to -0.925 ns). The hold view's spread of clock less
data, 0.465 ns, ran from pin 0's rising-edge flop to pin 1's falling-edge
flop.

The ECO
-------

``make phrae_ddm-eco`` (``flow/phrae_ddm/eco_final.mk``), 8 threads: the
partition ECO's views, then one session of ``eco_final.tcl`` on the whole
run's final database and its extraction, then the connection and final
stages and the GDS in ``build/phrae_ddm_eco``. Its rules, each judged on the
start's extraction:

- every ``sg13g2_buf_1`` on a core setup path within 0.2 ns at slow whose
  stage takes over 0.4 ns goes to ``sg13g2_buf_4``; the repair's hold
  buffers (``hold*``) keep theirs;
- the flop clock pins over 0.18 ns slew at slow get a ``sg13g2_buf_8`` at
  their centroid on the net that drives them;
- in each lane, a pin whose rising-edge flop has the worst setup slack,
  more than 0.05 ns under the next, loses its last trim buffer;
- in each lane, a pin whose falling-edge data follows its rising-edge data
  by more than 0.05 ns less than at every other pin gets a ``sg13g2_buf_1``
  ahead of its falling-edge flop.

Only the changed cells are legalized, with the channels hard; every other
cell is held. The changed nets lose their wires, the chip is routed
globally again, and the detailed router routes them.

A first attempt stopped at its legalization check (DPL-0033): the clock
buffer takes a suffix to its name, so the script did not find it among the
cells to legalize, and it also sized a hold buffer (``hold28071``) on a
bank 0 data path. The script now finds the buffer as the loads' new driver
and leaves ``hold*`` alone.

First run, at 66d8dd3 without the last rule: 14 buffers sized, one clock
buffer, pin 0's second trim buffer out; 26 nets routed again, 0 router
violations. Flat timing read core setup +0.121 ns, and the lane report read
lane 0's skew at 0.417 ns at slow (hold view): with the trim buffer gone
both of pin 0's flops moved, and pin 0's own gap between its two flops
stayed. Pin 0's falling-edge data followed its rising-edge data by
0.333 ns, against 0.407 to 0.424 ns at pins 1 to 3, so its falling-edge
flop's clock less data stood 0.417 ns above its rising-edge flop's. The
sign-off of that layout was stopped at its gate simulation once the cause
was known. Up to then it had passed frozen, clocks (16 of 16), electrical,
equiv and power, with slack open on the lane capture's 16 endpoints alone.

Second run, at 0525079 with the last rule, in a clone of its own with
``build/`` linked to the whole run's databases and to the partition ECO's:

.. code-block:: text

   chip eco, start, on the extraction: core setup -0.329 ns at slow, hold 0.069 ns at fast
   chip eco: 37 core endpoints under 0.2 ns at slow
   chip eco: fanout28431 (sg13g2_buf_1, 1.081 ns) to sg13g2_buf_4, on the path to u_reg_block.cfg_valid[3]$_DFF_PN0_/D
   ... 13 more size-one buffers on the register block's paths
   chip eco: sg13g2_buf_8 eco_clock_028432 at (3948.5, 752.5) drives 5 pins of clknet_3_1__leaf_u_bank3.g_slot_clock\[0\]...
   chip eco: lane 0 pin 0 is the latest by 0.069 ns; trim buffer u_front.u_lane0.u_capture.pin0_rise_2 out of 2
   chip eco: lane 1 pin 0 is the latest by 0.009 ns with 1 trim buffers; kept
   chip eco: lane 0 falling-edge data after rising-edge data by pin 12.833 12.924 12.924 12.907 ns
   chip eco: lane 1 falling-edge data after rising-edge data by pin 13.010 13.120 13.135 13.101 ns
   chip eco: 30 nets changed
   [INFO DRT-0199]   Number of violations = 0.

The falling-edge figures include the 12.5 ns between the two edges that
the data's input delays refer to; only their differences count. Both
lanes' pin 0 took a buffer ahead of its falling-edge flop. The ECO took
777 s, the connection stage 50 s (no open pin), the final stage 84 s and
the GDS about 5 minutes. The chip holds 51,499 cells less fill, two more
than the whole run.

Results
-------

``make -o build/phrae_ddm_eco/6_final.odb -o build/phrae_ddm_eco/6_final.gds
phrae_ddm-eco-signoff SIGNOFF_FLAGS="--record -j 6"`` in the same clone at
0525079, from 05:55 UTC; the ``-o`` keeps the ECO's outputs, since that
commit's stamp also leaves out the make fragment that the ECO had hashed.
Sign-off with ``signoff/phrae_ddm_eco.toml`` took 5,076 s to its last check
(drc):

.. code-block:: text

   PASS  frozen       5 of 5 items passed (ports, logic, pins, pin_order, outline: 0 changes)
         cells_added=3 cells_removed=1 cells_resized=14 cells_moved=10 nets_rerouted=47
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.92463 ns, adc_data0[3] to u_front.u_lane0.u_capture.rise_sample[3]$_DFF_P_/D; 16 of 15241 endpoints miss [open: allows 16 endpoints, ...]
         fail hold/func/fast_1p32V_m40C: -0.46069 ns, 16 of 15213 endpoints miss [open: allows 16 endpoints, ...]
   PASS  clocks       16 of 16 items passed; slew/func/typ_1p20V_25C: 123.86 ps (at most 150), 0 of 7259 pins over
   PASS  bench (18 of 18), coverage (lines 99.862%, branches 99.542%), gatesim (24 of 24), mutants (26 of 30, 14 of 20)
   PASS  lvs          25 of 25 items passed, 3398 s
   PASS  drc          3 of 3 items passed, 5076 s (the kit's extra rules left out, as in the whole run)
   PASS  levels       build/signoff/ddm_band-eco/report.json says PASS
   PASS  electrical, antenna, parasitics, crossings, corners, equiv, rtl, constrained, exceptions, sdc, macros, grid, power, routing, ir, goals, size, structure, placement, design, lock
   figures: bench_map_cycles=8000 die_area_um2=1.8842e+07 power_mw=128.78 setup_slack_ns=-0.92463 hold_slack_ns=-0.46069
   SIGNOFF OPEN phrae_ddm-eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, faults, record

The two slack items are open only on the lane capture's 16 endpoints
(design review R1), which their pending rows allow; every other endpoint
of both items meets its limit.

The project's own checks on the same databases, run by the same target:

.. code-block:: text

   pass  flat_timing: flat func slow setup core_clk: WNS 0.122 ns, TNS 0.000 ns, 0 of 59316 endpoints violating
   pass  flat_timing: flat func fast hold core_clk: WNS 0.068 ns, TNS 0.000 ns, 0 of 59062 endpoints violating
   pass  flat_timing: flat shift fast hold core_clk: WNS 0.060 ns, TNS 0.000 ns, 0 of 56678 endpoints violating
   pass  flat_timing: all 24 verdicts pass
   open  flat_timing_lane_capture: 4 of 6 verdicts fail, pending
   pass  core_clk insertion 4.306 ns (limit 5.900); core_clk skew, chip-wide 0.768 ns (limit 0.800)
   pass  adc_clk0 insertion 1.916 ns, adc_clk1 insertion 1.822 ns (limit 3.500)
   pass  lane_report: lane 0 skew, slow: 0.383 ns, limit 0.400 ns (setup view 0.299, hold view 0.383)
   pass  lane_report: lane 1 skew, slow: 0.206 ns; lane 0 fast 0.183 ns; lane 1 fast 0.118 ns
   open  lane_report_capture: 4 of 4 verdicts fail, pending
   figure lane 0 data window needed, both: 5.785 ns; lane 1: 5.549 ns (the digitizer guarantees 4.4 ns)
   handoff: 21 views in build/phrae_ddm_eco/handoff, listed in build/phrae_ddm_eco/handoff/manifest.tsv
   scan shift, band: every chain returns its pattern; scan shift, chip: every chain returns its pattern
   pass  utilization 51.7% within 2 points of 52%; channels 40 um with 47, 50 and 47 repeaters and no other cell
   floorplan check passed

The sum of IR drop of both ECOs' reports was not in the target at
0525079 and was run by hand after it, with ``scripts/ir_sum.py`` as
changed to take an ECO's report for its level (the first try refused both
reports by their names):

.. code-block:: text

   pass  VDD: 0.105% in ddm_band + 1.027% in phrae_ddm = 1.132% (at most 3%)
   pass  VSS: 0.075% in ddm_band + 0.964% in phrae_ddm = 1.039% (at most 3%)
   IR drop sum passed

The same script given the two reports the wrong way round fails both name
checks. ``make phrae_ddm-eco-signoff`` runs it after sign-off from the next
commit on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (611185d)
     - After both ECOs
   * - core setup, flat, slow
     - -0.329 ns, 18 endpoints
     - +0.122 ns
   * - core hold, flat, fast
     - +0.068 ns func, +0.060 ns shift
     - +0.068 ns func, +0.060 ns shift
   * - clock slew at typical, worst flop pin
     - 172.17 ps at 5 pins
     - 123.86 ps
   * - lane 0 skew, slow
     - 0.465 ns
     - 0.383 ns
   * - lane capture setup / hold
     - -0.993 / -0.461 ns
     - -0.925 / -0.461 ns
   * - data window needed, lanes 0 and 1
     - 5.854 and 5.557 ns
     - 5.785 and 5.549 ns
   * - chip sign-off
     - no verdict (clocks failed, slack beyond its rows, drc not finished)
     - SIGNOFF OPEN, slack on the lane capture alone
   * - partition sign-off
     - SIGNOFF FAIL
     - SIGNOFF PASS (``band_eco_1.rst``)

The layout picture in the README is this run's final GDS.

Reproduction
------------

At 8b64440, which moves two procedures of the script into
``flow/phrae_ddm/net_edits.tcl`` and changes nothing else that the ECO
runs, ``make phrae_ddm-eco`` in a fresh clone with the same start
databases ran again (871 s for the ECO, with ``make check`` beside it) and
wrote a ``6_final.def`` identical byte for byte to this run's, with the same
timing report. The two final GDS files differ in about 50 million bytes
of 402 million, starting with the structures' date records. A KLayout script
compared them by shape. It was run once in this session and is not committed.
Both files have 407 cells and 202,799,116 shapes flattened from the top cell,
with the same count on every layer. A per-layer sum over the shapes'
transformed bounding-box coordinates matches on every layer. This is a
checksum, not an XOR, so a change that keeps the sums could pass it. The
rest of the byte difference was not traced.

Not done
--------

- The chip is SIGNOFF OPEN, not PASS: the lane capture (R1) misses by
  design with the digitizer as specified, and the two slack rows stay
  pending for it.
- The ECO's rules were written for this layout's misses, which they
  remove; a later whole run may meet others. The repair stage's change
  (best pass, size-one buffers of ``repair_design``) and ``make release``
  have not yet run in a whole run.
- The core clock skew, 0.768 ns against 0.8 ns, and the clock gates' clock
  pins (up to 0.647 ns slew at slow) were left as the whole run had them.
- The four-state check was not run again; it reads only the RTL, which the
  ECOs keep.
