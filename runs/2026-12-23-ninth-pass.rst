Ninth pass, 2026-12-23
======================

This pass found the eighth pass's build folder intact, so it went on from
its databases: the partition's whole sign-off run on the GDS built with the
slew session (flow 729a997), and the top's ECO, fill, GDS and sign-off on
the routed database of that pass. Slack is at SS for setup and at FF for
hold, with 5% derates, 30 ps and 8 ps of uncertainty. OpenROAD stages use 8
threads.

Partition
---------

``signoff run signoff/sut_port.toml --record -j 6`` on cores 9 to 14, beside
the top's ECO on cores 0 to 7, on the partition's final database of the
eighth pass (RTL 629a2c5, flow 729a997):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 312 s
   PASS  macros       7 of 7 items passed, 1264 s
   PASS  bench        17 of 17 items passed, 2317 s
   PASS  coverage     3 of 3 items passed, 2319 s
   PASS  power        5 of 5 items passed, 4026 s
   PASS  drc          3 of 3 items passed, 5883 s
   figures: bench_port_gbps=217.5 bench_nak_replay_cycles=13 synth_cells=69120
     cell_area_um2=11123 wire_length_um=5.7612e+05 power_mw=51.297
     setup_slack_ns=0.008885 hold_slack_ns=0.005238 timed_endpoints=55285
   SIGNOFF PASS sut_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

This is the partition's first SIGNOFF PASS. The run took 2 h 20 min. Its
figures in ``runs/signoff.csv`` differ from the eighth pass's recorded run
only in power (51.2965 against 51.2963 mW). Every other group also passed,
slack among them in both modes at SS, TT and FF, and electrical with no pin
over the slew limit.

