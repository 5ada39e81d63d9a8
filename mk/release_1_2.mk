# RELEASE 1.2: LAYOUT
# The stages of mk/flow.mk in the flow variant b0.
B0_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=b0

.PHONY: b0-synth b0-place b0-cts b0-global-route b0-route b0-eco b0-final

b0-synth:        ; $(B0_MAKE) synth
b0-place:        ; $(B0_MAKE) place
b0-cts:          ; $(B0_MAKE) cts
b0-global-route: ; $(B0_MAKE) global-route
b0-route:        ; $(B0_MAKE) route
b0-eco:          ; $(B0_MAKE) eco
b0-final:        ; $(B0_MAKE) final

# VIEWS OF RELEASE 1.2
# From the final B0 database by the steps of release 1.0, with the spares of B0 unused.
B0_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dmap/b0
B0_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dmap/b0
B0_VIEWS   := $(B0_WORK)/views

.PHONY: b0-views b0-views-commit b0-views-manifest-check signoff-ci-b0 signoff-b0 b0-layout-picture b0-density-probe b0-lef-pins-check

b0-views:
	$(B0_MAKE) views

b0-views-commit:
	$(B0_MAKE) views-commit VIEWS_BUILD="checkout $$(git describe --always --dirty 2>/dev/null || echo unknown), flow variant b0"

b0-views-manifest-check:
	$(B0_MAKE) views-manifest-check

# CI
# The lock, the design and the bench of B0; its RTL is that of 1.1 until a power patch lands in b0/.
signoff-ci-b0: b0-sources b0-rcx
	signoff run $(B0_CONFIG) --only lock,design,bench --out build/signoff-ci-b0

# SIGN-OFF OF RELEASE 1.2
# The sign-off command on the B0 layout, then the project's own checks on it, as for release 1.0, with the clock
# skew and insertion of the new tree and the kit's density rules.
B0_SIGNOFF_OUT := build/signoff/dmap_b0
B0_CHECKS      := build/checks/b0
B0_EM_KEPT     := $(B0_CHECKS)/em/currents

