=================
The closure pass
=================

This pass takes the RTL of commit 58e92e5 through the flow of commit a80be8e on an empty variant
(``base``), with four changes that the global route of the previous pass (variant ``icgr``,
runs/current_flow_pass.rst) called for. Two more variants start from the same placement and add the leaf
balance of the clock tree (flow/tcl/clock_balance.tcl): ``bal`` in its first form (flow of commit cc301c9)
and ``bal2`` in its second (commit e899fb6). Synthesis, placement and the trees ran on 6 threads, global
routing on 6 or 7 and detailed routing on 8. Timing comes from ``make stage-timing`` (one
corner a session: setup at the slow corner, hold at the fast one), clock figures from
``make clock-report``. All timing figures rest on the typical-only view of the queue macros and are
estimates.

Changes
=======

* **Check-port copies (RTL).** Every failing endpoint at the global route of ``icgr`` started at one bit
  of one register, ``u_check.port_entry_q[61]`` (a hash bit of check port 1), which fed the window
  compares of all sixteen queues across the core, and ended at queue 10's refill register (-39.7 ps, 33
  endpoints). The compared fields are now held once for each group of four queues (design review row 33).
  Bench 17 of 17, coverage and mutants (29 of 30, 20 of 20 in control) pass on the new RTL
  (``signoff run --only lock,design,bench,coverage,mutants``); synthesis keeps the 112 copied registers.
* **Core M5 straps at 10.8 um.** The core's M5 straps stood at 5.4 um, twice the platform's density, and
  each takes an M2-to-M5 via stack at every rail of its net; the capped routes had left most of their M3
  spacing and M2 line-end markers beside those stacks (design review row 29). OpenROAD's own drop analysis
  of the placed block, fed over the top straps at its default activity (``make drop-estimate``, 12.8 to
  13.0 mW, macro power not added), read a worst drop of 1.46 / 1.49 mV (VDD / VSS) with the old grid on
  the ``icgr`` placement and 2.17 / 2.49 mV with the new one on this placement. Scaled to the sign-off
  power of the standard cells (about 22 mW) the rise is about 0.2% of the supply, at the cells and not at
  the macros, whose own straps and the grid above M5 are unchanged. That is an estimate, and the
  sign-off drop of a routed block decides.
* **Queue macro clock pins.** Each of the 32 pins (25 fF) now gets a buffer of its own (row 34).
* **Clock trunk rule.** Nets that feed tree buffers and clock gates (257 in ``base``) are routed at double
  width and spacing on M4 to M7 (later double spacing only: see "The trunk rule's width" below).

Stages
======

::

    make synth           110,161 cells, 16,611.9 um2, SLVT 18,952 of 110,145 (17.2%)      6.4 min
    make place           global placement 15.9 min, resize 1.4, detailed 1.7, repair 3.1
                         after the repair no endpoint misses setup with ideal clocks (+3.3 ps; the
                         worst before the repair was g_channel[0].u_arbiter.grant_row_q, -45.3 ps)
    scan stitch          12,564 registers in 16 chains, 2 lockup latches
    make cts             8.8 min; setup repair from -66.8 ps (923 endpoints) to +0.1 ps in its own view
    make grt             29.6 min, 1,267,851 um, no overflow; setup repair in the flow's view to -1.7 ps
    hold, same domain    3,634 buffers, hold -57.7 -> +14.2 ps (margin 15), setup -10.5 ps
    hold, divided        1,241 buffers, hold +13.8 ps

At global route, one corner a session (``bal`` is described below):

.. list-table::
   :header-rows: 1

   * - figure
     - ``icgr`` (RTL 4e8f625, flow dabc332)
     - ``base`` (RTL 58e92e5, flow a80be8e)
     - ``bal`` (RTL 58e92e5, flow cc301c9)
   * - setup at SS, clk_arb
     - -39.7 ps, 33 endpoints, -0.813 ns
     - -10.5 ps, 14 endpoints, -0.028 ns
     - -2.2 ps, 5 endpoints, -0.003 ns
   * - hold at FF
     - met
     - met
     - met
   * - hold buffers (same-domain and divided sessions)
     - 4,522 + 1,519
     - 3,634 + 1,241
     - 3,596 + 1,210
   * - clk_arb skew / insertion at SS
     - 100.2 / 360.2 ps
     - 93.2 / 343.0 ps
     - 83.7 / 366.7 ps
   * - clk_port skew / insertion at SS
     - 103.9 / 408.6 ps
     - 50.1 / 371.5 ps
     - 42.9 / 369.8 ps
   * - crossings clk_arb to clk_port, clk_port to clk_arb, at SS
     - 100.8, 71.4 ps
     - 87.0, 85.7 ps
     - 67.8, 63.1 ps
   * - clock report items passed (of 33)
     - 26
     - 30
     - 31
   * - wire
     - 1,265,663 um
     - 1,267,851 um
     - 1,266,160 um

The remaining setup misses all start at ``u_check.entered[7]`` and end at window 15 and 13 candidate
registers, or run from window slots into the channel arbiters' ``bank_has_hit_q`` registers.

Hold buffers
============

``make hold-buffer-report`` follows each hold buffer to the first pins past it and reads the clocks of
the worst hold path through each, at the fast corner with global-route parasitics. On ``icgr``:

::

    HOLD buffers: 6114, first pins past them: 4872
    HOLD pin D           183
    HOLD pin SI         2908
    HOLD pin logic      1379
    HOLD pin macro       402
    HOLD clocks clk_arb->clk_arb         3149
    HOLD clocks clk_port->clk_port       1109
    HOLD clocks clk_low->clk_low          459
    HOLD clocks hclk->hclk                 98
    HOLD clocks clk_arb->clk_port          38
    HOLD clocks clk_port->clk_arb          13
    HOLD clocks clk_low->clk_arb            4
    HOLD clocks clk_arb->clk_low            2

