Phrae-DDM interface
===================

This manual gives what is seen at the ports and registers of the chip
(``phrae_ddm``) and of the band partition (``ddm_band``). The arithmetic that
turns samples into map cells is defined in the specification, section
"Signal processing", and the bit-exact model in ``model/`` follows it.

Chip ports
----------

Every signal port passes through an ``sg13g2_IOPad*`` cell. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``adc_clk0``, ``adc_clk1``
     - in
     - west
     - own
     - lane clock, 40 MHz, both edges carry data
   * - ``adc_data0[3:0]``, ``adc_data1[3:0]``
     - in
     - west
     - ``adc_clkN``, DDR
     - one 4-bit two's complement sample per edge; lane 0 carries I, lane 1 carries Q
   * - ``adc_rst0_n``, ``adc_rst1_n``
     - in
     - west
     - async
     - lane reset, active low
   * - ``host_rx_clk``
     - in
     - east
     - own
     - host link receive clock, 25 MHz
   * - ``host_rx_data[3:0]``
     - in
     - east
     - ``host_rx_clk``, SDR
     - request nibbles, sampled on the rising edge
   * - ``host_tx_clk``
     - out
     - east
     - generated
     - forwarded transmit clock, the inverse of the internal host clock
   * - ``host_tx_data[3:0]``
     - out
     - east
     - ``host_tx_clk``
     - response nibbles; they change on the falling edge of ``host_tx_clk`` and are sampled by the host on its rising edge
   * - ``host_rst_n``
     - in
     - east
     - async
     - host link reset, active low
   * - ``core_clk``
     - in
     - south
     - own
     - core clock, 103 MHz (25 MHz in scan shift)
   * - ``core_rst_n``
     - in
     - south
     - async
     - core reset, active low
   * - ``scan_en``
     - in
     - south
     - ``core_clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - south
     - static
     - selects ``core_clk`` for every clock and holds every internal reset inactive
   * - ``scan_in[9:0]``
     - in
     - south
     - ``core_clk``
     - scan chain inputs; chains 0 to 7 are two per partition (band ``b`` has chains ``2b`` and ``2b+1``), chains 8 and 9 are the top's
   * - ``scan_out[9:0]``
     - out
     - south
     - ``core_clk``
     - scan chain outputs, held at 0 while ``test_mode`` is 0

Resets and clock start
----------------------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in each domain that it resets. A reset pulse must last at least
four cycles of the slowest clock that it resets, and every clock must run while
its reset is released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Also flushes
   * - ``core_rst_n``
     - all core logic, the four partitions, the bank pipelines and every register
     - both lane FIFOs, the request FIFO and the response FIFO
   * - ``adc_rst0_n``
     - lane 0 capture
     - both lane FIFOs
   * - ``adc_rst1_n``
     - lane 1 capture
     - both lane FIFOs
   * - ``host_rst_n``
     - link receiver and transmitter
     - the request FIFO and the response FIFO

The bank contents are not cleared by any reset. A summation started after a
reset writes every cell of its map in its first interval.

A FIFO flush is seen by the side that keeps running as follows. The foreign
reset is synchronized into the running domain on both its edges. While the
synchronized copy is asserted the running side accepts no transfer, clears its
own pointers synchronously, and reads the FIFO as empty (read side) or full
(write side). The side in reset clears its own pointers only after a delay of
at least the running side's synchronizer latency, counted in its own clock, so
the running side never sees a cleared pointer while it still reads or writes.

Lane side. A lane that is flushed while ``CTRL.lane_en`` is 1 stops writing.
Writing restarts on both lanes together, from the core's start signal, once
every reset involved has been released. Lane words that arrive while a lane is
not writing are dropped and counted in ``LANE_DROPS``. Any flush of the lane
FIFOs sets ``STATUS.slip_lost``, which asks the host to search for the slip
again, and stops any summation in progress as described under "Summation
control".

