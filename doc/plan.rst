Biberach-SUT specification
==========================

Biberach-SUT is the Ethernet-framed scale-up transport of the accelerator. It
has four ports, each a copy of one hardened partition, ``sut_port``, placed in a
row along the south edge of the top level, ``biberach_sut``. The top level
takes 32-byte entries from the fabric, routes them to the ports' queues, and
keeps the write side of each queue. Each partition reads its queue, frames the
entries, keeps them for replay, sends them to its MAC, and checks and delivers
what its MAC receives. What is visible at the ports and registers is in the
interface description. This document gives the structure behind it, the
sizes and margins, and the rules that the units follow between themselves.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - ``sut_fabric_ingress``
     - top
     - ``clk_fab``
     - Registers the 1,024-bit stream behind a two-beat skid buffer.
       ``fab_tready`` comes from a register.
   * - ``sut_crossbar``
     - top
     - ``clk_fab``
     - Routes the lanes of a beat into an eight-entry staging FIFO per port,
       in lane order. Discards and counts entries for unused destinations and
       for ports whose queue is flushing. Returns a slot credit on
       ``fab_credit`` for every entry that leaves a staging FIFO.
   * - ``sut_queue_writer``
     - top
     - ``clk_fab``
     - One per port. Keeps the 128-slot free map, writes the entry into the
       queue memory, and sends an append message (destination, slot). Takes
       freed slots back.
   * - ``sut_destination_credit``
     - top
     - ``clk_fab``
     - One per port. Counts each destination's credits that the fabric holds
       and its entries from take to free, and returns destination credits on
       ``fab_destination_credit`` so that every destination keeps its share
       of the queue and stays within its cap.
   * - ``sut_queue_ram``
     - top
     - ``clk_fab`` write, ``clk_tx_queue`` read
     - Four ``fakeregfile_128x64`` macros side by side, write mask tied high.
   * - ``sut_register_port``
     - top
     - ``clk_fab``
     - Synchronizes the four-phase request, holds the top's registers and
       drives the ``cfg_`` bus of each partition.
   * - ``sut_transmitter``
     - partition
     - ``clk_tx``
     - Scheduler, framer, replay buffer and link control of one port.
   * - ``sut_scheduler``
     - partition
     - ``clk_tx``
     - Keeps each destination's list of slots, its fill timer and the class
       credits, and picks the next frame.
   * - ``sut_framer``
     - partition
     - ``clk_tx``
     - Reads the queue ahead of time, builds headers, computes the FCS, and
       drives the MAC transmit interface through a skid buffer.
   * - ``sut_replay``
     - partition
     - ``clk_tx``
     - Frame table, replay buffer of 256 beats (``sut_replay_ram``),
       acknowledgement window, replay timer.
   * - ``sut_receiver``
     - partition
     - ``clk_rx``
     - Checks FCS, framing and sequence, extracts acknowledgements, credits,
       NAKs and restart requests, and writes payload into the receive FIFO.
   * - ``sut_rx_fifo``
     - partition
     - ``clk_rx`` write, ``clk_fab`` read
     - Payload FIFO of 16 entries that commits a frame only when its FCS is
       good, and drives the receive transport.
   * - ``sut_rx_credit``
     - partition
     - ``clk_fab``
     - Counts entries delivered and credits returned per class, and re-bases
       the granted limits at each link restart.
   * - ``sut_port_registers``
     - partition
     - ``clk_fab``
     - The port's registers on the ``cfg_`` bus.
   * - ``sut_async_fifo``, ``sut_hold_cross``, ``sut_nak_cross``,
       ``sut_flush_handshake``
     - partition
     - two clocks
     - Every clock-domain crossing of the block (see `Crossings`_).
   * - ``sut_sync``, ``sut_reset_sync``, ``sut_clock_gate``,
       ``sut_crc32``
     - both
     - any
     - Synchronizer, reset synchronizer, clock gate with test enable, and the
       CRC-32 of one beat.

Every partition port is registered inside the partition. Only ``clk_tx``
passes through, to ``clk_tx_queue``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the constraints
     - Sinks
   * - ``clk_fab``
     - 1000 ps
     - Top logic, queue macros' write side, each partition's fabric side
   * - ``clk_tx<p>``
     - 941.176 ps
     - Port p's transmitter, read side of its queue macros through
       ``clk_tx_queue``
   * - ``clk_rx<p>``
     - 941.082 ps (+100 ppm)
     - Port p's receiver and the write side of its receive FIFO
   * - ``clk_scan``
     - 10 ns, ``shift`` mode only
     - Every register and macro, through every clock pin

Each domain has its own ``sut_reset_sync``: asynchronous assertion,
release two edges after the pin, and the pin itself in test mode. Only those
flops have an asynchronous reset. All other registers take the synchronized
reset synchronously, because the kit's scan flops have no reset pin.

Shared state is reset as one unit by ``sut_flush_handshake``. It is used twice
in each partition: for the queue (``clk_fab`` writes, ``clk_tx`` reads) and
for the receive FIFO (``clk_rx`` writes, ``clk_fab`` reads). Each side has a
flush output that holds its part of the shared state idle, and a clear output
that empties the shared pointers.

The handshake is a strict four-phase one, and the writing side always raises
the request. A reset of the writing side raises it directly. A reset of the
reading side raises only a wake level, which prompts the writing side to raise
the request. The reading side enters flush and answers, and the writing side
drops the request once it sees the answer. The receive FIFO's reading side
answers only after the last entry of a frame that it is delivering, and
starts no frame once it sees the request. Meanwhile the writing side stays in
flush and writes nothing. The reading side leaves flush one
cycle after the request falls and then drops its answer. The writing side
leaves flush once it sees the answer low, so it is always released last. The
extra cycle on the reading side covers the skew between the request
synchronizer and those of the pointers that the flush clears.