Most of them serve scan inputs within one domain: chains are stitched by location, and with 100 ps of
skew a neighbour on an earlier leaf misses hold. Crossings take 57 endpoints. The count of ``hold``
instances (6,114) is 73 above the two sessions' 6,041; where the others came from was not traced. On ``base``::

    HOLD buffers: 4918, first pins past them: 4071
    HOLD pin D           194
    HOLD pin SI         2579
    HOLD pin logic      1206
    HOLD pin macro        92
    HOLD clocks clk_arb->clk_arb         2669
    HOLD clocks clk_port->clk_port        830
    HOLD clocks clk_low->clk_low          400
    HOLD clocks hclk->hclk                122
    HOLD clocks clk_arb->clk_port          31
    HOLD clocks clk_port->clk_arb          10
    HOLD clocks clk_low->clk_arb            7
    HOLD clocks clk_arb->clk_low            2

The macro inputs fell from 402 to 92 with the macro clock buffers. The count as a whole did not follow the
skew: both forms of the leaf balance halved the hold misses before repair (TNS -6.78 ns in ``base``, -2.99
and -3.10 ns in ``bal`` and ``bal2``) and still took 4,806 and 4,884 buffers against 4,875. Most of the
buffers serve scan inputs fed straight from the previous register's output, whose own delay at the fast
corner lies below the 15 ps margin that the repair keeps with any skew; the margin, not the skew, sets
their number. That margin was chosen to cover the step to extracted parasitics and is not yet measured on
a routed block of this flow.

Leaf balance
============

After the repeaters and macro buffers the clk_arb sinks of ``base`` were clocked from 271 to 372 ps at SS
with estimated wires, as the balance step reads them: the window subtrees behind their gates earliest, the
ungated register tree spread by about 73 ps itself (design review row 35). Variant ``bal`` copies the
placement of ``base`` and runs the tree with ``flow/tcl/clock_balance.tcl`` in its first form, BUFx2 delay
ahead of each leaf driver whose sinks are on average over 40 ps earlier than the clock's 99th percentile::

    Clock balance clk_arb round 0: 11709 registers from 272.8 to 373.4 ps, 99th percentile 368.8 ps
    Clock balance clk_arb round 0: 643 leaf nets under 328.8 ps delayed
    Clock balance clk_arb round 3: 11709 registers from 320.7 to 386.7 ps, 99th percentile 368.9 ps

At global route that took clk_arb skew from 93.2 to 83.7 ps and both crossings with clk_port under 80 ps,
with setup and hold no worse, but the clk_arb insertion from 343.0 to 366.7 ps, over its 350 ps: the latest
sinks after the last round hung on a repeater net whose driver also fed registers, and the delay ahead of
that driver reached them too. Hold repair still took 4,806 buffers against 4,875, though hold before repair
was -28.2 ps (TNS -2.99 ns) against -57.7 ps (-6.78 ns): most endpoints start a few ps short of the
15 ps margin either way.

The second form (flow/tcl/clock_balance.tcl as now committed) counts the macro clock pins as sinks, moves
the sinks of a leaf net that also feeds buffers onto a tree buffer of their own instead of delaying its
driver, and makes no step that would take a leaf past the percentile. Tried on the tree of ``base`` with
estimated wires it took the clk_arb sinks to 328 to 372 ps with 872 buffers and left the latest where it
was. Variant ``bal2`` builds that tree from the same placement. At global route, one corner a session, it reads
setup -6.7 ps at SS on 5 endpoints (-0.011 ns, window 6 candidate to window 9 grant registers) and no hold
miss at FF, with 3,641 + 1,243 hold buffers and 1,269,645 um of wire, and every one of the 33 clock items
passes at every corner::

    PASS skew/clk_arb/slow: 44.9 ps, limit 80 ps, 11726 sinks
    PASS insertion/clk_arb/slow: max 343.7 ps, mean 313.7 ps, limit 350 ps on the max
    PASS skew/clk_port/slow: 38.3 ps, limit 80 ps, 328 sinks
    PASS insertion/clk_port/slow: max 369.6 ps, mean 353.2 ps, limit 420 ps on the max
    PASS crossing/clk_arb->clk_port/slow: 64.5 ps, limit 80 ps, 236 endpoints, 246 register pairs
    PASS crossing/clk_port->clk_arb/slow: 60.7 ps, limit 80 ps, 192 endpoints, 372 register pairs

It is the candidate for the next detailed route. Whether the figures hold on routed parasitics is open:
on the earlier routed block the window subtrees came out 50 to 90 ps later than estimated, and the trunk
rule and the balance are meant to narrow that gap, which only a routed block can show.

Detailed route
==============

``make route`` now runs the router's schedule to its end. Three routes of this session were started, one at
a time beside other runs, on 8 threads each; none reached its end before the session closed:

.. list-table::
   :header-rows: 1

   * - variant
     - M5 straps
     - iteration 0
     - time, peak memory
     - what became of it
   * - ``icgr``
     - 5.4 um
     - 52,338 markers
     - 62.5 min, 35.9 GB
     - stopped after iteration 0, to free the machine for this pass
   * - ``base``
     - 10.8 um
     - not reached
     - 
     - stopped at 60% of iteration 0 (27,380 markers so far) for ``bal``
   * - ``bal``
     - 10.8 um
     - 56,611 markers
     - 127.5 min beside a global route and CI, 35.7 GB
     - in iteration 1 when the session ended

