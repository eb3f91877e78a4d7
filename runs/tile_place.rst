Tile floorplan and placement
============================

Run: ``make place LEVEL=bce_tile`` and ``make equiv LEVEL=bce_tile`` on 8 threads, tile at two
texels a cycle, func constraints. Timing is at SS with the scan flops, the RTL's clock gates, 5%
derates, 27 ps setup uncertainty, estimated wires and ideal clocks.

Floorplan
---------

The core is sized from the synthesized cell area at 58% of the core less the keep-out:
5,538.0 / 0.58 + 400 = 9,948 um2 over a core height of 138.24 um gives a core width of 71.98 um
(1,333 sites). With a margin of 1.08 um all round the die is 74.142 x 140.4 um.

=============================== ==============================================================
Item                            Placement (tile coordinates, um)
=============================== ==============================================================
Monitor keep-out                2.16 120.4 to 22.16 140.4, no rows, blocked on M1 to M6
Clock band (M6)                 y 68.92 to 71.48, across the full width, no power straps
``clk``, ``ring_clk``           west edge, M6, y 69.72 and 70.68
Return path, texel stream,      west and east edges, M4, south of the band, each west pin
reset and ``scan_en``           level with its east partner
Candidate chain, ring, resets   north of the band, same rule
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
of chain 8 with 31 and 32 flops. No segment ends on a flop whose data comes from a port or from
the other clock. Inputs got 702 LVT port buffers and outputs 699 BUFx4, then placement was run
again, timing-driven, before repair and detailed placement.

=============================== ===========
Figure                          Value
=============================== ===========
WNS (clk)                       +43.98 ps
TNS                             0
Cells after placement           39,770
SLVT share                      9.9%
Synthesized area over core      57.9%
less keep-out
Placed area over core less      66.3%
keep-out
Run time (synthesis, floorplan, 8 s, 1 s, 12 s, 19 s
placement, equivalence)
=============================== ===========

The worst paths end in the error path's product and sum registers::

  u_error_path.err[39]$_DFFE_PP_/D               852.93  808.96   43.98 (MET)
  u_error_path.product_low[51]$_DFF_P_/D         858.39  814.30   44.09 (MET)
  u_error_path.product_high[23]$_DFF_P_/D        845.39  800.56   44.83 (MET)

They run through a row of eight full adders. No RTL change is needed at this stage.

Equivalence
-----------

The placed netlist, less the stitched scan outputs and with ``scan_en_in`` held at 0, was proved
equal to the RTL::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same job on a copy of the netlist with one XOR2 changed to XNOR2 ended ``NOT-EQUIVALENT
(exit 1)``, and make stops on it.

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
clock tree synthesis and routing.
