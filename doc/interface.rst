Featherback-BCE Interface
=========================

Featherback-BCE encodes tiles of RGBA16F pixels into BC6H blocks. The macro
``bce_top`` receives pixels on a valid/ready port, encodes every 4x4 block of
each 16x16 tile and sends the blocks, with their memory addresses, out on a
second valid/ready port. Eight copies of the search tile ``bce_tile`` stand in
one row inside it. Partition enables, mode enables and channel weights are held
in a register ring with its own clock. This manual gives what is seen at the
ports of both levels and in the ring. The algorithm behind the block contents
is in the Featherback-BCE Specification, section Encoding algorithm.

Cycle numbers count ``clk`` cycles unless ``ring_clk`` cycles are named.
Half values are IEEE half precision.

Ports of bce_top
----------------

All ports are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 833 ps (909 ps in parts that run at 1.1 GHz)
   * - ``rst_n``
     - in
     - 1
     -
     - compute reset, asynchronous input, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, asynchronous input, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - a pixel is offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - the pixel is taken in this cycle, driven from a flop
   * - ``pix_data``
     - in
     - 64
     - ``clk``
     - one RGBA16F pixel
   * - ``pix_addr``
     - in
     - 40
     - ``clk``
     - tile surface address in bytes, sampled with pixel 0 of a tile
   * - ``pix_signed``
     - in
     - 1
     - ``clk``
     - 1 for the signed format, sampled with pixel 0 of a tile
   * - ``blk_valid``
     - out
     - 1
     - ``clk``
     - a block is offered, driven from a flop
   * - ``blk_ready``
     - in
     - 1
     - ``clk``
     - the block is taken in this cycle
   * - ``blk_data``
     - out
     - 128
     - ``clk``
     - one BC6H block, driven from flops
   * - ``blk_addr``
     - out
     - 40
     - ``clk``
     - byte address of the block, driven from flops
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - serial data into ring position 0
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the ring by one position
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - one-cycle pulse that makes the shifted contents the configuration
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - bit shifted out of ring position 223, driven from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable for all chains and clock gates
   * - ``scan_in``
     - in
     - 9
     - by chain
     - chain inputs, bit i for chain i
   * - ``scan_out``
     - out
     - 9
     - by chain
     - chain outputs, driven 0 in RTL and connected when the chains are stitched

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``. In the
``shift`` mode both clocks run at 10 ns.

Port timing
~~~~~~~~~~~

The budgets below are taken against the mean clock arrival at the port
registers. Minimum input and output delays are 0. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, max
     - output delay, max
   * - ``pix_*``
     - ``func``
     - 364 ps
     - 364 ps
   * - ``blk_*``
     - ``func``
     - 455 ps
     - 455 ps
   * - ``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_sdo``
     - ``func``
     - 2.25 ns
     - 2.25 ns
   * - ``scan_*``
     - ``func`` and ``shift``
     - 40% of the period
     - 40% of the period
   * - all others
     - ``shift``
     - 40% of the period
     - 40% of the period

``rst_n`` and ``ring_rst_n`` are asynchronous inputs and have no budget.

Pixel port
----------

A pixel is transferred at a rising edge of ``clk`` at which ``pix_valid`` and
``pix_ready`` are both high. At most one pixel is taken a cycle.

Pixel order
~~~~~~~~~~~

Pixels arrive tile by tile, 256 pixels a tile. Pixel n of a tile (n = 0 to 255)
lies at row n / 16 and column n mod 16, so each row is sent from left to right
and the rows from top to bottom. The count of transferred pixels starts at 0
when the compute reset ends, and each transfer at which the count is a
multiple of 256 is pixel 0 of a new tile. Pixels of a tile that was cut short by
a compute reset are lost, and the first pixel after the reset starts a new
tile.

.. list-table:: Fields of ``pix_data``
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - R, half
   * - [31:16]
     - G, half
   * - [47:32]
     - B, half
   * - [63:48]
     - A, ignored

