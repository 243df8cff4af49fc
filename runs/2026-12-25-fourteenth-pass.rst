Fourteenth pass, 2026-12-25
===========================

This pass routes the top on the partition's early views, measures the
``clk_fab`` trunk on it, and takes the partition of the thirteenth pass from
its routed database through a new ECO to GDS and SIGNOFF PASS, on the RTL of
afa8c0c. The thirteenth pass's build folder was still on the machine.
OpenROAD stages use 8 threads after placement.

Top: detailed route
-------------------

The top's detailed route ran alone on the global route of 4bb04f3:

.. code-block:: text

   [INFO DRT-0267] cpu time = 20:22:33, elapsed time = 02:47:04, memory = 31718.25 (MB), peak = 34037.86 (MB)
   route: wrote build/biberach_sut/5_2_route.odb

Violations by iteration were 41,066, 10,792, 9,483, 559, 41, 11, 10, 10 and
0, for 1,226,317 um of wire and 1,030,793 vias (twelfth pass: 34,184 after
the first iteration, 1,224,199 um, 2 h 14 min, peak 29.1 GB).

.. image:: 2026-12-25-fourteenth-pass/biberach_sut_route.png
   :alt: Top level after detailed routing, fourteenth pass: the four
         partitions along the south edge, the queue macros above them and the
         top's registers coloured by unit

The ``clk_fab`` trunk
---------------------

``scripts/clock_tree.sh`` read the top's routed database (its own
extraction, one SPEF for every corner) flat with the partition's routed
netlist and SPEF. The check passes at SS, TT and FF. The trunk reaches the
partition pins about 10 ps earlier than on the twelfth pass's top:

.. list-table:: ``clk_fab`` at the partition pins, no derates, ps
   :header-rows: 1

   * - Corner
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - Twelfth pass
   * - SS
     - 369.0
     - 371.6
     - 362.5
     - 352.9
     - 363.4 to 381.8
   * - TT
     - 290.4
     - 293.7
     - 285.7
     - 277.1
     - 286.0 to 302.5
   * - FF
     - 245.9
     - 250.0
     - 242.6
     - 234.7
     - 242.6 to 258.1

.. code-block:: text

   corner domain           sinks      min      max     mean     skew  partition      pin   inside
   SS     clk_fab          18502    452.4    543.0    494.4     90.6       26.3    371.6    137.4
   SS     clk_tx1           6868    498.8    546.5    512.1     47.7       37.6        -        -
   SS     clk_rx0           5340    492.1    538.9    522.2     46.8       46.8        -        -
   FF     memory_lead         16     26.2     28.6  write registers after the memory write clock

``constraints/sut_port_trunk.tcl`` now carries these figures (3c6d414), so
the partition's shift constraints give ``clk_scan_fab`` 335.3 ps early and
390.2 ps late at SS. The partition's stages up to its detailed route were
kept from the thirteenth pass, whose tree aimed the port clocks' delay lines
at the earlier mean (372.6 ps at SS, now 362.3 ps); a clean ``make`` builds
them on the new figures.

Partition: the ECO's route
--------------------------

A route of the three delay cells' six nets could not be made to converge in
the thirteenth pass. The reason is now clear. The router's own check
(``drt::check_drc``) on a 20 by 20 um window of the unchanged routed
database finds 18 markers, each on a single net: metal spacing, end-of-line
and corner spacing on M2 between a net's own via enclosures and wire ends.
The router reported 0 violations before it wrote that database, so these
come from its write-back, and a route that keeps the other nets' wires reads
them again (887 over the partition). The twelfth pass's partition, routed
and written the same way, passed the sign-off's drc, which runs the kit's
deck on the GDS. The same check over the whole partition ran out of memory
at 40 GB beside the top's route.

``flow/eco.sh`` now goes straight to the route of every wire where the
level's settings ask for it (``sut_port_eco_route = every``, f42ed12). Each
partial try costs at least 37 minutes, and the eleventh, twelfth and
thirteenth passes all ended on the route of every wire. The route of the
first round's database (three delay cells, 76 RVT swaps) ran beside the top's
trunk measurement and, for 30 minutes, the partition's gate-level bench:

.. code-block:: text

   eco: every signal wire taken up, 79048 nets to route
   [INFO DRT-0267] cpu time = 17:58:58, elapsed time = 02:24:28, memory = 25464.39 (MB), peak = 28497.72 (MB)
   eco: wrote build/sut_port/5_3_eco.odb

Violations by iteration were 21,990, 3,204, 2,039, 45, 9, 5, 5 and 0, for
582,302 um of wire and 868,223 vias.

The second round of sessions ran on this database with the new trunk
figures, started by hand (``ROUND=2 flow/eco.sh``) as ``make sut_port-eco``
does after a route of every wire. No session in either mode found an
endpoint under 5 ps of hold at SS or FF, so the three delay cells and the
first round's swaps carry over to the new trunk:

.. code-block:: text

   eco: u_transmitter.replay_address[2]$_SDFFE_PP0P_/D setup 3.2 -> 13.8 ps with 1 cells swapped to SLVT
   eco: setup_SS_FF, 1 cells swapped to SLVT, worst setup 7.1 ps
   eco: shift_SS, 0 endpoints under 5.0 ps of hold
   eco: shift_FF, 0 endpoints under 5.0 ps of hold