Link side. A host reset while a request is being received drops that request.
The core's request decoder discards FIFO entries up to the next entry that
carries the first flag. A core reset while a response is being sent makes the
transmitter finish that response: it sends zero nibbles up to the length given
in its header and then the bitwise inverse of the correct CRC, so the host sees
a well-framed packet that fails its CRC check. A cut inside the header sends
the rest of the header as zeros, and the packet is framed by the length as
sent.

A host reset stops the transmitter at once. ``host_tx_data`` is 0x0 from the
assertion of ``host_rst_n``, a response on the link is cut short, and the rest
of it is never sent. The core keeps running through a host reset. Requests
still in the request FIFO are discarded and get no response, but a request
that the decoder has taken whole before the flush reaches the core is carried
out. A write takes effect, a read is made, and a map readout runs to its end
and clears ``unread`` although the map is not sent.

The response to a request that the core has taken is dropped if the core
begins it before the flush has ended there, which is one synchronizer delay
(see "Response latency") after the release of ``host_rst_n``. A response that
the core begins later is sent whole, with a good CRC, after the reset and ahead
of the responses to later requests. The core begins the response to a read or
write of n words 6n + 4 core cycles after the decoder takes the request's last
nibble. The decoder takes it 4 host cycles and 2 to 3 core cycles after that
nibble is taken at the pins, one core cycle more if the synchronizer resolves
late. A reset of the minimum length therefore drops the response to a taken
request of one or two words, while that of three or four words can be sent
after the reset. A request that waits behind a map reply is taken once the
reply's header has been written, and its response begins only after the rest
of the map has been read and dropped. That takes at least 9 core cycles a
word, 3,465 core cycles (841 host cycles) for a whole map of 385 words at
``LAGS`` = 24. After a shorter host reset the host must be ready for the
response to a request that it sent before the reset, and can tell it by its
opcode and address.

No port accepts a transfer while the logic behind it is in reset. Requests that
arrive while the core is in reset, or before the request FIFO has finished its
flush, are dropped whole and counted in ``LINK_ERRORS.dropped``.

Lane capture
------------

Each lane edge presents one sample. Rising edges are numbered from ``r_0``.
Sample ``s(2j)`` is presented around the rising edge ``r_j`` and ``s(2j+1)``
around the following falling edge ``f_j``. Every sample is captured by the
next edge of its lane clock: ``s(2j)`` at ``f_j`` and ``s(2j+1)`` at
``r_{j+1}``. At ``r_{j+1}`` the two samples are
joined into one word ``{s(2j), s(2j+1)}``, the first sample in bits [7:4].

Writing into the lane FIFO is enabled by the lane's two-flop synchronized copy
of the core's start signal. If the lane clock is stopped while the start
signal is already high and then started, with ``r_0`` its first rising edge,
the first word written is ``{s(0), s(1)}``. The start signal reaches the write
side at ``r_1``, and the word formed at ``r_1`` is written at ``r_2``. The
testbench relies on this to align its stimulus with the model.

Core side. The core reads the two lane FIFOs together when both hold a word. A
read gives two lane samples per lane, first sample first. The paired stream
``x(n)`` has ``x(n).i`` from lane 0 and ``x(n).q`` from lane 1 after the slip
stage, and ``n`` counts from 0 at the first word read after the start.

Slip and ramp check
-------------------

The slip stage delays lane ``k`` by ``SLIP.lane_k`` samples (0 to 3):
``y_k(n) = a_k(n - SLIP.lane_k)``, where ``a_k`` is the lane's own stream and
samples before ``n = 0`` are 0. A change of ``SLIP`` takes effect at the next
lane start and is meant for use while ``CTRL.run`` is 0.

While ``CTRL.ramp_check`` is 1, three counters run on the slipped streams:
``LANE0_ERRORS`` and ``LANE1_ERRORS`` count samples whose 4-bit value is not the
previous value plus one (modulo 16), and ``PAIR_ERRORS`` counts pairs in which
the two lanes differ. The digitizer's test ramp drives the same ramp on both
lanes, so the slip pair that brings ``PAIR_ERRORS`` to zero aligns I with Q.
The per-lane counters show broken capture, and cannot show the slip. The
counters saturate at 65,535 and are cleared by writing 1 to
``CTRL.clear_counts``.

