Hold repair of release 2.0
==========================

The chain budgets of the run record *Chain budgets of release 2.0* left the
tile with 644 port-budget hold buffers under the flow's own repairs, against
the target of 343. Two causes showed in that record. The repairs padded with
plain buffers of a few picoseconds each, because the platform bars every
``xp`` cell and with them the hold buffers ``HB1xp67`` to ``HB4xp67``, and
padded ``dn_out`` bits ended at +27.5 ps of slack where 15 ps was asked.
The tile's repairs also kept 10 and 15 ps of hold margin, on the assumption
that sign-off reads hold at the ports about 14 ps worse than the router's
timer. Timed port by port, sign-off reads the inputs within 1 ps of the
router and the outputs 14 ps later.

Release 2.0 therefore frees the hold buffers for every repair at both levels
(``flow/rel20/hold.tcl``, called after each stage's list of barred cells),
and the tile's repairs keep 6 ps at every stage. The first trial with the
hold buffers had one of them drive the tile's ``scan_en_out``, whose load in
the engine (31.1 fF) then broke the buffer's 23.0 fF limit in every ECO
round. The step now keeps the nets from the output ports' own buffers to the
ports out of repair.

Each trial is the whole 2.0 tile with spares and decaps, eight layout
threads, counted by ``make rel20-area-account`` and
``scripts/count_hold_buffers.py``.

=================================  ================  =========  =====================================
trial                              down budgets      port hold  by bus
                                   (out, in)         buffers
=================================  ================  =========  =====================================
committed budgets, 1.x repairs     −70, 48 ps        644        (budget record, run C)
hold buffers freed                 −70, 48 ps        443        ``dn_out_data`` 248, ``up_in_*`` 267
and 6 ps margins                   −70, 48 ps        258        ``dn_out_data`` 179, ``up_in_*`` 139
and port nets kept                 −70, 48 ps        349        ``dn_out`` 195, ``up_in_*`` 154
down guarantee 74 ps               −66, 44 ps        283        ``dn_out`` 205, ``up_in_*`` 146,
                                                                ``dn_in_tag`` 1
=================================  ================  =========  =====================================

The last set is the one committed. With it the router read +21.1 ps of setup
at SS and +10.1 ps of hold at FF after routing, and the ECO stage had
nothing to repair. The engine built on the tile before the last change
(hold buffers, 6 ps margins, port nets kept) routed with nothing for its ECO
stage to repair, and its repairs took 3,411 hold buffers on port budgets,
among them the chain head's, against 3,026 in 1.0's engine.

One ``dn_in_tag`` bit of the committed trial takes a hold buffer, so the
down chain is padded on the receiver's side for that one bit. The sign-off
command's timing of the tile with the freed hold buffers and 6 ps margins
(``--only timing``, before the port nets were kept) passed its slack check in
both modes. The whole release build is the measure of the committed set.
