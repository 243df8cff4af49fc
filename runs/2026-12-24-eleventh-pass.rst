Eleventh pass, 2026-12-24
=========================

This pass started on a replaced machine with no build folder. It brought in
the RTL mends of four faults seen at the ports, the trunk's derate in the
partition's shift constraints, and trial runs of both levels on the new RTL.
OpenROAD stages use 4 threads up to placement and 8 after it; the trial
runs of the two levels ran side by side on cores 0 to 7 and 8 to 14.

RTL and constraint changes
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Test
   * - A class without far-end credit filled its port's queue, and the
       port's other classes stopped behind it
     - Destination credits on ``fab_destination_credit``, one per queue
       slot (1241af4, ee4ff51, f4ac377)
     - ``+test=stall_class``, now inside ``+test=stall_port``
   * - A destination with more entries than the far end ever granted
       credits never sent
     - Frames carry at most the class's credit (3ea24fa)
     - ``+test=short_credit``, inside ``+test=credit``
   * - A reset of ``clk_rxP`` made the transmitter see NAK events that
       never happened
     - The NAK toggle is kept through the source reset, and the transmitter
       takes the NAK and control counts as served while the link is down or
       held (9760ca7); a replayed header takes the session at its pick
       (a77d300)
     - ``+test=reset_nak`` and ``+test=reset_nak_request``, inside
       ``+test=reset_ports
   * - A reset of ``clk_rxP`` cut a frame being delivered on ``rxtP``
     - The receive FIFO finishes the frame before its flush (4750b26)
     - ``+test=reset_delivery``, inside ``+test=reset_ports``, and a
       whole-frame monitor on every ``rxtP``
   * - The partition's shift hold took the ``clk_fab`` trunk with no OCV
     - Early and late source latency at 0.95 and 1.05 of the trunk's
       arrival (a70a0b7)
     - The partition's shift hold sessions after the tree

Class credits and their area
----------------------------

The first mend of the stalled class gave the fabric credits per port and
class. The top then had to know each destination's class, and a new
``DEST_CLASS`` moves a destination's queued entries between classes, so the
credit logic summed every destination's count by class in each cycle. The
synthesized top grew from 7,551.5 to 10,132.5 um2 (46,912 to 68,996 cells),
about 1.1% of the top's core, where the ninth pass stood at 51.1% against
52%. Credits per destination need no class and no class sums, bound each
destination by its cap exactly, and take the top to 8,015.4 um2 (51,503
cells).

The bench written for the class credits found that all eight classes could
take a pool credit in one cycle, after which the slot total (122) stood over
the 120 that a second check allowed, and a class at 5 slots got no more
credit. The total check was removed for destinations (ee4ff51): the pool
rule's margin already keeps the sum of every destination's share at or below
128.

Trial top
---------

The top was taken through global routing on the destination credits of
1241af4, with the partition's early views of a shakedown partition run on
the RTL before the mends (old outline, 110.16 x 220.32 um core). It was a
trial: the partition's outline changed with the new RTL, so the top must be
placed again on the final partition's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 681.9 x 341.3 um, 1,094 fabric pins by bit slice
   * - Placement
     - 9,870 um2 of cells, 50.6%
   * - Clock tree
     - 10,831 um2, 51.0%, setup -5.9 ps at SS, 3,164 hold buffers (2.99%),
       queue lead at FF 26.3 to 26.9 ps
   * - Global route
     - overflow 0 on every layer; setup -36.2 ps at SS on 260 endpoints
       before repair, the worst at ``g_writer[2].u_destination_credit``
       (``granted``); stopped in its repair

The credit logic's grant path (eight slot counts, their sum, the pool
compare, the grant and the credit count) did not fit one cycle. The pool
check is now registered, with a margin of 2 x ``D`` (f4ac377).

