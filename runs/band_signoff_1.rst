Partition sign-off, first whole run
===================================

Run: ``signoff run signoff/ddm_band.toml`` on the partition rebuilt from a
clean build folder at commit 68cbb8d (RTL of commit 1fa292e), with the bench
of commit aacfc82. The final database came out as in ``band_route_3.rst``,
figure for figure: setup +0.117 ns at slow, hold +0.087 ns at fast, clock
insertion 1.953 ns with a spread of 0.215 ns. The run took 44 minutes, of
which drc took 16.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1380 s
   FAIL  gatesim      11 of 24 items passed, 1629 s
   PASS  mutants      2 of 2 items passed, 1641 s
   PASS  drc          3 of 3 items passed, 2610 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ddm_band (not signed off): 27 passed; failed: gatesim, record

Every other check passed: bench, coverage (lines 100%, branches 99.5%),
mutants (29 of 30, 16 of 20 in control), equivalence, crossings, timing in
both modes at three corners, electrical rules, routing, antennas, grid,
power (23.1 mW) and static IR drop (0.088%), drc and lvs with no violation.

Gate-level simulation
---------------------

The partition is simulated in the chip's bench, so the chip's RTL runs
around its netlist. Every run of the synthesized netlist stopped at 5 ns on
the chip's assertion that an interval's last result carries lag LAGS - 1:

.. code-block:: text

   [5000] %Error: phrae_ddm.sv:802: Assertion failed in phrae_ddm_tb.dut.g_lags_check[0].partition_lags_match

The netlist starts from random state and takes its reset only at the first
clock edge, where the assertion sampled ``res_end`` already. The assertion now
waits for the reset pin (commit 6945248). A second gatesim run then passed
all 12 runs of the synthesized netlist and 11 of the final one. The
``registers`` run of the final netlist stopped at 611 us, in the bench's step
that shifts the top's chains in test mode: the partition's own chains shift
random data through ``res_valid`` and ``res_end`` there, which the RTL, with
no chains, never does. The assertion now rests in test mode as well
(commit 4044ebd). Neither change alters the synthesized chip
netlist, which was compared byte for byte.

The record check asks for a row in ``runs/signoff.csv``, which a whole run
with ``--record`` writes.

Second whole run
----------------

Run: ``signoff run signoff/ddm_band.toml --record`` at commit 4044ebd, on the
same final database. It wrote the partition's row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 2405 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddm_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition is signed off by the command on this database. The project's
own figures for it stay open: its size (``partition_size``) and its final
utilization of 55.3% against 52% (``partition_utilization``).
