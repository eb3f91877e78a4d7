Top floorplan and placement
===========================

Run: ``make place LEVEL=bce_top`` on 8 threads at commit 4975490, func constraints, with the
tile's abstract and
slow timing view written from its placed database (``tile_place.rst``). Timing is at SS with the
scan flops, clock gates, 5% derates (10% on the SRAMs), 27 ps setup uncertainty, estimated
wires and ideal clocks. The tile's view counts its clock network as ideal as well.

Floorplan
---------

The west region holds the SRAM column and the top's logic. Its width comes from the synthesized
cell area and the SRAMs at 52%: (3,176.1 + 2,166.9) / 0.52 / 140.4 = 73.19 um, rounded up to
73.224 um. Each tile is followed by a 5.4 um channel, and the east strip has the same width, so
the tile pitch is 79.596 um and the die is 73.224 + 8 x 79.596 + 5.4 = 715.392 um long and
140.4 um high.

=============================== ==============================================================
Item                            Placement (die coordinates, um)
=============================== ==============================================================
SRAM column                     x 0 to 16.72, mirrored (MY) so the M4 pins face east; input
                                buffers at y 117.72, 95.04, 72.36, 49.68, output buffers at
                                y 1.08 and 23.76
Top logic                       rows from x 18.738 (2 um clear of the SRAM pins) to 73.224
Tiles                           x 78.624 + 79.596 k (k = 0 to 7), y 0, orientation R0
Channels and east strip         5.4 um each, rows of their own; the channel beside the logic
                                is blocked between its end caps, the others softly, and they
                                hold only end caps and each tile's ``tile_id`` ties
Monitor keep-out                in ``u_tile_5``: x 478.764 to 498.764, y 120.4 to 140.4, centre
                                at 68.3% of the die length, blocked on M1 to M6 by the tile's
                                abstract and on M7 to M9 by the top
Ports                           west edge, M6 over the SRAM column, 5 tracks apart: clocks,
                                resets, ring and scan around the clock band (y 66.2 to 74.5),
                                the pixel port north of them, the block port south
Power grid                      M1 and M2 rails, M5 and M6 straps where the top has rows,
                                M7 0.544 um at 10.8 um, M8 1.6 um at 27 um, M9 1.6 um with each
                                rail's straps 50 um apart; SRAMs get an M5 and M6 grid down to
                                their M4 pins, tiles join M7 at their M6 supply pins
=============================== ==============================================================

Buffers in the channels
-----------------------

The first top placement put 2,341 buffers into the channels, on the nets between neighboring
tiles: 1,466 from the electrical repair (``load_slew``), 866 from timing-driven placement
(``rebuffer``) and 9 for wire length. The tile's view showed why::

  1   14.2  188.1  406.9  406.9 v u_tile_0/ret_out_endpt[0] (bce_tile)

A tile output was driven by its register through the tile's own wire, with no port buffer, so the
view gave it a slew of 188 ps at 14 fF, and the repair buffered every link for slew. Two changes
followed. Tile ports now get buffers (BUFx2 at inputs, BUFx4 at outputs), which left 609 buffers
from timing-driven placement. Nets between two blocks are then kept as plain wires
(``set_dont_touch``), since every link is flop to flop with budgets on both sides.

=========================== =============== ============ ==============
Run                         Channel buffers WNS (ps)     TNS (ps)
=========================== =============== ============ ==============
First placement             2,341           -197.8 (a)   -32,264 (a)
Tile port buffers           609             +50.3        0
Links kept as wires         0               +52.7        0
=========================== =============== ============ ==============

A later run put one XOR of the packer into the channel beside the logic, at the edge of a soft
blockage. The top's rows are now cut at the west region's edge and that channel is blocked
between its end caps, so no logic can be legalized there; the other channels stay soft so that
each tile's ``tile_id`` ties stand next to it, as the top has no horizontal layer across a tile.

(a) The first run used an earlier RTL of ``u_one_region`` whose lane missed the clock; its
failing paths were all in that unit and in the packer, so the two figures do not compare with
the later rows.

Power grid over the tiles
-------------------------

The first top grid ran its own M6 straps across every tile (23 of each net over tile 0) and put
M5 straps inside them, on the layers that the tiles own; over ``u_tile_5`` the tile's VDD pins got
no via to the top's M7 at all. The top's M5 and M6 straps are now kept off the tiles by blockages
that stand only while the grid is built. After that, no top M5 or M6 shape lies over a tile, and
every tile's M6 supply pins meet the M7 straps with 148 to 178 vias a net.

Results
-------

=============================== ==========================================
Figure                          Value
=============================== ==========================================
WNS (clk)                       +36.99 ps
TNS                             0
Routing estimate                tightest spot 89% of easy capacity, in the
                                west region, none over 115%
Cells after placement           27,326 (taps, SRAMs and tiles not counted)
SLVT share                      15.9%
Top cells and SRAMs over the    52.0% synthesized, 60.6% placed
west region
Scan                            4,410 scan flops; chains 0 to 7 end in top
                                segments of 543 or 544 flops, chain 8 in
                                one of 59
Links kept as wires             5,177 nets
Run time                        synthesis 6 s, floorplan 1 s,
                                placement 16 s
=============================== ==========================================

The worst paths end in the one-region unit::

  u_one_region.g_lane[1].u_lane.g_channel[1].operand[14]$_DFF_P_/D   837.47  800.48   36.99 (MET)
  u_one_region.channel_error[35]$_DFF_P_/D                          853.40  804.71   48.69 (MET)

The placed count is 5,840 above the synthesized 21,486: about 5,000 buffers come from
timing-driven placement, most of them trees on nets of high fan-out that synthesis leaves to
layout (the ``scan_en`` tree alone has 237), and 285 are port buffers. The ties that synthesis
shares among 190 constant pins were split again by the placer, with 188 buffers behind them.

Layout
------

.. image:: ../doc/images/bce_top_place.png

.. image:: ../doc/images/bce_top_west_place.png
   :width: 400

The pictures are drawn by ``make image LEVEL=bce_top`` from this run's DEF, the second with
``IMAGE_AREA="0 0 160 140.4"``. The standard cells are too small to show at the scale of the
whole die. The keep-out of ``u_tile_5`` is drawn darker than those of the other tiles.

Not checked
-----------

The tile is represented by a view of its placed database with ideal clocks, so every figure here
that rests on it, and every figure that rests on the SRAMs' typical-only view, is an estimate.
Hold, the clock trees, global-route overflow, DRC and IR drop are not measured before clock tree
synthesis and routing. The two reset synchronizer inputs (``u_reset_sync.meta`` and
``u_ring.u_reset_sync.meta``) are reported as unconstrained endpoints by the timer.
