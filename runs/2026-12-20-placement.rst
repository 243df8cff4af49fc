Placement of both levels, 2026-12-20
====================================

The first full-size RTL was synthesized and placed at both levels with the
real clocks, scan flops, 5% derates and 30 ps of setup uncertainty, at SS with
ideal clocks. Three runs decided something.

First run
---------

The partition placed at +5.1 ps and the top at +2.5 ps, on the RTL of commit
126003d with the flow before it was committed. The pictures (made by
``scripts/layout_png.py`` from the placed DEF) show each unit's registers in a
colour of their own, other cells grey and macros dark.

.. image:: 2026-12-20-placement/biberach_sut_place_first.png

.. image:: 2026-12-20-placement/sut_port_place_first.png

Second run: top misses by 66.8 ps
---------------------------------

After the link-restart and start-up fixes (821854f, aa12e93) and flow changes
to the top's floorplan, the top missed clk_fab by 66.8 ps with 8 failing
endpoints, all in one writer:

.. code-block:: text

   unit                           slack_ps   failing  worst path
   g_writer[3].u_queue_writer        -66.8         8  u_port3/queue_ready -> g_writer[3].u_queue_writer.u_data_gate.u_icg/ENA
   u_crossbar.g_port[3]                5.2         0  u_port3/queue_ready -> u_crossbar.g_port[3].u_staging.read_select[4]$_SDFFE_PP0P_/D

The partition drives ``queue_ready`` from a register, but at the top it went
straight into the writer's clock-gate enable, the staging FIFO's read select
and the crossbar's discard logic. Port 3 sits at the east end of the row while
the placer kept the writers near the middle of the die, so the path crossed
about 300 um before its logic. The fix registers each partition's
``queue_ready`` once at the top (3c74534). One cycle of lag is harmless,
because a flushing partition drops appends and the writer resets its free map
a cycle later. The bench gave the same result before and after (11 of 12 runs,
``stall_port`` failing by design).

Third run: DESTINATIONS 16
--------------------------

The third run rebuilt both levels from commit 3643f7e with
``make -j2 CPUS=4-11 biberach_sut`` in 30 minutes on 4 threads a run. The
partition repeated the second run exactly, as it should with the thread count
pinned. The top now meets setup at SS with 7.6 ps to spare. Its worst paths
start at the writers' registered head destination and end in the same writer
or the staging FIFO's read select:

.. code-block:: text

   unit                           slack_ps   failing  worst path
   g_writer[3].u_queue_writer          7.6         0  g_writer[3].u_queue_writer.head_destination[0]$_DFF_P_/QN -> g_writer[3].u_queue_writer.head_destination[3]$_DFF_P_/D
   g_writer[0].u_queue_writer         13.6         0  g_writer[0].u_queue_writer.head_destination[0]$_DFF_P_/QN -> g_writer[0].u_queue_writer.head_destination[1]$_DFF_P_/D
   (ports)                            31.5         0  u_port1/rxt_class[0] -> rxt1_class[0]

.. image:: 2026-12-20-placement/biberach_sut_place_d16.png

.. image:: 2026-12-20-placement/sut_port_place_d16.png


.. list-table::
   :header-rows: 1

   * - Figure
     - ``sut_port``
     - ``biberach_sut``, second run
     - ``biberach_sut``, third run
   * - Synthesized cells
     - 73,017
     - 51,883
     - 52,273
   * - Placed cells, scan flops
     - 74,680, 13,895
     - 59,186, 13,826
     - 59,756, 13,830
   * - Cell area (um2)
     - 10,899
     - 9,961
     - 10,053
   * - Core (um)
     - 109.3 x 218.7
     - 667.7 x 334.3
     - 667.9 x 334.3
   * - Utilization
     - 57.7%
     - 52.1%
     - 52.2%
   * - SLVT share
     - 0.05%
     - 0.3%
     - 0.1%
   * - WNS, TNS at SS (ps)
     - +4.2, 0
     - -66.8, -456.0
     - +7.6, 0
   * - Scan chains
     - 2 of 6,947 and 6,948 flops, 2 lockup latches
     - 8 of 1,728 or 1,729 flops, 8 lockup latches
     - 8 of 1,728 or 1,729 flops, 8 lockup latches

Fourth run: DESTINATIONS 8, the release run
--------------------------------------------

``DESTINATIONS`` may be set anywhere from 8 to 32, and the planned counts
(24,000 cells per partition, 17,000 at the top) are far below what the 256-bit
datapath needs at any setting, so the value nearest the plan is 8. A first
trial at 8 failed five bench runs. All five were bench assumptions of 16
destinations (a hard-coded ``BLOCK_CONFIG``, refill and nearly-full
destinations above 7, too few one-entry frames to reach 127 outstanding), and
the bench now derives them from the constant and passes the same runs at 8, 16
and 32. The release run rebuilt both levels from commit d8e543b with
``make -j2 CPUS=4-11 biberach_sut`` in 31 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sut_port``, 16
     - ``sut_port``, 8
     - ``biberach_sut``, 16
     - ``biberach_sut``, 8
   * - Synthesized cells
     - 73,017
     - 68,944
     - 52,273
     - 46,896
   * - Placed cells, scan flops
     - 74,680, 13,895
     - 70,504, 13,341
     - 59,756, 13,830
     - 53,879, 13,222
   * - Cell area (um2)
     - 10,899
     - 10,362
     - 10,053
     - 9,356
   * - Core (um)
     - 109.3 x 218.7
     - 107.1 x 214.4
     - 667.9 x 334.3
     - 654.5 x 327.2
   * - Utilization
     - 57.7%
     - 57.7%
     - 52.2%
     - 52.3%
   * - WNS, TNS at SS (ps)
     - +4.2, 0
     - +1.5, 0
     - +7.6, 0
     - +11.2, 0
   * - Scan chains
     - 2, 2 lockup latches
     - 2 of 6,670 and 6,671 flops, 2 lockup latches
     - 8, 8 lockup latches
     - 8 of 1,652 or 1,653 flops, 8 lockup latches

.. code-block:: text

   sut_port
   u_transmitter                       1.5         0  u_transmitter.u_framer.skid_count[1]$_SDFFE_PP0P_/QN -> u_transmitter.ram_write_data[152]$_SDFFE_PP0P_/D
   u_transmitter.u_replay              2.1         0  u_transmitter.u_framer.stage2_valid$_SDFF_PP0_/QN -> u_transmitter.u_replay.frame_start[97][3]$_SDFFCE_PN0P_/D
   biberach_sut
   g_writer[3].u_queue_writer         11.2         0  g_writer[3].u_queue_writer.head_destination[0]$_DFF_P_/QN -> g_writer[3].u_queue_writer.queue_append_destination[1]$_DFFE_PP_/D
   g_writer[2].u_queue_writer         19.9         0  g_writer[2].u_queue_writer.free_map[6]$_SDFF_PP1_/QN -> g_writer[2].u_queue_writer.free_map[104]$_SDFF_PP1_/D

.. image:: 2026-12-20-placement/biberach_sut_place.png

.. image:: 2026-12-20-placement/sut_port_place.png

The partition's worst paths run from the framer's skid count into the replay
buffer's write data and frame table, with a few picoseconds to spare. The
clock tree will take some of that margin, and these paths are the first to
pipeline if it does.

What was not checked
--------------------

No clock tree, hold repair, routing or GDS exists yet, so hold, insertion
delay, skew, IR drop, DRC and LVS are not measured. The partition's timing
views for the top come from the placed partition with ideal clocks. The scan
chains are checked for structure by the floorplan check only; no shift
simulation was run.
