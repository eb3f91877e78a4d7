Featherback-BCE Design Review
=============================

The plan of Featherback-BCE was reviewed from the requirements and the plan
alone, by working concrete cases through it. Each fault below was shown with a
failing case. Rows R1 to R12 come from the review of the plan, rows S1 to S3
from a second review of the configuration, reset and sizing rules, and rows F1
to F4 were found while the specification and the interface were written.
Rows O1 to O6 come from a review of the outline when both levels were sized
again from the area of the final layout. Rows P1 to P7 come from a review of
release 1.2, which clock-gates the tile's link and chain data registers on
their valid to reduce power. Rows E1 to E4 come from a review of release 1.3,
which adds spare cells to both levels and a metal-only ECO flow that uses
them, proved by a rehearsal. Rows A1 to A5 come from a review of release 1.4,
which takes cell area out of both levels and sizes both outlines again. Rows
G1 to G4 come from a review of release 1.5, which closes the block at 833 ps.
Row H1 is a case of the locked testbench's run ``update_reset_race``, which
crosses a compute reset, a ring update and a ring reset.
The fixes are part of the Featherback-BCE Specification and Interface.

Bench runs are those of the top-level testbench under the sign-off command's
bench check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A tile switched its configuration at the first beat of the block with
       the new epoch while the previous block still had partitions in the
       quantizer and error path. With the weights changed from (1,1,1) to
       (1,1,8), two partitions of one block were scored with each set. The
       signed flag had the same exposure.
     - serious
     - The epoch and the signed flag travel with each block in every level.
       Each level keeps two active copies, and each stage reads the copy of
       its block's epoch.
     - test=update_traffic
   * - R2
     - The output buffer holds blocks only, so with ``blk_ready`` low for 200
       cycles the queued blocks had no source for ``blk_addr``.
     - serious
     - Addresses are rebuilt on the read side from a 10-entry FIFO of tile
       surface addresses and a block counter, because blocks leave in order.
     - test=stalls
   * - R3
     - The last partition of a block is quantized at cycles 34 to 40, after
       the next block has begun its bounding boxes at cycle 33, and one set of
       boxes served both blocks.
     - serious
     - The bounding boxes are double-buffered by block parity.
     - test=workload
   * - R4
     - The epoch flip waited for the next block. With the output buffer full,
       a second update reached the western tiles' staged copies before the
       first flip was sent, and the next block was encoded with two
       configurations.
     - serious
     - The flip is sent at once on an epoch-only beat when no block is being
       sent, so it reaches tile 7 within a fixed time, from which the minimum
       update spacing is derived.
     - test=update_stalled
   * - R5
     - A compute reset alone dropped an update that was returning to the top,
       so the active copies kept the old configuration while the staged copies
       held the new one.
     - serious
     - While a level is in compute reset it loads both active copies from its
       staged copy.
     - test=clk_reset
   * - R6
     - At the start of a ring reset the shadow registers and the stable flag
       changed on the same ring edge, so a staged copy could take a default or
       mixed value while the tiles still held the host's configuration.
     - serious
     - The stable flag is lowered one ring cycle before the shadow registers
       reset.
     - test=ring_reset runs the reset in every cycle of a transfer, but a
       design copy with the flag and the shadow reset on one edge also
       passes it: a ring reset cancels the update return in flight, and the
       active copies reload only at a flip or at the end of a compute reset,
       both after the automatic update, so a staged copy that takes the
       default early is never used. The fault cannot be seen at the ports in
       this design, and the rule stays for the reason above.
   * - R7
     - The ring reset was released two registers a hop while ``ring_shift``
       moved one, so shifts in the first cycles after the reset were dropped
       east of tile 1.
     - serious
     - Each reset passes the register stages of the signals that it guards:
       the compute reset those of the texel stream, the ring reset those of
       ``ring_shift`` and ``ring_update``.
     - test=ring_reset
   * - R8
     - At 1.2 to 1.6 W/mm2 with feed points at the 50 um bump pitch, the top's
       drop is about 2.0 to 2.7% against a 2.0% share, while a tile's own drop
       is about 0.2% against 1.0%. The SRAM column draws about 4 W/mm2 at the
       edge.
     - serious
     - The shares are 0.5% for a tile and 2.5% for the top. The SRAMs get an
       M5 and M6 macro grid, and each bump is modelled as feed points along
       the M9 straps under its pad. The column was later found to draw
       12.7 W/mm2, and the top's grid is derived from that figure.
     - ``signoff run`` ir check at both levels, and ``make check-ir-drop``,
       which adds both levels' worst drops a rail
   * - R9
     - The locked cell counts (52,000 and 35,000) are twice the estimates, so
       the size check passes a tile of up to 78,000 cells, which would widen
       the row and break the insertion limit.
     - serious
     - No change to the locked limits. They are a ceiling, because synthesis
       settings alone move the count by half. The plan is held by the sizing
       rule, the floorplan and the die-area goal added at RTL freeze, and
       insertion is measured across both levels.
     - runs record Tile sizing trial (37,168 and 21,486 cells), and ``make
       check-clock-tree`` for insertion across both levels
   * - R10
     - The sizing rule (the setting nearer 26,000 cells) chose one texel a
       cycle for a tile 9% over at two, halving throughput.
     - serious
     - The rule was replaced (see S3).
     - see S3
   * - R11
     - The top's 52% taken over all its placeable area includes the channels
       and the east strip, which hold only clock buffers, ties and taps, so the
       check could never pass.
     - minor
     - The top's utilization is taken over its west region, and the channels
       are held to their width.
     - floorplan check script in CI
   * - R12
     - Top registers allowed within 30 ps of the tiles' mean could put port
       registers 50 ps from the top's own mean, outside the 45 ps port window
       of sign-off.
     - minor
     - Top registers are held within 20 ps of the tiles' mean.
     - ``signoff run`` timing group (clocks) at the top, and ``make
       check-clock-tree`` for skew across both levels
   * - S1
     - A compute reset that ends while the ring is still in reset loads the
       staged copies' power-up values as the configuration, and the first
       blocks are encoded with it.
     - serious
     - The top keeps ``pix_ready`` low until one ring cycle after the
       automatic update's return.
     - test=both_resets
   * - S2
     - Ring bits sent right after a ring reset were lost, because the port's
       shifts reached the top segment while it was still loading its
       defaults.
     - serious
     - The ring port inputs pass two flops aligned with the reset's
       synchronizer, are gated with the synchronized reset, and pass three
       more flops, so a shift in the first cycle after the reset is taken
       behind the automatic update.
     - test=ring_reset
   * - S3
     - The sizing rule could halve throughput with no need, since a tile
       slightly over its estimate at two texels a cycle still meets every
       target.
     - serious
     - ``TEXELS_PER_CYCLE`` stays 2 unless trial synthesis shows that the
       tile cannot meet a stated target at 2 (timing, clock insertion or the
       cell limit), and the failing figure is recorded.
     - runs record Tile sizing trial (kept at 2), and ``make
       check-clock-tree`` for insertion at 2
   * - F1
     - The ring side clears the update-return bit on a ring reset. If the bit
       was 1, the clear is seen as a return. With an update at ring cycle c
       and the ring reset asserted at about c + 25, a second flip follows the
       update's own flip by about 30 ``clk`` cycles. It reloads the active copy
       of the previous epoch while blocks of that epoch are still in the
       tiles, and their later partitions are scored with the new
       configuration.
     - serious
     - A ring reset must cause no flip of its own. The ``clk`` side ignores
       the update-return bit while the synchronized ring reset is high, and the
       ring side clears the bit one ring cycle after that reset is seen.
     - test=ring_reset, with the reset asserted 1 to 27 ring cycles after an
       update in mid-traffic
   * - F2
     - A level loads the active copy of a new epoch at the end of the cycle in
       which the epoch reaches its configuration stage. A stage that samples
       its configuration with beat 0 from a configuration stage fed by the
       same epoch reads the previous value, so the first block after an update
       gets the old one-region weights and the new tile weights.
     - serious
     - A stage reads a block's configuration no earlier than the cycle after
       the block's first beat has passed its configuration stage. The top
       feeds its configuration stage one cycle ahead of the texel stream, and
       a tile reads its configuration first in the quantizer, about 10 cycles
       after beat 0.
     - test=update_traffic
   * - F3
     - An update in the first ring cycle after a ring reset (which the port
       takes) reaches the top segment 3 ring cycles and each tile's segment 2
       ring cycles behind the automatic update, and its flip follows the
       automatic update's flip by about 2 ring cycles (12 ``clk`` cycles at
       833 ps). Blocks of the epoch from before the reset that are still in
       the tiles are then finished with the new configuration.
     - serious
     - The automatic update counts as an update at the release of the ring
       reset, so the 64-cycle update spacing applies from there. Shifts are
       still taken from the first cycle.
     - test=ring_reset, which shifts from the first cycle after the reset and
       checks the update spacing
   * - F4
     - The tiles' ring return flops have no reset. An update sampled one to
       three ring cycles before ``ring_rst_n`` falls is dropped by every
       segment, because the reset reaches the segments three cycles ahead of
       the port's signals, but its return passes the tiles and reaches the
       top just after a 16-cycle reset has ended. The top flips the epoch
       while the automatic update has not yet reached the eastern tiles'
       staged copies, and the blocks issued before the automatic update's
       flip are encoded with the defaults in the top and the western tiles and
       the old configuration in the eastern ones.
     - serious
     - Each tile clears the update bit of its ring return while it is in ring
       reset, so a return in flight meets the reset in some tile.
     - test=ring_reset, with the reset asserted 1 to 27 ring cycles after an
       update, at the minimum length
   * - O1
     - Widening each tile to hold its final cells at 58% on the 140.4 um
       height (about 90 to 93 um, a pitch of 96 to 98 um) lengthens the
       clock's longest path, through the west region and eight pitches, from
       710 um to 855 to 880 um. Scaled from the first build (tile clock pins
       at 327 to 339 ps over 710 um), the latest register moves from about
       535 ps to 580 to 620 ps, against the 595 ps limit.
     - serious
     - The outline grows in height to 176.04 um, so the tile stays about
       74 um wide (74.25 um) and the row about 718 um long. Another outline
       is adopted only after a trial clock tree on it meets the insertion
       limit with margin.
     - ``make check-clock-tree`` across both levels on the final layouts, and
       the runs record Outlines sized from the final layout
   * - O2
     - An outline sized exactly at 58% and 52% fails on 1% of cell growth in
       the next build, and die-area caps just above such an outline leave no
       room for a margin on a longer row.
     - serious
     - Each outline carries a 3% margin on the final cell area
       (``AREA_MARGIN`` = 1.03 in the flow's geometry settings). The die-area
       caps are 13,500 um2 for the tile and 129,000 um2 for the top.
     - ``make check-utilization`` on the final layouts, and the
       ``die_area_um2`` goals of both levels
   * - O3
     - The top's registers are delayed to the tiles' mean at SS by a chain of
       cells, while the tiles' arrival is partly wire. At FF the top can then
       lead tile 0 by more than its 20 ps share and use up the links' -0.06 ns
       hold budget.
     - minor
     - The 20 ps share is held at FF as well as at SS.
     - ``make check-clock-tree`` at SS and FF, and ``make
       check-flat-timing`` for hold at FF. The clock check failed at FF on the
       first sign-off parasitics of the 176.04 um build (38.0 ps); with the
       trunk-like delay line release 1.0 gave 15.0 ps at FF and 20.3 ps at
       SS, which missed by 0.3 ps; with the early leaves delayed on the routed
       layout release 1.1 gives 12.9 ps at FF and 13.1 ps at SS.
   * - O4
     - The die-area cap bounds the tile's utilization from below (about 54%)
       but not the top's, whose west region could fall to 38% inside its
       cap.
     - minor
     - The utilization check holds each level within 3 points below its
       target, 55% to 58% in the tile and 49% to 52% in the top's west
       region.
     - ``make check-utilization``, seen to fail on the final layouts of the
       140.4 um outline
   * - O5
     - The plan said that the link budget's -0.06 ns minimum input delay
       covers a neighbour whose clock is up to 60 ps late. A late launch only
       adds to the hold margin. The minimum covers a neighbour clocked up to
       60 ps early, before the receiving tile's mean.
     - minor
     - The wording is corrected in the tile's constraints, its sign-off
       configuration and the specification. The value stays.
     - constraint and specification wording
   * - O6
     - The first build already exceeded the plan's split of the insertion
       (tile clock pins at 339 ps against 330 ps, 209 ps inside a tile
       against 200 ps), while the total met 595 ps.
     - minor
     - The split is derived again from the tree on the final outline, and
       the margin is kept on the total. On the 176.04 um outline it is about
       320 ps to the tile clock pins and 185 ps inside a tile.
     - ``make check-clock-tree`` across both levels
   * - P1
     - The epoch is a level that the stream carries in every cycle. With the
       tiles' epoch registers gated on the beat valid, a flip sent while no
       block was issued (block port stalled) did not reach the tiles. A
       second update then loaded the tiles' staged copies, and the next block
       ran with one configuration at the top and another in the tiles. Two
       updates in one idle gap cancelled out in the tiles.
     - serious
     - ``tex_epoch`` and ``tex_out_epoch`` stay on the free clock.
     - test=update_stalled, test=update_traffic and test=random_start, and
       the assertion ``tile_epoch`` with its fault epoch_gated
   * - P2
     - A valid flag behind the gate that its own input valid opens kept its 1
       after the last beat. The tile took phantom beats and rewrote its block
       store, and the packer wrote a block in every cycle. A register with a
       synchronous reset behind a closed gate kept its value through the
       reset.
     - serious
     - Only data registers are gated. Valid flags, every register with a
       reset (the reset pipelines included) and the epoch stay on the free
       clock.
     - every bench run, and test=clk_reset, test=ring_reset and
       test=both_resets for resets in mid-traffic
   * - P3
     - ICGx1 is the only gate cell, and each chain and return group spans
       about 83 um of a tile edge. One gate for a whole group needs an extra
       buffer stage below it, 35 to 50 ps at SS. On the gated leaves alone
       this exceeds the 3.9 ps left in the tile's spread (36.1 ps against
       40 ps), and with the whole tree balanced to it the tile's mean moves
       to about 205 to 220 ps against its 200 ps share.
     - serious
     - Each group has one gate for each quarter of its edge, all on the same
       enable. A trial clock tree on the release 1.1 placement showed this
       first, against limits of 38 ps spread and 190 ps mean at SS: 24.4 ps
       and 195.9 ps on placement parasitics, whose offset from sign-off on
       the same placement without the gates (12.6 ps) puts the mean near
       183 ps. The final tile reads 17.4 ps and 195.7 ps at sign-off.
     - runs record Trial clock tree with gated link and chain registers, and
       ``make check-clock-tree`` across both levels on the final layouts
   * - P4
     - Gated registers hold their values where release 1.1 reloaded them in
       every cycle, so the tile outputs differ outside their valid. Gates
       added by synthesis or by a netlist ECO would then fail equivalence.
       With the gates in the RTL, a mutant that widens an enable changes a
       tile output only outside its valid, which the ports of ``bce_top`` do
       not show.
     - serious
     - The enables are written in the RTL. The Interface gives what each tile
       output holds outside its valid, and RTL assertions check that the
       gated outputs hold while their valid is low. A survivor that the bench
       cannot reach is listed with its reason.
     - equivalence at both levels, the mutant check, and ``tex_out_hold``,
       ``ret_out_hold`` and ``cand_out_hold`` with their faults
   * - P5
     - Gating the error path in idle slots saves power only in the reset,
       fill and drain that make up 6% of the workload run. The saving is
       about the margin of the tile's power goal, and there is none at
       550 Mpixel/s.
     - minor
     - Such a saving is allowed as a real one at partial load, but it is
       listed apart from the steady-state causes. The error path is not gated
       in this release.
     - the power breakdown in the runs record Power recovery
   * - P6
     - Gating the top's one-region search (about 1 mW) draws on the top's
       thinnest margins (its 20 ps share, and the worst clock slew, which is
       on one of the search's gate pins). The 165 mW goal does not need it.
     - minor
     - The search is gated only if the tiles alone miss the goal. They meet
       it (15.9 mW a tile, 162.1 mW for the top in the release run of
       release 1.2), so the search stays as it was.
     - ``make check-clock-tree`` and ``make check-clock-slew`` across both
       levels
   * - P7
     - The binding check of the link input gates' enables is hold at FF
       against the -0.06 ns input budget, not setup at SS, which keeps about
       0.25 ns.
     - minor
     - Hold is repaired in the ECO stage like any other hold path.
     - sign-off slack at both levels, and flat hold at FF in both modes
       (``make check-flat-timing``)
   * - E1
     - The floorplan check's full-scan item fails every placed cell with a
       clock pin that is not a clock gate and is not on a chain. The spare
       flip-flops are inserted after global placement, when the chains are
       already stitched, and lie on no chain, so the CI's tile flow through
       placement would fail at every landing.
     - serious
     - Spare instances carry the prefix ``spare_`` and are named in the
       level's spare list, and the specification's Scan section states their
       exception. The floorplan check exempts exactly the listed spares from
       its full-scan item and checks their count, their grid and that none
       lies in the keep-out, the clock band or a channel.
     - the floorplan check on the placed tile and ``make floorplan-bad``,
       which moves one cluster 5 um, both in CI. In a clean-clone CI run of
       commit 3fa247c (12 passed, 0 failed) the check passed full scan with
       7,893 of 7,893 flops on the chains and every spare item, and the
       moved cluster failed the grid item alone.
   * - E2
     - A spare clock gate or flip-flop that is dont_touch with its clock pin
       on ``clk`` stops the clock tree build, because the tree builder must
       move that pin onto a tree net.
     - serious
     - The spare flip-flops and clock gates take no clock. Their clock pins
       are tied to the cluster's low tie, and they carry no dont_touch. The
       clock checks across both levels leave out exactly the listed spares,
       whose clock pins are not clock sinks.
     - ``make trial-tree`` on the placed tile with its spares, which built
       its tree over the same 7,830 sinks as without them, and the sign-off
       command's ``clocks`` and ``constrained`` checks, which passed on the
       final tile (runs record Spare cell trial) and at both levels in the
       record run of commit a29cc43
   * - E3
     - The tile's ring segment is full, and the locked testbench models all
       224 ring positions in every ring cycle. A rehearsal change behind a new
       configuration field would lengthen the ring and fail every locked run
       at the first shift. A default value would not keep the old behaviour
       either, because the testbench's vectors overwrite it.
     - serious
     - The rehearsal change adds no port and no ring position, and changes
       the behaviour only in a case that the locked cases never reach. The
       locked testbench must pass on the changed RTL before any mapping, and
       a directed extra testbench must pass on the changed RTL against the
       changed model and fail on the released RTL.
     - the locked bench's eleven runs, which passed on the changed RTL in
       the rehearsal's sign-off run, and the directed case, which passed all
       64 blocks on the changed RTL and on the ECO's netlist and failed on
       the released RTL and netlist from the first odd block (runs record
       ECO rehearsal)
   * - E4
     - The ``frozen`` check's layers item compares the shapes of every net on
       a layer, and every pin and rail is on M1 and M2, so holding the rails'
       layers fails on the first connection that a fix makes. A detailed
       route after the changed nets' wires are removed also moves
       neighbouring nets and clock trunks.
     - serious
     - The ECO stage holds all other nets as special wiring in a scratch
       session, routes the changed nets there on M2 to M4 and splices their
       wiring into the patched design. The ``frozen`` check keeps the base
       layers, pins, pin order and outline and holds M5 and M6 with their
       vias. The rails are judged by the ``grid`` and ``ir`` checks and by the
       project's comparison of the supply nets' shapes with the released DEF.
     - the rehearsal's sign-off run on the final tile of commit a29cc43,
       which ended SIGNOFF PASS with the ``frozen`` check passing 9 of 9
       items, and ``make eco-checks-bad``, in which the supply comparison
       rejects a DEF copy with one strap moved as its test expects (4
       passed, 0 failed)
   * - A1
     - Without the register polarity rule, synthesis may store a register as
       the complement of its RTL bit. A metal-only ECO copies cones of the
       changed RTL onto spares and reads released registers at their QN
       pins. If the new build stores ``first_half`` inverted and the release
       does not, the copied cone takes the wrong parity, the rehearsal's
       ``skip`` acts in even blocks, and the directed case and ``equiv``
       fail.
     - serious
     - The rule is dropped only if the sign-off command's ``equiv`` and
       ``rtl`` checks pass on a trial netlist. Synthesis writes each
       register's stored sense in its register record, and a mapping reads
       each cone input's sense from the released build before it is made.
       The trial showed that the register-keeping settings already hold every
       register at the RTL's sense, so the rule changed nothing and stays.
     - the polarity trial (runs record Register polarity trial): the netlist
       without the rule was identical, ``equiv`` and ``rtl`` passed on it,
       and every register of both levels is listed as storing the RTL value;
       the rehearsal mapped again on the release 1.4 tile, with ``frozen``,
       ``equiv`` and ``rtl`` in its sign-off run
   * - A2
     - A width cut that only an assertion justifies holds only on the runs
       that reach it. The locked cases are not the worst case of the error
       sum (exact in 42 bits with 4-bit weights), so an error narrowed to
       what they reach passes the locked bench and the assertion, and a legal
       block with weights of 15 and full-range or clamped texels then wraps,
       another partition or mode wins, and the block differs from the model.
     - serious
     - A width is cut only where the specification derives its range for
       every legal input or a formal proof covers it. An assertion may guard
       such a cut but does not justify it.
     - release 1.4 cuts no width. A search of the synthesized tile for
       registers that no output or live register reads found none (runs
       record Area recovery and outlines of release 1.4).
   * - A3
     - Sizing from release 1.3's growth (1.256) carries about 1,040 um2 that
       does not scale with the logic (scan swap, hold cells, spares). If the
       area changes remove more than about 290 um2 after synthesis, the tile
       lands under 55%, and if they remove inverters before synthesis the
       estimate runs about 1.2 points under the 58% bound.
     - serious
     - Both outlines are sized from the final cell area of a complete build
       with all area changes in, and the release is built on that outline.
     - the utilization check on the trial builds and on the release's final
       layouts. The first sizing of the top, from a trial on release 1.3's
       tile, read 52.5% on the new outline and was sized again from that
       build (runs record Area recovery and outlines of release 1.4).
   * - A4
     - The stock pattern ``*xp*_ASAP7*`` also keeps out the delay cells
       ``HB1xp67`` to ``HB4xp67``, which the flow frees for hold repair only.
       Dropping the pattern lets synthesis and setup repair use them as small
       slow buffers. The hold-cell figure counts cells by the repair's
       instance names, so 680 delay cells named ``input*`` at the tile's
       input ports (45 um2) are outside it, 5.94% counted against 6.6% by
       master.
     - minor
     - The delay cells stay out of synthesis and setup repair when the xp
       gates are freed, and every stage frees them for its hold repair alone.
       The hold-cell figure counts a cell by its name or by a delay-cell
       master, once.
     - the cell list trial's cell reports (runs record Cell list trial); the
       routing and ECO stages, whose setup repair at the top had taken 1,661
       ``HB1xp67`` as buffers before they were kept out there; ``make
       check-scripts``, whose test counts delay cells of another name once
   * - A5
     - Each tile is repaired alone against the -0.06 ns budget, so a later
       launch register in the neighbour removes no hold cell in the receiving
       tile, and an earlier clock on the link input registers takes the same
       time from the paths out of them and moves port registers away from the
       tile's mean, against the 40 ps spread.
     - minor
     - Hold remedies are judged at the tree by the hold cells of the whole
       tile, with both gated link stages balanced together to the tile's mean
       arrival. In release 1.3's tree the gated link stages already sit within
       6 ps of the mean, so the hold cells on the link inputs come from the
       budget, the uncertainty and the derates, and only the tree's sink
       clustering was changed.
     - the hold trial (runs record Hold cells at the tile's link and scan inputs):
       ``make hold-report`` before and after, the sign-off command's
       ``slack`` and ``clocks`` checks, and the tile's mean arrival and
       spread at sign-off
   * - G1
     - The tile's candidate leaves at ``CAND_IN_CYCLE`` + 2 (72) however deep
       the tile is, because the seed arrives at cycle 70 and the chain
       compare reads the tile's best at 71. Partition 3's result reaches the
       best at 64, or at 67 when the block's bounds pass starts late. Four
       more stages on the way to the result (bounds mapping, product, square
       and error sum) bring a late block's partition 3 to 71. The compare
       then sees partitions 0 to 2 only, and a block whose best is partition
       3 gets the wrong candidate, while ``candidate_latency`` and
       ``chain_on_time`` still pass. Moving ``CAND_IN_CYCLE`` alone is held
       back by the one-region capture (``SEED_WAIT``), and the double-buffered
       projection registers take only two stages ahead of the palette step.
     - serious
     - A tile takes at most three more stages between ``tex_in`` and its
       result, at most two of them ahead of the palette step. More stages move
       ``CAND_IN_CYCLE`` and the one-region capture later together, and the
       candidate then leaves at ``CAND_IN_CYCLE`` + 2, at most 80. The
       assertion ``last_result_on_time`` checks that each block's partition 3
       result reaches the best before its chain compare. Release 1.5 adds no
       stage to the tile.
     - ``last_result_on_time``, which ``make late-result-bad`` sees fire,
       test=late_starts and test=stalls at 833 ps, and the workload at
       909 ps (``make bench-909``)
   * - G2
     - The packer's new return register adds one cycle to every block, so
       the block latency becomes 107 cycles, not 106.
     - minor
     - The specification gives 107 of 160 cycles.
     - ``make latency`` (107 of 160) and the RTL's block latency assertion
   * - G3
     - At 1.2 GHz the top's own cells and SRAMs are expected to draw about
       36.8 mW (release 1.4's figure scaled by 909/833, with about 9 mW of
       the SRAMs fixed). A tile at 16.05 mW meets its own 16.1 mW goal, but
       eight of them and the top come to 165.2 mW, over the block's 165.0 mW.
     - minor
     - A tile is held to about 16.03 mW through the block's goal, and what
       the top adds counts against the block's margin.
     - both levels' power at the workload in the sign-off runs of release
       1.5, against the tile's goal of 16.1 mW and the block's 165.0 mW, with
       the tile held to about 16.03 mW
   * - G4
     - The tile's headroom was counted as 64 um2 of cells (1% of the cell
       area) and one 0.432 um step of width. The 58% bound leaves 118 um2
       (0.58 x 11,346.3 - 6,462.8), and the tile widens in sites of 0.054 um,
       with only its origin and pitch on the 0.432 um grid, so the die-area
       goal allows 13 more sites (70.416 um, 12,396 um2, the top
       120,842 um2). Counting less would widen the tile early and lay out its
       keep-out, spare grid and trial clock tree again for nothing.
     - minor
     - Added cells may take 118 um2, then the tile widens by up to 13 sites
       (about 71 um2 more cells at 58%).
     - ``make check-utilization`` on each build, tile window 55% to 58%
   * - H1
     - Configuration 3 is shifted in and ``ring_update`` sampled in ring cycle
       c, a 64-cycle compute reset ends 6 to 16 ring cycles after c, and a
       48-cycle ring reset starts at c + 18, with a tile offered from the
       compute reset on. Each level loads its active copies from its staged
       copy while in compute reset, and the update reaches the staged copies
       one level at a time, so the near levels load the update and the far
       ones the old configuration. The ring reset clears the update's return,
       no flip reloads the copies until the automatic update, and 1 to 6
       blocks leave before it encoded with a mix of both configurations.
     - serious
     - After a compute reset the top keeps ``pix_ready`` low while a host
       update is between the port and its return, and, if a ring reset
       cancels the return, until one ring cycle after the automatic update's
       return (Specification, section Compute reset).
     - test=update_reset_race, 21 steps of the compute reset's end in half
       ring cycles, each block matched whole against configuration 0 or 3
