# STEPPING B0
# The stages of mk/flow.mk on the B0 sources, with flow/config_b0.mk and the
# scripts that only this layout uses in the stage keys.
FLOW_CONFIG  := flow/config_b0.mk
FLOW_RTL      = $(sort $(wildcard rtl/*.sv)) $(B0_RTL_PATCHES)
FLOW_SOURCES  = $(B0_RTL)/.key.$(B0_RTL_KEY)

FLOW_SYNTH_EXTRA = flow/config_b0.mk flow/layer_rc_b0.tcl
FLOW_CTS_EXTRA   = flow/config_b0_route.mk $(addprefix flow/,clock_branches.tcl cts_post_b0.tcl clock_trunk_b0.tcl clock_sizing.tcl clock_balance.tcl)
FLOW_GRT_EXTRA   = flow/config_b0_route.mk
FLOW_DRIVE_INPUTS = $(addprefix flow/,drive_stage.tcl drive_rule.tcl)
FLOW_DRIVE_STEP   = run RUN_SCRIPT=$(CURDIR)/flow/drive_stage.tcl RUN_LOG_NAME_STEM=5_1_drive
FLOW_ROUTE_EXTRA = flow/config_b0_route.mk flow/decap.tcl
FLOW_ECO_EXTRA   = flow/config_b0_route.mk $(addprefix flow/,eco_b0.tcl eco_b0.mk eco_steps_b0.tcl decap.tcl fill_stage.tcl metal_fill.tcl fill_rules.json) \
                   $(addprefix scripts/,fill_rules.py fill_rcx.tcl)
FLOW_ECO_SCRIPT  = flow/eco_b0.tcl
FLOW_FINAL_EXTRA = flow/config_b0_route.mk $(addprefix flow/,fill_stage.tcl metal_fill.tcl fill_rules.json gds_boundary.py activ_fill.py) \
                   $(addprefix scripts/,fill_rules.py fill_rcx.tcl)

# METAL FILL
# The ECO round extracts with rules that carry the fill of a filled copy of the routed database. The fill
# then goes into the database after the round, in place of the flow's own fill step, and the final
# extraction and the sign-off corners take rules made from that database.
FLOW_FILL_RULES = python3 scripts/fill_rules.py $(1) $(2) --threads 8 > $(2).log 2>&1 || { tail -3 $(2).log; exit 1; }

FLOW_ECO_PRE  = FILL_STAGE_IN=5_4_routed.odb FILL_STAGE_OUT=$(CURDIR)/$(FLOW_RESULTS)/5_4_routed_filled.odb \
                  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fill_stage.tcl RUN_LOG_NAME_STEM=5_4_fill_sample > /dev/null
FLOW_ECO_PRE += && $(call FLOW_FILL_RULES,$(FLOW_RESULTS)/5_4_routed_filled.odb,$(FLOW_RESULTS)/fill_rcx_routed)
FLOW_ECO_ARGS = RCX_RULES=$(CURDIR)/$(FLOW_RESULTS)/fill_rcx_routed/dmap_b0_fill_typ.rules
include flow/eco_b0.mk

FLOW_FILL_STEP  = run RUN_SCRIPT=$(CURDIR)/flow/fill_stage.tcl RUN_LOG_NAME_STEM=6_1_fill
FLOW_FILL_POST  = $(call FLOW_FILL_RULES,$(FLOW_RESULTS)/6_1_fill.odb,$(FLOW_RESULTS)/fill_rcx)
FLOW_FINAL_ARGS = RCX_RULES=$(CURDIR)/$(FLOW_RESULTS)/fill_rcx/dmap_b0_fill_typ.rules

# The kit's density rules take the block's area from its prBoundary, or else from the bounding box, which
# counts the notch of the L as empty area. The GDS gets the outline of the L on that layer, then Activ filler
# where no cell stands, in the GDS alone.
FLOW_GDS_POST = $${PYTHON_EXE:-python3} flow/gds_boundary.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds \
                && $${PYTHON_EXE:-python3} flow/activ_fill.py $(FLOW_RESULTS)/6_final.gds

# Views, stage report and own checks of B0 have folders of their own.
VIEWS           := build/b0/views
VIEWS_COMMITTED := views/b0
STAGE_RESULTS   := build/flow/results/ihp-sg13g2/dmap/b0
STAGE_OUT       := build/b0/stages/stages.rst
STAGE_RTL        = $(B0_RTL_FILES)
