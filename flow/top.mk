# Top level lakeshore_mdp: synthesis through placement, with the lanes as hardened macros

# The lane's own modules are read too: slang elaborates a black box's submodules all the same.
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_BUILD := build/top
TOP_STAMP := bash flow/common/stamp.sh
TOP_OPENROAD := openroad -exit -no_init -threads 4
TOP_LOGS := $(TOP_BUILD)/logs

# Lane views: the routed lane's final LEF and Liberty. An abstract of the placed or clocked lane
# differs from the final LEF in its obstructions and from its timing by up to 40 ps of clock
# latency, so the top is placed and its trees balanced on the final views.
TOP_LANE_LEF ?= build/lane/final/mdp_lane.lef
TOP_LANE_LIB ?= build/lane/final/mdp_lane_SS.lib
TOP_LANE_TARGET ?= lane-views
export TOP_BUILD TOP_LANE_LEF TOP_LANE_LIB

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. It adds
# DFFHQx4, which has no scan twin and which Yosys would pick for every flop, and the
# negative-edge flops and latches. The set/reset flop stays for the reset synchronisers.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx*
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/lakeshore_mdp/base
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  TOP_RTL_FILES="$(abspath $(TOP_RTL))" \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth
top-synth:
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/synth.stamp --output $(TOP_BUILD)/synth.v \
	  --setting "$(TOP_DONT_USE)" $(TOP_RTL) flow/top/config.mk flow/top/synth_canonicalize.tcl -- \
	  sh -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v && \
	    cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v'

# Own stages, each from the previous stage's database
TOP_COMMON := flow/common/kit.tcl flow/common/estimates.tcl flow/common/read_constraints.tcl \
  flow/top/views.tcl flow/top/settings.tcl $(TOP_LANE_LIB)

.PHONY: top-floorplan
top-floorplan: top-synth $(TOP_LANE_TARGET)
	@mkdir -p $(TOP_LOGS)
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/floorplan.stamp --output $(TOP_BUILD)/floorplan.odb \
	  $(TOP_BUILD)/synth.v $(TOP_LANE_LEF) flow/top/floorplan.tcl flow/top/pin_order.tcl flow/top/func.sdc \
	  $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/floorplan.log flow/top/floorplan.tcl

.PHONY: top-pdn
top-pdn: top-floorplan
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/pdn.stamp --output $(TOP_BUILD)/pdn.odb \
	  $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl flow/top/settings.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/pdn.log flow/top/pdn.tcl

.PHONY: top-global
top-global: top-pdn
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/global.stamp --output $(TOP_BUILD)/global.odb \
	  $(TOP_BUILD)/pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/scan_swap.tcl \
	  flow/top/func.sdc $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/global.log flow/top/place.tcl

.PHONY: top-place
top-place: top-global
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/placed.stamp --output $(TOP_BUILD)/placed.odb \
	  $(TOP_BUILD)/global.odb flow/top/detail.tcl flow/top/func.sdc flow/common/timing_report.tcl \
	  $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/placed.log flow/top/detail.tcl

# CI: synthesis through placement, then the checks
# The checks read the legalised placement: the global placer leaves cells across the macros'
# keep-outs, which only legalisation clears.
TOP_CHECK_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(TOP_LANE_LIB)

.PHONY: top-ci
top-ci: top-place
	CHECK_DB=$(TOP_BUILD)/placed.odb CHECK_SDC=flow/top/func.sdc CHECK_LIBS="$(TOP_CHECK_LIBS)" \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/ci_func.log flow/common/ci_checks.tcl
	CHECK_DB=$(TOP_BUILD)/placed.odb CHECK_SDC=flow/top/shift.sdc CHECK_LIBS="$(TOP_CHECK_LIBS)" \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/ci_shift.log flow/common/ci_checks.tcl
	CHECK_DB=$(TOP_BUILD)/placed.odb CHECK_TARGETS=flow/top/targets.tcl \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_DB=$(TOP_BUILD)/placed.odb CHECK_PIN_DOC=doc/interface.rst $(TOP_PIN_CHECK)

# CI: the top's floorplan on the placed lane's abstract, with its south-edge pins held to the
# interface's published order
TOP_CI_BUILD := build/top_ci
TOP_PIN_CHECK := $(TOP_OPENROAD) scripts/check_pin_order.tcl