The bench was then brought to destination credits (c562d10, b6d9508). All
sixteen runs pass (the twelve of the sign-off, ``session_wrap``,
``stall_class``, ``short_credit`` and ``reset_delivery``), with
``port_gbps`` 217.5 and ``nak_replay_cycles`` 13. In ``stall_class`` the
destination without far-end credit stops at 58 slots while the other seven
keep 8 each, and 40 entries of another class reach the far end. On the RTL
before the mends the same run delivers 0 of 40 with ``QUEUE_LEVEL_0`` at
128. ``signoff run --only lock,design,bench,coverage,mutants`` on the top's
configuration:

.. code-block:: text

   PASS  bench        23 of 23 items passed, 1192 s
   PASS  coverage     3 of 3 items passed, 1196 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 98.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 2486 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The new RTL moved the draw. Five mutants survive, none yet answered by a
better test:

- 16: ``request == acknowledge_sync`` stuck at 1 as the load condition of a
  ``sut_hold_cross`` holding register (the transmit counters' copy to
  ``clk_fab``), so the register loads in every cycle.
- 27: bit 4 of the acknowledgement that a restart with a new far session
  sets (``far_ack`` in the receiver) inverted.
- 28: bit 3 of a constant written into the scheduler's slot list memory
  inverted.
- 100: ``!read_flush`` stuck at 1 in the receive FIFO's new start
  condition.
- 107: bit 6 of the receiver's NAK request count stuck at 1.

Partition
---------

