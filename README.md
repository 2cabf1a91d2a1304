# Daegura-MPA

Daegura-MPA is the multi-port memory-request arbiter of the application processor. Eight request ports (six fast ports on a 425 MHz divided clock, two low-rate ports on 212.5 MHz) feed sixteen two-clock SRAM queues, one per port and traffic class. Lookahead windows tag the oldest entries of each queue as row hits, conflicts or misses, and two channel arbiters grant one command per 850 MHz cycle each to two LPDDR5X channel back-ends, with real-time classes, aging, deficit-weighted round robin and open-page promotion. The block is built flat on ASAP7 from SystemVerilog with the installed OpenROAD flow scripts.

![routed block](runs/route_arrival.png)

The final RTL (commit 592a141) after detailed route and `make finish`, before any ECO round, in the earlier run whose block is lost (runs/expired_pair_order.rst): queue macros in two rows, channel pins on the south edge, fast ports on the north edge, low-rate ports, registers and scan on the west edge; the crosses are the router's 8 markers. The flow's own picture, scaled down (`convert -resize 700x -colors 256`). runs/route.png is the earlier ordering RTL (commit 7803a2a) after one ECO round.

## Status

The block is not signed off, and no release has been made.

**RTL.** The RTL is that of commit 592a141. Requests are ordered by arrival. A write follows the older reads of other queues to its address that are in a window, and every read of its address in flight until that read's read-done, whichever of the two arrived first, which the interface allows (section Ordering). A read holds the younger writes of other queues to its address through a blocking tracker until its read-done, and where no tracker is free the writes concerned are left unsettled and checked again, so nothing waits at the check. Order of arrival comes from 16-bit arrival stamps; a stamp expires after 16,385 to 24,576 cycles, and an expired request counts as older than every fresh one. `req_ready` is 0 at every port edge at which the logic behind the port is in reset.

Two requests of different queues that have both waited past stamp expiry are tied, the read first unless it is behind an older request of its own queue to the same address (interface, section Ordering). That tie is an open, serious fault (design review row 44): a younger write can pass an older read when both waited 25,000 cycles, and a younger read of a disabled port can hold an older write until the port is enabled. The two cases of `make order-misses` show it and fail on this RTL (listed misses, outside CI). It is not mended because the mend does not fit the specification's size limit: the order of two such requests has to come from registers that say, for each of the 64 window slots and each of the 15 other queues, where that queue's unchecked entries stand against the slot. The per-slot part of the smallest exact scheme found, synthesized as a prototype with the flow's synthesis settings, is 38,325 cells, and the stamp logic it would replace is 10,167, so it adds 28,158 cells against the 23,832 that the limit of 141,000 leaves, before its other parts (runs/ordering_state_size.rst).

The reference model passes its 96 tests and fails the two cases of `make order-misses`, which its tests list as strict expected failures. The protocol models pass (989,686 and 307,726 states); they take the tie of two expired requests as the interface states it (the plan, section Ordering and the check unit).

