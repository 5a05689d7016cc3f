=============================
Venosa-ABE integration notes
=============================

The chip takes the engine (``abe_engine``) as a hard macro, one copy in each
of its 48 compute clusters. The engine is a rectangle of 700.704 × 348.84 µm
with its northeast corner cut away for the cluster's NoC router. Its sixteen
tiles stand in three rows, and a column along the west edge holds the
engine's logic and its eight SRAMs. All ports are on the west edge, where
the cluster's fabric meets the engine.

Ports, streams and registers are specified in the Venosa-ABE interface, and
the function, pipeline and floorplan in the Venosa-ABE plan. Figures that come
from runs are kept in one table at the end (Sign-off figures), each with the
run that made it, and the text refers to them there.

.. figure:: images/engine_floorplan.png
   :width: 100%

   The engine's floorplan, drawn by ``make picture-floorplan`` from the
   floorplan stage of the layout. The triangle in each tile marks the corner
   of the tile's origin, so the mirrored tiles of the middle row carry it at
   the south-east. Ticks on the west edge are the ports.

Release 2.1
===========

Release 2.1 is the first metal-only revision of the engine. It fixes errata
V1 and V2 (the Venosa-ABE interface, section Where requests meet). A START or
a W1C of DONE that the AXI port answers OKAY takes effect whatever edge the
AXI reset takes effect at, and the AXI readies are low from the edge at which
the AXI reset takes effect to its end, so the port takes no transfer that the
reset would leave unanswered. ID reads 0xABE00122 at KP = 2 (REVISION 2). The
tile is 2.0's, unchanged.

The chip keeps every base-layer mask of 2.0. The change uses six spare cells
of the engine (an AND2, an OR2 and the tie-low cell of group ``spare_06``, an
AO21, an AO22 and an OR2 of group ``spare_10``), moves two pins of existing
gates to other inputs of the same gates and one scan input to another net,
so it changes only these masks:

==========  =======================================================
layers      change
==========  =======================================================
M1 to M5    wires of the 19 nets that the change touches
V1 to V4    vias of the same nets
V5 and up   none: M6, M7, the grid's M8 and M9 and their vias are 2.0's
==========  =======================================================

What 2.1 changes for the chip:

- the engine's function and ID, as above;
- the metal and via masks M1 to M5 and V1 to V4;
- the engine's netlists (with and without supplies), SPEF, GDS and its
  Liberty models at SS and FF in both modes, which are made again from the
  2.1 layout.

What it keeps: the base layers, the outline and notch, every pin, the
engine's LEF and both pin orders (byte-equal to 1.0's), the port budgets,
the supplies, and the tile with all its views.

The fix uses no spare flop, so every chain keeps 2.0's length and output
polarity. Chain 37 takes the AW ready flop's output straight to the next
flop's scan input instead of through two inverters. The capture logic
changes for both request toggles, the job control's status, copy and flag
registers, read-data bits 4 and 5, the three readies and the register
file's write and read holding registers, which the takes load, so the chip's
test patterns must be generated or simulated again on the 2.1 netlist.

Software that lost a write's response across an AXI reset still reads STATUS
after the reset and repeats a request that was not taken (the interface,
section Where requests meet). With revision 2 that happens only for a
transfer that the port took by the edge at which the AXI reset takes effect
and had not answered by then. An AXI master that is not reset with the port
must not leave a transfer outstanding across an AXI reset, since the port no
longer holds it afterwards.

Release 2.0
===========

Release 2.0 is a new layout of both levels, made afresh from the function of
release 1.1. It is a drop-in replacement for release 1.1. The function, ID
(0xABE00112 at KP = 2), the outline and the notch, every pin with its layer,
shape and place, the engine's LEF and pin order (equal byte for byte to
1.0's), the tile's pin order, the engine's port budgets and constraints, the
supply pins, the clocks and the limits do not change.

For the chip team it changes this:

==========================  ====================================================
item                        change
==========================  ====================================================
netlists, SPEF, GDS         both levels laid out again, with spare cells and
                            decap cells
Liberty                     both levels' models at SS and FF, and the engine's
                            models of the scan shift mode, made again from the
                            2.0 layouts
