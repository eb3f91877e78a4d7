Release 1.0
===========

Run: a clean clone of commit ab4a02a with an empty build folder, then::

  make signoff SIGNOFF_FLAGS=--release

which removed both levels' build folders, built the tile to GDS and views, ran the sign-off command
on the tile with the release bars beside the top's build, then on the top once the tile's run had
passed (each tile counts at the top with its own run's power), and then the project's own checks
across both levels. The release bars were applied in those two sign-off runs, so no further
``--release`` run was needed. The figures of both levels had been recorded in ``runs/signoff.csv``
by runs on the same layouts before the clone was made, and both release runs compared them. The
hand-off views were then collected and read back in the same clone (run record Hand-off views of
both levels).

========================================= =========================
Step                                      Finished (wall clock)
========================================= =========================
Start                                     09:34:31
Tile built to GDS and views               09:35:14
Top built to GDS                          09:36:38
Tile sign-off run                         09:46:58
Top sign-off run                          10:05:20
Own checks                                CHECKS_END
========================================= =========================

Verdicts
--------

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ================== ==================
Figure (sign-off command)      ``bce_tile``       ``bce_top``
============================== ================== ==================
Setup slack, worst (ps)        +27.7              +26.0
Hold slack, worst (ps)         +7.4               +9.8
Setup slack, shift, SS (ps)    +51.3              +292.9
Static IR drop, worst rail     0.30%              1.62% (VSS)
Die area (um2)                 13,071             126,546
Cell area (um2)                6,838.1            4,252.6
Synthesized cells              37,250             21,472
DRC markers                    0                  0
Mutants, all and control       28/30, 17/20       30/30, 15/20
Coverage, lines and branches   100%, 100%         100%, 100%
Power at the workload, TT      17.9 mW            178.0 mW
Clock mean arrival (ps)        171.1              507.6
Clock skew (ps)                36.0               35.7
============================== ================== ==================

The top's power counts each tile with its own run's 17.9 mW and each SRAM with its Liberty power
and the 1.5 mW of the limits, so it is an estimate.

Own checks
----------

::

OWN_CHECK_LINES

The one failing line is the top registers' share at SS, 0.3 ps over its 20 ps. It stands open in
the pending list, with the attempts at it in the run record Top registers against the tiles' mean
at SS and FF.

Figures in the README
---------------------

Every figure in the README's table of targets and results was compared with this record and the
reports of this run. Block latency and tile candidate output come from the bench's assertions,
which this run's bench check ran again on the same RTL.

Not checked
-----------

The deck ran on a sample of 260 of the top's 1,296 windows. ASAP7 has no LVS deck beyond the
metal trace to the cells' pins. The SRAMs have a typical-only timing view, so the top's timing and
power rest on it as estimates.
