Chain budgets of release 2.0
============================

Release 1.0's tile padded both ends of each chain crossing. ``dn_out`` had to
arrive at least 48 ps after the mean clock (a minimum output delay of −40 ps
and the 8 ps of hold uncertainty), and ``dn_in`` still assumed only 10 ps,
so the routed tile of release 1.0 carried 1,372 hold buffers on its port
budgets: 914 on the down chain inputs, 442 on the up chain inputs and 16 on
``dn_out``. None of them is needed across the channel. Timed per bit before
any padding, the worst crossing keeps 22 ps of hold at FF with the full 30 ps
of neighbor skew (32 ps on the down chain).

For release 2.0 each budget follows from what the sending tile delivers, and
each chain is padded on one side only. The figures below come from the
router's timer unless they say otherwise, at FF with propagated clocks, and
count from the register that ``at_mean_arrival`` picks.

Measurement
-----------

We laid the 2.0 tile out once with chain minimum delays that never bind
(run L: 300 ps on every chain port), so that no repair padded a chain port
(one hold buffer in the whole tile sits on a port path). Each bit was then
timed alone against copies of the functional constraints whose four chain
minimum delays are 0, using the tile-alone session of the flat timing check
(``scripts/tile_budgets.tcl``). An output bit's hold slack is then its
earliest arrival less 8 ps. An input bit's slack, negated, is the least
minimum input delay that it takes without padding, that is its own path to
the first register against that register's hold requirement. The tree stage was read
on placement estimates, and a global route was made from it for the middle
column.

==========================  ==========  ==========  ==========  ==========  ==========
worst bit of run L (ps)     tree, FF    global      extracted   extracted   extracted,
                                        route, FF   FF          SS          OpenSTA FF
==========================  ==========  ==========  ==========  ==========  ==========
``dn_out`` earliest         71.4        73.5        63.5        136.5       77.3
arrival
``up_out`` earliest         45.2        47.9        41.3        85.1        55.1
arrival
``dn_in`` least input       27.9        30.6        19.5        12.4        19.7
delay
``up_in`` least input       1.5         −1.3        −2.9        −21.3       −2.5
delay
==========================  ==========  ==========  ==========  ==========  ==========

The two ends of a chain behave differently. ``dn_out`` spreads over 100 ps
(1% of the bits below 69.4 ps, 10% below 80.5, median 109.0), because each
down register drives its pin across the whole tile. Every ``dn_in`` bit, by
contrast, needs nearly the same, since it enters its down register straight
behind the port buffer, and most of the 55 answer and control bits need 17
to 20 ps. ``up_out`` leaves its register through the port buffer in a narrow
band (41 to 58 ps), while only a few ``up_in`` bits have a short way to the
up register.

The router's timer reads an output's hold against the reference register's
late arrival, and OpenSTA, as sign-off runs it, against its early arrival.
Outputs therefore read 14 ps later in OpenSTA at FF and 23 ps later at SS,
while inputs agree within 1 ps. Sign-off's own extraction of run A gave port
figures within 3 ps of the flow's parasitics.

The release 1.0 figure was hardly floored by its padding (review finding
N7). Its final build padded 16 ``dn_out`` bits, and the unpadded minimum of
run L, 63.5 ps, lies 0.5 ps above the 63 ps that −40 ps, the 8 ps of
uncertainty and the routing repair's 15 ps margin ask for.

Derivation
----------

The sender's check holds its earliest arrival 8 ps above the negated
minimum output delay, so a sender guarantees G = 8 ps − (minimum output
delay). The receiver takes G less the 30 ps of neighbor skew as its minimum
input delay. The repairs keep 10 ps in hand after the tree and on the
global route, and 15 ps on extracted wires, so a side stays unpadded only if
its figure clears each stage's margin.

Down chain: unpadded, the sender could guarantee at most 63.5 − 15 = 48.5 ps,
which leaves the receiver 18.5 ps against a need of 30.6 + 10 = 40.6 ps at the
global route. One side has to pad. Padding ``dn_in`` would cover nearly every
bit, so the sender pads its fast tail instead. The receiver gets 48 ps, which
is 7 ps clear of its worst stage, and the sender therefore guarantees 78 ps
(minimum output delay −70 ps).

Up chain: the sender guarantees what it delivers unpadded. 41.3 − 15 ps
leaves 26 ps, of which we keep 3 for the change between layouts, so G = 23 ps
(minimum output delay −15 ps) and the receiver takes −7 ps. The ``up_in``
bits that need more are padded by the receiver.

The shift constraints and the configuration's shift entries carry the same
four figures. With the shift constraints' old 10 ps on ``dn_in``, OpenSTA on
the committed tile finds 142 ``dn_in`` bits failing hold in shift at FF
(worst −15.7 ps, ``dn_in_ans_slot[2]``), against +22.3 ps with 48 ps
(review finding N2).

