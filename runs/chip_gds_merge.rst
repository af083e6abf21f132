Chip GDS merge and the minimum-area markers in the partitions
==============================================================

Run: ``flow/phrae_ddm/gds.py`` at commit 8431f42, called by hand on the
inputs of the chip GDS of ``chip_signoff_2.rst`` (its DEF, seal ring and LEF
views, and the partition GDS of ``band_signoff_2.rst``), with the merged GDS
written to ``build/h4_gds``. The markers are those of that sign-off run's drc
check. The kit's extra rules drew 1,624 minimum-area markers there, all
inside the four partitions, and the partition's own drc run drew none.

.. code-block:: text

   Number of DRC errors for maximum rule set: 1624
   "black boxes, not checked inside: ddm_band (passed in .../signoff/ddm_band/report.json)"

.. list-table::
   :header-rows: 1

   * - Partition origin (um)
     - M2.d
     - M3.d
     - M4.d
   * - 650.40, 836.91
     - 381
     - 26
     - 10
   * - 1755.52, 836.91
     - 371
     - 26
     - 10
   * - 2860.64, 836.91
     - 370
     - 25
     - 11
   * - 3965.76, 836.91
     - 357
     - 26
     - 11

Cause
-----

The merge is not the cause. The partition GDS shares 93 cells with the files
that the merge reads before it: 52 of the kit's standard cells, 36 cells that
its SRAM shares with the chip's two-port SRAM (``RSC_IHPSG13_*``,
``lvsres_*`` and ``VIA_M1_Activ_*``), and five vias of the chip's DEF
(``VIA_Via1_XY``, ``VIA_Via1_YY``, ``VIA_Via2_YX``, ``VIA_Via3_XY`` and
``VIA_Via4_YX``). The merge keeps the copy that it read first, and every one
of the partition's 205 cells has the same shapes and child instances in the
merged GDS as in the partition's own. The chip's GDS draws the partition's
own metal under each marker. At (3979.10, 1949.34) the marker is a Metal2
stub of 0.20 x 0.57 um, which the pads of a Via1 and a Via2 extend to
0.146 um2 in both GDS files.

The markers lie in the layout that the drc check writes for the kit's deck
(``build/signoff/phrae_ddm/drc/checked.gds``), in which each partition is a
black box. That layout holds none of the partition's vias and only part of
its metal. In a 100 x 100 um window of the partition at 3965.76, 836.91 it
has none of the 1,559 Via1 shapes of the chip's GDS and lacks 141 pieces of
its Metal2, among them the via pads under the stubs, so the stubs fall below
0.144 um2. The check does not count markers inside a black box, and passed
with none counted.

Change
------

The merge no longer takes a shared cell on trust. It compared only the vias
of the partition's DEF with the chip's, and now holds every cell that a later
file shares with one already read to the same shapes, texts and child
instances, and stops otherwise. On the inputs above it reports
``93 cells the same as before`` and writes a GDS that matches the old build's
``6_1_merged.gds`` in all 402 cells. The comparison was seen to fail on a copy
of the partition's GDS in which one Metal1 shape of ``RSC_IHPSG13_CINVX2`` was
moved by 0.05 um. The previous script wrote a chip from that copy, with the
two-port SRAM's version of the cell in the partition's SRAM.

.. code-block:: text

   gds: read build/ddm_band_old/results/ihp-sg13g2/ddm_band/base/6_final.gds, 93 cells the same as before (21 s, 483 MB)
   gds: error: 1 cells in build/h4_gds/bad_band.gds differ from those of the same name read before: RSC_IHPSG13_CINVX2

Runs
----

The whole-layout runs used a KLayout script with the three rules alone
(merged Metal2, Metal3 and Metal4 shapes under 0.144 um2, as the kit's extra
rules draw them). The window runs used the kit's extra rules in full, flat
and on one thread, on a flattened 300 x 300 um clip at 4366, 1537 (the
partition at 3965.76, 836.91, away from its SRAMs). They count only markers
more than 5 um inside the clip, because the clip cuts shapes at its edge.

.. list-table::
   :header-rows: 1

   * - Layout
     - M2.d
     - M3.d
     - M4.d
     - Other rules
   * - Drc check's layout, whole chip
     - 1,479
     - 103
     - 42
     - not run
   * - Chip GDS (``6_final.gds``), whole chip
     - 0
     - 0
     - 0
     - not run
   * - Partition in the merge of commit 8431f42
     - 0
     - 0
     - 0
     - not run
   * - Drc check's layout, clip
     - 41
     - 6
     - 2
     - 0
   * - Chip GDS, clip
     - 0
     - 0
     - 0
     - 0

The clip of the check's layout gives exactly the markers that the sign-off
report places in that window.

The kit's extra rules were not run on the whole chip GDS, and the fill step
was not run on the new merge, which matches the old one before fill. Why the
check's layout keeps a wire without the via pads under it was not traced.
