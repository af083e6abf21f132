Design review
=============

The specification was reviewed against the requirements before design work,
by readers who had no part in it. They worked concrete cases through it and
reported the faults they could show. A second reading of the specification and
the requirements added four cases (S1 to S4). Each finding is listed with its failing case, the
fix, and the test or run that covers it. Bench runs are named by their
``+test`` value in the chip testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Next-edge lane capture needs a data-minus-clock delay whose slow-to-fast ratio is at most about 1.75. Chains of the kit's cells have 2.2 to 2.5, and the input pad's falling arc is 0.5 to 0.9 ns slower at slow. Balanced, each corner misses by about 1 ns.
     - serious
     - The balanced capture is built as a placed group with matched data routes and compensated falling-edge flops. Three designs are tried and the best stands as a listed miss with its figure.
     - lane report at both corners from extracted parasitics (``make phrae_ddm-lane-report``), and sign-off slack on the lane ports; design 1 in ``runs/lane_capture_1.rst``
   * - R2
     - Counting ``map_cycles`` from the first replay read adds the SRAM, sample and wipe-off stages and any cycle spent on shadows or the lag line, so 8,000 cannot be met at 0.1 ms.
     - serious
     - The figure counts from the first to the last accumulate. Shadows load on the last accumulate's edge and the next pass accumulates in the following cycle. The drain is reported beside it.
     - bench run ``workload`` (``FIGURE map_cycles``), checked against the map-done times seen on the link
   * - R3
     - Passes 2 to 8 inherited the lag line from the end of the previous pass, so high lags lost amplitude in bins 2 to 15 only.
     - serious
     - The lag line and the code state are captured at the start of pass 1 and loaded in parallel at every later pass start.
     - bench run ``workload``, with a code phase at which a wrong load changes the high lags (the model's generator checks that it does)
   * - R4
     - ``adc_rst0_n`` alone left lane 1's FIFO running, so after release I and Q were paired up to 32 samples apart.
     - serious
     - Any of the two lane resets and the core reset flushes both lane FIFOs, writing restarts on both from one core start, and ``slip_lost`` asks for a new slip search.
     - bench runs ``reset_lane0`` and ``reset_lane1``
   * - R5
     - A core reset during a response, or a host reset during a request, left the other side mid-packet and misframed the next packet.
     - serious
     - First and last flags travel through both link FIFOs. The transmitter pads an abandoned response to its length and ends it with an inverted CRC, and the decoder discards entries up to the next first flag.
     - bench runs ``reset_core`` and ``reset_host``, each with a request in the first cycle after release
   * - R6
     - A coherent length cut in mid-run made the next strobe swap the buffers while the long interval was still being replayed.
     - serious
     - Interval settings are shadowed and applied at the next summation start, after the replay and drain have ended. Blocks in between are discarded and counted.
     - bench run ``ncoh_change``
   * - R7
     - Bands that drift apart all hit one bank during a dump, and ``res_*`` had no ready.
     - serious
     - One chip-wide ``N_COH``, one interval strobe to all four partitions, and ``res_ready`` with the shadows holding a pass's results for the next pass.
     - bench run ``contention``, every cell compared with the model
   * - R8
     - The bank's 32-bit add wrapped strong maps summed over many intervals.
     - minor
     - Saturating add.
     - bench run ``saturation``
   * - R9
     - A flop on the inverted lane clock stitched after a rising-edge flop loses its bit during unload.
     - minor
     - Such flops are ordered in their chain.
     - scan shift simulation through every chain (``make scan-shift-chip``), which returns a pattern one cycle short when such a flop follows a rising-edge flop
   * - R10
     - Two read-modify-writes of one address are never within two cycles in normal traffic, so the forwarding cannot be reached from the pins.
     - minor
     - The forwarding stays, and the interface manual states that requests to one address are at least one interval apart.
     - bank-level testbench, and an assertion in the bank pipeline that runs in every chip bench run
   * - R11
     - Gating the filter bank on an empty FIFO starved it, since the FIFO is empty most of the time at the full rate.
     - minor
     - The gate opens while the FIFO pair holds data or a block is in progress.
     - bench run ``workload`` at the full sample rate
   * - R12
     - At 5.9 ns of insertion with 0.4 ns common, 5% OCV takes 0.55 ns of the 0.8 ns skew.
     - minor
     - Insertion planned near 4.5 ns with a long common trunk, skew split 0.3 top, 0.3 partition and 0.2 OCV.
     - flat clock script at the slow corner (``make phrae_ddm-clock-report``)
   * - R13
     - The banks' supply pins are Metal4 stripes, parallel to TopMetal1, so the chip grid did not reach them.
     - minor
     - A Metal5 macro grid over both bank rows.
     - the chip's grid and IR checks
   * - R14
     - Sign-off's ``utilisation_pct`` counts macros and reads 69% for the planned outline.
     - minor
     - Utilization is standard-cell area over the core less the SRAM footprints, measured by the project's floorplan check, with sign-off's figure beside it.
     - floorplan check in CI, and on the final database (``make ddm_band-utilization``)
   * - S1
     - A foreign reset clears a FIFO side asynchronously while the other side runs, so a pointer or empty flag can change inside the running side's setup window.
     - serious
     - The running side synchronizes the foreign reset on both edges, blocks its port and clears its own pointers synchronously. The side in reset clears its pointers only after a delay longer than that synchronizer.
     - bench runs ``reset_core``, ``reset_lane0``, ``reset_lane1`` and ``reset_host``
   * - S2
     - A per-lane ramp checker counts no error at any slip, so the host cannot find the slip between I and Q.
     - serious
     - A third counter compares the two slipped lanes, and the host picks the slip pair that brings it to zero.
     - bench run ``lane_slip``
   * - S3
     - After a cut from 10,000 to 1,000 samples the new summation's first sample was not defined, so the top, the partitions and the model could disagree.
     - serious
     - Recording stops at the old summation's last strobe. After its replay and drain the settings apply, the sample count clears and recording starts with the next block. The blocks between are discarded and counted.
     - bench run ``ncoh_change``
   * - S4
     - Requests sent during a map reply can overrun the request FIFO, since the receiver cannot stall the host.
     - serious
     - At most two requests may be unanswered, the FIFO holds a longest request beyond that, and the receiver drops a packet whole, with a count, when the FIFO lacks room for a longest request.
     - bench run ``link_errors``
