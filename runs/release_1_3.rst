Release 1.3
===========

Run: a clean clone of commit 048a112 with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed, then the project's own checks across both levels, and then the metal-only ECO rehearsal on
the final tile: the ECO stage's tests on bad inputs, the rehearsal's patches, directed case, ECO,
netlist simulation and sign-off run with the release bars, and the top's flat timing with the
patched tile. Both levels' figures had been recorded in ``runs/signoff.csv`` by runs with
``--record`` on a clean clone of commit a29cc43 (runs table, note f), and the rehearsal's in the
same clone brought to commit 3fa247c (run record ECO rehearsal). This run rebuilt that clone's final
DEFs byte for byte, and every figure of its two level runs equals that record's.
The scan shift simulation, the four-state reset check, the hand-off views and the layout pictures
ran in the same clone beside the own checks.

What changed since release 1.2: spare clusters at both levels, inserted after the timing-driven
global placement (specification, section Spare cells; run record Spare cell trial), with the
floorplan check, the clock checks, the spare-reach check and the hand-off read-back taught about
them; the metal-only ECO stage (``make metal-eco``) and its rehearsal (run record ECO rehearsal).
The RTL, the constraints and the outlines are release 1.2's.

========================================= =========================
Step                                      Finished (wall clock)
========================================= =========================
Start                                     03:38:35
Tile built to GDS and views               03:39:37
Top built to GDS and views                03:41:35
Tile sign-off run                         03:51:26
Top sign-off run                          04:10:32
Own checks                                05:00:45
ECO rehearsal and flat timing             05:49:22
========================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS bce_tile-rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

============================== ================== ================== ==================
Figure (sign-off command)      ``bce_tile``       ``bce_top``        rehearsal tile
============================== ================== ================== ==================
Setup slack, worst (ps)        +37.0              +32.5              +37.0
Hold slack, worst (ps)         +8.1               +9.8               +8.1
Setup slack, shift, SS (ps)    +81.3              +303.7             +80.6
Static IR drop, worst rail     0.32% (VSS)        1.62% (VSS)        0.32% (VSS)
Die area (um2)                 13,071             126,546            13,071
Cell area (um2)                6,940.6            4,297.1            6,940.6
Synthesized cells              37,043             21,472             37,327
DRC markers, judged            0                  0                  0
Mutants, all and control       28/30, 18/20       29/30, 16/20       28/30, 18/20
Coverage, lines and branches   100%, 100%         100%, 100%         100%, 100%
Faults planted and caught      none listed        4 of 4             none listed
Power at the workload, TT      15.73 mW           160.63 mW          15.74 mW
Clock mean arrival (ps)        188.9              496.7              189.0
Clock skew (ps)                26.9               21.2               26.9
Frozen (rehearsal)             not applicable     not applicable     9 of 9 items
============================== ================== ================== ==================

Against release 1.2, the tile's setup slack fell from +41.8 to +37.0 ps and its power from 15.92 to
15.73 mW; the top's setup slack rose from +16.6 to +32.5 ps and its power fell from 162.09 to
160.63 mW. The top's power counts each tile with its own run's 15.73 mW and each SRAM with its
Liberty power and the 1.5 mW of the limits, so it is an estimate. Both power goals (16.1 and
165.0 mW) hold.

Own checks
----------

