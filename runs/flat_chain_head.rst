Flat timing of the chain head
=============================

The chain head is the engine's logic at the south end of its west column,
beside tile 0. The chain head's down register and the P/dS unit's answer
register drive tile 0's ``dn_in`` ports, the row return's input register
captures tile 0's ``up_out`` ports, and the engine's ``scan_in[31:0]`` ports
feed tile 0's 32 scan chains. Until now the flat session timed only the 15
crossings between tiles. The engine's own sign-off times the head against
tile 0's Liberty view, which holds the tile's real paths, so nothing compared
the head with the tile's chain budgets.

How the head is timed
---------------------

The flat checks now run a third session ahead of the flat one. It reads the
engine alone, with every tile as a box (the timing model that the tile's
budget session writes, with all its arcs cut), and puts the budgets of a
neighboring tile on tile 0's chain pins. Where the engine sends (``dn_in``
and ``scan_in``), it gets the partner port's output budget (``dn_out`` and
``scan_out``), and where it receives (``up_out``), the partner's input budget
(``up_in``). The tile's budget session reads these delays back from the timer
port by port, so they follow the tile's constraint file however it derives
them. They count from the mean clock arrival at the engine's own registers,
as the engine's port budgets do.

A head bit meets the budgets when the engine's side and tile 0's side both
meet them. Its flat slack is the worst slack at tile 0's leaf pins of the
bit, which every path across the bit passes, as for the crossings between
tiles. The head has 745 bits (567 down, 146 up and 32 scan), and the four
``dn_in_id`` bits are tied off and untimed on both sides.

``FLAT_CHAIN_HEAD=judge`` fails the check on a head bit that fails flat or
disagrees with the budgets. The default, ``report``, prints the head's table
and a line that says it was not judged, and leaves the verdict to the
crossings between tiles. Releases 1.0 and 1.1 were laid out without the
head's budgets and miss them (below), so their checks keep the default and
their result lines are unchanged. Release 2.0's flat checks must judge the
head.

Results on the layouts of release 1.1
-------------------------------------

All figures come from ``make eco-flat-checks`` and ``make flat-checks`` on
copies of the tile, the ECO'd engine and the base engine of the release run
of commit 068781e (netlists equal by checksum to that run's hand-off), with
the tile's constraints of release 1.0 and 2 threads.

============================================  ==============  ==============
Figure, ECO'd engine (release 1.1)            SS              FF
============================================  ==============  ==============
Head bits timed                               741 of 745      741 of 745
Worst flat setup at the head                  +173.8 ps       +417.6 ps
Worst flat hold at the head                   +137.6 ps       +47.5 ps
Head bits failing flat                        0               0
Engine's worst setup against the budgets      +49.2 ps        +186.0 ps
Engine's worst hold against the budgets       -30.6 ps        -46.4 ps
Head bits that disagree with the budgets      68              397
Crossings between tiles                       pass            pass
============================================  ==============  ==============

The table of the flat session at each corner::

    Flat timing of the chain head, the engine against tile 0       (SS)
    tiles  chain      setup_ps      hold_ps  failing mismatches
    top-0  down          477.9        147.3        0          0
    0-top  up            734.3        137.6        0         67
    top-0  scan          173.8        146.4        0          1

    Flat timing of the chain head, the engine against tile 0       (FF)
    tiles  chain      setup_ps      hold_ps  failing mismatches
    top-0  down          814.6         61.2        0        248
    0-top  up            948.8         47.5        0        146
    top-0  scan          417.6         60.4        0          3

The base engine of release 1.0 gives the same picture: 68 mismatches at SS
and 396 at FF, an engine's worst hold of -30.8 ps at SS and -46.3 ps at FF,
and a worst flat hold of +47.5 ps at FF. Every mismatch at either corner and
in either engine is a hold that fails the budgets yet meets flat.

Why the engine misses the budgets
---------------------------------

On the up chain the budget view starts each bit at the reference register's
early clock arrival less 30 ps, and the row return's register captures it on
its late arrival. The reference register's late and early arrivals differ by
78.8 ps at SS, which is the on-chip variation over the engine's clock
insertion of about 640 ps, and the timer gives no reconvergence credit to a
path that starts at an input delay. Four hold buffers (100 ps) are not
enough for that. Lines from ``head_worst_hold.rpt`` at SS::

    598.1 ^ u_query_fifo.hold_data[378]_reg/CLK (SDFHx1_ASAP7_75t_R)
    568.1 v input external delay
    669.5 v u_row_return.up_data_q[7]_reg/D (SDFHx1_ASAP7_75t_R)
    686.6 ^ u_row_return.up_data_q[7]_reg/CLK (SDFHx1_ASAP7_75t_R)
    -30.6   slack (VIOLATED)

In the flat timing the same bit starts at tile 0's up register, clocked at
579.2 ps, and keeps +137.6 ps.

On the down chain at FF the engine's down register stands beside tile 0 and
reaches ``dn_in_data`` through one inverter, 45.9 ps after its clock. A
tile's ``dn_out`` crosses the whole tile and promises at least 40 ps after
its mean clock, and against that promise the engine is up to 16.9 ps early
(``dn_in_data[506]``). Flat, tile 0's own input path adds its delay and the
bit keeps +68.8 ps. The few scan bits miss for the reason of the up chain,
since an engine ``scan_in`` port's input delay also starts from the
reference register's early arrival.

So the head of release 1.1 is safe by its flat timing, but its engine does
not keep the tile's sender promise on the down chain at FF and can not take
the tile's up window with the receiver's budget at either corner. For
release 2.0 the engine's constraints must carry these budgets at tile 0's
pins, so that its layout pads the head's hold (about 17 ps on the down bits
and 46 ps on the up bits at FF), or the rule for the head must name the
engine's own figures.

