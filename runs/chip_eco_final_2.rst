Repair stage and chip ECO again on the sixth whole run
======================================================

``chip_eco_final_1.rst`` signed off a chip whose repair stage had run
before two changes to it (870220c): the stage ends on the database of its
best pass, and it sizes each size-one buffer that ``repair_design`` puts in
up to ``sg13g2_buf_4``. This run makes the committed flow's chip again from
the stage that changed, then the chip ECO and its sign-off, so that the
layout of release 1.1 is the one that the committed files build.

What was run
------------

At e23568a, whose flow files equal 8b64440's, in a fresh clone whose
``build/phrae_ddm`` was a copy of the sixth whole run's chip folder
(``signoff_run_6.rst``, 611185d) and whose ``build/ddm_band`` and
``build/ddm_band_eco`` led to that run's partition and to the partition ECO
of ``band_eco_1.rst``. The content stamps of every chip stage up to
detailed routing matched; only the repair stage's changed, so
``make phrae_ddm-gds`` ran the repair stage on the whole run's
``5_2_route.odb``, then the connection and final stages and the GDS
(8 threads, 12 for routing):

.. code-block:: text

   phrae_ddm: 5_3_eco took 5546 s
   phrae_ddm: 5_4_connect took 339 s
   phrae_ddm: 6_final took 75 s
   6_gds_fill 275.34 s 956056 KB

Each pass reads the extraction of the one before (setup at slow and hold at
fast on the core clock, the lane capture and the link outputs aside):

.. list-table::
   :header-rows: 1

   * - Pass
     - Sixth whole run, setup / hold (ns)
     - This run, setup / hold (ns)
     - This run's size-one buffers sized up
   * - 1 to 4 (clock balancing)
     - -1.055 to -1.427 / -0.262 to -0.161
     - -1.055 to -1.428 / -0.262 to -0.162
     - 8, 10, 0, 0
   * - 5
     - -0.042 / -0.016
     - -0.036 / -0.016
     - 3
   * - 6
     - +0.025 / +0.069
     - +0.140 / +0.069, nothing left to repair
     - 0
   * - 7 (reading only)
     - -0.329 / +0.069, the stage's end
     - +0.140 / +0.069
     - none

Flat timing on this whole run (``make phrae_ddm-timing``, its own partition
before the partition ECO): core setup -0.026 ns at slow on 4 of 59,316
endpoints, ``u_bandN/u_drain.value[6]`` in each of the four partitions. That
is the partition path that ``band_eco_1.rst`` closes; every core endpoint
of the top met. Core hold +0.068 ns (func) and +0.058 ns (shift) at fast;
core clock skew 0.779 ns and insertion 4.315 ns. Lane 0's skew read 0.438 ns
at slow, over the 0.4 ns limit, and lane 1's 0.255 ns.

First chip ECO, old trim rule
-----------------------------

``make phrae_ddm-eco`` at e23568a on that database (601 s for the ECO):

.. code-block:: text

   chip eco, start, on the extraction: core setup 0.140 ns at slow, hold 0.069 ns at fast
   chip eco, start, on the extraction: lane 0 rising-edge setup slack by pin -0.920 -0.815 -0.856 -0.924
   chip eco: 2 core endpoints under 0.2 ns at slow
   chip eco: sg13g2_buf_8 eco_clock_028419 at (3948.5, 752.5) drives 5 pins of clknet_3_1__leaf_u_bank3.g_slot_clock\[0\]...
   chip eco: lane 0 pin 3 is the latest by 0.004 ns with 0 trim buffers; kept
   chip eco: lane 1 pin 0 is the latest by 0.017 ns with 1 trim buffers; kept
   chip eco: 6 nets changed

No size-one buffer was left for it to size. The lane report of that layout
still read lane 0's skew at 0.438 ns at slow (hold view), from pin 0's
rising-edge flop (clock less data -7.210 ns) to pin 1's falling-edge flop
(-6.772 ns). Pin 0's rising-edge data arrived last, 0.069 ns after the next
pin's in the hold view, but the rule ranked pins by setup slack, which also
holds each flop's setup time, and there pin 3 was worst by 0.004 ns. Its
sign-off was stopped after 46 minutes once the cause was known; by then 24
checks had passed, drc and lvs not among them, and slack was open on the
lane capture's 16 endpoints alone.