Tile descriptor
~~~~~~~~~~~~~~~

``pix_addr`` and ``pix_signed`` are sampled only on the transfer of pixel 0 of
each tile and are ignored on the other 255 transfers. They hold for all blocks
of that tile. ``pix_signed`` selects the signed BC6H format (1) or the unsigned
one (0).

Flow control
~~~~~~~~~~~~

``pix_ready`` is low only in these cases:

- while the compute reset is asserted, and after it until the two-flop
  synchronizer, the hold register and the ``pix_ready`` flop have seen its
  release: the first pixel can be transferred at the fifth ``clk`` edge at
  which ``rst_n`` is sampled high;
- after a compute reset that ends while the ring reset is asserted, or after
  it and before ring cycle p + 21 ends, where p is the ring cycle in which
  ``ring_rst_n`` is first sampled high: until the fifth ``clk`` edge after
  ring cycle p + 21 ends, one ring cycle after the automatic update's return
  (see Resets);
- after a compute reset that ends before ring cycle c + 23 ends, where c is the
  ring cycle in which the port sampled a ring update: until the fifth ``clk``
  edge after ring cycle c + 23 ends, one ring cycle after the update's return,
  or, if a ring reset cancels that return, as in the case above (see Resets);
- from pixel 2 of a tile (pixels 0 and 1 wait in the skid buffer), while the
  input buffer that the tile goes to (by the parity of its tile count) still
  holds a tile that is not fully read;
- from pixel 2 of a tile, while the address FIFO holds 10 tiles.

A wait that ends at a ring cycle can end one ``clk`` edge later when a
synchronizer takes an extra cycle.

The encoder takes one block every 32 cycles at ``TEXELS_PER_CYCLE`` = 2 (64 at
1). With ``pix_valid`` always high the port therefore settles at 16 pixels a
block interval, and ``pix_ready`` is low for the rest.

Block port
----------

A block is transferred at a rising edge of ``clk`` at which ``blk_valid`` and
``blk_ready`` are both high. ``blk_valid`` stays high until the block is
taken. While ``blk_valid`` is high and ``blk_ready`` is low, ``blk_data`` and
``blk_addr`` hold their values. ``blk_ready`` may stay low for any time. The
output buffer then fills (128 blocks), the feeder stops issuing blocks, the
input buffers fill and the pixel port stops. No block or pixel is lost.

With the encoder idle and ``blk_ready`` high, block 0 of a tile is offered at
most 113 cycles after the tile's last pixel is taken (145 at
``TEXELS_PER_CYCLE`` = 1), and each later block one block interval after the
one before.

Blocks leave in tile order, 16 a tile, and within a tile in raster order of
the 4x4 blocks: block b lies at bx = b mod 4, by = b / 4.

Block address
~~~~~~~~~~~~~

``blk_addr`` = A + 16 * (4 * by + bx), taken modulo 2^40, where A is the tile's
``pix_addr``.

Block format
~~~~~~~~~~~~

``blk_data`` holds one BC6H block as the Direct3D 11 functional specification
defines it in its BC6H format section. ``blk_data[0]`` is bit 0 of byte 0, the
first bit of the block. Each field is stored least significant bit first
unless its bits are listed one by one below.

