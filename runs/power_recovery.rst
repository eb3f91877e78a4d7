Power recovery
==============

The block's power at the bench's workload (TT, the sign-off command's power check over the
``test=workload`` run) fell from 178.1 mW in release 1.1 to 162.1 mW in release 1.2, and each tile
from 17.9 to 15.9 mW, against the goals of 165.0 and 16.1 mW, at the same 1.1 GHz and on the same
outlines. The saving comes from clock gates on the tile's link and chain data registers, which
release 1.1 clocked in every cycle.

Release 1.1
-----------

Run: the sign-off run of the release 1.1 build of commit 23cafe7 (``runs/release_1_1.rst``), read
by ``scripts/signoff/power_breakdown.py`` at each level::

  python3 scripts/signoff/power_breakdown.py --run TILE_RUN
  python3 scripts/signoff/power_breakdown.py --run TOP_RUN --tile-run TILE_RUN

where ``TILE_RUN`` and ``TOP_RUN`` are that run's folders of ``bce_tile`` and ``bce_top``. The
power is the sign-off command's, at TT over the bench's workload run (``test=workload``), one row
per leaf instance. The script sorts every row into one group, so the groups add to the instance
rows; the clock tree is every buffer and inverter from a clock port (``clk``, ``ring_clk``) to the
register, clock-gate and macro clock pins of the final netlist, and a register is behind a gate when
its clock pin traces back through an ICG cell. Leakage is inside the groups as well and is given
on its own line. Shares are of the level's ``power_mw``; at the top it holds the eight tiles, each
at its own run's 17.892 mW, and the limits' 1.5 mW for each SRAM beside the SRAMs' Liberty power,
and neither is a row of the instance table.

``bce_tile``:

================================================ ====== ====== ====== ===========
Group                                             Cells     mW  Share Internal mW
================================================ ====== ====== ====== ===========
Clock tree (buffers and inverters on clock nets)    411  3.262  18.2%       1.281
Clock gates (ICG)                                    37  0.033   0.2%       0.025
Registers behind a gate                           3,970  1.470   8.2%       1.265
Registers clocked every cycle                     3,923  6.825  38.1%       6.126
Logic                                            21,775  4.118  23.0%       2.146
Buffers and inverters (not on clock nets)        10,054  2.078  11.6%       0.298
Hold cells (named hold<N> by hold repair)         5,337  0.106   0.6%       0.063
Physical cells (fill, decap, tap, tie)           45,911  0.000   0.0%       0.000
Instance rows                                    91,418 17.892 100.0%
power_mw of report.json                                 17.892 100.0%
Leakage (inside the groups above)                        0.075  0.42%
================================================ ====== ====== ====== ===========

============== ===== =================== ===== ======================
Module         Flops Clocked every cycle    mW mW clocked every cycle
============== ===== =================== ===== ======================
u_error_path   2,454               2,146 4.716                  4.343
u_links          740                 740 0.992                  0.992
u_best           857                 617 0.855                  0.816
u_bounds         533                 233 0.815                  0.471
u_quantizer    1,631                  45 0.656                  0.071
u_block_store  1,536                   0 0.127                  0.000
u_config_stage    81                  81 0.111                  0.111
u_ring_segment    57                  57 0.014                  0.014
(top level)        4                   4 0.007                  0.007
All registers  7,893               3,923 8.295                  6.825
============== ===== =================== ===== ======================

========== ============= ===== =================== =====
Clock port Behind a gate    mW Clocked every cycle    mW
========== ============= ===== =================== =====
clk                3,970 1.470               3,860 6.809
ring_clk               0 0.000                  63 0.016
========== ============= ===== =================== =====

``bce_top``:

