Seventh pass, 2026-12-22
========================

This pass reworked the clocks and the top's grid after the sixth pass's
misses: the partition's port clocks in scan shift, the top's ``clk_fab`` tree,
the top's supply grid, the top's slew, and the flat timing check's reference
for the top's own pins. The RTL is that of 629a2c5. Slack is at SS for setup
and at FF for hold, with 5% derates, 30 ps and 8 ps of uncertainty.

The machine that held this pass's databases was replaced before either level
was routed. Its builds, its layout pictures and the top's second sign-off run
were lost with it, so this record has no picture, and the figures below are
those that the flow's logs printed while the runs were alive. A clean
``make`` rebuilds each stage from the committed files.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Finding (sixth pass)
     - Change
   * - Flat shift hold -212.9 ps at SS over 874 endpoints, in part at the
       top's own pins, which the flat check timed against the flat design's
       mean scan-clock arrival, a register the top alone would not pick
     - The top's SDCs time their own pins against the register that the top
       alone picks (``tester_reference``); the flat check runs a top-alone
       session first and passes that register on (093b527)
   * - The partition's crossings from ``clk_tx`` and ``clk_rx`` into
       ``clk_fab`` registers: ``clk_fab`` reaches the partition about 370 ps
       later through the top's trunk than the port clocks, which come
       straight from the top's pins
     - The partition's shift SDC gives ``clk_fab`` the trunk's arrival at
       each corner; a line of BUFx4 at the ``clk_tx`` and ``clk_rx`` ports
       brings the port clocks' registers level with it; far sinks move to a
       leaf of their own; ``clk_tx_queue`` leads by 164 ps (7081b58)
   * - ``clk_fab`` skew over the block 150.2 ps, insertion 612.1 ps
     - The top's tree balances to the partitions' arrival as its cap, merges
       small groups within reach, buffers kept gates, holds the tree's 790
       buffers, and pads the early taps in steps of 40 ps (7ed5397)
   * - IR drop 8.94% at the queue macros, fed at the bumps
     - M5 and M7 straps at 2.7 um; each M7 strap under a pad is fed along
       its run every 1 um (eb1e0fe)
   * - Slew over 320 ps at 131 pins at SS
     - An ECO session repairs slew on the extracted wires with 5% margin;
       25% slew margin at global route (7c9e0a1)
   * - The partition's early sign-off stopped on the shift SDC: a source
       latency set on the ``clk_fab`` port, which the sign-off's constraint
       check refuses
     - ``clk_fab`` is a scan clock of its own, ``clk_scan_fab``, with the same
       period and edges and the trunk's arrival as its source latency
       (a11a0f8)

Flat timing with the top's reference
------------------------------------

``scripts/flat_timing.sh`` on the sixth pass's sign-off netlists and
parasitics, shift mode at SS, before and after 093b527:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Top's reference
   * - Failing hold endpoints
     - 874
     - 648, all inside the partitions (the crossings into ``clk_fab``)
   * - Worst hold at the top's own pins
     - -82.3 ps
     - +39.7 ps

The 648 endpoints are the crossings that 7081b58 addresses in the partition;
the flat check has not run on a rebuilt pair of levels.

Partition
---------

With the delay lines and the trunk arrival (7081b58), through global routing
only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Global route
     - no overflow, setup +23.9 ps (the MAC inputs on ``clk_rx`` pay the 5%
       derate on about 230 ps more insertion), hold +7.2 ps at SS
   * - Shift hold, ``clk_tx`` and ``clk_rx`` into ``clk_fab``
     - 163 endpoints, worst +80.5 ps at SS and +15.0 ps at FF
   * - Early views' mean register arrival at SS
     - ``clk_fab`` 146.4 ps, ``clk_tx`` 539.9 ps, ``clk_rx`` 559.0 ps
   * - Far sinks on their own leaf
     - clock slew at TT 40 to 42 ps at the three pins that read 66.8 ps in
       the sixth pass (estimated wires, not extracted)

