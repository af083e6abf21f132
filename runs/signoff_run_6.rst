Sixth whole run: release 1.1 from an empty build folder
=======================================================

Run: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone at
commit 611185d, with ``build/`` a link to an empty folder, from 00:02
UTC; the session landed at about 04:30 UTC with the chip's drc still running, which ended the run. It is the first whole run of the release 1.1 RTL:
the summation map after a flush, the partition's two result slots, the
link receiver's whole write payloads and the decoder's held request. It is
also the first with flat timing's own key for the lane capture
(``flat_timing_lane_capture``), the pending-aware verdicts of the own
checks, and the lane report in the hand-off.

A first attempt at ac31d6a was stopped 26 minutes in, at the partition's
repair after routing, when the four-state check's Icarus build failed on a variable index into
the decoder's packed payload array; 611185d writes that loop with a
constant index and changes no logic. A sign-off process of that attempt
was still running and wrote check tracebacks and a report into the new
run's partition sign-off folder between 00:02 and 00:08, so the run's own
partition sign-off stopped at once (``SIGNOFF ERROR ... holds files that
signoff did not write``). The stray files were moved aside and the same command,
``signoff run signoff/ddm_band.toml --record -j 6``, was run again by hand
in the run's clone at 00:35, beside the chip's flow, as ``make signoff``
runs it. ``make signoff`` itself counts its partition sign-off step as
failed.

Stage times: partition synthesis 33 s, placement 66 s, clock tree 192 s,
global route 408 s, detailed route 816 s, repair after routing 286 s,
final 44 s; chip global route 1,024 s, detailed route 1,544 s, repair
stage 5,229 s (seven passes), then connection, final and GDS by 03:12.

Partition
---------

.. code-block:: text

   SIGNOFF FAIL ddm_band (not signed off): 27 passed; failed: gatesim, slack; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.026096 ns (at least 0), u_drain.lag_select[3]$_DFFE_PN0P_/Q to u_drain.value[6]$_DFFE_PP_/D; 1 of 10415 endpoints miss
   FAIL  gatesim      23 of 24 items passed
         fail final/test=registers: fails from seed1, seed2, seed3, ones: %Error: phrae_ddm.sv:805: Assertion failed in phrae_ddm_tb.dut.g_lags_check[0].partition_lags_match

The partition's RTL change (two result slots in the drain) moved its
placement, and one path of the drain's shadow readout ended 26 ps short at
the slow corner. ``band_eco_1.rst`` gives its cause and the ECO that
closes it: three buffers on the whole run's final database, signed off
with ``signoff/ddm_band_eco.toml`` (SIGNOFF PASS, 30 checks, setup +0.194
ns, hold +0.064 ns, ``[frozen]`` with 0 changes of ports, logic, clock
tree and placement).

The gate simulation miss is the bench's. The ``registers`` run ends with a
scan shift through the chip's chains and then leaves test mode without a
reset. In the final netlist the shift had filled a result slot with
``res_valid`` and ``res_end`` at 1 and a lag other than ``LAGS - 1``, and
the chip's assertion on the result tags fired. In RTL and in the
synthesized netlist there are no chains, so the state stays reset. The
bench of 19c702d holds the core in reset on the way out of test mode, and
``signoff run signoff/ddm_band.toml --only gatesim`` with that bench on
this run's netlists passed 24 of 24 items (481 s). The RTL and the layout
are unchanged by it.

The chip's gate simulation passed 24 of 24 in the run itself, and 24 of
24 again with the bench of 19c702d (518 s). The chip's final database holds
51,497 cells less 199,834 core fill and 255 I/O fillers, and no decap.
``runs/signoff.csv`` takes the partition's figures of this run and the
ECO's; the chip's rows are still the fifth run's, since its sign-off did
not reach its record.

Die 1,788,696 um2 (1092 x 1638 um) against the goal of 1,800,000; hold
+0.064 ns at fast; power 23.3 mW at the workload; IR drop 0.105% (VDD);
coverage 100% of lines and branches; mutants 29 of 30 and 16 of 20.

