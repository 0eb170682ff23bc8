Protocol model check
====================

The link's ordering and replay rules are the heart of ``lex_engine``, so we check them in two
small Murphi models before the replay controller and the response checker are written. The
models are in ``model/murphi`` and run with rumur (Debian package ``rumur``, checked with
v2025.02.02). ``make model`` runs ``model/murphi/run.sh build/model``, which generates each
model, compiles the verifier with ``cc -O2 -mcx16 ... -lpthread``, runs it on four threads
with a limit of five minutes, and fails when a model finds an error, does not build or does not
finish. It is not part of CI.

The link model
--------------

``link.m`` holds two ends and the frames in flight between them. Each end has the link state
of *Dojran-LEX interface*, section Link start (down, training, up, the ``seen`` flag), a sender
(next sequence number, oldest unacknowledged frame, replay cursor, ring contents) and a
receiver (expected number, dropping flag, NAK owed). Each direction is an in-order queue of two
frames. The rules are those of section The link protocol: an acknowledgement on every frame
sent while up, one NAK per error, a NAK on every CRC error also while dropping, the gap NAK,
silent drop of duplicates, rewind on a NAK (also during a replay), and the replay timer, which
may expire at any time while frames are unacknowledged. The fault injector may corrupt any
first sending or drop it for an idle frame. The receiver may refuse the frame at the expected
number any number of times, which covers the forced-NAK table (once per position) and a full
completion queue. Either end may restart (go down and train again) at any time.

The sizes are scaled down from 4096 sequence numbers and a 256-frame ring to 8 sequence numbers,
a ring of 4 frames and a window of 3, so the window stays below half the sequence space as in
the engine. Every frame carries checking aids that the hardware does not have: its index in the
sender's session and how many trainings of its sender have passed since it was sent. With them
the model checks:

* Data and order: every delivered frame is the next one that the partner issued in the session
  that the receiver is paired with, so nothing is lost, repeated or reordered, and no frame sent
  before the receiver's own training is delivered.
* No loss at the sender: a frame is freed only after the partner has delivered it.
* Window safety: an ACK or NAK names a frame within the window (or one behind the oldest), a
  received frame lies within the window around the expected number, a new frame never goes to a
  ring slot that holds an unacknowledged frame, and a replay reads its own frame.
* Link start: an end comes up with its sequence state at 0, and if its partner is up, the
  partner expects 0 and has nothing acknowledged.
* Progress: rumur's deadlock check, and a liveness property that from every reachable state
  both ends can again be up with each delivering frames.

Restarts are limited to two per run, so the liveness property cannot be met by restarting and
must be reached by the protocol itself. The two directions multiply the state space, so the
model runs in four configurations. Sequenced data flows one way in the first two, where the
other end sends only idle frames with its ACKs and NAKs, and both ways in the last two with a
limit on new frames per session. Times are wall-clock seconds with four threads on a shared
machine.

.. list-table:: Link model runs
   :header-rows: 1

   * - run
     - data
     - new frames per session
     - restarts
     - states
     - time (s)
   * - steady
     - one way
     - no limit (sequence numbers wrap)
     - 0
     - 607,053
     - 5
   * - restart
     - one way
     - 9 (one wrap)
     - 2
     - 1,073,110
     - 12
   * - start
     - both ways
     - 1
     - 2
     - 581,432
     - 10
   * - twoway
     - both ways
     - 2
     - 0
     - 5,973,113
     - 88

The link model leaves out the timing of the link (flight times and pipeline depths are
arbitrary), training timeouts, payloads, tags and roles. Both ways with two frames per session
and one restart took 13.5 million states and 250 s, too close to the limit to keep. A NAK owed
while another is still unsent is merged with it, which is only possible because the model has
no slot timing. The pipeline model shows that at the real rates every NAK gets its own frame.

The pipeline model
------------------

``pipeline.m`` follows one engine, with the link up, one clock cycle per step. The receive side
follows the tables of *Dojran-LEX specification*, section Receive pipeline: beat 0 and beat 1
registered in cycles 1 and 2, the CRC compare, sequence check and accept or NAK in cycle 4, the
NAK into the TX ack register in cycle 5, the tag stage on the accept signal in cycle 5 and the
verdict registered in cycle 6. A new frame may start on any cycle after a complete frame, so
both phases of the receive frames against the transmit slots are covered. The outcome of a
frame (CRC error, idle, at the expected number, refused, ahead, behind) is chosen in cycle 4,
and its tag, whether its generation is the current one, and the partner's ACK or NAK are chosen
in cycle 5.