::

  pass setup/func/SS: wns 32.7 ps, tns 0.0 ps
  pass hold/func/SS: wns 20.6 ps, tns 0.0 ps
  pass setup/func/FF: wns 249.9 ps, tns 0.0 ps
  pass hold/func/FF: wns 8.1 ps, tns 0.0 ps
  pass setup/shift/SS: wns 301.1 ps, tns 0.0 ps
  pass hold/shift/SS: wns 20.6 ps, tns 0.0 ps
  pass setup/shift/FF: wns 524.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 8.1 ps, tns 0.0 ps
  pass insertion/SS: 521.4 ps at the latest of 66997 registers, limit 595 ps, margin 73.6 ps
  pass skew/SS: 43.9 ps (477.5 to 521.4 ps), limit 100 ps, margin 56.1 ps
  pass tile_pins/SS: tile clock pins at 321.6, 312.8, 324.2, 314.8, 321.4, 312.5, 321.0, 312.2 ps, spread 12.0 ps, limit 30 ps, margin 18.0 ps
  pass top_registers/SS: 4357 top registers at 487.5 to 508.7 ps, tiles' mean 497.6 ps, 11.1 ps off, limit 20 ps, margin 8.9 ps
  pass top_registers/FF: 4357 top registers at 309.1 to 328.8 ps, tiles' mean 322.7 ps, 13.7 ps off, limit 20 ps, margin 6.3 ps
  pass tile: 48576 placed cells of 7,001.2 um2 over 12,135.0 um2 of core less the keep-out's 400 um2, 57.7%, window 55 to 58
  pass channels: widths 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.67, 5.51, 5.67 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,321.3 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 73.980 x 173.880 um, 50.4%, window 49 to 52
  pass slvt/bce_tile: 2454 of 46499 placed cells, 5.28%, limit 25
  pass hold/bce_tile: 5802 hold cells, 412.2 of 6940.6 um2, 5.94%, limit 8
  pass slvt/bce_top: 5856 of 30282 placed cells, 19.34%, limit 25
  pass hold/bce_top: 4080 hold cells, 284.1 of 4297.1 um2, 6.61%, limit 8
  pass slvt/chip: 25488 of 402274 placed cells, 6.34%, limit 25
  pass hold/chip: 50496 hold cells, 3581.9 of 59821.9 um2, 5.99%, limit 8
  pass VDD: tile 0.292% (2.04 mV) and top 1.047% (7.33 mV) add to 1.340%, limit 3
  pass VSS: tile 0.320% (2.24 mV) and top 1.621% (11.30 mV) add to 1.940%, limit 3
  pass clock_slew/func/SS: 77248 pins, worst 63.3 ps at u_pixel_port.g_entry[0].u_gate.u_icg/CLK, 0 over 75 ps, margin 11.7 ps
  pass clock_slew/func/FF: 77248 pins, worst 53.3 ps at clkbuf_1_0__f_clk/A, 0 over 75 ps, margin 21.7 ps
  pass clock_slew/func/TT: 77248 pins, worst 54.0 ps at clkbuf_1_0__f_clk/A, 0 over 75 ps, margin 21.0 ps
  pass clock_slew/shift/SS: 77248 pins, worst 63.3 ps at u_pixel_port.g_entry[0].u_gate.u_icg/CLK, 0 over 75 ps, margin 11.7 ps
  pass clock_slew/shift/FF: 77248 pins, worst 53.3 ps at clkbuf_1_0__f_clk/A, 0 over 75 ps, margin 21.7 ps
  pass clock_slew/shift/TT: 77248 pins, worst 54.0 ps at clkbuf_1_0__f_clk/A, 0 over 75 ps, margin 21.0 ps
  pass reach/bce_tile: 45880 cells, 47 spare clusters, worst 11.55 um at _40434_ (AO32x1_ASAP7_75t_L) at 19.06 117.04 um, 0 over, limit 12
  pass reach/bce_top: 29763 cells, 36 spare clusters, worst 11.74 um at u_tile_0_6229 (TIELOx1_ASAP7_75t_L) at 74.01 59.00 um, 0 over, limit 12
  (eight tile_spread lines at SS, each tile 26.9 ps against 40 ps, passed; at FF they are notes)

The clock checks left out the 482 clock pins of the listed spare flip-flops and clock gates (55 in
each tile, 42 at the top), none of them on a clock, and counted the same 66,997 registers as in
release 1.2. The spare-reach check found every placed logic cell of each level within 12 um of a
spare cluster's centre; the top's 45 cells in the channels and the east strip, beyond the grid, are
counted in a note.