tile constraints            new chain hold budgets in both modes (table below),
                            in ``constraints/rel20/``, shipped with the tile
tile LEF                    equal to 1.0's outside its obstructions. The metal
                            obstructions are equal too. Only the threshold
                            implant rectangles (LVTN/P, RVTN/P, SLVTN/P) that
                            the abstract merges from the routed cells differ.
spare cells                 groups of gates and scan flops in both levels, for
                            metal-only ECOs (below)
decap cells                 in both levels' GDS and DEF, in no netlist
==========================  ====================================================

The tile's chain budgets now follow from what the sending tile guarantees,
and each chain pads hold on one side (Venosa-ABE plan, section Release 2.0,
Chain budgets). Both modes carry the same minimum delays. The maximum
delays are those of 1.x.

=============  ===================  ===================
port           1.x minimum delay    2.0 minimum delay
=============  ===================  ===================
``dn_out_*``   −40 ps (output)      −66 ps (output)
``dn_in_*``    10 ps (input)        44 ps (input)
``up_out_*``   0 ps (output)        −15 ps (output)
``up_in_*``    −30 ps (input)       −7 ps (input)
=============  ===================  ===================

The decap cells (DECAPx1 to DECAPx10, RVT) take at most half of every gap
of 8 sites or more in the rows. No Liberty file of the kit has them, so no
power figure counts their leakage, and dynamic drop, which they are for, is
not analysed. Sign-off checks static IR only.

Spare cells
-----------

Every spare cell's name starts with ``spare_``. A group stands abutted in
one row and holds three INVx1, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1,
OA21x2, AO22x1, XNOR2x1 and BUFx2 (RVT), a TIELOx1 whose net
``spare_NN_low`` ties every input of the group, a TIEHIx1 with its output
open, and scan flops (SDFHx1) named ``spare_NN_CLOCK_flop_K``. A flop's data,
scan input and scan enable are on the group's tie net, and its clock pin on a
leaf of its clock's tree, so a used flop is already clocked. An ECO that
uses a spare flop joins it to a chain of its own clock and to the scan
enable. The tables give each group's lower-left corner. Each of the sixteen
tiles carries the tile's groups at the same place in its own frame.

.. include:: spare_groups_rel20.inc

Used spare cells
----------------

A metal-only change can't rename a cell, so a spare that it uses keeps its
name, its place and its clock leaf. The change names every cell that it uses
in ``eco/rel21/used_spares.txt``, one line per cell, with each pin that it
joins to a functional net. That is an input that takes a signal, an output
that drives, or a tie cell's output that ties a used input or a pin of the
base design. For a NAND2 made into an inverter by its group's TIEHI::

    spare_00_nand2_3 A B Y
    spare_00_tie_high H

Lines that start with ``#`` are comments. A pin of a used cell that the list
leaves out stays as in an unused cell, an input on the group's tie net and an
output open. The floorplan check (``make spares-check SPARES_USED=LIST`` on
one level), the scan shift check and the flop-name restore of the
equivalence proof read the list, and hold it to these rules:

- A listed flop is a functional flop. It must be on a scan chain, and it
  takes the register that the changed design's synthesis adds.
- A listed input must be driven, and off the group's tie net unless the
  list names the tie cell too. A listed output must drive a functional pin.
- A listed name that is no spare cell fails, as does an unlisted pin that
  is off the tie net or drives a load.

An ``axi_clk`` flop joins chain 37, and a ``clk`` flop joins a chain that
passes a flop on the same clock leaf. The chain grows by one flop, and since
the SDFHx1 has QN only, its output polarity flips. The chip's scan patterns
for that chain must then be made again.

The table gives what is left in each group of the engine. The tile's groups
are not touched, and all of their cells are left.

.. include:: spare_groups_rel21.inc

Release 1.1
===========

Release 1.1 is the engine of release 1.0 with two saturation flags added by
a functional ECO on its routed layout. For the chip team it changes this:

==================  ===========================================================
item                change
==================  ===========================================================
STATUS              bit 3 DS_SAT and bit 4 P_SAT, read-only, set when the job's
                    requantization clipped a dS or a P value (Venosa-ABE
                    interface, section Saturation flags)
