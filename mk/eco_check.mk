# METAL ECO
# A spare buffer is connected into one signal net of the routed layout, on a copy in memory, and only the changed
# nets are routed again. The check fails on a routing violation or on any other net whose wire changed. It
# writes only to its own folder.
ECO_CHECK_DB      ?= build/flow/results/ihp-sg13g2/dmap/base/6_final.odb
ECO_CHECK_OUT     ?= build/checks/metal_eco
ECO_CHECK_NET     ?=
ECO_CHECK_THREADS ?= 4

ECO_CHECK_ENV = ECO_CHECK_DB="$(ECO_CHECK_DB)" ECO_CHECK_OUT=$(ECO_CHECK_OUT) ECO_CHECK_NET="$(ECO_CHECK_NET)" \
    ECO_CHECK_LAYERS=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)-$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk) \
    ECO_CHECK_SEED=$(shell sed -n 's/^export OR_SEED *= *//p' flow/config.mk) ECO_CHECK_ITERATIONS=64

.PHONY: metal-eco-check

metal-eco-check:
	@rm -rf $(ECO_CHECK_OUT) && mkdir -p $(ECO_CHECK_OUT)
	@{ $(ECO_CHECK_ENV) openroad -no_init -exit -threads $(ECO_CHECK_THREADS) scripts/metal_eco_check.tcl \
	    > $(ECO_CHECK_OUT)/metal_eco_check.log 2>&1; status=$$?; \
	  grep '^metal-eco-check' $(ECO_CHECK_OUT)/metal_eco_check.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^metal-eco-check.*FAIL' $(ECO_CHECK_OUT)/metal_eco_check.log; then \
	    echo "metal-eco-check: FAIL, openroad stopped, see $(ECO_CHECK_OUT)/metal_eco_check.log"; fi; \
	  [ $$status -eq 0 ]; }
