Top clock trunks, routing and finishing
=======================================

Run: ``make final gds views LEVEL=bce_top`` on 4 threads from the placed top of ``top_place.rst``,
with the tile's final views of ``tile_backend.rst`` (timing model of each corner and its mean clock
arrival). Timing is at SS for setup and FF for hold, func constraints, extracted wires from the
ECO stage on. The top is placed and routed against the routed tile's abstract.

Clock structure
---------------

Each of ``clk`` and ``ring_clk`` has a trunk and a register tree. The trunk starts at the port
with a BUFx16f beside it and one at the east end of the top's logic, then has a BUFx16f in every
channel from 1 to 3 up to the root in channel 4. From there a binary tree runs along the row, one
node a channel: channels 2 and 6, then 1, 3, 5 and 7, each last node driving the tile pin beside
it and the one a tile to the west. No hop is longer than one tile pitch (79.6 um), and every wire
over a tile lies in its M6 band, the only free horizontal track there. Channel 0 is blocked, so
it holds none.

The top's own registers and clock gates get an ordinary tree from the port, built with the
tiles and SRAMs taken off the clock net. Each SRAM clock pin then joins the nearest leaf among the
deepest ones of that tree, so that it is clocked with the registers and not with the clock gates,
which hang from shorter branches. A line of BUFx4 cells between the port and the tree's root
delays the registers to the tiles' mean register arrival (trunk arrival at the tile pin plus the
tile's own mean, 172.2 ps for ``clk`` and 62.5 ps for ``ring_clk`` at SS).

The first attempt built the register tree on the delay line's net alone, which left every clock
gate's branch unbalanced (registers spread over 170 ps, against 14 ps for the ordinary tree).

Trunk delay at placement against routing
----------------------------------------

The delay line is first set on placement estimates, which put the trunk at 423 to 453 ps at the
tile pins. Global-route estimates gave 372 to 390 ps and the routed, extracted layout 319 to
339 ps, so the registers came out about 80 to 90 ps after the tiles. The ECO stage now measures
both on the extracted layout and removes or adds delay stages (26 ps each at SS):

========================= ============= ============= ============
Clock                     Top registers Tiles' mean   Stages
========================= ============= ============= ============
``clk``, before the ECO   582.0 ps      505.0 ps      15
``clk``, after            479 to 511 ps 505.0 ps      12
``ring_clk``, before      505.6 ps      410.8 ps      16
``ring_clk``, after       398 to 399 ps 410.8 ps      12
========================= ============= ============= ============

With the registers earlier, setup from the tiles into the packer missed by 49 ps, and the same ECO
round repaired it before finishing. A sign-off timing run of an earlier build found the setup
repair, aimed at 0 ps, 4 ps short (``u_tile_0/ret_out_mode[2]`` to ``u_packer.b1[7]``), so repair
now aims 10 ps past zero.

Routing at the tile edges
-------------------------

Detailed routing first stopped because three SRAMs had no pin on an M4 track. Their pins sit at
0.060 + 0.048k um inside the macro and the tracks at 0.012 + 0.048k um, so a macro's y origin must
be a multiple of 0.048 um. The SRAMs at y = 1.08, 72.36 and 117.72 um were not. The clock-tree
stage now moves such a macro onto the nearest track (24 nm down for these three) and reports it.
A sign-off run of ``placement``, ``grid`` and ``macros`` on a layout with the moved SRAMs
passed, so the SRAM grid still reaches them. The move belongs in the floorplan.

The top was then routed clean against the placed tile's abstract, but the sign-off routing check,
which reads the routed tile's abstract, found about 2,400 markers where the top's wires meet the
tile pins (Metal Spacing on M2 and M4, end-of-line rules on M5 and M6, at x = 78.66 and 158.28 um
and the like). The placed abstract has none of the tile's own wires at its edges. Three changes
followed, each checked by the next route of the top:

============================================== ===================================
Change                                         Markers left by the top's route
============================================== ===================================
Top against the routed tile's abstract         54
Tile routed half a spacing off its die edge    46
Tile abstract with edge wires as drawn         0
(no bloat)
============================================== ===================================

