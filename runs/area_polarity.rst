Register polarity trial
=======================

Synthesis held every register at the polarity of the RTL. The kit's flip-flops have an inverted
output only (QN), so a register whose readers want the true value is followed by an inverter. The
release 1.3 tile has 7,048 single INVx1 cells (308.3 um2) in its final layout beside 7,893
flip-flops. The trial asked whether synthesis, left free to store the complement, would move
those inversions into the surrounding logic and save area.

Runs
----

Commit 3252815 made the rule a synthesis setting, ``SYNTH_SAME_POLARITY``, set to 1 in each
level's settings and hashed with the other synthesis settings. Commit 15fa1c7 added the register
record to the synthesis results (``1_synth/registers.rpt``, one line a register bit with its
instance, output pin and polarity). The trial built the tile with
``make final LEVEL=bce_tile THREADS=4 SYNTH_SAME_POLARITY=0`` on commit 15fa1c7, then the tile's
views and GDS and the top with ``make final LEVEL=bce_top`` and the same setting. The sign-off
command ran ``--only equiv,rtl`` and ``--only gatesim,structure`` on the trial tile, each with its
own output folder and ``-j 4``. The figures of release 1.3 come from its release run, whose build
was compared file by file with the trial's.

Results
-------

With the rule off, the synthesized netlists of both levels are byte-identical to those of
release 1.3 (SHA-256 ``3c3effd9b8c0f37c...`` for the tile and ``2f10d0ca8060c2de...`` for the
top). At both levels the placed and final DEF, the final netlist and the timing and area reports
are identical too, as are the tile's abstract and timing views. The tile's GDS differs only in
the date fields of its library and structure records. Every figure below is therefore the same
on both sides. The register record lists all 7,893 tile registers and all 4,410 top registers
as kept with the cell storing the RTL value, and none as stored in the complement.

================================= ========================= =========================
Figure (tile)                     Release 1.3               Rule off
================================= ========================= =========================
Synthesized                       37,043 cells, 5,525.8 um2 37,043 cells, 5,525.8 um2
Synthesized INVx1 (LVT)           6,957 cells, 304.3 um2    6,957 cells, 304.3 um2
Placed cell area                  6,386.2 um2               6,386.2 um2
Placed setup slack at SS          +56.48 ps                 +56.48 ps
Final flip-flops                  7,893 cells, 2,877.5 um2  7,893 cells, 2,877.5 um2
Final logic gates                 2,276.9 um2               2,276.9 um2
Final full adders                 2,945 cells, 601.1 um2    2,945 cells, 601.1 um2
Final single INVx1                7,048 cells, 308.3 um2    7,048 cells, 308.3 um2
Final other buffers, inverters    348.2 um2                 348.2 um2
Final hold cells                  6,482 cells, 457.6 um2    6,482 cells, 457.6 um2
Final cell area                   46,499 cells, 6,940.6 um2 46,499 cells, 6,940.6 um2
Final setup slack at SS           +32.34 ps                 +32.34 ps
Final hold slack                  +8.14 ps                  +8.14 ps
================================= ========================= =========================

The hold cells are 6.6% of the tile's final cell area on both sides. The top's final layout
keeps 30,282 cells and 4,297.1 um2, with setup slack +26.58 ps and hold slack +9.78 ps in the
flow's final report, so its SLVT share (19.34%) and hold-cell share (6.61%) stand as in release
1.3. The checks across both levels were not run again on it.

Sign-off checks
---------------

All four checks passed on the trial tile, with the same counts as in the release run of
release 1.3::

  PASS  equiv        5 of 5 items passed, 25 s
          pass outputs: 682 of 682 outputs proved equal to the synthesised netlist
          pass registers: 7893 of 7893 registers' next states proved equal to the synthesised netlist
  PASS  rtl          6 of 6 items passed, 293 s
          pass outputs: 682 of 682 outputs proved equal to the RTL
          pass registers: 7005 of 7893 registers' next states proved equal to the RTL
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
          note: not a full proof: 888 of 24361 compare points rest on 20000 random cycles
          (u_bounds.mapped[21], u_bounds.mapped[25], u_bounds.mapped[4] and 885 more)
  PASS  structure    6 of 6 items passed, 19 s
  PASS  gatesim      22 of 22 items passed, 475 s

