Area recovery and outlines of release 1.4
=========================================

Release 1.4 takes cell area out of both levels and sizes both outlines again from the final
layout, at the same height of 176.04 um and the same utilization windows. Each cause was first
tried on the tile at placement or through the final layout. The trials have records of their own:
Register polarity trial, Cell list trial and Hold cells at the tile's link and scan inputs. This
record gives what the trials left for the build, the growth after synthesis, the sizing of both
outlines from a complete trial build and the first builds on the new outlines.

Causes
------

==================================== ============================== =================================
Cause                                Tile, final cell area          Kept
==================================== ============================== =================================
register polarity rule dropped       no change (identical netlist)  rule stays on; every register is
                                                                    already kept at the RTL's sense
xp logic gates allowed               6,940.6 to 6,412.9 um2         yes, with the delay cells, x1p,
                                                                    INVxp and five xp33 gates out
tile clock sinks 40 within 35 um     6,412.9 to 6,383.9 um2         yes, at the tile only
delay cells freed for hold repair    tile 6,403.3 um2 unchanged;    yes, in the routing and ECO
alone in every stage                 top 1,661 fewer HB rebuffers   stages
scan enable tree without strong      6,940.6 to 6,935.1 um2         no: -5.5 um2 for 4 ps of setup
buffers                                                             at the final tile
RTL                                  no change                      no register without a reader
==================================== ============================== =================================

The polarity rule changed nothing, because the synthesis settings that keep every register already
hold each one at the polarity of the RTL. A variant without those settings stored 3,200 registers
inverted and failed the sign-off command's ``rtl`` check.

Growth after synthesis
----------------------

The tile of release 1.3 grew from 5,525.8 um2 synthesized to 6,940.6 um2 final. Read by group from
each stage's database with ``scripts/area_groups.py``:

================================ ========== ========= ========= ========= =========
Group (um2)                      Placement  Tree      Route     ECO       Final
================================ ========== ========= ========= ========= =========
flip-flops (scan swap)           2,877.5    2,877.5   2,877.5   2,877.5   2,877.5
hold cells                       0          330.0     414.7     457.6     457.6
single INVx1                     317.6      308.3     308.3     308.3     308.3
other buffers and inverters      238.7      391.5     349.4     348.2     348.2
total                            6,386.2    6,856.3   6,898.9   6,940.6   6,940.6
================================ ========== ========= ========= ========= =========

Placement adds the scan swap (573 um2 of SDFHx1 over DFFHQNx1), the spares (55.5 um2) and the
port buffers. The tree stage adds the clock tree (429 BUFx12f and 58 BUFx24, 138 um2) and the
first hold cells, and the routing and ECO stages add hold cells alone, partly by resizing port
buffers into delay cells (680 at the end). Repair after placement built the scan enable's tree
of 181 BUFx12f (47 um2). Keeping buffers above BUFx8 out of that repair saved 5.5 um2 of the final
tile and cost 4 ps of final setup slack, since the repair then used more inverters, so the setting
was not kept. The setup and hold margins (10 ps and 5 ps) stay: the hold margin covers the 4 to
6 ps by which flat timing reads hold inside a tile worse than the tile alone.

