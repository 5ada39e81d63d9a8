Release 1.0
===========

Release 1.0 is the layout of run R8 as the code of commit d515ab2 builds it.
Later commits change only documents, the writer of the view manifest and
the manifest itself (see the git log from d515ab2 on).

Release run
-----------

``make release`` (``signoff run signoff/dmap.toml --release``) on the build
of R8 in the working checkout, at commit 85afed4, ended::

  PASS  faults       12 of 12 items passed, 88 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels

Nothing was open: signoff/pending is empty, and every fault, the ones that
need the layout included, failed the check it aims at.

Rebuild from a clean clone
--------------------------

``make signoff`` in a fresh clone of commit d515ab2, next to the locked
limits so that the lock check applies, with an empty build folder, an empty
HOME and 8 threads, rebuilt every result in 4,378 s (73 minutes): synthesis
26 s, floorplan 8 s, global placement 90 s, placement 29 s, tree 271 s,
global route 611 s, detailed route 937 s, ECO 702 s, finishing 68 s, then
the views, the sign-off command and the project's checks. It ended::

  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels
  ...
  metal-eco-check: pass, spare_0_11_buf_4 into g_bank\[5\].u_bank.u_sram.write_data\[6\], 3 of 40327 nets routed again, 0 violations, every other wire unchanged
  make signoff: every part passed

The lock check passed there, where the rebuild of R6 had found no locked
limits to compare with and reported it as not applicable. Every committed
view passed ``rebuilt``, and every recorded figure lay within 2 % of
runs/signoff.csv.

Against the build of R8 in the working checkout, made by commits 3de02c4
and 85afed4 with the same flow code (the later commits moved one procedure
into a file of its own):

==================================  =========================================
result                              comparison
==================================  =========================================
routed database before the ECO      same MD5
database after the ECO, 6_final     same MD5
DEF and flow netlist                same MD5
hand-off netlist                    same MD5
GDS and SPEF                        same MD5 with their write dates masked
                                    (``make views-manifest-check``)
committed text views                equal (``rebuilt``)
sign-off figures                    equal: setup +0.228 ns, hold +0.062 ns,
                                    58.98 mW
own checks                          the same lines: scan shift 2947 flops on
                                    8 chains, electromigration 48.8 %, update
                                    loop +0.512 and +0.567 ns, 16 floorplan
                                    rules, clone list, hand-off SDCs within
                                    5 ps, metal-only change with 3 nets
==================================  =========================================

views/MANIFEST.md5 holds the sums of this clean build.

CI
--

``.ci/run`` in a clean clone of commit d515ab2 with an empty HOME passed in
255 s: ``ci: 4 passed, 0 failed``.

The same run at commit 312c10b, which adds only documents and the manifest,
passed in 259 s.
