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
