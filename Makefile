# Ellijay-DMAP build and sign-off entry points.
SHELL := /bin/bash
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/dmap.toml
CI_CHECKS := lock,design,bench,coverage,mutants
EARLY_DB := build/flow/results/ihp-sg13g2/dmap/base/3_3_place_gp.odb

include $(sort $(wildcard mk/*.mk))

.PHONY: help test signoff signoff-dmap signoff-eco1 signoff-ci signoff-ci-eco1 signoff-early release

help:
	@echo "make test          CI: lock, design, bench, mutants; flow through global placement; early sign-off; floorplan rules;"
	@echo "                   the bench runs of both levels from random starts"
	@echo "make bench         every run of the testbench on the RTL (Verilator)"
	@echo "make bench-random  the sign-off bench runs of both levels, each from three random start states"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make place         synthesis, floorplan and placement under build/flow"
	@echo "make stages        stage report on the newest placed or routed database"
	@echo "make flow-ci       flow through global placement with its own checks"
	@echo "make floorplan-check  floorplan and scan rules on the placed design"
	@echo "make own-checks    scan shift, four-state reset, electromigration and update loop"
	@echo "make metal-eco-check  a spare buffer wired into one net of the final layout, routed incrementally"
	@echo "make clone-check   every clk register over 16 loads on the final layout is cloned and listed"
	@echo "make views         hand-off views in build/views: GDS, LEF, Liberty, netlist, SPEF, SDC, stage report, lists"
	@echo "make views-commit  copy the text views into views/ with the MD5 manifest of the others"
	@echo "make signoff       the three levels from the RTL: release 1.0 (dmap), its metal-only change, release 1.1"
	@echo "                   (dmap_eco1), and stepping B0, release 1.2 (dmap_b0)"
	@echo "make signoff-dmap  release 1.0: flow to GDS, views, signoff run, own checks, stage report"
	@echo "make signoff-eco1  release 1.1: the change on the 1.0 database, its views, signoff run and own checks"
	@echo "make signoff-b0    release 1.2: the B0 layout to GDS with fill, views, signoff run, own checks"
	@echo "make skew-check    clock skew of every timed register pair, insertion and spread (SKEW_SIGNOFF=...)"
	@echo "make release       signoff run --release on the three levels: nothing open, release faults included"
	@echo "make density-probe the kit's density rules on the GDS of 1.1 (DENSITY_CONFIG=...), outside sign-off"

# FUNCTION
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci

# The early run judges constraints and taps on the database that CI placed.
signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out build/signoff-early

# SIGN-OFF
# The whole chain from the RTL: the flow to GDS and the hand-off views, the
# sign-off command over every check, then the project's own checks on its
# layout and parasitics, the stage report, the floorplan and scan rules, the
# utilization of the routed L, the clone list, the hand-off SDCs and a
# metal-only change routed incrementally on the final layout. Every part runs, so that one miss does not
# hide another, and the target fails if any part did. SIGNOFF_FLAGS passes
# --record or --release to the sign-off command.
SIGNOFF_OUT   := build/signoff/dmap
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# The supply currents of the last sign-off run are kept outside its folder,
# which every run empties, so that the electromigration fault of a later run
# has them to damage.
EM_KEPT := build/checks/em/currents

# The B0 layout and its views read nothing of the 1.0 build, so they are made in the background beside
# releases 1.0 and 1.1, each flow at its own pinned thread count; their log is B0_LAYOUT_LOG. The sign-off of
# B0 waits for both, since its [frozen] table reads the 1.0 final database. A failed background build shows
# its log's end, and the sign-off of B0 then runs the missing stages again in the foreground.
B0_LAYOUT_LOG := build/logs/b0_layout.log

signoff:
	@failed=0; start=$$SECONDS; mkdir -p $(dir $(B0_LAYOUT_LOG)); \
	echo "make signoff: the B0 layout and views in the background, log $(B0_LAYOUT_LOG)"; \
	$(MAKE) --no-print-directory b0-sources b0-rcx b0-views > $(B0_LAYOUT_LOG) 2>&1 & b0_layout=$$!; \
	$(MAKE) --no-print-directory signoff-dmap || failed=1; \
	$(MAKE) --no-print-directory signoff-eco1 || failed=1; \
	if wait $$b0_layout; then \
	  echo "make signoff: B0 layout and views built after $$((SECONDS - start)) s"; grep '^flow: ' $(B0_LAYOUT_LOG); \
	else \
	  echo "make signoff: the B0 layout in the background failed, its log ends:"; tail -20 $(B0_LAYOUT_LOG); \
	fi; \
	$(MAKE) --no-print-directory signoff-b0 || failed=1; \
	echo "make signoff: took $$((SECONDS - start)) s"; \
	if [ $$failed -eq 0 ]; then echo "make signoff: three levels, every part passed"; else echo "make signoff: FAIL, see above"; fi; \
	exit $$failed

signoff-dmap: views
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed=1; \
	mkdir -p $(EM_KEPT) && cp $(SIGNOFF_OUT)/ir/*.current.csv $(EM_KEPT)/ || failed=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_SIGNOFF=$(SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory stages STAGE_DB=$(SIGNOFF_OUT)/layout/final.odb \
	  STAGE_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef STAGE_TREE=1 || failed=1; \
	$(MAKE) --no-print-directory floorplan-check utilization-final || failed=1; \
	$(MAKE) --no-print-directory clone-check CLONE_DB=$(SIGNOFF_OUT)/layout/final.odb || failed=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || failed=1; \
	$(MAKE) --no-print-directory metal-eco-check || failed=1; \
	if [ $$failed -eq 0 ]; then echo "make signoff-dmap: every part passed"; else echo "make signoff-dmap: FAIL, see above"; fi; \
	exit $$failed

# RELEASE
# The release bars on the build that make signoff left: nothing may be open,
# and the faults marked for the release run on copies of that build.
release: eco1-sources b0-sources b0-rcx
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release || failed=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_eco1 || failed=1; \
	signoff run $(B0_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_b0 || failed=1; \
	exit $$failed

# CI
test: signoff-ci signoff-ci-eco1 signoff-ci-b0 flow-ci signoff-early floorplan-check bench-random
