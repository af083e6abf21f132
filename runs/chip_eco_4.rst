Repair stage trials on the sixth pass's routed database
=======================================================

Runs: ``make -o build/phrae_ddm/5_2_route.odb phrae_ddm-gds`` at 80ed785,
from the routed database of ``chip_route_8.rst``, 8 threads and 12 for
routing; and probes in OpenROAD on that run's pass databases and on the
sixth pass's (``5_3_eco_pass5.odb``, the final one). The trial stopped in
its fourth pass. What it showed decided commits 64b334b and 7de64ce.

Clock pins over the typical corner's bar, and why
-------------------------------------------------

Probe on the sixth pass's final database with the typical corner's views
and extraction, every ``CLK`` pin over 140 ps:

.. code-block:: text

   u_bank1.u_clock_gate.u_cell/CLK                 553.6 ps  driver clkbuf_leaf_4_clock_trunk_6 (buf_16, 42.2 ps), gate 1,700 um away
   u_bank7.u_clock_gate.u_cell/CLK                 459.2 ps  driver clkbuf_leaf_7_clock_trunk_6 (71.1 ps), 770 um away
   u_bank7.g_slot_clock[2].u_clock_gate.u_cell/CLK 430.9 ps  driver clkbuf_leaf_8_clock_trunk_6 (35.9 ps), 780 um away
   u_bank7.g_slot_clock[1].u_clock_gate.u_cell/CLK 251.4 ps  driver clkbuf_leaf_9_clock_trunk_6 (36.6 ps), 1,270 um away
   u_bank2.g_band_slot[0].first/CLK                223.4 ps  driver clkbuf_3_0__f_u_bank2.g_slot_clock[0]... (57.8 ps), 740 um away
   u_receive1.bank_data[1] and 5 more/CLK          166.6 to 180.8 ps  driver clkbuf_4_11__f_clock_trunk_19_regs (39.5 ps), 900 um away

Each driver's own edge is sharp; the slew comes from the wire. Sign-off's
seven pins are the last two rows (it does not count the gates' pins). The
gates stand where the clock stage moved them, at their loads, after the
tree was built; the register leaves stand away from their flops.

Channels
--------

Probe on the same database: with every cell but the two offenders held,
``clear_channels`` moved bank 0's clock gate and the ``nand2_1`` one row out
of their channels, the channel blockages were made again as hard ones, and
legalization placed both outside; no cell but repeaters was left in a
channel. ``check_placement`` reads a hard blockage as sites off the rows
(166 cells), so the blockages go back to soft before it. This is the
stage's ``harden_channels`` around each of its legalizations.

The trial (80ed785)
-------------------

.. code-block:: text

   repair pass 1: setup -1.063 ns, hold -0.540 ns, shift hold -0.540 ns, 119 antenna nets
   repair pass 1: core clock top 3.338 to 4.386 ns, partition registers 3.675 to 3.823 ns, target 4.386 ns, 82 balancing buffers short
   repair pass 1, clock: 1 clock leaf buffers sized up, 4 long clock wires buffered, 0 balancing buffers out and 78 in
   repair pass 1: 3 antenna nets after routing, diode round 1
   repair pass 1: 2 antenna nets after routing, diode round 2
   repair pass 2: setup -1.170 ns, hold -0.096 ns, shift hold -0.136 ns, 0 antenna nets
   repair pass 2: core clock top 3.834 to 4.489 ns, partition registers 4.141 to 4.281 ns, target 4.386 ns, 98 balancing buffers short
   repair pass 2, clock: 2 clock leaf buffers sized up, 1 long clock wires buffered, 0 balancing buffers out and 129 in
   repair pass 3: setup -1.174 ns, hold -0.358 ns, shift hold -0.358 ns, 0 antenna nets
   repair pass 3: core clock top 4.000 to 4.526 ns, partition registers 4.243 to 4.423 ns, target 4.386 ns, 158 balancing buffers short
   repair pass 3, clock: 0 clock leaf buffers sized up, 3 long clock wires buffered, 0 balancing buffers out and 158 in
   repair pass 4: setup -1.198 ns, hold -0.271 ns, shift hold -0.324 ns, 0 antenna nets
   repair pass 4: core clock top 4.089 to 4.703 ns, partition registers 4.342 to 4.627 ns, target 4.386 ns, 121 balancing buffers short
   repair pass 4: 1684 nets changed
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR DRT-0352] Input route guides are congested.

