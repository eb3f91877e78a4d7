ECO rehearsal
=============

The rehearsal proves the metal-only ECO flow on the search tile. It makes a small
functional change in the tile on the spare cells, in metal only, on the released final layout.
The change was chosen to use the spare cells' mix. It is not part of the block's function, and
no release carries it.

Change request
--------------

A search tile whose partition 4k is disabled gives no candidate in an odd block.

Blocks are counted from the compute reset, from block 0. In an odd block, when partition-enable
bit 0 of the tile's segment is clear in the active copy of the block's epoch, none of the tile's
partitions gives a candidate. The tile then passes the candidate from the west unchanged, as it
does when all of its partitions are disabled. In every other case the tile works as released.

The change adds no port, no ring position and no configuration field, and the ring, its
read-back and the timing of every port stay as they are. Every configuration of the locked test
cases, and the ring's default, enables partition 4k in every tile, so no locked run reaches the
case. A directed case reaches it through the ring port of ``bce_top``.

The block's parity is already in the tile. The block store's half alternates from the compute
reset, with block 0 in half 1, and the quantizer holds it as ``first_half``, so an odd block is
in half 0.

.. list-table:: Registers of the change, in ``bce_quantizer``
   :header-rows: 1
   :widths: 20 80

   * - register
     - next state
   * - ``skip`` (new)
     - partition-enable bit 0 clear in the active copy that ``first_epoch`` selects, and
       ``first_half`` low, loaded in every cycle
   * - ``valid``
     - ``valid_next`` and not ``skip`` in phase 6, held otherwise

``skip`` is read in phase 6 and loaded in phase 5 from the tags of the same partition, which
change only at the next partition's ``box_done``. The flip-flop keeps the decision off the mode
choice's path, and it needs no reset, since it is loaded in every cycle.

Spare mapping
-------------

The synthesized netlist of the changed RTL gives ``skip`` an OAI22, a NOR2 and two inverters, and
folds ``skip`` into the cone of ``valid``. The database keeps the old cone of ``valid``, so the
patch (``spares.patch``) takes its output, the net on the D pin of ``valid``, and drops it in
phase 6 while ``skip`` is set. Existing nets are named by a register's pin, so the patch applies
to any rebuild of the release with the same spare grid. Every register in the layout has only QN
and stores the RTL value, so each register's net carries the complement and the gates take
inverted inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - spare
     - cell
     - output
   * - ``spare_c0_r05_inv_1``
     - INVx2
     - ``first_epoch``
   * - ``spare_c0_r05_aoi22_1``
     - AOI22xp5
     - partition-enable bit 0 of the copy that ``first_epoch`` selects
   * - ``spare_c0_r05_inv_2``
     - INVx2
     - ``first_half``
   * - ``spare_c0_r05_nor2_1``
     - NOR2xp33
     - the next ``skip``
   * - ``spare_c0_r05_dffhqn_1``
     - DFFHQNx1
     - ``skip`` on QN, clocked from the leaf of ``active0[0]``
   * - ``spare_c1_r05_oai22_1``
     - OAI22xp5
     - not the next ``valid``, from ``phase[6]``, ``skip`` and the old next state
   * - ``spare_c1_r05_inv_1``
     - INVx2
     - the next ``valid``, into its D pin

Each cone sits in the cluster nearest the registers that it reads and writes. Cluster c0_r05 stands
within 5 um of ``first_half``, both active copies and the buffer of their clock leaf, and c1_r05
within 6 um of ``valid`` and ``phase[6]``. The connection from ``first_epoch``, 29 um below c0_r05
beside c0_r03, and the one from ``skip`` to c1_r05, 16 um east, are the long ones. The ECO stage
keeps every new wire on M2 to M4 whatever the distance, so the clusters need no trial routes.

Directed case
-------------

``generate.py`` runs the changed model on four tiles of the locked test cases, the two that the
change alters most under each of two ring configurations. The first configuration disables
partition 4k in tiles 0 to 3 and the second in tiles 4 to 7, with every other field at its
default, so both active copies carry the case. It writes the tiles' pixels and descriptors, both
ring vectors and the 64 expected blocks into ``case/``, in the formats of the locked test cases.
Blocks are numbered in the order in which they are sent after the compute reset.

.. list-table::
   :header-rows: 1

   * - configuration
     - tiles
     - blocks
     - blocks that differ from the released model
   * - partition 4k off in tiles 0 to 3
     - 9, 1
     - 32
     - 14
   * - partition 4k off in tiles 4 to 7
     - 0, 2
     - 32
     - 16

The bench ``rehearsal_tb.sv`` drives ``bce_top`` through its ports. It releases the ring reset,
then the compute reset, loads each configuration through the ring with the block port drained,
sends that configuration's tiles and compares every block and address with the expected ones.
It prints ``BENCH PASS`` as its last line only when all 64 blocks match.

Flow
----

``make rehearsal`` builds the rehearsal from the committed files, and each step has its own target.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - result
   * - ``rehearsal-sources``
     - ``build/rehearsal/rtl`` and ``build/rehearsal/model``, copies with ``rtl.patch`` and
       ``model.patch`` applied
   * - ``rehearsal-case``
     - the directed case written again from the changed model, which must equal ``case/``
   * - ``rehearsal-case-bad``
     - the same comparison with one expected block changed in a copy of ``case/``, which it must
       reject
   * - ``rehearsal-synth``
     - ``build/rehearsal/1_synth/bce_tile.v``, the changed RTL synthesized with the tile's settings
   * - ``rehearsal-directed``
     - the directed case on the simulator, which must fail on the released RTL and pass on the
       changed RTL
   * - ``rehearsal-bench``
     - the locked bench's runs on the changed RTL (``build/signoff-reh-bench``)
   * - ``rehearsal-eco``
     - the metal ECO with ``spares.patch`` on ``build/bce_tile/6_final``, into
       ``build/bce_tile/eco_rehearsal``
   * - ``rehearsal-gates``
     - the directed case on the tile's final netlists with the rest of the top as RTL, which must
       fail on the release's netlist and pass on the ECO's
   * - ``rehearsal-signoff``
     - the sign-off run of ``bce_tile.toml`` (``bce_tile-rehearsal``) into
       ``build/signoff/bce_tile-rehearsal``, with its log beside it

The sign-off configuration includes the tile's locked limits and keeps the tile's settings. Its
design lists the changed RTL copy, its synthesized netlist is the changed RTL's, the directed
bench runs beside the locked one, and its frozen table holds the cells, their places, the pins,
the outline, M5, M6 and the vias V4 to V6 to the release's final tile.