ID                  bits [7:4] give the revision, 1 (ID reads 0xABE00112 at
                    KP = 2), so that software can tell whether the flags exist
netlist, SPEF, GDS  the ECO'd engine's, with the new cells
Liberty             the ECO'd engine's models, functional as before, and new
                    models of the scan shift mode at SS and FF
scan chains 33, 34  one flop more each (the two flags), 1,004 flops each
==================  ===========================================================

Nothing else changes. The outline, the notch, every pin and its place, the
pin order and the LEF are those of release 1.0, and the LEF and pin order are
equal byte for byte (``make handoff-lef-check``). The tile is the tile of
release 1.0, equal by checksum, and the supply pins, the power grid, the port
budgets, the clocks and ``irq`` are unchanged. The interface's erratum of a
START lost at an AXI reset holds for both revisions.

Outline and keep-outs
=====================

The outline was frozen at RTL freeze (Venosa-ABE plan, section Floorplan).

=========================  ==============================================
item                       size and place (µm, from the engine's origin)
=========================  ==============================================
bounding box               700.704 × 348.84 (244,433.58 µm²)
notch (northeast corner)   196.128 × 115.56, from x = 504.576, y = 233.28
engine die                 the box less the notch, 221,769.03 µm²
tile                       81.0 × 103.68, 16 copies, rows at y = 8.64,
                           120.96 and 233.28
core margin                0.54 inside each edge of the die
=========================  ==============================================

The notch belongs to the router. The engine puts no cell, wire, pin or supply
strap into it, and the two notch edges carry no pins. Note that sign-off
reports the die area as the bounding box, notch included.

Over the rest of its die the engine uses all nine metal layers. M1 to M7 carry
its signals, M7 carries supply straps as well, and M8 and M9 carry its supply
mesh. The chip should therefore route nothing across the engine and keep its
cells out of the notched outline.

The engine can be placed R0 or MY, with its origin on a multiple of 0.192 µm
in y. Its ports lie on the kit's M4 tracks (0.012 µm offset, 0.048 µm pitch)
and M6 tracks (0.016 µm offset, 0.064 µm pitch), so such a placement puts
them on the chip's tracks too, where the chip lays the kit's track pattern
from the chip's origin. Placed MX or R180, the ports can't meet both grids,
because the height of 348.84 µm is not a whole number of M6 pitches.
Rotations by 90 degrees would turn the horizontal port layers upright. MY
puts the ports on the east edge and the notch at the northwest.

Pins
====

All 775 signal ports sit on the west edge at x = 0, 466 of them on M4 and 309
on M6. A pin on M4 is 84 × 24 nm and one on M6 is 69 × 32 nm, each at the
die edge on a track of its layer. The south, north, east and notch edges
carry no signal pin. The routed layout keeps every pin where the floorplan
put it.

The pin placer puts each port near the logic that serves it, so groups
follow the column's floorplan and mix at their borders (a few ``ld_data``
bits stand among the AXI pins, for example). In the current floorplan, from
south to north:

=============  ==============================================================
y (µm)         ports
=============  ==============================================================
0.8 to 1.3     ``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_awaddr[1:0]``,
               which the register file does not read
11 to 109      ``scan_in[31:0]`` and ``scan_out[31:0]``, chain by chain,
               each input beside its output
107 to 133     ``st_*``, the AXI port, ``irq``, ``clk`` (M6, near 122.4),
               ``scan_en``, ``axi_clk`` (M4, near 126.3), ``axi_rst_n``,
               ``scan_in[37]`` and ``scan_out[37]``
141 to 146     ``rst_n``, ``ld_valid``, ``ld_ready``
145 to 299     ``ld_data``, with ``scan_in[36:32]``, ``scan_out[36:32]``
               and ``s_axi_rresp`` near 175
347.1          ``s_axi_araddr[1:0]``, also unread
=============  ==============================================================

Unlike the tile, whose chain pins follow a committed order, the engine's pin
order is what the pin placer chose for the layout. The pin-order table of
the hand-off lists each port with its layer, edge and position, from the
layout that is handed off, and it is the reference for the cluster's
wiring. The ranges above only show the arrangement.

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the mesh,
described under Power.