.PHONY: top-ci-floorplan
top-ci-floorplan: top-synth lane-abstract
	@mkdir -p $(TOP_CI_BUILD)/logs
	cp $(TOP_BUILD)/synth.v $(TOP_CI_BUILD)/synth.v
	TOP_BUILD=$(TOP_CI_BUILD) TOP_LANE_LEF=build/lane/abstract/mdp_lane.lef \
	  TOP_LANE_LIB=build/lane/abstract/mdp_lane_SS.lib \
	  $(TOP_OPENROAD) -log $(TOP_CI_BUILD)/logs/floorplan.log flow/top/floorplan.tcl > /dev/null
	CHECK_DB=$(TOP_CI_BUILD)/floorplan.odb CHECK_PIN_DOC=doc/interface.rst $(TOP_PIN_CHECK)

# The pin-order check must fail on a table with two pins swapped
.PHONY: pin-order-selftest
pin-order-selftest: top-ci-floorplan
	CHECK_DB=$(TOP_CI_BUILD)/floorplan.odb CHECK_PIN_DOC=tests/cases/pin_order_swapped.rst \
	  bash tests/common/expect_fail.sh "south pin 3 from the west is in_sop, published in_eop" $(TOP_PIN_CHECK)

# Clock trees, balanced against the lanes' tree insertion, then repair at both corners
.PHONY: top-cts-trees
top-cts-trees: top-place
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/cts_trees.stamp --output $(TOP_BUILD)/cts_trees.odb \
	  $(TOP_BUILD)/placed.odb flow/top/cts.tcl flow/top/func.sdc \
	  $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/cts_trees.log flow/top/cts.tcl

# The routed lane's own insertion, which the balancing adds to the lane pins' arrival
.PHONY: top-lane-insertion
top-lane-insertion: $(TOP_LANE_TARGET)
	@mkdir -p $(TOP_LOGS)
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/lane_insertion.stamp --output $(TOP_BUILD)/lane_insertion.rpt \
	  build/lane/final/mdp_lane.odb build/lane/final/mdp_lane_SS.spef build/lane/final/views_SS.sdc \
	  flow/top/lane_insertion.tcl flow/common/kit.tcl flow/common/read_constraints.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/lane_insertion.log flow/top/lane_insertion.tcl

.PHONY: top-cts-balance
top-cts-balance: top-cts-trees top-lane-insertion
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/cts_balanced.stamp --output $(TOP_BUILD)/cts_balanced.odb \
	  $(TOP_BUILD)/cts_trees.odb $(TOP_BUILD)/lane_insertion.rpt flow/top/cts_balance.tcl flow/top/func.sdc \
	  $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/cts_balance.log flow/top/cts_balance.tcl

.PHONY: top-cts
top-cts: top-cts-balance
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/cts.stamp --output $(TOP_BUILD)/cts.odb \
	  $(TOP_BUILD)/cts_balanced.odb flow/top/cts_repair.tcl flow/top/func.sdc flow/common/timing_report.tcl \
	  $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/cts.log flow/top/cts_repair.tcl

# Routing
.PHONY: top-groute
top-groute: top-cts
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/global_route.stamp --output $(TOP_BUILD)/global_route.odb \
	  $(TOP_BUILD)/cts.odb flow/top/route_global.tcl flow/top/func.sdc flow/common/timing_report.tcl \
	  $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/global_route.log flow/top/route_global.tcl

# Slack after global route with one corner loaded at a time
.PHONY: top-groute-corners
top-groute-corners: top-groute
	@for corner in SS FF; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(TOP_BUILD)/global_route.odb \
	  REPORT_FILE=$(TOP_BUILD)/reports/global_route_$$corner.rpt \
	  $(TOP_STAMP) --stamp $(TOP_BUILD)/reports/global_route_$$corner.stamp \
	    --output $(TOP_BUILD)/reports/global_route_$$corner.rpt --setting $$corner \
	    $(TOP_BUILD)/global_route.odb flow/top/corner_report.tcl flow/common/timing_report.tcl \
	    flow/top/func.sdc $(TOP_COMMON) -- \
	    $(TOP_OPENROAD) -log $(TOP_LOGS)/global_route_$$corner.log flow/top/corner_report.tcl || exit 1; \
	done

