LR-4: routes that the router reads back
========================================

The ECO round of R4 to R6 removed every signal wire and routed the whole
design again, because the detailed router could not work on the routed
database incrementally (``runs/r4_eco_on_the_routed_design.rst``). We
repeated its two failures on copies of the databases of R6 (OpenROAD 26Q2,
4 threads), found their cause, and changed the round to route only the nets
whose pins change. Nothing in the layout changes.

Trials on the routed database of R6
-----------------------------------

Every trial reads ``5_4_routed.odb``, removes the wire of one or more nets,
routes them with ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route -or_seed 1`` as in the flow, and
compares the wire of every net before and after. A ran two iterations, B and
D one, and C up to the flow's 64.

.. list-table::
   :header-rows: 1

   * - trial
     - nets unrouted
     - set-up
     - result
   * - A
     - ``_16438_``
     - fill and non-default rules in place
     - 282 violations in the first iteration, 258 left after the second,
       every one on a clock net
   * - B
     - ``_16438_``
     - as A, after ``extract_parasitics``
     - ``DRT-1010`` on SRAM nets, the route stops
   * - C
     - ``_16438_``
     - as A, the rules released on the nets that keep their wire
     - 24 violations in the first iteration, none after the second, 1 of
       40,752 nets with a new wire
   * - D
     - ``_16438_`` and the 1,348 nets with an extended point
     - as B, fill removed
     - 335,098 violations in the first iteration

B repeats the first failure of R4, on the nets of other SRAMs::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(49.78, 344.11)
  end=(49.92, 343.56), layer Metal2 on net net14497

and D the second, with 86,872 Metal2 minimum-area violations, 208,948
shorts and 16,928 spacing violations. A differs from B only in the
extraction and reads the database back without a DRT-1010, and C reads it
back without a violation.

Cause
-----

The round extracted the routed design in the same session before it routed,
and ``extract_parasitics`` rewrites the wire of every net. Decoding the
wires of ``5_4_routed.odb`` before and after it:

==================================  ===============  =========================
wires                               as routed        after extract_parasitics
==================================  ===============  =========================
paths                               579,960          89,827
patches                             66,202           0
nets with an extended point         1,348            1,348
paths that turn into such a point   0                522 (448 nets)
==================================  ===============  =========================

The router writes every segment as a path of its own. The extraction keeps
the shapes but chains a net's segments into long paths through its vias, and
drops the patches (the 7,926 Metal2 minimum-area violations of R4 were
these). This OpenROAD's detailed router misreads such chains in two ways:

- It does not end a path where it turns into an extended point, and takes
  the start of the jog and the end of the next segment as one diagonal
  segment, which is the wire that DRT-1010 names. The extended points are
  the Metal2 stubs into the SRAM pins. The pins lie off the track grid
  (0.13 um from a Metal3 track on the upper macro of a pair, 0.21 um on the
  lower one), so a stub runs from a jog to the pin centre with no
  extension, for instance ``_00933_`` from (391.68, 343.14) to
  (391.84, 343.14) and on to the pin at (391.84, 344.11).
- It puts a segment that follows a via in a chain on the layer before the
  via. ``net16651`` runs on Metal3 along y = 334.74 um from x = 3.84 to
  72.0 um, and D reads it on Metal2, where it shorts the read data of
  bank 5. Of the 10,000 shorts that the report of D
  lists (it stops at 10,000 of a kind), 9,970 lie where one of the two nets
  has a segment on the next layer and none on the layer of the short.

