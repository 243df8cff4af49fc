Tenth pass, 2026-12-23
======================

The ninth pass's build folder was intact again. This pass finished the
checks that the ninth pass left on its top-level GDS, traced the top's
sign-off misses to their causes, and rebuilt the top from synthesis with
the fixes. The partition's database was not rebuilt (``make -o`` on all of
its stage stamps). Only its views were written again, from the same
databases, because the abstract's supply pins changed. OpenROAD stages use
4 threads up to placement and 8 after it.

Ninth pass's top: the checks left over
--------------------------------------

``signoff run --only drc --out build/signoff/biberach_sut-drc`` on the
ninth pass's GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5403 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 483 of the die's 2415 windows; --seed draws others
           note: 295755 markers lie in 17 rules that stock blocks break too, and are not judged

The IR check of the ninth pass (``--only power,ir``) solved VDD and was
stopped in its VSS solve at that session's end:

.. code-block:: text

   Net              : VDD
   Total power      : 3.74e-01 W
   Worstcase voltage: 6.78e-01 V
   Worstcase IR drop: 2.21e-02 V
   Percentage drop  : 3.15 %

The worst nodes were the four partitions (u_port1 at 0.6779 V) and then the
queue macros (0.6822 V). ``scripts/clock_tree.sh`` on both levels flat now
also measures the lead of each queue macro's write clock on the registers
that drive its write pins (a87dcef). It passes at every corner. At FF the
registers arrive 26.1 to 28.7 ps after ``wclk``, which is inside the plan's
25 to 30 ps.

Top IR drop
-----------

The IR solver gives a hardened block one node, tied to the middle of each
rectangle of its supply pins. Each partition's M6 straps are one rectangle
each, 110 um long, so its 73 mA ran along its own straps to their middles,
where the current profile of the ninth pass's solve shows 2.5 mA on each
strap. In the partition the current leaves each strap at every crossing of
its M5 straps, 5.4 um apart. To find which metal set the drop, the solver
was run again on the ninth pass's final database with the layer resistance
scaled (scratch copies of the sign-off's solver script, one thread each):

.. list-table::
   :header-rows: 1

   * - Change
     - VDD drop
     - Worst at
   * - none (the sign-off's figure)
     - 3.15%
     - partitions
   * - V6 at half resistance
     - 3.10%
     - partitions
   * - M7 at 0.6 of its resistance
     - 2.91%
     - partitions
   * - M6 at half resistance
     - 2.03%
     - queue macros
   * - M5, M6, M7, V5 and V6 at half resistance
     - 1.59%
     - queue macros
   * - the partition's strap pins in pieces of 5.4 um
     - 2.35%
     - queue macros
   * - pieces, M6 at half resistance
     - 1.92% (VSS 1.90%)
     - queue macros
   * - pieces, M6 at half, M5 at 0.56
     - 1.78%
     - queue macros

So most of the drop was lateral, on M6, and the rest at the queue macros,
which M5 feeds. The fix (1352271) has three parts:

- The partition's abstract writes each supply strap as pieces of about one
  M5 pitch, which puts the solver's nodes where the partition takes its
  current. The pieces cover the same metal as before. The new top grid has
  as many V6 vias on the partitions' pins as the old one (6,808 on VDD,
  6,724 on VSS), so no via was split at a piece's edge.
- The top's M6 straps are 0.544 um wide, the widest in the kit's width
  table, and its M5 straps 0.216 um. The partition keeps its own grid.
- ``scripts/ir_levels.py`` bounds the top's drop at a partition's pins by
  the top's worst drop anywhere, since the solver's node for a partition is
  a mean over its pin pieces.

On the tenth pass's clock-tree database, the solver with the ninth pass's
instance power (366 of 374 mW matched by name) reads 1.61% on VDD and
1.55% on VSS, worst at the queue macros. That is an estimate, not the
sign-off's figure. With the partition's own 0.68% and 0.78% the sums are
2.29% and 2.33% against 3%.

Other misses and their fixes
----------------------------

.. list-table::
   :header-rows: 1

   * - Miss (ninth pass)
     - Cause
     - Fix
   * - Clock-pin slew at TT 70.4 ps against 60 ps on 126 pins
     - Every pin is on a split copy of a crossbar staging slot's clock gate:
       an ICGx5 drives 16 registers on 24 to 26 fF of routed wire (a
       scratch session on the sign-off netlist and TT parasitics)
     - Clock gates split to 12 registers (14f6b7d); the tree stage made
       1,056 copies
   * - Shift budgets of the MAC pins off by 24.2 ps (clk_tx) and 54.3 ps
       (clk_rx) against the mean clock arrival
     - The MAC pins counted from virtual clocks at the partition's mean
       register arrival, which now lies that far after the top's mean
     - The MAC pins are timed against the tester's reference register like
       the other pins (16d96cc); the early run on the synthesized netlist
       passes sdc, 28 of 28
   * - Flat func setup -24.8 ps at SS, ``cfg_wdata[10]`` into ``u_port3``
     - An INVx5 drives 96.8 fF, 603.6 ps of wire, to the partition's pin
     - The top's repair after global route breaks wires over 200 um
       (14f6b7d)
   * - Slew 322.3 ps at ``clone7704/A1``
     - A cell sized on the routed wires moved and was routed again
     - ECO sizing to 10% under the limit (23576aa, ninth pass)

The flat shift hold misses (-51.0 ps at SS) lie in the partition's first
crossing stages, and the partition was not rebuilt, so they stay.

Top rebuild
-----------

``make biberach_sut-final`` with ``-o`` on the partition's stamps, from
synthesis. The synthesized netlist and the placement are the same as the
ninth pass's, since their inputs did not change in content (the placement
summary is the same line for line). After the clock tree:

.. list-table::
   :header-rows: 1

   * - Figure (flow report, clock tree stage)
     - Ninth pass
     - Tenth pass
   * - Cells
     - 59,348
     - 60,089
   * - Setup WNS at SS
     - +0.6 ps
     - +0.1 ps
   * - ``clk_fab`` skew, rise, derated
     - 145.6 ps
     - 124.6 ps
   * - Hold buffers after the tree
     - 2,984 (3.02%)
     - 3,234 (3.22%)
   * - Queue write registers after ``wclk`` at FF
     - 27.6 to 29.9 ps
     - 27.1 to 29.3 ps

The flow's FF hold figure after the tree (-172.5 ps in both passes) is the
session with two corners loaded, which is known to be false at
``queue_rd_en``.

Global route
------------

The first try of the global-route stage repaired with ``-max_wire_length``
after the first full route and stopped in the router:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     65673
   [ERROR GRT-0183] Net net11796: heap underflow during 3D maze routing.

The stage now breaks long wires before the first route, on the placement's
estimate, and the repair after the first route is as in the ninth pass
(88c3ea2). The wire-length repair inserted 965 buffers in 458 nets.

The stage then ended with no overflow:

.. list-table::
   :header-rows: 1

   * - Figure (flow report, global route stage)
     - Ninth pass
     - Tenth pass
   * - Overflow, first and second route
     - 0 and 0
     - 0 and 0
   * - Setup WNS at SS, first route before repair
     - -52.7 ps
     - -35.7 ps
   * - Setup WNS and TNS at SS after repair
     - -6.6 ps, -11.7 ps
     - -19.8 ps, -45.3 ps
   * - Cells
     - 60,499
     - 61,622
   * - Cell area
     - 10,271.7 um2
     - 10,499.1 um2
   * - Hold buffers
     - 3,092 (3.08%)
     - 3,353 (3.27%)
   * - SLVT cells
     - 170 (0.3%)
     - 260 (0.4%)

.. image:: 2026-12-23-tenth-pass/biberach_sut_grt.png

The top after global routing (``scripts/layout_png.py``): the crossbar
(violet) under the fabric pins, the queue macros in the strip, the four
partitions along the south edge.

The worst path is the same in both passes, a read select of port 0's
staging FIFO into ``g_writer[0]``'s write data through the repeater chain
of about 290 um that placement laid from the crossbar to the queue strip.
It starts 17.6 ps later in this pass (509.7 against 492.1 ps), since the
staging registers now hang on clock gates of 12 registers. The detailed
route started on this database. It takes about 3 h 45 min at 8 threads, so
it was not expected to end within this session, and the ECO's setup
session has to make up the 19.8 ps.

Bench
-----

The partition's mutation run left five mutants alive. A new check on
``mac_txP`` (57872c7) holds the scheduler to its pick spacing: a one-entry
data frame started from idle, with the MAC ready, must leave an idle beat
before the next data frame. It catches the mutant that inverts bit 1 of the
pick spacing (seven of the twelve runs fail on it), and all twelve runs
pass on the RTL with unchanged simulated end times. ``signoff run --only
lock,design,bench`` then passes (bench 23 of 23). The other four remain:

- An inverted clock at one receive-FIFO entry's clock gate and the flush
  answer that falls a cycle early change nothing that the ports show in a
  zero-delay simulation.
- The replay's release point, loaded with a stale value for one cycle
  after a restart, shows at the ports only if a second restart follows two
  cycles later, which no run does.
- ``outstanding != 0`` stuck at 1 in the replay timer's fire condition is
  equivalent: ``replay_expired`` is cleared in every cycle after one with
  nothing outstanding, and ``outstanding`` falls only through a release or
  a restart, both of which clear ``replay_expired`` at the same edge.

Checks bound into partition modules would catch the first three in RTL
simulation, but the sign-off also runs the bench on netlists, where those
modules no longer exist, so none was added.

What was not done
-----------------

- The tenth pass has no detailed route, ECO, GDS or sign-off run. The
  sign-off figures of the top in the README stay those of the ninth pass.
- The IR figures of the new grid are a scratch estimate, above.
- ``port_buffers`` was run again (``--only electrical`` on the ninth
  pass's database) and reports the same 2,116 MAC ports, so its row stays a
  'tool:' row.
- The partition was not rebuilt, so the flat shift hold misses stay.
