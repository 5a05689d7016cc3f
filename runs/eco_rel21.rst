ECO of release 2.1
==================

Release 2.1 fixes erratum V1 on the routed engine of release 2.0 by metal
alone (Venosa-ABE plan, section Release 2.1). This record covers the first
build of the ECO on commit 3592fdb and later, in the main checkout, from a
2.0 build that equals the 2.0 checksums.

Start
-----

A clean clone of commit a8e4f7a with an empty build folder built both levels
(``make rel20-engine``) and the hand-off (``make rel20-handoff``). The
checksums of its 20 views are in ``runs/release_2.0_views.sha256``, and the
main checkout's copy of that build passes ``make rel20-views-check``.

Changed cones
-------------

The equivalence checker, run on 2.0's synthesis against the whole synthesis
of the revision 2 copy, found 37 points that differ: the two toggles, the
job control's status, copy and flag registers and its copy gate's enable,
and read-data bits 4 and 5. The same job on the ECO's netlist (2.0's
synthesis with the mapped cells) found none, register by register.

Cells and nets
--------------

``scripts/spare_map.py`` took every cell from group ``spare_06`` (lower left
corner 53.35, 89.91 µm), the group nearest the register file's write logic:

====================  ================  ==========================================
cell                  type              function
====================  ================  ==========================================
``spare_06_and2_5``   AND2x2            write apply term: inverted write error
                                        and inverted AXI reset
``spare_06_or2_6``    OR2x2             ID decode into read-data bit 5
``spare_06_tie_low``  TIELOx1           ties the ID decode's old input of bit 4
====================  ================  ==========================================

Two base pins moved to another input of their own gate (``_39086_/A`` to
the START request's other input, ``_52131_/A1`` to the DONE clear's). The
patch changes the pins of 10 nets. The cut of each moved pin took only the
wiring that served it, and the router laid the new branches in a scratch
session from the DEF in which the other 48,339 nets were special:

===================  =====================  =================  ==================
net                  layers in 2.0          wiring removed     new wiring
===================  =====================  =================  ==================
_22316_              M1 to M3               6 pieces, M1-M3    10 pieces, M1-M4
eco21_apply_gate     new                    none               16 pieces, M1-M5
spare_06_low         M1 to M4               4 vias, M1-M2      4 pieces, M1-M3
net12575             M1 to M2               2 pieces, M1-M2    6 pieces, M1-M3
_22201_              M1 to M4               10 pieces, M1-M4   10 pieces, M1-M4
eco21_id_bit5        new                    none               11 pieces, M1-M4
_22159_              M1 to M5               3 pieces, M1-M3    7 pieces, M1-M4
_05109_              M1 to M3               none               2 pieces, M1-M2
net635               M1 to M7               5 pieces, M1-M3    none
_05116_              M1 to M3               none               1 piece, M1-M2
===================  =====================  =================  ==================

The changed masks are M1 to M5 and V1 to V4. Nothing changed on V5 and above:
the configuration ``abe_engine-2.1-masks`` passed its frozen check on the
layers V5, M6, V6, M7, V7, M8, V8 and M9 (13 of 13 items). The whole stage
took 2 min 39 s on 4 threads, the scratch route about 20 s, with no router
marker and no wiring fault.

Frozen figures
--------------

``signoff run signoff/abe_engine_rel21.toml --only frozen`` on that build:

==================  ======  =====
figure              value   goal
==================  ======  =====
cells_added         0       0
cells_removed       0       0
cells_moved         0       0
cells_resized       0       0
nets_rerouted       10      12
==================  ======  =====

Paths through the used cells
----------------------------

Worst paths through each used gate on the extracted ECO'd engine, from
``build/rel21/phys/engine/final.spares.rpt``:

==================  ======  ======  ============================================
cell                check   slack   path
==================  ======  ======  ============================================
spare_06_and2_5     setup   +334.0  ``core_rst_reg`` to ``cfg_num_blocks[2]``, SS
spare_06_and2_5     hold    +129.0  ``core_busy_reg`` to ``irq_enable_reg``, FF
spare_06_or2_6      setup   +679.8  ``core_passes_done[5]`` to ``s_axi_rdata[5]``, SS
spare_06_or2_6      hold    +79.0   ``core_passes_done[5]`` to ``s_axi_rdata[5]``, FF
==================  ======  ======  ============================================

The setup path through the AND2::

     2    1.080   29.216   30.667 2152.248 v rebuffer5022/Y (INVx1_ASAP7_75t_R)
     2    1.739   29.927   58.971 2211.219 v _39148_/Y (AO32x1_ASAP7_75t_R)
     1    2.047   37.020   28.988 2240.207 ^ _39358_/Y (INVx1_ASAP7_75t_R)
     1    1.898   22.056   40.446 2280.653 ^ spare_06_and2_5/Y (AND2x2_ASAP7_75t_R)
    16   11.266   90.961   69.819 2350.472 ^ _39359_/Y (AND2x2_ASAP7_75t_R)
                                   333.986   slack (MET)

Own checks on the build
-----------------------

=====================================  ==============================================
check                                  result
=====================================  ==============================================
own equivalence with the revision 2    PASS, equivalent register by register; each
synthesis                              used gate swapped for its twin fails (exit 1)
floorplan and spares, both levels      PASS, 28 groups, 3 spares in use
scan shift                             PASS, 38 chains as in 2.0
four-state reset, revision 2 RTL       PASS
flat timing and skew, SS and FF        PASS
SLVT share                             PASS, engine 6.9%
=====================================  ==============================================

.. image:: ../doc/images/rel21_engine_spares.png
   :alt: The 2.1 engine with the used spares in red

Readies at the AXI reset (erratum V2)
-------------------------------------

