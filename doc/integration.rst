Featherback-BCE Integration
===========================

``bce_top`` is a hard macro on ASAP7, a rectangle 679.536 um long and 176.04 um
high with all of its signal ports on the west edge. It contains eight instances
of the hardened tile ``bce_tile`` in one row and six ``fakeram7_128x64`` SRAMs
in a column along the west edge. The chip places one macro for each ROP
partition. The macro's behaviour at its ports is given in the Featherback-BCE
Interface, and its floorplan and budgets in the Featherback-BCE Specification.

Releases 1.5 and 1.6 run ``clk`` at 833 ps (1.2 GHz at SS), with the ports
and every other target of release 1.4, and parts that run at 1.1 GHz take the
same macro at 909 ps. The packer registers the return from tile 0, which adds
one cycle to the block latency (Featherback-BCE Specification, section Cycle
budget) and 187 flip-flops to the top. The top's west region is held at the
72.630 um of release 1.4. The outline, the tile origins, the pins, the monitor
keep-out and the bump feed points are therefore those of release 1.4 (section
Outline).

The measured figures in these notes are those of the release 1.6 build, which
the release run of commit e1c2cb5 made from a clean clone with ``make signoff
SIGNOFF_FLAGS=--release``. Both levels and the rehearsed metal-only fix ended
SIGNOFF PASS with the release bars, and the checks across both levels, the
scan shift simulation through every chain of both final netlists, the
four-state reset check and the hand-off read-back passed, so release 1.6 is
signed off against its whole specification. Its timing was not measured at 909
ps, where the testbench's workload passes (``make bench-909``).

.. list-table:: Sign-off runs, release 1.6 build (commit e1c2cb5)
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
     - worst IR drop
   * - ``bce_tile``
     - SIGNOFF PASS
     - +20.0 ps
     - +7.8 ps
     - 0.381% (VSS)
   * - ``bce_top``
     - SIGNOFF PASS
     - +19.2 ps
     - +10.2 ps
     - 1.722% (VSS)

The figures are those of the sign-off command in those runs. The top's timing
rests on the tile's Liberty models and on the SRAM's typical-only view, so its
slacks are estimates.

.. list-table:: Checks across both levels, release 1.6 build (commit e1c2cb5)
   :header-rows: 1
   :widths: 34 36 14 16

   * - check
     - figure
     - limit
     - result
   * - flat timing, ``func``
     - setup +16.6 ps at SS, hold +7.8 ps at FF
     - 0 ps
     - pass
   * - flat timing, ``shift``
     - setup +238.2 ps at SS, hold +7.8 ps at FF
     - 0 ps
     - pass
   * - clock insertion, SS
     - 516.0 ps
     - 595 ps
     - pass
   * - clock skew, SS
     - 53.2 ps
     - 100 ps
     - pass
   * - top registers from the tiles' mean
     - 9.9 ps at SS, 18.1 ps at FF
     - 20 ps
     - pass
   * - utilization
     - tile 57.2%, top west region 52.0%
     - 55% to 58%, 49% to 52%
     - pass
   * - SLVT cells, hold cells
     - 15.13% of the cells, 7.25% of the cell area
     - 25%, 8%
     - pass
   * - static IR drop, both levels
     - 1.469% VDD, 2.103% VSS
     - 3%
     - pass
   * - clock-tree slew, both modes (worst of SS, FF, TT)
     - 64.3 ps at SS, 58.7 ps at FF, 59.9 ps at TT
     - 75 ps
     - pass
   * - logic cell to the nearest spare cluster's centre
     - tile 11.83 um, top west region 11.60 um
     - 12 um
     - pass

From release 1.4 on, a hold cell is counted once if it is named ``hold<N>``
or is a delay cell (HB1xp67 to HB4xp67), in the cell-mix check and in the
flow's final report. Release 1.3 counted the names only, which left out the
port buffers that hold repair had resized to delay cells under their own
names. The final reports of the release 1.6 build count 6,531 hold cells in
the tile (468.7 um2, 7.29% of its cell area), 596 of them by master only, and
4,255 at the top (296.7 um2, 6.79%), 55 of them by master only.

Views
-----

Both levels are handed over. The Makefile builds the views from a clean
checkout under ``build/LEVEL/``, where LEVEL is ``bce_top`` or ``bce_tile``.