Its route, with ``sut_port_eco_route = every``, began to take up every wire
of a database with no net to route. It was stopped, and 60c2018 keeps every
wire where no net is open. The route step then wrote ``5_3_eco.odb`` at
once. The stamps of the stages up to the route were brought up to the new
trunk file by hand and their databases kept, so ``make sut_port-final
sut_port-abstract`` ran only the final stages:

.. code-block:: text

   setup_wns_ps 7.1
   setup_wns_clk_fab_ps 9.8
   hold_wns_SS_ps 16.0
   hold_buffers 3079
   hold_buffer_area_pct 1.97

The final report's FF hold (-38.4 ps) comes from that session's mixed
corners, as in the earlier passes. The abstract's mean register arrivals
(``constraints/sut_port_arrival.tcl``) moved by up to 24 ps at SS from the
twelfth pass's partition (``clk_tx`` 530.2 to 506.0 ps).

.. image:: 2026-12-25-fourteenth-pass/sut_port_final.png
   :alt: Partition after fill, fourteenth pass: the replay macros along the
         lower west and east edges, registers coloured by unit

Partition: bench
----------------

``signoff run signoff/sut_port.toml --only lock,design,bench,coverage,mutants
-j 6`` on the current RTL and bench:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1416 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 3448 s
           note: survivor 17 (all): rtl/sut_clock_gate.sv:9: u_rx_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_rx_fifo.g_entry[9].u_gate.u_icg
           note: survivor 23 (all): rtl/sut_flush_handshake.sv:109: u_queue_flush.answer stuck at 0 in 'read_flush <= 1'b0;', in the logic of u_queue_flush.answer
           note: survivor 106 (control): rtl/sut_replay.sv:191: 'outstanding != 7'd0' stuck at 1 in 'replay_expired && (outstanding != 7'd0)', in the logic of u_transmitter.u_replay.timer_fire

The draw on this RTL has three survivors, the same faults as the twelfth
pass's 17, 22 and 105. A run of ``size,equiv,rtl,structure,crossings,gatesim``
passed size (2 of 2); equiv, rtl, structure and crossings need the final
database, and gatesim was stopped after 30 minutes to give its cores to the
route.

Top: ECO on the partition's final views
---------------------------------------

``make biberach_sut-eco`` started on the routed top once the partition's
views of this pass existed, beside the partition's sign-off:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Slew at SS
     - 554 pins over the limit; 401 after 90 SLVT swaps, 13 after sizing 92
       cells and splitting 29 nets (207 nets to route)
   * - Func hold at SS
     - 4 endpoints under 5 ps; one RVT swap and 3 delay cells on scan
       inputs of the staging slots and a queue writer (worst -26.5 to +23.3 ps)
   * - Func hold at FF
     - 10 endpoints under 5 ps; 3 RVT swaps and 4 delay cells (worst -3.1 to
       +9.3 ps at ``u_fabric_ingress.skid[575]``)
   * - Shift hold at SS and FF
     - SS none; FF 2 endpoints under 5 ps, one RVT swap
   * - Setup at SS and FF
     - 48 endpoints under 5 ps, 92 SLVT swaps, worst +5.4 ps
   * - Route of the changed nets
     - 215 nets; stopped at 15:17 in its first iteration (9 violations at
       10%) by a memory guard that keeps 5 GB free for the partition's
       sign-off

The sessions' databases stay in the build folder. The route was not run
again in this pass, so the top has no final database on this RTL.

Partition: sign-off
-------------------

``signoff run signoff/sut_port.toml --record -j 12``, started at 14:46 on
the final database, gave at 16:18

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2360 s
   PASS  drc          3 of 3 items passed, 3581 s
   PASS  ir           2 of 2 items passed, 5026 s
   PASS  gatesim      24 of 24 items passed, 5046 s
   PASS  mutants      2 of 2 items passed, 5168 s
   SIGNOFF PASS sut_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with 62,052 cells synthesized (buffers and ties aside), IR drop 0.33% on
VDD and VSS, lines 99.7% and branches 98.1% covered, and mutants 28 of 30
and 19 of 20 (survivors 17, 23 and 106, as in the run above).

Its timing reports give these worst slacks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass (RTL 3088d2a)
     - This pass (RTL afa8c0c)
   * - Setup at SS
     - +5.1 ps
     - +7.1 ps (``u_transmitter.replay_address[1]``)
   * - Func hold at SS, TT, FF
     - +26.3, +19.4, +12.1 ps
     - +16.0, +15.7, +10.6 ps (FF: ``fifo_write_data[194]``)
   * - Shift hold at SS, TT, FF
     - +17.5, +14.7, +3.5 ps
     - +14.8, +8.9, +6.7 ps (FF: ``u_reset_rx.stage[1]``)

The project's scripts on the final database and the sign-off's netlist
and parasitics:

.. code-block:: text

   physical: utilization   58% max            57.7%                            pass
   physical: hold buffers  8% of cell area    1.97% (3079, 224.4 um2)          pass
   physical: SLVT cells    28% of cells       0.82% (642)                      pass
   physical: outline       2.00 +-5%          1.963 (115.6 x 226.8 um)         pass
   hold_tt: func TT, hold 15.7 ps; shift TT, hold 8.9 ps; PASS

The sign-off's drc passes on this GDS, whose routing carries the router's
own markers described above.

Not run in this pass
--------------------

The top's ECO route, final stage and sign-off; the flat timing, scan shift
and clock-tree scripts on both final levels (the trunk figures above come
from the routed top before its ECO, with the partition's routed database
before its ECO). The ``flat_timing`` row of ``signoff/pending`` therefore
still carries the ninth pass's figures.
