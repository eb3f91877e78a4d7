Mutant survivors
================

Runs: ``signoff run signoff/bce_top.toml --only bench,mutants`` and ``signoff run
signoff/bce_tile.toml --only bench,mutants`` on the default draw, each on 2 cores, with the bench
of commit 90df762, then ``--only coverage`` at both levels. The figures before are those of the
last whole runs before these changes. The tile's bench is the top's bench, and every mutant of the
tile is built into all eight tiles, as the check notes (``tested through a level above, as
bce_tb.dut.u_tile_0, bce_tb.dut.u_tile_1, ... and 3 more``). Each new check was seen to fail on
the mutant that it was written for and to pass on the RTL, in Verilator and in the project's
simulator.

Results
-------

=========================== ================ ================
Check                       Before           After
=========================== ================ ================
``bce_top`` all             28 of 30, 93.3%  30 of 30, 100%
``bce_top`` control         15 of 20, 75%    15 of 20, 75%
``bce_tile`` all            28 of 30, 93.3%  28 of 30, 93.3%
``bce_tile`` control        15 of 20, 75%    17 of 20, 85%
Bench runs                  9                11
Branch coverage, top        385 of 388       388 of 388
Branch coverage, tile       155 of 158       158 of 158
=========================== ================ ================

The eleven runs took 9.3 s together in the top's bench check and 6.4 s in the tile's (Verilator
wall times on a loaded machine), against the limit of 40 s.

``signoff run ... --only gatesim`` passes at both levels with the eleven runs (22 of 22 items
each, on the synthesized and the final netlist from three random starts and from all ones).

.. list-table::
   :header-rows: 1
   :widths: 8 6 38 22 13 13

   * - level
     - mutant
     - change
     - test
     - before
     - after
   * - ``bce_top``
     - 6
     - ``u_addr_fifo.count[3]`` stuck at 0 in ``count + 1``
     - ``test=stalls``, second backlog and the buffer-release check
     - survived
     - caught
   * - ``bce_top``
     - 29
     - ``u_tile_5.u_quantizer`` E2 red ``shifted[5]`` stuck at 0 in the sign test
     - ``test=signed_steps``
     - survived
     - caught
   * - ``bce_tile``
     - 90
     - ``u_links.ring_ret_out_sdi`` inverted
     - ``ring_sdo`` checked in every ring cycle (every run)
     - survived
     - caught
   * - ``bce_tile``
     - 103
     - ``u_bounds.launch`` taken as 1 for ``pass_signed``
     - ``test=late_starts``
     - survived
     - caught
   * - ``bce_top``
     - 90, 94, 99, 102, 109
     - listed in ``tb/surviving_mutants``
     - none
     - survived
     - survived
   * - ``bce_tile``
     - 10, 24, 91, 94, 108
     - listed in ``tb/surviving_mutants``
     - none
     - survived
     - survived

Address FIFO count
------------------

With bit 3 dropped from the increment, the count goes from 8 to 1 instead of 9, and later
backlogs move it by multiples of 8. ``full`` is never needed while the count is right, because
the input buffers stop pixel 0 of the eleventh tile as well. After one backlog, a drain and a
second backlog, the count reads 10 when two tiles are left, and pixel 0 of the next tile waits
for the oldest tile to leave the output buffer, about 100 cycles too long.

The stalls run now backs the pixel port up a second time after a full drain, and the bench checks
that the port is open to tile n + 2 once the last block of tile n has had time to leave its input
buffer (32 cycles before that block reaches the block port; on the RTL the port opens at least 100
cycles before it)::

  BENCH FAIL pixel port closed to tile 30 from cycle 18286, still 32 cycles before the last block
  of tile 28 left (18984.420 ns)

Negative codes with one bit set
-------------------------------

The mutant loses bit 5 of the magnitude when the quantizer decides whether a code is negative, so
a negative endpoint that quantizes to -32 is written as +32. None of the 24 case tiles has such a
winning endpoint in tile 5. The new case set ``tests/cases/steps`` holds eight signed tiles in which
every partition wins blocks whose endpoints quantize to -32 in each endpoint and channel, and to
-64, -128 or -256 in a few more. The run ``test=signed_steps`` sends them::

  BENCH FAIL tile 29 block 6 configuration 0 (allowed: 0): expected fffe39c01ff2d5f40261e00942673cce
  got fffe39c03ff335f40261e00942673cce (3241.420 ns)

Ring return
-----------

Inverted in all eight tiles, the return path's inversions cancel while data flows, so the
read-backs never saw it. During and after a ring reset the cleared return registers read as
ones. The bench used to check ``ring_sdo`` only in the cycles that carry a shifted bit. It now
checks it in every ring cycle against position 223 as it was 22 cycles before, allowing the
default bit for 22 cycles after a ring reset, when the cleared return path may show it early::

  BENCH FAIL ring_sdo in ring cycle 22: expected 0 got 1 (111.370 ns)

Late block starts
-----------------

