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
       for ports whose queue is flushing.
   * - ``sut_queue_writer``
     - top
     - ``clk_fab``
     - One per port. Keeps the 128-slot free map and each destination's
       occupancy and cap, writes the entry into the queue memory, and sends
       an append message (destination, slot). Takes freed slots back.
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
in each partition: for the queue (``clk_fab`` and ``clk_tx``) and for the
receive FIFO (``clk_rx`` and ``clk_fab``). Each side has a flush output that
holds its part of the shared state empty. A reset of either side starts a
flush. The side that starts it raises a request, the other side enters flush
and answers, the request falls only once the answer has been seen, and the
answering side leaves flush when the request falls. The starting side leaves
flush last, once it sees that the answer has fallen. A reset pulse of any
length thus flushes both sides, and the side that writes the shared state is
released last. For the queue, the ``clk_fab`` side's state is the top's
``sut_queue_writer`` and the crossbar's discard, both driven by the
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
     - ``sut_async_fifo``, 8 entries, Gray pointers. The transmitter takes
       one message in every cycle that it is not flushing, so the FIFO can't
       overflow while ``clk_tx`` is faster than ``clk_fab``.
   * - Free messages
     - ``clk_tx`` to ``clk_fab``
     - ``sut_async_fifo``, 8 entries. The transmitter holds a free while the
       FIFO is full.
   * - Settings
     - ``clk_fab`` to ``clk_tx``, ``clk_fab`` to ``clk_rx``
     - ``sut_hold_cross``: a holding register and a toggle handshake that
       repeats without end, so the latest value wins.
   * - Grants (limits and their session)
     - ``clk_fab`` to ``clk_tx``
     - ``sut_hold_cross``
   * - Receiver state (expected sequence, far session, acknowledgement,
       limits, request counts, restart echo)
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
       pending flag, so a NAK never waits behind other state.
   * - Receive FIFO pointers
     - ``clk_rx`` to ``clk_fab``, back
     - Gray pointers in ``sut_rx_fifo``
   * - Register request
     - pin to ``clk_fab``
     - ``sut_sync`` on ``reg_req``; the other register inputs are held stable
       by the four-phase protocol
   * - Resets across sides
     - every pair above
     - ``sut_sync`` in ``sut_flush_handshake``

A request count (NAK, control frame, restart) crosses as a value. The
transmitter acts once whenever the count differs from the one it last served,
so several requests that meet in one handshake give one frame, which is what
they ask for.

Queue read
----------

The scheduler hands the framer one slot per cycle. The read address leaves the
partition from a register, the macro captures it on ``clk_tx_queue``, and its
data is registered at the partition's north edge. The entry is thus in a
partition register three ``clk_tx`` edges after the scheduler chose the slot.
The framer keeps a prefetch buffer of four entries and starts the reads of the
next frame while the current frame's last payload beats leave, so frames go
back to back. A slot is freed once its data is in the prefetch buffer.

The write of an entry into the queue macro is complete one ``clk_fab`` edge
after the append message leaves the top. The message then crosses two
synchronizer stages of ``clk_tx`` before the scheduler can see it, so the
read never overtakes the write.

Transmit pipeline
-----------------

The scheduler keeps, per destination, head, tail and count, plus a 128-entry
next-slot table, and a fill timer that runs while the list is not empty and
restarts when a frame takes the list's entries. A destination is ready when it
holds 8 entries, when its timer has reached ``FILL_TIMEOUT``, or when it holds
the most entries while the port's queue level is at or above ``NEARLY_FULL``.
A frame takes ``min(count, 8)`` entries. The pick is round robin over ready
destinations whose class has that many credits, while the link is up, the
replay buffer has ``min(count, 8) + 1`` free beats, and fewer than 127 frames
are outstanding. The credit test and the ``sent[c]`` update are made in the
same cycle. The pick is registered before any entry is read.

The framer sends the header, the payload beats and the FCS beat. The CRC
register is seeded with 0xFFFFFFFF at the header and folds every beat that
leaves. The FCS beat sends its inverse. Each header and payload beat of a data
frame is also written into the replay buffer at the frame's start address plus
its index, in the cycle that it leaves. NAK, control and restart frames are
built from registers and are not stored.

The MAC interface has a ready latency of two. ``mac_tx_ready`` is registered on
entry, and the output stage keeps a skid buffer of two beats, so the framer
sees a registered ready and no single-cycle stall reaches its datapath.

Replay
------

The frame table has 128 entries, indexed by the low seven bits of the sequence
number, each with the frame's start address in the replay buffer and its beat
count (2 to 9). The buffer is a ring of 256 beats. A replay reads the frame
table, then the buffer, one beat per cycle, rewrites bytes 19 and 22 to 31 of
the header with the current session, acknowledgement and limits, and sends the
beats through the same FCS stage as new frames. New frames are not started
while a replay runs, because the buffer has one port.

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

The receive clock can run 100 ppm fast. At 941 ps per cycle that moves an edge
by 0.1 ps per cycle, which the crossing's third cycle covers. The header
rewrite of a replayed frame sits in the read register stage, and adds no cycle.

Sizes
-----

``DESTINATIONS`` is set in ``sut_pkg`` from the first synthesis. The queue
holds 128 entries per port. The replay buffer holds 256 beats of header and
payload, so 28 full frames of 9 stored beats or 127 of the shortest. The
receive FIFO holds 16 entries. A full frame commits with its FCS beat, and the next frame can write 8 entries while about 6 of the first drain, so at most 10 are in use.
