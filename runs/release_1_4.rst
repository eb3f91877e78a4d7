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

========================================= =========================
Step                                      Finished (wall clock)
========================================= =========================
Start                                     12:05:57
Tile built to GDS and views               12:06:46
Top built to GDS and views                12:08:40
Tile sign-off run                         12:17:20
Top sign-off run                          12:34:52
Own checks                                13:18
ECO rehearsal and flat timing             14:03:13
========================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS bce_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Both levels' record checks compared the run with the record runs' rows in ``runs/signoff.csv``,
and the run rebuilt their final DEFs byte for byte. The top's run caught 4 of 4 planted faults.
The tile's ``rtl`` check left 869 of 24,361 compare points and the top's 292 of 19,491 to random
cycles, which found no difference.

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

Own checks
----------

::

  pass setup/func/SS: wns 22.0 ps, tns 0.0 ps
  pass hold/func/SS: wns 14.3 ps, tns 0.0 ps
  pass setup/func/FF: wns 201.1 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.4 ps, tns 0.0 ps
  pass setup/shift/SS: wns 320.6 ps, tns 0.0 ps
  pass hold/shift/SS: wns 14.3 ps, tns 0.0 ps
  pass setup/shift/FF: wns 537.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.4 ps, tns 0.0 ps
  pass insertion/SS: 510.8 ps at the latest of 66997 registers, limit 595 ps, margin 84.2 ps
  pass skew/SS: 51.1 ps (459.6 to 510.8 ps), limit 100 ps, margin 48.9 ps
  pass tile_pins/SS: tile clock pins at 315.3, 306.1, 319.4, 309.1, 315.1, 305.8, 315.6, 306.4 ps, spread 13.6 ps, limit 30 ps, margin 16.4 ps
  pass top_registers/SS: 4357 top registers at 469.2 to 497.1 ps, tiles' mean 487.2 ps, 18.0 ps off, limit 20 ps, margin 2.0 ps
  pass tile_spread/u_tile_0/SS: 474.2 to 506.1 ps, limit 40 ps, margin 8.1 ps
  pass top_registers/FF: 4357 top registers at 299.4 to 319.6 ps, tiles' mean 315.7 ps, 16.3 ps off, limit 20 ps, margin 3.7 ps
  pass tile: 49086 placed cells of 6,462.8 um2 over 11,346.3 um2 of core less the keep-out's 400 um2, 57.0%, window 55 to 58
  pass channels: widths 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.56, 5.45 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,190.4 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 72.630 x 173.880 um, 50.3%, window 49 to 52
  pass slvt/bce_tile: 2131 of 47045 placed cells, 4.53%, limit 25
  pass hold/bce_tile: 6580 hold cells (660 by master only), 473.5 of 6403.3 um2, 7.40%, limit 8
  pass slvt/bce_top: 5966 of 32158 placed cells, 18.55%, limit 25
  pass hold/bce_top: 4030 hold cells (65 by master only), 270.9 of 4166.4 um2, 6.50%, limit 8
  pass slvt/chip: 23014 of 408518 placed cells, 5.63%, limit 25
  pass hold/chip: 56670 hold cells (5345 by master only), 4059.2 of 55393.1 um2, 7.33%, limit 8
  pass VDD: tile 0.364% (2.55 mV) and top 1.053% (7.37 mV) add to 1.417%, limit 3
  pass VSS: tile 0.405% (2.84 mV) and top 1.621% (11.30 mV) add to 2.026%, limit 3
  pass clock_slew/func/SS: 75388 pins, worst 63.8 ps at u_tile_6/clkbuf_leaf_7_clk/A, 0 over 75 ps, margin 11.2 ps
  pass clock_slew/func/FF: 75388 pins, worst 55.3 ps at u_tile_6/clkbuf_leaf_7_clk/A, 0 over 75 ps, margin 19.7 ps
  pass clock_slew/func/TT: 75388 pins, worst 56.7 ps at u_tile_2/clkbuf_leaf_7_clk/A, 0 over 75 ps, margin 18.3 ps
  pass clock_slew/shift/SS: 75388 pins, worst 63.8 ps at u_tile_6/clkbuf_leaf_7_clk/A, 0 over 75 ps, margin 11.2 ps
  pass clock_slew/shift/FF: 75388 pins, worst 55.3 ps at u_tile_6/clkbuf_leaf_7_clk/A, 0 over 75 ps, margin 19.7 ps
  pass clock_slew/shift/TT: 75388 pins, worst 56.7 ps at u_tile_2/clkbuf_leaf_7_clk/A, 0 over 75 ps, margin 18.3 ps
  pass reach/bce_tile: 46426 cells, 47 spare clusters, worst 11.81 um at _65341_ (AOI22xp5_ASAP7_75t_L) at 18.95 117.04 um, 0 over, limit 12
  pass reach/bce_top: 31639 cells, 36 spare clusters, worst 11.64 um at _39769_ (FAx1_ASAP7_75t_L) at 36.77 117.04 um, 0 over, limit 12
  (eight tile_spread lines at SS, each tile 31.9 ps against 40 ps, passed; at FF they are notes)

