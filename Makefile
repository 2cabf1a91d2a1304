# Daegura-MPA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base

FLOW_WORK := $(CURDIR)/build/flow

# The flow's make compares dates. A tracked file whose content the build folder has seen keeps the date it
# had then, so that a new checkout over a kept build folder redoes only the stages whose inputs changed.
CONTENT_TIMES := $(shell python3 $(CURDIR)/scripts/content_times.py)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mpa/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/mpa/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/mpa/$(FLOW_VARIANT)

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# The database that the checks read, and whether its cells are legalized yet
CHECK_STAGE ?= 3_place
CHECK_LEGALIZED ?= 1
CHECK_DB := $(FLOW_RESULTS)/$(CHECK_STAGE).odb

# A script in the flow's environment, judged by the lines of its log: $(call flow_script,script,log,settings)
define flow_script
	$(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1 || true
	@grep -E "^(PASS|FAIL|CI PASS|CI FAIL|Placed timing|INFO placed)" $(FLOW_LOGS)/$(2).log || true
endef

.PHONY: synth floorplan place cts grt route route-resume finish eco eco-route place-report ci-flow ci-checks check-placed check-placed-cases flow-clean FORCE

# Flow stages, each restarting from the last database that is still current
synth:
	$(ORFS) synth
	@grep -E "cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt
	@awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
		END { printf "SLVT: %d of %d cells (%.1f%%)\n", slvt, cells, 100 * slvt / cells }' $(FLOW_REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

cts:
	$(ORFS) cts

# Global route with setup repair, then hold repair in three sessions (flow/tcl/hold_repair.tcl): paths
# within clk_arb and hclk with both corners loaded, then paths that start or end at a divided clock with
# the fast corner alone, then mode shift with both corners loaded and mode func's tight endpoints left out.
# The third session's database becomes 5_1_grt.odb. The steps run again only when
# the flow's global route is newer than their last result.
HOLD_STEP = rm -f $(FLOW_LOGS)/5_1_grt_hold_$(1).log; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/hold_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_$(1) \
		MPA_HOLD_PHASE=$(1) MPA_HOLD_SOURCE=$(2) MPA_HOLD_OUTPUT=$(3) $(4) > /dev/null 2>&1 || true; \
	grep -q "^Hold repair written" $(FLOW_LOGS)/5_1_grt_hold_$(1).log || \
		{ echo "hold repair failed: $(FLOW_LOGS)/5_1_grt_hold_$(1).log"; exit 1; }; \
	grep -A2 "^Hold after repair" $(FLOW_LOGS)/5_1_grt_hold_$(1).log
grt:
	$(ORFS) grt
	@if [ ! -f $(FLOW_RESULTS)/5_1_grt_hold.odb ] || \
		[ $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/5_1_grt_hold.odb ]; then \
		$(call HOLD_STEP,same,5_1_grt.odb,5_1_grt_hold_same.odb,); \
		$(call HOLD_STEP,divided,5_1_grt_hold_same.odb,5_1_grt_hold_divided.odb,CORNERS=fast); \
		$(call HOLD_STEP,shift,5_1_grt_hold_divided.odb,5_1_grt_hold.odb,MPA_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc); \
		cp -p $(FLOW_RESULTS)/5_1_grt_hold.odb $(FLOW_RESULTS)/5_1_grt.odb; \
	fi

# Detailed routing runs the router's own schedule to its end, then the flow's antenna repair. A route
# repeats exactly only at the thread count it ran with, so give NUM_CORES. route-resume goes on from a
# routed database (ROUTE_RESUME_END_ITERATION caps it).
route:
	$(ORFS) route

route-resume:
	cp -p $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_capped.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume \
		$(if $(ROUTE_RESUME_END_ITERATION),ROUTE_RESUME_END_ITERATION=$(ROUTE_RESUME_END_ITERATION))
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Markers, time and memory of each detailed-route iteration and the marker types by layer, from the
# route's log (ROUTE_LOG: another log of the variant, such as the ECO's resumed route). Exit 2 while the
# route runs or after it stopped early; route-record-cases holds the reader to good and bad logs.
ROUTE_LOG ?= $(firstword $(wildcard $(FLOW_LOGS)/5_2_route.log) $(FLOW_LOGS)/5_2_route.tmp.log)
.PHONY: route-record route-record-cases eco-route-cases liberty-gates-cases
route-record:
	python3 scripts/route_record.py $(ROUTE_LOG) --all-tables

# The ECO route's reader of DRT-1231 stops (scripts/eco_route_retry.py) on good and bad logs
eco-route-cases:
	@for case in tests/cases/eco_route/*.log; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		python3 scripts/eco_route_retry.py --parse $$case > /dev/null; got=$$?; \
		if [ "$$got" != "$$expect" ]; then echo "FAIL eco-route case $$case: exit $$got, expected $$expect"; exit 1; fi; \
		echo "eco-route case $$(basename $$case): exit $$got as expected"; \
	done

# The run-time Liberty copies of mode shift (flow/tcl/liberty_gates_open.tcl) on good and bad case files
liberty-gates-cases:
	@for case in tests/cases/liberty_gates/*.lib; do \
		expect=$$(sed -n 's|^/\* expect: \([0-9]\).*|\1|p' $$case); \
		tclsh tests/cases/liberty_gates/run.tcl $$case $(CURDIR)/build/liberty_gates_cases > /dev/null; got=$$?; \
		if [ -z "$$expect" ] || [ "$$got" != "$$expect" ]; then echo "FAIL liberty-gates case $$case: exit $$got, expected $$expect"; exit 1; fi; \
		echo "liberty-gates case $$(basename $$case): exit $$got as expected"; \
	done

route-record-cases:
	@for case in tests/cases/route_record/*.log; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		python3 scripts/route_record.py $$case > /dev/null; got=$$?; \
		if [ "$$got" != "$$expect" ]; then echo "FAIL route-record case $$case: exit $$got, expected $$expect"; exit 1; fi; \
		echo "route-record case $$(basename $$case): exit $$got as expected"; \
	done

# Filler, the final database and netlist, parasitics and the GDS
finish:
	$(ORFS) finish

# Timing and electrical ECO on the routed block, in a flow variant of its own (ECO_VARIANT, eco unless
# set): repair in mode func and hold repair in mode shift, global route of the changed nets, detailed
# route from the routed wires to its end (or ECO_ROUTE_END_ITERATION, iterations from 0), then the flow's
# fill, final report and GDS. ECO_FROM is the routed database it starts from, the main variant's final
# one unless set; a second round starts from the first round's (ECO_FROM=build/flow/results/asap7/mpa/eco/6_final.odb
# ECO_VARIANT=eco2), since the repair sees no parasitics on the nets it makes until they are routed and
# extracted. ECO_OUTPUT_BUFFERS_AT_PINS (1 unless set to 0) moves far output port buffers to their pins (eco.tcl).
ECO_VARIANT ?= eco
ECO_FROM ?= $(FLOW_RESULTS)/6_final.odb
ECO_OUTPUT_BUFFERS_AT_PINS ?= 1
ECO_WORK := $(FLOW_WORK)/results/asap7/mpa/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/mpa/$(ECO_VARIANT)
ORFS_ECO := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
eco:
	mkdir -p $(ECO_WORK)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_WORK)/5_1_grt.sdc
	rm -f $(ECO_WORK)/5_1_eco.odb $(ECO_WORK)/eco_func_guard.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=eco ECO_SOURCE=$(abspath $(ECO_FROM)) \
		ECO_OUTPUT_BUFFERS_AT_PINS=$(ECO_OUTPUT_BUFFERS_AT_PINS)
	@grep "^ECO" $(ECO_LOGS)/eco.log
	@test -f $(ECO_WORK)/5_1_eco.odb -a -f $(ECO_WORK)/eco_func_guard.txt || \
		{ echo "FAIL eco: no 5_1_eco.odb or func guard list, see eco.log"; exit 1; }
	$(MAKE) --no-print-directory eco-route

# The ECO's second part: hold repair in mode shift, then the detailed route
# (the flow's run target pipes into tee, so each step's database or last line decides, not its exit status)
eco-route:
	rm -f $(ECO_WORK)/5_1_eco_shift.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_shift_hold.tcl RUN_LOG_NAME_STEM=eco_shift_hold \
		MPA_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc ECO_SOURCE=$(abspath $(ECO_FROM))
	@grep "^ECO" $(ECO_LOGS)/eco_shift_hold.log
	@test -f $(ECO_WORK)/5_1_eco_shift.odb || { echo "FAIL eco: no 5_1_eco_shift.odb, see eco_shift_hold.log"; exit 1; }
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_func_check.tcl RUN_LOG_NAME_STEM=eco_func_check
	@grep "^ECO" $(ECO_LOGS)/eco_func_check.log
	@grep -q "^ECO func guard: .* endpoints listed" $(ECO_LOGS)/eco_func_check.log || \
		{ echo "FAIL eco: the func check did not end, see eco_func_check.log"; exit 1; }
	python3 scripts/eco_route_retry.py --results $(ECO_WORK) --logs $(ECO_LOGS) -- \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/tcl/route_resume.tcl ROUTE_SOURCE=5_1_eco_shift.odb \
		$(if $(ECO_ROUTE_END_ITERATION),ROUTE_RESUME_END_ITERATION=$(ECO_ROUTE_END_ITERATION))
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(FLOW_RESULTS)/%.odb: FORCE
	$(ORFS) $@

# Placed timing per clock, and the worst paths with their start and end points
place-report: place
	$(call flow_script,$(CURDIR)/flow/tcl/report_place.tcl,report_place)
	@grep -q "^Placed timing reports" $(FLOW_LOGS)/report_place.log

# Timing of a stage's database at one corner, with only that corner loaded: setup at slow, hold at fast
# (REPORT_STAGE = 4_cts, 5_1_grt, 5_route, ...; TIMING_CORNER = slow or fast; STAGE_MODE = func, or shift
# for mode shift's constraints, where STAGE_CHECK = hold reads hold at the slow corner too)
REPORT_STAGE ?= 5_1_grt
TIMING_CORNER ?= slow
STAGE_MODE ?= func
STAGE_CHECK ?= setup
STAGE_LOG = stage_timing_$(REPORT_STAGE)_$(TIMING_CORNER)$(if $(filter shift,$(STAGE_MODE)),_shift_$(STAGE_CHECK))
.PHONY: stage-timing
stage-timing:
	@rm -f $(FLOW_LOGS)/$(STAGE_LOG).log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/report_stage.tcl \
		RUN_LOG_NAME_STEM=$(STAGE_LOG) \
		REPORT_STAGE=$(REPORT_STAGE) CORNERS=$(TIMING_CORNER) STAGE_MODE=$(STAGE_MODE) \
		STAGE_CHECK=$(STAGE_CHECK) MPA_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc > /dev/null 2>&1 || true
	@grep "^Stage timing" $(FLOW_LOGS)/$(STAGE_LOG).log
	@grep -q "^Stage timing reports" $(FLOW_LOGS)/$(STAGE_LOG).log

# Hold buffers of a global-routed database by the pins they feed and the clocks of the worst hold path
# through each, at the fast corner alone; and OpenROAD's own static drop of a placed database, fed over
# the top straps, to compare grids below M8
.PHONY: hold-buffer-report drop-estimate
hold-buffer-report: DB ?= $(FLOW_RESULTS)/5_1_grt.odb
hold-buffer-report:
	@rm -f $(FLOW_LOGS)/hold_buffer_report.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffer_report.tcl RUN_LOG_NAME_STEM=hold_buffer_report \
		CORNERS=fast HOLD_REPORT_DB=$(abspath $(DB)) HOLD_REPORT_SDC=$(basename $(abspath $(DB))).sdc \
		> /dev/null 2>&1 || true
	@grep "^HOLD" $(FLOW_LOGS)/hold_buffer_report.log
	@grep -q "^HOLD REPORT DONE" $(FLOW_LOGS)/hold_buffer_report.log

drop-estimate: DB ?= $(FLOW_RESULTS)/3_place.odb
drop-estimate:
	@rm -f $(FLOW_LOGS)/drop_estimate.log
	@mkdir -p $(CURDIR)/build/drop/$(FLOW_VARIANT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/drop_estimate.tcl RUN_LOG_NAME_STEM=drop_estimate CORNERS=slow \
		DROP_DB=$(abspath $(DB)) DROP_SDC=$(basename $(abspath $(DB))).sdc \
		DROP_DIR=$(CURDIR)/build/drop/$(FLOW_VARIANT) > /dev/null 2>&1 || true
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW_LOGS)/drop_estimate.log
	@grep -q "^DROP ESTIMATE DONE" $(FLOW_LOGS)/drop_estimate.log

# Unconstrained endpoints, SDC names that match nothing, macros and supplies
ci-checks: $(CHECK_DB)
	$(call flow_script,$(CURDIR)/flow/tcl/ci_checks.tcl,ci_checks,CHECK_DB=$(CHECK_DB) CHECK_LEGALIZED=$(CHECK_LEGALIZED))
	@! grep -E "WARNING STA-[0-9]+.*'.*' not found" $(FLOW_LOGS)/ci_checks.log
	@grep -q "^CI PASS$$" $(FLOW_LOGS)/ci_checks.log

# Floorplan and scan targets
check-placed: $(CHECK_DB)
	$(call flow_script,$(CURDIR)/scripts/check_placed.tcl,check_placed,CHECK_DESIGN=$(CHECK_DB))
	@grep -qE "^CHECK PLACED (PASS|OPEN:)" $(FLOW_LOGS)/check_placed.log

# The same check on each bad input under tests/cases must fail, on the item that its first line names
check-placed-cases:
	@for case in $(CURDIR)/tests/cases/check_placed/*.def; do \
		name=$$(basename $$case .def); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$name \
			CHECK_DESIGN=$$case > /dev/null 2>&1; \
		log=$(FLOW_LOGS)/check_placed_$$name.log; \
		if grep -qE "^CHECK PLACED (PASS|OPEN)" $$log || ! grep -q "^FAIL $$expect:" $$log; then \
			echo "$$name: the check did not fail on $$expect"; exit 1; \
		fi; \
		grep "^FAIL $$expect:" $$log; \
	done

# CI: the flow through global placement, then the checks
# CI runs the same scripts in a variant of its own, with the placer's timing and routability passes off,
# and stops before legalization, which together save about fifteen minutes. Placed timing comes from the
# main variant, by make place-report.
ci-flow:
	$(MAKE) --no-print-directory FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
		CHECK_STAGE=3_3_place_gp CHECK_LEGALIZED=0 ci-checks check-placed check-placed-cases

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/mpa/$(FLOW_VARIANT)

# The README's test command: the reference model's cases, the function checks, the flow through global
# placement with its checks, and the constraints and taps of the placed database in both modes
.PHONY: ci model
ci:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/mpa.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory formal-cases
	$(MAKE) --no-print-directory netsim-cases
	$(MAKE) --no-print-directory route-record-cases
	$(MAKE) --no-print-directory eco-route-cases
	$(MAKE) --no-print-directory liberty-gates-cases
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/mpa.toml --early $(FLOW_WORK)/results/asap7/mpa/ci/3_3_place_gp.odb --out build/signoff/ci_early

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -C model murphi

# Netlist simulations of a placed or routed database, or of a netlist
NETSIM_DESIGN ?= $(CHECK_DB)
NETSIM_WORK := $(CURDIR)/build/netsim

# Proofs in tests/formal (SymbiYosys with Yices), and the same proofs on the bad inputs of
# tests/cases/formal, each a sed script on one named file that must make the proof fail
FORMAL_WORK := $(CURDIR)/build/formal
.PHONY: formal formal-cases
formal:
	@rm -rf $(FORMAL_WORK)/queue_drain; mkdir -p $(FORMAL_WORK)
	@cd tests/formal && sby -f -d $(FORMAL_WORK)/queue_drain queue_drain.sby > /dev/null 2>&1; \
	status=$$(cut -d' ' -f1 $(FORMAL_WORK)/queue_drain/status 2> /dev/null); \
	if [ "$$status" != PASS ]; then \
		echo "FAIL formal queue_drain: $${status:-no verdict}, see $(FORMAL_WORK)/queue_drain/logfile.txt"; exit 1; fi; \
	echo "PASS formal queue_drain: no returned credit counted where the drain can end (k-induction, depth 8)"

formal-cases:
	@for case in tests/cases/formal/*.sed; do \
		name=$$(basename $$case .sed); target=$$(sed -n 's/^# target: //p' $$case); \
		work=$(FORMAL_WORK)/cases/$$name; rm -rf $$work; mkdir -p $$work/in; \
		cp tests/formal/* rtl/mpa_pkg.sv rtl/mpa_queue.sv rtl/mpa_sram_64x64.sv sim/fakeregfile_64x64.sv $$work/in/; \
		sed -i 's|\.\./\.\./rtl/||; s|\.\./\.\./sim/||' $$work/in/queue_drain.sby; \
		if [ -z "$$target" ] || [ ! -f $$work/in/$$target ]; then echo "FAIL formal case $$name: no target file"; exit 1; fi; \
		sed -f $$case $$work/in/$$target > $$work/in/changed.sv; \
		if cmp -s $$work/in/changed.sv $$work/in/$$target; then echo "FAIL formal case $$name: the sed script changed nothing"; exit 1; fi; \
		mv $$work/in/changed.sv $$work/in/$$target; \
		(cd $$work/in && sby -f -d $$work/run queue_drain.sby > /dev/null 2>&1); \
		status=$$(cut -d' ' -f1 $$work/run/status 2> /dev/null); \
		if [ "$$status" != FAIL ]; then echo "FAIL formal case $$name: $${status:-no verdict}, expected FAIL"; exit 1; fi; \
		echo "formal case $$name: FAIL as expected"; \
	done

.PHONY: scan-shift reset-x divider-phase netsim-cases
scan-shift:
	python3 scripts/netsim/scan_shift.py $(NETSIM_DESIGN) --work $(NETSIM_WORK)/scan_shift

reset-x:
	python3 scripts/netsim/reset_x.py $(NETSIM_DESIGN) --work $(NETSIM_WORK)/reset_x

divider-phase:
	python3 scripts/netsim/divider_phase.py $(NETSIM_DESIGN) --work $(NETSIM_WORK)/divider_phase

# Each bad input under tests/cases/netsim must fail on the item that its first line names
netsim-cases:
	python3 scripts/netsim/run_cases.py --work $(NETSIM_WORK)/cases

# Clock tree and layout targets that sign-off does not measure, on the database DB
.PHONY: clock-report layout-report clock-report-cases layout-report-cases

# $(call project_report,script,log,settings): print the script's items and pass on its last line
define project_report
	@rm -f $(FLOW_LOGS)/$(2).log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1 || true
	@grep -E "^(PASS|FAIL|INFO|[A-Z]+ REPORT)" $(FLOW_LOGS)/$(2).log || true
	@grep -qE "^[A-Z]+ REPORT PASS$$" $(FLOW_LOGS)/$(2).log
endef

# $(call report_cases,script,database): each generator in tests/cases/SCRIPT writes a bad copy of the
# database, and the report must fail on that copy on the item that the generator's first line names,
# an item that passes on the database itself
define report_cases
	@mkdir -p $(FLOW_WORK)/cases
	@rm -f $(FLOW_LOGS)/$(1)_source.log
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_source CLOCK_DB=$(abspath $(2)) \
		LAYOUT_DB=$(abspath $(2)) CLOCK_REPORT_DIR=$(FLOW_LOGS)/$(1)_source > /dev/null 2>&1 || true
	@for case in $(CURDIR)/tests/cases/$(1)/*.tcl; do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		bad=$(FLOW_WORK)/cases/$(1)_$$name.odb; \
		log=$(FLOW_LOGS)/$(1)_$$name.log; \
		if ! grep -q "^PASS $$expect:" $(FLOW_LOGS)/$(1)_source.log; then \
			echo "$$name: $$expect does not pass on $(2), so the case shows nothing"; exit 1; \
		fi; \
		rm -f $$bad $$log; \
		$(ORFS) run RUN_SCRIPT=$$case RUN_LOG_NAME_STEM=case_$(1)_$$name \
			CASE_SOURCE=$(abspath $(2)) CASE_OUTPUT=$$bad > /dev/null 2>&1; \
		if [ ! -f $$bad ]; then echo "$$name: no bad database, see $(FLOW_LOGS)/case_$(1)_$$name.log"; exit 1; fi; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$$name CLOCK_DB=$$bad \
			LAYOUT_DB=$$bad CLOCK_REPORT_DIR=$(FLOW_LOGS)/$(1)_$$name > /dev/null 2>&1; \
		if grep -qE "^[A-Z]+ REPORT PASS" $$log || ! grep -q "^FAIL $$expect:" $$log; then \
			echo "$$name: the report did not fail on $$expect"; exit 1; \
		fi; \
		grep "^FAIL $$expect:" $$log; \
	done
endef

# Skew in each domain and across the divided clocks, and insertion delay, at three corners after the tree
clock-report clock-report-cases: DB ?= $(FLOW_RESULTS)/4_cts.odb
clock-report:
	$(call project_report,clock_report,clock_report,CLOCK_DB=$(abspath $(DB)))

clock-report-cases:
	$(call report_cases,clock_report,$(DB))

# SLVT share, utilization, and the M7 reservation against the routed wires
layout-report layout-report-cases: DB ?= $(FLOW_RESULTS)/6_final.odb
layout-report:
	$(call project_report,layout_report,layout_report,LAYOUT_DB=$(abspath $(DB)))

layout-report-cases:
	$(call report_cases,layout_report,$(DB))

# Sign-off: the block from this checkout to GDS, two rounds of the timing ECO on the routed block
# (variant eco from the main variant's final database, then variant eco2 from eco's, since each round's
# repair sees no parasitics on the nets it makes until they are routed and extracted), the sign-off
# command in full on eco2's database with the main variant's synthesized netlist, and the project's own
# scripts on that database. Each part after the ECO runs even when an earlier one fails, and the target
# fails if any did. SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
#
# A round is kept, not run again, when its final database exists and its stamp (build folder only) matches
# the content of its source database, of flow/tcl, constraints and the route retry script, and its settings
# and thread count, so that a run stopped by the end of a session goes on from the last finished round.
# The Makefile's own recipe is not in the stamp: after a change to the eco targets, remove the rounds' stamps.
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
ECO_SLEW_MARGIN ?= 10
ECO_STAMP_INPUTS = $(ECO_FROM) $(sort $(wildcard $(CURDIR)/flow/tcl/*.tcl) $(wildcard $(CURDIR)/constraints/*.sdc)) $(CURDIR)/scripts/eco_route_retry.py
.PHONY: signoff own-checks eco-round
eco-round:
	@mkdir -p $(ECO_WORK)
	@stamp="$$(cat $(ECO_STAMP_INPUTS) | sha256sum | cut -c1-64) buffers=$(ECO_OUTPUT_BUFFERS_AT_PINS) margin=$(ECO_SLEW_MARGIN) cores=$(NUM_CORES)"; \
	if [ -f $(ECO_WORK)/6_final.odb ] && [ "$$(cat $(ECO_WORK)/eco.stamp 2> /dev/null)" = "$$stamp" ]; then \
		echo "ECO round $(ECO_VARIANT): current for its inputs, kept"; \
	else \
		rm -f $(ECO_WORK)/eco.stamp $(ECO_WORK)/6_final.odb && \
		$(MAKE) --no-print-directory eco ECO_VARIANT=$(ECO_VARIANT) ECO_FROM=$(ECO_FROM) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) && \
		test -f $(ECO_WORK)/6_final.odb && echo "$$stamp" > $(ECO_WORK)/eco.stamp; \
	fi

signoff: finish
	$(MAKE) --no-print-directory eco-round ECO_VARIANT=eco ECO_FROM=$(FINAL_DB)
	$(MAKE) --no-print-directory eco-round ECO_VARIANT=eco2 ECO_FROM=$(FLOW_WORK)/results/asap7/mpa/eco/6_final.odb
	@mkdir -p build/signoff
	-signoff run signoff/mpa.toml -D variant=eco2 -D synth_variant=$(FLOW_VARIANT) \
		$(if $(filter 1,$(SIGNOFF_RECORD)),--record) --out build/signoff/mpa; echo $$? > build/signoff/mpa.status
	-$(MAKE) --no-print-directory -k own-checks FLOW_VARIANT=eco2; echo $$? > build/signoff/own.status
	@test "$$(cat build/signoff/mpa.status)" = 0 && test "$$(cat build/signoff/own.status)" = 0

own-checks: own-clock-report own-layout-report own-scan-shift own-reset-x own-divider-phase

.PHONY: own-clock-report own-layout-report own-scan-shift own-reset-x own-divider-phase
own-clock-report:
	$(MAKE) --no-print-directory clock-report DB=$(FINAL_DB)

own-layout-report:
	$(MAKE) --no-print-directory layout-report DB=$(FINAL_DB)

own-scan-shift:
	$(MAKE) --no-print-directory scan-shift NETSIM_DESIGN=$(FINAL_DB)

own-reset-x:
	$(MAKE) --no-print-directory reset-x NETSIM_DESIGN=$(FINAL_DB)

own-divider-phase:
	$(MAKE) --no-print-directory divider-phase NETSIM_DESIGN=$(FINAL_DB)

# Hand-off views of a stage's database in build/handoff: GDS, LEF abstract, netlist, DEF, SPEF at each
# corner, the SDC of each mode, and Liberty models in modes func and shift at the slow and fast corners.
# Each model is written in a session with only its corner loaded, because with both corners loaded the
# fast model takes the slow corner's clock-to-output. The models are written from copies of the SDCs
# without a driving cell on the clock ports (scripts/handoff/model_sdc.py). HANDOFF_STAGE names the
# database, 5_1_grt for example before the block is routed. The target ends with make handoff-check.
HANDOFF_STAGE ?= 6_final
HANDOFF_DB := $(FLOW_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(CURDIR)/build/handoff_work
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
M7_RESERVED_EVERY := $(shell sed -n 's/^export M7_RESERVED_EVERY *= *//p' flow/config.mk)

# Each OpenROAD or OpenSTA session starts only with 7 GB free, and is the first process that the kernel
# stops when memory runs out, so that a detailed route running beside it survives.
HANDOFF_MEMORY = available=$$(free -g | awk '/^Mem:/ {print $$7}'); \
	if [ $$available -lt 7 ]; then echo "FAIL memory: $$available GB available, 7 GB needed"; exit 1; fi; \
	echo 1000 > /proc/self/oom_score_adj

# $(call handoff_session,mode,corner,settings)
define handoff_session
	@$(HANDOFF_MEMORY); rm -f $(FLOW_LOGS)/handoff_$(1)_$(2).log; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_$(1)_$(2) \
		NUM_CORES=2 CORNERS=$(2) HANDOFF_MODE=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) \
		HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_model.sdc HANDOFF_SPEF=$(FLOW_RESULTS)/$(HANDOFF_STAGE).spef \
		$(3) > /dev/null 2>&1 || true; \
	grep "^Handoff" $(FLOW_LOGS)/handoff_$(1)_$(2).log || true; \
	grep -q "^Handoff session end" $(FLOW_LOGS)/handoff_$(1)_$(2).log || \
		{ echo "FAIL handoff session $(1) $(2): see $(FLOW_LOGS)/handoff_$(1)_$(2).log"; exit 1; }
