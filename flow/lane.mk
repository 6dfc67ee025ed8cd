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

# Abstract of the placed lane for the top's early sign-off run: LEF, and Liberty at each corner
# in a session of its own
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

.PHONY: lane-groute
lane-groute: lane-cts
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/global_route.stamp --output $(LANE_BUILD)/global_route.odb \
	  $(LANE_BUILD)/cts.odb flow/lane/route_global.tcl flow/lane/func.sdc flow/common/read_constraints.tcl \
	  flow/common/timing_report.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/global_route.log flow/lane/route_global.tcl

# Detailed route runs on eight threads
.PHONY: lane-route
lane-route: lane-groute
	@$(LANE_STAMP) --stamp $(LANE_BUILD)/routed.stamp --output $(LANE_BUILD)/routed.odb \
	  $(LANE_BUILD)/global_route.odb flow/lane/route_detail.tcl flow/common/kit.tcl -- \
	  openroad -exit -no_init -threads 8 -log $(LANE_LOGS)/route.log flow/lane/route_detail.tcl

# Fill and hand-off files of the routed lane: database, DEF, netlist, SPEF at each corner
LANE_FINAL := $(LANE_BUILD)/final
LANE_FINAL_FILES := $(addprefix $(LANE_FINAL)/mdp_lane,.odb .def .v $(LANE_CORNERS:%=_%.spef))

# ECO rounds on the routed database, each on parasitics extracted in a session of its own from
# the round before. Round 1 left 13 setup misses and 43 slew misses on sign-off's extraction,
# because the nets it rerouted had kept their parasitics from before the round, so a second
# round follows. Round 2 left 26 slew misses at the far loads of long select nets, which its
# repair_design estimated within the limit, so round 3 finds them on the extracted parasitics and
# buffers or upsizes their drivers. Its detailed route rerouted parts of a 50-load net that it
# had not touched, which then read 340 ps, so round 4 repeats it. The same scripts rebuilt on
# another machine of the same kind (run 16) routed differently and missed sign-off by 0.2 ps of
# setup at SS and two pins at 325 ps of slew, so rounds 5 and 6 repeat rounds 2 and 4.
LANE_ECO_ROUNDS := 1 2 3 4 5 6
LANE_ECO_INPUT = $(if $(filter 1,$1),$(LANE_BUILD)/routed.odb,$(LANE_BUILD)/eco$(shell expr $1 - 1).odb)
LANE_ECO_SCRIPT = $(if $(filter 1 2 5,$1),flow/lane/eco.tcl,flow/lane/eco_slew.tcl)

.PHONY: lane-eco
lane-eco: lane-route
	@mkdir -p $(LANE_BUILD)/eco
	@$(foreach round,$(LANE_ECO_ROUNDS), \
	  EXTRACT_DB=$(call LANE_ECO_INPUT,$(round)) EXTRACT_SPEF=$(LANE_BUILD)/eco/round$(round).spef \
	  $(LANE_STAMP) --stamp $(LANE_BUILD)/eco/extract$(round).stamp --output $(LANE_BUILD)/eco/round$(round).spef \
	  $(call LANE_ECO_INPUT,$(round)) flow/common/extract.tcl -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/extract$(round).log flow/common/extract.tcl && \
	  ECO_ROUND=$(round) $(LANE_STAMP) --stamp $(LANE_BUILD)/eco$(round).stamp --output $(LANE_BUILD)/eco$(round).odb \
	  --setting $(round) $(call LANE_ECO_INPUT,$(round)) $(LANE_BUILD)/eco/round$(round).spef $(call LANE_ECO_SCRIPT,$(round)) \
	  flow/lane/func.sdc flow/common/read_constraints.tcl flow/common/timing_report.tcl $(LANE_COMMON) -- \
	  openroad -exit -no_init -threads 8 -log $(LANE_LOGS)/eco$(round).log $(call LANE_ECO_SCRIPT,$(round)) && ) true

.PHONY: lane-final
lane-final: lane-eco
	@FINAL_DB=$(LANE_BUILD)/eco$(lastword $(LANE_ECO_ROUNDS)).odb $(LANE_STAMP) --stamp $(LANE_FINAL)/final.stamp $(LANE_FINAL_FILES:%=--output %) \
	  $(LANE_BUILD)/eco$(lastword $(LANE_ECO_ROUNDS)).odb flow/lane/final.tcl flow/common/finish.tcl flow/common/scan_port_cleanup.tcl -- \
	  $(LANE_OPENROAD) -log $(LANE_LOGS)/final.log flow/lane/final.tcl