.. list-table::
   :header-rows: 1

   * - view
     - directory
   * - GDS
     - ``6_final/``
   * - routed database and DEF
     - ``6_final/``
   * - LEF abstract
     - ``views/``
   * - Liberty model of each corner (SS, TT, FF)
     - ``views/``
   * - mean clock arrival at the registers, each corner
     - ``views/``
   * - netlist
     - ``views/``
   * - SPEF
     - ``views/``
   * - SDC of each mode (``func``, ``shift``)
     - ``views/``
   * - pin order
     - ``views/``
   * - spare list, as placed
     - ``3_place/``

The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and
0 C, and the typical corner TT at 0.7 V and 25 C.

Hand-off folder
---------------

``make handoff`` builds both levels through their final stage, views and GDS,
the tile first, and collects the views of each level into
``build/handoff/LEVEL/`` under fixed names (``HANDOFF_OUT`` moves the folder).
It fails when a view is missing or empty, or when the views or the GDS were not
written from the database that is handed over. ``LEVEL.sha256`` holds the
checksum of every file.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File
     - Corner or mode
   * - both
     - routed database
     - ``LEVEL.odb``
     -
   * - both
     - DEF
     - ``LEVEL.def``
     -
   * - both
     - GDS
     - ``LEVEL.gds``
     -
   * - both
     - LEF abstract
     - ``LEVEL.lef``
     -
   * - both
     - Liberty model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS, TT, FF
   * - both
     - mean clock arrival at the registers (ps)
     - ``LEVEL_ss.latency``, ``LEVEL_tt.latency``, ``LEVEL_ff.latency``
     - SS, TT, FF
   * - both
     - netlist without physical cells
     - ``LEVEL.v``
     -
   * - both
     - netlist with fill, decap and tap cells and supply connections
     - ``LEVEL_physical.v``
     -
   * - both
     - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - SS, TT, FF
   * - both
     - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
   * - both
     - pin order
     - ``LEVEL.pins``
     -
   * - both
     - spare list
     - ``LEVEL.spares``
     -

Each Liberty model is written in a session that loads only its own corner, so
each carries that corner's clock insertion. The kit has one set of extraction
rules, so the three SPEF files hold the same extraction under each corner's
name. The SDC files are the mode constraints with the port budgets resolved
against the built clock tree. The pin order file has one line for each signal
pin: name, direction, side, layer, order along the side (from the south on the
west and east sides, from the west on the north and south sides) and the
centre of the pin shape in um from the south-west corner.

The spare list is written from the final database and has one line for each
spare instance (Featherback-BCE Specification, section Spare cells), after a
header line that begins with ``#``.

.. list-table:: Columns of the spare list
   :header-rows: 1
   :widths: 24 76

   * - column
     - content
   * - instance
     - instance name, beginning with ``spare_``
   * - master
     - cell name, for example ``NAND2xp5_ASAP7_75t_L``
   * - x, y
     - origin of the instance in um from the south-west corner
   * - orientation
     - as in the DEF (R0 or MX)
   * - tied inputs
     - each input pin with the tie net that it is on (``PIN=NET``, separated
       by commas), or ``-`` for a tie cell

``make handoff-check`` reads every view back once in a fresh session. The
netlist, SDC, SPEF and Liberty models go into the timer, with the tile's
models at the top, the LEF with the DEF and the physical netlist into the
layout tool, and the GDS into a GDS reader. It fails on any error, on any
warning that ``scripts/handoff/messages.txt`` does not explain, and wherever
two views disagree (pins, outline, instances, cells). It also checks the spare
list against the final DEF: each listed spare present with its master, place
and orientation, its inputs on the listed nets, every DEF instance that
begins with ``spare_`` listed, and as many spares as the placement stage
listed.

Outline
-------

Both levels are 176.04 um high, the height of 652 rows of 0.27 um. Their rows
stop 1.08 um inside the south and north edges (644 rows from y = 1.08 to
174.96 um), so no rail, strap or end cap reaches past the outline. The tile's
rows also stop 1.08 um inside its west and east edges. The top has rows only
in its west region, in the channels and in the east strip.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - level
     - die
     - area
     - rows
   * - ``bce_tile``
     - 69.714 x 176.040 um
     - 12,272 um2
     - core 67.554 x 173.880 um, 644 rows, cut around the keep-out
   * - ``bce_top``
     - 679.536 x 176.040 um
     - 119,626 um2
     - west region 72.630 um wide, channels and east strip