The constraints drive each input from a BUFx4 and load each output with
5 fF, and the port budgets below hold only for the cluster that keeps to
that (a BUFx4 or stronger driver and no more than 5 fF on an output pin).

Clocks
======

=============  =======================  ======================================
clock          period                   logic behind it
=============  =======================  ======================================
``clk``        1.1765 ns (850 MHz)      core, tiles, load and store ports,
                                        scan chains 0 to 36
``axi_clk``    2.353 ns (425 MHz)       register file, AXI port, ``irq``,
                                        scan chain 37
both           10 ns (100 MHz) in       every scan chain
               scan shift
=============  =======================  ======================================

The cluster's clock generator divides ``axi_clk`` from ``clk``, with its
rising edge on every other rising edge of ``clk``. The engine receives it at
a pin of its own and divides nothing itself. The constraints create both
clocks at their pins in the same phase, and the register file talks to the
core over ordinary timed paths without synchronizers. The two rising edges
must therefore reach the two pins together. The engine's uncertainty (35 ps
for setup, 8 ps for hold) holds no margin for an offset between the pins, so
the cluster must carry that offset in its clock budget.

Inside, the two trees were built separately and then balanced. A trunk of
our own drives the sixteen tiles' clock pins from a buffer beside the
``clk`` port. The tree builder then makes the column's trees and balances
the column's flops against the tiles' flops. Delay cells ahead of the short
``axi_clk`` tree bring its flops to the mean arrival of the core clock's
flops at SS. These delay cells are SLVT like the trunk, so the balance holds
at FF too. The flow measures the balance again on global routes and delays
the tiles' trunk by the difference, because the trunk's long runs route
faster than the placement estimate prices them. After detailed routing the
tiles' pins are timed on extracted wires and brought within a few ps of each
other by changing the threshold of trunk cells, which moves no wire.

The port budgets count from the mean clock arrival at the engine's
registers, clock by clock and corner by corner. To the cluster's clock tree,
each clock pin of the engine is therefore a sink with that mean arrival as
its insertion delay. A cluster register that sends ``ld_data`` should see
its clock edge at the time at which the mean register inside the engine
sees it. Sign-off also requires the engine's registers on port paths to lie
within 5% of the clock period of that mean. The insertion delays at SS, TT and FF,
and the arrival spread over the tiles' and the column's flops, are listed in
Sign-off figures. They differ by corner, so each clock pin must be balanced
at each corner with the figure of that corner.

Resets
======

