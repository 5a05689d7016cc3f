ECO of release 1.1
==================

Release 1.1 adds the saturation flags to the routed engine of release 1.0 by
a functional ECO (Venosa-ABE plan, section Release 1.1). This record covers
the first builds of the ECO on commit 6645d47 and later, and the sign-off
runs that decided how it is checked.

Base
----

A clean clone of commit 99dcb6b with an empty build folder built the tile
and the engine (``make tile-gds tile-abstract engine-gds``, then ``make
handoff``). The checksums of its views are in ``runs/release_1.0_views.sha256``
and ``runs/release_1.0_handoff.sha256``. The GDS writer stamps the date into
every GDS, so GDS is hashed with those dates zeroed: the two builds' raw
tile GDS differed from byte 20 on, and their hashes without dates were equal.
The main checkout's build of the same sources gave the same 13 base
checksums (``make base-check``), and its route stages wrote the same DEF and
netlist hashes as a build on another machine had.

Derived patch
-------------

Synthesis of the patched copy has 21,408 cells against the base's 21,364,
with every base register under the same name and two new ones. The
derivation copied the fan-in cones of the two flags and of the kept read
terms back to base registers:

==============================  =====
item                            count
==============================  =====
new registers                   2
new cells from the cones        169
join cells (an inverter, two    3
AO21)
base register outputs read      73
==============================  =====

ECO stage
---------

The stage took 3 minutes on 8 threads. It removed the fill, added the 172
cells, placed them within 2.3 µm of the centres of the pins they reach,
legalized them with every base cell locked, linked the flags into chains 33
and 34 beside a flop of the same clock leaf, and routed the 259 changed
nets. Repair found nothing to do on extracted wires at the margins of the
base's own ECO stage (setup 0, hold 10 ps)::

    eco patch: 172 cells, 2 flops, 174 nets, 2 joins
    eco places: new cells legalized within 2.280 um of their targets
    eco route: 259 nets to route
    eco after the patch: setup_ss 0 setup_ff 0 hold_ss 0 hold_ff 0 slew 0 capacitance 0 fanout 0

A first version estimated the whole layout's parasitics from global routes
before its repairs. Those estimates read some base paths worse than
extraction does, and hold repair put 238 buffers on base paths. The stage now
keeps the base's extracted parasitics and estimates only the changed nets.

Sign-off of the ECO'd engine
----------------------------

``signoff run signoff/abe_engine_eco.toml`` without the bench groups (the
testbench of the patch was not ready) passed 21 checks, among them frozen,
rtl, placement, routing, lvs, drc, slack, electrical and clocks:

=======================  ===========  ===========
figure                   release 1.0  ECO'd engine
=======================  ===========  ===========
setup slack (SS)         +59.2 ps     +56.8 ps
hold slack (FF)          +11.6 ps     +11.6 ps
engine's own cells       32,849       33,021
cells added, removed     0            172, 0
cells moved, resized                  0, 0
nets rerouted                         273
DRC violations           0            0
=======================  ===========  ===========

Three checks failed there. power and ir ran the 1.0 testbench on the
patched engine, whose ID check stopped at the new revision. equiv is the
subject of the next section.

Equivalence
-----------

The first comparison of the ECO'd engine with the synthesis of the patched
copy found 3,665 of 5,297 registers different. The layout keeps the base's
net names, and the reference, a separate synthesis, reuses the same
automatic names (``_05207_``) for other signals. Sign-off pairs registers by
instance or output net name, so ``u_axi_reset_sync.meta_n`` of the reference
was paired with the final netlist's ``done_clear_seen``, and so on.

With the reference's automatic names set apart (``_ref05207_``), nothing
differed, but 22 registers stayed undecided: 18 bits of the second lane's dS
multiplier (``mid_low[6]`` to ``[23]``), ``u_chain_head.first_track_slot``
and ``u_kv_prefetch.load_piece[2]`` and ``request_piece[2]``. The two
syntheses built these differently. The same 22 stayed undecided with
``patience = 4``.

