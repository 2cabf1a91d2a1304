# Daegura-MPA

Daegura-MPA is the multi-port memory-request arbiter of the application processor. Eight request ports (six fast ports on a 425 MHz divided clock, two low-rate ports on 212.5 MHz) feed sixteen two-clock SRAM queues, one per port and traffic class. Lookahead windows tag the oldest entries of each queue as row hits, conflicts or misses, and two channel arbiters grant one command per 850 MHz cycle each to two LPDDR5X channel back-ends, with real-time classes, aging, deficit-weighted round robin and open-page promotion. The block is built flat on ASAP7 from SystemVerilog with the installed OpenROAD flow scripts.

![routed block](runs/route.png)

The routed closure pass c4: queue macros in two rows, channel pins on the south edge, fast ports on the north edge, low-rate ports, registers and scan on the west edge. The flow's own picture from `make finish`, scaled down.

## Status

The block is not signed off, and no release has been made. Figures below are from the routed closure pass c4 (RTL of commit 58e92e5, flow of commit 0550fd1, `make route NUM_CORES=14`, 0 router markers after 4 h 38 min, peak 42.3 GB) and its timing ECO (variant eco, flow of commit 3dc63bc, 14 threads, 5 h 11 min), judged by `signoff run signoff/mpa.toml -D variant=VARIANT --only GROUP` at commit a066b0e (c4) and 8879a8f (eco) for checks and constraints (runs/closure_pass.rst). No whole `signoff run --record` has been made on either.

- Closed on c4: routing (0 violations, opens, shorts), drc, lvs, ir (1.82% worst, estimate on the typical-only macro view), power (105.5 mW), placement, grid, macros, size, structure, equiv, rtl, gatesim, crossings, corners, parasitics; on the ECO's block again: lvs, placement, grid, macros, power, size, structure, equiv, crossings, rtl, corners, parasitics; the hand-off's files, ports and M7 checks. Own scripts on the ECO's block: clock report (clk_arb skew 44.9 ps, insertion 331.0 ps at SS), layout report (SLVT 13.5%, nothing on the 1,124 reserved M7 tracks), scan shift 18 of 18, reset-x 22 of 22, divider phase 6 of 6. Closed at commit 58e92e5: bench, coverage, mutants, the lock.
- Open (`signoff/pending`): after the ECO, setup in mode func -63.6 ps at SS (c4: -9.1) and 75 slew misses at SS with capacitance misses, on weak buffers (HB1xp67) that the ECO inserted because its sessions did not set the flow's dont-use list (fixed in the flow since, for a second ECO round); hold in mode shift -1.4 ps at FF (c4: -58.4 ps at SS); the hand-off views (ECO's block: 17 of 18 Liberty items, scan_out[0] 11.3 ps outside); the grant rate (97.98%, design review row 19).
- Release 1.0 is not made: it needs the block signed off first, and its clean run (flow to GDS about 7 h, ECO about 5 h, sign-off run) is longer than one session, so it would run across sessions on one build folder.

The RTL was frozen at commit 4e8f625 and changed once since, at commit 58e92e5, where a global-route timing report showed one check-port register feeding the window compares of all sixteen queues (design review row 33). The outline fixed at RTL freeze stands in `flow/config.mk`: a core of 211.464 x 158.490 um at (2.16, 2.16) in a die of 215.784 x 162.810 um. Earlier passes and their figures are in runs/.

