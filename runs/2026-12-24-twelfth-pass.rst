Twelfth pass, 2026-12-24
========================

This pass took the partition of the eleventh pass (RTL of 3088d2a, which
later commits leave unchanged at that level) from its ECO route to GDS and a
whole sign-off run, and placed and routed the top again on that partition's
early views. The build folder of the eleventh pass was still on the
machine. OpenROAD stages use 4 threads up to placement and 8 after it, the
partition's final stages 6.

Partition: ECO route and a second round
---------------------------------------

The fourth try of the eleventh pass's ECO route, which takes up every
signal wire and routes the whole partition again on new guides, was
started again from the shift session's database and ran alone:

.. code-block:: text

   eco: every signal wire taken up, 77652 nets to route
   [INFO DRT-0267] cpu time = 08:30:27, elapsed time = 01:11:02, memory = 24047.71 (MB), peak = 28112.92 (MB)
   eco: wrote build/sut_port/5_3_eco.odb

Violations by iteration were 14,644, 2,798, 2,005, 34, 2, 2, 0 and 0, for
585,385 um of wire and 855,923 vias (detailed route: 584,355 um). The new
wires undid the setup session's swaps. The final report read setup -13.1 ps
at SS on ``u_transmitter.replay_address[4]``, from
``u_replay.check_sequence[1]``, where the session had left +8.7 ps.

The sessions and their route moved from the Makefile into ``flow/eco.sh``
(8a9443e), which runs the sessions a second time on the routed database
whenever the route had to take up every wire. The second round needed
swaps only, so no route:

.. code-block:: text

   eco: u_transmitter.replay_address[4]$_SDFFE_PP0P_/D setup -13.1 -> 8.4 ps with 3 cells swapped to SLVT
   eco: setup_SS_FF, 4 cells swapped to SLVT, worst setup 5.1 ps
   eco: shift_FF, 15 cells swapped to RVT, 0 endpoints left for delay cells
   eco: no net to route, wrote build/sut_port/5_3_eco.odb

.. image:: 2026-12-24-twelfth-pass/sut_port_final.png
   :alt: Partition after fill, twelfth pass: the two replay macros along the
         lower west and east edges, and the registers coloured by unit

The make rule's second round was run by hand with ``ROUND=2`` from the kept
first round, which is what ``make sut_port`` does from a clean build.

Partition: sign-off
-------------------

``signoff run signoff/sut_port.toml --record -j 6``, started at 14:34 on
the final database, gave

.. code-block:: text

   SIGNOFF PASS sut_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass (RTL 629a2c5)
     - This pass (RTL 3088d2a)
   * - Setup at SS
     - +8.9 ps
     - +5.1 ps (``replay_address[7]``)
   * - Func hold at SS, TT, FF
     - +28.7, +21.9, +12.4 ps
     - +26.3, +19.4, +12.1 ps (``mac_rx_data[15]``)
   * - Shift hold at SS, TT, FF
     - +13.7, +14.7, +5.2 ps
     - +17.5, +14.7, +3.5 ps (FF: ``u_queue_flush.u_wake_sync``)
   * - Synthesized cells
     - 69,120
     - 69,702
   * - Wire
     - 576,120 um
     - 585,387 um
   * - IR drop, VDD and VSS
     - 0.68%, 0.78%
     - 0.41%, 0.36%
   * - Coverage, lines and branches
     -
     - 99.7%, 98.3%
   * - Mutants, all and control
     -
     - 28 of 30 (93.3%), 17 of 20 (85.0%)

The project's scripts on the final database and the sign-off's netlist
and parasitics:

.. code-block:: text

   physical: utilization   58% max            57.0%                            pass
   physical: hold buffers  8% of cell area    2.30% (3540, 258.1 um2)          pass
   physical: SLVT cells    28% of cells       0.24% (181)                      pass
   physical: outline       2.00 +-5%          1.963 (115.6 x 226.8 um)         pass
   hold_tt: PASS func TT, hold 19.4 ps; shift TT, hold 14.7 ps

The scan shift, clock tree and flat timing scripts read both levels and
were not run, since the top has no final database.

Gatesim passes all twelve bench runs on the synthesized and the final
netlists from four starts each. The sign-off's own notes still apply: the
replay macros' timing is typical only, so paths that touch them are
estimates, and the shift-mode hold at FF (+3.5 ps) lies within the 4 to
6 ps by which flat timing has read partition hold worse than the partition
alone. The partition's own scripts on this database are given below.

