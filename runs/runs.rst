Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) in the func mode,
with estimated wires and ideal clocks up to placement. Hold, global-route overflow and DRC are
measured only once clock trees and routing exist, so their columns read "not run" before that.
Area is the placed area of standard cells and SRAMs, without the tiles at the top, in um2.

===================== ======== ========== ======== ======== ======== ======== ======= ======== =====================
Run                   Level    Stage      WNS (ps) TNS (ps) Hold     Overflow DRC     Area     Record
===================== ======== ========== ======== ======== ======== ======== ======= ======== =====================
sizing, 2 texels      bce_tile synthesis  0 (a)    0 (a)    not run  not run  not run 5,543    tile_sizing_trial.rst
sizing, 1 texel       bce_tile synthesis  0 (a)    0 (a)    not run  not run  not run 4,477    tile_sizing_trial.rst
top, first synthesis  bce_top  synthesis  -103 (a) not read not run  not run  not run 5,715    tile_sizing_trial.rst
tile, grouped pins    bce_tile placement  +43.95   0        not run  113% (b) not run 6,395    tile_place.rst
tile, alternating     bce_tile placement  +59.86   0        not run  96% (b)  not run 6,394    tile_place.rst
top, first placement  bce_top  placement  -197.8   -32,264  not run  not run  not run not read top_place.rst
top, links as wires   bce_top  placement  +52.66   0        not run  not run  not run 6,134    top_place.rst
top, channel closed   bce_top  placement  +36.99   0        not run  89% (b)  not run 6,227    top_place.rst
tile, BUFx2 for hold  bce_tile clock tree +20.99   0        +6.30    not run  not run 7,081    tile_backend.rst
tile, delay cells     bce_tile clock tree +24.96   0        +5.21    not run  not run 6,778    tile_backend.rst
tile, routed          bce_tile route      +24.01   0        +3.88    0        0       6,794    tile_backend.rst
tile, first sign-off  bce_tile sign-off   +31.34   0        -26.7    0        0       6,794    tile_backend.rst
tile, shift-mode ECO  bce_tile final      +26.14   0        +7.34    0        0       6,836    tile_backend.rst
tile, second sign-off bce_tile sign-off   +31.34   0        +7.35    0        0       6,836    tile_backend.rst
tile, third sign-off  bce_tile sign-off   +33.78   0        +6.82    0        0       6,830    tile_backend.rst
top, trunks, routed   bce_top  route      +11.65   0        +7.49    0        0       6,396    top_backend.rst
top, delay line ECO   bce_top  final      +13.04   0        +10.25   0        0       6,411    top_backend.rst
top, placed abstract  bce_top  sign-off   -4.0     -8.2     +10.0    0        2,400   6,411    top_backend.rst
top, routed abstract  bce_top  final      +25.70   0        +9.55    0        0       6,553    top_backend.rst
top, sign-off         bce_top  sign-off   +24.17   0        +9.75    0        4       6,553    top_backend.rst
tile, 176 um outline  bce_tile final      +24.73   0        +7.78    0        0       6,838    outline_176.rst
tile, 176 um sign-off bce_tile sign-off   +27.68   0        +7.38    0        0       6,838    outline_176.rst
top, 176 um, first    bce_top  route      not read not read not read 0        45      not read outline_176.rst
top, 0.432 um grid    bce_top  final      +15.07   0        +9.97    0        0       6,385    outline_176.rst
top, SRAM feed grid   bce_top  final (c)  not read not read not read 0        0       6,385    top_ir_drop.rst
top, edge abstract    bce_top  final      +11.2    0        +5.8     0        0       not read tile_abstract.rst
top, rows inset       bce_top  final      +24.37   0        +9.49    0        0       6,418    outline_176.rst
top, rows inset       bce_top  sign-off   +10.24   0        +9.62    0        0       6,418    outline_176.rst
top, tree on trunk    bce_top  final      not read not read not read 0        0       not read top_clock_share.rst
top, trunk-like hops  bce_top  final      +14.98   0        +9.60    0        0       not read top_clock_share.rst
release 1.0           bce_tile sign-off   +27.68   0        +7.38    0        0       6,838    release_1_0.rst
release 1.0           bce_top  sign-off   +25.97   0        +9.78    0        0       6,420    release_1_0.rst
top, early leaves     bce_top  final      +15.32   0        +9.82    0        0       6,460    top_clock_share.rst
top, early leaves     bce_top  sign-off   +21.87   0        +10.04   0        0       6,460    top_clock_share.rst
release 1.1           bce_tile sign-off   +27.68   0        +7.38    0        0       6,838    release_1_1.rst
release 1.1           bce_top  sign-off   +21.87   0        +10.04   0        0       6,460    release_1_1.rst
tile, gate trial (d)  bce_tile clock tree not read not read not read not run  not run not read trial_clock_tree.rst
tile, gated, first    bce_tile sign-off   +32.92   0        +7.94    0        0       6,898    power_recovery.rst
top, gated, first     bce_top  sign-off   +10.92   0        +9.43    0        0       6,397    power_recovery.rst
tile, gated           bce_tile sign-off   +41.79   0        +6.81    0        0       6,881    power_recovery.rst
top, gated            bce_top  sign-off   +18.11   0        +9.79    0        0       6,404    top_clock_share.rst
top, leaf rule        bce_top  sign-off   +17.54   0        +9.79    not read not run not read top_clock_share.rst
top, SRAM leaves      bce_top  sign-off   +16.63   0        +9.82    not read not run not read top_clock_share.rst
release 1.2, first    bce_tile sign-off   +41.79   0        +6.81    0        0       6,881    release_1_2.rst
release 1.2, first    bce_top  sign-off   +17.54   0        +9.79    0        0       6,416    release_1_2.rst
release 1.2           bce_tile sign-off   +41.79   0        +6.81    0        0       6,881    release_1_2.rst
release 1.2           bce_top  sign-off   +16.63   0        +9.82    0        0       6,404    release_1_2.rst
release 1.2, record   bce_tile sign-off   +41.79   0        +6.81    0        0       6,881    runs.rst (e)
release 1.2, record   bce_top  sign-off   +16.63   0        +9.82    0        0       6,404    runs.rst (e)
spares, placed        bce_tile placement  +56.48   0        not run  not run  not run 6,447    spare_trial.rst
spares, trial tree    bce_tile clock tree not read not read not read not run  not run not read spare_trial.rst
spares, placed        bce_top  placement  +40.54   0        not run  not run  not run not read spare_trial.rst
tile, ECO dev patch   bce_tile metal ECO  +32.34   0        +8.14    0        0       7,001    metal_eco_dev.rst
tile, ECO 16 nets     bce_tile metal ECO  +32.34   0        +8.14    0        0       7,001    metal_eco_dev.rst
tile, ECO rehearsal   bce_tile sign-off   +37.04   0        +8.06    0        0       6,941    eco_rehearsal.rst
spares, record        bce_tile sign-off   +37.04   0        +8.06    0        0       6,941    runs.rst (f)
spares, record        bce_top  sign-off   +32.54   0        +9.78    0        0       6,464    runs.rst (f)
release 1.3           bce_tile sign-off   +37.04   0        +8.06    0        0       6,941    release_1_3.rst
release 1.3           bce_top  sign-off   +32.54   0        +9.78    0        0       6,464    release_1_3.rst
release 1.3 rehearsal bce_tile sign-off   +37.04   0        +8.06    0        0       6,941    release_1_3.rst
polarity rule off     bce_tile final      +32.34   0        +8.14    0        0       6,941    area_polarity.rst
cell list, kept       bce_tile final      +24.47   0        +7.94    0        0       6,413    area_cell_list.rst
cell list, kept (g)   bce_tile sign-off   +29.2    0        +7.5     not run  not run 6,413    area_cell_list.rst
cell list, kept       bce_top  final      +15.11   0        +9.85    0        0       6,267    area_cell_list.rst
tile clusters 40      bce_tile final      +30.1    0        +7.9     0        0       6,909    area_hold.rst
trial, 1.3 outline    bce_tile final      +42.11   0        +6.98    0        0       6,384    area_outlines.rst
trial, 1.3 outline    bce_top  final      +11.69   0        +9.67    0        0       6,265    area_outlines.rst
1.4 outline           bce_tile final      +23.71   0        +7.51    0        0       6,403    area_outlines.rst
1.4 outline, first    bce_top  final      +13.17   0        +8.69    0        0       6,409    area_outlines.rst
delay cells for hold  bce_top  final      +11.43   0        +10.13   0        0       6,435    area_outlines.rst
top sized again       bce_top  final      +12.96   0        +9.64    0        0       6,333    area_outlines.rst
1.4 record (h)        bce_tile sign-off   +28.33   0        +7.44    0        0       6,403    area_outlines.rst
1.4 record (h)        bce_top  sign-off   +17.28   0        +9.98    0        0       6,333    area_outlines.rst
1.4 rehearsal         bce_tile sign-off   +28.31   0        +7.44    0        0       6,403    eco_rehearsal.rst
release 1.4, first    bce_tile sign-off   +28.33   0        +7.44    0        0       6,403    release_1_4.rst
release 1.4, first    bce_top  sign-off   +20.03   0        +10.03   0        0       6,344    release_1_4.rst
release 1.4           bce_tile sign-off   +28.33   0        +7.44    0        0       6,403    release_1_4.rst
release 1.4           bce_top  sign-off   +17.28   0        +9.98    0        0       6,333    release_1_4.rst
1.4 at 833 ps         bce_tile final      +16.97   0        +7.68    0        0       6,432    speed_grade.rst
1.4 at 833 ps (g)     bce_tile sign-off   +20.02   0        +7.82    not run  not run 6,432    speed_grade.rst
1.4 at 833 ps         bce_top  final      +5.61    0        +9.66    0        0       6,422    speed_grade.rst
1.4 at 833 ps (g)     bce_top  sign-off   -11.94   -22.48   +9.58    not run  not run 6,422    speed_grade.rst
return register, wide bce_top  final      +17.80   0        +9.69    0        0       6,492    speed_grade.rst
return register, wide bce_top  sign-off   +21.61   0        +10.20   0        0       6,492    speed_grade.rst
1.5 record (i)        bce_tile sign-off   +20.02   0        +7.82    0        0       6,432    speed_grade.rst
1.5 record (i)        bce_top  sign-off   +11.82   0        +9.72    0        0       6,527    speed_grade.rst
1.5 rehearsal (i)     bce_tile sign-off   +20.02   0        +7.21    0        0       6,432    speed_grade.rst
release 1.5           bce_tile sign-off   +20.02   0        +7.82    0        0       6,432    release_1_5.rst
release 1.5           bce_top  sign-off   +11.82   0        +9.72    0        0       6,527    release_1_5.rst
release 1.5 rehearsal bce_tile sign-off   +20.02   0        +7.21    0        0       6,432    release_1_5.rst
race mend, rebuilt    bce_top  final      +12.29   0        +9.72    not read 0       6,540    config_race.rst
race mend, rebuilt    bce_top  sign-off   +19.19   0        +10.16   0        0       6,540    config_race.rst
1.6 record (j)        bce_top  sign-off   +19.19   0        +10.16   0        0       6,540    runs.rst (j)
release 1.6           bce_tile sign-off   +20.02   0        +7.82    0        0       6,432    release_1_6.rst
release 1.6           bce_top  sign-off   +19.19   0        +10.16   0        0       6,540    release_1_6.rst
release 1.6 rehearsal bce_tile sign-off   +20.02   0        +7.21    0        0       6,432    release_1_6.rst
===================== ======== ========== ======== ======== ======== ======== ======= ======== =====================