With the default bloat, the abstract merged the tile's M4 wires beside its pins into one
obstruction along the edge, and an M3 wire 0.04 um inside the edge left no room for the top's
end of line at y = 64.35 um in every tile. An abstract that also closed the inside of busy layers
shut the clock band, and the trunks went round it (tile pins at 665 ps), so it was dropped. A
strip of routing blockage along the tile's edges, with holes at the pins, was tried before the
edge spacing and left 7,400 markers inside the tile, where it cut the supply straps and the pin
tracks. The route stages now stop when markers are left.

Results
-------

====================================== ============ ============ ============
Figure                                 Clock tree   Routed       Final
====================================== ============ ============ ============
Setup WNS, SS (ps)                     +21.5        +19.3        +25.7
Hold WNS, FF (ps)                      +5.6         +7.8         +9.6
Top registers, clk, SS late (ps)       578 to 625   562 to 592   479 to 511
Tile clock pins, clk, SS late (ps)     not read     not read     327 to 339
Cells (no taps or fill, no tiles)      29,360       31,359       31,610
Hold buffers over cell area            2.9%         6.0%         6.3%
SLVT share                             18.8%        14.9%        14.9%
Detailed-route markers                 not run      0            0
====================================== ============ ============ ============

Global routing on M2 to M7 ended without overflow (the tightest spot at 90% of easy capacity), and
detailed routing reached 0 markers from 1,802 in its first pass. The whole top from placement to
the views takes about 2 min.

Across both levels the latest ``clk`` register is about 535 ps after the port at SS (tile pin
339 ps plus 196 ps inside the tile), under the 595 ps limit. The tile pins lie within 12 ps of
each other, and the top's registers average within 5 ps of the tiles' mean.

Sign-off
--------

The whole run ``signoff run signoff/bce_top.toml --record`` on this layout passed placement, grid,
macros, lvs, structure, design, equiv, crossings, parasitics, corners, slack, electrical, clocks,
constrained, exceptions, sdc, bench, coverage, power, rtl and gatesim. Setup and hold slack are
positive in both modes at every corner (setup +24.2 ps, hold +9.8 ps). The mean clk arrival of the
top's registers is 470.2 ps, their skew 26.7 ps and the port register skew 13.9 ps; levels and
goals passed as well, with 319,301 cells over both levels. Three checks failed:

- routing: the router's checker did not finish one region of the top in 30 minutes with the
  tile abstract written without bloat (61 MB), so the rules item could not run. The other four
  routing items passed, and the flow's own detailed route ends with 0 markers and stops the stage
  on any.
- ir: 8.0% drop on VDD and on VSS at the SRAMs of the west column, against the top's 2.5%.
- drc: 4 markers of V4 spacing (33 nm) where the top's vias land next to tile pins at the tile
  edges, for example at (78.71, 34.28) um. The tile's abstract carries no cut shapes, so the
  router could not keep clear of the tile's own vias there.

All three stand in ``signoff/pending``.

Checks across both levels
-------------------------

``make check-clock-tree check-utilization check-cell-mix`` on the final layouts, with the
sign-off run's parasitics, times ``clk`` midway between early and late at SS:

=============================== ======================= ============
Check                           Figure                  Limit
=============================== ======================= ============
Insertion, port to register     501.2 ps                595 ps
Skew over both levels           48.9 ps                 100 ps
Tile clock pins                 13.7 ps apart           30 ps
Top registers from tiles' mean  20.0 ps at the earliest 20 ps
Spread inside each tile         29.8 ps at most         40 ps
Hold cells over cell area       5.64% (whole block)     8%
SLVT share                      7.51% (whole block)     25%
=============================== ======================= ============

The top's registers spread over 28 ps, and their mean (470.2 ps) lies 3.4 ps before the tiles'
mean (473.6 ps). The earliest of them lies 16.6 ps before their own mean, so it meets the 20 ps
bound with nothing to spare. The delay line moves in steps of 26 ps and cannot place the mean
closer.

Layout
------

.. image:: ../doc/images/bce_top_west_final.png
   :width: 400

The west end of the final top, redrawn from the release run of release 1.3 (run record Release
1.3) rather than from the builds of this record: the SRAM column, the top's logic, the blocked
channel 0 and the first two tiles with their keep-out squares.

Not checked
-----------

Figures across both levels come from the tile's timing model and latency, not from flat timing.
The SRAMs have a typical view only, so every figure that rests on them is an estimate.