# Detailed route runs on twelve threads: it runs alone on the 15 cores, after the lane
.PHONY: top-route
top-route: top-groute
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/routed.stamp --output $(TOP_BUILD)/routed.odb \
	  $(TOP_BUILD)/global_route.odb flow/top/route_detail.tcl $(TOP_COMMON) -- \
	  openroad -exit -no_init -threads 12 -log $(TOP_LOGS)/route.log flow/top/route_detail.tcl

# Fill and hand-off files of the routed top: database, DEF, netlist, SPEF at each corner
TOP_FINAL := $(TOP_BUILD)/final
TOP_CORNERS := SS TT FF
TOP_FINAL_FILES := $(addprefix $(TOP_FINAL)/lakeshore_mdp,.odb .def .v $(TOP_CORNERS:%=_%.spef))

.PHONY: top-names
top-names: top-route
	@$(TOP_STAMP) --stamp $(TOP_BUILD)/routed_named.stamp --output $(TOP_BUILD)/routed_named.odb \
	  $(TOP_BUILD)/routed.odb flow/top/names.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/names.log flow/top/names.tcl

# ECO rounds on the routed top, each on parasitics extracted from the round before. Every round
# leaves the nets it changes without wires, and round 12 routes them all in one detailed route.
# Round 1 mends the clock nets' and the data nets' slew, round 2 balances the trees again and
# repairs setup at SS, round 3 repairs hold at FF, round 5 matches the divided clocks' scan
# bypass to the core clock in shift mode, round 7 takes the lane dividers' scan bypass from each
# divider's own clock branch in place of round 5's chains, round 8 clocks the clock generator's
# step and sync registers and the core reset synchroniser from the branches of their loads,
# with delay pads for hold, round 9 repairs setup at SS, round 10 hold at FF, round 11 pads the
# shift-mode hold misses from the functional inputs where functional setup allows, and round 12
# routes the whole top again from a new global route (routed into the kept wires, run 16's open
# nets stood at about 3,400 violations). Rounds 13 to 18 repeat rounds 1, 2, 3, 9, 10 and 11 on
# round 12's extracted wires, since run 16's balancing, done before the full route, did not hold
# on the new wires (clk_core to clk_h +312.8 ps at sign-off). Round 19 pads the shift-mode hold
# misses at the output ports where functional setup allows, and round 20 routes the whole top
# again, as round 12 does. Round 21 works on round 20's extracted wires and routes what it
# changes in its own session into the kept wires: hold pads for the shift-mode misses and for the
# divided clocks' functional misses at FF (each listed by a session of its own), slew repair,
# and functional hold repair at SS and FF. Round 22 swaps LVT and RVT cells on the setup misses'
# paths at SS to their SLVT twins where hold allows; the twins share the layout, so no wire
# changes. Routing only the 5,023 nets that rounds 13 to 19 leave open into
# round 12's wires, after a full global route (eco_route_open.tcl, in the history at commit
# 7042c45), came down from 12,223 violations to 867 in two passes of run 17 and then stopped on
# DRT-1231 at a pin whose net no round had changed, as it had in run 16's trial; a retry starts
# the route from its first pass again. Rounds 4 and 6 were routing rounds, each a detailed route of the whole top (30 to 140
# minutes a round); they are gone, and the numbers of the others are kept.
TOP_ECO_ROUNDS := 1 2 3 5 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22
# Each round's input is the output of the round before it in the list
TOP_ECO_AFTER := 2:1 3:2 5:3 7:5 8:7 9:8 10:9 11:10 12:11 13:12 14:13 15:14 16:15 17:16 18:17 19:18 20:19 21:20 22:21
TOP_ECO_INPUT = $(if $(filter 1,$1),$(TOP_BUILD)/routed_named.odb,$(TOP_BUILD)/eco$(patsubst $1:%,%,$(filter $1:%,$(TOP_ECO_AFTER))).odb)
TOP_ECO_SCRIPT = $(word $1,flow/top/eco_clock.tcl flow/top/eco_balance.tcl flow/top/eco_hold.tcl - \
  flow/top/eco_shift.tcl - flow/top/eco_scan_source.tcl flow/top/eco_reclock.tcl \
  flow/top/eco_setup.tcl flow/top/eco_hold_open.tcl flow/top/eco_shift_inputs.tcl flow/top/eco_reroute.tcl \
  flow/top/eco_clock.tcl flow/top/eco_balance.tcl flow/top/eco_hold.tcl flow/top/eco_setup.tcl \
  flow/top/eco_hold_open.tcl flow/top/eco_shift_inputs.tcl flow/top/eco_shift_outputs.tcl \
  flow/top/eco_reroute.tcl flow/top/eco_post_route.tcl flow/top/eco_vt_setup.tcl)
