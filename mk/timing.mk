# STAGE REPORT
# The newest database of the flow, unless STAGE_DB names one, with its slow-corner SPEF where the flow wrote one.
# A tree exists from clock tree synthesis on.
STAGE_RESULTS ?= build/flow/results/ihp-sg13g2/dmap/base
STAGE_DB ?= $(firstword $(wildcard $(addprefix $(STAGE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
STAGE_SPEF ?= $(firstword $(wildcard $(basename $(STAGE_DB))_slow.spef $(basename $(STAGE_DB)).spef))
STAGE_TREE ?= $(if $(filter 4_% 5_% 6_%,$(notdir $(STAGE_DB))),1,0)
STAGE_OUT ?= build/stages/stages.rst
STAGE_RTL ?= $(sort $(wildcard rtl/*.sv))

STAGE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: stages

stages:
	@test -n "$(STAGE_DB)" || { echo "stages: no placed or routed database in $(STAGE_RESULTS)" >&2; exit 1; }
	@mkdir -p $(dir $(STAGE_OUT))
	set -o pipefail; \
	STAGE_DB=$(STAGE_DB) STAGE_SPEF="$(STAGE_SPEF)" STAGE_TREE=$(STAGE_TREE) STAGE_OUT=$(STAGE_OUT) \
	STAGE_SDC=constraints/dmap_func.sdc STAGE_LIBS="$(STAGE_LIBS)" STAGE_RTL="$(STAGE_RTL)" \
	openroad -no_init -exit -threads 2 scripts/stage_report.tcl 2>&1 | tee $(basename $(STAGE_OUT)).log
