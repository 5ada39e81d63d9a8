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
