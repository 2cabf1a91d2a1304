====================================
Ordering and ready-in-reset change
====================================

Two faults were found at the ports on the RTL of commit 58e92e5 (design review rows 38 and 39). The RTL
was changed at commits d6a79af, 9c838f0 and 0f3a30b, the testbench at 05bb6d8, 65e04c5 and c13c6f6, the
protocol models at f7e6eca, and the new RTL went into new runs of the flow in variant ``base``. The
routed blocks of the earlier RTL (c4, eco, eco2; runs/closure_pass.rst) no longer match the design.

Faults and fixes
================

* **A read waited for a write of another queue.** The check unit kept a read out of its window while
  another queue's window held a write to its address, until some write to that address was granted,
  whatever their ages. A younger write that had entered its window while the older read was still in
  its SRAM was therefore granted first, and the read returned its data. The read also stopped its whole
  queue while that write waited for a disabled port's read, or starved at the low level behind
  real-time streams. Now a read never waits for a write of another queue: it holds the writes to its
  address in other windows through a blocking tracker until its read-done.
* **Ready in reset.** ``req_ready`` was a register of the port domain and fell one port edge after the
  domain's internal reset, so the transfer on the edge at which the domain took its reset values was
  taken and lost; in a clk_arb reset the ports took a transfer on the first port edge at which the
  queues were already in reset. Ready is now gated by the port domain's internal reset, and the clk_arb
  reset is asserted only on a clk_low edge, with a clk_low register that lowers ready on every port.

