Power of release 1.1 by group and unit
=======================================

Stepping B0 must draw at most 53.0 mW at the typical corner on the locked
full-rate workload, against 58.99 mW for release 1.1. Before any change we
split the power of the 1.1 sign-off by group and by unit, to see where the
6 mW can come from. The tables come from the per-instance power that
sign-off wrote for level ``dmap_eco1`` (``power/instances.tsv``, typical
corner, SPEF of the final layout, workload activity) and from the final
netlist of that run, made with::

   python3 scripts/power_groups.py build/signoff/dmap_eco1

The script fails when the groups, or the units, do not sum to sign-off's
``power_mw`` within 0.1 %, when a cell fits no group or unit, and when a
file or a column is missing. We showed each of these once on copies of the
run in ``build/power-groups``: ``power_mw`` raised by 0.2 % (``the
instances sum to 58.988 mW against power_mw 59.106``), the column
``switching_w`` renamed, ``instances.tsv`` missing, and one flop of
``u_input`` renamed into a hierarchy that no unit owns (``register or gate
u_spare_input.s00_data[0]$_DFFE_PP_ belongs to no unit``). Every one exited
with 1.

Groups
------

A clock net is any net reached from ``clk`` or ``ring_clk`` through
buffers, inverters and clock gates. A buffer or inverter on a clock net is
a tree buffer, or a dummy load when its output drives nothing. Flops are
split by whether a clock gate lies between their clock pin and the port.
Hold buffers are the ``dlygate`` cells and the ``hold`` instances of hold
repair. Power is in mW in every table.

===================================  ======  ========  =========  =======  ==========  =====
group                                cells   internal  switching  leakage  total (mW)  %
===================================  ======  ========  =========  =======  ==========  =====
SRAMs                                     8     16.36       0.06     0.00       16.43   27.8
clock tree buffers, buf_16              878     11.15       5.52     0.00       16.67   28.3
clock tree buffers, buf_8                15      0.13       0.32     0.00        0.46    0.8
clock tree buffers, buf_4                 1      0.00       0.01     0.00        0.01    0.0
clock tree dummy loads                  241      0.48       0.00     0.00        0.48    0.8
clock gates                              35      0.18       0.07     0.00        0.25    0.4
flops behind a clock gate              2086      8.77       0.88     0.00        9.65   16.4
flops clocked every cycle, clk          688      4.24       0.13     0.00        4.37    7.4
flops clocked every cycle, ring_clk     347      0.37       0.00     0.00        0.38    0.6
hold buffers                            164      0.07       0.02     0.00        0.09    0.2
logic                                 35646      3.19       7.01     0.00       10.20   17.3
fill and decap                        70113      0.00       0.00     0.00        0.00    0.0
total                                110222     44.95      14.03     0.01       58.99  100.0
===================================  ======  ========  =========  =======  ==========  =====

The plan for stepping B0 sized the cut from 840 ``sg13g2_buf_16`` at
15.53 mW, which counts the tree builder's ``clkbuf`` cells only. Also on the clock nets are the
builder's 38 ``delaybuf`` cells (``sg13g2_buf_16``, 1.14 mW), the root,
trunk and split buffers (15 ``sg13g2_buf_8``) and the clock buffer of the
ECO round (one ``sg13g2_buf_4``). With its dummy loads the tree draws
17.62 mW, 29.9 % of the block.

Units
-----

Flops and clock gates take the unit of their RTL hierarchy (``g_bank``,
``g_lane``, ``u_cordic`` and so on). The lane valid pipeline of the top
module (``s10_valid`` to ``s14_valid``) counts with the lanes, the reset
synchronizers make their own row, and the spare cells count with scan. A
combinational cell, repair or hold buffer takes the unit whose endpoints
its output reaches through the fewest cells. An endpoint is the data pin
of a flop, an SRAM input, the enable of a clock gate or an output port.
Scan pins (``SCD``, ``SCE``) count as scan and reset pins as resets. Where
several units are reached at that depth, the one with the most endpoint
pins wins. The slicer has no registers of its own, so the data pins of the
context's decision registers count as its endpoints. An antenna diode
counts with the cell that drives its net.

