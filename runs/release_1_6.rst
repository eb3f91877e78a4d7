Release 1.6
===========

Run: a clean clone of commit e1c2cb5 with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed, then the project's own checks across both levels, the scan shift simulation through every
chain of both final netlists, the four-state reset check, and the metal-only ECO rehearsal on the
final tile with the top's flat timing with the patched tile. The placed-netlist scan shift
simulations, the latency, 909 ps, late-result and link register checks, the hand-off views, the
layout pictures and a direct build of the top in a second clean clone ran after ``make signoff``.

What changed since release 1.5 (run record Configuration race after a compute reset, and the ring
link into tile 0): the ring's ``configured`` flag, which now holds ``pix_ready`` after a compute
reset while a host update is between the port and its return; the register that drives tile 0's
``ring_in_update``; the testbench run ``update_reset_race`` in both design descriptions; the link
register check in CI; and the two scripts in ``make signoff``. The tile's RTL, every constraint,
floorplan, flow setting and target are release 1.5's.

============================================= =========================
Step                                          Finished (wall clock)
============================================= =========================
Start                                         05:08:29
Tile built to GDS and views                   05:09:41
Top built to GDS and views                    05:12:27
Tile sign-off run                             05:24:34
Top sign-off run                              06:04:35
Own checks                                    06:54:25
Scan shift simulation and reset check         06:54:56
ECO rehearsal and flat timing                 07:42:59
Extra steps in the same clone                 07:45:49
Direct build of the top in a second clone     07:48:35
============================================= =========================

A sign-off run of the top with ``--record`` on the working build ran beside the tile's and the
top's runs and slowed them.

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  SIGNOFF PASS bce_tile-rehearsal: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

The sign-off command's ``lock`` check was not applicable in the clean clone, because the
specification's lock folder does not stand beside it. In the working tree, where it does, the
``lock`` check passed at both levels (3 of 3 items) on the same files. Both levels' record checks
compared the run with ``runs/signoff.csv`` of commit e1c2cb5, which held release 1.5's figures,
and passed (18 of 18 items each). A whole run with ``--record`` on the working build of the same
design, which gave this run's figures, then renewed the top's rows (commit 6c82983). The top's run
caught 4 of 4 planted faults. The tile's ``rtl`` check left 863 of 24,361 compare points and the
top's 410 of 20,055 to random cycles, which found no difference (410 in the run with
``--record`` and 295 in an earlier run on the same layout). The mutant checks caught 28 of 30 and
18 of 20 in the tile and 30 of 30 and 16 of 20 at the top, and coverage was 100% of lines and
branches at both levels.

The final DEFs of both levels are byte for byte those of the working build described in the run
record Configuration race after a compute reset, and the tile's is release 1.5's (a clean worktree
of commit 6ce2051 rebuilt it byte for byte, and its top to release 1.5's 33,832 cells and
4,360.5 um2).

Release 1.5 against release 1.6
-------------------------------

Sign-off figures of the top, from the release runs of both releases. The tile's are equal in both
(setup +20.0 ps, hold +7.8 ps, 15.45 mW, 6,431.6 um2):

============================== ================ ================
Figure (sign-off command)      top, 1.5         top, 1.6
============================== ================ ================
Cell area (um2)                4,360.5          4,372.7
Synthesized cells              23,312           23,354
Power at the workload, TT      160.51 mW        160.55 mW
Setup slack, func SS (ps)      +11.8            +19.2
Hold slack, func FF (ps)       +9.7             +10.2
Setup slack, shift SS (ps)     +243.1           +240.4
Static IR drop, worst rail     1.72% (VSS)      1.72% (VSS)
============================== ================ ================

The top's worst setup path is now in the one-region search, from a lane's factor register to its
product register (``u_one_region.g_lane[1].u_lane.product[104]``), where release 1.5's was the
scan port into tile 0.

Final cell area of the top by group (``scripts/area_groups.py`` on the final DEFs), cells and um2:

