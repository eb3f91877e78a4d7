ECO rehearsal on the snapshot tile
==================================

Release 1.3 adds spare clusters to both levels and a metal-only ECO flow. The rehearsal proves the
flow on the tile with the change request of the ECO rehearsal notes (section Change request): a
tile whose partition 4k is disabled gives no candidate in an odd block. The change is not part of
the block's function. The release 1.3 tile database did not exist yet, so the run used the tile of
commit e4c8c75, built to GDS with its 47 spare clusters, as the ECO's start.

The RTL and the model were changed as patches on copies, and the locked files stayed as they are.
In the quantizer, a new register ``skip`` takes partition-enable bit 0 of the active copy that
``first_epoch`` selects together with the block store's half, which alternates from the compute
reset, and ``valid`` loads ``valid_next`` and not ``skip`` in phase 6. The changed RTL synthesized
to 37,327 cells (5,550.3 um2) with the tile's settings, against 37,043 cells (5,525.8 um2) for the
released RTL.

Before the mapping
------------------

The sign-off command's bench check ran the locked bench's eleven runs on the changed RTL, and all
passed (``make rehearsal-bench``). The directed case sends four tiles of the locked cases under two
ring configurations, one with partition 4k disabled in tiles 0 to 3 and one in tiles 4 to 7, and
30 of its 64 blocks differ from the released model's. On the simulator it passed on the changed
RTL and failed on the released RTL from the first odd block on::

  BENCH FAIL tile 0 block 1 (block 1 from reset): expected a622b4746af2e203311459169ec43322 got 5d1da32340e0318941e45f1e9ec43322 (2209.480 ns)
  BENCH FAIL tile 0 block 3 (block 3 from reset): expected d71d4b71349722c9eb41022c7cd3777a got 30e6ff5c3bfc6dbee0c413047b57781a (2267.720 ns)

The first version of the change stepped a parity register of its own and dropped the candidate
as the projection buffer loads, in phase 8. It read ``first_part`` there, which by then belongs to
the next partition, and the directed case failed on 4 of the first 8 blocks. Reading the late
tags mended it. The version that was mapped takes the parity from ``first_half`` instead and
drops the candidate in phase 6, which needs no reset from the tile's west edge.

Mapping and routing
-------------------

The change uses seven spares, an INVx2, an AOI22xp5, a second INVx2, a NOR2xp33 and the DFFHQNx1
of cluster c1_r03 for ``skip``, and an OAI22xp5 and an INVx2 of cluster c0_r05 for ``valid``. The
patch changes 16 nets, 7 of them new. The ECO stage routes the changed nets on M2 to M4 and fails
when one of them gains a shape above M4. Its router lifted long vertical connections onto M5 in
every pair of neighbouring clusters that was tried:

============================== =================================================================
Clusters (skip, valid)         Nets with new shapes above M4
============================== =================================================================
c0_r04, c0_r05                 ``first_epoch`` QN, ``first_half`` QN (6 shapes each)
c0_r05, c0_r04                 ``first_epoch`` QN, ``first_half`` QN (3 shapes each)
c1_r03, c0_r04                 ``active1[0]`` QN (3 shapes)
c1_r03, c1_r04                 ``active1[0]`` QN (3 shapes)
c0_r03, c0_r04                 five nets, the clock leaf among them
c1_r04, c0_r04                 four nets, the clock leaf among them
c1_r04, c0_r05                 ``first_epoch`` QN, ``first_half`` QN
c1_r03, c0_r05                 none
============================== =================================================================

The registers of the change spread over 35 um of the tile's height, from ``first_half`` at
y = 45.6 um to the active copies at 79.9 um, so some connection of 20 to 40 um is unavoidable.
The two earlier versions of the change failed in two more ways. Where the D pins of the buffer
flags left their net, the stage trimmed that net's M5 branch, which the frozen check counts as a
change although the stage passes it. The reset of their parity register came from ``u_links.rst``
at the tile's west edge or from the reset tree, which runs on M5 and M6, and the router lifted the
first onto M5 and added an M5 patch to the second. The stage's report of the run that was kept::

  routing: 16 nets laid in, 0 violations left by the route
  design rules: 0 new violations, 1 in the start and the ECO alike
  wiring: 0 opens, dead ends or rings
  PASS cells, fill, pins, blockages and supplies: the same, 91977 placed components
  PASS unchanged nets: 49568 of 49568 identical to the start
  19 passed, 0 failed

Sign-off
--------

``make rehearsal`` ran the patches, the directed case and the test of its comparison, the
synthesis, the directed case on the simulator, the ECO, the directed case on the netlists and the
sign-off from the committed files on the snapshot, from an empty ``build/rehearsal``, in 26
minutes. The sign-off run of ``bce_tile-rehearsal`` ended::

  PASS  frozen       9 of 9 items passed, 78 s
  PASS  equiv        5 of 5 items passed, 386 s
  PASS  rtl          6 of 6 items passed, 1279 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for bce_tile-rehearsal: run once with --record, and commit it
  SIGNOFF FAIL bce_tile-rehearsal (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

============================== ======================= =======================
Figure                         Start (snapshot final)  After the ECO
============================== ======================= =======================
Placed components              91,977                  91,977
Spares in use                  0                       7
Setup slack, flow's report     +32.34 ps               +32.34 ps
Hold slack, flow's report      +8.14 ps                +8.14 ps
Setup slack, sign-off, SS      not run                 +37.04 ps
Hold slack, sign-off, FF       not run                 +8.06 ps
Power at the workload          not run                 15.74 mW
============================== ======================= =======================

The frozen check found no change to the cells, their places, the pins, the outline, M5, M6 or
the vias V4 to V6 (cells added, removed, resized and moved 0, nets rerouted 16). The equivalence
check proved all 7,894 registers' next states, the spare flip-flop's among them, and all 682
outputs equal to the changed RTL's netlist. The comparison with the changed RTL proved 7,006
registers and left 888 to 64 random runs of 20,000 cycles, which showed no difference. Mutants
caught were 28 of 30 and 18 of 20. No sign-off run of the snapshot tile itself was made, so the
start's sign-off figures are missing from the table.

Only the record check failed, because ``runs/signoff.csv`` has no row for the rehearsal yet. The
directed bench ran in the coverage and mutant checks, where it printed BENCH PASS on the changed
RTL. The bench and gate-level checks run only the locked bench, so ``make rehearsal-gates`` runs
the directed case on the tile's final netlists, with the kit's cell models and the rest of the top
as RTL. The ECO's netlist passed all 64 blocks, and the release's failed as the released RTL did::

  BENCH FAIL tile 0 block 5 (block 5 from reset): expected dbefb1b61e82d6025528a663288d8dce got de5edceb3c04b6131128a60b288d8dce (2325.960 ns)
  rehearsal: 8 blocks checked from 2 tiles
  BENCH FAIL

The rehearsal was not run on a release 1.3 database.
