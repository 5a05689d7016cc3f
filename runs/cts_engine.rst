Engine clock tree
=================

The engine's core clock reaches about 5,300 sinks in the west column (flops,
clock gates and the eight SRAMs) and the sixteen tile clock pins, each of
which stands for about 190 ps of the tile's own tree at SS (its model's
``max_clock_tree_path``). Rows exist only in the column and in the turn and
perimeter strips, so no buffer can stand over the array. All figures below
are estimates at SS on placed wires, from the engine's CTS stage.

Tree builder alone
------------------

Built from the clock ports with BUFx12 only, the builder strung its buffers
along the strips and around the array, up to 14 levels deep, 30 to 125 ps a
level. The clock pins of the tiles came out between 690 and 800 ps, the
column's flops between 900 and 1,016 ps, and one register saw a clock slew
of 150 ps. Changing ``-distance_between_buffers`` (80, 150 and 250 um) and
dropping the skew limit moved the range to 500 to 750 ps but left 200 to
245 ps of skew.

Trunk of our own
----------------

``flow/engine/clock_trunk.tcl`` now drives the tiles from one buffer beside
the clock port: a repeated run down the west strip to the south strip and up
to the north strip, then from the middle of each strip in two balanced steps
to one buffer per tile under its pin. Rows 0 and 1 are fed from the south
strip, row 2 from the north strip, so rows 1 and 2 see about 110 um of M7 to
their pins. Delay cells ahead of the early tile buffers then bring the
sixteen pins within one cell (about 35 ps) of each other.

Building only the column's trees below their own roots (``-clk_nets``) left
the gated branches unbalanced: the column's flops spread from 310 to 500 ps.
The builder is therefore run from the ports with the trunk held by
``set_dont_touch``. It counts the time behind the trunk and the tiles' own
insertion delay, and balanced the column's flops against the tiles' flops by
itself. The AXI clock's short tree is delayed by cells ahead of its root to
the mean of the core clock's flops.

===============================  ==============  ===============
clock arrival at SS              builder alone   trunk + builder
===============================  ==============  ===============
tiles' clock pins                688 to 800 ps   505 to 540 ps
tiles' flops (pin + 190 ps)      880 to 990 ps   699 to 732 ps
column's flops                   900 to 1016 ps  718 to 753 ps
AXI flops                        about 100 ps    717 to 719 ps
===============================  ==============  ===============

With the trunk the routed engine meets setup at SS by 23.7 ps
(``u_job_control.core_done_reg``) and hold at FF by 18.3 ps, by our own
timer on its extracted wires, with no router marker. The trunk's nets first
carried their buffers' names, which the netlist reader of sign-off refuses,
so each net now takes the name with ``_clock`` added.

Sign-off run
------------

The whole sign-off run of the engine on this layout passed lock, size,
design, bench, coverage, mutants, equivalence, the RTL comparison, crossings,
grid, placement, macros, parasitics, electrical, slack (36 of 36 items, the
tiles by their Liberty views), corners, clocks, constraints, exceptions,
power, IR drop, routing and LVS. It failed structure, on the two tied read
response bits and ten AXI inputs that the register map leaves unread, and
gate-level simulation, where every test from a random start stops at 1 ns on
the tile's assertion of two lane operations in one cycle, on the synthesized
netlist as on the final one. Neither is a matter of the layout. It also
failed levels, since the tile's own run had failed and the tile's RTL has
changed since, and DRC, which ran on 497 windows for almost two hours and
found 4,922 markers of three rules in the supply grid's via stacks: V6
spacing (3,983), M7 width (391) and M6 width (548). The stacks go from M9
down to the tiles' M6 straps and the column's M5 straps, and their cuts and
landing shapes come from ``flow/engine/pdn.tcl``, which needs a wider V6 cut
pitch and narrower landings. Sign-off reads 47.3 ps of setup slack, 17.5 ps
of hold slack, 40.6 ps of skew among the engine's own registers, 222 mW and
1.29% of IR drop against the engine's 1.5%.

Not checked here
----------------

These arrivals come from the placement estimate and the tile's Liberty
model. The skew between neighboring tiles' chain registers and over all
flops of both levels needs flat timing on the routed netlists with their
extracted parasitics, which was not run.

Balance on global routes
------------------------

A flat timing of the routed levels at SS showed what the placed wires hid:
the tiles' flops between 529.8 and 609.7 ps and the column's between 640.8
and 686.6 ps, a spread of 156.8 ps against 100, and up-chain registers of
tiles 5 and 4 39.3 ps apart against 30. The trunk's long runs route faster
than the placement estimate prices them. The clock tree stage now measures
on global routes after the builder, brings the tiles' pins together there
with BUFx4 and then BUFx2 delay cells, and delays the trunk's root by the
remaining gap to the column's flops (21.1 ps, one cell).

==========================================  ==========  ==========
flat timing at SS, routed levels            before      after
==========================================  ==========  ==========
spread of clock arrival over all flops      156.8 ps    58.2 ps
tiles' pins, on global routes               (not read)  430 to 450 ps
largest skew, neighbors' chain registers    39.3 ps     30.7 ps
worst pair                                  tiles 5-4   tiles 13-12
==========================================  ==========  ==========

The largest neighbor skew is still 0.7 ps over 30 ps, on the up chain from
tile 13 to 12, where the two pins sit 9.8 ps apart and the up registers of a
tile spread over about 21 ps. FF was not run flat on this layout. These
figures come from a trial build of the committed stages in a scratch folder.
The engine under the whole sign-off run above was built before this change.

Trim on extracted wires
-----------------------

The next layout, built with the new supply grid and SLVT delay cells, missed
the neighbours' limit again at SS: 30.9 ps on the up chain between tiles 12
and 11. The pins of the north tiles (12 to 15) came about 20 ps after those
of the south tiles once the trunk was routed in detail, although the clock
tree stage had brought all sixteen within 13 ps on global routes. Delay cells
are too coarse and global routes too loose to do better there.

The routing stage now times the tiles' pins on extracted wires right after
detailed routing and trims the trunk by threshold (``flow/engine/clock_trim.tcl``):
each step moves one trunk cell to the next slower threshold, the highest cell
on the earliest tile's path that the latest tile does not share, or else
moves one on the latest tile's path to a faster threshold. The cells keep
their footprint, so no wire moves, and the repairs on extracted wires that
follow take any hold that the later clocks cost. On this layout it took six
steps, among them the south run's repeater from SLVT to RVT:

====================================================  ==========  ==========
development build, routed, flat timing                before      after trim
====================================================  ==========  ==========
tiles' pins on extracted wires, spread at SS          29.6 ps     9.7 ps
largest skew, neighbours' chain registers, SS         30.9 ps     21.5 ps
largest skew, neighbours' chain registers, FF         17.4 ps     14.8 ps
spread over all flops of clk and axi_clk, SS          64.8 ps     49.9 ps
spread over all flops of clk and axi_clk, FF          44.8 ps     37.8 ps
====================================================  ==========  ==========

With RVT delay cells ahead of its root, the AXI tree of the first layout was
balanced at SS but came about 80 ps early at FF (349 ps against a mean of
431 ps). Its delay cells are now SLVT, as the trunk is, and the AXI flops
stay within the core clock's range at both corners (397 to 400 ps within 377
to 415 ps at FF after the trim). These figures come from
a development build of the tile at 80.568 um (before the outline was frozen
at 81.0 um) and are replaced by those of the whole ``make signoff`` run.