The clock checks left out the 482 clock pins of the listed spare flip-flops and clock gates (55 in
each tile, 42 at the top), none of them on a clock, and counted the same 66,997 registers as in
release 1.3. The top's 45 cells in the channels and the east strip, beyond the spare grid, are
counted in a note of the spare-reach check. Every check passed, and ``make signoff`` ended ``make
signoff passed`` after 1 hour 57 minutes.

ECO rehearsal
-------------

After the own checks the run refused the bad patch for both reasons and saw the supply and layout
comparisons fail on a DEF copy with a moved strap and a moved filler, then ran the rehearsal from
the committed files on this run's final tile (run record ECO rehearsal), mapped on clusters
``spare_c0_r05`` and ``spare_c1_r05``. The ECO stage printed::

  stage time: 18 s
  pieces: 3 of 16 changed nets reach above M4
  spares used: 7
  routing: 16 nets laid in, 0 violations left by the route
  design rules: 0 new violations, 1 in the start and the ECO alike
  wiring: 0 opens, dead ends or rings
  PASS cells, fill, pins, blockages and supplies: the same, 90124 placed components
  PASS unchanged nets: 49748 of 49748 identical to the start
  PASS nets rerouted: 16
  PASS VDD: 17850 wiring statements equal
  PASS VSS: 17896 wiring statements equal

The new nets and the changed nets' new wires lie on M1 to M4. The three changed nets that had
wiring above M4 (``_07820_``, ``_00045_`` and the clock leaf ``clknet_leaf_12_clk``) keep it as it
was. The one design-rule marker of the start is the M2 end-of-line keep-out of a VSS rail's end
beside the monitor keep-out's routing obstruction, which the sign-off DRC of the GDS does not see
(run record ECO rehearsal).

The directed case passed on the changed RTL and on the ECO's netlist and failed on the released
RTL and netlist. The rehearsal's sign-off run, with the release bars, passed ``frozen`` with no cell
added, removed, resized or moved, 16 nets rerouted and no change on M5, M6, V4, V5 or V6, and its
record check compared it with the rehearsal's row. It read setup +28.3 ps, hold +7.4 ps and
14.05 mW, as the released tile. The top, timed flat with the patched tile in all
eight places, met timing in both modes::

  pass setup/func/SS: wns 22.0 ps, tns 0.0 ps
  pass hold/func/SS: wns 14.3 ps, tns 0.0 ps
  pass setup/func/FF: wns 201.1 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.4 ps, tns 0.0 ps
  pass setup/shift/SS: wns 320.6 ps, tns 0.0 ps
  pass hold/shift/SS: wns 14.3 ps, tns 0.0 ps
  pass setup/shift/FF: wns 537.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.4 ps, tns 0.0 ps

Scan shift simulation, reset check and hand-off views
-----------------------------------------------------

``make scan-sim`` at both levels, on the placed netlists and again on the final netlists
(``SCAN_STAGE_DIR`` set to the final stage), ``make xcheck``, ``make handoff`` and ``make
handoff-check`` ran in the same clone after ``make signoff``. Each simulation first ran its bad
input (a copy with one scan link cut, and an RTL copy with ``blk_valid`` left out of the block
port's reset) and saw it fail::

  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, placed and final)
  SCAN PASS 9 segments, 83799 bits compared, 16816 shifts        (bce_top, every chain through the tiles, placed and final)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns
  40 passed, 0 failed                                            (hand-off read-back)

The chains shift as in release 1.3, and the read-back refused its bad copies of the tile's abstract
and of the spare list (a tie cell moved one site) before it passed. The extra steps ended at
14:06:36.

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run. Block latency and tile candidate output come from the bench's assertions,
which this run's bench check ran again on the same RTL. The layout pictures in ``doc/images`` (the
final tile, the tile with its spare clusters marked, the final top and the top's west end) were
drawn from this run's final DEFs with ``make final-image`` and ``make spare-image``.

Not checked
-----------

The DRC deck ran on 36 of the tile's 126 windows and 245 of the top's 1,224, and the sign-off
command does not judge the markers that lie in the rules that stock blocks break too, as in
earlier releases. ASAP7 has no LVS deck beyond the metal trace to the cells' pins. The SRAMs have
a typical-only timing view, so the top's timing and power rest on it as estimates. The rehearsal's
directed bench counts in its configuration's coverage and mutant checks but not at a release, so
with the release bars it ran in ``make rehearsal-directed`` and ``make rehearsal-gates`` only. No
sign-off run of a top with the patched tile was made; the top was timed flat with it. ``make
signoff`` builds the top in a sub-make that inherits the variables that the tile's settings
export and the top's do not set (``ABSTRACT_EDGE_WIDTH`` among them, as in release 1.3), so a
direct build of the top's views can differ from the run's in those. The top's final DEF is the
same either way.
