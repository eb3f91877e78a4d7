Cell list trial
===============

Release 1.3 kept every xp and x1p size of the kit out of synthesis and repair, with the kit
setup's stock list of cells not to use. Much of the tile's logic was therefore mapped to AND, OR,
AO and OA cells of drive 2, where the kit's smallest NAND, NOR, AOI and OAI gates would do. This
trial allows the xp logic gates at both levels and keeps everything else on the list. The outlines
of release 1.3 were kept, so the utilization figures of these builds are not those of release 1.4.

Cell list
---------

The stock patterns match these cells in the LVT and SLVT libraries that the flow reads (each
name in both flavors).

======================= ===================================================================
Pattern                 Cells matched
======================= ===================================================================
``*x1p*_ASAP7*``        NAND2x1p5, NOR2x1p5
``*xp*_ASAP7*``         61 cells: HB1xp67 to HB4xp67, INVxp33, INVxp67, HAxp5, MAJIxp5 and
                        53 NAND, NOR, AOI, OAI, A2O1A1I, O2A1O1I, XOR and XNOR gates
``DFFHQx4*``            DFFHQx4
``DFFL*``               DFFLQNx1 to DFFLQNx3, DFFLQx4
``DFFASR*``             DFFASRHQNx1
``DHL*``, ``DLL*``      DHLx1 to DHLx3, DLLx1 to DLLx3
``SDF*``                SDFHx1 to SDFHx4, SDFLx1 to SDFLx4
``ICG*``                ICGx1 to ICGx8DC (10 cells)
======================= ===================================================================

``*xp*_ASAP7*`` is replaced by ``HB*xp67_ASAP7*``, so the delay cells stay out of synthesis and
setup repair and are still freed by name for hold repair in the tree, route and ECO stages. The
x1p gates stay out because they are larger than the x1 gates for no gain. INVxp33 and INVxp67
have the area of INVx1 with less drive and also stay out.

Two lists were run on the tile. The first allowed every other xp cell. The second, which is kept,
also keeps out NAND2xp33, AOI21xp33, AOI22xp33, OAI21xp33 and OAI22xp33, each of which has the
area of its xp5 twin with less drive. With those five allowed, synthesis chose them for most
small gates (3,688 OAI22xp33 in the final tile), placed setup slack fell from +56.5 ps to
+21.7 ps and repair swapped enough cells to SLVT to double the final SLVT share.

Tile
----

Both lists were built with ``make final LEVEL=bce_tile THREADS=4`` from the same RTL. Timing is at
SS in the func mode, with the flow's own reports at placement and the final stage, and with
``signoff run signoff/bce_tile.toml --only slack,electrical`` on the final DEF.

============================== ============ ============ ============
Figure                         Release 1.3  All xp       Kept list
============================== ============ ============ ============
synthesized cells              37,043       37,896       37,762
synthesized area (um2)         5,525.8      4,996.1      5,003.4
synthesized SLVT share         2.4%         3.7%         3.8%
placed area (um2)              6,386.2      5,840.4      5,847.6
placed WNS (ps)                +56.48       +21.69       +53.50
placed SLVT share              12.2%        8.9%         11.4%
final cells                    46,499       47,315       47,104
final area (um2)               6,940.6      6,408.5      6,412.9
final setup, flow (ps)         +32.34       +24.10       +24.47
final hold, flow (ps)          +8.14        +7.69        +7.94
setup, sign-off (ps)           +37.0        +30.3        +29.2
hold, sign-off (ps)            +8.1         +7.5         +7.5
final SLVT share               5.28%        11.43%       4.60%
hold buffer share of area      5.94%        6.67%        6.79%
============================== ============ ============ ============

Area by group from ``scripts/area_groups.py``, release 1.3 against the kept list (placed figures
in um2, final ones in cells / um2):

============================ ========== ========== ================ ================
Group                        Placed 1.3 Placed     Final 1.3        Final
============================ ========== ========== ================ ================
spares                       55.5       55.5       619 / 55.5       619 / 55.5
hold cells                   0          0          6,482 / 457.6    6,572 / 478.1
flip-flops                   2,877.5    2,877.6    7,893 / 2,877.5  7,893 / 2,877.6
clock gates                  14.7       14.7       56 / 14.7        56 / 14.7
full adders                  601.1      528.5      2,945 / 601.1    2,588 / 528.3
single INVx1                 317.6      258.9      7,048 / 308.3    5,908 / 258.4
other buffers and inverters  238.7      222.4      2,809 / 348.2    2,300 / 305.6
ties                         0.7        0.7        16 / 0.7         16 / 0.7
logic gates                  2,280.2    1,889.2    18,631 / 2,276.9 21,152 / 1,893.9
total                        6,386.2    5,847.6    46,499 / 6,940.6 47,104 / 6,412.9
============================ ========== ========== ================ ================

The final tile is 527.7 um2 (7.6%) smaller. Logic gates give 383 um2 of it, the adders 73 um2
(HAxp5 is now allowed), the single inverters at the flops 50 um2 and other buffers and inverters
43 um2. The hold cells grow by 20.5 um2.

