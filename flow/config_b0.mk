# STEPPING B0
# The configuration of release 1.0 on the B0 sources, with the clock tree,
# routing and finishing settings of flow/config_b0_route.mk.
include flow/config.mk

export VERILOG_FILES = $(sort $(wildcard build/b0/rtl/rtl/*.sv))

# The wire estimates carry the metal fill that B0 draws after routing.
export LAYER_PARASITICS_FILE = flow/layer_rc_b0.tcl

include flow/config_b0_route.mk