What worked:

- Shift hold from the scan inputs is now timed: in pass 2 it read
  -0.136 ns against func's -0.096 ns, where before both figures were always
  equal.
- The whole global routing after each pass's edits left no net without
  wires in passes 1 to 3; the sixth pass had needed a second global and
  detailed routing in two of its four passes.
- Diodes after the detailed routing: each pass's routing left 1 to 3
  antenna nets, and each next pass's measure found none.

What did not:

- The buffers at the loads of long clock wires (``repeat_clock_wires``)
  went mostly onto the trunk, not onto the register leaves that sign-off
  counts: in pass 4's database three stand in a row ahead of
  ``clkbuf_0_clock_trunk_15``, the root of the east strip's tree (one more
  each pass, since the wire ahead of the first stayed long), one ahead of
  ``clock_trunk_31``, and three at clock gates and balancing buffers of
  banks 1, 6 and 7; the balancing then upsized two of them. Arrivals at
  every sink, with the balancing buffers above each sink counted: from
  pass 2 to pass 3 the east strip's registers (``u_reg_block``,
  ``u_link``, ``u_readout``) came 0.358 ns later, and from pass 3 to pass 4
  1,321 sinks moved by more than 0.1 ns without a balancing buffer added
  above them, the most bank 7's gated trees (+0.312 and +0.395 ns).
  Partition 0's clock pin came 0.204 ns later with no buffer added above
  it. The top's latest sink went from 4.489 to 4.703 ns and the
  partitions' from 4.281 to 4.627 ns, against a target of 4.386 ns. The
  long-wire buffers are taken out again (64b334b); the seven pins stay a
  listed miss.
- A balancing buffer added 0.120 ns to its sinks, the median of the 691
  sinks that gained one between passes 3 and 4 (0.125 ns is the stage's
  step), but single sinks moved by up to 0.444 ns.
- In pass 4 the global routing of 1,684 changed nets ended with overflow
  on a layer with 10% adjustment (Metal4 or Metal5, where clock nets are
  kept). The antenna repair that followed rerouted its diodes' nets
  without ``-allow_congestion``, which marked the guides congested, and the
  detailed router refused them (DRT-0352), also when every signal net was
  routed again. The repair now allows congestion as the global routing
  stage's does (7de64ce).

The trial without the long-wire buffers (7de64ce)
--------------------------------------------------

The same command at 7de64ce, stopped by hand in its fourth pass to free
the machine for the whole run:

.. code-block:: text

   repair pass 1: core clock top 3.338 to 4.386 ns, partition registers 3.675 to 3.823 ns, target 4.386 ns, 82 balancing buffers short
   repair pass 1, clock: 1 clock leaf buffers sized up, 0 balancing buffers out and 78 in
   repair pass 2: setup -1.246 ns, hold -0.101 ns, shift hold -0.138 ns, 0 antenna nets
   repair pass 2: core clock top 3.825 to 4.489 ns, partition registers 4.140 to 4.283 ns, target 4.386 ns, 115 balancing buffers short
   repair pass 2, clock: 0 clock leaf buffers sized up, 0 balancing buffers out and 115 in
   repair pass 3: setup -1.247 ns, hold -0.640 ns, shift hold -0.640 ns, 0 antenna nets
   repair pass 3: core clock top 4.034 to 4.867 ns, partition registers 4.296 to 4.409 ns, target 4.386 ns, 41 balancing buffers short
   repair pass 3, clock: 1 clock leaf buffers sized up, 0 balancing buffers out and 41 in
   repair pass 4: setup -1.247 ns, hold -0.343 ns, shift hold -0.343 ns, 0 antenna nets
   repair pass 4: core clock top 4.172 to 4.720 ns, partition registers 4.297 to 4.409 ns, target 4.386 ns, 44 balancing buffers short
   repair pass 4: 2158 nets changed
   [WARNING GRT-0115] Global routing finished with congestion.

