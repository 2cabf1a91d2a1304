include = "signoff/mpa.limits.toml"
design = "design.json"
# about 125,000 placed cells: every tool gets four times its default time
patience = 4

[files]
synth = "build/flow/results/asap7/mpa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mpa/base/6_final.odb"
gds = "build/flow/results/asap7/mpa/base/6_final.gds"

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
