Top registers against the tiles' mean at SS and FF
==================================================

Runs: the top rebuilt from its placed database with ``make final LEVEL=bce_top`` on 4 or 6 threads,
in a scratch checkout of main with its own build folder, one run for each change below, and the
arrivals of the final layout read in one timer session a corner (the flow's extraction, the tile's
mean register arrival of that corner from its views added to the mean arrival at the tile pins).
The baseline was measured the same way on the main build of commit 2b38c1a, and once on sign-off
parasitics by the project's clock check (``make check-clock-tree``).

Cause
-----

The specification holds every top register within 20 ps of the tiles' mean register arrival, at
SS and now also at FF. The check across both levels, on the first sign-off parasitics of the
176.04 um build, passed at SS and failed at FF::

  pass top_registers/SS: 4357 top registers at 459.3 to 487.1 ps, tiles' mean 473.8 ps, 14.5 ps off, limit 20 ps, margin 5.5 ps
  FAIL top_registers/FF: 4357 top registers at 269.7 to 288.1 ps, tiles' mean 307.7 ps, 38.0 ps off, limit 20 ps, margin -18.0 ps

The tiles' clock comes along the trunk, nine BUFx16f stages that each drive about a tile pitch of
M6 wire, and then through the tile's own tree. The top's registers were delayed to the same mean at
SS by a line of about twelve BUFx4 cells from the port. Wire delay shrinks less than cell delay
from SS to FF (0.66 against 0.59 of the SS figure here), so at FF the top's registers led the
tiles by about 29 ps on their mean, and the spread of the top's own tree (28 to 39 ps) added the
rest.

Attempts
--------

1. The top's tree hung from the trunk node that drives tile 0, through a buffer beside it and one
   at the west region's edge, so that the trunk would be shared. The top's own tree takes 184 ps
   from its root to the registers' mean, against 171 ps inside a tile, and the two extra buffers and
   the wire back to the root added about 80 ps, so the registers came 100 ps late with one delay
   stage left, which the line cannot remove::

     clock trunk: clk top registers 592.3 ps, blocks 490.5 ps, 28.4 ps a stage, -4 stages

2. The delay line kept at the port, with six trunk buffers ahead of the BUFx4 cells. They stand
   alternately at two places 80 um apart in the west region, so that each drives about a tile pitch
   of wire and most of the delay scales as the trunk does. The FF offset of the mean fell from -29 ps to +2 ps, and the
   SS offset was the rounding of the ECO's whole-stage trim (+10.6 ps).

3. As 2, with the top's tree built to a skew bound of 10 ps rather than 30 ps, to narrow the spread.
   The tree builder's spread at the clock-tree stage grew from 36 to 55 ps, and the final layout was
   worse at SS (23.0 ps). The tighter bound was dropped.

4. As 2, with the ECO trimming the line to the middle of the registers' spread rather than their
   mean and then giving the last stage the buffer size (BUFx2 to BUFx6f) that brings that middle
   nearest the tiles' mean. This is the committed flow::

     clock trunk: clk top registers at 572.1 ps mid-range, blocks 519.0 ps, 27.7 ps a stage, -2 stages
     clock trunk: clk last stage BUFx2_ASAP7_75t_L, mid-range 0.6 ps from the blocks' mean

5. As 4, with a buffer put in front of every leaf of the top's tree whose registers were more than
   10 ps ahead of the median leaf at the clock-tree stage (21 of 244 leaves). The estimates of the
   placed layout did not hold on the routed one: the spread grew from 39 to 47 ps and the worst
   register came to 25.6 ps at SS. It was dropped.

