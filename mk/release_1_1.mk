# RELEASE 1.1 (ECO 1, learning freeze): SOURCES AND BENCH
# The RTL, model and bench of release 1.1 are the frozen ones of 1.0 with the patches in eco/ applied to a copy
# in build/eco1/src. The copy is made again when the content of any input changes. The model of the copy writes
# the bench's cases into build/eco1/src/cases.
ECO1_WORK    := build/eco1
ECO1_SRC     := $(ECO1_WORK)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO1_INPUTS   = $(sort $(wildcard rtl/*.sv model/*.py)) tb/dmap_tb.sv tb/sg13g2_slgcp_1.v $(ECO1_PATCHES)
ECO1_SRC_KEY  = $(eval ECO1_SRC_KEY := $(shell cat $(ECO1_INPUTS) | sha256sum | cut -c1-16))$(ECO1_SRC_KEY)
ECO1_CONFIG  := signoff/dmap_eco1.toml
ECO1_RTL_KEY  = $(eval ECO1_RTL_KEY := $(shell cat $(sort $(wildcard rtl/*.sv)) eco/rtl.patch | sha256sum | cut -c1-16))$(ECO1_RTL_KEY)

# The layout and its synthesis need the RTL alone, which has a copy of its own, so that the model and bench
# can change without a new layout.
ECO1_RTL := $(ECO1_WORK)/rtl
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_RTL)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco1-sources eco1-rtl

eco1-rtl: $(ECO1_RTL)/.key.$(ECO1_RTL_KEY)

$(ECO1_RTL)/.key.$(ECO1_RTL_KEY):
	@rm -rf $(ECO1_RTL) && mkdir -p $(ECO1_RTL)
	@cp -r rtl $(ECO1_RTL)/
	@patch --no-backup-if-mismatch -s -p1 -d $(ECO1_RTL) < eco/rtl.patch || { echo "eco1-rtl: FAIL, eco/rtl.patch does not apply"; exit 1; }
	@touch $@

eco1-sources: $(ECO1_SRC)/.key.$(ECO1_SRC_KEY)

$(ECO1_SRC)/.key.$(ECO1_SRC_KEY):
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO1_SRC)/model && python3 gen_cases.py ../cases > ../gen_cases.log 2>&1 || { tail -5 ../gen_cases.log; exit 1; }
	@touch $@
	@echo "eco1-sources: build/eco1/src from $(words $(ECO1_PATCHES)) patches"

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence of the changed layout, from the flow's own synthesis in the flow variant eco1.
ECO1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dmap/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dmap/eco1
ORFS_ECO1     = $(ORFS) FLOW_VARIANT=eco1
ECO1_SYNTH_KEY = $(eval ECO1_SYNTH_KEY := $(shell { echo $(FLOW_TOOLS) $(ECO1_RTL_KEY); cat flow/config.mk constraints/dmap_func.sdc; } | sha256sum | cut -c1-16))$(ECO1_SYNTH_KEY)

.PHONY: eco1-synth eco1-layout

eco1-synth: $(FLOW_STAMPS)/eco1_synth.$(ECO1_SYNTH_KEY)

$(FLOW_STAMPS)/eco1_synth.$(ECO1_SYNTH_KEY): | $(ECO1_RTL)/.key.$(ECO1_RTL_KEY)
	@mkdir -p $(FLOW_STAMPS) && rm -f $(FLOW_STAMPS)/eco1_synth.*
	@start=$$SECONDS; $(ORFS_ECO1) VERILOG_FILES="$(ECO1_RTL_FILES)" \
	  do-yosys-canonicalize do-yosys && echo "flow: eco1 synthesis took $$((SECONDS - start)) s"
	@touch $@

# THE CHANGE ON THE ROUTED DATABASE
# flow/eco1.tcl on the final database of release 1.0 writes 6_1_fill.odb of the variant eco1, and the flow's
# finishing steps make its final database, netlist, parasitics and GDS, with the same reports as release 1.0.
# A clean incremental route ends in a few iterations; a violation left after 24 stops the stage.
ECO1_ROUTE_ITERATIONS := 24
ECO1_FLOW_INPUTS = $(addprefix flow/,eco1.tcl eco_steps.tcl register_loads.tcl final_report_pre.tcl final_timing.tcl \
                   clock_report.tcl clock_figures.tcl)
ECO1_KEY = $(eval ECO1_KEY := $(shell { echo $(FINAL_KEY) $(ECO1_RTL_KEY) $(ECO1_ROUTE_ITERATIONS); cat $(ECO1_FLOW_INPUTS); } | sha256sum | cut -c1-16))$(ECO1_KEY)

eco1-layout: $(FLOW_STAMPS)/eco1.$(ECO1_KEY)

$(FLOW_STAMPS)/eco1.$(ECO1_KEY): $(FLOW_STAMPS)/final.$(FINAL_KEY) | $(ECO1_RTL)/.key.$(ECO1_RTL_KEY)
	@rm -f $(FLOW_STAMPS)/eco1.* $(FLOW_STAMPS)/eco1_views.*
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	@rm -f $(addprefix $(ECO1_RESULTS)/,6_* 5_route.sdc eco1_*)
	@start=$$SECONDS; ECO1_BASE_DB=$(FLOW_RESULTS)/6_final.odb ECO1_BASE_RESULTS=$(FLOW_RESULTS) \
	  ECO1_BASE_REPORTS=$(FLOW_REPORTS) ECO1_RTL_TOP=$(ECO1_RTL)/rtl/dmap.sv ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
	  $(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1 > /dev/null \
	  && echo "flow: eco1 change took $$((SECONDS - start)) s" \
	  || { tail -5 $(ECO1_REPORTS)/eco1.txt 2>/dev/null; exit 1; }
	@cat $(ECO1_REPORTS)/eco1.txt
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	@start=$$SECONDS; $(ORFS_ECO1) do-6_final.sdc do-6_report do-gds && echo "flow: eco1 finish took $$((SECONDS - start)) s"
	$(call final_reports,$(ECO1_RESULTS),$(ECO1_REPORTS),$(ORFS_ECO1))
	@touch $@

# VIEWS OF RELEASE 1.1
# From the changed layout, by the same steps as those of 1.0, the spare list marking the spares in use.
ECO1_VIEWS := $(ECO1_WORK)/views
ECO1_VIEWS_KEY = $(eval ECO1_VIEWS_KEY := $(shell { echo $(ECO1_KEY); cat $(VIEWS_INPUTS); } | sha256sum | cut -c1-16))$(ECO1_VIEWS_KEY)
ECO1_VIEW_ARGS = FLOW_RESULTS=$(ECO1_RESULTS) FLOW_REPORTS=$(ECO1_REPORTS) VIEWS=$(ECO1_VIEWS) FLOW_ARGS=FLOW_VARIANT=eco1 \
                 STAGE_OUT=$(ECO1_WORK)/stages/stages.rst STAGE_RTL="$(ECO1_RTL_FILES)" VIEW_SPARES_USED=1

.PHONY: eco1-views eco1-views-commit eco1-views-manifest-check signoff-ci-eco1 signoff-eco1 eco1-layout-picture

eco1-views: $(FLOW_STAMPS)/eco1_views.$(ECO1_VIEWS_KEY)

$(FLOW_STAMPS)/eco1_views.$(ECO1_VIEWS_KEY): $(FLOW_STAMPS)/eco1.$(ECO1_KEY)
	@rm -f $(FLOW_STAMPS)/eco1_views.*
	$(MAKE) --no-print-directory views-build $(ECO1_VIEW_ARGS)
	@touch $@

eco1-views-commit: eco1-views
	$(MAKE) --no-print-directory views-commit-only $(ECO1_VIEW_ARGS) VIEWS_COMMITTED=views/eco1 \
	  VIEWS_BUILD="checkout $$(git describe --always --dirty 2>/dev/null || echo unknown), flow key eco1.$(ECO1_KEY)"

eco1-views-manifest-check:
	$(MAKE) --no-print-directory views-manifest-check VIEWS=$(ECO1_VIEWS) VIEWS_COMMITTED=views/eco1

# CI
signoff-ci-eco1: eco1-sources
	signoff run $(ECO1_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-eco1

# SIGN-OFF OF RELEASE 1.1
# The sign-off command on the changed layout, then the project's own checks on it, as for release 1.0.
ECO1_SIGNOFF_OUT := build/signoff/dmap_eco1
ECO1_CHECKS      := build/checks/eco1
ECO1_EM_KEPT     := $(ECO1_CHECKS)/em/currents

signoff-eco1: eco1-sources eco1-views eco1-synth
	@failed=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed=1; \
	mkdir -p $(ECO1_EM_KEPT) && cp $(ECO1_SIGNOFF_OUT)/ir/*.current.csv $(ECO1_EM_KEPT)/ || failed=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_SIGNOFF=$(ECO1_SIGNOFF_OUT) CHECKS_WORK=$(ECO1_CHECKS) \
	  XCHECK_RTL="$(ECO1_RTL_FILES)" || failed=1; \
	$(MAKE) --no-print-directory stages STAGE_DB=$(ECO1_SIGNOFF_OUT)/layout/final.odb STAGE_OUT=$(ECO1_WORK)/stages/stages.rst \
	  STAGE_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef STAGE_TREE=1 \
	  STAGE_RTL="$(ECO1_RTL_FILES)" || failed=1; \
	$(MAKE) --no-print-directory -o place floorplan-check FPC_PLACED_DB=$(ECO1_RESULTS)/6_final.odb \
	  FPC_REPORT=$(ECO1_REPORTS)/floorplan_check.txt || failed=1; \
	$(MAKE) --no-print-directory -o final utilization-final UTIL_FINAL_DB=$(ECO1_RESULTS)/6_final.odb \
	  UTIL_FINAL_REPORT=$(ECO1_REPORTS)/utilization_final.txt || failed=1; \
	$(MAKE) --no-print-directory clone-check CLONE_DB=$(ECO1_SIGNOFF_OUT)/layout/final.odb \
	  CLONE_LIST=$(ECO1_REPORTS)/clone_list.tsv CHECKS_WORK=$(ECO1_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory handoff-sdc-check VIEWS=$(ECO1_VIEWS) HANDOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json \
	  CHECKS_WORK=$(ECO1_CHECKS) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "make signoff-eco1: every part passed"; else echo "make signoff-eco1: FAIL, see above"; fi; \
	exit $$failed

# PICTURE
eco1-layout-picture: eco1-layout
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(ECO1_RESULTS)/6_final.def $(ECO1_WORK)/dmap_layout.png

# DENSITY PROBE
# The kit's density rules on the GDS of release 1.1, which the sign-off configurations leave out (the
# [decks] density option is off); DENSITY_CONFIG=signoff/dmap.toml probes release 1.0. The probe copies the
# configuration into build/density-probe with that option on and runs the drc check alone, printing the
# deck's density table. The block draws no fill
# shapes, so the probe fails today (runs/eco1_learning_freeze.rst, Density probe); it is in neither make
# signoff nor make test.
DENSITY_CONFIG ?= $(ECO1_CONFIG)
DENSITY_PROBE  := build/density-probe

.PHONY: density-probe

density-probe: eco1-sources
	@mkdir -p $(DENSITY_PROBE)
	@{ cat $(DENSITY_CONFIG); printf '\n[decks]\ndensity = true\n'; } > $(DENSITY_PROBE)/$(notdir $(DENSITY_CONFIG))
	@failed=0; \
	signoff run $(DENSITY_PROBE)/$(notdir $(DENSITY_CONFIG)) --only drc -j $(SIGNOFF_JOBS) --out $(DENSITY_PROBE)/out || failed=1; \
	grep -h 'Density %' $(DENSITY_PROBE)/out/drc/density.log | sed 's/.*: *\([A-Za-z0-9]* *Density\)/\1/' \
	  || { echo "density-probe: FAIL, no density table in $(DENSITY_PROBE)/out/drc/density.log"; failed=1; }; \
	exit $$failed