The shared pointers are cleared only once the other side has answered (the
writing side while it drops the request, the reading side while it is in
flush and sees the request). A side that is only in its own reset keeps its
pointers, so a running side never sees a pointer jump back. A reset pulse of
any length flushes both sides. For the queue, the ``clk_fab`` side's state is
the top's ``sut_queue_writer`` and the crossbar's discard, both driven by the
partition's ``queue_ready``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - Append messages
     - ``clk_fab`` to ``clk_tx``
     - ``sut_async_fifo``, 8 entries, Gray pointers and an output register.
       The transmitter takes one message in every cycle that it is not
       flushing, so the FIFO can't overflow while ``clk_tx`` is faster than
       ``clk_fab``.
   * - Free messages
     - ``clk_tx`` to ``clk_fab``
     - ``sut_async_fifo``, 8 entries. The transmitter holds a free while the
       FIFO is full.
   * - Settings
     - ``clk_fab`` to ``clk_tx``, ``clk_fab`` to ``clk_rx``
     - ``sut_hold_cross`` (see below)
   * - Grants (limits and their session)
     - ``clk_fab`` to ``clk_tx``
     - ``sut_hold_cross``
   * - Receiver state (expected sequence, far session, acknowledgement,
       limits, request counts, restart echo, count of far frames)
     - ``clk_rx`` to ``clk_tx``
     - ``sut_hold_cross``
   * - Transmitter state (session, link up)
     - ``clk_tx`` to ``clk_rx`` and ``clk_fab``
     - ``sut_hold_cross``
   * - Counters
     - ``clk_tx``, ``clk_rx`` to ``clk_fab``
     - ``sut_hold_cross``
   * - Received NAK
     - ``clk_rx`` to ``clk_tx``
     - ``sut_nak_cross``: its own toggle and holding register, with a sticky
       pending flag, so a NAK never waits behind other state. The toggle is
       kept through a reset of ``clk_rx``, so a NAK in flight is taken once.
   * - Receive FIFO state
     - ``clk_rx`` to ``clk_fab``, back
     - ``sut_rx_fifo``: a Gray count of committed frames forward, a Gray read
       pointer back
   * - Register request
     - pin to ``clk_fab``
     - ``sut_sync`` on ``reg_req``; the other register inputs are held stable
       by the four-phase protocol
   * - Resets across sides
     - every pair above
     - ``sut_sync`` in ``sut_flush_handshake``

``sut_hold_cross`` loads a holding register in the source domain and moves
it with a toggle handshake that repeats without end, so the latest value wins.
The holding register has no reset. A source reset does not stop the
handshake, so the source's reset values keep flowing, and the destination
shows the crossing's default value during its own reset. The copy follows any
source value within 3 source cycles plus 6 destination cycles, and each
synchronizer can add one cycle when it resolves late. Without those cycles this
is about 9.2 ``clk_tx`` cycles for settings and 8.8 ``clk_fab`` cycles for
counters.

The receive FIFO can't cross entry pointers, because one commit adds up to 8
entries at once and a Gray pointer may change by one step only. It crosses
the count of committed frames instead, and the read pointer comes back in Gray
code. The append FIFO has an output register, so a message reaches the
transmitter one cycle after its two synchronizer stages.

The receiver state also carries an 8-bit count of good frames of the far
session other than restart requests. A port whose link is up repeats its
restart request every ``CONTROL_INTERVAL`` until this count moves.

A request count (NAK, control frame, restart) crosses as a value. The
transmitter acts once whenever the count differs from the one it last served,
so several requests that meet in one handshake give one frame, which is what
they ask for. While the link is down, and while the port is
held after a reset, the transmitter takes each NAK and control count as
served. It takes the restart count as seen while held and while no far
session is recorded. The link comes up only on receiver state that crossed
after the restart began, so a count that a reset cleared is never taken for
a request.

Fabric ingress and queue writers
--------------------------------

``fab_tready`` comes from a register and is high whenever the skid buffer is
empty. It does not wait for the queues' flush after a reset of ``clk_fab``,
because each port returns its credits only once its own flush is done.

The staging FIFOs are kept from overflowing by slot credits, not by
``fab_tready``. Each port has 8 credits, one for each entry of its staging
FIFO. A credit is returned when its entry leaves the staging FIFO, taken by
the writer or discarded, and not when its queue slot is freed. The crossbar keeps a count of the credits that it
owes each port and returns one per cycle on ``fab_credit`` from a register. A
pop reaches only the last multiplexer before that register, and discards
reach the count a cycle later through a step register. The count is set to 8
by a reset of ``clk_fab``, and nothing is returned while the port's registered
``queue_ready`` is low, so a port in flush or in its own reset receives no
more entries than the fabric already held credits for. The count stops at 8,
which only a fabric that breaks the rule can reach, and a sticky bit per port
in ``CREDIT_ERROR`` records that case and a beat that finds no staging room.

The crossbar still takes a beat only when every open port's staging FIFO has
room for its entries of the beat. While the fabric keeps to its credits this
always holds, so the skid buffer fills only when the fabric breaks the rule,
and the stream then waits rather than losing entries. A credit comes back in
the third cycle after the cycle in which its entry was taken (ingress
register, staging write, pop, credit register). For beats of four entries
that rotate over the ports, the fourth credit of a beat returns in the sixth
cycle, and a fabric that sends the next beat for the same port four cycles
later holds 6 of the 8 credits if it acts on a credit in the cycle in which it
sees it. The interface budgets rule that out, because ``fab_credit`` leaves a
register 450 ps into the cycle. A fabric that registers the credits and drives
a registered beat acts two cycles late and holds 4, which is just enough for
one beat per cycle. The bench's fabric takes its credits late by
``+credit_delay`` cycles, 2 in the workload and crossbar runs. The crossbar run
keeps one beat per cycle with a delay of 2 cycles, and with 3 it waits for
credit while every queue has room.

Queue slots are kept by destination credits, on ``fab_destination_credit``,
one bit per port and destination. The fabric must hold a slot credit and a
credit of the entry's destination to send it, so every entry taken has a
queue slot and the writer takes its staging head whenever it has a spare
slot. A destination whose class has no far-end credit then fills only its
share of the queue, and the staging FIFO and the port's other destinations
and classes keep flowing. Credits per class would serve the same purpose,
but the fabric and the top would then need each destination's class, and a
new ``DEST_CLASS`` would move queued entries between classes, which took a
class sum of every destination's count in each cycle: 2,581 um2 more at the
top after synthesis, against 464 um2 for credits per destination.

``sut_destination_credit`` counts, for each destination, the credits that
the fabric holds (at most ``DEST_CREDITS``, 128 / (2 x ``D``) and at most 8,
so 8 here) and its entries from the beat's take to the free message. Both
counts move at the same edge, one cycle after the take, so their sum, the
destination's slots, is exact in every cycle. A credit goes back while the
destination has fewer than ``DEST_CREDITS`` slots, or while the sum over the
destinations of the larger of ``DEST_CREDITS`` and their slots was at most
128 - 2 x ``D`` in the cycle before, and only while the destination is below
its cap. The pool check is registered, because the sum of eight counts, the
compare and the grant did not fit one ``clk_fab`` cycle: a trial top's global
route missed setup by 36.2 ps at SS on the credit counts. A check a cycle old
misses the pool grants of two cycles, one per destination in each, so the
margin is 2 x ``D``. That sum then never passes 128, and a destination below
``DEST_CREDITS`` slots always finds its own slots free. A check of the slot
total on top of it would break that: after several pool grants in one cycle
the total can stand above its limit while a destination is still below its
share, which the bench found with credits per class. Every destination can
therefore always hold one full frame, and one destination alone can hold 58
slots while the others hold their 8 credits, which leaves room for the R9
case of traffic over every destination. ``DEST_CAP`` bounds a destination's
slots exactly, and the writer keeps no occupancy of its own. An entry of a
destination of which the fabric holds no credit sets the port's bit in
``CREDIT_ERROR``.