Release 1.4 narrowed the tile from 74.25 um and shortened the row from
718.848 um, after the cell area fell by 7.7% in the tile and 3.0% among the
top's own cells. Releases 1.5 and 1.6 keep both outlines. The tile floorplan
estimates a die 70.200 um wide from the 833 ps netlist and keeps the outline
frozen at 69.714 um. The top's floorplan sizes the west region at 74.898 um,
which would move the tile origins, the keep-out and the bump feed points, so
the region is held at 72.630 um (``WEST_WIDTH``, run record Speed grade at
833 ps). The floorplans of the release 1.6 build printed::

  tile: cell area 5041.2 um2, final estimate 6625.5 um2, core 68.040 x 173.880 um, die 70.200 x 176.040 um
  tile: outline frozen at 69.714 x 176.040 um, 99.3% of the estimate's core
  tile: keep-out 2.16 156.04 22.16 176.04
  top: west region sized at 74.898 um, frozen at 72.630 um
  top: cells 3069.0 um2, SRAMs 2166.9 um2, west region 72.630 um, tile pitch 75.168 um, die 679.536 x 176.040 um
  top: monitor keep-out in u_tile_5 at 456.192 156.040 476.192 176.040, centre at 68.6% of the die length

The utilization check read the final layouts of the same build as follows::

  pass tile: 49727 placed cells of 6,491.1 um2 over 11,346.3 um2 of core less the keep-out's 400 um2, 57.2%, window 55 to 58
  pass channels: widths 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.45, 5.56, 5.45 um (between tiles, west of tile 0, east strip), limit 10
  pass top: 4,395.7 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 72.630 x 173.880 um, 52.0%, window 49 to 52

The tiles are placed in orientation R0 (N in the DEF) at y = 0. Each origin
lies on a 0.432 um grid, the least common multiple of the site width and the
M1 to M6 track pitches, so that a tile's tracks continue the top's. The tile
pitch is 75.168 um. The channels between tiles and the east strip are
therefore 5.454 um wide, and the channel between the west region and tile 0 is
5.562 um.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
   * - ``u_tile_0``
     - 78.192
   * - ``u_tile_1``
     - 153.360
   * - ``u_tile_2``
     - 228.528
   * - ``u_tile_3``
     - 303.696
   * - ``u_tile_4``
     - 378.864
   * - ``u_tile_5``
     - 454.032
   * - ``u_tile_6``
     - 529.200
   * - ``u_tile_7``
     - 604.368

Tile 7 ends at x = 674.082 um, 5.454 um short of the macro's east edge.

Pins
----

Every signal port of the top is on the west edge, on M6, with the pins five
M6 tracks (0.32 um) apart over the SRAM column. The clocks, resets, ring and
scan ports are grouped around the band of the clock trunk at y = 88.02 um,
the pixel port lies to the north of them beside the input SRAMs and the block
port to the south beside the output SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - group
     - ports, from the north
     - y (um)
   * - pixel port (107 pins)
     - ``pix_valid``, ``pix_signed``, ``pix_ready``, ``pix_data``,
       ``pix_addr``
     - 128.272 down to 94.352
   * - control (27 pins)
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_sdi``,
       ``ring_shift``, ``ring_update``, ``ring_sdo``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to ``scan_out[8]``
     - 92.368 down to 84.048
   * - block port (170 pins)
     - ``blk_addr``, ``blk_data``, ``blk_ready``, ``blk_valid``
     - 82.064 down to 27.984

These are the positions in the top's pin order file of the release 1.6 build
(commit e1c2cb5), which is the same file as that of a rebuild of release 1.5's
commit, and release 1.5's was that of release 1.4. Every top pin has kept its
name, order, edge, layer and height since release 1.2. The pin order file of
the hand-off folder is binding.

The chip reaches none of the tile pins. For reference, each tile has its link
pins on M4 on its west and east edges, from y = 3.900 to 151.692 um, each west
pin level with its east partner so that a link crosses its channel straight.
Its ``clk`` and ``ring_clk`` pins are on M6 on the west edge at y = 87.568 and
88.528 um, inside a band of free M6 tracks (y = 86.74 to 89.30 um) that
carries the top's clock trunk across every tile. These are the positions in
the tile's pin order file of the release 1.6 build, which is the same file as
that of release 1.5 and release 1.4. Release 1.4 moved the east pins west with
the tile's east edge, from x = 74.208 to 69.672 um. Every tile pin has kept
its name, order, edge, layer and height since release 1.2. The tile's texel,
chain and return outputs keep their last value outside their valid
(Featherback-BCE Interface, section Tile outputs outside their valid), which
no port of the macro shows.

