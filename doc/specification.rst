Featherback-BCE Specification
=============================

Featherback-BCE is the BC6H HDR block encoder of the render-to-texture path. It
takes 16x16 tiles of RGBA16F pixels and sends out one 128-bit BC6H block for
every 4x4 block, at one block every 32 cycles of a 1.2 GHz clock. It is
hardened on ASAP7 as two levels. The search tile ``bce_tile`` tests four of the
32 two-region partitions and is placed eight times in one row. The top level
``bce_top`` holds the pixel and block ports, the feeder, the one-region search,
the packer, the configuration ring's top segment, six SRAMs and the row of
tiles.

What is seen at the ports and in the ring is given in the Featherback-BCE
Interface.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - ``func`` mode
     - ``shift`` mode
   * - ``clk``
     - clock
     - 833 ps (1.2 GHz at SS, 0.63 V, 100 C)
     - 10 ns
   * - ``ring_clk``
     - clock
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
   * - ``rst_n``
     - reset, active low
     - resets the ``clk`` domain
     -
   * - ``ring_rst_n``
     - reset, active low
     - resets the ``ring_clk`` domain
     -

Parts that run at 1.1 GHz take the same macro with ``clk`` at 909 ps. The
block interval stays 32 cycles, which gives 600 Mpixel/s at 1.2 GHz and 550
Mpixel/s at 1.1 GHz.

All flops are scan flops, except the spare flip-flops, which hold no state of
the design (section Spare cells). Registers that load on an enable, including
the tile's link and chain registers that load only with their valid, are
behind clock gates (section Clock gating). The ASAP7 scan flops have no
asynchronous reset, so registers are reset synchronously. Each reset input
passes a two-flop synchronizer of its own clock at the top and then travels
east as a registered pipeline. The compute reset passes the same register
stages as the texel stream, and the ring reset the same as ``ring_shift`` and
``ring_update``, so a reset's release always reaches a level ahead of anything
that the top sends after it.

Data flow
---------

Feeder
~~~~~~