Each partition's ``queue_ready`` is registered once at the top before it
reaches the queue writers and the crossbar. It crosses the die into the
writer's clock gate, and the cycle of lag is harmless because a flushing
partition drops appends anyway. A writer takes frees only while its queue is
ready.

A partition starts the flush of its queue after ``rst_txP_n`` only on a
``clk_txP`` edge, so with ``clk_txP`` stopped its ``queue_ready`` stays high.
The top therefore brings each ``rst_txP_n`` pin into ``clk_fab`` through a
``sut_reset_sync`` and a ``sut_sync``, and holds the registered
``queue_ready`` low from the synchronized level until the partition's
``queue_ready`` has fallen and risen again after the reset's release. The
crossbar and the writer then treat the port as flushing within four edges of
the pin, with or without ``clk_txP``. The partition is not changed.

``DISCARD_COUNT_P`` counts these entries:

* entries with a destination at or above ``D``,
* entries for a port whose queue is flushing,
* the contents of the staging FIFO when a flush starts,
* an append presented to the writer while the queue is flushing.

A cap written below a destination's slots stops its credits until frees
bring its slots under the cap. A cap of 0 gives the destination no credit,
so the fabric keeps its entries, and the rest of the port is unaffected.
``QUEUE_LEVEL_P`` lags the queue by one cycle.

Writes return 0 on ``reg_rdata``. The data registers of the datapath have no
reset, and every control register has one.

Queue read
----------

The scheduler hands the framer one slot per cycle. The read address leaves the
partition from a register, the macro captures it on ``clk_tx_queue``, and its
data is registered at the partition's north edge. The entry is thus in a
partition register three ``clk_tx`` edges after the scheduler chose the slot.
The framer keeps a prefetch buffer of four entries and starts the reads of the
next frame while the current frame's last payload beats leave, so frames go
back to back. A slot is freed once its entry leaves in a frame, so that a
restart can return a frame that has not started to its list.

The write of an entry into the queue macro is complete one ``clk_fab`` edge
after the append message leaves the top. The message then crosses two
synchronizer stages of ``clk_tx`` and the FIFO's output register before the
scheduler can see it, so the read never overtakes the write.

Transmit pipeline
-----------------

The scheduler keeps, per destination, head, tail and count, plus a 128-entry
next-slot table, and a fill timer. The timer starts when the list becomes
non-empty, restarts at each pick of the destination, and saturates. A
destination is ready when it holds 8 entries, when its timer has reached
``FILL_TIMEOUT``, or when it holds the most entries while the port's queue
level is at or above ``NEARLY_FULL``. The queue level counts the entries
appended and not yet freed. The search for the longest list compares counts
saturated at 8, breaks ties toward the lowest destination, and can be 2 to 3
cycles stale.

A frame takes ``min(count, 8, credit)`` entries, where ``credit`` is what its
class has left, with the count and the credit as they were sampled two cycles
before the pick. The pick is round robin over ready destinations whose class
has at least one credit, while the link is up, the replay buffer has one free
beat more than the frame's entries, and fewer than 127 frames are
outstanding. Each class's credit is also kept in a register capped at 8, so
the size is a 4-bit minimum, and the room test is made on the count and on
the capped credit apart.
The beats, the frame count and the credit are reserved at the pick, and the
pick is registered before any entry is read. Picks are spaced 4 cycles apart,
so the credit and room tests always see the previous pick's reservation.
Because of that spacing, one-entry frames sent back to back leave one idle
beat each.

The framer sends the header, the payload beats and the FCS beat. The CRC
register is seeded with 0xFFFFFFFF at the header and folds every beat that
leaves. The FCS beat sends its inverse. Each header and payload beat of a data
frame is also written into the replay buffer at the frame's start address plus
its index, in the cycle that it leaves. The sequence number and the
frame-table entry are assigned when the header leaves, not at the pick. NAK,
control and restart frames are built from registers and are not stored.

Besides the periodic control frame, a control frame is sent when the
acknowledgement or the granted limits have changed since the last header,
unless a credited data frame is waiting to carry them. Every credit return
therefore produces a control frame on an otherwise idle link. The
``CONTROL_INTERVAL`` timer is reset by data frames (new or replayed), control
frames and restart requests, but not by NAK frames. Requested and idle control
frames wait while a replay runs. Byte 21 of a restart request is 0 when its
echo is not valid.

The MAC interface has a ready latency of two. ``mac_tx_ready`` is registered on
entry, and the output stage keeps a skid buffer of two beats, so the framer
sees a registered ready and no single-cycle stall reaches its datapath.

Replay
------

The frame table has 128 entries, indexed by the low seven bits of the sequence
number, each with the frame's start address in the replay buffer and its beat
count (2 to 9). The buffer is a ring of 256 beats. A replay reads the frame
table, then the buffer, one beat per cycle, rewrites byte 19 of the header
with the session at the replay's pick and bytes 22 to 31 with the current
acknowledgement and limits, and sends the
beats through the same FCS stage as new frames. Each replayed frame has one
idle beat before its header, for the buffer read. New frames are not started
while a replay runs, because the buffer has one port.

The order of service follows from that:

* A pending replay goes ahead of a picked frame, which keeps its reservation.
* A NAK is served after the current frame. A NAK during a replay restarts the
  replay from the named frame at the next frame boundary.
* A NAK that arms a replay in the cycle a data frame starts includes that
  frame in the replay.
* A replay skips the frames that an acknowledgement releases while it runs.

The replay timer is held at zero while a replay runs and while no frame is
outstanding. It restarts at every release and when a replay ends.

Restart and queue flush
-----------------------

At a link restart, up to two frames picked but not started lose their
credit and go back to their lists. The walk of such a frame stops, and the
frame on the wire, if any, finishes its reads. Once it has taken its
entries, each unsent frame goes back to the head of its destination's list,
newest first, ahead of the entries appended since its pick, and its
reservation of buffer beats is returned. A frame that emptied its list at
the pick is linked to the entries appended since, in the next cycle without
an append link, since the next-slot table has one write port. An append for
the frame's own destination delays the return by a cycle. The framer then
drops the entries that it read ahead. No frame is picked until the return is
done, and the entries are picked again with the new session's credit, so a
class without credit holds no other class.

