Top static IR drop
==================

Run: ``signoff run --only grid,ir`` on trial layouts of the top at the 176.04 um outline, each on
4 threads. A trial layout is a copy of the routed top (717.984 x 176.04 um) or of the final top,
whose supply wiring and supply pins ``scripts/ir/regrid.tcl`` removes in the layout program before
it builds a candidate grid and writes the DEF to ``build/bce_top/ir_trial/N`` (``REGRID_INPUT``,
``REGRID_PDN`` and ``REGRID_OUTPUT`` name the database, the grid script and the DEF). The feed
points of each trial come from ``scripts/bump_sources.py`` on that DEF, in a copy of
``signoff/bce_top.toml`` until the kept grid's points went into it. The last trial ran on the
configuration itself::

  signoff run signoff/bce_top.toml --only grid,ir --out build/ir_trial/so_13 -D stage=ir_trial/13

Rebuilding the flow's own grid this way gave the same supply wiring and pins as the flow (trials 1
and 2 below). The placed top could not be judged, because the ir check stops when extraction finds
no routed net.

Cause
-----

The sign-off run of the 140.4 um top read 8.03% on VDD (56.2 mV at
``u_feeder.g_buffer[0].g_bank[1].u_sram.u_macro``) and 7.99% on VSS (55.9 mV at
``u_output_buffer.g_half[0].u_sram.u_macro``) against the top's 2.5%. Its power split as follows
at 0.7 V:

============== ========= ================ =======================================
Part           Power     Current a rail   Note
============== ========= ================ =======================================
Eight tiles    142.5 mW  203.6 mA         1.7 W/mm2
Six SRAMs      27.6 mW   39.4 mA          4.6 mW each, 12.7 W/mm2
Top logic      7.0 mW    10.1 mA
Total          177.1 mW  253.0 mA
============== ========= ================ =======================================

Each SRAM counts its Liberty power in the workload (3.1 mW) plus the 1.5 mW that the limits add,
so the column draws three times the density that the plan assumed. On the new outline that is
0.224 mA per um of column height on each rail.

The current files of that run give the drop along the path to the worst SRAM on VDD:

=============================================================== ==============
Part of the path                                                Drop
=============================================================== ==============
M9 strap (1.6 um, x = 35 um) from the bump to the M8 straps     0.5 to 8 mV
M8 straps (1.6 um every 27 um) from x = 34.3 to 14.0 um         31 to 39 mV
M7 strap (0.544 um, x = 13.7 um) down the column to the macro   8 to 11 mV
M6 to M7 vias, the SRAM grid's M6 and M5 straps, M4 pins        about 5 mV
M7 to M8 and M8 to M9 vias                                      under 0.2 mV
=============================================================== ==============

No VDD strap on M9 lay over the column. Each M8 strap therefore carried its share of the column's
current (7.7 to 8.9 mA) 20 um west on 1.6 um of metal, and the cells along the column's east edge
read 11 to 18 mV while the macros read 46 to 56 mV. On VSS the bumps stood over the column, but
in only two rows (y = 45 and 95 um), so the south 37 um of the west region hung on one 1.6 um M9
strap and the M7 straps: its cells read 30 to 38 mV and the south macros 48 to 56 mV. The tiles
read 7 mV on VDD and 13 mV on VSS.

On the new outline the same grid reads 6.18% on VDD (43.3 mV) and 4.18% on VSS (29.2 mV), both at
``u_output_buffer.g_half[0].u_sram.u_macro``, with 26 mV on VDD along the M8 straps from x = 34.3
to 14.0 um and 13 mV along the M9 strap from the pad down to the southmost M8 strap.

Fix
---

The bumps of both rails form one lattice of 50 um pitch, with VSS offset 25 um from VDD in each
direction, and the M9 straps fix where it lands on the top. The grid now has:

- three 2.0 um M9 straps 5 um apart under each 16 um pad, each with its own row of feed points;
- M8 straps 2.0 um wide on a 6.0 um pitch, the widest M8 at its wide-metal spacing of 1.0 um,
  which takes each rail's M8 from 6.8 to 1.2 ohm a square;
- the lattice shifted by 25 um along the row, so that the VDD bumps (x = 10 um) lie over the SRAM
  column and the VSS bumps 25 um east of it.

