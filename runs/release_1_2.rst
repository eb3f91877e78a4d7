Release 1.2
===========

Run: a clean clone of commit d8831b0 with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed (each tile counts at the top with its own run's power), and then the project's own checks
across both levels. Both levels' figures had been recorded in ``runs/signoff.csv`` by runs of the
sign-off command with ``--record`` on a clean build of commit 3dd83e8, whose tile this run rebuilt
byte for byte; the top has the leaf balance of commit 1b126bb and the SRAM leaves of commit
d8831b0 since, and its record check compared it within the command's 2% (setup +16.6 ps against
+18.1 ps recorded). The scan shift simulation,
the four-state reset check, the hand-off views and the layout pictures then ran in the same clone.

What changed since release 1.1: the tile's link and chain data registers and the quantizer's
once-a-partition registers are clock-gated on their valids and load conditions (run record Power
recovery, specification section Clock gating), the tile's outline is frozen at release 1.1's width,
the top's ECO balances its clock leaves from 5 ps ahead of the median, and each SRAM's clock hangs
on a leaf of its own (run record Top registers against the tiles' mean at SS and FF, attempts 7
and 8). Both goals of the power job are met: 15.92 mW a
tile against 16.1 and 162.09 mW for the top against 165.0.

========================================= =========================
Step                                      Finished (wall clock)
========================================= =========================
Start                                     20:28:45
Tile built to GDS and views               20:29:43
Top built to GDS and views                20:32:11
Tile sign-off run                         20:41:35
Top sign-off run                          20:58:49
Own checks                                21:44:41
========================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, antenna, rebuilt

============================== ================== ==================
Figure (sign-off command)      ``bce_tile``       ``bce_top``
============================== ================== ==================
Setup slack, worst (ps)        +41.8              +16.6
Hold slack, worst (ps)         +6.8               +9.8
Setup slack, shift, SS (ps)    +86.8              +317.7
Static IR drop, worst rail     0.36% (VSS)        1.62% (VSS)
Die area (um2)                 13,071             126,546
Cell area (um2)                6,881.1            4,237.5
Synthesized cells              37,043             21,472
DRC markers, judged            0                  0
Mutants, all and control       28/30, 18/20       29/30, 16/20
Coverage, lines and branches   100%, 100%         100%, 100%
Faults planted and caught      none listed        4 of 4
Power at the workload, TT      15.92 mW           162.09 mW
Clock mean arrival (ps)        195.7              495.4
Clock skew (ps)                17.4               22.5
============================== ================== ==================

The top's power counts each tile with its own run's 15.92 mW and each SRAM with its Liberty power
and the 1.5 mW of the limits, so it is an estimate. The top's clock skew and mean arrival are the
sign-off command's over the top's own registers. The clock-gating checks of the tile's new gates are
part of the slack check: in the ``func`` mode the worst gate enable has +54.3 ps of setup at SS (the
tile's best-partition gate) and +11.4 ps of hold at FF (a chain gate, enabled from ``cand_in_valid``
against the -60 ps input budget, repaired in the ECO stage).

Own checks
----------