**Layout.** No layout of this RTL has been through an ECO round and a whole sign-off run, and on this machine the flow cannot take it there within one working session: synthesis to global route took 3 h 22 min, and the detailed route's first iteration 1 h 13 min on 14 threads, more than twice its time in the earlier runs, which puts the whole route at 5 h to 5 h 40 min and an ECO round at 2 h 40 min to 3 h (projections from that iteration), while the build folder has not been kept from one session to the next. The RTL was laid out from synthesis three times. The first run (runs/expired_pair_order.rst) routed it with the detailed route capped at iteration 5 and read setup -346.0 ps at SS on 2,598 endpoints before any ECO round; that block is lost with the build folder of the machine that made it. The second (tree of commit 69dc73b, runs/final_rtl_global_route.rst) stopped at global route. The third (variant `base`, tree of commit 0b78ad1, 8 threads, runs/final_rtl_route_time.rst) has starting utilization 58.3% in the outline fixed at RTL freeze, placed WNS +65 ps after the repair, no overflow at global route, and after the hold sessions setup at the slow corner -175.5 ps on 1,891 endpoints read alone, with hold met at the fast corner but for one clk_low endpoint at -15.0 ps; its detailed route was stopped after the first iteration (72,941 markers). On its global-routed database the own scripts pass scan shift (18 of 18), the four-state reset check (22 of 22) and the divider phase (6 of 6), and the clock report passes 27 of 33 items, failing clk_arb and clk_port insertion at SS (370.7 and 426.9 ps against 350 and 420), the clk_arb to clk_port crossing (110.3 ps at SS, 90.7 at TT, 80.5 at FF against 80, into the queue macros' write clocks) and the clk_port to clk_arb crossing at SS (86.0 ps). Sign-off items run alone on that database (`signoff run --only`, not a sign-off run of a layout) pass every item of structure, crossings, placement, macros, equiv, rtl and gatesim. The worst paths cross most of the core: from a window's candidate through channel 0's grant choice, from the check ports' compared copies into the windows' tracker and recheck bits, and from the registered bank event through every window's row tags into the top's hit register. Their long nets are routed close to their span, so they are long because the logic is spread over the core with the queue macros, not because of detours (runs/final_rtl_global_route.rst). No ECO round or whole `signoff run` has run on any layout of this RTL, and the own scripts have not run on a routed block of it, so its layout and timing items stay open in `signoff/pending`; the ECO rounds were planned for misses of 60 to 70 ps.

The last layout taken through an ECO round and a whole sign-off run is of the RTL of commit 7803a2a, which the final RTL supersedes: routed with 0 router markers and one ECO round, `signoff run --record` ended SIGNOFF FAIL on setup at SS (-18.1 ps on 16 endpoints), 32 slew pins at SS and 9 clock pins over the slew limit at TT, with every other item passing and hold met (runs/ordering_and_reset_change.rst; runs/signoff.csv; runs/route.png).

**Open**, each with its row in `signoff/pending` where a sign-off item judges it:

- the order of two requests that have both waited past stamp expiry (design review row 44), above;
- layout and timing of the final RTL: no routed block, ECO round or whole sign-off run; on this machine the flow from synthesis through the detailed route takes longer than one working session;
- starting utilization 58.3% against the target of 52% (`check_placed.utilization`): the ordering changes since RTL freeze made the design 16,648 cells larger at synthesis (110,161 to 126,809), and the outline fixed at RTL freeze (core 211.464 x 158.490 um at (2.16, 2.16), die 215.784 x 162.810 um, in `flow/config.mk`) stays;
- the grant rate, 97.98% against 100% (design review row 19);
- release 1.0, which needs the block signed off first.

