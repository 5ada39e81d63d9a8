# PHYSICAL FLOW
# OpenROAD-flow-scripts with flow/config.mk. A stage is redone when the content
# of its inputs changes: each one leaves a stamp named by the hash of its
# inputs and of the stage before it, since file dates mean nothing in a fresh
# checkout. FLOW_ARGS passes extra variables to the flow and enters the hash.
FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dmap/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dmap/base
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/dmap/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_ARGS    ?=

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk $(FLOW_ARGS)
FLOW_OPENROAD = openroad -no_init -exit -threads 8

# STAGE KEYS
flow_hash = $(shell cat $(1) | sha256sum | cut -c1-16)
FLOW_TOOLS = $(eval FLOW_TOOLS := $(shell { openroad -version; yosys -V; } 2>&1 | sha256sum | cut -c1-16))$(FLOW_TOOLS)

SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) constraints/dmap_func.sdc flow/config.mk
FLOORPLAN_INPUTS = $(addprefix flow/,scan_swap.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl make_tracks.tcl fastroute.tcl)
GPL_INPUTS       = $(addprefix flow/,global_place_post.tcl scan_stitch.tcl clone.tcl)
PLACE_INPUTS     = flow/detail_place_post.tcl

SYNTH_KEY     = $(eval SYNTH_KEY := $(shell { echo $(FLOW_TOOLS) '$(FLOW_ARGS)'; cat $(SYNTH_INPUTS); } | sha256sum | cut -c1-16))$(SYNTH_KEY)
FLOORPLAN_KEY = $(eval FLOORPLAN_KEY := $(shell { echo $(SYNTH_KEY); cat $(FLOORPLAN_INPUTS); } | sha256sum | cut -c1-16))$(FLOORPLAN_KEY)
GPL_KEY       = $(eval GPL_KEY := $(shell { echo $(FLOORPLAN_KEY); cat $(GPL_INPUTS); } | sha256sum | cut -c1-16))$(GPL_KEY)
PLACE_KEY     = $(eval PLACE_KEY := $(shell { echo $(GPL_KEY); cat $(PLACE_INPUTS); } | sha256sum | cut -c1-16))$(PLACE_KEY)

# A stage that runs first removes its own stamps and those after it, so that
# no older stamp can stand for what is now in the results.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@rm -f $(addprefix $(FLOW_STAMPS)/,$(addsuffix .*,$(1)))
	@start=$$SECONDS; $(ORFS) $(2) && echo "flow: $(firstword $(1)) took $$((SECONDS - start)) s"
	@touch $@
endef

.PHONY: synth floorplan global-place place flow-ci floorplan-check utilization layout-picture

synth: $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
global-place: $(FLOW_STAMPS)/gpl.$(GPL_KEY)
place: $(FLOW_STAMPS)/place.$(PLACE_KEY)

$(FLOW_STAMPS)/synth.$(SYNTH_KEY):
	$(call flow_stage,synth floorplan gpl place,do-yosys-canonicalize do-yosys do-1_synth)
	UTIL_DB=$(FLOW_RESULTS)/1_synth.odb UTIL_REPORT=$(FLOW_REPORTS)/utilization_synth.txt \
	  CORE_AREA="$$(sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)" $(FLOW_OPENROAD) scripts/utilization.tcl

$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY): $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
	$(call flow_stage,floorplan gpl place,do-floorplan)
	UTIL_DB=$(FLOW_RESULTS)/2_1_floorplan.odb UTIL_TARGET=0.53 UTIL_TOLERANCE=100 \
	  UTIL_REPORT=$(FLOW_REPORTS)/utilization_floorplan.txt $(FLOW_OPENROAD) scripts/utilization.tcl

$(FLOW_STAMPS)/gpl.$(GPL_KEY): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call flow_stage,gpl place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(FLOW_STAMPS)/place.$(PLACE_KEY): $(FLOW_STAMPS)/gpl.$(GPL_KEY)
	$(call flow_stage,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	UTIL_DB=$(FLOW_RESULTS)/3_place.odb UTIL_REPORT=$(FLOW_REPORTS)/utilization_placed.txt \
	  $(FLOW_OPENROAD) scripts/utilization.tcl

# CI
# Through global placement, then the flow's own checks on that database.
flow-ci: global-place
	CI_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CI_SDC=constraints/dmap_func.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

floorplan-check: place
	FPC_PLACED_DB=$(FLOW_RESULTS)/3_place.odb FPC_FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	  FPC_CONFIG=flow/config.mk FPC_REPORT=$(FLOW_REPORTS)/floorplan_check.txt \
	  $(FLOW_OPENROAD) scripts/floorplan_check.tcl

utilization: floorplan
	UTIL_DB=$(FLOW_RESULTS)/2_1_floorplan.odb UTIL_TARGET=0.53 \
	  UTIL_REPORT=$(FLOW_REPORTS)/utilization_floorplan.txt $(FLOW_OPENROAD) scripts/utilization.tcl

# PICTURE
layout-picture: place
	@mkdir -p $(FLOW_WORK)/picture
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/picture/dmap_placed.def' > $(FLOW_WORK)/picture/write_def.tcl
	$(FLOW_OPENROAD) $(FLOW_WORK)/picture/write_def.tcl
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(FLOW_WORK)/picture/dmap_placed.def $(FLOW_WORK)/dmap_placed.png
