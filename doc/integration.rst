Featherback-BCE Integration
===========================

``bce_top`` is a hard macro on ASAP7, a rectangle 714.96 um long and 140.4 um
high with all of its ports on the west edge. It contains eight instances of
the hardened tile ``bce_tile`` and six ``fakeram7_128x64`` SRAMs. The chip places one macro for
each ROP partition. The macro's behaviour at its ports is given in the
Featherback-BCE Interface, and its floorplan and budgets in the
Featherback-BCE Specification.

Views
-----

Both levels are handed over. The Makefile builds the views from a clean
checkout under ``build/LEVEL/``, where LEVEL is ``bce_top`` or ``bce_tile``.

.. list-table::
   :header-rows: 1

   * - view
     - directory
   * - GDS
     - ``6_final/``
   * - routed database and DEF
     - ``6_final/``
   * - LEF abstract
     - ``views/``
   * - Liberty model of each corner (SS, TT, FF)
     - ``views/``
   * - netlist
     - ``views/``
   * - SPEF
     - ``views/``
   * - SDC of each mode (``func``, ``shift``)
     - ``views/``
   * - pin order
     - ``views/``

The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and
0 C, and the typical corner TT at 0.7 V and 25 C. The SRAM macro has a
typical Liberty view only, so every figure that rests on it is an estimate.
The timing models are written without a driving cell on the clock ports, so
the chip's own clock driver must be timed in its own netlist.

Hand-off folder
---------------

``make handoff`` builds both levels through their final stage, views and GDS,
the tile first, and collects the views of each level into
``build/handoff/LEVEL/`` under fixed names (``HANDOFF_OUT`` moves the folder).
It fails when a view is missing or empty, or when the views or the GDS were not
written from the database that is handed over. ``LEVEL.sha256`` holds the
checksum of every file.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File
     - Corner or mode
   * - both
     - routed database
     - ``LEVEL.odb``
     -
   * - both
     - DEF
     - ``LEVEL.def``
     -
   * - both
     - GDS
     - ``LEVEL.gds``
     -
   * - both
     - LEF abstract
     - ``LEVEL.lef``
     -
   * - both
     - Liberty model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS, TT, FF
   * - both
     - mean clock arrival at the registers (ps)
     - ``LEVEL_ss.latency``, ``LEVEL_tt.latency``, ``LEVEL_ff.latency``
     - SS, TT, FF
   * - both
     - netlist without physical cells
     - ``LEVEL.v``
     -
   * - both
     - netlist with fill, decap and tap cells and supply connections
     - ``LEVEL_physical.v``
     -
   * - both
     - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - SS, TT, FF
   * - both
     - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
   * - both
     - pin order
     - ``LEVEL.pins``
     -

Each Liberty model is written in a session that loads only its own corner, so
each carries that corner's clock insertion. The kit has one set of extraction
rules, so the three SPEF files hold the same extraction under each corner's
name. The SDC files are the mode constraints with the port budgets resolved
against the built clock tree. The pin order file has one line for each signal
pin: name, direction, side, layer, order along the side (from the south on the
west and east sides, from the west on the north and south sides) and the
centre of the pin shape in um from the south-west corner.

``make handoff-check`` reads every view back once in a fresh session. The
netlist, SDC, SPEF and Liberty models go into the timer, with the tile's
models at the top, the LEF with the DEF and the physical netlist into the
layout tool, and the GDS into KLayout. It fails on any error, on any warning
that ``scripts/handoff/messages.txt`` does not explain, and wherever two views
disagree (pins, outline, instances, cells).

Pins and placement
------------------

All pins are on the west edge, on M6. The clocks, resets, ring and scan pins
lie around the middle of the edge (y = 66.2 to 74.5 um), the pixel port to the
north of them, beside the input SRAMs, and the block port to the south, beside
the output SRAMs. The pin order file gives each pin's layer and position.

Monitor keep-out
~~~~~~~~~~~~~~~~

The chip's thermal and process monitor has a 20 x 20 um keep-out on the
macro's north edge. The macro has no cells, wires or power in it on any
layer from M1 to M9, so the monitor's sense wiring can land there. It lies at
x = 478.494 to 498.494 um and y = 120.4 to 140.4 um from the macro's
south-west corner, with its centre at 68.3% of the macro's length. These are
the coordinates of the placed floorplan, and the abstract of the final layout
is binding.

Power
-----

The macro has one supply, VDD, and one ground, VSS. It is fed through its M9
straps from bumps at a 50 um pitch on each rail, and each bump is expected
over an M9 strap of its rail. The static drop inside the macro is at most 3%
of the supply (18.9 mV at 0.63 V), from the bumps to any cell. The chip's
grid must hold the supply at the bumps. At the plan's estimate of 1.2 to 1.6
W/mm2 the macro's 0.100 mm2 draw about 120 to 160 mW, which is an estimate
until the power of the routed design is measured. Each SRAM is taken at
1.5 mW.

Clocks
------

``clk`` runs at 909 ps in the ``func`` mode, and ``ring_clk`` at 5 ns with no
phase relation to it. Both run at 10 ns in the ``shift`` mode. Each clock
enters on the west edge and is distributed inside the macro. The insertion
delay from the clock port to any register is at most 595 ps at SS, and the
timing models carry it. The port budgets in the Interface are taken against
the mean clock arrival at the port registers.

Both clocks must run during each reset and during ring transfers.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, may be asserted asynchronously, and are
synchronized inside the macro, so the chip needs no synchronizer of its own.

At power-up both resets must be asserted, with both clocks running, because
the copies of the configuration in the ``clk`` domain have no reset. Each
reset must stay low for at least its minimum length, given in the
Featherback-BCE Interface, section Resets. They may be released in either
order. The pixel port
stays closed until the ring's automatic update has set the default
configuration, so pixels can be offered at once.

After power-up each reset can be used alone. A compute reset drops the blocks
in flight and the pixels of a partly sent tile, and keeps the configuration.
A ring reset returns the configuration to its defaults while the traffic
continues.

Configuration ring
------------------

The ring is one 224-bit shift register behind ``ring_sdi``, ``ring_shift``
and ``ring_update``, with the bit shifted out on ``ring_sdo``. Its fields are
listed in the Featherback-BCE Interface, section Ring registers. A
configuration V[223:0] is loaded as follows.

1. Shift in V[223] first and V[0] last, with ``ring_shift`` high for 224 ring
   cycles, in one run or spread out.
2. Pulse ``ring_update`` for one cycle with ``ring_shift`` low, and keep
   ``ring_shift`` low for the two cycles after it.

The new configuration applies from the next block that leaves the feeder
after the update has returned to the top. Each block is encoded with one
configuration. Updates must keep the minimum spacing given in the
Featherback-BCE Interface, section Updates, which also counts from the
release of a ring reset. Shifting is allowed from the first cycle after the
ring reset.

The bits pushed out of position 223 appear on ``ring_sdo`` at the latency
given in the Interface. Shifting the same vector in a second time therefore
returns the first copy on ``ring_sdo``, which reads back what was loaded.

Scan
----

The macro has nine scan chains, on ``scan_in[8:0]`` and ``scan_out[8:0]``,
with ``scan_en`` common to all of them. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``ring_clk``. The chains are stitched in the layout, and
``scan_en`` must be held low in the ``func`` mode.