Markers of iteration 0 by type and layer::

    icgr                M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    782      0    361      0    110      0      5      0
    EOL                  0   2982      0   1008      0    477      0     31      0      4      0      3
    Metal Spacing      592   1417      0   3298      0    935      0    183      0     41      0      3
    Recheck             19   5265      0   3527      0   1092      0    280      0     93      0      6
    Short                0   6073    266   1724     33   1072     39    186     25    253      8      2
    eolKeepOut           0  14334      0   3355      0   2280      0    150      0     12      0      9

    bal                 M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    880      0    823      0    126      0      7      0
    EOL                  0      0   2901      0    865      0    538      0     71      0     13      0      3
    Metal Spacing      553      0   1366      0   1794      0   2288      0    823      0     77      0      3
    NS Metal             0      0      0      0      0      0     13      0      0      0      2      0      0
    Recheck             29      0   5432      0   3618      0   1355      0    335      0     93      0      5
    Rect Only            0      0      0      0      0      0   2157      0   1070      0     19      0      0
    Short                0      2   5836    225   1327     33   1100    107    416     25    230     10      4
    eolKeepOut           0      0  14139      0   2962      0   2545      0    340      0     42      0      9

The first iteration is the router's initial pass and says little about where the route ends. Two changes
show already: M3 spacing breaks fell from 3,298 to 1,794 with half the via stacks, while M4 and M5 gained
3,227 "Rect Only" markers and about 2,000 more spacing breaks, which were not there before the trunk rule
(double width and spacing on 1,329 clock nets in ``bal``). Whether the router clears them in later
iterations was not seen. If it does not, the trunk rule needs another width or fewer layers, which the
next route has to show. The line-end keep-outs on M2 (about 14,100) did not change, so most M2 markers do
not come from the strap via stacks; cell padding at placement, which could relieve them, was not tried.
The capped route of the frozen RTL's earlier flow had brought them to 1,188 after three iterations. Per-
iteration times here are long because each route ran beside a global route and, for ``bal``, the CI.

The trunk rule's width
======================

The route of ``bal2`` (flow e899fb6), started alone on 12 threads, read 59,070 markers after iteration 0
(71.6 min, 37.1 GB peak), with 4,051 "Rect Only" markers on M4 and M5 (2,654 and 1,383) and M4 spacing
up from 935 (``icgr``) to 2,731. The technology's width tables (``LEF58_WIDTHTABLE``) allow 0.024, 0.12,
0.216 um and so on on M4 and M5, and 0.032, 0.16 um and so on on M6 and M7: a doubled width (0.048 and
0.064 um) is on no table, and wires wider than the minimum also take the wide-metal spacing of 0.072 um.
The markers come from the rule, not from the route, so the route of ``bal2`` was stopped in iteration 1
(``make route-record FLOW_VARIANT=bal2 ROUTE_LOG=.../5_2_route_stopped_iter1.log``) and the rule was
changed to double spacing at the minimum width (commit 1bdacaa). Variant ``bal3`` starts from the
placement of ``bal2`` with that rule; its tree, repeaters and leaf balance are the same as ``bal2``'s to
the sink (1,130 trunk nets).

At global route, one corner a session, ``bal3`` reads setup -5.3 ps at SS on 1 endpoint and no hold miss
at FF. ``make clock-report`` on it passes 32 of 33 items: clk_arb insertion is 364.1 ps at SS against
350 (343.7 in ``bal2``), while its skew is 53.0 ps and every crossing is within 69.0 ps. The minimum-
width trunk costs about 20 ps of insertion at SS. The slow path to the latest register
(``u_regs.grant_count_q[88]``) runs 41.6 ps from the port through 16.3 fF of wire to the root mux, 46.2
ps in the mux, and then nine BUFx12 stages of 24 to 33 ps. The first of those, ``clkbuf_regs_0_clk_arb``,
drives only the next buffer (1.8 fF). The clk_port sinks (346.8 to 387.9 ps) sit behind the same port and
mux, so taking delay out of clk_arb's own trunk alone would widen the clk_arb to clk_port crossing (69.0
ps). Delay taken from the common part (port wire and root mux) lowers both. Widths that the tables allow
(0.12 um on M5, 0.16 um on M6 and M7) on the few top trunk nets are the other way. Neither is in this
pass; the routed figures decide whether it is needed.

Detailed route of bal3
======================

``make route FLOW_VARIANT=bal3 NUM_CORES=12`` (flow of commit 1bdacaa), started on the global route after
both hold sessions. It ran alone for iteration 0; during iteration 1 a global route and placement of
variant pb (3 threads) and the CI ran beside it. ``make route-record`` read its log when this record was
written::

      pin access                   0:06:32 elapsed, peak 2.0 GB
      track assignment             0:00:36 elapsed, peak 4.1 GB
      routing data preparation     0:00:02 elapsed, peak 4.1 GB
      iteration   markers    elapsed   memory GB   peak GB
              0     50159    1:07:58        34.4      37.1
              1      8323    1:54:57        36.5      41.6
      elapsed in the stages and iterations listed: 3:10:05; peak 41.6 GB
      marker types by layer after iteration 0:
        type                 M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7   total
        CutSpcTbl             0      0      0      0      0    768      0    615      0    129      0     10      0    1522
        EOL                   0      0   2796      0    820      0    481      0     63      0      7      0      7    4174
        Metal Spacing       584      0   1357      0   1744      0   1106      0    358      0     48      0      7    5204
        Recheck              26      0   5397      0   3645      0   1356      0    351      0     95      0      8   10878
        Short                 0      2   5794    196   1221     31    965    121    346     33    271      6      3    8989
        eolKeepOut            0      0  14244      0   2762      0   2080      0    264      0     21      0     21   19392
      marker types by layer after iteration 1:
        type                 M1     M2     V2     M3     V3     M4     V4     M5     V5     M6   total
        Corner Spacing        0      0      0      0      0      1      0      0      0      0       1
        CutSpcTbl             0      0      0      0    206      0     92      0     16      0     314
        EOL                   0    610      0    210      0    162      0     10      0      1     993
        Metal Spacing       319    165      0    787      0    169      0     28      0      0    1468
        Recheck              13    293      0    224      0     33      0      1      0      0     564
        Short                 0    534     13    241      3    136      3      7      0      2     939
        eolKeepOut            0   2553      0    686      0    751      0     51      0      3    4044
    Route still running or stopped: last complete iteration 1

