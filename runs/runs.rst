====
Runs
====

Each row is a run of the flow on the full-size RTL, through the stage named, on 8 threads unless stated. Through placement, timing is setup at the slow corner with ideal clocks and placement parasitics, read by ``make place-report``. After the clock tree it is read with the tree propagated, as each row says, and hold is the fast corner's. Overflow and DRC are measured from global routing on.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - clk_arb WNS (ns)
     - clk_arb TNS (ns)
     - failing endpoints
     - hold
     - overflow
     - DRC
     - cells at synthesis
     - core (um)
   * - first placement (record: first_placement.rst)
     - first core RTL
     - detailed placement
     - -0.304
     - -753.7
     - 8,282
     - not read
     - not routed
     - not routed
     - 95,014
     - 210.06 x 157.41
   * - second placement (first_placement.rst)
     - with ABC's area script
     - detailed placement
     - -0.143
     - -136.6
     - 3,193
     - not read
     - not routed
     - not routed
     - 103,477
     - 210.06 x 157.41
   * - grant-path rework, first pass (4 threads)
     - in-flight write after the grant
     - detailed placement
     - -0.129
     - -12.6
     - 277
     - not read
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - main variant, later edit of the rework
     - before commit d58116c
     - detailed placement
     - -0.123
     - -14.1
     - 679
     - not read
     - not routed
     - not routed
     - 107,483
     - 210.06 x 157.41
   * - CI variant of commit d58116c
     - as committed
     - global placement (no timing-driven pass)
     - not read
     - not read
     - 
     - not read
     - not routed
     - not routed
     - 106,511
     - 209.14 x 156.87
   * - main variant of commit d58116c (clean clone)
     - as committed
     - detailed placement
     - -0.215
     - -188.0
     - 2,158
     - not read
     - not routed
     - not routed
     - 106,511
     - 209.14 x 156.87
   * - check-port fan-out split (4 threads)
     - commit f9d99c4
     - detailed placement
     - -0.065
     - -14.7
     - 628
     - not read
     - not routed
     - not routed
     - 111,260
     - 212.65 x 159.57
   * - delayed tracker set and arbiter's own granted-miss register
     - commit 0c3211b
     - detailed placement
     - -0.059 (-59.4 ps)
     - -6.1
     - 383
     - not read
     - not routed
     - not routed
     - 111,374
     - 213.19 x 159.84
   * - first routed pass, clock tree (runs/first_routed_pass.rst)
     - commit 0c3211b
     - clock tree with repair
     - +0.001 (flow's two-corner estimate)
     - 0.0
     - 0
     - -262 ps, TNS -20.9 ns (flow's two-corner view)
     - not routed
     - not routed
     - 111,374
     - 213.19 x 159.84
   * - first routed pass, global route (runs/first_routed_pass.rst)
     - commit 0c3211b
     - global route, no repair
     - -0.243 (one-corner session)
     - -92.0
     - not counted
     - -107.0 ps, TNS -6.1 ns at FF
     - 0
     - not routed
     - 111,374
     - 213.19 x 159.84
   * - first routed pass, detailed route (12 threads)
     - commit 0c3211b
     - first iteration of detailed routing, then stopped
     - not read
     - not read
     - 
     - not read
     - 0
     - 45,164 markers
     - 111,374
     - 213.19 x 159.84
   * - first routed pass, second global route (variant grt2, 6 threads)
     - commit 0c3211b
     - global route with M2 and M3 adjustments and repair, repair still running
     - -0.078 (flow's two-corner view, after 610 repair iterations)
     - -21.6
     - 2,792 before repair
     - not read
     - 0
     - not routed
     - 111,374
     - 213.19 x 159.84
   * - first routed pass, detailed route from the second global route (variant pass1, 8 threads)
     - commit 0c3211b
     - second iteration of detailed routing, then stopped
     - not read
     - not read
     - 
     - not read
     - 0
     - 34,426 markers after the first iteration, 25,730 half way through the second
     - 111,374
     - 213.19 x 159.84
   * - frozen RTL, placement (runs/frozen_rtl_pass.rst)
     - commit 4e8f625
     - detailed placement
     - -0.079
     - -14.7
     - 552
     - not read
     - not routed
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, clock tree (runs/frozen_rtl_pass.rst)
     - commit 4e8f625, flow of d4f45d8
     - clock tree with repair
     - +0.001 (flow's two-corner estimate)
     - 0.0
     - 0
     - -73.2 ps, TNS -1.07 ns (flow's two-corner view), hold buffers capped at 2,362
     - not routed
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, global route with repair (stopped)
     - commit 4e8f625, flow of d4f45d8
     - global route, setup repair stopped after 1,233 iterations
     - -0.041 (flow's two-corner view)
     - -4.5 (the repair log's endpoint TNS)
     - 2,949 before repair
     - not read
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, global route without repair (runs/frozen_rtl_pass.rst)
     - commit 4e8f625, flow of d4f45d8
     - global route
     - -0.320 (one-corner session)
     - -276.0
     - not counted
     - -55.2 ps, TNS -9.9 ns at FF (scan_en free)
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, routed (runs/frozen_rtl_pass.rst, 14 threads)
     - commit 4e8f625, flow of d4f45d8
     - detailed route capped at three iterations, fill, GDS
     - see the run record
     - see the run record
     - 
     - see the run record
     - 0
     - 4,533 markers; LVS 173 shorts
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, detailed route resumed from the capped one (runs/signoff_and_eco.rst)
     - commit 4e8f625, flow of c3eb3a0
     - first resumed iteration, then stopped
     - not read
     - not read
     - 
     - not read
     - 0
     - 4,099 markers, every wire kept
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, whole ``signoff run`` of the routed block (runs/signoff_and_eco.rst)
     - commit 4e8f625, checks of c3eb3a0
     - sign-off, recorded in runs/signoff.csv
     - -0.359 (SS, extracted)
     - -383.2
     - 3,192
     - -65.3 ps at FF (SI inputs)
     - 0
     - 4,533 markers; breaks in 9 DRC rules; LVS 173 shorts
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, ECO on the routed block (variant eco, 6 and 8 threads, runs/signoff_and_eco.rst)
     - commit 4e8f625, scripts of 3493c89
     - repair, one detailed-route iteration, fill, GDS, ``signoff run --only``
     - -0.818 (SS, extracted; -0.240 on the check-port paths)
     - -458.6
     - 3,014
     - met in mode func; -76.5 ps at SS in mode shift (ports)
     - 0
     - 29,150 markers; LVS 1,382 shorts
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, timing repair after placement (variant prt, 4 threads, runs/signoff_and_eco.rst)
     - commit 4e8f625, flow of this record
     - repair after detailed placement
     - -0.004
     - -0.020
     - 13
     - not read
     - not routed
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, tree and global route without repair on the repaired placement (variant prt, 4 threads)
     - commit 4e8f625, flow of 618f903
     - global route
     - -0.448 (one-corner session)
     - -332.3
     - not counted
     - not read
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, as prt with buffers at most 40 um apart on the tree (variant prt2, 4 threads, runs/global_route_detours.rst)
     - commit 4e8f625, flow of 618f903 and CTS_BUF_DISTANCE = 40
     - global route
     - -0.343 (one-corner session)
     - -296.3
     - not counted
     - not read
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, prt2's tree routed with the platform's layer adjustment only (variant gra, 2 threads)
     - commit 4e8f625, flow of 618f903, CTS_BUF_DISTANCE = 40, no M2 and M3 reduction
     - global route
     - -0.135 (one-corner session)
     - -62.7
     - not counted
     - not read
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, leaf clusters of 20 within 30 um (variant prt3, 4 threads)
     - commit 4e8f625, flow of 618f903, tree settings of this record
     - global route
     - -0.305 (one-corner session)
     - -231.1
     - not counted
     - not read
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - frozen RTL, prt3's tree routed with the platform's layer adjustment only (variant gra3, 6 threads)
     - commit 4e8f625, tree and global-route settings of this record, no repair at global route
     - global route
     - -0.102 (one-corner session)
     - -33.2
     - not counted
     - not read
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - new build, one clock gate a window (variant base, 8 threads; record: current_flow_pass.rst)
     - commit 4e8f625, flow of ca39bcd, hold repair with the fast corner alone
     - detailed route, two iterations (stopped in the third)
     - -0.060 after hold repair (one-corner session)
     - -2.0
     - 84
     - -45.7 ps (388 clk_arb endpoints)
     - 0
     - 48,540 markers after iteration 0, 9,209 after iteration 1
     - 108,928
     - 211.46 x 158.49
   * - new build, four gates a window (variant icgc, 4 threads for the tree)
     - commit 4e8f625, flow of b3107e7
     - global route, hold repair stopped
     - -0.154 before the global-route repair (flow's view)
     - not read
     - 1,530 before repair
     - -105.8 ps before repair (1,797 clk_arb endpoints)
     - 0
     - not routed
     - 108,928
     - 211.46 x 158.49
   * - new build, gate copies and clock repeaters (variant icgr, 6 threads)
     - commit 4e8f625, flow of dabc332
     - global route with setup repair and the two-session hold repair
     - -0.040 (one-corner session)
     - -0.8
     - 33
     - met
     - 0
     - 52,338 markers after iteration 0 (8 threads, 62.5 min, peak 35.9 GB); stopped there
     - 108,928
     - 211.46 x 158.49
   * - closure pass (variant base, 6 threads, 7 for global route; record: closure_pass.rst)
     - commit 58e92e5, flow of a80be8e
     - global route with both hold sessions; detailed route stopped in iteration 0
     - -0.011 (one-corner session)
     - -0.03
     - 14
     - met
     - 0
     - stopped at 60% of iteration 0 for variant bal
     - 110,161
     - 211.46 x 158.49
   * - closure pass with the leaf balance (variant bal, from the placement of base)
     - commit 58e92e5, flow of cc301c9
     - global route with both hold sessions; detailed route in its second iteration when the session ended
     - -0.002 (one-corner session)
     - -0.003
     - 5
     - met
     - 0
     - 56,611 markers after iteration 0 (8 threads, 127.5 min beside other runs, peak 35.7 GB)
     - 110,161
     - 211.46 x 158.49
   * - closure pass, second form of the leaf balance (variant bal2, from the placement of base)
     - commit 58e92e5, flow of e899fb6
     - global route with both hold sessions; detailed route stopped in its second iteration
     - -0.007 (one-corner session)
     - -0.011
     - 5
     - met
     - 0
     - 59,070 markers after iteration 0, 4,051 of them "Rect Only" from the doubled trunk width (12 threads, 71.6 min alone, peak 37.1 GB)
     - 110,161
     - 211.46 x 158.49
   * - closure pass, trunk rule at the minimum width (variant bal3, from the placement of bal2)
     - commit 58e92e5, flow of 1bdacaa
     - routed in detail to the end of the router's schedule, finish and GDS (``make route NUM_CORES=14``, ``make finish``)
     - -0.005 at global route (one-corner session); -0.0744 on the routed block at SS, 787 endpoints (``signoff --only timing``, extracted)
     - -0.005 at global route
     - 1 at global route, 787 routed
     - met in mode func at every corner (FF +4.5 ps); mode shift -71.4 ps at SS from the scan_in ports
     - 0
     - 0 markers after iteration 7 (50,159 / 8,323 / 6,514 / 199 / 4 / 3 / 3 / 0), 4 h 46 min on 14 threads, peak 41.9 GB; sign-off drc 0 judged markers, lvs pass
     - 110,161
     - 211.46 x 158.49
   * - pass c4: setup margin of 70 ps at global route, hold in mode shift after it, scan_mode buffered after the tree (variant c4)
     - commit 58e92e5, flow of 0550fd1
     - routed in detail to the end of the router's schedule, finish and GDS (``make route NUM_CORES=14``, ``make finish``); sign-off groups at commit a066b0e
     - +0.052 at global route (one-corner session); -0.0091 on the routed block at SS (``signoff --only timing``, extracted), met at TT and FF
     - 0 at global route; routed: see runs/closure_pass.rst
     - 0 at global route; routed: see runs/closure_pass.rst
     - met in mode func at every corner (FF +4.2 ps); mode shift -58.4 ps at SS from the fast ports' data into the ingress registers
     - 0
     - 0 markers after iteration 21 (50,754 / 8,577 / 6,576 / 173 / 20 / then 3 to 1), 4 h 38 min on 14 threads, peak 42.3 GB; sign-off routing, drc, lvs pass
     - 110,161
     - 211.46 x 158.49
   * - ECO on c4 (variant eco, from c4's final database, 14 threads)
     - commit 58e92e5, flow of 3dc63bc with ``ECO_OUTPUT_BUFFERS_AT_PINS=1``
     - repairs in both modes, detailed route resumed twice (DRT-1231 once), finish and GDS; sign-off groups at commit 8879a8f
     - -0.0636 at SS in mode func (``signoff --only timing``, extracted), met at TT and FF
     - see runs/closure_pass.rst
     - 5 at SS
     - mode func met at every corner (FF +6.9 ps); mode shift -1.4 ps at FF on 2 endpoints, met at SS and TT
     - 0
     - 0 markers after iteration 6 of the second attempt (3,420 / 200 / 96 / 2 / 1 / 1 / 0), 2 h 35 min on 14 threads, peak 45.1 GB; sign-off lvs passes, drc not recorded
     - 110,161
     - 211.46 x 158.49
   * - second ECO round on c4 (variant eco2, from eco's final database, 14 threads)
     - commit 58e92e5, flow of 19e9d0d (the flow's dont-use list in the ECO sessions)
     - repairs in both modes, detailed route resumed once, finish and GDS; whole ``signoff run --record`` at commit 091cfd3, stopped before its verdict
     - +0.0049 at SS in mode func (extracted), +0.1955 TT, +0.2793 FF
     - 0
     - 0
     - mode func met at every corner (FF +7.1 ps); mode shift -0.96 ps at FF on 2 endpoints, met at SS and TT
     - 0
     - 0 markers after iteration 3 (1,501 / 79 / 45 / 0), 2 h 38 min on 14 threads, peak 46.4 GB; sign-off routing, drc and lvs: see runs/closure_pass.rst
     - 110,161
     - 211.46 x 158.49
   * - floorplan for the layout report's supply item (variant base, 4 threads)
     - commit 58e92e5, flow of 37c963e (tree of 38974d5)
     - floorplan with the power grid; ``make layout-report`` at commit cf7ef00: no supply wire on the reserved M7 tracks (0 of 80), see runs/closure_pass.rst
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 110,161
     - 211.46 x 158.49
   * - ordering and reset change, first form (variant base, 8 threads; runs/ordering_and_reset_change.rst)
     - commit d6a79af
     - synthesis; stopped at the floorplan, over the size limit
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 125,611
     - 211.46 x 158.49
   * - ordering and reset change, second form (variant base, 8 threads, global route on 12)
     - commit 9c838f0
     - global route with its setup repair; stopped in the first hold session when the models found two faults of the RTL
     - +0.0041 placed after the repair (-0.0674 before); global route: -0.103 before the repair, +0.037 after it (the repair's log)
     - not read
     - 387 placed before the repair, 0 after
     - not read
     - 0 (7 extra iterations)
     - not routed
     - 112,245
     - 211.46 x 158.49
   * - ordering and reset change, RTL of 0f3a30b (variant base, 8 threads)
     - commit 7803a2a
     - detailed route (``make route NUM_CORES=14``, 0 markers after iteration 5) and ``make finish``
     - +0.0008 placed after the repair (-0.0617 before); global route: -0.1247 before the repair, +0.0391 after it (the repair's log)
     - not read
     - 332 placed before the repair, 0 after; 494 under the global route's 70 ps margin after its repair
     - met in mode func at FF (one-corner session) and in the flow's three sessions (+14.3, +12.6 and mode shift +12.9 ps)
     - 0 (7 extra iterations)
     - router markers after iterations 0 to 5: 47,913 / 7,906 / 5,925 / 175 / 7 / 0, 1 h 20 min, peak 42.3 GB
     - 112,296
     - 211.46 x 158.49
   * - its ECO round (variant eco from base's routed block, 14 threads)
     - commit 7803a2a, flow of dab1bf9
     - ECO route (0 markers after iteration 3) and a whole ``signoff run --record``: SIGNOFF FAIL
     - -0.0181 at SS (signoff's slack item; the ECO's own read +0.0018)
     - -0.118
     - 16 of 27,260
     - met (+3.4 ps)
     - 0
     - 0 router markers; signoff's routing and drc items pass
     - 112,296
     - 211.46 x 158.49
   * - check without waits (variant base, 8 threads, route on 14; runs/check_without_waits.rst)
     - commit 35ed65b
     - detailed route (``make route NUM_CORES=14``) stopped after iteration 2 at the session's end
     - +0.0008 placed after the repair (-0.1046 before); global route: -0.2962 before the repair, +0.0014 after it (the repair's log)
     - not read
     - 533 placed before the repair, 0 after; 1,671 under the global route's 70 ps margin after its repair
     - flow's sessions: +13.9, -14.3 (divided-clock paths) and mode shift +5.8 ps
     - 0
     - router markers after iterations 0 to 2: 60,745 / 10,628 / 9,332, peak 44.2 GB
     - 119,955
     - 211.46 x 158.49
   * - final RTL a third time from synthesis on a new build folder (variant base, tree of 0b78ad1, 8 threads, route on 14; runs/final_rtl_route_time.rst)
     - commit 592a141
     - detailed route (``make route NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=5``) stopped after iteration 0, which took 1 h 13 min on this machine
     - +0.065 placed after the repair (-0.1269 before); global route: -0.1114 after its repair (the repair's log), -0.1755 read alone at the slow corner
     - -113.0 (read alone at the slow corner, global route)
     - 1,891 at global route (read alone at the slow corner)
     - flow's sessions: +13.3, -16.0 (divided-clock paths) and mode shift +11.1 ps; read alone at the fast corner: one clk_low endpoint at -15.0 ps
     - 0
     - router markers after iteration 0: 72,941, peak 42.0 GB
     - 126,809
     - 211.46 x 158.49
   * - final RTL once more from synthesis on a new build folder (variant base, tree of 69dc73b, 8 threads; runs/final_rtl_global_route.rst)
     - commit 592a141
     - global route with its three hold sessions; not routed
     - +0.065 placed after the repair (-0.1269 before); global route: -0.1213 after its repair (the repair's log), -0.1513 read alone at the slow corner
     - -106.6 (read alone at the slow corner, global route)
     - 2,104 at global route (read alone at the slow corner)
     - flow's sessions: -4.9, -16.0 (divided-clock paths) and mode shift +11.1 ps; read alone at the fast corner: one clk_low endpoint at -15.0 ps
     - 0
     - not routed
     - 126,809
     - 211.46 x 158.49
   * - order of arrival again from synthesis on a new build folder (variant base, flow of 6f91c96, 8 threads, route on 14; runs/expired_pair_order.rst)
     - commit 592a141
     - finish, after a detailed route capped at iteration 5 (``make route NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=5``, 2 h 20 min); routed before any ECO round, setup at SS -0.3460 and at TT -0.0467, hold at FF -12.2 ps on one endpoint (``signoff --only slack``)
     - +0.065 placed after the repair (-0.1269 before); global route: -0.1133 after its repair (the repair's log), -0.2023 read alone at the slow corner
     - -112.8 (read alone at the slow corner, global route)
     - 2,097 at global route (read alone at the slow corner)
     - flow's sessions: +13.6, -16.0 (divided-clock paths) and mode shift +11.1 ps
     - 0
     - router markers after iterations 0 to 5: 73,092 / 13,466 / 11,222 / 333 / 26 / 8, peak 46.7 GB; lvs one short at the markers
     - 126,809
     - 211.46 x 158.49
   * - order of arrival (variant base, flow of ff54e9b, 8 threads, route on 14; runs/order_of_arrival.rst)
     - commit 592a141
     - detailed route (``make route NUM_CORES=14``) stopped after iteration 2 before the session's end
     - +0.065 placed after the repair (-0.1269 before); global route: -0.1114 after its repair (the repair's log), -0.1757 read alone at the slow corner
     - -109.8 (read alone at the slow corner, global route)
     - 1,894 at global route (read alone at the slow corner)
     - flow's sessions: +13.3, -16.0 (divided-clock paths) and mode shift +11.1 ps
     - 0
     - router markers after iterations 0 to 2: 73,425 / 13,485 / 11,077, peak 46.0 GB
     - 126,809
     - 211.46 x 158.49
   * - pass c4 with port buffers at their pins (variant c4pb, from c4's floorplan, 6 threads)
     - commit 58e92e5, flow of 0550fd1 with ``MPA_PORT_BUFFERS_AT_PINS=1``
     - global route with its three hold sessions; not routed
     - +0.015 at global route (one-corner session; worst from ch0_cmd_ready)
     - 0
     - 0
     - met in mode func and mode shift (sessions' own figures: +11.4 ps and +15.0 ps)
     - 0
     - not routed; 28 slew misses at SS with scan_mode free
     - 110,161
     - 211.46 x 158.49
   * - closure pass, port buffers at their pins and a clock input buffer (variant pb, from the I/O placement of bal3)
     - commit 58e92e5, flow of 396da65 with both settings on
     - clock tree; global route stopped for lack of memory
     - not read (placed: -0.046 before the repair, as bal3)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 110,161
     - 211.46 x 158.49

Commit d58116c was worse than the edit before it. Its worst paths now run from a check port's entry register to the tracker bits of the in-flight tables (-215 ps), a path that the rework of the grant path created when it moved the in-flight write a cycle later and left the check's tracker update in the same cycle::

    -214.8 ps  u_check.port_entry_q[22] -> g_channel[0].u_inflight.trackers_q[114]
    -214.0 ps  u_check.port_entry_q[22] -> g_channel[0].u_inflight.trackers_q[14]

The following commit splits the check ports' fan-out over a second copy of each port's entry register, derives the free slots from a registered view of each window, and compares the entry's row with every bank's open row before the bank selects a result. It reached -0.065 ns, 6 ps short of this stage's target. Its worst paths still end on the in-flight tracker bits, now from the registered record of which queue entered::

    -64.8 ps  u_check.entered[15] -> g_channel[0].u_inflight.trackers_q[76]
    -63.4 ps  u_check.entered[15] -> g_channel[0].u_inflight.trackers_q[0]
