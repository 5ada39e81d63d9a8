Constraints
===========

The block has two clocks and is timed in three modes. In functional
operation ``clk`` runs at 136 MHz and ``ring_clk`` at 25 MHz, and the two are
asynchronous. In scan shift and scan capture the tester drives both at
25 MHz, in phase. Each mode has its own SDC, and each is written so that the
same file serves before and after clock tree synthesis.

=======  ============================  ========  =================  ==========================
mode     file                          ``clk``   ``ring_clk``       ``scan_en``, ``scan_mode``
=======  ============================  ========  =================  ==========================
func     constraints/dmap_func.sdc     7.352 ns  40 ns, async       0, 0
shift    constraints/dmap_shift.sdc    40 ns     40 ns, in phase    1, 1
capture  constraints/dmap_capture.sdc  40 ns     40 ns, in phase    timed, 1
=======  ============================  ========  =================  ==========================

The flow is driven by the func file. The shift file is read only at sign-off.
The capture file is also read by flow/capture_hold.tcl, which repairs the
hold of ``scan_en`` in the flow (see Scan capture below).

Clocks and margins
------------------

Every mode takes the specification's margins:

- setup uncertainty of 0.22 ns on ``clk`` and 1.0 ns on ``ring_clk``, and a
  hold uncertainty of 0.05 ns on both;
- on-chip variation as a 5 % derate, early and late, on cell and net delays
  of clock and data paths alike.

Clocks are ideal until the tree is built. Every input, clocks included, is
driven by sg13g2_buf_2. The loads are 10 fF on the symbol and LLR ports in
func and 20 fF on every other port, and on every port in the test modes. A
load is also set on inputs, because it is the outside wire that the driving
cell sees.

Port budgets
------------

Every port delay is set through ``at_mean_arrival`` of the sign-off tools.
Before the tree it gives the plain ``-clock``. Once the tree is built it adds
a ``-reference_pin`` at the register whose clock arrives nearest the mean, so
the outside share counts from the mean arrival and the insertion delay is not
charged to the port. This is why the flow sources the func file a second
time after clock tree synthesis (see Flow below).

The inside share of each budget is the period less the outside delay and the
setup uncertainty. It pays for the route, the buffers and the setup time of
the port register (about 0.35 ns at the slow corner), or for its clock to
output on an output:

=======================  ==============  ========  ========  ========
ports                    clock           period    outside   inside
=======================  ==============  ========  ========  ========
``sym_*`` in             ``clk``         7.352 ns  3.3 ns    3.832 ns
``llr_*`` out            ``clk``         7.352 ns  2.6 ns    4.532 ns
south edge, func         ``ring_clk``    40 ns     20 ns     19 ns
chains 0 to 6, test      ``clk``         40 ns     20 ns     19.78 ns
chain 7, test            ``ring_clk``    40 ns     20 ns     19 ns
=======================  ==============  ========  ========  ========

The south edge takes ``rst_n``, ``ring_rst_n``, ``ring_in_*``,
``ring_out_*`` and every scan port. The symbol route runs from the west edge
along the north strip to the input register in the corridor, about 0.8 mm by
the floorplan, which we estimate at well under 1 ns once buffered. The LLR
register sits within about 200 um of the notch pins.

Every minimum delay is 0 ns, so a port register must clock no later than the
mean by more than its path delay less the hold time. The clocks check of the
sign-off holds port registers near the mean, which keeps this safe.

In shift and capture each port is timed against the clock of the chain or
logic behind it:

- ``clk``: ``sym_*``, ``llr_*``, ``rst_n``, ``scan_in[0]`` to ``[6]`` and
  ``scan_out[0]`` to ``[6]``;
- ``ring_clk``: ``ring_*``, ``ring_rst_n``, ``scan_in[7]``,
  ``scan_out[7]``, ``scan_en`` and ``scan_mode``.

``scan_en`` and ``scan_mode`` reach both domains and stay with the south
edge. ``scan_mode`` is held by case analysis in every mode, and ``scan_en``
in func and shift. In capture ``scan_en`` is an ordinary input of
``ring_clk``.

Crossings
---------

Every register path between ``clk`` and ``ring_clk`` starts or ends in the
ring node, and each follows one of these schemes:

==========================================  ============  =================================
what crosses                                direction     scheme
==========================================  ============  =================================
apply, init, snapshot and table requests    ring to core  two-flop ``dmap_sync``
acknowledges, configured, init busy         core to ring  two-flop ``dmap_sync``
apply holding registers, table context      ring to core  held, loaded on the synchronized
and point                                                 request
counter snapshot, table word                core to ring  held, copied on the synchronized
                                                          acknowledge
