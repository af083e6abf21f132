Repair on the extracted routes, first trial
===========================================

Run: ``flow/phrae_ddm/eco.tcl`` (the stage ``5_3_eco`` of commit 882fb13, run
before its comments were reworded) on a copy of the fourth routed pass's
``5_2_route.odb`` (``chip_route_6.rst``) in ``build/phrae_ddm_eco``, with
``PHRAE_DDM_ROUTE_THREADS=10``, a setup margin of 0.1 ns and a hold margin of
0.05 ns; then ``flow/phrae_ddm/finish.tcl`` on its result in
``build/phrae_ddm_eco2`` and ``make phrae_ddm-timing`` pointed at that. The
stage took 41 minutes, 34 of them in detailed routing. This database has had
no sign-off run; its figures come from the flow's report and the project's
own flat timing.

Two earlier trials, one on the first routed chip and one on this pass,
routed only the nets that the repair had changed. Both stopped in the router's first iteration on DRT-1010 (a wire with a step in
both directions) at 49 places along the partitions' and banks' edges, on
nets that the repair had not touched, such as tie cells' nets; a sweep of
the database for such wires before routing found none. The stage therefore
routes every signal net again from the global routes, which it builds again
first.

Repair
------

On the extracted routes of the fourth pass, before the repair:

.. code-block:: text

   paths                  corner setup_wns  setup_tns  hold_wns   hold_tns
   core_clk               slow     -1.085    -33.490     0.036      0.000
   core_clk               fast      4.321      0.000    -0.168     -1.022

Hold repair placed 159 buffers (-0.168 to +0.050 ns at its own reckoning).
Setup repair by sizing alone resized 36 gates and swapped pins on 9 (-1.085
to +0.106 ns). A trial before these, which let setup repair buffer as well
and had not built the global routes again, stopped on RSZ-0074 on the first
net it tried to buffer. Detailed routing converged in 10
iterations to no violations (28,975, 7,383, 6,561, 237, 81, 26, 22, 20, 20,
0), with 5,179 mm of wire and 375,247 vias, and reported 86 nets above the
antenna ratio (83 before).

On the new extracted routes
---------------------------

.. code-block:: text

   pass  flat func slow setup core_clk: WNS 0.033 ns, TNS 0.000 ns, 0 of 58377 endpoints violating
   pass  flat func slow hold core_clk: WNS 0.129 ns, TNS 0.000 ns, 0 of 58263 endpoints violating
   pass  flat func fast hold core_clk: WNS 0.007 ns, TNS 0.000 ns, 0 of 58263 endpoints violating
   FAIL  flat func slow setup adc_clk0 capture: WNS -0.930 ns, TNS -6.164 ns, 8 of 8 endpoints violating
   FAIL  flat func slow setup adc_clk1 capture: WNS -0.914 ns, TNS -6.207 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk0 capture: WNS -0.488 ns, TNS -3.102 ns, 8 of 8 endpoints violating
   FAIL  flat func fast hold adc_clk1 capture: WNS -0.469 ns, TNS -3.148 ns, 8 of 8 endpoints violating
   FAIL  flat shift slow hold core_clk: WNS -0.352 ns, TNS -1.787 ns, 12 of 55907 endpoints violating
   FAIL  flat shift fast hold core_clk: WNS -0.229 ns, TNS -1.564 ns, 13 of 55907 endpoints violating

The clock report and lane report on the same database:

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.045 ns, limit 5.900 ns
   FAIL  core_clk skew, chip-wide, latest late less earliest early: 1.458 ns, limit 0.800 ns
   pass  lane 0 skew, slow: 0.391 ns, limit 0.400 ns (setup view 0.386, hold view 0.391)
   pass  lane 1 skew, slow: 0.365 ns, limit 0.400 ns (setup view 0.303, hold view 0.365)
   pass  lane 0 skew, fast: 0.167 ns, limit 0.400 ns
   pass  lane 1 skew, fast: 0.156 ns, limit 0.400 ns

In func, only the lane capture misses remain. The shift hold misses lie on
paths that func does not time, such as the response FIFO's write pointer
into its read-side synchronizer, which shift mode clocks from one clock; the
stage repairs in func only, so they stay. The flow's own final report on the
same database read setup +0.033 ns and hold +0.145 ns (slow) and +0.007 ns
(fast) on the core clock.

The stage is now part of the flow ahead of the final database. The sign-off
run ``chip_signoff_2.rst`` was made on the fourth pass
without it.

Second trial, with shift's case analysis
----------------------------------------

The stage then repaired hold once more with shift's case analysis
(``test_mode`` and ``scan_en`` at 1) on top of func's, which leaves the paths
between func's clocks on the core clock. Run as above in
``build/phrae_ddm_eco3``, then ``finish.tcl`` in ``build/phrae_ddm_eco4`` and
``make phrae_ddm-flat-timing`` on it. The shift repair placed 12 hold
buffers (-0.355 to +0.050 ns at its own reckoning), and the reroute ended
with no violations and 87 nets above the antenna ratio.

.. code-block:: text

   FAIL  flat func slow setup core_clk: WNS -0.040 ns, TNS -0.061 ns, 2 of 58377 endpoints violating
   pass  flat func slow hold core_clk: WNS 0.119 ns, TNS 0.000 ns, 0 of 58263 endpoints violating
   FAIL  flat func fast hold core_clk: WNS -0.002 ns, TNS -0.002 ns, 1 of 58263 endpoints violating
   pass  flat shift slow hold core_clk: WNS 0.119 ns, TNS 0.000 ns, 0 of 55907 endpoints violating
   FAIL  flat shift fast hold core_clk: WNS -0.002 ns, TNS -0.002 ns, 1 of 55907 endpoints violating

Shift hold went from -0.352 to -0.002 ns. Between the repair's reckoning
and the new extraction, setup moved by 0.073 ns in the first trial (+0.106 to
+0.033 ns) and by 0.146 ns in the second (+0.106 to -0.040 ns), and hold by
0.043 and 0.052 ns, since the chip's routes are all made again. The stage's
margins are therefore raised to 0.2 ns for setup and 0.1 ns for hold; that
setting has not been run yet.
