Hold cells at the tile's link and scan inputs
==============================================

The final tile of release 1.3 carries 6,482 hold cells (457.6 um2, 6.6% of its cell area). This
record traces them to the ends they feed, looks for a cause in the clock tree, and keeps one change
to the tree's sink clustering. The port budgets, the RTL and the sign-off configuration are
unchanged.

Runs
----

The tile was built with ``make final LEVEL=bce_tile THREADS=4`` on 4 threads. The hold cells were
counted with ``make hold-report``, which reads a stage's database with placement, global-route or
extracted wires (``HOLD_REPORT_WIRES``), follows each hold cell through buffers to the ends it feeds
and back to its source, and groups it by those ends. Its total equals the hold group of
``scripts/area_groups.py`` on every layout below. Clock arrivals are read as the port budgets read
them, midway between the early and the late arrival of each register clock pin. Each trial reran
the clock tree stage (and, for the two kept for comparison, the stages after it) from the same
placed tile with one setting changed on make's command line.

Hold paths before
-----------------

At the final layout the hold cells stand on these ends. A cell before several groups is split
among them.

=================================== =========== ========= =========== =========
Group of ends                       4_cts cells 4_cts um2 Final cells Final um2
=================================== =========== ========= =========== =========
Chain input (``cand_in_*``)         895         82.0      1,372       112.2
Return input (``ret_in_*``)         619         60.1      1,051       88.3
Texel input (``tex_in_*``)          324         29.6      483         39.6
Chain output stage                  171         10.3      241         14.4
Scan inputs                         57          5.5       80          6.9
Scan links                          2,136       130.0     2,980       179.3
Other ends                          199         12.6      275         17.0
Total                               4,401       330.0     6,482       457.6
=================================== =========== ========= =========== =========

The return and texel output stages take no hold cell. A typical link input at FF in the final
layout, with the register that the budgets count from (``u_quantizer.g_buffer[0]`` here)::

  104.27 ^ u_quantizer.g_buffer[0].buffer_endpoint[120]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -60.00   44.27 ^ input external delay
   11.42   56.01 ^ input604/Y (HB1xp67_ASAP7_75t_L)
   29.34   85.35 ^ hold5140/Y (HB4xp67_ASAP7_75t_L)
   ...
    0.06  158.77 ^ u_links.tex_data[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.85  128.56 ^ u_links.tex_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  136.56   clock uncertainty
   -4.70  131.85   library hold time
          26.91   slack (MET)

Cause
-----

The first tile tree of release 1.2 clocked the link registers up to 47 ps after the tile's mean
(run record Tile clock tree, routing and sign-off, section Hold). The tree of release 1.3 no longer
does. Both gated stages of every link sit within a few ps of the mean at the tree, at global
routing and in the final layout:

================== =============== =============== ===============
Stage              4_cts, FF (ps)  Final, SS (ps)  Final, FF (ps)
================== =============== =============== ===============
Texel input        +1.7            +4.2            +2.7
Texel output       +4.2            +5.1            +4.4
Return input       -3.5            -1.1            -2.1
Return output      -3.3            -1.1            -2.1
Chain input        -2.0            +2.8            -0.4
Chain output       +0.3            +3.7            +0.9
================== =============== =============== ===============

The means are against the tile's mean arrival (115.6 ps at FF and 189.6 ps at SS in the final
layout), and no register of these stages lies more than 10.1 ps from it. A link input therefore
needs its hold cells for the budget itself. The data must arrive 60 ps of budget, 8 ps of hold
uncertainty and about 12 ps of derate after the capture edge, because a path from a port gets no
pessimism removal and the 5% derates act on the whole 115 ps of insertion at both ends. With the
flow's 5 ps margin and a hold time of -4.7 ps, the input buffer's 12 ps leaves about 68 ps for
delay cells, which is four or five HB cells a bit. Moving the capture clock by a few ps changes
that by less than one HB1xp67 (about 10 ps at FF).

The scan links take the most cells. Most of them join two registers whose clocks arrive within
2 ps of each other. The SI pin's hold time (+4.7 ps), the uncertainty and the derate on the
uncommon part of the two clock paths then exceed the 34 ps clock-to-QN, so one cell is needed
whatever the skew. Links between branches that differ by more take more cells, so these cells
follow the tree's spread.

Two further sources were seen and left alone, because they do not lie in the clock tree. The route
stage repairs on global-route wires and adds about 1,300 cells there (555 input buffers resized to
HB cells among them), for 212 ends short of the margin. In the final layout the path above ends
26.9 ps above zero, so part of that repair is not needed after extraction. The shift-mode round of
the ECO stage inserts 717 hold buffers for its single end under the margin (the scan enable,
-20.5 ps), and most of them land on scan links.

Attempts
--------

Each attempt changed one setting of the clock tree stage. The figures are at the tree, with
placement wires, except where the final layout is given.

============================== ========== ========= ========== ========== ===========
Tree                           Hold cells um2       clk mean   clk spread Setup, SS
                                                    SS (ps)    SS (ps)    (ps)