===============  =====  ===========  ==========  =====  ==================  =====  =====
unit             flops  gated flops  free flops  logic  gates, SRAMs, tree  total  %
===============  =====  ===========  ==========  =====  ==================  =====  =====
banks              922         2.14        1.33   3.17               16.49  23.13   39.2
lanes              702         4.60        0.25   4.23                0.10   9.19   15.6
input               20         0.00        0.16   0.26                0.00   0.42    0.7
CORDIC             208         0.80        0.06   0.46                0.03   1.35    2.3
slicer               0         0.00        0.00   0.12                0.00   0.12    0.2
context             46         0.09        0.09   0.05                0.01   0.24    0.4
max-log            344         1.60        0.00   1.37                0.02   3.00    5.1
LLR                126         0.41        0.03   0.43                0.02   0.90    1.5
update control      14         0.00        0.12   0.03                0.00   0.15    0.3
init                10         0.00        0.07   0.00                0.00   0.07    0.1
ring node          697         0.00        2.46   0.03                0.00   2.49    4.2
resets               4         0.00        0.01   0.00                0.00   0.01    0.0
scan and spares     28         0.00        0.16   0.14                0.00   0.30    0.5
clock tree           0         0.00        0.00   0.00               17.62  17.62   29.9
total             3121                                                      58.99  100.0
===============  =====  ===========  ==========  =====  ==================  =====  =====

The columns split each unit's flops by clock (behind a clock gate, or
clocked every cycle of ``clk`` or ``ring_clk``), then its logic with the
hold buffers, then its clock gates, SRAMs and, for the clock tree row, tree
buffers and dummy loads. The ``clk`` registers clocked every cycle are
these, largest first:

===========================  =====  ====  ===============
register                     flops  mW    unit
===========================  =====  ====  ===============
g_bank[*].u_bank.table_word    224  1.33            banks
u_ring_node.scale               40  0.26        ring node
u_ring_node.counter_drop        32  0.19        ring node
s10_valid                       18  0.19            lanes
u_ring_node.snapshot_drop       32  0.19        ring node
u_ring_node.snapshot_in         32  0.19        ring node
u_ring_node.snapshot_out        32  0.19        ring node
u_ring_node.counter_out         32  0.18        ring node
u_ring_node.counter_in          32  0.18        ring node
u_ring_node.table_word          28  0.17        ring node
spare_*_sdfrbpq_1               28  0.16  scan and spares
u_input.s00_data                16  0.11            input
54 other registers             142  1.06
===========================  =====  ====  ===============

Release 1.0 (``build/signoff/dmap``, 58.98 mW) gives the same tables within
0.01 mW. The only change is 0.01 mW of logic in scan and spares, where
ECO 1 wired in 25 spares.

Plan for the 6 mW
-----------------

The SRAMs (16.43 mW) read or write only when asked, and the datapath flops
behind clock gates (9.65 mW) are loaded when their stage holds a symbol.
The cut therefore comes from the clock tree first, then from registers that
load rarely or once a slot but are clocked every cycle.

Clock tree
~~~~~~~~~~

We model the tree's power from the sign-off data. For every clock net we
take the wire capacitance from the typical SPEF and the pin capacitance
from the Liberty, and get the net's transition rate from its driver's
switching power. Internal energy per transition is then internal power
over rate:

==============  ==========  ======================
tree buffer     input (fF)  internal energy (fJ)
==============  ==========  ======================
sg13g2_buf_16        17.05                   72.2
sg13g2_buf_8          8.57                   38.6
sg13g2_buf_4          3.70                   18.3
==============  ==========  ======================

