# The project's own checks on the final databases of both levels, and their self-test

CHECKS_REPORTS := build/checks
CHECKS_RUN := bash scripts/run_check.sh
CHECKS_STA := sta -no_init -no_splash -exit
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 3

# Final views: netlists, parasitics per corner (NAME_CORNER.spef) and databases
CHECKS_LANE_FINAL ?= build/lane/final
CHECKS_TOP_FINAL ?= build/top/final

# Every check runs, whichever fails first
.PHONY: checks checks-flat checks-clock checks-physical checks-window
checks:
	@failed=0; \
	for target in checks-flat checks-clock checks-physical checks-window; do \
	  $(MAKE) --no-print-directory -f flow/checks.mk $$target || failed=1; \
	done; \
	exit $$failed

# Flat timing, every mode and corner in a session of its own
checks-flat:
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORTS=$(CHECKS_REPORTS) \
	    CHECK_LANE_NETLIST=$(CHECKS_LANE_FINAL)/mdp_lane.v CHECK_TOP_NETLIST=$(CHECKS_TOP_FINAL)/lakeshore_mdp.v \
	    CHECK_LANE_SPEF=$(CHECKS_LANE_FINAL)/mdp_lane_$$corner.spef CHECK_TOP_SPEF=$(CHECKS_TOP_FINAL)/lakeshore_mdp_$$corner.spef \
	    $(CHECKS_RUN) $(CHECKS_REPORTS)/flat_timing_$${mode}_$$corner.log $(CHECKS_STA) scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# Insertion, skew and crossing match, functional mode at SS
checks-clock:
	@CHECK_REPORTS=$(CHECKS_REPORTS) \
	  CHECK_LANE_NETLIST=$(CHECKS_LANE_FINAL)/mdp_lane.v CHECK_TOP_NETLIST=$(CHECKS_TOP_FINAL)/lakeshore_mdp.v \
	  CHECK_LANE_SPEF=$(CHECKS_LANE_FINAL)/mdp_lane_SS.spef CHECK_TOP_SPEF=$(CHECKS_TOP_FINAL)/lakeshore_mdp_SS.spef \
	  $(CHECKS_RUN) $(CHECKS_REPORTS)/clock_insertion.log $(CHECKS_STA) scripts/clock_insertion.tcl

# SLVT share, utilization, cell count and channels, each level
checks-physical:
	@failed=0; \
	CHECK_DB=$(CHECKS_LANE_FINAL)/mdp_lane.odb CHECK_TARGETS=flow/lane/targets.tcl CHECK_REPORTS=$(CHECKS_REPORTS) \
	  $(CHECKS_RUN) $(CHECKS_REPORTS)/physical_lane.log $(CHECKS_OPENROAD) scripts/check_physical.tcl || failed=1; \
	CHECK_DB=$(CHECKS_TOP_FINAL)/lakeshore_mdp.odb CHECK_TARGETS=flow/top/targets.tcl CHECK_REPORTS=$(CHECKS_REPORTS) \
	  $(CHECKS_RUN) $(CHECKS_REPORTS)/physical_top.log $(CHECKS_OPENROAD) scripts/check_physical.tcl || failed=1; \
	exit $$failed

# Clocks low around each scan_mode change, at the bypass muxes and the registers behind scan_mode
checks-window:
	@failed=0; \
	for corner in SS FF; do \
	  CHECK_CORNER=$$corner CHECK_REPORTS=$(CHECKS_REPORTS) \
	  CHECK_LANE_NETLIST=$(CHECKS_LANE_FINAL)/mdp_lane.v CHECK_TOP_NETLIST=$(CHECKS_TOP_FINAL)/lakeshore_mdp.v \
	  CHECK_LANE_SPEF=$(CHECKS_LANE_FINAL)/mdp_lane_$$corner.spef CHECK_TOP_SPEF=$(CHECKS_TOP_FINAL)/lakeshore_mdp_$$corner.spef \
	  $(CHECKS_RUN) $(CHECKS_REPORTS)/scan_mode_window_$$corner.log $(CHECKS_STA) scripts/scan_mode_window.tcl || failed=1; \
	done; \
	exit $$failed