The third clock pass still made the spread worse, without the long-wire
buffers. Arrivals at every sink, pass 2's extraction against pass 3's:

.. code-block:: text

   balancing buffers added above the sink   sinks   arrival change, median (min to max)
   0                                         4325   +0.194 ns (-0.262 to +0.746)
   1                                          626   +0.188 ns (+0.073 to +0.294)
   2                                         1240   +0.743 ns (+0.310 to +0.749)

Most sinks moved by about 0.19 ns with nothing added above them. Wire
lengths of every clock net, pass 2's database against pass 3's: 2,748
unchanged, 103 changed, 115 new. ``clock_trunk_0_net``, the first trunk
buffer's net, which every branch but the pad's own passes, grew from 2,797
to 3,586 um: a balancing buffer had taken one of its load pins, so the
stage destroyed its wires, and the new route took another way. Three nets
of trunk 6 were rerouted 800 to 1,400 um shorter. A balancing buffer at a
pin of a long clock net reroutes the whole net, and that moves every
branch below by more than the step it was meant to add. This is the cause
of the passes' drift; it is not fixed. Balancing only on short nets, or
keeping the wires of a changed net apart from the new pin's connection,
are the candidates.

The trial with balancing below long nets (caa9656)
--------------------------------------------------

The same command at caa9656: a branch that is early on a net whose pins
span more than 400 um is balanced below its tree cell, so that no long
net changes its pins. It stopped in its fifth pass:

.. code-block:: text

   repair pass 1: core clock top 3.338 to 4.386 ns, partition registers 3.675 to 3.823 ns, target 4.386 ns, 138 balancing buffers short
   repair pass 1, clock: 1 clock leaf buffers sized up, 0 balancing buffers out and 141 in
   repair pass 2: setup -1.149 ns, hold -0.270 ns, shift hold -0.270 ns, 0 antenna nets
   repair pass 2: core clock top 3.789 to 4.414 ns, partition registers 4.193 to 4.336 ns, target 4.386 ns, 465 balancing buffers short
   repair pass 2, clock: 0 clock leaf buffers sized up, 0 balancing buffers out and 465 in
   repair pass 3: setup -1.162 ns, hold -0.179 ns, shift hold -0.179 ns, 0 antenna nets
   repair pass 3: core clock top 4.036 to 4.482 ns, partition registers 4.273 to 4.350 ns, target 4.386 ns, 244 balancing buffers short
   repair pass 3, clock: 0 clock leaf buffers sized up, 0 balancing buffers out and 244 in
   repair pass 4: setup -1.169 ns, hold -0.150 ns, shift hold -0.154 ns, 0 antenna nets
   repair pass 4: core clock top 4.123 to 4.486 ns, partition registers 4.270 to 4.349 ns, target 4.386 ns, 136 balancing buffers short
   repair pass 4: 19 antenna nets after routing, diode round 1
   repair pass 4: 6 antenna nets after routing, diode round 2
   repair pass 5: setup -0.362 ns, hold 0.036 ns, shift hold 0.036 ns, 2 antenna nets
   repair pass 5: core clock top 4.070 to 4.435 ns, partition registers 4.227 to 4.310 ns, target 4.386 ns, 492 balancing buffers short
   repair pass 5, timing
   [ERROR EST-0104] inconsistent parasitics state

