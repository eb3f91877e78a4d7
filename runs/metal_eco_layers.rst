Metal-only ECO on M2 to M4 by construction
==========================================

Runs: ``make metal-eco LEVEL=bce_tile THREADS=4`` on release 1.3's final tile, copied from its
release build, with the rehearsal's patch and with trial patches that move the rehearsal's gates
onto other neighbouring clusters. The trial patches are ``eco/rehearsal/spares.patch`` with
``spare_c1_r03_`` and ``spare_c0_r05_`` replaced by the cluster pair named below, and are not
committed. ``make final LEVEL=bce_tile`` rebuilt the tile with the changed scripts, and the final
DEF was byte for byte equal to the release's.

Cause
-----

Release 1.3 gave the scratch route two layer limits. The changed nets got M2 to M4 through
``set_net_routing -layers``, and the detailed route ran with the level's own top layer, M6, so
that a changed net with wire above M4 (the clock leaf that the spare flip-flop joins) was not
routed anew. The per-net range is a preference, which the router gives up where a route is
crowded, and its log warns of the nets that miss it. On the pair c1_r03 and c1_r04, which
release 1.3 had rejected, it put three shapes of ``_00866_`` (the QN of
``u_config_stage.active1[0]``) on M5, and warned of two nets::

  FAIL net _00866_: start M1,M2,M3, now M1,M2,M3,M4,M5, 3 new and 0 lost shapes above M4

The global route was held to M2 to M4, and the changed nets kept their wires, so neither the
guides nor the kept wires brought the M5 shapes. With M4 as the top layer of the detailed route
the same patch routed every changed net on M4 and below, but the router then routed the clock
leaf ``clknet_leaf_87_clk`` anew, since it had wire on M5 and M6, and the comparison failed on
the 29 shapes that it lost::

  FAIL net clknet_leaf_87_clk: start M1,M2,M3,M4,M5,M6, now M1,M2,M3,M4, 0 new and 29 lost shapes above M4

Fix
---

The detailed route now has the top of ``ECO_LAYERS`` as its top layer, and no changed net is
given to it with wire above that layer. ``eco_def.py pieces`` cuts each such net into the parts
that only its upper wire joins. The part nearest to the new pins and every part that loses a pin
are routed, each as a net of its own, and the others are held like unchanged nets. The upper wire
stays out of the scratch session, and each via up from a part is held as its landing on M4, which
in a routed part is also a pin, so that the router keeps the wire that reaches it. The splice lays
in the routed parts' wiring with every other statement of the net as it was in the start. A patch
whose lost pin hangs from upper wire alone is refused, since removing that branch would change
M5 or M6.

Two first versions failed on the way. With the vias up held whole, their lone M5 tops broke the
minimum area rule. With the landing held but not a pin, the router trimmed the M4 wire to it as a
dead end, and the landing broke the minimum area rule on M4. In the rehearsal's patch the clock
leaf falls into 12 parts, of which the router gets one.

Results
-------

Every run below used the committed scripts and ended with no route marker, no new rule
violation, no antenna, no open, dead end or ring, the cells, fill, pins, blockages and supplies
equal to the start, and every unchanged net identical to the start. Stage times were 20 to 25 s,
and the worst slacks after extraction +32.34 ps setup and +8.05 to +8.14 ps hold.

=============================== ====================== =========================== ================
Clusters (skip, valid)          Release 1.3            This stage                  Nets rerouted
=============================== ====================== =========================== ================
c1_r03, c0_r05 (the rehearsal)  passed                 passed                      16
c1_r03, c1_r04                  ``active1[0]`` QN      passed                      16
c1_r03, c0_r04                  ``active1[0]`` QN      passed                      16
c0_r04, c0_r05                  two nets               passed                      16
c0_r05, c0_r04                  two nets               passed                      14
c0_r03, c0_r04                  five nets              passed                      16
c1_r04, c0_r04                  four nets              passed                      16
c1_r04, c0_r05                  two nets               passed                      16
=============================== ====================== =========================== ================

The rehearsal's patch gives the same spare and net summary as in release 1.3, and the clock leaf
keeps its M5 and M6 wiring. The new nets now use M4 where release 1.3 stayed on M2 and M3, since
the router's layer costs change with its top layer. Its worst slacks stayed at +32.34 ps setup and
+8.14 ps hold. The development patch passed, with 2 of its 4 nets cut into parts. The splice patch
(``tests/eco/dev_splice_patch.txt``) is now refused before the route, where release 1.3 failed
its comparison on 8 lost shapes of the same branch::

  eco: refused: net _06970_: the branch to _60162_/A, which left the net, hangs from wire above M4, which a metal-only change must keep, so it would be left open

Pair c1_r03 and c1_r04 follows the change's logic. Cluster c1_r03 is the one beside
``first_epoch``, ``first_half`` and the clock leaf of ``phase[9]``, and c1_r04, directly above it,
is the nearest cluster in that column to ``valid`` and ``phase[6]``. With its result in
``build/bce_tile/eco_rehearsal``, ``signoff run eco/rehearsal/bce_tile.toml --only frozen
--out build/signoff_eco_frozen`` needed no other file, since the frozen check reads only the
configuration's DEF and its start, and ended::

  PASS  frozen       9 of 9 items passed, 70 s
  SIGNOFF PARTIAL bce_tile-rehearsal (not signed off): 1 passed; not run: lock, design, ...

It found 0 changes to the cells and their places, the pins, the outline, M5, M6 and V4 to V6,
with 16 nets rerouted. The rehearsal's committed patch was then run again into the same folder.
``make metal-eco-bad`` and ``make eco-checks-bad`` passed.

Not run
-------

No trial mapping was simulated or given to the equivalence check, and the whole rehearsal
sign-off was not run with the changed stage. The top was not timed with a patched tile. No patch
that joins a net with the clock tree's non-default rule was run.