The bump pitch and pads, M1 to M7, the SRAM grid and ``bump_sources.py`` are unchanged. The
``[power]`` sources in ``signoff/bce_top.toml`` come from the trial layout of the placed top with
this grid. Trial 7 shows where the drop now lies: on VSS, the worst SRAM reads 11.3 mV, of which
about 5 mV lie along the M8 straps from the VSS straps at x = 29 um to the column, 2 mV between
the bumps and those straps, and 4 mV in the SRAM grid. On VDD the cells beside the column read
2.3 mV and the worst SRAM 7.4 mV.

Trials
------

Trials 2 to 8 rebuild the routed top's grid, trial 10 the final top's, each with feed points for
its grid. Trial 9 is the final top as the flow left it.

====== ============================================================== =============== ===============
Trial  Grid                                                           VDD             VSS
====== ============================================================== =============== ===============
2      the flow's grid: one 1.6 um M9 a bump, M8 1.6 um every 27 um   6.18% (43.3 mV) 4.18% (29.2 mV)
3      three 2.0 um M9 a bump                                         4.88% (34.2 mV) 2.01% (14.1 mV)
4      3, with M8 2.0 um every 10.8 um                                2.29% (16.0 mV) 1.02% (7.15 mV)
5      4, with M7 straps every 2.7 um in the SRAM grid                2.21% (15.5 mV) 0.83% (5.80 mV)
6      3, with M8 2.0 um every 6.0 um                                 1.74% (12.2 mV) 0.92% (6.41 mV)
7      6, with the VDD bumps over the column                          1.06% (7.39 mV) 1.62% (11.3 mV)
8      4, with the VDD bumps over the column                          1.14% (7.99 mV) 2.20% (15.4 mV)
9      the flow's grid on the final top                               6.42% (44.9 mV) 4.29% (30.0 mV)
10     7 on the final top                                             1.06% (7.39 mV) 1.62% (11.3 mV)
====== ============================================================== =============== ===============

Trial 1, the routed top as the flow left it, stopped on 58 cells whose supply pins the route stage
had not connected yet. The M7 straps of trial 5 gained 0.08% and were dropped. Five M9 straps
3.2 um apart, and four 3.5 or 4 um apart, came out with every second strap missing and no message,
so the straps are 5 um apart.

Results
-------

==================================== ================== ================== ==================
Rail                                 Sign-off run,      Flow grid,         New grid,
                                     140.4 um outline   final top          final top
==================================== ================== ================== ==================
VDD                                  8.03% (56.2 mV)    6.42% (44.9 mV)    1.06% (7.39 mV)
VSS                                  7.99% (55.9 mV)    4.29% (30.0 mV)    1.62% (11.3 mV)
Tiles at their pins, VDD and VSS     7 and 13 mV        6.8 to 8.6 mV      1.5 to 2.8 mV
With the tile's own 0.30%, worst     8.33%              6.72%              1.92%
==================================== ================== ================== ==================

Both rails now stay under 2% at the top, and the two levels add to 1.92% on VSS and 1.36% on VDD
against the 3% limit.

.. image:: ../doc/images/top_ir_drop.png
   :width: 80%

The picture is the west 200 um of trial 9 (before) and trial 10 (after). Cells are drawn as the
worst drop in each 4 um square, the SRAMs and tiles as squares at their centres, and the worst pin
is marked. ``scripts/ir/drop_map.py``, which needs matplotlib, drew it from the two runs' voltage
files::

  python3 scripts/ir/drop_map.py --before build/ir_trial/so_9/ir --after build/ir_trial/so_10/ir \
    --width 717.984 --west 200 -o doc/images/top_ir_drop.png

Not checked
-----------

The trials rebuilt the grid on routed layouts, while the flow builds it at the floorplan, and the
rebuilt flow grid was compared only on the supply wiring and pins. The drop of the next build's
own layout, with this grid from its floorplan on, still needs a sign-off run. Trial 13, the final
top with this grid under the configuration itself, read the same 1.06% and 1.62% as trial 10.

DRC, the routing check and LVS were not run on the new M8 and M9 straps and vias. The router's
checker (``drt::check_drc``) over the west 60 um of the final top, read from DEF into openroad,
found the same 124 markers with either grid, all on signal wires of M2 to M6 and none on a
supply net. The same check over tile 5 and the keep-out did not finish within 25 minutes. Current
density was not judged, since ASAP7 gives no limit. The tile's 0.30% is its last sign-off figure,
and ``make check-ir-drop`` was not rerun, because it reads a whole sign-off report of the top.
