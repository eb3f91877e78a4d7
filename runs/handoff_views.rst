Hand-off views of both levels
=============================

The views were collected with ``make handoff-level`` for ``bce_tile`` and then ``bce_top``, with
``HANDOFF_OUT=build/handoff_work`` and ``THREADS=4``, and read back with ``make handoff-check``.
The Makefile did not include ``flow/handoff.mk`` yet, so make read it through ``MAKEFILES``. The
tile came from its final database and the views written from it, and the top from the final
database that was routed against that tile and its views. ``make handoff`` itself was not run,
because its first step would have rewritten the tile's views, whose abstract writer had changed
since, and with the new abstract the top from its floorplan on. Collecting both levels took about
a minute and a half, most of it in copying and checksumming the top's 577 MB LEF. The read-back took
3.5 minutes.

Views
-----

Each level's folder holds the 18 files below and their checksums. The three SPEF files of a level
are one extraction under three names, since the kit has one set of extraction rules.

============================== ============= =============
File (sizes in bytes)          bce_tile      bce_top
============================== ============= =============
``LEVEL.odb``                  89,189,617    131,210,294
``LEVEL.def``                  48,556,550    40,312,399
``LEVEL.gds``                  55,838,800    99,827,590
``LEVEL.lef``                  63,293,987    577,125,047
``LEVEL_ss.lib``               3,861,032     750,974
``LEVEL_tt.lib``               3,723,650     760,903
``LEVEL_ff.lib``               3,740,123     773,225
``LEVEL.v``                    5,500,556     3,632,516
``LEVEL_physical.v``           9,855,590     10,324,807
``LEVEL_ss.spef`` (each)       45,348,685    32,858,117
``LEVEL_func.sdc``             606,903       124,400
``LEVEL_shift.sdc``            607,495       124,655
``LEVEL.pins``                 69,651        13,489
============================== ============= =============

Read-back
---------

Each view was read once in a session of its own. The timer linked each level's netlist against
the cell and SRAM Liberty of one corner, with the tile's hand-off model of that corner at the top,
read the SDC and the SPEF, and ran ``report_checks -path_delay min_max`` once. SS and FF were read
with ``func`` and TT with ``shift``. In the same session the level's own model of that corner was
read and its pins compared with the netlist's ports. OpenROAD read the LEF with the DEF, with the
tile's hand-off LEF at the top, and compared the abstract's size and every pin shape with the
layout and the pin order file with the DEF's pins. It read the netlist with physical cells against
the LEF alone. KLayout read the GDS.

===================================== ============= =============
Figure                                bce_tile      bce_top
===================================== ============= =============
Die and LEF size (um)                 74.25 x       717.984 x
                                      176.04        176.04
Pins, pin shapes                      1,407, 1,603  306, 1,731
Lines in the pin order, model pins    1,405, 1,405  304, 304
DEF instances                         91,418        115,752
Physical netlist instances            91,418        115,752
Netlist instances (no fill or taps)   45,523        29,391
Drivers without parasitics, all       76            347
without a load
GDS cells, layers                     172, 35       362, 46
GDS box (um)                          0, 0 to       0, -0.023 to
                                      74.25, 176.04 717.984,
                                                    176.063
Setup slack, SS func (ps)             +23.89        +13.91
Hold slack, FF func (ps)              +7.59         +10.23
Mean clock arrival at SS, clk and     169.39,       484.98,
ring_clk (ps)                         59.17         359.65
===================================== ============= =============

The top's figures rest on the SRAM's typical-only model and on the tile's model, so they are
estimates. The worst paths as the timer reported them::

  bce_tile SS  max clk u_error_path.difference[1]$_DFF_P_ -> u_error_path.square[29]$_DFF_P_   23.89   slack (MET)
  bce_tile FF  min clk u_links.ret_endpt[152]$_DFF_P_ -> u_best.cand_out_endpt[138]$_DFF_P_     7.59   slack (MET)
  bce_top  SS  max clk u_one_region.g_lane[0].u_lane.g_channel[2].factor[1]$_DFF_P_ -> ...product[102]   13.91   slack (MET)
  bce_top  FF  min clk u_one_region.u_unquantize.length3[0]$_DFF_P_ -> ...length3[13]$_DFF_P_   10.23   slack (MET)

The netlist with physical cells matched the DEF instance for instance, and the netlist without
them matched the DEF less its fill, decap and tap cells. Every DEF master is a cell of the GDS, and
every cell of the physical netlist is tied to both rails. Two messages are explained in
``scripts/handoff/messages.txt``: the kit's own Liberty puts timing groups on output pins (20 lines
in each timing session), and the fill, decap and tap cells have no Liberty (159 and 173 masters,
since the physical netlist is read without Liberty).