``rst_n``, ``ring_rst_n``                   port          own ``dmap_reset_sync``
==========================================  ============  =================================

Each path between the clocks is bounded with ``set_max_delay
-ignore_clock_latency`` and has its hold check removed by ``set_false_path
-hold``. There are no clock groups and no full false paths, so every crossing
keeps a checked limit.

The bound is one period of the destination clock. A qualifier is sampled by
the first synchronizer flop at the first destination edge after it arrives,
reaches the second flop one period later, and only then enables the load, so
the qualified data is captured at least two destination periods after the
qualifier arrives. If the data and its qualifier leave at the same source
edge, the data may arrive at most one bound after the qualifier, and the
margin is

``2 T - T - t_setup - u = T - t_setup - u``

which is about 6.8 ns in the core (T = 7.352 ns) and 38.6 ns in the ring
(T = 40 ns). The margin holds whatever order the RTL launches data and
qualifier in. A bound of two periods would leave none.

=============================  ============  =========  ===========================================
from                           to            bound      reason
=============================  ============  =========  ===========================================
``ring_clk``                   ``clk``       7.352 ns   one core period
``clk``                        ``ring_clk``  40 ns      one ring period, ``scan_out[0:6]`` included
``rst_n``, ``scan_in[0:6]``    ``clk``       27.352 ns  20 ns outside, then one core period
=============================  ============  =========  ===========================================

The bound of a path from a port includes its input delay, so the two south
inputs that reach core registers need their own exception. ``rst_n`` goes
only to its reset synchronizer in func, because ``scan_mode`` at 0 holds the
bypass mux on the synchronized reset. ``scan_in[0]`` to ``[6]`` go only to
scan inputs, which ``scan_en`` at 0 leaves unused. Note that the timer does
not disable the scan input checks under case analysis, since the kit's scan
flops have no condition on them. Their setup and hold are therefore timed in
func too, so the hold repair of the flow covers the chain paths.
``ring_rst_n`` stays an ordinary input of the ring domain and needs no
exception.

The longest bound is 40 ns, which the sign-off configuration gives as
``max_delay_ns``.

Scan shift
----------

In shift both clocks are defined on their ports at 40 ns with the same
waveform, and no exception relates them as asynchronous. Scan-in to the first
flop and the last flop to scan-out are therefore timed for setup and hold
like any other port path.

No chain mixes the two clocks, and with ``scan_en`` at 1 no flop captures its
functional input. A path between the clocks is then never captured in shift,
and its hold check would only measure the difference in insertion delay
between the two trees, which are built separately. We waive hold between the
two clocks in shift with ``set_false_path -hold`` and keep setup timed at the
shift period. On the layout of run R6 every one of these paths ends on the
functional data pin of a flop (363 from ``ring_clk`` to ``clk`` and 131 the
other way), none on a scan input, reset, clock gate or SRAM pin, so the
reason holds.

Scan capture
------------

In capture the tester drops ``scan_en`` after the last shift edge, pulses a
clock once so that every flop of that domain takes its functional input, and
raises ``scan_en`` again for the next shift. Both clocks are defined at 40 ns
in phase as in shift, and ``scan_mode`` is held at 1, so the reset
synchronizers are bypassed and the SRAM enables are held low. ``scan_en`` is
left free and timed as an input of ``ring_clk`` with the south-edge budget.
Its tree (448 buffers) is thereby timed at every scan flop and clock gate,
at 3,123 ``SCE`` pins (3,088 flops and 35 clock gates). Every other port
keeps its clock from shift.

The patterns follow one capture rule:

- each capture cycle pulses exactly one clock domain, ``clk`` or
  ``ring_clk``, never both.

A register path between the clocks is then launched at the last shift edge
and captured at least one test period later, which is the setup check at
40 ns. No capture edge launches data into the other domain in the cycle in
which that domain captures, so the hold check between the two clocks would
only measure the difference in insertion delay between the trees. We waive
it with ``set_false_path -hold`` from the registers of one clock to the
registers of the other. The waiver names registers, so it leaves every port
path in place, ``scan_en`` included.

``scan_en`` may change at the mean ``ring_clk`` arrival, 0.86 ns after the
clock edge at the slow corner of run R6, while ``clk`` reached its registers
2.80 ns after the edge on average and its latest flops 3.47 ns after it. Its
hold check therefore binds at the ``clk`` flops, and on the layout of run R6,
built before the flow timed this mode, it missed:

=======  ==============  ==============  ======================
corner   worst hold      endpoints       worst setup (capture)
=======  ==============  ==============  ======================
slow     -0.651 ns       2,305 of 9,321  12.831 ns
typ      -0.685 ns       2,538 of 9,321  15.345 ns
fast     -0.639 ns       2,644 of 9,321  16.734 ns
=======  ==============  ==============  ======================

The worst path runs from ``scan_en`` through the four levels of its tree to
the ``SCE`` of ``s10_valid`` (a clone), and every miss is on a path from
``scan_en``. Setup on ``scan_en`` has 16 ns to spare.

flow/capture_hold.tcl repairs this in the flow, after the tree and again
after global routing. It reads the capture file
over the func one, puts a chain of delay cells (``sg13g2_dlygate4sd3_1``)
between the port and the root of the ``scan_en`` tree until the hold slack of
``scan_en`` reaches the hold margin at every corner of the session, and
reads the func file back. In func and shift ``scan_en`` is held by case
analysis, so the chain changes no timing there. On the clock tree database
of run R6 and on its global route database, the script was first run on
copies, and a second run on the repaired clock tree database added no cell.

=============  =====  ==============  ==============  ======================
database       cells  ``scan_en``     ``scan_en``     func slack, setup slow
                      hold, slow      hold, fast      and hold fast
=============  =====  ==============  ==============  ======================
4_cts          3      -0.700 > 1.013  -0.540 > 0.177  0.003 and 0.081, kept
5_1_grt        4      -0.889 > 1.428  -0.854 > 0.227  -0.086 and 0.029, kept
=============  =====  ==============  ==============  ======================

The clock tree figures use placement estimates and the global route figures
the global routes, each read afresh in a capture session after the repair.
Func setup, hold and total negative slack read the same before and after at
both corners. In the flow of run R8 the repair put one delay cell at the
root after the tree (``scan_en`` hold 0.260 ns), and the sign-off of R8 met
setup and hold in capture at every corner (hold +0.062 ns at the fast
corner, on a register path of func).

Note that ``rst_n`` and ``scan_in`` of chains 0 to 6 are timed against
``ring_clk`` in func and against ``clk`` in capture. The sign-off helper
refuses to move an input delay that has a reference pin to another clock,
so within a flow session those ports keep their func delays while capture
is read. The script repairs only ``scan_en`` paths, which these do not
affect.

Exceptions
----------

Each exception has its reason beside it in the SDC. In summary:

=======  ============================  ===============================  ==========================================
mode     command                       objects                          reason
=======  ============================  ===============================  ==========================================
func     ``set_case_analysis 0``       ``scan_en``, ``scan_mode``       functional operation
func     ``set_max_delay`` 7.352 ns    ``ring_clk`` to ``clk``          crossing bound, one core period
func     ``set_max_delay`` 40 ns       ``clk`` to ``ring_clk``          crossing bound, one ring period
func     ``set_false_path -hold``      both directions                  no hold between asynchronous clocks
func     ``set_max_delay`` 27.352 ns   ``rst_n``, ``scan_in[0:6]``      reset synchronizer and unused scan
                                       to ``clk``                       inputs behind south-edge ports
shift    ``set_case_analysis 1``       ``scan_en``, ``scan_mode``       scan shift
shift    ``set_false_path -hold``      both directions                  no path between the clocks is captured
capture  ``set_case_analysis 1``       ``scan_mode``                    reset bypass, SRAM enables held low
capture  ``set_false_path -hold``      registers of one clock to        capture rule, one domain pulsed in each
                                       registers of the other           capture cycle
=======  ============================  ===============================  ==========================================

There is no multicycle path and no false path inside one clock. The update
loop of the centroid table is an ordinary single-cycle path.

Flow
----

The flow reads constraints/dmap_func.sdc as its SDC. Synthesis takes its ABC
period from the first ``-period`` in that file, which is the ``clk`` period.

The flow must build the tree with ``SKIP_CTS_REPAIR_TIMING`` set, and its
``POST_CTS_TCL`` must set ``::clock_tree_built`` to 1, source the func file
again by its own path and only then repair timing. Once the tree exists the
file propagates every clock and moves the port delays onto their reference
pins. Sourcing the file a second time replaces the clocks and port delays
and leaves one copy of each exception.

OpenSTA warns that no common period was found between ``clk`` and
``ring_clk``. That is expected, because every path between them is bounded
by the exceptions above.

Hand-off SDCs
-------------

