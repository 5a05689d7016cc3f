Flat timing, clock skew and SLVT share
======================================

We timed the routed engine flat, with all sixteen tiles linked in, at SS and
at FF, one corner a session. Both levels come from the layout of commit
5f84ed8: the tile's ``final.v`` and ``final.spef``, and the engine's
``final.v`` and ``final.spef``, whose tiles each take the tile's parasitics
under their own instance path. The engine's functional constraints are read
with the clocks propagated from the built trees, the SRAMs take their
typical view with the 10% derate of those constraints, and the figures of
paths into or out of an SRAM are estimates. ``make flat-timing``,
``make clock-skew`` and ``make vt-share`` run the three checks, and
``make flat-checks`` runs the first two from one reading of the engine.

Before the flat session the tile alone is timed against its own port
budgets, and each chain bit (down chain, up chain and scan, 745 bits a
crossing) gets the slack of the sending tile's output budget and of the
receiving tile's input budget. A bit meets the budgets when both are met.
The flat session then takes, at every one of the 15 crossings, the slack at
the receiving tile's leaf pins of that bit, which is the worst path across
it. A crossing bit whose flat verdict differs from its budget verdict is a
mismatch.

Results
-------

=========================================  ============  ============
Figure                                     SS            FF
=========================================  ============  ============
Chain bits timed (15 crossings)            11,175        11,175
Worst setup across tiles                   +53.7 ps      +291.2 ps
Worst hold across tiles                    +174.4 ps     +80.5 ps
Chain bits failing flat                    0             0
Mismatches with the tile's budgets         0             0
Spread of clock arrival, all flops         156.8 ps      100.3 ps
Largest skew, neighbors' chain registers   39.3 ps       16.8 ps
Flat timing check                          pass          pass
Clock skew check                           fail          fail
=========================================  ============  ============

The worst setup path at SS runs from tile 5's lockup latch at ``scan_out``
across the east turn into tile 6's first scan flop. The worst down-chain
setup is +128.3 ps at the west turn (tiles 11 to 12), and the worst up-chain
setup is +76.5 ps on the same turn. On nine bits of the two turns the flat
path is up to 49.7 ps worse than the tile's budgets predict (``dn_out_data[347]``
from tile 11 to 12: +178.0 ps by the budgets, +128.3 ps flat), but every bit
still meets both.
Hold is worst on the down chain between tiles 3 and 4 at FF (+80.5 ps),
against a budget that leaves +16.0 ps on its tightest bit.

The SLVT share is 8.5% in the tile (2,963 of 34,692 cells) and 10.8% in the
engine's own logic (5,234 of 48,471), against the specification's 35%. Fill,
tap and decap cells are left out of both counts, and the routed netlists
hold none of them.

Clock skew
----------

The skew check fails at both corners. At SS the tiles' flops see the clock
between 529.8 and 609.7 ps and the engine's own flops between 640.8 and
686.6 ps, so the engine's column is about 80 ps late against the array and
the spread is 156.8 ps. At FF the tiles' flops lie between 344.4 and
384.6 ps and the engine's own between 349.3 and 444.7 ps, and the spread
exceeds the limit by 0.3 ps. Both misses come from the engine's own flops
that are clocked after the array.

Between neighbors, the down chain is within 23.8 ps at SS, but the up chain
reaches 39.3 ps between tiles 5 and 4 and 31.3 ps between tiles 6 and 5.
The up chain pairs each bit's launch register with every up register of the
neighbor that it reaches through the adder, so it adds the 21 ps spread of
the up registers inside a tile to the 18 ps offset between the two tiles. The tiles' own spread is 32.0 ps at SS and 17.7 ps at FF.

Lines from the SS report::

    top                     5251 flops, arrival   640.8 to   686.6 ps, spread   45.8 ps
    u_tile_4                7620 flops, arrival   577.7 to   609.7 ps, spread   32.0 ps
    u_tile_15               7620 flops, arrival   529.8 to   561.8 ps, spread   32.0 ps
    FAIL clock skew: the spread over all flops of clk and axi_clk is 156.8 ps, above 100 ps
    FAIL clock skew: up chain registers of tiles 5 and 4 differ by up to 39.3 ps, above 30 ps

Self-tests
----------

Each check fails on a broken input, and each self-test passes:

==========================  ==============================================  ==========================
Target                      Broken input                                    Failure seen
==========================  ==============================================  ==========================
``flat-timing-selftest``    tile's dn_out output delay raised to 1100 ps    8,505 bits disagree
``flat-timing-selftest``    engine's core clock at 700 ps                   3,746 bits fail flat
``flat-timing-selftest``    engine netlist missing                          missing input
``clock-skew-selftest``     skew limits of 1 ps                             tiles 0 and 1, 9.8 ps
``vt-share-selftest``       tile netlist swapped to SLVT cells              100.0% SLVT
``vt-share-selftest``       engine netlist missing                          missing input
==========================  ==============================================  ==========================

Since the real design already misses the spread limit, the skew self-test
expects the neighbor check between tiles 0 and 1, which passes at 30 ps.

Runs on the way
---------------

On the placed engine, before its clock tree, every crossing failed (setup
-582.6 ps, hold -524.3 ps at SS) because the engine's clock net had no tree
and reached the tiles between 1.9 and 3.6 ns. Those figures say nothing of
the design and were only used to bring up the scripts.

OpenSTA took over half an hour and 20 GB for one corner of the flat engine,
most of it in the mean clock arrival that the port budgets count from, so
the checks run in the router's timer, which takes about a minute and 3 GB.
On the tile alone the two timers agree within 2 ps on the input ports,
while the router's timer reads the output ports 22 to 28 ps worse and the
hold of some ``up_in`` bits up to 50 ps worse. The budgets and the flat
paths are timed by the same timer, so this does not cause a mismatch.

Not checked
-----------

Only the functional mode is timed. The shift mode, the typical corner and
crosstalk are left to sign-off. The chain head (engine to tile 0 and back)
is no tile-to-tile path and is timed by sign-off with the engine. The
whole-engine figures that the flat session also prints (setup +1.7 ps and
hold -9.9 ps at SS, hold -40.1 ps at FF on ``u_load_port.beat_data[19]``)
are outside these checks.