The check was seen to fail on a bad input. Its first step reads the tile's LEF cut at half its
length, which OpenROAD refuses::

  [ERROR ODB-0292] LEF data from build/handoff_work/readback/bad/bce_tile/bce_tile.lef is discarded due to errors

Result: 36 items passed and 1 failed.

The top's GDS reaches past its outline
--------------------------------------

``bce_top/gds_outline`` fails::

  FAIL bce_top/gds_outline: GDS box '0.000 -0.023 717.984 176.063', die '0.000 0.000 717.984 176.040'

The top's rows run to its south and north edges, unlike the tile's, which start 1.08 um inside.
The first and last rows' M1 and M2 rails reach 9 nm past each edge, and the grid's V4 cuts and M5
shapes over those rails 12 and 23 nm. The LEF gives the size of the die, so a neighbour placed
against the macro's south or north edge can meet these shapes. This is not mended here. Either
the top's rows move inside its edges, or the chip keeps its own shapes 23 nm plus the spacing rule
away from those edges.

The top's rows now stop 1.08 um inside its south and north edges (run record Outlines sized from
the final layout), and the release build's GDS lies within its outline.

Release 1.0 build
-----------------

``make handoff`` then ``make handoff-check`` ran on the release build of commit ab4a02a (run
record Release 1.0), on 4 threads. The collection took 1 minute 42 seconds, and each level got its
18 views. The first read-back failed 18 of 37 items: the tile's new edge abstract adds each pin's
own wire to the pin, so its LEF holds 2,634 pin shapes against the DEF's 1,603, and the check that
wanted the two lists equal stopped, with every later item of each level::

  Error: layout.tcl, 57 bce_tile: 1603 pin shapes in the DEF, 2634 in the LEF, 0 of the DEF's not in the LEF

The read-back now requires every DEF pin shape in the LEF and no LEF pin shape on a pin that the
DEF lacks. Run again on the same views, all 37 items passed:

============================== ================== ==================
Figure                         ``bce_tile``       ``bce_top``
============================== ================== ==================
Die (um)                       74.250 x 176.040   718.848 x 176.040
GDS bounding box (um)          0 0 74.250 176.040 0 0 718.848 176.040
Pins, pin order rows           1,407, 1,405       306, 304
DEF instances                  91,418             115,616
Setup slack, SS func (ps)      +23.89             +17.81
Hold slack, FF func (ps)       +7.59              +9.78
============================== ================== ==================

The slack figures are the timer's on the hand-off netlist, SDC and SPEF, not the sign-off
command's. The top's rest on the SRAM's typical-only view and the tile's timing model.

Release 1.1 build
-----------------

``make handoff`` then ``make handoff-check`` ran on the release build of commit 23cafe7 (run
record Release 1.1), on 4 threads. The collection and the first read-back took 2 minutes 44
seconds, and each level got its 18 views. The read-back failed the top's three timing items::

  FAIL bce_top/timing_ss_func: 210 unexplained messages in build/handoff/readback/bce_top/timing_ss.log, first: Warning 101: timing.tcl line 1, object 'NULL' not found.

The ECO's repair now maps some full adders' inverted carry and its inverter to a majority gate,
which leaves the adder's ``CON`` output without a net (``_32571_/CON`` and 104 more). The timer
lists such a pin among the drivers without parasitics, and the read-back asked for the net of each
to see that it has no load, which for a pin without a net prints two warnings. The read-back now
counts an output without a net as a driver without a load. Run again on the same views, with
that script copied into the clone, all 37 items passed:

============================== ================== ==================
Figure                         ``bce_tile``       ``bce_top``
============================== ================== ==================
Die (um)                       74.250 x 176.040   718.848 x 176.040
GDS bounding box (um)          0 0 74.250 176.040 0 0 718.848 176.040
Pins, pin order rows           1,407, 1,405       306, 304
DEF instances                  91,418             115,909
Drivers without load or SPEF   76                 452
Setup slack, SS func (ps)      +23.89             +11.35
Hold slack, FF func (ps)       +7.59              +10.22
============================== ================== ==================

The slack figures are the timer's on the hand-off netlist, SDC and SPEF, not the sign-off
command's (+21.9 ps setup at the top). The top's rest on the SRAM's typical-only view and the
tile's timing model.

Not read back
-------------

The routed databases were not read again, because only the layout program reads them. They were
read once while the physical netlist, the SPEF and the pin order file were written from them. The
clock arrival files were parsed, not read by a tool. Each SDC was read with the netlist at its
corners only (``func`` at SS and FF, ``shift`` at TT). The Liberty models were not compared with
timing through the netlists, the LEF's obstructions were not compared with the GDS, and neither GDS
was run through DRC or LVS here.
