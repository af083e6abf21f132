Phrae-DDM specification
=======================

Phrae-DDM computes delay-Doppler maps of GNSS reflections for a smallsat
instrument. It sits between the RF digitizer and the payload computer. Two
digitizer lanes bring 80 MS/s complex samples with 4-bit I and Q. A polyphase
filter bank splits them into eight 10 MHz channels, and four band partitions
(``ddm_band``) each take one channel. A partition records each coherent
interval into SRAM, replays it eight times through 48 complex correlators (two
Doppler bins of ``LAGS`` = 24 lags), squares and sums the coherent results, and
sends 384 map cells per interval to eight map banks at the top, where the maps
are summed over intervals. The
payload computer configures the chip and reads the maps over a 4-bit host link.

The chip is built in IHP SG13G2 with a 103 MHz core clock. Ports, registers
and packets are given in the interface manual. The arithmetic is given below
under "Signal processing".

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - First estimate
     - Placed instances (plan)
     - Memories
   * - chip
     - ``phrae_ddm``
     - 1
     - 15,000 of its own
     - 38,104 of its own
     - 8 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (map banks)
   * - band partition, hardened
     - ``ddm_band``
     - 4 (``u_band0`` to ``u_band3``)
     - 17,000
     - 28,883 at ``LAGS`` = 24
     - 2 x ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (sample buffers)

The first estimates were made before any RTL existed. The plan now takes the
placed counts, which the run records measure, and the ceilings of twice the
first estimates stay as they were.

``LAGS`` is the partition's only sizing parameter (24 to 48). It sets the lags
per pass and so the map width. Passes per interval are fixed at eight and
Doppler bins per pass at two, so a map has 16 bins. Each lag costs about 720
cells, 148 of them flops, and about 8,000 cells do not depend on ``LAGS``, so
the estimate of 17,000 would need about nine lags. ``LAGS`` is therefore 24,
the lowest accepted value, and the partition is placed with 28,883 instances
(``runs/band_sizing.rst``, ``runs/band_place_2.rst``), within its ceiling of
34,000.

The top was synthesized with 41,017 cells, 8,964 of them buffers, and placed
with 38,104 (``runs/chip_place_1.rst``). Sign-off holds the synthesized count
to 1.5 times the limits' setting of 30,000 cells, and the chip's run
(``runs/chip_signoff_2.rst``) read 41,187 against that 45,000.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``core_clk``
     - south pad
     - 9.708 ns (40 ns in shift)
     - 0.3 / 0.05 ns
     - all but the lane capture and the link ends
   * - ``adc_clk0``, ``adc_clk1``
     - west pads
     - 25 ns, both edges
     - 0.4 / 0.05 ns
     - lane capture and lane FIFO write side
   * - ``host_rx_clk``
     - east pad
     - 40 ns
     - 1.0 / 0.05 ns
     - link receiver, transmitter and their FIFO sides
   * - ``host_tx_clk``
     - generated, east pad
     - 40 ns
     - 1.0 / 0.05 ns
     - reference of the transmit data at the pins

All clocks are asynchronous to each other. The two lane clocks come from one
source with an unknown phase. ``host_tx_clk`` is the inverse of the internal
host clock, so the transmit data launched on the internal rising edge changes
at the falling edge of ``host_tx_clk`` and the host samples it half a cycle
later.

The two modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift``
(both at 1, ``core_clk`` at 40 ns). In ``test_mode`` the three clock muxes
replace the lane and host clocks with ``core_clk`` and every internal reset is
held inactive. No other mode is signed off.

Rates and sizes
---------------

Each lane carries 4 bits on both edges of 40 MHz, one sample per edge, so
80 MS/s per lane and 80 MS/s complex once paired. A lane word of two samples is
written into the lane FIFO every 25 ns. The core reads both FIFOs together, on
average 40/103 of its cycles, and each read gives two complex samples.

The filter bank is critically sampled: a block of eight complex samples gives
one sample of every channel, so a block arrives every 100 ns, or 10.3 core
cycles, and each channel runs at 10 MS/s. The filter bank needs eight cycles a
block for its eight branches, which leaves 2.3 cycles of slack a block. The
16-entry lane FIFOs absorb the pointer synchronizer delay (about three cycles
of each clock) and the filter bank's bursts.

