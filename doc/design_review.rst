Dojran-LEX design review
========================

The plan was reviewed before any design work, from the requirements and the plan alone. Each
concrete case was worked through the plan step by step, its budgets were recomputed, and only
faults that could be shown with a failing case were kept. The plan was then fixed, and the first
table keeps the result. Rows O, L and B cover ordinary operation, limits and mode changes, and
budgets. Row M records the memory count, and rows S come from a second review of the fixed plan.
The second table holds the faults found in the built design after RTL freeze.

Review of the plan
------------------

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

Review of the built design
--------------------------

The frozen RTL, the testbench, the run records and the README were read after RTL freeze. Each
fault found there is fixed at its cause and covered by a test that fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R1. A transfer that ``presetn`` cut still acted. The APB decode was qualified only by the
       synchronous reset, which reaches the logic two pclk edges after the pin, while ``pready``
       was masked at once. A ``CTRL`` write with ``log_clear`` in its setup phase as ``presetn``
       fell, abandoned by the requester, cleared ``LOG_PTR``. Writes took effect at the end of the
       setup phase, so a ``CTRL.run`` write cut in its access phase still started link training
       and put start frames on the transmit pins. A window access cut the same way raised its
       request into ``clk_link``.
     - serious
     - A register write takes effect on the edge that completes it, with ``pready`` high. The
       start of a transfer and every request into ``clk_link`` (window, log clear, snapshot) are
       gated by the APB reset as it is asserted, before the synchronous reset arrives. The
       receive side needs no change: ``link_rst_n`` closes the clamps and clears the memory
       port's synchronizers at once, so what the engine does before its own reset arrives is
       never seen outside it.
     - ``test=reset_edges``, a write to each register in each pclk cycle around ``presetn`` falling
   * - R1a. A window write whose setup phase or first access cycle ``link_rst_n`` cut still
       raised its request, because ``STATUS.link_reset`` reaches pclk two edges after the pin.
       The memory port, in reset, ignored the request but took it once the link reset ended,
       so a write that had ended with ``pslverr`` landed afterwards.
     - serious
     - The memory port answers a request that is still high when the link reset ends without
       writing, so a write lands only if the port took it before ``link_rst_n`` was asserted.
     - ``test=reset_edges``, window writes and reads with ``link_rst_n`` falling 0.3 to 12.3 ns
       before they are decoded, and requests taken 1 to 3 cycles after it falls
   * - R1b. A counter snapshot cut by ``link_rst_n`` within about two pclk cycles after the engine
       acknowledged it copies zeros. The clamps zero the counters and the acknowledge at once,
       while the synchronized acknowledge still shows, so ``COUNT`` reads 0 and
       ``IRQ_STATUS.snap_error`` stays clear. A sudden loss of ``pwr_good`` does the same.
     - minor
     - Fixed in release 1.1 by an ECO: the registers watch ``STATUS.domain_on`` from the request
       to three pclk edges after the copy, keep ``snap_busy`` high until then, and end a
       snapshot over which the clamps closed with ``snap_error`` (interface, Snapshot handshake).
       Release 1.0 keeps it as an erratum.
     - ``test=reset_edges`` of the release 1.1 bench, counter snapshot cases: each cut in each
       pclk cycle from W - 2 to W + 10. On release 1.0 the cases at W + 1 and W + 2 fail
       (runs/20-eco-r1b.rst)
   * - R2. The 8-cycle tag verdict had no real check. The only one was an RTL assertion that
       passes whenever any header, idle frames included, was at the pins five cycles earlier,
       and it never looked at the verdict.
     - serious
     - With all 256 tags open the partner releases one completion at a time, so the engine's
       next request can only take the tag that completion closes. The testbench times the
       completion's beat 0 at the receive pins to that request's beat 0 at the transmit pins and
       allows 15 cycles: the verdict by cycle 8 and the 7-cycle issue path behind it. The verdict
       itself is not visible at the ports, so a later verdict with a faster issue path would
       pass.
     - tag reuse in every host-role run, measured at 12 to 13 cycles
   * - R3. Script order was compared in one short run. Long loops, the address wrap and the
       requests after a restart went unchecked, and after a restart up to 1,024 skipped seeds and
       steps were accepted.
     - serious
     - The partner compares every request with the script in every host-role run. Random
       scripts loop three to eight times, and the request count worked out from the script words
       is checked at the end. After a restart only the first request may skip seeds, at most 256
       less the requests accepted but not yet answered, and each thread's skipped steps must
       match the skipped seeds.
     - every host-role run, ``test=scripts``, ``test=restart`` (restart in full traffic)

