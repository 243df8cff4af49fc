Sixth pass, 2026-12-21
======================

This pass rebuilt the partition from the RTL of 629a2c5, which mends the
session record after a short reset of ``clk_txP``, and took it through
sign-off. The top was rebuilt on the partition's early views, with the
planned ``clk_fab`` trunk, through detailed routing. Slack is at SS for setup
and at FF for hold, with 5% derates, 30 ps and 8 ps of uncertainty. Stages
from the clock tree on use 8 threads.

Changes before and during the run
---------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - The fifth pass left the shift-mode hold at the crossings' first stages
       to the routed database's ECO (463 endpoints, 666 delay cells), whose
       route stopped with DRT-1231 in every try
     - A session with the shift SDC repairs hold after the tree
       (``flow/hold_shift.tcl``, 59c9055)
   * - The top's second global route overflowed by 438 in one column above
       port 1, where the pin placer had packed its 270 receive-transport
       pins west of the fabric pins
     - Each receive-transport pin stands straight above its partition pin,
       and the fabric pins take the edge between ports 1 and 2 (59c9055)
   * - One queue macro's write registers stood up to 190 um from it, 104 ps
       of skew on the trunk's queue leaf
     - The registers that write a queue macro move to its pins after global
       placement (59c9055)
   * - The top's shift-mode MAC outputs missed hold by 121.8 ps against the
       top registers' mean arrival, on nets that take no buffer
     - The shift SDC budgets the MAC pins against virtual scan clocks at the
       partition's arrival, as the functional SDC does (05c68a4)
   * - The hold ECO's route stopped again with DRT-1231 on an untouched
       register's SE pin, after 794 router violations in its first iteration
       for 8 new nets
     - The ECO swaps single-load cells to RVT before it adds delay cells, and
       writes the database without a route when every net kept its wires
       (e9fae8f)
   * - The partition's final report read -8.3 ps of setup
     - A setup session ahead of the hold sessions swaps cells on missing
       paths to SLVT where the hold through them keeps the margin (7c0ca98)
   * - The top's route left 1,593 Rect Only violations at its fabric pins
     - The ECO route trims each pin to the width of its layer on its track
       (f709ace)

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree, then the shift session
     - 73,668 cells, 57.0%, setup +0.2 ps, hold +21.3 ps at SS and +14.4 ps
       at FF after the functional repair (1,481 hold buffers); the shift
       session found 1,018 endpoints and took the worst from -117.6 ps to
       +14.4 ps with 2,666 buffers
   * - Global routing and repair
     - no overflow (705,535 um), 76,956 cells, 58.1%, setup +29.8 ps, hold
       +35.1 ps at SS and +15.0 ps at FF, 4,204 hold buffers (2.73%)
   * - Detailed routing
     - 56 min, peak 26.1 GB, no violation (fifth pass: 2 h 1 min and 9 at
       the pins)
   * - ECO, setup session
     - 8 endpoints under 5 ps, worst -8.3 ps at
       ``u_transmitter.u_replay.account_start[2]``; three SLVT swaps, worst
       +6.1 ps
   * - ECO, func and shift sessions
     - func: no endpoint under 5 ps; shift: 4, worst -1.3 ps at
       ``rxt_data[250]``, four RVT swaps, worst +3.8 ps; no delay cell and no
       route
   * - Final report
     - setup +6.1 ps, hold +17.9 ps at SS and +11.1 ps at FF

The first ECO of this pass inserted four delay cells in the shift session.
Its route, with 8 nets to route, read 794 violations after the router's
first iteration and stopped in its second try:

.. code-block:: text

   eco: try 1 stopped at u_rx_fifo.entry\[3109\]$_DFF_P_/SE without an access point, its nets are routed again

That run was stopped and the ECO was rewritten to swap threshold voltages
first. The flavours of a cell differ only in their implant layer, so a swap
needs neither placement nor routing.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sut_port.toml --record -j 8`` took 38 minutes and
ended in SIGNOFF FAIL with one real miss. Five more groups failed only on
pending rows that no longer failed, which were then removed.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1112 s
   slew/func/TT: 66.819 ps (at most 60), fifo_write_data[221]$_DFF_P_/CLK; 3 of 13338 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass, final without ECO
     - Sixth pass
   * - Setup at SS
     - +0.5 ps
     - +6.1 ps
   * - Func hold at SS, TT, FF
     - +25.2, +17.0, +11.4 ps
     - +17.9, +17.5, +12.2 ps
   * - Shift hold (registers) at SS, TT, FF
     - -102.3 ps at SS
     - +17.8, +14.2, +7.8 ps
   * - Shift output hold at FF
     - -25.3 ps
     - +3.9 ps (``rxt_data[250]``)
   * - Shift removal at FF
     - -13.4 ps at TT
     - +25.2 ps
   * - Routing, LVS
     - shorts among ``mac_tx_data`` pins
     - pass
   * - Electrical
     - 45 pins over the slew limit
     - pass (worst slew 318.9 ps against 320)
   * - Clock-pin slew at TT
     - pass
     - 66.8 ps at 3 pins (fails)
   * - Gate-level runs
     - not run
     - 24 of 24 pass, synthesized and final netlists, four starts each
   * - Mutants
     - 27 of 30, 18 of 20
     - 28 of 30, 17 of 20 (others proved equivalent)
   * - IR drop
     - not run
     - 0.69% VDD, 0.76% VSS (limit 1%)
   * - Power at TT, workload
     - 51.3 mW
     - 51.2 mW