The latest sink stayed within 0.1 ns of the target through all three clock
passes, and the nominal spread narrowed to 0.365 ns. The clock report on
pass 5's database and extraction (``make -f flow/phrae_ddm/scripts.mk
phrae_ddm-clock-report`` with that database, its SPEF and
``PHRAE_DDM_TIMING=build/phrae_ddm/timing_pass5``), flat with OCV:

.. code-block:: text

   pass  core_clk insertion, pad to any flop or SRAM: 4.387 ns, limit 5.900 ns, latest at u_receive1.bank_data[22]$_DFFE_PP_/CLK
   pass  core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism: 0.710 ns, limit 0.800 ns,
         earliest 3.622 ns at u_bank3.stored_read_data[4]$_DFF_P_/CLK, 0.056 ns removed at clock_trunk_0/X

   kind                           sinks  early_min   late_max     spread
   partition registers            20300      3.683      4.344      0.661
   partition SRAM pins                8      3.806      4.295      0.489
   map bank pins                     16      3.749      4.313      0.564
   bank pipelines                  3128      3.622      4.367      0.746
   front end                       1052      3.761      4.324      0.563
   link, core side                  472      3.775      4.318      0.542
   receive, readout, control       1519      3.695      4.387      0.692

This is the first extraction on which the chip-wide skew meets 0.8 ns. It
is not a final database: the timing passes after it move the clock a
little, and setup still missed by 0.362 ns there.

The stage stopped in pass 5's first repair on EST-0104, which OpenROAD
raises when a repair starts while the estimator holds nets whose
parasitics some earlier edit invalidated. The estimator keeps watching the
database once the SPEF is read, and the diode rounds, the fillers and the
routing of the pass before edit it outside any repair. The sixth pass's
stage, whose edits all stood inside one incremental global routing, never
met it; the trials before this one met it in no pass. Running each pass in
a session of its own would start every repair with a clean estimator; this
is not done yet.

Probes on EST-0104
------------------

Two OpenROAD sessions on that trial's pass 5 database and extraction tried
to bring EST-0104 back: a ``repair_design``, then the edits that a pass
makes outside a repair (fillers out, legalization, fillers in, global
connection; in the second probe also a whole global routing and
``repair_antennas``, which put in diodes on 7 nets), then a second
``repair_design``. Neither stopped; the error was not reproduced, and its
trigger in the trial is not known. In the second probe the worst setup
slack read -0.664 ns after the global routing, against -1.029 ns from the
extraction alone: once global routes exist, the estimator gives some nets
their parasitics again from those routes. With ``estimate_parasitics
-placement`` and the extraction read again before the second repair, the
slack stayed at -1.029 ns. The stage's measure at the start of each pass
reads the extraction afresh, and on the whole run its final measure of
core setup (+0.199 ns) came within 0.022 ns of the flat timing's +0.177 ns
(``signoff_run_1.rst``).

A fourth trial at 4a3cf42 added ``estimate_parasitics -placement`` before
each pass's reading of the extraction. It stopped in pass 1 on EST-0104
within the clock pass's edits, before their report line: the leaf sizing
(``replace_cell``) had edited the database outside any repair, and the
next resizer command (``insert_buffer`` of the balancing) was refused. A
fifth trial, the same with a retry of refused repairs, stopped at the same
place, which the retry does not cover. The error thus comes back at once
whenever the estimator has a source and the database is edited outside a
repair. The placement estimate is taken out again; the retry of refused
repairs stays for the case of the third trial, untried; so does the 20%
slew and capacitance margin of 4a3cf42.

One session per pass (68a8edc)
------------------------------

At 68a8edc each pass runs in an OpenROAD session of its own
(``flow/phrae_ddm/eco_pass.tcl``, driven by ``flow/phrae_ddm/eco.tcl``).
The trial ran the stage (``make -o build/phrae_ddm/5_2_route.odb
build/phrae_ddm/5_3_eco.odb``) on the routed database of the first whole
run (``signoff_run_1.rst``), with the balancing below long nets of caa9656
and the 20% margin of 4a3cf42 in it. It was stopped in the routing of its
sixth pass, once the cause below was found:

.. code-block:: text

   repair pass 1: setup -0.570 ns, hold -0.681 ns, shift hold -0.681 ns, 129 antenna nets
   repair pass 1: core clock top 3.376 to 4.359 ns, partition registers 3.627 to 3.721 ns, target 4.359 ns, 55 balancing buffers short
   repair pass 2: setup -0.754 ns, hold -0.646 ns, shift hold -0.646 ns, 0 antenna nets
   repair pass 2: core clock top 3.586 to 4.395 ns, partition registers 4.264 to 4.359 ns, target 4.359 ns, 268 balancing buffers short
   repair pass 3: setup -1.001 ns, hold -0.269 ns, shift hold -0.269 ns, 0 antenna nets
   repair pass 3: core clock top 3.885 to 4.394 ns, partition registers 4.264 to 4.358 ns, target 4.359 ns, 606 balancing buffers short
   repair pass 4: setup -1.631 ns, hold -0.237 ns, shift hold -0.237 ns, 0 antenna nets
   repair pass 4: core clock top 4.045 to 4.433 ns, partition registers 4.269 to 4.364 ns, target 4.359 ns, 98 balancing buffers short
   repair pass 4: 6 slew, capacitance and fanout misses at the slow corner
   repair pass 5: setup -1.062 ns, hold 0.066 ns, shift hold 0.066 ns, 3 antenna nets
   repair pass 5: 17 slew, capacitance and fanout misses at the slow corner
   repair pass 6: setup -1.025 ns, hold 0.100 ns, shift hold 0.100 ns, 0 antenna nets
   repair pass 6: core clock top 4.011 to 4.440 ns, partition registers 4.270 to 4.364 ns, target 4.359 ns, 70 balancing buffers short
   repair pass 6: 14 slew, capacitance and fanout misses at the slow corner

No pass met EST-0104. The clock settled after three clock passes with the
nominal top spread at 0.43 ns, but setup got worse in each timing pass's
extraction than its repair had reckoned:

- Pass 5's extraction, worst path, -1.062 ns into
  ``u_bank3.read_data[0]``: pass 4's hold repair had put
  ``hold27203`` (``sg13g2_dlygate4sd3_1``) at the driver of a net whose one
  load stands 1,500 um away, and the extraction gave it 0.356 pF and
  2.31 ns. Hold had been needed on bank 3's SRAM data inputs, whose clock
  arrives 0.35 ns after the bank pipeline's at the fast corner.
- Pass 5's setup repair began at -0.357 ns, not -1.062 ns, and the
  repairs warned ``EST-0027 no estimated parasitics. Using wire load
  models``: a net that a repair makes or changes has no extracted
  parasitics and reads as a wire of no length.
- Pass 6's extraction, worst path, -1.025 ns into
  ``u_reg_block.reg_rdata[0]``: pass 5's repair had put in
  ``fanout28243`` (``sg13g2_buf_1``) for a fanout miss, and the extraction
  gave it 0.281 pF, 1.45 ns of slew and 1.15 ns of delay.

The cause is therefore the repairs' view of the nets that they change, not
the passes' sessions. Each pass now estimates every net from placement
after its clock edits and reads the extraction again over the estimate, so
that only changed nets keep a placement wire; the estimate cannot come
before the clock edits, since an edit outside a repair then stops the next
one (the fourth trial above).

Two short trials checked the change before a whole run took it. The first
ran pass 1 alone (clock edits, the estimate, the extraction read over it,
then the repairs) on the same routed database: no repair met EST-0104. The
second ran pass 4 on the trial's pass 4 database: its setup repair began
at -1.604 ns against that pass's extraction of -1.631 ns, and ended at
+0.170 ns. Neither trial went on to a later pass's extraction, so whether
the repairs now hold on the extraction is shown only by the whole run
(``signoff_run_2.rst``).
