ECO rehearsal
=============

Release 1.3 adds spare clusters to both levels and a metal-only ECO flow. The rehearsal proves the
flow on the tile with the change request of the ECO rehearsal notes (section Change request): a
tile whose partition 4k is disabled gives no candidate in an odd block. The change is not part of
the block's function. The first runs, before the release 1.3 tile database existed, used the tile of
commit e4c8c75, built to GDS with its 47 spare clusters, as the ECO's start (the snapshot below);
the last ran on the spare build's final tile, which release 1.3 rebuilds. The sections before
Release 1.4 are the history of release 1.3 and name its tile's clusters and nets.

The RTL and the model were changed as patches on copies, and the locked files stayed as they are.
In the quantizer, a new register ``skip`` takes partition-enable bit 0 of the active copy that
``first_epoch`` selects together with the block store's half, which alternates from the compute
reset, and ``valid`` loads ``valid_next`` and not ``skip`` in phase 6. The changed RTL synthesized
to 37,327 cells (5,550.3 um2) with the tile's settings, against 37,043 cells (5,525.8 um2) for the
released RTL.

Release 1.3: before the mapping
-------------------------------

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

Release 1.3: mapping and routing
--------------------------------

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

Release 1.3: sign-off
---------------------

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

Release 1.3: on the spare build's final tile
--------------------------------------------

The same committed files then ran as ``make rehearsal-release SIGNOFF_FLAGS=--record`` in the clean
clone of commit a29cc43 whose ``make signoff`` had just built and signed off both levels (runs
table, note f), after that clone was brought to commit 3fa247c. The tile there is the layout that
release 1.3 rebuilds. The stage's refusal of the bad patch and its comparisons on a moved strap and
a moved filler passed first::

  eco: refused: line 5: _61141_ is not a listed spare, and of an existing cell only an input may be spliced
  eco: refused: line 6: pin C does not exist on spare_c1_r05_nand2_2 (NAND2xp5_ASAP7_75t_L)
  PASS supply_strap_moved
  PASS compare_filler_moved

The ECO stage took 17 s and changed the same 16 nets with the same 7 spares. Every changed net stays
on M1 to M4, the clock leaf ``clknet_leaf_87_clk`` keeps its M5 and M6 wiring as it was, and the
supply nets' 19,171 and 19,221 wiring statements are equal to the start's. The directed case passed
on the ECO's netlist and failed on the release's. The sign-off run took 27 minutes and ended::

  PASS  frozen       9 of 9 items passed, 78 s
  SIGNOFF PASS bce_tile-rehearsal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

============================== ======================= =======================
Figure (sign-off command)      Released tile           After the ECO
============================== ======================= =======================
Cells added, removed, resized  none (start)            0, 0, 0, 0
and moved
Nets rerouted                  none (start)            16
Layers changed                 none (start)            M1 to M4 of the 16 nets
M5, M6, V4, V5, V6             none (start)            0 changes each
Setup slack, SS                +37.04 ps               +37.04 ps
Hold slack, FF                 +8.06 ps                +8.06 ps
Setup slack, shift, SS         +81.31 ps               +80.57 ps
Power at the workload, TT      15.735 mW               15.737 mW
Synthesized cells              37,043                  37,327 (changed RTL)
============================== ======================= =======================

The released tile's figures are those of its own sign-off run in the same clone. The equivalence
check proved all 7,894 registers and 682 outputs equal to the changed RTL's netlist, and the RTL
comparison proved 7,006 registers and left 888 to 64 random runs with no difference. This run
recorded the rehearsal's row in ``runs/signoff.csv``. The top was then timed flat with the patched tile
in all eight places, from the rehearsal's and the top's sign-off parasitics
(``make rehearsal-flat-timing``), and met timing in both modes at SS and FF, with worst slacks within 0.1 ps
of the released tile's (setup in shift at SS +301.0 against +301.1 ps)::

  pass setup/func/SS: wns 32.7 ps, tns 0.0 ps
  pass hold/func/FF: wns 8.1 ps, tns 0.0 ps
  pass setup/shift/SS: wns 301.0 ps, tns 0.0 ps
  pass hold/shift/FF: wns 8.1 ps, tns 0.0 ps

A sign-off run of a top with the patched tile was not made, since it is not part of the rehearsal.

Release 1.4
-----------

The ECO stage now keeps every new wire of a changed net on M2 to M4 by its top routing layer, and
holds the upper wiring of a changed net out of the route (run record Metal-only ECO on M2 to M4 by
construction). On release 1.3's tile every pair of neighbouring clusters in the table above then
passed the stage's comparison, and the pair c1_r03 and c1_r04 also passed the frozen check.

Release 1.4 narrows the tile to 69.714 x 176.04 um and rebuilds it with the kit's xp logic gates,
clock sinks clustered 40 within 35 um and delay cells freed for hold repair alone. The grid still
holds 47 clusters (619 spares), but the clusters and the registers of the change stand elsewhere
and the repair and clock nets have new names, so the patch was mapped again on the final tile of
``make final LEVEL=bce_tile THREADS=4``. That final DEF is byte for byte the one that the
release's own tile sign-off judged. The changed RTL, the model patch and the directed case are
unchanged.

