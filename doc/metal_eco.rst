Featherback-BCE Metal-Only ECO
==============================

A metal-only ECO changes the logic of a released level by rewiring its spare
cells, so that only metal and via layers differ from the released layout. The
stage reads the level's final database, applies a patch of net edits, routes
the changed nets on M2 to M4 while every other wire stays as it is, and writes
a new database, DEF, GDS and netlist with a report. No cell is added, removed,
resized or moved, and fill, decap and taps stay in.

Spare cells
-----------

The placement stage puts spare clusters on a grid over the logic rows of each
level (4 x 12 points in the tile, 3 x 12 in the top). A grid point in a hard
blockage or a cluster whose row crosses the clock band gets no cluster, so the
tile has 47. Cluster ``spare_c<column>_r<row>`` holds the cells below, side by
side in one row and fixed there. Every input of the cluster is tied to the
cluster's net ``<cluster>_low``, which the low tie drives, and every output
is open. The placement stage lists each spare with its master, place and tied
inputs in ``build/LEVEL/3_place/spares.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - instance
     - master
     - note
   * - ``_tielo``, ``_tiehi``
     - TIELOx1, TIEHIx1
     - ``_tielo`` drives ``<cluster>_low``, ``_tiehi`` is free
   * - ``_inv_1``, ``_inv_2``
     - INVx2
     -
   * - ``_nand2_1``, ``_nand2_2``
     - NAND2xp5
     -
   * - ``_nor2_1``, ``_nor2_2``
     - NOR2xp33
     -
   * - ``_aoi22_1``, ``_oai22_1``
     - AOI22xp5, OAI22xp5
     -
   * - ``_xor2_1``, ``_buf_1``
     - XOR2xp5, BUFx4
     -
   * - ``_dffhqn_1``
     - DFFHQNx1
     - not scanned, clock pin tied
   * - ``_icg_1``
     - ICGx1
     - in every sixth cluster only

All masters are LVT (``_ASAP7_75t_L``). The combinational cells and the ties
are dont_touch, and the stage keeps that flag on the cells that it rewires.

Patch format
------------

A patch is a text file of net edits, one a line. Text after ``#`` is a
comment, and blank lines are skipped.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``net NAME``
     - The following lines edit net NAME.
   * - ``net NAME new``
     - Creates net NAME, which must be a plain name not in use.
   * - ``net INST/PIN``
     - The net that INST/PIN is on in the start database.
   * - ``break INST/PIN``
     - INST/PIN leaves the net. It must be on that net.
   * - ``join INST/PIN``
     - INST/PIN joins the net and leaves the net that it was on. A spare
       input leaves its tie net this way.

Register and port names survive a rebuild of the level, while the names of
clock leaves and repair buffers may not, so a patch should reach existing
nets through a register's pin. For example
``net u_best.best_valid$_SDFFE_PP0P_/CLK`` names the clock leaf of that
register, and a spare flip-flop joins the tree with
``join spare_c1_r05_dffhqn_1/CLK`` below it. Instance names are written as in
the DEF, and brackets may also be written without their backslashes.

A spare input that no line names stays tied. The stage refuses the whole patch
and changes nothing if any of these rules is broken, with one line for each
problem in ``patch.log`` (``eco: refused: line 6: pin C does not exist on
spare_c1_r05_nand2_2 (NAND2xp5_ASAP7_75t_L)``):

- Every instance is a spare: its name starts with ``SPARE_PREFIX`` in the start
  database, and the spare list names it. The one exception is an input of an
  existing cell, which may break from its net and join a net that a spare
  drives, so that a fix is spliced into the logic.
- Every pin exists on its master and is no supply pin, and every net line names
  an existing signal net or a new one.
- A ``break`` names a pin that is on the net being edited.
- No net ends with two drivers, and no input is left unconnected.
- The patch changes at least one net.

``tests/eco/dev_patch.txt`` is a small patch without functional intent that
taps a register's output and its clock leaf.
``tests/eco/dev_splice_patch.txt`` also splices a spare into an existing
cell's input.

Running the stage
-----------------

::

    make metal-eco LEVEL=bce_tile ECO_PATCH=tests/eco/dev_patch.txt ECO_NAME=dev

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - variable
     - default
     - use
   * - ``ECO_PATCH``
     - none, required
     - The patch file.
   * - ``ECO_NAME``
     - ``dev``
     - Results go to ``build/LEVEL/eco_ECO_NAME/``.
   * - ``ECO_START``
     - ``build/LEVEL/6_final/LEVEL.odb``
     - The database that the patch edits.
   * - ``ECO_SPARE_LIST``
     - ``build/LEVEL/3_place/spares.txt``
     - The spare list of the placement stage.
   * - ``ECO_LAYERS``
     - ``M2-M4``
     - Layers of the new wires. The last one is the router's top layer.
   * - ``ECO_KEEP_WIRES``
     - 1
     - Changed nets keep their wires (see below). With 0 they are routed
       anew.

Like the other stages, the ECO reruns only when the hash of its inputs and
settings changes. Its inputs are the start database, the patch, the spare list,
the constraints and the stage's scripts. The stage does not rebuild the
released level. On the tile it takes about 25 s with 4 threads (23 s for the
development patch, 27 s for eleven spares on sixteen nets, run record Metal-only
ECO on the spare tile).