With the extraction out of the way, the one misreading left is that of the
non-default rules of the clock tree (``CTS_NDR_*`` and the trunk's). Read
back, the Via1 pads of a clock net at its cell pins are held to the rule's
spacing (0.36 um on Metal1) against the rails, which the router did not
apply when it laid them: 187 violations on Metal1 and 71 on Metal2 in A,
every one on a clock net. The router clears them only by routing those clock
nets again. Fill cells, tracks, via definitions and the pin access of the
SRAMs play no part: C reads back every wire as routed, and so does C with
the fill removed.

Fix
---

- The round extracts in an OpenROAD session of its own and reads the SPEF,
  so the wires in its own session stay as the router wrote them
  (``eco::extract_apart``). The timing that it reads is the same as before,
  to the picosecond.
- Only the nets whose pins changed lose their wires. The nets that keep
  their wire give up their non-default rule for the route and get it back
  before the database is written.
- The round reports how many nets were routed again, and lists them in
  ``5_4_eco_changes.txt``.
- ``make metal-eco-check`` connects a spare buffer into one signal net of
  the final database, routes incrementally and fails on any violation or on
  any other net whose wire changed.

No change to the SRAM placement, the tracks or the router's arguments is
needed.

ECO round on the routed database of R6
--------------------------------------

The new round (``flow/eco.tcl`` run through the flow's ``run`` target on a
copy of ``5_4_routed.odb``, 4 threads) took 12 minutes. The extraction in its
own session gave the same figures as the round of R6, and the repairs made
the same 97 changes. Its report (``5_4_eco.txt``)::

  changed: 97 instances, 188 nets
  detailed route: 0 violations, 1 rounds of antenna repair
  routed again: 269 nets, 188 of them changed by the edits

The first iteration saw 1,429 violations and the fifth none. Antenna repair
added 7 diodes, and the second route went from 122 violations to none. The
81 nets routed again besides the changed ones are neighbours that the router
ripped up to make room, among them three clock nets without a non-default
rule. No net with a rule was ripped up (``routed again without their
non-default rule: 0 nets``). Read in a new session, ``5_route.odb`` differs from
``5_4_routed.odb`` in the wires of 251 nets, every one of them listed by
the round, and the 115 nets with a non-default rule still have it.

==============================  ==================  ==================  ==================
figure                          before              R6 (full route)     incremental route
==============================  ==================  ==================  ==================
setup, slow corner              -0.093 ns           +0.235 ns           +0.228 ns
hold, fast corner               +0.025 ns           +0.022 ns           +0.037 ns
hold, slow corner               +0.128 ns           +0.133 ns           +0.157 ns
worst clock-pin slew, slow      0.333 ns            0.129 ns            0.129 ns
nets routed again                                   every signal net    269
detailed-route violations       0                   0                   0
time                                                28 min, 8 threads   12 min, 4 threads
==============================  ==================  ==================  ==================

Metal ECO check
---------------

``make metal-eco-check`` on a copy of the final database of R6, which has no
spare cells, placed a ``sg13g2_buf_1`` on a fill site at (999.36, 710.64) um,
next to the load pin nearest the middle of the core (``_74470_/B`` on net
``_09875_``), and routed the two changed nets in 5 minutes on 4 threads::

  metal-eco-check: pass, spare_metal_eco_check into _09875_, 2 of 40837 nets
  routed again, 0 violations, every other wire unchanged

The first iteration saw 8 violations and the second none. Run on the same
database after ``extract_parasitics``, the check failed as it must::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(42, 122.43)
  end=(42.24, 124.32), layer Metal3 on net net13012
  metal-eco-check: FAIL, openroad stopped, see .../metal_eco_check.log

An earlier version of the check placed the new buffer wherever the
legalizer put it, under a Metal2 wire of ``u_maxlog.g_lanes8.fixed_20[15]``
that ran over its output pin. The router moved that wire, and the check
failed on it (``1 nets outside the change have a new wire``). A database
without spares therefore gets its buffer on the nearest fill site where no
wire crosses its pins, as with a spare placed before routing.

Not checked
-----------

The new round was not followed by the finishing steps and a sign-off run,
so the routing and DRC checks of the sign-off command have not seen an
incrementally routed layout yet. The check has not met a layout with spare
cells of its own.