Endpoint E0 and E1 are the first and second endpoints of region 0, E2 and E3
those of region 1. In the layouts, r0 is the R channel of E0, g1 the G channel
of E1 and so on. E0 is stored as its quantized value in p bits (the low p bits
of the two's complement value in the signed format). For the transformed modes
E1 to E3 are stored as deltas from E0 in the delta width of their channel. For
modes 10 and 11 they are stored as quantized values in p bits.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - mode bits (width, value)
     - regions
     - precision p
     - delta bits R, G, B
     - transformed
   * - 1
     - 2, 0x0
     - 2
     - 10
     - 5, 5, 5
     - yes
   * - 2
     - 2, 0x1
     - 2
     - 7
     - 6, 6, 6
     - yes
   * - 3
     - 5, 0x02
     - 2
     - 11
     - 5, 4, 4
     - yes
   * - 4
     - 5, 0x06
     - 2
     - 11
     - 4, 5, 4
     - yes
   * - 5
     - 5, 0x0A
     - 2
     - 11
     - 4, 4, 5
     - yes
   * - 6
     - 5, 0x0E
     - 2
     - 9
     - 5, 5, 5
     - yes
   * - 7
     - 5, 0x12
     - 2
     - 8
     - 6, 5, 5
     - yes
   * - 8
     - 5, 0x16
     - 2
     - 8
     - 5, 6, 5
     - yes
   * - 9
     - 5, 0x1A
     - 2
     - 8
     - 5, 5, 6
     - yes
   * - 10
     - 5, 0x1E
     - 2
     - 6
     - 6, 6, 6 (values)
     - no
   * - 11
     - 5, 0x03
     - 1
     - 10
     - 10, 10, 10 (values)
     - no
   * - 12
     - 5, 0x07
     - 1
     - 11
     - 9, 9, 9
     - yes
   * - 13
     - 5, 0x0B
     - 1
     - 12
     - 8, 8, 8
     - yes
   * - 14
     - 5, 0x0F
     - 1
     - 16
     - 4, 4, 4
     - yes

The endpoint fields follow the mode bits in the order below. A two-region
header ends at bit 76 and a one-region header at bit 64.

.. list-table:: Endpoint fields after the mode bits
   :header-rows: 1
   :widths: 8 92

   * - mode
     - fields, in order
   * - 1
     - g2[4] b2[4] b3[4] r0[9:0] g0[9:0] b0[9:0] r1[4:0] g3[4] g2[3:0]
       g1[4:0] b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0]
       b3[3]
   * - 2
     - g2[5] g3[4] g3[5] r0[6:0] b3[0] b3[1] b2[4] g0[6:0] b2[5] b3[2]
       g2[4] b0[6:0] b3[3] b3[5] b3[4] r1[5:0] g2[3:0] g1[5:0] g3[3:0]
       b1[5:0] b2[3:0] r2[5:0] r3[5:0]
   * - 3
     - r0[9:0] g0[9:0] b0[9:0] r1[4:0] r0[10] g2[3:0] g1[3:0] g0[10] b3[0]
       g3[3:0] b1[3:0] b0[10] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3]
   * - 4
     - r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10] g3[4] g2[3:0] g1[4:0] g0[10]
       g3[3:0] b1[3:0] b0[10] b3[1] b2[3:0] r2[3:0] b3[0] b3[2] r3[3:0]
       g2[4] b3[3]
   * - 5
     - r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10] b2[4] g2[3:0] g1[3:0] g0[10]
       b3[0] g3[3:0] b1[4:0] b0[10] b2[3:0] r2[3:0] b3[1] b3[2] r3[3:0]
       b3[4] b3[3]
   * - 6
     - r0[8:0] b2[4] g0[8:0] g2[4] b0[8:0] b3[4] r1[4:0] g3[4] g2[3:0]
       g1[4:0] b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0]
       b3[3]
   * - 7
     - r0[7:0] g3[4] b2[4] g0[7:0] b3[2] g2[4] b0[7:0] b3[3] b3[4] r1[5:0]
       g2[3:0] g1[4:0] b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[5:0] r3[5:0]
   * - 8
     - r0[7:0] b3[0] b2[4] g0[7:0] g2[5] g2[4] b0[7:0] g3[5] b3[4] r1[4:0]
       g3[4] g2[3:0] g1[5:0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2]
       r3[4:0] b3[3]
   * - 9
     - r0[7:0] b3[1] b2[4] g0[7:0] b2[5] g2[4] b0[7:0] b3[5] b3[4] r1[4:0]
       g3[4] g2[3:0] g1[4:0] b3[0] g3[3:0] b1[5:0] b2[3:0] r2[4:0] b3[2]
       r3[4:0] b3[3]
   * - 10
     - r0[5:0] g3[4] b3[0] b3[1] b2[4] g0[5:0] g2[5] b2[5] b3[2] g2[4]
       b0[5:0] g3[5] b3[3] b3[5] b3[4] r1[5:0] g2[3:0] g1[5:0] g3[3:0]
       b1[5:0] b2[3:0] r2[5:0] r3[5:0]
   * - 11
     - r0[9:0] g0[9:0] b0[9:0] r1[9:0] g1[9:0] b1[9:0]
   * - 12
     - r0[9:0] g0[9:0] b0[9:0] r1[8:0] r0[10] g1[8:0] g0[10] b1[8:0] b0[10]
   * - 13
     - r0[9:0] g0[9:0] b0[9:0] r1[7:0] r0[11] r0[10] g1[7:0] g0[11] g0[10]
       b1[7:0] b0[11] b0[10]
   * - 14
     - r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[15] r0[14] r0[13] r0[12] r0[11]
       r0[10] g1[3:0] g0[15] g0[14] g0[13] g0[12] g0[11] g0[10] b1[3:0]
       b0[15] b0[14] b0[13] b0[12] b0[11] b0[10]