A partition receives one 4-bit sample a block. A 64-bit buffer word holds 16
samples, so a 1 ms interval (10,000 samples) fills 625 of the 1,024 words.
Each interval is replayed in eight passes of one sample a cycle, which take
``8 N`` cycles of the ``10.3 N`` that the next interval takes to record. At
``N`` = 1,000 that leaves 2,300 cycles for the pipeline fill and the drain.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - wiped sample
     - ``|I C + Q S|`` with ``|I| <= 3``, ``|C| + |S| <= 3``
     - at most 9, 5 bits
   * - accumulator
     - 9 x 10,000
     - at most 90,000, 18 bits signed
   * - power
     - 2 x 90,000^2
     - below 2^34
   * - result
     - power shifted by ``SHIFT`` and saturated
     - 32 bits
   * - results a pass
     - 2 x ``LAGS``
     - 48
   * - drain a pass
     - 48 results at one every two cycles, plus the squarer pipeline
     - about 110 cycles, against a pass of at least 1,000
   * - bank address
     - band 2 + map 1 + bin 4 + ``l[5:3]`` 3
     - 10 bits, 1,024 words
   * - bank traffic
     - 4 x 384 results an interval over 8 banks
     - 1.9% of the cycles at 0.1 ms
   * - map readout
     - (1 + 384) words x 8 nibbles + 15, at 40 ns
     - 123.8 us a band, 495 us for four

Latencies
---------

A result reaches its bank in at most six core cycles without contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - partition output slot (``res_*`` from one of two slots, selected by flops)
   * - 1
     - receive register at the partition edge
   * - 2
     - request register at the bank, after the route across the chip
   * - 3
     - arbitration, read address latched into port A
   * - 4
     - read data latched into a register at the macro pins
   * - 5
     - address compare, forwarding, 32-bit saturating add, write latched into port B

The read data register sits at the bank pins because the macro's
clock-to-output is 7.48 ns at the slow corner. A read and a write of one address
in the same cycle return undefined data, and a read one cycle before the write
returns the old value, so the compare in cycle 5 covers the two writes still
in flight. In normal traffic one cell is updated once per interval, so the
forwarding cannot be reached from the pins. A bank-level testbench covers it.

Lane capture budget
-------------------

At the pads each lane's data is stable from 4.0 to 8.4 ns after each clock
edge, a window of 4.4 ns. Every bit is captured by the next edge of its own
lane clock at 12.5 ns, through a fixed data delay ``D`` from the pin to the
flop, with the clock delay ``C`` from the pin to the flop. The flop sees the
bit from ``4.0 + D`` to ``8.4 + D`` and samples at ``12.5 + C``. With 5% OCV and
the lane uncertainty this needs

.. code-block:: text

   slow, setup:  1.05 D - 0.95 C <= 12.5 - 4.0 - t_setup - 0.4
   fast, hold:   0.95 D - 1.05 C >= 4.1 + t_hold + 0.05

so ``D - C`` must lie near 4.2 ns at the fast corner and below about 8.1 ns at
the slow one, a ratio of at most about 1.9 with ideal flops and about 1.75 with
the kit's setup and hold times. The kit's cells are 2.2 to 2.5 times slower at
the slow corner than at the fast one, and the input pad's falling arc is 0.5
to 0.9 ns slower than its rising arc. No fixed ``D`` and ``C`` closes both
corners. A design balanced between the two misses each by about 0.5 ns before
the pad's arcs, and by about 1 ns with them. The capture is therefore built as
the balanced design and reported as a listed miss with its figures at both
corners: the eight flops of a lane, their delay chains and the lane clock
buffer form a fixed group beside the lane's pads, the data routes are matched,
and the falling-edge flops get extra delay for the pad's slower arc. Three
different designs were tried. The layout carries the third, whose chains take
most of their delay from pairs of ``sg13g2_inv_16``, the kit's cell with the
lowest ratio between the corners (1.96 at one fanout). A stage after the clock
tree builds it from the RTL's chains of delay cells, which the netlist keeps
up to that point.

Clock budgets
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``core_clk`` insertion, pad to any flop or SRAM, slow corner
     - at most 5.9 ns, planned near 4.5 ns with a long common trunk, of which the partition's own tree about 2 ns
   * - ``core_clk`` skew, chip-wide, flat
     - at most 0.8 ns: 0.3 ns in the top tree, 0.3 ns in a partition tree and 0.2 ns for OCV on the branches
   * - lane clock insertion
     - at most 3.5 ns
   * - per-lane skew of clock minus data over the eight capture flops
     - at most 0.4 ns at each corner
   * - placed timing before routing
     - within 5% of the period at the slow corner, with scan, clock gates, OCV and uncertainty