The three pins over the clock slew limit share the leaf
``clknet_leaf_42_clk_rx_regs`` with 17 registers about 60 um away, and its
BUFx8 drives them over that wire. In a trial on the final database an SLVT
swap of that buffer gave 64.8 ps, so the fix needs a buffer beside the three
registers, or a leaf of their own, and a route.

The project's scripts on the same database all pass:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/hold_tt.sh``
     - func hold +17.5 ps, shift hold +15.8 ps at TT
   * - ``scripts/clock_tree.sh``
     - skew 47.4 ps clk_tx, 35.2 ps clk_rx, 25.4 ps clk_fab at SS (limit
       80); insertion at most 303.0 ps (clk_tx at SS)
   * - ``scripts/check_physical.sh``
     - outline 1.962, utilization 58.1% (the script holds it to the whole
       percent), no channel, hold buffers 2.73%, SLVT 0.24%
   * - ``scripts/scan_shift.sh`` (partition alone)
     - both chains shift through 6,665 stages, 0 wrong

.. image:: 2026-12-21-sixth-pass/sut_port_final.png
   :alt: Partition after fill, sixth pass, routing layers M3 to M6

Top level
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 679.9 x 340.2 um; 2,136 pins below their partition pins, the
       receive-transport pins above theirs, fabric pins at x 335.3 to
       422.0 um
   * - Global placement
     - 1,056 queue write registers moved to their macros; after placement
       each macro's registers lie 3 to 7 um from its pins on average and
       35 um at most (trial on a copy)
   * - Placement
     - 54,535 cells, 50.7%, setup +1.7 ps
   * - Clock tree with the trunk
     - 12,230 registers on 2,626 sinks in 19 taps, 646 gate copies; 668
       balance buffers to a target of 599 ps at SS; queue write clocks lead
       their registers by 28.6 to 30.5 ps at FF; partition pins at 387.8 to
       391.6 ps at SS against the 380 ps budget; 59,848 cells, 51.1%, setup
       +0.1 ps, 3,204 hold buffers (3.23%)
   * - Shift sessions after the tree
     - SS: -15.9 ps to +27.3 ps; FF: +5.5 ps to +15.0 ps
   * - Global routing
     - no overflow on either route (387 and 438 in the fifth pass); setup
       -24.0 ps after the first route and -13.8 ps after repair against a
       20 ps margin (TNS -160.8 ps), at the ``u_head_gate`` clock gates'
       enables from ``fab_tvalid``; hold read -57.7 ps at FF with both
       corners loaded, -0.4 ps with FF alone
   * - Detailed routing
     - 1 h 41 min, peak 21.9 GB; 21,969 violations after the first
       iteration, 1,602 after the fourth, and 1,601 at the end: 1,593 Rect
       Only on M3 and 8 metal spacings, all at the fabric pins
   * - ECO, hold sessions (func and shift at SS and at FF, one corner each)
     - no endpoint under 5 ps in func at either corner or in shift at SS; in
       shift at FF, removal at port 2's ``clk_tx`` reset synchronizer,
       -1.6 ps at ``stage[1]``, one RVT swap to +2.1 ps, and +2.3 ps at
       ``stage[0]``, both left at or above the 2 ps floor
   * - ECO, setup session
     - 50 endpoints under 5 ps, worst -60.2 ps at
       ``g_writer[0].u_queue_writer.write_data[199]`` (25 of the logged
       endpoints are queue-writer data registers); 67 SLVT swaps, worst
       +6.4 ps
   * - ECO route
     - 657 pins trimmed to their tracks, no net to route
   * - Final report
     - setup +6.4 ps at SS; hold +26.5 ps at SS; the -54.0 ps at FF of this
       report comes from its session with both corners loaded, which gives
       the MAC clocks the slow partition arrival, while the sessions with
       FF alone found no endpoint under 5 ps

The first ECO of the top put one delay cell at ``stage[0]`` (+2.3 ps), and
its route of two nets started a detailed route of the whole top, at over
ten minutes an iteration. It was stopped, and an endpoint at 2 ps now keeps
no delay cell (1392fd8), since the ECO's extracted timing and the sign-off's
agreed to a tenth of a picosecond on the partition. The top's setup session
first stopped on a slack file that only the func session writes; it now runs
last at the top and reads no such file (1392fd8).

