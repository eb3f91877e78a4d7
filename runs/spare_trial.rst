Spare cell trial
================

Runs: commit e4c8c75 (spare clusters inserted after the timing-driven global placement) built at
both levels to the clock tree stage and on to final layouts, against the release run of release
1.2 (commit d8831b0). At the tile, ``make trial-tree TRIAL_GATES=0`` built a trial tree on each
placement without timing repair, and the sign-off command ran ``--only structure,constrained,clocks``
on the tile's final layout and ``--early`` on its placed DEF. The equivalence check of the placed
tile netlist (``make equiv``), the utilization and cell-mix checks and the spare-reach script ran
on the same builds.

Insertion
---------

The tile's grid is 4 by 12 points over its core (18.02 by 14.49 um), the top's 3 by 12 over the
west region's logic rows east of the SRAM column (18.41 by 14.49 um)::

  spares: grid of 4 x 12 over 1.080 1.080 73.170 174.960 um, pitch 18.023 x 14.490 um
  spares: 47 clusters, 619 cells, 55.5 um2
  spares: no cluster at spare_c0_r11 (keep-out)
  spares: grid of 3 x 12 over 18.738 1.080 73.980 174.960 um, pitch 18.414 x 14.490 um
  spares: 36 clusters, 474 cells, 42.5 um2

The grid point of the tile's cluster c0_r11 falls in the monitor keep-out and gets no cluster. No
cluster's row crosses the clock band at either level.

Results
-------

=================================== ====================== ======================
Figure                              Release 1.2            With spares
=================================== ====================== ======================
Tile, placed setup slack (SS)       +56.28 ps              +56.48 ps
Tile, placed cell area              6,391 um2              6,447 um2
Tile, trial tree at SS (e)          207.6 ps mean, 15.5 ps 199.9 ps mean, 20.2 ps
                                    spread                 spread
Tile, registers on clk              7,830                  7,830
Top, placed setup slack (SS)        +45.92 ps              +40.54 ps
Top, tree stage setup slack         +24.18 ps              +25.83 ps
Tile utilization, final layout      57.2%                  57.7% (window 55 to 58)
Top west region, final layout       50.0%                  50.4% (window 49 to 52)
Spare reach, worst logic cell       none                   11.55 um tile, 11.74 um top
Tile clock, sign-off (SS)           195.7 ps mean, 17.4 ps 188.9 ps mean, 26.9 ps
                                    skew                   skew
=================================== ====================== ======================

(e) on placement parasitics, without timing repair, as ``make trial-tree`` builds it.

The tree builder counts 7,830 sinks on ``clk`` with the spares in place, as without them, so the
spare flip-flops and clock gates, whose clock pins are tied to their cluster's low tie, are not
sinks and the tree build does not stop on them. The trial tree's root buffer sits at (26.73, 82.89)
um with spares and at (16.20, 74.79) um without; the mean and spread both stay inside the tile's 200 ps and 40 ps
goals, and the sign-off figures of the final tile are 188.9 ps and 26.9 ps.

The sign-off command accepts the tied spares as they are: on the tile's final layout ``structure``
(6 of 6 items), ``constrained`` (19 of 19) and ``clocks`` (16 of 16) passed, and on the placed DEF the
early run passed ``constrained``, ``sdc`` and ``exceptions``, so no spare flip-flop or clock gate was
reported as an unclocked register or an unconstrained endpoint. Equivalence of the placed tile netlist with
the RTL passed (``EQUIVALENT``), with the spares present as cells that reach no output.

The placement step reports each cluster's low tie as a constant output that holds too many pins
(``RSZ-9918``) and leaves it, because the tie and its net are dont_touch.

Not run at this trial
---------------------

The top's trial tree is the tree stage of the full build, since ``make trial-tree`` builds a tile's
tree only. The top's ``constrained`` and ``clocks`` checks came from its whole sign-off run on the
rebuilt layouts, which the release record gives.