The same revision holds the three AXI readies low while the synchronized AXI
reset is high, so the port no longer takes AW, W or AR at E1 and leaves it
unanswered (Venosa-ABE plan, section Release 2.1). Each ready flop drives an
inverter that feeds the port's buffer and the take logic. The change moves
that inverter's input onto a spare gate that ORs the flop's output with the
reset synchronizer's output (``_05105_``, active high). The RTL renames the
three registers, whose flops keep 2.0's names.

Four builds on the development checkout led to the one that stands:

==  =====================================================  =======================================
#   change                                                 result
==  =====================================================  =======================================
1   AO21 and AO22 of ``spare_06`` for AW and W, OR2 of     splice FAIL: the router took kept
    ``spare_10`` for AR, reset taken from ``net7941``      wiring of ``_22316_`` and
                                                           ``spare_06_low`` on M1 to M3 while it
                                                           cleared one M2 spacing marker beside
                                                           the group, whose tie net is itself
                                                           routed
2   all three gates in ``spare_10`` (``AO21x1@spare_10``   stage PASS, scan shift FAIL: chain 37
    in the change), reset from ``_05105_``                 ended at ``_05206_``, since its link
                                                           ran through the AW inverter and a
                                                           second inverter to ``write_addr[7]``'s
                                                           scan input, past the new gate
3   that scan input moved to ``_05206_`` (same sense),     final stage FAIL: 1 router marker (M2
    ``scan`` line of the change                            minimum area) and 1 wiring fault, the
                                                           driver's via left on ``net8487``
4   the cut takes every piece of a net left with one pin   PASS, 0 markers, 0 wiring faults
    (``scripts/metal_eco.py``)
==  =====================================================  =======================================

The change now maps onto six spares and moves three base pins:

===================  ================  ==========================================
cell                 type              function
===================  ================  ==========================================
``spare_10_ao21_7``  AO21x1            AW ready flop ORed with the AXI reset
``spare_10_ao22_9``  AO22x1            W ready flop ORed with the AXI reset
``spare_10_or2_6``   OR2x2             AR ready flop ORed with the AXI reset
===================  ================  ==========================================

The scratch route laid 16 open nets with 2 markers after its first pass and
none after the second, and the splice kept every kept piece. Of the 19 nets
whose pins change, only ``net635`` reaches M6 and M7, and it loses a branch
on M1 to M3. The new nets of the mend:

=======================  ==============  =================  ==================
net                      layers in 2.0   wiring removed     new wiring
=======================  ==============  =================  ==================
_05206_ (AW ready QN)    M1 to M2        2 pieces, M1-M2    42 pieces, M1-M5
eco21_awready_mask       new             none               42 pieces, M1-M5
_05119_ (W ready QN)     M1 to M3        2 pieces, M1-M2    20 pieces, M1-M5
eco21_wready_mask        new             none               28 pieces, M1-M5
_05205_ (AR ready QN)    M1 to M3        1 piece, M1-M2     16 pieces, M1-M5
eco21_arready_mask       new             none               21 pieces, M1-M5
_05105_ (AXI reset)      M1 to M5        none               24 pieces, M1-M4
spare_10_low             M1 to M4        9 pieces, M1-M2    none
net8487                  M1 to M3        5 pieces, M1-M3    none
=======================  ==============  =================  ==================

``signoff run signoff/abe_engine_rel21.toml --only
frozen,slack,electrical,structure,equiv`` and ``--only rtl,equiv`` on build 4
(development checkout, not a run of record):

==================  ======  =====
figure              value   goal
==================  ======  =====
cells_added         0       0
cells_removed       0       0
cells_moved         0       0
cells_resized       0       0
nets_rerouted       19      23
setup slack, SS     +31.6   0 ps
hold slack, FF      +18.1   0 ps
==================  ======  =====

Worst paths through the new gates, from ``final.spares.rpt``:

==================  ======  ======  ============================================
cell                check   slack   path
==================  ======  ======  ============================================
spare_10_ao21_7     setup   +757.0  ``s_axi_awready_reg`` to ``s_axi_awready``, SS
spare_10_ao21_7     hold    +160.8  ``rst_sync_n_reg`` to ``write_addr[7]``, FF
spare_10_ao22_9     setup   +739.2  ``rst_sync_n_reg`` to ``s_axi_wready``, SS
spare_10_ao22_9     hold    +161.1  ``rst_sync_n_reg`` to ``s_axi_wready``, FF
spare_10_or2_6      setup   +880.6  ``rst_sync_n_reg`` to ``s_axi_arready``, SS
spare_10_or2_6      hold    +112.7  ``s_axi_arready_reg`` to ``s_axi_arready``, FF
==================  ======  ======  ============================================

The setup path through the AO21::

     3    7.831  131.219  137.784  852.764 ^ u_regfile.s_axi_awready_reg/QN (SDFHx1_ASAP7_75t_R)
     1    6.526  106.104  106.991  959.756 ^ spare_10_ao21_7/Y (AO21x1_ASAP7_75t_R)
     3   10.903  134.099  102.399 1062.154 v _36421_/Y (INVx1_ASAP7_75t_R)
     1   13.251   81.855  101.892 1164.046 v output6800/Y (BUFx2_ASAP7_75t_R)
                                   757.040   slack (MET)

Own checks on build 4, all passing: the own equivalence proof (each of the
five used gates swapped for its twin fails, exit 1), floorplan and spares
with 6 in use, scan shift through 38 chains, the four-state reset run, the
errata runs on revisions 1 and 2 and on the 2.1 netlists (17 cases each),
``make rel21-ready-selftest`` (a copy without the mask fails the bench's
AXI-reset run on a W taken at E0 + 1 and the errata run on its three
offered cases), the ECO self-tests, flat timing and skew, and SLVT share.

