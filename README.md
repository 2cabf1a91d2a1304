# Daegura-MPA

Daegura-MPA is the multi-port memory-request arbiter of the application processor. Eight request ports (six fast ports on a 425 MHz divided clock, two low-rate ports on 212.5 MHz) feed sixteen two-clock SRAM queues, one per port and traffic class. Lookahead windows tag the oldest entries of each queue as row hits, conflicts or misses, and two channel arbiters grant one command per 850 MHz cycle each to two LPDDR5X channel back-ends, with real-time classes, aging, deficit-weighted round robin and open-page promotion. The block is built flat on ASAP7 from SystemVerilog with the installed OpenROAD flow scripts.

![routed block](runs/route.png)

The routed block of the frozen RTL: queue macros in two rows, channel pins on the south edge, fast ports on the north edge, low-rate ports, registers and scan on the west edge. The flow's own picture from `make finish`, scaled down.

## Status

The block is not signed off. The closure pass (RTL of commit 58e92e5, variant `bal3`, flow of commit 1bdacaa) is now routed in detail to the end of the router's schedule: 0 markers after iteration 7, 4 h 46 min on 14 threads, peak 41.9 GB (`make route`, `make route-record`; runs/closure_pass.rst). `signoff run signoff/mpa.toml -D variant=bal3 --only GROUP` on its final database, each group in a folder of its own, at commit b02029a:

- Pass: routing, drc (0 judged markers), lvs (metal traced to pins), ir (1.79% worst drop), clocks (clock pin slew 57.7 ps at TT against 60), placement, macros, grid, power (105.4 mW), size, equiv, rtl, structure, gatesim, and the timing checks corners, parasitics, sdc, constrained, exceptions. Their pending rows are removed.
- Open (`signoff/pending`): setup -74.4 ps at SS in mode func on 787 endpoints; hold in mode shift from the scan_in ports (-71.4 ps at SS); 197 slew misses on the window clock gates' test enables (scan_mode); crossings at the last scan chain's end (scan_out[15] on hclk registers); the grant rate (97.98%, design review row 19); the hand-off row. No whole `signoff run --record` was made on it, and its routed database was lost with the machine that held the build folder before the ECO ran.
- Own scripts on the final database (`make own-checks FLOW_VARIANT=bal3`): clock report pass (clk_arb skew 43.9 ps and insertion 332.2 ps at SS on extracted parasitics), layout report, scan shift (18 of 18), reset-x (22 of 22) and divider phase (6 of 6) pass.
- In the flow since bal3, each at the cause that bal3's reports showed: setup repaired at global route to a 70 ps margin, the step to extracted parasitics measured on bal3, and kept in the same-domain hold session; a third hold session after global route in mode shift, with mode func's endpoints under 70 ps of setup slack left out; scan_mode buffered again after the tree, whose clock gate copies hang on it; the crossing entry for the scan outputs takes whichever register ends a chain (it passes the crossings check on the placed block, where the old entry fails). The pass with them (variant `c4`, flow of commit 0550fd1) reads at global route, one corner a session: setup +52.4 ps at SS with no failing endpoint, hold met in mode func at FF and in mode shift at SS and FF, no slew or capacitance miss with scan_mode free, and 32 of 33 clock items (clk_arb insertion 363.0 ps against 350, as bal3 before its routed 332.2 ps). It is not routed: a route takes about 4 h 46 min and must start a session (runs/closure_pass.rst).
- Closed earlier: the function checks on the RTL of commit 58e92e5 (bench 17 of 17 items, coverage, mutants 29 of 30 and 20 of 20 in control), the lock, and the size (110,140 synthesized cells against 120,000). No release has been made.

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
| setup at SS and hold at FF, propagated clocks | no negative slack | routed bal3: setup -74.4 ps at SS on 787 endpoints (open), hold in mode func met, mode shift -71.4 ps (open); global route of c4: setup +52.4 ps, hold met in both modes | `signoff --only timing`, variant `bal3`, commit b02029a; `make stage-timing`, variant `c4`, commit 0550fd1 |
| skew in each domain | 80 ps at most | routed bal3, extracted, at SS: clk_arb 43.9, clk_port 37.9, clk_low 46.0, hclk 30.8 ps; global route of c4: clk_arb 52.4 ps | `make clock-report` on bal3's final database (commit b02029a) and on c4's global route (commit 0550fd1) |
| skew per crossing | 80 ps at most | global route of c4 at SS: clk_arb to clk_port 71.9, clk_port to clk_arb 63.1, clk_arb to clk_low 48.3, clk_low to clk_arb 14.2 ps; routed bal3 within the limit | as above |
| insertion delay | clk_arb 350 ps, divided clocks 420 ps | routed bal3 at SS: clk_arb 332.2, clk_port 361.7, clk_low 349.2 ps; global route of c4: clk_arb 363.0 ps (over at that stage, as bal3's 364.1 before routing) | as above |
| static IR drop per rail | 2% at most | routed bal3: 1.79% worst (12.5 mV), estimate on the typical-only SRAM view | `signoff --only ir` on bal3, commit b02029a |
| routed block, whole `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, earlier flow (runs/signoff.csv, runs/signoff_and_eco.rst); the routed bal3 of the current RTL was run by groups only: slack, electrical and crossings failed, all else passed (open) | `signoff run --record` at commit c3eb3a0; `signoff --only GROUP` on bal3 at commit b02029a |
| SLVT share, M7 reservation, divider phase, four-state reset, scan shift | see `signoff/mpa.limits.toml` | passed on the routed bal3 (scan shift 18 of 18, reset-x 22 of 22, divider phase 6 of 6, layout report); SLVT 13.6% on c4's global route | `make own-checks FLOW_VARIANT=bal3`, commit b02029a; `make layout-report` on c4 |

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

Other targets: `make place`, `make cts`, `make grt`, `make route` and `make finish` (the main flow variant by stage, each restarting from the last current database; `make place` includes the timing repair after placement, `make grt` the setup repair to a margin at global routing and the hold repair in three sessions after it (same-domain paths, divided-clock paths, mode shift), and `make route` runs detailed routing to the end of the router's schedule at the thread count given by `NUM_CORES`), `make route-record` (markers, time and memory of each detailed-route iteration and the marker types by layer, from the router's log; exit 2 while the route runs), `make route-resume` (detailed routing resumed from a routed database), `make eco` (the timing ECO on the routed block, in variant `eco`: repair in mode func, hold repair in mode shift with the endpoints that have less than 60 ps of func setup slack left out, then mode func read again, then the detailed route, run again up to three times where the router stops on a pin without an access point (DRT-1231), with the wires of that pin's net removed; `ECO_FROM` and `ECO_VARIANT` start a second round from the first round's routed database, and `ECO_OUTPUT_BUFFERS_AT_PINS=1` moves output port buffers more than 10 um from their pins to them), `make place-report` (placed timing per clock), `make stage-timing` (a stage's database, `REPORT_STAGE`, read at one corner alone, `TIMING_CORNER` slow for setup or fast for hold; `STAGE_MODE=shift` reads mode shift's constraints, with `STAGE_CHECK` setup or hold), `make signoff` (the block to GDS, then `signoff run signoff/mpa.toml` in full and the project's own scripts on the final database), `make clock-report`, `make layout-report`, `make scan-shift`, `make reset-x` and `make divider-phase` (the own scripts, each on a database given by `DB=` or `NETSIM_DESIGN=`, with `-cases` targets for their bad inputs), `make handoff` (GDS, a LEF abstract with the reserved M7 tracks open, Liberty per mode and corner in sessions of their own, netlist, DEF, SPEF per corner and both SDCs in build/handoff, from `HANDOFF_STAGE`, then `make handoff-check`; `make handoff-cases` runs its bad views), `make hold-buffer-report` (the endpoints that the hold buffers serve, by pin kind and clocks), `make drop-estimate` (OpenROAD's own drop of a placed block, to compare grids), `make model` (the Murphi models), `make -C model depth-table` (grant rate against window depth), `make -C model check-ports` (grant rate of the bench's workload against the number of check ports and their choice).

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