The first form of the ordering change compared whole stamps in every window compare, so that every wait
inside the windows pointed at an older entry. It kept the 12-bit stamp of every window slot and 128
comparators, and synthesis went over the size limit:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells at synthesis (flow's report)
   * - commit 58e92e5 (before the change)
     - 110,161
   * - commit d6a79af (whole stamps in every window compare)
     - 125,611
   * - commit 9c838f0 (a read compares the top six stamp bits of writes only)
     - 112,245

The second form leaves the write compares as they were, lets a read hold every write of its stamp
epoch (64 cycles) or later, and keeps a holding read out of its window while an older entry of its own
queue to its address is in it, which is what keeps the chains of waits open (the plan, section Ordering
and the check unit).

The protocol models, brought to the first form's rules, found that it let a younger write pass an older
read while the stamp counter paused, since paused entries share a stamp and the first form ordered equal
stamps by window entry (pipeline model, about 1.1 million states). Brought to the second form's rules,
the models pass, and the pipeline model, switched to the RTL's timing of the own-queue wait, found a
deadlock (757,412 states): the read's compare still saw an own read granted in the previous cycle, and
the wait it set overrode that grant. Reading the RTL against the models' tracker rule showed a second
one: a hold sets one tracker in several writes and the first granted returned it. Commit 0f3a30b fixes
both. The models' figures and fault probes are in the plan.

Bench and mutants
=================

The testbench got one case per fault case: ``read_at_head_holds_write``, ``younger_read_passes_held_write``
and ``read_among_real_time_streams`` in run ``ordering``, and the reset runs now check ready at every
edge at which the logic behind a port is in reset. On the RTL of commit 38974d5 they fail::

    case read_at_head_holds_write: vid:1 presented at 452, not after the read-done of gpu:8 at 474
    case younger_read_passes_held_write: gpu:1 accepted at 41, presented at 1055, 1014 cycles, above 100
    case read_among_real_time_streams: cpu:1 accepted at 141, presented at 272, 131 cycles, above 60
    reset_port cycle 425: cpu req_ready high at the third port-clock edge since its reset pin fell
    reset_arb: 23 transfers taken in clk_arb reset over 8 resets

On the first form, run ``hazards`` failed on its equal-stamp rule (a write presented while a read with
the same stamp was in flight), which the second form restores. On commit c13c6f6 ``signoff run --only
bench,mutants`` gives 17 of 17 runs, 26 of 30 mutants caught and 20 of 20 in control logic. The draw
at commit 65e04c5 had left 25 of 30: the write bit of check port 0's compare copy for queues 12 to 15,
inverted in window 14 slot 2's read compare, was not reached until case ``low_port_read_then_write``
put a dma read in that slot. The four survivors are listed in the README. On commit 7803a2a (RTL of
0f3a30b) the same run gives 17 of 17, coverage 3 of 3 and mutants 2 of 2 items with the same survivors.

Two of those survivors were stuck-at-1 terms in the check unit's tracker bits: check port 0's take in the
bits set on channel 0's in-flight entry 13, and the take and mark of check port 0 in slot 2 of queue 11's
window. Each sets a free tracker on a read that no admitted check asked for, which keeps it busy until the
read leaves. Two new cases of run ``ordering`` make a write wait for a tracker behind such reads:
``tracker_free_beside_full_windows`` (every other window full of reads that wait while channel 0 is
stalled) and ``tracker_free_beside_full_inflight`` (channel 0's 32 in-flight entries taken, ten writes
that wait for an older read in a refill register). Before they went into the case list, each was run in
place of the first case on the mutant build of the draw: the unchanged netlist passes both, mutant 23
fails the first (gpu:2 presented 666 cycles after acceptance, against 40) and mutant 17 the second (671
cycles); the reference model passes both. ``signoff run --only bench,coverage,mutants -j 1`` at commit
3e06e2c: 17 of 17, 3 of 3, 28 of 30 mutants caught and 20 of 20 in control logic.

The other two cannot be caught by the two-state bench. Queue 15's idle term without its credits part is
equivalent in mode func: ``make formal`` proves with SymbiYosys (k-induction, depth 8, Yices) that
``mpa_queue`` counts no returned credit in a cycle in which its drain can end, given that the domain's
reset holds a changed value for one more clk_arb cycle outside a clk_arb reset, as a register of the port
clock (odd divider phases) or the low-rate clock (phase 3) does. It fails, as it must, with that
assumption taken out and on a queue whose drain keeps the count (``make formal-cases``). The pending
term of the clk_arb reset's assertion edge only acts when the divider phase is unknown, in a four-state
power-up. With that term set to 0 in a copy of the tree (``make synth FLOW_VARIANT=mut12 NUM_CORES=1``
in a worktree with its own build folder), the four-state reset check on the synthesized database
(``python3 scripts/netsim/reset_x.py .../mut12/1_synth.odb``) fails 20 of its 22 items: every port's
ready and credit, both cmd_valid outputs and both divider phase outputs are unknown from 37 ns to the
end. The same check on the unchanged RTL's synthesized database (variant base, commit 7803a2a) passes 22
of 22.

Layout
======

Two runs of the flow, both from an empty variant ``base`` on 8 threads (the first's global route on 12).
Setup figures are at the slow corner, from each repair's own log.

.. list-table::
   :header-rows: 1

   * - stage
     - RTL of commit 9c838f0
     - RTL of commit 0f3a30b (tree of 7803a2a)
   * - placement, repair after it
     - -67.4 ps before (387 endpoints), +4.1 ps after
     - -61.7 ps before (332 endpoints), +0.8 ps after
   * - global route
     - 0 overflow after 7 extra iterations; -103.0 ps before the repair (3,466 endpoints under its 70 ps margin), +37.0 ps after it (263 under the margin)
     - 0 overflow after 7 extra iterations; -124.7 ps before the repair (3,354 endpoints under its 70 ps margin), +39.1 ps after it (494 under the margin)
   * - hold sessions after global route
     - stopped in the first, when the models found two faults of the RTL
     - hold met in all three sessions: same-domain +14.3 ps (4,418 hold buffers), divided-clock +12.6 ps (1,186), mode shift +12.9 ps (1,650)

Own scripts on the placed database of the second run (3_place.odb of 7803a2a): divider phase 6 of 6,
reset-x 22 of 22 and scan shift 18 of 18 (``make divider-phase``, ``make reset-x``, ``make scan-shift``),
and the layout report's ``m7_supply_straps``: 0 of 80 supply wires on M7 within the bus wire and spacing
of a reserved track, SLVT 12.1% (``make layout-report``). The layout report's other M7 items need routed
nets and fail on a placed database.

On the database after the hold sessions, read one corner a session (``make stage-timing``): setup at the
slow corner and hold at the fast corner in mode func with no failing endpoint in any clock, and no slew
or capacitance miss. The clock report (``make clock-report``, estimated wires) passes 32 of 33 items and
fails clk_arb insertion at SS (365.7 ps against 350; skew 68.6 ps, crossings up to 76.6 ps), as c4 did at
the same stage (363.0 ps) before its routed and extracted figure of 330.7 ps::

    FAIL insertion/clk_arb/slow: max 365.7 ps, mean 317.6 ps, limit 350 ps on the max
    PASS skew/clk_arb/slow: 68.6 ps, limit 80 ps, 12169 sinks
    PASS crossing/clk_arb->clk_port/slow: 76.6 ps, limit 80 ps, 236 endpoints, 246 register pairs

The worst endpoints before the global route's repair were window candidate registers and queue refill
registers, the paths through the check's admission and the windows' eligibility that the change made
longer; the repair closed them without a new failing endpoint.

Detailed routing of the global route's database (``make route NUM_CORES=14``, restarted from the start
in the next session) reached 0 markers after iteration 5 in 1 h 20 min, peak 42.3 GB (``make route-record``)::

    iteration kind               markers
            0 optimization         47913
            1 optimization          7906
            2 optimization          5925
            3 optimization           175
            4 optimization             7
            5 optimization             0

c4 had needed 21 iterations and 4 h 38 min. ``make finish`` took 5 min 41 s. The ECO's own read of the routed
block (extracted parasitics) gave setup -25.5 ps at SS (TNS -0.395 ns), hold -78.2 ps and 104 slew misses.

One ECO round (``make eco-round ECO_VARIANT=eco NUM_CORES=14``, 1 h 13 min, peak 46.4 GB) repaired the
function session to setup +1.8 ps, hold +5.1 ps and no slew miss, moved 30 output buffers to their pins and
rerouted 487 nets. Its shift session read hold +10.6 ps (5 slew misses). Read again on global-route
parasitics the function session gave setup +13.4 ps, hold -5.9 ps and 38 slew misses. The ECO route had
1,920, 101, 51 and 0 markers after iterations 0 to 3 (51 min, peak 45.3 GB) in one attempt.

A whole ``signoff run signoff/mpa.toml --record -j 12 -D variant=eco -D synth_variant=base`` on it (47 min,
tree of commit dab1bf9) ended SIGNOFF FAIL. Lock, size, design, bench (17 of 17), coverage and mutants
passed. Routing, drc, lvs, ir (1.37% VDD, 1.61% VSS, an estimate on the typical-only macro view), power
(104.0 mW), placement, grid, macros, structure, equiv, rtl, gatesim, crossings, corners, parasitics, sdc,
constrained and exceptions passed every item and failed only on their pending rows, which had been written
before the block was routed. What stayed open::

    fail setup/func/SS: -0.018122 ns, u_check.entered[15] to g_queue[6].u_queue.read_pointer_q[4]; 16 of 27260 endpoints miss, by 0.1184 ns in all
    fail slew/func/SS: 32 pins over; worst output1615/A 0.5261 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst output1615/A 0.357 ns (at most 0.32)
    fail clocks slew/func/TT: 72.528 ps (at most 60), g_queue[15].u_queue.read_pointer_q[2]/CLK; 9 of 13018 pins over

Hold was met everywhere (+3.4 ps), and the grant rate stayed at 97.98%. The own scripts on the ECO's
database (``make own-checks FLOW_VARIANT=eco``) passed: clock report (clk_arb skew 60.4 ps and insertion
327.6 ps at SS, clk_port 35.7 / 352.5 ps, clk_low 19.8 / 303.2 ps, crossings up to 67.6 ps), layout report
(SLVT 14.3%, no signal wire on the reserved M7 tracks, ``m7_supply_straps`` 0 of 80), scan shift 18 of 18,
reset-x 22 of 22 and divider phase 6 of 6. runs/route.png is this block. The RTL changed again before a
second ECO round (the check's waits, design review row 40), so this layout is not carried further.

runs/place.png is the placed block after the global route (``scripts/layout_picture.py`` on its DEF):
the queue macros in two rows with their keep-outs, as in the earlier passes.

Not run on this RTL: a second ECO round and the hand-off views.