Every check passed, and ``make signoff`` ended ``make signoff passed`` after 2 hours 11 minutes.

ECO rehearsal
-------------

After the own checks the run refused the bad patch for both reasons and saw the supply and layout
comparisons fail on a DEF copy with a moved strap and a moved filler, then ran the rehearsal from
the committed files on this run's final tile (run record ECO rehearsal). The ECO stage took 19 s::

  routing: 16 nets laid in, 0 violations left by the route
  design rules: 0 new violations, 1 in the start and the ECO alike
  wiring: 0 opens, dead ends or rings
  PASS cells, fill, pins, blockages and supplies: the same, 91977 placed components
  PASS unchanged nets: 49568 of 49568 identical to the start
  PASS nets rerouted: 16
  PASS VDD: 19171 wiring statements equal
  PASS VSS: 19221 wiring statements equal

The directed case passed on the changed RTL and on the ECO's netlist and failed on the released
RTL and netlist from the first odd block. The rehearsal's sign-off run, with the release bars,
passed ``frozen`` with no cell added, removed, resized or moved, 16 nets rerouted and no change on
M5, M6, V4, V5 or V6, and its record check compared it with the rehearsal's row. The top, timed
flat with the patched tile in all eight places, met timing in both modes::

  pass setup/func/SS: wns 32.7 ps, tns 0.0 ps
  pass hold/func/SS: wns 20.6 ps, tns 0.0 ps
  pass setup/func/FF: wns 249.9 ps, tns 0.0 ps
  pass hold/func/FF: wns 8.1 ps, tns 0.0 ps
  pass setup/shift/SS: wns 301.0 ps, tns 0.0 ps
  pass hold/shift/SS: wns 20.6 ps, tns 0.0 ps
  pass setup/shift/FF: wns 524.5 ps, tns 0.0 ps
  pass hold/shift/FF: wns 8.1 ps, tns 0.0 ps

Scan shift simulation, reset check and hand-off views
-----------------------------------------------------

``make scan-sim`` at both levels, on the placed netlists and again on the final netlists
(``SCAN_STAGE_DIR`` set to the final stage), ``make xcheck``, ``make handoff`` and ``make
handoff-check`` ran in the same clone beside the own checks. Each simulation first ran its bad
input (a copy with one scan link cut, and an RTL copy with ``blk_valid`` left out of the block
port's reset) and saw it fail. The spare flip-flops are on no chain, and every chain shifts as in
release 1.2. The read-back gained the spare list of each level and its refusal of a bad copy::

  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, placed and final)
  SCAN PASS 9 segments, 83799 bits compared, 16816 shifts        (bce_top, every chain through the tiles, placed and final)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns
  PASS bce_tile/spares
  PASS bce_top/spares
  40 passed, 0 failed                                            (hand-off read-back, 19 views a level)

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run. Block latency and tile candidate output come from the bench's assertions,
which this run's bench check ran again on the same RTL. The layout pictures in ``doc/images`` (the
final tile, the tile with its spare clusters marked, the final top and the top's west end) were
drawn from this run's final DEFs with ``make final-image`` and ``make spare-image``.

Not checked
-----------

The DRC deck ran on 36 of the tile's 144 windows and 260 of the top's 1,296, and the sign-off
command does not judge the markers that lie in the rules that stock blocks break too (12 rules in
the tile, 15 at the top), as in releases 1.1 and 1.2. ASAP7 has
no LVS deck beyond the metal trace to the cells' pins. The SRAMs have a typical-only timing view, so
the top's timing and power rest on it as estimates. The rehearsal's directed bench counts in its
configuration's coverage and mutant checks but not at a release, so with the release bars it ran in
``make rehearsal-directed`` and ``make rehearsal-gates`` only. No sign-off run of a top with the
patched tile was made; the top was timed flat with it. The top's 45 cells in the channels and the
east strip lie beyond any spare cluster, because no cluster may stand in a channel.
