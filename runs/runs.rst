Runs
====

Every run that decided something is listed here, newest last. The record of
the placement runs is in ``2026-12-20-placement.rst``, that of the first pass
through the clock trees and routing in ``2026-12-20-first-pass.rst``, and that
of the second pass in ``2026-12-20-second-pass.rst`` that of the third
pass in ``2026-12-21-third-pass.rst``, that of the fourth pass in
``2026-12-21-fourth-pass.rst``, that of the fifth pass in
``2026-12-21-fifth-pass.rst``, that of the sixth pass in
``2026-12-21-sixth-pass.rst``, that of the seventh pass in
``2026-12-22-seventh-pass.rst``, that of the eighth pass in
``2026-12-22-eighth-pass.rst``, that of the ninth pass in
``2026-12-23-ninth-pass.rst``, that of the tenth pass in
``2026-12-23-tenth-pass.rst``, that of the eleventh pass in
``2026-12-24-eleventh-pass.rst``, that of the twelfth pass in
``2026-12-24-twelfth-pass.rst``, that of the thirteenth pass in
``2026-12-25-thirteenth-pass.rst``, that of the fourteenth pass in
``2026-12-25-fourteenth-pass.rst`` and that of the fifteenth pass in
``2026-12-26-fifteenth-pass.rst``. The sign-off command's figures of each
recorded run (``signoff run --record``) are in ``signoff.csv``, which it
writes. Slack is at the
SS corner with ideal clocks until the clock trees are built. Hold, overflow and
DRC are not reached before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 2026-12-20 placement, first
     - 126003d (RTL), flow uncommitted
     - ``sut_port``
     - placement
     - +5.1
     - 0
     - not reached
     - not reached
     - not reached
     - 10,886
   * - 2026-12-20 placement, first
     - 126003d (RTL), flow uncommitted
     - ``biberach_sut``
     - placement
     - +2.5
     - 0
     - not reached
     - not reached
     - not reached
     - 9,968
   * - 2026-12-20 placement, second
     - 821854f and aa12e93 (RTL), flow uncommitted
     - ``sut_port``
     - placement
     - +4.2
     - 0
     - not reached
     - not reached
     - not reached
     - 10,899
   * - 2026-12-20 placement, second
     - 821854f and aa12e93 (RTL), flow uncommitted
     - ``biberach_sut``
     - placement
     - -66.8
     - -456.0
     - not reached
     - not reached
     - not reached
     - 9,961
   * - 2026-12-20 placement, third (16 destinations)
     - 3643f7e
     - ``sut_port``
     - placement
     - +4.2
     - 0
     - not reached
     - not reached
     - not reached
     - 10,899
   * - 2026-12-20 placement, third (16 destinations)
     - 3643f7e
     - ``biberach_sut``
     - placement
     - +7.6
     - 0
     - not reached
     - not reached
     - not reached
     - 10,053
   * - 2026-12-20 placement, release (8 destinations)
     - d8e543b
     - ``sut_port``
     - placement
     - +1.5
     - 0
     - not reached
     - not reached
     - not reached
     - 10,362
   * - 2026-12-20 placement, release (8 destinations)
     - d8e543b
     - ``biberach_sut``
     - placement
     - +11.2
     - 0
     - not reached
     - not reached
     - not reached
     - 9,356
   * - 2026-12-20 first pass, clock tree
     - 3c744ee
     - ``sut_port``
     - clock tree and repair
     - +5.4
     - 0
     - +14.7 ps at FF, 7,733 buffers
     - not reached
     - not reached
     - 11,179
   * - 2026-12-20 first pass, global routing
     - 3c744ee
     - ``sut_port``
     - global routing and repair
     - +0.3
     - 0
     - +15.0 ps at FF, 8,140 buffers
     - 0
     - not reached
     - 11,251
   * - 2026-12-20 first pass, detailed routing
     - 3c744ee
     - ``sut_port``
     - detailed routing, unfinished: 60th of 64 iterations when the runs ended
     - not timed
     - not timed
     - not timed
     - 0
     - 3 router markers
     - 11,251
   * - 2026-12-20 first pass, clock tree
     - 2e5ae4f
     - ``biberach_sut``
     - clock tree and repair
     - +1.7
     - 0
     - -13.5 ps at FF, 10,817 buffers
     - not reached
     - not reached
     - 11,012
   * - 2026-12-20 second pass, clock tree
     - da3a23b
     - ``sut_port``
     - clock tree and repair
     - +7.0
     - 0
     - +15.0 ps at FF, 1,667 buffers
     - not reached
     - not reached
     - 10,923
   * - 2026-12-20 second pass, global routing
     - da3a23b
     - ``sut_port``
     - global routing and repair
     - +1.7
     - 0
     - +14.8 ps at FF, 1,730 buffers
     - 0
     - not reached
     - 10,964
   * - 2026-12-20 second pass, detailed routing
     - da3a23b
     - ``sut_port``
     - detailed routing, killed for lack of memory in its second iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 23,017 after the first iteration
     - 10,964
   * - 2026-12-20 second pass, clock tree
     - da3a23b
     - ``biberach_sut``
     - clock tree and repair
     - +0.1
     - 0
     - -44.8 ps at FF (MAC outputs, several corners in one session), 11,384 buffers
     - not reached
     - not reached
     - 10,879
   * - 2026-12-20 second pass, global routing
     - da3a23b
     - ``biberach_sut``
     - global routing, stopped at the 24th of 30 congestion iterations
     - not timed
     - not timed
     - not timed
     - 74,295 before the iterations
     - not reached
     - 10,879
   * - 2026-12-20 release netlist, global routing
     - e61fe12
     - ``sut_port``
     - global routing and repair
     - +0.1
     - 0
     - +15.0 ps at FF, 1,693 buffers
     - 0
     - not reached
     - 10,977
   * - 2026-12-20 release netlist, clock tree
     - e8802fd
     - ``biberach_sut``
     - clock tree and repair
     - +0.5
     - 0
     - -54.3 ps at FF (MAC outputs, several corners in one session), 9,974 buffers
     - not reached
     - not reached
     - 10,744
   * - 2026-12-21 third pass, clock tree
     - af0899e
     - ``biberach_sut``
     - clock tree and repair
     - +0.1
     - 0
     - -54.3 ps at FF (MAC outputs, several corners in one session), 3,452 buffers
     - not reached
     - not reached
     - 10,324
   * - 2026-12-21 third pass, global routing
     - af0899e
     - ``biberach_sut``
     - global routing with no overflow after 64.5 min; repair stopped by GRT-0228
     - -413.6 before repair
     - -5,470.8 before repair
     - not timed
     - 28,684 before the iterations, 0 after
     - not reached
     - not written
   * - 2026-12-21 third pass, detailed routing
     - e61fe12 (netlist), 6f63dc0 (flow)
     - ``sut_port``
     - detailed routing, 21 iterations
     - not timed
     - not timed
     - -14.8 ps at FF, extracted, before the hold ECO
     - 0
     - 1 (M3 spacing between two south-edge pins)
     - 10,977
   * - 2026-12-21 fourth pass, hold ECO
     - e61fe12 (netlist), 652e444 (flow)
     - ``sut_port``
     - ECO route stopped by DRT-1231 in its third iteration (950 violations after the second)
     - not timed
     - not timed
     - +5.8 ps func at FF, -88.0 ps shift at SS, SPEF read before the ECO
     - 0
     - not reached
     - not written
   * - 2026-12-21 fourth pass, final without ECO
     - e61fe12 (netlist), flow after 652e444
     - ``sut_port``
     - fill, GDS, views
     - +150.7
     - 0
     - -11.7 ps at SS, -14.8 ps at FF, extracted in the session
     - 0
     - 1 (router's report of the route)
     - 10,977
   * - 2026-12-21 fourth pass, clock tree
     - 652e444
     - ``biberach_sut``
     - clock tree and repair
     - +0.1
     - 0
     - -54.3 ps at FF (MAC outputs, several corners in one session), 3,615 buffers
     - not reached
     - not reached
     - 10,380
   * - 2026-12-21 fourth pass, global routing
     - 652e444
     - ``biberach_sut``
     - resistance-aware global routing, repair, second global route
     - -38.8
     - -301.4
     - -54.4 ps at FF (MAC outputs), +33.1 ps at SS, 3,683 buffers
     - 0
     - not reached
     - 10,467
   * - 2026-12-21 fifth pass, global routing
     - a338e58 (RTL), eb1e369 (flow)
     - ``sut_port``
     - global routing and repair with a 30 ps setup margin
     - +30.4
     - 0
     - +34.3 ps at SS, +8.1 ps at FF, 1,496 buffers
     - 0
     - not reached
     - 10,969
   * - 2026-12-21 fifth pass, detailed routing
     - a338e58 (RTL), eb1e369 (flow)
     - ``sut_port``
     - detailed routing, 21 iterations in 2 h 1 min
     - not timed
     - not timed
     - not timed
     - 0
     - 9 (all at pins)
     - 10,969
   * - 2026-12-21 fifth pass, hold ECO
     - a338e58 (RTL), 837bd8a (ECO)
     - ``sut_port``
     - ECO sessions (666 delay cells); route stopped by DRT-1231 in three tries
     - not timed
     - not timed
     - func met; shift -102.3 ps at SS before, none under 0 after, unrouted
     - 0
     - not reached
     - not written
   * - 2026-12-21 fifth pass, final without ECO
     - a338e58 (RTL), 0cc5d35 (flow)
     - ``sut_port``
     - fill, extraction, GDS; sign-off groups placement, routing, electrical, slack, clocks, drc, lvs
     - +0.5
     - 0
     - func +25.2 ps at SS, +11.4 ps at FF; shift -102.3 ps at SS
     - 0
     - LVS: 4 shorts at pins
     - 10,969
   * - 2026-12-21 fifth pass, clock tree
     - a338e58 (RTL), eb1e369 (flow)
     - ``biberach_sut``
     - clock tree and repair on the partition's early views
     - +0.1
     - 0
     - -53.2 ps at FF (MAC outputs, several corners in one session), +33.1 ps at SS, 3,853 buffers
     - not reached
     - not reached
     - 10,400
   * - 2026-12-21 fifth pass, global routing
     - a338e58 (RTL), 0cc5d35 (flow)
     - ``biberach_sut``
     - first resistance-aware route (387 of overflow, allowed) and repair; second route stopped by GRT-0116 with 438 of overflow
     - -261.8 before repair, +0.4 after
     - -8,031.5 before repair
     - -86.3 ps at FF at the queue macros' read address, 1,486 endpoints
     - 387 after the first route, 438 after the second
     - not reached
     - not written
   * - 2026-12-21 fifth pass, rebuild on the changed RTL
     - 629a2c5 (RTL), df03438 (flow)
     - ``sut_port``
     - global routing and repair
     - +32.6
     - 0
     - +33.6 ps at SS, +15.0 ps at FF, 1,551 buffers
     - 0
     - not reached
     - 11,020
   * - 2026-12-21 sixth pass, final and sign-off
     - 629a2c5 (RTL), 7c0ca98 (flow)
     - ``sut_port``
     - route, ECO of swaps, fill, GDS, views; full sign-off run (SIGNOFF FAIL: clock-pin slew at TT on 3 pins)
     - +6.1
     - 0
     - func +17.9 ps at SS, +12.2 ps at FF; shift +7.8 ps, output +3.9 ps at FF
     - 0
     - 0 (router, deck, LVS)
     - 11,212
   * - 2026-12-21 sixth pass, global routing
     - 629a2c5 (RTL), e8426c1 (flow)
     - ``biberach_sut``
     - trunk, two resistance-aware routes with repair between them
     - -13.8 against a 20 ps margin
     - -160.8
     - +36.6 ps at SS; -57.7 ps at FF with both corners loaded, -0.4 ps with FF alone
     - 0
     - not reached
     - 10,248
   * - 2026-12-21 sixth pass, final
     - 629a2c5 (RTL), 1392fd8 (flow)
     - ``biberach_sut``
     - route (1,601 violations at the fabric pins), ECO of swaps, pin trim, fill, GDS; sign-off run recorded in the sixth pass
     - +6.4 (-60.2 before the ECO)
     - 0
     - +26.5 ps at SS; FF met in the ECO's session with FF alone
     - 0
     - router 1,601 before the trim; deck passes
     - 10,248
   * - 2026-12-22 seventh pass, global routing
     - 629a2c5 (RTL), 7081b58 (flow)
     - ``sut_port``
     - delay lines at the port clocks, trunk arrival in the shift SDC; global route (the detailed route was stopped twice for memory)
     - +23.9
     - 0
     - +7.2 ps at SS; shift crossings into ``clk_fab`` +80.5 ps at SS, +15.0 ps at FF
     - 0
     - not reached
     - not recorded
   * - 2026-12-22 seventh pass, clock tree
     - 629a2c5 (RTL), 7c9e0a1 (flow)
     - ``biberach_sut``
     - floorplan with the 2.7 um grid, placement, tree balanced to the partitions (global route cut off with the machine)
     - +0.3
     - not recorded
     - +34.4 ps at SS; -172.5 ps at FF with both corners loaded; 2,974 hold buffers (3.01%)
     - not reached
     - not reached
     - not recorded
   * - 2026-12-22 seventh pass, rebuild to global routing
     - 629a2c5 (RTL), a11a0f8 (flow)
     - ``sut_port``
     - synthesis to global route and early views, on the replaced machine
     - +21.6
     - 0
     - +6.3 ps at SS; -61.1 ps at FF with both corners loaded (``queue_rd_en`` against the generated ``clk_tx_queue``), +10.3 ps with FF alone
     - 0
     - not reached
     - not recorded
   * - 2026-12-22 eighth pass, final and sign-off
     - 629a2c5 (RTL), 6ca1625 (flow)
     - ``sut_port``
     - synthesis to GDS and final views on the replaced machine; ECO of swaps alone, no route; sign-off run recorded in the eighth pass
     - +8.9
     - 0
     - sign-off slack passes in both modes at SS, TT and FF
     - 0
     - router 0
     - 11,123
   * - 2026-12-22 eighth pass, global routing
     - 629a2c5 (RTL), 6ca1625 (flow)
     - ``biberach_sut``
     - floorplan to detailed route on the partition's early views (ECO not reached)
     - -6.6 (global route)
     - -11.7
     - +36.5 ps at SS; 3,092 hold buffers (3.08%)
     - 0
     - router 0 (2 h 16 min)
     - 10,272
   * - 2026-12-22 eighth pass, slew session
     - 629a2c5 (RTL), 729a997 (flow)
     - ``sut_port``
     - ECO again with the slew session, fill, GDS, views; partial sign-off run (electrical, slack)
     - +8.9
     - 0
     - sign-off slack passes in both modes at SS, TT and FF
     - 0
     - router 0
     - 11,123
   * - 2026-12-23 ninth pass, partition sign-off
     - 629a2c5 (RTL), 729a997 (flow)
     - ``sut_port``
     - whole sign-off run on the eighth pass's GDS with the slew session: SIGNOFF PASS
     - +8.9
     - 0
     - +5.2 ps (shift at FF), sign-off in both modes at SS, TT and FF
     - 0
     - router 0; drc passes
     - 11,123
   * - 2026-12-23 ninth pass, top ECO and sign-off
     - 629a2c5 (RTL), 7bbe4b8 (ECO), 5d2be97 (final)
     - ``biberach_sut``
     - ECO on the eighth pass's route, fill, GDS; sign-off groups in parts, drc in the tenth pass
     - +3.6 (final report)
     - 0
     - sign-off slack passes in both modes at SS, TT and FF; 3,092 hold buffers (3.07%)
     - 0
     - router 0; routing check 0 violations; drc passes
     - 10,273
   * - 2026-12-23 tenth pass, top rebuild
     - 629a2c5 (RTL), 88c3ea2 (flow)
     - ``biberach_sut``
     - global route on the new grid, gates split to 12, long wires broken; detailed route started
     - -19.8 (global route)
     - -45.3
     - not reached; 3,353 hold buffers (3.27%) after repair
     - 0
     - not reached
     - 10,499
   * - 2026-12-24 eleventh pass, partition shakedown
     - dbb05eb (RTL), a70a0b7 (constraints)
     - ``sut_port``
     - global route and early views, trunk derated in shift
     - +26.9 (global route)
     - 0
     - not reached; 3,493 hold buffers (2.27%)
     - 0
     - not reached
     - 11,225
   * - 2026-12-24 eleventh pass, top trial on class then destination credits
     - 1241af4 (RTL)
     - ``biberach_sut``
     - global route on the shakedown's early views; stopped in repair
     - -36.2 (global route, before repair)
     - -5,158
     - not reached; 3,164 hold buffers (2.99%) after the tree
     - 0
     - not reached
     - 10,831 (tree)
   * - 2026-12-24 eleventh pass, partition on ee4ff51
     - ee4ff51 (RTL), 8be162e (flow)
     - ``sut_port``
     - global route and early views
     - +12.2 (global route)
     - 0
     - not reached; 3,858 hold buffers (2.50%)
     - 0
     - not reached
     - 11,240
   * - 2026-12-24 eleventh pass, partition on the final RTL
     - 3088d2a
     - ``sut_port``
     - detailed route, ECO
     - +8.7 (ECO setup session)
     - 0
     - not reached; 3,539 hold buffers (2.30%) at global route
     - 0
     - router 0
     - 11,213 (global route)
   * - 2026-12-24 eleventh pass, top on the final RTL
     - f4ac377 (top RTL), d6adf70 (flow), early views of the partition on ee4ff51
     - ``biberach_sut``
     - global route
     - -26.1 (global route)
     - -60.2
     - not reached; 3,289 hold buffers (3.11%) after repair
     - 0
     - not reached
     - 10,841
   * - 2026-12-24 eleventh pass, top with credit registers at their pins
     - f4ac377 (top RTL), dd151e5 (flow), early views of the partition on ee4ff51
     - ``biberach_sut``
     - global route
     - -20.4 (global route)
     - -63.2
     - not reached; 3,301 hold buffers (3.12%) after repair
     - 0
     - not reached
     - 10,849
   * - 2026-12-24 twelfth pass, partition signed off
     - 3088d2a (RTL), 8a9443e (flow)
     - ``sut_port``
     - sign-off, SIGNOFF PASS
     - +5.1
     - 0
     - +3.5 ps (shift, FF); 3,540 hold buffers (2.30%)
     - 0
     - 0 (sign-off's routing rules)
     - 11,213
   * - 2026-12-24 twelfth pass, top on the final partition's early views
     - 3088d2a (RTL), 8a9443e (flow)
     - ``biberach_sut``
     - GDS, not signed off
     - +5.5 (final report)
     - 0
     - +31.0 ps at SS (final report); 3,297 hold buffers (3.12%)
     - 0
     - router 0 after the ECO route of the violations
     - 10,844 (global route)
   * - 2026-12-25 thirteenth pass, partition from synthesis
     - afa8c0c (RTL), 6eabe89 (constraints)
     - ``sut_port``
     - detailed route; ECO route of 6 nets not converged (896 violations after its first iteration)
     - +27.0 (global route)
     - 0
     - +16.0 ps at SS (global route); 3,076 hold buffers (1.97%)
     - 0
     - 0 after detailed route
     - 11,391 (global route)
   * - 2026-12-25 thirteenth pass, top on the partition's early views
     - afa8c0c (RTL), 4bb04f3 (flow)
     - ``biberach_sut``
     - global route
     - -12.4 (global route)
     - -17.1
     - +27.1 ps at SS (global route); 3,293 hold buffers (3.13%)
     - 0
     - not reached
     - 10,782 (global route)
   * - 2026-12-25 fourteenth pass, top on the partition's early views
     - afa8c0c (RTL), 4bb04f3 (flow)
     - ``biberach_sut``
     - detailed route; ``clk_fab`` trunk measured (352.9 to 371.6 ps at SS)
     - -12.4 (global route)
     - -17.1
     - +27.1 ps at SS (global route)
     - 0
     - 0 after detailed route
     - 10,782 (global route)
   * - 2026-12-25 fourteenth pass, partition ECO to GDS
     - afa8c0c (RTL), 60c2018 (flow), 3c6d414 (constraints)
     - ``sut_port``
     - GDS, SIGNOFF PASS
     - +7.1 (sign-off)
     - 0
     - +16.0, +15.7, +10.6 ps func and +14.8, +8.9, +6.7 ps shift at SS, TT, FF (sign-off); 3,079 hold buffers (1.97%)
     - 0
     - 0 after the ECO's route; sign-off drc passes
     - 11,391 (final)
   * - 2026-12-26 fifteenth pass, partition from an empty build folder
     - 012644e (afa8c0c RTL, 60c2018 flow, 3c6d414 constraints)
     - ``sut_port``
     - GDS; SIGNOFF FAIL, clocks only (70.98 ps at TT at one register clock pin against 60)
     - +5.3 (sign-off)
     - 0
     - +16.6, +17.4, +9.4 ps func and +16.4, +12.1, +3.3 ps shift at SS, TT, FF (sign-off); 2,980 hold buffers (1.91%)
     - 0
     - 0 after detailed route (no ECO route); sign-off drc passes
     - 11,385 (final)
   * - 2026-12-26 fifteenth pass, top from an empty build folder on the partition's early views
     - 012644e
     - ``biberach_sut``
     - detailed route; ECO sessions on the final views, route of the changed nets stopped (2,768 violations at 80% of its first iteration)
     - -2.4 (global route)
     - -2.6
     - +35.6 ps at SS (global route); 3,286 hold buffers (3.12%)
     - 0
     - 0 after detailed route
     - 10,782 (global route)
   * - 2026-12-26 fifteenth pass, partition ECO with the clock session
     - f79c01c (6c57202 flow)
     - ``sut_port``
     - GDS; ``--only clocks,slack`` passes every item (clock-pin slew 34.4 ps at TT); whole sign-off not run
     - +8.5 (sign-off's slack group)
     - 0
     - +16.3, +16.1, +8.4 ps func and +13.7, +16.9, +3.5 ps shift at SS, TT, FF (sign-off's slack group); 2,980 hold buffers (1.91%)
     - 0
     - 0 after the ECO's route of every wire
     - 11,385 of 012644e and one BUFx4