Monitor keep-out
----------------

The chip's thermal and process monitor has a 20 x 20 um keep-out on the
macro's north edge, in ``u_tile_5``. No cell, wire or supply shape of the
macro lies in it on any layer from M1 to M9, so the monitor's sense wiring can
land there. Every tile reserves the same region on M1 to M6 (x = 2.16 to
22.16 um and y = 156.04 to 176.04 um in tile coordinates), and the top closes
only that of ``u_tile_5`` on its own layers as well. The reserved regions of
the other tiles are covered by the top's M7 to M9.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - layers
     - closed by
     - region (um, from the macro's south-west corner)
   * - M1 to M6
     - ``u_tile_5``, with a routing obstruction on each layer, a placement
       blockage and its rows cut around the region
     - x = 456.192 to 476.192, y = 156.04 to 176.04
   * - M7 to M9
     - the top, with a routing obstruction on each layer
     - x = 456.192 to 476.192, y = 156.04 to 176.04

The centre lies at x = 466.192 um, 68.6% of the macro's length. In the release
1.6 build both floorplans printed the region (section Outline), the final
tile's DEF carries the obstructions on M1 to M6 and the placement blockage at
x = 2.16 to 22.16 um, and the final top's DEF carries the obstructions on M7 to
M9 at x = 456.192 to 476.192 um. The abstract of the
final layout is binding.

Power
-----

The macro has one supply, VDD, and one ground, VSS. M8 and M9 carry power
only. The chip feeds the top's M9 straps through bumps, and the top passes the
supply down its own grid to the tiles' M6 supply straps and to the SRAMs' M4
supply pins, so the chip connects to nothing below M9.

The bumps of both rails form one lattice, each rail's bumps 50 um apart with
16 um pads and the VSS bumps offset 25 um from the VDD bumps in both
directions. The VDD columns lie over the SRAM column. Each pad lands on three
2.0 um M9 straps 5 um apart, at its column and 5 um either side.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - bump columns, x (um)
     - 10 + 50k, k = 0 to 13
     - 35 + 50k, k = 0 to 12
   * - bump rows, y (um)
     - 38.02, 88.02, 138.02
     - 13.02, 63.02, 113.02, 163.02
   * - feed points in the IR analysis
     - 630
     - 780

The IR analysis feeds each pad as five points 4 um apart along each of its
three straps. The points are listed in the ``[power]`` section of
``signoff/bce_top.toml``, written by ``scripts/bump_sources.py`` from the top's
M9 straps (run record Top static IR drop). Release 1.4 wrote them again from
the placed top of the shorter outline, which drops the lattice's easternmost
column of each rail. Releases 1.5 and 1.6 keep the outline and the points. The
same script gives the same 630 and 780 points on the final top of the release
1.6 build, and its sign-off IR analysis fed them. No pad overlaps the monitor
keep-out. The VDD column at x = 460 um crosses its x range, and the column's
straps end short of it, at y = 156.0 um (x = 455 um) and 150.0 um (x = 460 and
465 um), above the column's top pad at y = 138.02 um. Every pad of the lattice
therefore has its feed points. A chip bump plan other than this lattice needs
the drop analysed again.

The static drop is limited to 3% a rail of the 0.7 V at which sign-off reads
it, shared as 0.5% inside a tile and 2.5% at the top. The chip's grid must
hold the supply at the bumps.

.. list-table:: Static IR drop, release 1.6 build (commit e1c2cb5)
   :header-rows: 1

   * - level
     - rail
     - drop
     - limit
   * - ``bce_tile``
     - VDD
     - 0.356% (2.49 mV)
     - 0.5%
   * - ``bce_tile``
     - VSS
     - 0.381% (2.67 mV)
     - 0.5%
   * - ``bce_top``
     - VDD
     - 1.114% (7.79 mV)
     - 2.5%
   * - ``bce_top``
     - VSS
     - 1.722% (12.1 mV)
     - 2.5%

The tile is analysed with ideal supplies on its 99 M6 supply pin shapes a
rail, and the top with the feed points above. The two levels' drops add, and
their sum is the project's own check across both levels (``make
check-ir-drop``), given with the other such checks at the top of these notes.

