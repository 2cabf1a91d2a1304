include = "signoff/mpa.limits.toml"
design = "design.json"
# about 125,000 placed cells: every tool gets four times its default time
patience = 4

# flow variant of the layout (base, c4, or eco for the ECO on a routed variant), and the variant whose
# synthesis it started from (the ECO has none of its own): -D variant=eco -D synth_variant=c4
[vars]
variant = "base"
synth_variant = "$variant"

[files]
synth = "build/flow/results/asap7/mpa/$synth_variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mpa/$variant/6_final.odb"
gds = "build/flow/results/asap7/mpa/$variant/6_final.gds"

# outline fixed at RTL freeze: core 211.464 x 158.490 um at 52% starting utilization and 4:3, with a
# 2.16 um margin for the pins
[[goal]]
figure = "die_area_um2"
max = 35132

# modes: the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# queue macros
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# interface bits that the design does not read or drive
[[allow]]
what = "unread_input"
names = ["*_req_data[0]", "*_req_data[1]", "*_req_data[2]", "*_req_data[3]", "*_req_data[4]", "*_req_data[5]", "*_req_data[42]", "*_req_data[43]", "*_req_data[44]", "*_req_data[45]", "*_req_data[46]", "*_req_data[47]", "*_req_data[48]", "*_req_data[49]", "*_req_data[50]", "*_req_data[51]", "*_req_data[52]", "*_req_data[53]", "*_req_data[54]", "*_req_data[55]", "*_req_data[56]", "*_req_data[57]", "*_req_data[58]", "*_req_data[59]", "*_req_data[60]", "*_req_data[61]", "*_req_data[62]", "*_req_data[63]"]
reason = "request word bits 5:0 (byte within the 64-byte atom) and 63:42 (reserved) are ignored by the interface specification, Request word"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is active when htrans[1] is 1, so htrans[0] (SEQ against NONSEQ) is not needed; the hwdata bits are reserved in every register and writes to them are ignored"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "reserved in every register, and reads of reserved bits return 0"

# clock-domain crossings
# The scan outputs come first, since the first entry that matches takes a crossing, and the register that
# ends a chain is the flow's choice (scan_stitch.tcl stitches by location): the hclk tree's chain ends on
# one of that tree's registers (u_regs.grant_readback_q[45] on the frozen RTL's routed block,
# u_regs.aging_limit_q on the closure pass bal3), which an entry below may name for its own crossing.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "whichever register ends a scan chain is seen at that chain's scan_out, which is used in mode shift only and false-pathed in mode func"

[[crossing]]
scheme = "reset"
from = ["arb_rst_n", "port_rst_n", "low_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer; a clk_arb reset also resets both divided domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.update_request_q", "u_regs.update_ack_q", "u_regs.snapshot_request_q", "u_regs.snapshot_ack_q"]
reason = "request and acknowledge toggles of the register handshakes between hclk and clk_arb, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.weight_q", "u_regs.aging_limit_q", "u_regs.port_enable_q", "u_regs.act_busy_q", "u_regs.pre_busy_q"]
reason = "configuration held stable on hclk while an update is pending, copied on clk_arb when the synchronized update request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.grant_snapshot_q", "u_regs.wait_snapshot_q"]
reason = "counter snapshot held stable on clk_arb until the synchronized acknowledge, then copied on hclk"

