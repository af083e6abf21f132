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