The partition's draw of mutants has five survivors: 17 (a receive FIFO entry's clock gate clocked by the
inverted clock), 22 (the queue flush handshake's answer never raised on the
read side), 94 (the replay buffer's oldest start loaded without a valid
account), 105 (the replay timer firing with nothing outstanding) and 109
(the scheduler's walk taken on the wire for any frame count).

Bench
-----

Three checks were added to the bench (71d7785), each a task of its own and
called from a sign-off run, for three of the top's five surviving mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check
     - On the mutated RTL
   * - 107, bit 6 of the receiver's NAK request count stuck at 1
     - ``nak_stall`` inside ``nak``: 129 NAK requests while
       ``mac_tx0_ready`` is low must give two NAK frames
     - one NAK frame
   * - 100, ``!read_flush`` stuck at 1 in the receive FIFO's start
     - ``reset_fab_commit`` inside ``reset_fab``: a reset of ``clk_fab``
       of 2 cycles just after a frame reaches ``mac_rx0`` delivers none of
       its entries
     - entry 3 of the frame starts a frame on ``rxt0``
   * - 27, bit 4 of ``far_ack`` at a restart with a new far session
     - ``restart_pair`` inside ``restart_tx0``: a restart request of a new
       far session and a late copy behind it release no unacknowledged
       frame
     - frame 0 is not replayed for a NAK

The twelve runs took 23.5 s together (22.3 s before). Mutants 16 and 28
were not caught. Mutant 16 makes the transmit counters' holding register
reload in every cycle, so a register read can show a count sooner, within
the delay that the specification allows. Mutant 28 changes a reset value of
the scheduler's slot list, which a probe outside the tree found never read
before a successor is linked, in all twelve runs. Neither was proved
equivalent by the sign-off command.

While writing ``restart_pair``, a restart request of a new far session that
a late copy of the previous exchange followed within three cycles was
ignored by the RTL, so the port stayed up. The interface says that such a
request restarts the link. A far end whose frames are not reordered never
sends that pair; the bench accepts either outcome and checks only that no
unacknowledged frame is released. This is listed, not mended.

Top level
---------

The top was placed again, on the early views of this partition (its global
route), from its global placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - setup +0.3 ps at SS; the trunk reaches the partitions at 389.7 to
       394.3 ps at SS
   * - Global route
     - overflow 0, 1,375,665 um, 51.2%, setup -7.9 ps on one endpoint
       (``u_crossbar.g_port[0].u_staging.read_select[6]`` to
       ``g_writer[0].u_queue_writer.write_data[191]``), 3,297 hold
       buffers (3.12%)
   * - Detailed route
     - 2 h 14 min at 8 threads, peak 29.1 GB; 34,184, 10,400, 8,882, 453,
       34, 19, 19, 0 and 0 violations by iteration, 1,224,199 um of wire
       and 1,035,008 vias

The top's ECO on the final partition's views first stopped in its slew
session (``STA-0127``: a resized register's name, with escaped brackets,
did not match when its padding was set by name), which e9cc26c mends by
padding the database instances. The second attempt:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Slew at SS
     - 93 pins over the limit; 51 after 32 SLVT swaps, 1 after sizing 33
       cells and splitting 5 nets (65 nets to route)
   * - Func and shift hold, SS and FF one at a time
     - one RVT swap each at FF, no delay cell
   * - Setup at SS and FF
     - 53 endpoints under 5 ps, 71 SLVT swaps, worst +6.1 ps
   * - ECO route
     - the first try stopped with DRT-1231 at ``discard_count[42]``/SE and
       the second at ``g_writer[2].u_destination_credit.committed[14]``/SE,
       each in the router's first iteration. Both registers and their
       scan-enable nets (``net7372``, 51 pins; ``net7366``, 34 pins) were
       untouched, and the router's pin access had found an access point for
       every pin before it started.
       The third try, with the nets of both registers and of their
       neighbours taken up, routed in 38 min but ended its iterations with
       6 shorts on M2 at two registers that the slew session had sized
       (``g_writer[2].u_queue_writer.queue_append_valid`` and
       ``write_data[229]``), against wires of nets that it kept
   * - Route of the violations (7eb34c8)
     - the 6 nets and both registers' neighbourhoods taken up, 27 nets
       routed: 217, 11, 9 and 0 violations by iteration, 1,222,969 um of
       wire

The final stage then wrote the GDS. Its report, with both corners in one
session, reads setup +5.5 ps at ``clk_fab`` and hold +31.0 ps at SS,
3,297 hold buffers (3.12%). Its FF hold (-174.7 ps) is the known effect of
that session's mixed corners on the MAC clocks, which the ECO's sessions
and the sign-off time one corner at a time.

.. image:: 2026-12-24-twelfth-pass/biberach_sut_final.png
   :alt: Top level after fill, twelfth pass: the four partitions along the
         south edge, the queue macros above them and the top's cells

A run of the top's sign-off limited to timing, ``signoff run
signoff/biberach_sut.toml --only lock,design,parasitics,slack,clocks,electrical
-j 10 --out build/signoff/top-timing``, started on this GDS at 18:07:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1773 s
   PASS  slack        45 of 45 items passed, 1774 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: sut_port

Setup and hold pass in both modes at SS, TT and FF on the partition's final
views. Its clocks and electrical groups were still running when this record
was written. The top's whole sign-off was not run on this database in this
pass, nor were the project's scripts that read both levels (scan shift, flat timing, clock
tree, TT hold at the top). ``signoff run --only
lock,design,bench,coverage,mutants`` on the top with the bench of 71d7785
passes: bench 23 of 23, lines 99.6%, branches 98.5%, mutants 28 of 30 and
19 of 20, with 16 and 28 left as above.

Mutant 94 of the partition's draw is caught by ``restart_twice``
(bdeeeb4), inside ``restart_tx0``: two restarts of port 3 one ``clk_tx``
cycle apart must not return the beats of the dropped frames twice. On the
mutant port 3 goes on past the 28 frames that its replay buffer holds.
Mutants 17, 22, 105 and 109 of that draw are still alive. By argument, 105
is redundant (the replay timer is cleared in any cycle with nothing
outstanding), 109 changes only reads that the framer discards during a
flush, 17 writes a receive FIFO entry half a cycle early with the same
value, and 22 ends the queue flush one ``clk_tx`` cycle early, so the first
slot credit after a reset of ``clk_fab`` comes after 12 cycles where the
interface allows 6 to 16. None of these was proved by the sign-off
command. The bench with ``restart_twice`` has not yet been through the
sign-off's mutants.
