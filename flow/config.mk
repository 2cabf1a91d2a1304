# Daegura-MPA, flat on ASAP7

export DESIGN_NAME = mpa
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_TCL := $(PROJECT_DIR)/flow/tcl

# The source list comes from design.json, relative to that file.
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
DESIGN_FILES := $(shell python3 -c 'import json, os, sys; path = sys.argv[1]; print(" ".join(os.path.join(os.path.dirname(os.path.abspath(path)), name) for name in json.load(open(path))["files"]))' $(DESIGN_JSON))

export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Stage reports
# The stock metrics cost about a minute a stage. Placed timing comes from flow/tcl/report_place.tcl.
export SKIP_REPORT_METRICS = 1

# Queue macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# At 95,000 cells ABC's speed script took 25 minutes and its area script 5, with a similar cell count
# and less SLVT.
export ABC_AREA = 1

# Timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_TCL)/pins.tcl
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT_TARGET = 1.3333
# Core outline, fixed at RTL freeze from the utilization and aspect above
export MPA_CORE_SIZE = 211.464 158.490

# Macros and their keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/macros.tcl
export PAIR_CHANNEL_MIN = 14
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# Five BUFx2 on each of a macro's 78 address, data and enable inputs take 28 um2, under half of the
# keep-out strip along its 28 um pin edge.
export MACRO_PIN_KEEPOUT = 2.16

# Power grid and the M7 reservation
export PDN_TCL = $(FLOW_TCL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TCL)/reserve_m7.tcl
export M7_RESERVED_EVERY = 3

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TCL)/scan_stitch.tcl
export SCAN_CHAINS = 16
# Port buffers go to their pins after global placement when MPA_PORT_BUFFERS_AT_PINS is 1 (port_buffers.tcl,
# which then connects supplies). Off until a pass with it has been judged at global route.
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL)/port_buffers.tcl
export MPA_PORT_BUFFERS_AT_PINS ?= 0
# A tree buffer at the clk_arb pin ahead of the root mux when 1 (cts_pre.tcl). Off: see the note there.
export MPA_CLOCK_INPUT_BUFFER ?= 0
export POST_RESIZE_TCL = $(FLOW_TCL)/supplies.tcl
# Timing repair after detailed placement, with ideal clocks, on the worst tenth of the failing endpoints
# (TNS_END_PERCENT below). make place runs the flow's optional step for it and takes its database as
# 3_place.odb.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_TCL)/place_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# SLVT BUFx12 buffers, with the tree estimated on M5. Leaf clusters of up to 20 sinks within 30 um, and
# buffers at most 40 um apart: with clusters of 30 within 60 um, a window's gated leaf net reached 145 um
# from its buffer, and leaf nets had up to 81 ps of wire delay at global route, 36 ps with these settings
# (runs/global_route_detours.rst).
# POST_CTS_TCL takes out the builder's delay buffers, then repairs timing after the SDC is read again
# with the tree built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 40
export PRE_CTS_TCL = $(FLOW_TCL)/cts_pre.tcl
# Four copies of each window's clock gate, each for the registers of one part of the core (cts_pre.tcl).
# With one gate a window, its registers were clocked 315 to 387 ps after the clock pin at the slow corner
# with estimated wires, with four, 283 to 336 ps, and the spread of all clk_arb registers fell from 94 to
# 60 ps (runs/clock_gate_copies.rst).
export MPA_WINDOW_GATE_CLONES ?= 4
# Tree-buffer loads more than this many um from their driver get a repeater halfway (clock_repeaters.tcl).
export MPA_CLOCK_REPEATER_DISTANCE ?= 40
export POST_CTS_TCL = $(FLOW_TCL)/cts_post.tcl
# Every queue macro clock pin gets a buffer of its own (cts_post.tcl). A pin loads 25 fF, as much as about
# 40 register clock pins, and hung on a shared leaf net it was the latest sink of clk_arb and clk_port at
# global route (360.2 and 408.6 ps at the slow corner, runs/current_flow_pass.rst).
export MPA_MACRO_CLOCK_BUFFER_DISTANCE ?= 0
# Leaf nets more than this many ps earlier than their clock's latest registers get delay ahead of their
# buffer (clock_balance.tcl).
export MPA_CLOCK_BALANCE_SPREAD ?= 40
export SKIP_CTS_REPAIR_TIMING = 1
export MPA_SDC = $(SDC_FILE)
export MIN_CLK_ROUTING_LAYER = M4
# Hold is repaired to 15 ps, which leaves room for the step from estimated to extracted parasitics. The
# repair runs after global routing with the fast corner alone (flow/tcl/hold_repair.tcl, make grt), with
# at most MPA_HOLD_BUFFER_PERCENT of the instances added. On the main variant's tree with one gate a window,
# a cap of 2% was reached with the worst slack unchanged (-45.7 ps), 4,656 endpoints having started below the
# margin.
export HOLD_SLACK_MARGIN = 15
export MPA_HOLD_BUFFER_PERCENT ?= 5
# With all 2,200 failing endpoints in the TNS pass, setup repair after the tree took about five seconds an
# endpoint. The worst tenth is repaired here, and again at global route.
export TNS_END_PERCENT = 10
export CTS_SNAPSHOTS = 1

# Global routing
# The flow's repair covers setup only, set in PRE_GLOBAL_ROUTE_TCL; make grt repairs hold afterwards.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/grt_pre.tcl
# Setup margin (ps) of the repair at global route and of the same-domain hold session after it: the step
# from global-route to extracted parasitics measured on the routed closure pass bal3 (grt_pre.tcl).
export MPA_GRT_SETUP_MARGIN ?= 70
# Endpoints with less setup slack than this (ps) in mode func get no hold repair in the mode shift session
# after global route (hold_repair.tcl, phase shift).
export MPA_SHIFT_FUNC_GUARD ?= 70

# Finish
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_TCL)/layer_rc.tcl
