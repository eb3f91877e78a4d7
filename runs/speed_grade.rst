Speed grade at 833 ps
=====================

Release 1.5 closes the block at ``clk`` 833 ps (1.2 GHz at SS, 0.63 V, 100 C) on release 1.4's
outlines. The limits of release 1.4 timed on its own final netlists gave 238 tile endpoints and
133 top endpoints under 76 ps of slack. Those netlists were synthesized for 909 ps. This record
starts from release 1.4 rebuilt with only the clock changed, reads where that build fails, and
follows the fixes to the design that release 1.5 builds.

Release 1.4's netlists at 833 ps
--------------------------------

Release 1.4 rebuilds from its commit b111c49: a clean worktree built both levels to final DEFs
byte for byte equal to its release run's. Against the release 1.5 limits its sign-off ``sdc``
check fails at both levels (``fail period/func: clk: 0.909 ns (at most 0.833, [[timing.clock]]
period_ns)``). With its constraints edited in that worktree to 833 ps (and the scan budgets to
333.2 ps), ``--only slack`` on its own final layouts gave::

  fail setup/func/SS: -0.047675 ns (at least 0), u_quantizer.late_part[0]$_DFF_P_/QN to u_quantizer.g_buffer[1].buffer_delta[100]$_DFF_P_/D; 238 of 15826 endpoints miss, by 3.342 ns in all
  fail setup/func/SS: -0.058722 ns (at least 0), u_tile_0/ret_out_mode[1] to u_packer.r1[9]$_DFF_P_/D; 131 of 14737 endpoints miss, by 3.126 ns in all

the first at the tile and the second at the top, whose worst path is the return link through the
packer's delta transform.

Baseline: release 1.4 with the 833 ps clock
-------------------------------------------

Commit 65ebccd copies the new limits and gives each constraint file one period setting, with
release 1.4's RTL, settings and flow. It was built to the final layout at both levels
(``make backend``), and the sign-off command ran ``--only slack,electrical`` on each level and
``--only power`` (with ``slack`` at the top) in a worktree of the same commit.

Synthesis at 833 ps rebuilt the cones that the 909 ps netlists had left slow. The flow's timing at
SS in ``func``, by path group, from ``late_registers.tsv`` after placement and the stage reports
after routing and the ECO:

=============== ======== ======== ======== =================================================
Level, stage    WNS (ps) TNS (ps) Hold     Worst group (end from start)
=============== ======== ======== ======== =================================================
tile, placement +20.1    0        not run  ``u_error_path.err`` from ``stage_epoch`` (+20.1),
                                           ``product_low`` from ``stage_part[2]`` (+22.5),
                                           ``palette_step`` from ``stage_part[6]`` (+26.7)
tile, route     +13.6    0        +5.6     ``u_error_path.err[32]``, ``difference[15]``
tile, final     +17.0    0        +7.7     ``u_error_path.err[32]``, ``difference[49]``
top, placement  +0.7     0        not run  ``scan_in[6]`` to ``u_tile_0/scan_east_in`` (+0.7),
                                           one-region quantizer from ``u_bounds`` (+24.0),
                                           lane operands and products (+37.4 to +53.3)
top, route      -63.0    -245.3   +8.6     ``scan_in[0..6]`` to ``u_tile_0`` (5 endpoints),
                                           the pixel port's ``accept_count`` (+0.9)
top, final      +5.6     0        +9.7     ``scan_in[1]`` and ``scan_in[0]`` to ``u_tile_0``
=============== ======== ======== ======== =================================================

The sign-off command's ``slack`` passed the tile (setup +20.0 ps, hold +7.8 ps) and failed the
top::

  fail setup/func/SS: -0.011935 ns (at least 0), scan_in[0] to u_tile_0/scan_east_in[0]; 2 of 14737 endpoints miss, by 0.02248 ns in all

The packer's paths from ``u_tile_0/ret_out_*``, the worst of release 1.4's own top at 833 ps, were
not among the baseline's late registers at placement (none under 60 ps), so the delta transform
synthesized for 833 ps met the faster clock. The
tile's power at the workload was 15.45 mW and the top's own cells and SRAMs drew 36.80 mW, about
160.4 mW for the block. SLVT rose from 4.53% to 14.61% of the tile's cells and from 18.55% to
22.42% of the top's, and hold cells stood at 7.29% and 6.17% of cell area.

Causes and fixes
----------------

Scan port budgets. The top's functional constraints gave the ``clk`` scan ports a fixed 364 ps,
which is 40% of 909 ps. The specification's limits give these ports 40% of the period, 333 ps at
833 ps, so the failing paths had been constrained 31 ps harder than the specification asks.
Commit 6e88b88 computes the scan budgets of both chains' clocks from the period setting. The
flow still misses these paths by about 50 ps after routing (the first flop of each eastbound
segment sits deep in tile 0, about 100 um from the ports), and the ECO stage's repair buffers
them; they stay the top's worst paths at sign-off.

Return link. Tile 0's ``ret_out_*`` flops fed the packer's delta transform with no register at
the top's end, unlike every other hop. Commit 619966a adds the packer's link stage, so the
transform runs between two packer registers, at the cost of one cycle of block latency (107 of
160 cycles, ``make latency``). At 833 ps the resynthesized transform had met timing without it,
so the stage gives margin rather than closure. It added 187 flip-flops (67.7 um2) and 30 um2 of
hold cells at the top, and the top's other buffers and inverters fell by 37.5 um2 against the
baseline (639.6 to 602.1 um2), though they stay 11.5 um2 above release 1.4's 590.6 um2.

