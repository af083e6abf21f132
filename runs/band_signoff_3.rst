Partition sign-off at the measured outline
==========================================

Run: ``signoff run signoff/ddm_band.toml --record -j 5`` at commit 22f9ff3,
on the final database and GDS of ``band_route_4.rst`` (flow of commit
bee9e2f; the commits between touch only the chip's flow and scripts). The
run took 35 minutes and renewed the partition's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  electrical   19 of 19 items passed, 286 s
   PASS  slack        36 of 36 items passed, 287 s
   PASS  lvs          10 of 10 items passed, 627 s
   PASS  clocks       10 of 10 items passed, 703 s
   PASS  ir           2 of 2 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2070 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ddm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal on ``die_area_um2`` now passes: 1,777,706 um2 (1088.64 x 1632.96
um) against at most 1,800,000.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``band_signoff_2.rst``
     - This run
   * - setup WNS, func, slow
     - +0.117 ns
     - +0.177 ns
   * - hold WNS, fast (func and shift)
     - +0.087 ns
     - +0.060 ns
   * - clock latency (mean) and skew
     - 1.953 and 0.215 ns (flow)
     - 1.920 and 0.180 ns
   * - clock slew, port skew
     - not recorded
     - 90 ps, 0.102 ns
   * - power at the workload (clock)
     - 23.1 mW
     - 23.3 mW (13.0 mW)
   * - static IR drop
     - 0.09%
     - 0.099% (1.19 mV)
   * - die area
     - 1,661,700 um2 core (55.3% final utilization)
     - 1,777,706 um2 die, 52.02% final utilization
   * - placed cells, cell area
     - 31,763, 627,400 um2
     - 31,931, 630,225 um2

The partition's clock figure counts its two SRAM clock pins, which now
arrive with the registers (``band_route_4.rst``).