::

  pass setup/func/SS: wns 21.1 ps, tns 0.0 ps
  pass hold/func/SS: wns 23.0 ps, tns 0.0 ps
  pass setup/func/FF: wns 247.0 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.7 ps, tns 0.0 ps
  pass setup/shift/SS: wns 307.7 ps, tns 0.0 ps
  pass hold/shift/SS: wns 23.0 ps, tns 0.0 ps
  pass setup/shift/FF: wns 529.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.7 ps, tns 0.0 ps
  pass insertion/SS: 522.4 ps at the latest of 66997 registers, limit 595 ps, margin 72.6 ps
  pass skew/SS: 35.5 ps (486.9 to 522.4 ps), limit 100 ps, margin 64.5 ps
  pass tile_pins/SS: tile clock pins at 318.6, 310.8, 321.3, 312.8, 318.5, 310.5, 318.0, 310.2 ps, spread 11.1 ps, limit 30 ps, margin 18.9 ps
  pass top_registers/SS: 4357 top registers at 486.9 to 509.4 ps, tiles' mean 504.0 ps, 17.1 ps off, limit 20 ps, margin 2.9 ps
  pass top_registers/FF: 4357 top registers at 308.3 to 325.2 ps, tiles' mean 326.3 ps, 18.0 ps off, limit 20 ps, margin 2.0 ps
  pass tile: 47896 placed cells of 6,941.6 um2 over 12,135.0 um2 of core less the keep-out's 400 um2, 57.2%, window 55 to 58
  pass channels: widths 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.51, 5.67 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,261.6 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 73.980 x 173.880 um, 50.0%, window 49 to 52
  pass slvt/bce_tile: 3599 of 45819 placed cells, 7.85%, limit 25
  pass hold/bce_tile: 5677 hold cells, 403.5 of 6881.1 um2, 5.86%, limit 8
  pass slvt/bce_top: 5873 of 29531 placed cells, 19.89%, limit 25
  pass hold/bce_top: 3846 hold cells, 268.4 of 4237.5 um2, 6.33%, limit 8
  pass slvt/chip: 34665 of 396083 placed cells, 8.75%, limit 25
  pass hold/chip: 49262 hold cells, 3496.1 of 59286.0 um2, 5.90%, limit 8
  pass VDD: tile 0.335% (2.35 mV) and top 1.048% (7.33 mV) add to 1.383%, limit 3
  pass VSS: tile 0.359% (2.51 mV) and top 1.618% (11.30 mV) add to 1.977%, limit 3
  pass clock_slew/func/SS: 77422 pins, worst 61.3 ps at clkbuf_leaf_0__10433_/A, 0 over 75 ps, margin 13.7 ps
  pass clock_slew/func/FF: 77422 pins, worst 46.1 ps at clkbuf_leaf_8__10399_/A, 0 over 75 ps, margin 28.9 ps
  pass clock_slew/func/TT: 77422 pins, worst 47.3 ps at clkbuf_leaf_8__10399_/A, 0 over 75 ps, margin 27.7 ps
  pass clock_slew/shift/SS: 77422 pins, worst 61.3 ps at clkbuf_leaf_0__10433_/A, 0 over 75 ps, margin 13.7 ps
  pass clock_slew/shift/FF: 77422 pins, worst 46.1 ps at clkbuf_leaf_8__10399_/A, 0 over 75 ps, margin 28.9 ps
  pass clock_slew/shift/TT: 77422 pins, worst 47.3 ps at clkbuf_leaf_8__10399_/A, 0 over 75 ps, margin 27.7 ps
  (eight tile_spread lines at SS, each tile 17.3 to 17.4 ps against 40 ps, passed; at FF they are notes)

Every check passed, and ``make signoff`` ended ``make signoff passed`` after 75 minutes 56 seconds.

First release run
-----------------

The first release run, of commit 1b126bb from a clean clone at 19:24, ended with both levels
SIGNOFF PASS with the release bars (tile 15.92 mW, top 162.10 mW), the same scan, reset and
hand-off results, and every own check passing but one::

  FAIL clock_slew/func/SS: 77428 pins, worst 79.0 ps at u_feeder.write_count[2]$_SDFFE_PP0P_/CLK, 13 over 75 ps, margin -4.0 ps

Two input SRAMs had been hung on one leaf of the top's tree. Commit d8831b0 gives each SRAM a leaf
of its own (run record Top registers against the tiles' mean at SS and FF, attempt 8), and its
top was built and checked across both levels on sign-off parasitics before this run started; this
run rebuilt that top byte for byte. The first run's clock check was stopped by hand, without a
report, while that check ran beside it, and the first run is not the release.

Scan shift simulation, reset check and hand-off views
-----------------------------------------------------

``make scan-sim`` at both levels, on the placed netlists (the target's default) and again on the
final netlists (``SCAN_STAGE_DIR`` set to the final stage), ``make xcheck``, ``make handoff`` and
``make handoff-check`` ran in the same clone beside the own checks. Each simulation first ran its
bad input (a copy with one scan link cut, and an RTL copy with ``blk_valid`` left out of the block
port's reset) and saw it fail. The new clock gates take the scan enable on their test enable, and
every chain shifts through them::

  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, placed and final)
  SCAN PASS 9 segments, 83799 bits compared, 16816 shifts        (bce_top, every chain through the tiles, placed and final)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns
  37 passed, 0 failed                                            (hand-off read-back, 18 views a level)

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run. Block latency and tile candidate output come from the bench's assertions,
which this run's bench check ran again on the same RTL. The layout pictures in ``doc/images``
(the final tile, the final top and the top's west end) were drawn from this run's final DEFs with
``make final-image``.

Not checked
-----------

The DRC deck ran on 36 of the tile's 144 windows and 260 of the top's 1,296, and the sign-off
command does not judge the markers that lie in the rules that stock blocks break too (11 rules in
the tile, 14 at the top), as in release 1.1. ASAP7 has no LVS deck beyond the
metal trace to the cells' pins. The SRAMs have a typical-only timing view, so the top's timing and
power rest on it as estimates. The trial clock tree's mean insertion (195.9 ps against 190 ps on
placement parasitics) was read only at the placement stage (run record Trial clock tree).