The final tile uses 18,428 xp logic cells of 42 kinds outside the spares (1,248 of them SLVT).
The most used are OAI22xp5 (3,805), NAND2xp5 (2,284), NOR2xp33 (2,146), OAI21xp5 (1,485),
AOI21xp5 (1,390), AOI322xp5 (1,131), AOI22xp5 (966), XNOR2xp5 (820), XOR2xp5 (524),
OAI322xp33 (521), OAI221xp5 (454) and AOI221xp5 (373). The other 30 kinds have 2,529 cells.

Top
---

The top was built on the kept list with ``make views gds LEVEL=bce_tile`` and then ``make final
LEVEL=bce_top THREADS=4``, so it reads the tile's new views.

============================== ============ ============
Figure                         Release 1.3  Kept list
============================== ============ ============
synthesized cells              21,486       21,861
synthesized area (um2)         5,240.0      4,995.5
placed area (um2)              4,085.7      3,910.6
placed WNS (ps)                +40.54       +45.25
placed SLVT share              19.29%       13.18%
routed func setup before ECO   -16.59       -70.18
final cells                    30,282       31,339
final area (um2)               4,297.1      4,100.3
final setup, flow (ps)         +26.58       +15.11
final hold, flow (ps)          +9.78        +9.85
setup, sign-off (ps)           +32.5        +21.7
hold, sign-off (ps)            +9.8         +9.8
final SLVT share               19.34%       17.82%
hold buffer share of area      6.61%        6.79%
============================== ============ ============

Synthesized area includes the six SRAMs (2,166.9 um2). The final top's cell area falls by
196.8 um2 (4.6%), mostly in logic gates (161 um2), adders and single inverters. Hold cells grow
from 4,286 cells and 296.6 um2 to 4,524 cells and 308.5 um2. The final top uses 8,644 xp logic
cells of 45 kinds (2,302 SLVT).

The top loses 11 ps of setup slack at sign-off. The worst paths run as in release 1.3, from
``u_tile_0/ret_out_mode`` through an adder chain to ``u_packer``. The global-route stage ended at
-8.5 ps, and the detailed route left the packer paths at -70.2 ps, which the ECO stage closed to
+15.1 ps. The worst of them holds one xp gate (NOR2xp67) among six FAx1 cells and three hold
cells.

Routing
-------

Every detailed route ended with no violations at either level (5_route, both ECO rounds and
6_final). The final DRC and antenna reports are empty. The tile's route converged as before
(3,603, 796, 270, 161 and 64 violations in the first five iterations, against 3,520, 784, 282,
178 and 81 for release 1.3), and so did the top's (2,011 against 1,883 in the first).

The router logs contain no pin-access or access-point warning or error at either level. Pin access
was also run on each final database (``pin_access`` after ``flow/load.tcl``). It found no
standard-cell pin without an access point in release 1.3 or in the trial, with 37,459 access points
in the tile (36,218 before) and 107,345 at the top (107,044).

The tile's detailed route warns of one net (``net1400``, the scan enable's buffer tree) that keeps
5.1 um of wire in rings on M3. The route of release 1.3 had no such ring. It had one place instead
where the spacing of a non-default rule was not kept. Both builds report the same single
uncounted end-of-line keep-out on M2 among cells. The log lines are in ``tools/logs/backend.txt``.

Slew and drive
--------------

Every xp gate has a Liberty limit of 23.04 fF at SS. The sign-off run's electrical check passed
at every corner in both modes.

===== =========== =============== ================ ============== ===============
Level Build       Worst slew (ns) Slew limit (ns)  Worst cap (fF) Cap limit (fF)
===== =========== =============== ================ ============== ===============
tile  release 1.3 0.1962          0.32             8.34           23.04
tile  kept list   0.206           0.32             9.99           23.04
top   release 1.3 0.2051          0.3012           5.90           23.04
top   kept list   0.1912          0.2966           6.19           23.04
===== =========== =============== ================ ============== ===============

The worst slew stays below a quarter of the 909 ps period and well inside the limit, and the
flow's electrical reports list no violator at placement or at the final stage.

Decision
--------

The kept list goes into ``flow/platform.mk``. It takes 7.6% of the tile's final cell area and 4.6%
of the top's, meets setup and hold at both levels at sign-off, lowers the SLVT share at both levels
and routes clean with no pin left without access. The list that also allowed the five xp33 twins
is not kept, since it saved only 4.4 um2 more on the tile and doubled its SLVT share.

Not checked
-----------

Only the sign-off groups ``slack`` and ``electrical`` were run. Equivalence, the RTL comparison,
the gate-level and scan simulations, DRC and LVS decks, IR drop, power and the routing check
(which may judge the tile's wire ring) were not run on either level. The outlines were not sized
again from the new layouts. The pin access of release 1.3's top was run with this trial's tile
abstract, whose pins are unchanged.
