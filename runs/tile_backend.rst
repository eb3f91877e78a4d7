Tile clock tree, routing and sign-off
=====================================

Run: ``make final gds views LEVEL=bce_tile`` on 8 threads from the placed tile of ``tile_place.rst``,
then ``signoff run signoff/bce_tile.toml`` on 4 cores. Timing in the flow is at SS for setup and FF
for hold, with the func constraints, 5% derates and estimated wires up to global routing and
extracted wires after it.

Clock tree
----------

The first tree used LVT buffers of x4 to x12 with 24 sinks a cluster. It met skew but not
insertion. The latest register was five buffers below the root, each 35 to 50 ps at SS::

  clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)            37.59   44.67
  clkbuf_2_1__f_clk/Y (BUFx12_ASAP7_75t_L)       51.13   95.80
  clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_L)       35.19  130.99
  clkbuf_4_3__f_clk/Y (BUFx8_ASAP7_75t_L)        45.73  176.72
  clkbuf_leaf_50_clk/Y (BUFx4_ASAP7_75t_L)       45.57  222.29

Half of the 7,830 clk registers sit behind the RTL's 37 clock gates, and the gated branches set
the depth (root, one level, the gate, then two levels below it). Stronger cells (BUFx12f, BUFx16f
and BUFx24 for the root) with clusters of 32 sinks within 30 um took out one level on the ungated
branches. Clock wires are estimated on M5, and the tree is bounded to 30 ps of skew so that the
builder does not trade skew for slack.

Hold
----

After the tree, 2,080 endpoints missed hold by up to 105 ps. Nearly all are link and scan inputs,
whose budget lets a neighbour's data arrive 60 ps before this tile's mean clock, and whose first
register sits behind a clock gate up to 47 ps after that mean::

  -60.00  108.61 v input external delay
    20.26  129.86 v input582/Y (BUFx2_ASAP7_75t_L)
          235.05   data required time
         -105.16   slack (VIOLATED)

Repair with the default buffer took 7,092 BUFx2 cells, 610 um2 or 8.6% of the cell area, over
the 8% limit. The kit's delay cells (HB1xp67 to HB4xp67) give about twice the delay of a BUFx2 for
their area at FF. They are kept out of synthesis and placement and freed for hold repair only.
The same repair then took 3,816 cells and 292 um2 (4.3%).

The sign-off run below found 17 hold misses of up to 27 ps in the shift mode, from ``scan_en_in``
to scan enables next to the port, which the func mode holds constant. The ECO stage now times the
shift mode first and then the func mode, and repairs any end that has less than the hold margin
of 5 ps.

Routing
-------

The router's check before global routing put the tightest area at 96% of its easy capacity and
none above 100%. Global routing on M2 to M6 ended without overflow, and detailed routing reached
0 violations in its fifth pass (3,321 in the first). Antenna checks find nothing, since the kit
has no antenna rules. The decap and fill cells go in after routing, followed by a detailed route
that clears any first-metal spacing they break; it found none.

Results
-------

====================================== ============ ============ ============
Figure                                 Clock tree   Routed       Final
====================================== ============ ============ ============
Setup WNS, SS (ps)                     +28.1        +28.1        +30.1
Hold WNS, FF (ps)                      +5.7         +2.5         +7.2
clk insertion, SS late (ps)            188 to 218   176 to 211   173 to 209
clk skew, SS late (ps)                 29.8         34.8         35.5
Cells (no taps or fill)                43,902       44,692       45,404
Hold buffers over cell area            4.3%         5.0%         5.6%
SLVT share                             6.9%         7.0%         6.9%
Detailed-route markers                 not run      0            0
====================================== ============ ============ ============

The figures are those of the current build (setup repair aimed 10 ps past zero, routing half a
spacing off the die edge). Between routing and the final layout the ECO stage restored the hold
margin of 5 ps in the shift and func modes with 712 more hold cells.

Insertion includes the 11 to 12 ps of the port's driving cell from the constraints. The mean late
arrival of the clk registers without that driver, as written with the slow view, is 172.2 ps.
The whole flow from placement to the views takes about 70 s.

Layout
------

.. image:: ../doc/images/bce_tile_final.png
   :width: 240

The final tile, redrawn from the release run of release 1.3 (run record Release 1.3). The keep-out
at the north-west corner and the clock band across the middle carry no wire of the tile's own.

Sign-off
--------

The first whole run (``signoff run signoff/bce_tile.toml``) judged the layout before the shift-mode
ECO. These checks passed: placement, grid, lvs, drc (no marker beyond the stock ones), routing,
parasitics, corners, clocks, power, ir, equiv, rtl, structure, size, sdc, constrained, bench and
coverage. The main figures:

=============================== ============ ==========================
Figure                          Value        Bound
=============================== ============ ==========================
Setup slack, worst mode/corner  +31.3 ps     0
Hold slack, func, FF            +3.5 ps      0
Hold slack, shift, SS           -26.7 ps     0
Mean clk arrival, SS            174.6 ps     200 ps (goal)
clk skew                        28.7 ps      40 ps (goal)
Port register skew              12.3 ps      45 ps
Clock slew at registers, TT     25.9 ps      60 ps
Static IR drop                  0.31%        0.5%
Power                           17.8 mW
=============================== ============ ==========================

The failures and their owners:

- slack: the 17 shift-mode misses above, from ``scan_en_in`` straight into scan enables. The shift
  constraints have since held ``scan_en_in`` at 1, and the ECO stage repairs the shift mode too.
- electrical: ``scan_en_in`` drives one scan enable with no port buffer (placement).
- crossings: a pending row under which nothing failed any more (since removed).
- exceptions: three exceptions of the shift constraints without a written reason, four that match
  no path.
- gatesim: every test fails at time 0 on the synthesized netlist as on the final one, with the
  top's block-latency assertion, so the fault is not in the layout.
- mutants: 25 of 30 caught (85% needed).
- record: no row yet in ``runs/signoff.csv``.

The second whole run, with ``--record``, judged the layout after the shift-mode ECO, with the
shift constraints that hold ``scan_en_in`` at 1. Electrical, slack, crossings, exceptions and
every layout check passed (25 checks). Setup slack is +31.3 ps, hold slack +7.3 ps at FF, mean
clk arrival 174.6 ps at SS, clk skew 28.8 ps, IR drop 0.31%, power 17.8 mW, 0 router and 0 DRC
markers. Two checks still fail and stand in ``signoff/pending``: gatesim, whose every test stops at
time 0 on the top's block-latency assertion with the synthesized netlist as with the final one,
and mutants (25 of 30 caught). Neither is a layout fault.

The third whole run judged the tile routed half a spacing off its die edge (see
``top_backend.rst`` for why), with the benches and RTL of that time. It ended SIGNOFF PASS with
27 checks passed: setup slack +33.8 ps, hold slack +6.8 ps, mean clk arrival 174.3 ps at SS, clk
skew 29.8 ps, port register skew 12.7 ps, clock slew 25.3 ps at TT, IR drop 0.30%, power 17.8 mW,
cell area 6,830 um2 in 45,404 placed cells, and 0 router and 0 DRC markers. Its figures are in
``runs/signoff.csv``.

Not checked
-----------

Insertion and skew across both levels, and flat timing of the tile inside the top, are not
measured here.