Host link
---------

The link is four bits wide each way, one nibble per clock. The idle value is
0x0. A packet is the start code, a header, a payload and a CRC:

.. list-table::
   :header-rows: 1

   * - Field
     - Nibbles
     - Content
   * - start code
     - 2
     - 0xA, then 0x5
   * - opcode
     - 1
     - see the tables below
   * - address
     - 4
     - most significant nibble first
   * - length
     - 4
     - number of 32-bit payload words, most significant nibble first
   * - payload
     - 8 per word
     - most significant nibble first
   * - CRC
     - 4
     - CRC-16 over the opcode, address, length and payload nibbles

The CRC has the polynomial 0x1021 and the initial value 0xFFFF. It is fed four
bits at a time, most significant bit first, with no reflection and no final
inversion. Packets may follow each other with no idle nibble between them.

The receiver looks for the start code only between packets. Once it has read a
header it takes exactly the number of nibbles that the header announces. A
packet cut short therefore absorbs nibbles of the next one and fails its CRC.
After a cut packet the host must leave the link idle for 64 clocks, which
covers the longest request.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Address
     - Length
     - Payload
     - Response
   * - 0x1
     - register write
     - first register
     - 1 to 4
     - the values, for consecutive addresses, wrapping from 0xFFFF to 0x0000
     - 0x9
   * - 0x2
     - register read
     - first register
     - 1 to 4
     - none
     - 0xA
   * - 0x3
     - map read
     - band, 0 to 3
     - 0
     - none
     - 0xB

The longest request is a write of four words, 47 nibbles with the start code.
A write brings 8 payload nibbles for every word that its length announces,
whatever the length, and the receiver takes them all before the CRC. Reads,
map reads and unknown opcodes bring no payload, so the receiver takes their
header and four CRC nibbles. A request with a bad CRC, an unknown opcode, a
length out of range or a map read of a band above 3 gets no response. A
packet with a bad CRC is counted in ``LINK_ERRORS.crc`` only, whatever else is
wrong with it. The others are counted in ``LINK_ERRORS.format``.

The host may have at most two requests unanswered, counting from the first
nibble that it sends to the last nibble of the response that it receives. The
request FIFO holds 64 nibbles. The receiver writes a packet into it only if, at
the packet's first header nibble, the FIFO has room for a longest request.
Otherwise it drops the whole packet and counts it in ``LINK_ERRORS.dropped``.
Within the two-request rule no request is dropped. After a host reset the
host counts only the requests that it sends after the release. A request sent
before the reset is either discarded with the request FIFO or carried out and
answered later (see "Resets and clock start"). While such a request waits for
the response path, the decoder takes the next request and holds it, so the
FIFO drains behind it.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Response
     - Address and length
     - Payload
   * - 0x9
     - write acknowledge
     - as in the request
     - none
   * - 0xA
     - read data
     - as in the request
     - the register values, from consecutive addresses, wrapping from 0xFFFF to 0x0000
   * - 0xB
     - map data
     - band, and ``1 + 16 * LAGS``
     - a map status word, then the held map's cells in the order of bin 0 to 15 and, within a bin, lag 0 to ``LAGS - 1``