Iteration 1 took the markers from 50,159 to 8,323, against 9,209 and 5,416 in the earlier flow's first
two iterations (design review row 29). 4,044 of them are line-end keep-outs, 2,553 on M2, and M3 spacing
is 787. No "Rect Only" marker appears in either iteration. Iterations 0 to 2 of the router's schedule
rip up and route every net; at about 68 minutes for iteration 0 alone and 115 minutes for iteration 1 with
other runs beside it, the route was in iteration 2 when the session had to end (80% of it done after 54
minutes, with 6,468 markers counted so far), and the stop ends it. It
has no database, so the route has to be run again from the global route, which is kept. Its per-iteration
figures are the first of this flow that go past iteration 1 without a cap. Peak memory was 41.6 GB of 47.

The route of the block takes about 1 h 10 min for each of its first three iterations on 12 threads, so
a whole route with pin access is over three and a half hours before the marker-driven iterations. It has
to start at the beginning of a session and run with nothing large beside it. ``make route-record`` keeps
the per-iteration record (and fails on a log that it cannot read, ``make route-record-cases``).

The route of bal3 to its end
============================

``make route FLOW_VARIANT=bal3 NUM_CORES=14`` (flow of commit 1bdacaa) ran again from the same global
route, alone on the machine. Its first two iterations gave the same marker counts as the 12-thread run
above. ``make route-record`` on its log::

      pin access                   0:05:56
      iteration   kind              markers    elapsed
              0   optimization       50159    0:59:01
              1   optimization        8323    1:31:25
              2   optimization        6514    1:16:49
              3   optimization         199    0:50:29
              4   optimization           4    0:06:34
              5   guides tiles           3
              6   guides tiles           3
              7   stubborn tiles         0    0:01:20
      total 4:46:06 (the make step 4:54:31); peak 41.9 GB

The antenna check after it found no violation. The routed block has 1,067,283 um of wire and 1,445,032
vias at 57% utilization. ``make finish`` took about 9 minutes. The M2 line-end markers that led
iterations 0 and 1 were all cleared by iteration 4, so cell padding at placement was not needed for a
clean route; whether it would shorten the route was not tried.

Sign-off groups on bal3's final database
========================================

``signoff run signoff/mpa.toml -D variant=bal3 --only GROUP --out build/signoff/bal3_GROUP`` for the
groups timing, layout, drc, lvs, logic and gatesim, each in a folder of its own, at commit b02029a (the
timing group took about 51 minutes, the others 4 to 31). No whole run was made.

* Pass: routing, drc (0 judged markers; the deck's own count of stock markers is 31,106), lvs, ir
  (worst drop 1.79%, 12.5 mV), clocks (clock pin slew 57.7 ps at TT against 60), placement, macros, grid,
  power (105.4 mW, of it 78.8 mW in the queue macros), size, equiv, rtl, structure, gatesim, corners,
  parasitics, sdc, constrained, exceptions. Figures: clock_skew_ns 0.2477, port_skew_ns 0.177, die
  35,131.79 um2, 121,853 placed cells.
* slack: setup in mode func at SS -74.4 ps on 787 of 26,372 endpoints (worst
  ``g_channel[1].u_arbiter.reads_held_q`` to ``g_window[8].u_window.granted_q[5]``), met at TT and FF; hold
  in mode func met at every corner (FF +4.5 ps). Mode shift: hold from the scan_in ports to the first scan
  inputs, -71.4 ps at SS (291 endpoints), -59.7 ps at TT (371), -52.1 ps at FF (398), and output hold at
  ahb_hresp, -15.5 ps at TT and -27.4 ps at FF. At global route the same block read -5.3 ps of setup on
  one endpoint, so the step to extracted parasitics is about 70 ps at the worst endpoint.
* electrical: 197 slew misses at SS (75 at TT, 122 at FF), the worst 0.629 ns against 0.32 ns at the test
  enables of the window clock gates' copies (``g_window[6].u_window.u_clock_gate.u_cell_1/SE`` and its
  like), on the scan_mode net.
* crossings: ``scan_out[15]`` takes ``u_regs.aging_limit_q`` (hclk) with no listed scheme: the last chain
  is the hclk tree's and ends where its placement puts the last register, and the crossing entry for the
  chain's end named the register of an earlier placement.
* The exceptions check passed with a note that whether a false or multicycle path is true is for the
  project to show: the SRAM write multicycle of mode func rests on the assertions in mpa_queue and
  mpa_check named beside it in the constraints (divider phases 1 and 3), and the hold false path of mode
  shift on the scan shift check's items, as the comments there say.