In the two-region modes the partition number takes bits 77 to 81 and the
indices start at bit 82. Each texel has a 3-bit index, except texel 0 and the
anchor texel of region 1, which store 2 bits because their most significant
bit is always 0. In the one-region modes the indices start at bit 65, with 4
bits a texel and 3 bits for texel 0. Indices are stored for texels 0 to 15 in
order, each least significant bit first. Texel i of a block is at row i / 4 and
column i mod 4.

Configuration ring
------------------

The ring is one shift register of 224 positions. Positions 0 to 15 are the
top segment, and positions 16 + 26k to 41 + 26k are the segment of tile k.
Each segment also holds a shadow register, and only the shadow registers set
the configuration that the encoder uses.

Ring registers
~~~~~~~~~~~~~~

.. list-table:: Top segment
   :header-rows: 1

   * - positions
     - bits
     - field
     - default
   * - 0 to 3
     - [3:0]
     - one-region mode enables, bit m - 11 for mode m; bit 0 (mode 11) is ignored
     - 0xF
   * - 4 to 7
     - [7:4]
     - weight R of the one-region search
     - 1
   * - 8 to 11
     - [11:8]
     - weight G of the one-region search
     - 1
   * - 12 to 15
     - [15:12]
     - weight B of the one-region search
     - 1

.. list-table:: Segment of tile k (k = 0 to 7)
   :header-rows: 1

   * - positions
     - bits
     - field
     - default
   * - 16 + 26k to 19 + 26k
     - [3:0]
     - partition enables, bit j for partition 4k + j
     - 0xF
   * - 20 + 26k to 29 + 26k
     - [13:4]
     - two-region mode enables, bit m + 3 for mode m (m = 1 to 10)
     - 0x3FF
   * - 30 + 26k to 33 + 26k
     - [17:14]
     - weight R of tile k
     - 1
   * - 34 + 26k to 37 + 26k
     - [21:18]
     - weight G of tile k
     - 1
   * - 38 + 26k to 41 + 26k
     - [25:22]
     - weight B of tile k
     - 1

Weights are unsigned, 0 to 15. A ring reset loads the defaults, which are
16'b0001_0001_0001_1111 for the top segment and
26'b0001_0001_0001_1111111111_1111 for each tile. Mode 11 is always enabled, so
every block has a candidate.

Shifting
~~~~~~~~

``ring_sdi``, ``ring_shift`` and ``ring_update`` are sampled at each rising
edge of ``ring_clk``. On a shift, position 0 takes ``ring_sdi`` and each
position g takes position g - 1. To load a vector V[223:0], V[223] is sent
first and V[0] last, in 224 shifts, and ``ring_update`` is then pulsed. The
shifts may be on consecutive cycles or spread out.

