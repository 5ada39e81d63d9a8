# PHYSICAL FLOW
# OpenROAD-flow-scripts with flow/config.mk. A stage is redone when the content
# of its inputs changes: each one leaves a stamp named by the hash of its
# inputs and of the stage before it, since file dates mean nothing in a fresh
# checkout. FLOW_ARGS passes extra variables to the flow and enters the hash.
#
# FLOW_VARIANT=b0 runs the same stages on stepping B0 (flow/stages_b0.mk), with
# its own configuration, sources, results and stamps.
FLOW_VARIANT ?= base
FLOW_CONFIG  := flow/config.mk
FLOW_RTL      = $(sort $(wildcard rtl/*.sv))
ifneq ($(FLOW_VARIANT),base)
include flow/stages_$(FLOW_VARIANT).mk
endif

FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dmap/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dmap/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/dmap/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
FLOW_ARGS    ?=
FLOW_FILL_STEP ?= do-6_1_fill
FLOW_ECO_SCRIPT ?= flow/eco.tcl

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT)) $(FLOW_ARGS)
FLOW_OPENROAD = openroad -no_init -exit -threads 8

include flow/eco.mk

# STAGE KEYS
flow_hash = $(shell cat $(1) | sha256sum | cut -c1-16)
FLOW_TOOLS = $(eval FLOW_TOOLS := $(shell { openroad -version; yosys -V; } 2>&1 | sha256sum | cut -c1-16))$(FLOW_TOOLS)

SYNTH_INPUTS     = $(FLOW_RTL) constraints/dmap_func.sdc flow/config.mk $(FLOW_SYNTH_EXTRA)
FLOORPLAN_INPUTS = $(addprefix flow/,scan_swap.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl make_tracks.tcl fastroute.tcl layer_rc.tcl)
GPL_INPUTS       = $(addprefix flow/,global_place_post.tcl scan_stitch.tcl clock_source.tcl clone.tcl tie_share.tcl scan_control_tree.tcl spares.tcl port_buffers.tcl)
PLACE_INPUTS     = flow/detail_place_post.tcl
CTS_INPUTS       = flow/config_route.mk constraints/dmap_capture.sdc $(addprefix flow/,cts_post.tcl clock_trunk.tcl clock_fanout.tcl sram_clock.tcl rebuffer_chains.tcl clock_report.tcl capture_hold.tcl) $(FLOW_CTS_EXTRA)
GRT_INPUTS       = constraints/dmap_capture.sdc $(addprefix flow/,global_route_pre.tcl global_route_post.tcl sram_pin_limits.tcl slow_drivers.tcl capture_hold.tcl) $(FLOW_GRT_EXTRA)
ECO_INPUTS       = $(addprefix flow/,eco.tcl eco_steps.tcl eco.mk port_buffers.tcl slow_drivers.tcl) $(FLOW_ECO_EXTRA)
FINAL_INPUTS     = $(addprefix flow/,final_report_pre.tcl final_timing.tcl clock_report.tcl clock_figures.tcl) $(FLOW_FINAL_EXTRA)

SYNTH_KEY     = $(eval SYNTH_KEY := $(shell { echo $(FLOW_TOOLS) '$(FLOW_ARGS)'; cat $(SYNTH_INPUTS); } | sha256sum | cut -c1-16))$(SYNTH_KEY)
FLOORPLAN_KEY = $(eval FLOORPLAN_KEY := $(shell { echo $(SYNTH_KEY); cat $(FLOORPLAN_INPUTS); } | sha256sum | cut -c1-16))$(FLOORPLAN_KEY)
GPL_KEY       = $(eval GPL_KEY := $(shell { echo $(FLOORPLAN_KEY); cat $(GPL_INPUTS); } | sha256sum | cut -c1-16))$(GPL_KEY)
PLACE_KEY     = $(eval PLACE_KEY := $(shell { echo $(GPL_KEY); cat $(PLACE_INPUTS); } | sha256sum | cut -c1-16))$(PLACE_KEY)
CTS_KEY       = $(eval CTS_KEY := $(shell { echo $(PLACE_KEY); cat $(CTS_INPUTS); } | sha256sum | cut -c1-16))$(CTS_KEY)
GRT_KEY       = $(eval GRT_KEY := $(shell { echo $(CTS_KEY); cat $(GRT_INPUTS); } | sha256sum | cut -c1-16))$(GRT_KEY)
DRIVE_KEY     = $(eval DRIVE_KEY := $(shell { echo $(GRT_KEY); cat $(FLOW_DRIVE_INPUTS); } | sha256sum | cut -c1-16))$(DRIVE_KEY)
ROUTE_BASE    = $(if $(FLOW_DRIVE_STEP),$(DRIVE_KEY),$(GRT_KEY))
ROUTE_KEY     = $(eval ROUTE_KEY := $(shell { echo $(ROUTE_BASE) route; cat $(FLOW_ROUTE_EXTRA) /dev/null; } | sha256sum | cut -c1-16))$(ROUTE_KEY)
ECO_KEY       = $(eval ECO_KEY := $(shell { echo $(ROUTE_KEY); cat $(ECO_INPUTS); } | sha256sum | cut -c1-16))$(ECO_KEY)
FINAL_KEY     = $(eval FINAL_KEY := $(shell { echo $(ECO_KEY); cat $(FINAL_INPUTS); } | sha256sum | cut -c1-16))$(FINAL_KEY)

# A stage that runs first removes its own stamps and those after it, so that
# no older stamp can stand for what is now in the results. Its own stamp is
# touched last, once every command of the rule has passed.
LATE_STAGES = cts grt drive route eco final views
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@rm -f $(addprefix $(FLOW_STAMPS)/,$(addsuffix .*,$(1)))
	@start=$$SECONDS; $(ORFS) $(2) && echo "flow: $(firstword $(1)) took $$((SECONDS - start)) s"
endef

.PHONY: synth floorplan global-place place cts global-route route eco final gds views flow-ci floorplan-check utilization utilization-final layout-picture placement-picture

synth: $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
global-place: $(FLOW_STAMPS)/gpl.$(GPL_KEY)
place: $(FLOW_STAMPS)/place.$(PLACE_KEY)
cts: $(FLOW_STAMPS)/cts.$(CTS_KEY)
global-route: $(FLOW_STAMPS)/grt.$(GRT_KEY)
route: $(FLOW_STAMPS)/route.$(ROUTE_KEY)
eco: $(FLOW_STAMPS)/eco.$(ECO_KEY)
final gds: $(FLOW_STAMPS)/final.$(FINAL_KEY)

$(FLOW_STAMPS)/synth.$(SYNTH_KEY): | $(FLOW_SOURCES)
	$(call flow_stage,synth floorplan gpl place $(LATE_STAGES),do-yosys-canonicalize do-yosys do-1_synth)
	UTIL_DB=$(FLOW_RESULTS)/1_synth.odb UTIL_REPORT=$(FLOW_REPORTS)/utilization_synth.txt \
	  CORE_AREA="$$(sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)" $(FLOW_OPENROAD) scripts/utilization.tcl
	@touch $@

$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY): $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
	$(call flow_stage,floorplan gpl place $(LATE_STAGES),do-floorplan)
	UTIL_DB=$(FLOW_RESULTS)/2_1_floorplan.odb UTIL_TARGET=0.53 UTIL_TOLERANCE=100 \
	  UTIL_REPORT=$(FLOW_REPORTS)/utilization_floorplan.txt $(FLOW_OPENROAD) scripts/utilization.tcl
	@touch $@

$(FLOW_STAMPS)/gpl.$(GPL_KEY): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call flow_stage,gpl place $(LATE_STAGES),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	@touch $@

$(FLOW_STAMPS)/place.$(PLACE_KEY): $(FLOW_STAMPS)/gpl.$(GPL_KEY)
	$(call flow_stage,place $(LATE_STAGES),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	UTIL_DB=$(FLOW_RESULTS)/3_place.odb UTIL_REPORT=$(FLOW_REPORTS)/utilization_placed.txt \
	  $(FLOW_OPENROAD) scripts/utilization.tcl
	@touch $@

# The tree, then timing repair with the constraints read again (flow/cts_post.tcl).
$(FLOW_STAMPS)/cts.$(CTS_KEY): $(FLOW_STAMPS)/place.$(PLACE_KEY)
	$(call flow_stage,$(LATE_STAGES),do-4_1_cts do-4_cts)
	@cat $(FLOW_REPORTS)/4_cts_timing.txt
	@touch $@

$(FLOW_STAMPS)/grt.$(GRT_KEY): $(FLOW_STAMPS)/cts.$(CTS_KEY)
	$(call flow_stage,grt drive route eco final views,do-5_1_grt)
	@cat $(FLOW_REPORTS)/5_1_grt_timing.txt
	@touch $@

# The routed database is kept as 5_4_routed.odb, which the ECO round reads.
# A variant may run a step of its own on the global routes (FLOW_DRIVE_STEP),
# with a stamp of its own, between global and detailed routing.
ifneq ($(FLOW_DRIVE_STEP),)
$(FLOW_STAMPS)/drive.$(DRIVE_KEY): $(FLOW_STAMPS)/grt.$(GRT_KEY)
	$(call flow_stage,drive route eco final views,$(FLOW_DRIVE_STEP))
	@touch $@
endif

$(FLOW_STAMPS)/route.$(ROUTE_KEY): $(FLOW_STAMPS)/$(if $(FLOW_DRIVE_STEP),drive.$(DRIVE_KEY),grt.$(GRT_KEY))
	$(call flow_stage,route eco final views,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_routed.odb
	@touch $@

# What the extracted timing still misses is repaired on the routed database,
# and the changed nets are routed again (flow/eco.tcl). It writes 5_route.odb
# anew, from which the finishing steps go on.
$(FLOW_STAMPS)/eco.$(ECO_KEY): $(FLOW_STAMPS)/route.$(ROUTE_KEY)
	@mkdir -p $(FLOW_STAMPS)
	@rm -f $(addprefix $(FLOW_STAMPS)/,$(addsuffix .*,eco final views))
	$(FLOW_ECO_PRE)
	@start=$$SECONDS; $(ORFS) $(FLOW_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/$(FLOW_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  && echo "flow: eco took $$((SECONDS - start)) s"
	@cat $(FLOW_REPORTS)/5_4_eco.txt
	@touch $@

# The kit's extraction rules are nominal. The slow and fast corners take the
# spread of its other rule sets, 12 % more and less capacitance, written into
# the unit line of a copy of the nominal SPEF. The final timing and the clock
# figures of each corner follow. Arguments: results, reports, flow command.
define final_reports
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(1)/6_final.spef > $(1)/6_final_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(1)/6_final.spef > $(1)/6_final_fast.spef
	cp $(1)/6_final.spef $(1)/6_final_typ.spef
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing > /dev/null
	for corner in slow typ fast; do \
	  $(3) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/clock_figures.tcl RUN_LOG_NAME_STEM=6_clock_$$corner > /dev/null || exit 1; \
	done
	@cat $(2)/6_final_timing.txt $(2)/6_clock_*.txt
endef

$(FLOW_STAMPS)/final.$(FINAL_KEY): $(FLOW_STAMPS)/eco.$(ECO_KEY)
	$(call flow_stage,final views,$(FLOW_FILL_STEP) do-6_1_fill.sdc)
	$(FLOW_FILL_POST)
	$(ORFS) $(FLOW_FINAL_ARGS) do-6_final.sdc do-6_report do-gds
	$(FLOW_GDS_POST)
	$(call final_reports,$(FLOW_RESULTS),$(FLOW_REPORTS),$(ORFS))
	@touch $@

# CI
# Through global placement, then the flow's own checks on that database.
flow-ci: global-place
	CI_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CI_SDC=constraints/dmap_func.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

FPC_PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
FPC_REPORT    ?= $(FLOW_REPORTS)/floorplan_check.txt

floorplan-check: place
	FPC_PLACED_DB=$(FPC_PLACED_DB) FPC_FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	  FPC_CONFIG=flow/config.mk FPC_REPORT=$(FPC_REPORT) \
	  $(FLOW_OPENROAD) scripts/floorplan_check.tcl

utilization: floorplan
	UTIL_DB=$(FLOW_RESULTS)/2_1_floorplan.odb UTIL_TARGET=0.53 \
	  UTIL_REPORT=$(FLOW_REPORTS)/utilization_floorplan.txt $(FLOW_OPENROAD) scripts/utilization.tcl

# The routed L, with the tree, the repairs and the ECO's cells.
UTIL_FINAL_DB     ?= $(FLOW_RESULTS)/6_final.odb
UTIL_FINAL_REPORT ?= $(FLOW_REPORTS)/utilization_final.txt

utilization-final: final
	UTIL_DB=$(UTIL_FINAL_DB) UTIL_REPORT=$(UTIL_FINAL_REPORT) \
	  $(FLOW_OPENROAD) scripts/utilization.tcl

# PICTURES
# The routed design for the README, and the placed one while routing is not
# reached.
layout-picture: final
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/dmap_layout.png

placement-picture: place
	@mkdir -p $(FLOW_WORK)/picture
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/picture/dmap_placed.def' > $(FLOW_WORK)/picture/write_def.tcl
	$(FLOW_OPENROAD) $(FLOW_WORK)/picture/write_def.tcl
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(FLOW_WORK)/picture/dmap_placed.def $(FLOW_WORK)/dmap_placed.png