The transmit side loads beat 0 into the output register every second cycle and stamps it from
the ack register. A NAK waits there for at most one cycle. The select stage works two cycles
before the beat 0 that it feeds: it reads the ring for a replay or writes a new request frame
into it and allocates a free tag, since the ring macro has one port. The ring pointers (next to
write, next to send, oldest unacknowledged) take the partner's ACK or NAK in cycle 5 of the
frame that carried it, and the replay timer may expire in any cycle. Sequence numbers, ring and
window are sized as in the link model, and there are two tags with a one-bit generation each.

The checks are the NAK budget (on the transmit pins within 12 cycles of beat 1 of every frame
that the rules give a NAK), the plan's figures (NAK in the output register by cycle 7, one
cycle of waiting at most, verdict registered within 8 cycles of beat 0), the tag verdict
against the rule (a tag closes exactly when an accepted completion meets its open allocation
with the current generation, so a duplicate in the next frame slot logs ``TAG``), no tag closed
by a frame that was not accepted, no ring write over an unacknowledged frame, no replay read of
a slot that does not hold its frame, an ACK stamp that misses no frame accepted two cycles
before, and a liveness property that every frame can still be acknowledged and every tag
closed.

.. list-table:: Pipeline model run
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
   * - cycle
     - 375,856
     - 9,896,640
     - 100

Most of the time goes to rumur's proof of the liveness property. Covers show that the
collisions are reached: two NAKs owed at once, a NAK waiting a cycle for its slot, a NAK sent
after a later frame was accepted, a new frame committed in the cycle a NAK rewinds the sender,
an ACK freeing frames during a replay, a tag allocated in the cycle after it closed, and a stale
generation on a reallocated tag.

The pipeline model leaves out training, the fault injector, the forced-NAK positions, the
memory-module role and the scoreboard's seed read. The partner's ACKs and NAKs are any numbers
among the frames already on the pins.

Findings
--------

Each finding below is a counterexample to the rules as first written. The models keep the old
rule behind a ``VARIANT`` constant, so ``model/murphi/run.sh build/model link:2`` (for example)
shows it again.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - variant
     - rule as first written
     - result
   * - link 2
     - training may begin as soon as an end is down
     - restart and start runs fail within a few thousand states, with a stale frame delivered
       or an end coming up while its partner expects 1 (the four threads find either first)
   * - link 3
     - an ACK says nothing about a replay in progress
     - the replay cursor is left behind the oldest unacknowledged frame (all four runs, within
       a few thousand states)
   * - link 4
     - the sender takes the ACK of every good frame, start frames included
     - a start frame's ACK falls outside the window (restart and start runs, within 50,000
       states)
   * - pipeline 2
     - (not a rule) the open bit cleared one cycle after the tag stage
     - every safety check passes, but no tag can be allocated in the cycle after it closed

**Training right after down.** Both ends train. End A receives B's start frame with ``seen`` 1
and comes up, then sends data frame 0. A restarts and trains again at once, while B's second
start frame with ``seen`` 1 is still on the wire. B takes A's data frame 0 as the first frame of
its session and now expects 1. A receives B's old start frame and comes up with its numbers at
0. A's next frame 0 is then dropped by B as a duplicate and A's frame 1 is delivered as if it
followed the old frame 0. In the restart run the same gap lets B, freshly trained, deliver a
data frame that A sent before B restarted. Nothing in the frames tells a restarted end that a
start frame is older than its own restart, so the fix is time: an end stays down until every
frame sent before its restart, and every frame that its partner sent in answer to those, has
arrived and been ignored. The model starts training only when both directions are empty, which
is the same thing for an untimed link.

**ACK during a replay.** A sends frame 0, its timer expires and the cursor goes back to 0. B's
ACK for 0 then arrives and frees frame 0, but the cursor still points at it, so the next replay
reads a freed ring slot and resends a frame that B already has. Moving the cursor up to the
oldest frame keeps every replay read among the unacknowledged frames, which is what section
Where requests meet relies on when it lets the ring be written without regard to replays.

**ACK of a start frame.** A is up with frame 0 acknowledged, so its oldest unacknowledged
frame is 1. B restarts and sends a start frame, which carries ACK 4095 (7 in the model). That
number is outside A's window, and here the rules as written ignore it and A trains at once, so
nothing breaks. But 4095 lies inside the window whenever the window spans the wrap, and a start
frame with ``seen`` 1, which leaves an up end up, would then free frames that the partner never
received. A partner that follows the rules sends no such frame while we are up, so the models
cannot reach it, but a faulty partner can.

**Tag clear timing.** Frames arrive at most every two cycles, so the tag stage of the next
frame comes two cycles after the one that closed the tag. The open bit can therefore be cleared
one cycle late and a duplicate in the next frame slot is still caught. It cannot be two cycles
late (``pipeline:4`` fails with the duplicate accepted). The single-cycle clear is needed only
for the rule that a tag closed in a cycle can be allocated again from the next cycle, which the
RTL may relax to two cycles if the tag stage needs the time.