Review of the snapshot fix
--------------------------

The change to the specification for R1b was read, before the RTL patch, by a reader who had no
part in it and was given only the specification and the change. Each case was worked edge by
edge with the synchronizer delays and minimum reset lengths of the specification, and only
faults shown by a failing case were kept. The specification and the patch were then fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - S1. A minimum ``link_rst_n`` a few ns after W, after the engine raised its acknowledge but
       before pclk sampled it: the request stays high, the engine answers again from its reset
       about nine cycles later, ``COUNT`` takes zeros and the check at C + 1 to C + 3 sees
       ``domain_on`` back at 1, so ``snap_error`` stays clear.
     - serious
     - The check watches ``domain_on`` at every edge from W + 1 to C + 3, so any closure from
       about W - 2 to C fails the snapshot.
     - ``test=reset_edges``, snapshot cases at W - 2 to W + 2 with each cut
   * - S2. The release 1.0 erratum told software to read ``STATUS.domain_on`` or
       ``IRQ_STATUS.forced`` after ``snap_busy`` falls. Both read clean in the first transfers
       after a closure at C - 5 ns, and ``forced`` is never set by ``link_rst_n``.
     - serious
     - The erratum now states that release 1.0 gives software no reliable check and lists what
       can be done.
     - documentation only
   * - S3. ``IRQ_STATUS.forced`` was defined as any closure without an ordered power-down, which
       includes ``link_rst_n``, while the power sequence sets it only for a drain timeout or a
       loss of ``pwr_good``.
     - minor
     - The register table now names the two events.
     - ``test=power``, ``test=reset_edges`` (printed, not judged, after ``link_rst_n``)
   * - S4. A late acknowledge and the timeout were undefined: an acknowledge at W + 60 would copy
       at W + 62 although the text ended the snapshot at W + 64, and an acknowledge after the
       timeout could write ``COUNT`` with ``snap_busy`` 0.
     - minor
     - The text now states that the engine must answer within the 64 cycles and that a later
       acknowledge is discarded, as the handshake already did.
     - ``test=reset_edges``, snapshots cut by a 900 ns ``pwr_good`` loss
   * - S5. A ``CNT_SNAP`` write completing at C + 3 was either ignored or held.
     - minor
     - A write that completes while ``snap_busy`` is 1, C + 3 included, is ignored, and software
       writes only after reading ``snap_busy`` 0.
     - ``test=reset_edges``, a second write at each edge from W + 2 to C + 5 and one right after
       ``snap_busy`` reads 0; ``test=clocks``, a second write at W + 63 to W + 65 of a timeout
   * - S6. "A ``CNT_SNAP`` write in the first transfer after the reset starts a new snapshot"
       read as if it covered a write that ``presetn`` cut.
     - minor
     - The row now says a write begun after the reset; a cut write has no effect.
     - ``test=reset_edges``, snapshots cut by ``presetn``
   * - S7. A closure at edge C gives some bits of the counts, not zeros.
     - minor
     - The text says that any bit may read 0.
     - documentation only
   * - S8. ``snap_error`` is sticky, so a snapshot after a timed-out one read as failed, and a
       clear meeting the set had no stated priority.
     - minor
     - Software clears ``snap_error`` before the write, and a set wins over a clear.
     - ``test=clocks``, a good snapshot after a timeout with and without a clear between them, and
       clears at W + 63 to W + 65 of a timeout
   * - S9. The rewritten text gave the timeout only for closures, not for ``clk_link`` stopped
       with the clamps open.
     - minor
     - The general 64-cycle rule is back in the text.
     - ``test=clocks``
   * - S10. ``presetn`` while the engine's acknowledge is high and ``clk_link`` stopped: the
       acknowledge stays high after the reset, and the first write after it copies the counts of
       the cut snapshot with ``snap_error`` clear.
     - minor
     - A new request waits until the acknowledge of a cut handshake is seen low, and a write in
       between is held and dropped with ``snap_error`` after 64 cycles.
     - ``test=clocks``, ``presetn`` before C and after the end of a snapshot with ``clk_link``
       stopped from W + 2, then a write with the clock still stopped and one held while it starts
   * - S11. With VDD_SW failing before ``pwr_good`` falls, the holding register is corrupted
       while the clamps are still open, and the check cannot see it.
     - minor
     - The power section now requires ``pwr_good`` to fall before VDD_SW leaves its operating
       range.
     - board requirement, not testable in the bench
   * - S12. With ``test_mode`` high the clamps stay open, so a ``link_rst_n`` zeros the counts
       without a change of ``domain_on``.
     - minor
     - The snapshot check is not specified in test mode.
     - documentation only
   * - S13. ``presetn`` with ``clk_link`` stopped: Resets said that the sequencer returns to
       isolated with VDD_SW in reset, but after the release ``STATUS`` reads ``domain_on`` 1 and
       ``iso_ack`` 0 while the clock stays stopped. Both releases start an ordered power-down
       on ``presetn``, which needs ``clk_link`` to drain the engine.
     - minor
     - No design change: the clamps of a stopped engine pass static levels, and the drain
       timeout closes them 256 pclk cycles after the release, as for an ``iso_req`` with the
       clock stopped. Resets and the snapshot table now state it.
     - ``test=presetn_power`` (``make eco-misses``, outside the bench that signoff judges,
       since it fails on S16): with ``clk_link`` stopped, ``domain_on`` 1 and ``iso_ack`` 0 up
       to the drain timeout, the closure with ``forced`` set from R + 256 to R + 261 (R is the
       first pclk edge that sees the pin high), no power-up while the clock stays stopped and
       one once it runs. ``test=clocks``: with ``clk_link`` running in mid-traffic,
       ``domain_on`` 0 by R + 9 after whole frames only, ``forced`` 0
   * - S14. ``TIMEOUTS`` kept counting after ``CTRL.run`` fell, with frames left unacknowledged.
     - minor
     - No design change: the replay timer runs while the link is down and nothing is sent, and
       training empties the ring. The Replay timer section now says so.
     - ``test=clocks``, the TX pins at link idle for 1,200 cycles after the clock run stops with
       frames unacknowledged and ``REPLAY_TIMEOUT`` at 1024, whatever ``TIMEOUTS`` does (its
       values are printed, not judged)
   * - S15. The text gives neither the pclk edge whose registers an APB read returns nor the
       start of the 64-cycle timeout of a held ``CNT_SNAP`` write once its request is raised.
     - minor
     - No change: software polls ``STATUS`` and needs neither. The bench measures the read
       edge in each run from two timed-out snapshots, whose end at W + 64 is specified.
     - ``test=reset_edges``, ``test=clocks`` (read edge measured); the held write's timeout is
       not judged
   * - S16. ``iso_ack`` rises for the first two pclk cycles of ``presetn`` while the clamps are
       still open, in both releases (with ``clk_link`` stopped: high from R - 5 to R - 3 for a
       ``presetn`` of five cycles). The pin resets the pclk synchronizers of ``pwr_good`` and
       ``iso_req`` at once, while the sequencer's synchronous reset arrives two edges later, so
       for those two edges the sequencer sees ``pwr_good`` low and moves to off. A board that
       has raised ``iso_req`` and cuts VDD_SW on ``iso_ack`` can then cut it with the clamps
       open.
     - serious
     - Fixed in release 1.2 (row C1 of the review of the reset class, below). For releases 1.0
       and 1.1 the board must ignore ``iso_ack`` while ``presetn`` is low, as their errata say.
     - ``test=presetn_power`` fails on both releases (``make eco-misses``); the
       ``iso_ack`` check of ``test=clocks`` in mid-traffic passes on the pulse itself, so it
       does not see it

