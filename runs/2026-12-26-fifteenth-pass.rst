Fifteenth pass, 2026-12-26
==========================

This pass builds both levels with ``make`` from a clean build folder on the
RTL of afa8c0c, the flow of 60c2018 and the constraints of 3c6d414, and
signs off the partition of that build. The machine's build folder was
empty. OpenROAD stages use 4 threads up to placement and 8 after it, as the
Makefile pins them.

Partition: the clean make
-------------------------

``make sut_port-early``, then ``make sut_port-route``, then ``make
sut_port-final sut_port-abstract``, from 23:47 to 01:20:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement
     - 4 minutes; 73,457 cells, 55.2%, setup +0.9 ps at SS (the thirteenth
       pass's figures)
   * - Clock tree
     - delay lines of 9 and 10 buffers put ``clk_tx`` and ``clk_rx`` at
       526.0 and 527.0 ps at SS against 526.5 ps (the trunk mean of
       3c6d414 plus ``clk_fab``'s registers); shift hold sessions from
       -51.5 and -32.6 ps to +15.0 and +14.9 ps at SS and FF; 6 far clock
       sinks moved, ``fifo_write_data[114]`` left 74.2 um from its leaf
       with no other leaf of its tree within 40 um
   * - Global route
     - setup +4.8 ps, hold +17.9 ps at SS, 2,980 hold buffers (1.91%),
       57.7%, 78,128 cells
   * - Detailed route
     - 1 h 01 min alone at 8 threads, peak 25.9 GB; 22,242, 3,497, 2,319,
       56, 3, 3 and 0 violations by iteration, 581,160 um, 846,204 vias
   * - ECO
     - slew at SS: 1 driver to SLVT; setup: 6 cells to SLVT, worst +5.3 ps;
       func hold at SS and FF: nothing under 5 ps; shift hold at FF: 36
       endpoints under 5 ps, 44 cells to RVT, no delay cell. No net to
       route, so no second round.
   * - Final
     - setup +5.3 ps, hold +15.7 ps at SS (the final report's FF hold,
       -27.4 ps, is that session's mixed corners)

``scripts/check_physical.sh`` on this final database: outline 1.963,
utilization 57.7%, hold buffers 1.91% (2,980), SLVT 0.81% (634), channels
and block ports pass. The regenerated ``constraints/sut_port_arrival.tcl``
moved by up to 4.6 ps (``clk_rx`` at SS, 516.4 ps), 012644e.

.. image:: 2026-12-26-fifteenth-pass/sut_port_final.png
   :alt: Partition after fill, fifteenth pass at 012644e: the replay
         macros along the lower west and east edges, registers coloured by
         unit

Partition: sign-off of the clean make
-------------------------------------

``signoff run signoff/sut_port.toml --record -j 6`` on the final database
of 012644e, from 01:24 beside the top's detailed route:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed, 3979 s
           fail slew/func/TT: 70.98 ps (at most 60), fifo_write_data[114]$_DFF_P_/CLK; 1 of 13476 pins over
           fail slew/shift/TT: 70.98 ps (at most 60), fifo_write_data[114]$_DFF_P_/CLK; 1 of 13476 pins over
   PASS  drc          3 of 3 items passed, 4996 s
   PASS  gatesim      24 of 24 items passed, 5596 s
   PASS  mutants      2 of 2 items passed, 5836 s
   SIGNOFF FAIL sut_port (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other group passed: setup +5.3 ps at SS; hold in func mode +16.6,
+17.4 and +9.4 ps and in shift mode +16.4, +12.1 and +3.3 ps at SS, TT and
FF; port skew at most 27.9 ps (``clk_rx``, limit 47.1); IR drop; drc; 12
bench runs, coverage and mutants (survivors 17, 23 and 106, the fourteenth
pass's). The run's figures are in ``signoff.csv`` (a888c4e).

The register ``fifo_write_data[114]`` sits at (63.0, 82.6) um, 80 um north
of the other 14 registers of its leaf ``clknet_leaf_48_clk_rx_regs``
(y 2.4 to 5.4 um), which a BUFx8 drives from (61.8, 9.4) um. With the
sign-off's TT parasitics its clock pin reads 71.0 ps and the other pins of
the leaf 27.8 to 29.1 ps. The fourteenth pass's partition kept the
thirteenth pass's clock tree and routes and passed this check; this
build's tree differs from that one in the port clocks' delay lines, which
follow the new trunk figures, and its routes differ.

The ECO now has a clock session at TT (73939df, 47c79fd) that takes each
register clock pin over 54 ps, net by net. A pin alone on its net gets a
BUFx4 halfway along its wire from the driver. Where half the net's
registers or more are over, the driver goes to SLVT first and, if that is
not enough, one buffer at the centre of the loads takes them all. The
partition's session buffers ``fifo_write_data[114]`` alone; ``make``
then routes every wire of the partition again.

Partition: the ECO with the clock session
-----------------------------------------

``make sut_port-final sut_port-abstract`` at 6c57202 ran the partition's
ECO again on the routed database of the clean make, from 03:46 to 05:07:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock at TT
     - 1 register clock pin over 54 ps, ``fifo_write_data[114]`` at
       71.0 ps; ``clock_slew0`` (BUFx4) at (62.7, 46.2) um, halfway along
       its wire from the leaf buffer
   * - Slew, setup, hold
     - as in the first ECO: 1 SLVT swap for slew, 6 for setup (worst
       +5.3 ps), 43 RVT swaps for shift hold at FF
   * - Route of every wire
     - 59 min 58 s alone at 8 threads, peak 27.7 GB; 21,968, 3,269, 2,254,
       50, 12, 12 and 0 violations by iteration, 581,901 um, 867,450 vias
   * - Second round
     - clock at TT: no pin over 54 ps; slew: 3 pins over, 1 SLVT swap;
       setup: worst +8.5 ps, no swap; shift hold at FF: 34 endpoints under
       5 ps, 33 RVT swaps; no net to route
   * - Final
     - setup +8.5 ps, hold +16.4 ps at SS, 2,980 hold buffers (1.91%)

``scripts/check_physical.sh``: 57.7%, hold buffers 1.91% (2,980), SLVT
0.81% (635), outline, channels and block ports pass. The views' mean
register arrivals moved by up to 3.5 ps (``clk_rx`` at SS, 512.9 ps),
f79c01c.

``signoff run signoff/sut_port.toml --only clocks,slack -j 12 --out
build/signoff/sut_port-clock`` on this final database (not a sign-off):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 128 s
   FAIL  clocks       19 of 20 items passed, 648 s
           fail pending/slew/*: nothing fails under the pending row sut_port:clocks:slew/*: remove the row
   figures: period_ns=1 setup_slack_ns=0.008487 hold_slack_ns=0.003359

Every clock item passes, the slew at TT among them (worst 34.4 ps, at
``fifo_write_data[50]``), so the pending row came out. The buffered
register now arrives 41.0 ps after its port clock's mean at SS, against the
port-skew limit of 47.1 ps (27.9 ps at most before); that margin is thin.
Hold is +16.3, +16.1 and +8.4 ps in func mode and +13.7, +16.9 and +3.5 ps
in shift mode at SS, TT and FF. The whole sign-off of this database has not
run.

.. image:: 2026-12-26-fifteenth-pass/sut_port_final_clock.png
   :alt: Partition after fill with the ECO's clock session, fifteenth
         pass: the replay macros along the lower west and east edges,
         registers coloured by unit

Top: the clean make to detailed route
-------------------------------------

``make biberach_sut-grt`` on the partition's early views ran beside the
partition's detailed route, and ``make biberach_sut-route`` alone after
it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - setup +0.6 ps, 51.1%, 63,430 cells
   * - Global route
     - setup -2.4 ps (TNS -2.6 ps, ``clk_tx_queue2``), hold +35.6 ps at
       SS, 3,286 hold buffers (3.12%), 51.2%, 64,564 cells, no overflow
   * - Detailed route
     - 1 h 16 min alone at 8 threads, peak 23.0 GB; 41,775, 10,649, 9,065,
       478, 32, 5, 4, 4 and 0 violations by iteration, 1,222,824 um,
       1,029,105 vias

.. image:: 2026-12-26-fifteenth-pass/biberach_sut_route.png
   :alt: Top level after detailed routing, fifteenth pass: the four
         partitions along the south edge, the queue macros above them and the
         top's registers coloured by unit

Top: ECO on the partition views of 012644e
------------------------------------------

``make biberach_sut-eco`` ran its sessions on the routed top (the
sessions of 60c2018):

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Slew at SS
     - 550 pins over the limit; 402 after 101 SLVT swaps, 15 after 102
       resized and 32 new cells (209 nets to route)
   * - Func hold at SS and FF
     - FF: 10 endpoints under 5 ps, 4 RVT swaps and 4 delay cells (worst
       -3.9 ps at a staging slot's scan input)
   * - Shift hold at SS and FF
     - SS none; FF 2 endpoints, 1 RVT swap
   * - Setup at SS and FF
     - 25 endpoints under 5 ps, 47 SLVT swaps (the queue writers' write
       data of port 0, up to -102.3 ps), worst +5.2 ps
   * - Route of the 215 changed nets
     - first try stopped after 14 minutes with DRT-1231 at a staging slot's
       scan enable; the second try, with that cell's nets, had 2,768
       violations at 80% of its first iteration, spread over the die

The route of the changed nets alone was stopped. The rise is the one the
partition's ECO routes showed from the thirteenth pass on: the router reads
the routed database back with markers of its own. The top's ECO now routes
every wire too (``biberach_sut_eco_route = every``, 73939df).

A session of the new clock session on the routed top (a scratch run on the
partition views of 012644e, not part of the build) found 28 register clock
pins over 54 ps at TT on six nets of the staging slots' clock gates, up to
74.4 ps at ``u_crossbar.g_port[2].u_staging.g_slot[1].word[256]``, each
gate an ICGx5 driving eight registers. It swapped three gates to SLVT
(74.4 to 70.3 ps on the worst net), put one buffer at the centre of that
net's eight registers and seven buffers on single pins. The ninth pass's
top failed this check at TT with 126 pins over (70.4 ps).

``make biberach_sut-eco`` started again at 05:07 on the partition views of
f79c01c, with the clock session. Its sessions gave: clock at TT, the same
28 pins on six nets, 3 gates to SLVT and 8 buffers; slew at SS, 550 pins
over, 15 after 101 SLVT swaps, 102 resized and 32 new cells; func hold, 7
RVT swaps and 7 delay cells at SS and FF; shift hold, 1 RVT swap at FF;
setup, 46 SLVT swaps (the port 0 queue writer's write data up to
-102.3 ps), worst +5.3 ps. Its route of every wire (70,186 nets) began at
about 05:20 and was stopped by the end of the session, so the top has no
final database in this pass.
