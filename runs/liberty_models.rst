Liberty models against their routed levels
==========================================

Each level's Liberty model at SS and at FF was timed against the routed level
it stands for, at the same corner, one corner a session. The tile's models are
the ones that the tile's layout flow writes and that every engine run reads.
The engine's models were written by ``make handoff``. Both levels come from
the last complete layout run, kept as copies of its routed databases: the tile
routed at 18:51 UTC on 2026-12-20 (``final.v`` with SHA-256 ``9c08a943...``,
its models written at 18:51 and 18:52) and the engine routed at 19:43 UTC on
the same tile (``final.v`` with SHA-256 ``f0f07bd6...``). The manifest of the
trial hand-off checks both netlists against the checksums that the routing
logs recorded. These are the databases from before the clock balance on
global routes, so the figures below must be run again on the final build.

Final build
-----------

``make handoff`` and ``make handoff-check`` ran again on the layouts of the
``make signoff`` run from a clean checkout of commit 807ee4c (tile and engine
routed between 00:03 and 00:17 UTC on 2026-12-21; the manifest matched each
``final.v`` and ``final.def`` to the checksum that its stage's log recorded).
All 112 checks pass. The largest difference is 2.33 ps, within 1% of the
level's 627.5 ps, at the tile's ``up_in_data[0]`` setup at SS, whose path
ends at another register than at FF; every other difference is under 1.1 ps.
The engine's models meet every port budget at both corners; the tightest
are the store outputs, early, at +25.8 ps at FF, and the load inputs' hold at
+16.9 ps at FF. As before the models read the outputs 34 to 68 ps tighter
than the level, which credits the clock path shared with the reference
register.

How the models were compared
----------------------------

``make handoff-check`` runs two sessions a level and corner. The first reads
the routed database with its parasitics and the functional constraints, with
no driving cell on the clock ports, as the models are written. The second
reads the model alone, in a top that holds one instance of it, under the same
constraints with the clocks propagated. At each port listed in
``flow/handoff/liberty_ports.txt`` (10 of the tile, 18 of the engine, each
interface represented) both sessions set the port delay to 0 from the
clock's edge and drop the uncertainty, then read the worst path. From it they
take the setup and hold time that an input needs against the clock pin, and
the late and early time from the launching clock edge to an output. The
check fails where the model and the level differ by more than 2 ps or 1% of
the level's value, whichever is larger.

All 112 checks pass. The largest difference is 0.96 ps (``s_axi_rdata[0]``,
early, SS). The tile's models of the current rebuild (routed at 22:15 UTC,
``final.v`` ``37f92c20...``) were compared the same way and also pass, within
0.99 ps.

::

    PASS liberty models: abe_tile SS: 20 checks within tolerance
    PASS liberty models: abe_tile FF: 20 checks within tolerance
    PASS liberty models: abe_engine SS: 36 checks within tolerance
    PASS liberty models: abe_engine FF: 36 checks within tolerance

In the tables, "level" is the routed level's value in ps and "diff" is the
model's value less the level's. Negative setup means that the data may
arrive after the clock edge at the pin, because the clock reaches the
registers later through the level's own tree.

======================  ======  =========  =======  =========  =======
port                    check    SS level  SS diff   FF level  FF diff
======================  ======  =========  =======  =========  =======
``dn_in_data[0]``       setup      -14.54    +0.04     -27.84    +0.02
``dn_in_data[0]``       hold       102.39    -0.02      78.20    -0.02
``dn_in_ans_valid``     setup       -6.78    +0.03     -30.98    +0.02
``dn_in_ans_valid``     hold        75.38    -0.02      73.24    -0.02
``up_in_data[0]``       setup      625.95    +0.46     325.10    +0.23
``up_in_data[0]``       hold        -1.34    -0.02      23.72    -0.01
``up_in_valid``         setup      188.52    +0.06      89.77    +0.04
``up_in_valid``         hold       -10.99    -0.03      21.00    -0.02
``dn_out_data[0]``      late       455.38    +0.40     246.15    +0.22
``dn_out_data[0]``      early      384.80    -0.00     209.83    -0.13
``dn_out_ans_valid``    late       620.54    +0.66     339.02    +0.40
``dn_out_ans_valid``    early      513.53    -0.05     285.79    -0.04
``up_out_data[0]``      late       308.92    -0.00     173.91    +0.24
``up_out_data[0]``      early      263.06    -0.15     150.73    -0.05
``up_out_valid``        late       318.81    +0.01     181.84    +0.29
``up_out_valid``        early      264.88    -0.06     155.98    -0.15
``scan_in[0]``          setup        2.29    +0.04     -20.27    +0.03
``scan_in[0]``          hold        70.83    -0.03      62.59    -0.02
``scan_out[0]``         late       302.57    +0.12     177.74    +0.23
``scan_out[0]``         early      240.30    -0.33     145.00    -0.01
======================  ======  =========  =======  =========  =======