=========================================================== ======= ======= ====== ===========
Group                                                         Cells      mW  Share Internal mW
=========================================================== ======= ======= ====== ===========
Clock tree (buffers and inverters on clock nets)                392   2.197   1.2%       1.139
Clock gates (ICG)                                                53   0.053   0.0%       0.040
Registers behind a gate                                       4,140   2.142   1.2%       1.968
Registers clocked every cycle                                   270   0.323   0.2%       0.314
Logic                                                        12,164   1.388   0.8%       0.741
Buffers and inverters (not on clock nets)                     8,873   1.146   0.6%       0.281
Hold cells (named hold<N> by hold repair)                     4,118   0.125   0.1%       0.073
SRAMs (fakeram macros, by Liberty)                                6  18.570  10.4%      17.768
Hardened blocks (rows of the instance table)                      8   0.000   0.0%       0.000
Physical cells (fill, decap, tap, tie)                       85,885   0.000   0.0%       0.000
Instance rows                                               115,909  25.943  14.6%
8 x bce_tile at 17.892 mW, by its own run                         8 143.136  80.4%
Rest of power_mw (the limits' 1.500 mW for each of 6 SRAMs)           9.000   5.1%
power_mw of report.json                                             178.079 100.0%
Leakage (inside the groups above)                                     0.854  0.48%
=========================================================== ======= ======= ====== ===========

=============== ===== =================== ===== ======================
Module          Flops Clocked every cycle    mW mW clocked every cycle
=============== ===== =================== ===== ======================
u_one_region    2,863                  48 2.064                  0.076
u_feeder          140                  44 0.112                  0.066
u_pixel_port      150                  13 0.090                  0.022
u_config           48                  48 0.066                  0.066
u_output_buffer    22                  22 0.029                  0.029
u_block_port      383                   7 0.026                  0.010
u_packer          318                   2 0.025                  0.003
u_addr_fifo       413                  13 0.019                  0.017
u_ring             59                  59 0.015                  0.015
u_epoch            10                  10 0.014                  0.014
u_reset_sync        2                   2 0.003                  0.003
(top level)         2                   2 0.003                  0.003
All registers   4,410                 270 2.465                  0.323
=============== ===== =================== ===== ======================

========== ============= ===== =================== =====
Clock port Behind a gate    mW Clocked every cycle    mW
========== ============= ===== =================== =====
clk                4,140 2.142                 211 0.308
ring_clk               0 0.000                  59 0.015
========== ============= ===== =================== =====

What dominates
~~~~~~~~~~~~~~

In the tile, the registers clocked every cycle take 6.83 mW of 17.89 (38%): 3,923 of the 7,893
flops, about 1.7 uW each against 0.37 uW for a flop behind a gate, and 6.13 mW of it is internal
power, which the clock's toggling spends in the flop whether its data changes or not. Half the flops
are behind the 37 gates and take only 1.47 mW. The clock tree comes next with 3.26 mW (18%), then
logic with 4.12 mW and buffers and inverters with 2.08 mW. By module, ``u_error_path`` holds 2,146
of the every-cycle flops and 4.34 mW of their 6.83 mW; ``u_links`` (740, 0.99 mW), ``u_best``
(617 of 857, 0.82 mW) and ``u_bounds`` (233 of 533, 0.47 mW) follow, while ``u_quantizer`` and
``u_block_store`` are almost wholly gated. Eight tiles make 143.1 mW of the top's 178.1 mW (80%),
so the tiles' every-cycle flops are 54.6 mW and the tiles' clock trees 26.1 mW of the whole block.
The top's own cells take 7.37 mW, of which the clock tree is the largest group (2.20 mW); 4,140 of
its 4,410 flops are behind a gate. The SRAMs take 18.57 mW by Liberty and 9.0 mW more from the
limits, 15.5% of the top's figure together; hold cells and leakage are small at both levels.

Against the release plan's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's tile total (17.9 mW), registers (8.3 mW, 7.4 mW internal), logic (4.1 mW), buffers and
inverters (2.1 mW), hold cells (0.1 mW) and leakage (0.07 mW, here 0.075) agree. Its clock tree of
3.3 mW is the timer's clock group, which holds the clock gates: 3.262 mW of buffers and inverters
and 0.033 mW of ICG cells make the report's 3.295 mW. The same holds at the top (2.197 and
0.053 mW against 2.249 mW), and the registers of both levels add to the report's sequential power.
The top's own cells (25.943 mW of rows less 18.570 mW of SRAMs, 7.37 mW), the SRAMs' 18.6 mW and
the limits' 9.0 mW agree.

