Repair stage: the last misses fixed on the extraction
=====================================================

The second whole run (``signoff_run_2.rst``, a6376b4) ended its repair
stage at the pass limit with four endpoints and one pin over their limits;
sign-off failed on them. Trials in sessions of their own on that run's
databases found the cause of each (``signoff_run_2.rst``, "Why the last
misses stayed"): the hold and sizing repairs time every net that they
touch on the placement estimate, which here reads a long net at twice its
extracted capacitance, so that a miss is covered in the repair's view with
nothing changed; and ``repair_design`` never changed the net of the SRAM
pin. This record follows the fix through three versions of
``flow/phrae_ddm/eco_pass.tcl``.

Single-session trials (8484019)
-------------------------------

On the database of the run's pass 7 with its extraction, each fix was
applied and the extraction read again over the change, in one OpenROAD
session; the trial scripts are not kept:

.. code-block:: text

   setup, the slowest stage of the path up a size, two rounds:  -0.058 ns -> +0.096 ns, 2 cells
   func hold, a delay cell at the endpoint pin:                  -0.007 ns -> +0.093 ns (worst of the chip), 1 cell
   shift hold, the same (stage's own shift view):                -0.234 ns -> +0.073 ns, 3 cells
   slew, the pin's driver up a size:                             0.617 ns -> no pin over its limit, 1 cell

At 8484019 these ran after the repairs of each timing pass, with the
extraction read again between rounds.

Stage trial from the routed database
------------------------------------

The repair stage at 8484019 was run on a copy of the run's build folder
(``make -o build/phrae_ddm/5_2_route.odb build/phrae_ddm/6_final.odb``). Its
three clock passes gave the run's figures to the last digit. Pass 4, the
first timing pass, stopped OpenROAD on an assertion in the timing graph
(``TableBlock<Edge>``, index out of range) after the repairs.

A second version did the fixes before the repairs, on the extraction as
read at the start of the pass, with the extraction read again between
rounds, and only once at most 20 endpoints were left. Run from the first
trial's pass 4 database and state, pass 4 sized one slew driver; its
``repair_design`` then refused with EST-0104, and the stage's retry (read
the extraction again over a fresh estimate, 609561d) carried it on, the
first time that retry was met. Pass 5 stopped OpenROAD with a
segmentation fault in its timing part, before it printed a line of its
own.

The likely cause, read from the scripts and not proved:
``find_timing_paths`` frees the path ends of the search before it, and
the procedures searched again (``report_checks`` on each setup path, the setup slack of each hold endpoint) inside the loop
over a search's path ends. The single-session trials had met too few
endpoints to show it. The procedures now take a search's endpoints as
names before any other timing query.

The third version, now in ``eco_pass.tcl``, also reads nothing again
within a pass: before the repairs it sizes up the two slowest stages of
each setup miss and the driver of each slew or capacitance miss, lists the
hold misses (each with setup slack above 1.5 ns at slow), and after the
repairs puts a delay cell at each listed pin. The next pass's extraction
judges them.

Stage trial of the third version
--------------------------------

Run from the stage trial's pass 5 database and state (pass 4 as in the
second version above), with this version of ``eco_pass.tcl``; the clock
passes and pass 4 are therefore not this version's own.

.. code-block:: text

   repair pass 5: setup -0.527 ns, hold -0.016 ns, shift hold -0.120 ns, 0 antenna nets
   repair pass 5: 20 endpoints under 0.05 ns on the extraction; 13 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 4 hold misses to take a delay cell
   [WARNING FLW-0054] repair_design refused with EST-0104; the extraction is read again over a placement estimate
   repair pass 5: 4 delay cells at hold misses
   repair pass 6: setup -0.041 ns, hold 0.077 ns, shift hold 0.077 ns, 0 antenna nets
   repair pass 6: 1 endpoints under 0.05 ns on the extraction; 2 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 0 hold misses to take a delay cell
   repair pass 7: setup 0.143 ns, hold 0.077 ns, shift hold 0.077 ns, 0 antenna nets
   repair pass 7: core clock top 4.037 to 4.438 ns, partition registers 4.261 to 4.353 ns, target 4.363 ns, 249 balancing buffers short
   repair pass 7: 1 slew, capacitance and fanout misses at the slow corner
   [WARNING FLW-0043] repair stopped at its limit of 6 passes

Against the whole run's passes 5 to 7 (-0.468, -0.054, -0.058 ns setup;
-0.015, -0.015, -0.007 ns hold; -0.120, -0.120, -0.234 ns shift hold), the
misses now close: the hold misses in one pass, setup in two. The one miss
left in the stage's own count is a fanout miss, which sign-off does not
count in the same way (diodes are capacitance to it, not fanout).

The connection and final stages then ran on the trial's database
(``make -o build/phrae_ddm/5_3_eco.odb build/phrae_ddm/6_final.odb``), and
``signoff run signoff/phrae_ddm.toml -j 6 --only slack,electrical,antenna,clocks``
on it gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 39 s
   OPEN  slack        34 of 36 items passed, 74 s
         fail setup/func/slow_1p08V_125C: -0.88226 ns (at least 0), adc_data1[2] to u_front.u_lane1.u_capture.fall_sample[2]$_DFF_P_/D; 16 of 14885 endpoints miss, by 12.34 ns in all [open: ...]
         fail hold/func/fast_1p32V_m40C: -0.43157 ns (at least 0), adc_data1[3] to u_front.u_lane1.u_capture.fall_sample[3]$_DFF_P_/D; 16 of 14854 endpoints miss, by 5.846 ns in all [open: ...]
   PASS  electrical   19 of 19 items passed, 74 s
   PASS  clocks       16 of 16 items passed, 123 s
   SIGNOFF PARTIAL phrae_ddm (not signed off): 3 passed; open: slack; not run: ...

Only the 16 lane capture endpoints miss in each slack item, and shift hold
passes. This is a partial run on a trial database built from a mix of
versions; it shows the fix at work, not the chip signed off. The clock
report, the flat timing, drc and lvs were not run on it. The next whole
run, at this version, is what counts.
