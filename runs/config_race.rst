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