Detailed routing took the top's worst setup from -13.8 ps at global routing
to -60.2 ps on the extracted wires, nearly all of it on the data registers of
port 0's queue writer. Port 0's queue stands farthest from the fabric pins,
which now take the edge between ports 1 and 2; the paths were not traced
further in this pass.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/biberach_sut.toml --record -j 14`` started on the final
database at 01:42 and had not ended when this record was first written. Its
groups so far:

.. code-block:: text

   PASS  bench        23 of 23 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 620 s
   FAIL  gatesim      24 of 25 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1378 s
   FAIL  equiv        5 of 6 items passed, 1489 s
   FAIL  rtl          5 of 6 items passed, 1514 s
   PASS  lvs          7 of 7 items passed, 1990 s
   FAIL  crossings    10 of 11 items passed, 2041 s
   PASS  macros       11 of 11 items passed, 3040 s
   PASS  drc          3 of 3 items passed, 3102 s

All 96 gate-level runs pass (12 runs, four starts, both netlists); gatesim
fails only on its pending row, which is now removed. equiv and rtl fail only
on the partitions' 8 ``scan_in`` pins, unmatched macro inputs that the top's
chains drive through lockup latches; they are now listed under
``[[inserted]]`` and the two checks have not been run again.

The project's scripts on the top:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.sh``
     - the top's 8 chains (1,658 and 1,659 stages) and the 8 flat chains
       through the partitions (8,323 and 8,324 stages) shift with 0 wrong
   * - ``scripts/check_physical.sh``
     - outline 0.504, utilization 51.1%, widest channel 10.8 um, hold
       buffers 3.27%, SLVT 0.47%, all pass
   * - ``scripts/hold_tt.sh``
     - func +17.9 ps, shift +5.6 ps at TT, after the timing sessions were
       given their own corner's partition arrival (the first run read
       -0.4 ps at the four ``mac_txP_valid`` outputs against the slow
       corner's arrival)

.. image:: 2026-12-21-sixth-pass/biberach_sut_final.png
   :alt: Top level after fill, sixth pass, routing layers M3 to M6
   * - ``scripts/clock_tree.sh`` (both levels, flat)
     - clk_fab 461.9 to 612.1 ps at SS, 150.2 ps of skew over the block
       (limit 100 ps; 114.6 at TT, 94.0 at FF), 612.1 ps of insertion at a
       queue writer register (limit 600 ps), partition pins at 367.5 ps
       (budget 380 ps); each ``clk_txP`` 159.2 to 161.5 ps of skew at SS,
       where the queue macros' read clocks reach about 415 ps against the
       partition registers' 256 to 303 ps; fails
   * - ``scripts/flat_timing.sh``
     - func setup +6.1 ps at SS, func hold +22.1 and +11.4 ps at SS and TT;
       func hold -1.1 ps at FF at two fabric inputs; shift hold -212.9,
       -178.8 and -159.4 ps at SS, TT and FF (874 to 951 endpoints); fails
   * - ``scripts/ir_levels.py``
     - the top's drop at each partition's pins plus the partition's own,
       0.92% to 1.39% (limit 3%); passes

The flat shift misses come from the levels' shift budgets. In shift mode the
partition alone sees ``clk_fab`` at its pin with no insertion, while in the
flat design ``clk_fab`` reaches the partition pin about 370 ps after the
port clocks, through the top's trunk; the crossings' first stages inside the
partitions and the top's reset synchronizers then miss hold by up to
212.9 ps. Each level alone passes its shift mode. The fabric-input miss at
FF is the same kind: flat, the mean ``clk_fab`` arrival that the input
budget counts from includes the partitions' registers.

The top's IR drop fed at the package bumps is 8.94% on VDD and 9.43% on VSS
against 2%, worst at the queue macros' supply pins (0.637 V at
``u_queue_ram2.g_macro[2]``), where the grid of M5 to M7 reaches the
macros in the strip above the partitions.

The equiv and rtl checks were run again on their own after the partitions'
``scan_in`` pins were held at 0 under ``[[inserted]]``: every item passes,
4,708 of 4,708 macro inputs among them.

The top's sign-off run had not ended when the session did: its routing
check had read all seven strips of its first tiling (15 to 45 minutes each,
one thread), found 74 violations there and started a second tiling. Of the
74, 44 are end-of-line keep-outs; they lie in the crossbar and the queue
strip as well as at the fabric pins, while the router's own last report had
listed only the fabric pins. Electrical failed 8 of 13
items, on slew at SS (407.3 ps at ``_40836_/A``) and TT (340.2 ps) against
320 ps. Crossings failed one of 11 items, which was not read before the end.
Because the run did not end, ``runs/signoff.csv`` holds no figures of the
top from it, and clocks, sdc, constrained, exceptions and levels were not
reported.
