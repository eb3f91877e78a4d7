Release 1.1
===========

Run: a clean clone of commit 23cafe7 with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed (each tile counts at the top with its own run's power), and then the project's own checks
across both levels. The top's figures had been recorded in ``runs/signoff.csv`` by a run of the
sign-off command with ``--record`` on a build of commit 8ca5b6d whose final DEF is byte for byte
the one of this run (the tile's figures are those of release 1.0, whose tile this run rebuilt
unchanged), and both release runs compared them. The scan shift simulation, the four-state reset
check and the hand-off views then ran in the same clone.

What changed since release 1.0: the top's clock (run record Top registers against the tiles' mean
at SS and FF, attempt 6). The ECO delays the top's early clock leaves on the routed layout, the
delay line's first stage stands beside the ``clk`` port, and the line's trim tries one stage more
or fewer with each size on its last two stages. The tile, the RTL and the constraints did not
change.

========================================= =========================
Step                                      Finished (wall clock)
========================================= =========================
Start                                     12:17:38
Tile built to GDS and views               12:18:51
Top built to GDS and views                12:21:13
Tile sign-off run                         12:32:38
Top sign-off run                          12:52:59
Own checks                                13:46:55
========================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ================== ==================
Figure (sign-off command)      ``bce_tile``       ``bce_top``
============================== ================== ==================
Setup slack, worst (ps)        +27.7              +21.9
Hold slack, worst (ps)         +7.4               +10.0
Setup slack, shift, SS (ps)    +51.3              +324.8
Static IR drop, worst rail     0.30%              1.62% (VSS)
Die area (um2)                 13,071             126,546
Cell area (um2)                6,838.1            4,292.9
Synthesized cells              37,250             21,472
DRC markers                    0                  0
Mutants, all and control       28/30, 17/20       30/30, 15/20
Coverage, lines and branches   100%, 100%         100%, 100%
Power at the workload, TT      17.9 mW            178.1 mW
Clock mean arrival (ps)        171.1              475.8
Clock skew (ps)                36.0               19.4
============================== ================== ==================

The top's power counts each tile with its own run's 17.9 mW and each SRAM with its Liberty power
and the 1.5 mW of the limits, so it is an estimate. The top's clock skew, as the sign-off command
reads it over the top's own registers, fell from 35.7 ps in release 1.0 to 19.4 ps.

Own checks
----------

::

  pass setup/func/SS: wns 22.9 ps, tns 0.0 ps
  pass hold/func/SS: wns 26.4 ps, tns 0.0 ps
  pass setup/func/FF: wns 249.5 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.4 ps, tns 0.0 ps
  pass setup/shift/SS: wns 321.3 ps, tns 0.0 ps
  pass hold/shift/SS: wns 26.4 ps, tns 0.0 ps
  pass setup/shift/FF: wns 535.6 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.4 ps, tns 0.0 ps
  pass insertion/SS: 508.8 ps at the latest of 66997 registers, limit 595 ps, margin 86.2 ps
  pass skew/SS: 53.2 ps (455.5 to 508.8 ps), limit 100 ps, margin 46.8 ps
  pass tile_pins/SS: tile clock pins at 321.4, 312.6, 324.0, 314.6, 321.2, 312.2, 320.8, 311.9 ps, spread 12.1 ps, limit 30 ps, margin 17.9 ps
  pass top_registers/SS: 4357 top registers at 465.7 to 486.8 ps, tiles' mean 478.8 ps, 13.1 ps off, limit 20 ps, margin 6.9 ps
  pass top_registers/FF: 4357 top registers at 299.4 to 319.2 ps, tiles' mean 312.3 ps, 12.9 ps off, limit 20 ps, margin 7.1 ps
  pass tile: 47600 placed cells of 6,898.6 um2 over 12,135.0 um2 of core less the keep-out's 400 um2, 56.8%, window 55 to 58
  pass channels: widths 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.51, 5.67 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,316.6 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 73.980 x 173.880 um, 50.4%, window 49 to 52
  pass slvt/bce_tile: 2987 of 45523 placed cells, 6.56%, limit 25
  pass hold/bce_tile: 5337 hold cells, 382.8 of 6838.1 um2, 5.60%, limit 8
  pass slvt/bce_top: 5717 of 30200 placed cells, 18.93%, limit 25
  pass hold/bce_top: 4118 hold cells, 287.1 of 4292.9 um2, 6.69%, limit 8
  pass slvt/chip: 29613 of 394384 placed cells, 7.51%, limit 25
  pass hold/chip: 46814 hold cells, 3349.5 of 58997.5 um2, 5.68%, limit 8
  pass VDD: tile 0.300% (2.10 mV) and top 1.049% (7.34 mV) add to 1.349%, limit 3
  pass VSS: tile 0.292% (2.04 mV) and top 1.622% (11.40 mV) add to 1.914%, limit 3
  pass clock_slew/func/SS: 75620 pins, worst 62.0 ps at u_one_region.g_lane[0].u_lane.u_gate_scale.u_icg/CLK, 0 over 75 ps, margin 13.0 ps
  pass clock_slew/func/FF: 75620 pins, worst 53.3 ps at u_tile_2/clkbuf_leaf_5_clk/A, 0 over 75 ps, margin 21.7 ps
  pass clock_slew/func/TT: 75620 pins, worst 53.4 ps at u_tile_2/clkbuf_leaf_5_clk/A, 0 over 75 ps, margin 21.6 ps
  pass clock_slew/shift/SS: 75620 pins, worst 62.0 ps at u_one_region.g_lane[0].u_lane.u_gate_scale.u_icg/CLK, 0 over 75 ps, margin 13.0 ps
  pass clock_slew/shift/FF: 75620 pins, worst 53.3 ps at u_tile_2/clkbuf_leaf_5_clk/A, 0 over 75 ps, margin 21.7 ps
  pass clock_slew/shift/TT: 75620 pins, worst 53.4 ps at u_tile_2/clkbuf_leaf_5_clk/A, 0 over 75 ps, margin 21.6 ps
  (eight tile_spread lines at SS, each tile 36.0 to 36.1 ps against 40 ps, passed; at FF they are notes)

Every check passed, and ``make signoff`` ended ``make signoff passed`` after 89 minutes 17 seconds.

Scan shift simulation and reset check
-------------------------------------

``make scan-sim`` at both levels and ``make xcheck`` ran in the same clone, beside the own checks.
The scan simulation ran on the release build's placed netlists (the target's default) and again on
its final netlists (``SCAN_STAGE_DIR`` set to the final stage), with the same lines; the top's
final netlist holds the new leaf delay buffers on the clock. Each first ran its bad input (a copy
with one scan link cut, and an RTL copy with ``blk_valid`` left out of the block port's reset) and
saw it fail::

  SCAN PASS 9 segments, 83799 bits compared, 16816 shifts        (bce_top, every chain through the tiles)
  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran in the same clone (run record Hand-off views of
both levels, Release 1.1 build). The first read-back failed the top's three timing items on
output pins without a net; with the read-back corrected, all 37 items passed on the same views.

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run. Block latency and tile candidate output come from the bench's assertions,
which this run's bench check ran again on the same RTL.

Not checked
-----------

The deck ran on a sample of 260 of the top's 1,296 windows. ASAP7 has no LVS deck beyond the
metal trace to the cells' pins. The SRAMs have a typical-only timing view, so the top's timing and
power rest on it as estimates.
