Checks across both levels
=========================

Run: ``make own-checks CHECK_STAGE=6_final`` on 4 threads. The first two runs took each level's
netlist and SPEF from its views (``CHECK_TILE_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_TILE_PARASITICS`` and ``CHECK_TOP_PARASITICS``), because no sign-off run of the top had
extracted its own parasitics yet. The views hold one extraction, which is read for every corner.
The third run took the sign-off runs' own netlists and SPEF of each corner (the top's from a run
of its timing and layout checks only). The files were copied before each run, since the back end
was rebuilding both levels at the time. The checks take 36 to 41 minutes, most of it in the three
flat sessions.

Parasitics across the hierarchy
-------------------------------

The first flat load read the tile's SPEF once for each copy with ``read_spef -path``. With the
routed tile and the placed top, the timer's annotation report then read::

  Found 363418 unannotated drivers.
  Found 1326 partially unannotated drivers.

A second read into the same corner replaces the first, with or without ``-name``. The wire load of
``u_tile_0/net3221`` fell from 0.0508 fF to 0 when the SPEF of ``u_tile_1`` was read, and openroad
behaves the same. Timing of that load would have passed with seven tiles free of wires.

``merge_spef.py`` now writes one SPEF a corner for the whole block. Each tile copy's nets go under
its instance name, and each net that crosses a tile pin is joined with the top's segment into one
net. The join matters because the timer looks a net up by its top segment: a net named after the
tile's segment stayed bare on a small test design. The flat load fails when a net with loads has
no parasitics or a net is annotated on one side of a tile pin only.

The sign-off extraction lists some coupling capacitors with the other net's node first. The merge
first grounded each at its first node, and the timer dropped those with a warning for each, about
9 million lines on the third build::

  Warning 1655: build/checks/final3/parasitics/SS.spef line 1190315, blk_addr[10] not connected to net blk_addr[11].

Each is now grounded at the node of the net that lists it, which is what the timer does with the
original file, and the flat load stops on any warning while it reads the merged SPEF.

========================================== =================== =================
Final tile and top, SS                     ``-path`` per copy  merged SPEF
========================================== =================== =================
Drivers without parasitics                 363,418 (a)         964
of them with loads                         not counted         0
Annotated on one side of a tile pin        1,326 (a)           0
Nets joined across tile pins               none                5,830
========================================== =================== =================

(a) with the routed tile and the placed top, whose own nets had no SPEF.

Results
-------

Three builds were measured. The second one's top put the tile clock pins about 300 ps later, so the
insertion, skew and tile pin limits failed and the links and scan inputs into ``u_tile_0`` missed
setup. The top alone, timed with the tile's slow model, gave the same pins (636 to 696 ps). The
third build, whose top and tile both came from the back end's final runs, meets every limit. Its
flat hold slack of 6.8 ps at FF equals the tile's own sign-off figure, and its top registers sit
exactly 20.0 ps from the tiles' mean, at the limit.

===================================== ========== ============ ============ ==============
Check                                 Limit      Views 02:10  Views 02:47  Sign-off 03:09
===================================== ========== ============ ============ ==============
Setup WNS, func, SS                   0 ps       +3.1         -302.0       +25.7
Hold WNS, func, FF                    0 ps       +8.0         -47.8        +6.8
Setup WNS, shift, SS                  0 ps       +350.7       +12.2        +340.5
Hold WNS, shift, FF                   0 ps       +8.0         -41.0        +7.3
``clk`` insertion, SS                 595 ps     493.8        857.9        501.2
Skew across all registers             100 ps     41.7         104.0        48.9
Tile clock pins, spread               30 ps      8.8          55.3         13.7
Top registers from the tiles' mean    20 ps      14.7         17.2         20.0
Inside a tile, worst                  40 ps      29.0         30.4         29.9
Tile cells at synthesis               58%        57.9%        57.9%        57.9%
Top west region at synthesis          52%        52.0%        52.0%        52.0%
Channels, widest                      10 um      5.40         5.40         5.40
SLVT share, whole block               25%        6.21%        7.68%        7.51%
Hold cells over cell area, worst      8%         6.48% (top)  6.90% (top)  6.33% (top)
Register clock slew, TT (note only)   60 ps      34.9         55.5         45.6
===================================== ========== ============ ============ ==============

