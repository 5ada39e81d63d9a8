B0: the slew test set and a drive rule at global route
======================================================

Release 1.0's round after detailed routing still buffered 24 slow drivers
(``5_4_eco.txt`` of the base variant), every one of them because its
extracted slew at the slow corner was over 1.5 ns (``ECO_DRIVER_LOADED``),
none for slack::

  slow driver _74649_/Y: slew 1.512 ns, slack 3.545974, buffered
  slow driver _56940_/Y: slew 2.542 ns, slack 0.327630, buffered
  slow drivers: 24 buffered with sg13g2_buf_4

Stepping B0 must leave that round nothing to buffer. These 24 nets are the
test set for a repair rule after global routing, and this record derives
the rule from them on the 1.0 databases.

Test set
--------

We read both slews with OpenROAD at the slow corner. The estimate comes from
``5_1_grt.odb`` with ``flow/layer_rc.tcl``, ``5_1_grt.sdc`` and
``estimate_parasitics -global_routing``, and reads the same worst setup slack
as the flow's own report at that step (-0.065 ns, total -0.092 ns). The
extracted slew comes from ``5_4_routed.odb`` with ``5_4_routed_slow.spef``
and the func SDC, and reads the ECO round's own "before" figure (+0.202 ns).
Lengths are from ``report_wire_length``, on the global route (GR) and on the
detailed route (DR). The last column gives what the drive rule below does
with the net: the stronger size that it takes, or a buf_4 after the driver.

===========================================  =========  =====  =====  =====  =======  ========  =====  ===========
driver pin                                   cell       loads  GR um  DR um  est. ns  extr. ns  ratio  rule
===========================================  =========  =====  =====  =====  =======  ========  =====  ===========
_74649_/Y                                    inv_1      2      850    834    1.129    1.512     1.34   inv_2
g_bank[7].u_bank.table_word[18]$_DFFE_PP_/Q  sdfrbpq_1  3      850    818    1.139    1.503     1.32   sdfrbpq_2
g_bank[7].u_bank.table_word[20]$_DFFE_PP_/Q  sdfrbpq_1  3      922    878    1.204    1.509     1.25   sdfrbpq_2
u_ring_node.mag_outer45[4]$_DFFE_PN0P_/Q     sdfrbpq_1  3      986    959    1.228    1.528     1.24   sdfrbpq_2
u_ring_node.mag_outer45[9]$_DFFE_PN0P_/Q     sdfrbpq_1  3      979    1084   1.207    1.501     1.24   sdfrbpq_2
place14115/X                                 buf_1      6      1123   1040   1.382    1.661     1.20   buf_2
_75051_/Y                                    inv_1      7      950    884    1.286    1.515     1.18   inv_2
_75211_/Y                                    inv_1      2      1325   1166   1.493    1.763     1.18   inv_2
g_bank[2].u_bank.table_word[15]$_DFFE_PP_/Q  sdfrbpq_1  3      1022   980    1.296    1.534     1.18   sdfrbpq_2
_74760_/Y                                    inv_1      2      1030   992    1.302    1.516     1.16   inv_2
_75168_/Y                                    inv_1      2      1361   1214   1.568    1.802     1.15   inv_2
_75359_/Y                                    inv_1      2      1246   1156   1.471    1.693     1.15   inv_2
g_bank[2].u_bank.table_word[3]$_DFFE_PP_/Q   sdfrbpq_1  3      1145   1044   1.382    1.564     1.13   sdfrbpq_2
place14905/X                                 buf_1      7      1116   1048   1.458    1.624     1.11   buf_2
_64573_/Y                                    o21ai_1    3      468    435    1.435    1.596     1.11   buf_4 after
place14678/X                                 buf_2      1      2354   2217   1.413    1.508     1.07   buf_4
place14682/X                                 buf_2      2      2441   2345   1.477    1.562     1.06   buf_4
_74065_/Y                                    nand2b_2   4      1771   1665   1.653    1.756     1.06   buf_4 after
_75409_/Y                                    inv_1      2      1454   1327   1.702    1.807     1.06   inv_2
_75302_/Y                                    inv_1      2      1930   1784   2.288    2.366     1.03   inv_4
_75323_/Y                                    inv_1      2      1958   1793   2.290    2.361     1.03   inv_4
_75444_/Y                                    inv_1      2      1476   1370   1.777    1.826     1.03   inv_2
fanout15574/X                                buf_1      8      1094   1043   1.478    1.517     1.03   buf_2
_56940_/Y                                    nand2_2    3      2830   2549   2.553    2.542     1.00   buf_4 after
===========================================  =========  =====  =====  =====  =======  ========  =====  ===========

Why the estimate missed
-----------------------