On ``queue_flush`` the lists, the picked frames that have not started and all
pending frees are dropped. A data frame already on the wire finishes its reads
and goes out. Only if the flush ends before its reads are done is that frame
sent with zero entries and an uninverted CRC, so the far end rejects it.

Receive path
------------

The receiver opens a frame at a beat with ``mac_rx_first``. Beats without
``_first`` while no frame is open are ignored and are not counted. A frame
is bad, and counted in ``FRAMES_BAD``, when its FCS fails, when
``mac_rx_error`` is set, when its type is above 3, or when a control, NAK or
restart frame does not have length 1 and exactly 3 beats. The echo of a
restart request is valid when byte 20 equals 1.

A data frame of a session other than the recorded far session, or one that
arrives while the link is down, is dropped silently, with no NAK and no
control request. If the receive FIFO overflows or is flushed during a frame,
the frame is dropped and a NAK is requested, but the frame is not counted as
bad. A NAK or control frame is taken only when it carries the recorded far
session.

The gap state, which repeats the NAK request every ``NAK_RETRY``, is cleared
by an accepted data frame, by a control frame whose sequence equals the
expected number, and by a new or forgotten far session. The acknowledgement and the limits
received are reset when a new far session is recorded, and while no far
session is recorded, any session counts as new. When the far session is
forgotten in the same cycle as a restart request arrives, the forgetting
wins. ``LINK_STATUS[23:16]`` reads 0 while no far session is recorded, and
``cfg_rdata`` changes only on reads.

The receive FIFO decides delivery once per frame, at its first entry, so a
frame of the old session that is being delivered when the session changes is
still delivered in full. ``sut_rx_credit`` re-bases the granted limits when
the transmitter's session changes and also when the ``clk_fab`` side of the
queue flush is active. The re-base waits until no frame is being delivered,
and ``grant_valid`` is low while it waits. The transmitter's ``link_restart``
is the reset level of ``clk_rx`` or ``clk_fab``, synchronized into
``clk_tx``.

After a reset of ``clk_tx`` alone, the transmitter takes one more than
``grant_session``, so that record must stay as it is until the transmitter
has read it. ``sut_rx_credit`` takes a queue flush that starts outside its own
reset for a reset of ``clk_tx``. From then on it does not re-base for session
0, the transmitter's reset value, until it has re-based for another session.
The reset value reaches ``sut_rx_credit`` before the ``clk_fab`` side can
leave the flush, because the transmitter state needs at most three
synchronizer passes and the flush handshake five in series.

The transmitter reads its copy of ``grant_session`` 16 ``clk_tx`` cycles
after its own side of the flush has ended. The ``clk_tx`` side leaves flush
only once it has seen a request after its reset, so the ``clk_fab`` side had
started its flush and kept the record before that end. The grant crossing
needs fewer than 16 cycles (see `Crossings`_), so the copy is the kept
record. Until the new session has been granted, the transmitter steps from
255 to 1 rather than to 0, both when it takes the session and at a restart,
because ``sut_rx_credit`` can't tell that 0 from the reset value. Only a reset
of ``clk_fab``, which clears the record, starts the session from 0 again.

NAK latency
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_tx`` cycles
   * - Input register of the FCS beat
     - 1
   * - FCS finish and compare
     - 2
   * - Type decode
     - 1
   * - NAK toggle crossing into ``clk_tx``
     - 3
   * - Replay start and frame-table lookup
     - 2
   * - Replay buffer read
     - 1
   * - Read register
     - 1
   * - MAC output register
     - 1
   * - Total
     - 12, against 17

The crossing counts three ``clk_tx`` edges from the first edge that samples the
toggle. Because ``clk_rx`` and ``clk_tx`` have no fixed phase, the toggle can
wait up to one more cycle for that first edge, so a measured count is 12 or 13.
The 100 ppm offset of ``clk_rx`` shortens the four receive stages by less than
1 ps in all, which does not change the count. The header rewrite of a replayed
frame sits in the read register stage and adds no cycle. The 13-cycle worst
case leaves 4 cycles of the 17.

Sizes
-----

``DESTINATIONS`` is 8 in ``sut_pkg``. The plan allowed about 24,000 cells
per partition and 17,000 at the top. The 256-bit datapath needs far more than
that at any ``DESTINATIONS`` from 8 to 32 (see `Floorplan`_), and 8 comes
nearest, so 8 it is. Synthesis gave these counts, buffers included:

.. list-table::
   :header-rows: 1

   * - ``DESTINATIONS``
     - ``sut_port`` cells
     - ``sut_port`` area
     - Top cells
     - Top area
   * - 16
     - 73,017
     - 9,693 um2
     - 52,273
     - 8,172 um2
   * - 8
     - 68,944
     - 9,217 um2
     - 46,896
     - 7,520 um2

The testbench passes the same runs at 8, 16 and 32.

The queue holds 128 entries per port. The replay buffer holds 256 beats of header and
payload, so 28 full frames of 9 stored beats or 127 of the shortest. The
receive FIFO holds 16 entries. A full frame commits with its FCS beat, and its
first entry reaches ``rxt_data`` 3 to 5 ``clk_fab`` cycles later, counting the
phase between the clocks. The next frame writes its 8 entries between 1.9 and 8.5 ns after that commit, while the
first drains at one entry per nanosecond, so 10 to 12 entries are in use at
the peak. Delivery at 256 Gb/s is faster than the 217.6 Gb/s of payload that
can arrive, so the FIFO never fills and needs no ready.

Throughput
----------

A beat is 256 bits at 1.0625 GHz, so the MAC transmit interface carries
272 Gb/s. A full frame is 10 beats (header, 8 payload beats, FCS beat) and
carries 256 bytes of payload.

.. list-table::
   :header-rows: 1

   * - Case
     - Payload rate
   * - Full frames back to back
     - 8/10 x 272 = 217.6 Gb/s
   * - Full frames with one idle beat each
     - 8/11 x 272 = 197.8 Gb/s
   * - Full frames with two idle beats each
     - 8/12 x 272 = 181.3 Gb/s
   * - Frames of N entries back to back
     - N/(N+2) x 272 Gb/s, 204.0 Gb/s for N = 6, 194.3 Gb/s for N = 5

One idle beat per frame already falls below the 200 Gb/s port rate, which is
why the framer prefetches and the MAC interface has no gap between frames. A
port needs frames of at least 6 entries on average to carry 200 Gb/s, that is
0.735 entries per port clock.

Staging depth
-------------