============================ ================= =================
Group                        top, 1.5          top, 1.6
============================ ================= =================
flip-flops                   4,597 / 1,676.6   4,598 / 1,677.3
logic gates                  11,697 / 1,093.2  11,848 / 1,096.9
full adders                  2,113 / 431.3     2,060 / 420.5
hold cells                   4,408 / 306.8     4,255 / 296.7
single INVx1                 4,239 / 185.4     4,262 / 186.4
other buffers and inverters  6,060 / 602.1     6,470 / 629.9
spares                       474 / 42.5        474 / 42.5
clock gates                  54 / 14.2         54 / 14.2
ties                         190 / 8.3         190 / 8.3
total                        33,832 / 4,360.5  34,211 / 4,372.7
============================ ================= =================

The top gains one flip-flop, the register that drives tile 0's ``ring_in_update``. The rest of the
difference is synthesis and repair of the new netlist.

Clock figures and shares of the top, from the own checks of both release runs:

============================== ================ ================ ==========
Figure                         1.5              1.6              Limit
============================== ================ ================ ==========
Insertion, SS                  525.1 ps         516.0 ps         595 ps
Skew, SS                       66.0 ps          53.2 ps          100 ps
Tile clock pins, SS            22.6 ps          12.1 ps          30 ps
Top registers to tiles' mean   17.2 ps SS,      9.9 ps SS,       20 ps
                               18.9 ps FF       18.1 ps FF
Clock slew                     74.9 ps SS,      64.3 ps SS,      75 ps
                               68.2 ps FF,      58.7 ps FF,
                               69.8 ps TT       59.9 ps TT
SLVT, top / block              23.83 / 15.36%   20.97 / 15.13%   25%
Hold cells, top / block        7.04 / 7.27%     6.79 / 7.25%     8%
Utilization, top west region   51.9%            52.0% (51.97%)   52%
============================== ================ ================ ==========

The top's new clock tree lays the tile clock pins within 12.1 ps, and the slew at tile 2's root
buffer input, still the worst pin, falls to 64.3 ps, although the tile and its clock net from the
pin are release 1.5's. The top registers' share at FF keeps 1.9 ps of room, and the west region
0.03 points, the two thinnest margins of the release.

Own checks
----------

::

  pass setup/func/SS: wns 16.6 ps, tns 0.0 ps
  pass hold/func/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/func/FF: wns 174.3 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.8 ps, tns 0.0 ps
  pass setup/shift/SS: wns 238.2 ps, tns 0.0 ps
  pass hold/shift/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/shift/FF: wns 456.6 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.8 ps, tns 0.0 ps
  pass insertion/SS: 516.0 ps at the latest of 67184 registers, limit 595 ps, margin 79.0 ps
  pass skew/SS: 53.2 ps (462.9 to 516.0 ps), limit 100 ps, margin 46.8 ps
  pass tile_pins/SS: tile clock pins at 319.3, 310.3, 322.0, 310.9, 320.1, 311.0, 318.3, 309.9 ps, spread 12.1 ps, limit 30 ps, margin 17.9 ps
  pass top_registers/SS: 4544 top registers at 479.5 to 496.7 ps, tiles' mean 489.4 ps, 9.9 ps off, limit 20 ps, margin 10.1 ps
  pass top_registers/FF: 4544 top registers at 300.6 to 319.1 ps, tiles' mean 318.7 ps, 18.1 ps off, limit 20 ps, margin 1.9 ps
  pass tile: 49727 placed cells of 6,491.1 um2 over 11,346.3 um2 of core less the keep-out's 400 um2, 57.2%, window 55 to 58
  pass channels: widths 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.56, 5.45 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,395.7 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 72.630 x 173.880 um, 52.0%, window 49 to 52
  pass slvt/chip: 62902 of 415699 placed cells, 15.13%, limit 25
  pass hold/chip: 56503 hold cells (4823 by master only), 4046.0 of 55825.7 um2, 7.25%, limit 8
  pass VDD: tile 0.356% (2.49 mV) and top 1.114% (7.79 mV) add to 1.469%, limit 3
  pass VSS: tile 0.381% (2.67 mV) and top 1.722% (12.10 mV) add to 2.103%, limit 3
  pass clock_slew/func/SS: 75762 pins, worst 64.3 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 10.7 ps
  pass clock_slew/func/FF: 75762 pins, worst 58.7 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 16.3 ps
  pass clock_slew/func/TT: 75762 pins, worst 59.9 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 15.1 ps
  pass reach/bce_tile: 47067 cells, 47 spare clusters, worst 11.83 um at _55273_ (OAI21xp5_ASAP7_75t_L) at 18.93 30.10 um, 0 over, limit 12
  pass reach/bce_top: 33692 cells, 36 spare clusters, worst 11.60 um at _39601_ (NOR2xp33_ASAP7_75t_L) at 36.88 30.10 um, 0 over, limit 12
  (the per-level SLVT and hold lines, the shift-mode slew lines, equal to func, and sixteen
  tile_spread lines, each tile 35.0 ps at SS and 26.5 ps at FF against 40 ps, passed)

