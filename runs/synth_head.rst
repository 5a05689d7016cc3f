Synthesis at commit 755534b
===========================

We synthesized the tile at one, two and three keys per pass and the engine's
own logic again, from the RTL of commit 755534b, with the same script, cells
and slow corner as the first run (``runs/synth_first.rst``, which stays as the
record of that run). The tile used its constraints of commit 9bdee0c, whose
scan budgets are derived below. The default netlists of both levels, which
the layout and sign-off read, now come from this RTL. Sign-off's equivalence
check had failed before because the layout of the tile had been built from
another netlist than the one that sign-off read.

The timer column comes from the static timer at SS with ideal clocks and no
wires, and the estimate column is the synthesis estimate of the placed design.
``check_setup`` is clean in both modes at both levels.

Counts
------

======  ====  ======  ======  =========  =====  =========  ========  =========
Level   Keys  Cells   Flops   Area um2   SLVT   Setup ps   Estimate  Hold ps
                                                (timer)    ps        (timer)
======  ====  ======  ======  =========  =====  =========  ========  =========
tile    1     17,090  5,068   2,780.8    14.7%  +92.2      +10.6     -23.9
tile    2     27,489  7,620   4,398.2    16.7%  +101.3     +10.6     -23.9
tile    3     36,308  10,173  5,875.0    15.5%  +78.8      0.0       -28.6
engine  2     21,364  5,251   3,160.5    7.0%   +91.5      +2.8      -20.3
======  ====  ======  ======  =========  =====  =========  ========  =========

The engine's eight SRAMs add 17,543 um2 as before. Its hold figure counts its
own logic only. Against the tile's slow view the timer gives -108 ps of hold
into ``u_row_return`` from the tiles' ``up_out`` pins, where it takes the
view's clock-to-output as -86 ps under ideal clocks, so that figure waits for
flat timing on the routed engine.

Against the first run:

======  ====  ===============  ===============  =================
Level   Keys  Cells            Flops            Estimate ps
======  ====  ===============  ===============  =================
tile    1     20,599 → 17,090  4,674 → 5,068    +7.7 → +10.6
tile    2     33,645 → 27,489  7,003 → 7,620    +2.1 → +10.6
tile    3     47,800 → 36,308  9,332 → 10,173   -73.4 → 0.0
engine  2     27,905 → 21,364  5,466 → 5,251    +0.4 → +2.8
======  ====  ===============  ===============  =================

The tile lost 18% of its cells to the shared bank update and the work on
its critical paths, while its flops rose by 617. The engine lost 23%, mostly in the P/dS lanes, which now share one
normalizer, multiplier and adder across the S and dP steps.

Keys per pass
-------------

Two keys per pass stay. At 27,489 cells a tile they are 489 over the planned
27,000, against 9,910 under at one key and 9,308 over at three, so two keys
come nearest by difference and by ratio alike. Three keys now meet the clock
in synthesis as well (0 ps to spare in the estimate), from ``u_lanes.second_p``
into the bank update, and stay under the 54,000 limit.

Scan port budgets of the tile
-----------------------------

Each tile chain leaves through a lockup latch that opens at the falling edge,
so the old budget of 470.6 ps outside ``scan_out`` left the latch 118 ps after
that edge, less than it needs. The routed tile missed it on every chain:

.. code-block:: text

   scan_out[26] (output)                 837.86  850.93  -13.06 (VIOLATED)
   scan_out[25] (output)                 837.86  850.88  -13.01 (VIOLATED)

The tile now keeps 850 ps of the period for ``scan_out``, which is 262 ps
after the falling edge (326.5 ps outside), and ``scan_in`` takes the
neighbor's 850 ps plus 20 ps for the channel and 30 ps for neighbor skew
(900 ps), which leaves 276.5 ps to the first flop of each chain. Timed on the
same routed tile with the new constraints, ``scan_out`` has +158 ps and
``scan_in`` +57 ps. Its hold buffers on ``scan_in`` take about 140 ps of that
input path. The scan return and scan enable feed-throughs keep 470.6 ps on
each side. The sign-off configuration's functional scan entry now asks for
0.3265 ns at the outputs.

The two new budgets add up to more than a period, so the RTL's straight wire
from ``scan_in`` to ``scan_out`` missed the clock by 121 ps in synthesis,
which then reported the clock missed by 10.2%. The constraints cut that wire
while the tile has no lockup latch. The stitched tile has no such path.

Equivalence
-----------

================================  =========  ======  ==============================
Proof                             Verdict    Time    Note
================================  =========  ======  ==============================
tile, synthesized                 equal      20 s
tile, placed and stitched         equal      19 s    scan enable held low, scan_out
                                                     left out of both sides
engine, tiles as black boxes      equal      16 s    reference x may be any value
engine without P/dS unit          equal      8 s     reference x may be any value
P/dS unit alone                   equal      9 s
engine without P/dS unit          no answer  315 s   reference x must match
engine, reads decoded (trial)     equal      15 s    reference x must match
================================  =========  ======  ==============================

The engine's earlier proofs ended with no answer because of x in the
reference, not because of the unreset ``u_chain_head.read_beat``. The
reference writes x where the block register queue (``sq`` and ``sdo``, four
reads) and the drain buffer's outbox (``out_data``) read past the third entry
of a three-entry array. Their two-bit pointers are reset and wrap at 2, so
the fourth entry is never read, but under the rule that the netlist must
match every value of an x the search finds no relation between the
registers. With the P/dS unit boxed it pointed straight at that path: it
named 88 points that differ, all of them the P/dS unit's copies of the
queue's words (``u_psds.in_sq``), and ended with no answer. The checker's own
lines are kept in ``tools/equivalence_engine.txt``.

In a trial copy of the RTL in which those five reads decode entries 0 to 2
alone, the whole engine is equal in 15 s with no allowance for x and no reset
named. Until the RTL takes that change, the engine's proof lets those x take
any value. The synthesis warning on ``read_beat`` concerns four-state
simulation only: from power-up, until the first clock loads it, mux cells
give x at the inputs of the LSE/D SRAM and four more where the RTL's choice
has equal arms.

The placed tile's proof needs the flop names of synthesis, which the layout's
scan swap replaces with ``_reg`` names. On the placement without them it ended
with no answer after 13 minutes, and with them restored in the checked copy
it passes. A copy with one AND gate turned into an OR fails it.

Early sign-off
--------------

The early run on the placed tile passes lock, placement (taps), exceptions,
constrained and sdc, and so does the run on the engine's synthesized netlist
but for placement, which a netlist does not have. Both end in SIGNOFF PARTIAL.
The engine's run needs the tile's typical view, which was written with the
layout's own rule from the routed tile that gave the slow and fast views.

Not checked
-----------

Hold is not repaired in any of these netlists. The engine's hold against the
tiles and the P/dS unit's timing inside the engine wait for flat timing of
the routed levels. The placed tile whose proof is listed above was built from
the netlist of this RTL synthesized under the earlier scan budgets, so the
layout has to run again from the current netlist before the levels and
sign-off agree on one netlist.