endef

.PHONY: handoff handoff-views handoff-check handoff-cases
handoff:
	@$(MAKE) --no-print-directory handoff-views; views=$$?; \
	$(MAKE) --no-print-directory handoff-check; check=$$?; \
	test $$views = 0 && test $$check = 0

handoff-views:
	@test -f $(HANDOFF_DB) || { echo "FAIL source: no database $(HANDOFF_DB)"; exit 1; }
	@echo "Handoff source: $(HANDOFF_DB)"
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@python3 scripts/handoff/model_sdc.py $(FLOW_RESULTS)/$(HANDOFF_STAGE).sdc $(HANDOFF_WORK)/func_model.sdc
	@python3 scripts/handoff/model_sdc.py constraints/shift.sdc $(HANDOFF_WORK)/shift_model.sdc
	$(call handoff_session,func,slow,HANDOFF_LAYOUT=1)
	$(call handoff_session,func,fast)
	$(call handoff_session,shift,slow)
	$(call handoff_session,shift,fast)
	@cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	@printf "func.sdc\tconstraints/func.sdc\tmode func\nshift.sdc\tconstraints/shift.sdc\tmode shift\n" >> $(HANDOFF)/views.txt
	@if [ $(HANDOFF_STAGE) = 6_final ] && [ -f $(FLOW_RESULTS)/6_final.gds ]; then \
		cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/mpa.gds; \
		printf "mpa.gds\t$(FLOW_RESULTS)/6_final.gds\tcopy of the flow's GDS\n" >> $(HANDOFF)/views.txt; \
		echo "Handoff view: mpa.gds from $(FLOW_RESULTS)/6_final.gds"; \
	else \
		echo "FAIL gds: the flow writes a GDS of 6_final only, and $(HANDOFF_STAGE) has none"; exit 1; \
	fi