The one violation that the stage's report counts in the start and the ECO alike is an end-of-line
keep-out on M2 (``Lef58EolKeepOut``, the technology LEF's ``LEF58_EOLKEEPOUT`` of 25 nm). The VSS
follow-pin rail of the row at y = 156.06 um ends at x = 2.142 um, 18 nm west of the monitor
keep-out, whose routing obstruction on M1 to M6 starts at x = 2.160 um::

  violation type: Lef58EolKeepOut
    srcs: net:VSS obstruction:
    bbox = (2.1420, 156.0400) - (2.1600, 156.0510) on Layer M2

The stage's rule check (``start_drc.rpt`` and ``final_drc.rpt``) reads the obstruction as metal.
The router itself leaves the marker out of its count, as one of supplies against a blockage, and
so did the routing check of the released tile's sign-off, which reported 0 violations. The
sign-off DRC runs the flow's KLayout deck on the GDS, where an obstruction is not drawn, so the
rail's end faces no shape there and the deck has nothing to mark. No metal breaks the rule. The
release 1.4 tile has the same marker at the same place.

Mapping on the release 1.4 tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters were chosen by the change's logic alone. Each cone goes into the cluster nearest to
the registers that it reads and writes, and no other mapping was tried.

============================== ================ ==================================================
Register or net                Place (x, y um)  Nearest cluster
============================== ================ ==================================================
``u_quantizer.first_epoch``    8.3, 51.8        c0_r03 (6.9, 51.6)
``u_quantizer.first_half``     7.6, 78.6        c0_r05 (7.4, 80.7)
``u_config_stage.active0[0]``  6.3, 84.8        c0_r05
``u_config_stage.active1[0]``  6.7, 85.3        c0_r05
``clknet_leaf_12_clk`` buffer  6.1, 82.9        c0_r05
``u_quantizer.phase[6]``       22.5, 78.6       c1_r05 (24.3, 80.7)
``u_quantizer.valid``          20.7, 82.6       c1_r05
============================== ================ ==================================================

The ``skip`` cone (two inverters, the AOI22, the NOR2 and the flip-flop) is in c0_r05, beside three
of its four inputs, and the flip-flop joins ``clknet_leaf_12_clk``, the leaf of the active copies,
through the clock pin of ``active0[0]``. The AOI22 reads ``first_epoch`` in both senses, so an
inverter in c0_r03 would not shorten the one long input, which climbs 29 um. The ``valid`` cone
(the OAI22 and an inverter) is in c1_r05, beside ``phase[6]`` and ``valid``, whose old next state
it reads and whose D pin it drives. ``skip`` crosses 16 um to it. Of release 1.3's pair, c0_r05 now takes the
``skip`` cone, and c1_r03 lies 16 um east of ``first_epoch`` and 27 to 34 um below the other
registers.

Each input's sense was read from the released netlists before mapping. The tile's synthesis
register record lists all 7,893 registers as kept on QN with the polarity inverted, so every
register stores its RTL value and its QN net carries the complement. The final netlist agrees for
the change's inputs. ``first_epoch``'s QN net ``_07820_`` reaches the D pin of ``late_epoch``
through an inverter, and partition-enable bit 0 is an OAI22xp5 (``_69394_``) of the QN nets of
``active1[0]`` and ``active0[0]`` with ``first_epoch`` in both senses, which is the selected copy
only when those nets are complements. The patch therefore keeps release 1.3's gate senses, and the
synthesis of the changed RTL builds ``skip`` from the same QN nets with an OAI22, a NOR2 and two
inverters.

ECO stage
~~~~~~~~~

``make rehearsal-eco`` took 23 s. The report ended::

  spares used: 7
  changed nets: 16
  routing: 16 nets laid in, 0 violations left by the route
  design rules: 0 new violations, 1 in the start and the ECO alike
  antennas: 0 bytes of violations
  wiring: 0 opens, dead ends or rings
  PASS cells, fill, pins, blockages and supplies: the same, 90124 placed components
  PASS unchanged nets: 49748 of 49748 identical to the start
  PASS nets rerouted: 16
  19 passed, 0 failed
  PASS VDD: 17850 wiring statements equal
  PASS VSS: 17896 wiring statements equal

Every new wire is on M2 to M4. The three changed nets with wire on M5 and M6 were cut into parts,
and only the part at the new pin was routed.

=================================== ====================== ====================== ===============
Changed net                         Layers at the start    Layers after the ECO   Parts (routed)
=================================== ====================== ====================== ===============
``first_epoch`` QN (``_07820_``)    M1 to M6               M1 to M6               3 (1)
``clknet_leaf_12_clk``              M1 to M6               M1 to M6               2 (1)
``phase[6]`` QN (``_00045_``)       M1 to M6               M1 to M6               2 (1)
``active1[0]`` QN (``_00866_``)     M1 to M3               M1 to M4               1
``active0[0]`` QN (``_00892_``)     M1 to M3               M1 to M3               1
``first_half`` QN (``_07879_``)     M1 to M3               M1 to M3               1
old next state of ``valid``         M1 to M3               M1 to M4               1
``spare_c0_r05_low``                M1, M2                 M1 to M4               1
``spare_c1_r05_low``                M1 to M3               M1 to M3               1
four new nets                       none                   M1, M2                 1
``rehearsal_skip_next``             none                   M1 to M3               1
``rehearsal_skip_n``,               none                   M1 to M4               1
``rehearsal_valid_next``
=================================== ====================== ====================== ===============

``make metal-eco-bad`` refused the bad patch for both of its reasons, and ``make eco-checks-bad``
passed 4 of 4 (the moved strap and the moved filler rejected, the originals accepted).

Directed case and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rehearsal THREADS=4 SIGNOFF_FLAGS=--record`` ran every step from an empty
``build/rehearsal`` in 25 minutes. The case written again from the changed model equalled
``case/`` (14 and 16 of 32 blocks differ from the released model), and the comparison rejected the
changed copy. The changed RTL synthesized to 37,550 cells (4,992.8 um2), against 37,762 cells
(5,003.4 um2) for the released RTL, with ``u_quantizer.skip`` kept on QN like every other register.
The directed case passed on the changed RTL and on the ECO's final netlist (``rehearsal: 64 blocks
checked from 4 tiles``, ``BENCH PASS``), and the released RTL and the released final netlist both
failed from the first odd block on::

  BENCH FAIL tile 0 block 1 (block 1 from reset): expected a622b4746af2e203311459169ec43322 got 5d1da32340e0318941e45f1e9ec43322 (2209.480 ns)
  BENCH FAIL tile 0 block 3 (block 3 from reset): expected d71d4b71349722c9eb41022c7cd3777a got 30e6ff5c3bfc6dbee0c413047b57781a (2267.720 ns)