.. list-table:: Power in the workload at TT
   :header-rows: 1

   * - part
     - release 1.4, 909 ps
     - release 1.6, 833 ps
     - goal
   * - one tile
     - 14.05 mW
     - 15.45 mW
     - 16.1 mW
   * - eight tiles
     - 112.4 mW
     - 123.6 mW
     -
   * - six SRAMs
     - 27.6 mW
     - 29.2 mW
     -
   * - top logic
     - 6.9 mW
     - 7.8 mW
     -
   * - macro
     - 146.8 mW
     - 160.5 mW
     - 165.0 mW

The power is that of the sign-off command's power check on the testbench's
sustained workload (``test=workload``) at 0.7 V, and both goals were met in the
release 1.6 build (commit e1c2cb5). At 833 ps the macro draws 13.7 mW more than
release 1.4 at 909 ps, 11.2 mW of it in the tiles. The top's check counts
each tile with the 15.45 mW of the tile's own run. It is an estimate, because
each SRAM counts its typical Liberty power in the workload plus the 1.5 mW
that the limits add, and because the activity comes from a simulation without
cell delays, which leaves out glitch power. The top's IR drop rests on the
same SRAM power and is an estimate too.

Clocks
------

``clk`` runs at 833 ps in the ``func`` mode, or at 909 ps in parts that run at
1.1 GHz, and ``ring_clk`` at 5 ns with no phase relation to it. Both run at
10 ns in the ``shift`` mode. When each clock must run, and when it may stop,
is given in the Featherback-BCE Interface, section Resets.

Each clock enters on the west edge. The top drives the eight tile clock pins
through a trunk built as a balanced binary tree along the row, with its wires
in the tiles' M6 band and its buffers in the channels, and each tile has a tree
of its own from its clock pin. The top's registers hang from a tree of their
own behind a line of buffers in the west region, whose first stage stands
beside the port. The ECO stage delays each leaf of that tree whose registers
come more than 5 ps ahead of the median register, and trims the line so that
the middle of the registers' spread meets the tiles' mean register arrival.

The tile's tree clusters its sinks 40 within 35 um and the top's own tree 32
within 30 um, each set in its own level's settings. A first release run of
release 1.4 (commit 9e54716) built the top in a second make call that
inherited the tile's clustering, and one SRAM clock pin on a leaf of 40 sinks
then reached 75.7 ps at SS, over the 75 ps limit of the clock-slew check
across both levels. Each SRAM's clock hangs on a leaf of its own since a first
release run of release 1.2 failed the same check at SS on a leaf with two SRAM
clock pins (run record Release 1.2).

The chip's tree ends at the ``clk`` and ``ring_clk`` ports and must balance
nothing else. Each port is a sink whose insertion delay is the macro's mean
register arrival at that corner, given in the top's ``.latency`` files of the
hand-off folder and carried by its Liberty models. The port budgets are taken
against that arrival, so the chip's registers at the ports must be balanced
to it. The top balances the tile clock pins and its own registers itself. The
timing models are written without a driving cell on the clock ports, so the
chip's own clock driver must be timed in its own netlist.

.. list-table:: Mean clock arrival at the registers (ps), release 1.6 build (commit e1c2cb5)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - from
     - SS
     - TT
     - FF
     - source
   * - tile ``clk`` pin
     - 185.33
     - 141.70
     - 117.45
     - tile views
   * - tile ``ring_clk`` pin
     - 61.86
     - 49.15
     - 41.95
     - tile views
   * - top ``clk`` port
     - 490.43
     - 375.97
     - 310.72
     - top views
   * - top ``ring_clk`` port
     - 347.87
     - 273.21
     - 230.34
     - top views

The insertion from the ``clk`` port to any register is limited to 595 ps at SS
and the skew across the top and all tiles to 100 ps. The project's clock check
across both levels (``make check-clock-tree``) reads these, the spread of the
tile clock pins and the top registers' distance from the tiles' mean, at SS
and FF on the sign-off parasitics of both levels.