West region. The top's west region is sized from its synthesized area, which the 833 ps
synthesis and the link stage grew. The first build with the link stage came out 74.898 um wide
and the die 681.696 um long, which moved the tile origins and the monitor keep-out, and the
sign-off ``ir`` check stopped on a VSS feed point that lay on no strap::

  error drop/VSS: power.sources: ['M9', 480, 155.02] lies on no wire of VSS

Commit 005db67 freezes the west region at release 1.4's 72.630 um (``WEST_WIDTH``). The die is
again 679.536 x 176.04 um, with the tile origins, the keep-out at x = 456.192 to 476.192 um and
the bump feed points of release 1.4. The west region then holds 51.9% (window 49 to 52).

Tile select registers
---------------------

The tile's late paths start at the registers that steer whole data paths. Their fan-out in the
final netlist, counted through the buffer and inverter trees that synthesis and repair built:

============================= ===================== ==========================================
Register                      Buffers and inverters Gate inputs reached
============================= ===================== ==========================================
``stage_part[2][0]``          18                    206 (delta buffer for the projection)
``stage_part[6][0]``          7                     206 (delta buffer for the palette step)
``stage_part[4][0]``          4                     138 (line length)
``stage_epoch[10]``           4                     41 (weights of the error sum)
``late_part[0]``              9                     218 (quantizer delta buffers)
``u_error_path.fetch_signed`` 7                     145 (mapping of fetched texels)
============================= ===================== ==========================================

After synthesis at 833 ps the worst tile paths at sign-off are ``offset[7]`` to ``difference``
(+20.0 ps) and ``stage_epoch[10]`` to ``err`` (+25.4 ps), and the select trees are no longer the
worst. No stage was added to the tile, so the cycle budget stays as it was, and the new
assertion ``last_result_on_time`` guards the rule for stages added later (``make
late-result-bad``).

One-region lanes
----------------

The lane multipliers (``operand`` and ``factor`` to ``product``, 18 x 18 bits in one cycle) are
the top's largest group of near-critical registers: +37.4 to +53.3 ps at placement and +22.4 ps
at sign-off. They were read as the tile's error path was, and left unchanged, because the top
meets timing at sign-off with them as they are and a split product would change the one-region
search's cycle budget and the seed's arrival.

Results
-------

Whole sign-off runs with ``--record`` in a clean worktree of commit 005db67, and the checks
across both levels (``make own-checks``), on the same build:

Every check passed. The sign-off command's verdicts::

  SIGNOFF PASS bce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bce_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS bce_tile-rehearsal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Release 1.4 at 909 ps is its release run. The baseline is the build above, with its sign-off
slack, power and cell mix; its clock figures were not read.

=================================== ================ ================ ================
Figure                              1.4 at 909 ps    1.4 design at    Release 1.5
                                                     833 ps
=================================== ================ ================ ================
Tile setup, func SS (ps)            +28.3            +20.0            +20.0
Tile hold, func FF (ps)             +7.4             +7.8             +7.8
Top setup, func SS (ps)             +17.3            -11.9 (scan_in)  +11.8 (scan_in)
Top hold, func FF (ps)              +10.0            +9.6             +9.7
Flat timing, setup SS / hold FF     +22.0 / +7.4     not run          +12.3 / +7.8
Tile cell area (um2)                6,403.3          6,431.6          6,431.6
Top cell area (um2)                 4,166.4          4,254.9          4,360.5
Tile utilization                    57.0%            57.2%            57.2%
Top west region utilization         50.3%            50.4% (73.548    51.9%
                                                     um wide)
SLVT, tile / top / block            4.53 / 18.55 /   14.61 / 22.42 /  14.61 / 23.83 /
                                    5.63%            15.24%           15.36%
Hold cells, tile / top / block      7.40 / 6.50 /    7.29 / 6.17 /    7.29 / 7.04 /
                                    7.33%            7.20%            7.27%
Power, tile (mW)                    14.05            15.45            15.45
Power, block (mW)                   146.84           about 160.4      160.51
Leakage in the tile at TT (mW)      0.057            0.084            0.084
Insertion, SS (ps)                  510.8            not read         525.1
Skew, SS (ps)                       51.1             not read         66.0
Tile clock pins, SS (ps)            13.6             not read         22.6
Top registers to tiles' mean (ps)   18.0 SS, 16.3 FF not read         17.2 SS, 18.9 FF
Tile spread, SS (ps)                31.9             not read         35.0
Static IR drop, summed VDD / VSS    1.42 / 2.03%     not read         1.47 / 2.10%
=================================== ================ ================ ================

The top's worst paths at sign-off are the scan ports into tile 0 in ``func`` (+11.8 ps at
``scan_in[1]``), then ``blk_ready`` into the block port's spare entry (+18.6 ps) and the lane
products (+22.4 ps). The tile's are ``offset[7]`` to ``difference`` (+20.0 ps). The top registers'
share at FF, 18.9 ps of 20, is the thinnest margin of the release. The block's power is
160.51 mW of 165.0, with eight tiles at 15.45 mW and the top's own cells and SRAMs at about
36.9 mW (an estimate, since the SRAMs' power comes from their Liberty view and the limits).

Power by group against release 1.4 (``scripts/signoff/power_breakdown.py``): in the tile every
group rose with the clock, the registers clocked in every cycle by 0.44 mW and the logic by
0.34 mW, and the leakage by 0.027 mW with the added SLVT cells. The top's own clock tree, gated
registers and logic each rose by 0.17 to 0.26 mW, and the packer by 0.017 mW with its link stage.

Not checked
-----------

No RTL stage was tried in the tile or in the one-region lanes, and no Vt or sizing change was
made by hand: synthesis and the flow's repair chose the cells at 833 ps. The baseline's own
checks across both levels (clock tree, flat timing, clock slew, IR drop) were not run; only its
cell mix, utilization and spare reach were read.
