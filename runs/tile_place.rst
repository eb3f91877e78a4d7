Tile floorplan and placement
============================

Run: ``make place LEVEL=bce_tile`` and ``make equiv LEVEL=bce_tile`` on 8 threads at commit
4975490, tile at two texels a cycle, func constraints. Timing is at SS with the scan flops, the
RTL's clock gates, 5% derates, 27 ps setup uncertainty, estimated wires and ideal clocks.

Floorplan
---------

The core is sized from the synthesized cell area at 58% of the core less the keep-out:
5,542.7 / 0.58 + 400 = 9,957 um2 over a core height of 138.24 um gives a core width of 72.04 um
(1,334 sites). With a margin of 1.08 um all round the die is 74.196 x 140.4 um.

=============================== ==============================================================
Item                            Placement (tile coordinates, um)
=============================== ==============================================================
Monitor keep-out                2.16 120.4 to 22.16 140.4, no rows, blocked on M1 to M6
Clock band (M6)                 y 68.92 to 71.48, across the full width, no power straps
``clk``, ``ring_clk``           west edge, M6, y 69.72 and 70.68
Link pins                       M4, three tracks apart from y 4.0 upward, skipping the band:
                                texel stream, ``rst_in`` and ``scan_en_in``; then candidate
                                chain and return path bit by bit; then ring and ``tile_id``.
                                Each west pin is level with its east partner.
Scan segments                   18 slots from the south below the keep-out, one track off the
                                link pins, chain 8 in the two northern slots
Power grid                      M1 and M2 rails, M5 straps 0.12 um and M6 straps 0.288 um at a
                                5.4 um pitch, supply pins on the M6 straps
=============================== ==============================================================

Scan and placement
------------------

The floorplan swapped 7,893 flops for scan flops. A first global placement gave them places,
and the chains were stitched by location: the clk flops in 16 bands of 489 or 490 flops, each
band an eastbound or westbound segment of chains 0 to 7, and the ring_clk flops in two segments
of chain 8 with 31 and 32 flops. None of the 678 flops that sample a port or the other clock ends
a segment. Inputs got 702 LVT port buffers and outputs 699 BUFx4, then placement was run again,
timing-driven, before repair and detailed placement.

=============================== ============================
Figure                          Value
=============================== ============================
WNS (clk)                       +59.86 ps
TNS                             0
Routing estimate                tightest spot 96% of easy
                                capacity, none over 115%
Cells after placement           39,738
SLVT share                      11.5%
Synthesized area over core      57.9%
less keep-out
Placed area over core less      66.2%
keep-out
Run time                        synthesis 8 s, floorplan 1 s,
                                placement 12 s, equivalence
                                19 s
=============================== ============================

The worst paths end in the quantizer's and the error path's product registers. Logic takes
almost all of their time, wire some 20 to 60 ps::

  u_quantizer.product_high[73]$_DFF_P_/D          845.33  785.47   59.86 (MET)
  u_error_path.stage_index[6][4]$_DFF_P_/D        858.50  798.61   59.90 (MET)
  u_error_path.product_low[21]$_DFF_P_/D          858.77  797.56   61.21 (MET)

No RTL change is needed at this stage.

Pin order
---------

The first floorplan placed the candidate chain and the return path as two groups. At tile 7 the
top joins each ``cand_out`` bit to the same ``ret_in`` bit, so 266 U-turns ran up to about 100 um
along the east strip. The router's routability check of the top found its tightest spot there, at 116%
of what detailed routing fills with ease, with 11 tracks of demand beyond 115%
(``tools/logs/placement.txt``).

The two buses share their fields, so their bits now alternate on both edges and every U-turn is
one short jog. The tile's two runs below used the same netlist; part of its change in WNS may be
the placer's draw, which moves a period by 1 to 2%. The top's figures come from its runs before
and after the change.

=============================== ============== ==============
Figure                          Grouped pins   Alternating
=============================== ============== ==============
Tile WNS                        +43.95 ps      +59.86 ps
Tile, tightest routing spot     113%           96%
Top, tightest routing spot      116% (east     89% (west
                                strip)         region)
=============================== ============== ==============

Equivalence
-----------

The placed netlist, less the stitched scan outputs and with ``scan_en_in`` held at 0, was proved
equal to the RTL, with both clocks listed and registers matched freely. The check of glitches on
clocks and resets is off for this two-clock design. The same job on a copy of the netlist with one
XOR2 changed to XNOR2 was found unequal (exit code 1), and make stops on it. The checker's verdict
lines are kept in ``tools/logs/equivalence.txt``.

Layout
------

.. image:: ../doc/images/bce_tile_place.png
   :width: 240

The picture is drawn by ``make image LEVEL=bce_tile IMAGE_WIDTH=480`` from this run's DEF. The
keep-out is the dark square at the north-west corner and the clock band the strip across the
middle.

Not checked
-----------

Hold, clock insertion and skew, global-route overflow, DRC and IR drop are not measured before
clock tree synthesis and routing. The routing estimate is the router's own check of the placed
design, not a global route.
