Third pass, 2026-12-21
======================

This pass took the partition's release netlist (synthesized at e61fe12, the
partition's RTL unchanged since) from its global route into detailed routing,
and rebuilt the top from synthesis with the slot-credit RTL (a338e58) and the
flow changes below (af0899e). Slack is at SS for setup and at FF for hold,
with 5% derates, 30 ps and 8 ps of uncertainty. Runs use 8 threads from the
clock tree on, the partition on CPUs 0 to 7 and the top on 8 to 14.

Partition
---------

The global-route database of the release netlist was taken over from the
previous pass, since no input of its stages had changed since, and routed
alone on the machine. The router kept about 25 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - Pin access
     - 
     - 11 min
   * - 0
     - 23,453
     - 51 min
   * - 1
     - 4,063
     - 57 min
   * - 2
     - 3,104
     - 43 min
   * - 3
     - 139
     - 22 min
   * - 4 to 7
     - 68, 44, 33, 33
     - 6 to 10 min each
   * - 8 to 11
     - 4, 4, 4, 3
     - 6 to 16 min each
   * - 12 to 20
     - 3 to 1
     - 10 s to 10 min each

Detailed routing ended after its 21st iteration (4 h 42 min, peak 26.1 GB)
with 583,487 um of wire, 831,093 vias and one violation left. It lies where
two pins of the south edge stand too close together on M3, which routing
cannot mend:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk_rx net:mac_rx_data[0]
   	bbox = (58.0500, 0.0000) - (58.0680, 0.0590) on Layer M3

On the extracted routed database the functional hold ECO read -11.7 ps at SS
and -14.8 ps at FF (TNS -534.0 ps, 45 endpoints) before its repair, which
left +5.2 ps, and it was routing the 776 touched nets again when the session
ended. The shift-mode ECO, fill, GDS and the final views have not run.

The partition's own function checks ran on the frozen RTL with the sign-off
command (``--only lock,design,bench,coverage,mutants``): all 17 bench items
passed and coverage passed, but its own draw of mutants caught 21 of 30
general mutants (26 needed, 3 more proved equivalent), and 16 of 20 control
mutants (14 needed). The top's draw had caught 27 of 30. Five checks were
added to existing bench runs for survivors that change what the ports show
(an odd almost-full setting, entry serials with high bits set, a replay with
the MAC ready in bursts, the control-frame rate of an idle link, and a
receive reset in test mode), and the draw then caught 26 of 30, with the
control draw unchanged. Of the four left, an inverted clock at one receive
FIFO entry's clock gate and a flush answer one cycle early change nothing at
the ports, and two (``far_match`` in the link control and the framer's stomp
after a short fabric reset) need tests not yet written.

Top level: what crowded the crossbar
------------------------------------

The second pass's tree database showed where the top's congestion came
from. The crossbar under the fabric pins (x 200 to 440 um, y above 260 um)
held 8,146 um2 of cells in 16,800 um2 (48.5%), and 7,592 of the level's
9,974 hold buffers stood in it. Sorted by the pin that each chain ends on,
1,044 chains ended on the fabric inputs' skid registers, 952 on the staging
registers' scan inputs and about 520 on the queue macros' write data.

The fabric inputs count from the register nearest the mean ``clk_fab``
arrival with no minimum delay. With about 700 ps of insertion at SS, the 5%
early and late derates leave each input about 70 ps to hold, and hold repair
built it from BUFx2 (24 ps). The kit's delay cells HB1xp67 to HB4xp67 give
22 to 67 ps at SS for about the same area, but the platform's rule against
fractional drives (``*xp*``) bars them. The top now frees them for repair,
and synthesis keeps the rule.

