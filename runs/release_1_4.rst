Release 1.4
===========

Run: a clean clone of commit b111c49 with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed, then the project's own checks across both levels, and then the metal-only ECO rehearsal on
the final tile with the top's flat timing with the patched tile. Both levels' figures had been
recorded in ``runs/signoff.csv`` by whole runs with ``--record`` on the working build (runs table,
note h), and the rehearsal's by its own run on the same tile (run record ECO rehearsal). The scan
shift simulation, the four-state reset check, the hand-off views and the layout pictures ran in the
same clone after ``make signoff``.

What changed since release 1.3: the kit's xp logic gates in synthesis and repair (run record Cell
list trial), the tile's clock sinks clustered 40 within 35 um (run record Hold cells at the tile's
link and scan inputs), the delay cells freed for hold repair alone in every stage, both outlines
sized again from the final cell area (run record Area recovery and outlines of release 1.4), the
hold-cell count by name or delay-cell master, the metal-only ECO stage's new wiring held to M2 to M4
by construction (run record Metal-only ECO on M2 to M4) and the rehearsal mapped again on the new
tile. The RTL and the constraints are release 1.3's.

A first release run, of commit 9e54716, passed both levels' sign-off with the release bars (tile
28 checks, top 31), but built the top with the tile's clock sink clusters of 40 within 35 um,
because ``make signoff`` builds the top in a sub-make that inherited the settings exported by the
tile's make. Its checks across both levels passed flat timing, the clock tree (top registers
16.8 ps from the tiles' mean at SS), utilization, cell mix and IR drop, and then failed the clock
slew at SS on one SRAM clock pin::

  FAIL clock_slew/func/SS: 75254 pins, worst 75.7 ps at u_output_buffer.g_half[0].u_sram.u_macro/clk, 1 over 75 ps, margin -0.7 ps

That run was stopped. Commit b111c49 sets the clusters in each level's own settings, so the top
keeps 32 within 30 um however it is built, and its final DEF is the one of the top's record run,
whose checks across both levels had passed (run record Area recovery and outlines of release 1.4).

TIMES

Verdicts
--------

VERDICTS

Release 1.3 against release 1.4
-------------------------------

Sign-off figures, from the release runs of both releases:

============================== ================ ================ ================ ================
Figure (sign-off command)      tile, 1.3        tile, 1.4        top, 1.3         top, 1.4
============================== ================ ================ ================ ================
Die (um)                       74.25 x 176.04   69.714 x 176.04  718.848 x 176.04 679.536 x 176.04
Die area (um2)                 13,071           12,272           126,546          119,626
Die-area goal (um2)            12,400           12,400           122,000          122,000
Cell area (um2)                6,940.6          6,403.3          4,297.1          4,166.4
Cells, final                   46,499           47,045           30,282           32,158
Synthesized cells              37,043           37,762           21,472           21,847
Utilization (own check)        57.7%            57.0%            50.4%            50.3%
Power at the workload, TT      15.73 mW         14.05 mW         160.63 mW        146.84 mW
Setup slack, worst (ps)        +37.0            +28.3            +32.5            +17.3
Hold slack, worst (ps)         +8.1             +7.4             +9.8             +10.0
Setup slack, shift, SS (ps)    +81.3            +82.6            +303.7           +324.0
Clock mean arrival (ps)        188.9            190.0            496.7            484.2
Clock skew (ps)                26.9             31.9             21.2             26.0
Static IR drop, worst rail     0.32% (VSS)      0.41% (VSS)      1.62% (VSS)      1.62% (VSS)
============================== ================ ================ ================ ================

The top's power counts each tile with its own run's power and each SRAM with its Liberty power and
the 1.5 mW of the limits, so it is an estimate. Against the new die-area goals, release 1.3's die
areas stand above the limits, by 671 um2 in the tile and 4,546 um2 at the top.

Final cell area by group (``scripts/area_groups.py`` on the final DEFs), cells and um2:

============================ ================ ================ ================ ================
Group                        tile, 1.3        tile, 1.4        top, 1.3         top, 1.4
============================ ================ ================ ================ ================
flip-flops                   7,893 / 2,877.5  7,893 / 2,877.6  4,410 / 1,609.4  4,410 / 1,608.4
logic gates                  18,631 / 2,276.9 21,248 / 1,909.7 9,471 / 1,160.0  10,649 / 995.7
full adders                  2,945 / 601.1    2,587 / 528.1    2,396 / 489.1    2,228 / 454.8
hold cells                   6,482 / 457.6    6,580 / 473.5    4,286 / 296.6    4,030 / 270.9
single INVx1                 7,048 / 308.3    5,689 / 248.8    4,514 / 197.4    4,144 / 181.3
other buffers and inverters  2,809 / 348.2    2,357 / 294.6    4,488 / 479.9    5,980 / 590.6
spares                       619 / 55.5       619 / 55.5       474 / 42.5       474 / 42.5
clock gates                  56 / 14.7        56 / 14.7        53 / 13.9        53 / 13.9
ties                         16 / 0.7         16 / 0.7         190 / 8.3        190 / 8.3
total                        46,499 / 6,940.6 47,045 / 6,403.3 30,282 / 4,297.1 32,158 / 4,166.4
============================ ================ ================ ================ ================

Hold cells are counted by name or delay-cell master in both columns. The tile's logic gates give
367 um2 of its 537 um2, the adders 73 um2, the single inverters 60 um2 and the other buffers and
inverters 54 um2. At the top the logic gates give 164 um2, and the other buffers and inverters grow
by 111 um2, since setup repair works harder on the top's paths from the tiles to the packer.

Clock figures, from the own checks of both release runs:

============================== ================ ================ ==========
Figure                         1.3              1.4              Limit
============================== ================ ================ ==========
Insertion, SS                  521.4 ps         510.8 ps         595 ps
Skew, SS                       43.9 ps          51.1 ps          100 ps
Tile clock pins, SS            12.0 ps          13.6 ps          30 ps
Top registers to tiles' mean   11.1 ps SS,      18.0 ps SS,      20 ps
                               13.7 ps FF       16.3 ps FF
Tile spread, SS                26.9 ps          31.9 ps          40 ps
Clock slew                     63.3 ps SS,      63.8 ps SS,      75 ps
                               53.3 ps FF,      55.3 ps FF,
                               54.0 ps TT       56.7 ps TT
============================== ================ ================ ==========

OWNCHECKS