6. As 4, with three changes made together, since each answers a cause read in build 4:

   - The early group. The arrivals of build 4's final layout, grouped by the cells on each
     register's clock path, showed that the 211 registers that hang from the tree without a clock
     gate, and 12 that hang straight from a gate's output, came at 498 to 519 ps (mean 504 ps),
     while the 4,128 behind a gate and its own buffers came at 517 to 538 ps (mean 528 ps): the
     tree builder balances gated against free branches only coarsely. The ECO now puts a buffer in
     front of each leaf (a buffer or gate that drives only registers) whose registers are on
     average more than 8 ps (``LEAF_BALANCE_THRESHOLD``) ahead of the median register, of the size
     (BUFx2 to BUFx6f) that brings the leaf's mean nearest the median, and a second where one is
     not enough; a buffer that would leave the leaf further from the median is taken out again.
     This is attempt 5's idea measured on the routed and extracted layout instead of the placed
     estimate, which is what failed there.
   - The first hop. It now stands beside the ``clk`` port, as the trunk's first buffer does, so that
     the port's driver sees a short wire.
   - The trim. After the whole-stage estimate, the line is timed with one stage fewer, as many and
     one more, each with every size on its last two stages (75 variants), and the variant whose
     middle of the top registers lies nearest the blocks' mean is kept. Both edits run in the ECO's
     first pass (shift), so that the shift and func repairs both see the final tree; the clock
     gates' enables are free in both modes, so every top register is clocked in either.

   The ECO's log of the build::

     clock trunk: clk leaf clkbuf_leaf_23_clk, 17 registers 26.7 ps early, now -1.4 ps after BUFx2_ASAP7_75t_L
     clock trunk: clk leaf u_one_region.g_lane[0].u_lane.u_gate_index.u_icg, 4 registers 27.0 ps early, now +0.1 ps after BUFx4_ASAP7_75t_L
     clock trunk: clk leaf clkbuf_leaf_0__10396_, 17 registers 8.5 ps early, left as it is: a buffer would make it later still
     clock trunk: clk 3 stages, the last two BUFx5_ASAP7_75t_L and BUFx2_ASAP7_75t_L, mid-range -0.1 ps from the blocks' mean
     clock trunk: clk 4357 top registers at 484.4 to 508.7 ps, blocks' mean 497.4 ps, worst 13.0 ps off

   26 leaves took one buffer each and two were left as they were. On the sign-off command's
   parasitics (``signoff run --only slack`` of the trial layout, then ``make check-clock-tree`` and
   ``make check-clock-slew`` on them with the tile's release parasitics)::

     pass top_registers/SS: 4357 top registers at 465.7 to 486.8 ps, tiles' mean 478.8 ps, 13.1 ps off, limit 20 ps, margin 6.9 ps
     pass top_registers/FF: 4357 top registers at 299.4 to 319.2 ps, tiles' mean 312.3 ps, 12.9 ps off, limit 20 ps, margin 7.1 ps
     pass insertion/SS: 508.8 ps at the latest of 66997 registers, limit 595 ps, margin 86.2 ps
     pass clock_slew/func/SS: 75620 pins, worst 62.0 ps at u_one_region.g_lane[0].u_lane.u_gate_scale.u_icg/CLK, 0 over 75 ps, margin 13.0 ps

   The spread of the top's registers fell from 35.7 to 21.1 ps. The port's shorter wire also
   brought every arrival about 21 ps earlier. Setup and hold at sign-off were +21.9 ps and +10.0 ps
   (release 1.0: +26.0 and +9.8): the ECO's first func timing read -73.4 ps, on tile-to-packer
   paths that carry hold buffers of the shift repair, and its repair took that back.

Results
-------

Worst distance of a top register from the tiles' mean (``clk``), flow extraction:

=============================== ============ ============ ==================
Build                           SS           FF           Top tree spread, SS
=============================== ============ ============ ==================
Baseline, delay line of cells   31.9 ps      44.9 ps      39.5 ps
1, top tree on the trunk        not balanced not balanced not read
2, trunk-like hops              21.8 ps      13.6 ps      39.4 ps
3, hops and a 10 ps skew bound  23.0 ps      14.6 ps      43.3 ps
4, hops and mid-range trim      20.6 ps      16.0 ps      39.4 ps
5, 4 and delayed early leaves   25.6 ps      19.4 ps      47.3 ps
6, leaf delays, hop, trim       13.0 ps      not read     24.3 ps
=============================== ============ ============ ==================

Build 6 was read on the sign-off command's parasitics at both corners, as above.

``ring_clk``, whose top registers sit on one short tree, came to 2.8 ps at SS and 2.2 ps at FF in
build 4 and 1.3 ps at SS in build 6 (flow extraction). The offset between corners was solved by the
hops. In builds 2 to 5 what was left at SS was half the spread of the top's own tree, 19.7 ps of the
20 ps share; build 6 narrowed that spread by delaying the early leaves.

Release 1.0 (flow of attempt 4), on sign-off parasitics, met the share at FF and missed it at SS
by 0.3 ps::

  FAIL top_registers/SS: 4357 top registers at 481.8 to 517.5 ps, tiles' mean 502.2 ps, 20.3 ps off, limit 20 ps, margin -0.3 ps
  pass top_registers/FF: 4357 top registers at 307.4 to 328.9 ps, tiles' mean 322.3 ps, 15.0 ps off, limit 20 ps, margin 5.0 ps

The flow's extraction had put the middle of the spread 0.6 ps after the tiles' mean, and the
sign-off extraction put it 2.5 ps before. In build 6 the flow's extraction of the final layout put
it 0.9 ps early (484.4 to 508.7 ps against 497.4 ps) and the sign-off extraction 2.5 ps early
(465.7 to 486.8 ps against 478.8 ps), which the narrower spread now absorbs. Release 1.1 is build 6 rebuilt from a clean checkout, with the same final
layout, and its own checks gave the figures above (run record Release 1.1).

Release 1.2: the gated tiles
----------------------------

The gated tiles of release 1.2 have a mean register arrival of 195.7 ps against 171.1 ps (run
record Trial clock tree), so the top's delay line grew and its own tree was rebuilt. The first
clean build of the gated design on release 1.1's outlines (commit 3dd83e8) passed both levels'
sign-off runs, but its check across both levels missed the share at SS again::

  FAIL top_registers/SS: 4357 top registers at 483.1 to 513.9 ps, tiles' mean 503.4 ps, 20.4 ps off, limit 20 ps, margin -0.4 ps

The ECO's own reading of that layout was 504.3 to 540.9 ps against the blocks' mean of 525.0 ps, a
spread of 36.6 ps with its middle 2.6 ps early, and the sign-off extraction moved the middle a
further 2.3 ps early. The earliest 20 registers (the epoch and stable synchronizers, the epoch
register and two one-region counters) sat on two leaves only 5.5 and 6.0 ps ahead of the median on
the flow's extraction, below the 8 ps at which a leaf got a buffer. Two larger leaves 8.2 and 8.6
ps early had been left as they were, because the smallest buffer took them 9 ps past the median,
which the rule counted as worse.

7. As 6, with leaves balanced from 5 ps ahead of the median (``LEAF_BALANCE_THRESHOLD``), and a
   buffer that overshoots kept while the leaf still ends before the latest top register, since the
   share bounds the earliest and the latest register and not the median. 32 leaves took a buffer
   (22 before), the early leaves ended 9 to 11 ps after the median, and the ECO read 510.2 to 539.7
   ps with the middle 0.1 ps after the blocks' mean. On sign-off parasitics::

     pass top_registers/SS: 4357 top registers at 488.5 to 513.8 ps, tiles' mean 503.4 ps, 15.0 ps off, limit 20 ps, margin 5.0 ps
     pass top_registers/FF: 4357 top registers at 311.0 to 328.6 ps, tiles' mean 326.2 ps, 15.2 ps off, limit 20 ps, margin 4.8 ps

   The top's sign-off setup slack went from +18.1 to +17.5 ps with the same hold (+9.8 ps), read by
   the sign-off command's slack check alone on that build.

The first release run, of commit 1b126bb with the flow of attempt 7, passed both levels' sign-off
runs with the release bars and the share (15.0 ps at SS), but its clock-slew check failed at SS::

  FAIL clock_slew/func/SS: 77428 pins, worst 79.0 ps at u_feeder.write_count[2]$_SDFFE_PP0P_/CLK, 13 over 75 ps, margin -4.0 ps

The 13 pins were one leaf of the top's tree (``clkbuf_leaf_11_clk``, a BUFx12f): twelve feeder
registers and the clock pins of two input SRAMs, one of them 30.9 um away, because the tree step
hangs each SRAM's clock on the nearest leaf of the deepest level and two SRAMs had picked the same
one. The rebuilt top tree of release 1.2 had moved its leaves, and release 1.1's tree had given
each SRAM a leaf of its own by chance.

8. As 7, with each SRAM hung on the nearest deepest leaf that carries no other SRAM. The clock
   check across both levels on sign-off parasitics::

     pass clock_slew/func/SS: 77422 pins, worst 61.3 ps at clkbuf_leaf_0__10433_/A, 0 over 75 ps, margin 13.7 ps
     pass top_registers/SS: 4357 top registers at 486.9 to 509.4 ps, tiles' mean 504.0 ps, 17.1 ps off, limit 20 ps, margin 2.9 ps
     pass top_registers/FF: 4357 top registers at 308.3 to 325.2 ps, tiles' mean 326.3 ps, 18.0 ps off, limit 20 ps, margin 2.0 ps

   The moved SRAM leaves shifted the line's trim, which left the middle of the spread 1.0 ps early
   on the flow's extraction, so the share's margin fell to 2.0 ps at FF. This is the flow of
   release 1.2.

Clock slew of the first hop
---------------------------

The release 1.0 run's clock-slew check failed at SS on two pins of the line::

  FAIL clock_slew/func/SS: 75566 pins, worst 81.7 ps at clk_hop_0/A, 2 over 75 ps, margin -6.7 ps

The first hop stood in the west region about 85 um from the ``clk`` port, so the port's own driver
saw the long wire. A build with that hop beside the port met the slew, but its shorter first wire
moved the line's balance, and the trim of that time (whole stages of 26.6 ps, then sizes of the
last stage only) left the middle of the top registers 8.9 ps early, so it was not released. Build
6 puts the hop beside the port together with the wider trim, which brought the middle to within
1 ps of the tiles' mean on the flow's extraction. Its worst clock-tree pin at SS is now a clock gate's
input in the one-region unit (62.0 ps), and the first hop's input is no longer among the worst.

Not checked
-----------

Builds 1 to 5 were judged with the flow's extraction, not the sign-off command's, and none of them
went through a sign-off run. The leaf delays are chosen on the flow's extraction of the routed
layout before the changed nets are routed again: the trim's estimate put the middle of the spread
0.1 ps early, and the same extraction after rerouting 0.9 ps early. The tile's timing views still give a
mean clock arrival about 1.7 ps below the sign-off command's flat figure, which is part of the 2.5
ps offset above; it was not corrected.