The map status word is ``{unread, overrun, 14'b0, map_count[15:0]}`` of the
band as it was when the readout started (see ``BAND_STATUS``). Responses leave
in the order of their requests. Writes take effect in the order of their
registers within a request, and before the acknowledge is queued. A register
read that follows a write in the same order sees the written value.

Response latency
~~~~~~~~~~~~~~~~

On an idle link the host takes the first nibble of the response to a one-word
register read 10.5 host cycles after the rising edge of ``host_rx_clk`` that
takes the request's last nibble, or 11.5 host cycles after it when the
synchronizer into the host clock resolves late. Each further word of a read or
write adds 6 core cycles to the third stage below. A two-flop synchronizer
passes a FIFO pointer one to two cycles of its own clock after the pointer
changes, and one cycle more when its first stage resolves late. The path is
given at the nominal clocks (40 ns and 9.708 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input stages and request FIFO write
     - 4 host
   * - write pointer into the core clock
     - 1 to 2 core, 3 when late
   * - decoder take, check and register read, first response nibble written
     - 12 core
   * - write pointer into the host clock
     - 1 to 2 host, 3 when late
   * - transmitter output register
     - 1 host
   * - to the rising edge of ``host_tx_clk``
     - 0.5 host

The first three stages end 7.16 to 7.40 host cycles after the request's last
nibble, or 7.64 with a late core synchronizer. The host clock's synchronizer
therefore takes the response's first write at the eighth host edge after that
nibble, and the transmitter sends the start code from the tenth.

Registers
---------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes,
and writes to read-only registers are ignored. Both are still acknowledged.
Registers without a stated reset value reset to 0. Bits outside the listed
fields read 0 and ignore writes.
Fields marked *shadowed* are written into a pending copy and take effect at the
next summation start (see "Summation control"). A read returns the pending
copy.

Chip registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5044_0001
   * - 0x0001
     - ``CTRL``
     - RW
     - [0] ``run``, [1] ``lane_en`` (a rise is a lane start: ``n`` and the block index from 0, filter history cleared, ``SLIP`` taken; a fall stops the lane stream and abandons a summation in progress as a flush does, without setting ``slip_lost``), [2] ``ramp_check``, [3] ``clear_counts`` (reads 0; a write of 1 clears ``LANE0_ERRORS``, ``LANE1_ERRORS``, ``PAIR_ERRORS``, ``LANE_DROPS``, ``LINK_ERRORS``, ``DISCARDED``, ``slip_lost``, ``replay_overrun`` and ``overrun``, not ``map_count`` or ``unread``)
   * - 0x0002
     - ``STATUS``
     - RO
     - [0] ``recording``, [1] ``waiting`` (set when a summation stops for new settings, cleared when they are applied), [2] ``slip_lost`` (sticky), [3] ``replay_overrun`` (sticky, any partition), [11:8] ``busy`` (one bit per partition, replay or drain in progress). After the last strobe of a summation that ``run`` at 0 stops, ``recording``, ``waiting`` and ``busy`` all read 0 for two core cycles before the partitions raise ``busy``, so ``STATUS`` reads idle before that summation has completed. ``BAND_STATUS.map_count`` shows the completion.
   * - 0x0003
     - ``N_COH``
     - RW, shadowed
     - [13:0] samples per interval, 1,000 to 10,000 (reset 1,000)
   * - 0x0004
     - ``N_SUM``
     - RW, shadowed
     - [15:0] intervals per summation, 1 to 65,535 (reset 1; 0 reads as 1)
   * - 0x0005
     - ``SLIP``
     - RW
     - [1:0] lane 0, [3:2] lane 1
   * - 0x0006
     - ``START_BLOCK``
     - RW
     - [31:0] the filter bank block at which recording may start
   * - 0x0007
     - ``LANE0_ERRORS``
     - RO
     - [15:0]
   * - 0x0008
     - ``LANE1_ERRORS``
     - RO
     - [15:0]
   * - 0x0009
     - ``PAIR_ERRORS``
     - RO
     - [15:0]
   * - 0x000A
     - ``LANE_DROPS``
     - RO
     - [15:0] lane words dropped while a lane could not write, saturating, counted only while ``CTRL.lane_en`` is 1
   * - 0x000B
     - ``LINK_ERRORS``
     - RO
     - [7:0] ``crc``, [15:8] ``format``, [23:16] ``dropped``, each saturating. Requests dropped while the core is in reset reach ``dropped`` one at a time after the release of ``core_rst_n``, each taking at most 8 host and 8 core cycles (10 host cycles at nominal clocks).
   * - 0x000C
     - ``DISCARDED``
     - RO
     - [31:0] filter bank blocks discarded while recording was stopped with ``run`` set. Blocks before ``START_BLOCK`` are not counted.
   * - 0x0010 to 0x001F
     - ``COEF``
     - RW
     - four 8-bit signed coefficients a word; byte ``j`` of word ``0x10 + w`` is ``h[4w + j]``. Not shadowed. A write takes effect at once, and the block that the filter bank is computing then can use the old coefficients in some branches and the new ones in the others.
   * - 0x0100 + 0x10 b
     - band ``b`` block
     - see below
     -

Band registers
~~~~~~~~~~~~~~

Offsets within the block of band ``b`` (0 to 3). Offsets 0x2 to 0xB are held
in the partition and reached through its configuration port.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0
     - ``CHANNEL``
     - RW, shadowed
     - [2:0] filter bank channel of this band
   * - 0x1
     - ``THRESHOLD``
     - RW, shadowed
     - [16:0] requantizer magnitude threshold
   * - 0x2
     - ``DOP_BASE``
     - RW, shadowed
     - [31:0] carrier phase step of bin 0, in 2^-32 cycles a sample
   * - 0x3
     - ``DOP_STEP``
     - RW, shadowed
     - [31:0] carrier phase step between bins
   * - 0x4
     - ``CODE_STEP``
     - RW, shadowed
     - [31:0] code phase step, in 2^-32 chips a sample
   * - 0x5
     - ``CODE_INIT``
     - RW, shadowed
     - [9:0] G1 start state, [19:10] G2 start state, [23:20] first G2 tap, [27:24] second G2 tap (reset 0x0_62_FFFFF: all ones, taps 2 and 6)
   * - 0x6
     - ``CODE_PHASE``
     - RW, shadowed
     - [31:0] code phase fraction at the summation start
   * - 0x7
     - ``SHIFT``
     - RW, shadowed
     - [3:0] right shift of the power before saturation to 32 bits
   * - 0x8
     - ``BAND_STATUS``
     - RO
     - [15:0] ``map_count``, [29] ``replay_overrun`` (sticky), [30] ``overrun`` (sticky), [31] ``unread``
   * - 0x9
     - ``MAP_CYCLES``
     - RO
     - [15:0] cycles from the first to the last accumulate of the last interval replayed, both counted, saturating at 65,535
   * - 0xA
     - ``DRAIN_CYCLES``
     - RO
     - [15:0] cycles from the last accumulate to the last result accepted on ``res_*``, saturating at 65,535
   * - 0xB
     - ``LAGS``
     - RO
     - [7:0] lags per pass of the partition

``map_count`` counts the summations of the band that have completed in the
banks since reset. ``unread`` is set when a summation completes and cleared
when a map readout of the band has sent its last cell, even if a newer map
completed during that readout. ``overrun`` is set when a summation completes
while ``unread`` is set. The map that was unread is then lost, unless a readout
of it is running. The status word's ``map_count`` tells which map a readout
sent. After a readout, a ``map_count`` above the status word's shows a newer
map that has not been read.
``MAP_CYCLES`` is the figure that the throughput target counts.

Summation control
-----------------

The chip counts filter bank blocks, one per eight paired samples. Every block
gives one sample to each band, so the four bands record, replay and dump in
step. Recording starts when ``CTRL.run`` is 1 and the block index since the
lane start is at least ``START_BLOCK``. At that moment the pending settings are
applied, the map that the band sums into toggles, and the sample count of the
interval is cleared. Every ``N_COH`` samples close an interval and strobe all
four partitions together. ``N_SUM`` intervals make a summation.

At the end of each summation the chip checks whether a shadowed register has
been written since the last apply, and whether ``run`` is still 1. If neither,
the next summation starts with the next block and the map toggles. Otherwise
recording stops at that strobe, and the blocks that follow are discarded and
counted in ``DISCARDED``. If the stop is for new settings, ``STATUS.waiting``
is set, and it is cleared when the settings are applied. Once every partition
has finished the replay and drain of its last interval and every result has
been written into the banks, the settings are applied and, if ``run`` is 1, the
next summation starts with the next block. Clearing ``run`` thus always ends at
a summation boundary.

A flush of the lane FIFOs during a summation abandons it. Recording stops, the
partial interval is not replayed, and the next summation sums into the map
that the abandoned one used, so the held map stays that of the last completed
summation. The next summation starts at the first block at or after
``START_BLOCK``, with the block index counted from the lane start, once every
partition has finished its replay and drain and the settings are applied. A
flush that comes while the partitions still replay therefore delays the start
by up to the rest of that replay and its drain, at most ``8 * N_COH`` core
cycles and the drain after the flush (about 790 blocks at ``N_COH`` 1,000).

Map banks
---------

The result for band ``b``, bin ``d`` and lag ``l`` lives in bank
``(l + 2b) mod 8`` at address ``{b[1:0], map, d[3:0], l[5:3]}``. ``map`` is the
map that the band's current summation sums into. The first interval of a
summation writes each cell, the others add with saturation at 2^32 - 1. A
summation completes when the last result of its last interval has been written.
It then becomes the held map, ``map_count`` increments and ``unread`` is set.

Each bank grants one read-modify-write a cycle, round-robin over the four bands
and the readout. A request that loses waits, and the band's ``res_ready``
holds its partition. Requests to one address are at least one interval apart,
so two read-modify-writes of one cell are never in the pipeline together in
normal traffic. The pipeline still forwards the two writes in flight, and a
bank-level testbench checks it.

A map readout reads the held map, which no dump writes, so readout and dumps
only meet in arbitration. A readout that is still running when the band
completes two more summations reads cells of a newer map. The host avoids this
by reading each map within one summation of its completion, and ``overrun``
tells it when it did not.

Band partition ports
--------------------

All ports of ``ddm_band`` are on ``core_clk``. Inputs are registered at the
partition's edge and outputs come from flops. The result outputs come from
one of two output slots, selected by flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, synchronized again inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the chip
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains
   * - ``smp_valid``
     - in
     - 1
     - a sample of this band
   * - ``smp_data``
     - in
     - 4
     - ``{i[1:0], q[1:0]}``, each ``{sign, magnitude}``
   * - ``ivl_end``
     - in
     - 1
     - with ``smp_valid``: this sample is the last of its interval
   * - ``ivl_first``, ``ivl_last``, ``ivl_map``
     - in
     - 1
     - with ``ivl_end``: the interval is the first or last of its summation, and the map it sums into
   * - ``apply``
     - in
     - 1
     - one-cycle pulse: copy the pending settings to the active ones and clear the sample count of the interval being recorded; only given while the partition is idle, never with ``smp_valid``; a configuration write in the same cycle stays pending
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - configuration request, a write when ``cfg_write`` is 1
   * - ``cfg_addr``
     - in
     - 4
     - register, the band offset less 2. Address 6 reads ``replay_overrun`` in bit 29 and 0 elsewhere, and a write of any value clears it.
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid exactly two cycles after the request
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result handshake; a result moves in a cycle where both are 1. Once ``res_valid`` is 1 it stays 1, with the same result, until that result moves, and ``res_ready`` may take any pattern
   * - ``res_data``
     - out
     - 32
     - scaled power
   * - ``res_bin``, ``res_lag``
     - out
     - 4, 6
     - Doppler bin and lag of the result
   * - ``res_first``, ``res_last``, ``res_map``
     - out
     - 1
     - the interval's tags, as given with its ``ivl_end``
   * - ``res_end``
     - out
     - 1
     - the last result of the interval
   * - ``busy``
     - out
     - 1
     - a replay or drain is in progress or a result is waiting

The partition records each interval into one sample buffer while it replays
the previous interval from the other. At ``ivl_end`` the buffers swap and the
replay of the interval just closed begins. If the previous replay is still
running at ``ivl_end``, the closed interval is dropped and
``BAND_STATUS.replay_overrun`` is set. Within a pass the partition sends
``2 * LAGS`` results, bin ``2p`` with lags 0 to ``LAGS - 1`` and then bin
``2p + 1``. The results of a pass wait in the shadow registers while the next
pass accumulates.
