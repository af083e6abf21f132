Partition ECO on the sixth whole run's final database
=====================================================

The sixth whole run (``signoff_run_6.rst``, commit 611185d) left the
partition one endpoint short of setup at the slow corner:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.026096 ns (at least 0), u_drain.lag_select[3]$_DFFE_PN0P_/Q to u_drain.value[6]$_DFFE_PP_/D; 1 of 10415 endpoints miss

Cause
-----

The path runs from a lag select flop of the drain through the shadow
readout's AND-OR tree into the drain's value register. Three size-one
cells on it each pull a wire of over 400 um:

.. code-block:: text

   u_drain.lag_select[3] (sdfrbpq_1)   103 fF   0.721 ns   loads up to 426 um away
   _28027_ (inv_1)                      81 fF   0.586 ns   loads up to 418 um away
   _35393_ (a22oi_1)                    92 fF   1.183 ns   slew 1.41 ns, loads up to 466 um away

The flow's repair after routing (``5_3_eco``) found six endpoints at -0.357
ns on the extracted parasitics, reached +0.073 ns by sizing four cells,
and could not buffer ``_35393_`` (RSZ-0075, makeBufferedNet failed). The
routing of the 17 changed nets then gave back 0.1 ns, which ended at
-0.026 ns. The kit has no a22oi above size one.

Fix
---

``flow/ddm_band/eco_final.tcl``, run by ``make ddm_band-eco`` at commit
7410d5c on the whole run's ``6_final.odb`` with its extracted parasitics: on every setup path
within 0.1 ns of its limit, each size-one gate or flop whose loads lie more
than 400 um away gets a ``sg13g2_buf_4`` at its own place, every start cell
locked. The changed nets are routed again incrementally, then extraction
and the GDS. It put in three buffers, one on each net above, and moved no
other cell. Run with 4 threads beside the chip's repair stage, about 12 minutes.

Sign-off
--------

``signoff run signoff/ddm_band_eco.toml --record -j 6`` (own configuration,
the same limits, ``[frozen]`` against the whole run's final database):

.. code-block:: text

   PASS  frozen       7 of 7 items passed (ports, logic, clock_tree, placement, pins, pin_order, outline: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  drc, lvs, routing, antenna, gatesim (24 of 24), mutants, coverage, ...
   figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46
            setup_slack_ns=0.19442 hold_slack_ns=0.063552 power_mw=23.327 die_area_um2=1.7887e+06
   SIGNOFF PASS ddm_band-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - After the ECO
   * - setup, func, slow
     - -0.026 ns (1 endpoint)
     - +0.194 ns
   * - hold, fast
     - +0.064 ns
     - +0.064 ns
   * - verdict
     - SIGNOFF FAIL (slack; gatesim on the bench of 611185d)
     - SIGNOFF PASS, 30 checks

The gate simulation ran on the bench of 19c702d, which resets the core on
the way out of test mode (``signoff_run_6.rst``).

Not done
--------

The chip of the sixth whole run holds the partition as the whole run built
it. Its merged GDS, its flat timing and the hand-off views were not built
again with the ECO's partition, so the chip and the hand-off carry the
partition before the ECO. The ECO changes only cells inside the partition,
on paths between its own registers, but its timing views were not written
again and compared.
