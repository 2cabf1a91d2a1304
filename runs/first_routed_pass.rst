==========================
First pass through routing
==========================

This run took the RTL of commit 0c3211b from synthesis to GDS in the main flow variant, on 8 threads
through the clock tree and 12 for global and detailed routing. It was the first run with the clock
tree, routing and the full ``signoff`` run, so it mainly shows what the next pass has to fix.

Placement
=========

Placed timing at the slow corner with ideal clocks (``make place-report``)::

    clock        WNS (ns)     TNS (ns)    failing
    clk_arb        -0.059       -6.080        383

The worst path is -59.4 ps, 0.6 ps outside 5% of the period (58.8 ps). It runs from one bit of a
check port's entry register through the pop decision to the read pointer of queue 2. The register's
scan flop (SDFHx1, QN only) drives an inverter with a fanout of 13 at a slew of 234 ps; placement
does not resize flops, and the repair after the tree did.

Clock tree
==========

The first tree was far off. The builder balances gated subtrees with delay buffers and put a chain
of 19 ahead of each divider gate, so the divided clocks reached their registers 300 ps after clk_arb's.
From the tree's own database, slow corner, estimated wires::

    clk_port  network latency 751.84 (min) .. 889.52 (max)
    clk_arb   network latency 316.78 (min) .. 455.56 (max)
              delaybuf_1_clk_arb .. delaybuf_18_clk_arb   23.5 ps each, ahead of u_div_port.u_cell

``-delay_buffer_derate 0`` did not stop them in this version of the builder (43 delay buffers again),
so ``flow/tcl/cts_post.tcl`` removes them. Read on the tree before repair at the slow corner, with
the delay buffers out, setup TNS fell from -50.3 to -38.7 ns and clk_port came to 360 to 449 ps.

Setup repair on the worst tenth of the failing endpoints took 5.6 minutes and ended at +0.9 ps in
the flow's two-corner estimate. Hold repair found 5,030 failing endpoints (TNS -75.6 ns). Uncapped it
had spent 1,700 buffers without moving the worst slack, -262 ps at the write address of queue 15's
macro, so it is capped at 2% of the instances and stopped after 2,449 buffers at -20.9 ns (RSZ-0060).
In a session of its own at the fast corner, that worst path reads -144 ps: the macro's ``wclk`` is on a
clk_low leaf 145 ps of wire away, while the write address comes from a clk_arb register. The
multicycle path that the write address allows (it moves only on port-clock edges) is not in the
constraints yet.

``make clock-report`` on the tree database (slow, typical and fast corners, estimated wires):

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
     - limit
   * - clk_arb skew
     - 101.4
     - 80.4
     - 67.9
     - 80
   * - clk_arb insertion (max)
     - 428.5
     - 315.1
     - 251.3
     - 350
   * - clk_port skew
     - 55.4
     - 48.6
     - 45.0
     - 80
   * - clk_port insertion (max)
     - 444.4
     - 326.1
     - 259.8
     - 420
   * - clk_low skew
     - 151.2
     - 143.1
     - 139.2
     - 80
   * - clk_low insertion (max)
     - 497.7
     - 385.4
     - 323.3
     - 420
   * - clk_arb to clk_port
     - 72.5
     - 57.0
     - 48.7
     - 80
   * - clk_port to clk_arb
     - 34.8
     - 22.6
     - 15.6
     - 80
   * - clk_arb to clk_low
     - 120.3
     - 113.0
     - 109.6
     - 80
   * - clk_low to clk_arb
     - 34.9
     - 34.4
     - 33.8
     - 80

All figures are in ps. The clk_low items and the clk_arb to clk_low crossing fail on one sink, the
``wclk`` pin of queue 15's macro. clk_arb fails on the depth of its register tree (eight levels)
against the four levels of the window subtrees.

Global route
============

