Eighth pass, 2026-12-22
=======================

This pass rebuilt both levels on a replaced machine from the committed files
(RTL 629a2c5, flow of 3983bd1 and 6ca1625), took the partition from
synthesis through routing, ECO, fill, GDS, views and its whole sign-off run,
and the top from synthesis through global routing into detailed routing on
the partition's early views. Slack is at SS for setup and at FF for hold,
with 5% derates, 30 ps and 8 ps of uncertainty. Stages from the clock tree on
use 8 threads; the partition ran on cores 0 to 7 and the top on 8 to 14.

Every stage up to the partition's routed database repeated the figures that
the same flow printed in an earlier, lost attempt on this commit to the tenth
of a picosecond and to the cell, so the builds are repeatable at a fixed
thread count.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - The partition's func hold session with SS and FF loaded read
       -61.1 ps at ``queue_rd_en`` against the generated ``clk_tx_queue``,
       where FF alone reads +149.6 ps: with two corners in one session the
       generated clock's latency mixes them
     - The partition's func hold sessions take one corner each (3983bd1);
       func FF then found no endpoint under 5 ps and spent no buffer
   * - Two shift endpoints at FF, ``fifo_write_data[254]`` and ``[0]``,
       reached +1.9 and +1.3 ps with RVT swaps, under the 2 ps floor, and
       took a delay cell each. The ECO route for their 4 nets (20 after the
       first try) stopped with DRT-1231 on untouched registers in its first
       two tries (``u_transmitter.u_scheduler.next_slot[66][1]/SE``, then
       ``u_rx_fifo.entry[1975]/D``), with 863 and 812 violations after the
       second try's first two iterations at about 25 GB; the fifth pass's
       ECO route had stopped the same way in every try
     - The delay-cell floor is 1.0 ps at both levels (6ca1625): the ECO's
       extracted hold agreed with the sign-off's to a tenth of a picosecond
       in the fifth and sixth passes, and the only route left after two
       stopped tries is one of every wire, about two hours. Both endpoints
       now stand at +1.3 and +1.9 ps of shift hold at FF by the ECO's
       timing, with swaps alone and no route
   * - The partition's sign-off run found one pin over the slew limit at SS
       (below)
     - The ECO's slew session swaps each driver of a pin over the limit to
       SLVT before it buffers; the partition runs that session first and
       stops after the swaps, since a buffer costs it a route of the whole
       block (729a997); built and checked below

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - 74,309 cells, 57.2%, setup +0.2 ps, hold +14.9 ps at SS (the
       flow's FF figure, -62.4 ps, is read with both corners loaded),
       2,101 hold buffers (1.40%)
   * - Shift sessions after the tree
     - SS -33.3 to +15.0 ps with 36 buffers; FF -20.6 to +14.9 ps with 588
   * - Global routing and repair
     - no overflow, 75,708 cells, setup +21.6 ps, hold +6.3 ps at SS,
       2,902 hold buffers (1.90%); early views written one corner a session
   * - Detailed routing
     - 1 h 55 min beside the top's global route, peak 26.1 GB; 22,364,
       3,321, 2,348, 126, 26 and 0 violations by iteration; 576,119 um of
       wire, 825,525 vias
   * - ECO, setup session (SS and FF)
     - 6 endpoints under 5 ps, worst -4.1 ps at
       ``u_transmitter.u_replay.account_start[5]``; 7 SLVT swaps, worst
       +8.9 ps
   * - ECO, func sessions, SS and FF one at a time
     - no endpoint under 5 ps at either corner
   * - ECO, shift sessions
     - SS: 4 RVT swaps (worst before -1.1 ps at ``fifo_write_data[110]``);
       FF: 39 endpoints, 37 RVT swaps, worst after +1.3 ps at
       ``fifo_write_data[0]``; no delay cell and no route
   * - Final report (both corners in one session)
     - setup +8.9 ps (``clk_tx``); ``clk_fab`` latency 131.7 to 178.3 ps,
       46.6 ps of skew; the report's hold figures, -1.1 ps at SS and
       -46.3 ps at FF, come from its session with both corners loaded,
       where the generated ``clk_tx_queue`` mixes them; the sign-off's
       slack group below times each corner alone
   * - Project's scripts on the final database
     - ``scripts/check_physical.sh``: outline 1.962 (114.5 x 224.6 um),
       utilization 57.8%, hold buffers 1.90%, SLVT 0.37% (279 cells), all
       pass; ``scripts/scan_shift.sh`` (``SCAN_RUNS=sut_port``): both
       chains shift through 6,665 stages, 0 wrong, 0 unknown

.. image:: 2026-12-22-eighth-pass/sut_port_final.png
   :alt: Partition after fill, eighth pass, routing layers M3 to M6

The partition's mean register arrival for the top's SDC
(``constraints/sut_port_arrival.tcl``, written by ``flow/abstract.tcl``)
moves with the delay lines of 7081b58: ``clk_tx`` from 272.9 to 505.8 ps and
``clk_rx`` from 265.1 to 535.9 ps at SS; ``clk_fab`` stays at 135.6 ps.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sut_port.toml --record -j 6`` started at 01:31 on the
final database above. Its groups as they reported:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, placement, lvs, grid, equiv
   FAIL  electrical   11 of 13 items passed, 1143 s
         fail slew/func/SS: 1 pins over; worst _069170_/A 0.3302 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _069170_/A 0.3302 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1146 s
   PASS  corners      11 of 11 items passed, 1149 s
   PASS  slack        45 of 45 items passed, 1150 s
   PASS  bench        17 of 17 items passed, 2488 s
   PASS  macros       7 of 7 items passed, 2657 s
   PASS  coverage     3 of 3 items passed, 2772 s
   PASS  exceptions   3 of 3 items passed, 2976 s
   PASS  constrained  19 of 19 items passed, 2977 s
   FAIL  clocks       19 of 20 items passed, 2977 s
         fail pending/*: nothing fails under the pending row sut_port:clocks: remove the row
   PASS  sdc          22 of 22 items passed, 2978 s
   PASS  power        5 of 5 items passed, 3260 s
   PASS  routing      6 of 6 items passed, 3728 s
   PASS  rtl          7 of 7 items passed, 3930 s
   PASS  ir           2 of 2 items passed, 4335 s
   PASS  drc          3 of 3 items passed, 4958 s
   PASS  gatesim      24 of 24 items passed, 5490 s
   PASS  mutants      2 of 2 items passed, 6027 s
   SIGNOFF FAIL sut_port (not signed off): 25 passed; failed: clocks, electrical

The run took 1 h 41 min at six jobs beside the top's detailed route (the
sixth pass's, 38 minutes at eight jobs alone). Its figures are in
``runs/signoff.csv``: setup +8.9 ps, hold +5.2 ps, 51.3 mW, 576,120 um of
wire, 11,123 um2 of cells. The clocks group failed only on its pending row:
the clock-pin slew at TT that the sixth pass missed at three
``fifo_write_data`` registers now passes, and the row is removed. The
mutant survivors are the five of earlier runs (17 and 23 of all modules;
94, 105 and 108 in control logic).

Slack passes in both modes at SS, TT and FF, so the final report's hold
figures are those of its mixed-corner session. The one pin over the slew
limit is the A input of a BUFx2 driven, with the chain's next SI, by the
QN of the SDFHx1 ``fifo_write_data[162]``. A scratch session on the final
database (``read_views SS``, the final SPEF, the func SDC) read the same
330.19 ps and no pin over the limit after that flop was swapped to SLVT.
The sixth pass's clock-pin slew miss at TT (66.8 ps) did not recur.

Partition with the slew session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sut_port-abstract`` on 729a997 redid the ECO from the routed
database: the slew session swapped the one driver, the SDFHx1
``fifo_write_data[162]``, to SLVT (slew violations 1 to 0), and the later
sessions made the same swaps as before, with no delay cell and no route.
Final report setup +8.9 ps. The views were written again, and the register
arrivals are unchanged. On that database:

.. code-block:: text

   signoff run signoff/sut_port.toml --only electrical,slack,clocks --out build/signoff-slew -j 6
   FAIL  electrical   13 of 14 items passed, 325 s
         fail pending/*: nothing fails under the pending row sut_port:electrical: remove the row
   PASS  slack        45 of 45 items passed, 327 s
   PASS  clocks       19 of 19 items passed, 1597 s

Electrical fails only on its pending row, which is removed; slack still
passes in both modes at every corner, and clocks passes. This partial run is no sign-off: the whole
run on this GDS, which the top's ``levels`` check needs, has not been made.

The project's scripts on the recorded run's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/hold_tt.sh sut_port ...``
     - func hold +21.9 ps, shift hold +8.4 ps at TT; passes
   * - ``scripts/clock_tree.sh`` (``TOP=sut_port INSTANCES=""``)
     - SS: ``clk_fab`` 144.9 to 169.8 ps (24.9 ps skew), ``clk_tx`` 478.0
       to 531.0 ps (53.1), ``clk_rx`` 520.6 to 555.6 ps (34.9); TT and FF
       lower; insertion at most 555.6 ps against 600 ps, skew at most
       53.1 ps against 80 ps; passes

Top level
---------

``make biberach_sut-grt`` on the partition's early views of this pass
repeated the lost attempt's figures: after the tree 59.3k cells, setup
+0.6 ps, hold +34.4 ps at SS; at global routing no overflow
(1,263,084 um), 60,499 cells, 51.1%, setup -6.6 ps (``clk_fab``; the
``clk_tx_queue`` clocks +9.1 to +11.0 ps), hold +36.5 ps at SS, 3,092 hold
buffers (3.08%). Its detailed route started at 01:07 on 8 threads, once the
partition's ECO no longer needed a route and its memory, and ended at 03:28:
2 h 16 min, peak 22.0 GB, 33,688, 8,622, 7,226, 304, 14, 2, 2 and 0
violations by iteration, 1,121,589 um of wire and 932,817 vias. No
violation is left at the fabric pins, which the floorplan now draws at
wire width (the sixth pass left 1,601 there).

.. image:: 2026-12-22-eighth-pass/biberach_sut_route.png
   :alt: Top level after detailed routing, eighth pass: the four partitions,
         the queue macros above them and the top's cells by unit

The top's ECO on the partition's final views (729a997) started after the
route. Its first two sessions, as the log printed them:

.. code-block:: text

   eco: slew_SS, slew violations 53 -> 32 with 15 drivers swapped to SLVT
   eco: slew_SS, slew violations 53 -> 32, 0 new and 15 resized cells
   eco: func_SS, 2 endpoints under 5.0 ps of hold
   eco: u_fabric_ingress.skid[582]$_DFF_P_/D -58.7 -> 6.5 ps with 1 cells, setup room 375.7 ps
   eco: beat_data[582]$_DFF_P_/D -26.3 -> 15.5 ps with 1 cells, setup room 330.6 ps

Two findings stand from them, neither traced further: ``repair_design``
left 32 pins over the slew limit at SS after the swaps and added no
buffer, and the routed top misses func hold at SS by 58.7 ps at one
fabric bit, 582, through the skid register, where the global route read
+36.5 ps at SS. The ECO's route, fill, GDS, the top's sign-off run and the
project's scripts across both levels (flat timing, the block's clock skew,
the IR sum, scan shift flat) were not reached in this pass.
