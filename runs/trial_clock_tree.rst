Trial clock tree with gated link and chain registers
====================================================

Release 1.2 gates the clock of the tile's link and chain registers, which load every cycle in
release 1.1. Each of these stages spans about 83 um of a tile edge, and the kit's only gate cell in
the RTL (ICGx1_ASAP7_75t_L) could add a clock stage of 35 to 50 ps at SS. The tile's clock budgets
leave little room for that: at release 1.1 sign-off the spread of the tile's register clock
arrivals was 36.0 to 36.1 ps against 40 ps, and the mean insertion 171.1 ps against a share of
200 ps. The RTL therefore puts one gate on each cluster of registers, all on the stage's enable.
Before the RTL lands, a clock tree was built with these gates on the release 1.1 placement, and the
trial was to show a spread of at most 38 ps and a mean of at most 190 ps at SS.

Gates inserted
--------------

The gates were put into a copy of the placed database, each an ICGx1_ASAP7_75t_L with CLK on the
``clk`` port's net, SE on the scan enable after its input buffer and ENA on a net of the stage's
enable. Each gate was placed at the centroid of its registers and then legalized (0.7 um at most).
The registers were found by name and moved from the ``clk`` net onto the gate's output. The
endpoint slices follow the order of the link pins along the edge. Valid flags, registers with a
reset and the epoch registers stay on ``clk``.

=============================== ===== ========= ================================ ====================================
Stage                           Gates Registers Enable                           Registers behind each gate
=============================== ===== ========= ================================ ====================================
Texel input                     1     98        ``tex_in_valid``                 first, signed, data[95:0]
Texel output                    1     98        ``u_links.tex_valid``            first, signed, data[95:0]
Return, stage 1                 4     265       ``ret_in_valid``                 endpt in three slices of 64, then
                                                                                 index, mode and part (73)
Return, stage 2                 4     265       ``u_links.ret_valid``            as stage 1
Chain                           4     307       ``cand_in_valid``                endpt in three slices of 64, then
                                                                                 err, index, mode and part (115)
Chain output                    4     307       ``u_best.chain_valid``           as the chain
Quantizer tags                  1     20        ``u_quantizer.phase[5]``         fit, mode, precision, valid
=============================== ===== ========= ================================ ====================================

The five ``u_quantizer.late_*`` registers were moved onto the output of
``u_quantizer.u_magnitude_gate.u_icg`` and the five ``u_quantizer.first_*`` registers onto that of
``u_quantizer.u_hold_gate.u_icg``. The placed flops have an inverted output only, so the enables
taken from registers are their QN nets. The polarity of an enable does not change the tree.

Run
---

The trial script loads the placed database, inserts the gates (``TRIAL_GATES=1``), legalizes and
builds the tree as the clock tree stage does, with the same configuration, the tree builder's
hook, propagated clocks, legalization and placement-stage parasitics. It stops before timing
repair. Latency is read at the slow corner as the sign-off clock check reads it, midway between
the early and the late arrival at every register clock pin of ``clk``. ``RELEASE`` below is the
build folder of the release 1.1 run::

  make trial-tree LEVEL=bce_tile THREADS=4 TRIAL_PLACE_DB=RELEASE/bce_tile/3_place/bce_tile.odb \
    TRIAL_GATES=0 TRIAL_DIR=trial/baseline
  make trial-tree LEVEL=bce_tile THREADS=4 TRIAL_PLACE_DB=RELEASE/bce_tile/3_place/bce_tile.odb \
    TRIAL_GATES=1 TRIAL_DIR=trial/gated