signoff-b0: b0-sources b0-rcx b0-views
	@failed=0; \
	signoff run $(B0_CONFIG) -j $(SIGNOFF_JOBS) --out $(B0_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed=1; \
	mkdir -p $(B0_EM_KEPT) && cp $(B0_SIGNOFF_OUT)/ir/*.current.csv $(B0_EM_KEPT)/ || failed=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_SIGNOFF=$(B0_SIGNOFF_OUT) CHECKS_WORK=$(B0_CHECKS) \
	  XCHECK_RTL="$(B0_RTL_FILES)" || failed=1; \
	$(MAKE) --no-print-directory stages STAGE_DB=$(B0_SIGNOFF_OUT)/layout/final.odb STAGE_OUT=$(B0_WORK)/stages/stages.rst \
	  STAGE_SPEF=$(B0_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef STAGE_TREE=1 \
	  STAGE_RTL="$(B0_RTL_FILES)" || failed=1; \
	$(MAKE) --no-print-directory -o place floorplan-check FPC_PLACED_DB=$(B0_RESULTS)/6_final.odb \
	  FPC_REPORT=$(B0_REPORTS)/floorplan_check.txt || failed=1; \
	$(MAKE) --no-print-directory -o final utilization-final UTIL_FINAL_DB=$(B0_RESULTS)/6_final.odb \
	  UTIL_FINAL_REPORT=$(B0_REPORTS)/utilization_final.txt || failed=1; \
	$(MAKE) --no-print-directory clone-check CLONE_DB=$(B0_SIGNOFF_OUT)/layout/final.odb \
	  CLONE_LIST=$(B0_REPORTS)/clone_list.tsv CHECKS_WORK=$(B0_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory handoff-sdc-check VIEWS=$(B0_VIEWS) HANDOFF_REPORT=$(B0_SIGNOFF_OUT)/report.json \
	  CHECKS_WORK=$(B0_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory skew-check SKEW_SIGNOFF=$(B0_SIGNOFF_OUT) SKEW_OUT=$(B0_CHECKS)/skew || failed=1; \
	$(MAKE) --no-print-directory b0-lef-pins-check || failed=1; \
	$(MAKE) --no-print-directory b0-density-probe || failed=1; \
	if [ $$failed -eq 0 ]; then echo "make signoff-b0: every part passed"; else echo "make signoff-b0: FAIL, see above"; fi; \
	exit $$failed

# PICTURE
b0-layout-picture: b0-final
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(B0_RESULTS)/6_final.def $(B0_WORK)/dmap_layout.png

# DENSITY
# The kit's density rules on the B0 GDS by the density probe of mk/release_1_1.mk. Every rule must pass but the
# TopMetal2 minimum, which the chip's own TopMetal2 meets.
B0_DENSITY := $(B0_WORK)/density-probe

b0-density-probe: b0-sources b0-rcx
	@$(MAKE) --no-print-directory density-probe DENSITY_CONFIG=$(B0_CONFIG) DENSITY_PROBE=$(B0_DENSITY) || true
	python3 scripts/density_verdict.py $(B0_DENSITY)/out/report.json --allow rule/TM2.c

# LEF PINS
# The abstract of B0 must give the chip the pins of release 1.0: every PIN block, with its supply pins, and the
# size and origin of the macro, the same text as in the committed LEF of 1.0.
B0_LEF_PINS = awk '/^  PIN /,/^  END /; /^  (FOREIGN|SIZE|ORIGIN|CLASS) /' $(1)

b0-lef-pins-check:
	@mkdir -p $(B0_CHECKS)
	@$(call B0_LEF_PINS,views/dmap.lef) > $(B0_CHECKS)/lef_pins_1.0.txt
	@$(call B0_LEF_PINS,$(B0_VIEWS)/dmap.lef) > $(B0_CHECKS)/lef_pins_b0.txt
	@test -s $(B0_CHECKS)/lef_pins_b0.txt || { echo "b0-lef-pins-check: FAIL, no pins in $(B0_VIEWS)/dmap.lef"; exit 1; }
	@if diff $(B0_CHECKS)/lef_pins_1.0.txt $(B0_CHECKS)/lef_pins_b0.txt > $(B0_CHECKS)/lef_pins.diff; then \
	  echo "b0-lef-pins-check: pass, $$(grep -c '^  PIN' $(B0_CHECKS)/lef_pins_b0.txt) pins equal to release 1.0"; \
	else echo "b0-lef-pins-check: FAIL, see $(B0_CHECKS)/lef_pins.diff"; head -20 $(B0_CHECKS)/lef_pins.diff; exit 1; fi

# FILL AGAINST NO FILL
# The sign-off's slack, clock, electrical and power checks on the B0 layout once more, with the kit's nominal
# extraction rules and corner spread alone (every fill factor 1), so that the run record can set slack, slew and
# power with the fill against those without it; make skew-check reads the same folder for the skew. A copy of
# the B0 configuration with those rules; its name is the copy's, so no pending row applies.
B0_NOFILL := $(B0_WORK)/nofill

.PHONY: b0-nofill-compare

b0-nofill-compare: b0-sources
	@mkdir -p $(B0_NOFILL)
	@echo "# Fill factor of 1 on each routed layer: no fill (make b0-nofill-compare)" > $(B0_NOFILL)/factors.txt
	@for layer in Metal2 Metal3 Metal4 Metal5; do echo "$$layer 1.0000" >> $(B0_NOFILL)/factors.txt; done
	@python3 scripts/fill_rules.py --factors $(B0_NOFILL)/factors.txt $(B0_NOFILL)/rcx
	@sed 's|build/b0/rcx/|$(B0_NOFILL)/rcx/|' $(B0_CONFIG) > $(B0_NOFILL)/dmap_b0_nofill.toml
	@grep -c '$(B0_NOFILL)/rcx/' $(B0_NOFILL)/dmap_b0_nofill.toml | grep -qx 3 || { echo "b0-nofill-compare: the copy does not name three rule files"; exit 1; }
	@failed=0; \
	signoff run $(B0_NOFILL)/dmap_b0_nofill.toml --only slack,clocks,electrical,power -j $(SIGNOFF_JOBS) --out $(B0_NOFILL)/out || failed=1; \
	$(MAKE) --no-print-directory skew-check SKEW_SIGNOFF=$(B0_NOFILL)/out SKEW_OUT=$(B0_NOFILL)/skew || failed=1; \
	test -f $(B0_NOFILL)/out/report.json -a -f $(B0_NOFILL)/skew/slow_1p08V_125C.rpt \
	  || { echo "b0-nofill-compare: a report is missing"; exit 1; }; \
	echo "b0-nofill-compare: reports in $(B0_NOFILL)/out and $(B0_NOFILL)/skew (failed parts: $$failed)"
