Constraints
===========

The block has two clocks and is timed in two modes. In functional operation
``clk`` runs at 136 MHz and ``ring_clk`` at 25 MHz, and the two are
asynchronous. In scan shift the tester drives both at 25 MHz, in phase. Each
mode has its own SDC, and both are written so that the same file serves
before and after clock tree synthesis.

=====  ==========================  ========  =================  ==========================
mode   file                        ``clk``   ``ring_clk``       ``scan_en``, ``scan_mode``
=====  ==========================  ========  =================  ==========================
func   constraints/dmap_func.sdc   7.352 ns  40 ns, async       0, 0
shift  constraints/dmap_shift.sdc  40 ns     40 ns, in phase    1, 1
=====  ==========================  ========  =================  ==========================

The flow is driven by the func file. The shift file is read only at sign-off.

Clocks and margins
------------------

Both modes take the specification's margins:

- setup uncertainty of 0.22 ns on ``clk`` and 1.0 ns on ``ring_clk``, and a
  hold uncertainty of 0.05 ns on both;
- on-chip variation as a 5 % derate, early and late, on cell and net delays
  of clock and data paths alike.

Clocks are ideal until the tree is built. Every input, clocks included, is
driven by sg13g2_buf_2. The loads are 10 fF on the symbol and LLR ports in
func and 20 fF on every other port, and on every port in shift. A load is
also set on inputs, because it is the outside wire that the driving cell
sees.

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
chains 0 to 6, shift     ``clk``         40 ns     20 ns     19.78 ns
chain 7, shift           ``ring_clk``    40 ns     20 ns     19 ns
=======================  ==============  ========  ========  ========

The south edge takes ``rst_n``, ``ring_rst_n``, ``ring_in_*``,
``ring_out_*`` and every scan port. The symbol route runs from the west edge
along the north strip to the input register in the corridor, about 0.8 mm by
the floorplan, which we estimate at well under 1 ns once buffered. The LLR
register sits within about 200 um of the notch pins.

Every minimum delay is 0 ns, so a port register must clock no later than the
mean by more than its path delay less the hold time. The clocks check of the
sign-off holds port registers near the mean, which keeps this safe.

In shift each port is timed against the clock of the chain or logic behind
it:

- ``clk``: ``sym_*``, ``llr_*``, ``rst_n``, ``scan_in[0]`` to ``[6]`` and
  ``scan_out[0]`` to ``[6]``;
- ``ring_clk``: ``ring_*``, ``ring_rst_n``, ``scan_in[7]``,
  ``scan_out[7]``, ``scan_en`` and ``scan_mode``.

``scan_en`` and ``scan_mode`` reach both domains but are held by case
analysis in both modes, so their clock only matters to the sign-off checks,
and we keep them with the south edge.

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
shift period.

Exceptions
----------

Each exception has its reason beside it in the SDC. In summary:

=====  ============================  ===============================  ==========================================
mode   command                       objects                          reason
=====  ============================  ===============================  ==========================================
func   ``set_case_analysis 0``       ``scan_en``, ``scan_mode``       functional operation
func   ``set_max_delay`` 7.352 ns    ``ring_clk`` to ``clk``          crossing bound, one core period
func   ``set_max_delay`` 40 ns       ``clk`` to ``ring_clk``          crossing bound, one ring period
func   ``set_false_path -hold``      both directions                  no hold between asynchronous clocks
func   ``set_max_delay`` 27.352 ns   ``rst_n``, ``scan_in[0:6]``      reset synchronizer and unused scan
                                     to ``clk``                       inputs behind south-edge ports
shift  ``set_case_analysis 1``       ``scan_en``, ``scan_mode``       scan shift
shift  ``set_false_path -hold``      both directions                  no path between the clocks is captured
=====  ============================  ===============================  ==========================================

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
- The SRAM inputs end a stage of their own (row SRAM), because the macro's
  address latch is the stage register that the context address is issued
  to.
- Each stage reports the path with the largest data delay into its
  registers' functional data pins, from the launching clock pin to the data
  pin. Clock latency is excluded, so the clocks are timed ideal. Once the tree
  exists each clock is given the mean slew that the tree delivers to the
  register clock pins, so that clock-to-output delays stay true.
- Only paths launched by ``clk`` registers and SRAMs count. Scan inputs,
  resets and crossings are left out.
- The input register has no register behind it. Its row shows the path from
  the symbol port with the input delay counted, and is held to the port
  budget rather than to the window.

The report fails when a stage lies outside the window, when an expected stage
has no register in the database, and when a stage has no path. It writes the
table to build/stages/stages.rst for the run records. The slack column is
with ideal clocks and is not the sign-off slack.