The ring is pipelined, and a shift takes effect along it at fixed latencies.

.. list-table:: Ring latencies, for a shift or update sampled in ring cycle c
   :header-rows: 1

   * - event
     - ring cycle
   * - top segment shifts, or sees the update
     - end of c + 5
   * - tile k segment shifts, or sees the update
     - end of c + 6 + k
   * - bit shifted out of position 223 appears on ``ring_sdo``
     - c + 22

Ring cycle c ends at the ``ring_clk`` edge that samples the port. The bit
pushed out of position 223 is on ``ring_sdo`` during ring cycle c + 22, so a
flop outside takes it at the edge that ends that cycle.

In every ring cycle n, ``ring_sdo`` shows the bit that position 223 held in
ring cycle n - 22, whether or not a shift took place. ``ring_sdo`` is undefined
from the first cycle of a ring reset until 22 ring cycles after the reset ends.
Loading a vector pushes the previous contents out through ``ring_sdo``, so the
ring is read back by shifting it a second time. The read-back shows the shift
registers, not the shadow registers.

Updates
~~~~~~~

``ring_update`` is a one-cycle pulse. ``ring_shift`` must be low in the cycle
of ``ring_update`` and in the two cycles after it. One ring cycle after the
update reaches a segment, the segment's shadow register loads from its shift
register. The update then returns west to the top, which flips the
configuration epoch. For an update sampled in ring cycle c, the return toggles
at the ``ring_clk`` edge that ends ring cycle c + 22. The top flips the epoch at
the fourth ``clk`` edge after that edge (the fifth if the synchronizer takes an
extra cycle). While a block is being read from an input buffer, the flip waits
for the first ``clk`` edge after the block's last beat. Blocks that the feeder
issues from the flip's edge on use the update.

Each block is encoded with a single configuration in all levels. A block
uses the configuration that was in force when its first beat left the feeder.
Blocks leave in order, so an update appears in the block stream as one switch:
blocks before it use the previous configuration and blocks after it the new
one. Shifting alone never changes the configuration in use.

Two ``ring_update`` pulses must be at least 64 ring cycles apart. The automatic
update of a ring reset counts as an update in the ring cycle in which
``ring_rst_n`` rises, so the first ``ring_update`` after a ring reset must come
at least 64 ring cycles after it. A ``ring_update`` that comes sooner is still
taken by the port, but blocks in flight at that time can then be encoded with
two configurations.

Resets
------

Both reset inputs may change at any time. Each passes a two-flop synchronizer
of its own clock, with no reset of its own, for assertion and release alike,
so a reset acts two edges of its clock after the input falls: ``pix_ready``
and ``blk_valid`` are low from the third ``clk`` edge of a compute reset on,
and the ring port ignores ``ring_shift`` and ``ring_update`` from the same
point of a ring reset. A transfer can still take place at each of the first
three ``clk`` edges at which ``rst_n`` is sampled low. A block taken there is
whole. A pixel taken there is lost with its tile. Each reset then travels east
through the tiles with the signals that it guards.

The clocks must run as follows:

- Both clocks must run during each reset.
- ``ring_clk`` must run from each ``ring_shift`` or ``ring_update``, and from
  the end of each ring reset, until 24 ``ring_clk`` cycles later.
- ``clk`` must run from each ``ring_update``, and from the end of each ring
  reset, until 64 ``ring_clk`` cycles later.
- Either clock may stop at any other time, with pixels and blocks in flight.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles

A compute reset alone empties the pixel port, both input buffers, the
texel stream and the tile pipelines, the candidate chain and return path, the
packer, the output buffer, the address FIFO and the block port. Blocks in
flight and the pixels of a partly received tile are lost. ``pix_ready`` and
``blk_valid`` are low during the reset. The configuration is kept, because
each level loads both of its active copies from its staged copy while it is in
reset. A ring update that returns during the reset is therefore not lost.