Scripts that ``make signoff`` runs after them, each after its bad copy had failed as it must (a
netlist copy with one scan link cut at each level, and an RTL copy with ``blk_valid`` left out of
the block port's reset)::

  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, final netlist)
  SCAN PASS 9 segments, 84043 bits compared, 16864 shifts        (bce_top, every chain through the tiles, final netlists)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns

ECO rehearsal
-------------

The rehearsal ran from the committed files on this run's final tile, which is release 1.5's, mapped
on clusters ``spare_c0_r05`` and ``spare_c1_r05`` as before. The ECO stage printed::

  stage time: 27 s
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

The directed case passed on the changed RTL and on the ECO's netlist and failed on the released RTL
and netlist. The rehearsal's sign-off run, with the release bars, passed ``frozen`` (9 of 9) and
read setup +20.0 ps, hold +7.2 ps and 15.46 mW. The new top, timed flat with the patched tile in
all eight places, met timing in both modes at 833 ps::

  pass setup/func/SS: wns 16.5 ps, tns 0.0 ps
  pass hold/func/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/func/FF: wns 174.3 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.2 ps, tns 0.0 ps
  pass setup/shift/SS: wns 238.1 ps, tns 0.0 ps
  pass hold/shift/SS: wns 22.4 ps, tns 0.0 ps
  pass setup/shift/FF: wns 456.6 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.2 ps, tns 0.0 ps

Every step printed its pass, and ``make signoff`` ended ``make signoff passed`` after 2 hours
35 minutes.

Other checks in the same clone
------------------------------

``make scan-sim`` at both levels on the placed netlists, ``make latency``, ``make bench-909``,
``make late-result-bad``, ``make link-registers``, ``make handoff`` and ``make handoff-check`` ran
after ``make signoff``. Each check that has a bad input first saw it fail (a scan copy with one
link cut, the latency assertions one cycle short, the late error path, a top netlist with a gate
on ``ring_in_update``, and the hand-off's bad abstract and spare list)::

  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, placed)
  SCAN PASS 9 segments, 84043 bits compared, 16864 shifts        (bce_top, placed)
  latency: block 107 cycles, tile candidate 72 cycles, each the workload's largest
  BENCH PASS                                                     (workload at 909 ps)
  late-result-bad: late copy rejected by the tile's assertion
  link registers: PASS, 5 groups of u_tile_0
  40 passed, 0 failed                                            (hand-off read-back)

The layout pictures in ``doc/images`` (the final tile, the tile with its spare clusters marked,
400 pixels wide, the final top and the top's west end, the first 220 um of the row) were drawn from
this run's final DEFs with ``make final-image`` and ``make spare-image``.

A second clean clone of commit e1c2cb5 with an empty build folder then built the top directly with
``make backend LEVEL=bce_top``, outside ``make signoff``. Its final DEF and netlist and every view
(abstract, Liberty of three corners, SPEF, SDC views of both modes, netlist and pin order) were
compared with this run's with ``cmp`` and are the same.

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run.

Not checked
-----------

The DRC deck ran on 36 of the tile's 126 windows and 245 of the top's 1,224, and the sign-off
command does not judge the markers in the rules that stock blocks break too. ASAP7 has no LVS deck
beyond the metal trace to the cells' pins. The SRAMs have a typical-only timing view, so the top's
timing and power rest on it as estimates. No sign-off run of a top with the patched tile was made;
the top was timed flat with it. The design was not timed at 909 ps; the bench ran its workload at
909 ps.