The placed figures of the third build, for information: the tile's cells fill 71.3% of its core
less the keep-out and the top's cells and SRAMs 63.7% of its west region. Hold cells are the
``hold<N>`` instances of the repair steps, delay cells HB1xp67 to HB4xp67 and a few BUFx2 to
BUFx6f. No SDC sets a clock-path max transition, so the clock-slew check reads the register clock
pins at TT only.

IR drop and what was not checked
--------------------------------

The IR drop across the levels ran after the checks above, once the top's full sign-off run had
ended (05:19). It fails by far, and the top's own ir check fails too::

  FAIL VDD: tile 0.302% (2.11 mV) and top 8.031% (56.20 mV) add to 8.333%, limit 3
  FAIL VSS: tile 0.299% (2.09 mV) and top 7.988% (55.90 mV) add to 8.287%, limit 3

The worst drops are at SRAMs in the west column (x = 8.36 um). No fix has been tried.

The slew check at every clock-tree pin ran only on the test design, since no SDC sets
a clock-path limit. The top's parasitics in the third run came from a sign-off run of its timing
and layout checks whose routing check timed out. Its DEF is the final one.

Definitions for the 176.04 um outline
-------------------------------------

With the outline sized from the final layout, three checks changed. Utilization is now a figure of
the final layout: every placed cell except fill and decap, tap cells and the top's six SRAMs
included, over the tile's core less the keep-out and over the top's west region, which now ends
where its rows end. It must lie from 55% to 58% in the tile and from 49% to 52% at the top. The
synthesized shares are notes. The top registers' 20 ps share against the tiles' mean is read at FF
as well as SS. The clock-slew check now needs the mode's SDC to set the clock-path limit (75 ps in
every SDC) and judges every clock-tree pin at SS, FF and TT in both modes.

The third build above was read again with the new definitions and the current SDCs, from copies of
its sign-off netlists and parasitics. The new tile (06:12) and top (06:32) were read from their DEFs
only, since their sign-off parasitics did not exist yet::

  FAIL tile: 47085 placed cells of 6,878.5 um2 over 9,558.3 um2 of core less the keep-out's 400 um2, 72.0%, window 55 to 58
  FAIL top: 4,401.7 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 73.224 x 140.400 um, 63.9%, window 49 to 52
  FAIL top_registers/FF: 4357 top registers at 268.1 to 287.9 ps, tiles' mean 307.5 ps, 39.3 ps off, limit 20 ps, margin -19.3 ps
  pass clock_slew/func/SS: 75596 pins, worst 58.8 ps at u_output_buffer.write_pointer[1]$_SDFFE_PP0P_/CLK, 0 over 75 ps, margin 16.2 ps

===================================== ============ =================== ====================
Check                                 Limit        Third build, 140.4  New DEFs, 176.04
===================================== ============ =================== ====================
Tile, final layout                    55% to 58%   72.0% (miss)        56.8%
Top west region, final layout         49% to 52%   63.9% (miss)        49.8%
Channels, widest                      10 um        5.40                5.67
Top registers from the tiles' mean    20 ps        20.0 SS, 39.3 FF    not run
                                                   (miss at FF)
Clock slew, worst, SS, FF, TT         75 ps        58.8, 45.4, 47.1    not run
===================================== ============ =================== ====================

The clock-slew figures are the same in func and shift. The 75,596 pins traced in each mode are the
2 clock ports, 4,017 inputs and 4,017 outputs of buffers, inverters and gates (16 of the inputs load
the tiles' clock pins), 67,554 register clock pins and 6 SRAM clock pins. The flat clock checks of
the new outline wait for its sign-off parasitics.
