# CLOCK SKEW AND INSERTION
# Launch-to-capture skew of every timed register pair in func, and the mean insertion and spread of each clock,
# on a sign-off run's own layout and parasitics. One openroad session a corner, the three at once.
SKEW_SIGNOFF ?= build/signoff/dmap_eco1
SKEW_OUT     ?= build/checks/skew
SKEW_SDC     ?= constraints/dmap_func.sdc
SKEW_LIBERTY ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
SKEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Bars of stepping B0. The skew bar holds at the slow corner only, and the insertion of each clock stays within
# the tolerance of release 1.0 at every corner (flow's clock report of 1.0). The spread of 1.0 is printed beside.
SKEW_LIMIT     ?= 0.30
SKEW_TOLERANCE ?= 0.050
SKEW_INSERTION_slow_1p08V_125C ?= clk 2.178 ring_clk 0.807
SKEW_INSERTION_typ_1p20V_25C   ?= clk 1.393 ring_clk 0.512
SKEW_INSERTION_fast_1p32V_m40C ?= clk 0.954 ring_clk 0.344
SKEW_SPREAD_slow_1p08V_125C    ?= 1.006

# The Liberty that the flow and the sign-off read. The SRAM model of the fast corner is characterised at -55 C.
SKEW_STDCELL_LIBS ?= $(SKEW_LIBERTY)
SKEW_SRAM_LIBS    ?= $(SKEW_LIBERTY)
skew_libs = $(SKEW_STDCELL_LIBS)/sg13g2_stdcell_$(1).lib \
    $(SKEW_SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(subst m40C,m55C,$(1)).lib

skew_env = SKEW_CORNER=$(1) SKEW_DB=$(SKEW_SIGNOFF)/layout/final.odb SKEW_SPEF=$(SKEW_SIGNOFF)/parasitics/$(1).spef \
    SKEW_LIBS="$(call skew_libs,$(1))" SKEW_SDC=$(SKEW_SDC) SKEW_REPORT=$(SKEW_OUT)/$(1).rpt \
    SKEW_INSERTION="$(SKEW_INSERTION_$(1))" SKEW_TOLERANCE=$(SKEW_TOLERANCE) \
    SKEW_LIMIT="$(if $(findstring slow,$(1)),$(SKEW_LIMIT))" SKEW_SPREAD_REFERENCE="$(SKEW_SPREAD_$(1))"

.PHONY: skew-check

# A corner whose session stops without a FAIL line of its own still gets one.
skew-check:
	@rm -rf $(SKEW_OUT) && mkdir -p $(SKEW_OUT)
	@$(foreach corner,$(SKEW_CORNERS),{ $(call skew_env,$(corner)) openroad -no_init -exit -threads 1 \
	    scripts/clock_skew.tcl > $(SKEW_OUT)/$(corner).log 2>&1; echo $$? > $(SKEW_OUT)/$(corner).status; } &) wait
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  grep '^clock-skew' $(SKEW_OUT)/$$corner.log; \
	  status=$$(cat $(SKEW_OUT)/$$corner.status 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ]; then \
	    failed=1; \
	    grep -q "^clock-skew $$corner.*FAIL" $(SKEW_OUT)/$$corner.log || \
	      echo "clock-skew $$corner: FAIL, openroad stopped ($$status), see $(SKEW_OUT)/$$corner.log"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock-skew: pass, $(SKEW_SIGNOFF)"; else echo "clock-skew: FAIL, $(SKEW_SIGNOFF)"; fi; \
	exit $$failed
