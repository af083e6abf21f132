Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner in ``func`` with 5% derates and the clock uncertainty, ideal clocks
before the clock tree. Hold is at the fast corner. Area is the standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Instances
     - Record
   * - band_place_1
     - ddm_band
     - be30b4d
     - detailed placement
     - -0.085
     - -0.289
     - -0.159 (no tree)
     - not routed
     - not routed
     - 29,153
     - band_place_1.rst
   * - band_place_2
     - ddm_band
     - 1fa292e
     - detailed placement
     - +0.261
     - 0
     - -0.169 (no tree)
     - not routed
     - not routed
     - 28,883
     - band_place_2.rst
   * - chip_place_1
     - phrae_ddm
     - 4c3fae0
     - detailed placement
     - +0.176 (core_clk)
     - 0 (core_clk)
     - -0.36 (slow, no tree)
     - not routed
     - not routed
     - 38,104 top cells
     - chip_place_1.rst
   * - band_route_1
     - ddm_band
     - be30b4d (copy of its 3_place.odb)
     - final database
     - +0.283 (extracted)
     - 0
     - -0.072 (sign-off)
     - 0
     - 0 (router)
     - not counted
     - band_route_1.rst
   * - band_route_2
     - ddm_band
     - be30b4d (copy of its 3_place.odb)
     - final database
     - +0.192 (extracted)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (router)
     - not counted
     - band_route_2.rst
   * - band_route_3
     - ddm_band
     - 1fa292e
     - final database, GDS, views
     - +0.117 (sign-off, extracted)
     - 0
     - +0.087 (sign-off, fast)
     - 0
     - 0 (router and sign-off)
     - not counted
     - band_route_3.rst
   * - band_signoff_1
     - ddm_band
     - 68cbb8d (RTL of 1fa292e)
     - final database, GDS, whole sign-off run
     - +0.117 (sign-off, extracted)
     - 0
     - +0.087 (sign-off, fast)
     - 0
     - 0 (drc deck)
     - 31,763
     - band_signoff_1.rst
   * - chip_route_1
     - phrae_ddm
     - 3d559b3
     - global routing (detailed routing running)
     - -1.143 (core_clk, after the tree); -2.875 (global routes)
     - -35.4 (after the tree)
     - +0.030 (slow, after the tree)
     - 487
     - not routed
     - about 48,000 top cells
     - chip_route_1.rst
   * - chip_route_2
     - phrae_ddm
     - 17fa11b (RTL), 3935e3d (flow)
     - global routing (detailed routing stopped)
     - -1.066 (after the tree); -0.271 (global routes, after repair); -18.571 (after the antenna round's legalization)
     - -57.2 (after the tree)
     - -1.077 (fast, end of global routing)
     - 663
     - not routed
     - 49,118 top cells, then 632 diodes
     - chip_route_2.rst
   * - lane_capture_1
     - phrae_ddm
     - 3d559b3
     - clock tree
     - -0.921 and -1.256 (lane capture, slow)
     - -6.7 and -9.4
     - -1.444 and -1.218 (lane capture, fast)
     - not routed
     - not routed
     - 136 fixed cells in both lanes
     - lane_capture_1.rst
   * - lane_capture_2
     - phrae_ddm
     - 2ec016b
     - clock tree
     - -0.943 and -0.936 (lane capture, slow)
     - -7.3 and -7.2
     - -1.140 and -1.000 (lane capture, fast)
     - not routed
     - not routed
     - 224 new fixed cells in both lanes
     - lane_capture_2.rst
   * - lane_capture_3
     - phrae_ddm
     - 2ec016b
     - clock tree
     - -0.744 and -0.600 (lane capture, slow)
     - -5.0 and -3.7
     - -0.805 and -0.724 (lane capture, fast)
     - not routed
     - not routed
     - 1,476 new fixed cells in both lanes
     - lane_capture_3.rst
   * - chip_route_3
     - phrae_ddm
     - 2ec016b
     - GDS, extracted
     - -1.593
     - -101.1
     - -0.302 (core), -1.392 (lane capture)
     - 0
     - 0 (router), 0 in sign-off
     - 48,680 top cells, 869 of them diodes
     - chip_route_3.rst
   * - chip_signoff_1
     - phrae_ddm
     - 2ec016b
     - whole sign-off run
     - -1.593
     - -115.4
     - -1.392
     - 0
     - 0
     - as chip_route_3
     - chip_signoff_1.rst
   * - chip_route_4
     - phrae_ddm
     - 5fdc506
     - GDS, extracted
     - -1.370
     - -34.5
     - -0.062 (core), -0.566 (lane capture)
     - 0
     - 0 (router); drc not run
     - not a valid chip: four copied clock gates without a clock
     - chip_route_4.rst
   * - band_signoff_2
     - ddm_band
     - da262d9
     - whole sign-off run
     - +0.117
     - 0
     - +0.087
     - 0
     - 0
     - as band_signoff_1
     - band_signoff_2.rst
   * - chip_route_5
     - phrae_ddm
     - 03a62a4
     - GDS, extracted
     - -1.452
     - -182.2
     - -0.254 (core), -0.424 (lane capture)
     - 0
     - 0 (router); drc not run
     - not a valid chip: 729 lane capture cells on flipped rows unflipped
     - chip_route_5.rst
   * - chip_route_6
     - phrae_ddm
     - 81565cd
     - GDS, extracted
     - -1.085
     - -33.5
     - -0.168 (core), -0.488 (lane capture)
     - 0
     - 0 (router), 0 in sign-off
     - 47,112 top cells, 932 of them diodes
     - chip_route_6.rst
   * - chip_eco_1
     - phrae_ddm
     - 882fb13
     - repair on extracted routes, routed again, extracted
     - +0.033 (core), -0.930 (lane capture)
     - 0 (core)
     - +0.007 (core), -0.488 (lane capture)
     - 0
     - 0 (router); drc not run
     - 47,271 top cells
     - chip_eco_1.rst
   * - chip_signoff_2
     - phrae_ddm
     - 81565cd
     - whole sign-off run
     - -1.085
     - -45.9
     - -0.488 (lane capture), -0.103 (core, typical)
     - 0
     - 0
     - as chip_route_6
     - chip_signoff_2.rst
   * - band_route_4
     - ddm_band
     - bee9e2f
     - GDS, extracted, views
     - +0.177
     - 0
     - +0.060
     - 0
     - 0 (router)
     - 31,931 placed cells, 630,225 um2
     - band_route_4.rst
   * - band_signoff_3
     - ddm_band
     - 22f9ff3
     - whole sign-off run
     - +0.177
     - 0
     - +0.060
     - 0
     - 0
     - as band_route_4
     - band_signoff_3.rst
   * - chip_route_7
     - phrae_ddm
     - add6888, aa33019 (connection stage)
     - GDS, extracted
     - -0.118 (core), -0.984 (lane capture)
     - -0.299 (core)
     - +0.092 (core), -0.438 (lane capture)
     - 336 at the first global route, in the north channel
     - 0 (router)
     - die 18,755,875 um2
     - chip_route_7.rst
   * - chip_signoff_3
     - phrae_ddm
     - aa33019
     - sign-off without drc, bench, coverage and mutants
     - -0.984 (lane capture), -0.118 (core)
     - -13.85
     - -0.438 (lane capture)
     - 0
     - drc not run; lvs clean
     - as chip_route_7
     - chip_signoff_3.rst
   * - chip_eco_3
     - phrae_ddm
     - d52b622 to e630cf2 (repair stage only)
     - repair stage trials on routed databases, none to its end
     - -1.195 (core, pass 2, before timing repair)
     - -
     - -0.189 (core, pass 2)
     - 782 at the sixth pass's first global route (north channel)
     - not routed to the end
     - as chip_route_7, plus balancing buffers
     - chip_eco_3.rst
   * - chip_route_8
     - phrae_ddm
     - c9411e0 (to the routing), 72e94aa (repair stage)
     - GDS, extracted; partial sign-off (antenna, electrical, slack, clocks)
     - -1.028 (lane capture only)
     - -
     - -0.443 (lane capture), -0.142 (shift, scan_in[0] into u_band0)
     - 782 at the first global route, in the north channel
     - 0 (router); 1 antenna net
     - die 18,755,875 um2
     - chip_route_8.rst
   * - chip_eco_4
     - phrae_ddm
     - 80ed785, 7de64ce, caa9656 (repair stage only)
     - repair stage trials from the sixth pass's routed database, none to its end
     - -1.247 (core, pass 4, after three clock passes)
     - -
     - -0.343 (core, pass 4)
     - pass 4's global routing of 1,684 and 2,158 changed nets
     - not routed to the end
     - as chip_route_8, plus balancing buffers
     - chip_eco_4.rst
   * - signoff_run_1 (partition)
     - ddm_band
     - 7de64ce
     - whole ``make signoff`` from an empty build folder: SIGNOFF PASS
     - +0.177
     - 0
     - +0.060
     - not read
     - 0 (drc)
     - 31,933 final
     - signoff_run_1.rst
   * - signoff_run_1 (chip)
     - phrae_ddm
     - 7de64ce
     - whole ``make signoff`` from an empty build folder: SIGNOFF FAIL (one SRAM pin's slew, two stale pending rows; lane capture open)
     - -0.873 (lane capture only)
     - -12.21
     - -0.447 (lane capture only)
     - none in the repair stage
     - 0 (drc, without the extra rules)
     - 50,793 top cells
     - signoff_run_1.rst
   * - signoff_run_2 (partition)
     - ddm_band
     - a6376b4
     - whole ``make signoff`` from an empty build folder: SIGNOFF PASS
     - +0.177
     - 0
     - +0.060
     - not read
     - 0 (drc)
     - as signoff_run_1
     - signoff_run_2.rst
   * - signoff_run_2 (chip)
     - phrae_ddm
     - a6376b4
     - whole ``make signoff`` from an empty build folder: SIGNOFF FAIL (three core clock endpoints by up to 0.060 ns and one SRAM pin's slew; lane capture open)
     - -0.882 (lane capture); -0.058 core
     - -12.40
     - -0.432 (lane capture); -0.007 core, shift -0.060
     - none in the repair stage
     - 0 (drc, without the extra rules)
     - 51,129 cells less fill and decap
     - signoff_run_2.rst
   * - chip_eco_5 (trial)
     - phrae_ddm
     - e212c36
     - repair stage passes 5 to 7 from signoff_run_2's databases, then final; sign-off ``--only slack,electrical,antenna,clocks``: only the lane capture misses
     - +0.143 core (lane capture -0.882)
     - not read
     - +0.077 core, shift +0.077 (lane capture -0.432)
     - none in the repair stage
     - not run
     - not counted
     - chip_eco_5.rst
   * - signoff_run_3 (partition)
     - ddm_band
     - b01b4c3
     - whole ``make signoff`` from an empty build folder: SIGNOFF PASS
     - +0.177
     - 0
     - +0.060
     - not read
     - 0 (drc)
     - as signoff_run_1
     - signoff_run_3.rst
   * - signoff_run_3 (chip)
     - phrae_ddm
     - b01b4c3
     - whole ``make signoff`` from an empty build folder: SIGNOFF OPEN (lane capture pending; one core clock endpoint at -0.011 ns behind the pending setup row, not signed off)
     - -0.873 (lane capture); -0.011 core
     - -12.32
     - -0.432 (lane capture); +0.095 core, shift +0.095
     - none in the repair stage
     - 0 (drc, without the extra rules)
     - 51,223 cells less core and I/O fill (no decap)
     - signoff_run_3.rst
   * - chip_eco_6 (trial)
     - phrae_ddm
     - 2794412 (the trial's copy differed only in a comment)
     - repair stage passes 6 and 7 from signoff_run_3's databases, then final; sign-off ``--only slack,electrical,antenna,clocks``: only the lane capture misses
     - +0.138 core (lane capture -0.873)
     - not read
     - +0.089 core, shift +0.085 (stage's reading; lane capture -0.432)
     - none in the repair stage
     - not run
     - not counted
     - chip_eco_6.rst
   * - signoff_run_4 (partition)
     - ddm_band
     - 55245eb
     - whole ``make signoff`` from an empty build folder: SIGNOFF PASS
     - +0.177
     - 0
     - +0.060
     - not read
     - 0 (drc)
     - as signoff_run_1
     - signoff_run_4.rst
   * - signoff_run_4 (chip)
     - phrae_ddm
     - 55245eb
     - whole ``make signoff`` from an empty build folder: SIGNOFF FAIL on electrical (one pin at 335.3 fF against 300 fF); slack open on the lane capture alone; own skew check fails at 0.883 ns; not signed off
     - -0.864 (lane capture); +0.183 core
     - -12.24
     - -0.433 (lane capture); +0.098 core, shift +0.098
     - none in the repair stage
     - 0 (drc, without the extra rules)
     - 51,137 cells less core and I/O fill (no decap)
     - signoff_run_4.rst
   * - lane_capture_repeat (trial)
     - phrae_ddm
     - 55245eb, then the order fix
     - lane capture stage alone from signoff_run_4's ``4_cts.odb``, two sessions at each version: at 55245eb two different databases, both unlike signoff_run_3's and signoff_run_4's; with the fix two identical ones
     - as signoff_run_4 (stage's own figures, same log)
     - not read
     - not read
     - not routed
     - not run
     - same instances, masters and locations
     - signoff_run_4.rst
   * - chip_eco_7 (trials)
     - phrae_ddm
     - 55245eb plus trial changes to ``eco_pass.tcl``
     - repair stage pass 6 from signoff_run_4's databases, four trials that kept ``repair_design`` off nets over the fanout limit only by their diodes: one stopped once repair_design had put in its buffer, two stopped OpenROAD on a segmentation fault in the setup repair, one on an error of its own script; none reached pass 7
     - -0.139 core (pass 6's reading)
     - not read
     - +0.098 core, shift +0.076 (pass 6's reading)
     - none in the repair stage
     - not run
     - not counted
     - chip_eco_7.rst
   * - chip_eco_8 (trials)
     - phrae_ddm
     - 867dae9 plus trial changes to ``eco_pass.tcl``; the third is 058b652's stage
     - repair stage pass 7 from signoff_run_4's databases: two trials that routed clock aggressors again under a wider spacing rule stopped the router on DRT-1231 at the aggressor's flop pin; the closing pass sized ``fanout28089`` up and pass 8 read no electrical miss
     - +0.183 core (passes 7 and 8)
     - not read
     - +0.098 core, shift +0.076 (passes 7 and 8)
     - none in the repair stage
     - not run
     - not counted
     - chip_eco_8.rst
   * - signoff_run_5 (partition)
     - ddm_band
     - 058b652
     - whole ``make signoff`` from an empty build folder: SIGNOFF PASS, final database byte for byte signoff_run_4's
     - +0.177
     - 0
     - +0.060
     - not read
     - 0 (drc)
     - as signoff_run_1
     - signoff_run_5.rst
   * - signoff_run_5 (chip)
     - phrae_ddm
     - 058b652
     - whole ``make signoff`` from an empty build folder: SIGNOFF OPEN, slack open on the lane capture alone, every other check passing; own checks pass but the lane capture (skew 0.754 ns); not signed off
     - -0.873 (lane capture); +0.088 core
     - -12.32
     - -0.433 (lane capture); +0.060 core, shift +0.060
     - none in the repair stage
     - 0 (drc, without the extra rules)
     - 50,951 cells less core and I/O fill (no decap)
     - signoff_run_5.rst
   * - signoff_run_6 (partition)
     - ddm_band
     - 611185d
     - whole ``make signoff`` from an empty build folder, its sign-off run again by hand in the run's clone: SIGNOFF FAIL on slack (one path) and gatesim (the bench's, passed with 19c702d's bench)
     - -0.026
     - -0.026
     - +0.064
     - not read
     - 0 (drc)
     - 32,115 placed
     - signoff_run_6.rst
   * - band_eco_1
     - ddm_band
     - 7410d5c's ``make ddm_band-eco`` on signoff_run_6's final database
     - three buffers beside long-wire drivers; ``signoff/ddm_band_eco.toml`` SIGNOFF PASS, 30 checks, ``[frozen]`` 0 changes
     - +0.194
     - 0
     - +0.064
     - none in the ECO
     - 0 (drc)
     - 32,118 placed
     - band_eco_1.rst
   * - signoff_run_6 (chip)
     - phrae_ddm
     - 611185d
     - whole ``make signoff`` from an empty build folder: no verdict: clocks fails (5 clock pins at 172 ps at typical), slack open under the pending rows with 14 core endpoints beyond them (flat -0.329 ns, failing flat_timing), lane 0 skew 0.465 ns fails the lane report, drc not finished when the session landed; lvs, electrical, gatesim and mutants pass
     - -0.993 (lane capture); -0.329 core flat
     - -1.311 core flat
     - -0.461 (lane capture); +0.068 core, shift +0.060
     - none in the repair stage
     - lvs clean; drc not finished
     - 51,497 cells less core and I/O fill (no decap)
     - signoff_run_6.rst
   * - chip_eco_final_1
     - phrae_ddm
     - 0525079's ``make phrae_ddm-eco`` on signoff_run_6's final database, with band_eco_1's partition
     - 14 size-one buffers sized, a clock buffer at 5 flops, a lane trim buffer out and two falling-edge buffers in; ``signoff/phrae_ddm_eco.toml`` SIGNOFF OPEN, slack open on the lane capture alone, 30 checks pass with drc, lvs and ``[frozen]``; own checks pass but the pending lane capture (lane 0 skew 0.383 ns)
     - -0.925 (lane capture); +0.122 core flat
     - -11.55 (lane capture)
     - -0.461 (lane capture); +0.068 core, shift +0.060
     - none in the ECO
     - 0 (drc, without the extra rules)
     - 51,499 cells less core and I/O fill (no decap)
     - chip_eco_final_1.rst
   * - chip_eco_final_2 (repair stage)
     - phrae_ddm
     - e23568a's ``make phrae_ddm-gds`` from signoff_run_6's ``5_2_route.odb``, only the repair stage's stamp changed
     - repair stage to GDS: 21 size-one buffers sized, pass 6 read +0.140 ns with nothing left to repair; flat core setup missed only on the partition's own drain path (4 endpoints, -0.026 ns), lane 0 skew 0.438 ns at slow
     - -0.924 (lane capture); -0.026 core flat (partition before its ECO)
     - -0.104 core flat
     - -0.461 (lane capture); +0.068 core, shift +0.058
     - none in the repair stage
     - not run
     - 51,459 cells less core and I/O fill (no decap)
     - chip_eco_final_2.rst
   * - chip_eco_final_2 (ECO)
     - phrae_ddm
     - bd4c726's ``make phrae_ddm-eco`` on that final database, with band_eco_1's partition
     - a clock buffer at 5 flops, a trim buffer out of each lane's pin 0 and two falling-edge buffers in; ``signoff/phrae_ddm_eco.toml`` SIGNOFF OPEN, slack open on the lane capture alone, 30 checks pass with drc, lvs and ``[frozen]``; own checks pass but the pending lane capture (lane 0 skew 0.368 ns)
     - -0.924 (lane capture); +0.140 core flat
     - -11.52 (lane capture)
     - -0.461 (lane capture); +0.068 core, shift +0.059
     - none in the ECO
     - 0 (drc, without the extra rules)
     - 51,460 cells less core and I/O fill (no decap)
     - chip_eco_final_2.rst
   * - signoff_run_7 (partition)
     - ddm_band
     - the inputs of 08e231e, recorded at e2957a6's pending list
     - whole ``make signoff`` from an empty build folder: SIGNOFF OPEN, slack open on one drain path under the whole run's row, every figure as signoff_run_6's
     - -0.026
     - -0.026
     - +0.064
     - not read
     - 0 (drc)
     - 32,117 cells less fill
     - signoff_run_7.rst
   * - signoff_run_7 (chip)
     - phrae_ddm
     - the inputs of 08e231e, recorded at e2957a6's pending list
     - whole ``make signoff`` from an empty build folder: SIGNOFF OPEN, slack open on the lane capture alone, clocks on 7 flop pins at 238.57 ps at typical, levels on the partition's OPEN, all pending; drc and lvs pass; own checks open on the lane capture and the partitions' flat path, the lane report failed on a row that its skew (0.231 ns) no longer needed and passes without it
     - -0.897 (lane capture); +0.076 top core flat, -0.026 partitions flat
     - -11.94 (lane capture)
     - -0.445 (lane capture); +0.065 core, shift +0.065
     - not read
     - 0 (drc, without the extra rules)
     - 51,235 cells less core and I/O fill (no decap)
     - signoff_run_7.rst
   * - signoff_run_8 (partition)
     - ddm_band
     - a52f78f
     - ``make release`` from an empty build folder, whole run: SIGNOFF OPEN, slack open on the drain path under the whole run's row, every figure as before; a second clean run gave the same placement, routing, netlist, extraction and views
     - -0.026
     - -0.026
     - +0.064
     - not read
     - 0 (drc)
     - as signoff_run_7
     - signoff_run_8.rst
   * - signoff_run_8 (partition ECO)
     - ddm_band
     - a52f78f
     - ``make ddm_band-eco`` and its sign-off on that run: the same three buffers as band_eco_1, SIGNOFF PASS, 31 checks
     - +0.194
     - 0
     - +0.064
     - none in the ECO
     - 0 (drc)
     - three cells more
     - signoff_run_8.rst
   * - signoff_run_8 (chip)
     - phrae_ddm
     - a52f78f
     - ``make release`` from an empty build folder, whole run: SIGNOFF FAIL on one M2.b drc marker (net _12503_), open on the lane capture, clock slew at typical on 4 flop pins (313.92 ps) and the partition's level; lvs passes; own checks open on the lane capture, the partitions' flat path and lane 0's skew (0.427 ns); a second clean run gave byte-equal databases up to detailed routing
     - -0.941 (lane capture); +0.072 core flat, -0.026 partitions flat
     - -11.73 (lane capture)
     - -0.470 (lane capture); +0.053 core, shift +0.053
     - not read
     - 1 (drc M2.b, without the extra rules)
     - 51,021 cells less core and I/O fill (no decap)
     - signoff_run_8.rst
   * - signoff_run_8 (chip ECO)
     - phrae_ddm
     - a52f78f
     - ``make phrae_ddm-eco`` on that run with its partition ECO: own checks pass but the pending lane capture (core skew 0.754 ns, lane 0 skew 0.349 ns); sign-off's slack (lane capture alone), clocks (108.46 ps) and frozen run alone; whole sign-off not run
     - -0.924 (lane capture); +0.072 core flat
     - -11.81 (lane capture)
     - -0.464 (lane capture); +0.053 core, shift +0.053
     - not read
     - not run
     - 51,031 cells less core and I/O fill (no decap)
     - signoff_run_8.rst
