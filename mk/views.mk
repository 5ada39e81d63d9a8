# HAND-OFF VIEWS
# Every view comes from the final database of the flow and lands in build/views. The text views are committed
# in views/ by make views-commit, and the sign-off compares the two ([[rebuilt]] in signoff/dmap.toml). GDS,
# netlist and SPEF stay out of the repository, and views/MANIFEST.md5 holds their sums.
VIEWS ?= build/views
VIEW_CORNERS := slow fast typ
VIEWS_OPENROAD = openroad -no_init -exit -threads 1

VIEWS_INPUTS = flow/views_liberty.tcl flow/views_lef.tcl scripts/stage_report.tcl \
               $(addprefix constraints/,dmap_func.sdc dmap_shift.sdc dmap_capture.sdc) \
               $(addprefix flow/,views_pins.tcl views_scan_chains.tcl views_spares.tcl views_sdc.tcl views_netlist.tcl clock_source.tcl)
VIEWS_KEY    = $(eval VIEWS_KEY := $(shell { echo $(FINAL_KEY); cat $(VIEWS_INPUTS); } | sha256sum | cut -c1-16))$(VIEWS_KEY)

# Text views, committed.
VIEW_TEXT = dmap.lef $(VIEW_CORNERS:%=dmap_%.lib) dmap_test_slow.lib dmap_test_fast.lib \
            $(foreach mode,func shift capture,$(VIEW_CORNERS:%=dmap_$(mode)_%.sdc)) \
            dmap_pins.tsv dmap_scan_chains.txt dmap_clones.tsv dmap_spares.tsv dmap_stages.rst
VIEW_BINARY = dmap.gds dmap.v $(VIEW_CORNERS:%=dmap_%.spef)
VIEW_SPARES_USED ?= 0
VIEWS_BUILD ?= checkout $(shell git describe --always --dirty 2>/dev/null || echo unknown), flow key final.$(FINAL_KEY)

.PHONY: views views-build views-commit views-commit-only views-manifest-check clone-check handoff-sdc-check

# TIMING VIEWS
# Liberty of each corner for func, and for the test modes with scan_en and scan_mode free, each corner in a
# session of its own. A hand-off SDC for each mode and corner, which stands alone: clocks on the ports and the
# budgets against them, with the block's insertion delay at that corner (flow/views_sdc.tcl).
define views_timing
	grep -v '^set_driving_cell' constraints/dmap_func.sdc > $(FLOW_RESULTS)/dmap_func_undriven.sdc
	grep -v '^set_driving_cell' constraints/dmap_capture.sdc > $(FLOW_RESULTS)/dmap_capture_undriven.sdc
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift capture; do \
	    VIEW_CORNER=$$corner VIEW_SPEF=$(VIEWS)/dmap_$$corner.spef VIEW_SDC=constraints/dmap_$$mode.sdc \
	      VIEW_OUT=$(VIEWS)/dmap_$${mode}_$$corner.sdc \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner > /dev/null || exit 1; \
	  done; \
	  VIEW_CORNER=$$corner VIEW_SPEF=$(VIEWS)/dmap_$$corner.spef VIEW_SDC=$(FLOW_RESULTS)/dmap_func_undriven.sdc \
	    VIEW_OUT=$(VIEWS)/dmap_$$corner.lib \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	done
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_SPEF=$(VIEWS)/dmap_$$corner.spef VIEW_SDC=$(FLOW_RESULTS)/dmap_capture_undriven.sdc \
	    VIEW_FREE_PORTS="scan_en scan_mode" VIEW_LIBRARY=dmap_test_$$corner VIEW_OUT=$(VIEWS)/dmap_test_$$corner.lib \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_test_$$corner > /dev/null || exit 1; \
	done
endef

views: $(FLOW_STAMPS)/views.$(VIEWS_KEY)

$(FLOW_STAMPS)/views.$(VIEWS_KEY): $(FLOW_STAMPS)/final.$(FINAL_KEY)
	@rm -f $(FLOW_STAMPS)/views.*
	$(MAKE) --no-print-directory views-build
	@touch $@

# The views of the database in FLOW_RESULTS, for release 1.0 as above and for later releases with their own
# results, reports, views folder and flow variant.
views-build:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)

