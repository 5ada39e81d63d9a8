# BENCH
BENCH_BUILD := build/bench
BENCH_PERIOD_NS := 7.352
BENCH_JOBS ?= 4
BENCH_TESTS := workload irregular same_context reinit_table core_reset ring_reset \
               both_resets snapshot_reset settings extremes fill ring

# Runs for 2^22 beats and more, about 50 s each, so sign-off and CI leave them out.
BENCH_LONG_TESTS := beat_counter
BENCH_ALL_TESTS := $(BENCH_TESTS) $(BENCH_LONG_TESTS)

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                tb/sg13g2_slgcp_1.v

# The RTL list of design.json where it exists, so that the bench builds what sign-off builds.
BENCH_RTL = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

.PHONY: bench bench-long bench-build cases

cases:
	cd model && python3 gen_cases.py ../tests/cases

bench-build: $(BENCH_BUILD)/obj/bench

$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) tb/dmap_tb.sv $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module dmap_tb --Mdir $(BENCH_BUILD)/obj -o bench \
	    -j $(BENCH_JOBS) $(BENCH_MODELS) $(BENCH_RTL) tb/dmap_tb.sv > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# A run is named as sign-off names it, and its seed is its place in the list. A failed run does not stop the others.
$(BENCH_BUILD)/%.log: $(BENCH_BUILD)/obj/bench
	@seed=$$(echo $(BENCH_ALL_TESTS) | tr ' ' '\n' | grep -nx '$*' | cut -d: -f1); \
	timeout 600 $(BENCH_BUILD)/obj/bench +test=$* +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. A failed run listed in tb/pending is open.
define bench_verdicts
failed=0; \
for test in $(1); do \
    log=$(BENCH_BUILD)/$$test.log; \
    last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $$log | tail -1); \
    cpu=$$(grep -o 'cpu [0-9.]* s' $$log | tail -1); \
    if ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
        verdict=pass; \
    elif grep -Eq "^dmap:bench:run/test=$$test(,|[[:space:]])" tb/pending 2>/dev/null; then \
        verdict=open; \
    else \
        verdict=FAIL; failed=1; \
    fi; \
    printf '%-16s %-5s %-14s %s\n' "$$test" "$$verdict" "$$cpu" "$$(grep -m1 'BENCH FAIL' $$log)"; \
done
endef

bench: $(BENCH_BUILD)/obj/bench
	@rm -f $(BENCH_BUILD)/*.log
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) $(addprefix $(BENCH_BUILD)/,$(addsuffix .log,$(BENCH_ALL_TESTS)))
	@$(call bench_verdicts,$(BENCH_ALL_TESTS)); \
	grep -h '^FIGURE' $(BENCH_BUILD)/workload.log; \
	exit $$failed

bench-long: $(BENCH_BUILD)/obj/bench
	@rm -f $(addprefix $(BENCH_BUILD)/,$(addsuffix .log,$(BENCH_LONG_TESTS)))
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) $(addprefix $(BENCH_BUILD)/,$(addsuffix .log,$(BENCH_LONG_TESTS)))
	@$(call bench_verdicts,$(BENCH_LONG_TESTS)); \
	exit $$failed

# Every sign-off bench run of both levels, from three random start states of every register and memory bit
# (scripts/bench_random.sh). BENCH_RANDOM_EDGE fires the edges from an unknown start at time 0, as a
# four-state simulator does; set it empty to see the runs fail where a reset starts at 0 and never falls.
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_RANDOM_EDGE  ?= --x-initial-edge

.PHONY: bench-random

bench-random: eco1-sources
	@mkdir -p build/bench-random; failed=0; \
	scripts/bench_random.sh design.json build/bench-random/dmap "$(BENCH_RANDOM_SEEDS)" $(BENCH_RANDOM_EDGE) \
	  > build/bench-random/dmap.txt 2>&1 & dmap=$$!; \
	scripts/bench_random.sh eco/design_eco1.json build/bench-random/dmap_eco1 "$(BENCH_RANDOM_SEEDS)" $(BENCH_RANDOM_EDGE) \
	  > build/bench-random/dmap_eco1.txt 2>&1 & eco1=$$!; \
	wait $$dmap || failed=1; wait $$eco1 || failed=1; \
	cat build/bench-random/dmap.txt build/bench-random/dmap_eco1.txt; \
	exit $$failed
