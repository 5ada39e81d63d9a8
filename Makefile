# Ellijay-DMAP build and sign-off entry points.
SHELL := /bin/bash
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/dmap.toml
CI_CHECKS := lock,design,bench,coverage,mutants
EARLY_DB := build/flow/results/ihp-sg13g2/dmap/base/3_3_place_gp.odb

include $(sort $(wildcard mk/*.mk))

.PHONY: help test signoff-ci signoff-early

help:
	@echo "make test          CI: lock, design, bench, mutants; flow through global placement; early sign-off; floorplan rules"
	@echo "make bench         every run of the testbench on the RTL (Verilator)"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make place         synthesis, floorplan and placement under build/flow"
	@echo "make stages        stage report on the newest placed or routed database"
	@echo "make flow-ci       flow through global placement with its own checks"
	@echo "make floorplan-check  floorplan and scan rules on the placed design"
	@echo "make own-checks    scan shift, four-state reset, electromigration and update loop"

# FUNCTION
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci

# The early run judges constraints and taps on the database that CI placed.
signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out build/signoff-early

# CI
test: signoff-ci flow-ci signoff-early floorplan-check
