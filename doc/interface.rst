Dojran-LEX interface
====================

``lex_engine`` drives one port of the memory-link exerciser. It plays either the host or the
memory module on an eight-lane serial link, sending and receiving 64-byte frames with go-back-N
retry at one frame every two cycles of ``clk_link`` in each direction. Software sets it up over
APB, loads traffic scripts, starts a run and reads counters and the error log. This document
gives everything that is visible at the ports and registers, with enough detail to verify the
block from.

All numbers are decimal unless written in hex (``0x``). A frame bit, field or bus bit is
numbered from 0 at its least significant end.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_link``
     - in
     - 
     - link clock from the PHY, 1.0 GHz (10 ns in scan shift)
   * - ``link_rst_n``
     - in
     - async
     - link reset, active low, asynchronous assertion
   * - ``phy_tx_data[255:0]``
     - out
     - clk_link
     - transmit beat, in PHY lane order (see `Lane order`_)
   * - ``phy_tx_sof``
     - out
     - clk_link
     - high on beat 0 of every transmitted frame
   * - ``phy_rx_data[255:0]``
     - in
     - clk_link
     - receive beat, in PHY lane order
   * - ``phy_rx_sof``
     - in
     - clk_link
     - high on beat 0 of every received frame
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk_link``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asynchronous assertion
   * - ``paddr[15:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB requester signals (AMBA APB3)
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``irq``
     - out
     - pclk
     - interrupt, active high, level
   * - ``pwr_good``
     - in
     - async
     - high while the board switch supplies VDD_SW
   * - ``iso_req``
     - in
     - async
     - high to ask for an ordered power-down of VDD_SW
   * - ``iso_ack``
     - out
     - pclk
     - high while VDD_SW is isolated and in reset, so that it may be switched off
   * - ``scan_en``
     - in
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 
     - scan test mode (see `Test mode`_)
   * - ``scan_in[23:0]``
     - in
     - clk_link or pclk
     - scan chain inputs
   * - ``scan_out[23:0]``
     - out
     - clk_link or pclk
     - scan chain outputs; 0 while ``scan_en`` is low (the RTL ties them to 0, and the chains
       are stitched after synthesis)

In functional use ``scan_en`` and ``test_mode`` are tied low.

Frames
------

A frame is 512 bits and crosses the PHY as two 256-bit beats on consecutive cycles, beat 0
first, with ``sof`` high on beat 0 and low on beat 1. A frame starts only on a cycle after a
complete frame (or after link idle), so beat 0 and beat 1 always come as a pair.

.. list-table:: Frame layout
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 127:0
     - header
   * - 0
     - 255:128
     - payload bits 127:0
   * - 1
     - 127:0
     - payload bits 255:128
   * - 1
     - 223:128
     - reserved, sent as 0
   * - 1
     - 255:224
     - CRC-32

.. list-table:: Header (beat 0, bits 127:0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``type``
     - 0 idle, 1 read request, 2 write request, 3 read completion, 4 write completion, 5 start;
       6 and 7 are reserved and received as idle
   * - 3
     - ``nak``
     - 0: ``ack`` is an ACK; 1: ``ack`` is a NAK
   * - 4
     - ``seen``
     - start frames only: the sender has received a start frame since it began training
   * - 7:5
     - reserved
     - 0
   * - 19:8
     - ``seq``
     - sequence number of a sequenced frame (types 1 to 4); 0 in other frames
   * - 31:20
     - ``ack``
     - acknowledgement number (see `Acknowledgements`_)
   * - 39:32
     - ``tag``
     - request tag
   * - 43:40
     - ``gen``
     - tag generation
   * - 47:44
     - ``thread``
     - issuing thread
   * - 95:48
     - ``addr``
     - byte address of the 64-byte line (bits 5:0 are 0); 0 in completions
   * - 126:96
     - ``seed``
     - PRBS-31 seed of the payload
   * - 127
     - reserved
     - 0

Types 1 to 4 are sequenced frames: they take a sequence number and are kept for replay. Idle and
start frames are not sequenced and are never replayed. Fields that a type does not use are 0,
and a receiver ignores them.

Payload
~~~~~~~

The payload of a write request and of a read completion is 256 bits of PRBS-31 from the seed in
the frame. All other frames carry a zero payload.

The generator is the Fibonacci LFSR of x^31 + x^28 + 1 with its most significant bit as the
output, as in *Pseudo-random Binary Sequence (PRBS) Generator*, section Design. With the state
``s[30:0]`` loaded with the seed, each step outputs ``s[30]`` and then shifts
``s <= {s[29:0], s[30] ^ s[27]}``. Payload bit ``i`` is the output of step ``i``, so payload bit
0 is ``seed[30]``. For example the seed ``0x00000001`` gives payload bits 0 to 29 all 0, bit 30
equal to 1 and bit 31 equal to 0.

CRC
~~~

The CRC-32 uses the polynomial 0x04C11DB7, is not reflected, starts from all ones and is
inverted at the end. It covers the 480 frame bits other than the CRC, taken one at a time in the
order beat 0 bit 0, beat 0 bit 1, and so on to beat 0 bit 255, then beat 1 bit 0 to beat 1
bit 223. For each bit ``b`` the register ``c`` becomes ``(c << 1) ^ (c[31] ^ b ? 0x04C11DB7 :
0)``. The inverted register goes into beat 1 bits 255:224, with ``c[31]`` in bit 255. A frame
whose 32 CRC bits differ from this value has a CRC error.

Lane order
~~~~~~~~~~

Byte ``k`` of a beat (bits ``8k+7:8k``) travels on lane ``k mod 8``, so lane ``L`` carries
bytes ``L``, ``L+8``, ``L+16`` and ``L+24``. The PHY buses list the lanes in order, each as
32 bits:

``phy_tx_data[32L + 8j + b] = beat[8(8j + L) + b]`` for lane ``L`` (0 to 7), byte slot ``j``
(0 to 3) and bit ``b`` (0 to 7), and the same for ``phy_rx_data``.

For example beat bit 8 (byte 1, bit 0) is ``phy_tx_data[32]``, the first bit of lane 1, and
beat bit 64 (byte 8) is ``phy_tx_data[8]``.

Link idle
~~~~~~~~~

While the engine is stopped, in reset, training has not begun or VDD_SW is off, the transmit
pins show link idle: ``phy_tx_sof`` low and ``phy_tx_data`` all 0. A receiver ignores cycles
with ``sof`` low that do not follow a beat 0. Link idle is not an idle frame.

The link protocol
-----------------

Sending
~~~~~~~

While the link is up the transmitter sends a frame in every two-cycle slot: a replayed frame
first, then a new sequenced frame, else an idle frame. Sequence numbers are 12 bits and wrap.
The replay ring holds 256 frames, so at most 255 sequenced frames are unacknowledged; with 255
outstanding the transmitter sends only replays and idle frames.

Acknowledgements
~~~~~~~~~~~~~~~~

Every frame that the engine sends while the link is up carries an acknowledgement. Let ``E``
be the receiver's expected sequence number.

* An ACK carries ``ack = E - 1`` (mod 4096): every sequenced frame up to ``ack`` has been
  accepted. Right after the link comes up ``E`` is 0, so ``ack`` is 4095 and acknowledges
  nothing.
* A NAK carries ``ack = E``: frames up to ``E - 1`` are accepted, and the sender must resend
  from ``E``.

A NAK is carried by exactly one frame. Frames after it carry ACKs again.

The sender takes the ``ack`` and ``nak`` fields of every received frame other than a start
frame with a good CRC while the link is up, whether or not the receiver keeps the frame. An ACK or NAK whose number is not
within the unacknowledged frames (or one behind the oldest) is ignored. On a NAK for ``E`` the
sender frees every frame before ``E`` and resends from ``E``. A NAK that arrives during a replay
restarts the replay from its own number. An ACK that frees the frame at which a replay stands
moves the replay on to the new oldest unacknowledged frame.

Replay timer
~~~~~~~~~~~~

While frames are unacknowledged, a timer counts cycles since the oldest unacknowledged frame
changed (or since the last rewind). When it reaches ``REPLAY_TIMEOUT`` the sender resends from
the oldest unacknowledged frame and the timer starts again. The timer also runs while the link
is down, where nothing is sent, so ``TIMEOUTS`` can go on counting after ``CTRL.run`` falls
until the next training empties the ring.

Receiving
~~~~~~~~~

While the link is up, each received frame is handled by the first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - received frame
     - action
   * - CRC error
     - send a NAK for ``E`` and enter the dropping state. This happens for every frame with a
       CRC error, also while already dropping, so a replay that is corrupted again gets a NAK of
       its own.
   * - start frame with ``seen`` 0
     - the partner has restarted: begin training again (see `Link start`_)
   * - start frame with ``seen`` 1, or idle frame
     - nothing but its acknowledgement
   * - sequenced, ``seq`` behind ``E`` (``(seq - E) mod 4096`` at least 2048)
     - a duplicate: dropped silently
   * - sequenced, ``seq`` ahead of ``E`` (``(seq - E) mod 4096`` from 1 to 2047)
     - a gap: if not dropping, send a NAK for ``E`` and enter the dropping state; if dropping,
       drop silently
   * - sequenced, ``seq`` equal to ``E``, refused (see below)
     - send a NAK for ``E`` and enter the dropping state
   * - sequenced, ``seq`` equal to ``E``
     - accept: ``E`` advances, the dropping state ends, and the frame is delivered

A frame at ``E`` is refused when the forced-NAK table names its position (see
`Forced NAKs`_), or, in memory-module role, when it is a request and the completion queue is
full.

A NAK caused by a frame whose beat 1 is on the receive pins in cycle ``t`` is on the transmit
pins, as beat 0 of a frame with ``nak`` 1, no later than cycle ``t + 12``.

Link start
~~~~~~~~~~

Either end can restart at any time (a reset, a power cycle or a new run), so each run begins
with a start handshake that sets both directions' sequence numbers, ring pointers and expected
numbers to 0. The link of the engine is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - behaviour
   * - down
     - ``CTRL.run`` is 0, the engine is in reset or VDD_SW is off. The transmitter shows link
       idle and the receiver ignores its input.
   * - training
     - The transmitter sends a start frame in every slot, with ``seen`` set once a start frame
       with a good CRC has been received in this training. Frames with a CRC error are ignored
       and cause no NAK.
   * - up
     - Normal operation as above.

On entering training the engine clears its sequence state: next sequence number, oldest
unacknowledged and expected number all 0, the ring empty, the dropping state off. In host role
every open tag is closed and counted in ``TAGS_LOST``; in module role the completion queue is
emptied. The transitions are:

* down to training: ``CTRL.run`` is 1, the domain is on and out of reset, and the engine has been
  down for at least 1024 cycles. Frames that either end sent before it went down must have
  left the link by then, so the PHY and the partner together must turn a frame round in
  fewer than 1024 cycles. Without this wait an end that restarts quickly can take a frame that
  its partner sent before the restart.
* training to up: a good start frame with ``seen`` 1 arrives, or any good frame other than a
  start frame arrives after a good start frame has been seen. In the second case that frame is
  then handled as the first frame of the up state.
* up to training: a good start frame with ``seen`` 0 arrives.
* any state to down: ``CTRL.run`` falls, a reset, or a power-down. When ``CTRL.run`` falls or
  a power-down begins, the transmitter first finishes the frames it has already begun (at most
  three) and then shows link idle. A reset or a forced clamp closure can cut a frame.

A start frame carries ``ack`` 4095 with ``nak`` 0, and a receiver ignores both fields: a start
frame acknowledges nothing, even when 4095 lies inside the sender's window.

Fault injection
~~~~~~~~~~~~~~~

The transmitter numbers the first sending of each sequenced frame since the link came up, from
0 (the frame number, 20 bits, wrapping after 2^20 - 1). Replays, idle and start frames take no number. The fault injector acts
after the CRC, on first sendings only, so a replay is never hit again.

* A table entry that is valid and whose ``frame`` equals the frame number either inverts frame
  bit ``bit`` (0 to 511, beat 1 bit ``n`` being frame bit ``256 + n``) or drops the frame,
  sending an idle frame in its slot instead. The idle frame carries the ACK or NAK that the
  dropped frame would have carried. Each entry acts once per run.
* With ``FAULT_PERIOD`` N greater than 0, every frame whose number is ``N - 1`` modulo N is
  corrupted or dropped as ``FAULT_CTRL`` says. A table hit takes precedence.

A dropped frame still takes its sequence number and stays in the ring, so the partner sees a gap.

Forced NAKs
~~~~~~~~~~~

The receiver numbers frames by their in-order position: the position of a frame at ``E`` is the
count of frames accepted since the link came up (20 bits, wrapping after 2^20 - 1). Idle, start and duplicate frames have no
position. A valid entry of the forced-NAK table whose ``frame`` equals the position of a frame
at ``E`` refuses that frame once; the entry then stays spent until the next run, so the
replay at the same position is accepted.

Roles
-----

Host role
~~~~~~~~~

Threads run scripts (see `Scripts`_) that issue read and write requests. Each request takes a
free tag, whose generation is incremented (mod 16) on each allocation, and a seed. Tags are
allocated in any order. The seed of the first request of a run is ``SEED`` with bit 0 set, and
each later request's seed is the previous one plus 0x4A8BE922 (mod 2^31), so every seed is odd.
The tag's seed, thread and request type are kept until its completion.

A completion accepted by the receiver is checked:

.. list-table::
   :header-rows: 1

   * - completion
     - outcome
   * - tag open, ``gen`` equal, type matching the request (read completion for a read request)
     - the tag closes; a read completion's payload is compared with PRBS-31 of the stored seed,
       and a difference logs ``DATA``; ``COMPLETIONS`` counts it either way
   * - otherwise (tag not open, other generation, other type, or a request received in host role)
     - logs ``TAG``; no tag changes

The tag closes in the cycle of the check, so a duplicate of the same completion accepted in the
next frame slot finds the tag closed and logs ``TAG``. Only accepted frames are checked: a frame
with a CRC error, a refused frame or a dropped frame never closes a tag.

In host role, replay order is checked after each NAK that the engine sends. Let ``H`` be the highest sequence
number received with a good CRC before the replay begins. Once the frame at ``E`` is accepted
after the NAK, every good sequenced frame up to ``H`` must arrive in order. A good frame ahead of
``E`` while ``E`` is not past ``H`` logs ``ORDER`` (it is also a gap, with its own NAK).

Memory-module role
~~~~~~~~~~~~~~~~~~

Each accepted read or write request enters a 256-entry completion queue, in order. A request
that arrives at ``E`` with the queue full is refused with a NAK. Up to three completions are
taken from the queue ahead of sending, so with the transmit window full a request at ``E`` is
refused once 259 accepted requests wait for their completions. The engine sends a completion
for each queued request, in order: a read completion carries the PRBS-31 payload of the
request's seed; a write completion has a zero payload. A completion echoes the request's
``tag``, ``gen``, ``thread`` and ``seed``, and has ``addr`` 0. The payload of each accepted write
request is compared with PRBS-31 of its own seed, and a difference logs ``WDATA``. A completion
received in module role logs ``TAG``.

Scripts
-------

Each script bank holds 256 words of 64 bits. Thread ``t`` starts at word ``THREAD_START[t]`` of
the active bank, runs its words in order (wrapping from 255 to 0) and stops at an ``END``.

.. list-table::
   :header-rows: 1

   * - bits
     - ``READ`` (op 1) and ``WRITE`` (op 2)
     - ``LOOP`` (op 3)
     - ``END`` (op 0)
   * - 63:62
     - op
     - op
     - op
   * - 61:46
     - count: number of requests minus 1
     - passes: times to jump back
     - 0
   * - 45:40
     - stride, in 64-byte lines
     - 0
     - 0
   * - 39:0
     - first line address (byte address bits 45:6)
     - bits 7:0: target word
     - 0

A ``READ`` or ``WRITE`` word issues count + 1 requests to lines ``base``, ``base + stride``, and
so on (mod 2^40). A ``LOOP`` jumps to its target word and runs again, ``passes`` times, then
falls through; each thread has one loop counter, so loops do not nest. Threads with a request
ready share the transmit slots round robin. A thread whose request finds no free tag waits.

The run is done (``STATUS.done``) when every enabled thread has reached its ``END`` and no tag is
open. ``STATUS.done`` is always 0 in memory-module role. Tags left open when a run was stopped
are closed without a record when the next run starts; ``TAGS_LOST`` counts only the tags
closed by a new training within a run.

Error log
---------

The log is one 256-word SRAM in the always-on domain, written as a circular buffer. ``LOG_PTR``
gives the next word to be written and the number of records written since the log was cleared;
a record overwrites the oldest once 256 are held.

.. list-table:: Error record
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - code: 1 ``DATA``, 2 ``TAG``, 3 ``ORDER``, 4 ``WDATA``
   * - 59:56
     - thread (the received frame's ``thread`` for ``TAG``, ``ORDER`` and ``WDATA``; the stored one for
       ``DATA``)
   * - 55:48
     - tag
   * - 47:44
     - gen
   * - 43:32
     - ``seq`` of the received frame
   * - 31:0
     - ``DATA``, ``WDATA``: the OR of the eight 32-bit words of (payload XOR expected payload);
       ``TAG``, ``ORDER``: 0

Records reach the SRAM in the order of their frames. The engine hands a record to the always-on
memory port, which keeps it in always-on registers and writes it to the SRAM only when the
isolation of VDD_SW has not started during that time (see `Power`_). A record that was being
handed over when the clamps closed without warning is dropped, never written in part.

Registers
---------

Registers are 32 bits wide at word addresses. The engine answers every register access in the
first cycle of its access phase (``pready`` high with ``penable``), except for reads of the SRAM
windows and of ``LOG_PTR``, which take wait states (see `SRAM windows`_). Reads of unused
addresses return 0, and writes to them and to read-only registers are ignored, without
``pslverr``. Fields marked *cfg* are configuration: the engine takes a copy of all of them when
a run starts, and writes to them while ``CTRL.run`` is 1 are refused with ``pslverr`` and change
nothing. A write to ``CTRL`` while running is refused only when it would change ``role`` or
``bank``, so software can still clear ``run`` and use ``log_clear``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C455801
   * - 0x0004
     - ``CTRL``
     - RW
     - bit 0 ``run``; bit 1 ``role`` (0 host, 1 module, *cfg*); bit 2 ``bank``, the active script
       bank (*cfg*); bit 8 ``log_clear`` (write 1: clears ``LOG_PTR``, reads 0)
   * - 0x0008
     - ``STATUS``
     - RO
     - bit 0 ``link_up``; bit 1 ``done``; bit 2 ``domain_on`` (clamps open); bit 3 ``link_clock``
       (``clk_link`` toggled in the last 16 pclk cycles); bit 4 ``link_reset`` (the ``clk_link``
       side is in reset); bit 5 ``snap_busy``
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``error`` (a record was logged); bit 1 ``done`` (``STATUS.done`` rose); bit 2
       ``forced`` (a drain timeout or a loss of ``pwr_good`` forced the domain off while it was
       exposed: from the power-up request, or after ``presetn`` from the clamps seen open, until
       an ordered power-down has finished; ``link_rst_n`` does not set it); bit 3 ``snap_error`` (a counter snapshot timed out or its copy was cut by a
       closure of the clamps)
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - bits 3:0, as ``IRQ_STATUS``; ``irq`` is high while any enabled status bit is set
   * - 0x0014
     - ``THREAD_EN``
     - RW *cfg*
     - bit ``t``: thread ``t`` runs (bits at or above the thread count read 0)
   * - 0x0018
     - ``SEED``
     - RW *cfg*
     - bits 30:0: seed of the first request
   * - 0x001C
     - ``REPLAY_TIMEOUT``
     - RW *cfg*
     - bits 15:0, cycles; reset value 1024; 0 is taken as 1
   * - 0x0020
     - ``FAULT_PERIOD``
     - RW *cfg*
     - bits 15:0: N, 0 for none
   * - 0x0024
     - ``FAULT_CTRL``
     - RW *cfg*
     - bits 8:0 ``bit``; bit 16 ``drop`` (1 drops instead of corrupting)
   * - 0x0028
     - ``CNT_SNAP``
     - WO
     - any write takes a snapshot of the counters (see `Counters`_)
   * - 0x002C
     - ``LOG_PTR``
     - RO
     - bits 7:0 next word to be written; bits 31:16 records written since clear (saturating).
       It is kept on ``clk_link``, so a read is a transfer to the memory port like a window read,
       with the same wait states and ``pslverr`` cases; a write is ignored at once
   * - 0x0040 + 4i
     - ``FAULT[i]``, i = 0 to 7
     - RW *cfg*
     - bits 19:0 ``frame``; bits 28:20 ``bit``; bit 30 ``drop``; bit 31 ``valid``
   * - 0x0060 + 4i
     - ``FORCE_NAK[i]``, i = 0 to 7
     - RW *cfg*
     - bits 19:0 ``frame`` (a position); bit 31 ``valid``
   * - 0x0080 + 4t
     - ``THREAD_START[t]``, t = 0 to 11
     - RW *cfg*
     - bits 7:0, the first word of thread ``t``
   * - 0x0100 + 4c
     - ``COUNT[c]``, c = 0 to 11
     - RO
     - the last snapshot of counter ``c``
   * - 0x1000 to 0x17FC
     - script bank 0 window
     - RW
     - word ``w`` at 0x1000 + 8w (bits 31:0) and 0x1004 + 8w (bits 63:32)
   * - 0x1800 to 0x1FFC
     - script bank 1 window
     - RW
     - as bank 0, at 0x1800
   * - 0x2000 to 0x27FC
     - error log window
     - RO
     - record ``w`` at 0x2000 + 8w (bits 31:0) and 0x2004 + 8w (bits 63:32)

All registers reset to 0 on ``presetn``, except ``ID``, ``REPLAY_TIMEOUT`` (1024) and
``LOG_PTR``, which is kept in the ``clk_link`` domain and reset only by ``link_rst_n`` (see
`Resets`_).

Counters
~~~~~~~~

The counters count in the engine from the start of each run and saturate at 2^32 - 1.

.. list-table::
   :header-rows: 1

   * - c
     - counter
     - counts
   * - 0
     - ``TX_FRAMES``
     - first sendings of sequenced frames, dropped ones included
   * - 1
     - ``TX_REPLAYS``
     - resent sequenced frames
   * - 2
     - ``RX_ACCEPTED``
     - accepted frames
   * - 3
     - ``RX_CRC_ERRORS``
     - received frames with a CRC error while up
   * - 4
     - ``NAKS_SENT``
     - frames sent with ``nak`` 1
   * - 5
     - ``NAKS_RECEIVED``
     - good frames received with ``nak`` 1
   * - 6
     - ``TIMEOUTS``
     - replay timer expiries
   * - 7
     - ``COMPLETIONS``
     - host: completions that closed a tag; module: completions at their first sending, dropped
       ones included
   * - 8
     - ``ERRORS``
     - records handed to the log
   * - 9
     - ``LINK_UPS``
     - entries to the up state
   * - 10
     - ``UP_CYCLES``
     - cycles in the up state
   * - 11
     - ``TAGS_LOST``
     - open tags closed by a restart of training

A write to ``CNT_SNAP`` copies all twelve counters, as they stood in one ``clk_link`` cycle, into
the ``COUNT`` registers. Software clears ``IRQ_STATUS.snap_error``, writes ``CNT_SNAP`` once
``STATUS.snap_busy`` reads 0, waits for ``snap_busy`` to read 0 again, then reads
``snap_error``: if it is 0 the twelve ``COUNT`` registers hold the snapshot, and if it is 1 they
must not be used. A write to ``CNT_SNAP`` that completes while ``snap_busy`` is 1 is ignored.

Snapshot handshake
^^^^^^^^^^^^^^^^^^

The engine is in VDD_SW and the registers are always on, so the snapshot crosses the clamps in a
four-phase handshake. The engine copies its counters into a holding register when it sees the
request and raises its acknowledge, and the registers copy the holding register into ``COUNT``
when they see the acknowledge. We number the pclk edges from W, the edge that completes the write
to ``CNT_SNAP`` and raises the request, and call C the edge at which ``COUNT`` is written and the
request falls. With both clocks running and the clamps open, C is W + 3, or W + 4 when a
synchronizer resolves late.

.. list-table:: Snapshot with the clamps open
   :header-rows: 1
   :widths: 24 22 54

   * - pclk edges
     - ``STATUS.snap_busy``
     - ``COUNT`` and ``IRQ_STATUS.snap_error``
   * - up to W
     - 0
     - unchanged
   * - after W, up to C
     - 1
     - unchanged
   * - after C, up to C + 3
     - 1
     - ``COUNT`` holds the snapshot; ``snap_error`` unchanged
   * - after C + 3
     - 0
     - ``snap_error`` unchanged, so software sees the verdict together with ``snap_busy`` 0

The clamps force the holding register and the acknowledge to 0 as soon as they close, while the
acknowledge reaches pclk through a two-stage synchronizer. A closure in the two pclk cycles
before C therefore lets the copy take zeros, and a closure just after the engine raised its
acknowledge lets the engine answer again from its reset, with counts that restarted at 0. To
catch both, the registers watch ``STATUS.domain_on`` at every edge from W + 1 to C + 3. If it
reads 0 at any of them, the snapshot has failed: ``snap_error`` is set at edge C + 3, together
with the fall of ``snap_busy``, and ``COUNT`` holds what the copy took, in which any bit may read
0. ``domain_on`` reads 0 from two or three pclk edges after the clamps close until two or three
edges after they open again, which is never less than the 50 ns of a ``link_rst_n`` plus the 32
reset edges of the power-up, so every closure from about W - 2 to C is seen. A closure between C
and C + 1 may also set ``snap_error``, although the copy was good. A closure after C + 1 does not
touch the snapshot. If the engine has not answered when the request has been high for 64 pclk
cycles (VDD_SW off, the link side in reset or ``clk_link`` stopped), the snapshot ends at
W + 64 with ``snap_error`` set, ``snap_busy`` 0 and ``COUNT`` unchanged. An acknowledge that
arrives after that is discarded: ``COUNT`` is not written.

What a reset or a power loss does to a snapshot in progress:

.. list-table:: Snapshot cut by a reset or a closure of the clamps
   :header-rows: 1
   :widths: 30 70

   * - event, with W the write
     - outcome
   * - ``link_rst_n`` alone, a sudden ``pwr_good`` loss (no ``iso_req``), a drain timeout or an
       ordered power-down, with the clamps closing at any time from about W - 2 up to C
     - ``snap_error`` is set: at C + 3 if the engine answers within 64 cycles of W, with
       ``COUNT`` as the copy took it, otherwise at W + 64 with ``COUNT`` unchanged
   * - the same events, with the clamps closing between C and C + 1
     - the snapshot is good; ``snap_error`` may be set at C + 3
   * - the same events, after C + 1
     - no effect on the snapshot
   * - ``presetn`` alone, or both resets together, at any edge of the handshake
     - the registers return to their reset values: ``COUNT`` reads 0, ``snap_busy`` 0 and
       ``snap_error`` 0 from the synchronized release on. The engine drops its acknowledge once
       it sees the request low. A ``CNT_SNAP`` write begun after the reset starts a new snapshot
       as soon as the acknowledge of the cut one is seen low; until then it is held, and it
       ends with ``snap_error`` if the acknowledge is still high 64 cycles after the write (with
       ``clk_link`` stopped). Since ``presetn`` power-cycles the engine, a snapshot started
       while the clamps are closed sees ``domain_on`` at 0 and ends with ``snap_error``. With
       ``clk_link`` stopped the clamps stay open until the drain timeout (see `Resets`_), and a
       snapshot started in that time ends with ``snap_error`` at W + 64, since the engine cannot
       answer. A write that ``presetn`` cut has no effect
   * - a ``CNT_SNAP`` write after C + 3 while the engine's acknowledge is still high
     - the write is held (``snap_busy`` reads 1 again) and the new request is raised once the
       acknowledge has fallen; if it has not fallen 64 pclk cycles after the write, the held
       write is dropped with ``snap_error`` set
   * - a write of 1 to ``IRQ_STATUS.snap_error`` at the edge that sets it
     - the bit is set: a set wins over the clear

``link_rst_n`` and a closure of the clamps also reset the engine's counters, so the counts of
the interrupted run are lost whatever happens to the snapshot. The check relies on ``pwr_good``
falling before VDD_SW leaves its operating range (see `Power`_), and it is not specified with
``test_mode`` high.

Release 1.0 erratum
^^^^^^^^^^^^^^^^^^^

Release 1.0 has no copy check. Its ``snap_busy`` falls at edge C, with the copy, and
``snap_error`` is set only by the 64-cycle timeout. A snapshot whose clamps closed in the two
pclk cycles before C therefore ends with ``snap_error`` clear and zeros in ``COUNT``, or with
some bits of the counts at 0 when the closure met edge C, so software reads them as valid. A
closure just after the engine raised its acknowledge gives counts that restarted from the
engine's reset, also with ``snap_error`` clear. Release 1.0 gives software no reliable way to
tell these snapshots from good ones: ``STATUS.domain_on`` shows the closure only from about C + 1
to C + 10 after a ``link_rst_n``, and ``IRQ_STATUS.forced`` is not set by ``link_rst_n`` at all.
With release 1.0 a snapshot should be repeated when ``STATUS.link_reset`` or
``STATUS.domain_on`` changed around it, and counts that cannot be correct, such as ``LINK_UPS``
at 0 after the link was up, should be discarded.

SRAM windows
~~~~~~~~~~~~

Each access to a window is one transfer to the always-on memory port, which takes a few
``clk_link`` cycles and a handshake each way, so each access takes four wait states with both
clocks at their rated frequencies.

* A read returns the addressed half of the 64-bit word.
* A write to the low half (0x...0 and 0x...8) goes to a holding register and returns at once.
  A write to the high half writes the whole word, its low half from the holding register.
* Writes to the error log window end with ``pslverr`` and change nothing.
* A write to the active script bank while ``CTRL.run`` is 1 ends with ``pslverr`` and changes
  nothing. Reads of either bank are allowed at any time.
* An access ends with ``pslverr`` at once while the ``clk_link`` side is in reset
  (``STATUS.link_reset``).
* An access that ``link_rst_n`` cuts ends with ``pslverr``, unless its answer had already
  reached pclk, in which case it completes normally (a read cut in its last three pclk cycles
  can return its data). A write lands only if the memory
  port took it before ``link_rst_n`` was asserted, and the port takes it no earlier than three
  ``clk_link`` cycles after the end of the first access cycle. So a write whose setup phase or
  first access cycle ``link_rst_n`` cuts changes nothing, although ``STATUS.link_reset`` reaches
  pclk only two pclk edges after the pin.
* An access that is not answered within 64 pclk cycles ends with ``pslverr`` (this happens
  when ``clk_link`` is stopped). The transfer is then abandoned: its answer, if it comes, is
  discarded, and every window access ends with ``pslverr`` at once until the handshake has
  returned to idle. A timed-out write may still land later, so software must treat the word as
  unknown.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - APB and the engine on one script bank in one cycle
     - the engine's fetch goes first; the APB transfer takes the next cycle without a fetch. An
       APB write can only meet the engine on the inactive bank, which the engine does not read,
       so a read never sees half a word
   * - APB read of the log and an engine record on the same word
     - the order is free: the read returns the old or the new record, whole
   * - ``log_clear`` and an engine record
     - the order is free: the record is cleared with the older ones, or kept as the first record
       after the clear at word 0, and ``LOG_PTR`` counts the records kept
   * - tag allocation and a completion on one tag
     - a tag that closes in a cycle can be allocated again from the next cycle; its generation
       then moves on, so a late duplicate of the old completion logs ``TAG``
   * - a new frame written to the ring and a replay read
     - the ring is written at a slot that is never among the unacknowledged frames being
       replayed, so the order is free and a replay always reads the frame as first built
   * - a NAK during a replay
     - the replay restarts from the NAK's number
   * - a NAK and the replay timer in one cycle
     - the NAK wins and the timer starts again
   * - ``CNT_SNAP`` and counting in one cycle
     - the snapshot holds the counters as they stood before that cycle's events

Power
-----

VDD_SW holds the link engine; the APB registers, the script and log SRAMs and their memory port,
and the power sequencer are always on. Every signal that leaves VDD_SW passes a clamp that
forces it to 0 while the clamps are closed.

.. list-table:: Power sequence
   :header-rows: 1
   :widths: 22 78

   * - step
     - behaviour
   * - power-up
     - with ``pwr_good`` high and ``iso_req`` low for 16 pclk cycles, the sequencer holds the
       VDD_SW reset until 32 ``clk_link`` edges have passed, releases it with the clamps still
       closed, then opens the clamps while the transmitter shows link idle, and drops ``iso_ack``.
       If ``CTRL.run`` is 1 a new run starts with training
   * - ordered power-down
     - on ``iso_req`` high the engine stops issuing, finishes the frame in flight and shows link
       idle; the memory port stops taking the engine's requests; one cycle later the clamps
       close; then the VDD_SW reset is asserted and ``iso_ack`` rises. The pins change from link
       idle to link idle, so no partial frame is ever seen
   * - drain timeout
     - if the ordered power-down has not finished 256 pclk cycles after ``iso_req`` (for example
       with ``clk_link`` stopped), the clamps close at once and ``IRQ_STATUS.forced`` is set
   * - sudden loss
     - ``pwr_good`` low closes the clamps at once, asynchronously, asserts the VDD_SW reset and
       sets ``IRQ_STATUS.forced``, also for a pulse too short for any pclk edge to see. The
       board must drop ``pwr_good`` before VDD_SW leaves its operating range, so that nothing
       the engine drives while its supply fails passes the clamps
   * - ``iso_ack``
     - follows the power sequence: rises once the sequence has closed the clamps and asserted
       the VDD_SW reset (a ``link_rst_n`` closes the clamps without raising it), and stays high
       until the clamps open in the next power-up (so also while the reset is released with
       the clamps still closed, and through a ``presetn`` that ends a power-up before they
       open). It sees the clamps through a synchronizer, so in a power-up it falls two to three
       pclk cycles after they open

``iso_req`` and ``pwr_good`` are asynchronous. A new power-up waits for ``iso_req`` to fall.
The sequencer answers ``iso_req`` three pclk edges after it rises, so the board takes
``iso_ack`` as the answer only after three pclk edges. An ``iso_req`` seen while the domain is on
or powering up lowers ``iso_ack`` until the drain ends, so the answer is then a new rise; with
the domain already off ``iso_ack`` stays high.

Resets
------

``link_rst_n`` resets the ``clk_link`` logic: the engine, the memory port and the ``clk_link``
part of the power sequencer. The link goes down, open tags and queued completions are lost,
``LOG_PTR`` returns to 0, and the clamps close. The APB registers, the SRAM contents and the
power state kept in the pclk domain are unchanged. When the reset ends with the domain on and
``CTRL.run`` still 1, the engine runs the power-up steps for the link side (reset count, clamps
opened at link idle) and starts a new run.

``presetn`` resets the pclk logic: the registers return to their reset values (so ``CTRL.run``
is 0) and the power sequencer starts an ordered power-down, as for ``iso_req``, which leaves it
isolated with VDD_SW in reset. With ``clk_link`` running the clamps close once the transmitter
shows link idle, a few pclk cycles after the release. With ``clk_link`` stopped the engine
cannot drain, so the clamps stay open, ``STATUS.domain_on`` reads 1 and ``iso_ack`` stays low
until the drain timeout, 256 pclk cycles after the release, closes them and sets
``IRQ_STATUS.forced``. A ``presetn`` alone therefore power-cycles the engine, and the sequencer
then powers VDD_SW up again once ``clk_link`` runs, ``pwr_good`` is high and ``iso_req`` low.
``COUNT`` values are lost.

The VDD_SW reset from the sequencer resets only the engine.

The pclk synchronizers of the sequencer and of the registers are not reset by ``presetn``.
They go on following their inputs, so the logic behind them sees true levels until its own
synchronous reset arrives, and a level that is already high when the reset ends is not taken
as a new event. After the release ``IRQ_STATUS.done`` is set only by a rise of ``STATUS.done``,
``IRQ_STATUS.error`` only by an error event that the pclk side first sees after edge R + 3 (one
seen earlier counts as taken, and its records stay in the log; a record committed during
``presetn`` may still set it), and ``IRQ_STATUS.forced`` not by a forced closure that the
sequencer saw before the release. ``presetn`` also clears the history of
``STATUS.link_clock``, which reads 1 once a toggle of ``clk_link`` is seen after the release,
so a read decoded at edge R + 4 can return 0 with the clock running.

Each reset is asserted asynchronously and released synchronously. Inside, it is passed through
two further flip-flops of its clock, so that every flip-flop with a synchronous reset sees it
assert and release on a clock edge.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - minimum
     - why
   * - ``link_rst_n``
     - 50 ns and 16 ``clk_link`` rising edges
     - four edges pass the reset through its synchronizer and the two flip-flops; the
       rest clear the two-cycle frame slot, the 12-cycle receive and transmit pipelines and the
       memory port; 50 ns lets the pclk side see ``STATUS.link_reset`` through its synchronizer
   * - ``presetn``
     - 5 pclk cycles (50 ns)
     - four cycles pass the synchronizer and the two flip-flops; one more ends the APB transfer
       in flight

No port accepts a transfer while the logic behind it is in reset. During ``presetn`` and until
its synchronized release ``pready`` is low; an APB transfer begun then completes after the
release. A register write takes effect on the pclk edge that completes it, with ``pready``
high, so a transfer that ``presetn`` cuts changes nothing: no register, log clear, snapshot,
interrupt clear or run start. The one exception is a window write that has passed its first
access cycle, whose request may already be with the memory port. It may still land, and
software must treat its word as unknown. While the ``clk_link`` side is in reset the receiver
ignores its pins and window accesses end with ``pslverr``.

Power handshake during ``presetn``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges here are pclk rising edges, counted from edge 1, the first that sees ``presetn`` low. R
is the first edge that sees it high again, edge 6 for a ``presetn`` of the minimum length. The
sequencer works normally at edges 1 and 2, is held in its reset from edge 3 to edge R + 3, and
runs again from edge R + 4. While it is held it asks the ``clk_link`` side to power the domain
down, its drain count stays at 0, and ``iso_ack`` stays high if the domain is down or forced
off, or if it was high already and the clamps are not seen open. So ``iso_ack`` never rises
while the clamps are open, it falls only two to three cycles after they open (as in any
power-up), and it does not fall while they stay closed until the board raises ``iso_req``.
The board can act on it during ``presetn`` as at any other time.

The rows of the table give the sequencer's state at edge 3, when its reset arrives. A drain
timeout or a supply loss at edge 1 or 2 therefore falls in the row of a forced closure, and a
power-up whose clamps open before the ``clk_link`` side sees the request fall falls in the last
row.

.. list-table:: ``presetn`` during the power handshake
   :header-rows: 1
   :widths: 24 38 38

   * - state at edge 3
     - with ``clk_link`` running
     - with ``clk_link`` stopped
   * - domain on, ``iso_req`` low
     - an ordered power-down from edge 3: the transmitter finishes its frame and shows link
       idle, the clamps close, ``STATUS.domain_on`` falls, and ``iso_ack`` rises after the
       VDD_SW reset, all by edge R + 9
     - the clamps stay open and the TX pins hold their levels; ``iso_ack`` stays low until the
       drain timeout, 256 cycles after edge R + 3, closes the clamps, sets ``IRQ_STATUS.forced``
       and raises it
   * - ``iso_req`` high, drain not finished (``iso_ack`` low)
     - as above; ``iso_ack`` rises after the closure
     - as above: the drain timeout starts again at edge R + 3, so the clamps close 256 cycles
       after it rather than 256 after ``iso_req``
   * - forced off by a loss of ``pwr_good`` or a drain timeout, before or during ``presetn``
     - the clamps are closed and the VDD_SW reset asserted by the forced clamp flop; ``iso_ack``
       is high from the third edge after the closure at the latest and stays high;
       ``IRQ_STATUS.forced`` reads 0 after the release
     - the same
   * - settle count (domain off, ``iso_ack`` high)
     - ``iso_ack`` stays high; the settle count starts again after edge R + 3
     - ``iso_ack`` stays high; no power-up reaches the clamps until ``clk_link`` runs
   * - power-up, clamps not seen open (``iso_ack`` high)
     - ``iso_ack`` stays high; the ``clk_link`` side abandons the power-up with the clamps
       closed, and a new power-up follows the settle count after the release
     - ``iso_ack`` stays high and the clamps stay closed; after the release the drain timeout
       forces the domain off, without ``IRQ_STATUS.forced`` since the clamps never opened
   * - power-up, clamps open or opening (``iso_ack`` still high)
     - ``iso_ack`` falls once the sequencer sees the clamps open, and the power-down of the
       first row follows
     - as in the first row

The TX pins show link idle whenever the clamps are closed. With ``clk_link`` running they change
from link idle to link idle only after a whole frame, as in any ordered power-down.

``irq`` and ``IRQ_STATUS`` also go on working at edges 1 and 2, so an event taken there can
raise ``irq`` until edge 3, when the reset clears it, in every release.

Release 1.0 and 1.1 errata
^^^^^^^^^^^^^^^^^^^^^^^^^^

In releases 1.0 and 1.1 ``presetn`` resets the pclk synchronizers at once, two edges before the
logic behind them, and the sequencer's reset takes ``iso_ack`` from the down status of the
``clk_link`` side alone. With these effects:

- At edges 1 and 2 the sequencer sees ``pwr_good`` low and moves to off, so ``iso_ack`` is high
  from edge 1 to edge 3 while the clamps may still be open (first two rows of the table). The
  board must ignore ``iso_ack`` while ``presetn`` is low.
- At edge 3 ``iso_ack`` falls with the clamps closed whenever the ``clk_link`` side is not yet
  seen down: after the pulse above when the ordered power-down has closed the clamps by edge 3
  (it rises again one or two edges later), when ``presetn`` meets a power-up before the clamps
  open (it rises once that side is down, with ``clk_link`` stopped after the drain timeout), and
  after a forced closure with ``clk_link`` stopped (it rises at edge R + 4).
- ``IRQ_STATUS.done`` is set at the release when ``STATUS.done`` was 1 across ``presetn`` (for
  example a finished run with ``clk_link`` stopped), ``IRQ_STATUS.error`` is set again for an
  error event that the pclk side had already taken, ``IRQ_STATUS.forced`` is set again at edge
  R + 5 for a forced closure before ``presetn`` with ``clk_link`` stopped, and
  ``STATUS.link_clock`` reads 1 for 16 cycles after the release with ``clk_link`` stopped when
  the clock stopped with the top bit of its activity counter at 1, and with ``clk_link`` running
  it can still read 0 in the second read after the release.
- A ``presetn`` whose edge 1 meets the last cycle of a snapshot's 64-cycle timeout while the
  engine's acknowledge is high sets ``IRQ_STATUS.snap_error`` although the snapshot ended, and
  ``irq`` is high from edge 2 to edge 3 when that bit is enabled.

Releases 1.0 and 1.1 also miss a ``pwr_good`` pulse that no pclk edge sees: the forced clamp flop
closes the clamps and resets the engine, but the sequencer stays on, so the domain stays off with
``iso_ack`` low, ``STATUS.domain_on`` 0 and ``IRQ_STATUS.forced`` clear until ``iso_req`` or
``presetn``.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass the reset pins straight through, every
clock gate is enabled, and the clamps are held open while ``pwr_good`` is high (closed while it
is low). ``STATUS.domain_on`` and ``iso_ack`` still follow the power sequence, not the clamps.
Scan chains stay within one power domain and one clock. A chain inverts its data:
``SDFHx1`` has only an inverted output.
