==========================================================================
The final RTL laid out again: global route, and the detailed route's cost
==========================================================================

The RTL of commit 592a141 was laid out from synthesis on an empty build folder: variant ``base``, tree of
commit 0b78ad1 (its flow inputs are those of commit 69dc73b), 8 threads up to global route, then the
detailed route on 14 threads with nothing beside it. The stages ran as the README says: ``make synth
floorplan place`` (42 min), ``make cts`` (36 min), ``make grt`` (1 h 37 min for the flow's stage, 61 min of
it the setup repair, then 27 min for the three hold sessions), 3 h 22 min in all, and then ``make route
NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=5``. The route's first iteration took 1 h 13 min on this machine,
more than twice as long as in the earlier runs of this RTL, so the route was stopped after it. No
routed block, ECO round or sign-off run came of this run.

Up to global route
==================

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - the run of tree 69dc73b (runs/final_rtl_global_route.rst)
   * - synthesis (``signoff run --only size``)
     - 126,809 cells, 117,168 as the size item counts them, passes against 141,000
     - the same
   * - starting utilization (``make check-placed``)
     - 58.3% (open), placed 61.6%, the 8 other checks pass
     - the same
   * - repair after placement (its log)
     - WNS -126.9 ps before, +65 ps after
     - the same
   * - clock tree and its repair (its log)
     - WNS -66.9 ps before, +64 ps after
     - the same
   * - repair after global route (its log)
     - WNS -303.3 ps before (2,745 endpoints short of its 70 ps margin), -111.4 ps after (2,548), 61 min
     - -290.8 ps before, -121.3 ps after (2,621)
   * - hold sessions (their logs)
     - +13.3 ps (same domain), -16.0 ps (divided-clock paths), +11.1 ps (mode shift)
     - -4.9, -16.0, +11.1 ps
   * - read alone at the slow corner after them (``make stage-timing``)
     - clk_arb WNS -175.5 ps, TNS -113.0 ns, 1,891 endpoints, 35 slew misses
     - -151.3 ps, -106.6 ns, 2,104 endpoints, 29 slew misses
   * - read alone at the fast corner after them
     - hold met but for one clk_low endpoint at -15.0 ps, 18 slew misses
     - the same

The two runs of the same flow inputs at the same thread count agree up to the clock tree's repair and part
at global route; this one matches the run of the flow of commit ff54e9b (runs/order_of_arrival.rst: -111.4 ps after
the repair, -175.7 ps read alone). The worst paths at global route are the same kinds as before::

    g_window[9].u_window.candidate[30] -> g_channel[0].u_arbiter.cmd_data[4]    -175.5 ps
    u_check.port_compared_q[80]        -> g_window[8].u_window.recheck_q[3]     -153.1 ps
    g_window[9].u_window.candidate[30] -> g_channel[0].u_arbiter.grant_row_q[0] -151.3 ps
    u_check.port_compared_q[80]        -> g_window[7].u_window.trackers_q[12]   -150.1 ps

Detailed route
==============

Pin access took 7 min 32 s, and the first iteration of the detailed route 1 h 12 min 52 s, at a peak of
42.0 GB (``make route-record`` on the route's log, kept with the build folder)::

    iteration kind               markers    elapsed   memory GB   peak GB
            0 optimization         72941    1:12:52        38.5      42.0

The markers after the first iteration are as many as in the earlier runs of this RTL (73,092 and 73,425),
mostly on M2 (19,539 end-of-line keep-out, 8,662 shorts), where global routing had left about two thirds of
the capacity in use. The same iteration took 29 min 14 s and 33 min 4 s in those runs on 14 threads
(runs/expired_pair_order.rst, runs/order_of_arrival.rst); here it took 2.2 to 2.5 times as long. It used 16 h 18 min of
processor time in its 1 h 13 min, so about 13.4 of the 14 threads were busy on average; the earlier runs'
processor times are not on record. Scaled by the same factor, the whole capped route (2 h 15 min for its iterations in the
earlier run) would take 5 h to 5 h 40 min here, and an ECO round (1 h 13 min before, most of it its own
detailed route) 2 h 40 min to 3 h. With 3 h 22 min from synthesis to global route, the route would end
about 8 h 30 min after synthesis began, past the end of a working session. These times are projections
from the one iteration, not measured.

The route was therefore stopped at the start of its second iteration, and the session went to the own
scripts on the global-routed database. The build folder of this machine keeps the global-routed database
(``5_1_grt.odb``) and the route's log.

Own scripts
===========

The project's own scripts on the global-routed database after its hold sessions (``make scan-shift``,
``make reset-x`` and ``make divider-phase`` with ``NETSIM_DESIGN``, ``make clock-report`` with ``DB``; the
clock report estimates the clock wires from the global route):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - 18 of 18 items pass: 14,106 scan registers in 16 traced chains, every bit shifted through each chain
   * - four-state reset
     - 22 of 22 items pass
   * - divider phase after each reset
     - 6 of 6 items pass
   * - clock report
     - 27 of 33 items pass. Skew is within 80 ps in every domain at every corner (clk_arb 64.9, clk_port 60.3,
       clk_low 27.4, hclk 12.3 ps at SS). It fails the insertion of clk_arb at SS (370.7 ps against 350) and of
       clk_port at SS (426.9 ps against 420), the crossing from clk_arb to clk_port at all three corners
       (110.3 ps at SS, 90.7 at TT, 80.5 at FF, against 80; from ``u_check.stamp`` to queue 11's SRAM write
       clock, the latest clk_port sink) and the crossing back at SS (86.0 ps). These are the same items that
       failed on the run of tree 69dc73b.

The layout report was not run: its M7 items need the routed wires.

Sign-off items on the global-routed database
============================================

``signoff run signoff/mpa.toml --only ... -D variant=grtx -D synth_variant=base``, where the build folder's
variant ``grtx`` holds only a link named ``6_final.odb`` to this run's ``5_1_grt.odb``. This is not a
sign-off run of a layout: the database has no routed wires, filler or GDS, and nothing was recorded. Each
item that ran was also failed by its own pending row, which the tool asks to remove once nothing fails under
it; the rows stay, since the items have not run on a routed block.

.. list-table::
   :header-rows: 1

   * - item
     - result on the global-routed database
   * - structure, crossings, placement, macros, equiv, rtl, gatesim
     - every item passes (gatesim 24 of 24, besides its pending row; equiv compares with ``scan_en`` at 0)
   * - grid
     - 6 of 7 items pass; 17,220 supply pins of cells that the repairs added are on no supply net, since the
       flow joins them to the supplies only in its final stage
   * - sdc, constrained, exceptions
     - not run: they extract the routed nets, and this database has none
   * - frozen
     - not applicable, as the configuration freezes nothing