The OCV share follows from the insertion. At 4.5 ns with 3.0 ns common, 5% of
the 1.5 ns that is not shared on each side is 0.15 ns, which fits the 0.2 ns
allowed. At the 5.9 ns limit with only 0.4 ns common the same rule would take
0.55 ns. The layout has the short common trunk: the trunk that every sink
shares ends at its first buffer, about 0.55 ns from the pad, where the
partitions' branch and the top's regions part. With sinks near 4.2 ns the
derates then take about 0.4 ns, and the nominal arrivals must lie within
about 0.45 ns of each other, as the windows below set out.

Core clock arrival windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sink of ``core_clk`` at both levels belongs to one of the groups
below, and each group's arrivals at the slow corner, from the clock pad's
own pin, early with the 5% early derate and late with the late one, must lie
in its window. All windows lie inside one span of 0.8 ns, less the
pessimism of the trunk that every sink shares (the pad cell and the first
trunk buffer, about 0.06 ns), which no pair of sinks sees.

The chip's tree is balanced twice, to one target ``T`` each time. The clock
tree stage balances every branch on estimated wires to the latest nominal
arrival after the tree is built, counting a partition's registers at its
clock pin's arrival plus the partition's mean insertion as it stands in the
chip, 1.65 ns (the partition's own report gives 1.92 ns behind the
``sg13g2_buf_4`` that its constraints put on the clock port; in the chip the
``sg13g2_buf_16`` trunk drives the pin with a sharper edge). On the
extracted routes of the fifth routed chip (``runs/chip_route_7.rst``) that
balance did not hold: the partitions arrived about 0.5 ns early and top
branches spread from 0.4 ns early to 0.4 ns late against the estimate. The
repair stage therefore balances again on the arrivals of each pass's
extraction, in up to three passes that move only the clock, to a target
fixed at its first pass: the latest sink's arrival. A branch a step or more
before ``T`` gains ``sg13g2_buf_4`` in steps of 0.125 ns, so that every
sink's nominal arrival lies between ``T - 0.125`` ns and the latest sink
once the passes have settled. The buffers go below any net whose pins span
more than 400 um, since a new load pin on a long routed net has the whole
net routed again, which moved most sinks by about 0.19 ns on a trial; with
that rule a trial's fifth pass measured 0.710 ns of skew
(``runs/chip_eco_4.rst``). The whole run at 7de64ce, before that rule,
measured 0.785 ns (``runs/signoff_run_1.rst``), and the whole runs at a6376b4
and b01b4c3, with it, 0.751 and 0.707 ns (``runs/signoff_run_2.rst``,
``runs/signoff_run_3.rst``). The whole run at 55245eb measured 0.883 ns,
over the budget (``runs/signoff_run_4.rst``): a timing pass, which does
not balance, routed a hold buffer's net beside the 1.7 mm clock net into
bank 1's clock gate, and the coupling moved that bank's whole tree 0.19 ns
later (``runs/chip_eco_8.rst``). The whole run at 058b652 measured 0.754 ns
(``runs/signoff_run_5.rst``). Taking the clock stage's balancing buffers
out above late branches, to lower ``T``, was tried and is left off
(``runs/chip_eco_3.rst``); so is a buffer at the loads of long clock wires,
which made the latest branch later (``runs/chip_eco_4.rst``). On the sixth
routed chip (``runs/chip_route_8.rst``) two clock passes left the groups
between 3.54 and 4.41 ns with OCV, 0.815 ns less the common pessimism,
with bank 3's pipeline 0.3 ns early; the stage now allows three. ``T`` lies
near 4.2 ns from the pad's own pin. The derates widen each window by 5% of
the arrival on each side, less the common part.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Nominal arrival
     - Window, slow, with OCV, at ``T`` = 4.2 ns
   * - partition registers
     - mean between ``T - 0.125`` and ``T + 0.06``, spread 0.18 ns around it
     - 3.79 to 4.57 ns
   * - partition SRAM clock pins
     - within a step of the partition registers' mean; no lead
     - 3.79 to 4.57 ns
   * - map bank clock pins
     - ``T - 0.125`` to ``T + 0.06``, no lead
     - 3.87 to 4.47 ns
   * - bank pipelines, front end, link core side, receive, readout and control
     - ``T - 0.125`` to ``T + 0.06``
     - 3.87 to 4.47 ns