Registers without a reader would be the first RTL change. ``scripts/unread_registers.py`` walks
back from the output ports, the tiles and the SRAMs through every cell of a synthesized netlist
and finds none among the tile's 7,892 flip-flops or the top's 4,408 (a copy of the tile's
netlist with one register's output cut off is reported and fails). No width was cut.

Sizing
------

A complete build with the kept cell list and the tile's clock clusters, on release 1.3's outlines
(tile 74.25 um wide), measured the growth of each level from synthesis to the final layout:

============================== ============ ============ ============
Level                          Synthesized  Final        Growth
============================== ============ ============ ============
``bce_tile``                   5,003.4 um2  6,383.9 um2  1.276
``bce_top``, own cells         2,931.6 um2  4,098.5 um2  1.398
============================== ============ ============ ============

The tile's core is then 5,003.4 x 1.276 x 1.03 / 0.58 + 400 = 11,737.7 um2, 1,251 sites of
0.054 um over 173.88 um, and the tile 69.714 x 176.04 um (12,272 um2). The tile's outline is
frozen at that width (``DIE_WIDTH``), so that a small change of the logic keeps the row where it
is. The derivation is in the specification, section Sizes.

The first build on the new outlines missed the top's window. Its west region, sized with 1.398,
read 52.5% against 49 to 52%, because the top's own cells grew to 4,241.6 um2 beside the new tile.
Of that, 1,661 cells were delay cells (``HB1xp67``) that the setup repair of the routing and ECO
stages had inserted as buffers, because those stages freed the delay cells for the whole stage
rather than for their hold repair alone. The top's hold-cell share read 8.92%, over the 8% limit.
Both stages now free the delay cells around the hold repair only, as the tree stage already did,
and keep them out of setup repair. The top's cells then came to 4,268.2 um2 with 6.49% hold
cells, and the top was sized again from that build with a growth of 1.456:

========================== =========== =========== ===========
Top                        Growth      West region Utilization
========================== =========== =========== ===========
first sizing               1.398       70.686 um   52.5%
sized again                1.456       72.630 um   50.3%
========================== =========== =========== ===========

The tile kept its outline, at 57.0% in the same builds. The row is 78.192 + 8 x 75.168 =
679.536 um long (119,626 um2), with 5.454 um channels, and the monitor keep-out lies in
``u_tile_5`` at x = 456.192 to 476.192 um, its centre at 68.6% of the die length. The bump feed
points of the top's sign-off configuration were written again from the placed top
(``scripts/bump_sources.py``), since 105 of the old points fell off the M9 straps of the shorter
row.

On the narrower tile, the spare grid's column 1 (x = 26.41 um) falls on the tap column at x = 26.03 um. Its
clusters move 1.83 um aside to clear the taps, and the floorplan check's tolerance of 1.5 um
failed them. The tolerance is now half the widest cluster and a tap, 2.7 um, which still fails
the 5 um move of ``make floorplan-bad``. Every placed logic cell lies within 12 um of a cluster
(the spare-reach check below). The tile's pins keep their names, order, edges, layers and
heights, and the east pins moved west by 4.536 um with the edge.

Trial clock tree
----------------

Before the sign-off runs, the clock checks across both levels ran on the flow's final layouts,
with the parasitics that the flow writes beside the views (``make check-clock-tree`` with the
views' netlists and SPEF files in place of the sign-off runs'). The same run on release 1.3's
build calibrates it:

================================== ============== ============== ============== ===========
Figure at SS                       1.3, flow SPEF 1.4, clusters  1.4, top at    Limit
                                                  40 at the top  32 (kept)
================================== ============== ============== ============== ===========
insertion                          509.6 ps       499.9 ps       500.2 ps       595 ps
skew                               40.7 ps        47.0 ps        47.0 ps        100 ps
tile clock pins                    8.5 ps         10.4 ps        10.4 ps        30 ps
top registers to the tiles' mean   17.9 ps        22.7 ps        22.6 ps        20 ps
tile spread, u_tile_0              not read       32.1 ps        32.1 ps        40 ps
top registers to the tiles' mean,  not read       not read       18.1 ps        20 ps
FF
================================== ============== ============== ============== ===========

The flow's parasitics put the top registers 6.8 ps further from the tiles' mean than the sign-off
parasitics do on the same release 1.3 layout (17.9 against 11.1 ps), so a reading of 22.6 ps
there was expected to come to about 16 ps at sign-off. The larger sink clusters spread the top's
registers over 34.8 ps in the flow's report, against 25.5 ps with 32 sinks within 30 um, so the
top was given release 1.3's clusters back (commit 5eabb13), and the record runs below were made
on that top. The first release run, of commit 9e54716, then built the top with the tile's clusters
after all, because ``make signoff`` builds the top in a sub-make that inherits the settings that
the tile's make exports, while a direct build of the top did not. With sign-off parasitics that top
read 16.8 ps at SS against 18.0 ps, but the clock slew check failed at SS on the clock pin of
``u_output_buffer.g_half[0].u_sram.u_macro``, on a leaf of the larger clusters::

  FAIL clock_slew/func/SS: 75254 pins, worst 75.7 ps at u_output_buffer.g_half[0].u_sram.u_macro/clk, 1 over 75 ps, margin -0.7 ps

The run was stopped there. Each level's settings now give its clusters (commit b111c49), and the
top, built with the tile's setting in the environment, rebuilds the record run's final DEF byte for
byte. The release record gives the figures of the release run.

Sign-off on the new outlines
----------------------------

Both levels' whole sign-off runs with ``--record`` ended SIGNOFF PASS on the working build (runs
table, note h), with the top's sinks clustered 32 within 30 um: the tile with 27 checks passed, setup +28.3 ps, hold +7.4 ps, 14.05 mW, mean clock
arrival 190.0 ps and skew 31.9 ps against its 200 ps and 40 ps goals, and the top with 30 checks
passed, setup +17.3 ps, hold +10.0 ps and 146.84 mW. The checks across both levels, run on their
layouts and parasitics with ``make own-checks``, passed::

  pass setup/func/SS: wns 22.0 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.4 ps, tns 0.0 ps
  pass insertion/SS: 510.8 ps at the latest of 66997 registers, limit 595 ps, margin 84.2 ps
  pass tile_pins/SS: tile clock pins at 315.3, 306.1, 319.4, 309.1, 315.1, 305.8, 315.6, 306.4 ps, spread 13.6 ps, limit 30 ps, margin 16.4 ps
  pass top_registers/SS: 4357 top registers at 469.2 to 497.1 ps, tiles' mean 487.2 ps, 18.0 ps off, limit 20 ps, margin 2.0 ps
  pass top_registers/FF: 4357 top registers at 299.4 to 319.6 ps, tiles' mean 315.7 ps, 16.3 ps off, limit 20 ps, margin 3.7 ps
  pass tile: 49086 placed cells of 6,462.8 um2 over 11,346.3 um2 of core less the keep-out's 400 um2, 57.0%, window 55 to 58
  pass top: 4,190.4 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 72.630 x 173.880 um, 50.3%, window 49 to 52
  pass hold/chip: 56670 hold cells (5345 by master only), 4059.2 of 55393.1 um2, 7.33%, limit 8
  pass reach/bce_tile: 46426 cells, 47 spare clusters, worst 11.81 um at _65341_ (AOI22xp5_ASAP7_75t_L) at 18.95 117.04 um, 0 over, limit 12

The top registers' share is the thinnest margin. As the trial tree foretold, the sign-off
parasitics read 4.6 ps less than the flow's (22.6 ps). The top's registers spread over 27.9 ps
(21.2 ps in release 1.3) and their middle lies 4.0 ps before the tiles' mean. The tile's spare
reach of 11.81 um, above the grid's half diagonal of 11.1 um, comes from column 1's clusters,
which stand 1.83 um east of their points beside the tap column. The release record gives the same
checks from the release run.

Not checked
-----------

Only the tile was tried at placement for each cause, and the top took the kept settings. The
growth of the top's other buffers and inverters (111 um2 more than in release 1.3, from the setup
repair on the paths from the tiles to the packer) was read but not reduced. The scan enable's tree
was left as the repair builds it. The view parasitics of the flow and the sign-off extraction
differ by about 7 ps on the top registers' share, which was measured on both releases but not
traced to its cause.