# LAYOUT, NETLIST, PARASITICS
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/dmap.gds
	VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_OUT=$(VIEWS)/dmap.v $(VIEWS_OPENROAD) flow/views_netlist.tcl
	for corner in $(VIEW_CORNERS); do cp $(FLOW_RESULTS)/6_final_$$corner.spef $(VIEWS)/dmap_$$corner.spef || exit 1; done

# LIBERTY AND CONSTRAINTS
	$(views_timing)

# ABSTRACT AND PINS
	VIEW_OUT=$(VIEWS)/dmap.lef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef > /dev/null
	VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_OUT=$(VIEWS)/dmap_pins.tsv $(VIEWS_OPENROAD) flow/views_pins.tcl

# SCAN CHAINS AND CLONES
	VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_OUT=$(VIEWS)/dmap_scan_chains.txt $(VIEWS_OPENROAD) flow/views_scan_chains.tcl
	cp $(FLOW_REPORTS)/clone_list.tsv $(VIEWS)/dmap_clones.tsv

# STAGE REPORT
# Written by make stages on the final database at the slow corner, then copied.
	$(MAKE) --no-print-directory stages STAGE_DB=$(FLOW_RESULTS)/6_final.odb \
	  STAGE_SPEF=$(FLOW_RESULTS)/6_final_slow.spef STAGE_TREE=1 > /dev/null
	cp $(STAGE_OUT) $(VIEWS)/dmap_stages.rst

# SPARE CELLS
# Last, because a layout without spare cells is no hand-off: the step fails, and every other view is there
# to read.
	VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_OUT=$(VIEWS)/dmap_spares.tsv VIEW_SPARES_USED=$(VIEW_SPARES_USED) \
	  $(VIEWS_OPENROAD) flow/views_spares.tcl
	@ls -l $(VIEWS)

# COMMITTED VIEWS
# Copies the text views of build/views into views/ and records the sums of the others with the build they came
# from. Every text view must be there.
VIEWS_COMMITTED ?= views

views-commit: views
	$(MAKE) --no-print-directory views-commit-only

views-commit-only:
	@missing=$$(for view in $(VIEW_TEXT) $(VIEW_BINARY); do test -f $(VIEWS)/$$view || echo $$view; done); \
	if [ -n "$$missing" ]; then echo "views-commit: FAIL missing in $(VIEWS): $$missing"; exit 1; fi
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(VIEW_TEXT)) $(VIEWS_COMMITTED)/
	{ echo "# MD5 of the uncommitted views in $(VIEWS), $(VIEWS_BUILD)."; \
	  echo "# The write dates of the GDS (BGNLIB, BGNSTR) and of each SPEF (*DATE) are masked: make views-manifest-check"; \
	  python3 scripts/view_digest.py $(VIEWS) $(VIEW_BINARY); } > $(VIEWS_COMMITTED)/MANIFEST.md5
	@ls -l $(VIEWS_COMMITTED)

# CLONE LIST
# Every clk datapath register above 16 loads on the final database is cloned and listed, and every row of the
# list names a register with exactly its clones.
CLONE_DB   ?= $(FLOW_RESULTS)/6_final.odb
CLONE_LIST ?= $(FLOW_REPORTS)/clone_list.tsv

clone-check:
	@mkdir -p $(CHECKS_WORK)/clones
	@$(call openroad_check,clone-check,scripts/clone_check.tcl,$(CHECKS_WORK)/clones/clone_check.log, \
	    CLONE_DB="$(CLONE_DB)" CLONE_LIST="$(CLONE_LIST)")

# HAND-OFF SDC
# Each hand-off SDC in a bare OpenSTA session with the views alone gives the sign-off slack of its mode and
# corner to within 5 ps.
HANDOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

handoff-sdc-check:
	@mkdir -p $(CHECKS_WORK)/handoff
	HANDOFF_VIEWS=$(VIEWS) HANDOFF_REPORT=$(HANDOFF_REPORT) sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl \
	  2>&1 | tee $(CHECKS_WORK)/handoff/handoff_sdc_check.log; exit $${PIPESTATUS[0]}

# MANIFEST
# The GDS, netlist and SPEF just built against the sums in views/MANIFEST.md5, with their write dates masked.
views-manifest-check:
	python3 scripts/view_digest.py $(VIEWS) --check $(VIEWS_COMMITTED)/MANIFEST.md5
