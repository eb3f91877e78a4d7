Configuration race after a compute reset, and the ring link into tile 0
=======================================================================

Release 1.6 mends two faults of release 1.5's top RTL and adds two scripts to ``make signoff``.
This record gives the runs that showed each fault and those that showed the mend. The design
change is described in the Featherback-BCE Specification, sections Compute reset and Ring port
pipeline, and in the Interface, section Resets. Commit 2cd3e5e holds release 1.5's RTL with the
new testbench run copied in; commit f2361b1 holds the mended RTL.

Mixed configuration: the bench run ``update_reset_race``
--------------------------------------------------------

The run has 21 steps. Each shifts configuration 3 in and pulses ``ring_update``, ends a 64-cycle
compute reset 6 to 16 ring cycles after the update in half-cycle steps, starts a 48-cycle ring
reset 18 ring cycles after the update and sends a tile from the start of the compute reset. Every
block must match configuration 0 or 3 whole. It was run alone in the simulator, from the locked
testbench, on each RTL, at both periods and at both ``TEXELS_PER_CYCLE`` settings (the second with
a copy of the package set to 1):

================ ========== ===== ==================================================================
RTL              texels a   clk   result
                 cycle      (ps)
================ ========== ===== ==================================================================
2cd3e5e          2          833   BENCH FAIL, 1 failure, stopped after 8 tiles (127 blocks right)
2cd3e5e          2          909   BENCH FAIL, 1 failure
2cd3e5e          1          833   BENCH FAIL, 2 failures
2cd3e5e          1          909   BENCH FAIL, 2 failures
f2361b1          2          833   BENCH PASS, 336 blocks from 21 tiles, all configuration 0
f2361b1          2          909   BENCH PASS, 336 blocks from 21 tiles, all configuration 0
f2361b1          1          833   BENCH PASS, 336 blocks from 21 tiles, all configuration 0
f2361b1          1          909   BENCH PASS, 336 blocks from 21 tiles, all configuration 0
================ ========== ===== ==================================================================

The first failure on release 1.5's RTL at 833 ps, with the compute reset ended 9.5 ring cycles
after the update::

  BENCH FAIL tile 3 block 4 configuration 0 (allowed: 0 3 0): expected 7f1ffdf8bddccb012d03def50000681e got 7f1ffde8b5dd4b012d03def50000681e (15624.156 ns)

With the mend, ``pix_ready`` stays low after each compute reset until the automatic update's flip,
because the ring reset cancels every step's update return, so every block uses the defaults. All
twelve runs of the locked testbench also passed at 909 ps on f2361b1 in the simulator, run one by
one outside the sign-off command. The sign-off command's function checks on f2361b1 (lock,
design, bench, coverage and mutants) passed at both levels once the pending row was dropped; the
mutant survivors are those of release 1.5 (top 90, 94, 99 and 109; tile 10, 25, 91 and 109).

The ring link into tile 0
-------------------------

``make link-registers`` reads the synthesized top with the slow Liberty files and follows each link
input of ``u_tile_0`` to its driver. On release 1.5's RTL (commit 2cd3e5e, synthesized in a clean
worktree) it fails on the update alone::

  FAIL  ring forward: 1 of 3 bits of u_tile_0 (ring_in_sdi, ring_in_shift, ring_in_update)
        ring_in_update driven through _31865_ (NOR2xp33_ASAP7_75t_L), which is not a register, a buffer or an inverter

and on f2361b1 all five groups pass::

  PASS  texel stream: 100 bits of u_tile_0 (...), 100 driven straight from a register of the top
  PASS  seed: 308 bits of u_tile_0 (...), 207 driven straight from a register of the top, 101 tied to a constant
  PASS  ring forward: 3 bits of u_tile_0 (ring_in_sdi, ring_in_shift, ring_in_update), 3 driven straight from a register of the top
  PASS  return: 266 bits of u_tile_0 (...), driven straight from u_tile_1's pins
  PASS  ring return: 2 bits of u_tile_0 (ring_ret_in_sdi, ring_ret_in_update), driven straight from u_tile_1's pins

The target first runs the check on a copy of the netlist in which ``ring_in_update`` passes an AND
cell, and requires it to fail on the ring forward group alone.

Rebuild
-------

Both levels were built again from the mended RTL with ``make backend LEVEL=bce_top`` in one build
folder. The tile's RTL, constraints and flow are release 1.5's, and its sign-off run gave release
1.5's figures. The top was synthesized, laid out and finished anew, with no change to its
floorplan, flow or settings. The whole sign-off runs with the release bars on that build, and the
project's checks that ``make signoff`` runs after them, gave:

=================================== ================== ==================
Figure                              top, release 1.5   top, this build
=================================== ================== ==================
Synthesized cells                   23,312             23,354
Cell area (um2)                     4,360.5            4,372.7
Flow setup slack, final, SS (ps)    not read           +12.3
Sign-off setup, func SS (ps)        +11.8              +19.2
Sign-off hold, func FF (ps)         +9.7               +10.2
Power at the workload (mW)          160.51             160.55
West region utilization             51.9%              52.0% (51.97%)
Top registers to tiles' mean, FF    18.9 ps            18.1 ps
Clock slew, SS                      74.9 ps            64.3 ps
=================================== ================== ==================

::

  SIGNOFF PASS bce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bce_top: 31 passed; not applicable: frozen, antenna, rebuilt
  pass top: 4,395.7 um2 of placed cells and 6 SRAMs of 2,166.9 um2 over the west region of 72.630 x 173.880 um, 52.0%, window 49 to 52
  pass top_registers/FF: 4544 top registers at 300.6 to 319.1 ps, tiles' mean 318.7 ps, 18.1 ps off, limit 20 ps, margin 1.9 ps
  pass clock_slew/func/SS: 75762 pins, worst 64.3 ps at u_tile_2/clkbuf_0_clk/A, 0 over 75 ps, margin 10.7 ps
  SCAN PASS 18 segments, 10917 bits compared, 1044 shifts        (bce_tile, final)
  SCAN PASS 9 segments, 84043 bits compared, 16864 shifts        (bce_top, final)
  XCHECK PASS order both,clk,ring,both, 2718.870 ns
  XCHECK PASS order both,ring,clk,both, 2718.870 ns

The top's worst setup path at sign-off moved from the scan port into tile 0 to a product register
of the one-region search's lane 1. The top's clock tree came out differently with the new netlist:
the tile clock pins lie within 12.1 ps (22.6 ps before), and tile 2's root buffer input, the worst
clock slew, reads 64.3 ps at SS. The top's scan shift simulation compares 84,043 bits, one fewer
than release 1.5's. The release run of release 1.6 rebuilt this design from a clean clone
(``runs/release_1_6.rst``).
