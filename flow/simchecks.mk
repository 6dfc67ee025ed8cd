# Simulation checks of the specification: divider phase, scan shift and the four-state reset

SIMCHECK_TOP_NETLIST ?= build/top/final/lakeshore_mdp.v
SIMCHECK_LANE_NETLIST ?= build/lane/final/mdp_lane.v
SIMCHECK_LANE_LEF ?= build/lane/final/mdp_lane.lef
SIMCHECK_TOP_FINAL ?= build/top/final
SIMCHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

SIMCHECKS := simcheck-divider-rtl simcheck-divider-gate simcheck-divider-timed-ss simcheck-divider-timed-ff \
  simcheck-scan-lane simcheck-scan-top simcheck-reset-rtl simcheck-reset-gate

.PHONY: simchecks simchecks-selftest simchecks-selftest-timed $(SIMCHECKS)

# Every check runs, three at a time, and each writes its report under build/checks/
simchecks:
	@$(SIMCHECK_MAKE) -k -j 3 --output-sync=target $(SIMCHECKS)

simcheck-divider-rtl:
	bash tests/divider_phase/run.sh

simcheck-divider-gate:
	bash tests/divider_phase/run.sh --netlist $(SIMCHECK_TOP_NETLIST)

# The final netlist with the routed top's delays, clocks low for the specification's wait around
# each scan_mode change; each writes its report under build/simchecks/divider_timed/
simcheck-divider-timed-ss:
	bash tests/divider_phase/run.sh --timed SS --final $(SIMCHECK_TOP_FINAL)

simcheck-divider-timed-ff:
	bash tests/divider_phase/run.sh --timed FF --final $(SIMCHECK_TOP_FINAL)

simcheck-scan-lane:
	bash tests/scan_shift/run.sh --netlist $(SIMCHECK_LANE_NETLIST)

simcheck-scan-top:
	bash tests/scan_shift/run.sh --netlist $(SIMCHECK_TOP_NETLIST) --lane $(SIMCHECK_LANE_NETLIST) \
	  --lane-lef $(SIMCHECK_LANE_LEF)

simcheck-reset-rtl:
	bash tests/reset_four_state/run.sh

simcheck-reset-gate:
	bash tests/reset_four_state/run.sh --netlist $(SIMCHECK_TOP_NETLIST) --lane $(SIMCHECK_LANE_NETLIST)

# Each check on its bad inputs, where it must fail with the line given
SIMCHECK_EXPECT := bash tests/common/expect_fail.sh

simchecks-selftest:
	$(SIMCHECK_EXPECT) 'divider lane 5 +OUT OF PHASE' \
	  bash tests/divider_phase/run.sh --case tests/cases/divider_sync_early.sv --variant case_sync_early
	$(SIMCHECK_EXPECT) 'divider clk_h +OUT OF PHASE .* [1-9][0-9]*$$' \
	  bash tests/divider_phase/run.sh --case tests/cases/divider_scan_unheld.sv --variant case_scan_unheld
	$(SIMCHECK_EXPECT) 'build/simchecks/missing.v is missing' \
	  bash tests/divider_phase/run.sh --netlist build/simchecks/missing.v --variant case_missing
	$(SIMCHECK_EXPECT) 'build/simchecks/missing/lakeshore_mdp.v is missing' \
	  bash tests/divider_phase/run.sh --timed FF --final build/simchecks/missing --variant case_missing
	$(SIMCHECK_EXPECT) 'SCAN SHIFT FAIL: 2 of 4 chains' \
	  bash tests/scan_shift/run.sh --netlist tests/cases/scan_lane_faults.v --variant case_faults
	$(SIMCHECK_EXPECT) 'chain 3 is open after flop_3_0' \
	  bash tests/scan_shift/run.sh --netlist tests/cases/scan_lane_open.v --variant case_open
	$(SIMCHECK_EXPECT) 'output axi_awready +0 +[1-9]' \
	  bash tests/reset_four_state/run.sh --case tests/cases/reset_axi_stuck_released.sv --variant case_axi_stuck
	$(SIMCHECK_EXPECT) 'build/simchecks/missing.v is missing' \
	  bash tests/reset_four_state/run.sh --netlist build/simchecks/missing.v --lane build/simchecks/missing.v \
	  --variant case_missing

# The timed divider check on a wait shorter than the trunk's delay, which needs the routed top, so
# it runs after the build in make signoff and not in CI
simchecks-selftest-timed:
	$(SIMCHECK_EXPECT) 'divider lane [0-7] +OUT OF PHASE' \
	  bash tests/divider_phase/run.sh --timed SS --final $(SIMCHECK_TOP_FINAL) \
	  --rule tests/cases/divider_timed_short_wait.rst --variant case_short_wait