``u_links`` has 740 of 740 flops clocked every cycle here, not 734: the plan counted the ``clk``
domain only. The other six (``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_rst_out``,
``ring_ret_out_sdi``, ``ring_ret_out_update``) are clocked every cycle of ``ring_clk`` at 5 ns; the
clock-port table counts them apart (63 ``ring_clk`` flops in the tile, 0.016 mW). ``u_best`` agrees
(617 of 857).

Hold cells are the cells that hold repair names ``hold<N>``, as ``cell_mix.py`` counts them, not all
HB1xp67 to HB4xp67 cells: the flow also places HB cells as input buffers (``input<N>``, 679 in the
tile, 40 at the top) and in rebuffering (3 and 258), and hold repair also placed BUFx2 and BUFx4
cells (1 in the tile, 55 at the top). Counted by master, the tile's hold cells would be 6,018 cells
and 0.116 mW, still 0.1 mW; at the top, 4,361 cells and 0.156 mW against 4,118 and 0.125 mW by
name.

Without ``--tile-run`` the script takes each tile's power from the top report's note, which gives it
to 0.01 mW (17.89), and the SRAM additions then read 9.016 mW.

Cause
-----

In release 1.1 the tile's texel stream, return path and candidate chain were free-running
pipeline stages beside their valid flags: ``u_links`` clocked all 740 of its flops in every cycle
and ``u_best`` 617 of its 857, 1.85 mW of the tile's 17.9 mW with the leaf buffers beneath them. A
candidate and a winner pass a tile once a block (1 cycle in 32) and texels in 8 cycles of 32, so
almost all of that clocking loaded values that nothing read. These are the steady-state causes:
they cost the same at full throughput as at any other load. The quantizer had 45 flops on the free
clock, 14 of them the phase register with its reset; its fit flags, chosen mode and partition tags
(30 flops) load once a partition.

The error path's 2,146 every-cycle flops (4.3 mW) and the bounds pass's 233 (0.47 mW) are busy in
every cycle of a block at full throughput. Gating them in idle slots would save power only at
partial load: in the workload run that is reset, fill and drain, about 6% of the run, or roughly
0.26 mW a tile at the error path's share. This partial-load saving was not taken in this release,
and the figures below hold none of it.

Change
------

The RTL puts the data registers of each link and chain stage behind the clock-gate wrapper on the
valid that travels with them (specification, section Clock gating): one gate for each texel stage
and four for each return and chain stage, one for each quarter of the stage's 83 um of edge,
1,340 flops behind 18 new gates. The quantizer's fit flags and mode take one new gate for phases 5
and 6, and its partition tags move onto the existing gates of phase 7 and of the box, so 1,360
flops in all are newly behind a gate. Valid flags,
registers with a reset, the reset pipelines and the epoch stay on the free clock. The trial clock
tree on the release 1.1 placement came first (run record Trial clock tree). Hold on the link
inputs' gate enables is repaired in the ECO stage like every other hold path.