The clock pins of the spare flip-flops and clock gates are tied low and are
left out. In the release 1.6 build (commit e1c2cb5) it read the following::

  note: 482 clock pins of listed spare flip-flops and clock gates left out, 0 of them on a clock
  pass insertion/SS: 516.0 ps at the latest of 67184 registers, limit 595 ps, margin 79.0 ps
  pass skew/SS: 53.2 ps (462.9 to 516.0 ps), limit 100 ps, margin 46.8 ps
  pass tile_pins/SS: tile clock pins at 319.3, 310.3, 322.0, 310.9, 320.1, 311.0, 318.3, 309.9 ps, spread 12.1 ps, limit 30 ps, margin 17.9 ps
  pass top_registers/SS: 4544 top registers at 479.5 to 496.7 ps, tiles' mean 489.4 ps, 9.9 ps off, limit 20 ps, margin 10.1 ps
  pass top_registers/FF: 4544 top registers at 300.6 to 319.1 ps, tiles' mean 318.7 ps, 18.1 ps off, limit 20 ps, margin 1.9 ps

The spread inside each tile was 35.0 ps at SS (40 ps allowed), and the six
SRAM clock pins lay at 486.3 to 496.7 ps. The top registers' share has 1.9 ps
of room at FF, the least of the clock goals. The sign-off command's goals,
which take the top's mean register arrival and the skew over the top's own
registers only, passed with 486.8 ps (595 ps allowed) and 15.2 ps (100 ps
allowed) at SS.

The top registers' share keeps the port registers inside the window that
sign-off allows at ports and the top's links into tile 0 inside their hold
budget. Both held in the release 1.6 build. The sign-off command's port check
at the top found the ``func`` port registers within 6.4 ps of their mean at
SS (41.65 ps allowed), and flat hold across both levels was +7.8 ps at FF.

Port timing
-----------

Each budget is taken against the mean clock arrival at the port registers of
the port's clock. Minimum input and output delays are 0. Inputs are driven by
a ``BUFx4_ASAP7_75t_L`` and outputs drive 10 fF. These are the budgets of the
sign-off limits and of the mode constraints.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - ports
     - clock
     - ``func``, input and output max
     - ``shift``, input and output max
   * - ``pix_*``
     - ``clk``
     - 364 ps
     - 4 ns
   * - ``blk_*``
     - ``clk``
     - 455 ps
     - 4 ns
   * - ``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_sdo``
     - ``ring_clk``
     - 2.25 ns
     - 4 ns
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 333 ps
     - 4 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 2 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     -
     - none
     - none

The scan ports take 40% of their clock's period in both modes, and every other
port takes 40% of the 10 ns period in ``shift``. The mode constraints set each
clock period once and compute the scan budgets from it. The SDC views of the
release 1.6 build (commit e1c2cb5) carry these budgets at 833 ps, which gives
333.2 ps on the ``clk`` scan ports. In ``func`` the constraints hold
``scan_en`` at 0. ``rst_n`` and ``ring_rst_n`` are asynchronous and have no
budget.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, may be asserted and released at any time, and
pass a two-flop synchronizer of their own clock inside the macro, so the chip
needs no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles

The lengths are those of the Featherback-BCE Interface, section Resets. At
power-up both resets must be asserted, with both clocks running, because the
copies of the configuration in the ``clk`` domain have no reset. They may be
released in either order. The pixel port stays closed until the ring's
automatic update has set the default configuration, so pixels can be offered
at once.

After power-up each reset can be used alone. A compute reset drops the blocks
in flight and the pixels of a partly sent tile, and keeps the configuration.
A ring reset returns the configuration to its defaults while the traffic
continues.

Configuration ring
------------------

The ring is one 224-bit shift register behind ``ring_sdi``, ``ring_shift``
and ``ring_update``, with the bit shifted out on ``ring_sdo``. Its fields are
listed in the Featherback-BCE Interface, section Ring registers. A
configuration V[223:0] is loaded as follows.

1. Shift in V[223] first and V[0] last, with ``ring_shift`` high for 224 ring
   cycles, in one run or spread out.
2. Pulse ``ring_update`` for one cycle with ``ring_shift`` low, and keep
   ``ring_shift`` low for the two cycles after it.

The new configuration applies from the first block that the feeder issues at
the update's flip or later (Featherback-BCE Interface, section Updates). Each
block is encoded with one configuration. Updates must keep the minimum
spacing given in the same section, which also counts from the release of a
ring reset. Shifting is allowed from the first cycle after the ring reset.

The bits pushed out of position 223 appear on ``ring_sdo`` at the latency
given in the Interface. Shifting the same vector in a second time therefore
returns the first copy on ``ring_sdo``, which reads back what was loaded.

Scan
----