The slew ratio follows the ratio of extracted to estimated wire capacitance
to within 0.03 on every net of the set, so the miss is capacitance. It is
not detours. The detailed routes are 0.88 to 1.11 times the global ones and
mostly shorter, and they keep the layers that the global route gave (Metal4
and Metal5 for most of each net). What differs is the capacitance per unit
length. Extracted, the 19 nets whose routes we read per layer carry 0.202
to 0.282 fF/um at the slow corner, against 0.175 to 0.207 fF/um in the
estimate. The worst, ``_74649_/Y``, runs
818 of its 834 um on Metal5 and extracts at 0.282 fF/um against the
estimate's 0.207. The per-layer fit in ``flow/layer_rc.tcl`` is a least-squares
fit over all routed nets, which are mostly short, and it leaves long Metal4
and Metal5 runs up to a quarter low. We did not trace which neighbours add
the capacitance on each net.

Over the whole block the ratio of extracted to estimated slew has a median
of 0.89 on nets under 100 um and 1.02 to 1.03 on nets over 600 um, with a
95th percentile of 1.16 to 1.24 there. The set spans 1.00 to 1.34, and the
worst long net anywhere in the block (global route over 400 um, estimate
over 0.8 ns) is ``_74649_/Y`` itself.

The threshold was not the only gap. Seven of the 24 (``_56940_``,
``_74065_``, ``_75168_``, ``_75302_``, ``_75323_``, ``_75409_``,
``_75444_``) are already over 1.5 ns in the estimate at the end of the
global-route step, so the slow-driver pass in ``flow/global_route_post.tcl``
would have buffered them had it seen them there. That pass runs before the
setup, hold, capture and SRAM pin repairs and the final slew repair, which
found 43 slew violations and inserted one buffer. We did not trace which of
those steps pushed the seven over. The other 17 were estimated at 1.13 to
1.49 ns, under the pass's 1.5 ns.

The rule
--------

A driver is flagged when its estimated slew at the slow corner is over
1.10 ns on any path. The bound is the ECO round's 1.5 ns divided by the worst
ratio of the set, 1.5 / 1.34 = 1.12 ns, rounded down because the block has
nets right at that edge. ``_74757_/Y`` (inv_1, 828 um) is estimated at
1.108 ns and extracted at 1.484 ns, a ratio of 1.34. A length or
drive-per-length rule was weighed and left out. Every driver over 1.10 ns already runs over
280 um of global route, and the shortest of the set is ``_64573_/Y``, an
o21ai_1 at 468 um, so a length floor of 300 or 400 um spares only one to
five nets. The slack criterion of the ECO round (0.6 ns below 0.2 ns of
slack) is kept as it is. No net of 1.0 met it after detailed routing, so the
set gives no ratio for it, and on the 1.0 global route it flags nothing.

Each flagged driver takes the smallest stronger cell of its function that
brings the estimate under the rule, as ``flow/sram_pin_limits.tcl`` does for
SRAM inputs, and otherwise a buf_4 next to it that takes the whole wire.
After the edits the changed nets are routed again and every flagged driver
and new buffer is read once more.

On the 1.0 global-route database:

======================================================  ==========================
figure                                                  1.0 global route
======================================================  ==========================
drivers over 1.5 ns after detailed routing (extracted)  24
drivers flagged by the rule                             152
of them in the test set                                 24 of 24
other drivers flagged                                   128
resized (of the test set)                               116 (21)
buffered with buf_4 (of the test set)                   36 (3)
still over the rule after the repair                    0
setup at the slow corner, before and after              -0.065 ns, total -0.092 ns
======================================================  ==========================

At 1.12 ns the rule would flag 138 drivers (114 others), at 1.05 ns 180. The
resizes are 31 buf_2 to buf_4, 25 sdfrbpq_1 to sdfrbpq_2, 20 inv_1 to inv_2
or inv_4, 11 inv_2 to inv_4, 10 buf_1 to buf_2, two buf_4 to buf_8 (one of
them ``scan_en_tree_3_0_buffer``) and 17 gates of other functions. The
buffers go after gates with no stronger size that suffices, mostly xor2_1,
xnor2_1, o21ai_1, mux2_2 and nand2_2.

B0 flow
-------

``flow/drive_rule.tcl`` runs on the loaded block after global routing, with
its routes and ``estimate_parasitics -global_routing`` in place. B0's
global-route hook should source it as the last repair, after the SRAM pin limits
and their ``route_changes``, and before ``global_connect`` and
``write_guides``, so that no later step can push a net back over. It routes
the nets that it changed itself. The slow-driver pass stays where it is.
The settings are:

=====================  ============  ======================================
variable               B0 value      meaning
=====================  ============  ======================================
DRIVE_RULE_SLEW        1.10          slew (ns, slow corner) on any path
DRIVE_RULE_SLACK_SLEW  0.6           slew (ns) that counts below the slack
DRIVE_RULE_SLACK       0.2           setup slack (ns)
DRIVE_RULE_BUFFER      sg13g2_buf_4  buffer where no stronger size suffices
DRIVE_RULE_REPAIR      1             0 lists the flagged drivers only
=====================  ============  ======================================

It writes ``5_1_grt_drive_rule.txt`` in the reports folder (each flagged
driver, each resize and buffer, and what is still over) and warns (FLW-977)
when a driver is still over the rule after the repair. With
``DRIVE_RULE_BUFFER=sg13g2_buf_1`` on the same database that warning came up
for 17 drivers.