Own scripts on the final database (``make -k own-checks FLOW_VARIANT=bal3``): all pass. The clock report
on extracted parasitics at SS: clk_arb skew 43.9 ps, insertion 332.2 ps (mean 305.0); clk_port 37.9 and
361.7 ps; clk_low 46.0 and 349.2 ps; hclk skew 30.8 ps; at TT clk_arb 40.8 and 256.5 ps. The routed tree
came out earlier and tighter than its global-route estimate (53.0 ps skew, 364.1 ps insertion), so the
trunk rule and the leaf balance did what they were for. Layout report pass, scan shift 18 of 18, reset-x
22 of 22, divider phase 6 of 6.

The routed database and its picture did not survive: the machine that held the build folder was
replaced before the ECO ran, so runs/route.png still shows the earlier routed block. The next pass
(below) starts again from synthesis.

Pass c4: the fixes for bal3's sign-off, judged at global route
================================================================

Variant ``c4`` runs the RTL of commit 58e92e5 from synthesis through ``make grt`` on 8 threads with the
flow of commit 0550fd1, which answers each class that bal3's sign-off groups showed at its cause:

* **Setup margin at global route.** The repair at global route works to 70 ps of setup slack, the step
  from global-route to extracted parasitics measured on bal3 (-5.3 ps at global route, -74.4 ps routed),
  and the same-domain hold session keeps that margin (``MPA_GRT_SETUP_MARGIN``).
* **Mode shift hold after global route.** A third hold session reads mode shift's constraints with both
  corners loaded and repairs hold there, with the endpoints that the same-domain session found under 70 ps
  of setup slack in mode func left out (``MPA_SHIFT_FUNC_GUARD``).
* **scan_mode after the tree.** The tree stage copies each window's clock gate after scan_mode was
  buffered at placement, and the copies' test enables took 0.629 ns of slew on bal3. ``cts_post.tcl`` lifts
  scan_mode's case analysis and runs ``repair_design`` again after the tree.