The span from 3.79 to 4.57 ns is 0.78 ns, or 0.72 ns less the common
pessimism. No path needs an SRAM clock to lead its registers. In the
partition, the SRAM read data has the whole cycle, so the partition's tree
delays each SRAM pin to its registers' mean. The map banks' read data
reaches ``stored_read_data`` 7.88 ns after the clock at the slow corner,
which fits the 9.708 ns cycle when the SRAM's clock does not trail the
register's: on the fifth routed chip bank 0's SRAM pins trailed it by about
0.7 ns and missed setup by 0.118 ns, and the balancing on the extraction puts
both in one window. The clock report (``scripts/clock_report.tcl``) measures
each group's early and late arrival on the final extracted routes, writes
every sink's arrivals, and gives the chip-wide skew as the latest late
arrival less the earliest early one, less the common pessimism.

Host link timing
----------------

Request data is valid from 2 to 18 ns after the rising edge of
``host_rx_clk`` at the pins and is sampled on the next rising edge inside the
chip. Transmit data is launched on the internal rising edge and must be valid
at the pins 16 ns before and 2 ns after the rising edge of ``host_tx_clk``.
Since that edge comes half a cycle, 20 ns, after the launch, the output path
may take up to 4 ns more than the forwarded clock's path.

Static IR drop
--------------

The limit of 3% per rail is shared: 1.5% inside a partition and 1.5% from the
pads to the partition's pins, since the two drops add.

Resets
------

Each clock input has its own reset pin. The interface manual, section "Resets
and clock start", gives what each reset does and how each FIFO is flushed.
Partitions take the top's synchronized core reset and synchronize it again.

Scan and clock gating
---------------------

Every flop is a scan flop. The partition has two chains and the top two, and
the chip brings the ten out on the south pads. Chains are stitched after
placement by location. Top chains that cross between clock trees get a lockup
latch (``sg13g2_dllrq_1``) at each crossing. The kit has no falling-edge flop,
so a lane's falling-edge capture flops run on an inverted clock and are placed
in their chain so that no bit is lost during unload. No chain ends on the first
stage of a synchronizer.

Each of the top's two chains starts with one lane's four falling-edge flops,
right behind its scan input. A falling-edge flop that follows a rising-edge
flop would take that flop's new bit in the same cycle and lose the old one,
and a lockup latch in front of it opens on the same edge, so it does not help.
The rest of each chain is ordered by location, with a lockup latch on the
launching flop's clock wherever the clock group changes: core clock, each lane
clock, and the link's receive clock. The chip's chains are:

.. list-table::
   :header-rows: 1

   * - Scan pins
     - Chain
   * - ``scan_in[2b]``, ``scan_in[2b+1]`` to ``scan_out[2b]``, ``scan_out[2b+1]``
     - the two chains of partition ``u_band<b>``, b = 0 to 3
   * - ``scan_in[8]`` to ``scan_out[8]``
     - lane 0's falling-edge flops, then the top's flops by location
   * - ``scan_in[9]`` to ``scan_out[9]``
     - lane 1's falling-edge flops, then the top's flops by location

The core clock runs from its south pad through a trunk of ``sg13g2_buf_16``,
one every 1,100 um, into the south channel, up the partition channel nearest
the pad, and along the south and north channels to a hub in each of ten
regions (four columns in each channel and the west and east strips). Each
partition's clock pin has a chain of its own. A clock gate whose loads lie in
groups more than 400 um apart, as a bank's gate does for the bank's
registers beside the readout, gets a copy with the same clock, enable and
test enable at each further group, fed from the trunk region where the copy
stands; the tree builder would otherwise build one tree across both places.
The tree builder works only
below the hubs, the clock gates and the test clock muxes. Clock nets are
estimated and routed on Metal4 and Metal5, because a tree balanced on one wire
and routed on another is not balanced: the first routed chip, estimated with
the kit's default clock wire and routed on Metal2 to Metal5, spread its sinks
by 2.8 ns. A builder buffer whose flops lie together but far from it, which
happens where its branch point falls on a map bank, is moved to its flops.
The drivers of the listed nets are held in place while the tree builder runs,
since it otherwise copies a clock gate whose flops lie far apart and leaves
the copy's flops without a tree. The tree's cells are then legalized, and
each clock gate and test clock mux is moved to the first buffers of its own
tree, so that the weak gate drives a short wire and the trunk's buffers drive
the long one. A gate whose first buffer stands in a partition channel goes
to the channel's nearer end with that buffer, since only repeaters may stand
in a channel. A tree buffer whose loads see more than 0.2 ns of slew at the
slow corner is sized up, for the 150 ps clock slew bar at the typical
corner. Liberty's fanout limit of 8 holds in the
tree too: a net that the tree builder leaves with more loads is split into
groups of eight, each behind an ``sg13g2_buf_8``.