TOP_ECO_EXTRA = flow/top/eco_common.tcl flow/top/eco_parasitics.tcl flow/top/shift.sdc flow/top/eco_cone.tcl \
  flow/top/eco_func_slack.tcl $(if $(filter 19,$1),flow/top/eco_func_port_slack.tcl) \
  $(if $(filter 21,$1),flow/top/eco_hold_list.tcl) \
  $(if $(filter 22,$1),flow/top/eco_pin_hold.tcl flow/top/eco_hold_list.tcl)
TOP_ECO_DB := $(TOP_BUILD)/eco$(lastword $(TOP_ECO_ROUNDS)).odb

.PHONY: top-eco
top-eco: top-names top-lane-insertion
	@mkdir -p $(TOP_BUILD)/eco
	@$(foreach round,$(TOP_ECO_ROUNDS), \
	  EXTRACT_DB=$(call TOP_ECO_INPUT,$(round)) EXTRACT_SPEF=$(TOP_BUILD)/eco/round$(round).spef \
	  $(TOP_STAMP) --stamp $(TOP_BUILD)/eco/extract$(round).stamp --output $(TOP_BUILD)/eco/round$(round).spef \
	  $(call TOP_ECO_INPUT,$(round)) flow/common/extract.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/extract$(round).log flow/common/extract.tcl && \
	  ECO_ROUND=$(round) ECO_INPUT=$(call TOP_ECO_INPUT,$(round)) ECO_SPEF=$(TOP_BUILD)/eco/round$(round).spef \
	  ECO_OUTPUT=$(TOP_BUILD)/eco$(round).odb \
	  $(TOP_STAMP) --stamp $(TOP_BUILD)/eco$(round).stamp --output $(TOP_BUILD)/eco$(round).odb \
	  --setting $(round) $(call TOP_ECO_INPUT,$(round)) $(TOP_BUILD)/eco/round$(round).spef $(call TOP_ECO_SCRIPT,$(round)) \
	  $(call TOP_ECO_EXTRA,$(round)) \
	  $(TOP_BUILD)/lane_insertion.rpt flow/top/func.sdc flow/common/timing_report.tcl $(TOP_COMMON) -- \
	  openroad -exit -no_init -threads 8 -log $(TOP_LOGS)/eco$(round).log $(call TOP_ECO_SCRIPT,$(round)) && ) true

.PHONY: top-final
top-final: top-eco
	@FINAL_DB=$(TOP_ECO_DB) $(TOP_STAMP) --stamp $(TOP_FINAL)/final.stamp $(TOP_FINAL_FILES:%=--output %) \
	  $(TOP_ECO_DB) flow/top/final.tcl flow/common/finish.tcl flow/common/scan_port_cleanup.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/final.log flow/top/final.tcl

# GDS with the kit's cells and the lanes' GDS merged in
# The kit ships no GDS for either SRAM, so both stay empty cells of their LEF
# size, the only cells allowed to be empty.
TOP_MACRO_LEF := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef $(TOP_LANE_LEF)

.PHONY: top-gds
top-gds: top-final lane-gds
	@$(TOP_STAMP) --stamp $(TOP_FINAL)/gds.stamp --output $(TOP_FINAL)/lakeshore_mdp.gds \
	  $(TOP_FINAL)/lakeshore_mdp.def $(LANE_FINAL)/mdp_lane.gds flow/common/stream.py -- \
	  $(STREAM) --design lakeshore_mdp --def $(TOP_FINAL)/lakeshore_mdp.def \
	    --lef $(KIT_LEF) $(TOP_MACRO_LEF) --gds $(KIT_GDS) $(LANE_FINAL)/mdp_lane.gds \
	    --allow-empty 'fake.*' --output $(TOP_FINAL)/lakeshore_mdp.gds