A ring update reaches the levels' staged copies one level at a time. If the
compute reset ends while a ring update that the port has sampled has not yet
returned to the top, the levels can have loaded different configurations, so
``pix_ready`` stays low until one ring cycle after that update's return, and,
if a ring reset cancels the update's return, until one ring cycle after the
automatic update's return (see Flow control). The first blocks are then
encoded with one configuration in all levels: the update's, or the defaults
after a ring reset. This holds when ``ring_update`` was sampled at least two
``ring_clk`` cycles before ``rst_n`` is first sampled high. When the two are
closer, ``pix_ready`` may open at once, and every level has then loaded the
configuration from before the update, which the first blocks use until the
update's flip.

A ring reset alone returns the configuration to the defaults through an
automatic update, which the top sends when the reset ends. Blocks whose first
beat left before that update's flip keep the previous configuration. Pixel
and block traffic continue through the reset. ``ring_shift`` and
``ring_update`` are ignored while ``ring_rst_n`` is low, and both are taken
again from the first ring cycle after it rises. A shift in that first cycle
reaches the ring behind the automatic update, so it is never lost.

When both resets are asserted, each domain behaves as above. If the compute
reset ends while the ring reset is still asserted, or before the automatic
update has returned, ``pix_ready`` stays low until one ring cycle after that
update's return (see Flow control). The first blocks are then encoded with
the default configuration. ``pix_ready`` waits for the automatic update's flip
when ``ring_rst_n`` was first sampled low at least three ``ring_clk`` cycles
before ``rst_n`` is first sampled high. When the two are closer, ``pix_ready``
may open at once, and the first blocks then use the configuration from before
the ring reset until that flip.
At power-up both resets must be asserted, because the staged copies have no
reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource and requests
     - outcome
   * - output buffer SRAM, packer write and read for the block port in one
       cycle
     - The write is done and the read waits for the next free cycle. No block
       is lost or reordered.
   * - output buffer entry, read of a block in the cycle in which it is written
     - Not possible. The block can be read from the next cycle.
   * - output buffer full
     - An entry is reserved when its block is issued, so the packer always
       finds room. The feeder issues no block without a free entry.
   * - input buffer, pixel write and block read
     - They never meet on one SRAM. The tile being written and the tile being
       read are in different buffers, a tile is read only after all 256 of its
       pixels are written, and a buffer takes its next tile only after all 16
       of its blocks have been read. Pixels 0 and 1 of the next tile wait in
       the pixel port's skid buffer, and ``pix_ready`` is low from pixel 2
       meanwhile.
   * - address FIFO full (10 tiles)
     - Pixels 0 and 1 of the next tile wait in the skid buffer, with
       ``pix_ready`` low from pixel 2, until an entry is freed. Pixels 1 to
       255 of a tile already started are not held by it.
   * - ``ring_update`` and ``ring_shift`` within three cycles
     - Not allowed (see Updates).
   * - ``ring_update`` and ring reset
     - The reset wins at each segment. The update takes effect in all
       levels or in none, and after the reset the defaults are in force
       everywhere.
   * - ring update and compute reset
     - The update is kept. A compute reset that ends before the update has
       returned keeps ``pix_ready`` low until every level holds one
       configuration (see Resets).
   * - configuration flip and block beats
     - The epoch changes only on a block's first beat or in a cycle without a
       beat, so all beats of a block carry one epoch.
   * - ``pix_valid`` or ``blk_ready`` during the compute reset
     - Ignored. No transfer takes place.
   * - ``ring_shift`` or ``ring_update`` during the ring reset
     - Ignored.

Ports of bce_tile
-----------------

