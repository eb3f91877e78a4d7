Clock arrivals on the flow's and the sign-off parasitics
========================================================

The clock check across both levels (``make check-clock-tree``) holds the top's own registers within
20 ps of the tiles' mean register arrival at SS and at FF. It was run on the final layouts of the working build of
commit 6e88b88 (the 833 ps clock and the packer's return register, before the west region was
frozen, so the die was 681.696 um long) with two sets of parasitics. The first is the SPEF that the views stage writes with the router's
extraction, one file a level (``build/bce_tile/views/bce_tile.spef`` and
``build/bce_top/views/bce_top.spef``), linked once as SS and once as FF. The second is the SPEF of
the sign-off runs (``build/signoff/<level>/parasitics/SS.spef`` and ``FF.spef``). Netlists, spare
lists and constraints were the check's defaults for ``6_final``. The top's sign-off run of that build ended
with SIGNOFF FAIL on its IR drop check alone (a bump feed point off the longer die), after its
parasitics had been written.

The clock arrivals were then read again in a scratch timer session on each merged SPEF, at every pin
of the top's hops, delay line, feeds and trunk, at the first clock load inside each tile and at
every register. Each net of the trunk was also compared directly in the two SPEFs.

Result
------

The flow's SPEF puts the top registers 20.8 ps from the tiles' mean at SS, and the sign-off SPEF
17.6 ps, a gap of 3.2 ps. At FF there is no gap (16.5 and 16.6 ps). The flow's SPEF fails the
limit at SS by 0.8 ps. Flow's SPEF::

  FAIL top_registers/SS: 4544 top registers at 460.7 to 485.6 ps, tiles' mean 481.5 ps, 20.8 ps off, limit 20 ps, margin -0.8 ps
  pass top_registers/FF: 4544 top registers at 292.8 to 308.1 ps, tiles' mean 309.3 ps, 16.5 ps off, limit 20 ps, margin 3.5 ps
  pass tile_pins/SS: tile clock pins at 310.5, 302.4, 312.2, 303.6, 310.2, 302.0, 309.2, 301.3 ps, spread 11.0 ps, limit 30 ps, margin 19.0 ps

Sign-off SPEF::

  pass top_registers/SS: 4544 top registers at 469.2 to 493.8 ps, tiles' mean 486.9 ps, 17.6 ps off, limit 20 ps, margin 2.4 ps
  pass top_registers/FF: 4544 top registers at 300.0 to 316.1 ps, tiles' mean 316.6 ps, 16.6 ps off, limit 20 ps, margin 3.4 ps
  pass tile_pins/SS: tile clock pins at 316.3, 307.3, 321.1, 310.5, 316.9, 307.8, 315.1, 306.7 ps, spread 14.4 ps, limit 30 ps, margin 15.6 ps

Arrivals by segment, in ps, each the mean of the early and late arrival as the check takes it:

============================================== ============ ============ ============ ============
Segment                                        Flow, SS     Sign-off, SS Flow, FF     Sign-off, FF
============================================== ============ ============ ============ ============
``clk`` port to ``clk_hop_0/A``                12.7         12.5         7.5          7.4
Hops, ``clk_hop_0/A`` to ``clk_delay_0/A``     213.4        221.6        144.0        151.3
Delay line to ``clk_delay_2/Y``                79.5         79.4         47.1         47.1
Top tree to the top registers, mean            163.9        163.9        100.1        100.2
Top registers, earliest                        460.7        469.2        292.8        300.0
Top registers, latest                          485.6        493.8        308.1        316.1
Feeds and trunk to the tile clock pins, mean   293.8        300.3        193.6        201.2
Tile clock pins, mean                          306.4        312.7        201.1        208.6
Tile clock pins, spread                        11.0         14.4         10.4         13.9
Tile trees, pin to registers, mean             175.1        174.2        108.3        108.0
Tiles' register mean                           481.5        486.9        309.3        316.6
Top registers from the tiles' mean             20.8         17.6         16.5         16.6
============================================== ============ ============ ============ ============

The delay line and the top's own tree read the same on both sets. Everything that differs lies on
the hops, the feeds and trunk, and the tile trees.

Cause
-----

