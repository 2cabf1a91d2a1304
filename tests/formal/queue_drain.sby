# Proof that mpa_queue's returned-credit count is zero whenever its drain after a port reset can end
# (tests/formal/queue_drain_props.sv); make formal-cases runs it on copies with one file changed by a bad
# input of tests/cases/formal. The queue's own assertions, which assume the check unit's pops, are left
# out here. The queue macro is the simulation model of sim/, whose words start free.
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top mpa_queue mpa_pkg.sv mpa_queue.sv mpa_sram_64x64.sv fakeregfile_64x64.sv props.sv
prep -flatten -top mpa_queue
chformal -remove -assert a:src=*mpa_queue.sv*

[files]
mpa_pkg.sv ../../rtl/mpa_pkg.sv
mpa_queue.sv ../../rtl/mpa_queue.sv
mpa_sram_64x64.sv ../../rtl/mpa_sram_64x64.sv
fakeregfile_64x64.sv ../../sim/fakeregfile_64x64.sv
props.sv queue_drain_props.sv
