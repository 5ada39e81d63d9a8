Size limit of 31,000 planned cells
==================================

The locked limits of all three levels (``dmap``, ``dmap_eco1`` and
``dmap_b0``) hold ``cells = 31000``, the planned size that the
requirements give. The sign-off command's size check lets the synthesized
netlist hold 1.5 times that, 46,500 cells, counting neither buffers nor
ties. The three limits files were copied unchanged at commit 65af0e9, and
``signoff lock`` then gave ``LOCK PASS`` (0 of 10 locked files missing or
changed). Nothing in the RTL, constraints, flow or layout changed with it.

Size check of each level
------------------------

Each level's synthesized netlist was built by its own flow stage from the
committed sources at commit 65af0e9 (``make signoff`` for ``dmap`` and
``dmap_b0``, ``make eco1-synth`` for ``dmap_eco1``), on a machine whose
build folder was empty. Its synthesized cell count equals the figure that
each level signed off with in runs/signoff.csv, so it is the same netlist
as far as that figure tells. Then ``signoff run signoff/LEVEL.toml --only
size -v --out build/signoff/size_LEVEL`` (signoff 1.6d), one level a run,
on 2026-12-27 from 11:45 UTC:

=============  ===========  ==================  =========  ============  =======
level          synthesized  counted (buffers    registers  bar           verdict
               cells        and ties aside)
=============  ===========  ==================  =========  ============  =======
``dmap``       42,049       32,668              2,947      46,500        PASS
``dmap_eco1``  42,110       32,830              2,947      46,500        PASS
``dmap_b0``    40,875       31,871              2,947      46,500        PASS
=============  ===========  ==================  =========  ============  =======

Each run printed ``PASS size 2 of 2 items passed``: ``mapped`` (no cell
type without a Liberty or macro entry) and ``cells`` (``31000 planned``).
The MD5 of the three netlists (``1_2_yosys.v`` of the flow variants
``base``, ``eco1`` and ``b0``) are df32c1c728f0d20c1cf496df54d7e707,
6e380c59652b2dc4cc79386a103cee98 and 34a36bfe25b01e50ee3e0e9c93999c6c.

No level fails the size check, so there is no pending row for it. The
placed-cell counts of the layouts (40,101 for 1.0 and 1.1, 40,490 for
1.2, as the sign-off counts them with spare, tie and antenna cells) are
not judged by this check.

Whole sign-off of the three levels
----------------------------------

The same build then ran one ``make signoff`` at commit 65af0e9, from
11:44 to 15:22 UTC (13,040 s), with 8 threads a flow, on a new machine
whose build folder was empty, next to the locked limits; one CI run went
beside it for 22 minutes. Every stage ran from the RTL:

- ``SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels`` and
  ``make signoff-dmap: every part passed``;
- ``SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels`` and
  ``make signoff-eco1: every part passed``;
- the B0 layout and views built in the background after 10,136 s
  (detailed routing 4,332 s, the round after it 1,346 s);
- ``SIGNOFF PASS dmap_b0: 33 passed; not applicable: levels``;
- on B0 the own checks of 1.0, the LEF pins against 1.0 (84 pins equal)
  and the views pass, and ``make skew-check`` (+0.863 ns worst, 17,278
  pairs beyond 0.30 ns, ``clk`` insertion 2.780 ns at slow) and the
  density probe (AFil.g2 twice, M1Fil.h to M5Fil.h once, TopMetal2
  allowed) fail on the own targets of signoff/pending, so the command
  ended with ``make signoff: FAIL, see above``.

In each level's run, ``lock`` passed (3 of 3), ``size`` passed (2 of 2) and
``record`` passed (17 of 17). Every figure recorded in runs/signoff.csv
for the three levels equals the new run's to the six digits recorded, and
``make views-manifest-check``, ``make eco1-views-manifest-check`` and
``make b0-views-manifest-check`` pass against the committed views (GDS,
netlist and three SPEF each). The final databases, DEF and netlists of this
build have these MD5, for later rebuilds to compare:

=============  ================================  ================================  ================================
level          6_final.odb                       6_final.def                       6_final.v
=============  ================================  ================================  ================================
``dmap``       44c0de6297187c9c24fe1988c07990b6  b8c3fafa4dcb33f835b846eef6430594  c2c76bdfce0176d7d706534aa5996a16
``dmap_eco1``  42a884b11ea18edd2c6edc3c34dbbeb0  c51c79b3fb8139b55c9d46fd6f81c337  80e940e65fcbe99533dd9347fc8af0b5
``dmap_b0``    015fffa9daa98558d80d5cd49ddc2966  d5a09817c1d88885a84c75073977d3ff  1b5ce8f78bb4af4892ad76b7f29f1a26
=============  ================================  ================================  ================================

Release runs under the new limit
--------------------------------

On that build, ``signoff run signoff/LEVEL.toml -j 5 --release`` ran for
the three levels side by side (the outputs of ``make release``), from
15:25 UTC:

- ``SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels``, 12 of
  12 faults caught, ended 15:38;
- ``SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels``, 2 of 2
  faults caught, ended 15:50;
- ``SIGNOFF PASS dmap_b0: 33 passed; not applicable: levels``, 2 of 2
  faults caught, ended 15:54.

Nothing was open in any of them: the rows of signoff/pending are the
project's own targets of release 1.2, which the command does not judge.