The clock nets carry 45.6 pF: 19.57 pF of wire, 9.37 pF of sink clock pins
(3,121 flops at 2.94 fF, 35 clock gates at 4.98 fF, 8 SRAMs at 3.80 fF),
15.10 pF of tree buffer inputs and 1.56 pF of dummy loads. The 662 leaf
buffers drive 4.8 sinks each on average, far below the cluster size of 8,
and 233 dummy loads sit on the leaves. The free-running part of ``clk``
makes 2.0 transitions a cycle, the bank, CORDIC, max-log and LLR gates
0.8, the lane gates 1.6, the context gates 0.4, and ``ring_clk`` 0.37
(per ``clk`` cycle).

For each clock domain (the port, or one gate's output), the model gives
the tree's power as its rate times the buffers' internal energy plus
half V squared times the domain's wire, sink pin and buffer input
capacitance. With the present buffer and dummy-load counts, all buffers
taken as ``sg13g2_buf_16``, it gives 17.30 mW against the measured
17.62 mW. We ran this calculation once in ``build/power-groups`` on the
files of the sign-off run, and it is not kept in the repository.

The kit's fanout limit of 8 binds clock nets too, so B0 keeps leaf
clusters of at most 8 sinks and cuts the tree's power by size instead. The
leaves, three quarters of the buffers, take the smallest buffer that holds
the clock-pin slew (``sg13g2_buf_2`` or ``sg13g2_buf_4`` at 18 fJ a
transition or less, against 72 fJ for ``sg13g2_buf_16``), and the upper
levels and the trunk keep ``sg13g2_buf_16``, where the delay of the tree
and so the insertion of 1.0 are set. On the model, sizing the 662 leaves
from ``sg13g2_buf_16`` to ``sg13g2_buf_4`` alone saves about 5 mW at the
clock rates above. We judge the built tree by the sign-off power of B0.

Registers clocked every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four groups of ``clk`` registers load only on a ring request: the bank
read-back words (``table_word``, 224 flops, 1.33 mW), the core copies of
the ring configuration (``scale``, ``threshold``, the four magnitudes and
``shift``, 111 flops, 0.70 mW), the counter snapshots (96 flops,
0.57 mW) and the ring node's read-back word (28 flops, 0.17 mW). That is
459 flops at 2.77 mW, about 6 uW a flop, nearly all of it from the clock.
Behind eleven clock gates (one a bank, and one each for the configuration,
the snapshots and the ring node's word) that open with their load enable,
they would draw the gates' 0.08 mW (7.1 uW a gate, from the gate row), a
saving of 2.69 mW. The three event counters (96 flops, 0.55 mW) and
``u_input.s00_data`` (16 flops, 0.11 mW) load at most once a slot. Gated by their
enables they would be clocked half as often, which saves 0.30 mW after
four gates. Each change is an RTL patch that keeps every port
cycle-exact.

Budget
~~~~~~

Fill adds coupling to every wire. We allow 10 % of the whole switching
power (14.03 mW), 1.40 mW, because the wire's share of it is not split out
here.

=========================================  ========  ================  =========
source                                     1.1 (mW)  B0 estimate (mW)  change
=========================================  ========  ================  =========
clock tree buffers and dummy loads            17.62             12.6       -5.0
registers loaded on a ring request             2.77              0.08      -2.69
registers loaded once a slot                   0.66              0.36      -0.30
fill coupling                                     -              1.40      +1.40
block                                         58.99             52.4       -6.6
=========================================  ========  ================  =========

The goal needs 5.99 mW, or 7.39 mW with the fill allowance. With both
register changes the tree must save 4.40 mW, so it meets the goal at
13.22 mW or less. Without them it
must come down to 10.23 mW.

Not checked
-----------

- The tree figures are a model, not a built tree. The leaf sizes depend
  on the clock-pin slew at the slow corner, and the upper levels on the
  insertion that B0 must hold.
- The register savings assume the workload issues no ring request. The
  gate count and the saving of the once-a-slot registers are estimates.
- The fill allowance is a guess until the first filled extraction.

Stepping B0
-----------

The sign-off of run B0-D, the signed-off layout of release 1.2 (level
``dmap_b0``, runs/b0_stepping.rst), gives 48.79 mW on the same workload at
the typical corner, 10.20 mW below 1.1 and 4.21 mW under the goal (run B0-B,
the same tree before the new round after detailed routing: 48.82 mW). ``python3 scripts/power_groups.py
build/signoff/dmap_b0`` splits it as follows.

Power of dmap_b0 by group, typical corner, workload (power_mw 48.79)

===================================  ======  ========  =========  =======  ==========  =====
group                                cells   internal  switching  leakage  total (mW)  %
===================================  ======  ========  =========  =======  ==========  =====
SRAMs                                     8     16.36       0.07     0.00       16.43   33.7
clock tree buffers, buf_8               544      3.79       2.33     0.00        6.12   12.5
clock tree buffers, buf_2               413      0.68       1.00     0.00        1.69    3.5
clock tree buffers, buf_16              103      0.55       0.36     0.00        0.91    1.9
clock tree buffers, buf_4                54      0.08       0.16     0.00        0.23    0.5
clock tree dummy loads                  177      0.08       0.00     0.00        0.08    0.2
clock gates                              46      0.20       0.04     0.00        0.24    0.5
flops behind a clock gate              2539      8.81       0.93     0.00        9.74   20.0
flops clocked every cycle, clk          227      1.47       0.12     0.00        1.59    3.3
flops clocked every cycle, ring_clk     347      0.37       0.00     0.00        0.38    0.8
hold buffers                            220      0.06       0.02     0.00        0.08    0.2
logic                                 35820      3.63       7.64     0.00       11.27   23.1
fill and decap                       114477      0.00       0.00     0.03        0.03    0.1
total                                154975     36.08      12.68     0.04       48.79  100.0
===================================  ======  ========  =========  =======  ==========  =====

Power of dmap_b0 by unit (mW)

===============  =====  ===========  ==========  =====  ==================  =====  =====
unit             flops  gated flops  free flops  logic  gates, SRAMs, tree  total  %
===============  =====  ===========  ==========  =====  ==================  =====  =====
banks              917         2.20        0.00   3.59               16.51  22.30   45.7
lanes              702         4.60        0.25   4.83                0.08   9.77   20.0
input               20         0.00        0.16   0.13                0.00   0.29    0.6
CORDIC             208         0.81        0.07   0.48                0.03   1.39    2.8
slicer               0         0.00        0.00   0.07                0.00   0.07    0.1
context             45         0.09        0.07   0.07                0.01   0.24    0.5
max-log            344         1.61        0.00   1.55                0.02   3.18    6.5
LLR                126         0.41        0.03   0.44                0.01   0.90    1.8
update control      13         0.00        0.11   0.03                0.00   0.13    0.3
init                10         0.00        0.06   0.00                0.00   0.06    0.1
ring node          696         0.02        1.04   0.03                0.01   1.11    2.3
resets               4         0.00        0.01   0.00                0.00   0.01    0.0
scan and spares     28         0.00        0.16   0.13                0.00   0.29    0.6
clock tree           0         0.00        0.00   0.00                9.03   9.03   18.5
fill and decap       0                                                       0.03    0.1
total             3113                                                      48.79  100.0
===============  =====  ===========  ==========  =====  ==================  =====  =====

Against the plan: the tree with its dummy loads fell from 17.62 to
9.03 mW (8.59 mW saved against the 5.0 mW planned), since the buffers above
the leaves were sized down as well as the leaves. The registers loaded on a
ring request now sit behind their gates: the bank table words are among
the gated flops, and the ring node's clk flops clocked every cycle fell
from 2.46 to 1.04 mW. Logic rose from 10.20 to 11.27 mW, while the block's
switching power fell from 14.03 to 12.68 mW; both are measured with the
fill's coupling, which the extraction rules of each corner carry.