============================== ========== ========= ========== ========== ===========
Release 1.3 (32 sinks, 30 um)  4,401      330.0     199.9      20.2       +27.7
Skew bound 20 ps               4,610      345.9     243.5      19.9       +26.6
Skew bound 12 ps               4,610      345.9     243.5      19.9       +26.6
40 sinks within 45 um          4,232      318.7     203.4      10.4       +25.4
40 sinks within 35 um          4,163      317.7     201.8      29.1       +27.0
48 sinks within 50 um          4,351      327.4     200.1      27.6       +25.2
24 sinks within 20 um          4,449      342.3     209.1      30.4       +20.1
============================== ========== ========= ========== ========== ===========

A tighter skew bound gave the same tree at 20 and 12 ps, one level deeper, with 44 ps more
insertion and more hold cells at the link inputs, since the derates grow with the insertion.
Larger clusters took out leaf buffers and moved the link stages no further than 3 ps from the mean.
The two clusterings of 40 sinks were taken to the final layout:

========================== ========== ========= ============ ========== ==========
Final layout               Hold cells um2       Cell area    clk mean   Setup, SS
                                                (um2)        SS (ps)    (ps)
========================== ========== ========= ============ ========== ==========
Release 1.3                6,482      457.6     6,940.6      189.6      +28.4
40 sinks within 45 um      6,374      450.8     6,915.2      194.2      +25.8
40 sinks within 35 um      6,280      448.3     6,908.8      188.7      +30.1
========================== ========== ========= ============ ========== ==========

The budgets were also read again once the wires were known in the route, ECO and final stages,
because each stage picks the register that the port budgets count from when it reads the
constraints, before any wire is estimated. In the final layout that register lay 2.1 ps before the
mean at FF. The rebuilt tile had 6,476 hold cells (456.8 um2), so the change was not kept.

Kept fix
--------

The tile's clock sinks are clustered 40 at a time within 35 um (``CTS_CLUSTER_SIZE`` and
``CTS_CLUSTER_DIAMETER`` in ``flow/backend.mk``, 32 and 30 um before). Of the two final layouts
above it removes more hold cells, keeps the mean below release 1.3's and gives the best setup
slack. The tree builder's result moves by several ps between nearby settings, so the gain was
judged on the final layout and not on the trend of the table.

Before and after
----------------

Final layouts of ``make final LEVEL=bce_tile THREADS=4``, with the flow's extraction. The hold
slack is at FF in each mode.

=========================================== ================ ================
Figure                                      Release 1.3      Kept
=========================================== ================ ================
Hold cells, chain input                     1,372 (112.2)    1,321 (111.8)
Hold cells, return input                    1,051 (88.3)     1,110 (92.7)
Hold cells, texel input                     483 (39.6)       464 (38.9)
Hold cells, chain and return output stages  241 (14.4)       139 (8.1)
Hold cells, scan inputs                     80 (6.9)         84 (7.1)
Hold cells, scan links                      2,980 (179.3)    2,929 (175.3)
Hold cells, other ends                      275 (17.0)       233 (14.6)
Hold cells, total (um2)                     6,482 (457.6)    6,280 (448.3)
Other buffers and inverters (um2)           348.2            310.9
Single INVx1 (um2)                          308.3            320.5
Cell area (um2)                             6,940.6          6,908.8
Cells                                       46,499           46,330
clk mean arrival, SS (ps)                   189.6            188.7
clk arrival range, SS (ps)                  176.1 to 204.5   174.2 to 204.7
Link input stages against the mean, FF (ps) -2.1 to +2.7     -2.4 to +2.0
Link output stages against the mean, FF     -2.1 to +4.4     -2.2 to +3.1
Setup WNS, SS, func (ps)                    +28.4            +30.1
Hold WNS, FF, func and shift (ps)           +8.4             +7.9
=========================================== ================ ================

Hold cells are given as count (um2). The link stages' rows give the range of the stage means.

Sign-off
--------

``signoff run signoff/bce_tile.toml --only slack,clocks,goals -j 4`` judged the kept layout. The
slack check passed (30 of 30 items) and the clocks check passed (16 of 16). The goals check failed
on its two area and power items, whose figures such a partial run does not measure. Its two clock
goals passed.

=============================== ============ ============ ==========
Figure                          Release 1.3  Kept         Bound
=============================== ============ ============ ==========
Setup slack, worst mode/corner  +37.0 ps     +36.0 ps     0
Hold slack, worst mode/corner   +8.1 ps      +7.8 ps      0
Mean clk arrival, SS            188.9 ps     188.0 ps     200 ps
clk skew                        26.9 ps      30.3 ps      40 ps
Port register skew                           15.7 ps      45 ps
Clock slew at registers, TT                  31.3 ps      60 ps
=============================== ============ ============ ==========

Not checked
-----------

The whole sign-off, the hand-off views and the top were not run. The top balances its trunks to the
tile's view latency, and the tile's mean arrival moved by less than 1 ps, so the tile clock pins and
the top registers' share should not move by more than that. The other ends' groups were not traced
further.
