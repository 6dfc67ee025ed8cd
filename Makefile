# lakeshore-mdp: bench, flows of both levels, sign-off and CI

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci bench function lane top early signoff clean
all: lane-place top-place

include flow/lane.mk
include flow/top.mk

# Top-level testbench, every run
bench:
	bash tb/run.sh

# Function checks of both levels: design rules, bench on the RTL, mutants
function:
	signoff run signoff/lakeshore_mdp.toml --only lock,design,bench,mutants --out build/signoff/top_function
	signoff run signoff/mdp_lane.toml --only lock,design,bench,mutants --out build/signoff/lane_function

# Constraints and taps before routing, at both levels
early: lane-global top-synth
	signoff run signoff/mdp_lane.toml --early build/lane/global.odb --out build/signoff/lane_early
	signoff run signoff/lakeshore_mdp.toml --early build/top/synth.v --out build/signoff/top_early

lane: lane-place lane-abstract
top: top-place

# CI: function checks, the lane through global placement with its checks, early runs
ci: function lane-ci early

clean:
	rm -rf build/*