The flow's SPEF reads worse because the router's extraction gives the tiles' side of the clock more
capacitance than the sign-off extraction does. The tile's clock nets (``clk`` and 381 ``clknet_*``
nets, leaving out those of ``ring_clk``) carry 2,466 fF a tile against 2,226 fF (10.8% more), and
the 14 feed and trunk nets on M6 carry 145.2 fF against 140.2 fF (3.6% more). The six hop nets on M7
that lead to the top registers carry 71.9 fF against 72.0 fF. The tiles' mean therefore comes later
on the flow's SPEF while the top registers do not. With every net of the flow's SPEF scaled to its
total in the sign-off SPEF, the top registers stayed at 460.7 ps and the tiles' mean moved 5.6 ps
earlier, so the figure fell from 20.8 to 15.2 ps at SS (16.5 to 13.6 ps at FF). Scaling the tile's
SPEF alone gave 18.7 ps, so the tile's own nets account for 2.1 ps (1.8 ps of it in the trees) and
the top's trunk nets for 3.5 ps.

A second difference works the other way. The sign-off extraction keeps each straight wire as one
resistor, splits its ground capacitance between the two ends and puts all of its coupling on the
downstream node. The router's extraction cuts the wire into pieces of about 50 ohm and spreads the
coupling along it. On the 23 trunk nets of the top (hops, delay line, feeds and trunk) the sign-off
SPEF has 29 resistors of 200 to 998 ohm (up to an 80 um hop on M7, or a span of about 72 um over a
tile on M6), and all 29 carry their coupling (81.6 fF in all) at the far end. On ``clk_hop_2_out``
5.9 fF of coupling sits behind 998 ohm, which gives an Elmore delay to ``clk_hop_3/A`` of 10.3 ps
against 7.2 ps on the flow's SPEF, with total capacitance within 0.2 fF. From ``clk_trunk_24_out``
to ``u_tile_2`` the sign-off SPEF gives 7.5 ps and the flow's SPEF 4.7 ps. This delays both
branches. With the coupling at every node of the sign-off SPEF moved half to the other end of the
node's longest resistor, the top registers came 7.2 ps earlier, the tiles' mean 9.3 ps earlier and
the figure fell from 17.6 to 15.6 ps at SS (16.6 to 14.2 ps at FF). The tiles' branch gains more
because it crosses nine such nets and the hop branch six. The same change on the 23 trunk nets alone
gave 16.1 ps, so the trunk carries most of it.

At SS the 3.2 ps gap is therefore 5.6 ps of extra capacitance on the tiles' side in the flow's SPEF,
less 2.0 ps of far-end coupling on the trunk in the sign-off SPEF, less 0.4 ps that remains between
the two adjusted sets. At FF the same parts are 2.9, 2.4 and 0.6 ps, and the gap is gone.

================================================== =========== =========== ================ ===============
Parasitics                                         Figure, SS  Figure, FF  Top earliest, SS Tiles' mean, SS
================================================== =========== =========== ================ ===============
Flow's SPEF                                        20.8        16.5        460.7            481.5
Flow's SPEF, tile nets scaled to sign-off totals   18.7        15.4        460.7            479.4
Flow's SPEF, every net scaled to sign-off totals   15.2        13.6        460.7            475.9
Sign-off SPEF, coupling split on every net         15.6        14.2        462.0            477.6
Sign-off SPEF, coupling split on 23 trunk nets     16.1        14.6        462.0            478.2
Sign-off SPEF                                      17.6        16.6        469.2            486.9
================================================== =========== =========== ================ ===============

Scaling multiplies every ground and coupling capacitor of a net by one factor, so that the net's
total matches the other SPEF and its distribution stays. The split writes the moved half as a
grounded capacitor, which the check's merge does with every coupling capacitor in any case. Both
variants are timing experiments and not extractions.

Extractions compared
--------------------

Both extractions use the platform's ``rcx_patterns.rules`` at model index 0 and write one
extraction for every corner. The sign-off SS, FF and TT files of each level are byte for byte the
same. Both top SPEFs see the tiles as the same abstract (``build/bce_tile/views/bce_tile.lef``), and
neither has a node inside a tile. No loaded net is missing from either set. The flow's top SPEF
has 16 more nets, the unused inputs ``pix_data[48]`` to ``pix_data[63]``, with pin capacitance only.

============================== ============================== ==============================
Item                           Flow's SPEF                    Sign-off SPEF
============================== ============================== ==============================
Cut resistance                 Resistors of 17.2 and 11.7     Set for each cut, 17.2 ohm on
                               ohm at layer changes, none in  V1 to V3, 11.8 on V4 and V5,
                               the tech LEF                   8.2 on V6 and V7, 6.3 above
