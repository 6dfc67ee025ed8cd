# lakeshore-mdp: bench, flows of both levels, sign-off and CI

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON_EXE ?= python3

.PHONY: all ci bench function top-function lane-function early lane top handoff clean pictures signoff selftests
all: lane top

include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/simchecks.mk

# Top-level testbench, every run
bench:
	bash tb/run.sh

# Function checks, one level each: design rules, bench on the RTL, mutants
top-function:
	signoff run signoff/lakeshore_mdp.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/top_function

lane-function:
	signoff run signoff/mdp_lane.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/lane_function

function: top-function lane-function

# Constraints and taps before routing: the placed lane, the synthesised top
early: lane-ci lane-abstract top-synth top-ci-floorplan
	signoff run signoff/mdp_lane.toml --early build/lane/global.odb --out build/signoff/lane_early
	signoff run signoff/lakeshore_mdp.toml -D lane_views=build/lane/abstract --early build/top/synth.v --out build/signoff/top_early

lane: lane-gds lane-views
top: top-gds top-views

# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF at each corner,
# the constraints of both modes, and the top's pin order. Any file missing fails the target.
HANDOFF_FILES := $(addprefix $(LANE_FINAL)/mdp_lane,.gds .lef .v $(LANE_CORNERS:%=_%.lib) $(LANE_CORNERS:%=_%.spef)) \
  flow/lane/func.sdc flow/lane/shift.sdc \
  $(addprefix $(TOP_FINAL)/lakeshore_mdp,.gds .v $(TOP_CORNERS:%=_%.spef)) $(TOP_HANDOFF_FILES) \
  flow/top/pin_order.tcl

handoff: lane top
	@bash scripts/check_handoff.sh $(HANDOFF_FILES)

# The hand-off check must fail on a missing view, the hand-off SDC comparison on a shifted
# slack and the port timing table on a latency file without a clock's reference point
.PHONY: handoff-selftest
handoff-selftest:
	@bash tests/common/expect_fail.sh "missing hand-off view tests/cases/missing_view.lib" \
	  bash scripts/check_handoff.sh README.md tests/cases/missing_view.lib
	@bash tests/common/expect_fail.sh "in_ready slack -1.50 ps under the hand-off SDC, -0.50 ps" \
	  tclsh flow/top/handoff_compare.tcl 0.2 tests/cases/handoff_slack_project.txt tests/cases/handoff_slack_shifted.txt
	@mkdir -p build/checks
	@tclsh flow/top/port_timing_table.tcl tests/cases/port_timing_good "the test case" build/checks/port_timing_good.rst
	@bash tests/common/expect_fail.sh "gives no reference latency of clk_h" \
	  tclsh flow/top/port_timing_table.tcl tests/cases/port_timing_bad "the test case" build/checks/port_timing_bad.rst

# Sign-off: the command at both levels, the lane first since the top reads its run, then the
# project's own checks. Every step runs, and any failure fails the target at the end.
signoff: lane top
	@failed=0; \
	signoff run signoff/mdp_lane.toml --out build/signoff/mdp_lane || failed=1; \
	signoff run signoff/lakeshore_mdp.toml --out build/signoff/lakeshore_mdp || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory simchecks || failed=1; \
	$(MAKE) --no-print-directory simchecks-selftest-timed || failed=1; \
	exit $$failed

# The own checks, each on its bad inputs
selftests: checks-selftest simchecks-selftest stream-test pin-order-selftest handoff-selftest

# Layout pictures of the placed levels, for the README and run records
pictures: lane-place top-place
	@mkdir -p build/pictures
	DUMP_DB=build/lane/placed.odb DUMP_OUT=build/pictures/lane.txt openroad -exit -no_init scripts/placement_dump.tcl > /dev/null
	DUMP_DB=build/top/placed.odb DUMP_OUT=build/pictures/top.txt openroad -exit -no_init scripts/placement_dump.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/lane.txt build/pictures/lane_placed.png 300
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/top.txt build/pictures/top_placed.png 900

# Routing metal of both levels' GDS
pictures: build/pictures/lane_routed.png build/pictures/top_routed.png
build/pictures/lane_routed.png: build/lane/final/mdp_lane.gds scripts/gds_picture.py
	@mkdir -p build/pictures
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ 700
build/pictures/top_routed.png: build/top/final/lakeshore_mdp.gds scripts/gds_picture.py
	@mkdir -p build/pictures
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ 1400

# CI: the function checks of both levels beside the flow, which runs the lane through global
# placement with its checks, and the early runs of both levels
ci:
	$(MAKE) -j 3 --output-sync=target top-function lane-function early selftests

clean:
	rm -rf build/*
