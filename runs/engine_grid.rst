Engine supply grid and DRC
==========================

The engine's whole sign-off run of the first layout failed DRC with 4,922
markers in three rules, all in the supply grid's via stacks:

==========  =======  =====================================================
rule        markers  what
==========  =======  =====================================================
V6.S.1-2-3  3,983    V6 cuts 34 nm apart, 45 nm asked
M6.W.2      548      M6 landing shapes taller than 640 nm
M7.W.2      391      M7 landing shapes wider than 640 nm
==========  =======  =====================================================

The grid then went from the M8 and M9 mesh straight down to the tiles' M6
straps (``add_pdn_connect -layers {M6 M9}``) and to the column's M5 straps
(``{M5 M8}``) in one stack each. A stack's landing shapes on the layers in
between take the size of the crossing, so an M9 strap 1.6 um wide left an
M7 shape 1.58 um across a vertical layer, and an M8 strap an M6 shape 1.6 um
tall on a horizontal one. Both layers allow 640 nm across their direction.
In a probe of the GDS the V6 cuts of the tile stacks were bars 288 nm long
with 34 nm between them, since the array's cut pitch (0.114 um) had been
taken for the square cuts of V7 and V8 only.

Fix
---

``flow/engine/pdn.tcl`` now joins only neighbouring layers, with straps on
each: M5 (0.12 um at 5.4 um, as before), M6 (0.288 um at 10.8 um, outside
the tiles), M7 (0.544 um at 10 um, over the whole die and so over the tiles),
and the M8 and M9 mesh (1.6 um at 20 um). The tiles' M6 straps connect to
the M7 straps. Every landing shape on M6 and M7 is now inside a strap that is
narrower than the rule, and the V6 arrays get a cut pitch of 0.34 x 0.08 um,
which leaves 52 and 48 nm between bars. A first trial showed six V6 markers
4 nm apart at a tile's east edge, where one M7 strap crossed both the tile's
M6 strap and the engine's own at the same height. The tiles' macro grid now
has a halo of 1.08 um, which keeps the engine's M6 straps off the tile.

We judged the fix with a DRC-only run of the grid alone (the floorplan and
grid stages, streamed with the tiles and SRAMs empty, through a scratch
configuration with the engine's limits, ``--only drc``):

==============================  ===========  ===============
sign-off DRC                    first grid   grid of today
==============================  ===========  ===============
V6.S.1-2-3                      3,983        0
M6.W.2                          548          0
M7.W.2                          391          0
rules beyond a stock block's    3            0
==============================  ===========  ===============

The check ran the deck on 497 of the 2,485 windows, as the whole run does
with its default draw. It also reported that the empty GDS differs from the database's cells, which is
expected of that trial. The markers that remain (63,604 in five rules) lie in
rules that stock blocks break too, which sign-off does not judge. On the
routed engine the grid is judged again by the whole run of ``make signoff``.

The M7 straps take about 5% of M7's tracks over the tiles, where the engine
routes on M7 alone. The engine's own IR drop with the new grid is read in the
whole run.