* **Crossing entry of the scan outputs.** The hclk tree's chain ends on whichever of its registers the
  placement puts last, so the entry that named one register went stale. The entry now takes any register
  that ends a chain (``from = ["*"]``, ``to = ["scan_out"]``, mode func) and stands first among the
  crossings. ``signoff run --only crossings`` on c4's placed database, through a copy of the configuration
  that names 3_place.odb: the configuration of commit 3a3439e fails (``scan_out[15] takes
  u_regs.aging_limit_q`` under the qualified entry, and the old entry matches nothing), the new one passes
  9 of 9 items, with ``scan_out[15]`` from ``u_regs.aging_limit_q[13]`` (hclk) taken by ``other/*``.

Stages (8 threads)::

    make synth           110,161 cells, as bal3 (same RTL and settings)
    make place           22.8 min; 12,564 registers in 16 chains, 2 lockup latches
    make cts             13.9 min; repair_design after the tree with scan_mode free: 7 slew misses,
                         12 buffers on 7 nets; setup after the tree's repair -0.3 ps (placement parasitics)
    make grt             78.4 min for the flow's stage: global route 7.4 min, no overflow, 1,271,651 um;
                         setup repair to the 70 ps margin 58.3 min, from -141.6 ps (3,190 endpoints under
                         the margin) to +54.5 ps (137 under it), 2,685 cells resized (349 up, 2,336 to
                         another threshold voltage), 80 buffers, 6 clones; the repair stopped short of
                         the margin (RSZ-0062)
    hold, same domain    3,970 buffers, hold -31.8 -> +13.3 ps, setup +52.4 ps before and after;
                         143 endpoints under 70 ps of setup slack listed for the shift session
    hold, divided        1,326 buffers, hold -25.9 -> +12.2 ps
    hold, mode shift     107 endpoints, 93 buffers, hold -80.9 -> +15.0 ps (worst before:
                         u_regs.wait_count_q[37] SI, bal3's worst routed shift endpoint)

``make stage-timing`` on 5_1_grt, one corner a session: setup in mode func at SS +52.4 ps at worst
(``bank_event_q[24]`` to ``g_window[10].u_window.row_tag_q[4]``), no failing endpoint in any clock; hold in
mode func at FF +12.2 ps; hold in mode shift +36.9 ps at SS and +13.2 ps at FF; no slew or capacitance
miss at either corner with scan_mode's case analysis lifted. ``make clock-report`` on it passes 32 of 33
items: clk_arb skew 52.4 ps at SS, its insertion 363.0 ps against 350 (bal3 read 364.1 ps at global route
and 332.2 ps routed, so the routed block decides), clk_port 388.1 ps, every crossing within 71.9 ps.
``make layout-report`` on it: SLVT 13.6% of the standard cells, utilization 57.2%; the two M7 items fail
there, since a global-routed database has no routed wires to judge.

The repair at global route is now the longest step before routing (58 minutes against about 10 in bal3),
and the flow from synthesis to the global-routed database after its three hold sessions took about 2 h 30 min on 8 threads (the grt step with its hold sessions 1 h 44 min). A detailed route of this block takes
about 4 h 46 min on 14 threads (bal3), and its first three iterations rip up and route every net, so a
route stopped early and resumed saves little: c4 was not routed in this session, and the route has to
start at the beginning of a session with the global route at hand.

Variant c4pb: port buffers at their pins, on c4's flow
======================================================

Variant ``c4pb`` starts from c4's floorplan and runs ``make place``, ``cts`` and ``grt`` on 6 threads with
``MPA_PORT_BUFFERS_AT_PINS=1`` on the command line (the setting stays off in the flow), to judge the move
of port buffers to their pins alone, without the clock input buffer of variant pb. 581 buffers moved, 167
of them from more than 20 um away. At global route its setup repair ran 30 minutes and stopped at +34.4 ps
in its own view; after the same-domain hold session (3,831 buffers) ``make stage-timing`` reads setup at SS
+15.1 ps at worst, from the port ``ch0_cmd_ready`` to ``g_window[2].u_window.granted_q[2]``: with its buffer
at the pin, the long net to the logic now lies behind the buffer inside the block's paths. Mode shift needed
122 hold buffers (-91.6 ps before), and 28 slew misses remain at SS with scan_mode free, the worst at the
root mux's select (392.0 ps) and the test enables of windows 14 and 15's clock gate copies (up to 381.0 ps):
the scan_mode net, too, now starts at its pin. ``make handoff HANDOFF_STAGE=5_1_grt`` on it: the Liberty
models agree with the full timing run on 17 of 18 items (c4: 14 of 18); the div_ arcs that missed by 12.1
and 15.4 ps on c4 now agree, and one arc stays just outside the tolerance of 10 ps, ``scan_out[0]``
clock-to-output fall in mode shift at FF, by 10.0 ps. c4 reads +52.4 ps and no slew miss, so c4 is the pass
to route, and the hand-off arcs behind far output buffers stay open; moving only the output buffers to their
pins, which is what the arcs need, would leave the inputs' nets, ch0_cmd_ready's and scan_mode's, as in c4.
That was not run.

Pass c4 routed
==============

``make route FLOW_VARIANT=c4 NUM_CORES=14`` ran from c4's global route (after its three hold sessions),
alone on the machine but for short side sessions, then ``make finish``. ``make route-record``::

      pin access                   0:05:38
      iteration   kind              markers    elapsed
              0   optimization       50754    0:56:36
              1   optimization        8577    1:33:32
              2   optimization        6576    1:01:11
              3   optimization         173    0:35:27
              4   optimization          20    0:04:56
         5 - 20   guides / stubborn  3 to 1    about 1 min each
             21   stubborn tiles         0    0:01:18
      total 4:35:16 in the listed stages (the make step 4:37:51); peak 42.3 GB

After iteration 3 the 173 markers were 66 line-end keep-outs (45 on M2), 36 metal spacing and 33 shorts;
the last two markers took sixteen repair iterations of about a minute each. ``make finish`` took 10
minutes. runs/route.png is the flow's picture of this routed block, scaled down.

Sign-off groups on c4's final database, ``signoff run signoff/mpa.toml -D variant=c4 --only GROUP --out
build/signoff/c4_GROUP``, each group in a folder of its own, at commit a066b0e for checks and constraints
(logic and gatesim again after the change below):

* Pass: placement, grid, macros, power (105.5 mW), ir (1.82% VDD, 1.75% VSS, at most 2%; estimates on the
  typical-only macro view), routing (0 violations, 0 opens, 0 shorts), drc (3 of 3; 32,054 markers in 15
  rules that stock blocks break too, not judged; the deck ran on 75 of 374 windows), lvs (7 of 7), size,
  structure, equiv, rtl, gatesim (24 of 24), corners, parasitics. Antenna not applicable.
* crossings: 9 of 10 items pass; the crossing of the scan outputs is taken by ``other/*`` (1 crossing), and
  the tenth item fails only because nothing fails under the pending row ``mpa:crossings`` any more, so the
  row is removed.
* The first logic and gatesim runs stopped with an error: the configuration named the synthesized netlist
  of variant base, which the replaced machine no longer held. ``[files] synth`` now follows
  ``synth_variant`` (the layout's variant unless given, so that the ECO's run names c4's synthesis).
* Timing (worst slacks of the group's reports; the group was stopped at 57 minutes, before its verdict, for the
  session's end, so its item counts and the clocks, electrical, sdc, constrained and exceptions verdicts
  are not recorded here; parasitics and corners had passed): setup in mode func -9.1 ps at SS
  (+195.5 at TT, +278.0 at FF; at global route +52.4, a step of 61.5 ps), hold in mode func met at every
  corner (+26.6 SS, +15.2 TT, +4.2 FF); mode shift hold -58.4 ps at SS, -47.0 at TT and FF, from
  ``fast_dsp_req_data`` into ``g_port[5].u_ingress.held_entry`` (see "Mode shift: registers behind the clock
  gates" below: the flow could not time these paths); slew misses at SS on the scan_mode net, worst at the
  clk_arb root mux's select (0.383 ns against 0.32) and the window clock gates' test enables (0.381 ns), no
  capacitance miss.

Own scripts on the final database (``make -k own-checks FLOW_VARIANT=c4``): all pass. Clock report on
extracted parasitics: clk_arb skew 44.9 ps and insertion 331.1 ps at SS (41.1 / 255.9 at TT, 39.3 / 215.7
at FF), clk_port 38.2 / 360.5 ps, clk_low 43.6 / 345.8 ps, hclk skew 29.7 ps, crossings 10.9 to 67.2 ps at
SS. Layout report: SLVT 13.6% of the standard cells, nothing on the 1,124 reserved M7 tracks or above M7.
Scan shift 18 of 18 (16 chains, 12,564 registers), reset-x 22 of 22, divider phase 6 of 6.

``make handoff FLOW_VARIANT=c4`` (flow of commit a066b0e): files with the GDS, ports and M7 checks pass;
the Liberty models agree with full timing on 16 of 18 items. Outside the tolerance (10 ps or 2%):
``div_low_phase[1]`` clock-to-output at FF in mode func, model 315.1 ps against 329.1 ps, whose output
buffer sits 139 um from its pin, and ``scan_out[0]`` at FF in mode shift, 366.1 against 377.4 ps.

``make handoff FLOW_VARIANT=c4`` again at commit 3dc63bc, whose shift views and reference read the clock
gates' arcs without their condition (24.6 min): the same 16 of 18, with the same two arcs outside. An
OpenSTA session at FF in mode shift on the hand-off netlist and SPEF shows the path to ``scan_out[0]``:
``g_channel[1].u_shadow.row_q[76]`` (QN at 272.6 ps), a BUFx2 ``place27119`` with 24.5 ps of wire after
it, then a BUFx16f ``wire17241`` that repair_design put on the long net, and 21.4 ps of wire from it to the
pin (377.4 ps). So the port's last driver is far from the pin after all, and the earlier reading (buffer
near the pin) was of the BUFx2. ``flow/tcl/port_buffer_sites.tcl`` moves only the buffers that buffer_ports
made (``output<N>``), so the ECO leaves ``wire17241`` where it is. Why the model's arc comes out short by
about the last wire's delay has not been traced in the model writer.

ECO on c4
=========

``make eco FLOW_VARIANT=c4 NUM_CORES=14 ECO_OUTPUT_BUFFERS_AT_PINS=1``, flow of commit 3dc63bc (the
ECO's repair_design with a slew margin of 10%), from c4's final database and its extracted SPEF. The
session of mode func (both corners loaded, scan_en free, so that the scan inputs get hold repair too)::

    before                   setup -9.1 ps, hold -86.4 ps, 131 slew misses, 0 capacitance misses
    output buffers moved     31 (27 from more than 20 um away) to the row site nearest their pins
    repair_design            71 slew violations: 68 buffers on 69 nets, 8 cells resized (64 s)
                             -> setup +0.7 ps, 0 slew misses
    setup repair             no setup violation left
    hold repair              26 endpoints (the ingress credit and req_ready registers, SI included),
                             80 buffers -> hold +5.5 ps
    nets routed again        379 (global route, incremental)
    func guard               445 of 40,155 endpoints with less than 60 ps of setup slack

Session of mode shift (library copies with the clock gates' clock arcs unconditional, global-route
parasitics): hold -69.2 ps before, 217 buffers on the ingress ``held_entry`` registers of ports 1 and 4 to
7, +5.0 ps after, the 445 guarded endpoints left alone, 656 nets routed again. It reads 59 slew and 2
capacitance misses on global-route parasitics, which this session does not repair. Mode func read again
on global-route parasitics: setup -33.9 ps (TNS -0.115 ns), hold +1.8 ps, and none of the 445 guarded
endpoints lost more than 5 ps. The func session's figures after its repairs are optimistic: the repair
reads the extracted SPEF for the nets it leaves and, as its log says (EST-0027), no parasitics on the nets
it creates, so the sign-off run on the ECO's extracted block is what judges them.

The resumed detailed route runs the router's whole schedule over the block, with the wires kept:
iteration 0 took 55 min (3,416 markers) and iteration 1 53 min (200 markers) on 14 threads, peak 43.7 GB,
against 57 and 94 min in c4's own route. At the start of iteration 2 the router stopped on
``g_port[6].u_ingress.held_entry[44]/D`` without an access point (DRT-1231), one of the shift session's
repaired endpoints; ``scripts/eco_route_retry.py`` removed the wires of its net (net1524) and started the
route again, from iteration 0. The second attempt (``make route-record``)::

      pin access                   0:08:18
      iteration   kind              markers    elapsed
              0   optimization        3420    1:03:05
              1   optimization         200    0:47:18
              2   optimization          96    0:03:51
              3   guides tiles           2    0:28:40
            4-5   guides tiles           1    0:00:34 each
              6   stubborn tiles         0    0:01:38
      total 2:34:57 in the listed stages; peak 45.1 GB of the machine's 47

With both attempts the ECO took 5 h 11 min from start to GDS (repairs 21 min, routes 4 h 39 min,
finish 8 min).

Sign-off groups on the ECO's final database (``signoff run signoff/mpa.toml -D variant=eco -D
synth_variant=c4 --only GROUP --out build/signoff/eco_GROUP``, commit 8879a8f for checks and
constraints, side by side): logic (size, structure, equiv, crossings 9 of 9, rtl) and lvs pass; placement,
grid, macros, power, corners and parasitics pass. The drc, routing, ir and gatesim items and the timing
group's other verdicts had not ended when the session closed; those runs were stopped and are not recorded. The timing group's reports (worst slacks):

    mode func   setup SS -63.6 ps (5 endpoints), TT +195.8, FF +279.3; hold SS +23.6, TT +13.3, FF +6.9
    mode shift  hold SS +23.6, TT +13.3, FF -1.4 ps (2 endpoints, fast_dsp_req_data into
                g_port[5].u_ingress.held_entry, left by the repair's 5 ps margin on global-route parasitics)
    slew        75 pins over the limit at SS (worst 0.686 ns against 0.32), 12 at TT, none at FF
    capacitance misses at every corner, worst wire33505/Y 29.2 fF against 23.0

So the ECO closed hold in mode shift from -58.4 ps to within 1.4 ps and cleared scan_mode's slew, and
made setup and slew worse at SS. The worst setup path, ``u_check.port_queue_q[8]`` to
``u_check.port_entry_inverted_q[28]``, passes ``wire33451``, an HB1xp67 that the ECO's repair_design
inserted, driving 24.3 fF at 0.456 ns slew and 216 ps. The cause is in the ECO's sessions: they read the
database themselves and never set the flow's dont-use list, so the repair chose the kit's weakest
cells (39 HB1xp67 for slew, 408 HB4xp67 for hold), and it judged them with no parasitics on their new
nets (EST-0027). ``flow/tcl/eco_open.tcl`` now sets the list; the flow's hold sessions after global route
(``flow/tcl/hold_repair.tcl``) read the database the same way and left 43 HB4xp67 in c4, which the next
pass changes too. A second ECO round from this block (``ECO_FROM=.../eco/6_final.odb ECO_VARIANT=eco2``)
is next.

Own scripts on the ECO's database: clock report passes (clk_arb 44.9 ps skew and 331.0 ps insertion at
SS, clk_port 38.2 / 360.5, clk_low 43.6 / 345.8, crossings up to 67.1 ps), layout report passes (SLVT 13.5%, nothing on
the reserved M7 tracks), scan shift 18 of 18, reset-x 22 of 22, divider phase 6 of 6 (``make -k own-checks FLOW_VARIANT=eco``, 17.6 min).

``make handoff FLOW_VARIANT=eco``: files, ports and M7 pass; 17 of 18 Liberty items agree. Moved to its pin
by the ECO, ``div_low_phase[1]`` now differs by 0.7 ps (14.0 ps on c4). ``scan_out[0]`` at FF in mode shift
stays outside (model 364.0, netlist 375.2 ps), behind the repair buffer that the move does not take.

Mode shift: registers behind the clock gates
============================================

ASAP7's ICG cells give their clock arc (CLK to GCLK, combinational_fall) the condition
``(ENA) + (!ENA * SE)``, and OpenSTA passes no edge through it where SE is held at 1, as scan_mode holds
it in mode shift. Sign-off reads run-time copies of the sequential libraries without that condition, so it
times those registers; the flow read the kit's libraries. A one-corner session on c4's global route with
mode shift's constraints (global-route parasitics, the flow's reading) found 6,516 of the 12,564 scan
registers without a clock arrival, those behind the two dividers' gates and the 64 window clock gate
copies, and 7,117 scan inputs without a hold check. The hold session of mode shift after global route,
the ECO's session of mode shift and ``make stage-timing STAGE_MODE=shift`` therefore left those paths
unrepaired and unreported, and the port budgets of mode shift, which count from the mean clock arrival at
the registers, were measured on the other half.

The same session with the condition taken out of the clock arcs (``flow/tcl/liberty_gates_open.tcl``)
times all 12,564 scan inputs and reads, on the same database::

    corner   hold in mode shift, worst            where
    SS       -54.5 ps (flow's reading +36.9)      fast_vid_req_data[40] to g_port[4].u_ingress.held_entry[30]
    FF       -41.4 ps (flow's reading +13.2)      fast port data to g_port[0].u_ingress.held_entry[31]
    SS / FF  -24.2 / -19.6 ps at a scan input     g_window[15].u_window.candidate[79] SI (2 scan inputs)

The ingress registers are clocked through the port divider, which scan_mode holds open in mode shift, so
their clock arrives well after the mean clock arrival from which the input budgets count. The
three sessions of mode shift (hold repair after global route, the ECO's shift session, stage timing) and
the hand-off's shift models and their reference timing now read such copies of the libraries, made at run
time in the variant's results folder; ``make liberty-gates-cases`` holds the copy to a good and a bad case
file (a clock arc with another condition stops it). c4 was routed from the global route made before this
change, so its hold in mode shift is the ECO's to repair.

Variant pb
==========

Variant pb starts from bal3's floorplan and I/O placement and runs ``make place``, ``cts`` and ``grt`` on
3 threads with two changes, which are the flow of commit 396da65 with ``MPA_PORT_BUFFERS_AT_PINS=1
MPA_CLOCK_INPUT_BUFFER=1`` (both off by default there):

* **Port buffers at their pins.** On the global route of bal3, 34 output buffers (BUFx2) sat more than
  20 um from their ports, up to 143 um (``scan_out[3]``, ``ch1_cmd_data[42]``, ``div_low_phase[1]``),
  each driving the whole wire to its pin: the hand-off check's three arcs outside its tolerance are of
  this kind. ``flow/tcl/port_buffers.tcl`` moved 581 buffers to their pins after global placement, 167
  of them from more than 20 um away; detailed placement legalized them, and the repair after placement
  inserted 19 buffers on 13 nets (8 on 4 in bal3). Before the placement repair the worst setup path
  read -45.8 ps, against -45.3 ps in bal3, on the same arbiter register.
* **Clock input buffer.** A BUFx12 at the clk_arb pin ahead of the root mux, meant to take part of the
  87.9 ps of the port wire and the mux out of every clk_arb and divided-clock path.

Its tree came out far later than bal3's: after the leaf balance, with placement parasitics, the clk_arb
sinks lay between 430.7 and 489.5 ps (321.2 to 373.4 in bal3), the builder put 64 delay buffers ahead
of the divider gates (45 in bal3), and the tree of the 66 clock gates has one level more. The cause is
the root mux: global placement leaves it at the west edge beside the scan ports (2.6, 37.3 um) in both
variants, since its output net is too large for the placer to weigh. In bal3 the tree builder moved it to
the root of the tree (106.7, 83.4 um); with the buffer at the pin ahead of it, it stayed at the edge, and
the 150 um from there to the tree's root became part of every clk_arb path. ``cts_pre.tcl`` now puts the
mux at the centre of its sinks when the input buffer is on. The global route of pb was stopped by the kernel for lack of memory
while the detailed route of bal3 and the CI ran (the route survived, as the side sessions are the first
to go), so pb has no global-route figures; its tree database is kept. Both settings stay off until a
pass with them is judged at global route. A second tree from pb's placement with the mux so placed
(variant pb2, the flow as now committed with both settings on) put the mux at (71.1, 80.5 um), the mean of
its 5,648 sinks before the tree, and its clk_arb sinks came out at 365.3 to 424.3 ps after the balance,
still about 50 ps later than bal3's: the input buffer as built does not pay, and the tree builder's own
root (the core's centre in bal3) serves better than the sinks' mean.