The feeder issues the blocks of a tile 32 cycles apart, and before this run every tile was
complete before the previous one's last block left, so the bounds pass always launched with the
block's first beat. The run ``test=late_starts`` holds each tile's last pixel until 0 to 7 cycles
after the previous tile's blocks would have been issued, with signed and unsigned tiles taking
turns. A start 1 to 3 cycles late makes the bounds pass wait for a gap of four cycles, and the
next blocks of the tile then arrive while the previous pass is still running, by the same 1 to 3
cycles. When such a block begins a tile of the other format, a ``pass_signed`` that loads on
every cycle maps the last beats of the running pass in the new block's format::

  BENCH FAIL tile 9 block 15 configuration 0 (allowed: 0): expected 06323a93877de188c13c920112e889d2
  got 021ffc93877da008c1149201126889d2 (5859.490 ns)

The run also reaches the three branches of the delayed launch (``rtl/bce_bounds.sv`` lines 116 to
118), the only branches that no run had reached, so lines and branches are now covered in full at
both levels.

Survivors left
--------------

Ten survivors change the outputs of the level that they are drawn in, but no sequence at the
ports of ``bce_top`` that the Featherback-BCE Interface allows shows them. Three need a tile input
that the top never drives (tile 91, 108) or a bit that the packer drops (tile 24). Three swap or
reload active copies where no block reads them (top 94 and 99, tile 94), and tile 10 only changes
a staged copy while pix_ready is held. Top 90 needs a compute reset of one cycle, top 102 two
boxes six cycles apart, and top 109 repeats a result that the tile has already compared. The
bench cannot drive a tile alone, because the design stands once in it, as ``dut``.

Each survivor is listed with its reason in ``tb/surviving_mutants``. The list is not named
``pending``, because the sign-off command takes a file of that name in ``tb/`` for a second list
of open items beside ``signoff/pending`` and stops with an error. None of its rows is an open
item, since both mutant checks pass.

Not run
-------

No run with another ``--seed`` was made. The reasons for the survivors rest on reading the RTL
and the specification, and every bench run passes on each of them. No formal proof of them was
made. An earlier reading had tile 103 as unreachable too, on the belief that no pass is running
when a block starts, which the late starts disproved.

Release 1.2
-----------

Runs: the whole sign-off runs of both levels on the gated RTL of release 1.2 (commit 3dd83e8, the
RTL of the release), on the default draw, with the locked bench of release 1.1. The draw follows
each expression's text, so the changed lines of the links, the chain and the quantizer drew new
mutants and renumbered a few old ones.

=========================== ================ ================
Check                       Release 1.1      Release 1.2
=========================== ================ ================
``bce_top`` all             30 of 30, 100%   29 of 30, 96.7%
``bce_top`` control         15 of 20, 75%    16 of 20, 80%
``bce_tile`` all            28 of 30, 93.3%  28 of 30, 93.3%
``bce_tile`` control        17 of 20, 85%    18 of 20, 90%
Line coverage, top          100%             100% (1,094 lines)
Branch coverage, top        100%             100% (388 branches)
Line coverage, tile         100%             100% (532 lines)
Branch coverage, tile       100%             100% (158 branches)
=========================== ================ ================

The top's new survivor (4) inverts nothing that a port shows: bit 7 of E1's blue code, which the
packer never packs. Release 1.1's survivors 102 (top) and 94 (tile) are caught or no longer drawn:
the quantizer's late tags now load on the phase-7 gate alone, and tile 94's epoch inversion is
caught by ``test=random_start``. Every survivor is listed with its reason in
``tb/surviving_mutants``, under the number that the release run of commit d8831b0 printed: top 4,
90, 94, 99 and 108, tile 10, 25, 91 and 109. The top's ``pass_active`` survivor was 109 in the draw
of commit 3dd83e8 and is 108 in the release run's, as in the record run of commit 06ca41d that
``runs/runs.rst`` lists (note e).

No survivor in this draw widens one of the new enables. Such a mutant would change a tile's gated
output only outside its valid, which no port of ``bce_top`` shows; the assertions ``tex_out_hold``,
``ret_out_hold`` and ``cand_out_hold`` would see it in the bench, but the mutant check runs the RTL
without assertions, so it would survive and would be listed here with that reason. A first draft
of the branch coverage found one branch that no input reaches, the load condition of the
quantizer's late tags behind a gate that opens in phase 7 alone, and the condition was removed.

The four faults that the top's configuration plants (``tests/faults/``) each turn the bench's
check from pass to fail through the assertion that they were written for.

Release 1.5
-----------

The packer's return register changes the top's draw. In the release run of commit 6ce2051 the top
caught 30 of 30 mutants in all and 16 of 20 in the control logic, and the tile 28 of 30 and 18 of
20, as in the record runs of commit 005db67. The top's survivor 4 (bit 7 of E1's blue code) is no
longer drawn, and the ``pass_active`` survivor is 109 in this draw. The list in
``tb/surviving_mutants`` now holds top 90, 94, 99 and 109, tile 10, 25, 91 and 109, each with its
reason unchanged. Coverage stayed at 100% of lines and branches at both levels.