The ECO change of this pass (7bbe4b8, below) enters the partition's ECO
stamp, so ``make`` will redo its ECO. The partition's slew session stops
after its SLVT swaps and its other sessions only swap flavours, so neither
of the two new parts (sizing and splitting, and legalizing a cell sized to
another footprint) acts there. Its database was not rebuilt in this pass
(``make -o`` on the partition's ECO, final and abstract stamps).

The project's scripts on this run's netlist and parasitics, and on the final
database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/hold_tt.sh sut_port ...``
     - func hold +21.9 ps, shift hold +8.4 ps at TT; passes
   * - ``scripts/clock_tree.sh`` (``TOP=sut_port INSTANCES=""``)
     - SS: ``clk_fab`` 144.9 to 169.8 ps (24.9 ps skew), ``clk_tx`` 478.0
       to 531.0 ps (53.1), ``clk_rx`` 520.6 to 555.6 ps (34.9); insertion
       at most 555.6 ps against 600 ps, skew at most 53.1 ps against 80 ps;
       passes
   * - ``scripts/check_physical.sh sut_port``
     - outline 1.962, utilization 57.8%, hold buffers 1.90% (2,902 cells),
       SLVT 0.37% (280 cells); passes
   * - ``scripts/scan_shift.sh`` (``SCAN_RUNS=sut_port``)
     - both chains shift through 6,665 stages, 0 wrong, 0 unknown; passes

Top level: slew ECO
-------------------

The eighth pass's slew session left 32 pins over the 320 ps limit at SS
after its SLVT swaps, and ``repair_design`` added no buffer. A scratch
session on the routed database (``read_views SS``, its SPEF, the func SDC)
listed them on 12 nets of 50 to 170 um, driven by BUFx2 and BUFx3 with 10
to 16 loads, by BUFx6f repeaters 120 um apart, by a BUFx16f driving seven
clock-gate enables, by an OR4x1 and an AO21x1, and by one partition output
(``cfg_rdata[82]`` of ``u_port2``). ``repair_design`` printed
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, so
it never saw the extracted wires. Sizing each driver through its family on
those wires showed two kinds of net:

.. code-block:: text

   _28564_  BUFx3 572 ps: BUFx6f 517, BUFx12 492, BUFx24 482
   _38596_  BUFx2 543 ps: BUFx6f 438, BUFx24 406
   net10970 BUFx16f 329 ps: BUFx24 326
   _31947_  BUFx3 351 ps: BUFx4 323, BUFx6f 296
   head_data[213] OR4x1 325 ps: OR4x2 213

Where no size helps the wire's RC dominates. The slew session now sizes
each driver left over the limit, smallest area first, until its loads are
5% under the limit on the extracted wires and its own inputs are no worse,
and splits every other net with a BUFx6f at the centre of its loads over
that target, or at the middle of a single load's wire. A cell sized to
another footprint is legalized with the new ones (7bbe4b8). On the routed
database:

.. code-block:: text

   eco: slew_SS, slew violations 53 -> 32 with 15 drivers swapped to SLVT
   eco: _31947_ sized BUFx3_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL, slew 296 ps
   eco: _24825_ sized BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL, slew 298 ps
   eco: _28564_ split, 6 of 10 loads on slew_split0 at (271.5, 305.6)
   eco: net6830 split, 1 of 1 loads on slew_split3 at (154.1, 178.2)
   eco: slew_SS, slew violations 53 -> 0 before the new nets are routed, 7 new and 16 resized cells
   eco: slew_SS, 29 nets to route again

Five drivers were sized and seven nets split. Two of the splits,
``slew_split3`` and ``slew_split5`` on the repeater nets ``net6830`` and
``net6818``, asked for a point over partition ``u_port0``, and the
legalizer put them about 50 um north, in the first free row.

The later sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - func at SS, func at FF, shift at SS, shift at FF
     - no endpoint under 5 ps of hold at any of them, so no swap and no
       delay cell
   * - setup at SS and FF
     - 55 endpoints under 5 ps, worst -76.0 ps at
       ``g_writer[0].u_queue_writer.write_data[168]``; 75 SLVT swaps, worst
       +5.1 ps

The eighth pass's func session at SS had read -58.7 ps at
``u_fabric_ingress.skid[582]`` and taken a delay cell. That session came
after a slew session whose ``repair_design`` resized one cell; this pass's
slew session has no ``repair_design``, and no such endpoint appears. The
resized cell was not identified.

The ECO route's first try stopped with DRT-1231 on an untouched register
after its first iteration (26 minutes, 797 violations at 90%):

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar.g_port\[0\].u_staging.g_slot\[3\].word\[210\]$_DFF_P_/SE does not have access point
   eco: try 1 stopped at ... without an access point, its nets are routed again
   eco: 1 instances from earlier tries, 3 cells near them, 13 more nets to route

That register lies at (481.6, 285.9) um, 24 um east of the OR4x2 that
the session sized (``_56784_``, one row lower), whose nets were routed
again. The second try routed 42 nets, with 895, 15 and 0 violations by
iteration, in 65 minutes at a peak of 23.4 GB, and wrote the ECO database
with 1,121,276 um of wire. Each try also trimmed 504 pin shapes: these are
the supply pins on M7 (544 nm wide and 340 um tall), not signal pins, which
the floorplan now draws at wire width. The trim was meant for the sixth
pass's fabric pins, and it should skip supply pins (noted, not changed in
this pass).

Final report (both corners in one session): setup +3.6 ps (``clk_fab``),
the ``clk_tx_queue`` clocks +23.5 to +57.8 ps, hold +30.7 ps at SS, 3,092
hold buffers (3.08%); the report's -164.4 ps at FF comes from its session
with both corners loaded. A scratch session on the final database and SPEF
(``read_views SS``, func SDC) lists one pin over the slew limit,
``clone7704/A1`` on ``_24825_``, whose driver the session sized to BUFx4 at
298 ps on the old wires: the sized cell moved in legalization and its net
was routed again.

.. image:: 2026-12-23-ninth-pass/biberach_sut_final.png
   :alt: Top level after fill, ninth pass

Top level: sign-off
-------------------

The top's sign-off was split in three runs with their own ``--out``, since
its drc and routing checks take most of a whole run: every group but bench,
coverage, mutants, drc and routing in the default folder (the bench groups
run in CI), routing alone, and drc alone. The first attempt ran all three at
once and the kernel's out-of-memory killer stopped the first run's
sign-off process (17.4 GB) at 07:59, after gatesim had passed (24 of 24
items, 1,455 s); the drc run was then stopped to leave memory for the
first, which was started again at 08:30 without gatesim. The routing run
went on throughout.