# The project's checks of the views: the files, the LEF's pins against the netlist's ports, the reserved
# M7 tracks in the LEF, and the Liberty models against OpenSTA on the netlist and SPEF of each corner
HANDOFF_CHECK = python3 scripts/handoff/check_views.py --views $(HANDOFF) --work $(HANDOFF_WORK) \
	--tech-lef $(HANDOFF_TECH_LEF) --every $(M7_RESERVED_EVERY)

# $(call handoff_reference,mode,corner)
define handoff_reference
	@$(HANDOFF_MEMORY); rm -f $(FLOW_LOGS)/handoff_reference_$(1)_$(2).log $(HANDOFF_WORK)/reference_$(1)_$(2).txt; \
	$(ORFS) run OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(CURDIR)/scripts/handoff/reference.tcl \
		RUN_LOG_NAME_STEM=handoff_reference_$(1)_$(2) NUM_CORES=2 REFERENCE_MODE=$(1) REFERENCE_CORNER=$(2) \
		REFERENCE_NETLIST=$(HANDOFF)/mpa.v REFERENCE_SPEF=$(HANDOFF)/mpa_$(2).spef \
		REFERENCE_SDC=$(HANDOFF_WORK)/$(1)_model.sdc REFERENCE_TABLE=$(HANDOFF_WORK)/reference_$(1)_$(2).txt \
		> /dev/null 2>&1 || true; \
	grep "^Reference" $(FLOW_LOGS)/handoff_reference_$(1)_$(2).log || true; \
	grep -q "^Reference end" $(FLOW_LOGS)/handoff_reference_$(1)_$(2).log || \
		echo "FAIL reference $(1) $(2): see $(FLOW_LOGS)/handoff_reference_$(1)_$(2).log"