On the replaced machine the partition was rebuilt from synthesis on a11a0f8
(``make sut_port-early``, four threads to the tree, eight after), through
global routing and its early views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Global route
     - no overflow (706,858 um), 75,708 cells, setup +21.6 ps (``clk_rx``
       +21.6, ``clk_tx`` +30.2, ``clk_fab`` +46.8, ``clk_tx_queue`` +33.3),
       hold +6.3 ps at SS, 2,902 hold buffers (1.90% of cell area)
   * - Hold at FF in the flow's session, both corners loaded
     - -61.1 ps after repair (-94.3 before, 177 buffers added), at the
       output ``queue_rd_en``, timed against ``clk_tx_queue``
   * - Hold at FF with FF alone loaded, the same database
     - worst +10.3 ps; ``queue_rd_en`` +149.6 ps

``clk_tx_queue`` is a generated clock, and with two corners in one session
its latency mixes them, so the flow's FF figure at that output is not real,
and its 177 buffers there were spent on it. The one-corner session is a
scratch script (OpenROAD on ``5_1_grt.odb``, ``read_views FF``, the func SDC,
``estimate_parasitics -global_routing``), not part of the flow.

Detailed routing was started twice and stopped both times: it needs about
25 GB at four threads, and the top's sign-off run alongside it took the rest
of the machine. The partition's clock-pin slew and its insertion on the port
clocks (about 540 and 560 ps against the 600 ps limit) are therefore not
measured on a routed database.

Top level
---------

The top was rebuilt from its floorplan with the grid of eb1e0fe and the tree
of 7ed5397, on the partition's early views of this pass, through the clock
tree; its global route was running when the machine was replaced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ``clk_fab`` sinks at SS after the tree (flow report, no derates)
     - 486.9 to 567.2 ps (sixth pass 492 to 636 ps); balance target
       542.2 ps, 326 balance buffers
   * - Queue write-clock lead at FF
     - 25.7 to 27.6 ps (plan 25 to 30 ps)
   * - Setup after the tree
     - +0.3 ps
   * - Hold after the tree
     - +34.4 ps at SS; -172.5 ps at FF with both corners loaded, at the MAC
       inputs, where a session with both corners loaded mixes their
       arrivals at the partitions' pins; 2,974 hold
       buffers (3.01% of cell area)
   * - Shift hold after the shift session
     - +37.2 ps at SS, +15.0 ps at FF
   * - Global route, tree of 7ed5397 on the sixth pass's placement
     - setup -6.4 ps

IR drop at the bumps
~~~~~~~~~~~~~~~~~~~~

What-if runs of the sign-off's IR check (``signoff run --only ir``) on the
sixth pass's top layout, with the grid redrawn on it and the feed points of
``make sources``:

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - Static drop on VDD
   * - Sixth pass: M5 5.4 um, M7 10.8 um, one point a strap under a pad
     - 8.94%
   * - Each M7 strap fed along its run under the pad
     - 6.68%
   * - and M7 at 5.4 um
     - 4.63%
   * - and M7 at 2.7 um
     - 3.53%, worst at the queue macros

The committed grid (M5 2.7 um, M6 5.4 um, M7 2.7 um) adds M5 at 2.7 um,
which no what-if run measured. The limit is 2%.

Sign-off of the sixth pass's top, second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/biberach_sut.toml --record -j 6`` on the sixth pass's
databases was restarted after its first attempt ran out of memory (its
Python process reached 21 GB). Before the machine was replaced it had passed
lock, equiv, bench, rtl, coverage, gatesim, placement, grid, power and
corners; ir, drc, routing and the timing groups had not reported. It wrote no
report, and no figure of it is in ``signoff.csv``.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of 7c9e0a1 failed after 32.6 minutes in the
partition's early sign-off, on the shift SDC's source latency; a11a0f8 mends
it.