Sign-off on the release 1.4 tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of ``bce_tile-rehearsal`` took 25 minutes with ``-j 4`` and ended::

  PASS  frozen       9 of 9 items passed, 99 s
  PASS  equiv        5 of 5 items passed, 227 s
  PASS  rtl          6 of 6 items passed, 1185 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bce_tile-rehearsal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

============================== ======================= =======================
Figure (sign-off command)      Released tile           After the ECO
============================== ======================= =======================
Cells added, removed, resized  none (start)            0, 0, 0, 0
and moved
Nets rerouted                  none (start)            16
M5, M6, V4, V5, V6             none (start)            0 changes each
Wire length                    233,775 um              233,824 um
Setup slack, func, SS          +28.33 ps               +28.31 ps
Hold slack, func, FF           +7.44 ps                +7.44 ps
Setup slack, shift, SS         +82.56 ps               +82.96 ps
Clock latency, skew            190.0 ps, 31.9 ps       190.0 ps, 31.9 ps
Power at the workload, TT      14.047 mW               14.049 mW
Synthesized cells              37,762                  37,550 (changed RTL)
Cell area                      6,403.3 um2             6,403.3 um2
============================== ======================= =======================

The released tile's figures are those of its own release 1.4 sign-off run on the same final DEF.
The flow's own report after extraction read +23.71 and +7.51 ps at the start and +23.70 and
+7.51 ps after the ECO. The equivalence check proved all 7,894 registers' next states, the spare
flip-flop's among them, and all 682 outputs equal to the changed RTL's netlist. The RTL comparison
proved 7,019 registers and left 875 to 64 random runs of 20,000 cycles, which showed no difference.
Mutants caught were 28 of 30 and 18 of 20, as on the released tile. The run was made with
``--record`` because the release 1.3 rows of ``runs/signoff.csv`` lie far outside the record
check's 2% (cell area 6,940.6 against 6,403.3 um2), and it renewed the rehearsal's 16 rows.

The top was then timed flat with the patched tile in all eight places, from the rehearsal's
sign-off parasitics and those of the top's release 1.4 sign-off run, which ended SIGNOFF PASS
(``make rehearsal-flat-timing``, 20 minutes). It met timing in both modes at SS and FF::

  pass setup/func/SS: wns 22.0 ps, tns 0.0 ps
  pass hold/func/FF: wns 7.4 ps, tns 0.0 ps
  pass setup/shift/SS: wns 320.6 ps, tns 0.0 ps
  pass hold/shift/FF: wns 7.4 ps, tns 0.0 ps

Not run
~~~~~~~

The top was not timed flat with the unpatched release 1.4 tile, so the flat slacks above have no
column to compare with. No other cluster pair was tried on the release 1.4 tile, and no sign-off
run of a top with the patched tile was made, since it is not part of the rehearsal.