| target | specification | measured | source |
|---|---|---|---|
| idle latency, request to command | 12 cycles at most | 7 fast, 9 low-rate | `signoff --only bench`, run `idle_latency`, commit 58e92e5 |
| grant rate per channel | 100% | 97.98% (open) | `signoff --only bench`, run `workload`, commit 58e92e5 |
| bench runs | all pass | 17 of 17 items | `signoff --only bench`, commit 58e92e5 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, commit 58e92e5 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff --only coverage`, commit 58e92e5 |
| cells at synthesis | 1.5 x 80,000 at most | 110,140 | `signoff --only size`, commit 58e92e5 (110,161 in the synthesis report) |
| placed clk_arb WNS at SS, ideal clocks | -0.0588 ns (5% of the period) or better | met, no failing endpoint after the repair | `make place`, variant `base`, commit a80be8e |
| setup at SS and hold at FF, propagated clocks | no negative slack | ECO on c4: setup -63.6 ps at SS in mode func (open), met at TT and FF; hold in mode func met at every corner (FF +6.9 ps); mode shift -1.4 ps at FF (open), met at SS and TT. c4 before the ECO: setup -9.1 ps, mode shift hold -58.4 ps at SS | worst slacks of the reports of `signoff --only timing`, variant `eco` at commit 8879a8f and `c4` at commit a066b0e |
| skew in each domain | 80 ps at most | routed c4, extracted, at SS: clk_arb 44.9, clk_port 38.2, clk_low 43.6, hclk 29.7 ps | `make clock-report` on c4's final database, commit a066b0e |
| skew per crossing | 80 ps at most | routed c4 at SS: clk_arb to clk_port 67.2, clk_port to clk_arb 55.6, clk_arb to clk_low 39.9, clk_low to clk_arb 10.9 ps | as above |
| insertion delay | clk_arb 350 ps, divided clocks 420 ps | routed c4 at SS: clk_arb 331.1, clk_port 360.5, clk_low 345.8 ps | as above |
| static IR drop per rail | 2% at most | routed c4: 1.82% VDD, 1.75% VSS (12.8 mV), estimate on the typical-only SRAM view | `signoff --only layout` on c4, commit a066b0e |
| routed block, whole `signoff run` | SIGNOFF PASS | not made on c4 or its ECO; by groups: slack and electrical fail on both, all else that ran passes (open); the last whole run (earlier flow, commit c3eb3a0) ended SIGNOFF FAIL | `signoff --only GROUP` on c4 (commit a066b0e) and eco (commit 8879a8f); runs/signoff.csv |
| SLVT share, M7 reservation, divider phase, four-state reset, scan shift | see `signoff/mpa.limits.toml` | passed on the routed c4: SLVT 13.6%, no signal wire on the reserved M7 tracks, divider phase 6 of 6, reset-x 22 of 22, scan shift 18 of 18 | `make own-checks FLOW_VARIANT=c4`, commit a066b0e |

Figures marked open are listed in `signoff/pending`. Timing figures rest on the typical-only view of the queue macros, with a 10% derate, so they are estimates. The mutants draw leaves one survivor, queue 15's idle term in `mpa_queue`, whose credits part can only differ in the first cycle of a drain, while the low-rate domain is still in reset; no check at the ports can see it.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification of the inside: units, queues, windows and loops, ordering protocol, arbiter, pipeline, clocks, resets, floorplan and size |
| doc/interface.rst | everything seen at the ports and registers, precise enough to verify from |
| doc/design_review.rst | the review table: failing cases, severity, fix and the test that covers each |
| doc/integration.rst | integration notes for the chip team: ports and budgets, clocks and phases, resets, placement and the reserved M7 tracks, power, scan, timing views and what each open item means for the SoC |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of a `chip` machine: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Python 3 with pytest, and rumur for the protocol models (`make -C model murphi`, outside CI).

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the reference model's case tests, `signoff run signoff/mpa.toml --only lock,design,bench,coverage,mutants`, the bad inputs of the netlist simulations, the route-record reader and the ECO route's reader of pin-access stops on good and bad router logs, the run-time Liberty copies of mode shift (the clock gates' clock arcs without their condition) on a good and a bad case file, the flow through global placement in its own variant with the checks that fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, the placed-design check of the floorplan and scan targets (and its bad input, which must fail), and `signoff run --early` on the placed database in both modes. It took 22 minutes on this machine for commit 396da65 from a clean clone with an empty home, with a detailed route running beside it, most of it synthesis and placement.

Other targets: `make place`, `make cts`, `make grt`, `make route` and `make finish` (the main flow variant by stage, each restarting from the last current database; `make place` includes the timing repair after placement, `make grt` the setup repair to a margin at global routing and the hold repair in three sessions after it (same-domain paths, divided-clock paths, mode shift), and `make route` runs detailed routing to the end of the router's schedule at the thread count given by `NUM_CORES`), `make route-record` (markers, time and memory of each detailed-route iteration and the marker types by layer, from the router's log; exit 2 while the route runs), `make route-resume` (detailed routing resumed from a routed database), `make eco` (the timing ECO on the routed block, in variant `eco`: repair in mode func, hold repair in mode shift with the endpoints that have less than 60 ps of func setup slack left out, then mode func read again, then the detailed route, run again up to three times where the router stops on a pin without an access point (DRT-1231), with the wires of that pin's net removed; `ECO_FROM` and `ECO_VARIANT` start a second round from the first round's routed database, `ECO_OUTPUT_BUFFERS_AT_PINS` (1 unless set to 0) moves output port buffers more than 10 um from their pins to them, and `ECO_SLEW_MARGIN` (10% unless set) is the slew margin of its repair_design; the resumed detailed route runs the router's whole schedule, so its first iterations take about as long as those of the flow's own route), `make place-report` (placed timing per clock), `make stage-timing` (a stage's database, `REPORT_STAGE`, read at one corner alone, `TIMING_CORNER` slow for setup or fast for hold; `STAGE_MODE=shift` reads mode shift's constraints, with `STAGE_CHECK` setup or hold), `make signoff` (the block to GDS, the ECO, then `signoff run signoff/mpa.toml` in full on the ECO's database and the project's own scripts on it; `SIGNOFF_RECORD=1` adds `--record`), `make clock-report`, `make layout-report`, `make scan-shift`, `make reset-x` and `make divider-phase` (the own scripts, each on a database given by `DB=` or `NETSIM_DESIGN=`, with `-cases` targets for their bad inputs), `make handoff` (GDS, a LEF abstract with the reserved M7 tracks open, Liberty per mode and corner in sessions of their own, netlist, DEF, SPEF per corner and both SDCs in build/handoff, from `HANDOFF_STAGE`, then `make handoff-check`; `make handoff-cases` runs its bad views), `make hold-buffer-report` (the endpoints that the hold buffers serve, by pin kind and clocks), `make drop-estimate` (OpenROAD's own drop of a placed block, to compare grids), `make model` (the Murphi models), `make -C model depth-table` (grant rate against window depth), `make -C model check-ports` (grant rate of the bench's workload against the number of check ports and their choice).

The own scripts cover what `signoff` does not measure: skew per domain and per crossing and insertion delay at three corners (`scripts/clock_report.tcl`), the SLVT share, utilization and the M7 reservation against the routed wires (`scripts/layout_report.tcl`), and the scan shift through every chain, the four-state reset check and the divider phase after each reset in netlist simulation (`scripts/netsim/`).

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
