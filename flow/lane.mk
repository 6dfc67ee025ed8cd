# Lane partition mdp_lane: synthesis through placement, and its abstract for the top

LANE_RTL ?= rtl/mdp_lane.sv $(filter-out rtl/mdp_lane.sv,$(sort $(wildcard rtl/lane_*.sv)))
LANE_BUILD := build/lane
LANE_STAMP := bash flow/common/stamp.sh
LANE_OPENROAD := openroad -exit -no_init -threads 4
LANE_COMMON := flow/common/kit.tcl flow/common/estimates.tcl flow/lane/settings.tcl

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. It adds the flops that the scan swap can't take: DFFHQx4, which Yosys
# would pick for every flop and which has no scan twin, the set/reset flop,
# negative-edge flops and latches.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHLx* DLLx*
LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/asap7/mdp_lane/base
LANE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
  WORK_HOME=$(abspath $(LANE_BUILD)/orfs) \
  LANE_RTL="$(abspath $(LANE_RTL))" \
  LANE_SDC=$(abspath flow/lane/func.sdc) \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane-synth
lane-synth:
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/synth.stamp --output $(LANE_BUILD)/synth.v \
	  --setting "$(LANE_DONT_USE)" $(LANE_RTL) flow/lane/config.mk flow/lane/func.sdc -- \
	  sh -c '$(LANE_ORFS) clean_synth && $(LANE_ORFS) synth && cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/synth.v'

# Own stages, each from the previous stage's database
LANE_LOGS := $(LANE_BUILD)/logs

.PHONY: lane-floorplan
lane-floorplan: lane-synth
	@mkdir -p $(LANE_LOGS)
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/floorplan.stamp --output $(LANE_BUILD)/floorplan.odb \
	  $(LANE_BUILD)/synth.v flow/lane/floorplan.tcl flow/common/scan_swap.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/floorplan.log flow/lane/floorplan.tcl

.PHONY: lane-pdn
lane-pdn: lane-floorplan
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/pdn.stamp --output $(LANE_BUILD)/pdn.odb \
	  $(LANE_BUILD)/floorplan.odb flow/lane/pdn.tcl flow/lane/settings.tcl -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/pdn.log flow/lane/pdn.tcl

.PHONY: lane-global
lane-global: lane-pdn
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/global.stamp --output $(LANE_BUILD)/global.odb \
	  $(LANE_BUILD)/pdn.odb flow/lane/place.tcl flow/lane/func.sdc flow/common/scan_stitch.tcl \
	  flow/common/read_constraints.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/global.log flow/lane/place.tcl

.PHONY: lane-place
lane-place: lane-global
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/placed.stamp --output $(LANE_BUILD)/placed.odb \
	  $(LANE_BUILD)/global.odb flow/lane/detail.tcl flow/lane/func.sdc flow/common/read_constraints.tcl \
	  flow/common/timing_report.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/placed.log flow/lane/detail.tcl

# Abstract for the top: LEF, and Liberty at each corner in a session of its own
LANE_CORNERS := SS TT FF

.PHONY: lane-abstract
lane-abstract: lane-place
	@for corner in $(LANE_CORNERS); do \
	  LANE_CORNER=$$corner $(LANE_STAMP) --stamp $(LANE_BUILD)/abstract/$$corner.stamp \
	    --output $(LANE_BUILD)/abstract/mdp_lane_$$corner.lib --output $(LANE_BUILD)/abstract/mdp_lane.lef \
	    --setting $$corner $(LANE_BUILD)/placed.odb flow/lane/abstract.tcl flow/lane/func.sdc \
	    flow/common/read_constraints.tcl flow/common/kit.tcl flow/common/estimates.tcl -- \
	    $(LANE_OPENROAD) -log $(LANE_LOGS)/abstract_$$corner.log flow/lane/abstract.tcl || exit 1; \
	done

# CI: synthesis through global placement, then the checks
.PHONY: lane-ci
lane-ci: lane-global
	CHECK_DB=$(LANE_BUILD)/global.odb CHECK_SDC=flow/lane/func.sdc \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/ci_func.log flow/common/ci_checks.tcl
	CHECK_DB=$(LANE_BUILD)/global.odb CHECK_SDC=flow/lane/shift.sdc \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/ci_shift.log flow/common/ci_checks.tcl
	CHECK_DB=$(LANE_BUILD)/global.odb CHECK_TARGETS=flow/lane/targets.tcl \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Floorplan and scan check of the placed lane
.PHONY: lane-check
lane-check: lane-place
	CHECK_DB=$(LANE_BUILD)/placed.odb CHECK_TARGETS=flow/lane/targets.tcl \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/check_placed.log scripts/check_floorplan.tcl

# Clock trees and repair, then routing
.PHONY: lane-cts
lane-cts: lane-place
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/cts.stamp --output $(LANE_BUILD)/cts.odb \
	  $(LANE_BUILD)/placed.odb flow/lane/cts.tcl flow/lane/func.sdc flow/common/read_constraints.tcl \
	  flow/common/timing_report.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/cts.log flow/lane/cts.tcl

.PHONY: lane-route
lane-route: lane-cts
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/routed.stamp --output $(LANE_BUILD)/routed.odb \
	  $(LANE_BUILD)/cts.odb flow/lane/route.tcl flow/lane/func.sdc flow/common/read_constraints.tcl \
	  $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/route.log flow/lane/route.tcl
