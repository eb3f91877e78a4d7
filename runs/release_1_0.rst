Release 1.0
===========

Run: a clean clone of commit ab4a02a with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed (each tile counts at the top with its own run's power), and then the project's own checks
across both levels. The release bars were applied in those two sign-off runs, so no further
``--release`` run was needed. The figures of both levels had been recorded in ``runs/signoff.csv``
by runs on the same layouts before the clone was made, and both release runs compared them. The
hand-off views were then collected and read back in the same clone (run record Hand-off views of
both levels).

========================================= =========================
Step                                      Finished (wall clock)
========================================= =========================
Start                                     09:34:31
Tile built to GDS and views               09:35:14
Top built to GDS                          09:36:38
Tile sign-off run                         09:46:58
Top sign-off run                          10:05:20
Own checks                                10:56:25
========================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ================== ==================
Figure (sign-off command)      ``bce_tile``       ``bce_top``
============================== ================== ==================
Setup slack, worst (ps)        +27.7              +26.0
Hold slack, worst (ps)         +7.4               +9.8
Setup slack, shift, SS (ps)    +51.3              +292.9
Static IR drop, worst rail     0.30%              1.62% (VSS)
Die area (um2)                 13,071             126,546
Cell area (um2)                6,838.1            4,252.6
Synthesized cells              37,250             21,472
DRC markers                    0                  0
Mutants, all and control       28/30, 17/20       30/30, 15/20
Coverage, lines and branches   100%, 100%         100%, 100%
Power at the workload, TT      17.9 mW            178.0 mW
Clock mean arrival (ps)        171.1              507.6
Clock skew (ps)                36.0               35.7
============================== ================== ==================

The top's power counts each tile with its own run's 17.9 mW and each SRAM with its Liberty power
and the 1.5 mW of the limits, so it is an estimate.

Own checks
----------

::

  pass setup/func/SS: wns 27.7 ps, tns 0.0 ps
  pass hold/func/SS: wns 26.4 ps, tns 0.0 ps
  pass setup/func/FF: wns 223.4 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.4 ps, tns 0.0 ps
  pass setup/shift/SS: wns 300.2 ps, tns 0.0 ps
  pass hold/shift/SS: wns 26.4 ps, tns 0.0 ps
  pass setup/shift/FF: wns 526.6 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.4 ps, tns 0.0 ps
  pass insertion/SS: 532.1 ps at the latest of 66997 registers, limit 595 ps, margin 62.9 ps
  pass skew/SS: 53.2 ps (478.9 to 532.1 ps), limit 100 ps, margin 46.8 ps
  pass tile_pins/SS: tile clock pins at 344.7, 335.9, 347.4, 337.9, 344.6, 335.6, 344.1, 335.3 ps, spread 12.1 ps, limit 30 ps, margin 17.9 ps
  FAIL top_registers/SS: 4357 top registers at 481.8 to 517.5 ps, tiles' mean 502.2 ps, 20.3 ps off, limit 20 ps, margin -0.3 ps
  pass top_registers/FF: 4357 top registers at 307.4 to 328.9 ps, tiles' mean 322.3 ps, 15.0 ps off, limit 20 ps, margin 5.0 ps
  pass tile: 47600 placed cells of 6,898.6 um2 over 12,135.0 um2 of core less the keep-out's 400 um2, 56.8%, window 55 to 58
  pass channels: widths 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.51, 5.67 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,276.3 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 73.980 x 173.880 um, 50.1%, window 49 to 52
  pass slvt/bce_tile: 2987 of 45523 placed cells, 6.56%, limit 25
  pass hold/bce_tile: 5337 hold cells, 382.8 of 6838.1 um2, 5.60%, limit 8
  pass slvt/bce_top: 5873 of 29756 placed cells, 19.74%, limit 25
  pass hold/bce_top: 4093 hold cells, 286.4 of 4252.6 um2, 6.73%, limit 8
  pass slvt/chip: 29769 of 393940 placed cells, 7.56%, limit 25
  pass hold/chip: 46789 hold cells, 3348.8 of 58957.2 um2, 5.68%, limit 8
  pass VDD: tile 0.300% (2.10 mV) and top 1.049% (7.34 mV) add to 1.349%, limit 3
  pass VSS: tile 0.292% (2.04 mV) and top 1.622% (11.40 mV) add to 1.914%, limit 3
  FAIL clock_slew/func/SS: 75566 pins, worst 81.7 ps at clk_hop_0/A, 2 over 75 ps, margin -6.7 ps
  pass clock_slew/func/FF: 75566 pins, worst 54.4 ps at clk_hop_0/A, 0 over 75 ps, margin 20.6 ps
  pass clock_slew/func/TT: 75566 pins, worst 63.0 ps at clk_hop_0/A, 0 over 75 ps, margin 12.0 ps
  FAIL clock_slew/shift/SS: 75566 pins, worst 81.7 ps at clk_hop_0/A, 2 over 75 ps, margin -6.7 ps
  pass clock_slew/shift/FF: 75566 pins, worst 54.4 ps at clk_hop_0/A, 0 over 75 ps, margin 20.6 ps
  pass clock_slew/shift/TT: 75566 pins, worst 63.0 ps at clk_hop_0/A, 0 over 75 ps, margin 12.0 ps
  (eight tile_spread lines, each tile 36.0 to 36.1 ps against 40 ps, passed)

Two checks failed, and ``make signoff`` ended ``make signoff failed: own-checks`` after 81 minutes
53 seconds. The top registers' share at SS is 0.3 ps over its 20 ps, and the clock slew at the input
of the first stage of the top's delay line is 81.7 ps at SS against 75 ps, on 2 of 75,566 pins. Both
stand open in the pending list, with their causes and the attempts in the run record Top registers
against the tiles' mean at SS and FF. The release therefore goes out with both levels at SIGNOFF
PASS and the block not signed off against its whole specification.

Scan shift simulation and reset check
-------------------------------------

``make scan-sim`` at both levels and ``make xcheck`` ran afterwards in the same clone. The scan
simulation ran on the release build's placed netlists (the target's default) and again on its
final netlists (``SCAN_STAGE_DIR`` set to the final stage), with the same lines. Each first ran its
bad input (a copy with one scan link cut, and
an RTL copy with ``blk_valid`` left out of the block port's reset) and saw it fail::

  SCAN PASS 9 segments, 83799 bits compared, 16816 shifts        (bce_top, every chain through the tiles)
  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns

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
