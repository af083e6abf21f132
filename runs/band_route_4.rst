Partition routing at the measured outline, SRAM clocks balanced
===============================================================

Run: ``make ddm_band-views`` from an empty build folder at commit bee9e2f,
4 threads, on the RTL frozen at 17fa11b. Two things changed since
``band_route_3.rst``: the outline of 1088.64 x 1632.96 um, sized from the
measured growth of 22.1% from the scan netlist to the final database, and a
pass after the clock tree's balancing that delays each SRAM clock pin with
``sg13g2_buf_4`` cells until it arrives within a step (0.075 ns) of the
registers' mean. The chip-wide skew counts the SRAM pins, which had led the
registers by 0.17 ns on the chip's extracted routes (``chip_route_6.rst``).

SRAM clock pins
---------------

From the clock tree stage's log (estimated wires, slow corner):

.. code-block:: text

   SRAM clock pass 1: u_buffer.g_memory\[0\].u_sram.u_macro 2.059 ns against the registers' mean 2.177 ns
   SRAM clock pass 1: u_buffer.g_memory\[1\].u_sram.u_macro 1.952 ns against the registers' mean 2.177 ns
   SRAM clock pass 2: u_buffer.g_memory\[0\].u_sram.u_macro 2.175 ns against the registers' mean 2.177 ns
   SRAM clock pass 2: u_buffer.g_memory\[1\].u_sram.u_macro 2.069 ns against the registers' mean 2.177 ns
   SRAM clock pass 3: u_buffer.g_memory\[0\].u_sram.u_macro 2.175 ns against the registers' mean 2.177 ns
   SRAM clock pass 3: u_buffer.g_memory\[1\].u_sram.u_macro 2.190 ns against the registers' mean 2.177 ns

and from the final stage, on the extracted routes:

.. code-block:: text

   clock slow flops: 5075 pins, insertion 1.808 to 1.988 ns, mean 1.920 ns, spread 0.180 ns
   clock slow srams: 2 pins, insertion 1.938 to 1.941 ns, mean 1.939 ns, spread 0.003 ns

The SRAM pins now sit 0.02 ns after the registers' mean, inside the
registers' own spread, where they had led it. The chip's clock tree takes
the partition's mean of 1.92 ns (``PHRAE_DDM_BAND_LATENCY``, 1.95 before).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (the flow's own timing: setup at slow, hold at fast)
     - Setup WNS
     - Hold WNS
   * - clock tree, after repair
     - +0.349 ns
     - +0.093 ns
   * - global routing
     - +0.270 ns
     - +0.095 ns
   * - repair on the extracted routes
     - +0.176 ns
     - +0.056 ns
   * - final database
     - +0.177 ns
     - +0.060 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_3.rst``
     - This run
   * - clock insertion mean and spread of the registers, slow, final
     - 1.953 and 0.215 ns
     - 1.920 and 0.180 ns
   * - SRAM clock pins against the registers' mean, slow, final
     - not recorded (0.17 ns early on the chip's extraction)
     - +0.02 ns
   * - utilization on the final database (``make ddm_band-utilization``)
     - 55.3%
     - 52.02% (630,225 um2 of cells over 1,211,609 um2), pass

Global routing inserted 77 antenna diodes and then 2; the detailed router
went from 967 violations to 0, then twice more after antenna repair (21 and
2 nets). The repair stage found nothing to repair and routed no net again.

Stage times: synthesis 37 s, placement 61 s, clock tree 217 s, global route
510 s, detailed route 1,571 s, repair 360 s, final 61 s, GDS 9 s, views 67 s
(one session a corner).

Sign-off of this database: ``band_signoff_3.rst``.
