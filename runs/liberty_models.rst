Liberty models against their routed levels
==========================================

Each level's Liberty model at SS and at FF was timed against the routed level
it stands for, at the same corner, one corner a session. The tile's models are
the ones that the tile's layout flow writes and that every engine run reads.
The engine's models are written by ``make handoff``.

Release build
-------------

The figures below come from ``make handoff`` and ``make handoff-check`` on the
layouts of the release run, ``make signoff`` with ``SIGNOFF_RELEASE=1`` from a
clean checkout of commit 99dcb6b with an empty build folder (tile routed at
07:38 and engine at 07:42 UTC on 2026-12-21; the manifest matched each
``final.v`` and ``final.def`` to the checksum that its stage's log recorded).
``scripts/liberty_tables.py`` wrote the tables from the check's report.

All 112 checks pass. The largest difference is 2.33 ps, within 1% of the
level's 627.5 ps, at the tile's ``up_in_data[0]`` setup at SS, whose path
ends at another register than at FF; every other difference is 1.10 ps or less.
The engine's models meet every port budget at both corners; the tightest
are the store inputs' and the load inputs' hold at FF (+16.8 and +16.9 ps)
and the store outputs, early, at FF (+25.8 ps). As before the models read
the outputs 33 to 68 ps tighter than the level, which credits the clock
path shared with the reference register.

The same check on the layouts of the ``make signoff`` run of commit
807ee4c, the run of record, also passed all 112 checks, and every figure
that was kept of it (the largest difference, 2.33 ps at the same arc; the
tightest budgets, +25.8 and +16.9 ps at FF; the outputs 34 to 68 ps
tighter) agrees with the release build. Its full tables were not kept.
The release run rebuilt the same layout: its sign-off figures equal the
record. Earlier runs of the check on development layouts of 2026-12-20
passed too, within 0.99 ps.

::

    PASS liberty models: abe_tile SS: 20 checks within tolerance
    PASS liberty models: abe_tile FF: 20 checks within tolerance
    PASS liberty models: abe_engine SS: 36 checks within tolerance
    PASS liberty models: abe_engine FF: 36 checks within tolerance
    PASS port budgets: abe_engine SS: 12 groups and checks met
    PASS port budgets: abe_engine FF: 12 groups and checks met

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

In the tables, "level" is the routed level's value in ps and "diff" is the
model's value less the level's. Negative setup means that the data may
arrive after the clock edge at the pin, because the clock reaches the
registers later through the level's own tree.

The tile:

====================  =====  ========  =======  ========  =======
port                  check  SS level  SS diff  FF level  FF diff
====================  =====  ========  =======  ========  =======
``dn_in_data[0]``     setup     38.92    +0.04     -5.34    +0.03
``dn_in_data[0]``     hold      89.85    -0.02     71.07    -0.02
``dn_in_ans_valid``   setup      2.31    +0.03    -24.12    +0.02
``dn_in_ans_valid``   hold      68.59    -0.02     67.94    -0.01
``up_in_data[0]``     setup    627.53    -2.33    325.58    -0.51
``up_in_data[0]``     hold       7.82    -0.01     31.40    -0.01
``up_in_valid``       setup    159.61    +0.05     57.51    +0.03
``up_in_valid``       hold      -9.45    -0.02     28.34    -0.03
``dn_out_data[0]``    late     574.89    +0.13    299.46    +0.21
``dn_out_data[0]``    early    477.44    -0.00    258.55    -0.00
``dn_out_ans_valid``  late     640.35    +1.10    340.08    +0.45
``dn_out_ans_valid``  early    522.81    -0.44    283.67    -0.04
``up_out_data[0]``    late     340.02    +0.27    196.26    +0.32
``up_out_data[0]``    early    290.50    -0.03    170.78    -0.02
``up_out_valid``      late     329.94    +0.11    191.21    +0.18
``up_out_valid``      early    275.98    -0.09    163.82    -0.09
``scan_in[0]``        setup      9.02    +0.04    -21.64    +0.03
``scan_in[0]``        hold      60.69    -0.02     63.48    -0.02
``scan_out[0]``       late     303.11    +0.37    175.86    +0.15
``scan_out[0]``       early    237.61    -0.28    142.01    -0.01
====================  =====  ========  =======  ========  =======

The engine:

====================  =====  ========  =======  ========  =======
port                  check  SS level  SS diff  FF level  FF diff
====================  =====  ========  =======  ========  =======
``ld_valid``          setup   -214.02    -0.01   -189.52    -0.27
``ld_valid``          hold     496.48    +0.21    347.87    +0.23
``ld_data[0]``        setup   -345.31    +0.28   -270.68    -0.06
``ld_data[0]``        hold     475.03    -0.17    347.34    -0.08
``ld_data[511]``      setup   -341.81    +0.26   -264.94    +0.07
``ld_data[511]``      hold     469.10    -0.35    343.91    -0.17
``ld_ready``          late     949.85    +0.47    560.43    +0.55
``ld_ready``          early    815.44    -0.68    493.86    -0.04
``st_ready``          setup   -183.91    +0.34   -178.60    +0.12
``st_ready``          hold     507.43    -0.23    359.34    -0.03
``st_valid``          late     930.80    +0.38    552.38    +0.49
``st_valid``          early    797.56    -0.54    486.55    -0.38
``st_data[0]``        late     908.11    +0.45    539.00    +0.66
``st_data[0]``        early    778.28    -0.15    476.21    -0.13
``st_data[63]``       late     889.75    +0.47    534.39    +0.41
``st_data[63]``       early    765.99    -0.56    471.19    -0.27
``st_last``           late     911.32    +0.37    546.13    +0.49
``st_last``           early    779.95    -0.53    481.86    -0.38
``s_axi_awvalid``     setup   -240.26    +0.13   -210.88    +0.09
``s_axi_awvalid``     hold     508.03    -0.19    351.20    -0.06
``s_axi_awaddr[11]``  setup   -361.56    +0.05   -270.13    -0.12
``s_axi_awaddr[11]``  hold     503.69    -0.14    352.39    -0.04
``s_axi_wdata[0]``    setup   -368.50    +0.03   -274.70    -0.14
``s_axi_wdata[0]``    hold     513.54    +0.00    357.13    +0.04
``s_axi_arvalid``     setup   -214.84    +0.27   -196.07    +0.13
``s_axi_arvalid``     hold     502.02    -0.31    347.48    +0.12
``s_axi_rready``      setup   -303.19    +0.09   -248.99    -0.15
``s_axi_rready``      hold     485.33    -0.15    344.17    +0.13
``s_axi_awready``     late     960.85    +0.67    559.57    +0.44
``s_axi_awready``     early    822.97    -0.66    495.62    -0.49
``s_axi_rdata[0]``    late     908.03    +0.71    539.90    +0.37
``s_axi_rdata[0]``    early    786.72    -0.36    478.57    -0.31
``s_axi_rvalid``      late     965.00    +0.67    562.36    +0.44
``s_axi_rvalid``      early    826.15    -0.66    498.07    -0.49
``irq``               late     986.03    +0.68    571.18    +0.42
``irq``               early    860.29    -0.54    507.98    -0.41
====================  =====  ========  =======  ========  =======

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

===============  =====  ========  ========  ========  ========
group            check  SS model  SS level  FF model  FF level
===============  =====  ========  ========  ========  ========
load_inputs      setup    130.31    130.82    338.33    338.59
load_inputs      hold      75.28     74.47     16.94     16.28
load_outputs     late     297.26    348.90    489.32    523.04
load_outputs     early    154.39    206.24     59.01     92.21
store_inputs     setup    100.07    100.99    327.37    328.13
store_inputs     hold      72.90     72.15     16.83     16.27
store_outputs    late     316.30    367.92    496.31    529.95
store_outputs    early     85.79    137.48     25.82     59.41
control_inputs   setup    741.07    742.30    976.36    977.46
control_inputs   hold      72.55     71.68     18.27     17.61
control_outputs  late     820.47    888.65   1025.07   1068.26
control_outputs  early    115.92    183.78     43.37     85.65
===============  =====  ========  ========  ========  ========

The inputs agree within 1.3 ps. At the outputs the model reads 33 to 68 ps
less slack than the level, because the level's check credits the clock path
that the launching register shares with the reference register (clock
reconvergence pessimism). A receiver in the cluster shares none of the
engine's own tree, so the model's figure is the one that the cluster sees.

Self-tests
----------

``make handoff-selftest`` runs each check on a doctored input. The engine's SS
model with 10 ps added to the setup tables of ``ld_data[0]``, and the same
model with 400 ps added to the clock-to-output tables of ``ld_ready``, fail::

    FAIL liberty models: abe_engine SS, doctored: 1 of 36 checks, such as ld_data[0] setup +10.28 ps against 3.45
    FAIL port budgets: abe_engine SS, doctored: 1 of 12, such as load_outputs late -122.74 ps

Not checked
-----------

Only the listed ports were compared, not every arc of the models. The
scan-return and scan-enable feed-throughs of the tile (combinational arcs)
and the tile's typical model, which sign-off reads for its typical corner,
were not compared. The models describe the functional mode only. The
engine's paths into and out of its SRAMs rest on the SRAMs' typical view, so
any arc of the engine's models that ends at an SRAM is an estimate. The worst
paths at the listed ports all start or end at flops.

Scan shift models
-----------------

The engine now also has a model of the scan shift mode at SS and at FF,
written from the shift constraints in a session of its own for each corner.
The figures below come from ``make handoff``, ``make handoff-check`` and
``make handoff-selftest`` at commit 775a9d3 with a clean tree, run from an
empty hand-off folder on a routed build of release 1.0 (tile routed at 15:28
and engine at 15:33 UTC on 2026-12-21). In that run the functional tables
equal those of the release build above to the last digit. The functional
models came out byte for byte as the hand-off wrote them from the same build
before the shift models were added (SHA-256 ``68a85627...`` at SS and
``1e543352...`` at FF). The three targets took 83 s, 57 s and 15 s on four
threads.

::

    PASS liberty models: abe_engine shift SS: 32 checks within tolerance
    PASS liberty models: abe_engine shift FF: 32 checks within tolerance
    PASS port budgets: abe_engine shift SS: 16 groups and checks met
    PASS port budgets: abe_engine shift FF: 16 groups and checks met
    PASS handoff check: 10 tables (build/handoff_work/views/check/liberty_models.txt)

The shift models are compared with the routed engine under the shift
constraints at the 16 ports of ``flow/handoff/liberty_ports.shift.txt``:
both ends of chains 0 and 31 (through the tiles), 32 and 36 (the column's
``clk`` chains) and 37 (the ``axi_clk`` chain), and one input and one output
of the load, store and AXI ports. The largest difference is 0.76 ps at SS
(``scan_out[37]``, late) and 0.66 ps at FF (``st_data[0]``, late). At the
inputs it is 0.49 ps and 0.30 ps, both at the setup of ``scan_in[37]``.

==================  =====  ========  =======  ========  =======
port                check  SS level  SS diff  FF level  FF diff
==================  =====  ========  =======  ========  =======
``scan_in[0]``      setup   -220.07    +0.21   -198.67    +0.08
``scan_in[0]``      hold     368.18    -0.20    283.83    -0.13
``scan_in[31]``     setup   -215.39    +0.06   -193.53    -0.00
``scan_in[31]``     hold     358.91    -0.12    276.61    -0.01
``scan_in[32]``     setup   -344.56    +0.29   -267.28    +0.16
``scan_in[32]``     hold     492.16    -0.21    348.37    -0.18
``scan_in[36]``     setup   -351.05    +0.24   -273.50    +0.11
``scan_in[36]``     hold     480.31    -0.24    352.08    -0.14
``scan_in[37]``     setup   -369.08    +0.49   -275.90    +0.30
``scan_in[37]``     hold     497.85    -0.40    354.19    -0.25
``scan_out[0]``     late     806.27    +0.39    503.79    +0.23
``scan_out[0]``     early    709.54    -0.26    448.57    -0.21
``scan_out[31]``    late     991.72    +0.45    583.98    +0.43
``scan_out[31]``    early    849.02    -0.44    517.50    -0.41
``scan_out[32]``    late     860.54    +0.43    525.20    +0.18
``scan_out[32]``    early    753.99    -0.60    465.37    -0.45
``scan_out[36]``    late     851.41    +0.42    521.00    +0.20
``scan_out[36]``    early    745.31    -0.52    462.02    -0.10
``scan_out[37]``    late     835.58    +0.76    507.03    +0.47
``scan_out[37]``    early    733.29    -0.56    451.81    -0.03
``ld_data[0]``      setup   -345.31    +0.28   -270.68    -0.06
``ld_data[0]``      hold     475.03    -0.17    347.34    -0.08
``ld_ready``        late     949.85    +0.47    560.43    +0.55
``ld_ready``        early    815.44    -0.68    493.86    -0.04
``st_ready``        setup   -183.91    +0.34   -178.60    +0.12
``st_ready``        hold     507.43    -0.23    359.34    -0.03
``st_data[0]``      late     908.11    +0.45    539.00    +0.66
``st_data[0]``      early    778.28    -0.15    476.21    -0.13
``s_axi_wdata[0]``  setup   -368.50    +0.03   -274.70    -0.14
``s_axi_wdata[0]``  hold     513.54    +0.00    357.13    +0.04
``s_axi_rdata[0]``  late     908.03    +0.71    539.90    +0.37
``s_axi_rdata[0]``  early    786.72    -0.36    478.57    -0.31
==================  =====  ========  =======  ========  =======

Under the shift budgets (4,000 ps and 0 at every port) the late checks have
more than 5 ns to spare. The tightest figure is the early check of the scan
outputs at FF, +13.56 ps at ``scan_out[0]`` in the model against +46.92 ps in
the level, which credits the shared clock path as in the functional mode.
The functional budget check has no scan groups, but the functional
constraints give the scan outputs the same minimum delay of 0, so this
figure holds there as well.

===============  =====  ========  ========  ========  ========
group            check  SS model  SS level  FF model  FF level
===============  =====  ========  ========  ========  ========
load_inputs      setup   5513.82   5514.32   5721.83   5722.09
load_inputs      hold      75.28     74.47     16.94     16.28
load_outputs     late    5590.76   5642.40   5782.82   5816.54
load_outputs     early    154.39    206.24     59.01     92.21
store_inputs     setup   5483.57   5484.49   5710.87   5711.63
store_inputs     hold      72.90     72.15     16.83     16.27
store_outputs    late    5609.80   5661.42   5789.81   5823.44
store_outputs    early     85.79    137.48     25.82     59.41
control_inputs   setup   5488.07   5489.30   5723.36   5724.46
control_inputs   hold      72.55     71.68     18.27     17.61
control_outputs  late    5567.47   5635.65   5772.07   5815.26
control_outputs  early    115.92    183.78     43.37     85.65
scan_inputs      setup   5460.44   5461.33   5700.08   5700.67
scan_inputs      hold      70.93     70.07     15.51     14.70
scan_outputs     late    5548.90   5600.52   5759.40   5792.99
scan_outputs     early     48.91    100.34     13.56     46.92
===============  =====  ========  ========  ========  ========

The shift and functional models hold the same arcs at every port, value for
value, at both corners. They differ in the minimum period of ``clk``
(1,135.01 ps against 5,218.11 ps at SS and 651.99 ps against 2,691.82 ps at
FF), in the minimum period of ``axi_clk`` by less than 0.01 ps, and in the
late clock tree path at SS by 0.33 ps. In the routed engine the shift mode's
worst ``clk`` path is the half-cycle path from a tile 15 lockup latch through
the scan return to ``u_scan_return.tile_chains[18]_reg``, with 2,414.29 ps
of slack at SS and 3,679.02 ps at FF, which the functional constraints bound
by the shift period instead.

A one-off session of the open timer, outside the Makefile, read both SS
models into one session, linked one instance of ``abe_engine`` and gave a
functional and a shift scenario one library each. The instance's minimum
period check read 1,135.01 ps in the functional scenario and 5,218.11 ps in
the shift one, so each scenario bound the instance to its own library.

For the tile, a one-off session with the hand-off procedures wrote models
from the tile's shift constraints at SS and FF, and functional ones for
reference, which matched the layout flow's models but for the library name.
The shift models differ from the functional ones in seven setup arcs of
``up_in_data`` (bits 59, 60, 93 to 96 and 104), by at most 9.08 ps at SS and
3.77 ps at FF, where the functional model asks for more time. The late clock
tree path is 0.35 ps (SS) and 0.20 ps (FF) shorter, and ``scan_en_out`` is
recorded as the constant 1 instead of 0. Hold and clock-to-output arcs
agree within 0.01 ps. We therefore hand off no shift model of the tile.

``make handoff-selftest`` runs two more doctored models. The SS shift model
with 50 ps taken from the clock-to-output tables of ``scan_out[0]`` fails the
comparison, and with 100 ps taken from them it fails the shift mode's hold
budget::

    FAIL liberty models: abe_engine shift SS, doctored: 2 of 32 checks, such as scan_out[0] late -52.11 ps against 8.06
    FAIL port budgets: abe_engine shift SS, doctored: 1 of 16, such as scan_outputs early -46.09 ps

The check does not compare the minimum period arcs with the level, and the
tile's shift models were written only in the one-off session above. The
tables of this section were copied from the check's report, because
``scripts/liberty_tables.py`` reads only the functional tables and stops at
the first shift table.

Release 1.1
-----------

The views of release 1.1 were built from the layouts of its release run
(``make signoff SIGNOFF_RELEASE=1`` from a clean checkout of commit
068781e), in the same checkout: ``make handoff``, ``make handoff-check``,
``make handoff-selftest`` (9 of 9 self-tests failed as they must), ``make
handoff-lef-check`` and its self-test, in 2 min 24 s. Every check passed,
and the check's report is the same, line for line, as that of the first
release run of 1.1 (commit 8eb7358, views built from commit 75d1b88) and of
the same rules on a development build of the same layouts::

    PASS liberty models: abe_tile SS: 20 checks within tolerance
    PASS liberty models: abe_engine SS: 36 checks within tolerance
    PASS liberty models: abe_engine FF: 36 checks within tolerance
    PASS port budgets: abe_engine FF: 12 groups and checks met
    PASS liberty models: abe_engine shift SS: 32 checks within tolerance
    PASS liberty models: abe_engine shift FF: 32 checks within tolerance
    PASS port budgets: abe_engine shift FF: 16 groups and checks met
    PASS view checksums: 2 views equal to runs/release_1.0_handoff.sha256

The largest differences between a model and its level are those of 1.0:
2.33 ps at the tile's ``up_in_data[0]`` setup (SS), 0.71 ps at the engine's
``s_axi_rdata[0]`` late (SS), 0.66 ps at ``st_data[0]`` late (FF), and in the
shift models 0.76 ps at ``scan_out[37]`` late (SS). The tightest port budget
of the engine's functional models is still the hold of the load and store
inputs at FF (+16.8 ps). The ECO'd engine's LEF and pin order are equal byte
for byte to those of release 1.0, so its outline, pins and obstructions are
unchanged, and a LEF with its size changed fails that comparison. The
functional models are not equal to 1.0's: their area grew by 14.3 µm², the
minimum period of ``clk`` at SS by 7.7 ps (1,142.75 ps), and the other values
moved by at most a few tenths of a ps, as the two new flops load two leaves
of the clock tree. The self-tests failed on each doctored input as they must
(9 of 9).