``rst_n`` resets the core domain (the column's ``clk`` logic and the tiles)
and ``axi_rst_n`` the AXI domain (register file, AXI port, ``irq``). Both are
active low and asynchronous at the pin. Each passes through a two-flop
synchronizer on its clock, since the kit's scan flops have no
asynchronous clear, so it takes effect two cycles of its clock after the pin
falls and ends two cycles after the pin rises. The constraints bound each
pin to its synchronizer by one core period and check no hold on it.

Either reset can be asserted alone at any time. What each does at the ports
is specified in the Venosa-ABE interface, section Resets. In short:

====================  ===================================  =================================
                      core reset alone (``rst_n``)         AXI reset alone (``axi_rst_n``)
====================  ===================================  =================================
running job           abandoned, its results are lost      finishes from its copy of the
                                                           descriptor
load and store        ``ld_ready`` and ``st_valid`` low    unaffected
                      from the third ``clk`` edge after
                      the pin falls
AXI port              answers, writes to CTRL and STATUS   readies low from the second
                      get SLVERR                           ``axi_clk`` edge after the pin
                                                           falls (revision 2), valid
                                                           outputs low from the third,
                                                           registers cleared to 0
end of the reset      core held 66 ``clk`` cycles after    first transfer on the fourth
                      the pin rises, CORE_RESET reads 1    ``axi_clk`` edge after the pin
                      until then                           rises
====================  ===================================  =================================

The cluster must keep these rules around a reset:

#. Both clocks run before a reset is asserted, through it and after it,
   since both edges of each reset pass through its synchronizer.
#. Each pin stays low for at least two cycles of its clock, which is
   four ``clk`` cycles for ``axi_rst_n``. The pins must be free of glitches.
#. A load beat can still move on the third ``clk`` edge after ``rst_n``
   falls. It belongs to the abandoned job like the beats before it.
#. The two resets can be released in either order. Software starts the next
   job only after STATUS reads CORE_RESET = 0, because a START while the core
   is held gets SLVERR and has no effect.
#. After a core reset the load source discards the rest of the abandoned
   stream and begins again with the key block of the next job, once START is
   taken. The store side discards the partial pass, which never ends with
   ``st_last``.
#. After an AXI reset alone the descriptor registers and IRQ_EN read 0, so
   software writes them again before the next START.
#. A transfer that the AXI port took and had not answered by the second
   ``axi_clk`` edge after ``axi_rst_n`` falls is abandoned without a
   response. An AXI master that is not reset with the port must have none
   outstanding when the pin falls, or give it up after the reset. An offer
   made during the reset waits and is taken after it (revision 2).

The resets do not act on the shift. The synchronizer flops sit on the
chains like any other flop, and the logic resets synchronously through the
functional path, which the scan multiplexers bypass.

Port budgets
============

Budgets are the delays outside the engine, counted from the mean clock
arrival at the engine's registers (see Clocks). An input delay is the time
that the cluster takes after the edge to bring the input to the pin, and an
output delay the time that the cluster needs before the next edge. A minimum
of 0 means that the engine allows an input to change right after the edge
and that its outputs hold until then.

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 20 12

   * - ports
     - mode
     - input delay, max and min
     - output delay, max and min
     - clock
   * - ``ld_*``, ``st_*``
     - func
     - 560 and 0 ps
     - 470 and 0 ps
     - clk
   * - ``s_axi_*``, ``irq``
     - func
     - 1,100 and 0 ps
     - 1,100 and 0 ps
     - axi_clk
   * - ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - func
     - 470.6 and 0 ps
     - 470.6 and 0 ps
     - clk
   * - ``scan_in[37]``, ``scan_out[37]``
     - func
     - 941.2 and 0 ps
     - 941.2 and 0 ps
     - axi_clk
   * - every port but the clocks and resets
     - shift
     - 4,000 and 0 ps
     - 4,000 and 0 ps
     - the port's
   * - ``rst_n``, ``axi_rst_n``
     - both
     - asynchronous, at most 1,176.5 ps to the synchronizer, no hold check
     -
     -

In both modes the scan ports take 40% of the period of their clock. In the
functional mode they carry no data, and ``scan_en`` is held low, as the
functional constraints assume by case analysis. The returned chains behind
``scan_out[31:0]`` are bounded in the functional mode by the shift period
(10 ns) instead of one core cycle, since no register reads those flops and
the ports carry no specified value.

Every engine output comes from a flop, but for the three AXI readies of
revision 2, which pass one gate that holds them low during the AXI reset.
No input reaches an output through logic. The load and store ports take the
same budgets in both directions, because the cluster's fabric lies across
the engine from both of them.

Timing models
-------------

The engine comes with Liberty models at SS and FF for each mode:
``abe_engine_ss.lib`` and ``abe_engine_ff.lib`` for the functional mode, and
``abe_engine_shift_ss.lib`` and ``abe_engine_shift_ff.lib`` (libraries
``abe_engine_shift_ss`` and ``abe_engine_shift_ff``) for scan shift. All four
hold the cell ``abe_engine``, so the chip's timer binds the instance to the
functional models in its functional scenarios and to the shift models in its
shift scenario. Their port arcs are the same, because the kit's scan flop
keeps its data setup and hold whatever ``scan_en`` is. They differ in the
clocks' minimum period, which in shift mode follows from the half-cycle path
of the scan return and is 5,218 ps at SS.

Each model was written in a session that carried the 5% on-chip derate of
sign-off. Its clock-to-output arcs are stored without that derate, and its
setup and hold checks include the engine's own. A chip that derates the
engine's instance as it derates its own cells, by a cell-delay derate, thus
counts the 5% on those arcs exactly once, which is what the hand-off check
does when it compares the models with the routed engine. That is the
intended use and not a weakness. The chip must not also derate the engine's
check arcs. A chip that exempts hard macros from its derate, or gives them a
derate of 1, would read the clock-to-output times 5% short (about 45 ps at SS
on the slowest output) and would hide about 23 ps of hold margin at FF.

Scan
====

Scan is full, and no chain mixes clocks. Both clocks shift at 100 MHz with
their rising edges together, as the shift constraints assume, and
``scan_en`` is high while shifting. The kit's clock gates have their test
enable tied to ``scan_en``, so all gates are open during the shift.

=========  ========  =========================================================
chains     clock     path and length
=========  ========  =========================================================
0 to 31    clk       from ``scan_in[i]`` through tiles 0 to 15 (238 or 239
                     flops in each tile), back through the tiles'
                     feed-throughs into one flop in the column, then
                     ``scan_out[i]``: 3,809 or 3,825 flops
32 to 36   clk       the column's ``clk`` flops, in five bands by height, about
                     1,000 flops each (1,003 or 1,004 in release 1.1, chains
                     33 and 34 one more than in 1.0)
37         axi_clk   the column's ``axi_clk`` flops (203 in the last layout)
=========  ========  =========================================================

The longest chain needs 3,825 shift cycles, 38.25 µs at 100 MHz, for each
load or unload. The lengths of chains 32 to 37 follow from the engine's
placement, whose stage prints them.

A tile's chains leave its east edge through a lockup latch at each
``scan_out`` pin. The latch is open while the clock is low and passes the
last flop's bit half a cycle later, so that the next tile's first flop
keeps its hold time when its clock arrives later. It adds no shift cycle.
At tile 15 each chain turns back through a 32-bit feed-through of buffers
in every tile (``scan_ret_in`` on the east edge, ``scan_ret_out`` on the
west), about 1.7 mm in all, and ends in a rising-edge flop in the column
before its ``scan_out`` port. That flop is there because the feed-through
brings the bit from tile 15 too late for the output budget of the shift
mode. All 38 ``scan_out`` ports therefore change just after a rising edge of
their clock.

``scan_en`` enters the column at the west edge, drives the column's flops and
clock gates, and reaches tile 0's west edge. Each tile buffers it to its east
edge for the next one, and tile 15's output is left open. The project writes
no test patterns. The chains are checked by a shift simulation of the placed
netlists through all 38 chains (``make scan-shift``).

Power
=====

The engine has one supply pair, ``VDD`` and ``VSS``, on a single voltage
domain. Its pins are the M9 straps of the mesh, and the chip feeds the mesh
from its bumps on those straps.

=====  ===========  ========  ============================================
layer  direction    pitch     role
=====  ===========  ========  ============================================
M9     vertical     20 µm     mesh and supply pins, 1.6 µm straps, one
                              VDD and one VSS strap in each pitch
M8     horizontal   20 µm     mesh, 1.6 µm straps
M7     vertical     10 µm     0.544 µm straps over the whole die, down onto
                              the tiles' M6 straps and the column's M6
M6     horizontal   10.8 µm   0.288 µm straps in the column and the strips
M5     vertical     5.4 µm    0.12 µm straps in the column and the strips,
                              across the SRAMs' M4 supply straps
M1/M2  horizontal   rows      rails of the standard cells
=====  ===========  ========  ============================================

Above M5 each via array joins two neighbouring layers (M9 to M8, M8 to M7, M7
to M6 and M6 to M5), and stacks take M5 down to the rails. We avoid stacks
above M5 because a stack's landing shapes take the width of the wide straps
above them, and M6 and M7 shapes may be at most 640 nm wide. Over the tiles
the engine draws no M5 or M6, and its M7 straps land on the tile's M6 straps,
which are the tile's supply pins. The tile has M1 and M2 rails and M5 and M6
straps of its own below them. The SRAMs are joined where the engine's M5
straps cross their M4 supply straps.

The 2% static IR limit is shared between the levels, since their drops add:
0.5% in the tile, with its M6 pins held at the rail, and 1.5% at the engine,
with its M9 pins held at the rail. The drop in the chip's grid and package
down to the engine's M9 straps is not part of these two shares and must be
budgeted by the chip. IR drop is analysed at the power of the sustained
workload, with the SRAMs at an assumed 4 mW for each 256x256 and 1 mW for each
of the others. The measured drops and the power of one engine are listed in
Sign-off figures. The chip's 48 engines draw 48 times that.

What is signed off
==================

Release 2.1 is commit 54aa2f3. One ``make signoff`` run with the release
bars from a clean checkout of that commit, beside the locked limits and
with an empty build folder, gave SIGNOFF PASS at the 2.0 tile (28 checks)
and at the 2.1 engine (31 checks, the frozen check against 2.0's DEF, the
levels check and the record among them), and every own check passed. The
mask configuration's frozen check found V5 and above equal to 2.0's, and
the hand-off and its checks passed on that build. Sign-off's comparison with
the whole synthesis of the revision 2 copy stays open, as for 1.1, with the
project's own proof standing in (Venosa-ABE releases, section Release 2.1).

Release 2.0 is commit a8e4f7a. One ``make signoff`` run with the release
bars from a clean checkout of that commit, with an empty build folder,
laid out both levels, gave SIGNOFF PASS at the tile (28 checks passed) and
at the engine (30 checks passed, the levels check and the record among
them), passed every own check of the project, and rebuilt release 1.0's
base and release 1.1's ECO equal to their checksums. The hand-off views of
release 2.0 come from that run's layouts, and their checks passed on the
same build. The sign-off scope below holds for 2.0 as for 1.0, with the
chain head added to the flat timing. The flat comparison of the chain head
with the tile's budgets is reported and not judged (Venosa-ABE releases,
section Release 2.0).