Before and after
----------------

The crossings between tiles keep every figure and result line of the old
session on the same layouts, and the head adds its table and one line.

===============================  ===========================  ==========================================
Run on the release 1.1 layouts   before                       after
===============================  ===========================  ==========================================
``make eco-flat-checks``, SS     PASS flat checks             PASS flat checks, head not judged (68)
``make eco-flat-checks``, FF     PASS flat checks             PASS flat checks, head not judged (397)
``make flat-checks``, SS / FF    PASS flat checks             PASS flat checks, head not judged (68/396)
``FLAT_CHAIN_HEAD=judge``, SS    head not timed               FAIL, chain head budgets disagree, 68 bits
``FLAT_CHAIN_HEAD=judge``, FF    head not timed               FAIL, chain head budgets disagree, 397 bits
===============================  ===========================  ==========================================

The judged runs are ``make -k flat-timing FLAT_CHAIN_HEAD=judge`` on the
ECO'd engine. The tile's session now also writes the box model (about 20 s),
and the head's session takes about 10 s. On an otherwise idle core,
``make flat-timing-SS`` on the base engine took 2 min 11 s on 2 threads,
against 1 min 46 s for the session of release 1.x.

Self-tests
----------

``make flat-timing-selftest`` ran on the base engine of the same build, and
every case failed as it must.

==============================================  ============================================
Broken input                                    Failure seen
==============================================  ============================================
tile's dn_out output delay raised to 1100 ps    8,505 bits disagree between tiles
engine's core clock at 700 ps                   3,842 bits fail flat between tiles
engine netlist missing                          missing input
1000 ps minimum delay through tile 0's          146 head bits fail flat and 80 disagree,
``up_out`` pins, flat session only, judged      every crossing between tiles passes
==============================================  ============================================

The last case is the head's own. No crossing between tiles passes through
tile 0's ``up_out`` pins, and the session of release 1.x, run at SS on the
same input, passed it while the whole engine's hold read -862.4 ps.
``make clock-skew-selftest`` also passed with the new budget sessions.

Not checked
-----------

Only the functional mode is timed. The scan return and scan enable
feed-throughs have no budget pair in the flat session, between tiles or at
the head, and the end of the chain at tile 15 (its tied ``up_in`` and open
``dn_out``) carries no crossing. In the head session tile 0's ``up_out``
pins are ideal sources, so the engine's first cell sees a sharp edge. We
expect that to leave its budget hold a few picoseconds pessimistic and its
setup a few optimistic, but did not measure it. The clock skew check pairs neighboring tiles only, so the skew
between the engine's chain registers and tile 0's is not checked against
the 30 ps that the budgets allow.