Global routing cleared its overflow (21 spots at the fifth iteration, on the horizontal layers beside
macro pairs at x = 61.6 and 115.7 um) and ended with none, 1,293,564 um of wire and 5.5% use of M7.
The flow's incremental repair was off in this run. Timing with global-route parasitics, read in a
session of one corner each::

    slow   setup  WNS -243.3 ps   TNS -91,976 ps   u_check.port_entry_q[62] -> g_queue[14].u_queue.unread_q[6]
    fast   hold   WNS -107.0 ps   TNS  -6,067 ps   g_queue[15].u_queue.write_pointer_q[4] -> g_queue[15] macro waddr_in[4]

Setup is far worse than the tree's estimate: the check unit's entry registers in the south band drive
the pop logic of every queue across the core, and the routed wires are longer than the placement
estimate. Detailed routing was started anyway, to reach a first GDS and a full sign-off run.

Detailed route
==============

The first iteration of detailed routing took 44.7 minutes on 12 threads, peaked at 37 GB, and left
45,164 markers, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   2534      0    740      0    369      0     15
    Metal Spacing      669      0   1182      0   2656      0    705      0     75
    Recheck             25      0   5476      0   3637      0   1218      0    270
    Short                0      1   4960    190   1267     30    768     20    125
    eolKeepOut           0      0  12768      0   2484      0   1688      0    114
    Total wire length = 1086289 um (M2 213489, M3 339874, M4 265159, M5 136214, M6 119242, M7 12309)

The second iteration had reached 20% after 15 minutes, with a CI run beside it. At that rate the route
would not have converged in the time left, so it was stopped, and no final database, GDS or full
``signoff`` run exists from this pass. Global routing had used 55.7% of M2's tracks and 5.5% of M7's.

Global route with more room on M2
=================================

A second global route started from the same tree database, in a flow variant of its own on 6
threads, with the M2 and M3 adjustments of ``flow/tcl/grt_pre.tcl`` and the flow's incremental
repair on (hold repair capped). It ended with no overflow, and M2 carried a quarter less::

    layer   demand, first route   demand, second route
    M2               451,275              333,138
    M3               563,472              516,435
    M4               376,810              453,835
    M5               234,585              342,543
    M6               207,589              245,948
    M7                21,542               38,457
    total          1,855,273            1,930,356

Setup repair on the worst tenth of the 2,792 failing endpoints then moved the flow's two-corner view
from WNS -206.2 ps and TNS -175.0 ns to -78.2 ps and -21.6 ns after 610 iterations (worst endpoint
``bank_has_hit_q[24]``). The repair was still running when this record was written, so its end,
hold repair, and a detailed route of this global route are not measured. ``flow/config.mk`` now
uses these settings for the next pass.

Detailed route from the second global route
===========================================

The same settings (M2 at 0.5 and M3 at 0.35) were then routed globally again from the tree database,
in flow variant pass1 with the incremental repair off, to reach a detailed route quickly. Global
routing cleared its overflow after ten extra iterations, with M2 at 62.0% and M7 at 9.7% of their
tracks. The first iteration of detailed routing took 53.6 minutes on 8 threads, peaked at 36.1 GB and
left 34,426 markers, a quarter fewer than from the first global route::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0   1450      0    367      0    296      0     19      0      1
    Metal Spacing      621      0    705      0   1910      0    801      0    102      0     26
    Recheck             17      0   5133      0   3433      0   1517      0    418      0    107
    Short                0      2   2411     97    602     27    769     25    197     25    259
    eolKeepOut           0      0   9513      0   1261      0   1469      0    123      0      3
    Total wire length = 1121717 um, 1,428,386 vias

The second iteration was at 25,730 markers and half way after 36 minutes, slower than the first. The
frozen RTL was ready by then and needed the machine's memory for its own pass, so this route was
stopped as well, and again no final database of this RTL exists.

What the next pass changes
==========================

* Global routing keeps the settings of the second global route above, and detailed routing starts
  from it once its repair has ended.
* The write address of each queue macro gets its multicycle path from clk_arb, naming the divider
  phase, with an assertion in the queue; the macro clock pins get a leaf of their own beside them.
* The register tree of clk_arb needs fewer levels, and the window subtrees need to meet it, to reach
  80 ps of skew and 350 ps of insertion.
* The divider phase counter gets a reset form that four-state simulation resolves.
* The grid's M7 straps move off the reserved tracks.