Each staging FIFO drains one entry per ``clk_fab`` cycle, and the fabric
holds one credit for each of its entries. The hard case is a
stream of beats whose four entries all go to one port, with the port rotating
0, 1, 2, 3. The table gives each FIFO's occupancy after the write of each
cycle, with eight entries per FIFO.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Beat for port
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - 0
     - 0
     - 4
     - 0
     - 0
     - 0
   * - 1
     - 1
     - 3
     - 4
     - 0
     - 0
   * - 2
     - 2
     - 2
     - 3
     - 4
     - 0
   * - 3
     - 3
     - 1
     - 2
     - 3
     - 4
   * - 4
     - 0
     - 4
     - 1
     - 2
     - 3

No FIFO ever holds more than 4 entries, and the credits of a beat's entries
come back in the third to sixth cycle after it, so the fabric holds at least 4
credits of a port whenever that port's next beat is due, and a beat is taken
in every cycle. Each port then gets one entry per cycle, 256 Gb/s at
``clk_fab``. With four entries per FIFO, and so four credits, the credits of
port 0's beat of cycle 0 come back in cycles 3 to 6, and its next beat waits
until cycle 6. Each round of four beats then takes six cycles, which cuts the
stream, and every port's share of it, to two thirds.

MAC ready and skid buffer
-------------------------

``mac_tx_ready`` has a ready latency of two. Its value in cycle n-2 is
registered at the edge that starts cycle n-1, and the output register loads
the beat for cycle n from that registered value, so no path runs from the pin
to the outputs within a cycle. The framer is stalled by a flag of the skid
buffer, which is registered too. When ready falls at the pin in cycle m, no
beat is presented in cycle m+2, and the framer stops pushing in cycle m+3. The
beats that it pushes in cycles m+1 and m+2 go into the skid buffer, so it
holds two beats. When
ready rises again, the skid buffer empties first, and no idle beat appears
between the held beats and the next ones.

Replay bound and fill timer
---------------------------

The replay buffer keeps header and payload beats only, because the FCS is
recomputed on every replay. A frame of N entries therefore takes N+1 beats: a
full frame 9, the shortest frame 2. Since at most 127 frames are outstanding,
the shortest frames fill 254 of the 256 beats, and no mix of frame lengths can
overrun the buffer before the frame limit stops the port.

The round trip of an acknowledgement is counted in port clocks from the first
beat of a full data frame at ``mac_txP_data`` until the acknowledgement that
covers it releases it. ``E`` is the delay of the MAC, PHY and channel in one
direction, which the block does not see.

.. list-table::
   :header-rows: 1

   * - Step
     - Port clocks, far end busy
     - Port clocks, far end idle
   * - Rest of the frame after its first beat
     - 9
     - 9
   * - Channel to the far end
     - E
     - E
   * - Far receiver: input register, FCS, decode, sequence update
     - 5
     - 5
   * - Far crossing of the receiver state into ``clk_tx``
     - 12
     - 12
   * - Far transmitter: current frame ends, next header reaches the pins
     - 12
     - 3
   * - Frame that carries the acknowledgement, header to FCS beat
     - 9
     - 2
   * - Channel back
     - E
     - E
   * - Own receiver: input register, FCS, decode, update
     - 5
     - 5
   * - Own crossing into ``clk_tx``
     - 12
     - 12
   * - Acceptance and release
     - 2
     - 2
   * - Total
     - 66 + 2E
     - 50 + 2E

The crossing figure of 12 is the worst case of ``sut_hold_cross``: a value that
changes just after a transfer has started waits for that transfer's handshake
(about 7 cycles), is then loaded, and crosses in 3 more, plus the output
register.

At full rate a port stores 9 beats in every 10 port clocks. The buffer holds
every beat sent within the round trip while 0.9 x (66 + 2E) <= 256, so the
round trip may reach 284 port clocks and ``E`` may reach 109 port clocks
(102 ns) in each direction. A longer channel does not lose data, but the port
then waits for acknowledgements and its rate drops by the factor 284 / (66 + 2E).
With frames of N entries the frame limit binds only when (66 + 2E) / (N+2)
exceeds 127, which needs a round trip above 381 port clocks, so the beat limit
of full frames is the one to design for.

``REPLAY_TIMEOUT`` must exceed the longest round trip, 66 + 2E, or frames are
resent while their acknowledgement is still on its way. The timer restarts at
every release and at every replay start, so a replay of a full buffer does not
add to the bound. The default of 2048 allows ``E`` up to 991 port clocks. A
lost last frame is resent after ``REPLAY_TIMEOUT`` cycles, 1.93 us at the
default. ``NAK_RETRY`` must exceed the same round trip for the same reason.

The fill timer does not stall the port through the buffer, because short frames
meet the frame limit first, as shown above. Its lower end is set by the rate.
With traffic spread evenly over ``D`` destinations at 0.735 entries per port
clock, a destination gets one entry every D / 0.735 port clocks, and a frame of
6 entries needs 5 of those intervals after its first entry. ``FILL_TIMEOUT``
should therefore be at least 6.8 x D port clocks: 109 for 16 destinations and
218 for 32. The default of 256 meets both. Above that, a longer timer only
delays entries of lightly loaded destinations, and the ``NEARLY_FULL`` rule
keeps the queue from filling while every list waits for its timer.

Floorplan
---------

Utilization counts placed standard cells (taps included, fill and decap
excluded) plus macros, over the core. At the top the partitions count as
macros. The table gives the first estimates from the planned cell areas next
to the placed figures at ``DESTINATIONS`` = 8.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition, estimate
     - Partition, placed
     - Top, estimate
     - Top, placed
   * - Standard cells
     - 4,300 um2
     - 70,504 cells, 10,362 um2
     - 4,200 um2
     - 53,879 cells, 9,356 um2
   * - Macros
     - 2 x 16.72 x 84.0 = 2,809 um2
     - 2,809 um2
     - 16 x 8.36 x 33.6 = 4,494 um2
     - 4,494 um2
   * - Partitions
     - none
     - none
     - 4 x 12,257 = 49,027 um2
     - four placed partitions
   * - Sum
     - 7,109 um2
     -
     - 57,722 um2
     -
   * - Utilization
     - 58%
     - 57.7%
     - 52%
     - 52.3%
   * - Core
     - 12,257 um2
     - 107.1 x 214.4 um
     - 111,003 um2
     - 654.5 x 327.2 um
   * - Outline
     - 78.3 x 156.6 um, twice as high as wide
     - 2:1, tall
     - 471.2 x 235.6 um, twice as wide as high
     - 2:1, wide

The estimates were low because each level holds about 13,200 to 13,800
flops. In the partition they sit in the receive FIFO
(16 entries of 273 bits), the 256-bit beat registers of the datapath, the
frame table and the holding registers of the crossings. At the top they sit in
the two-beat skid buffer and the register of the 1,056-bit stream and in the
four staging FIFOs of 8 x 261 bits. The outlines and coordinates below are
those of the estimate and are kept for the wire and clock estimates that
follow.