The pixel port has a skid buffer, so ``pix_ready`` comes from a flop. The
feeder writes pixel (row r, column c) of a tile into input buffer (tile count
mod 2), bank (c mod 2), word 8r + c/2, as {16'b0, B, G, R}. The four input
SRAMs are the two banks of the two buffers. A tile is read only when all 256
of its pixels are written, and a buffer takes a new tile only when all 16
blocks of its previous tile have been issued. Writes of one tile and reads of
the other therefore never meet on one SRAM.

Block (bx, by) of a tile is read in 8 cycles. Beat j reads row r = 4by + j/2 at
word 8r + 2bx + (j mod 2) in both banks of the buffer. Bank 0 gives texel 2j and
bank 1 texel 2j + 1. The feeder issues a block at most every 32 cycles (64 at
``TEXELS_PER_CYCLE`` = 1), and only when it has reserved an entry of the output
buffer for it, because nothing after the feeder can stall.

Texel stream and one-region search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The texel stream carries the block east through the tiles, two texels a
cycle, together with the block's signed flag and configuration epoch. The top
feeds the same stream to its one-region search (``bce_one_region``), which
evaluates modes 11 to 14 with the top segment's configuration. It presents its
candidate on tile 0's ``cand_in`` in tile 0's ``CAND_IN_CYCLE``, as the seed of
the candidate chain.

Search tile
~~~~~~~~~~~

Tile k tests partitions 4k to 4k + 3, where k comes from its ``tile_id`` pins.
As a block arrives, the tile writes it into one half of its 1,536-bit block
store (two banks of 16 texels of 48 bits, halves by block parity). The store is
the only per-block buffer that the front of the tile needs, because each
partition's bounding boxes are built in a pass of their own over the stored
block: partition j reads the store in cycles 2 + 8j to 9 + 8j, maps each texel
to the integer domain and has the boxes of both regions at the end of cycle
11 + 8j. A block's last partition therefore reads its own half of the store
while the next block is written into the other half, so the double buffering
of the store is what keeps consecutive blocks apart.

A shared quantizer takes one partition every 8 cycles (16 at one texel a
cycle). It decides the anchor swap on shared multipliers, quantizes at the six
precisions 6 to 11, forms the deltas and overflow checks of all ten two-region
modes, selects the mode and unquantizes. It passes A', d = B' - A' and the
line length L of both regions, with the quantized endpoints and the mode, to
the error path through a double buffer. The error path reads the block store
at ``TEXELS_PER_CYCLE`` texels a cycle, maps each texel again, projects it
onto its region's endpoint line, rounds the index and forms the palette entry
of that index as A' + ((w d + 32) >> 6), which equals the palette formula of
the encoding algorithm exactly, so no palette is stored. Squared differences
are summed per channel, and the channel weights are applied once to the three
sums of a partition. Four partitions at 8 cycles each fill the 32-cycle
interval (16 cycles each fill 64 at one texel a cycle). The tile's own best is
ready by cycle 68 after beat 0 (100 at one texel a cycle).

The tile keeps its best partition, compares it with the candidate arriving on
``cand_in`` and sends the better one east on ``cand_out``. The lower error
wins, then the lower mode, then the lower partition.

Return, packer and output
~~~~~~~~~~~~~~~~~~~~~~~~~

The top joins tile 7's ``cand_out`` to tile 7's ``ret_in``. The winner returns
west through two flops a tile to the packer, which builds the BC6H block in
three register stages.

.. list-table:: Packer stages
   :header-rows: 1
   :widths: 18 40 42

   * - stage
     - registers
     - loads
   * - link
     - ``link_valid`` on the free clock, with reset, and ``link_mode``,
       ``link_part``, ``link_endpt``, ``link_index`` behind ``u_link_gate``
     - tile 0's ``ret_out_*``, gated by ``ret_valid``
   * - fields
     - ``fields_valid``, and the mode, partition, anchor, index and endpoint
       fields behind ``u_fields_gate``
     - the link registers through the delta transform, gated by
       ``link_valid``
   * - block
     - ``block_valid``, and ``block_data`` behind ``u_block_gate``
     - the fields packed into a BC6H block, which is then written into the
       output buffer

The link stage ends the return link in a flop at the top, as at every other
hop, so the delta transform's adders lie between two packer registers. The
output buffer is the two output SRAMs side by side, 128 entries of 128 bits,
used as a FIFO. A packer write has priority over a read in the same cycle. The
block port is fed from a two-entry skid buffer.

The output buffer holds data only. Blocks leave in order, 16 a tile, so
``blk_addr`` is rebuilt on the read side from a FIFO of tile surface addresses
and a block counter. The FIFO has 10 entries, one for each tile from its
pixel 0 until its last block is read from the output buffer. That covers the
tiles that the output buffer can hold and those in flight. The feeder holds
pixel 0 of a tile while the FIFO is full, with pixels 0 and 1 in the pixel
port's skid buffer, which can only happen while the block port is stalled and
costs no throughput.

Encoding algorithm
------------------

The results are bit exact against the model. Modes are numbered 1 to 14 as in
the BC6H section of the Direct3D 11 functional specification (1 to 10 with two
regions, 11 to 14 with one). Each mode's precision p and delta widths are
listed in the Featherback-BCE Interface, section Block format. Texel i of a
block is at row i / 4 and column i mod 4.

Half to integer domain
~~~~~~~~~~~~~~~~~~~~~~

A half h has sign s = h[15], exponent e = h[14:10], fraction f = h[9:0] and
magnitude x = h[14:0]. Before mapping:

- NaN (e = 31, f /= 0) becomes +0 in both formats.
- Infinity (e = 31, f = 0) becomes x = 0x7BFF, the largest finite magnitude,
  with its sign kept.
- Denormals are kept as they are, because their bits are already monotonic.

In the unsigned format any value with s = 1, -0 included, maps to 0. Other
values map to t = 2x + (x >> 4) + (x >> 9), from 0 to 65530.

In the signed format m = x + (x >> 5) + (x >> 10), from 0 to 32764, and
t = -m if s = 1, else m.

t is held as a 17-bit two's complement number, and all later steps work on
t.

Partitions and anchors
~~~~~~~~~~~~~~~~~~~~~~

Bit i of a partition's mask gives the region of texel i. The anchor of region
0 is always texel 0. The table gives the anchor texel of region 1.

=  ======  ======  ==  ======  ======  ==  ======  ======  ==  ======  ======
p  mask    anchor  p   mask    anchor  p   mask    anchor  p   mask    anchor
=  ======  ======  ==  ======  ======  ==  ======  ======  ==  ======  ======
0  0xCCCC  15      8   0xC800  15      16  0xF710  15      24  0x088C  2
1  0x8888  15      9   0xFFEC  15      17  0x008E  2       25  0x3110  8
2  0xEEEE  15      10  0xFE80  15      18  0x7100  8       26  0x6666  2
3  0xECC8  15      11  0xE800  15      19  0x08CE  2       27  0x366C  2
4  0xC880  15      12  0xFFE8  15      20  0x008C  2       28  0x17E8  8
5  0xFEEC  15      13  0xFF00  15      21  0x7310  8       29  0x0FF0  8
6  0xFEC8  15      14  0xFFF0  15      22  0x3100  8       30  0x718E  2
7  0xEC80  15      15  0xF000  15      23  0x8CCE  15      31  0x399C  2
=  ======  ======  ==  ======  ======  ==  ======  ======  ==  ======  ======

In the one-region modes the whole block is region 0, with texel 0 as its
anchor.

Endpoints and anchor swap
~~~~~~~~~~~~~~~~~~~~~~~~~

For each region and channel c, lo_c and hi_c are the least and greatest t_c
over the region's texels. With a the region's anchor texel, the swap test is
the exact signed sum

   S = sum over c of (2 t_a,c - lo_c - hi_c) * (hi_c - lo_c)

If S > 0 the endpoints are A = hi and B = lo, otherwise A = lo and B = hi. The
anchor's projection then lies in the lower half of the line, and a tie keeps
A = lo. Region 0 gives endpoints E0 = A and E1 = B, region 1 gives E2 = A and
E3 = B.

Quantization
~~~~~~~~~~~~

Each channel of each endpoint is quantized at precision p:

- unsigned format: q = t >> (16 - p), from 0 to 2^p - 1;
- signed format: q = sign(t) * (\|t\| >> (16 - p)), with \|q\| at most
  2^(p-1) - 1.

Delta transform and mode choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a transformed mode each endpoint after E0 is stored as d = q(Ei) - q(E0)
per channel, taken on the signed quantized values at the mode's precision. The
mode fits when all d lie in [-2^(b-1), 2^(b-1) - 1] for its channel's delta
width b. Modes 10 and 11 are not transformed and always fit.

Each candidate takes the most precise enabled mode that fits. Of two modes
with equal precision the lower one is taken, so the two-region modes are tried
in the order 3, 4, 5, 1, 6, 7, 8, 9, 2, 10 and the one-region modes in the
order 14, 13, 12, 11. Mode 11 is always enabled. A disabled partition, or one
with no enabled mode that fits, gives no candidate.

Unquantization
~~~~~~~~~~~~~~

Unquantization follows the BC6H decoder. In the unsigned format with p < 16,
q = 0 gives 0, q = 2^p - 1 gives 0xFFFF, and any other q gives
((q << 16) + 0x8000) >> p. In the signed format with p < 16, m = \|q\| gives 0
when m = 0 and 0x7FFF when m >= 2^(p-1) - 1, and otherwise
((m << 15) + 0x4000) >> (p - 1), with the sign of q applied. At p = 16 the
value is q in both formats. The results A' and B' are 17-bit signed values for
each region and channel.

Palette
~~~~~~~

Two-region palettes have 8 entries with the weights 0, 9, 18, 27, 37, 46, 55,
64. One-region palettes have 16 entries with the weights 0, 4, 9, 13, 17, 21,
26, 30, 34, 38, 43, 47, 51, 55, 60, 64. For weight w_k,

   P_k,c = ((64 - w_k) * A'_c + w_k * B'_c + 32) >> 6

with an arithmetic shift on signed values. This is the decoder's value before
its final scaling to half.

Index selection
~~~~~~~~~~~~~~~

For each region, d_c = B'_c - A'_c and L = sum of d_c^2. For a texel with
values t, v_c = t_c - A'_c and P = sum of v_c * d_c, unweighted and exact. With
N = 7 for two regions and N = 15 for one, the index is 0 if L = 0, and
otherwise the number of k in 0 to N - 1 for which 2N * P >= (2k + 1) * L.

If an anchor texel's index is (N + 1)/2 or more (4, or 8 with one region), it
is set to (N + 1)/2 - 1 (3, or 7). All blocks are then legal without a further
swap, and the error is taken with the corrected index.

Error and choice
~~~~~~~~~~~~~~~~

With the 4-bit channel weights w_R, w_G and w_B, the error is

   err = sum over the 16 texels and 3 channels of w_c * (t_c - P_index,c)^2

exact and unsigned in 42 bits. A tile uses its own segment's weights, and the
one-region search uses the top segment's weights.

The candidates are the one-region candidate (partition field 0) and each
two-region partition that gives one. The winner has the lowest error, then the
lowest mode, then the lowest partition. The one-region candidate always
exists, because mode 11 is always enabled and always fits.

Decoder scaling
~~~~~~~~~~~~~~~

The model's decoder turns a palette value x into a half as the BC6H decoder
does. Unsigned: (x * 31) >> 6. Signed: -(((-x) * 31) >> 5) for x < 0, else
(x * 31) >> 5, as a sign-magnitude half.

Configuration ring and epochs
-----------------------------

The ring's fields, order, port timing and update rules are given in the
Featherback-BCE Interface, section Configuration ring. This section gives how
a configuration reaches the logic.

Segments
~~~~~~~~

Each segment has a shift register and a shadow register in the ``ring_clk``
domain, and a stable flag that tells the ``clk`` domain when the shadow
register may be sampled. For an update that reaches a segment in ring cycle u,
the flag goes low at the end of u, the shadow register loads from the shift
register at the end of u + 1, and the flag rises at the end of u + 3. A ring
reset that reaches a segment in ring cycle r lowers the flag at the end of r,
and the shift and shadow registers load their defaults at the end of r + 1 and
of each later reset cycle. The flag stays low after the reset until the
automatic update has completed at that segment. Lowering the flag one cycle
before the registers change keeps each staged copy on a whole shadow value.

Staged and active copies
~~~~~~~~~~~~~~~~~~~~~~~~

Each level (the top and each tile) synchronizes its segment's stable flag
into ``clk`` with two flops. Its staged copy loads the shadow register in each
``clk`` cycle in which the synchronized flag is high, and is never reset. The
level also keeps two active copies, one for each value of the epoch bit.

Epochs
~~~~~~

An update's pulse continues from tile 7 west through one register a tile to
the top. Each return toggles a bit in the ``ring_clk`` domain. The ``clk`` side
synchronizes that bit and, on a change, the top flips its epoch bit. The top
sends the new epoch on the next block's first beat, or at once in a cycle
without a beat when no block is being sent (an epoch-only beat). The stream
carries the current epoch in all cycles. The ``clk`` edge of the flip and the
first block that uses the update are given in the Featherback-BCE Interface,
section Updates.

When the epoch that reaches a level changes to e, the level loads active copy e
from its staged copy. Each block carries its epoch, and each stage of a
level reads the active copy of that epoch. A block is therefore encoded with
one configuration everywhere, while the blocks of the previous epoch finish on
theirs.

The active copy of a new epoch is loaded at the end of the cycle in which that
epoch first reaches the level's configuration stage. A stage must therefore
read a block's configuration no earlier than the cycle after the block's first
beat has passed that stage's epoch input.

A ring reset must cause no flip of its own. The ring side clears the
update-return bit one ring cycle after its synchronized reset rises, so the
``clk`` side follows the bit without a flip while the synchronized ring reset
is high, as it does while the ``clk`` domain is in reset. The only flip that a
ring reset causes is then that of the automatic update.

Compute reset
~~~~~~~~~~~~~

While a level is in compute reset both of its active copies load its staged
copy every cycle, and its epoch is 0. A compute reset alone therefore keeps
the configuration, including an update that returns during the reset.

The staged copies have no reset, so they hold power-up values until the first
automatic update. If the top leaves its compute reset while the ring reset is
asserted, or before the automatic update has returned, it keeps ``pix_ready``
low until one ring cycle after that update's return. No block can then use a
staged copy that holds power-up values.

A ring update reaches the staged copies one level at a time: the top's at
about ring cycle c + 8 for an update sampled in cycle c, and tile k's one ring
cycle later a tile. A compute reset that ends in that window leaves the near
levels with the update and the far ones without it. The update's return then
flips the epoch, and every level reloads from its staged copy before the first
block. A ring reset can cancel that return, so the top also keeps
``pix_ready`` low after a compute reset while a host update is between the port
and its return: the ring side's ``configured`` flag falls in the ring cycle
after the port samples an update and rises one ring cycle after the update's
return, or, after a ring reset, after the automatic update's return, and the
epoch's hold waits for the synchronized flag, as it does after a ring reset.
No block is then issued while the levels' active copies can differ. An update
sampled less than two ring cycles before the compute reset ends reaches no
staged copy before every level has left its reset, so all levels load the
configuration from before it.

Ring port pipeline
~~~~~~~~~~~~~~~~~~

``ring_sdi``, ``ring_shift`` and ``ring_update`` pass two plain flops aligned
with the ring reset's synchronizer, are gated with the synchronized reset, and
pass three more flops before the top segment. A shift or update sampled in the
first cycle after ``ring_rst_n`` rises therefore reaches the top segment after
the automatic update and is not lost. The synchronized reset reaches the top
segment three cycles ahead of the port's shifts and updates, so an update
sampled in the last three cycles before the reset is dropped by every
segment. From the top segment on, the ring reset travels with ``ring_shift``
and ``ring_update``, one flop a tile, so it reaches each segment in the same
order as the port's shifts.

The link into tile 0 starts at a register at the top's end. It takes a host
update from ``update_late[1]``, gated by the synchronized ring reset, so a
host update reaches tile k's segment at the end of ring cycle c + 6 + k, as the
Interface gives. It takes the automatic update in the first ring cycle after
the synchronized reset falls, one cycle after the top segment sees it. For
``ring_rst_n`` first sampled high in ring cycle p, the top segment sees the
automatic update at the end of p + 2 and tile k's segment at the end of
p + 4 + k. A shift sampled in cycle p reaches the top segment at the end of
p + 5 and tile k's segment at the end of p + 6 + k, behind the automatic
update at every segment. An update that is in the last port stage when the
synchronized reset rises leaves for tile 0 together with the reset, which wins
at every segment.

Update spacing
~~~~~~~~~~~~~~

The minimum spacing between updates given in the Interface covers the time
from one update to the moment when no block of the epoch before it is left in
any level. After that time the next update can no longer reach a staged copy
that a pending flip still needs, nor replace an active copy that a block still
uses.

.. list-table::
   :header-rows: 1

   * - step
     - ring cycles
   * - ``ring_update`` to the return at the top
     - 22
   * - synchronizer into ``clk`` and the wait for the end of a block's beats
     - 2
   * - flip from the top to tile 7 (about 20 ``clk`` cycles)
     - 4
   * - last block of the old epoch leaving a tile (112 ``clk`` cycles at most)
     - 21
   * - total
     - 49

The ``clk`` cycles are converted at 909 ps, the longer of the two periods at
which the macro is used, and the 64-cycle spacing leaves 15 ring cycles of
margin. At 833 ps the total is 47 ring cycles.

Reset lengths
~~~~~~~~~~~~~

Because each reset travels with the pipeline that it guards, it lasts as
long at each level as at the port, and the depth of the pipelines does not
add to the minimum length. The minimum lengths in the Interface cover the
following.

- Ring reset, 16 ring cycles. The synchronizer takes up to 3 cycles, and a
  segment needs 2 cycles in reset to lower its flag and load its defaults. An
  update return moving west meets the reset front moving east in some tile,
  and each tile clears the update bit of its ring return while it is in ring
  reset. No return from before the reset can then cause a flip after it.
- Compute reset, 64 ``clk`` cycles. The synchronizer takes up to 3 cycles, and
  the reset reaches tile 7 about 20 cycles after the top, so all levels are in
  reset at the same time for about 40 cycles. A winner on the return path
  moves west at 2 cycles a tile while the reset moves east at the same rate,
  so it meets the reset in some tile and cannot reach the packer after the
  reset.

Memories
--------

All six memories are ``fakeram7_128x64`` macros (128 words of 64 bits, one
port, read data in the cycle after the read), each behind the wrapper
``bce_sram_128x64``. The macro measures 16.72 x 21.6 um and has all its pins
on M4 on one side.

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - use
   * - input buffer
     - 4
     - two buffers by tile parity, each of two banks by column parity, 128
       words of {16'b0, B, G, R}
   * - output buffer
     - 2
     - side by side as one FIFO of 128 entries of 128 bits

Bits 63 to 48 of the input buffer words are written as 0 and never read. The
macro's Liberty view is typical only. Timing therefore carries a 10% derate on
the macro, and figures that rest on that view are estimates.

Cycle budget
------------

Cycles count from a block's first beat at a tile. Figures in brackets are for
``TEXELS_PER_CYCLE`` = 1.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - block arrives, store written, bounding boxes done
     - 0 to 10
   * - partition j quantized and palettes built
     - from 10 + 8j (10 + 16j), at most 6 deep
   * - error pass of partition j
     - 16 + 8j to 23 + 8j (16 + 16j to 31 + 16j)
   * - partition 3's result reaches the tile's best
     - 64, or 67 after a late bounds pass (96, or 99)
   * - candidate arrives on ``cand_in``
     - 70 (102)
   * - candidate leaves on ``cand_out``
     - 72 (104)
   * - limit for the candidate to leave
     - 80 (112)

The chain stage loads the candidate from ``cand_in`` at ``CAND_IN_CYCLE`` and
the chain compare reads the tile's best one cycle later, so the candidate
leaves at ``CAND_IN_CYCLE`` + 2 however deep the tile is. Partition 3's result
must reach the best by cycle 70 (102), and it comes at 64, or at 67 when the
block's bounds pass starts late (``test=late_starts`` reaches that case). The
tile's pipeline therefore has room for a few more stages, under this rule:

- At most three more stages may be added between ``tex_in`` and the tile's
  result, and at most two of them ahead of the palette step, because the
  double-buffered projection registers take no more.
- A tile with more stages than that must move ``CAND_IN_CYCLE`` and the
  one-region search's capture later together. Its candidate then leaves at
  ``CAND_IN_CYCLE`` + 2, which must stay within 80 cycles.

Release 1.5 adds no stage to the tile. The assertion ``last_result_on_time``
in ``bce_tile`` requires each block's partition 3 result to reach the tile's
best no later than the cycle in which the block's candidate loads from
``cand_in``. Without it a late result would show only as a wrong block, and
only in a block whose best is partition 3.

The texel stream reaches tile 7 about 18 cycles after the block's first input
read, and tile 7 sends its candidate at its cycle 72 (104). The return path
takes 16 cycles to tile 0's ``ret_out``, and the packer's link, fields and
block stages follow. Since release 1.5 the link stage adds one cycle to every
block. In the workload a block is written at most 107 cycles after its first
input read, against the limit of 160, and a tile's candidate leaves at most
72 cycles after the block's first beat, against 80 (``make latency``). At one
texel a cycle the candidate leaves 32 cycles later, which gives about 139
cycles for a block. That setting was not measured. Both limits are
assertions in the RTL.

Floorplan
---------

The die is a rectangle 176.04 um high, 652 row heights of 0.27 um. From west
to east it holds the top's west region, eight tiles in one row, and an east
strip for the U-turns of the candidate chain, the ring and the scan chains.
All chip ports are on the west edge. Both levels stop their rows 1.08 um (the
core margin) inside the south and north edges, so that no rail, strap or end
cap reaches past the outline. Each level therefore has 644 rows over a height
of 173.88 um, from y = 1.08 to 174.96 um.

The outline grows in height rather than in length, because the clock's
longest path runs through the west region and eight tile pitches. At the
earlier height of 140.4 um a tile that holds its final cells at 58% would be
about 90 to 93 um wide. Scaled from the first clock tree, whose latest
register is about 535 ps after the port (runs record Top clock trunks, routing
and finishing), the latest register would then move to 580 to 620 ps, beyond
the 595 ps insertion limit. At 176.04 um the tile of release 1.4 is about
70 um wide and the row about 680 um long (74 and 718 um in release 1.3).
Another outline is adopted only after a trial clock tree on it meets the
insertion limit with margin.

.. image:: images/bce_top_place.png

The picture shows the placed top of the release run of release 1.0 (run
record Release 1.0), on that release's outline of 718.848 x 176.04 um, with
the tiles drawn as their abstracts.
The SRAM column is at the west edge, spread over the height, and the keep-out
of ``u_tile_5`` is drawn darker than the reserved regions of the other tiles.

West region
~~~~~~~~~~~

The six SRAMs stand in one column flush with the west edge, mirrored so that
their M4 pins face east. The two output SRAMs are to the south, beside the
block port, and the four input SRAMs to the north, beside the pixel port. The
column is 16.72 um wide. The SRAMs are spread evenly over the height, 6.62 to
6.67 um apart, to leave room for the column's supply straps between them. Each
origin is rounded to the 0.048 um pitch of the M4 tracks, which puts every pin
on a track.

.. list-table::
   :header-rows: 1

   * - memory
     - origin y (um)
   * - output buffer
     - 6.624, 34.848
   * - input buffer
     - 63.120, 91.344, 119.568, 147.792

Ports cross the column on M6. The feeder, the one-region search, the packer
and the top segment fill the area between the column and the first channel.

Utilization
~~~~~~~~~~~

Utilization is a figure of the final layout. It counts every placed standard
cell except fill and decap, so scan flops, clock trees, repair and hold
buffers, tap cells and spare cells are included, and at the top the six
SRAMs as well. A level must lie at or below its target and no more than 3
points below it.

.. list-table::
   :header-rows: 1

   * - level
     - area
     - target
     - range
   * - ``bce_tile``
     - core less the 20 x 20 um keep-out region (400 um2)
     - 58%
     - 55% to 58%
   * - ``bce_top``
     - west region over its rows, from the west die edge to the channel before
       tile 0 and from y = 1.08 to 174.96 um
     - 52%
     - 49% to 52%

The die-area goal bounds the tile's utilization from below, at about 54%, but
not the top's, so the lower end of the range is what holds the top's west
region to its size.

Sizes
~~~~~

Each level is sized from its synthesized cell area, grown by the factor that
a complete build of the same cells measured from synthesis to the final
layout, with a further 3% margin for the growth of the next build
(``AREA_MARGIN`` in the flow's geometry settings), at its utilization target.
The growth covers what the flow adds after synthesis: scan flops in place of
plain ones, port buffers, clock trees, repair and hold buffers, spare
clusters and tap cells. Part of it does not scale with the logic (the scan
swap, the hold cells and the spares, about 1,040 um2 in release 1.3's tile),
so a factor measured on other cells does not carry over. Release 1.4 took the
tile's factor from a trial build of its cells on release 1.3's outline, and
the top's from the first build of its cells beside the narrower tile, after
the tile's factor had put the top's west region at 52.5%.

.. list-table::
   :header-rows: 1

   * - cells
     - synthesized
     - final layout
     - growth
   * - ``bce_tile``
     - 5,003.4 um2
     - 6,383.9 um2
     - 1.276
   * - ``bce_top``, own cells
     - 2,931.6 um2
     - 4,268.2 um2
     - 1.456

The builds are recorded in the runs record Area recovery and outlines of
release 1.4. The SRAMs add 2,166.9 um2 (six of 16.72 x 21.6 um) at the top,
with no growth.

The height is shared by both levels, and the tile's width follows from it. A
channel of at least 5.4 um follows the west region and each tile, the last one
being the east strip. Each tile then starts on a 0.432 um grid, the least
common multiple of the site width and the M1 to M6 track pitches, so that the
tile's tracks continue the top's. A tile half a track off that grid leaves
end-of-line faults along its edge in the top's route. The channels between the
tiles and the east strip are therefore 5.454 um wide and the channel before
tile 0 is 5.562 um, within the 10 um limit.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - item
     - derivation
     - size
   * - tile cells, final estimate
     - 5,003.4 x 1.276 x 1.03
     - 6,575.9 um2
   * - tile core
     - 6,575.9 / 0.58 + 400 = 11,737.7 um2 over a core height of 173.88 um
       (644 rows), rounded up to the site grid
     - 67.554 x 173.880 um (1,251 sites)
   * - tile
     - core and a 1.08 um margin on each side
     - 69.714 x 176.040 um (12,272 um2)
   * - west region
     - (2,931.6 x 1.456 x 1.03 + 2,166.9) / 0.52 / 173.88 = 72.59 um over
       the row height, rounded up to the site grid
     - 72.630 um wide
   * - tile 0 origin
     - 72.630 + 5.4 = 78.030 um, rounded up to the 0.432 um grid
     - x = 78.192 um
   * - tile pitch
     - 69.714 + 5.4 = 75.114 um, rounded up to the 0.432 um grid
     - 75.168 um
   * - die
     - 78.192 + 8 x 75.168
     - 679.536 x 176.040 um (119,626 um2)

The die-area goals of the sign-off limits are 12,400 um2 for the tile and
122,000 um2 for the top, which leaves room for the margin. Without it the
final cells are expected to fill 58 / 1.03 = 56.3% of the tile's core less the
keep-out, and about 51.0% of the top's west region, whose SRAMs take no
margin. These are expectations from the sizing. The flow's build on this
outline measured 57.0% and 50.4%, counting tap cells, and the measured
figures of the final layouts are in the run records. Release 1.3's outlines
(13,071 um2 and 126,546 um2) stand above these goals.

Release 1.5 keeps these outlines while the utilization windows allow. The
tile's final cells of release 1.4 (6,462.8 um2 over 11,346.3 um2) can grow by
0.58 x 11,346.3 - 6,462.8 = 118 um2 before they reach 58%. Beyond that the
tile widens in sites of 0.054 um, while its origin and pitch stay on the
0.432 um grid. The die-area goals allow up to 13 more sites (a tile 70.416 um
wide, 12,396 um2, and a top of 120,842 um2), about 71 um2 more cells at 58%. A
wider tile is sized from a complete build, and its keep-out, spare grid and
trial clock tree are laid out again.

Keep-out
~~~~~~~~

The chip's thermal and process monitor needs a 20 x 20 um keep-out on the
north edge about two thirds of the way east. The tiles stay identical, so
every tile reserves a 20 x 20 um region on its north edge at the same offset,
with no cells, wires or power in it on M1 to M6. Two thirds of the die length
is x = 453.0 um, in the channel just west of tile 5, which starts at
454.032 um. The region is placed 2.16 um from the tile's west edge (tile
coordinates x = 2.16 to 22.16 um, y = 156.04 to 176.04 um), which puts the
keep-out of ``u_tile_5`` at x = 456.192 to 476.192 um and y = 156.04 to
176.04 um, with its centre at 68.6% of the die length. At the top only that region is a
keep-out, blocked on M7 to M9 as well. The reserved regions of the other tiles
are covered by the top's M7 to M9 as usual.

Routing layers
~~~~~~~~~~~~~~

The tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. M7 is vertical, so the top cannot cross a tile horizontally on its own
layers. Each tile therefore leaves a band of M6 tracks free across its full
width at mid-height (y = 86.74 to 89.30 um, 2.56 um centred on 88.02 um), clear
of the keep-out and of the tile's power straps, and its ``clk`` and
``ring_clk`` pins sit on the west edge in that band.

Clocking
--------

The top builds the ``clk`` and ``ring_clk`` trees as balanced binary trees
along the row, with their horizontal wires in the tiles' M6 band and their
buffers in the channels, so that the clock pins of all tiles see the same
arrival. Each tile has a tree of its own from its clock pin. The top's
registers are balanced to the tiles' mean arrival.

.. list-table:: Clock budgets
   :header-rows: 1

   * - item
     - share
     - limit
   * - insertion, ``clk`` port to any register, SS
     - 530 ps
     - 595 ps
   * - skew between tile clock pins, SS
     - 30 ps
     -
   * - skew inside a tile, SS
     - 40 ps
     -
   * - top registers against the tiles' mean arrival, SS and FF
     - within 20 ps
     -
   * - skew across the top and all tiles, SS
     - 70 ps
     - 100 ps

The insertion share leaves 65 ps of margin and the skew shares 30 ps. The
insertion is split between the top's trunks and a tile's own tree as the trees
built on the outline give it, and the margin is kept on the 595 ps total. On
the 176.04 um outline the split is about 320 ps from the ``clk`` port to the
tile clock pins and 200 ps inside a tile, whose mean arrival is 188.9 ps in the
tile's own sign-off in the spare build's record run (commit a29cc43, runs
record Runs), 196 ps in release 1.2 and 171 ps before the link and chain
registers were gated (runs record Release 1.2). The first build, on the 140.4
um outline, reached the tile clock pins at up to 339 ps and spent up to 209 ps
inside a tile, more than the 330 ps and 200 ps first planned, while its total
stayed under the limit (runs records Top clock trunks, routing and finishing
and Tile clock tree, routing and sign-off).

The clock check across both levels (``make check-clock-tree``) read the
sign-off parasitics of the spare build's record run as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - margin
   * - insertion to the latest register, SS
     - 521.4 ps
     - 595 ps
     - 73.6 ps
   * - skew across the top and all tiles, SS
     - 43.9 ps
     - 100 ps
     - 56.1 ps
   * - tile clock pins, SS
     - 312.2 to 324.2 ps, 12.0 ps apart
     - 30 ps
     - 18.0 ps
   * - skew inside a tile, worst tile, SS
     - 26.9 ps
     - 40 ps
     - 13.1 ps
   * - top registers against the tiles' mean, SS
     - 11.1 ps
     - 20 ps
     - 8.9 ps
   * - top registers against the tiles' mean, FF
     - 13.7 ps
     - 20 ps
     - 6.3 ps

These checks (insertion, skew, the tile clock pins, the top registers'
share and the spread inside a tile) and the clock-slew check leave out
exactly the instances of the two levels' spare lists (section Spare cells).
The clock pins of the spare flip-flops and clock gates are tied low, so they
are not clock sinks and have no arrival or slew to measure. All other
registers and tree pins are counted. In the spare build's record run the
checks left out 482 spare clock pins, none of them on a clock. They are the 55
of each tile and the 42 of the top, which the flow's clock report of each
level leaves out as well.

A top register lies within 20 ps of the tiles' mean, so the top's port
registers lie within 40 ps of the top's own mean, inside the 45 ps window that
sign-off allows at ports. The 20 ps share is held at FF as well as at SS,
because at FF a top register that leads tile 0 takes from the links' hold
budget. The top's registers are delayed to the tiles' mean by a line whose
first six stages are trunk buffers each driving about a tile pitch of wire,
so that the line scales between corners as the trunk does, and whose last
stages are BUFx2 to BUFx6f cells that set the balance. The first stage
stands beside the ``clk`` port, so that the port's driver sees a short wire.
The tree builder balances the registers behind clock gates only coarsely
against those without one, which came 20 to 29 ps early, so the ECO puts a
sized buffer in front of each leaf whose registers are more than 5 ps ahead
of the median register. A buffer that takes its leaf past the median is kept
while the leaf still ends before the latest top register, since the share
bounds the earliest and the latest register. The ECO then trims the line to
the middle of the registers' spread, trying one stage more or fewer with each
size on the last two stages. The top's own tree then spreads its registers
over about 23 ps at SS, which left the share 2 to 3 ps of margin at SS and at
FF in release 1.2 (runs record Top registers against the tiles' mean at SS and
FF), and 8.9 ps and 6.3 ps in the spare build's record run.

Clock tree
~~~~~~~~~~

The trees are built from BUFx12f, BUFx16f and BUFx24 in LVT. The tree
builder clusters the tile's sinks 40 at a time within 35 um, which gave the
tile 202 fewer hold cells than 32 within 30 um and a smaller spread (runs
record Hold cells at the tile's link and scan inputs). The top keeps 32
within 30 um, because a leaf of 40 sinks with an SRAM's clock pin on it
reached 75.7 ps of slew at SS (runs record Area recovery and outlines of
release 1.4). Each SRAM's
clock pin hangs on the nearest leaf of the top's register tree that carries no
other SRAM, since an SRAM's clock pin loads a leaf like several registers and
two on one leaf broke the slew limit (runs record Top registers against the
tiles' mean at SS and FF, attempt 8). Every mode's
constraints at both levels set ``set_max_transition -clock_path 75`` (ps),
and the same figure binds at every corner. It is derived from the sign-off
command's own limit, which holds register clock pins to 60 ps at TT on ASAP7.
On the final layouts of the 140.4 um build the worst clock-pin slew at TT was
43.5 ps in the tile and 47.1 ps at the top, and at SS 50.8 ps and 58.8 ps, up
to about 1.25 times as much. The 60 ps at TT therefore scales to 75 ps at SS.
The trees are built to meet the limit at SS, and the project's clock-slew
check reads every pin of each tree (ports, buffers, inverters, gates, muxes
and clock pins) at SS, FF and TT in both modes.

Clock gating
~~~~~~~~~~~~

Every clock gate is an ``ICGx1_ASAP7_75t_L`` cell in the wrapper
``bce_clock_gate``, instantiated in the RTL with its enable. Synthesis keeps
these gates and infers none of its own, so the netlist has the same gated
registers as the RTL. The spare clock gates (section Spare cells) are not in
the RTL and gate no register.

A candidate and a winner pass a tile once a block, in 1 cycle of 32, and the
texels pass in 8 cycles of 32. The data registers of the texel stream, the
candidate chain and the return path are therefore gated on the valid that
travels with them, and they hold their values outside it (Interface,
section Tile outputs outside their valid). This gating and that of the
quantizer's selection registers serve the power goals of 16.1 mW a tile and
165 mW for the top, both at TT over the bench's workload. The top's goal is
eight such tiles and the 35.0 mW that the top's own cells and SRAMs drew in
release 1.1. Both goals stand at 1.2 GHz. The top's own share is then
estimated at about 36.8 mW (release 1.4's figure scaled by 909/833, with about
9 mW of the SRAMs fixed), so the block's goal holds a tile to
(165.0 - 36.8) / 8 = 16.03 mW, just under the tile's own goal. What the top
adds counts against the same margin of the block's goal.

.. list-table:: Gated groups of a tile
   :header-rows: 1
   :widths: 18 40 10 8 24

   * - group
     - registers
     - flops
     - gates
     - enable
   * - texel input
     - ``tex_first``, ``tex_signed``, ``tex_data``
     - 98
     - 1
     - ``tex_in_valid``
   * - texel output
     - ``tex_out_first``, ``tex_out_signed``, ``tex_out_data``
     - 98
     - 1
     - ``tex_valid``
   * - return, first stage
     - ``ret_mode``, ``ret_part``, ``ret_endpt``, ``ret_index``
     - 265
     - 4
     - ``ret_in_valid``
   * - return, second stage
     - ``ret_out_mode``, ``ret_out_part``, ``ret_out_endpt``,
       ``ret_out_index``
     - 265
     - 4
     - ``ret_valid``
   * - chain stage
     - ``chain_err``, ``chain_mode``, ``chain_part``, ``chain_endpt``,
       ``chain_index``
     - 307
     - 4
     - ``cand_in_valid``
   * - chain output
     - ``cand_out_err``, ``cand_out_mode``, ``cand_out_part``,
       ``cand_out_endpt``, ``cand_out_index``
     - 307
     - 4
     - ``chain_valid``
   * - quantizer selection
     - fit flags, ``mode``, ``precision``, ``valid``
     - 20
     - 1
     - phase 5 or 6
   * - total
     -
     - 1,360
     - 19
     -

The chain output loads the better of the tile's best and the chain's
candidate (``own_wins``) in the cycle in which its gates open.

Each return and chain stage spans about 83 um of the tile's edge, because its
pins are interleaved along the edge in name order. A single ICGx1 for the
whole stage would need an extra buffer stage below it, which the tile's
clock spread and insertion shares cannot take. Each of these stages
therefore has ``LINK_GATES`` = 4 gates on the same enable. Three of them
clock a third of the 192 endpoint bits each (``ENDPT_SLICE_W`` = 64), and the
fourth clocks the other fields. Each gate then serves about a quarter of the
edge, and its leaves are no deeper than the rest of the tile's tree. A trial
clock tree on the release 1.1 placement checked this arrangement (runs record
Trial clock tree with gated link and chain registers). The final layouts are
held to the budgets above by the clock check across both levels.

In the quantizer the fit flags and the chosen mode, precision and valid load
once a partition. They share one gate, enabled in phase 5 or 6, and each
register keeps its own load condition. The late partition tags share the
phase 7 gate of the magnitudes, and the first tags share the hold gate of
the box (enabled by ``box_done`` or phase 4). The quantizer then keeps only the
phase shift register (14 flops with a reset) and the swap flag of region 0
on the free clock.

The enables of the input stages come straight from the link pins
``tex_in_valid``, ``ret_in_valid`` and ``cand_in_valid``. Their binding
check is hold at FF against the -60 ps minimum input delay (section Tile
links) rather than setup at SS, and the ECO stage repairs it as it repairs
any other hold path.

.. list-table:: Registers on the free clock
   :header-rows: 1
   :widths: 30 70

   * - registers
     - reason
   * - valid flags (``tex_valid``, ``tex_out_valid``, ``ret_valid``,
       ``ret_out_valid``, ``chain_valid``, ``cand_out_valid``)
     - A valid flag behind the gate that its own input valid opens would
       keep its 1 after the last beat, and the tile would take phantom
       beats.
   * - registers with a synchronous reset, the reset pipelines included
     - A synchronous reset needs a clock edge. Behind a closed gate the
       register would keep its value through the reset.
   * - ``tex_epoch``, ``tex_out_epoch``
     - The stream carries the epoch as a level in every cycle, and each tile
       compares it in every cycle. A flip sent while no block is issued has
       no valid, so a gated epoch would not reach the tiles.
   * - ring registers on ``ring_clk``
     - They run at 200 MHz and draw a negligible share of the power.
   * - the every-cycle registers of the error path and the bounds pass
     - They are busy in every cycle of a block at full throughput. Gating
       them in idle slots would save power only at partial load (reset, fill
       and drain, about 6% of the workload run).
   * - the top's one-region search
     - Gating it would draw on the top's smallest clock margins. The top's
       goal assumes its release 1.1 power, so the search is gated only if
       the tiles alone miss that goal.
   * - SRAM clocks
     - The macro's Liberty view charges every clock edge whatever the
       enable.

Tile links
~~~~~~~~~~

Each link between neighbours is flop to flop across one channel in one
cycle. Each tile is built against budgets taken from its mean clock
arrival.

.. list-table::
   :header-rows: 1

   * - link pins
     - max
     - min
   * - inputs
     - 300 ps
     - -60 ps
   * - outputs
     - 300 ps
     - 0 ps

Link outputs come straight from flops at the tile's edge. The sender's part
of a link is therefore the flop's clock-to-output delay, the output pin and
at most 10 um of channel wire, which together with up to 50 ps of clock skew
between the tiles stays well below the 300 ps that the receiver assumes. The
receiver keeps 506 ps of the period for its part, after the 27 ps setup
uncertainty. Flat timing across both levels confirms the sum.

The -60 ps minimum covers a neighbour whose clock is early. Its launching
register may be clocked up to 60 ps before the receiving tile's mean, and its
data can then change that much sooner. A neighbour whose clock is late only
adds to the hold margin. With tile pins within 30 ps and registers within
20 ps of their tile's mean, the worst case is 50 ps, which leaves 10 ps beside
the clock-to-output delay. The top's registers that launch into tile 0 are
held to the same bound by their 20 ps share. Hold at the fast corner is
therefore met at each tile alone. The ring links have the same budgets on
``ring_clk``.

The links between the top and tile 0 end in registers at both ends, except
where the table below says otherwise.

.. list-table:: Links between the top and tile 0
   :header-rows: 1
   :widths: 20 44 36

   * - link
     - top's end
     - tile 0's end
   * - texel stream
     - the feeder's ``tex_*`` registers
     - the tile's texel input registers
   * - seed, on ``cand_in_*``
     - the one-region search's ``seed_*`` registers, with
       ``seed_endpt[191:96]`` and ``seed_part`` constant
     - the chain stage
   * - return, from ``ret_out_*``
     - the packer's link stage (section Return, packer and output)
     - the second return stage
   * - ring forward, ``ring_in_*``
     - the top segment's last shift-register bit, ``shift_late[2]`` and the
       forwarded update register ``tile_ring_update``
     - the ring input flops
   * - ring return, from ``ring_ret_out_*``
     - the ``ring_sdo`` and ``returned`` registers
     - the ring return flops
   * - compute reset, ``rst_in``
     - ``stream_rst``
     - the first flop of the reset pipeline
   * - ring reset, ``ring_rst_in``
     - the output of the ring reset synchronizer
     - the ring reset flop and the reset of the ring return flops
   * - scan data, ``scan_east_in``
     - none (the ``scan_in`` port)
     - the first flop of the eastbound segment
   * - scan data, from ``scan_west_out``
     - the first flop of the top's scan segment
     - the last flop of the westbound segment
   * - scan enable, ``scan_en_in``
     - none (the ``scan_en`` port)
     - the one-buffer feedthrough and the enable network

The texel stream, the chain, the return hops, the ring and the reset
pipelines have no multicycle path. ``make link-registers`` checks in the
synthesized top that every texel stream, seed and ring forward input of tile 0
is driven straight from a register of the top, through buffers or inverters
alone or from a constant, and that its return and ring return inputs come
straight from tile 1's pins.

``scan_in`` reaches tile 0 as a port path with the scan ports' budget of 40%
of the clock period (333 ps at 833 ps). Timed at 833 ps with release 1.4's
fixed budget of 364 ps, the release 1.4 design missed setup at SS by 11.9 ps
on ``scan_in[0]``, so the constraints derive every scan port budget from the
clock period. ``scan_en`` is held at 0 in ``func`` and timed in ``shift``
(section Scan). Up to release 1.4 the return had no register at the top's end
either, and the delta transform's adders lay between tile 0's ``ret_out_*``
flops and the packer's fields registers.

Power grid
----------

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps and the M8 and M9 grid, which carry
power only, and joins the tiles from them. The SRAM column has its own M5 and
M6 grid down to the macros' M4 supply pins. The chip feeds the top's M9
straps through bumps, and the IR analysis models each bump as feed points
along the M9 straps under its pad.

The static drop is limited to 3% a rail. The sign-off IR check runs at the
typical 0.7 V, and its limits are percentages of that voltage. The two levels'
drops add,
so the limit is shared: 0.5% (3.5 mV) inside a tile and 2.5% (17.5 mV) at the
top. A tile draws 1.7 W/mm2 in the workload (runs record Top static IR
drop), and its own drop is 0.30% in its sign-off (runs record Outlines sized
from the final layout).

SRAM column
~~~~~~~~~~~

The column sets the top's grid. Sign-off charges each SRAM 4.6 mW, its
Liberty power in the workload (3.1 mW) plus the 1.5 mW of the limits. That is
6.57 mA a rail, so the column draws 39.4 mA a rail along its 176.04 um, or
lambda = 0.224 mA per um of height. Over the macros this is 12.7 W/mm2.

Each rail's bumps are 50 um apart with 16 um pads. VDD and VSS form one
lattice, the VSS bumps offset 25 um from the VDD bumps in both directions, so
only one rail can lie over the 16.72 um column. VDD is placed there (bumps at
x = 10 um) and VSS 25 um east of it. Under each pad three 2.0 um M9 straps
5 um apart carry the current along the column. With the column's two 0.544 um
M7 straps they give r = 0.057 ohm/um. A run of length L from a pad drops
lambda r L^2 / 2, which is 1.8 mV over the 17 um between pad rows and 5.7 mV
over the 30 um strips at the ends of VDD.

The VSS current reaches the column sideways on M8, from straps that begin
12.3 um east of it. With each rail's M8 sheet at Rs = 0.401 x pitch / width
ohm/sq, the drop is about lambda Rs (12.3 + 16.72 / 2), or 4.6 mV per ohm/sq.
M8 straps of 1.6 um every 27 um (6.8 ohm/sq) would drop 31 mV. The grid
therefore uses 2.0 um every 6.0 um (1.2 ohm/sq), the widest M8 at its 1.0 um
wide-metal spacing, which drops 5.5 mV. The SRAM grid, the M6 to M7 vias
(6 cuts, 1.4 ohm) and the M4 pins add 3 to 5 mV, and the via arrays from M7
to M8 (147 cuts) and from M8 to M9 less than 0.2 mV.

The worst rail is therefore VSS at about 11.5 mV, 1.6% of 0.7 V, within the
top's 2.5% and with room for the tile's 0.30% within 3%. Sign-off read 1.62%
on VSS and 1.06% on VDD on a trial of the final top with this grid (runs
record Top static IR drop). The trial rebuilt the grid on a routed layout,
while the flow lays it from the floorplan on.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a logic fix found after
the base layers are made needs new metal and via masks only (section
Metal-only ECO flow). Without them such a fix would need a new mask set,
because the tile is built eight times in each block and the block sixteen
times in the GPU. Release 1.2 has no spare cells.

A cluster holds the cells that small fixes use, side by side in one row,
with a low and a high tie. The spares are LVT, as most of the logic is.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 34 20 46

   * - master
     - count
     - use
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives the cluster's tie net, which holds the spare inputs low
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant 1 for a fix, output open
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion
   * - ``NAND2xp5_ASAP7_75t_L``
     - 2
     - two-input terms
   * - ``NOR2xp33_ASAP7_75t_L``
     - 2
     - two-input terms
   * - ``AOI22xp5_ASAP7_75t_L``
     - 1
     - a two-way select or an and-or term
   * - ``OAI22xp5_ASAP7_75t_L``
     - 1
     - an or-and term
   * - ``XOR2xp5_ASAP7_75t_L``
     - 1
     - a compare or a toggle
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - drives a fix's net to a neighbouring cluster
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - a new register, with an inverted output and no reset
   * - ``ICGx1_ASAP7_75t_L``
     - 1 in every sixth cluster
     - a new clock gate

A cluster therefore has 13 cells, or 14 with a clock gate.

Names and ties
~~~~~~~~~~~~~~

The name of a spare instance begins with ``spare_``, a prefix that no other
instance may use. A cluster is named ``spare_c<column>_r<row>`` with a
two-digit row, its ties ``<cluster>_tielo`` and ``<cluster>_tiehi``, its other
cells ``<cluster>_<kind>_<n>`` (for example ``spare_c2_r07_nand2_1``) and its
tie net ``<cluster>_low``. The placement stage writes the level's spare list,
which names each spare instance with its master, origin, orientation and the
net of each input. The list is part of the hand-off (Featherback-BCE
Integration, section Hand-off folder).

All inputs of a spare are on its cluster's tie net, the flip-flop's clock and
data and the clock gate's clock and enables included, and all outputs are
open. The combinational spares, the ties and the tie net are dont_touch, so
that no repair uses, resizes or removes them. The spare flip-flops and clock
gates carry no dont_touch, because the tree builder stops with an error when
it has to move the clock pin of a dont_touch cell. Their clock pins are tied
instead, so no tree reaches them. On the free clock a spare flip-flop would
draw about 1.5 uW, and the tile's 47 together about 0.07 mW, against the
0.37 mW by which the tile meets its power goal (15.73 mW in the spare build's
record run).

Spares are not scanned (section Scan), take no part in hold repair and are
not counted as hold cells. The clock checks leave them out (section
Clocking).

Placement
~~~~~~~~~

The placement stage inserts the clusters after the timing-driven global
placement, before repair and the clock tree. They lie on a regular grid over
the level's logic rows. The grid's region is the bounding box of the rows
that lie west of the hardened tiles and clear of the hard placement
blockages. In the tile this is the core. At the top it is the west region
from the SRAM column's halo to the closed channel before tile 0, so no
cluster stands among the SRAMs, and the channels and the east strip get none.

The columns and rows of the grid divide the region evenly, and grid point
(c, r) lies (c + 0.5) column pitches east and (r + 0.5) row pitches north of
the region's south-west corner. The cluster's cells stand side by side in the
row nearest the grid point, centred on it, and are shifted by whole sites only
as far as needed to clear tap cells and hard blockages. They are placed FIRM,
so legalization moves the logic around them, and they keep their places in
the final layout (FIXED in the DEF). The cluster of grid point (c, r) holds a
clock gate when r x columns + c is a multiple of 6.

A grid point inside a hard blockage gets no cluster. In the tile this is the
point in the monitor keep-out, ``spare_c0_r11``. A cluster whose row would
overlap the clock band (y = 86.74 to 89.30 um) is left out as well, which
happens on neither level's grid. The placement stage prints each grid point
that it leaves out.

.. list-table:: Spare grids
   :header-rows: 1

   * - item
     - ``bce_tile``
     - ``bce_top``
   * - region (um)
     - x = 1.08 to 68.634, y = 1.08 to 174.96
     - x = 18.738 to 72.63, y = 1.08 to 174.96
   * - grid, columns x rows
     - 4 x 12
     - 3 x 12
   * - pitch
     - 16.889 x 14.490 um
     - 17.964 x 14.490 um
   * - clusters
     - 47
     - 36
   * - of them with a clock gate
     - 8
     - 6
   * - cells
     - 619
     - 474
   * - area at placement
     - 55.5 um2
     - 42.5 um2

.. figure:: images/bce_tile_spares.png
   :width: 40%

   The final tile of the release run of release 1.4 with its 47 spare clusters
   marked in red (``make spare-image``). The monitor keep-out is the block in
   the north-west corner, and the clock band crosses the middle.

Half the diagonal of a grid cell is 11.1 um in the tile and 11.5 um at the
top. A placed logic cell of the region must therefore lie within 12 um of
the centre of a cluster, so that a fix finds its spares within a short wire
of the logic that it changes.

Area
~~~~

The spares take 0.9% of the tile's final cell area (6,403.3 um2) and 1.0% of
the top's (4,166.4 um2) in the record runs of release 1.4. They are inserted
after the floorplan, and the outlines of release 1.4 were sized from builds
that hold them (section Sizes).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup and hold uncertainty
     - 27 ps and 8 ps
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAM macro
   * - utilization
     - tile 58%, top west region 52%, on the final layout (section
       Utilization)
   * - channels between tiles
     - 10 um at most
   * - SLVT cells
     - 25% of the cells at most, LVT otherwise
   * - hold cells
     - under 8% of the cell area
   * - spare cells
     - 0.9% of the tile's cell area, 1.0% of the top's logic (section
       Spare cells)
   * - cells
     - 26,000 a tile and 17,500 for the top's own logic
   * - throughput
     - one block every 32 cycles at ``TEXELS_PER_CYCLE`` = 2, 64 at 1

The cell figures are the planned sizes. Sign-off allows a synthesized
netlist of up to 1.5 times the locked cell count, which is twice the planned
size (78,000 cells for a tile), so that limit alone does not hold the plan.
The plan is held by the sizing rule, the floorplan and the die-area goal that
joins the limits at RTL freeze.

A hold cell is a cell that hold repair names ``hold<N>`` or any delay cell
(HB1xp67 to HB4xp67), counted once. In the tile, every delay cell under
another name is an input port buffer (``input<N>``, 680 in release 1.3's final
tile).
Placement buffers every input port with a BUFx2, and the hold repair of the
clock tree, routing and ECO stages resizes the buffers on the link inputs to
HB1xp67 or HB2xp67, because the -60 ps minimum input delay (section Tile
links) leaves those paths short of hold at FF and a resized buffer adds delay
without adding a cell.

Synthesis and repair may use the kit's xp logic gates (NAND, NOR, AOI, OAI,
XOR and XNOR of the smallest drives, and HAxp5) since release 1.4, which took
7.6% of the tile's cell area out. The delay cells are kept out of synthesis
and setup repair, because at SS they are slow buffers smaller than BUFx2, and
every stage frees them for its hold repair alone. The x1p gates, INVxp33 and
INVxp67 stay out, as do NAND2xp33, AOI21xp33, AOI22xp33, OAI21xp33 and
OAI22xp33, each of which has the area of its xp5 twin with less drive (runs
record Cell list trial).

Sizing parameter
----------------

``TEXELS_PER_CYCLE`` (2 or 1, in ``bce_pkg``) sets the width of each tile's
error path and the one-region search. It was chosen at 909 ps, the clock of
releases 1.0 to 1.4. It stays 2 unless trial synthesis shows that the tile
cannot meet a stated target at 2: timing at the clock period (909 ps at the
time), the clock insertion limit, or the cell limit. The failing figure is
then recorded with the choice. At 1 the block interval becomes 64 cycles, ``CAND_IN_CYCLE`` becomes
102 and the candidate limit 112, while the texel stream still carries two
texels a cycle.

.. list-table:: Trial synthesis of the tile
   :header-rows: 1

   * - setting
     - cells
     - area
     - slack estimate at 909 ps
   * - 2 texels a cycle
     - 37,250
     - 5,542.7 um2
     - 0 ps
   * - 1 texel a cycle
     - 29,520
     - 4,476.8 um2
     - 0 ps

At 2 the tile is 43% over the estimate of 26,000 cells, but it met the 909 ps
clock after placement (+60 ps), stays under the locked 52,000 cells with
39,738 cells after placement, and keeps its SLVT share at 11.5%. ``TEXELS_PER_CYCLE``
therefore stays 2. Clock insertion, which is measured only once the clock
trees are built, is met at 2 as well (section Clocking). The figures come from
the runs records Tile sizing trial and Tile floorplan and placement.

Scan
----

There are nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 on
``ring_clk``, so no chain mixes clocks. Each chain runs from its ``scan_in``
pin east through one eastbound segment in each tile, turns at the east end,
where the top joins tile 7's ``scan_east_out`` to its ``scan_west_in``,
returns west through one westbound segment in each tile and ends in a top
segment at its ``scan_out`` pin. Each scan output therefore leaves from a top
flop. No chain ends on the first flop of a synchronizer. Clock gates take
``scan_en`` on their test enable. ``scan_en`` passes each tile through one
buffer, from ``scan_en_in`` to ``scan_en_out``.

The ``func`` mode holds ``scan_en`` at 0. The ``shift`` mode times it: the
enable network, the one-buffer feedthrough through the eight tiles and the
clock gates' test enables. Its port budgets are 40% of the shift period, on
``scan_en`` at the top and on ``scan_en_in`` and ``scan_en_out`` in a tile.
The flow buffers the enable port and repairs hold in the ``shift`` mode in its
ECO stage as well as in ``func``, because the enable reaches the registers'
scan enables before the later branches of the tree have clocked them. Before
that repair the routed tile missed hold in ``shift`` by 19.07 ps, and the top
by 39.15 ps on its first routed build and by 53.39 ps on a later one. All met
hold after it (runs record Outlines sized from the final layout). An earlier
tile held ``scan_en_in`` at 1 in ``shift``, which left the feedthrough untimed
(runs record Tile shift mode: scan enable held or free).

The spare flip-flops (section Spare cells) are the one exception to full
scan, and the spare clock gates do not take ``scan_en``. Both are inserted
after the chains are stitched, and all their inputs are tied low. A register
that a metal-only fix builds from a spare flip-flop is therefore not scanned
either. The floorplan check exempts exactly the instances of the level's
spare list from its full-scan item and checks the spares instead: the number
of clusters and of each kind of cell, each cluster at its grid point, and no
spare in the keep-out, the clock band or a channel.

Verification
------------

The model (``model/bce_model.py``) is a bit-exact encoder with a BC6H decoder.
Its test (``model/test_model.py``) checks hand-worked values of each step,
checks that the decoder reproduces the palette values that the encoder scored
for every expected block, cross-checks the decoder against an independent BC6H
decoder, and shows that a block with one flipped bit is caught. The test cases
in ``tests/cases/`` hold 24 tiles under six configurations with the model's
expected blocks. ``tests/cases/steps`` adds eight signed tiles, one for each
search tile, whose winning endpoints quantize to negative codes with one bit
set in every endpoint and channel.

The testbench ``tb/bce_tb.sv`` drives ``bce_top`` and compares every block and
address with the model's. The tiles are tested where they stand. Its runs are
the sign-off command's bench check, built with Verilator, with ``clk`` at
833 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=workload``
     - sustained traffic in the default configuration, prints the measured
       block interval and ``TEXELS_PER_CYCLE``
   * - ``test=stalls``
     - random stalls on both ports, ``blk_ready`` low long enough to fill the
       output buffer, block addresses, and a second backlog after a full
       drain, with the pixel port open to tile n + 2 once tile n has left its
       input buffer
   * - ``test=configs``
     - configurations 1 to 5 loaded through the ring, read back through
       ``ring_sdo``
   * - ``test=update_traffic``
     - updates in mid-traffic with signed and unsigned tiles alternating, each
       block equal to the old or the new configuration's and the switch made
       once
   * - ``test=update_stalled``
     - two updates at the minimum spacing while ``blk_ready`` is low
   * - ``test=clk_reset``
     - ``rst_n`` alone at the minimum length in mid-traffic and across an
       update's return, a pixel in the first cycle after the reset
   * - ``test=ring_reset``
     - ``ring_rst_n`` alone at the minimum length at each offset of an
       update's round trip, a shift in the first ring cycle after it
   * - ``test=both_resets``
     - both resets, with ``rst_n`` released while ``ring_rst_n`` is still low,
       ``pix_ready`` held until the automatic update's flip
   * - ``test=random_start``
     - both resets released together from a random start state, then traffic
       and a read-back of the ring
   * - ``test=signed_steps``
     - the eight signed tiles of ``tests/cases/steps`` in the default
       configuration
   * - ``test=late_starts``
     - each tile's last pixel held so that its first block starts 0 to 7
       cycles late, with signed and unsigned tiles taking turns, which reaches
       the bounds pass's delayed launch

Every run checks ``ring_sdo`` in every ring cycle against the read-out
latency of the Interface, not only in the cycles that carry a shifted bit, and
allows the default bit early for that long after a ring reset. The eleven runs
take 9.3 s together in the top's bench check (runs record Mutant survivors,
which also gives the figures below). They cover 100% of lines and branches at
both levels (388 of 388 branches at the top, 158 of 158 in the tile). The
mutant check of the tile draws its mutants into all eight tiles and runs the
top's bench on them.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - all mutants
     - control mutants
   * - ``bce_top``
     - 29 of 30
     - 16 of 20
   * - ``bce_tile``
     - 28 of 30
     - 18 of 20

The nine survivors change their own level's outputs, but no sequence that the
Interface allows at the ports of ``bce_top`` shows them. Each is listed with
its reason in ``tb/surviving_mutants`` (runs record Mutant survivors).

The RTL holds assertions for the two latency limits, for each block's last
partition result ahead of its chain compare (``last_result_on_time``, section
Cycle budget), and for the tile outputs and epochs given in the Interface,
section Tile outputs outside their valid.
The sign-off command (``signoff run``) runs at each level, and its timing and
layout groups, including the static IR drop check, judge the layout. The
project's own scripts cover what it does not measure: the floorplan check with
the spare grid, flat timing across both levels, clock skew and insertion
across both levels, utilization on the final layouts, the slew at every
clock-tree pin, the sum of both levels' IR drops, the distance from every
logic cell to its nearest spare cluster, and the scan shift simulation
through all chains.

Three make targets run the testbench on the RTL outside the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - target
     - run
     - passes when
   * - ``make latency``
     - ``test=workload`` at 833 ps three times, with the RTL's block latency
       limit and then its candidate limit one cycle below the measured
       figures of section Cycle budget, and with both at those figures
     - each lowered limit fails and the last run passes, so the figures are
       the workload's largest latencies
   * - ``make late-result-bad``
     - ``test=late_starts`` at 833 ps on a copy of the error path whose
       results pass four more registers, one stage more than the tile's rule
       allows (written by ``scripts/late_result_copy.py``)
     - the run fails and ``last_result_on_time`` reports partition 3
   * - ``make bench-909``
     - ``test=workload`` at 909 ps, for parts that run at 1.1 GHz
     - the run passes

RTL freeze
----------

The RTL is frozen at commit 9457dce, the last change under ``rtl/``. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit message. At the freeze the sign-off command's design,
bench, coverage (100% of lines, 99.2% of branches at the top), mutant and
gate-level checks pass on both levels, and the whole sign-off run of
``bce_tile`` passes. The bench runs added since, with no change to the RTL,
cover lines and branches in full at both levels. Release 1.2 changed the RTL
at commit d0b07dc to clock-gate the tile's link and chain data registers
(section Clock gating), with the power breakdown of release 1.1 as its reason
(runs record Power recovery). Commit 83115d6 checks the new assertions only
once the compute reset is known low, for the four-state reset check, and
commit 014e00c drops the quantizer's late-tag load condition, which the
phase-7 gate already gives and which left a branch that no input reaches.
Release 1.5 changed the RTL at commit 619966a to register the return from
tile 0 in the packer, because the top's worst paths at 833 ps ran from
``u_tile_0/ret_out_*`` through the delta transform, and to add the assertion
``last_result_on_time`` for review row G1 (Featherback-BCE Design Review).

At the freeze the outline was 74.196 x 140.4 um for the tile and
715.392 x 140.4 um for the top. Both have since been sized again from the
final layout, and the die-area goals are the caps given in section Sizes.

Metal-only ECO flow
-------------------

A logic fix found after the base layers of a release are made is built on
the spares of its level, and changes metal and vias only. No tool derives
such a patch. The changed RTL is synthesized with the project's settings,
the fan-in cones of the changed registers are read from that netlist, and a
patch file maps them onto spares near the logic that they change.

A patch file holds, for each changed net, the pins that leave it and the spare
pins that join it. Text after ``#`` is a comment.

.. list-table:: Lines of a patch file
   :header-rows: 1
   :widths: 26 74

   * - line
     - meaning
   * - ``net NAME``
     - The net that the following lines edit. ``new`` after the name
       creates it. NAME may also be an existing cell's ``INST/PIN``, which
       stands for the net that pin is on in the released database, because
       register and port names survive a rebuild while the names of tree and
       repair nets do not.
   * - ``break INST/PIN``
     - The pin leaves the net.
   * - ``join INST/PIN``
     - The pin joins the net and leaves the net it was on.

The stage (``make metal-eco``, with ``LEVEL``, ``ECO_PATCH`` and
``ECO_NAME``) reads the released final database and refuses the whole patch,
with its reason, if it names a cell that is not on the level's spare list or
a pin that the cell's master does not have. The one exception is an input of
an existing cell, which may leave its net and join a net that a spare drives,
since that is how a fix is spliced into the logic. A spare input that the
patch does not name stays tied.

The stage makes the edits and routes the changed nets alone. A detailed
route in the patched design would also move neighbouring nets and clock
trunks, so the changed nets are routed in a scratch session started from the
patched DEF, in which all other nets are held as special wiring. They are
routed on M2 to M4, and their wiring is spliced into the patched design. The
stage writes a new final database, DEF, GDS and netlist under
``build/LEVEL/eco_NAME/``. Cells, fillers, decaps and taps stay where they
were, and none is added, removed or resized.

.. list-table:: What a metal-only fix may change
   :header-rows: 1
   :widths: 30 30 40

   * - part of the layout
     - in a fix
     - checked by
   * - base layers, pins, pin order, outline
     - unchanged
     - the sign-off command's ``frozen`` check against the released final
       database
   * - M5 and the layers above, with their vias
     - unchanged
     - the ``frozen`` check (M5 and M6 in the tile)
   * - M1 to M4 and the vias between them
     - the wiring of the changed nets
     - the sign-off command's routing and DRC checks
   * - supply rails on M1 and M2
     - unchanged
     - the sign-off command's ``grid`` and ``ir`` checks, and a comparison
       of the supply nets' shapes with the released DEF

M1 and M2 carry the cell pins and supply rails, and a changed net reaches its
pins through them, so the ``frozen`` check cannot hold these layers. The
supply comparison and the grid and IR checks hold the rails instead. The
function is judged by equivalence of the patched netlist with the
resynthesized changed RTL, and by the sign-off command's RTL check on the
changed RTL.

A fix keeps the project's form for an ECO. The released RTL and scripts stay
as they are, so that make rebuilds the released database. The RTL change and
any test change are patches in ``eco/`` that make applies to a copy. The fix
has a sign-off configuration of its own with the release's limits and a
``[frozen]`` table, and make targets of its own. A fix in the tile is timed
at the top flat across both levels with the patched tile, at SS and FF in
both modes.

Release 1.3 proves the flow by a rehearsal in the tile, a change chosen to
use the spare mix. It is a rehearsal of the flow and not part of the block's
function, and the hand-off views stay those of the release database. A
sign-off run of a top with the patched tile is not part of the release.

ECO rehearsal
-------------

Release 1.3 proves its metal-only ECO flow with a change that no release
carries. It is made on copies of the RTL and the model, and on the spare cells
of the final tile, and it is not part of the block's function.

A search tile whose partition 4k is disabled gives no candidate in an odd
block. Blocks are counted from the compute reset, from block 0. In an odd
block, when partition-enable bit 0 of the tile's segment is clear in the active
copy of the block's epoch, none of the tile's partitions gives a candidate, and
the tile passes the candidate from the west unchanged. In every other case the
tile works as released. No port, ring position or configuration field is
added, and no configuration of the test cases disables partition 4k, so only
the rehearsal's directed case reaches the change. The change, its directed
case and its sign-off are described in the ECO rehearsal notes.

The rehearsal was made on the final tile of the spare build (commit a29cc43).
Its sign-off run under its own configuration ended SIGNOFF PASS. The
``frozen`` check passed all 9 items, with no cell added, removed, resized or
moved and 16 nets rerouted. Timed flat across both levels with the patched
tile, the top met setup and hold at SS and FF in both modes, with setup
+32.7 ps at SS and hold +8.1 ps at FF in ``func``, as with the released tile
(runs record ECO rehearsal).
