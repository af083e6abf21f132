Repair stage: the fanout buffer for antenna diodes (not fixed)
=============================================================

The fourth whole run (``signoff_run_4.rst``, 55245eb) failed sign-off's
electrical check on one pin: ``fanout28089/X``, an ``sg13g2_buf_1`` that
OpenROAD's ``repair_design`` put in during the repair stage's pass 6 for a
fanout that counted antenna diodes, drives 335.3 fF against 300 fF at
slow. This record gives the stage trials that tried to keep
``repair_design`` off such nets. None of them got past pass 6, and the
miss is not fixed.

Setting
-------

Each trial ran on a copy of the fourth run's build folder (the sign-off,
hand-off and simulation folders left out), from the run's pass 6 database
and pass 5 state, with the flow's thread count (12). A driver, not kept,
deleted the pass 7 files and the state of passes 6 and 7 and ran
``flow/phrae_ddm/eco_pass.tcl`` from pass 6 as ``eco.tcl`` does. Each
trial's pass 6 read the same as the run's:

.. code-block:: text

   repair pass 6: setup -0.139 ns, hold 0.098 ns, shift hold 0.076 ns, 0 antenna nets
   repair pass 6: 2 endpoints under 0.05 ns on the extraction; 4 cells sized up on setup paths, 0 drivers sized up at slew and capacitance misses, 0 hold misses to take a delay cell

The nets
--------

On the run's pass 6 extraction the timer reads two fanout misses. Both
meet the limit of 8 once the diodes are left out, as sign-off leaves them
out (``antenna diodes count as capacitance, and not as fanout``):

.. code-block:: text

   clkbuf_0_u_bank4.g_slot_clock[0].u_clock_gate.gated_clk/X    8   13   -5 (VIOLATED)   8 balancing buffers, 5 diodes
   place20139/X                                                  8   11   -3 (VIOLATED)   net20139

``repair_design`` buffered ``net20139`` (``Found 1 fanout violations``,
``Inserted 1 buffers in 16 nets``); the new buffer is ``fanout28089``.

The count
---------

``electrical_misses`` in ``eco_pass.tcl`` now leaves diodes out of a
fanout miss. It ran in all four trials below and read ``0 slew,
capacitance and fanout misses`` at pass 6, where the run had read 2. A
line of the check's report that it cannot read now stops the pass; run in
``tclsh`` with the timer's commands stubbed and a line of one field before
``(VIOLATED)``, it stopped with ``electrical_misses: cannot read the
line``. This change stays. It does not keep ``repair_design`` off those
nets.

The trials
----------

1. ``set_max_fanout 1000 [current_design]`` around ``repair_design``.
   ``repair_design`` still found the one fanout violation and put in a
   buffer; the trial was stopped there. On the run's pass 6 database, the
   check read a limit of 8 before and after the command; the kit's Liberty
   sets ``default_max_fanout : 8``.
2. ``repair_design`` left out of a timing pass that reads no slew,
   capacitance or fanout miss. The setup repair then came first after the
   estimate: it stopped on ``EST-0104``, the stage's retry read the
   extraction again and ran it once more, and OpenROAD stopped with
   ``Signal 11``:

   .. code-block:: text

      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
      4# odb::dbInst::swapMaster(odb::dbMaster*)
      5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
      6# rsz::SizeUpMove::doMove(sta::Path const*, float)
      7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

3. ``repair_design`` in every pass, with the nets that miss the fanout
   limit only by their diodes held by ``set_dont_touch`` through it. The
   first try stopped on an error of the trial's own script (a net looked
   up by name in the database came back empty).
4. The same with the net taken from the timer. ``repair_design`` held both
   nets, found only the slew and capacitance misses of its placement
   estimate and put in no buffer (``2 nets over the fanout limit only by
   their diodes held through repair_design``). The setup repair after it
   then stopped OpenROAD with the same ``Signal 11`` and the same stack.

In the whole run, the setup repair of pass 6 ran after a
``repair_design`` that had put in a buffer, and did not fault. Why it
faults after a ``repair_design`` that changes nothing, or with none, was
not found; the stack points at the global router's callback on a cell
swap.

What stays
----------

- ``eco_pass.tcl`` keeps the count without diodes. ``repair_design`` runs
  in every pass as in the whole run, and can again buffer a net for its
  diodes.
- The miss stays open for the next whole run. Ways not tried: taking the
  diodes off the nets' pins for the repair and back, sizing up a fanout
  buffer that the next extraction reads over its capacitance limit (the
  last-miss sizing does this for passes before the limit), or a pass
  limit that leaves a pass after the last ``repair_design``.