The partition's core fills its outline. The four partitions in a row with
three channels of 12 um take 4 x 78.3 + 3 x 12 = 349.1 um of the die's width.
The row is centred, so 61 um are left at each end for the register port and
scan logic in the west and spare area in the east. Above the row remain
235.6 - 156.6 = 79.0 um, of which the queue strip takes 33.6 um and the
crossbar, queue writers and ingress take the remaining 45.4 um across the
whole width. Each port's four queue macros side by side are 33.4 um wide and
sit above the west half of their partition, over its queue read pins. The two
replay macros take 33.4 um of the partition's 78.3 um width in its southern
half and leave 44.8 um between them for the transmit and receive logic.

The coordinates used for the wire estimates below put the origin at the
southwest corner of the die. Partition p spans x = 61.0 + 90.3p to
139.3 + 90.3p and y = 0 to 156.6, and its ``clk_fab`` pin is at the middle of
its north edge, at x = 100.2, 190.4, 280.7 and 371.0.

At the top, each MAC, clock and reset pin stands straight below its
partition pin, and each receive-transport pin straight above its partition
pin on the north edge, on the same layer. The fabric pins take the north edge
between port 1's and port 2's receive-transport pins, ordered by bit slice.
Left to the pin placer, each port's 270 receive-transport pins were packed
into 7 to 9 um, and port 1's, kept west of the fabric pins, overflowed the
global route by 438 in one column. The registers that write a queue macro
are moved to the macro pins they drive after global placement and are
legalized in the channel beside the macro, where the trunk's queue leaf
reaches them. Placed by their fan-in alone, one macro's write registers stood
up to 190 um away.

Clock distribution
------------------

``clk_fab`` enters at the northwest corner and must reach ``u_port3``'s pin,
371.0 + 79.0 = 450.0 um away. Its trunk runs east along the north side to the
centre of the die at x = 235.6, then splits twice, to x = 145.3 and 325.9 and
then to the four partition pins. Every partition pin is then exactly 450.0 um
of wire from the root (235.6 + 90.3 + 45.1 + 79.0), with the same number of
repeaters. The top's own taps come off the last level of the same tree at the
same wire length.

The trunk is estimated with BUFx12f repeaters every 100 um on M6 and M7,
with the platform's RC (0.0122 kohm/um and 0.162 fF/um on average over the two
layers) and Elmore delay for the wire.

.. list-table::
   :header-rows: 1

   * - Corner
     - Repeater, per 100 um
     - Wire, per 100 um
     - 450 um of trunk
   * - SS
     - 34.5 ps
     - 12.5 ps
     - 212 ps
   * - TT
     - 25.5 ps
     - 12.7 ps
     - 172 ps
   * - FF
     - 19.6 ps
     - 13.0 ps
     - 147 ps

With the root buffer, about 250 ps reach a partition pin at SS, within the
budget of 380 ps. The partition adds at most 180 ps, which keeps every sink
under the insertion limit of 600 ps.

ASAP7 has one RC set, so the wire delay is the same at every corner while the
repeater delay falls to 57% from SS to FF. A tree that balances a short branch
against a long one with extra cells holds only at the corner where it was
balanced (see A Global-Local Optimization Framework for Simultaneous
Multi-Mode Multi-Corner Clock Skew Variation Reduction, Motivation). For
example, a direct branch of 179 um to ``u_port0``, padded at SS to match the
450 um branch to ``u_port3``, leaves ``u_port3`` 16 ps late at FF with the
trunk on M6 and M7, and about 60 ps late with the default clock-wire RC of the
lower layers. With equal wire length and equal repeater counts, every branch
scales alike. The skew of ``clk_fab`` is therefore split into 50 ps inside the
partition and 50 ps for the trunk and the top, at every corner, which sums to
the block's limit of 100 ps and keeps the partition inside its own 80 ps.

Port budgets
------------