The tile's outline is frozen at release 1.1's 74.25 um (``DIE_WIDTH`` in the tile's settings): the
area estimate of the gated netlist, 0.3% smaller without the link multiplexers, had narrowed it by
one site, which moved the top's east bump column off its strap and failed the top's ``ir`` check
and the floorplan check in the first build.

Release 1.2
-----------

Run: the release run of release 1.2 (commit d8831b0, run record Release 1.2), whose sign-off
runs ended SIGNOFF PASS at both levels with the release bars, read by the same script with
``--before`` naming the release 1.1 runs::

  python3 scripts/signoff/power_breakdown.py --run TILE_RUN --before TILE_RUN_1_1
  python3 scripts/signoff/power_breakdown.py --run TOP_RUN --tile-run TILE_RUN \
    --before TOP_RUN_1_1 --before-tile-run TILE_RUN_1_1

``bce_tile``, before and after:

================================================ ============ =========== ========= ======== ======
Group                                            Cells before Cells after mW before mW after Change
================================================ ============ =========== ========= ======== ======
Clock tree (buffers and inverters on clock nets)          411         504     3.262    2.819 -0.443
Clock gates (ICG)                                          37          56     0.033    0.046 +0.013
Registers behind a gate                                 3,970       5,340     1.470    1.632 +0.162
Registers clocked every cycle                           3,923       2,553     6.825    4.985 -1.840
Logic                                                  21,775      21,637     4.118    4.128 +0.009
Buffers and inverters (not on clock nets)              10,054      10,036     2.078    2.196 +0.118
Hold cells (named hold<N> by hold repair)               5,337       5,677     0.106    0.114 +0.008
Leakage (inside the groups)                                                   0.075    0.082 +0.008
power_mw                                                                     17.892   15.919 -1.973
================================================ ============ =========== ========= ======== ======

============== ===== ================== ================= ========= ======== ======
Module         Flops Every cycle before Every cycle after mW before mW after Change
============== ===== ================== ================= ========= ======== ======
u_error_path   2,454              2,146             2,146     4.716    4.681 -0.035
u_links          740                740                14     0.992    0.144 -0.848
u_best           857                617                 3     0.855    0.081 -0.773
u_bounds         533                233               233     0.815    0.825 +0.010
u_quantizer    1,631                 45                15     0.656    0.625 -0.031
u_block_store  1,536                  0                 0     0.127    0.128 +0.000
u_config_stage    81                 81                81     0.111    0.111 -0.000
u_ring_segment    57                 57                57     0.014    0.014 -0.000
(top level)        4                  4                 4     0.007    0.007 +0.000
============== ===== ================== ================= ========= ======== ======

``bce_top``, before and after (the tiles at their own runs' power):

================================================ ============ =========== ========= ======== =======
Group                                            Cells before Cells after mW before mW after  Change
================================================ ============ =========== ========= ======== =======
Clock tree (buffers and inverters on clock nets)          392         397     2.197    2.008  -0.189
Clock gates (ICG)                                          53          53     0.053    0.051  -0.001
Registers behind a gate                                 4,140       4,140     2.142    2.139  -0.003
Registers clocked every cycle                             270         270     0.323    0.324  +0.001
Logic                                                  12,164      11,864     1.388    1.364  -0.024
Buffers and inverters (not on clock nets)               8,873       8,771     1.146    1.145  -0.000
Hold cells (named hold<N> by hold repair)               4,118       3,846     0.125    0.136  +0.011
SRAMs (fakeram macros, by Liberty)                          6           6    18.570   18.570  -0.000
Hardened blocks (rows of the instance table)                8           8     0.000    0.000  +0.000
8 x bce_tile                                                                143.136  127.355 -15.780
Rest of power_mw                                                              9.000    9.000  -0.000
Leakage (inside the groups)                                                   0.854    0.856  +0.002
power_mw                                                                    178.079  162.093 -15.985
================================================ ============ =========== ========= ======== =======

=============== ===== ================== ================= ========= ======== ======
Module          Flops Every cycle before Every cycle after mW before mW after Change
=============== ===== ================== ================= ========= ======== ======
u_one_region    2,863                 48                48     2.064    2.061 -0.003
u_feeder          140                 44                44     0.112    0.112 +0.001
u_pixel_port      150                 13                13     0.090    0.090 +0.000
u_config           48                 48                48     0.066    0.066 +0.000
u_output_buffer    22                 22                22     0.029    0.029 -0.000
u_block_port      383                  7                 7     0.026    0.026 -0.000
u_packer          318                  2                 2     0.025    0.024 -0.001
u_addr_fifo       413                 13                13     0.019    0.019 +0.000
u_ring             59                 59                59     0.015    0.015 +0.000
u_epoch            10                 10                10     0.014    0.014 +0.000
u_reset_sync        2                  2                 2     0.003    0.003 -0.000
(top level)         2                  2                 2     0.003    0.003 +0.000
=============== ===== ================== ================= ========= ======== ======

``bce_tile`` after, as the script prints one run:

================================================ ====== ====== ====== ===========
Group                                             Cells     mW  Share Internal mW
================================================ ====== ====== ====== ===========
Clock tree (buffers and inverters on clock nets)    504  2.819  17.7%       1.242
Clock gates (ICG)                                    56  0.046   0.3%       0.036
Registers behind a gate                           5,340  1.632  10.2%       1.424
Registers clocked every cycle                     2,553  4.985  31.3%       4.318
Logic                                            21,637  4.128  25.9%       2.149
Buffers and inverters (not on clock nets)        10,036  2.196  13.8%       0.329
Hold cells (named hold<N> by hold repair)         5,677  0.114   0.7%       0.066
Physical cells (fill, decap, tap, tie)           45,814  0.000   0.0%       0.000
Instance rows                                    91,617 15.919 100.0%
power_mw of report.json                                 15.919 100.0%
Leakage (inside the groups above)                        0.082  0.52%
================================================ ====== ====== ====== ===========

============== ===== =================== ===== ======================
Module         Flops Clocked every cycle    mW mW clocked every cycle
============== ===== =================== ===== ======================
u_error_path   2,454               2,146 4.681                  4.324
u_bounds         533                 233 0.825                  0.481
u_quantizer    1,631                  15 0.625                  0.031
u_links          740                  14 0.144                  0.013
u_block_store  1,536                   0 0.128                  0.000
u_config_stage    81                  81 0.111                  0.111
u_best           857                   3 0.081                  0.004
u_ring_segment    57                  57 0.014                  0.014
(top level)        4                   4 0.007                  0.007
All registers  7,893               2,553 6.617                  4.985
============== ===== =================== ===== ======================

========== ============= ===== =================== =====
Clock port Behind a gate    mW Clocked every cycle    mW
========== ============= ===== =================== =====
clk                5,340 1.632               2,490 4.969
ring_clk               0 0.000                  63 0.016
========== ============= ===== =================== =====

The tile's every-cycle registers fell by 1.84 mW and its clock tree by 0.44 mW, because the leaf
buffers below the closed gates stop too. The registers behind a gate rose by only 0.16 mW with
1,360 more flops, and the 19 new gates take 0.013 mW. Buffers rose by 0.12 mW and hold cells by 0.01 mW, most of it
repair on the new enables. The top's own cells did not change (its clock tree reads 0.19 mW less
after the new leaf balance, trim and SRAM leaves), so the whole saving of 16.0 mW is the eight tiles' 1.97 mW
each.

Figures
-------

========================== ============ ============ ==========
Figure                     Release 1.1  Release 1.2  Goal
========================== ============ ============ ==========
``bce_tile`` power (mW)    17.892       15.919       16.1
``bce_top`` power (mW)     178.079      162.093      165.0
Tile setup slack (ps)      +27.7        +41.8
Tile hold slack (ps)       +7.4         +6.8
Top setup slack (ps)       +21.9        +16.6
Top hold slack (ps)        +10.0        +9.8
Tile mean clock (ps)       171.1        195.7
========================== ============ ============ ==========

The tile's power goal is met by 0.18 mW (1.1%), and the top's by 2.9 mW. Builds of the same RTL
on the narrower outline read 15.63 and 15.77 mW, so the figure moves by about 2% with the
placement. The tile's mean clock arrival rose by 24.6 ps: the tree builder now gives the free
registers an extra buffer level to meet the gated branches (run record Trial clock tree). That is
4.3 ps inside the tile configuration's own goal of 200 ps, and the budget across both levels
(insertion 595 ps) keeps its margin (run record Release 1.2).

Not checked
-----------

The SRAMs' power is their typical Liberty's plus the limits' 1.5 mW each, so the top's figure is an
estimate. The activity comes from a simulation without cell delays, which leaves out glitch power.
No other workload than the bench's was run, so the partial-load figure above is an estimate from
the share of the run that is not at full throughput.