The tile's link pins face its neighbours. West-edge pins are at the same
heights as the matching east-edge pins, so each link is a straight wire across
the channel, and each link is flop to flop in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - west
     - clocks
   * - ``tile_id``
     - in
     - 3
     - west
     - tile number k, tied off by the top
   * - ``rst_in``, ``rst_out``
     - in, out
     - 1
     - west, east
     - compute reset, active high, synchronous, already synchronized
   * - ``ring_rst_in``, ``ring_rst_out``
     - in, out
     - 1
     - west, east
     - ring reset, active high, synchronous to ``ring_clk``
   * - ``tex_in_valid``, ``tex_in_first``, ``tex_in_epoch``,
       ``tex_in_signed``
     - in
     - 1
     - west
     - texel stream control
   * - ``tex_in_data``
     - in
     - 96
     - west
     - two texels a beat
   * - ``tex_out_*``
     - out
     - as in
     - east
     - texel stream to the east neighbour
   * - ``cand_in_valid``
     - in
     - 1
     - west
     - candidate chain from the west
   * - ``cand_in_err``
     - in
     - 42
     - west
     - weighted error, unsigned
   * - ``cand_in_mode``
     - in
     - 4
     - west
     - mode, 1 to 14
   * - ``cand_in_part``
     - in
     - 5
     - west
     - partition, 0 for a one-region candidate
   * - ``cand_in_endpt``
     - in
     - 192
     - west
     - quantized endpoints
   * - ``cand_in_index``
     - in
     - 64
     - west
     - texel indices
   * - ``cand_out_*``
     - out
     - as in
     - east
     - candidate chain to the east
   * - ``ret_in_valid``, ``ret_in_mode``, ``ret_in_part``,
       ``ret_in_endpt``, ``ret_in_index``
     - in
     - as cand
     - east
     - winner returning west
   * - ``ret_out_*``
     - out
     - as in
     - west
     - winner to the west neighbour
   * - ``ring_in_sdi``, ``ring_in_shift``, ``ring_in_update``
     - in
     - 1
     - west
     - ring forward
   * - ``ring_out_sdi``, ``ring_out_shift``, ``ring_out_update``
     - out
     - 1
     - east
     - ring forward
   * - ``ring_ret_in_sdi``, ``ring_ret_in_update``
     - in
     - 1
     - east
     - ring return
   * - ``ring_ret_out_sdi``, ``ring_ret_out_update``
     - out
     - 1
     - west
     - ring return
   * - ``scan_en_in``, ``scan_en_out``
     - in, out
     - 1
     - west, east
     - scan enable, passed through one buffer
   * - ``scan_east_in``, ``scan_west_out``
     - in, out
     - 9
     - west
     - eastbound and westbound chain segments, outputs driven 0 in RTL
   * - ``scan_east_out``, ``scan_west_in``
     - out, in
     - 9
     - east
     - eastbound and westbound chain segments, outputs driven 0 in RTL

Texel stream
~~~~~~~~~~~~

A block is sent in eight beats j = 0 to 7 on consecutive cycles. Beat j
carries texels 2j and 2j + 1.

.. list-table:: Fields of ``tex_in_data``
   :header-rows: 1

   * - bits
     - field
   * - [15:0], [31:16], [47:32]
     - R, G, B of texel 2j, halves
   * - [63:48], [79:64], [95:80]
     - R, G, B of texel 2j + 1, halves

``tex_in_first`` is high on beat 0. ``tex_in_signed`` and ``tex_in_epoch``
carry the block's format and epoch on each of its beats. In a cycle without a beat
(``tex_in_valid`` low) ``tex_in_epoch`` carries the current epoch, so an
epoch flip can travel without a block. Blocks start at least 32 cycles apart
(64 at ``TEXELS_PER_CYCLE`` = 1). The stream carries two texels a cycle at
either setting.

Candidate chain and return path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cand_in_endpt[(3e + c) * 16 +: 16]`` holds channel c (0 = R, 1 = G, 2 = B)
of endpoint Ee (e = 0 to 3) as the quantized value, two's complement, sign
extended to 16 bits. A one-region candidate has E2 = E3 = 0.
``cand_in_index[4i +: 4]`` holds the index of texel i after the anchor fix. The
return path carries the same fields without the error.

