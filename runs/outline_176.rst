Outlines sized from the final layout
====================================

Runs: ``make backend LEVEL=bce_tile`` and then ``make backend LEVEL=bce_top``, on 8 threads, at
commit 6e6a074 (first top run) and a70d0df (second top run). Each rebuilt the level from synthesis
on the new outline. Timing is at SS for setup and FF for hold, from the flow's own reports.

Cause
-----

The first full pass sized both cores from the synthesized area at 58% and 52%, and its final
layouts came out at 71.3% (tile) and 63.7% (top west region), since scan flops, the clock trees and
the repair and hold cells grew the tile from 5,543 um2 to 6,830 um2 and the top's cells from 3,176
to 4,386 um2. The floorplan scripts now size each core from the synthesized area times that
measured growth (1.232 and 1.381) and a 3% margin. The tile keeps its width and grows in height, so
the die is 652 rows (176.04 um) high for both levels.

Tile
----

The floorplan printed::

  tile: cell area 5542.7 um2, final estimate 7033.5 um2, core 72.090 x 173.880 um, die 74.250 x 176.040 um
  tile: keep-out 2.16 156.04 22.16 176.04

The whole flow took 1 minute 37 seconds. The shift-mode ECO, now with ``scan_en_in`` free, repaired
the enable's hold misses::

  eco: shift setup 48.63 hold -19.07 on the routed layout
  eco: repair, 1456 nets rerouted
  eco: func setup 23.82 hold 7.61 on the routed layout

============================== ================ ================
Figure                         140.4 um outline 176.04 um outline
============================== ================ ================
Die                            74.196 x 140.4   74.250 x 176.04
Die area (um2)                 10,417           13,071
Final cell area (um2)          6,830            6,838
Utilization, final (a)         71.5%            56.4%
Setup, placed (ps)             +59.86           +39.89
Setup, final (ps)              +33.8 (b)        +27.7 (b)
Hold, final (ps)               +6.8 (b)         +7.4 (b)
Clock mean arrival (ps)        174 (b)          171 (b)
Clock skew (ps)                29.8 (b)         36.0 (b)
Static IR drop                 0.30% (b)        0.30% (b)
============================== ================ ================

(a) cell area over the core less the 400 um2 keep-out. (b) the sign-off command's figure.

The tile's whole sign-off run on this layout passed every check except ``record``, whose figures
(die and core area, timed endpoints, wire length, exceptions) had moved with the outline.

Top
---

The first top run placed and built its trees on the new outline::

  top: cells 3176.1 um2, SRAMs 2166.9 um2, west region 73.062 um, tile pitch 79.650 um, die 715.662 x 176.040 um

and its detailed route stopped with 45 markers, every one at x = 550.962 um, the east edge of
``u_tile_5``::

  violation type: Lef58EolKeepOut
	srcs: net:_08667_ inst:u_tile_5
	bbox = (550.9620, 8.6400) - (550.9790, 8.6400) on Layer M4

The tile pitch of 74.25 + 5.4 um is 2,212.5 pitches of the M3 and M4 vertical tracks (0.036 um), so
every other tile sat half a track off the top's grid, and the top's wires met that tile's edge
wires off track. The old pitch (79.596 um) was a whole number of those tracks by chance. The
floorplan now starts each tile on a multiple of 0.432 um, the least common multiple of the site
width and the M1 to M6 track pitches, which widens every channel to 5.67 um:

  top: cells 3176.1 um2, SRAMs 2166.9 um2, west region 73.062 um, tile pitch 79.920 um, die 717.984 x 176.040 um

The second run routed with 0 markers. Its ECO repaired the shift mode's hold misses and then the
setup that the trunk's trimmed delay line cost::

  eco: shift setup 263.86 hold -39.15 on the routed layout
  clock trunk: clk top registers 583.4 ps, blocks 511.6 ps, 25.7 ps a stage, -3 stages
  eco: func setup -51.69 hold 10.23 on the routed layout

============================== ================ =================== ===================
Figure                         140.4 um outline First run, 176.04   Second run, 176.04
============================== ================ =================== ===================
Die                            715.392 x 140.4  715.662 x 176.04    717.984 x 176.04
Die area (um2)                 100,441          125,985             126,394
Channels (um)                  5.4              5.4                 5.67
Route markers                  0                45                  0
Setup, final (ps)              +25.7            not routed          +15.07
Hold, final (ps)               +9.55            not routed          +9.97
Top cell area, final (um2)     4,386            not routed          4,218
============================== ================ =================== ===================

Later top builds
----------------

The top's rows then ran to its south and north edges, and the hand-off read-back found its rails
and grid vias up to 23 nm past the outline. The rows now stop 1.08 um inside, as in the tile, and
the west region is sized over the 173.88 um of rows (73.98 um wide, die 718.848 um long). A first
try moved the core area instead and stopped at once, since a tile must lie inside the core::

  [ERROR IFP-0002] u_tile_0 (74.250um, 176.040um) does not fit in the core area: (0.000um, 1.080um) - (718.848um, 174.960um)

With the new power grid (run record Top static IR drop) and the tile's edge abstract (run record
Tile abstract at its edges), the build of commit 2b38c1a routed with 0 markers and finished at
+24.37 ps setup and +9.49 ps hold. Its ECO repaired the shift mode's hold misses of -53.39 ps. A
whole sign-off run of that top passed every check but four: ``ir``, ``routing`` and ``drc`` failed
only on their pending rows, which nothing failed under any more, and ``levels`` because the tile's
GDS had been written again after the tile's own run. Those rows were then removed.

Not checked here
----------------

The flow's own figures above use the flow's extraction. The sign-off figures of the top, the
checks across both levels and the utilization on the project's own definition are recorded in the
sign-off run records.