Rules for the specification
---------------------------

The models needed these rules, which *Dojran-LEX interface* does not state yet.

#. An end that goes down (reset, power-down or ``CTRL.run`` falling) shows link idle and
   ignores its receive pins for at least one round trip of the link, both pipelines and both
   flight times, before it sends its first start frame. A figure in cycles is to be set in
   section Link start.
#. A start frame carries no acknowledgement. The sender ignores the ``ack`` and ``nak`` fields
   of start frames.
#. When an ACK frees the frame at the replay cursor, the replay continues from the new oldest
   unacknowledged frame.
#. The idle frame that the fault injector sends in place of a dropped frame carries the ACK or
   NAK that the dropped frame would have carried.
#. A NAK carries the expected number of its decision in cycle 4. If the frame at that number is
   accepted before the NAK leaves, the NAK is still sent, the partner replays from that number
   and the duplicate is dropped silently.
#. A received NAK reaches the ring pointers in cycle 5 of the frame that carries it, and it
   wins over the select stage's step of the replay cursor in that cycle as it does over the
   replay timer. A new frame committed in that cycle stays in the ring and is replayed with the
   others.
#. The start frame that sends an up end back into training does not count as ``seen``. The
   model was also run with the other reading, and both are safe.
#. The select stage of the transmitter reads or writes the ring two cycles before the beat 0 it
   feeds, one access per slot, since the ring macro has one port.

Bench cases
-----------

Each counterexample becomes a testbench case. The link partner of the testbench needs a
flight time of at least 20 cycles each way for the first one.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - stimulus
     - expected
   * - restart during the partner's training
     - Let the partner send start frames with ``seen`` 1 and then data frame 0. While some of
       them are still in flight, hold ``link_rst_n`` for its minimum length and release it with
       ``CTRL.run`` at 1.
     - No start frame leaves the engine until the down time has passed. The partner's old frames
       are ignored. The link comes up with both ends at sequence 0, and the old data frame is
       never accepted (no tag closes from it, ``RX_ACCEPTED`` does not count it).
   * - ACK during a timer replay
     - Set ``REPLAY_TIMEOUT`` to 40. Let the partner accept frames 0 to 9 but hold its ACKs until
       the replay from 0 has started, then send one ACK for 5.
     - The replay continues from frame 6 once the ACK has been taken (frames already selected
       may still leave). No frame before 6 is sent after that, and the run completes without
       errors.
   * - start frame while the window spans the wrap
     - Run past sequence number 4095 with the partner holding ACKs so that the window spans the
       wrap (oldest about 4090, next about 10). Then let the partner send one start frame with
       ``seen`` 1.
     - No frame is freed by it. A later NAK for 4090 still replays from 4090, and the run
       completes with every tag closed.
   * - NAK overtaken by an accept
     - Send an idle frame with a CRC error, then in the next slot the good frame at the expected
       number ``E``, with the receive phase such that the NAK waits a cycle for its slot.
     - A NAK for ``E`` is on the transmit pins within 12 cycles of beat 1 of the bad frame, and
       the next frame carries ACK ``E``. When the partner replays ``E`` the duplicate is dropped
       without an error record.
   * - duplicate completion in the next slot
     - Complete a read, then send the same completion again with the next sequence number in
       the next frame slot.
     - The first closes the tag, the second logs ``TAG``, and ``COMPLETIONS`` counts one.

Sensitivity of the checks
-------------------------

Each model also carries a deliberately broken rule, which the run must catch:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - variant
     - broken rule
     - caught by
   * - ``link:1``
     - an ACK carries the expected number instead of the one before it
     - ACK outside the window, in every run within 300 states
   * - ``pipeline:1``
     - no NAK for a CRC error while already dropping
     - NAK later than 12 cycles after beat 1 (300,000 to 400,000 states, about 10 s)
   * - ``pipeline:3``
     - the tag stage closes on a good completion that was not accepted
     - tag closed by a frame that was not accepted
   * - ``pipeline:4``
     - the open bit cleared two cycles after the tag stage
     - duplicate not caught
   * - ``pipeline:5``
     - an ACK leaves the replay cursor behind the oldest frame
     - pointers out of order

``model/murphi/run.sh build/model link:1`` prints, for each run, a line such as::

   link      steady   1              106         170        0  error: Assertion failed: link-steady-v1.m:238.5-56: ACK outside the window

and ends with ``model check FAILED: 4 run(s)`` and exit status 1. A missing ``rumur`` or
``cc`` stops the script with exit status 2, and a run past the limit is reported as not
finished and fails.