The partition was run three times on the way to the final RTL, each in a
build folder of its own: a shakedown on the RTL before the mends (with the
trunk's derate), one on the mends of the first, second and fourth faults
(ee4ff51), and one on the final RTL (3088d2a).

.. list-table::
   :header-rows: 1

   * - Run
     - Shift hold after the tree, SS and FF, before repair
     - Global route
   * - Shakedown, RTL of dbb05eb
     - -51.7 and -28.1 ps (eighth pass, underated trunk: -33.3 and
       -20.6 ps)
     - 57.9% of the core at 110.160 x 220.320 um, setup +26.9 ps,
       3,493 hold buffers (2.27%)
   * - ee4ff51, repair growth 1.12
     - -60.1 and -21.9 ps
     - 57.1% at 111.240 x 222.480 um, setup +12.2 ps, hold +6.9 ps at SS,
       3,858 hold buffers (2.50%)
   * - 3088d2a, outline fixed
     - -84.2 and -25.6 ps, repaired to +15.3 and +14.9 ps
     - 57.0%, 11,212.5 um2 of cells, setup +11.9 ps, overflow 0,
       3,539 hold buffers (2.30%)

The derated trunk makes the first stages of the crossings into ``clk_fab``
registers the worst shift hold paths, as flat timing had found them. The
shakedown's cells grew 9.1% from synthesis to global routing against the
10% that the floorplan allowed, before the ECO's hold buffers, so the
repair growth went to 1.12 (8be162e). The outline that these settings gave
is now fixed in the partition's settings (d6adf70), so that the top's
floorplan holds through a small RTL change.

The final-RTL run went on from its global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Detailed routing
     - about 1 h at 8 threads, 22,447, 3,384, 2,407, 51, 3, 3 and 0
       violations by iteration; 584,355 um of wire
   * - ECO, setup session (SS and FF)
     - 9 endpoints under 5 ps; 13 SLVT swaps, worst setup +8.7 ps
   * - ECO, func sessions, SS and FF one at a time
     - no endpoint under 5 ps of hold
   * - ECO, shift sessions
     - SS: 1 endpoint under 5 ps, no change; FF: 58 endpoints under 5 ps,
       82 RVT swaps and one delay cell (``u_tx_state_rx`` request
       synchronizer, -1.7 to +9.3 ps)
   * - ECO route
     - its first try stopped with DRT-1231 (no access point at
       ``u_transmitter.u_framer.free_buffer[1][7]``/SE), as in the fifth
       and eighth passes; the second stopped the same way at
       ``u_rx_fifo.entry[2053]``/SE and the third at
       ``u_transmitter.u_replay.frame_start[32][7]``/SI; the fourth takes
       up every signal wire (77,652 nets) and was running when the session
       ended

The eighth pass met the same stops and took the delay-cell floor to 1 ps,
so that its ECO needed no route. This ECO's one delay cell is for an
endpoint at -1.7 ps that swaps could not lift to that floor. Each try adds
the stopped register's neighbours to the nets routed again.

Before the final database existed, ``signoff run --only
size,equiv,rtl,structure,crossings,gatesim`` on the partition read its
synthesized netlist: size passes (69,702 cells synthesized), and gatesim
passes all twelve bench runs on that netlist (12 of 13 items; the thirteenth
is the final netlist, which did not exist yet). The other groups need the
final database and did not run.

Top
---

The top's second run is on the final top RTL, placed on the early views of
the ee4ff51 partition run (same outline and pins as the final partition).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - check_floorplan.tcl: 67,059 passed, 0 failed, utilization 50.7%
   * - Clock tree
     - core 686.8 x 343.4 um, 10,610.5 um2 of cells, 51.1%, setup +0.3 ps
       at SS, 3,215 hold buffers (3.11%), SLVT 0.4%; queue lead at FF 25.6
       to 27.8 ps; the trunk's estimate puts the partition pins at 410.4 to
       415.5 ps at SS
   * - Global route
     - overflow 0 on every layer; setup repair from -36.5 to +20.3 ps,
       then -26.1 ps WNS and -60.2 ps TNS at SS after the hold repair, on
       4 endpoints; 10,841.4 um2, 51.2%, 3,289 hold buffers (3.11%)

.. image:: 2026-12-24-eleventh-pass/biberach_sut_grt.png

The top after global routing (``scripts/layout_png.py``): the crossbar and
the credit logic under the fabric pins in the middle of the north edge, the
queue macros in the strip above the partitions.

The worst paths at global routing, from the unit report:

.. code-block:: text

   unit                        slack_ps  failing  worst path
   g_writer[0].u_queue_writer     -26.1        2  u_crossbar.g_port[0].u_staging.read_select[5]$_SDFFE_PP0P_/QN -> g_writer[0].u_queue_writer.write_data[158]$_DFF_P_/D
   (ports)                        -13.5        1  g_writer[0].u_destination_credit.destination_credit[5]$_SDFF_PP0_/QN -> fab_destination_credit[5]
   g_writer[2].u_queue_writer      -0.2        1  beat_port_count[4]$_DFF_P_/QN -> g_writer[2].u_queue_writer.head_destination[2]$_DFF_P_/D

The first is the staging-to-writer path of the tenth pass: port 0's queue
writer stands by its macros at the west end of the strip, about 300 um
from the crossbar, and its write data registers sit at the macro pins for
the write clock's lead. The ECO's setup session has about 26 ps to recover
there. The second is new: the destination credit registers were placed by
their fan-in beside the queue writer, far from their pins in the middle of
the north edge. Global placement now moves each register that drives a
``fab_*credit*`` output to its pin, as it does the queue write registers
(dd151e5). A second run from synthesis with that step, on the same
partition views, reached global routing with overflow 0 and 51.2%: the
credit outputs now keep +5.3 ps, and the worst slack is the staging-to-writer
path alone, -20.4 ps WNS and -63.2 ps TNS at SS on 7 endpoints, with 3,301
hold buffers (3.12%). The top was not routed further in this pass, since its
detailed route (about 3 h 45 min) could not end before the session did, and
its placement changes with that step.

Not run in this pass
--------------------

Neither level reached GDS on the final RTL in this pass, so no sign-off
group beyond the bench, coverage and mutants ran on it, and none of the
project's layout scripts (flat timing, clock tree, scan shift, hold at TT,
physical checks, IR sum) ran. The top's constraint check on its placed
database needs the partition's final views and was not run.
