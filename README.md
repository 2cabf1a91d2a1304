# Daegura-MPA

Daegura-MPA is the multi-port memory-request arbiter of the application processor. Eight request ports (six fast ports on a 425 MHz divided clock, two low-rate ports on 212.5 MHz) feed sixteen two-clock SRAM queues, one per port and traffic class. Lookahead windows tag the oldest entries of each queue as row hits, conflicts or misses, and two channel arbiters grant one command per 850 MHz cycle each to two LPDDR5X channel back-ends, with real-time classes, aging, deficit-weighted round robin and open-page promotion. The block is built flat on ASAP7 from SystemVerilog with the installed OpenROAD flow scripts.

![placed block](runs/place.png)

Floorplan of the placed block: queue macros in blue, the keep-outs on their pin edges in orange, the core in grey. Drawn by `scripts/layout_picture.py` from the CI variant's global placement of commit d58116c.

## Status

The block has been through its first pass toward routing on the RTL of commit 0c3211b: clock tree, global routing with no overflow, and the first iteration of detailed routing, which left 45,164 markers, mostly on M2, and was stopped. There is no GDS and no full `signoff` run yet, and the block is not signed off. Setup is missed after global routing, the clock tree misses its skew and insertion targets, and hold at the write inputs of the queue macros needs a multicycle path that is not in the constraints yet. RTL freeze is not declared: the four-state reset check and the write-address crossing call for RTL changes first. Every open item stands in `signoff/pending` with its figure and reason, and runs/first_routed_pass.rst records the pass.

| target | specification | measured | source |
|---|---|---|---|
| idle latency, request to command | 12 cycles at most | 7 fast, 9 low-rate | `signoff --only bench`, run `idle_latency`, on the content of commit db80db8 |
| grant rate per channel | 100% | 97.98% (open) | `signoff --only bench`, run `workload`, on the content of commit db80db8 |
| bench runs | all pass | 12 of 12, 10.9 s | `signoff --only bench`, on the content of commit db80db8 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, on the content of commit db80db8 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff --only coverage`, on the content of commit db80db8 |
| placed clk_arb WNS at SS, ideal clocks | -0.0588 ns (5% of the period) or better | -0.0594 ns, 383 failing endpoints (0.6 ps short) | `make place-report`, main variant, RTL of commit 0c3211b; runs/runs.rst |
| starting utilization | 52% | 52.0%, core 213.19 x 159.84 um | floorplan step, main variant, RTL of commit 0c3211b |
| cells at synthesis | 1.5 x 68,000 logic cells at most | 111,374 with buffers (open risk) | `make synth`, RTL of commit 0c3211b, `WINDOW_DEPTH` = 4 |
| SLVT share | 28% at most | 9.4% after the clock tree | `make layout-report` on the tree database, runs/first_routed_pass.rst |
| skew in each domain | 80 ps at most | clk_arb 101.4, clk_port 55.4, clk_low 151.2, hclk 11.8 ps at SS (open) | `make clock-report` on the tree database, estimated wires |
| skew per crossing | 80 ps at most | clk_arb to clk_port 72.5, to clk_low 120.3 ps at SS (open) | `make clock-report` on the tree database, estimated wires |
| insertion delay | clk_arb 350 ps, divided clocks 420 ps | clk_arb 428.5, clk_port 444.4, clk_low 497.7 ps at SS (open) | `make clock-report` on the tree database, estimated wires |
| setup at SS, hold at FF, after global routing | no failing path | setup -243 ps, hold -107 ps without repair; -78 ps setup in the flow's view with repair still running (open) | one-corner sessions on the global-route database; flow variant grt2; runs/first_routed_pass.rst |
| scan shift through every chain | every chain | 16 of 16 chains, 12,452 registers | `make scan-shift` on the tree database of commit 0c3211b (no routed netlist yet) |
| four-state reset, divider phase after reset | no X, phase 0 | 19 of 22 outputs; divider 0 of 6 (open) | `make reset-x`, `make divider-phase` on the placed database of commit 0c3211b |
| routed timing, IR drop, DRC, LVS, the full `signoff` run | as the limits | not run yet | detailed routing did not finish; runs/first_routed_pass.rst |

Figures marked open are listed in `signoff/pending`. Timing figures rest on the typical-only view of the queue macros, with a 10% derate, so they are estimates.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification of the inside: units, queues, windows and loops, ordering protocol, arbiter, pipeline, clocks, resets, floorplan and size |
| doc/interface.rst | everything seen at the ports and registers, precise enough to verify from |
| doc/design_review.rst | the review table: failing cases, severity, fix and the test that covers each |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of a `chip` machine: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD and the OpenROAD flow scripts at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Python 3 with pytest, and rumur for the protocol models (`make -C model murphi`, outside CI).

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the reference model's case tests, `signoff run signoff/mpa.toml --only lock,design,bench,coverage,mutants`, the bad inputs of the netlist simulations, the flow through global placement in its own variant with the checks that fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, the placed-design check of the floorplan and scan targets (and its bad input, which must fail), and `signoff run --early` on the placed database in both modes. It takes about 25 minutes on this machine, most of it synthesis and placement.

Other targets: `make place`, `make cts`, `make grt`, `make route` and `make finish` (the main flow variant by stage, each restarting from the last current database), `make place-report` (placed timing per clock), `make signoff` (the block to GDS, then `signoff run signoff/mpa.toml` in full and the project's own scripts on the final database), `make clock-report`, `make layout-report`, `make scan-shift`, `make reset-x` and `make divider-phase` (the own scripts, each on a database given by `DB=` or `NETSIM_DESIGN=`, with `-cases` targets for their bad inputs), `make model` (the Murphi models), `make -C model depth-table` (grant rate against window depth).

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
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the runs table and run records |
