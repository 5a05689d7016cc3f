First routed tile
=================

We took the placed tile through the clock tree, routing, fill and GDS with
``flow/tile/cts.tcl`` and ``flow/tile/route.tcl``, then ran the whole sign-off
command on it. The tree is built from BUFx12 (SLVT) with wires estimated on
M5 and a skew limit of 30 ps. After the tree the functional constraints are
read again, so that the port budgets count from the tree's mean arrival.
Setup is repaired at SS, hold at SS and FF with the scan enable left free, and
the routed tile gets a last round of repair on its extracted wires. Global
routing never overflowed (at most 20 gcell edges over their adjusted
capacity, all with free tracks), and the router ended every run with no
marker. The whole stage chain from floorplan to GDS takes about three minutes
on eight threads.

Sign-off runs
-------------

The first run read 12,129 of 34,392 nets without parasitics, so hold, power
and IR drop were judged on wrong or missing loads. The sign-off extractor
writes every instance name escaped, and the timer could not find the scan
flops by those names. The database keeps the brackets of a register's bit
index escaped (``dn_ans_ds\[0\]$_DFF_P_``), but the scan swap had created each
scan flop under the timer's bare name (``dn_ans_ds[0]$_DFF_P_``). The first
guess, the dollar sign of the synthesis suffix, was wrong: a flop renamed to
``up_out_kind`` collided with its own output net in the netlist reader, and
renames to ``dn_ans_ds_reg[0]`` and ``dn_ans_ds[0]_reg`` with bare brackets
still left 12,356 and 13,355 nets unannotated. The swap now takes the name
from the database and puts ``_reg`` in place of the suffix, and all nets
annotate.

The same run also failed equivalence, because synthesis rewrote its netlist
during the run. Each level now starts from a copy of its synthesized netlist
(``build/phys/LEVEL/synth.v``), which the sign-off configuration names.

============================  ==================  ==================
item                          first run           last run
============================  ==================  ==================
nets without parasitics       12,129              0
setup at SS (worst)           +7.1 ps             +29.8 ps
hold (worst)                  -8.7 ps at FF,      +13.5 ps
                              52 ends
slew over the limit           1 pin, 320.1 ps     11 scan-enable
                                                  pins, 350.3 ps
equivalence                   failed (netlist     passed
                              changed mid-run)
power and IR drop             not run (error)     9.60 mW, 0.158%
lockup latches not allowed    32                  32
============================  ==================  ==================

The last run passed placement, grid, routing (no marker, 264,098 um of wire),
DRC, LVS, parasitics, slack at SS, TT and FF in both modes, clocks (skew
31.9 ps, mean latency 177 ps, port registers within 18.8 ps of the mean,
clock slew 43 ps), equivalence, the RTL comparison, gate-level simulation,
power and IR drop (0.158% against the tile's 0.5%). The tile holds 34,692
placed cells at 68.5% utilization.

The hold misses of the first run were input-port paths (``dn_in_data[434]``
to its down register) whose nets had no wire load in sign-off. A later run
with correct names showed two misses of 5.9 ps from ``up_in_data`` to the up
register at FF. Our timer counts port delays from a derated reference clock
and read those paths about 14 ps better than sign-off, so the routed repair
now keeps 15 ps of hold in hand.

The slew misses are on the scan enable tree, which the repairs passed over
while the enable was held by case analysis. Our timer read 141 ps at the
worst of these pins. The routing stage now repairs limits with the enable
free, and an electrical-only sign-off run on a tile routed that way passed.
The engine was built on the tile of the last whole run, so that tile stays
the one signed off until both levels are run again.

Open
----

* The 32 lockup latches need an ``[[allow]]`` entry of kind latch in the
  tile's sign-off configuration.
* The shift-mode input delay of 10 ps (min) on the down chain is above the
  sign-off bar of 0, a constraints matter.