The macro has nine scan chains, on ``scan_in[8:0]`` and ``scan_out[8:0]``,
with ``scan_en`` common to all of them and to the clock gates' test enables.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``, so no chain
mixes clocks. Each chain runs from its ``scan_in`` pin east through one
segment in each tile, turns at the east end, returns west through a second
segment in each tile and ends in a top segment at its ``scan_out`` pin, which
leaves from a top flop. The chains are stitched in the layout.

.. list-table:: Scan flops in each chain, release 1.6 build (commit e1c2cb5)
   :header-rows: 1

   * - chain
     - clock
     - each tile, east and west
     - top
     - total
   * - 0, 4
     - ``clk``
     - 489 + 489
     - 567
     - 8,391
   * - 1, 5
     - ``clk``
     - 490 + 489
     - 567
     - 8,399
   * - 2, 6
     - ``clk``
     - 489 + 490
     - 567
     - 8,399
   * - 3, 7
     - ``clk``
     - 489 + 490
     - 568
     - 8,400
   * - 8
     - ``ring_clk``
     - 31 + 32
     - 60
     - 564

A shift of the longest chain therefore takes 8,400 cycles. The tile segments
are those of release 1.4, and the packer's 187 new flip-flops lengthen the top
segments of chains 0 to 7 by 23 or 24 flops each.

The scan shift simulation of the release 1.6 build passed on the placed and on
the final netlists of both levels, after a copy with one scan link cut had
failed as it must. At the top it compared 84,043 bits in 16,864 shifts over
the nine chains, and in the tile 10,917 bits in 1,044 shifts over its 18
segments.

In the ``shift`` mode both clocks run at 10 ns, and ``scan_en`` is timed with
the other ports at 40% of the period. It reaches each tile's clock gates and
scan flops through the top's enable network and a one-buffer feedthrough in
every tile, and the flow repairs its hold in the ``shift`` mode as well as in
``func`` (Featherback-BCE Specification, section Scan). ``scan_en`` must be
held low in the ``func`` mode, whose constraints and equivalence proofs take
it as 0.

SRAM timing view
----------------

The ``fakeram7_128x64`` macro has a typical Liberty view only. Timing carries
a 10% derate on its arcs in place of the 5% on the cells and wires, at every
corner. Every figure that rests on that view is an estimate. These are the
top's setup and hold on paths to and from the SRAMs at SS and FF, the top's
Liberty models, the power of the SRAMs and of the macro, and the top's IR
drop, which is worst at the SRAM column.

Metal-only fixes
----------------

Both levels carry clusters of spare cells (Featherback-BCE Specification,
section Spare cells). A logic fix found after the base layers are made can
therefore be built on spares, and the chip then needs new metal and via masks
only. The spare list of the hand-off folder gives the place, master and ties
of every spare.

To ask for a fix, chip integration delivers the following.

- The change to the RTL as a patch against the RTL of the release (a unified
  diff), with the reason for it.
- A patch file in the stage's format (Featherback-BCE Specification, section
  Metal-only ECO flow) that maps the changed registers' fan-in cones onto
  spares of the level. The cones are read from a synthesis of the changed
  RTL with the project's settings.

The fix is built as an ECO of its own. The released RTL and scripts stay as
they are, make applies the RTL patch to a copy, and the fix has a sign-off
configuration of its own with the release's limits and a ``[frozen]`` table
against the released final database. The ECO stage refuses a patch that
breaks the rules given in the Featherback-BCE Specification, section
Metal-only ECO flow.

.. list-table:: What comes back for the patched level
   :header-rows: 1
   :widths: 50 50

   * - item
     - place
   * - final database, DEF, GDS and netlist without physical cells
     - ``build/LEVEL/eco_NAME/``
   * - the stage's report of the changed nets, the spares used and the
       routing check
     - ``build/LEVEL/eco_NAME/``
   * - the fix's sign-off run, with the ``frozen`` check, equivalence with
       the resynthesized changed RTL and the RTL check on the changed RTL
     - the fix's sign-off folder
   * - for a fix in the tile, flat timing of the top with the patched tile
       at SS and FF in both modes
     - the checks across both levels

The fix keeps every cell, filler, decap and tap where it was. Every new wire
of a changed net is laid on M2 to M4, and wiring that the net already has
above M4 stays as it was. The ``frozen`` check holds the base layers, the
pins, the pin order and the outline, and in the tile M5 and M6 with their
vias. The chip's floorplan and its connections to the macro therefore stay
as they are. The stage does not write the Liberty models, SPEF, SDC or abstract
again, and the hand-off folder is not rebuilt.