In a session that has not run the detailed placer, ``insert_buffer`` stopped
on a floating-point exception inside its legalization, so the script runs
``detailed_placement`` once before its edits.

What was run and what was not
-----------------------------

All of it ran in OpenROAD on the 1.0 base databases, read only, with one or
two threads: the estimate on ``5_1_grt.odb``, the extraction-based slews on
``5_4_routed.odb``, the rule in list mode, and the rule with repair and its
incremental route. Nothing was written back to a database.

- The repaired global route was not routed in detail or extracted, so the
  claim that the round after detailed routing finds nothing to buffer rests
  on the ratio of 1.34 and is checked first on B0's own ECO report, with the
  24 nets' estimated and extracted slews beside it.
- Hold after the repair was not read, nor any timing beyond the worst setup
  slack at global route.
- The ratio comes from the 1.0 layout. B0's new tree and decap cells change
  the neighbours of the long nets, so the margin of about 2 % at 1.10 ns
  needs reading again on B0's test set.

On stepping B0
--------------

In run B0-B (runs/b0_stepping.rst) the rule ran in a step of its own after
global route (``flow/drive_stage.tcl``) and flagged 118 drivers at 1.10 ns.
It resized 62 of them, but ``insert_buffer`` stopped with EST-0104
(inconsistent parasitics state) on the B0 database, in the global-route
step and in the step of its own alike, while the same script buffered 32
drivers on the 1.0 database. The step now lists such drivers instead of
stopping, and 55 stayed over the rule (``5_1_grt_drive_rule.txt``).

The cause of EST-0104 was traced afterwards, read-only, with
``runs/probes/est0104.tcl`` on the B0 global-route database of run B0-D,
one session for each case:

==============================================  ==========================
case                                            ``insert_buffer``
==============================================  ==========================
no swap before it                               passes
``replace_cell`` on another driver before it    EST-0104
the same swap, then the old cell back           EST-0104
the swap, then ``estimate_parasitics`` again    passes
==============================================  ==========================

A ``replace_cell`` from Tcl leaves the nets it touched marked for a new
estimate, and ``insert_buffer`` refuses to start while any net is so
marked (inconsistent parasitics state). The drive rule tries a stronger
size for every driver before it buffers, and swaps back where none
suffices, so every buffer after the first swap failed. On the 1.0
database the script buffered 32 drivers; why the first swap did not mark
nets there was not read.

With the two edits of ``runs/probes/drive_rule_remedy.patch`` (a new
placement estimate before each ``insert_buffer``, and the incremental
global route opened before the first edit, since with it opened after
the buffers the next ``global_route -end_incremental`` ended on a
segmentation fault), the drive step ran on a scratch copy of B0's
global route (flow variant ``b0probe`` in the build folder, 4 threads,
global route laid again from the tree database of B0-D):

========================================  ==================  ==================
figure, drive step after global route     run B0-D            with the remedy
========================================  ==================  ==================
drivers flagged at 1.10 ns                118                 118
resized                                   62                  55
buffered with buf_4                       0 (EST-0104)        63
still over the rule                       55                  0
setup, slow corner                        -0.111 ns, total    -0.108 ns, total
                                          -1.011 ns           -0.706 ns
hold, fast corner                         -0.023 ns, total    -0.038 ns, total
                                          -0.094 ns           -0.196 ns
========================================  ==================  ==================

The four drivers that reached the round after detailed routing without a
stronger size (``_55010_``, ``_65088_``, ``_65279_``, ``_73922_``) are among
the 63 buffered. The remedy was judged at global route only: it was not
routed in detail, and the layout of release 1.2 keeps the drive step of
run B0-B, since the edit changes every stage from the drive step on.

After detailed routing, with sign-off's extraction rules at the slow
corner, nine signal drivers of that route were over the 1.5 ns of 1.0's
round (worst ``g_bank[3].u_bank.table_word[26]``, 2.41 ns) and none was
over the kit's 2.507 ns. The round of run B0-B buffered them and came out
worse; the round of runs B0-C and B0-D buffers nothing for slew, load or
fanout. In B0-D it gives the five of them that have a stronger size one
(``sg13g2_sdfrbpq_1`` to ``_2``, 0.84 to 1.22 ns after), and leaves four
without one (``_55010_`` ``sg13g2_a21o_2`` 1.60 ns, ``_65088_`` and
``_65279_`` ``sg13g2_nor2_2`` 1.83 and 1.96 ns, ``_73922_``
``sg13g2_xor2_1`` 1.78 ns), listed in its report. Sign-off's slew and load
checks pass on that layout. So the round after detailed routing meets its
target (no buffer for slew, load or fanout), but the rule at global route
did not catch every slow driver: it cannot buffer on B0, and the four
drivers above, and the capacitance of five SRAM output nets and one
``sg13g2_nor2_2`` net, were left to the round, which moved their single
loads. The estimated and extracted slews of the 24 nets of the test set
were not read again on B0.