Release 1.1 is commit 068781e. One ``make signoff`` run with the release
bars from a clean checkout of that commit, with an empty build folder,
rebuilt the tile and the base engine, held both to the checksums of release
1.0, applied the ECO and gave SIGNOFF PASS at the tile (28 checks passed) and
at the ECO'd engine (31 checks passed, among them the frozen check against
the base's DEF, the levels check and the record). The project's own checks
passed on the tile and the ECO'd engine in the same run. The sign-off
command's comparison of the ECO'd engine with the whole synthesis of the
patched RTL leaves 22 registers undecided and stays open, so release 1.1 is
not signed off in full; the project's own proof finds the two netlists
equal and stands in for it. The ECO'd engine's figures are those of
release 1.0 but for the setup slack at SS (+56.8 ps against +59.2 ps) and its
172 added cells; its power and IR drop moved by less than 0.1%. The hand-off
views of release 1.1 come from that run's layouts. The figures below are
those of release 1.0, which the text above amends for 1.1.

Release 1.0 is commit 99dcb6b: one ``make
signoff`` run with the release bars from a clean checkout of that commit,
with an empty build folder, rebuilt the tile and the engine from the RTL to
GDS and gave SIGNOFF PASS at the tile (28 checks passed) and at the engine
(30 checks passed, among them the levels check, which holds the engine
to the tile's own passing run on the same GDS and RTL, and the record,
which compares the figures with those of the run of record of commit
807ee4c; all came out equal). Sign-off covers the testbench on
the RTL and on both netlists from random starts, coverage and mutants,
equivalence and the comparison with the RTL, crossings, timing at SS, TT and
FF in the functional and shift modes with extracted parasitics and 5% OCV,
port budgets and port-register skew, clocks, electrical rules, placement,
routing, the power grid, static IR drop, DRC and LVS.

