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