# Hand-off views of the top, each corner and mode in a session of its own: Liberty and the LEF
# abstract, and the clock latencies at which each mode's port budgets count. The hand-off SDCs
# then carry those budgets as figures from the clocks' edges, and each must give every port the
# slack that the project's SDC gives it, within 0.2 ps (setup at SS, hold at FF).
TOP_MODES := func shift
TOP_HANDOFF_SESSIONS := $(foreach corner,$(TOP_CORNERS),$(foreach mode,views $(TOP_MODES),$(corner):$(mode)))
TOP_HANDOFF_FILES := $(TOP_FINAL)/lakeshore_mdp.lef $(TOP_CORNERS:%=$(TOP_FINAL)/lakeshore_mdp_%.lib) \
  $(TOP_MODES:%=$(TOP_FINAL)/lakeshore_mdp_%.sdc)

.PHONY: top-views
top-views: top-final lane-views
	@for session in $(TOP_HANDOFF_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session#*:}; \
	  if [ $$mode = views ]; then \
	    outputs="--output $(TOP_FINAL)/lakeshore_mdp_$$corner.lib --output $(TOP_FINAL)/lakeshore_mdp.lef"; \
	  else \
	    outputs="--output $(TOP_FINAL)/handoff_latency_$${mode}_$$corner.txt"; \
	  fi; \
	  TOP_CORNER=$$corner TOP_MODE=$$mode $(TOP_STAMP) --stamp $(TOP_FINAL)/handoff_$${mode}_$$corner.stamp \
	    $$outputs --setting $$session $(TOP_FINAL)/lakeshore_mdp.odb $(TOP_FINAL)/lakeshore_mdp_$$corner.spef \
	    $(dir $(TOP_LANE_LIB))mdp_lane_$$corner.lib flow/top/handoff.tcl flow/top/budget_latency.tcl flow/top/func.sdc \
	    flow/top/shift.sdc flow/top/views.tcl flow/common/kit.tcl flow/common/read_constraints.tcl -- \
	    $(TOP_OPENROAD) -log $(TOP_LOGS)/handoff_$${mode}_$$corner.log flow/top/handoff.tcl || exit 1; \
	done
	@for mode in $(TOP_MODES); do \
	  tclsh flow/top/handoff_sdc.tcl $$mode flow/top/$$mode.sdc $(TOP_FINAL)/handoff_latency_$${mode}_SS.txt \
	    $(TOP_FINAL)/handoff_latency_$${mode}_FF.txt $(TOP_FINAL)/lakeshore_mdp_$$mode.sdc || exit 1; \
	done
	@for session in SS:func SS:shift FF:func FF:shift; do \
	  corner=$${session%%:*}; mode=$${session#*:}; \
	  for sdc in flow/top/$$mode.sdc $(TOP_FINAL)/lakeshore_mdp_$$mode.sdc; do \
	    which=$$(basename $$sdc .sdc); \
	    TOP_CORNER=$$corner SLACK_SDC=$$sdc SLACK_FILE=$(TOP_FINAL)/handoff_slack_$${which}_$$corner.txt \
	    $(TOP_STAMP) --stamp $(TOP_FINAL)/handoff_slack_$${which}_$$corner.stamp \
	      --output $(TOP_FINAL)/handoff_slack_$${which}_$$corner.txt --setting $$session \
	      $(TOP_FINAL)/lakeshore_mdp.odb $(TOP_FINAL)/lakeshore_mdp_$$corner.spef $$sdc flow/top/handoff_check.tcl \
	      flow/top/views.tcl flow/common/kit.tcl flow/common/read_constraints.tcl -- \
	      $(TOP_OPENROAD) -log $(TOP_LOGS)/handoff_slack_$${which}_$$corner.log flow/top/handoff_check.tcl || exit 1; \
	  done; \
	  echo "hand-off SDC, $$mode mode at $$corner:"; \
	  tclsh flow/top/handoff_compare.tcl 0.2 $(TOP_FINAL)/handoff_slack_$${mode}_$$corner.txt \
	    $(TOP_FINAL)/handoff_slack_lakeshore_mdp_$${mode}_$$corner.txt || exit 1; \
	done

# The interface's port timing table (doc/port_timing.rst) from this build's hand-off latency
# files. Run by hand on a layout whose sign-off is recorded, naming its run in PORT_TIMING_RUN.
PORT_TIMING_RUN ?= this build
.PHONY: port-timing-table
port-timing-table: top-views
	tclsh flow/top/port_timing_table.tcl $(TOP_FINAL) "$(PORT_TIMING_RUN)" doc/port_timing.rst
