Top clock trunks, routing and finishing
=======================================

Run: ``make final gds views LEVEL=bce_top`` on 4 threads from the placed top of ``top_place.rst``,
with the tile's final views of ``tile_backend.rst`` (timing model of each corner and its mean clock
arrival). Timing is at SS for setup and FF for hold, func constraints, extracted wires from the
ECO stage on.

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
tile's own mean, 172.4 ps for ``clk`` and 61.9 ps for ``ring_clk`` at SS).

The first attempt built the register tree on the delay line's net alone, which left every clock
gate's branch unbalanced (registers spread over 170 ps, against 14 ps for the ordinary tree).

Trunk delay at placement against routing
----------------------------------------

The delay line is first set on placement estimates, which put the trunk at 423 to 453 ps at the
tile pins. Global-route estimates gave 372 to 390 ps and the routed, extracted layout 319 to
329 ps, so the registers came out about 90 ps after the tiles. The ECO stage now measures both on
the extracted layout and removes or adds delay stages (26 ps each at SS):

========================= ============= ============= ============
Clock                     Top registers Tiles' mean   Stages
========================= ============= ============= ============
``clk``, before the ECO   586.4 ps      496.5 ps      15
``clk``, after            498 to 518 ps 496.5 ps      12
``ring_clk``, before      480.7 ps      397.5 ps      15
``ring_clk``, after       about 399 ps  397.5 ps      12
========================= ============= ============= ============

With the registers earlier, setup from the tiles into the top missed by 43 ps, and the same ECO
round repaired it to +2.4 ps before finishing.

SRAM pins off the tracks
------------------------

Detailed routing first stopped because three SRAMs had no pin on an M4 track. Their pins sit at
0.060 + 0.048k um inside the macro and the tracks at 0.012 + 0.048k um, so a macro's y origin must
be a multiple of 0.048 um. The SRAMs at y = 1.08, 72.36 and 117.72 um were not. The clock-tree
stage now moves such a macro onto the nearest track (24 nm down for these three) and reports it.
A sign-off run of ``placement``, ``grid`` and ``macros`` on a layout with the moved SRAMs
passed, so the SRAM grid still reaches them. The move belongs in the floorplan.

Results
-------

====================================== ============ ============ ============
Figure                                 Clock tree   Routed       Final
====================================== ============ ============ ============
Setup WNS, SS (ps)                     +17.1        +11.7        +13.0
Hold WNS, FF (ps)                      +6.0         +7.5         +10.3
Top registers, clk, SS late (ps)       592 to 617   576 to 595   494 to 514
Tile clock pins, clk, SS late (ps)     not read     not read     319 to 329
Cells (no taps or fill, no tiles)      27,350       29,371       29,638
Hold buffers over cell area            2.8%         6.1%         6.5%
SLVT share                             16.3%        11.7%        11.6%
Detailed-route violations              not run      0            0
====================================== ============ ============ ============

Global routing on M2 to M7 ended without overflow, and detailed routing reached 0 violations in
its fourth pass (1,767 in the first). The whole top from placement to the views takes about 90 s.

Across both levels the latest ``clk`` register is about 525 ps after the port at SS (tile pin
329 ps plus 196 ps inside the tile), under the 595 ps limit, and the registers of both levels lie
within about 45 ps of each other.

Layout
------

.. image:: ../doc/images/bce_top_west_final.png
   :width: 400

The west end of the final top: the SRAM column, the top's logic, the blocked channel 0 and the
first two tiles with their keep-out squares.

Not checked
-----------

Figures across both levels come from the tile's timing model and latency, not from flat timing.
The SRAMs have a typical view only, so every figure that rests on them is an estimate.