Chip
----

.. code-block:: text

   SIGNOFF not reached: drc was still running when the session landed
   PASS  lock, design, size, bench (18 of 18), structure, placement, antenna, parasitics, crossings, corners, equiv, grid
   PASS  electrical   19 of 19 items passed
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.99339 ns, adc_data0[0] to u_front.u_lane0.u_capture.rise_sample[0]$_DFF_P_/D; 30 of 15241 endpoints miss, by 12.94 ns in all [open: allows 16 endpoints, ...]
         fail hold/func/fast_1p32V_m40C: -0.4607 ns, adc_data0[1] to u_front.u_lane0.u_capture.fall_sample[1]$_DFF_P_/D; 16 of 15213 endpoints miss [open: allows 16 endpoints, ...]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 172.17 ps (at most 150), u_bank3.g_band_slot[0].data[27]$_DFF_P_/CLK; 5 of 7259 pins over
         fail slew/shift/typ_1p20V_25C: 172.17 ps (at most 150), the same pins
   PASS  coverage (10 of 10), constrained, sdc, exceptions, power (6 of 6), macros, routing, ir, gatesim (24 of 24)
   PASS  lvs          25 of 25 items passed, 2817 s
   PASS  rtl, mutants (26 of 30 and 14 of 20)
   drc: not finished

The slack item for setup at slow is open under its pending row, which
allows the lane capture's 16 endpoints; 30 endpoints miss in it, 14 of
them core clock endpoints that the row does not cover. The command's key
goes no finer than the item, so flat timing judges the core clock on its
own key, and it fails:

.. code-block:: text

   FAIL  flat_timing: flat func slow setup core_clk: WNS -0.329 ns, TNS -1.311 ns, 18 of 59316 endpoints violating
   FAIL  flat_timing_lane_capture: flat func slow setup adc_clk0 capture: WNS -0.993 ns, TNS -6.428 ns, 8 of 8 endpoints violating
   FAIL  flat_timing_lane_capture: flat func slow setup adc_clk1 capture: WNS -0.702 ns, TNS -5.304 ns, 8 of 8 endpoints violating
   FAIL  flat_timing_lane_capture: flat func fast hold adc_clk0 capture: WNS -0.461 ns, TNS -3.001 ns, 8 of 8 endpoints violating
   FAIL  flat_timing_lane_capture: flat func fast hold adc_clk1 capture: WNS -0.454 ns, TNS -3.246 ns, 8 of 8 endpoints violating
   pass  flat_timing: flat func fast hold core_clk: WNS 0.068 ns, 0 of 59062 endpoints violating
   pass  flat_timing: flat shift fast hold core_clk: WNS 0.060 ns, 0 of 56678 endpoints violating
   FAIL  flat_timing: 1 of 24 verdicts fail, and the key is not pending

This is the check's first failure on a real core clock miss; the lane
capture's verdicts alone are pending and did not fail the target.

The worst core path runs from the register block's request address
through the address decode to band 3's configuration valid. A size-one
fanout buffer (``fanout28431``, from repair_design) drives 192 fF there
with a 1.22 ns slew and takes 1.08 ns:

.. code-block:: text

   u_reg_block.request_addr[5]$_DFFE_PP_/Q   0.841   5.127
   fanout28431/X (sg13g2_buf_1)   192 fF     1.081   8.454
   u_reg_block.cfg_valid[3]$_DFF_PN0_/D              13.201   slack -0.329

The repair stage
----------------

.. code-block:: text

   repair pass 1: setup -1.055 ns, hold -0.262 ns, 104 antenna nets; 111 balancing buffers short
   repair pass 2: setup -1.487 ns, hold -0.233 ns; 352 balancing buffers short
   repair pass 3: setup -1.832 ns, hold -0.161 ns; 164 balancing buffers short
   repair pass 4: setup -1.427 ns, hold -0.161 ns; 50 balancing buffers short
   repair pass 5: setup -0.042 ns, hold -0.016 ns, shift hold -0.149 ns
   repair pass 6: setup 0.025 ns, hold 0.069 ns, 0 slew, capacitance and fanout misses
   repair pass 6: 1 endpoints under 0.05 ns on the extraction; 2 cells sized up on setup paths; 13 nets changed
   repair pass 7: setup -0.329 ns, hold 0.069 ns, shift hold 0.069 ns, 0 antenna nets
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

