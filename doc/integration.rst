Phrae-DDM integration notes
===========================

Phrae-DDM is one chip, ``phrae_ddm``, in IHP SG13G2. It holds four copies of
the hardened band partition ``ddm_band``, eight map banks and the lane, link
and control logic inside a ring of 71 pads. The ports, registers and packets
are given in the interface manual, and the timing budgets in the
specification. The chip has not passed sign-off, and its open items stand
under "Known misses" below.

Pad ring
--------

The die is 5,689 um by 3,312 um, 18,841,968 um2 (``runs/signoff_run_6.rst``,
the sixth whole run, which the chip ECO keeps). The pad rows
stand 140 um inside the die edge, behind the 70 um seal ring and the 70 um
bond pads. Every pad cell has a ``bondpad_70x70`` outside it, the four corners
take ``sg13g2_Corner`` and the gaps are closed with ``sg13g2_Filler*`` cells.
The signal sides keep a pitch of 100 um, centred on the side, so that each
lane's pads stay close to its capture group. The north side carries supplies
only, spread over its length.

Pads are listed in order along each side, from south to north on the west
and east sides and from west to east on the south and north sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Signal
     - Supply
   * - west
     - VDD, VSS, ``adc_rst0_n``, ``adc_data0[0]``, ``adc_data0[1]``,
       ``adc_clk0``, ``adc_data0[2]``, ``adc_data0[3]``, IOVDD, IOVSS,
       ``adc_data1[0]``, ``adc_data1[1]``, ``adc_clk1``, ``adc_data1[2]``,
       ``adc_data1[3]``, ``adc_rst1_n``, VDD, VSS
     - 12
     - 6
   * - east
     - VDD, VSS, ``host_rst_n``, ``host_rx_data[0]``, ``host_rx_data[1]``,
       ``host_rx_clk``, ``host_rx_data[2]``, ``host_rx_data[3]``, IOVDD,
       IOVSS, ``host_tx_data[0]``, ``host_tx_data[1]``, ``host_tx_clk``,
       ``host_tx_data[2]``, ``host_tx_data[3]``, VDD, VSS
     - 11
     - 6
   * - south
     - VDD, VSS, ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``,
       ``scan_out[1]``, ``scan_in[2]``, ``scan_in[3]``, ``scan_out[2]``,
       ``scan_out[3]``, IOVDD, ``scan_en``, ``test_mode``, ``core_clk``,
       ``core_rst_n``, IOVSS, ``scan_in[4]``, ``scan_in[5]``, ``scan_out[4]``,
       ``scan_out[5]``, ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]``,
       ``scan_out[7]``, ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``,
       ``scan_out[9]``, VDD, VSS
     - 24
     - 6
   * - north
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS
     - 0
     - 6