Every sink is then balanced to the latest one, a partition's registers or a
top sink, at most 5.6 ns after the pad, which leaves the 5% late derate within
the 5.9 ns limit. A partition's clock pin carries its own tree's insertion in
its timing view, and a map bank's two clock pins are balanced apart. A branch
that arrives a step early gets ``sg13g2_buf_4`` cells beside its input pin, at
most six a pass, and the target stays fixed over the passes.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on their
test pin. They gate the shadow registers, the correlators between passes, the
filter bank while it has nothing to do, and each bank pipeline while idle. The
filter bank's gate opens while the lane FIFO pair holds data or a block is in
progress.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 3:2 rectangle standing upright. One sample SRAM lies along
the north edge in R0 and the other along the south edge in MX, so both pin rows
face the logic band between them. The correlator array fills that band, with
the lag line and the two wiped-sample outputs along its axis and replicated
sample registers at each group of eight correlators. The sample writer and the
replay reader sit at the SRAM pins. Samples and configuration enter on the
north edge, and results, clock, reset and scan leave on the south, both in the
strip beside an SRAM. Signals route on Metal1 to Metal5. The grid is on Metal5
and TopMetal1, with Metal5 straps crossing the SRAMs' Metal4 supply pins.

Utilization is the standard-cell area over the core area less the SRAM
footprints, 52% at the final design. The floorplan stage takes the cell area
of the scan netlist, multiplies it by the growth still to come, and picks the
3:2 outline, in steps of 3.36 by 5.04 um, whose utilization comes nearest 52%.
From the scan netlist (513,713 um2) to the final database of the first routed
partition (627,400 um2) the cells grew by 22.1%: 5.4% in repair at
placement and 15.5% in the clock tree and hold buffers after it
(``runs/band_signoff_1.rst``). With that growth the outline is 1088.64 by
1632.96 um, 1,777,706 um2.

Chip
~~~~

The pad ring has the lanes on the west, the link on the east, and scan, clock
and the core reset on the south. The north side carries supplies only, and
every side has two core supply pairs and one I/O supply pair. The four
partitions stand in one row, band 0 in the west, separated by 40 um channels.
Four map banks lie in a row north of them in R0 and four south of them in MX,
so each bank's pins face the partitions across a channel that holds the bank
pipelines and arbiters. The lane capture, FIFOs and filter bank lie in a strip
along the west pads, and the link and register block along the east pads. The
core clock rises from the south pad into a trunk along the channels, with a
chain to each partition's clock pin and hubs for the bank rows. The chip routes
up to TopMetal2, and its grid is on TopMetal1 and TopMetal2, with a Metal5
macro grid over both bank rows to reach the banks' Metal4 supply pins.

Verification
------------

The bit-exact model in ``model/`` generates the testbench's stimulus and
expected maps into ``tests/cases/``. The self-checking testbench drives the
chip from its pins: both lanes, the host link and the resets. It compares every
map cell that it reads with the model. The partitions are tested where they
stand, through the chip's testbench. A bank-level testbench covers the
forwarding of the read-modify-write pipeline and the arbiters' round-robin
order. What the pins cannot reach is tested in unit benches: a partition
testbench with the top's receive register covers the 32-bit result saturation,
the drain stall and the skid buffer, and a counter testbench takes
``LANE_DROPS`` and the ramp counters to their limit of 65,535.

The throughput figure is ``map_cycles``, the largest over bands and intervals
of the cycles from an interval's first accumulate to the last accumulate of its
eighth pass, both counted. Eight passes of one sample a cycle take exactly
8,000 cycles at 0.1 ms, so every bubble shows. The drain of the last pass is
reported beside it.

.. include:: spec_dsp.rst