The project's own checks passed in the same run: the floorplan and scan
targets, the scan shift through all 38 chains, the four-state reset run,
flat timing of every tile-to-tile path and the clock skew over all flops at
SS and FF, the SLVT share, and the IR drop of both levels added per rail.
The hand-off views were built from that run's databases, and each Liberty
model agrees with its own level's timing within 2.33 ps.

These parts are not judged at all, or rest on estimates:

* The SRAMs are the kit's fakeram abstracts. The engine's GDS holds an empty
  cell for each, so DRC and LVS stop at their boundaries. Their timing comes
  from a typical view only, used at all corners with a 10% derate, so the
  slack of a path into or out of an SRAM is an estimate. Their power is
  assumed (4 mW and 1 mW), so the power and IR figures are estimates too.
* The tiles are timed at the engine by their Liberty views, and sign-off
  does not compare those views with the tile's layout or the two levels'
  budgets with each other. Flat timing covers that.
* Current density (electromigration) in the grid is not judged.
* Sign-off does not read the engine's own LEF and Liberty. The hand-off views
  come from the databases of the release run, and their manifest names the
  commit and the layout runs behind each file. The Liberty models' clock to
  output arcs carry no on-chip derate (see Timing models). Release 1.0 has
  models of the functional mode only, and release 1.1 adds the scan shift
  mode.
