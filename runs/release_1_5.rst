Release 1.5
===========

Run: a clean clone of commit 6ce2051 with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed, then the project's own checks across both levels, and then the metal-only ECO rehearsal on
the final tile with the top's flat timing with the patched tile. Both levels' and the rehearsal's
figures had been recorded in ``runs/signoff.csv`` by whole runs with ``--record`` in a clean
worktree of commit 005db67, which holds the same design (runs table, note i). The scan shift
simulation, the four-state reset check, the latency, 909 ps and late-result checks, the hand-off
views, the layout pictures and a direct build of the top in a second clean clone ran after
``make signoff``.

What changed since release 1.4 (run record Speed grade at 833 ps): ``clk`` at 833 ps in the
limits, the constraints and the design descriptions, each constraint file with one period setting
that its bounded crossings and the top's scan port budgets take; the packer's return register
ahead of the delta transform (block latency 107 cycles); the assertion ``last_result_on_time`` in
the tile; the top's west region frozen at release 1.4's 72.630 um; a level's build no longer
inherits the settings that a parent make of the other level exported; and the rehearsal's
configuration and directed bench at 833 ps. The outlines, pins, floorplans, flow settings and
every other target are release 1.4's.

============================================= =========================
Step                                          Finished (wall clock)
============================================= =========================
Start                                         19:14:22
Tile built to GDS and views                   19:15:06
Top built to GDS and views                    19:17:07
Tile sign-off run                             19:25:54
Top sign-off run                              19:45:06
Own checks                                    20:26
ECO rehearsal and flat timing                 21:09:06
Extra steps in the same clone                 21:15:06
============================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS bce_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Both levels' record checks compared the run with the record runs' rows in ``runs/signoff.csv``
(18 of 18 items each). The top's run caught 4 of 4 planted faults. The tile's ``rtl`` check left
863 of 24,361 compare points and the top's 297 of 20,052 to random cycles, which found no
difference. The mutant checks caught 28 of 30 and 18 of 20 in the tile and 30 of 30 and 16 of 20
at the top, and coverage was 100% of lines and branches at both levels.

Release 1.4 against release 1.5
-------------------------------

Sign-off figures, from the release runs of both releases:

============================== ================ ================ ================ ================
Figure (sign-off command)      tile, 1.4        tile, 1.5        top, 1.4         top, 1.5
============================== ================ ================ ================ ================
Clock period                   909 ps           833 ps           909 ps           833 ps
Die (um)                       69.714 x 176.04  69.714 x 176.04  679.536 x 176.04 679.536 x 176.04
Cell area (um2)                6,403.3          6,431.6          4,166.4          4,360.5
Synthesized cells              37,762           38,123           21,847           23,312
Power at the workload, TT      14.05 mW         15.45 mW         146.84 mW        160.51 mW
Setup slack, func SS (ps)      +28.3            +20.0            +17.3            +11.8
Hold slack, func FF (ps)       +7.4             +7.8             +10.0            +9.7
Setup slack, shift SS (ps)     +82.6            +55.2            +324.0           +243.1
Static IR drop, worst rail     0.41% (VSS)      0.38% (VSS)      1.62% (VSS)      1.72% (VSS)
============================== ================ ================ ================ ================

The shift mode's worst paths are the bounded ``tile_id`` and ``rst_n`` paths, whose bound is the
functional period. The top's power counts each tile with its own run's power and each SRAM with
its Liberty power and the 1.5 mW of the limits, so it is an estimate. The tile's 15.45 mW holds
the block's goal (a tile at most about 16.03 mW with the top's own 36.9 mW).

Final cell area by group (``scripts/area_groups.py`` on the final DEFs), cells and um2:

============================ ================= ================= ================= =================
Group                        tile, 1.4         tile, 1.5         top, 1.4          top, 1.5
============================ ================= ================= ================= =================
flip-flops                   7,893 / 2,877.6   7,893 / 2,877.6   4,410 / 1,608.4   4,597 / 1,676.6
logic gates                  21,248 / 1,909.7  21,422 / 1,935.4  10,649 / 995.7    11,697 / 1,093.2
full adders                  2,587 / 528.1     2,496 / 509.5     2,228 / 454.8     2,113 / 431.3
hold cells                   6,580 / 473.5     6,531 / 468.7     4,030 / 270.9     4,408 / 306.8
single INVx1                 5,689 / 248.8     6,277 / 274.6     4,144 / 181.3     4,239 / 185.4
other buffers and inverters  2,357 / 294.6     2,376 / 295.1     5,980 / 590.6     6,060 / 602.1
spares                       619 / 55.5        619 / 55.5        474 / 42.5        474 / 42.5
clock gates                  56 / 14.7         56 / 14.7         53 / 13.9         54 / 14.2
ties                         16 / 0.7          16 / 0.7          190 / 8.3         190 / 8.3
total                        47,045 / 6,403.3  47,686 / 6,431.6  32,158 / 4,166.4  33,832 / 4,360.5
============================ ================= ================= ================= =================