# GDS, with the kit's cells merged in
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM := $(PYTHON_EXE) flow/common/stream.py --technology $(KIT)/KLayout/asap7.lyt

.PHONY: lane-gds
lane-gds: lane-final
	@$(LANE_STAMP) --stamp $(LANE_FINAL)/gds.stamp --output $(LANE_FINAL)/mdp_lane.gds \
	  $(LANE_FINAL)/mdp_lane.def flow/common/stream.py -- \
	  $(STREAM) --design mdp_lane --def $(LANE_FINAL)/mdp_lane.def --lef $(KIT_LEF) --gds $(KIT_GDS) \
	    --output $(LANE_FINAL)/mdp_lane.gds

# Final views for the top: LEF, and Liberty at each corner in a session of its own
.PHONY: lane-views
lane-views: lane-final
	@for corner in $(LANE_CORNERS); do \
	  LANE_CORNER=$$corner $(LANE_STAMP) --stamp $(LANE_FINAL)/views_$$corner.stamp \
	    --output $(LANE_FINAL)/mdp_lane_$$corner.lib --output $(LANE_FINAL)/mdp_lane.lef \
	    --setting $$corner $(LANE_FINAL)/mdp_lane.odb $(LANE_FINAL)/mdp_lane_$$corner.spef \
	    flow/lane/views.tcl flow/lane/func.sdc flow/common/read_constraints.tcl flow/common/kit.tcl -- \
	    $(LANE_OPENROAD) -log $(LANE_LOGS)/views_$$corner.log flow/lane/views.tcl || exit 1; \
	done

# The stream-out must stop on each bad input: a via that no LEF defines, a
# cell with no GDS where none may be empty, and a via that a block's GDS draws
# otherwise under the same name.
STREAM_TEST := build/tests/stream

.PHONY: stream-test
stream-test:
	@mkdir -p $(STREAM_TEST)
	@for pair in stream_unknown_via:VIA23_UNDEFINED stream_cell_without_gds:fakeram_256x64; do \
	  name=$${pair%%:*}; \
	  rm -f $(STREAM_TEST)/$$name.gds; \
	  if $(STREAM) --design stream_case --def tests/cases/$$name.def \
	      --lef $(KIT_LEF) $(KIT)/lef/fakeram_256x64.lef --gds $(KIT_GDS) \
	      --output $(STREAM_TEST)/$$name.gds > $(STREAM_TEST)/$$name.log 2>&1; then \
	    echo "stream-test: $$name was streamed without an error"; exit 1; \
	  fi; \
	  grep "^stream: FAIL.*$${pair#*:}" $(STREAM_TEST)/$$name.log || { cat $(STREAM_TEST)/$$name.log; exit 1; }; \
	  [ ! -e $(STREAM_TEST)/$$name.gds ] || { echo "stream-test: $$name left a GDS"; exit 1; }; \
	done
	@$(STREAM) --design stream_block --def tests/cases/stream_block.def --lef $(KIT_LEF) --gds $(KIT_GDS) \
	  --output $(STREAM_TEST)/stream_block.gds > $(STREAM_TEST)/stream_block.log 2>&1 \
	  || { cat $(STREAM_TEST)/stream_block.log; exit 1; }
	@rm -f $(STREAM_TEST)/stream_via_clash.gds
	@if $(STREAM) --design stream_case --def tests/cases/stream_via_clash.def --lef $(KIT_LEF) \
	    --gds $(KIT_GDS) $(STREAM_TEST)/stream_block.gds --output $(STREAM_TEST)/stream_via_clash.gds \
	    > $(STREAM_TEST)/stream_via_clash.log 2>&1; then \
	  echo "stream-test: stream_via_clash was streamed without an error"; exit 1; \
	fi
	@grep "^stream: FAIL VIA_VIA23_CLASH .* differs" $(STREAM_TEST)/stream_via_clash.log \
	  || { cat $(STREAM_TEST)/stream_via_clash.log; exit 1; }
	@echo "stream-test: all three bad inputs stopped the stream-out"