Each pad is an instance of the kit's I/O library named after its side and
port (``u_pad_west_adc_clk0``, ``u_pad_north_vdd1``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Count
   * - ``sg13g2_IOPadIn``
     - every input
     - 32
   * - ``sg13g2_IOPadOut16mA``
     - ``host_tx_clk``, ``host_tx_data[3:0]``, ``scan_out[9:0]``
     - 15
   * - ``sg13g2_IOPadVdd``
     - core supply
     - 8
   * - ``sg13g2_IOPadVss``
     - core ground
     - 8
   * - ``sg13g2_IOPadIOVdd``
     - pad ring supply
     - 4
   * - ``sg13g2_IOPadIOVss``
     - pad ring ground
     - 4

Supplies
--------

Every side has two core supply pairs and one pad ring pair, so the chip has 24
supply pads. The core grid is on TopMetal1 and TopMetal2 and reaches each
partition's VDD and VSS pins on TopMetal1. The voltages are those of the
kit's views at the three corners that the chip is signed off at.

.. list-table::
   :header-rows: 1

   * - Supply
     - Feeds
     - Slow / typical / fast
     - Pads
   * - VDD
     - core logic, map banks, partitions
     - 1.08 / 1.20 / 1.32 V
     - 8, two a side
   * - VSS
     - core ground
     - 0 V
     - 8, two a side
   * - IOVDD
     - pad ring
     - 3.0 / 3.3 / 3.6 V
     - 4, one a side
   * - IOVSS
     - pad ring ground
     - 0 V
     - 4, one a side

Clocks
------

All clocks are asynchronous to each other. Every path between two of them
passes a two-flop synchronizer or a Gray-coded FIFO pointer and is bounded by
``set_max_delay 9.708 -ignore_clock_latency`` with no hold check. The reset
pins carry the same bound. Both modes take 5% early and late derates, an
``sg13g2_buf_4`` as the driver of every input and 5 pF on every output.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (setup / hold)
     - Pin constraint
   * - ``core_clk``
     - south pad ``core_clk``
     - 9.708 ns in ``func``, 40 ns in ``shift``
     - 0.3 / 0.05 ns
     - none in ``func``; the scan pins in ``shift`` (see below)
   * - ``adc_clk0``, ``adc_clk1``
     - west pads
     - 25 ns, data on both edges
     - 0.4 / 0.05 ns
     - ``adc_dataN`` changes from 4.1 ns before to 4.0 ns after each edge
   * - ``host_rx_clk``
     - east pad
     - 40 ns
     - 1.0 / 0.05 ns
     - ``host_rx_data`` valid from 2 to 18 ns after the rising edge
   * - ``host_tx_clk``
     - generated on the ``host_tx_clk`` output, the internal host clock
       inverted
     - 40 ns
     - 1.0 / 0.05 ns
     - ``host_tx_data`` valid from 16 ns before to 2 ns after its rising edge

The constraints are ``constraints/phrae_ddm/func.sdc`` and
``constraints/phrae_ddm/shift.sdc``. In test mode the three clock muxes
(``u_lane0_clock_mux``, ``u_lane1_clock_mux``, ``u_host_clock_mux``) replace
the lane and host clocks with ``core_clk``, so ``shift`` defines
``core_clk`` alone. The partition is clocked by the top's ``core_clk`` tree
only.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer on the clock of each domain that it resets. A pulse must last at
least four cycles of the slowest clock that it resets, and the clock must run
while its reset is released. The interface manual, section "Resets and clock
start", sets no order between the four pins and gives the flush of each FIFO
and what the running side sees.

.. list-table::
   :header-rows: 1

   * - Pin
     - Released through
     - Resets alone
     - Flushes
   * - ``core_rst_n``
     - ``u_core_reset`` on ``core_clk``, then again in each partition's
       ``u_reset_sync``, so the partitions leave reset two core cycles after
       the top. Each lane's ``u_drop_reset_sync`` on the lane clock clears the
       drop count.
     - all core logic, the partitions, the bank pipelines and every register
     - both lane FIFOs, the request and the response FIFO
   * - ``adc_rst0_n``
     - ``u_front.u_lane0.u_reset_sync`` on ``adc_clk0``
     - lane 0 capture
     - both lane FIFOs
   * - ``adc_rst1_n``
     - ``u_front.u_lane1.u_reset_sync`` on ``adc_clk1``
     - lane 1 capture
     - both lane FIFOs
   * - ``host_rst_n``
     - ``u_link.u_host_reset`` on the host clock
     - link receiver and transmitter
     - the request and the response FIFO

No reset clears the map banks. Requests that arrive while the core is in
reset are dropped whole and counted in ``LINK_ERRORS.dropped``, so the host
must wait for both ``core_rst_n`` and ``host_rst_n`` to be released before it
sends.

Test mode and scan
------------------

``test_mode`` is static. At 1 it selects ``core_clk`` for every clock, holds
every internal reset inactive and lets the scan outputs through, which are
held at 0 otherwise. ``scan_en`` at 1 makes every scan flop take its scan
input and opens every clock gate. The signed-off test mode is ``shift``, with
both pins at 1 and ``core_clk`` at 40 ns (25 MHz). Capture with ``scan_en``
at 0 in test mode is not a signed-off mode.

Every flop is a scan flop. There are ten chains. Chain lengths are counted in
the chain list of the database of ``runs/signoff_run_1.rst`` and, for the
partition, in the scan stage log of the partition of the same run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan pins
     - Contents
     - Flops
     - Lockup latches
   * - 0 to 7
     - ``scan_in[2b]``, ``scan_in[2b+1]`` to ``scan_out[2b]``,
       ``scan_out[2b+1]``
     - the two chains of partition ``u_band<b>``, b = 0 to 3
     - 2,538 and 2,537
     - 0
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - lane 0's four falling-edge flops, then the top by location
     - 3,538
     - 1
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - lane 1's four falling-edge flops, then the top by location
     - 3,539
     - 2

The lockup latches (``sg13g2_dllrq_1``, named ``scan_lockup_*``) stand where
a top chain changes clock group, on the launching flop's clock. They add no
shift cycle, so a full load takes 3,539 cycles, 141.6 us at 40 ns.

The tester changes ``scan_in`` and ``scan_en`` only within 10 ns after a
rising edge of ``core_clk``. ``scan_out`` is valid from 10 ns before the next
rising edge up to that edge, so the tester strobes in the last quarter of the
period. The tester holds ``adc_data*`` and
``host_rx_data`` steady while the chains shift. ``host_tx_clk`` and
``host_tx_data`` toggle with the shifted data and are not read. The scan
shift simulation (``make scan-shift-chip``) returned every pattern on all ten
chains of the database of ``runs/signoff_run_5.rst``.

Lane data window
----------------

The lane report (``make phrae_ddm-lane-report``, in
``build/phrae_ddm/timing/lane_report.rst``, and in the hand-off) gives, for
each lane, the data window at the pads that the capture needs: the
digitizer's 4.4 ns less the lane's worst setup and hold slack. On the final
extraction of the chip ECO of release 1.1 (``runs/chip_eco_final_2.rst``):

.. list-table::
   :header-rows: 1

   * - Lane
     - Slow corner
     - Fast corner
     - Across both corners
   * - 0
     - 2.459 ns (setup -0.924 ns, hold +2.865 ns)
     - 1.377 ns (setup +3.483 ns, hold -0.461 ns)
     - 5.785 ns
   * - 1
     - 2.310 ns (setup -0.702 ns, hold +2.792 ns)
     - 1.282 ns (setup +3.565 ns, hold -0.447 ns)
     - 5.549 ns

Each corner alone fits in the 4.4 ns that the digitizer keeps stable, but no
one chip meets both: the window that the capture needs over process and
temperature is 5.5 to 5.8 ns: lane 0 needs its data stable 0.924 ns before
the digitizer's window starts and 0.461 ns after it ends, lane 1 0.702 and
0.447 ns. With the digitizer as specified the capture misses (design review
R1). Per-lane skew is 0.368 and 0.173 ns at slow and 0.183 and 0.098 ns at
fast, within 0.4 ns.

Host link
---------

The host may have at most two requests unanswered, counted from the first
nibble that it sends to the last nibble of the response that it receives.
The request FIFO holds 64 nibbles, and within that rule no request is
dropped. A packet that arrives without room for a longest request is dropped
whole and counted in ``LINK_ERRORS.dropped``. After a host reset the host
counts only the requests that it sends after the release, and a request sent
before the reset may still be answered. The interface manual, section
"Requests", gives the rule with the packet formats.

Power and IR drop
-----------------

Power is taken from the final netlist with its parasitics, on the activity of
the bench run ``workload`` in ``func`` at the typical corner. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - chip power at the workload
     - 126.2 mW, the four partitions counted at 23.34 mW each from their own
       run
     - none
     - ``runs/signoff_run_5.rst``
   * - partition power, each
     - 23.3 mW
     - none
     - ``runs/signoff_run_5.rst``
   * - static IR drop, partition
     - 0.099% on VDD, 0.072% on VSS
     - 1.5% a rail
     - ``runs/signoff_run_5.rst``
   * - static IR drop, top
     - 1.007% on VDD, 0.883% on VSS
     - 1.5% a rail
     - ``runs/signoff_run_5.rst``
   * - static IR drop, both levels added
     - 1.106% on VDD, 0.955% on VSS
     - 3% a rail
     - ``make ir-sum`` in ``runs/signoff_run_5.rst``

The top's drop is taken with ideal supplies at the VDD and VSS pads and
leaves out the pads' own current. IOVDD and IOVSS feed no logic cell and are
not analysed.

Hand-off views
--------------

``make handoff`` writes the 21 views below into ``build/handoff/``, and
``make signoff`` builds them after both final databases and GDS and after
the chip's timing scripts, so that the lane report comes from the same run.
``make handoff`` alone writes the lane report first when it is older than
the final netlists. The folder is never committed, and each run first
removes the views of the last. Each file's size, digest and source path are
listed in ``build/handoff/manifest.tsv``.

Release 1.1 is handed off from its ECOs: ``make phrae_ddm-eco-signoff``
writes the same 21 views into ``build/phrae_ddm_eco/handoff/``, with the
same table of sources, from the partition ECO's final database, views and
GDS (``build/ddm_band_eco``) and the chip ECO's (``build/phrae_ddm_eco``),
after the lane report of that layout (``runs/chip_eco_final_2.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source stage
     - Corner
   * - partition GDS
     - ``ddm_band.gds``
     - the partition flow's GDS stream of its final database
       (``6_final.gds``)
     - none
   * - chip GDS
     - ``phrae_ddm.gds``
     - the chip's merged GDS with partitions, map banks, pad ring and seal
       ring, after fill (``build/phrae_ddm/6_final.gds``)
     - none
   * - partition LEF
     - ``ddm_band.lef``
     - views stage of the partition, in its slow session
     - none
   * - partition Liberty
     - ``ddm_band_slow.lib``, ``ddm_band_typ.lib``, ``ddm_band_fast.lib``
     - views stage of the partition, one session a corner, on the final
       database with that corner's SPEF
     - slow, typical, fast
   * - netlists
     - ``ddm_band.v``, ``phrae_ddm.v``
     - written from each level's final database (``6_final.odb``), without
       supply pins
     - none
   * - netlists with supplies
     - ``ddm_band_pg.v``, ``phrae_ddm_pg.v``
     - written from each level's final database with
       ``write_verilog -include_pwr_gnd``
     - none
   * - parasitics
     - ``ddm_band_<corner>.spef``, ``phrae_ddm_<corner>.spef``
     - extraction in each level's final stage (``6_final_<corner>.spef``)
     - slow, typical, fast
   * - constraints
     - ``ddm_band_func.sdc``, ``ddm_band_shift.sdc``, ``phrae_ddm_func.sdc``,
       ``phrae_ddm_shift.sdc``
     - the constraints that sign-off reads for each mode, read on the final
       database and written back by the timer
     - all three
   * - lane report
     - ``lane_report.rst``
     - the lane report of the chip's timing scripts
       (``build/phrae_ddm/timing/lane_report.rst``), from the final netlists
       and extracted parasitics of both levels
     - slow, fast

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
     - Parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - nominal capacitance times 1.12
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``, the kit's nearest
     - nominal capacitance times 0.88

The three SPEF files of a level come from one extraction with the kit's
nominal rules and differ only in their ``*C_UNIT`` line. Both netlists of a
level leave out fill, pad ring fillers, corners and bond pads. The plain
netlist also leaves out the supply pads, which have no signal pin, so that it
matches the SPEF instance for instance. Antenna diodes stay in both, because
the SPEF names their pins. The chip's netlists hold each partition as a
``ddm_band`` instance, to be read with the partition's own views.

Each SDC is read on the final database with its clock trees built, as
sign-off reads it, but with the three corners and their SPEF loaded in one
session, and written back with ``write_sdc``. It stands alone, with no
``source`` line and no computed value, and its clocks are propagated. The
partition's port delays count from the clock pin of the register nearest the
mean clock arrival at all three corners, which the file names as
``-reference_pin``. Sign-off picks that register at each corner on its own,
so its choice can differ. Loads are in the kit's unit, pF.

``make handoff`` fails when any view is missing, empty or not of its kind
(GDS header, ``MACRO ddm_band``, ``cell ("ddm_band")``, SPEF header, the
module with ``VDD`` and ``VSS``, a ``create_clock`` and no ``source``, the
lane capture tables and data window from extracted parasitics). The lane
report is handed over as written even when its capture slack misses, and a
report that was not written fails the hand-off. Each
level's plain netlist, slow SPEF and both SDC are then read back together in a
fresh OpenSTA session with only the kit's slow views, and any warning fails
the target.

Known misses
------------

Release 1.1 is the sixth whole run (``runs/signoff_run_6.rst``, commit
611185d), its chip repaired again from its routed database by the committed
repair stage, with an ECO on each level: the partition's
(``runs/band_eco_1.rst``, SIGNOFF PASS) and the chip's, which carries it
(``runs/chip_eco_final_2.rst``, SIGNOFF OPEN). The hand-off views come from
that layout. The chip's one open item is the lane capture, which stands in
``signoff/pending``, under ``flat_timing_lane_capture`` and
``lane_report_capture`` for the project's own checks. Any other miss of
flat timing or of the lane report fails its target, as the sixth whole
run's core clock miss and lane 0's skew did before the ECO.

A clean checkout no longer builds release 1.1's layout: since a52f78f the
chip's floorplan stage packs the lane capture groups in an order of cell
names, where it had followed memory addresses, and one commit builds one
chip. That chip, the eighth whole run (``runs/signoff_run_8.rst``), misses
before its ECOs on rows of its own, under its names (``ddm_band``,
``phrae_ddm``, and ``phrae_ddm/`` for the project's own checks): one drc
marker (M2.b, a 5 nm Metal2 jog on net ``_12503_``, which the chip ECO
keeps and no rule mends yet), the partition's drain path at -0.026 ns, the
clock slew at typical on 4 filter
bank flop clock pins at 313.92 ps, lane 0's skew at 0.427 ns at slow, and
in flat timing the partitions' drain path. After its ECOs the partition
signs off (SIGNOFF PASS), and the chip's own checks, clock slew (108.46
ps) and slack meet every target but the lane capture; the chip ECO's whole
sign-off has not run. These rows do not stand for the ECOs' sign-offs,
which are named ``ddm_band-eco`` and ``phrae_ddm-eco``.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Limit
     - Run
   * - lane capture slack (design review R1)
     - setup -0.924 and -0.702 ns at slow, hold -0.461 and -0.447 ns at fast
       for lanes 0 and 1 (lane report); a data window of 5.785 and 5.549 ns
       is needed
     - no violation; 4.4 ns window
     - ``runs/chip_eco_final_2.rst``

The chip-wide core clock skew passes at 0.779 ns against 0.8 ns. It failed
on the fourth whole run at 0.883 ns, when a net that the repair stage
routed beside the 1.7 mm clock net into bank 1's clock gate moved that
bank's tree 0.19 ns later (``runs/chip_eco_8.rst``). The repair stage
lists such nets in its log for each pass and does not repair them.
