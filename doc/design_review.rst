Dojran-LEX design review
========================

Before any design work the plan was reviewed by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it step by step,
recomputed its budgets and reported only faults that they could show, each with its failing
case. The plan was then fixed, and the table keeps the result. Rows O, L and B come from the
first review and cover ordinary operation, limits and mode changes, and budgets. Row M records the
memory count, and rows S come from a second review of the fixed plan. Later changes to the
architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - O1. The throughput figure could not be met, or meant nothing. With a fault every 32
       frames the partner drops about a round trip of frames after each fault. RX then carried
       idle frames much of the time and read about 76%, while counting idle frames would read
       100% whatever happened.
     - serious
     - The workload run measures throughput in a fault-free window, counting request frames
       sent and completions accepted, never idle frames. A second window with faults gives the
       activity for power.
     - ``test=workload``, FIGURE lines against the locked throughput goals
   * - O2. Memory-module role had no completion queue and no backpressure. When one of our
       completions is corrupted we replay R frames, and the R new requests that the host sent
       meanwhile are acknowledged and lost.
     - serious
     - A 256-entry completion queue in the scoreboard macros. A request that finds it full is
       refused with a NAK.
     - ``test=module``
   * - O3. Tags closed on frames that the receiver dropped. Completion 100 fails its CRC, 101
       and 102 arrive good but are dropped, their tags close anyway, and their replays log
       false errors.
     - serious
     - The tag stage clears only on the receiver's accept signal.
     - ``test=checker``
   * - O4. Injected faults hit replays. With a fault every 32 frames and a round trip near 32
       frames, the same sequence number was corrupted on every replay and the link stalled.
     - serious
     - The fault table and the fault period count first sendings of sequenced frames only.
     - ``test=link``
   * - O5. A sequence gap sent no NAK. After a dropped frame the receiver discarded every later
       frame until the sender's replay timer expired, and the window filled.
     - serious
     - A good frame ahead of the expected number raises a NAK on the same 12-cycle path.
     - ``test=link``
   * - L1. The clamps closed onto live data at a random time. Idle frames are not zero, and a
       pclk isolation flop could change the lanes partway through a cycle or a frame and cut an
       error-log write.
     - serious
     - Link idle is all zeros with ``sof`` low. The ordered clamp flop is a ``clk_link`` flop
       that closes at a frame boundary after the transmitter shows link idle, and the memory
       port stops taking engine requests first.
     - four-state isolation simulation with its PHY monitor, ``test=power``
   * - L2. A sudden drop of ``pwr_good`` left VDD_SW unclamped for 10 to 20 cycles, through a
       two-flop synchronizer and a drain that waited on a dead domain.
     - serious
     - A forced clamp flop that a low ``pwr_good`` sets asynchronously.
     - four-state isolation simulation, ``test=power``
   * - L3. Synchronous resets needed a clock that nothing checked. With ``clk_link`` starting
       after the supply, the VDD_SW reset was released before any flop had seen an edge, and
       with ``clk_link`` stopped the drain never ended.
     - serious
     - The VDD_SW reset is held until an always-on ``clk_link`` counter has seen enough edges,
       the drain has a pclk timeout, and the isolation and reset flops have asynchronous set
       and stay off the scan chains.
     - ``test=clocks``
   * - L4. ``presetn`` alone reached into the running engine. Its reset state either opened the
       clamps onto a dead domain or clamped a frame in flight, and it cleared configuration
       that the engine was still using.
     - serious
     - The sequencer's reset state is isolated with VDD_SW in reset, so ``presetn`` power-cycles
       the engine. The engine copies its configuration when a run starts.
     - ``test=resets``
   * - L5. APB accesses to the SRAM windows hung without the link clock. With ``clk_link``
       stopped or ``link_rst_n`` held, the handshake never answered and ``pready`` stayed low.
     - serious
     - The access ends with ``pslverr`` when the ``clk_link`` side is in reset or has not
       answered in a fixed time, and a status bit shows whether ``clk_link`` runs.
     - ``test=clocks``, ``test=resets``
   * - L6. ``test_mode`` could open the clamps onto a dead domain.
     - minor
     - ``test_mode`` holds the clamps open only while ``pwr_good`` is high.
     - four-state isolation simulation
   * - B1. VDD_SW and VSS missed 3% with bumps fed at a single point. Six VDD_SW bumps carry
       about 20 mA each at 1.25 times the workload power, which scales to 4 to 9% from figures
       seen on this kit.
     - serious
     - 20 um pads fed at several points, wide and dense M8 and M9 straps, and VDD_SW sites
       over the ring macros.
     - IR estimate at the first placement, then ``signoff ir``
   * - B2. VDD had two bumps and a strip 182 um away from them. The clamps and buffers of the
       south strip hung on a long lower strap and lost about 1.5% there alone.
     - serious
     - A wide M8 strap along the strip, fed from the column at one end and from a VDD bump
       over its west end.
     - ``signoff ir``, read at the far end of the strip
   * - B3. The stage budget was 780 ps, not 850. Twenty gate levels take about 1,160 ps at RVT
       and 920 ps at LVT at the slow corner.
     - serious
     - A stage is cut at about 12 LVT levels.
     - placed timing at SS within 5% of the period before a trial netlist is accepted
   * - B4. The tag read, compare and clear missed its single cycle. A 256-way decode, a 256-to-1
       read, the compare and the clear broadcast came to 18 levels, about 870 ps at LVT.
     - serious
     - Each tag entry compares its own generation with the broadcast one and clears itself.
     - placed timing of the tag stage, ``test=checker`` with a duplicate in the next frame
   * - B5. The verdict table gave the CRC one stage fewer than the NAK table. Beat 1 arrives a
       cycle after beat 0, so the CRC result is usable in cycle 5 of the verdict, not 4.
     - serious
     - Both tables count from beat 0 at the RX pins, the PRBS and the compare run beside the
       CRC, and the verdict is registered in cycle 6.
     - ``test=link`` for the NAK latency, ``test=checker`` for the verdict latency
   * - B6. Every clamp sat in the south strip, so the script-fetch and log signals made a
       detour of about 260 um.
     - minor
     - Those clamps sit along the west edge of the always-on column.
     - floorplan check in CI
   * - M. The requirements count five SRAMs on VDD_SW, but their memory list puts six there
       (four ring and two scoreboard macros). A floorplan or UPF built from the count would
       leave a macro out.
     - minor
     - We follow the memory list, six on VDD_SW and nine in all, and the specification says so.
     - floorplan check in CI
   * - S1. After one end is reset or power-cycled it starts again from sequence number 0 while
       the other end expects its old number. Every frame is then a duplicate or a gap, the
       numbers never agree again and the link hangs.
     - serious
     - Each run starts with the link start handshake, which sets both directions to 0
       (Dojran-LEX interface, section Link start).
     - ``test=restart``
   * - S2. A window access that timed out could be answered later. The late answer could
       complete the next access, or the late write could overwrite the word that the next
       access wrote.
     - serious
     - The timed-out transfer is abandoned. Its answer is discarded and window accesses fail
       at once until the handshake is idle again. A timed-out write may still land, so its
       word is unknown (Dojran-LEX interface, section SRAM windows).
     - ``test=clocks``
   * - S3. A forced clamp closure during a record handover could write a half-clamped record
       into the error log, which must survive power-off.
     - serious
     - Records wait in always-on registers and are written only after the synchronized forced
       clamp shows no overlap. A cut record is dropped whole (Dojran-LEX interface, section
       Error log).
     - ``test=power``, four-state isolation simulation
   * - S4. Asynchronously asserted resets drove synchronous-reset logic. The assertion could
       arrive mid-cycle, reset some flops and not others, and pass a half-reset write to a
       script SRAM.
     - serious
     - Each reset synchronizer is followed by two plain flops, so every synchronous-reset flop
       sees the reset change on a clock edge (Dojran-LEX interface, section Resets).
     - ``test=resets``
   * - S5. A CRC error on a replayed frame produced no NAK. The receiver was already dropping
       after its first NAK, ignored the corrupted replay, and the partner waited for its
       replay timer.
     - serious
     - Every CRC error sends a NAK, also while dropping (Dojran-LEX interface, section
       Receiving).
     - ``test=link``
   * - S6. A forced NAK could refuse the same frame forever. The table named received frame
       numbers, so each replay of that frame was refused again and the link never advanced.
     - serious
     - Entries name positions by the count of frames accepted in order, and each entry fires
       once per run (Dojran-LEX interface, section Forced NAKs).
     - ``test=link``
