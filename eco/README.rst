Release 1.1 patch
=================

Release 1.1 adds the saturation flags DS_SAT and P_SAT and the revision in
ID to the engine of release 1.0. The sources of release 1.0 stay as they
are in the checkout, so that make still rebuilds the 1.0 databases, and the
changes of release 1.1 are kept here.

``saturation_flags.patch`` is a unified diff against the frozen sources, for
``patch -p1``. It changes the engine's RTL (``rtl/engine/``), the testbench
and its README, the reference model and vector generator (``model/``), the
notes on the vectors and the bench's runs in ``design.json``. It adds no
generated vectors: make writes them in the copy with the patched generator.
To change the patch, apply it to a copy, edit the copy and write the diff of
those folders again.

``joins.txt`` names the base registers whose data input takes a term of the
patch, the kept net of the synthesized copy that holds the term, and the
register that enables the load. The ECO stage joins each term through an
AND with the enable and an OR with the register's existing data net.

``make eco-source`` makes the patched copy in ``build/eco/src``, its design
description, its synthesis and the derived cells, and ``make eco-engine`` the
ECO'd engine (Venosa-ABE plan, section Release 1.1).

Release 2.1 patch
=================

Release 2.1 is revision 2, which fixes errata V1 and V2 of the AXI port at
its reset. ``axi_reset_erratum.patch`` applies after the 1.1 patch and
changes the register file, the job control and the engine's top, the
testbench and its README. ``make rel21-copy`` makes the patched copy in
``build/rel21/src``.

The change on the routed engine of release 2.0 is ``rel21/change.txt``, in
the routed netlist's names. A ``gate`` line puts a function on a free spare
of the named type, in the nearest group or in the group after ``@``, and
moves the named load pin onto its output. A ``move`` line moves a base pin to
another net, a ``scan`` line does so in the layout alone (synthesis has no
chains), and a ``tie0`` line ties a base pin to the nearest group's tie-low
net. ``rel21/used_spares.txt`` lists the spares that the mapping uses, with
their pins, and must equal the list that ``scripts/spare_map.py`` writes
(Venosa-ABE plan, section Release 2.1).