endef

handoff-check:
	$(call handoff_reference,func,slow)
	$(call handoff_reference,func,fast)
	$(call handoff_reference,shift,slow)
	$(call handoff_reference,shift,fast)
	@failed=0; for check in files ports m7 liberty; do \
		$(HANDOFF_CHECK) $$check > $(HANDOFF_WORK)/check_$$check.log 2>&1; status=$$?; \
		cat $(HANDOFF_WORK)/check_$$check.log; \
		grep -qE "^HANDOFF [A-Z0-9]+ (PASS|FAIL)" $(HANDOFF_WORK)/check_$$check.log || \
			echo "FAIL $$check: the check stopped before its verdict"; \
		[ $$status = 0 ] || failed=1; \
	done; exit $$failed

# Each generator in tests/cases/handoff writes one bad view into a copy of build/handoff, and the check
# that its second line names must fail on that copy, on the item that its first line names. A case is
# judged only where that item passes on the views themselves, so that a failing item elsewhere, the gds of
# a global-route database for example, stops no case. Runs after make handoff-check, whose reference
# tables and check logs it reuses.
handoff-cases:
	@failed=0; count=0; for case in $(CURDIR)/tests/cases/handoff/*.py; do \
		name=$$(basename $$case .py); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		check=$$(sed -n 's/^# check: //p' $$case); \
		copy=$(HANDOFF_WORK)/cases/$$name; \
		count=$$((count + 1)); \
		if [ -z "$$expect" ] || [ -z "$$check" ]; then \
			echo "FAIL $$name: no '# expect:' or '# check:' line in $$case"; failed=$$((failed + 1)); continue; \
		fi; \
		if ! grep -q "^PASS $$expect:" $(HANDOFF_WORK)/check_$$check.log 2>/dev/null; then \
			echo "FAIL $$name: $$expect does not pass on $(HANDOFF), so the case shows nothing"; \
			failed=$$((failed + 1)); continue; \
		fi; \
		rm -rf $$copy; mkdir -p $$copy; cp -s $(HANDOFF)/* $$copy/; \
		rm $$copy/mpa.lef $$copy/mpa_*.lib; cp $(HANDOFF)/mpa.lef $(HANDOFF)/mpa_*.lib $$copy/; \
		if ! python3 $$case --views $(HANDOFF) --work $(HANDOFF_WORK) --output $$copy; then \
			echo "FAIL $$name: no bad view written"; failed=$$((failed + 1)); continue; \
		fi; \
		python3 scripts/handoff/check_views.py $$check --views $$copy --work $(HANDOFF_WORK) \
			--tech-lef $(HANDOFF_TECH_LEF) --every $(M7_RESERVED_EVERY) > $$copy/check.log 2>&1; \
		if grep -qE "^HANDOFF [A-Z0-9]+ PASS" $$copy/check.log || ! grep -q "^FAIL $$expect:" $$copy/check.log; then \
			echo "FAIL $$name: the $$check check did not fail on $$expect, see $$copy/check.log"; \
			failed=$$((failed + 1)); continue; \
		fi; \
		echo "PASS $$name: $$(grep "^FAIL $$expect:" $$copy/check.log)"; \
	done; \
	if [ $$count = 0 ] || [ $$failed != 0 ]; then echo "HANDOFF CASES FAIL: $$failed of $$count cases"; exit 1; fi; \
	echo "HANDOFF CASES PASS: $$count cases"

# The cases in tests/cases/order_misses judge the order of arrival of a read and a write of one address that
# have both waited past the expiry of their stamps. They fail on this RTL and are kept as listed misses.
ORDER_MISSES_WORK := $(CURDIR)/build/order_misses
ORDER_MISSES_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
.PHONY: order-misses
order-misses:
	@mkdir -p $(ORDER_MISSES_WORK)
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ORDER_MISSES_WORK)/obj --cc --main --exe \
		--prefix Vbench --top-module mpa_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
		--output-split-cfuncs 1000 -I$(CURDIR)/tb -I$(CURDIR)/rtl -I$(CURDIR) \
		tests/cases/order_misses/kit_cells.sv sim/fakeregfile_64x64.sv $(ORDER_MISSES_SOURCES) \
		> $(ORDER_MISSES_WORK)/compile.log 2>&1 && \
	$(MAKE) --no-print-directory -s -C $(ORDER_MISSES_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(ORDER_MISSES_WORK)/build.log 2>&1 || \
		{ echo "FAIL order-misses: the bench did not build, see $(ORDER_MISSES_WORK)/compile.log and build.log"; exit 1; }
	@failed=0; count=0; for case in tests/cases/order_misses/*.case; do \
		[ -f $$case ] || continue; \
		name=$$(basename $$case .case); log=$(ORDER_MISSES_WORK)/$$name.log; count=$$((count + 1)); \
		timeout 300 $(ORDER_MISSES_WORK)/obj/bench +verilator+seed+1 +test=ordering +case=order_misses/$$name +seed=1 \
			+period_ns=1.17647 > $$log 2>&1; status=$$?; \
		if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "PASS $$name"; continue; \
		fi; \
		failed=$$((failed + 1)); \
		first=$$(grep -m 1 "^BENCH FAIL \[" $$log | sed -e 's/^BENCH FAIL \[[a-z_]*\] //' -e 's/^cycle [0-9]*: case [^:]*: //'); \
		echo "MISS $$name: $${first:-no verdict from the bench, exit status $$status, see $$log}"; \
	done; \
	if [ $$count = 0 ]; then echo "FAIL order-misses: no case in tests/cases/order_misses"; exit 1; fi; \
	[ $$failed = 0 ]