The top's flip-flops grow by the packer's 187 link registers and its hold cells by 36 um2, most at
the link's inputs. The logic grows with synthesis at 833 ps at both levels.

Clock figures and shares, from the own checks of both release runs:

============================== ================ ================ ==========
Figure                         1.4              1.5              Limit
============================== ================ ================ ==========
Insertion, SS                  510.8 ps         525.1 ps         595 ps
Skew, SS                       51.1 ps          66.0 ps          100 ps
Tile clock pins, SS            13.6 ps          22.6 ps          30 ps
Top registers to tiles' mean   18.0 ps SS,      17.2 ps SS,      20 ps
                               16.3 ps FF       18.9 ps FF
Tile spread, SS                31.9 ps          35.0 ps          40 ps
Clock slew                     63.8 ps SS,      74.9 ps SS,      75 ps
                               55.3 ps FF,      68.2 ps FF,
                               56.7 ps TT       69.8 ps TT
SLVT, tile / top / block       4.53 / 18.55 /   14.61 / 23.83 /  25%
                               5.63%            15.36%
Hold cells, tile / top / block 7.40 / 6.50 /    7.29 / 7.04 /    8%
                               7.33%            7.27%
Utilization, tile / top        57.0% / 50.3%    57.2% / 51.9%    58% / 52%
============================== ================ ================ ==========

The worst clock slew lies at the input of tile 2's root clock buffer, ``u_tile_2/clkbuf_0_clk/A``,
at the far end of the top's trunk net ``clk_trunk_24_out``, which feeds tiles 2 and 3 and is wired
as in release 1.4. Inside the tile, the clock net from the pin to the root buffer is as long as in
release 1.4 (50.5 um against 51.6 um) but runs on M4 and M5 (19.1 and 29.6 um) where release 1.4's
ran on M6 and M5 (33.6 and 17.8 um), so its resistance is higher. Tile 2 has the most trunk wire
before its pin, and its clock pin is also the latest (328.7 ps), which widens the tile-pin spread
to 22.6 ps.

Own checks
----------

::

  pass setup/func/SS: wns 12.3 ps, tns 0.0 ps
  pass hold/func/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/func/FF: wns 167.8 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.8 ps, tns 0.0 ps
  pass setup/shift/SS: wns 244.7 ps, tns 0.0 ps
  pass hold/shift/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/shift/FF: wns 459.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.8 ps, tns 0.0 ps
  pass insertion/SS: 525.1 ps at the latest of 67184 registers, limit 595 ps, margin 69.9 ps
  pass skew/SS: 66.0 ps (459.1 to 525.1 ps), limit 100 ps, margin 34.0 ps
  pass tile_pins/SS: tile clock pins at 317.0, 308.0, 328.7, 314.8, 316.3, 307.2, 314.6, 306.1 ps, spread 22.6 ps, limit 30 ps, margin 7.4 ps
  pass top_registers/SS: 4544 top registers at 471.5 to 503.4 ps, tiles' mean 488.7 ps, 17.2 ps off, limit 20 ps, margin 2.8 ps
  pass top_registers/FF: 4544 top registers at 298.8 to 325.2 ps, tiles' mean 317.7 ps, 18.9 ps off, limit 20 ps, margin 1.1 ps
  pass tile: 49727 placed cells of 6,491.1 um2 over 11,346.3 um2 of core less the keep-out's 400 um2, 57.2%, window 55 to 58
  pass channels: widths 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.56, 5.45 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,382.9 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 72.630 x 173.880 um, 51.9%, window 49 to 52
  pass slvt/chip: 63791 of 415320 placed cells, 15.36%, limit 25
  pass hold/chip: 56656 hold cells (4834 by master only), 4056.1 of 55813.5 um2, 7.27%, limit 8
  pass VDD: tile 0.356% (2.49 mV) and top 1.116% (7.81 mV) add to 1.471%, limit 3
  pass VSS: tile 0.381% (2.67 mV) and top 1.719% (12.00 mV) add to 2.100%, limit 3
  pass clock_slew/func/SS: 75789 pins, worst 74.9 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 0.1 ps
  pass clock_slew/func/FF: 75789 pins, worst 68.2 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 6.8 ps
  pass clock_slew/func/TT: 75789 pins, worst 69.8 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 5.2 ps
  pass reach/bce_tile: 47067 cells, 47 spare clusters, worst 11.83 um at _55273_ (OAI21xp5_ASAP7_75t_L) at 18.93 30.10 um, 0 over, limit 12
  pass reach/bce_top: 33313 cells, 36 spare clusters, worst 11.58 um at u_tile_0_8017 (TIELOx1_ASAP7_75t_L) at 72.66 73.57 um, 0 over, limit 12
  (the per-level SLVT and hold lines, the shift-mode slew lines, equal to func, and sixteen
  tile_spread lines, each tile 35.0 ps against 40 ps at SS, passed)

