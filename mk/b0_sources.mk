# RELEASE 1.2 (STEPPING B0): SOURCES
# Read ahead of mk/flow.mk, whose stage rules for the flow variant b0 name the RTL copy.
# The RTL of 1.1 (rtl/ with eco/rtl.patch) and the power patches in b0/, copied to build/b0/rtl for the layout.
# The bench, model and cases are those of 1.1, with the B0 RTL, in build/b0/src.
B0_WORK        := build/b0
B0_RTL         := $(B0_WORK)/rtl
B0_SRC         := $(B0_WORK)/src
B0_RTL_PATCHES  = eco/rtl.patch $(sort $(wildcard b0/rtl_*.patch))
B0_SRC_PATCHES  = $(B0_RTL_PATCHES) eco/model.patch eco/tb.patch
B0_RTL_KEY      = $(eval B0_RTL_KEY := $(shell cat $(sort $(wildcard rtl/*.sv)) $(B0_RTL_PATCHES) | sha256sum | cut -c1-16))$(B0_RTL_KEY)
B0_SRC_KEY      = $(eval B0_SRC_KEY := $(shell cat $(sort $(wildcard rtl/*.sv model/*.py)) tb/dmap_tb.sv tb/sg13g2_slgcp_1.v $(B0_SRC_PATCHES) | sha256sum | cut -c1-16))$(B0_SRC_KEY)
B0_RTL_FILES    = $(patsubst rtl/%,$(B0_RTL)/rtl/%,$(sort $(wildcard rtl/*.sv)))
B0_CONFIG      := signoff/dmap_b0.toml

.PHONY: b0-rtl b0-sources

b0-rtl: $(B0_RTL)/.key.$(B0_RTL_KEY)

$(B0_RTL)/.key.$(B0_RTL_KEY):
	@rm -rf $(B0_RTL) && mkdir -p $(B0_RTL)
	@cp -r rtl $(B0_RTL)/
	@for patch in $(B0_RTL_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(B0_RTL) < $$patch || { echo "b0-rtl: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

b0-sources: $(B0_SRC)/.key.$(B0_SRC_KEY)

$(B0_SRC)/.key.$(B0_SRC_KEY):
	@rm -rf $(B0_SRC) && mkdir -p $(B0_SRC)
	@cp -r rtl model tb $(B0_SRC)/
	@for patch in $(B0_SRC_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(B0_SRC) < $$patch || { echo "b0-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@cd $(B0_SRC)/model && python3 gen_cases.py ../cases > ../gen_cases.log 2>&1 || { tail -5 ../gen_cases.log; exit 1; }
	@touch $@
	@echo "b0-sources: build/b0/src from $(words $(B0_SRC_PATCHES)) patches"

# EXTRACTION RULES
# The sign-off corners of B0 extract with rules that carry the metal fill, written from the kit's rules and the
# committed fill factors.
B0_RCX     := $(B0_WORK)/rcx
B0_FACTORS := signoff/dmap_b0_fill_factors.txt

.PHONY: b0-rcx

b0-rcx:
	@python3 scripts/fill_rules.py --factors $(B0_FACTORS) $(B0_RCX)
