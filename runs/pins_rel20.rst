Engine pins and hand-off of release 2.0
=======================================

Release 2.0 must keep the engine's outline and every pin of release 1.0,
with its name, layer, shape and place, so that the engine's LEF and both
pin orders stay equal to 1.0's byte for byte. In 1.0 the engine's 775 pins
came from the pin placer, which chose their places from that netlist and
placement. 2.0 lays the engine out from another synthesis (the patched
sources), so we no longer let the placer choose. The floorplan's pin step
(``flow/rel20/pins.tcl``) places every pin from a committed table instead.

Pin table
---------

``scripts/engine_pin_table.py`` reads the PINS section of the routed 1.0
engine (``build/phys/engine/final.def``) and writes
``flow/rel20/engine_pins.txt``: port, direction, layer, box and place, in µm,
from south to north along the west edge. Its first line names the script,
the DEF and the DEF's checksum. ``make engine-pin-table`` first holds the
DEF to the checksum of ``engine_def`` in ``runs/release_1.0_views.sha256``
(c8937ac0...), so the table can only come from 1.0's own layout. The table
has 466 pins on M4 (84 × 24 nm) and 309 on M6 (69 × 32 nm), all at x = 0. The
PINS section of 1.0's floorplan DEF gives the same rows, so the routed 1.0
engine kept every pin where its floorplan put it.

``make engine-pin-table-check`` writes the table again in memory and
compares it with the committed one, and ``make rel20-engine-pins-def-check``
compares the rows with the PINS of 2.0's floorplan and routed DEF.
``make engine-pin-table-selftest`` shows both failing on a table with
``ld_data[0]`` one M4 track north and on a DEF with that pin moved.

Width rounding
--------------

The first trial stopped in the pin step's own check of the result:

.. code-block:: text

   309 pins differ from flow/rel20/engine_pins.txt: s_axi_awaddr[1]
   (M6 0 1024 70 1056, table M6 0 1024 69 1056), ...

``place_pin`` takes a centre and a size and gives every shape an even width
in database units, so each 69 nm M6 pin came out 70 nm wide. Its default
size and ``-force_to_die_boundary`` gave the same 70 nm, and a centre half a
unit to the west gave −1 to 69. The step now places each pin with
``place_pin`` and then replaces a shape that is off by that one unit alone
with the table's box. A shape on another layer, off by more, split in two or
not PLACED stops the stage.

Trial on the 2.0 floorplan
--------------------------

We ran the engine's floorplan stage of 2.0 (``PHYS_DIR=build/rel20/phys``,
the release's step file, the patched synthesis) on two threads, with 1.0's
tile views copied in, at commit e788fa8. The stage reported:

.. code-block:: text

   engine pins: 775 placed from flow/rel20/engine_pins.txt, 309 of them trimmed to the table's width

=====================================  =====================  =====================
item                                   1.0 floorplan          2.0 floorplan
=====================================  =====================  =====================
pins placed by                         pin placer             table, ``place_pin``
M6 pin width                           69 nm                  70 nm before the
                                                              trim, 69 nm after
PINS section, sha256                   dab358cc...            dab358cc... (equal)
DEF up to COMPONENTS (die, rows,       bd2b4766...            bd2b4766... (equal)
tracks, blockages), sha256
pin order written from the floorplan   61748111... (1.0's     61748111... (equal)
                                       hand-off)
=====================================  =====================  =====================

The pin order came from the hand-off's own script, run on the 2.0 floorplan
database in place of a routed one. The LEF that the same script wrote
differs from 1.0's only in the supply pins, which the power grid stage adds
later. Whether the routed 2.0 engine keeps that equality is not known until
it is routed.

``make rel20-engine-pins-check`` runs the pin step again on that floorplan:
with the committed table it passes, and with a table that lacks
``ld_data[0]`` and lists ``ld_data[1]`` under another name it stops with
``ports missing from the table 2 (ld_data[0], ld_data[1]), listed ports not
in the netlist 1 (ld_data[1]_spare)``.

Hand-off
--------

The hand-off rules read the four constraint files from ``SDC_<level>_<mode>``
and pass them to each session, and ``flow/handoff/handoff.tcl`` reads the
level's file of the session's mode from the environment.
``make rel20-handoff`` takes ``build/rel20/phys`` and the tile's constraints
of ``constraints/rel20``. With the defaults, ``make -n handoff handoff-check``
differs from before only by those file names, which are 1.x's, and a
``make handoff`` of release 1.1 (copies of its tile and ECO'd engine, two
threads) gave all 23 views byte-equal to the run before the change, which
was itself equal to the 1.1 release build. ``make handoff-check``,
``handoff-selftest``, ``handoff-lef-check`` and its self-test passed on the
new views. A hand-off with the tile's 2.0 constraint files named (still
copies of 1.x's) gave the same views, and its manifest lists them as copies
of ``constraints/rel20/abe_tile.*.sdc``.

``make handoff-lef-check`` now holds the engine's LEF and both pin orders to
1.0's checksums and compares the tile's LEF with 1.0's own abstract
(``build/phys/tile/abe_tile.lef``, itself held to its checksum) by
``scripts/compare_abstract_lef.py``. Every line outside the OBS sections must
be equal, and the report ``abe_tile.obstructions.txt`` in the hand-off's work
folder gives, for each layer, the shapes before and after, those removed and
added and the area covered, followed by every rectangle removed or added.
For 1.1 it lists 12 layers with no change. The self-test shows a changed
engine LEF, a changed tile pin order, a tile pin moved one track and a
changed SIZE line failing, and a moved M4 obstruction passing with its old
and new rectangle listed.

We also laid the tile out again with the 2.0 settings as they stand (the
release's constraint copies, empty spare and decap steps) on two threads.
Its routed DEF and LEF came out equal to 1.0's by checksum, so the report
of that tile is empty too. A tile with spare and decap cells will change the
routed wires in the open strips, and its report then gives the listing for
the integration notes.

Not run
-------

The routed 2.0 engine and its hand-off do not exist yet, so the engine LEF's
equality and the Liberty models of 2.0 are untested. The check that
``place_pin`` left no pin elsewhere than the table asks, beyond the trim, has
no doctored input that reaches it.
