Checks across both levels
=========================

Run: ``make own-checks CHECK_STAGE=6_final`` on 4 threads, with each level's netlist and SPEF
taken from its views (``CHECK_TILE_NETLIST``, ``CHECK_TOP_NETLIST``, ``CHECK_TILE_PARASITICS`` and
``CHECK_TOP_PARASITICS``), because no sign-off run of the top had extracted its own parasitics yet.
The views hold one extraction, which is read for every corner. The files were copied before each
run, since the back end was rebuilding both levels at the time. The checks take 37 to 41 minutes,
most of it in the three flat sessions.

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

Two builds were measured. The second one's top puts the tile clock pins about 300 ps later, so
the insertion, skew and tile pin limits fail and the links and scan inputs into ``u_tile_0`` miss
setup. The top alone, timed with the tile's slow model, gives the same pins (636 to 696 ps).

===================================== ========== ==================== ====================
Check                                 Limit      Views of 02:10       Views of 02:47
===================================== ========== ==================== ====================
Setup WNS, func, SS                   0 ps       +3.1                 -302.0
Hold WNS, func, FF                    0 ps       +8.0                 -47.8
Setup WNS, shift, SS                  0 ps       +350.7               +12.2
Hold WNS, shift, FF                   0 ps       +8.0                 -41.0
``clk`` insertion, SS                 595 ps     493.8                857.9
Skew across all registers             100 ps     41.7                 104.0
Tile clock pins, spread               30 ps      8.8                  55.3
Top registers from the tiles' mean    20 ps      14.7                 17.2
Inside a tile, worst                  40 ps      29.0                 30.4
Tile cells at synthesis               58%        57.9%                57.9%
Top west region at synthesis          52%        52.0%                52.0%
Channels, widest                      10 um      5.40                 5.40
SLVT share, whole block               25%        6.21%                7.68%
Hold cells over cell area, worst      8%         6.48% (top)          6.90% (top)
Register clock slew, TT (note only)   60 ps      34.9                 55.5
===================================== ========== ==================== ====================

The placed figures, for information: the tile's cells fill 71.3% of its core less the keep-out
and the top's cells and SRAMs 62.2% of its west region. Hold cells are the ``hold<N>`` instances
of the repair steps, delay cells HB1xp67 to HB4xp67 and a few BUFx2 to BUFx6f. No SDC sets a
clock-path max transition, so the clock-slew check reads the register clock pins at TT only.

Not checked
-----------

The IR drop across the levels did not run: the top has no full sign-off report yet. The tile's
own report gave 0.311% on VDD and 0.294% on VSS, which leaves 2.69% for the top. The flat checks
have not yet read the sign-off runs' own parasitics of each corner, which are their default input.
The slew check at every clock-tree pin only ran on the test design, since no limit is set.