# Self-test: each check must fail on its bad input, for the reason given
CHECKS_SELFTEST := $(CHECKS_REPORTS)/selftest
CHECKS_LATE_CLOCK := tests/cases/flat_late_clock
CHECKS_LATE_CLOCK_INPUTS := CHECK_LANES=1 CHECK_REPORTS=$(CHECKS_SELFTEST) CHECK_SDC=$(CHECKS_LATE_CLOCK)/func.sdc \
  CHECK_LANE_NETLIST=$(CHECKS_LATE_CLOCK)/mdp_lane.v CHECK_TOP_NETLIST=$(CHECKS_LATE_CLOCK)/lakeshore_mdp.v \
  CHECK_LANE_SPEF=$(CHECKS_LATE_CLOCK)/mdp_lane.spef CHECK_TOP_SPEF=$(CHECKS_LATE_CLOCK)/lakeshore_mdp.spef
CHECKS_WINDOW := tests/cases/scan_mode_window
CHECKS_WINDOW_INPUTS := CHECK_LANES=1 CHECK_REPORTS=$(CHECKS_SELFTEST) CHECK_SDC=$(CHECKS_WINDOW)/func.sdc \
  CHECK_RULE=$(CHECKS_WINDOW)/short_window.rst \
  CHECK_LANE_NETLIST=$(CHECKS_WINDOW)/mdp_lane.v CHECK_TOP_NETLIST=$(CHECKS_WINDOW)/lakeshore_mdp.v \
  CHECK_LANE_SPEF=$(CHECKS_WINDOW)/mdp_lane.spef CHECK_TOP_SPEF=$(CHECKS_WINDOW)/lakeshore_mdp.spef

.PHONY: checks-selftest
checks-selftest:
	@mkdir -p $(CHECKS_SELFTEST); \
	failed=0; \
	$(CHECKS_LATE_CLOCK_INPUTS) $(CHECKS_RUN) --expect "hold WNS" \
	  $(CHECKS_SELFTEST)/flat_timing.log $(CHECKS_STA) scripts/flat_timing.tcl || failed=1; \
	$(CHECKS_LATE_CLOCK_INPUTS) CHECK_TOP_SPEF=$(CHECKS_LATE_CLOCK)/missing.spef CHECK_REPORTS=$(CHECKS_SELFTEST)/missing \
	  $(CHECKS_RUN) --expect "missing file" \
	  $(CHECKS_SELFTEST)/missing/flat_timing.log $(CHECKS_STA) scripts/flat_timing.tcl || failed=1; \
	$(CHECKS_LATE_CLOCK_INPUTS) $(CHECKS_RUN) --expect "lane 0 clk_core insertion" \
	  $(CHECKS_SELFTEST)/clock_insertion.log $(CHECKS_STA) scripts/clock_insertion.tcl || failed=1; \
	CHECK_DB=$(CHECKS_SELFTEST)/lane_slvt.odb $(CHECKS_OPENROAD) tests/cases/physical/lane_slvt.tcl \
	  > $(CHECKS_SELFTEST)/lane_slvt_database.log 2>&1 || failed=1; \
	CHECK_DB=$(CHECKS_SELFTEST)/lane_slvt.odb CHECK_TARGETS=flow/lane/targets.tcl CHECK_REPORTS=$(CHECKS_SELFTEST) \
	  $(CHECKS_RUN) --expect "SLVT 50.0% of cells" \
	  $(CHECKS_SELFTEST)/physical_lane.log $(CHECKS_OPENROAD) scripts/check_physical.tcl || failed=1; \
	CHECK_DB=$(CHECKS_SELFTEST)/top_wide_channel.odb $(CHECKS_OPENROAD) tests/cases/physical/top_wide_channel.tcl \
	  > $(CHECKS_SELFTEST)/top_wide_channel_database.log 2>&1 || failed=1; \
	CHECK_DB=$(CHECKS_SELFTEST)/top_wide_channel.odb CHECK_TARGETS=flow/top/targets.tcl CHECK_REPORTS=$(CHECKS_SELFTEST) \
	  $(CHECKS_RUN) --expect "channel u_lane_3 to u_lane_4 20.000 um" \
	  $(CHECKS_SELFTEST)/physical_top.log $(CHECKS_OPENROAD) scripts/check_physical.tcl || failed=1; \
	$(CHECKS_WINDOW_INPUTS) $(CHECKS_RUN) --expect "u_divider_0.u_lane_h_mux before the change" \
	  $(CHECKS_SELFTEST)/scan_mode_window.log $(CHECKS_STA) scripts/scan_mode_window.tcl || failed=1; \
	$(CHECKS_WINDOW_INPUTS) CHECK_RULE=$(CHECKS_WINDOW)/missing.rst CHECK_REPORTS=$(CHECKS_SELFTEST)/missing \
	  $(CHECKS_RUN) --expect "missing file" \
	  $(CHECKS_SELFTEST)/missing/scan_mode_window.log $(CHECKS_STA) scripts/scan_mode_window.tcl || failed=1; \
	exit $$failed