.. code-block:: text

   PASS  size, design, structure, equiv, rtl, placement, lvs, corners, parasitics
   FAIL  crossings    10 of 11 items passed, 704 s
         fail pending/*: nothing fails under the pending row biberach_sut:crossings: remove the row
   FAIL  grid         6 of 7 items passed, 1558 s
         fail pins: 1578 supply pins are on no net of their kind (global_connect ties cells that were added late): u_queue_ram0_kept/VDD, ...
   PASS  macros       11 of 11 items passed, 2226 s
   PASS  power        11 of 11 items passed, 3950 s
   OPEN  ir           0 of 1 items passed, 3954 s
         error run: the current of u_queue_ram0_kept, clk_fab_tap9_0, clk_fab_tap18_0 and 786 more cannot be counted, since their supply pins are on no supply net
   OPEN  electrical   10 of 13 items passed, 5315 s
         fail slew/func/SS: 1 pins over; worst clone7704/A1 0.3223 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst clone7704/A1 0.3223 ns (at most 0.32)
         fail port_buffers: 2116 ports meet logic with no buffer or pad between: mac_rx0_data[0], ...
   PASS  slack        45 of 45 items passed, 5317 s

   routing run:
   FAIL  routing      6 of 7 items passed, 5186 s
         fail pending/*: nothing fails under the pending row biberach_sut:routing: remove the row
   (0 of 66089 signal nets open, 0 shorts, 0 violations, 1,121,277 um of wire, 933,076 vias)

Slack passes at the top for the first time in both modes at SS, TT and FF,
timed with the partition's Liberty views. The routing check, which the
sixth and seventh passes never saw end, passes in 86 minutes. Crossings
passes once the configuration drops an entry that matched no crossing
(8e03941): the output of each transmit reset synchronizer reaches its
``u_seen`` synchronizer on ``clk_fab``, which the check takes as a path of
one clock.

The grid fails on the 789 cells that the top's trunk holds from repair: the
trunk marks its buffers do-not-touch before the tree's ``global_connect``,
which then skips them (``[WARNING ODB-0383] ... is marked do not touch and
will be skipped in global connections``), so they reach no supply net in any
later stage either. Their rails are drawn, so the GDS is not short of
metal, but the IR check cannot count their current. The final stage now
clears the mark around its ``global_connect`` (5d2be97); the final stage
alone was run again (``make -o`` on the ECO stamp, whose inputs changed only
by 5da8f0d) and printed ``finish: 789 held cells connected to the
supplies``. The grid group on that database, in a run of its own
(``--only grid --out build/signoff/biberach_sut-grid``), then failed only
on its pending row, which is removed (7 of 8 items, 1,066 s).

Electrical leaves one pin over the slew limit, 322.3 ps at ``clone7704/A1``,
the net that the slew session sized to BUFx4 for 298 ps on the wires before
its cell moved. The ``port_buffers`` item counts the 2,116 MAC ports of the
four partitions (for each port ``mac_rxP_*`` 265, ``mac_txP_*`` 263 and
``mac_txP_ready``), which the plan takes straight to each partition's south
edge, as meeting logic: the check stops at the hardened block's pin, while
the partition's own run passes ``port_buffers`` with no port unbuffered.

The project's scripts on the top's final database and on the sign-off's
netlist and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_tree.sh`` (both levels, flat)
     - ``clk_fab`` 445.9 to 545.4 ps at SS, 99.5 ps of skew over the block
       (72.4 at TT, 58.0 at FF), partition pins at 369.3 ps; each
       ``clk_txP`` 56.6 to 77.5 ps of skew at SS; ``clk_rxP`` 34.9 ps;
       insertion at most 556.1 ps (``clk_rxP`` at SS); passes (sixth pass:
       150.2 ps on ``clk_fab`` and 612.1 ps of insertion)
   * - ``scripts/flat_timing.sh``
     - func setup -24.8 ps at SS on three endpoints (``cfg_wdata[10]`` and
       ``u_register_port.address[0]`` into ``u_port3``'s register block,
       the input ``rxt1_credit_class[1]`` into ``u_port1``), +131.6 and
       +194.6 ps at TT and FF; func hold +30.7, +19.6, +6.2 ps at SS, TT and
       FF; shift hold -51.0, -33.9, -25.1 ps on 163, 133 and 101 endpoints,
       the first stages of the partitions' crossings between ``clk_fab`` and
       the port clocks; fails
   * - ``scripts/hold_tt.sh biberach_sut ...``
     - func hold +19.6 ps, shift hold +17.7 ps at TT; passes
   * - ``scripts/check_physical.sh biberach_sut``
     - outline 0.504 (684.2 x 344.5 um), utilization 51.1%, channels at
       most 10.80 um, hold buffers 3.07% (3,092 cells), SLVT 0.44% (267
       cells), 2,132 of 2,132 ports into the partitions meet partition pins
       and buffers only; passes
   * - ``scripts/scan_shift.sh`` (``SCAN_RUNS="biberach_sut flat"``)
     - 8 chains at the top (1,658 and 1,659 stages) and 8 flat through the
       partitions (8,323 and 8,324 stages), 0 wrong, 0 unknown; passes

The worst flat setup path leaves ``cfg_wdata[10]`` at the top's register
port in the west, and an INVx5 drives 96.8 fF of wire towards ``u_port3``
in the east, 603.6 ps to the first of the partition's five hold buffers at
its pin. The top alone meets it, timed against the partition's Liberty, so
the levels' budgets for the configuration bus do not agree by about 25 ps.
The flat shift misses are those of the sixth pass, a quarter as large: the
partition alone sees ``clk_fab`` at its pin with no insertion, and flat it
arrives through the top's trunk.

The block-ports row of ``scripts/check_physical.sh`` is new (2b16a9b). It
stands in for the sign-off's ``port_buffers`` item, which stops at the
partitions' pins; its test builds a port that meets a macro pin and an
unbuffered gate, which must fail.

Not run in this pass: the top's drc on this GDS (stopped for memory), its
grid, power and IR checks on the database with the held cells connected,
its bench, coverage and mutants groups (they run in CI), the IR check of
the run ``--only power,ir`` (power passed there in 1,116 s, and the IR
check was still running when the session ended), and
``scripts/ir_levels.py``, which needs the top's IR results. The partition's
database was not rebuilt with the ECO changes of this pass.

The first run ended at 12:00 after 3 h 30 min:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 12544 s
   FAIL  clocks       8 of 10 items passed, 12544 s
         fail slew/func/TT: 70.398 ps (at most 60), u_crossbar.g_port[1].u_staging.g_slot[3].word[131]$_DFF_P_/CLK; 126 of 13286 pins over
   PASS  constrained  19 of 19 items passed, 12545 s
   FAIL  sdc          26 of 28 items passed, 12558 s
         fail input_delay/shift: mac_rx0_data[0], ... [0.0543, 2.054] ns against the mean clock arrival at SS (min at most 0, max at least 2)
         fail output_delay/shift: mac_tx0_data[0], ... [-0.0242, 1.976] ns against the mean clock arrival at SS (min at most 0, max at least 2)
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=46892 cell_area_um2=10273 power_mw=373.85 setup_slack_ns=0.003615 hold_slack_ns=0.006238
   SIGNOFF FAIL biberach_sut (not signed off): 16 passed; failed: crossings, grid, clocks, sdc, goals, record; open: ir, electrical

The levels check passes on the partition's SIGNOFF PASS. The goals and
record groups fail only because the run was partial: the bench, which
measures the goals' figures, was left out, and no run of the top has been
recorded. The clock-pin slew at TT (126 pins in the crossbar's staging
registers) and the shift-mode budgets of the MAC ports, about 54 ps and
24 ps off the bounds that the check places around the mean clock arrival,
are new findings. Neither was traced.