* In release 1.1, sign-off's equivalence compares the ECO'd engine with the
  base's synthesis plus the ECO's cells, and the comparison with the patched
  RTL covers the rest. Against the whole synthesis of the patched RTL, 22
  registers stay undecided, and the project's own proof, which finds the two
  netlists equal, stands in.
* DRC ran on 497 of the engine's 2,485 windows (the sign-off command's draw;
  three further draws passed too, at most 1,988 windows in all),
  and 276 of the engine's 29,963 compare points of the RTL comparison rest on
  20,000 random cycles rather than a proof.

Sign-off figures
================

Every figure below comes from the release run of commit 99dcb6b:
the sign-off runs of the tile and the engine, the flat checks of the routed
levels (``make flat-checks``) and the comparison of the hand-off models
(``make handoff-check``). Figures marked (SRAM) rest on the SRAMs'
typical-only views or assumed power and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 20

   * - figure
     - value
     - limit
     - run
   * - setup slack, worst corner and mode
     - engine +59.2 ps (SRAM), tile +22.0 ps
     - 0
     - sign-off runs
   * - hold slack, worst corner and mode
     - engine +11.6 ps (SRAM), tile +16.3 ps, both at FF
     - 0
     - sign-off runs
   * - tile-to-tile paths, flat
     - setup +62.8 ps at SS, hold +89.9 ps at FF, no mismatch with the
       tile's budgets
     - 0
     - flat checks
   * - mean ``clk`` arrival at the engine's port registers
     - SS 638.2 ps, TT 493.2 ps, FF 413.6 ps
     -
     - engine sign-off, clocks
   * - mean ``axi_clk`` arrival at the engine's port registers
     - SS 653.3 ps, TT 499.8 ps, FF 413.9 ps
     -
     - engine sign-off, clocks
   * - port registers from that mean
     - ``clk`` 11.7 ps, ``axi_clk`` 1.1 ps, at SS
     - 58.8 and 117.7 ps
     - engine sign-off, clocks
   * - arrival over all flops of both clocks and levels
     - SS 594.8 to 657.5 ps (spread 62.8 ps), FF 377.0 to 420.9 ps
       (spread 43.9 ps)
     - 100 ps
     - flat checks
   * - neighbouring tiles' chain registers
     - SS 26.1 ps, FF 15.6 ps
     - 30 ps
     - flat checks
   * - power on the sustained workload, TT
     - engine 217.3 mW with its sixteen tiles (SRAM), tile 9.54 mW
     -
     - sign-off runs
   * - static IR drop
     - engine 1.303% (SRAM), tile 0.154%; added per rail, VDD 1.457% and
       VSS 1.332%
     - 1.5%, 0.5%, 2%
     - sign-off runs, IR split
   * - DRC and LVS
     - no class of error beyond a stock block's, at both levels
     -
     - sign-off runs
   * - throughput, sustained workload
     - 5.0 cycles per row
     - 5.0
     - sign-off runs, bench
   * - Liberty models against their levels
     - 112 checks within 2.33 ps; the engine's models meet every port
       budget at SS and FF
     - 2 ps or 1%
     - handoff check

The engine's power counts its sixteen tiles at their own run's 9.544 mW and
its SRAMs at their assumed power. The arrivals are those of a clock edge at
each register's clock pin, counted from the clock pin of the engine.