| target | specification | measured | source |
|---|---|---|---|
| idle latency, request to command | 12 cycles at most | 9 (the run's figure, the worst port) | `signoff --only bench`, run `idle_latency`, commit 77d0f7f |
| grant rate per channel | 100% | 97.98% (open). The two check ports and head-of-line loss in the windows miss the target (integration notes, Grant rate) | `signoff --only bench`, run `workload`, commit 77d0f7f |
| bench runs | all pass | 17 of 17 items | `signoff --only bench`, commit 77d0f7f |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, commit 77d0f7f |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff --only coverage`, commit 77d0f7f |
| cells at synthesis | 1.5 x 94,000 at most | 117,168 cells without buffers and ties (the size item's count), 126,809 in the synthesis report | `signoff --only size`, synthesis of the RTL of commit 592a141, tree of 0b78ad1, variant `base` |
| placed clk_arb WNS at SS, ideal clocks | -0.0588 ns (5% of the period) or better | met: +65 ps after the repair (-126.9 ps before it) | `make place`, variant `base`, tree of 0b78ad1, the repair's own log |
| setup at SS and hold at FF, propagated clocks | no negative slack | final RTL at global route, not routed: setup -175.5 ps at SS on 1,891 endpoints, hold -15.0 ps at FF on one clk_low endpoint (open). Its earlier routed block, before any ECO round (lost): setup -346.0 ps at SS on 2,598 endpoints and -46.7 ps at TT, hold -12.2 ps at FF. RTL of commit 7803a2a after one ECO round: setup -18.1 ps at SS on 16 endpoints, hold met (+3.4 ps) | final RTL: `make stage-timing` on variant base's global route, tree of 0b78ad1 (runs/final_rtl_route_time.rst); earlier routed block: `signoff run --only slack`, tree of df0481d (runs/expired_pair_order.rst); 7803a2a: whole `signoff run --record -D variant=eco`, tree of dab1bf9 |
| skew in each domain | 80 ps at most | final RTL at global route, estimated clock wires, at SS: clk_arb 64.9, clk_port 60.3, clk_low 27.4, hclk 12.3 ps. Its earlier routed block before any ECO round (lost), at SS: clk_arb 61.6, clk_port 57.3, clk_low 26.9, hclk 12.6 ps. RTL of commit 7803a2a, routed eco at SS: clk_arb 60.4, clk_port 35.7, clk_low 19.8 ps | final RTL: `make clock-report` on variant base's global route, tree of 0b78ad1, and on the earlier final database, tree of df0481d; 7803a2a: `make own-checks FLOW_VARIANT=eco`, tree of dab1bf9 |
| skew per crossing | 80 ps at most | final RTL at global route, at SS: clk_arb to clk_port 110.3 ps (open, 90.7 at TT, 80.5 at FF), clk_port to clk_arb 86.0 ps (open). Its earlier routed block before any ECO round (lost), at SS: clk_arb to clk_port 103.3 ps (open, 84.4 at TT), clk_port to clk_arb 77.6, clk_arb to clk_low 38.5, clk_low to clk_arb 29.8 ps. RTL of commit 7803a2a, routed eco at SS: up to 67.6 ps | as above |
| insertion delay | clk_arb 350 ps, divided clocks 420 ps | final RTL at global route, at SS: clk_arb 370.7 ps (open), clk_port 426.9 ps (open), clk_low 363.0 ps. Its earlier routed block before any ECO round (lost), at SS: clk_arb 344.5, clk_port 394.1, clk_low 330.6 ps. RTL of commit 7803a2a, routed eco at SS: clk_arb 327.6, clk_port 352.5, clk_low 303.2 ps | as above |
| static IR drop per rail | 2% at most | RTL of commit 7803a2a, routed eco: 1.37% VDD, 1.61% VSS, an estimate on the typical-only SRAM view; not run on the final RTL | whole `signoff run --record -D variant=eco`, tree of dab1bf9 |
| routed block, whole `signoff run` | SIGNOFF PASS | final RTL: not run (open). RTL of commit 7803a2a after one ECO round: SIGNOFF FAIL on slack (setup -18.1 ps at SS), electrical (32 slew pins at SS) and clocks (9 pins over 60 ps slew at TT); every other item passed, power 104.0 mW | whole `signoff run --record -D variant=eco`, tree of dab1bf9; runs/signoff.csv |
| SLVT share, M7 reservation, divider phase, four-state reset, scan shift | see `signoff/mpa.limits.toml` | final RTL, earlier routed block before any ECO round (lost): SLVT 9.9%, no signal wire on the reserved M7 tracks, `m7_supply_straps` 0 of 80; on its global-routed database (tree of 0b78ad1): divider phase 6 of 6, reset-x 22 of 22, scan shift 18 of 18. RTL of commit 7803a2a, routed, after its ECO round: SLVT 14.3%, no signal wire on the reserved M7 tracks, `m7_supply_straps` 0 of 80, divider phase 6 of 6, reset-x 22 of 22, scan shift 18 of 18 | final RTL: `make layout-report` on the earlier final database, tree of df0481d, and `make divider-phase`, `make reset-x`, `make scan-shift` on variant base's global route, tree of 0b78ad1; 7803a2a: `make own-checks FLOW_VARIANT=eco`, tree of dab1bf9 |

Figures marked open are listed in `signoff/pending`, but for those of the own clock report (skew, crossings, insertion), which `signoff` does not judge and which stay open where the table says so. Timing figures rest on the typical-only view of the queue macros, with a 10% derate, so they are estimates. The mutants draw of commit 77d0f7f (the RTL of commit 592a141) leaves two survivors of 30 and two of 20 in control. Queue 15's idle term in `mpa_queue` loses its credits part: `make formal` proves that the queue counts no returned credit in any cycle in which its drain can end, given that the domain's reset is a register of the port or low-rate clock (at most one edge every second clk_arb edge outside a clk_arb reset), so in mode func the term is equivalent there; the proof fails on its two bad inputs (`make formal-cases`). The four-edge assertion of a pending clk_arb reset loses its pending term: it only acts in a four-state power-up, and the four-state reset check (`make reset-x`) fails on a synthesized netlist of the RTL with that one change (2 of 22 items, every port output unknown from 37 ns on) and passes on the unchanged synthesized netlist (22 of 22), runs/ordering_and_reset_change.rst. In control, the window's behind flag kept from its previous entry and the recheck rotation pointer moved every cycle survive. The bench's own in-window order check looks only at reads whose queue was empty, so a read held behind older entries of its own queue is judged there only by the cases' read-done expectations. The bench never drives other values on the bank event inputs while their valid bits are 0, so the block's use of them without the valid bit is judged by one case only, `bank_waits_for_its_own_activate` (last in run `ordering`; runs/bank_wait_case.rst).

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification of the inside: units, queues, windows and loops, ordering protocol, arbiter, pipeline, clocks, resets, floorplan and size |
| doc/interface.rst | everything seen at the ports and registers, precise enough to verify from |
| doc/design_review.rst | the review table: failing cases, severity, fix and the test that covers each |
| doc/integration.rst | integration notes for the chip team: ports and budgets, clocks and phases, resets, placement and the reserved M7 tracks, power, scan, timing views and what each open item means for the SoC |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of a `chip` machine: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, SymbiYosys (`sby`) with Yices for the proofs in tests/formal, Verilator, Python 3 with pytest, and rumur for the protocol models (`make -C model murphi`, outside CI).

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the reference model's case tests, `signoff run signoff/mpa.toml --only lock,design,bench,coverage,mutants`, the proof of the queue drain and its two bad inputs, the bad inputs of the netlist simulations, the route-record reader and the ECO route's reader of pin-access stops on good and bad router logs, the run-time Liberty copies of mode shift (the clock gates' clock arcs without their condition) on a good and a bad case file, the flow through global placement in its own variant with the checks that fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, the placed-design check of the floorplan and scan targets (and its bad input, which must fail), and `signoff run --early` on the placed database in both modes. It took 30 minutes on this machine for commit 0b78ad1 from a clean clone with an empty home (`NUM_CORES=6`, with the flow's synthesis, placement and clock tree on 8 threads beside it), most of it synthesis, placement and the mutants; the later commits change only documents, run records and `signoff/pending`.

Other targets: `make place`, `make cts`, `make grt`, `make route` and `make finish` (the main flow variant by stage, each restarting from the last current database; `make place` includes the timing repair after placement, so on an empty build folder it runs before `make cts` and `make grt`, which call the flow's own targets and would otherwise take the placement without that repair, `make grt` the setup repair to a margin at global routing and the hold repair in three sessions after it (same-domain paths, divided-clock paths, mode shift), and `make route` runs detailed routing to the end of the router's schedule at the thread count given by `NUM_CORES`), `make route-record` (markers, time and memory of each detailed-route iteration and the marker types by layer, from the router's log; exit 2 while the route runs), `make route-resume` (detailed routing resumed from a routed database), `make eco` (the timing ECO on the routed block, in variant `eco`: repair in mode func on the block's extracted parasitics, with the drivers of slew misses that repair_design leaves sized up, hold repair in mode shift on the same parasitics with the endpoints that have less than 60 ps of func setup slack left out, then mode func read again on global-route parasitics, then the detailed route, run again up to three times where the router stops on a pin without an access point (DRT-1231), with the wires of that pin's net removed; `ECO_FROM` and `ECO_VARIANT` start a second round from the first round's routed database, `ECO_OUTPUT_BUFFERS_AT_PINS` (1 unless set to 0) moves output port buffers more than 10 um from their pins to them, and `ECO_SLEW_MARGIN` (10% unless set) is the slew margin of its repair_design; the resumed detailed route runs the router's whole schedule, so its first iterations take about as long as those of the flow's own route), `make place-report` (placed timing per clock), `make stage-timing` (a stage's database, `REPORT_STAGE`, read at one corner alone, `TIMING_CORNER` slow for setup or fast for hold; `STAGE_MODE=shift` reads mode shift's constraints, with `STAGE_CHECK` setup or hold), `make signoff` (the block to GDS, two ECO rounds, eco from the flow's final database and eco2 from eco's, each kept when its final database and its stamp of inputs are current, then `signoff run signoff/mpa.toml` in full on eco2's database and the project's own scripts on it; `SIGNOFF_RECORD=1` adds `--record`), `make clock-report`, `make layout-report`, `make scan-shift`, `make reset-x` and `make divider-phase` (the own scripts, each on a database given by `DB=` or `NETSIM_DESIGN=`, with `-cases` targets for their bad inputs), `make handoff` (GDS, a LEF abstract with the reserved M7 tracks open, Liberty per mode and corner in sessions of their own, netlist, DEF, SPEF per corner and both SDCs in build/handoff, from `HANDOFF_STAGE`, then `make handoff-check`; `make handoff-cases` runs its bad views), `make hold-buffer-report` (the endpoints that the hold buffers serve, by pin kind and clocks), `make drop-estimate` (OpenROAD's own drop of a placed block, to compare grids), `make formal` and `make formal-cases` (the proof of the queue drain's credit count in tests/formal, and the same proof on its bad inputs), `make model` (the Murphi models), `make -C model depth-table` (grant rate against window depth), `make -C model head-of-line` (channel 0's grant rate under head-of-line loss in the windows for three channel orders of a queue's requests), `make -C model check-ports` (grant rate of the bench's workload against the number of check ports and their choice), `make order-misses` (the bench on the cases in tests/cases/order_misses, which judge two requests that have both waited past stamp expiry by their order of arrival and fail on this RTL, exit 1 while any fails).

The own scripts cover what `signoff` does not measure: skew per domain and per crossing and insertion delay at three corners (`scripts/clock_report.tcl`), the SLVT share, utilization, and the M7 reservation against the routed wires and the supply straps (`scripts/layout_report.tcl`, the straps in item `m7_supply_straps`), and the scan shift through every chain, the four-state reset check and the divider phase after each reset in netlist simulation (`scripts/netsim/`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `mpa.sv` is the top |
| sim/ | the behavioural model of the queue macro `fakeregfile_64x64`, whose kit model has other ports |
| tb/ | the self-checking testbench, twelve runs |
| tests/cases/ | directed ordering cases read by the testbench and the reference model, and bad inputs for the project's own checks |
| model/ | the Python reference model, its tests, and the Murphi models |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | the flow settings (`config.mk`) and the Tcl hooks by stage |
| scripts/ | the project's own checks, the hand-off view generators and their checks (`scripts/handoff/`), `content_times.py` (keeps the dates of unchanged sources for the flow's make) and two reports (hold buffers, drop estimate) |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the runs table and run records |