A tile compares the candidate from the west with its own best and sends the
better one east. The lower error wins, then the lower mode, then the lower
partition. At the east end the top joins tile 7's ``cand_out_*`` to tile 7's
``ret_in_*``, dropping the error, and the winner returns west to the packer.

Tile timing
~~~~~~~~~~~

Cycle 0 is the cycle in which a block's beat 0 is on the tile's ``tex_in``
pins.

.. list-table::
   :header-rows: 1

   * - event
     - TEXELS_PER_CYCLE = 2
     - TEXELS_PER_CYCLE = 1
   * - beat 0 on ``tex_out``
     - 2
     - 2
   * - candidate on ``cand_in`` (``CAND_IN_CYCLE``)
     - 70
     - 102
   * - better candidate on ``cand_out``
     - 72
     - 104
   * - latest cycle for the candidate to leave (assertion)
     - 80
     - 112

The tile's own best is ready before ``CAND_IN_CYCLE``. The top presents the
one-region seed on tile 0's ``cand_in`` in tile 0's ``CAND_IN_CYCLE``.
``ret_in`` reaches ``ret_out`` through two flops. ``rst_out`` is ``rst_in``
through the same two flops as the texel stream. ``ring_in_*`` enter through
one flop, ``ring_out_shift``, ``ring_out_update`` and ``ring_rst_out`` come
from that flop, and ``ring_out_sdi`` is the segment's last shift-register bit.
The ring return passes through one flop a tile. ``scan_en_out`` is
``scan_en_in`` through one buffer and is timed only in the ``shift`` mode.

Tile outputs outside their valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data registers behind the texel, chain and return outputs are clock-gated
on their valid (Specification, section Clock gating). Outside its valid an
output therefore keeps the value that it last sent, except the epoch, which is
passed on in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outputs
     - value while their valid is low
   * - ``tex_out_first``, ``tex_out_signed``, ``tex_out_data``
     - the last beat sent, that of the last cycle with ``tex_out_valid`` high
   * - ``tex_out_epoch``
     - the current epoch, ``tex_in_epoch`` two cycles earlier
   * - ``cand_out_err``, ``cand_out_mode``, ``cand_out_part``,
       ``cand_out_endpt``, ``cand_out_index``
     - the last candidate sent
   * - ``ret_out_mode``, ``ret_out_part``, ``ret_out_endpt``,
       ``ret_out_index``
     - the last winner returned

These registers have no reset, so before the first valid after power-up the
outputs are undefined. In release 1.1 they loaded in every cycle and carried
whatever reached their stage. The top reads a tile output only with its valid,
so none of these values reaches the ports of ``bce_top``.

The RTL checks these rules with the assertions below. The hold assertions
compare each output with its value of the cycle before while its valid is
low. None of the four is checked while the compute reset of its level is
high. Each is seen to fail on a fault that the sign-off command's bench check
plants in a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 20

   * - assertion
     - module
     - rule
     - fault
   * - ``tex_out_hold``
     - ``bce_tile_links``
     - ``tex_out_first``, ``tex_out_signed`` and ``tex_out_data`` hold while
       ``tex_out_valid`` is low
     - texel_output_idle_toggle
   * - ``ret_out_hold``
     - ``bce_tile_links``
     - ``ret_out_*`` hold while ``ret_out_valid`` is low
     - return_output_idle_toggle
   * - ``cand_out_hold``
     - ``bce_tile_best``
     - ``cand_out_*`` hold while ``cand_out_valid`` is low
     - chain_output_ungated
   * - ``tile_epoch``
     - ``bce_top`` (``g_epoch_check``)
     - the epoch entering tile k equals the epoch entering tile 0 2k cycles
       earlier (two register stages a tile), for k = 1 to 8, where 8 stands
       for tile 7's ``tex_out_epoch``
     - epoch_gated