The stage runs in three layout sessions. The first reads the start database,
writes its DEF, applies the patch and writes the patched database and DEF with
the list of changed nets (every net that gains or loses a pin) and their pins.
The second is a scratch session from the patched DEF, because one from the
database can crash. It makes every other net special, with its wires as
special wires, so that the router holds them as fixed shapes. It then routes
the changed nets globally and in detail on ``ECO_LAYERS``, and cures antennas
with metal alone. The third lays the changed nets' routed wires into the
patched database and checks and writes the results. The GDS is then merged as
for the final stage, and the DEF is compared with the start.

The detailed route is given the top of ``ECO_LAYERS`` as its top routing
layer, so that no new wire or via can be placed above it. The router routes
any net that already has wire above its top layer anew, so a changed net with
wires on M5 or M6 is never handed to it whole. Such a net is cut into pieces
first (``eco_def.py pieces``). Its wires on ``ECO_LAYERS`` and below fall
apart into parts that only its upper wires join, and each pin belongs to the
part whose M1 or M2 point lies on it. A part that loses a pin is routed, and
so is the part nearest to the pins that join, which take that part's name.
Every other part is held like an unchanged net. The upper wires stay out of
the route, except the landing of each via from a part up to the layer above
``ECO_LAYERS``, which is held with its part and is a pin of a routed part, so
that the router keeps the wire that reaches it. After the route the net's
wiring is the routed parts' new wiring and every other statement of the net
as it was in the start.

A changed net keeps its wires by default. The router then cuts the branches to
pins that left the net and adds branches to the new pins, on ``ECO_LAYERS``
only, and the net's wires on M5 and M6 stay where they were. This matters for
a clock net that a spare flip-flop joins, since more than half of the tile's
clock nets reach M5. A branch that served only a pin that left and hangs from
wire above ``ECO_LAYERS`` cannot be removed in metal alone, so the stage
refuses such a patch before the route
(``eco: refused: net _06970_: the branch to _60162_/A, which left the net,
hangs from wire above M4``), and such a change needs another mapping. With
``ECO_KEEP_WIRES=0`` every changed net is routed anew on ``ECO_LAYERS`` and
loses all of its upper wires.

Nets with the clock tree's non-default rule are held to the same top layer.
In the tile no net that clocks registers has that rule, so a spare flip-flop
joins the clock through a register's clock pin, as in the development patch.

Results and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file in ``build/LEVEL/eco_NAME/``
     - content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - The design after the ECO.
   * - ``LEVEL.gds``
     - Merged from the DEF with the final stage's settings.
   * - ``LEVEL.v``
     - The netlist without the physical cells.
   * - ``report.txt``
     - Spares used, changed nets with the pins that joined and left, the
       routing check, the comparison with the start, the supply shapes, the
       worst slacks and the stage time.
   * - ``patch.log``, ``route.log``, ``splice.log``
     - The three sessions' logs.
   * - ``changed.txt``, ``pins.txt``, ``pieces.txt``
     - The changed nets, their pins before and after the patch with each
       pin's outline, and the pieces of the nets that reach above
       ``ECO_LAYERS``.
   * - ``start.def``, ``patched.def``, ``routed.def``
     - The start, the patched design before routing, and the scratch route.
   * - ``timing.rpt``, ``paths.rpt``
     - Timing after extraction, as in the final stage.

The stage fails, and leaves no ``metal_eco.pass``, unless every check below
passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - passes when
   * - scratch route
     - The detailed route leaves no violation (``route_drc.rpt`` is empty).
   * - design rules
     - The rule check of the whole ECO design finds no violation that the
       start lacks (``drc.rpt`` is empty).
   * - antennas
     - ``antenna.rpt`` is empty.
   * - wiring
     - No net has an open, a dead end or a ring.
   * - cells and fill
     - Every DEF section but the nets equals the start's: components and their
       places, pins, blockages and supply wiring.
   * - unchanged nets
     - Each net that the patch leaves alone has the start's wiring, line for
       line.
   * - changed nets
     - No wire or via of a changed net is new above the top layer of
       ``ECO_LAYERS``. A wire inside a longer one of the start counts as old.
   * - supply shapes
     - ``scripts/eco/supply_shapes.py`` finds the VDD and VSS special wiring
       of the ECO's DEF equal to the start's.

The report counts the changed nets whose wires differ from the start as
``nets rerouted``, and gives each changed net's layers before and after.

Tests of the stage
------------------

``make metal-eco-bad`` runs the stage on ``tests/eco/bad_patch.txt``, which
joins an existing inverter's output to a new net and names pin C of a spare
NAND2. It passes only if the stage refuses the patch with both reasons.

``make eco-checks-bad`` copies the final DEF twice, moves one VDD strap up
by 1 um in one copy and one filler east by a site in the other, and passes
only if the supply check and the comparison each fail on their copy and pass
on the original. ``make eco-supply-check ECO_NAME=name`` runs the supply check
alone on a finished ECO.