Every check passed, and ``make signoff`` ended ``make signoff passed`` after 1 hour 55 minutes.

ECO rehearsal
-------------

The rehearsal was run from the committed files on this run's final tile, mapped on clusters
``spare_c0_r05`` and ``spare_c1_r05`` as in release 1.4, since its patch names registers' pins and
the spare grid is unchanged. The ECO stage printed::

  stage time: 18 s
  pieces: 1 of 16 changed nets reach above M4
  spares used: 7
  routing: 16 nets laid in, 0 violations left by the route
  design rules: 0 new violations, 1 in the start and the ECO alike
  wiring: 0 opens, dead ends or rings
  PASS cells, fill, pins, blockages and supplies: the same, 91193 placed components
  PASS unchanged nets: 50306 of 50306 identical to the start
  PASS nets rerouted: 16
  PASS VDD: 17850 wiring statements equal
  PASS VSS: 17896 wiring statements equal

The new nets and the changed nets' new wires lie on M1 to M4. The one changed net with wiring above
M4, the clock leaf ``clknet_leaf_56_clk``, keeps it as it was. The one design-rule marker of the start is the M2 end-of-line keep-out
of a VSS rail's end beside the monitor keep-out's routing obstruction, as in release 1.4.

The directed case passed on the changed RTL and on the ECO's netlist and failed on the released
RTL and netlist. The rehearsal's sign-off run, with the release bars, passed ``frozen`` (9 of 9)
with no cell added, removed, resized or moved and 16 nets rerouted, and its record check compared
it with the rehearsal's row. It read setup +20.0 ps, hold +7.2 ps and 15.46 mW. The top, timed
flat with the patched tile in all eight places, met timing in both modes at 833 ps::

  pass setup/func/SS: wns 12.2 ps, tns 0.0 ps
  pass hold/func/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/func/FF: wns 167.7 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.2 ps, tns 0.0 ps
  pass setup/shift/SS: wns 244.6 ps, tns 0.0 ps
  pass hold/shift/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/shift/FF: wns 459.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.2 ps, tns 0.0 ps

Other checks in the same clone
------------------------------

``make scan-sim`` at both levels on the placed and the final netlists, ``make xcheck``, ``make
latency``, ``make bench-909``, ``make late-result-bad``, ``make handoff`` and ``make
handoff-check`` ran after ``make signoff``. Each check that has a bad input first saw it fail (a
scan copy with one link cut, an RTL copy with ``blk_valid`` left out of the block port's reset,
the latency assertions one cycle short, the late error path, and the hand-off's bad abstract and
spare list)::

  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, placed and final)
  SCAN PASS 9 segments, 84044 bits compared, 16864 shifts        (bce_top, every chain through the tiles, placed and final)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns
  latency: block 107 cycles, tile candidate 72 cycles, each the workload's largest
  BENCH PASS                                                     (workload at 909 ps, 384 blocks)
  late-result-bad: late copy rejected by the tile's assertion
  40 passed, 0 failed                                            (hand-off read-back)

The top's chains are 245 bits and 48 shifts longer than in release 1.4, from the packer's link
registers. The layout pictures in ``doc/images`` (the final tile, the tile with its spare clusters
marked, now drawn 400 pixels wide, the final top and the top's west end) were drawn from this run's
final DEFs with ``make final-image`` and ``make spare-image``.

A second clean clone of commit 6ce2051 with an empty build folder then built the top directly with
``make backend LEVEL=bce_top``, outside ``make signoff``. Its final DEF and netlist and every view
(abstract, Liberty of three corners, SPEF, SDC views of both modes and pin order) were compared
with this run's with ``cmp`` and are the same, so the top no longer depends on how it is built.

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run.

Not checked
-----------

The DRC deck ran on 36 of the tile's 126 windows and 245 of the top's 1,224, and the sign-off
command does not judge the markers in the rules that stock blocks break too (17,865 in the tile
and 259,061 at the top). ASAP7 has no LVS deck beyond the metal trace to the cells' pins. The
SRAMs have a typical-only timing view, so the top's timing and power rest on it as estimates. The
rehearsal's directed bench ran in ``make rehearsal-directed`` and ``make rehearsal-gates`` only.
No sign-off run of a top with the patched tile was made; the top was timed flat with it. The
design was not timed at 909 ps; the bench ran its workload at 909 ps.