======================  ======  =========  =======  =========  =======
port                    check    SS level  SS diff   FF level  FF diff
======================  ======  =========  =======  =========  =======
``ld_valid``            setup     -234.34    -0.39    -203.89    -0.48
``ld_valid``            hold       485.25    +0.29     352.97    +0.42
``ld_data[0]``          setup     -336.60    -0.02    -271.77    -0.16
``ld_data[0]``          hold       479.37    -0.08     353.77    +0.09
``ld_data[511]``        setup     -322.95    +0.21    -265.17    -0.08
``ld_data[511]``        hold       463.20    -0.20     349.62    -0.07
``ld_ready``            late       899.05    +0.43     553.57    +0.52
``ld_ready``            early      781.79    -0.63     488.99    -0.39
``st_ready``            setup     -175.37    -0.06    -180.57    -0.04
``st_ready``            hold       498.00    +0.07     361.54    +0.04
``st_valid``            late       922.35    +0.28     562.27    +0.57
``st_valid``            early      805.58    -0.75     496.62    -0.36
``st_data[0]``          late       888.99    +0.39     542.76    +0.51
``st_data[0]``          early      783.59    -0.08     481.61    -0.34
``st_data[63]``         late       918.10    +0.23     553.77    +0.57
``st_data[63]``         early      804.18    -0.79     491.08    -0.32
``st_last``             late       921.01    +0.24     560.92    +0.57
``st_last``             early      804.84    -0.89     495.83    -0.30
``s_axi_awvalid``       setup     -196.59    +0.17    -125.21    +0.13
``s_axi_awvalid``       hold       488.15    -0.12     269.18    -0.07
``s_axi_awaddr[11]``    setup     -392.30    -0.30    -216.16    -0.41
``s_axi_awaddr[11]``    hold       536.68    +0.16     292.04    +0.19
``s_axi_wdata[0]``      setup     -368.58    +0.25    -206.16    +0.17
``s_axi_wdata[0]``      hold       509.16    -0.22     280.65    -0.19
``s_axi_arvalid``       setup     -241.32    -0.41    -143.17    -0.20
``s_axi_arvalid``       hold       533.91    +0.34     287.74    +0.20
``s_axi_rready``        setup     -335.89    -0.26    -195.76    +0.06
``s_axi_rready``        hold       509.17    +0.17     280.54    +0.19
``s_axi_awready``       late      1013.69    +0.06     514.74    +0.15
``s_axi_awready``       early      881.60    -0.70     455.54    -0.19
``s_axi_rdata[0]``      late       937.56    +0.06     486.28    +0.17
``s_axi_rdata[0]``      early      822.74    -0.96     431.45    -0.34
``s_axi_rvalid``        late       955.07    +0.31     494.06    +0.15
``s_axi_rvalid``        early      833.50    -0.59     437.99    -0.20
``irq``                 late      1034.08    +0.11     528.12    +0.18
``irq``                 early      906.89    -0.89     469.18    -0.33
======================  ======  =========  =======  =========  =======

What the models hold
--------------------

The setup and hold arcs of both models hold the constraints' 5% on-chip
variation. The clock-to-output arcs do not: timed alone with every derate
set to 1, the engine's model gives exactly 1/1.05 of its late and 1/0.95 of
its early clock-to-output times, and its setup and hold times do not move.
The level above derates those arcs as its own cells, which is how the engine
reads the tile's model, so the comparison above runs with the derates of the
constraints in both sessions.

Port budgets of the engine's models
-----------------------------------

``make handoff`` also times each engine model alone against its port
budgets. The constraints count the budgets from the clock's arrival at one
register near the mean of the tree, so the model's session takes that
register's early and late arrival from the routed engine at the same corner
and adds it to the port delays. Every group meets its budgets at both
corners. The figures beside them are the routed level's own slack under the
same constraints.

================  ======  =========  =========  =========  =========
group             check    SS model   SS level   FF model   FF level
================  ======  =========  =========  =========  =========
load_inputs       setup      118.47     119.27     332.05     332.74
load_inputs       hold        91.60      90.00      24.42      23.04
load_outputs      late       372.52     427.07     512.88     548.70
load_outputs      early       93.33     148.08      34.68      70.38
store_inputs      setup       59.33      61.06     307.94     309.71
store_inputs      hold       110.30     108.80      33.26      31.71
store_outputs     late       321.02     381.35     496.64     535.88
store_outputs     early       82.13     142.44      21.94      60.96
control_inputs    setup      722.19     724.08     973.29     975.70
control_inputs    hold        65.86      64.75      23.83      22.83
control_outputs   late       778.67     849.27    1008.19    1044.33
control_outputs   early      104.96     175.28      50.58      86.87
================  ======  =========  =========  =========  =========

The inputs agree within 2.5 ps. At the outputs the model reads 36 to 71 ps
less slack than the level, because the level's check credits the clock path
that the launching register shares with the reference register (clock
reconvergence pessimism, 54.1 ps at ``ld_ready`` at SS). A receiver in the
cluster shares none of the engine's own tree, so the model's figure is the one
that the cluster sees. The tightest are ``store_outputs`` early at FF (+21.9
ps) and ``control_inputs`` hold at FF (+23.8 ps).

Self-tests
----------

``make handoff-selftest`` runs each check on a doctored input. The engine's SS
model with 10 ps added to the setup tables of ``ld_data[0]``, and the same
model with 400 ps added to the clock-to-output tables of ``ld_ready``, fail::

    FAIL liberty models: abe_engine SS, doctored: 1 of 36 checks, such as ld_data[0] setup +9.98 ps against 3.37
    FAIL port budgets: abe_engine SS, doctored: 1 of 12, such as load_outputs late -47.48 ps

Not checked
-----------

Only the listed ports were compared, not every arc of the models. The
scan-return and scan-enable feed-throughs of the tile (combinational arcs)
and the tile's typical model, which sign-off reads for its typical corner,
were not compared. The models describe the functional mode only. The
engine's paths into and out of its SRAMs rest on the SRAMs' typical view, so
any arc of the engine's models that ends at an SRAM is an estimate. The worst
paths at the listed ports all start or end at flops.