Pass 6 read every endpoint met, sized two cells for the margin and routed
13 nets again; the extraction after that routing read -0.329 ns, and the
stage, at its limit, kept that database. The stage has no rule that goes
back to a better pass. Pass 6's database (setup +0.025 ns, hold +0.069
ns) was not carried on to sign-off in this session.

The project's own checks
------------------------

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.306 ns, limit 5.900 ns
   pass  core_clk skew, chip-wide: 0.768 ns, limit 0.800 ns, 0.054 ns removed at clock_trunk_0/X
   pass  adc_clk0 insertion 1.916 ns, adc_clk1 insertion 1.822 ns, limit 3.500 ns
   FAIL  lane_report: lane 0 skew, slow: 0.465 ns, limit 0.400 ns (setup view 0.388, hold view 0.465)
   pass  lane_report: lane 1 skew, slow: 0.255 ns; lane 0 fast 0.216 ns; lane 1 fast 0.121 ns
   FAIL  lane_report_capture: lane 0 setup -0.993 ns slow, hold -0.461 ns fast; lane 1 -0.702 and -0.454 ns
   FAIL  lane_report: 1 of 6 verdicts fail, and the key is not pending
   handoff: 21 views in build/handoff, listed in build/handoff/manifest.tsv
   fourstate: 68 passed, 0 failed
   scan shift, band: every chain returns its pattern
   scan shift, chip: every chain returns its pattern
   pass  channels u_band0 to u_band3: 40 um, 47, 50 and 47 repeaters and no other cell
   pass  utilization 51.7% within 2 points of 52%
   ir-sum: not run, since it follows the chip's sign-off

The lane report is in the hand-off as its 21st view. The data window that
the capture needs is 5.854 ns for lane 0 and 5.557 ns for lane 1 against
the digitizer's 4.4 ns. Lane 0's skew at slow misses its 0.4 ns limit for
the first time; why the lane capture stage and the repair stage moved lane
0 by 0.2 ns against the fifth run was not analysed.

Per class, fifth whole run to sixth
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fifth whole run (058b652)
     - This run (611185d)
   * - partition
     - SIGNOFF PASS, setup +0.177 ns
     - SIGNOFF FAIL, setup -0.026 ns on one path; SIGNOFF PASS after the ECO of ``band_eco_1.rst``
   * - chip core setup, flat
     - +0.088 ns
     - -0.329 ns, 18 endpoints
   * - chip core hold, flat
     - +0.060 ns
     - +0.068 ns func, +0.060 ns shift
   * - core clock skew, insertion
     - 0.754 ns, 4.407 ns
     - 0.768 ns, 4.306 ns
   * - lane skew
     - 0.251 ns at most
     - 0.465 ns on lane 0 at slow, a miss
   * - lane capture (R1)
     - -0.873 / -0.433 ns; window 5.617 / 5.706 ns
     - -0.993 / -0.461 ns; window 5.854 / 5.557 ns
   * - clock pins over 150 ps at typical
     - 0
     - 5, 172 ps at bank 3's slot 0 (clocks fails)
   * - hand-off
     - 20 views
     - 21 views, the lane report among them

Still open
----------

- The chip's core setup miss of the repair stage's last pass. The stage
  should end on the best pass that it has read, or size the fanout buffer
  as its closing pass does for electrical misses. Neither was done.
- Lane 0's skew at slow, 0.465 ns against 0.4 ns, not analysed.
- The clock slew at the typical corner, whose cause is still not fixed.
- The chip and the hand-off hold the partition before its ECO.
- The lane capture (design review R1).