The SDCs above hang their port delays on a register inside the block, which
only the sign-off tools can do. The hand-off SDCs stand alone instead. There
is one for each mode and corner (``build/views/dmap_MODE_CORNER.sdc``),
written by flow/views_sdc.tcl from the mode's SDC and the routed layout. The
clocks are defined on their ports and propagated, and every port delay
counts from the clock edge at the port. The block's insertion delay at that
corner, taken at the same reference register and with the derates, is part
of each number:

- an input delay adds the late arrival to its maximum and the early arrival
  to its minimum;
- an output delay subtracts the late arrival from its maximum and the early
  arrival from its minimum, so output delays come out negative where the
  budget is smaller than the insertion delay.

For example, on run R8 the symbol inputs at the slow corner take ``-max``
3.3 + 2.2885 = 5.5885 ns and ``-min`` 2.0705 ns against ``clk``, and the LLR
outputs ``-max`` 2.6 - 2.2885 = 0.3115 ns and ``-min`` -2.0705 ns. The
integrator must not add the block's insertion delay again. The arrivals on
run R8 are:

==========  ======================  ======================
corner      ``clk``, early to late  ``ring_clk``
==========  ======================  ======================
slow        2.071 to 2.289 ns       0.766 to 0.847 ns
typ         1.323 to 1.463 ns       0.487 to 0.538 ns
fast        0.906 to 1.002 ns       0.327 to 0.361 ns
==========  ======================  ======================

The exceptions and their reasons are carried over from the mode's SDC
unchanged. scripts/handoff_sdc_check.tcl reads each hand-off SDC into a bare
OpenSTA session with the hand-off netlist, the corner's SPEF and the kit's
Liberty, and fails if its worst setup or hold slack differs from the
sign-off figure by more than 5 ps. On run R8 all 18 figures (three modes,
three corners, setup and hold) agreed within 0.1 ps.

The hand-off netlist must keep the 100 antenna diodes, because the SPEF
names them. The flow's 6_final.v leaves them out, and with it the nets that
carry a diode lose their parasitics in OpenSTA (warning 1650): the capture
hold then read -1.034 ns at the slow corner against -0.651 ns at sign-off,
and the check failed.

The Liberty views are written by flow/views_liberty.tcl, one corner to a
session. The func views (``dmap_slow.lib``, ``dmap_typ.lib``,
``dmap_fast.lib``) come from the func SDC, which holds ``scan_en`` and
``scan_mode``, so neither has an arc there. The test views
(``dmap_test_slow.lib``, ``dmap_test_fast.lib``) come from the capture SDC
with ``scan_mode`` set free as well, and give both ports setup and hold arcs
against ``clk`` and ``ring_clk``.

Stage report
------------

``make stages`` measures each main-pipeline stage against the window of the
specification's Pipeline section: the worst register-to-register path of a
stage must lie between half the period and the period, 3.676 to 7.352 ns at
the slow corner. It reads the newest database of the flow (6_final, 5_route,
4_cts, then 3_place), or the one named by ``STAGE_DB``, with the SPEF beside
it when one exists, and otherwise with parasitics estimated from placement.

- A register belongs to stage NN when its own name starts with ``sNN_``. The
  stages expected are those that the RTL assigns such registers to, so a
  stage that synthesis removed is reported as missing.
- The SRAM inputs end a stage of their own (row SRAM write), because the
  macro latches the context address and the write of the update. The write
  data into A_DIN is its longest input, and the row is named after another
  pin only if that pin's path is longer.
- Each stage reports the path with the largest data delay into its
  registers' functional data pins, from the launching clock pin to the data
  pin. Clock latency is excluded, so the clocks are timed ideal. Once the tree
  exists each clock is given the mean slew that the tree delivers to the
  register clock pins, so that clock-to-output delays stay true.
- Once the tree exists, each worst path is timed again on the propagated
  tree for two more columns: the library setup time at the capture pin, and
  the skew, which is the capture minus the launch clock-pin arrival as the
  setup check takes them, with the common path pessimism removed. These
  columns are not judged. The SRAM's A_DIN has a negative setup time
  (-0.813 ns at the slow corner), which is why its row may exceed the other
  stages.
- Only paths launched by ``clk`` registers and SRAMs count. Scan inputs,
  resets and crossings are left out.
- The input register has no register behind it. Its row shows the path from
  the symbol port with the input delay counted, and is held to the port
  budget rather than to the window.

The report fails when a stage lies outside the window, when an expected stage
has no register in the database, when a stage has no path, and when a
setup time or skew is missing. It writes the
table to build/stages/stages.rst for the run records. The slack column is
with ideal clocks and is not the sign-off slack.
