# Netlist simulations

These three simulations run the placed or routed netlist in Icarus, with every register starting at X, and look at what sign-off does not: the scan chains in shift, the top's control outputs coming out of reset, and the divider phase after each reset. Each takes a database (.odb), from which OpenROAD writes the netlist without its tap, filler and decap cells, or a netlist (.v) that is already written.

| script | make target | what it checks | items |
|---|---|---|---|
| `scan_shift.py` | `scan-shift` | every chain shifts a random pattern and a 0011 flush from `scan_in[i]` to `scan_out[i]` | one per chain, and the share of scan registers in chains |
| `reset_x.py` | `reset-x` | no control output is X or Z once the four resets have acted | one per control output |
| `divider_phase.py` | `divider-phase` | the divider phase and both divided clocks follow the reset edges of the interface specification | power-up, each reset alone, and the traffic that makes it mid-operation |

Every item prints a PASS or FAIL line, and the last line is `NETSIM ... PASS` or `NETSIM ... FAIL` (exit status 1). A step that cannot run fails the check: a missing tool or file, any message from the compiler, a line from the bench that is not a result, a bench that stops early, or a time-out.

## Scan shift

The chains are traced in the netlist first. From `scan_in[i]` the trace follows buffers and inverters to exactly one scan input or lockup latch, and from each register's QN to the next, until it reaches `scan_out[i]`. A chain breaks if a net leads nowhere, to two places, to another chain's port or to a falling-edge register. Lockup latches are transparent while their clock is low, so they add no stage. The length is the number of registers, and the chain inverts when registers and inverters together are odd, because SDFHx1 has only QN.

The bench then holds `scan_mode` and `scan_en` at 1 and toggles `scan_clk` at 100 MHz. It shifts a random pattern 64 bits longer than the longest chain, then a 0011 flush as long as the longest chain plus 16. Inputs change 5 ns before each rising edge and `scan_out` is read 1 ns before it. Each bit is compared with the bit shifted in `length` cycles earlier, from the first cycle at which it can have arrived, and an X or Z fails the chain as a wrong bit does. Where a chain fails, the same comparison at its last register's QN tells the chain apart from what lies between that register and the port.

Three simulations run at once, each shifting about a third of the chains while the others hold `scan_in` at 0, which takes about four minutes at 115,000 cells.

## Reset from X

All four resets fall together at time 0 with `clk_arb` and `hclk` running and every input idle (`ahb_hready` and `cmd_ready` at 1, the rest at 0). They rise together after 64 `clk_arb` cycles. From the 32nd `clk_arb` edge, by which every domain has taken its reset values, until 256 cycles after the release, each control output must read 0 or 1 at every change:

* `req_ready` and `credit` of the six fast and two low-rate ports
* `ahb_hreadyout` and `ahb_hresp`
* `ch0_cmd_valid` and `ch1_cmd_valid`
* `div_port_phase` and `div_low_phase`

The data outputs (`ahb_hrdata`, `ch0_cmd_data`, `ch1_cmd_data`, `scan_out`) are reported and not judged.

## Divider phase

The bench powers up with all resets low, releases them after 40 cycles, starts writes on `fast_cpu` and `low_saf`, and then applies `arb_rst_n`, `port_rst_n`, `low_rst_n` and `hresetn` one at a time, each falling and rising away from the clock edges. At every `clk_arb` edge it compares `div_low_phase`, `div_port_phase` and the outputs of the clock gates `u_clocks.u_div_port.u_cell` and `u_clocks.u_div_low.u_cell` with a reference taken from the interface specification:

* The `clk_arb` reset is asserted on the first `clk_low` edge (phase 3 before it) after the first edge that follows the fall of `arb_rst_n`, and on the fifth edge after the fall while the phase is unknown. The registers see it from the next edge to the fourth edge after the pin rises, and the phase then reads 3.
* Otherwise the phase counts up by one at every edge.
* `clk_port` pulses at an edge when the reset is seen or the phase before it was odd, and `clk_low` when the reset is seen or the phase before it was 3.

Each test starts from the phase that the design reads, so a test judges only its own reset. The bench also records the phase read after each divided domain's first edge after its release, the fifth edge of its clock after the pin rises: `div_low_phase` for `clk_arb` and `clk_low`, and `div_port_phase` for `clk_port`. It must be 0 for every domain that the test resets.

## Cell models

`cell_models.py` writes the cell models into the work folder from the kit's behavioural Verilog under `$FLOW_HOME/platforms/asap7/verilog/stdcell`. The kit's primitives are kept for their X handling. Each timing section is dropped and every `delayed_` copy of a pin is tied to the pin, since a zero-delay run has no use for the timing checks and their extra gates only cost events. The kit ships RVT models only, so each cell is copied under its LVT and SLVT names.

Every register and latch output gets 20 ps of delay. The netlist has no delays, and without them a register that changes in the same time step as its clock edge races the clock gates and buffers in front of the registers it feeds, so data would pass two stages on one edge. The queue macro uses `sim/fakeregfile_64x64.sv` unchanged.

## Bad inputs

`run_cases.py` (`make netsim-cases`) runs each file under `tests/cases/netsim` through the check that its name starts with. The first line of a file names the item that must fail, or `pass` for a control.

| file | check | must fail on |
|---|---|---|
| `scan_broken_link.v` | scan shift | chain 5, which breaks after its first register |
| `scan_enable_tied_low.v` | scan shift | chain 9, which traces but takes D in shift |
| `scan_port_tie_left.v` | scan shift | chain 3, whose port is also driven by a buffered tie |
| `reset_x_unreset_valid.v` | reset from X | `ch1_cmd_valid`, from a register without reset |
| `divider_reset_to_zero.v` | divider phase | `arb_rst_n`, with the phase counter reset to 0 |
| `divider_control.v` | divider phase | nothing: a gate-level clock unit built as the specification says |
