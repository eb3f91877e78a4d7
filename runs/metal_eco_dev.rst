Metal-only ECO on the spare tile
================================

Runs: ``make metal-eco LEVEL=bce_tile THREADS=4`` on a copy of the tile built at commit e4c8c75
(the first tile with spare clusters), in a scratch checkout with its own build folder, once for each
patch below. The sign-off command's layout checks were then run on the development patch's
result with ``-D stage=eco_dev --only placement,routing,antenna,drc,lvs,structure``, and the
upper layers of its GDS were compared with the final GDS by a KLayout XOR.

Patches
-------

The development patch (``tests/eco/dev_patch.txt``) joins the first inverter of cluster
``spare_c1_r05`` to the scan output of register ``u_quantizer.product_low[58]`` beside it, drives
the cluster's first NAND2 from a new net, and clocks the cluster's flip-flop from that register's
clock leaf. It has no functional intent. The splice patch (``tests/eco/dev_splice_patch.txt``) also
has the NAND2 take over input A of ``_60162_`` from the register's output, and a third patch, kept
outside the repository, used all ten gates and the flip-flop of the cluster on sixteen nets, with
four taps, one splice and the clock leaf, as the rehearsal's patch will.

Kept wires
----------

The first version of the stage removed every changed net's wires, as an ECO on the router's own
database would, and routed the nets anew on M2 to M4. The two existing nets of the development
patch lost their upper metal that way, 10 shapes of the register's output on M5 and M6 and 4 of the
clock leaf on M5, which a frozen check of those layers would fail. More than half of the tile's
clock nets reach M5, so a spare flip-flop on the tree would meet this almost every time. The
router keeps the sound wires of a net and routes only what is missing, and on a net that lost a pin
it cut the branch to that pin. The stage now keeps the changed nets' wires, gives the router the
level's top layer so that it does not route such nets anew, and holds the new wires on M2 to M4 by
each net's own layer range. Without that range the splice net took six shapes on M5, which the
stage's comparison failed::

  FAIL net eco_dev_spliced: start unrouted, now M1,M2,M3,M4,M5, 6 new shapes above M4

Results
-------

=========================== ======= ======= ========= ========= ============================= ======
Patch                       Spares  Changed Rerouted  Route     Upper shapes gone (M5, M6)    Time
                                    nets    nets      markers
=========================== ======= ======= ========= ========= ============================= ======
development, wires removed  3       4       4         0         14 (two nets)                 22 s
development                 3       4       4         0         0                             23 s
splice                      2       4       4         0         8 (branch to ``_60162_/A``)   24 s
sixteen nets                11      16      16        0         8 (branch to ``_60162_/A``)   27 s
=========================== ======= ======= ========= ========= ============================= ======

Every run left the cells, fill, pins, blockages and supplies as they were, with the other nets'
wiring identical to the start line for line, no new design-rule violation (the start's one
``Lef58EolKeepOut`` between VSS and an obstruction stays), no antenna violation and no open. The
worst slacks after extraction stayed at +32.34 ps setup and +8.14 ps hold. The sixteen-net run
spent 2 s on the patch, 8 s on the scratch route, 7 s on the splice and its timing, 5 s on the GDS
and 4 s on the comparisons.

The XOR of the development patch's GDS with the final GDS found no difference on M4, V4, M5, V5
and M6, and 3 and 2 polygons on M2 and M3. With the wires removed, M4 to M6 differed in 25
polygons. The sign-off command's checks on the development patch's result::

  PASS  placement    4 of 4 items passed, 9 s
  PASS  structure    6 of 6 items passed, 26 s
  PASS  lvs          7 of 7 items passed, 71 s
  PASS  routing      5 of 5 items passed, 182 s
  PASS  drc          3 of 3 items passed, 455 s

Unchecked
---------

A spare input joined to the root net of the clock gate ``u_best.u_best_gate.u_icg``, which has the
tree's non-default rule, took four new shapes on M5 despite the net's layer range, and the stage
failed its comparison. None of the tile's nets that clock registers carries that rule.

The frozen check was not run, because its configuration belongs to the rehearsal. A splice takes a
branch off the net that the spliced input leaves, and that branch can carry M5 or M6 metal, as the
register output's did here, so the frozen check of those layers will see it. The splice and
sixteen-net runs were not given to the sign-off command, and no patch was simulated.
