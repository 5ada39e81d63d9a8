# ECO ROUND OF STEPPING B0 (flow/eco_b0.tcl)
# Passed on the command line of the round, over flow/eco.mk, and part of its
# stage key. The round of release 1.0 buffers clock pins slower than
# ECO_CLOCK_SLEW and drivers slower than ECO_DRIVER_LOADED; on B0 these two
# steps are off (1000 ns selects nothing), and the B0 steps below resize instead.
FLOW_ECO_ARGS += ECO_CLOCK_SLEW=1000 ECO_DRIVER_SLEW=1000 ECO_DRIVER_LOADED=1000

# Signal drivers slower than this (ns, slow corner) take a stronger size, and
# are never buffered: the bar of release 1.0's round (ECO_DRIVER_LOADED). In
# run B0-C without it, sign-off read 301.2 fF against 300 fF at the slow
# corner on g_bank[2].u_bank.table_word[4] (sg13g2_sdfrbpq_1, 1.887 ns),
# which the round's own extraction had under the limit.
FLOW_ECO_ARGS += ECO_B0_DRIVER_SLEW=1.5

# Clock pins slower than this (ns) at the slow corner get a stronger driver.
# The sign-off limit is 0.150 ns at the typical corner; on the routed B0
# layout of run B0-B the pins over it read 1.41 times as slow at the slow
# corner (u_cordic.u_gate_s04.u_cell/CLK, 0.167 and 0.235 ns).
FLOW_ECO_ARGS += ECO_B0_CLOCK_SLEW=0.20
FLOW_ECO_ARGS += ECO_B0_CLOCK_SIZES="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"

# A buffer that an SRAM output drives over its capacitance limit moves to
# this fraction of its distance from the pin. On run B0-B five such nets read
# 65 to 71 fF against 64 fF, each to a single buffer about 200 um away.
FLOW_ECO_ARGS += ECO_B0_MOVE_FRACTION=0.6

# The ports that constraints/dmap_shift.sdc times against clk and the
# functional SDC against ring_clk; the round repairs their shift-mode hold
# and removal (flow/eco_steps_b0.tcl).
FLOW_ECO_ARGS += ECO_B0_SHIFT_PORTS="rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]"

# Nets laid again on the default rule in the round. Sign-off's routing check
# and the kit's deck read 66 spacing markers (M2.b to M5.e), all along this
# trunk net of the routed B0 layout (run B0-C), which the router's own check
# did not report.
FLOW_ECO_ARGS += ECO_B0_PLAIN_NETS="clk_trunk_net_1_*"
