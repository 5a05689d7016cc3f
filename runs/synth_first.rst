First synthesis
===============

We synthesized the tile at one, two and three keys per pass and the engine's
own logic with the sixteen tiles as black boxes, from the RTL of commit
1ce6ee2. Every run maps to the slow corner (SS, 0.63 V, 100 C) with LVT, RVT
and SLVT cells mixed, under the functional constraints of its level. Registers
keep their names and polarity, and every flop is a DFFHQN cell, so the flow
can swap each one for its scan twin.

Each netlist was then read with its functional and shift constraints by the
static timer at SS. ``check_setup`` is clean in both modes at both levels.
The timer column below has ideal clocks and no wire load, and the estimate
column is the synthesis estimate of the placed design, so both are a first
look only.

Counts
------

======  ====  ======  =====  =========  =====  =========  ========  =========
Level   Keys  Cells   Flops  Area um2   SLVT   Setup ps   Estimate  Hold ps
                                               (timer)    ps        (timer)
======  ====  ======  =====  =========  =====  =========  ========  =========
tile    1     20,599  4,674  3,082.3    23.7%  +95.2      +7.7      -23.9
tile    2     33,645  7,003  4,950.9    31.6%  +82.7      +2.1      -27.5
tile    3     47,800  9,332  6,892.5    28.9%  -78.7      -73.4     -32.0
engine  2     27,905  5,466  3,935.5    8.6%   +73.8      +0.4      -20.3
======  ====  ======  =====  =========  =====  =========  ========  =========

Cells and area count standard cells only. The engine's eight SRAMs add
17,543 um2.

Keys per pass
-------------

No setting lands on 27,000 cells a tile. One key per pass is 6,401 cells
under it and two keys are 6,645 over, so by difference one key comes nearest,
by 244 cells, while by ratio two keys come nearest (1.25 against 1.31). The
two are within the spread that a change of seed or a small RTL change gives,
so the count alone does not decide between them, and two keys per pass keep
the planned throughput. Three keys (47,800) stay under the 54,000 limit but
miss timing in the bank update.

At two keys the tile has 7,003 flops against the plan's 6,200. The 32
accumulators hold 2,880 of them, the twelve slice entries 1,560, the queue of
own sums 620, the two K/V banks 512 and the down register 512.

Tile outline
------------

At two keys the tile's cells take 4,951 um2. Swapping the 7,003 flops for
scan flops adds 0.073 um2 each, 511 um2 in all, and 5,462 um2 at 54%
utilization need 10,110 um2 of core before the clock tree and repair. The
planned outline of 78 x 104 um holds 8,112 um2, so it must grow by about a
quarter, for example to 86 x 118 um.

Worst paths
-----------

In the tile at two keys, the chain add is the latest path in the estimate. It
runs from the incoming window's exponent (``up_in_data[29]``) through the
exponent compare, the alignment shift and the add into ``up_out_data[27]``,
with 2 ps to spare. The same word fails hold by 27.5 ps before layout,
because nothing but the crossing wire lies between ``up_in_*`` and the up
register:

.. code-block:: text

   up_out_data[4]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   22.03   -5.47  -27.50 (VIOLATED)
   up_out_data[75]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   22.16   -4.91  -27.07 (VIOLATED)

At three keys the bank select ``u_lanes.product_acc_bank`` fans out to every
window bank and misses by 78.7 ps into
``g_lane[10].u_accumulator.g_bank[0].magnitude_stored[18]``.

In the engine the P/dS lanes are the latest paths, from ``u_psds.neg_d[8]``
into ``u_psds.g_lane[1].u_lane.u_delta_add.mid_sum[22]`` with 0.4 ps to spare
in the estimate, and from ``u_row_return.up_data_q[106]`` into
``u_psds.g_lane[1].u_lane.dp[12]`` with 1.5 ps.

Not checked
-----------

The tile's netlist was proved equal to its RTL in 20 s. The engine's proof
found no answer in 12 minutes, with 1,290 registers of the RTL left unpaired,
and its checker asks for the reset to be named. A second attempt with both
resets held for eight clocks ran out of its budget after 41 minutes with the
same 1,290 registers open, so the engine's netlist is not proved. Synthesis
also warned that the netlist can give x at the query FIFO's SRAM inputs where
the RTL has a value, behind ``u_chain_head.read_beat``, which has no reset.
That is the first suspect.

The early sign-off run read the netlists of both levels with their
constraints. Lock, exceptions and constrained passed at both levels, and sdc
failed at both, because the configurations give no budgets for the tile's
ports and none for the engine's scan ports in functional mode. The cut
through the scan return matches no path until the tile has timing views.
Hold is not repaired anywhere, and no scan chain is stitched yet.