The RTL check settles 888 compare points by random cycles only. These points exist with the rule
on as well, and they were not introduced by the trial. They still count as undecided for this
decision.

Why nothing changed
-------------------

The synthesis script keeps registers as the RTL names them, so that the sign-off command's
register pairing can follow them. That register-keeping policy holds the stored polarity by
itself, so the polarity rule has no effect on top of it. Variants of the tile, synthesized
from copies of the script in the build folder, show where the freedom appears:

============================================ ====== ====== ========== ==========
Register settings                            Rule   Cells  Area (um2) Complement
============================================ ====== ====== ========== ==========
As released                                  on/off 37,043 5,525.8    0
Constant and equal registers no longer kept  on/off 37,077 5,496.3    0
Registers not paired with the RTL by name    off    36,517 5,527.2    0
Neither of the two                           on     36,318 5,479.4    0
Neither of the two                           off    34,852 5,374.2    3,200
============================================ ====== ====== ========== ==========

Only the last variant stores registers as the complement (3,200 of 7,737), and against the row
above it the polarity freedom saves 1,466 cells and 105.2 um2 at synthesis (1.9%). That variant
also merges 140 registers and removes 16 more. It was taken through ``make final`` on the tile
and checked with ``--only equiv,rtl``:

================================= ========================= =========================
Figure (tile)                     Release 1.3               Last variant
================================= ========================= =========================
Placed cell area                  6,386.2 um2               6,239.8 um2
Placed setup slack at SS          +56.48 ps                 +27.98 ps
Final single INVx1                7,048 cells, 308.3 um2    6,653 cells, 291.0 um2
Final full adders                 2,945 cells, 601.1 um2    3,802 cells, 776.1 um2
Final logic gates                 2,276.9 um2               2,045.4 um2
Final hold cells                  6,482 cells, 457.6 um2    6,370 cells, 456.5 um2
Final cell area                   46,499 cells, 6,940.6 um2 44,686 cells, 6,802.0 um2
Final setup and hold slack        +32.34 ps, +8.14 ps       +23.89 ps, +7.41 ps
================================= ========================= =========================

The final layout matches its own synthesized netlist, but the RTL check fails::

  PASS  equiv        5 of 5 items passed, 24 s
          pass registers: 7737 of 7737 registers' next states proved equal to the synthesised netlist
  FAIL  rtl          4 of 5 items passed, 104 s
          fail registers: 6198 of 7765 registers' next states differ from the RTL: block_half,
          u_best.best_endpoint[0], u_best.best_endpoint[100], u_best.best_endpoint[101],
          u_best.best_endpoint[102] and 6193 more
          note: 140 registers of the RTL have no partner: u_error_path.excess[0],
          u_error_path.g_lane[0].threshold[156], u_error_path.g_lane[0].threshold[155] and 137 more

A register stored as the complement no longer pairs with its RTL register by value, and neither
does any register that reads it, so most next states differ. The variant was built from a copy
of the synthesis script in the build folder. The tile was then built again from the committed
settings, byte-identical to release 1.3. The other variants were synthesized only.

Decision
--------

The rule stays on at both levels (``SYNTH_SAME_POLARITY`` = 1). Turning it off changes no cell
at either level, and the RTL check leaves 888 points undecided. No register is stored as the
complement, so the hand-off carries no list of such registers and the metal-only ECO needs no
check of the sense in which a patch reads a register. The only variant that stores complements
saves 138.6 um2 (2.0%) of final cell area and costs 8.45 ps of setup slack, and it fails the RTL
check, so polarity gives no area at either level under the present sign-off.
