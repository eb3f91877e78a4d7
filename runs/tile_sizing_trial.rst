Tile sizing trial
=================

The tile was synthesized at both settings of ``TEXELS_PER_CYCLE`` from the same RTL (commit
4975490), the setting
of 1 from a build copy of ``rtl/bce_pkg.sv`` (``make synth LEVEL=bce_tile TEXELS_PER_CYCLE=1``).
The top's own logic was synthesized with the tiles as black boxes. Synthesis used the SS
libraries, LVT first with SLVT allowed, the func constraints of each level and flat hierarchy.

Results
-------

=================== ========== ========= =========== ======== ============== ===========
Run                 Cells      Registers Area (um2)  SLVT     Slack estimate Estimate
=================== ========== ========= =========== ======== ============== ===========
tile, 2 texels      37,250     7,893     5,542.7     2.4%     0 ps           26,000
tile, 1 texel       29,520     6,881     4,476.8     2.2%     0 ps           26,000
top, tiles as boxes 21,486     4,410     5,240.0 (a) 7.7%     0 ps           17,500
=================== ========== ========= =========== ======== ============== ===========

(a) includes the six SRAMs, 2,166.9 um2. The slack estimate is the synthesis program's own
figure with estimated wires and clock tree; placement figures are in the records of the placed
levels.

Each synthesis took 6 to 8 s on 8 threads. The result lines of the synthesis logs are kept in
``tools/logs/synthesis.txt``.

Decision
--------

The tile stays at two texels a cycle. At 2 it is 43% over the estimate of 26,000 cells and at 1 it
is 14% over, but the setting of 2 meets every stated target that synthesis and placement can
judge: the clock (placed WNS +60 ps, see ``tile_place.rst``), the cell limit of 52,000 (39,738
cells after placement, port buffers and scan) and the SLVT share. Clock insertion is not measured
before the clock tree is built, so it is the one target still open for this choice. The tile
width follows from the count at 2: a die of 74.196 x 140.4 um.

About 7,000 of the tile's cells are single inverters at the flops. The scan flops of the kit have an
inverted output only, and synthesis keeps every register at the polarity of the RTL so that the
equivalence check and sign-off can pair registers with the RTL.

The top's first synthesis gave 24,594 cells and missed the clock by 103 ps in
``u_one_region.g_lane[1].u_lane`` (``scaled`` to ``remainder``). A later RTL of that unit
meets the clock with 21,486 cells.

Not checked
-----------

Hierarchy was not kept in any of these runs: the flat netlists met the clock, so no module was
kept for timing.
