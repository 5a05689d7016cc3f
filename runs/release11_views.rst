Release 1.1 views
=================

A clean checkout of commit 1130e80 (the record of release 1.1) with an empty
build folder ran ``make eco-engine handoff`` and then ``make eco-source
engine-gds``, at the default eight layout threads. The build took 12 min 40 s
in all, and the ECO applied as recorded. ``make base-check`` in the same
build found all 13 views of the base equal to ``runs/release_1.0_views.sha256``.

``scripts/view_checksums.py --write`` then wrote ``runs/release_1.1_views.sha256``
from the ECO'd engine's DEF, synthesized and routed netlists, SPEF, GDS
(without its dates), and the hand-off's engine LEF and Liberty models of both
modes at SS and FF. ``make release11-check`` compares a later build with it.
Four of the ten checksums (DEF, synthesized netlist, LEF, SS Liberty) were also
compared with the build of the 1.1 release run (commit 068781e) and are equal.

The sign-off command's comparison of the ECO'd engine with the whole
synthesis of the patched copy, the open item of 1.1, was run again on that
release run's build (``-D variant=eco-resynth``, ``--only equiv``, two
cores): the same 22 of 5,339 registers stayed undecided in 744 s, so the
item stays open with its reason.

::

    OPEN  equiv        5 of 6 items passed, 744 s
            error registers: 22 of 5339 registers' next states are undecided: u_chain_head.first_track_slot[0]_reg, ...
