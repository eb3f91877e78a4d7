Tile abstract at its edges
==========================

Run: the tile's slow-corner views from its final layout on the 176.04 um outline (74.25 um wide),
with ``ABSTRACT_EDGE_WIDTH=2.0`` on the command line. Each abstract then served a trial top, built
from the top's synthesized netlist through floorplan, placement, clock tree, routing, ECO,
finishing and GDS on 4 threads. A third trial top was routed against the tile's drawn abstract of
the same outline. The sign-off command ran ``--only drc`` and ``--only routing`` with ``-j 4`` on
each edge trial's final DEF and GDS, with ``-D tile_views`` naming the trial views. The first edge
trial and the drawn one ran the flow of commit 6e6a074 with the tile grid that a70d0df committed,
the final edge trial that of bbfef82. All three have the same floorplan (717.984 by 176.04 um).

Cause
-----

The top's whole sign-off run on the 140.4 um outline failed two checks at the tile's abstract.
The deck found 4 markers of rule V4.S.1-2-3 (33 nm V4 spacing):

::

   rule/V4.S.1-2-3  4 of 'Min. spacing between V4 : 33nm' at (78.71, 34.28) in bce_top,
                    (78.71, 45.37) in bce_top, (471.16, 19.74) in bce_top and 1 more

Each lies 0.04 to 0.09 um inside a tile's west or east edge, where a via of the top lands on a
tile pin next to one of the tile's own V4 cuts. The abstract writer puts no cut layer into the
LEF, so the router had nothing to keep clear of. The same abstract drew every wire and cell shape
of the tile as an obstruction, 1.5 million rectangles in 61 MB, 1.1 million of them on M1. The
router's rule check of the top loaded 9.5 million M1 shapes into its region query and had not
finished region ``tile17`` after 30 minutes.

Fix
---

The top reaches a tile only at its pins on the west and east edges, along the M6 clock band and
through V6 vias onto the tile's M6 supply pins. ``flow/abstract_edges.tcl``, sourced by
``flow/views.tcl`` when a level sets ``ABSTRACT_EDGE_WIDTH``, rewrites the drawn abstract:

- Drawn shapes are kept where they touch a strip of that width along the west or east edge, the
  clock band on M6 or the row of a pin that crosses the tile (the supply straps).
- A drawn shape that overlaps a signal pin on its layer is the pin's own wire. It is moved into
  the pin's port, clipped to the strip.
- The cuts V1 to V5 within the strips are added from the signal and supply wires of the final
  database.
- Each routing layer up to ``MAX_ROUTING_LAYER`` (M1 to M6) is closed between the strips, but
  for the clock band and the supply pin rows on M6.

The strip is 2.0 um, the reach of the tile's clock pins (``CLOCK_PIN_REACH``). No top wire goes
deeper than 0.8 um into a tile in the trials, apart from the clock trunks in the band. The layout
program's own option for an edge abstract closes the clock band on M6 and writes no cuts, so it is
not used.

The first edge abstract left the pin wires as obstructions. Its trial passed the deck, but the
routing check then finished and failed on end-of-line keep-outs between each top wire that ends
on a pin and the tile's own wire on that pin:

::

   rules/Lef58EolKeepOut/M4: 9192 ... _04543_ and inst:u_tile_0 at 78.708 19.728 um and 9189 more
   rules/Lef58EolKeepOut/M6: 32 ... clk_trunk_02_out and inst:u_tile_0 at 78.701 87.552 um ...

Both shapes are the same net's metal, and the drawn abstract had the same obstructions on the
pins. Moving the pin wires into the pins cleared all of them.

The final abstract is 74.25 by 176.04 um, with 24,355 drawn obstructions, 71 closing ones and
42,728 cuts (V1 34,963, V2 3,312, V3 2,011, V4 1,891, V5 551), and 1,031 wire rectangles added to
the pins. Every pin is clear of the closing rectangles and no obstruction lies in the clock band
between the strips. The timing model and pin order are the same as those of the drawn abstract.
The reader fails on any line of the obstructions other than a layer or a rectangle, which was seen
once on an inserted polygon.

Results
-------

=============================== ================= ================= ================= =================
Figure                          Drawn, 140.4 um   Drawn, 176.04 um  Edge, first       Edge, final
=============================== ================= ================= ================= =================
LEF size                        61.0 MB           63.3 MB           3.0 MB            3.0 MB
Obstruction rectangles          1,498,381         1,538,903         68,559            67,154
Cut obstructions                0                 0                 42,728            42,728
Top global route                not read          95.2 s            1.9 s             0.8 s
Top detailed-route markers      0                 0                 0                 0
Deck, V4.S.1-2-3 markers        4                 not run           0                 0
Routing check, rules            not finished      not run           9,224 markers     0
Routing check, time             stopped at 30 min not run           668 s             440 s
=============================== ================= ================= ================= =================

Every trial top places the same 3,436 V6 vias on the tile supply pins and routes no signal over a
tile's inside other than the 32 trunk wires in the band. The final trial reached the final stage
with +11.2 ps setup and +5.8 ps hold at the flow's own timing. On the final trial each check
failed only on its pending row, under which nothing fails any more:

::

   FAIL  drc          3 of 4 items passed, 2064 s
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row bce_top:drc:rule/V4.S.1-2-3: remove the row
   FAIL  routing      5 of 6 items passed, 440 s
           fail pending/rules: nothing fails under the pending row bce_top:routing:rules: remove the row

The deck ran on a sample of 260 of the die's 1,296 windows of 10 um, so tile edges outside the
sample were not checked. It found 135,645 and 264,791 markers in 15 stock rules, which it does not
judge. The rise is in V7.M8.AUX.2 (28,014 to 155,943), from the top's denser M8 grid at bbfef82.
West of the tiles the routing check found up to 63 markers in the top's own logic at one grid size
and fewer or none at another, and reported none of them.

Not run
-------

The deck and the routing check were not run on a top routed against the drawn abstract of the
176.04 um outline. Neither trial ran the other sign-off checks. The tile's views were made for the
slow corner only, and the other corners' models were taken from the tile's own views of the same
layout. The views target of the flow does not yet hash ``flow/abstract_edges.tcl`` or
``ABSTRACT_EDGE_WIDTH``, and no level sets that width.