# Development only: the same checks on unfinished databases, with estimated parasitics, under
# build/checks_trial. The reports and verdicts say so, and sign-off never runs this.
CHECKS_TRIAL := build/checks_trial
CHECKS_TRIAL_LANE_DB ?= build/lane/cts.odb
CHECKS_TRIAL_TOP_DB ?= build/top/placed.odb

.PHONY: checks-trial
checks-trial:
	mkdir -p $(CHECKS_TRIAL)
	CHECK_DEVELOPMENT=1 CHECK_DB=$(CHECKS_TRIAL_LANE_DB) CHECK_TRIAL=$(CHECKS_TRIAL) \
	  $(CHECKS_OPENROAD) -log $(CHECKS_TRIAL)/lane_views.log scripts/trial_views.tcl > /dev/null
	CHECK_DEVELOPMENT=1 CHECK_DB=$(CHECKS_TRIAL_TOP_DB) CHECK_TRIAL=$(CHECKS_TRIAL) TOP_LANE_LIB=build/lane/abstract/mdp_lane_SS.lib \
	  $(CHECKS_OPENROAD) -log $(CHECKS_TRIAL)/top_views.log scripts/trial_views.tcl > /dev/null
	-CHECK_DEVELOPMENT=1 $(MAKE) --no-print-directory -f flow/checks.mk checks-flat \
	  CHECKS_REPORTS=$(CHECKS_TRIAL)/reports CHECKS_LANE_FINAL=$(CHECKS_TRIAL) CHECKS_TOP_FINAL=$(CHECKS_TRIAL)
	-CHECK_DEVELOPMENT=1 $(MAKE) --no-print-directory -f flow/checks.mk checks-clock \
	  CHECKS_REPORTS=$(CHECKS_TRIAL)/reports CHECKS_LANE_FINAL=$(CHECKS_TRIAL) CHECKS_TOP_FINAL=$(CHECKS_TRIAL)
	-CHECK_DEVELOPMENT=1 CHECK_DB=$(CHECKS_TRIAL_LANE_DB) CHECK_TARGETS=flow/lane/targets.tcl CHECK_REPORTS=$(CHECKS_TRIAL)/reports \
	  $(CHECKS_RUN) $(CHECKS_TRIAL)/reports/physical_lane.log $(CHECKS_OPENROAD) scripts/check_physical.tcl
	-CHECK_DEVELOPMENT=1 CHECK_DB=$(CHECKS_TRIAL_TOP_DB) CHECK_TARGETS=flow/top/targets.tcl CHECK_REPORTS=$(CHECKS_TRIAL)/reports \
	  $(CHECKS_RUN) $(CHECKS_TRIAL)/reports/physical_top.log $(CHECKS_OPENROAD) scripts/check_physical.tcl