The variants added ``TRIAL_GATE_CELL=ICGx2_ASAP7_75t_L`` or ``ICGx4_ASAP7_75t_L``. Each run took
about 5 s. The baseline builds exactly the release 1.1 tree (405 buffers, and 172.8 to 209.9 ps
with 37.1 ps of skew by the tree builder's own count), and the release's clock tree database,
read in a timer session of its own, gives the same 183.7 ps mean on these parasitics.

Results
-------

Arrivals of ``clk`` at SS, with placement-stage parasitics:

=========================== ========= =========== ============= ========= ======== ======== ===========
Tree                        Registers Added gates Clock buffers Mean (ps) Min (ps) Max (ps) Spread (ps)
=========================== ========= =========== ============= ========= ======== ======== ===========
Baseline, release 1.1       7,830     0           405           183.7     167.9    202.9    34.9
Gated, ICGx1                7,830     19          491           195.9     188.4    212.8    24.4
Gated, ICGx2                7,830     19          482           214.6     208.6    222.8    14.2
Gated, ICGx4                7,830     19          462           203.8     190.7    218.3    27.6
=========================== ========= =========== ============= ========= ======== ======== ===========

The gated tree's clock wire grew from 15,735 to 17,651 um. The same registers by where they hang
(mean, then range, in ps)::

  baseline  behind the 37 RTL gates  3970 registers  192.8  178.0 to 202.9
            behind no gate           3860 registers  174.4  167.9 to 182.5
  gated     behind the new gates     1360 registers  197.2  189.7 to 212.8
            moved onto RTL gates       10 registers  197.1  195.7 to 198.8
            behind the 37 RTL gates  3970 registers  197.1  188.4 to 212.6
            behind no gate           2490 registers  193.4  188.6 to 199.5

New gates in the ICGx1 tree. Every gate drives one BUFx24, and its registers hang two buffer levels
below it (one for the quantizer tags):

============================================== ============= =========== ========= ========= ==============
Gate                                           Place (um)    Cells above Registers Mean (ps) Range (ps)
============================================== ============= =========== ========= ========= ==============
``u_links.u_tex_gate.u_icg``                   27.16, 17.82  2           98        200.5     192.2 to 203.1
``u_links.u_tex_out_gate.u_icg``               47.25, 14.04  2           98        197.4     194.7 to 199.6
``u_links.g_ret_gate[0].u_ret_gate.u_icg``     6.91, 29.16   2           64        193.3     192.8 to 193.9
``u_links.g_ret_gate[1].u_ret_gate.u_icg``     38.56, 46.98  2           64        196.7     196.2 to 197.6
``u_links.g_ret_gate[2].u_ret_gate.u_icg``     37.91, 66.42  2           64        194.5     192.5 to 196.5
``u_links.g_ret_gate[3].u_ret_gate.u_icg``     7.34, 96.66   2           73        193.6     192.8 to 194.3
``u_links.g_ret_gate[0].u_ret_out_gate.u_icg`` 2.86, 28.62   3           64        212.4     211.9 to 212.8
``u_links.g_ret_gate[1].u_ret_out_gate.u_icg`` 38.61, 46.17  2           64        199.6     198.3 to 201.3
``u_links.g_ret_gate[2].u_ret_out_gate.u_icg`` 35.26, 65.61  2           64        194.7     193.7 to 195.6
``u_links.g_ret_gate[3].u_ret_out_gate.u_icg`` 3.24, 96.12   2           73        193.3     192.6 to 193.9
``u_best.g_chain_gate[0].u_chain_gate.u_icg``  38.02, 31.32  2           64        196.7     191.2 to 199.7
``u_best.g_chain_gate[1].u_chain_gate.u_icg``  28.51, 47.79  2           64        195.4     189.7 to 198.7
``u_best.g_chain_gate[2].u_chain_gate.u_icg``  46.60, 69.66  2           64        194.4     190.4 to 197.4
``u_best.g_chain_gate[3].u_chain_gate.u_icg``  10.15, 102.06 2           115       203.9     202.0 to 206.0
``u_best.g_chain_gate[0].u_out_gate.u_icg``    36.88, 31.05  2           64        195.2     192.8 to 198.2
``u_best.g_chain_gate[1].u_out_gate.u_icg``    47.95, 46.44  2           64        193.2     191.5 to 195.5
``u_best.g_chain_gate[2].u_out_gate.u_icg``    49.19, 67.23  2           64        194.7     193.4 to 196.6
``u_best.g_chain_gate[3].u_out_gate.u_icg``    20.41, 104.76 2           115       195.5     193.6 to 197.4
``u_quantizer.u_select_gate.u_icg``            24.73, 67.50  3           20        198.0     197.1 to 198.3
============================================== ============= =========== ========= ========= ==============

Within a stage the slices' means lie within 10 ps of one another, except in return stage 2, whose
first slice hangs one cell deeper than the others and is the latest group of the tile.

Why the mean rose
-----------------

The new gates hang exactly as the 37 gates of release 1.1 do: two cells from the port, the gate,
one BUFx24 and the leaf buffers. In the baseline the builder left the ungated registers one level
shallower, 18 ps ahead of the gated ones, which made the 34.9 ps spread and kept the mean low. With
1,360 of those registers now behind gates, the builder gave the remaining 2,490 an extra level and
balanced them against the gated branches. The spread fell by 10.5 ps and every group came to about
193 to 197 ps. The root buffer also moved from (24.7, 74.3) to (33.2, 65.6) um, nearer the new
gates, and the port's wire grew from 5.9 to 8.6 fF, which the constraints' driving cell (BUFx4)
turns into about 4 ps of the 12.2 ps rise. With the driving cell left out of the constraints, the
means are 164.1 ps and 172.3 ps.

A larger gate was tried because the ICGx1 drives only a single buffer. Both larger cells made the
tree later. The builder hung the larger gates one level deeper (three cells above), still put a
buffer under most of them, and then lifted the rest of the tree to match. A different slicing
would not remove the buffer under each gate, since even the quantizer's gate with 20 registers
drives one, so it was not run.

Against the sign-off figures
----------------------------

On the baseline the placement-stage estimate lies 12.6 ps above the release 1.1 sign-off mean
(183.7 against 171.1 ps) and 1.1 to 1.2 ps below its spread (34.9 against 36.0 to 36.1 ps). The
release's final layout, read the same way with the flow's own extraction, gives 169.7 ps and
36.6 ps, so the offset comes from routing and extraction and not from the repair steps after the
tree.

Verdict
-------

The spread is met with margin (24.4 ps against 38 ps). The mean is missed on the estimate by
5.9 ps (195.9 ps against 190 ps). If the baseline's offset holds, the gated tile comes to about
183 ps at sign-off, which meets 190 ps and leaves 17 ps of the 200 ps share. The offset was not
measured on the gated tree, which has 12% more clock wire.

The RTL as written (ICGx1, one gate for each texel stage, four for each return and chain stage
and one for the quantizer tags) gave the lowest mean of the gated trees and should not change. ICGx2 and
ICGx4 are not to be used for these gates. The mean must be read again on the first routed build of
release 1.2.

Not shown
---------

The trial uses placement-stage parasitics with clock wires estimated on M5, and no routing,
timing repair or hold repair was run on it. The enables are nets of the right signals from the
release 1.1 netlist, not the RTL's new logic, so the gates' enable timing is not checked. Only the
slow corner was read.
