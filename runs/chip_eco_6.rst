Repair stage: no timing repair where the extraction reads no miss
=================================================================

The third whole run (``signoff_run_3.rst``, b01b4c3) closed every core
clock endpoint in its repair stage's pass 5 and then opened one again in
pass 6. This record gives the cause, the change to
``flow/phrae_ddm/eco_pass.tcl`` and a stage trial of it on that run's
databases.

The cause
---------

The run's passes 5 to 7, from ``build/phrae_ddm/logs/5_3_eco.log``:

.. code-block:: text

   repair pass 5: setup -0.020 ns, hold -0.017 ns, shift hold -0.017 ns, 0 antenna nets
   repair pass 5: 7 endpoints under 0.05 ns on the extraction; 4 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 2 hold misses to take a delay cell
   repair pass 6: setup 0.138 ns, hold 0.089 ns, shift hold 0.085 ns, 0 antenna nets
   repair pass 6: 2 slew, capacitance and fanout misses at the slow corner
   repair pass 6: 0 endpoints under 0.05 ns on the extraction; 0 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 0 hold misses to take a delay cell
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   repair pass 6: 16 nets changed
   repair pass 7: setup -0.011 ns, hold 0.095 ns, shift hold 0.085 ns, 0 antenna nets
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

The last-miss fixes of e212c36 closed setup, hold and shift hold in pass
5. Pass 6 still had two fanout misses, so it ran, and the OpenROAD repairs
ran in it as in every timing pass. They count an endpoint as a violation
under their margins (0.1 ns hold, 0.2 ns setup) on the placement
estimate: the hold repairs put in five ``sg13g2_dlygate4sd3_1`` cells,
one of them (``hold28168``) on ``u_bank3.stored_read_data[0]``. Sign-off's
path to ``u_bank3.read_data[21]$_DFF_P_/D`` runs through it, 0.669 ns for
that cell alone, and misses by 0.011 ns at slow
(``build/signoff/phrae_ddm/timing/func/slow_1p08V_125C/setup.rpt``). Pass
7 is the stage's last, so nothing repaired it.

The change
----------

In ``eco_pass.tcl`` as changed after this record's run (2794412; the
trial ran a copy that differed only in a comment), each OpenROAD timing repair of a timing pass runs only where
the pass's extraction reads a miss of its kind: func hold when hold is below
zero, setup when setup is, shift hold when shift hold is. ``repair_design``
and the last-miss fixes run as before. The margins are unchanged: where a
miss is read, the repair still aims above zero. A pass that reads its
first timing misses behaves as before, so a whole run at this version
repeats the third whole run up to pass 5 at the same thread counts.

Stage trial
-----------

On a copy of the third whole run's build folder, the repair stage ran from
pass 6 with the run's pass 6 database and pass 5 state, at this version of
``eco_pass.tcl`` and the flow's thread count (12); the trial's driver is
not kept. Then ``make -o build/phrae_ddm/5_3_eco.odb
build/phrae_ddm/6_final.odb`` built the connection and final stages, and
``signoff run signoff/phrae_ddm.toml -j 4 --only
slack,electrical,antenna,clocks`` ran on the result with its own output
folder.

.. code-block:: text

   repair pass 6: setup 0.138 ns, hold 0.089 ns, shift hold 0.085 ns, 0 antenna nets
   repair pass 6: 0 endpoints under 0.05 ns on the extraction; 0 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 0 hold misses to take a delay cell
   repair pass 6: 0 delay cells at hold misses
   repair pass 6: 0 nets changed
   repair pass 7: setup 0.138 ns, hold 0.089 ns, shift hold 0.085 ns, 0 antenna nets
   repair pass 7: 2 slew, capacitance and fanout misses at the slow corner
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

   PASS  antenna      1 of 1 items passed, 38 s
   OPEN  slack        34 of 36 items passed, 97 s
         fail setup/func/slow_1p08V_125C: -0.87348 ns (at least 0), adc_data1[2] to u_front.u_lane1.u_capture.rise_sample[2]$_DFF_P_/D; 16 of 14886 endpoints miss, by 12.3 ns in all [open: ...]
         fail hold/func/fast_1p32V_m40C: -0.43241 ns (at least 0), adc_data1[3] to u_front.u_lane1.u_capture.fall_sample[3]$_DFF_P_/D; 16 of 14854 endpoints miss, by 5.869 ns in all [open: ...]
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 149 s
   SIGNOFF PARTIAL phrae_ddm (not signed off): 3 passed; open: slack; not run: ...

``repair_design`` changed no net in pass 6, so pass 7 read the same
figures. In each slack item only the 16 lane capture endpoints miss, where
the whole run had 17 at slow setup. The two misses that the stage counts
are fanout misses; sign-off counts antenna diodes as capacitance, not
fanout, and its electrical check passes.

Repeat from pass 5
------------------

To check that a whole run at this version repeats the third run up to
pass 5, the stage ran once more on the same copy from the run's pass 5
database and pass 4 state, at 2794412 (whose ``eco_pass.tcl`` is the
version that this record names), 12 threads:

.. code-block:: text

   repair pass 5: setup -0.020 ns, hold -0.017 ns, shift hold -0.017 ns, 0 antenna nets
   repair pass 5: 7 endpoints under 0.05 ns on the extraction; 4 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 2 hold misses to take a delay cell
   [WARNING FLW-0054] repair_design refused with EST-0104; the extraction is read again over a placement estimate
   repair pass 5: 162 nets changed
   repair pass 6: setup 0.138 ns, hold 0.089 ns, shift hold 0.085 ns, 0 antenna nets
   repair pass 6: 0 nets changed
   repair pass 7: setup 0.138 ns, hold 0.089 ns, shift hold 0.085 ns, 0 antenna nets
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

The pass 6 database that it wrote is byte for byte the run's
(``md5sum`` of both ``5_3_eco_pass6.odb``), and its slow SPEF differs only
in the ``*DATE`` line. Passes 1 to 4 were not repeated: passes 1 to 3
are clock passes, which run no timing repair, and pass 4 read setup, hold
and shift hold misses on the run, so it runs all three repairs as before.

This is a partial run on the whole run's databases up to pass 6; drc, lvs,
the flat timing and the clock report were not run on it. It shows the
change at work; the next whole run at this version is what counts.