bd4c726 ranks a lane's pins by their rising-edge data arrival at slow, in
the setup view (latest data) and the hold view (earliest data), and takes
the view in which the latest pin trails the next by most. The flops of one
edge in a lane share one clock arrival, so this is the order of clock less
data that the skew limit measures.

Chip ECO at bd4c726
-------------------

``make phrae_ddm-eco`` in a second clone at bd4c726, ``build/phrae_ddm``
leading to this run's whole-run folder (663 s for the ECO, 45 s for the
connection stage with no open pin, 94 s for the final stage):

.. code-block:: text

   chip eco: lane 0 rising-edge data arrival at slow (max) by pin 26.442 26.316 26.344 26.402 ns
   chip eco: lane 0 rising-edge data arrival at slow (min) by pin 4.467 4.352 4.375 4.398 ns
   chip eco: lane 0 pin 0 is the latest by 0.069 ns; trim buffer u_front.u_lane0.u_capture.pin0_rise_2 out of 2
   chip eco: lane 1 rising-edge data arrival at slow (max) by pin 26.128 26.021 26.049 26.077 ns
   chip eco: lane 1 rising-edge data arrival at slow (min) by pin 4.119 4.065 4.069 4.070 ns
   chip eco: lane 1 pin 0 is the latest by 0.051 ns; trim buffer u_front.u_lane1.u_capture.pin0_rise_1 out of 1
   chip eco: lane 0 pin 0 falling-edge data 12.833 ns after rising-edge, 12.908 ns at the nearest other pin; u_front.u_lane0.u_capture.pin0_eco_fall ahead of the falling-edge flop
   chip eco: lane 1 pin 0 falling-edge data 13.010 ns after rising-edge, 13.101 ns at the nearest other pin; u_front.u_lane1.u_capture.pin0_eco_fall ahead of the falling-edge flop
   chip eco: 8 nets changed
   [INFO DRT-0199]   Number of violations = 0.

The falling-edge rule read the same gaps as before the trim buffers went
out (12.833 ns at lane 0's pin 0 in both ECOs of this record and in
``chip_eco_final_1.rst``), so the timer had not taken in the removal when
that rule read its arrivals. With the trim buffer gone, pin 0's gap is
about 0.1 ns longer, and its falling-edge buffer may not be needed. This
was found from the log after the run and is left as it is: the lane report
below judges the result.

The chip holds 51,460 cells less fill, against 51,459 in the repaired
whole run and 51,499 after the first chip ECO.

Results
-------

``make -o build/phrae_ddm_eco/6_final.odb -o build/phrae_ddm_eco/6_final.gds
phrae_ddm-eco-signoff SIGNOFF_FLAGS="--record -j 6"`` in the same clone at
bd4c726, from 17:15 UTC. Sign-off with ``signoff/phrae_ddm_eco.toml`` took
5,057 s to its last check (drc):