A patch can take each register's sense from the RTL, because no register of
either level is stored as its complement. The synthesis register record of the
release 1.6 build lists all 7,893 tile registers and all 4,598 top registers as
storing the RTL value, which the flip-flop gives out inverted on its QN pin,
so a register's QN net carries the complement of its RTL signal. A fix on the
hand-off relies on this and must be mapped again if a later release changes
it.

The release rehearses the flow on the change of release 1.3 in the tile, which
is not part of the block's function. Its cones are mapped onto spare clusters
c0_r05 and c1_r05, as in release 1.4, and the rehearsal's sign-off run ended
SIGNOFF PASS with setup +20.0 ps and hold +7.2 ps. The hand-off views of the
release are those of the release database, not of the rehearsal, and a
sign-off run of a top with the patched tile is not part of the release.

Not checked
-----------

ASAP7 has no LVS deck. The sign-off LVS traces the GDS's metal and vias to
the cells' pins and extracts no device, and at the top it traces each tile to
its pins without checking inside, since the tile's own run checks it. The
SRAMs have no layout in the kit and are taken as their LEF pins in DRC and
LVS.

The DRC deck runs on a sample of the die's 10 um windows (36 of 126 in the
tile, 245 of 1,224 at the top), so the windows outside the sample are not
checked. Markers in the rules that stock blocks break too are counted and not
judged (17,865 in 12 rules in the tile and 259,046 in 14 rules at the top in
the release 1.6 build).

The SRAM's timing, power and IR figures are estimates, because its Liberty
view is typical only. Current density is not judged, because the kit gives no
limit, and the kit has no antenna rules.

Equivalence is proved with ``scan_en`` at 0 and leaves the scan outputs out,
and the clock-domain check takes the scan inputs as 0 and leaves the paths
along the chains out. The stitched chains of the whole macro therefore rest on
the ``shift`` mode's timing and on the scan shift simulation (``make
scan-sim``), which ``make signoff`` runs through every chain of both levels'
final netlists, after its copy with one cut link has failed. ``make signoff``
also runs the four-state reset check (``make xcheck``), a simulation of the
RTL from unknown state in which no control output may be unknown after reset,
after its copy with ``blk_valid`` left out of the block port's reset has
failed. ``make signoff`` fails when either script fails. Equivalence is not a
full proof either, because the sign-off command's ``rtl`` check settles some
compare points by 20,000 random cycles, and their number can vary between runs
of the same layout (410 and 295 of 20,055 at the top of release 1.6). In the
release run of release 1.6 it was 863 of 24,361 in the tile and 410 at the
top.

The top's sign-off run times each tile by its Liberty model and does not see
the clock-domain crossings inside a tile. The tile's own run checks those
crossings, and the flat timing across both levels times the tiles in place.

The clock-slew check across both levels, which reads every pin of the clock
trees at SS, FF and TT in both modes, passed in the release 1.6 build with
64.3 ps at SS against 75 ps. The worst pin in both modes is the input of the
root clock buffer of ``u_tile_2`` (``clkbuf_0_clk``), where the top's trunk
enters the tile, and it leaves 10.7 ps of margin. The first stage of the top's
delay line stands beside the ``clk`` port, so the chip's clock driver at that
port sees a short wire and two BUFx16f inputs. The sign-off command's own slew
check, which reads the register clock pins at TT, passed at both levels in the
release 1.6 build (32.2 ps in the tile and 40.5 ps at the top, 60 ps
allowed).

The spare-reach check judges the top's logic cells in the west region only.
The 45 cells that the top places east of tile 0's west edge (24 BUFx16f and
21 tie cells) lie 87.2 to 540.5 um from the nearest spare and are counted in a
note of the check, so a fix among them has no spares at hand.

The tile's ``tile_id`` pins are tied off by the top and are listed in the
sign-off configuration as static, which the sign-off run does not verify.

In the release 1.6 build the hand-off read-back (run record Hand-off views of
both levels) passed all 40 items on the views of that build, the spare list of
each level and the refusal of a bad copy of it among them, and ``make
signoff`` does not repeat it. It did not read the routed databases again,
parsed the clock arrival files without a tool, read each SDC only at its
corners (``func`` at SS and FF, ``shift`` at TT), did not compare the Liberty
models with timing through the netlists or the LEF's obstructions with the
GDS, and ran neither GDS through DRC or LVS.