The partition's input and output delays in ``constraints/sut_port.func.sdc``
count from the mean clock arrival at the partition's registers. They are
derived from the top's budgets and from the top's own paths as placed, with
ideal clocks, and must be revisited once the clock trees are built. An input
delay is what the top and the wire use before the partition pin. An output
delay is what the top still needs after the partition pin.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Delay
     - Derivation
   * - ``mac_tx_*`` outputs
     - ``clk_tx``
     - 560 ps
     - Top budget 420 ps, top path 95 ps, and 40 ps for the top's clock
       insertion
   * - ``mac_tx_ready``, ``mac_rx_*`` inputs
     - ``clk_tx``, ``clk_rx``
     - 530 ps
     - Top budget 420 ps and top path 110 ps
   * - ``rxt_*`` outputs
     - ``clk_fab``
     - 620 ps
     - Top budget 500 ps, top path 90 ps, and 30 ps of skew
   * - ``rxt_credit_*`` inputs
     - ``clk_fab``
     - 640 ps
     - Top budget 500 ps, top path 105 ps, and 30 ps of skew
   * - ``queue_append_*`` inputs
     - ``clk_fab``
     - 300 ps
     - Top path 240 ps and 60 ps
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` inputs
     - ``clk_fab``
     - 650 ps
     - Top path 630 ps and 20 ps
   * - ``queue_free_*``, ``cfg_rdata`` outputs
     - ``clk_fab``
     - 400 ps
     - What the top needs after the pin
   * - ``queue_ready`` output
     - ``clk_fab``
     - 600 ps
     - What the top needs after the pin, up to its register
   * - ``queue_rd_en``, ``queue_rd_addr`` outputs
     - ``clk_tx_queue``
     - 110 ps max, -60 ps min
     - Against the macros' ``rclk`` through the top's buffering
   * - ``queue_rd_data`` inputs
     - ``clk_tx_queue``
     - 260 ps max, 190 ps min
     - 240 ps clock-to-output at SS and 10 ps of wire, 196 ps early

The queue read interface is timed against the forwarded clock
``clk_tx_queue`` at the partition's pin, so the top's buffering between that
pin and the four ``rclk`` pins is part of the delay. The fabric inputs
(400 ps), ``fab_tready`` and ``fab_credit`` (450 ps) reach only the top's
registers.

Hold buffers
------------

Hold buffers may take 8% of cell area in the partition (344 um2) and 10% at the
top (420 um2). The estimate uses HB2xp67 (0.0729 um2, about 24 ps at FF after
the 5% early derate), scan flops with 36 to 40 ps clock-to-output at FF after
the derate, and 8 ps of hold uncertainty.

The queue and replay macros have typical views only, so their 50 ps hold also
applies at FF, and with the 10% derate and the uncertainty an input must stay
63 ps after the macro's clock. A register on the macro's own leaf gives 36 to
40 ps and needs two buffers per input. The registers that drive the macro's
inputs therefore sit on a leaf that arrives 25 to 30 ps after the macro's
clock at FF. Their data then arrives 61 to 70 ps after it, and one buffer at
most is needed. At SS that leaf is about 60 ps late, which the write path
pays from about 750 ps of setup slack (1,000 ps less 30 ps uncertainty, 55 ps
derated setup, 84 ps clock-to-output, 20 ps of wire and the 60 ps leaf).

.. list-table::
   :header-rows: 1

   * - Source
     - Partition
     - Top
   * - Queue macro write inputs (16 x 72), one buffer each at most
     - none
     - 1,152, 84.0 um2
   * - Replay macro inputs (2 x 138), one buffer each at most
     - 276, 20.1 um2
     - none
   * - MAC receive inputs, one buffer each
     - 265, 19.3 um2
     - none
   * - Scan shift hops inside one tree, 10% of about 10,000 flops per level
     - 1,000, 72.9 um2
     - 1,000, 72.9 um2
   * - Functional short paths, 5% of about 10,000 flops per level
     - 500, 36.5 um2
     - 500, 36.5 um2
   * - Total
     - 149 um2, 43% of 344
     - 193 um2, 46% of 420

Without the late leaf, the queue macros alone would take 2 x 84.0 = 168 um2,
40% of the top's budget. The MAC receive inputs change at the mean clock edge
with no minimum delay, and their registers can be clocked up to 40 ps after
it. The 8 queue read outputs of a partition launch about when the macros'
``rclk`` arrives and need one buffer each, 0.6 um2, which the total
includes. Scan hops between trees, and between clock domains, go through a
lockup latch and have half a test clock (5 ns) of hold margin, so they need no
buffer. Crossings have no hold check. The flop counts are estimates until
synthesis, and the shares of 10% and 5% are assumptions to check on the first
routed database.

Clock trees and hold repair as built
------------------------------------

The trees are built by the tool's tree builder (``flow/cts.tcl``) with the
settings in ``flow/closing.tcl``, after four steps of the flow's own that the
builder does not do. At the top, ``clk_fab`` gets the planned trunk first
(``flow/clock_trunk.tcl``, with the settings under ``clock_trunk`` in the
top's settings). A buffered line runs from the pin to the middle of the
partition row, an H reaches a branch point above each partition pin, and from
each branch point lines of one length go to the partition pin, to the
register taps of its column and to the queue macros of its port. The builder
then builds only the trees below the taps. Each queue macro's write clock and
its data registers hang on a leaf of their own, whose delay lines are chosen
at FF for a lead of 25 to 30 ps, and the early leaves are padded with BUFx4
up to the arrival of 95% of the registers at SS. Steps 2 and 5 below apply
where there is no trunk, in the partition.

1. Every clock gate that drives more than 48 registers is split into copies,
   each driving one region of its registers, found by halving their box
   along its longer side. At the top, about 12,500 of the 13,222 registers sit
   behind 38 gates, and a gate over 1,090 registers grew a tree of its own
   about four stages deep, which the builder did not balance against the
   ungated registers (294 ps of skew in a trial, 188 ps after the split).
2. The memories' clock pins are taken off before the tree is built and hung
   afterwards one stage above the leaf that clocks most of the registers
   driving their inputs. Otherwise the builder puts the memories on a tree of
   their own, balanced apart from the registers that write them. This does
   not reach the planned lead of 25 to 30 ps at FF (see the run record), so
   hold repair pads the memories' inputs.
3. ``clk_tx_queue`` is tapped from the ``clk_tx`` tree at the net whose
   arrival is closest to 164 ps ahead of the registers' mean, and nearest to
   the pin among those within 10 ps of that, so that the queue macros' read
   clock arrives at the top about when the partition's registers see theirs.
   With a lead of 40 ps the read clocks reached 415 ps at SS in the sixth
   pass, 130 ps after the registers, which broke the block's skew limit.
4. The scan chains are reordered within each run between lockup latches, leaf
   by leaf, with the first and last flop of each run kept in place. They were
   stitched by location before the tree existed, and most hops joined leaves
   far apart in the tree: hold repair then spent 7,733 buffers in the
   partition, nearly all on scan inputs, and ran out of buffers at the top.
5. At the top, the builder puts the 352 clock-gate copies and the four
   partition pins on one macro tree, clustered here in tens within 50 um, and
   balances it against the ungated registers with delay buffers at the
   root. After that, each branch whose earliest register arrives before the
   arrival reached by 95% of the top's registers at SS gets BUFx4 padding
   ahead of its driver, up to three passes. A partition counts with its pin
   arrival plus its mean register arrival from its view, and its pin is held
   under 378 ps, so that it stays within the 380 ps budget. In a trial of the
   tree stage this took the top's registers from 485.5 to 613.5 ps to 531.6
   to 583.0 ps at SS, and the skew across the top's and the partitions'
   registers from 136.9 to 125.7 ps at SS and from 86.9 to 64.2 ps at FF.
6. A register that the builder left more than the cluster diameter (40 um)
   from its leaf buffer is moved to the nearest other leaf of its tree. In
   the sixth pass three receive FIFO registers sat about 60 um from their
   leaf, and their clock pins missed the 60 ps slew limit at TT (66.8 ps).
   A register with no other leaf of its tree within that distance stays,
   and the ECO's clock session buffers its wire (see below).
7. In the partition, ``clk_tx`` and ``clk_rx`` each get a line of BUFx4 at
   their port, so that their registers arrive with ``clk_fab``'s registers
   plus the mean of the top's trunk delays to the partition pins (362.3 ps
   at SS, ``constraints/sut_port_trunk.tcl``). In scan shift the three clocks are
   one, and without the lines every path from a port clock's register into a
   ``clk_fab`` register missed hold by up to 213 ps at SS in flat timing
   (about 160 endpoints in each copy). The lines cost the port clocks about
   230 ps of insertion at SS, which the functional mode's 5% derates turn
   into setup lost at the MAC inputs (the worst ``clk_rx`` path kept 23.9 ps
   at global route).

Wires of the trees are estimated on M5, whose resistance is about a third of
the layers that the kit's estimate uses. Setup and hold are repaired after the
tree with the scan enable left free, so that shift paths inside one tree are
repaired as functional paths, with a hold margin of 15 ps at SS and FF. A
session with the shift constraints then repairs hold once more
(``flow/hold_shift.tcl``), since the paths into the crossings' first stages
are timed only in shift, where the clocks are one. In the partition this took
1,018 endpoints from -117.6 ps to +14.4 ps with 2,666 buffers, which the
routed database's hold ECO had been left to mend before (463 endpoints and
666 delay cells in the fifth pass, whose route then did not end). Both
levels run that session once for each corner. The partition's shift
constraints give ``clk_fab`` the trunk as an early and a late source latency
at each corner, 0.95 of the earliest and 1.05 of the latest arrival at the
four partition pins, because the timer does not derate a source latency.
After detailed routing, a hold ECO on the extracted database runs once with the
functional constraints and once with the shift constraints, each in a session
of its own, since scan shift times the cross-domain data pins that the
functional mode leaves to the crossings. The top's sessions take one corner
each, so that its MAC clocks get that corner's partition arrival.

The ECO reads the parasitics from a SPEF that a session of its own extracts,
because extraction rewrites the wires it reads and drops the router's
patches, and a database written after it reads as about a million violations
to the detailed router. Each endpoint under 5 ps of hold gets one delay cell
(HB1xp67 to HB4xp67) beside it, sized up while 30 ps of setup is left in
both modes; the func session keeps its setup slack at SS for the later
sessions, since a cell on a D pin slows its func path too. An output port's
cell stands at the port's driver. The unchanged cells are locked while the
new ones are legalized, a full global route gives the guides, and only the
nets without wires keep them, since track assignment works on every guide
and lays new wires beside the old ones of a routed net.

The top's ECO starts with a slew session, which buffers and sizes the nets
over the slew and capacitance limits on the extracted wires. The sixth pass's
top routed with 131 pins over the 320 ps limit at SS (worst 407.3 ps), on
long register-port and configuration nets across the four partitions and on
BUFx2 and delay-cell drivers of 70 to 140 um nets, all of which its global
route's repair had left within a slew margin of 10%. That margin is now 25%,
as in the partition.

Both levels' ECO begins with a clock session at TT for the slew at
registers' clock pins (60 ps at TT), net by net, on pins over 54 ps. Where
half a net's registers or more are over, its driver goes to SLVT and, if
that is not enough, one BUFx4 at the centre of its loads takes them all, so
that they keep one clock; a pin alone gets a BUFx4 halfway along its wire
from the driver, which moves its clock little. Memory clock pins are left
as the tree builds them. The sessions' new cells are then routed with every
other wire of the level taken up and routed again: a route of the new nets
alone, with the other wires kept, rose to hundreds of violations in the
partition and thousands in the top, from markers that the router reads
back from its own routed database, and did not converge.

The fabric inputs were left out of the hold estimate above. Their input
delay counts from the register nearest the mean ``clk_fab`` arrival with no
minimum, so each of the 1,057 inputs must stay about 70 ps after the edge at
SS: the early and late derates of 5% on an insertion of about 700 ps, and
8 ps of uncertainty. With buffers of about 24 ps that took chains of three,
and in the second pass 7,592 of the top's 9,974 hold buffers stood in the
crossbar under the fabric pins, where global routing then failed to
converge. The top therefore lets repair use the delay cells HB1xp67 to
HB4xp67, which the kit's rule against fractional drives otherwise bars, and
one HB4xp67 (about 67 ps at SS) serves an input. In the third pass the tree
stage needed 3,452 hold buffers (3.4% of cell area) where the second needed
9,974 (6.8%).

The partition's timing view gives ``clk_tx_queue`` a combinational arc from
``clk_tx``, so that the top propagates the clock through the partition. The
view writer gives a clock-to-output arc, which the timer does not follow: the
top's generated read clock then started at the partition pin with no
insertion, and in a trial the queue read data missed hold by 367 ps.

The top's MAC ports count their budgets from the partition's registers,
which the top sees only through the timing view. The views therefore come
with the partition's mean register arrival for each clock and corner
(``constraints/sut_port_arrival.tcl``), and the top's SDC gives it to a
virtual clock of each port clock for the MAC side. A session with several
corners takes the slow one; the fast corner's hold then rests on the
partition's own closure against the same budgets. Against the bare port clock
the MAC inputs missed hold by 188 ps in a trial.

The top does not wait for the partition's final database. It is placed,
clocked and routed on views written from the partition's global route
(``make sut_port-early``), with their own register arrivals, so that both
levels route at the same time. The top's hold ECO, its final reports and its
sign-off then read the final views. The clock arrival of an early view can
differ from the final one by some tens of picoseconds, and the ECO repairs
the hold that this moves.

Power grid and IR drop
----------------------

The static IR-drop limit of 3% of the supply is split into 1% inside the
partition and 2% on the top's grid. The partition's grid is fed only at its
M6 pins, and the top's grid delivers the partition's whole current to those
pins. The two drops are in series on the same current path, so a cell in the
partition sees the top's drop at the pin plus the partition's own drop from
the pin. Sign-off of each level measures only its own part (the partition from
ideal sources at its pins), so the parts must add up to 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At TT, 0.70 V
     - At SS, 0.63 V
   * - Partition, from its M6 pins
     - 1%
     - 7.0 mV
     - 6.3 mV
   * - Top, from its M7 pins to each partition pin
     - 2%
     - 14.0 mV
     - 12.6 mV
   * - Sum
     - 3%
     - 21.0 mV
     - 18.9 mV

The macros are counted at 6 mW per replay macro (12 mW per partition) and
3 mW per queue macro (48 mW at the top). A project script adds the top's drop
at each partition's pins to that partition's worst drop.

The top is fed at the package bumps: a checkerboard of VDD and VSS bumps at a
40 um pitch with 16 um pads, where each M7 strap under a pad is fed along its
whole run under the pad (``scripts/bump_sources.tcl``). Since the kit allows
M7 straps up to 0.544 um wide, the drop is set by their pitch. The partition
keeps straps of M5 and M6 at a 5.4 um pitch. The top has M5 at 2.7 um, M6 at
5.4 um and M7 at 2.7 um, where the sixth pass had 5.4, 5.4 and 10.8 um.

.. list-table:: Top's static drop on the sixth pass's layout, VDD at TT
   :header-rows: 1

   * - M7 pitch
     - Feed
     - Drop
   * - 10.8 um
     - one point on each strap under a pad
     - 8.94%
   * - 10.8 um
     - each strap along its run under the pad
     - 6.68%
   * - 5.4 um
     - each strap along its run under the pad
     - 4.63%
   * - 2.7 um
     - each strap along its run under the pad
     - 3.53%

With the M7 pitch at 2.7 um the worst drop stood at the queue macros, whose
M4 supply bars a 5.4 um M5 pitch crosses with one or two straps, hence the
finer M5 pitch at the top.
