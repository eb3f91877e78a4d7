Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) in the func mode,
with estimated wires and ideal clocks up to placement. Hold, global-route overflow and DRC are
measured only once clock trees and routing exist, so their columns read "not run" before that.
Area is the placed area of standard cells and SRAMs, without the tiles at the top, in um2.

===================== ======== =========== ========= ========= ======= ======== ======= ======== ======================
Run                   Level    Stage       WNS (ps)  TNS (ps)  Hold    Overflow DRC     Area     Record
===================== ======== =========== ========= ========= ======= ======== ======= ======== ======================
sizing, 2 texels      bce_tile synthesis   +2 (a)    0 (a)     not run not run  not run 5,538    tile_sizing_trial.rst
sizing, 1 texel       bce_tile synthesis   0 (a)     0 (a)     not run not run  not run 4,481    tile_sizing_trial.rst
top, first synthesis  bce_top  synthesis   -103 (a)  not read  not run not run  not run 5,715    tile_sizing_trial.rst
tile placement        bce_tile placement   +43.98    0         not run not run  not run 6,391    tile_place.rst
top, first placement  bce_top  placement   -197.8    -32,264   not run not run  not run not read top_place.rst
top, links as wires   bce_top  placement   +57.27    0         not run not run  not run 6,134    top_place.rst
===================== ======== =========== ========= ========= ======= ======== ======= ======== ======================

(a) the synthesis program's estimate of the layout, not a placed figure.