Review of the reset class
-------------------------

S16 and R1 are two faults of one class: a flip-flop that a reset pin clears at once, read by
logic that the same reset clears through its synchronizer some edges later, or the other way
round. Every flip-flop, synchronizer and handshake of release 1.1's RTL that ``presetn`` or
``link_rst_n`` reaches by both paths was read, in both clock domains and on both sides of the
clamps, and each cycle between the two resets was worked with the other clock running and
stopped. Edge numbers are those of the interface's section on the power handshake during
``presetn``: edges 1 and 2 see the pin low before the synchronous reset, and the synchronizers
are released two edges before it at the end. Release 1.2 fixes the faults below in one RTL
patch: the pclk synchronizers of the sequencer and of the registers have no reset, the edge
detectors behind them load the synchronized level at reset, and the sequencer's reset keeps
``iso_ack`` high while the clamps are not seen open.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - C1. Sequencer inputs ``pwr_good`` and ``iso_req``, reset by ``presetn`` at once: at edges
       1 and 2 the sequencer sees a supply loss and raises ``iso_ack`` with the clamps open
       (S16).
     - serious
     - Synchronizers without reset, so the sequencer sees the true inputs until its reset.
     - ``test=clocks`` (release 1.2 bench): ``presetn`` in mid-traffic, in each pclk cycle P+0 to P+4 of an ``iso_req`` power-down with ``clk_link`` running and at P+0 to P+250 with it stopped, at P-4 to P+0 of a ``pwr_good`` loss, and with the clamps opening; fails on release 1.1 (``make r12-erratum``)
   * - C2. Forced clamp synchronizer, reset by ``presetn``: ``STATUS.domain_on`` reads 1 through
       ``presetn`` while a forced closure holds the clamps closed, and the move to off at edge 1
       raises a forced event at edge 2.
     - none
     - Harmless: ``STATUS`` cannot be read while ``pready`` is low, the snapshot check is in
       reset, and the event's ``IRQ_STATUS.forced`` bit is cleared at edge 3, before ``irq``
       can show it. The synchronizer loses its reset with C1's.
     - ``test=clocks``, the ``pwr_good`` loss cases P-4 to P+3 and the drain timeout at edges 0 to 2, by ``IRQ_STATUS.forced`` 0 after the release; ``irq`` at edges 1 and 2 is not judged
   * - C3. ``iso_ack`` at the sequencer's reset took the ``clk_link`` side's down status alone,
       so it fell at edge 3 with the clamps closed when the ordered power-down had closed them
       by then, when ``presetn`` met a power-up before the clamps open, and after a forced
       closure with ``clk_link`` stopped.
     - minor
     - The reset also keeps ``iso_ack`` high on the forced status and while it is high and the
       clamps are not seen open; after the release a drain that ``presetn`` started keeps it so
       until ``iso_req`` rises. A low ``iso_ack`` never lets the board cut the supply, so the
       fault only delayed it.
     - ``test=clocks``: after a drain timeout and a loss with ``clk_link`` stopped, a power-up cut at P+20 to P+26 and with the clock stopped before the clamps open; fails on release 1.1
   * - C4. Snapshot acknowledge synchronizer, reset by ``presetn``: if edge 1 is the last cycle
       of a snapshot's timeout while the acknowledge is high, ``snap_error`` is set and ``irq``
       is high from edge 2 to edge 3.
     - minor
     - Synchronizers without reset.
     - ``test=clocks``, ``presetn`` with edge 1 at W+64 of a snapshot whose acknowledge is first seen at W+64 (W+63 and W+65 as bounds); fails on release 1.1
   * - C5. ``done`` synchronizer released two edges before the edge detector behind it, which
       resets to 0: with ``STATUS.done`` 1 across ``presetn`` (``clk_link`` stopped after a
       finished run), ``IRQ_STATUS.done`` is set at the release.
     - minor
     - The detector loads the synchronized level at reset.
     - ``test=clocks``, ``IRQ_STATUS.done`` after ``presetn`` with ``STATUS.done`` 1 and ``clk_link`` stopped; fails on release 1.1
   * - C6. ``clk_link`` activity synchronizer and its detector: with ``clk_link`` stopped and the
       top bit of the activity counter at 1, ``STATUS.link_clock`` reads 1 for 16 cycles after
       the release.
     - minor
     - As C5.
     - ``test=clocks``, ``STATUS.link_clock`` after ``presetn`` with ``clk_link`` stopped at eight phases; fails on release 1.1
   * - C7. Error event handshake: ``presetn`` clears the pclk acknowledge while the ``clk_link``
       side still holds an event that the pclk side had taken, so ``IRQ_STATUS.error`` is set
       again after the release.
     - minor
     - The acknowledge loads the synchronized event at reset, so an event seen by edge R + 3
       counts as taken; its records stay in the log.
     - ``test=clocks``, ``IRQ_STATUS.error`` after ``presetn`` with an error event taken before it and ``clk_link`` stopped; fails on release 1.1
   * - C8. Window acknowledge, log clear acknowledge, ``link_reset`` and ``link_up``
       synchronizers, zero at edges 1 and 2.
     - none
     - Harmless: every request into ``clk_link`` and the start of a transfer are gated by the
       pin's reset (R1), ``pready`` is low, and the window fields move only while no request
       is held. The synchronizers lose their reset with the others.
     - ``test=reset_edges``, ``presetn`` in each cycle of a window access and a log clear
   * - C9. Registers into ``clk_link`` that ``presetn`` resets at edge 3 (``run`` and the
       configuration, the window, log clear and snapshot requests, the sequencer's request
       for the domain).
     - none
     - Harmless: the engine copies the configuration at the start of a run, and each request
       is a level that the ``clk_link`` side ends by its four-phase rules; the sequencer's
       request falling starts the ordered power-down that Resets specifies.
     - ``test=reset_edges``, ``test=clocks``
   * - C10. ``clk_link`` synchronizers of the window request, log clear and error acknowledge,
       reset by ``link_rst_n`` two edges before the memory port: the window acknowledge falls
       two edges early, a pending clear waits, and an error event may rise for two cycles.
     - none
     - Harmless: each ends as the reset itself would end it. The pclk side ends a cut window
       access with ``pslverr`` or takes data captured before the reset, clears ``LOG_PTR``
       again, and cannot set ``IRQ_STATUS.error`` for the two-cycle event because its
       acknowledge is still high in that phase.
     - ``test=reset_edges``, ``link_rst_n`` in each cycle of each handshake
   * - C11. The sequencer's ``clk_link`` request synchronizer, reset by ``link_rst_n``: the
       link side starts an ordered stop at edge 1.
     - none
     - Harmless: the pin sets the ordered clamp, the VDD_SW reset, the down status and the
       forced synchronizer at once, so the clamps are closed before the stop matters.
     - ``test=resets``, ``test=reset_edges``
   * - C12. The engine's own reset, taken from the VDD_SW reset through two plain flip-flops.
     - none
     - Harmless: the clamps close with the same pin or forced flop that asserts the reset, so
       the two edges of engine activity never reach a port.
     - ``iso-sim`` (four-state isolation simulation on the final netlist)