Global routing of placements, ten congestion iterations each, judged two
more changes:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after 10 iterations
     - Kept
   * - Flow (density 0.60)
     - 4,650, over the west partitions' top rows (register port and ``cfg_*``)
     - no
   * - Density 0.45
     - 3,391, same place
     - yes
   * - Each port's staging and writer cells moved into a band above its
       partition, in the order global placement gave them, then legalized
     - 349,099 before the iterations (4,650 for the flow's placement)
     - no

The bands were first tried as placement regions (36,767 cells in four
groups, found by following each port's named cells through their fan-in and
fan-out). The global placer counted every fixed instance of the die against
each region (109,895 um2 in a region of 20,067 um2) and set the target
density to -0.02, so the regions did not spread. Placing one port at a time
with the rest of the core blocked did not converge either (overflow 1.9 to
2.6 after 800 iterations), and moving the cells by rank into their bands
left a route worse than the flow's. The band plan is dropped for now.

The tree stage of the rebuilt top, with the delay cells free and density
0.45:

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Cells
     - Utilization
     - Setup WNS
     - Hold WNS (SS / FF)
     - Hold buffers
   * - Second pass, release netlist (e8802fd)
     - 64,892
     - 52.9%
     - +0.5 ps
     - +28.1 / -54.3 ps
     - 9,974, 6.77%
   * - Third pass (af0899e)
     - 59,017
     - 52.7%
     - +0.1 ps
     - +33.7 / -54.3 ps
     - 3,452, 3.41%

The FF hold figure is the MAC outputs' in a session with several corners, as
in the second pass. Global routing of this tree database started from 28,684
of overflow (74,295 in the second pass), with the register port's
``cfg_wdata`` pattern routes through the partitions' pin rows (7,558) and one
column at x 405 um, y 285 to 300 um, where the root nets of eight staging
clock-gate copies of port 3, each on the double-spacing rule of the tree,
meet (6,638):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2185285        278094           12.73%            24 /  1 / 12506
   M4             3204379        437633           13.66%            21 /  1 / 13476
   M6             2048391        255516           12.47%            10 /  0 / 1598
   Total         17528507       1786917           10.19%            56 / 23 / 28684

Thirty congestion iterations did not clear it. The router then took the
double-spacing rule off one of those clock roots (``GRT-0273``) and started
again, and the second round ended with no overflow after 64 min 31 s in all.
A trial on a copy of the same database, with the rule taken off every clock
net before routing, also ended with no overflow, in 20 min 50 s.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_crossbar.g_port\[2\].u_staging.g_slot\[0\].u_gate.gated_clk_split1
   Total         17528507       1920725           10.96%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 01:04:31

The stage then stopped in its repair. On the global-route parasitics, 308
endpoints missed setup, the worst by 413.6 ps at ``u_port3/cfg_wdata[0]``
(the register port's write data, routed from the west edge to the
easternmost partition), and the first move of ``repair_timing`` on the
incremental route ended the run:

.. code-block:: text

   [INFO RSZ-0038] Inserted 678 buffers in 333 nets.
   [INFO RSZ-0094] Found 308 endpoints with setup violations.
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (361, 428) usage=65535 limit=3300

A usage of 65,535 is a count that went below zero, a fault in the router's
own bookkeeping when repair changes a net on the incremental route. The net
whose double-spacing rule was dropped midway looked like the cause, so a
trial on a copy of the tree database took the rule off all 723 clock nets
before routing. Its global route ended with no overflow in 28 min 33 s, and
its repair stopped in the same way at its first setup move:

.. code-block:: text

   trial: rule taken off 723 clock nets
   [INFO RSZ-0094] Found 2049 endpoints with setup violations.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (599, 408) usage=65535 limit=3400

The rule is not the cause, and the top's repair after global routing cannot
run on the incremental route with this version of the tool. A third trial
repaired on the global route's parasitics without the incremental mode, to be
followed by a second global route. Its setup repair ran for 15 minutes from
2,049 endpoints and -531.7 ps without a fault, and was stopped unfinished to
free the machine at the session's end.

The same route also found a tie-high net of 1,040 pins across the die.
Synthesis maps every constant to one tie cell, and the queue macros' 1,024
write-mask pins are tied high. The floorplan now gives each tied pin its
own tie cell (1,039 inserted in a trial of the stage, f3ce912); no routed
run has used it yet.

.. image:: 2026-12-21-third-pass/biberach_sut_cts.png

The top after its tree: the crossbar (red) still packs the middle of the
north half, between the queue strips of ports 1 and 2; the queue writers
(green) sit by their strips.

Not run or unchecked
--------------------

- The hold ECO, fill, GDS, the final views and the full sign-off run, at
  either level.
- Detailed routing of the top, and any top run with a tie cell for each
  tied pin.
- The project's own scripts on final databases.
- The top's band placement was judged at global placement only, not
  through the tree.