Sign-off's equivalence therefore compares the ECO'd engine with the base's
synthesis plus the derived cells and joins (``build/eco/synth_eco.v``, by
``scripts/eco_netlist.py``), which passed in 115 s. The rtl check compares
the ECO'd engine with the patched RTL itself and passed.

The comparison with the whole synthesis of the patched copy, which the plan
of the release asks for, is the configuration's second variant
(``-D variant=eco-resynth -D synth=build/eco/reference.v``, run for equiv
alone). In the release run of commit 068781e it left the same 22 registers
undecided in 744 s::

    OPEN  equiv        5 of 6 items passed, 744 s
            error registers: 22 of 5339 registers' next states are undecided:
            u_chain_head.first_track_slot[0]_reg, u_chain_head.first_track_slot[1]_reg,
            u_kv_prefetch.load_piece[2]_reg, u_kv_prefetch.request_piece[2]_reg,
            u_psds.g_lane[1].u_lane.u_ds_multiplier.mid_low[10] and 17 more

The third attempt compared the same two netlists with the project's own
equivalence proof (``make eco-equivalence``): register by register, with the
tiles and SRAMs as boxes compared at their pins, ``scan_en`` held at 0 and
the flops of the routed netlist given back the names of the synthesized
ones. It found the two equal in 4.5 s on the development build and in 4.05 s
in the release run, all 24,890 compare points, the 22
registers among them, and its self-test found a difference in each of two
changed copies (a gate at the P_SAT flag's data input, and the gate at
``mid_low[23]`` of the second lane's dS multiplier). Since the two netlists
are equal and the sign-off command's comparison cannot decide 22 of their
registers, the item stands open in ``signoff/pending`` with a reason that
begins with ``tool:``, and the own proof stands in for it.

Own checks
----------

On the same layouts: floorplan and scan targets passed (775 ports on the
west edge), the scan shift passed through 38 chains and 127,173 flops
(chains 33 and 34 have 1,004 flops, one more than in 1.0), the four-state
reset run passed on the patched RTL, flat timing and skew passed at SS and
FF (spread 62.8 and 43.9 ps, as in 1.0), and the SLVT share is 7.3% of the
engine's 33,021 cells. The hand-off views built from the ECO'd engine have
a LEF and pin order equal byte for byte to those of 1.0.

Not run here: the bench groups and gate-level simulation with the patch's
testbench, which later runs of the sign-off command cover.

Release run
-----------

The first release run, ``make signoff SIGNOFF_RELEASE=1`` from a clean
checkout of commit 8eb7358, rebuilt the same layouts and gave SIGNOFF PASS
at the tile (28) and at the ECO'd engine (31), but its IR split failed on
the report name ``abe_engine-eco``, which its script did not take as the
engine. With the script fixed it passed on the same reports.

The second, from a clean checkout of commit 068781e with an empty build
folder, passed every step in 130 minutes (``runs/signoff_release11.txt``):
the base equal to 1.0 in all 13 views, SIGNOFF PASS at the tile (28) and at
the ECO'd engine (31, frozen, levels and record included, the record's 16
figures equal), the bench of the patched copy passing on the RTL and both
netlists (24 of 24 gate-level runs), coverage 100% of lines and branches,
mutants 30 of 30 and 17 of 20, every own check, the IR split included (VDD
1.4569%, VSS 1.3316% of 2%), and the own proof against the whole synthesis
of the copy with its self-test. The sign-off command's comparison with that
synthesis read OPEN, as listed.

=====================  ==============  ==============
figure                 release 1.0     release 1.1
=====================  ==============  ==============
setup slack at SS      +59.2 ps        +56.8 ps
hold slack at FF       +11.6 ps        +11.6 ps
cells added            (base)          172
nets rerouted          (base)          273
engine power           217.3 mW        217.3 mW
engine IR drop         1.303%          1.303%
bench on the RTL       (1.0 bench)     33.0 s
=====================  ==============  ==============