Reading of the release 1.2 change
---------------------------------

The first version of the release 1.2 specification and patch was read by a reader who had no
part in it and was given only the specification and the change. Cases were worked edge by edge
and most were simulated on both releases' RTL, about 2,600 runs of ``presetn`` and
``link_rst_n`` at each step of the power handshake with the clocks at four phases. The patch
and the specification were then fixed as below, and the reader's sweep was run again on the
fixed RTL with no case of ``iso_ack`` rising with the clamps open or falling while they stayed
closed (2,356 runs).

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - P1. A drain timeout at edge 1 or 2 with ``clk_link`` stopped: the forced copy shows the
       closure two edges later, so the first patch let ``iso_ack`` fall at edge 3 for one or
       two cycles with the clamps closed.
     - serious
     - The sequencer keeps the drain timeouts of the last two edges, and its reset holds
       ``iso_ack`` on them.
     - ``test=clocks``, ``presetn`` with the drain timeout at its edge 1 and edge 2 (edges 0 and 3 as bounds), ``clk_link`` stopped; fails on release 1.1
   * - P2. ``IRQ_STATUS.forced`` was set again after ``presetn`` for a forced closure before it
       with ``clk_link`` stopped (both releases).
     - minor
     - At reset the domain counts as exposed only if it is seen open and not forced off.
     - ``test=clocks``, forced closures before ``presetn`` by a drain timeout and by a ``pwr_good`` loss, ``clk_link`` stopped and running again; the stopped cases fail on release 1.1
   * - P3. The rows of the ``presetn`` table were chosen by the state when the pin falls, but a
       power-up whose clamps open up to about 26 ns after it opens them for 11 to 24 ns.
     - minor
     - The rows are now the sequencer's state at edge 3.
     - documentation only
   * - P4. In every power-up ``iso_ack`` stays high two to three pclk cycles after the clamps
       open, so a board that raises ``iso_req`` then and acts at once on the stale level could
       cut the supply with the clamps open (all releases).
     - minor
     - The power sequence now states the lag and that the board takes ``iso_ack`` as the
       answer only three pclk edges after raising ``iso_req``. The first patch had kept
       ``iso_ack`` high through an ``iso_req`` in a power-up; it now falls as in release 1.1,
       so the answer is always a new rise.
     - ``test=clocks``, ``iso_req`` raised again at P+14 to P+25 of a power-up, judged from the third edge after it (both releases), and ``presetn`` with the clamps opening and ``clk_link`` stopped
   * - P5, P6. The errata said that after a forced closure with ``clk_link`` stopped
       ``iso_ack`` rises after the drain timeout (it rises at R + 4), and left out the fall at
       edge 3 after the pulse with ``clk_link`` running.
     - minor
     - Errata corrected.
     - ``make r12-erratum``
   * - P7. The errata listed ``iso_req`` in a power-up as a ``presetn`` effect, and implied that
       ``irq`` pulses at edges 2 to 3 only in the old releases, although any event taken at
       edge 1 or 2 can raise it in every release.
     - minor
     - The ``iso_req`` row is gone (both releases behave alike), and the ``irq`` behaviour at
       edges 1 to 3 is stated for every release.
     - documentation only
   * - P8. The first ``STATUS`` read decoded at edge R + 4 returns ``link_clock`` 0 with
       ``clk_link`` running (all releases; in release 1.1 the bench found the second read at 0
       as well).
     - minor
     - No design change: ``presetn`` clears the bit's history, and Resets now says so.
     - ``test=clocks``, ``STATUS.link_clock`` after ``presetn`` with ``clk_link`` running at eight phases, from the second read; it fails on release 1.1, where the second read also returns 0
   * - P9. A ``pwr_good`` pulse that no pclk edge sees set the forced clamp flop, but the
       sequencer stayed on, so the domain stayed off with ``iso_ack`` low and
       ``IRQ_STATUS.forced`` clear until ``iso_req`` or ``presetn`` (both releases).
     - serious
     - The forced copy also ends a power-up or a run, which sets ``IRQ_STATUS.forced`` and
       powers the domain up again.
     - ``test=clocks``, ``pwr_good`` low for 2 ns and 6 ns between two pclk edges in mid-traffic and in a power-up; fails on release 1.1
