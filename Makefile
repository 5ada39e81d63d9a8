# Ellijay-DMAP build and sign-off entry points.
SHELL := /bin/bash
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/dmap.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: help test signoff-ci signoff-early

help:
	@echo "make test          CI: lock, design, bench, mutants; flow through global placement; early sign-off; floorplan rules"
	@echo "make bench         every run of the testbench on the RTL (Verilator)"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make place         synthesis, floorplan and placement under build/flow"
	@echo "make stages        stage report on the newest placed or routed database"

# FUNCTION
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci

# CI
test: signoff-ci flow-ci signoff-early floorplan-check
