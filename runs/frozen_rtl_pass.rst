=======================
Pass of the frozen RTL
=======================

This pass took the RTL of commit 4e8f625, the one frozen at this point, through the main flow variant on
6 threads up to global routing and 8 for detailed routing. It carries the fixes that the first pass
(first_routed_pass.rst) called for.

RTL changes
===========

* The write address of each queue SRAM now steps on the clk_arb edge after the write, and the write
  stamp is a copy that loads only in the cycles of an even divider phase. Neither moves on a port-clock
  edge, so the SRAM write pins get a hold multicycle of one clk_arb period in ``func.sdc``, which names
  that phase. An assertion in ``mpa_queue`` and one in the top check it in every bench run.
* The divider phase counter counts in Gray code. Its binary form left the phase X in the four-state
  netlist simulation.
* The read pointer and unread count of each queue select between sums formed ahead of the late read
  enable.

Bench 12 of 12, mutants 29 of 30 and 20 of 20 (with the testbench of commit 1416660), coverage 100% of
lines and 99.6% of branches.

Placement
=========

Synthesis gave 108,928 cells (16,457 um2). The floorplan step computed a core of 211.464 x 158.490 um at
52.0%, which is now fixed as the outline. Placed timing at the slow corner with ideal clocks
(``make place-report``)::

    Placed timing: clk_arb        -0.079      -14.729        552

This is worse than the -0.059 ns of commit 0c3211b, although the path is the same pop decision. It now
ends on the read enable of queue 11's SRAM, which has 50 ps of setup, and starts on a check-port entry
register whose SDFHx1 output drives 20.6 fF at a 264 ps slew::

    u_check.port_entry_q[61]/QN (SDFHx1)    160.4 ps   fanout 4, 20.6 fF
    place26000/Y (BUFx2), place25999/Y      169.3 ps
    ...
    g_queue[11].u_queue.u_sram.u_macro/ren_in   arrival 1170.4, required 1091.2, slack -79.2 ps

The flow's list of unused cells bars SDF* so that synthesis maps no register to a scan cell, and that
had also kept every scan flop at its smallest drive through every later repair. From the tree on, the
flow now lets the repair resize scan flops. Placement runs no timing repair, so this figure stays as
it is. The stage target of -0.0588 ns is missed by 20 ps.

Clock tree
==========

Three changes to the tree, taken from the paths of the first pass:

* SLVT BUFx12 buffers, with clusters of up to 30 sinks within 60 um. The register tree went from six
  H-tree levels and 559 clusters to four levels and 184 clusters (tried first on the placement of the
  first pass, where clk_arb skew fell from 101.4 to 69.3 ps).
* The root muxes and the 18 clock gates become LVT cells, the gates ICGx4, before the tree is built. On
  the first tree the divider gate alone took 82 ps at the slow corner.
* A macro clock pin more than 30 um from its nearest leaf driver gets a buffer of its own beside it, fed
  from the net ahead of that leaf driver. Five pins got one. On the first tree queue 15's ``wclk`` hung on
  a clk_low leaf 70 um away, with 154 ps of wire delay and a 347 ps slew at the pin.

Setup repair after the tree ended at +1.1 ps in the flow's two-corner view after 349 s. Hold repair
stopped at its cap of 2,362 buffers, at -73.2 ps on ``g_port[4].u_ingress.req_ready`` in that view,
where a divided clock takes the slow corner's latency up to its divider at the fast corner too.

``make clock-report`` on the tree database, in ps, estimated wires:

.. list-table::
   :header-rows: 1

   * - item
     - first pass, slow
     - this pass, slow
     - this pass, typical
     - this pass, fast
     - limit
   * - clk_arb skew
     - 101.4
     - 89.3
     - 80.6
     - 75.9
     - 80
   * - clk_arb insertion (max)
     - 428.5
     - 386.6
     - 300.6
     - 254.1
     - 350
   * - clk_port skew
     - 55.4
     - 55.7
     - 48.1
     - 44.4
     - 80
   * - clk_port insertion (max)
     - 444.4
     - 379.9
     - 290.5
     - 242.7
     - 420
   * - clk_low skew
     - 151.2
     - 29.7
     - 26.9
     - 25.3
     - 80
   * - clk_low insertion (max)
     - 497.7
     - 280.3
     - 210.3
     - 172.6
     - 420
   * - clk_arb to clk_port
     - 72.5
     - 67.7
     - 57.9
     - 53.4
     - 80
   * - clk_arb to clk_low
     - 120.3
     - 61.0
     - 49.2
     - 42.8
     - 80

Three items fail. The clk_arb skew now lies between the ungated register tree (earliest 297.3 ps, a
queue's refill register) and the window subtrees behind their clock gates (latest 386.6 ps), which the
builder does not balance. Insertion on clk_arb is 36.6 ps over at the slow corner only.

Netlist simulations of the tree database: scan shift 17 of 17 items (16 chains, 12,480 registers), and
on the placed database, four-state reset 22 of 22 outputs and divider phase 6 of 6 items.

Global route
============

Global routing with the flow's incremental repair cleared its overflow after 13 extra iterations, and
setup repair on the worst tenth of its 2,949 failing endpoints then went from about -200 to -41.3 ps in
the flow's view. After 1,233 repair iterations (45 minutes) it had not moved for 400 iterations, and
hold repair was still ahead of it, which on the first pass had run for hours. It was stopped, and the
global route was run again with the repair off, so that detailed routing could start in this session.
Without repair, in sessions of one corner each::

    slow   setup  WNS -320.5 ps   TNS -276,039 ps   g_window[9].u_window.slots[57] -> g_queue[10].u_queue.refill_entry[6]
    fast   hold   WNS  -55.2 ps   TNS   -9,949 ps   g_window[12].u_window.trackers_q[0] -> g_queue[15].u_queue.write_pointer_q[4]/SI
                  WNS  -39.0 ps on clk_port inputs   fast_vid_req_data[27] -> g_port[4].u_ingress.held_entry[48]

These sessions leave ``scan_en`` free, as the flow does, so the fast-corner list includes shift paths
into SI pins. The write pins of the queue SRAMs no longer appear among the hold misses.

Detailed route and finish
=========================

Detailed routing ran on 14 threads with ``make route NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=2``,
which stops after three iterations, so that the pass could reach a GDS and sign-off in this session.
It took 1 hour 45 minutes and peaked at 40.6 GB::

    iteration 0   35,426 markers   34.6 min
    iteration 1    5,416 markers   40.9 min
    iteration 2    4,533 markers   29.1 min

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    144      0     75      0     12      0      1
    EOL                  0    267      0     57      0     94      0      3      0      0      0
    Metal Spacing      257     61      0    740      0     92      0      3      0      1      0
    Recheck              8    295      0    220      0     33      0      1      0      0      0
    Short                0    125      5    115      0    111      1      6      0      0      0
    eolKeepOut           0   1188      0    212      0    388      0     18      0      0      0
    Total wire length = 1124488 um, 1,408,416 vias

The route converged fast from the second iteration on, so a full route (``make route`` without the cap)
should finish in a few more iterations. ``make finish NUM_CORES=14`` then added fill, extracted the
parasitics, and wrote the final database, netlist and GDS in 12 minutes. runs/route.png is the flow's
own picture of the routed block, scaled down.

Own scripts on the final database
=================================

* ``make layout-report``: PASS. SLVT 10.9% of the cells, utilization 55.7%, no wire or via of a signal
  net on the 1,124 reserved M7 tracks and none above M7, and no supply strap on a reserved track.
* ``make scan-shift``: 17 of 17 items, 16 chains and 12,480 registers on the routed netlist.
* ``make reset-x``: 22 of 22 control outputs known after reset. ``make divider-phase``: 6 of 6 items.
* ``make clock-report``: 15 of 33 items. With parasitics extracted from the routed wires, the window
  subtrees arrive about 90 ps later than the tree's own estimate said, and the routed clock misses
  skew and insertion on clk_arb and clk_port at every corner:

.. list-table::
   :header-rows: 1

   * - item
     - tree, slow, estimated
     - routed, slow
     - routed, typical
     - routed, fast
     - limit
   * - clk_arb skew
     - 89.3
     - 175.7
     - 162.1
     - 155.0
     - 80
   * - clk_arb insertion (max)
     - 386.6
     - 477.0
     - 386.7
     - 338.3
     - 350
   * - clk_port skew
     - 55.7
     - 99.7
     - 95.8
     - 94.2
     - 80
   * - clk_port insertion (max)
     - 379.9
     - 448.6
     - 358.5
     - 311.1
     - 420
   * - clk_low skew
     - 29.7
     - 33.0
     - 30.8
     - 29.8
     - 80
   * - clk_arb to clk_port
     - 67.7
     - 133.3
     - 122.5
     - 117.9
     - 80
   * - clk_port to clk_arb
     - 61.9
     - 103.0
     - 89.9
     - 83.5
     - 80
   * - clk_arb to clk_low
     - 61.0
     - 108.8
     - 94.6
     - 88.2
     - 80

The routed clock was not examined further in this session. The next pass should find where the
window subtrees gain their delay (the latest sink is in window 10, at 477.0 ps) before it changes the
tree.

Sign-off
========

``signoff run signoff/mpa.toml`` ran on the routed block as six groups with ``--only``, side by side,
each with its own folder: timing, layout, decks, logic, gatesim, and lock with bench, placement and
goals. design, coverage and mutants are those of CI on the same commit. Results as far as they had
come when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, equiv, rtl, gatesim
     - pass (108,910 cells at synthesis; equivalence with scan_en held at 0)
   * - structure, crossings
     - pass, after the unread and constant interface bits and the crossings were listed in
       ``signoff/mpa.toml``; the first run found 233 unread inputs, 6 constant outputs and 437
       unlisted crossings
   * - placement, macros, grid, antenna, corners, parasitics, power
     - pass (the kit has no antenna rules)
   * - goals
     - die area 35,132 um2 within its bound; grant rate 97.98% (open)
   * - slack
     - open. Setup -359.1 ps at SS in func, 3,192 endpoints, TNS -383 ns. Hold -65.3 ps at FF in func
       into SI pins. In shift, hold -125.7 ps at FF at the SRAM write pins and removal -100.6 ps on
       ``port_rst_n``
   * - electrical
     - open. 746 pins over the slew limit at SS, led by the ``scan_mode`` net at 1.42 ns
   * - ir
     - open. VDD drops 2.81% and VSS 3.33% at the typical corner, both worst at queue 10's SRAM
   * - lvs
     - open. 173 shorts, from the route's short markers
   * - drc
     - open. Breaks in 9 rules where the route left markers
   * - routing, clocks, sdc, constrained, exceptions
     - not finished when this record was written

Setup is far from met because this pass had no repair after the tree's. The worst path is again the
pop decision, from a check-port entry register into queue 10's refill register. The ``scan_mode`` input
drives the select of both root muxes and the test enable of all 18 clock gates, and the flow's port
buffering skips inputs under case analysis, so that net needs a buffer inserted by the flow. In shift,
the SRAM write pins see the same scan_clk edge at launch and capture, and SRAM contents are not used
during shift, so those pins need a hold exception in ``shift.sdc`` with that reason.

What the next pass changes
==========================

* A detailed route without the iteration cap, from a global route whose setup repair has run to its
  end (about an hour), with hold repair in a session of one corner.
* A buffer tree on ``scan_mode``, and the shift-mode hold exception at the SRAM write pins.
* The clock tree with routed parasitics: find where the window subtrees gain 90 ps.
* More metal in the grid above the M7 pairs for IR drop.