Trials
------

Every run is the whole 2.0 tile to the ECO stage from the same placement.
Runs E to G used copies of the tree, routing and ECO stages with every hold
margin at 6 ps. These copies are not part of the flow. The hold buffers are
those of ``make area-account``.

=====  =============  ==========  ================================  =====  ======  ==========
run    hold margins   budgets     port hold buffers (dn_in,         total  cells   area µm²
       (ps)           (ps)        dn_out, up_in, up_out)
=====  =============  ==========  ================================  =====  ======  ==========
1.0    10, 10, 15     10, −40,    914, 16, 442, 0                   1,372  33,258  5,465.55
                      −30, 0
L      10, 10, 15     300 each    0, 1, 0, 0                        1      31,836  5,357.14
A      10, 10, 15     40, −62,    102, 334, 139, 4                  579    32,452  5,393.48
                      −10, −12
B      10, 10, 15     33, −55,    174, 209, 125, 14                 522    32,448  5,383.56
                      −7, −15
C      10, 10, 15     48, −70,    0, 526, 118, 0                    644    32,592  5,398.48
                      −7, −15
D      10, 10, 15     45, −67,    31, 452, 117, 4                   604    32,513  5,406.69
                      −7, −15
E      6, 6, 6        34, −56,    133, 91, 12, 0                    236    31,871  5,345.42
                      0, −22
F      6, 6, 6        45, −67,    49, 237, 39, 0                    325    32,096  5,361.53
                      −7, −15
G      6, 6, 6        48, −70,    0, 352, 43, 0                     395    32,129  5,371.71
                      −7, −15
=====  =============  ==========  ================================  =====  ======  ==========

Run C is the committed set, and ``make rel20-tile`` rebuilt it with the
committed files to the same DEF. It is the only set with the stages' own
margins in which each chain is padded on its named side alone. Runs A, B and
D pad both sides of the down chain, and A, B and D also pad a few ``up_out``
bits. The repairs pad well past their margins. In run C the routed ``dn_out``
bits read at least +27.5 ps of hold slack where 15 ps was asked.

With 6 ps margins the scan links, too, lose most of their hold buffers
(about 49 against 208 to 230).

Results of the committed tile
-----------------------------

``signoff run signoff/abe_tile_rel20.toml --only timing -j 4`` (run C,
folder ``build/signoff/abe_tile-2.0.budgets``) passed corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. Setup is
+28.8 ps at SS (``scan_in[16]`` to a scan input) and hold +15.9 ps at FF on a
scan link, in both modes. Output hold at FF is
+35.9 ps (``dn_data[391]_reg`` to ``dn_out_data[391]``), and hold in shift at
SS is +35.2 ps on ``dn_in_ans_slot[2]``. The router read +21.5 ps of setup at
SS and +17.0 ps of hold at FF after routing, and the ECO stage found
nothing to repair.

We then built the 2.0 engine on this tile (``make rel20-engine``) and ran
``make flat-checks-SS flat-checks-FF`` on it with the tile's 2.0 constraints.

=========================================  ============  ============
Figure                                     SS            FF
=========================================  ============  ============
Worst setup across tiles                   +45.5 ps      +315.6 ps
Worst hold across tiles                    +170.6 ps     +77.8 ps
Chain bits failing flat                    0             0
Mismatches with the tile's budgets         0             0
Spread of clock arrival, all flops         61.3 ps       39.7 ps
Largest skew, neighbors' chain registers   19.0 ps       13.6 ps
=========================================  ============  ============

At the chain head the engine is tile 0's sender, and it now pads tile 0's
down chain inputs itself. The 2.0 engine carries 506 hold buffers there,
against 10 in release 1.0's engine. That is 11,648 fewer port hold buffers
over the array, less 496 more in the engine. Its hold at those pins reads
+61.3 ps at FF on the tile's model.

Not met and not run
-------------------

* The target of at most 343 port hold buffers a tile is missed. Run C has
  644, 47% of release 1.0's count. With the flow's margins no set of
  uniform budgets came below 522, and only the one-sided set of run C pads
  each chain on one side. With 6 ps hold margins the same budgets give 395
  (run G), and two-sided sets reach 236 (run E).
* Runs A, B and D to G were timed by sign-off only where this record says so.
  Runs E to G ran from copies of the flow's stages.
* The flat checks ran on a 2.0 engine without the 2.0 pins, spares and
  decaps, whose step files were still empty. The chain head is not among
  the flat crossings.
* Each run is one layout. The same budgets moved single bits by up to 40 ps
  between runs A to D, through the repairs' own choices.