(a) the synthesis program's estimate of the layout, not a placed figure.

(b) the router's routability check of the placed design: demand at the tightest spot against
what detailed routing fills with ease; no global route was run.

(c) the trial grids were built on copies of a routed and a final top and judged by the sign-off
command's ``grid`` and ``ir`` checks only.

(d) a trial tree on the release 1.1 placement with the planned gates on the link and chain
registers, built without timing repair, and only the clock arrivals were read.

(e) both levels' whole sign-off runs with ``--record`` on a clean clone of commit 06ca41d, which holds
release 1.2's design, with an empty build folder: both ended SIGNOFF PASS, and ``signoff.csv`` holds
their figures, so the record is the release's (the top's setup slack +16.6 ps, where the earlier
record held +18.1 ps from a build before the top's last two clock changes).

(f) ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit a29cc43, the first with the
spare clusters and their checks, with an empty build folder: both levels SIGNOFF PASS and every own
check passing (``make signoff passed``), in 88 minutes; ``signoff.csv`` holds these figures.

(g) only the sign-off command's ``slack`` and ``electrical`` groups were run.

(h) whole sign-off runs with ``--record`` on the working build: the tile of commit 1dee8ab, and the
top of commit 5eabb13, which differs from it only in the top's clock sink clusters. Both ended
SIGNOFF PASS, and ``signoff.csv`` holds their figures.

(i) whole sign-off runs with ``--record`` in a clean worktree of commit 005db67, which holds release
1.5's design, with an empty build folder: the tile, the top and the rehearsal ended SIGNOFF PASS,
and ``signoff.csv`` holds their figures.

(j) a whole sign-off run with ``--record`` on the working build of the release 1.6 design, whose
final DEFs are byte for byte those of the release run: SIGNOFF PASS, and ``signoff.csv`` holds its
figures for the top. The tile's rows are those of note i, which its release 1.6 runs repeated.

Records of runs that are not layout builds: ``mutants.rst`` (the bench runs that catch the mutant
survivors), ``handoff_views.rst`` (the hand-off views and their read-back), ``flat_checks.rst``
(the checks across both levels), ``tile_shift_scan_enable.rst`` (the first shift-mode timing of
the scan enable) and ``power_recovery.rst`` (the power by group and module of releases 1.1 and
1.2, read from their sign-off runs). ``view_parasitics.rst`` compares the flow's and the sign-off
parasitics on the clock. ``signoff.csv`` holds the figures that the sign-off command's last recorded run
of each level wrote.
