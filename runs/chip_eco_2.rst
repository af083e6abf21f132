Repair stage in passes, trial on the fourth routed pass
=======================================================

Run: ``flow/phrae_ddm/eco.tcl`` of commit ced6192 on a copy of the fourth
routed pass's ``5_2_route.odb`` (``chip_route_6.rst``), with its partition
views, five threads, a setup margin of 0.2 ns, a hold margin of 0.1 ns and at
most three passes. The stage's earlier form (``chip_eco_1.rst``) routed every
signal net again after one repair.

Cause of DRT-1010
-----------------

Routing only the nets that the repair changed had stopped in the router's
first iteration on DRT-1010 at the partitions' and banks' edges:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2619.36, 2535.96) end=(2619.94, 2536.7), layer Metal2 on net tie_low_167_net

In ``5_2_route.odb`` that net's wire holds a horizontal path from
(2619.36, 2535.96) to (2619.94, 2535.96) and then a vertical one to an
extended point at (2619.94, 2536.70) on the bank's pin. The router's reader
paired the first point with the last. Two sessions on the same database,
each building the global routes and then running one iteration of detailed
routing, separated the cause:

.. list-table::
   :header-rows: 1

   * - Session
     - Detailed routing's first iteration
   * - database read, no extraction
     - 0 violations
   * - database read, ``extract_parasitics`` first
     - stopped on DRT-1010 (``tie_low_168_net``)

The extraction rewrites the routed wires in memory, and the router then
misreads the rewritten ones. A sweep of the wires with ``dbWirePathItr`` found
no diagonal segment either before or after the extraction, which is why the
earlier sweep found nothing. A trial that also removed the wires of the 1,594
nets with extended points no longer stopped, but it started detailed routing
with 577,535 violations (245,662 shorts on Metal3) and fell only to 566,917 in
the second iteration, so other rewritten wires were misread as well. It was
stopped.

The stage now writes each pass's database and extracts it in an OpenROAD
session of its own (``flow/phrae_ddm/extract.tcl``), then reads the SPEF
back. The routing session never extracts.

Trial
-----

.. code-block:: text

   repair pass 1: setup -1.085 ns, hold -0.168 ns, shift hold -0.355 ns, 83 antenna nets
   repair pass 1: 1313 nets changed
   [INFO DRT-0199]   Number of violations = 5130.
   [INFO DRT-0199]   Number of violations = 1107.
   [INFO DRT-0199]   Number of violations = 1017.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   repair pass 2: setup 0.013 ns, hold 0.055 ns, shift hold 0.055 ns, 12 antenna nets
   [INFO GRT-0012] Found 12 antenna violations.
   [INFO GRT-0015] Inserted 23 diodes.
   repair pass 2: 74 nets changed

The pass's figures are the stage's own timing of the core and link clocks
(lane capture aside) on the separate extraction, at the slow and fast
corners, with hold also under shift's case analysis.

Pass 2's detailed routing had reached its fourth iteration (1,016, 100 and
62 violations) when the machine stopped and ended the trial, so pass 2's
figures after routing and extraction were not measured. The stage's first
whole run is the chip's next routed pass.

First whole run
---------------

The stage's first whole run is part of the fifth routed pass
(``chip_route_7.rst``): four passes, setup from -2.940 to -0.118 ns, hold
from -0.356 to +0.047 ns in both modes, antenna nets from 129 to 0, stopped
at the limit of three repairs. Its reroute of pass 1 left five nets short of
a partition's output pin with no router violation; the connection stage
added after it found and routed them (``chip_route_7.rst``).