Resistance, all nets           12.59 MOhm tile, 9.17 top      12.84 MOhm tile, 9.34 top
Resistors                      390,560 tile, 272,091 top      360,301 tile, 237,185 top
Coupling pairs                 191,240 tile (4.6 pF),         561,354 tile (9.3 pF),
                               135,336 top (3.6 pF)           331,331 top (6.5 pF), below
                                                              0.1 fF grounded
Capacitance, all nets          41.7 pF tile, 33.1 pF top      37.9 pF tile, 30.3 pF top
============================== ============================== ==============================

Each coupling pair is written in both nets' sections in both SPEFs. The flow's SPEF has fewer
coupling pairs and more ground capacitance, and its total is about 10% higher on both levels.
Resistance agrees within 2% on all nets and within 0.5% on the trunk nets, and via resistance is
present in both.

Commands
--------

The scripts are in ``scripts/clock_parasitics`` and write into ``build/trace_spef``; they are not part of the flow::

  mkdir -p build/trace_spef/view/bce_tile build/trace_spef/view/bce_top
  for corner in SS FF; do
    ln -sf ../../../bce_tile/views/bce_tile.spef build/trace_spef/view/bce_tile/$corner.spef
    ln -sf ../../../bce_top/views/bce_top.spef build/trace_spef/view/bce_top/$corner.spef
  done
  make check-clock-tree CHECK_STAGE=6_final CHECK_DIR=build/trace_spef/view \
    CHECK_TILE_PARASITICS=build/trace_spef/view/bce_tile/CORNER.spef \
    CHECK_TOP_PARASITICS=build/trace_spef/view/bce_top/CORNER.spef
  make check-clock-tree CHECK_STAGE=6_final CHECK_DIR=build/trace_spef/signoff \
    CHECK_TILE_PARASITICS=build/signoff/bce_tile/parasitics/CORNER.spef \
    CHECK_TOP_PARASITICS=build/signoff/bce_top/parasitics/CORNER.spef

  # arrivals along the tree on a set's merged SPEF
  scripts/clock_parasitics/trace.sh view SS
  scripts/clock_parasitics/trace.sh signoff SS
  python3 scripts/clock_parasitics/segments.py build/trace_spef/view/segments_SS.tsv build/trace_spef/signoff/segments_SS.tsv

  # trunk nets and their Elmore delays
  python3 scripts/clock_parasitics/spef_nets.py build/bce_top/views/bce_top.spef \
    build/signoff/bce_top/parasitics/SS.spef --match '^clk_(hop|delay|feed|trunk)'
  python3 scripts/clock_parasitics/elmore.py build/signoff/bce_top/parasitics/SS.spef '^clk_(hop|delay|feed|trunk)'

  # variants, each linked as SS and FF and checked as above
  python3 scripts/clock_parasitics/split_coupling.py build/signoff/bce_top/parasitics/SS.spef --match . \
    -o build/trace_spef/split_all/bce_top/SS.spef
  python3 scripts/clock_parasitics/split_coupling.py build/signoff/bce_top/parasitics/SS.spef \
    --match '^clk_(hop|delay|feed|trunk)' -o build/trace_spef/split_trunk/bce_top/SS.spef
  python3 scripts/clock_parasitics/scale_caps.py build/bce_tile/views/bce_tile.spef \
    --reference build/signoff/bce_tile/parasitics/SS.spef -o build/trace_spef/view_scaled/bce_tile/SS.spef

The variant with every net split takes the tile's sign-off SPEF through ``split_coupling.py`` in the
same way, and the scaled variants take the top's SPEF through ``scale_caps.py``. One check of both
corners takes about 9 minutes on 4 threads. The merged SPEF of each variant was removed after its
check, and the same make command writes it again.

Not checked
-----------

The layouts of releases 1.3 and 1.4 were not run again, so their gaps of 6.8 and 4.6 ps are not
broken down here. Since the two effects above have opposite signs and depend on the trunk's
coupling, their balance can differ from one layout to the next. Why the router's extraction finds
fewer coupling pairs and more ground capacitance was not settled, and which of the two totals is
nearer the silicon was not judged, since no reference extraction was run. The split and the
scaling are approximations, and 0.4 ps at SS (0.6 ps at FF) stays unexplained between them. TT,
the shift mode and ``ring_clk`` were not compared.
