# Daegura-MPA

Daegura-MPA is the multi-port memory-request arbiter of the application processor. Eight request ports (six fast ports on a 425 MHz divided clock, two low-rate ports on 212.5 MHz) feed sixteen two-clock SRAM queues, one per port and traffic class. Lookahead windows tag the oldest entries of each queue as row hits, conflicts or misses, and two channel arbiters grant one command per 850 MHz cycle each to two LPDDR5X channel back-ends, with real-time classes, aging, deficit-weighted round robin and open-page promotion. The block is built flat on ASAP7 from SystemVerilog with the installed OpenROAD flow scripts.

![placed block](runs/place.png)

Floorplan of the placed block: queue macros in blue, the keep-outs on their pin edges in orange, the core in grey. Drawn by `scripts/layout_picture.py` from the CI variant's global placement of commit d58116c.

## Status

The block is at its trial netlist: full-size RTL, a passing testbench, constraints for both modes and the flow through placement. It is not signed off. Routing, the clock tree, GDS and the full `signoff` run come next, and every open item stands in `signoff/pending` with its reason.

| target | specification | measured | source |
|---|---|---|---|
| idle latency, request to command | 12 cycles at most | 7 fast, 9 low-rate | `signoff --only bench`, run `idle_latency`, make ci on a clean clone of commit f9d99c4 |
| grant rate per channel | 100% | 97.98% (open) | `signoff --only bench`, run `workload`, make ci on a clean clone of commit f9d99c4 |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, make ci on a clean clone of commit f9d99c4 |
| mutants caught | 85% of 30, 70% of 20 in control | 24 of 30 (open); the control draw passes | `signoff --only mutants`, make ci on a clean clone of commit f9d99c4 |
| placed clk_arb WNS at SS, ideal clocks | -0.059 ns or better at this stage | -0.065 ns, 628 failing endpoints (open) | `make place-report` in flow variant `rtlfix` (4 threads) on the RTL of commit f9d99c4; runs/runs.rst has every run |
| starting utilization | 52% | 52.0%, core 212.65 x 159.57 um | `scripts/check_placed.tcl`, make ci on a clean clone of commit f9d99c4 |
| cells at synthesis | 1.5 x 68,000 logic cells at most | 111,260 with buffers, close to the bar (open risk) | `make synth`, make ci on a clean clone of commit f9d99c4, `WINDOW_DEPTH` = 4 |
| SLVT share | 28% at most | 18.5% at synthesis | `make synth`, make ci on a clean clone of commit f9d99c4 |
| setup and hold in both modes, skew, insertion delay, IR drop, DRC, LVS | as the limits | not run yet | needs the routed block |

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

`.ci/run` installs what the checks use and calls it. It runs the reference model's case tests, `signoff run signoff/mpa.toml --only lock,design,bench,mutants`, the flow through global placement in its own variant with the checks that fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, the placed-design check of the floorplan and scan targets (and its bad input, which must fail), and `signoff run --early` on the placed database in both modes. It takes about an hour on this machine, most of it synthesis and placement.

Other targets: `make place` and `make place-report` (the main flow variant through detailed placement, with placed timing per clock), `make model` (the Murphi models), `make -C model depth-table` (grant rate against window depth).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `mpa.sv` is the top |
| sim/ | the behavioural model of the queue macro `fakeregfile_64x64`, whose kit model has other ports |
| tb/ | the self-checking testbench, twelve runs |
| tests/cases/ | directed ordering cases read by the testbench and the reference model, and bad inputs for the placed-design check |
| model/ | the Python reference model, its tests, and the Murphi models |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | the flow settings (`config.mk`) and the Tcl hooks by stage |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the runs table and run records |