.. code-block:: text

   PASS  frozen       5 of 5 items passed (ports, logic, pins, pin_order, outline: 0 changes)
         cells_added=3 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=10
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.92429 ns, adc_data0[3] to u_front.u_lane0.u_capture.rise_sample[3]$_DFF_P_/D; 16 of 15241 endpoints miss [open: allows 16 endpoints, ...]
         fail hold/func/fast_1p32V_m40C: -0.46056 ns, adc_data0[1] to u_front.u_lane0.u_capture.fall_sample[1]$_DFF_P_/D; 16 of 15213 endpoints miss [open: allows 16 endpoints, ...]
   PASS  clocks       16 of 16 items passed; slew/func/typ_1p20V_25C: 124.12 ps (at most 150), 0 of 7259 pins over
   PASS  bench (18 of 18), coverage (lines 99.862%, branches 99.542%), gatesim (24 of 24), mutants (26 of 30, 14 of 20)
   PASS  lvs          25 of 25 items passed, 4007 s
   PASS  drc          3 of 3 items passed, 5057 s (the kit's extra rules left out, as in the whole run)
   PASS  levels       build/signoff/ddm_band-eco/report.json says PASS
   PASS  electrical, antenna, parasitics, crossings, corners, equiv, rtl, constrained, exceptions, sdc, macros, grid, power, routing, ir, goals, size, structure, placement, design, lock
   figures: bench_map_cycles=8000 die_area_um2=1.8842e+07 power_mw=128.77 setup_slack_ns=-0.92429 hold_slack_ns=-0.46056
   SIGNOFF OPEN phrae_ddm-eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, faults, record

The two slack items are open only on the lane capture's 16 endpoints
(design review R1), which their pending rows allow. The ``[frozen]`` figures
count the clock buffer and the two falling-edge buffers in and the two trim
buffers out.

The project's own checks on the same databases, run by the same target:

.. code-block:: text

   pass  flat_timing: flat func slow setup core_clk: WNS 0.140 ns, TNS 0.000 ns, 0 of 59316 endpoints violating
   pass  flat_timing: flat func fast hold core_clk: WNS 0.068 ns, TNS 0.000 ns, 0 of 59062 endpoints violating
   pass  flat_timing: flat shift fast hold core_clk: WNS 0.059 ns, TNS 0.000 ns, 0 of 56678 endpoints violating
   pass  flat_timing: all 24 verdicts pass
   open  flat_timing_lane_capture: 4 of 6 verdicts fail, pending
   pass  core_clk insertion 4.315 ns (limit 5.900); core_clk skew, chip-wide 0.779 ns (limit 0.800)
   pass  adc_clk0 insertion 1.916 ns, adc_clk1 insertion 1.822 ns (limit 3.500)
   pass  lane_report: lane 0 skew, slow: 0.368 ns, limit 0.400 ns (setup view 0.276, hold view 0.368)
   pass  lane_report: lane 1 skew, slow: 0.173 ns; lane 0 fast 0.183 ns; lane 1 fast 0.098 ns
   open  lane_report_capture: 4 of 4 verdicts fail, pending
   figure lane 0 data window needed, both: 5.785 ns; lane 1: 5.549 ns (the digitizer guarantees 4.4 ns)
   handoff: 21 views in build/phrae_ddm_eco/handoff, listed in build/phrae_ddm_eco/handoff/manifest.tsv
   scan shift, band: every chain returns its pattern; scan shift, chip: every chain returns its pattern
   pass  utilization 51.7% within 2 points of 52%
   floorplan check passed
   pass  VDD: 0.105% in ddm_band + 1.027% in phrae_ddm = 1.132% (at most 3%)
   pass  VSS: 0.075% in ddm_band + 0.964% in phrae_ddm = 1.039% (at most 3%)
   IR drop sum passed

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_eco_final_1.rst
     - Repaired whole run, before the ECO
     - This run, after the ECO
   * - core setup, flat, slow
     - +0.122 ns
     - -0.026 ns, the partition's own path only
     - +0.140 ns
   * - core hold, flat, fast
     - +0.068 ns func, +0.060 ns shift
     - +0.068 ns func, +0.058 ns shift
     - +0.068 ns func, +0.059 ns shift
   * - core clock skew, insertion
     - 0.768 ns, 4.306 ns
     - 0.779 ns, 4.315 ns
     - 0.779 ns, 4.315 ns
   * - lane skew at slow, lanes 0 and 1
     - 0.383 and 0.206 ns
     - 0.438 and 0.255 ns
     - 0.368 and 0.173 ns
   * - lane capture setup / hold
     - -0.925 / -0.461 ns
     - -0.924 / -0.461 ns
     - -0.924 / -0.461 ns
   * - clock slew at typical, worst flop pin
     - 123.86 ps
     - not run
     - 124.12 ps
   * - chip sign-off
     - SIGNOFF OPEN, slack on the lane capture alone
     - not run
     - SIGNOFF OPEN, slack on the lane capture alone

The layout picture in the README is this run's final GDS. ``runs/signoff.csv``
takes this run's figures for ``phrae_ddm-eco``.

Not done
--------

- The chip is SIGNOFF OPEN, not PASS: the lane capture (R1) misses by
  design with the digitizer as specified, and the two slack rows stay
  pending for it.
- ``make release`` has not run as one command, and the whole run's stages
  up to detailed routing were not run again: their content stamps matched
  the sixth whole run's. The partition and its ECO are those of
  ``band_eco_1.rst``; the partition was not laid out again.
- The header comment of ``flow/phrae_ddm/eco_final.tcl`` was reworded after
  this run to describe the new trim rule. No command changed, but the
  ECO's stamp hashes the file, so the next ``make phrae_ddm-eco`` runs the
  ECO again; it was not run again here.
- The falling-edge rule reads arrivals that do not yet reflect a trim
  buffer taken out in the same session, as described above.
- The core clock skew, 0.779 ns against 0.8 ns, and the clock gates' clock
  pins were left as the whole run had them.
- The four-state check was not run again; it reads only the RTL, which the
  stages here keep.
