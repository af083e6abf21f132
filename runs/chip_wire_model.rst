Chip wire model against the extraction
======================================

Run: ``scripts/wire_model_estimate.tcl`` with the platform's ``setRC.tcl`` on
the fourth routed pass's ``5_2_route.odb`` (``chip_route_6.rst``), which
builds the global routes again and writes their parasitics as SPEF, then
``scripts/wire_model.py`` on the same database, its nominal extraction
(``6_final.spef``) and that estimate.

On the fourth pass setup went from +0.005 ns at global routing to -1.085 ns
on the extracted routes, and 19 pins broke the 300 fF limit that global
routing's repair had met with 40% to spare. Both sat on long nets. Per net, the
extraction against the global routes' estimate:

.. code-block:: text

   routed length   nets  extracted over estimate (median)
   20-100 um       11580  0.764
   100-300 um       3632  0.880
   300-1000 um      1943  1.244
   >= 1000 um       1383  1.465

Short nets extract below the estimate and long ones well above it. A fit of
each net's extracted capacitance to its routed length per layer shows why:

.. code-block:: text

   fit over 18538 nets of 20 um or more
   layer      fitted fF/um  platform fF/um  share of length
   Metal2            0.153           0.169            0.186
   Metal3            0.196           0.183            0.295
   Metal4            0.176           0.166            0.142
   Metal5            0.194           0.086            0.349
   TopMetal1         0.111             LEF            0.006
   TopMetal2         0.096             LEF            0.022
   extracted over fitted: median 0.994, 10th percentile 0.765, 90th 1.188

The platform gives Metal5 less than half of what the kit's extraction rules
give it, and Metal5 carries a third of the routed length, most of it on long
nets. The chip's stages therefore read ``flow/phrae_ddm/wire_rc.tcl``, which
takes the platform's resistance and the fitted capacitance of each layer, and
1.90e-4 pF/um for signal wires and 1.74e-4 pF/um for clock wires at
placement (the median capacitance per micron of nets over 300 um, and of clock
nets over 100 um). The partition keeps the platform's figures, since it passes
its own sign-off with them.

Not checked here: resistance. A fit of each net's summed resistance to its
layer lengths spread from 0.78 to 3.7 times (10th to 90th percentile), since
vias and pin access take much of it, so the platform's resistance stays.
