ECO stage on the routed levels
==============================

The last stage of each level is an ECO on the routed database
(``flow/tile/eco.tcl`` and ``flow/engine/eco.tcl``), between routing and the
final files. The routing stage writes ``route.odb``, ``route.def``,
``route.v`` and ``route.spef``, and the ECO stage reads them and writes
``final.*``, which the sign-off configurations, the views and the hand-off
read as before.

The stage loads the routed database with its extracted SPEF at SS and FF
(ASAP7 has one set of extraction rules, so both corners read the same file)
and counts what lies past its margins:

* setup endpoints under 0 ps at either corner, in the functional mode with
  the scan enable held low,
* hold endpoints under the level's margin (15 ps in the tile, 10 ps in the
  engine, as in the routing stage) at either corner, with the scan enable
  free, so that shift paths count,
* pins over their slew, capacitance or fanout limit, with the scan enable
  free, so that the enable's own tree counts.

With nothing to count, the stage checks the routed database for router
markers and cells without a place, and copies ``route.*`` to ``final.*``
unchanged. Otherwise it runs a repair round: fillers out, an incremental
global route opened, ``repair_design`` with 10% slew and capacitance margins,
setup repair in the functional mode, hold repair with the enable free, a
detailed placement with every unchanged cell locked, the wires of every net
whose pins changed or that reaches a new, resized or moved cell removed, the
global route closed, detailed routing, a check of the whole layout for
router markers, fill, the supply connections made again, the round's files
written as ``eco.*``, a fresh extraction and the count again. After at most
three rounds the stage stops with an error if anything is still counted. It
also stops on any router marker, any cell without a place and a broken
supply grid. The final files appear only once every check has passed, so a
failed run leaves no ``final.*`` behind for make to take as finished.

Hold repair
-----------

Our router's hold repair also pads the ends that meet the margin narrowly.
On the routed tile as it was, four chain-head ends (``scan_in`` to the first
flop of a chain) stood 0.2 to 1.0 ps under the 15 ps margin at FF. With the
padding, the first round put in 431 hold buffers and resized 80 cells, and a
second round another 462 buffers, for the same four ends. With the hold
repair of ``tools/layout_hooks.tcl``, which mends only the ends that miss the
margin, the round resized four cells and added no buffer.

Tests
-----

We ran copies of the scripts from a scratch folder, with the same relative
paths and the hooks of ``tools/layout_hooks.tcl``, on copies of the layouts
of ``route_tile`` and ``route_engine`` (see ``runs.csv``), on four threads of
a shared machine, and ran sign-off's ``slack`` and ``electrical`` checks on
the DEF before and after. Sign-off figures are worst slack at SS for setup
and at FF for hold, over both modes. The three ECO outputs that sign-off read
were written again, byte for byte, by the scripts in their final form.

(a) The tile as it was. Our timer counted 20 scan-enable pins over the
320 ps slew limit (worst 365.4 ps, ``up_out_data[101]_reg/SE``) and four hold
ends under the margin. One round repaired them (3 nets by three resized cells
and two buffers, the hold ends by four resized cells), rerouted 29 nets and
left no marker, in 25 to 40 s.

=========================  ===============  ===============
sign-off item              routed           after the ECO
=========================  ===============  ===============
setup (SS)                 +29.8 ps         +29.4 ps
hold (FF)                  +13.5 ps         +13.5 ps
slew over the limit        11 pins,         none, worst
                           350.3 ps         268 ps
cells (without fill)       34,692           34,694
=========================  ===============  ===============

Run again on its own output, the stage found nothing to repair and wrote
``final.*`` byte for byte equal to its input, in 9 to 16 s.

(b) The tile with two planted faults, made by a scratch script that routed
its change and wrote it as the routing stage's files: the two hold buffers
in front of ``dn_data[335]_reg/D`` taken out, and four cells on the worst
SS path (to ``u_lanes.product_quantum[56]_reg/D``) moved from SLVT to RVT.
Our timer then read setup at SS of -78.0 ps over 96 endpoints and hold at FF
of -4.8 ps. One round resized 33 cells for setup (28 threshold swaps), put
in two hold buffers and resized four cells for hold, repaired the same slew
pins as in (a), rerouted 149 nets and left no marker, in 30 s.

=========================  ===============  ===============
sign-off item              planted          after the ECO
=========================  ===============  ===============
setup (SS)                 -67.5 ps,        +10.0 ps
                           96 endpoints
hold (FF)                  -4.2 ps,         +13.5 ps
                           1 endpoint
slew over the limit        11 pins,         none
                           350.4 ps
=========================  ===============  ===============

(c) The engine as it was had nothing past the margins (setup +23.7 ps at SS,
hold +18.3 ps at FF by our timer, no marker), and the stage passed it
through unchanged in 15 to 18 s. With six hold buffers taken out in front of
``u_load_port.beat_data[124]_reg/D`` and two cells of the worst SS path
(to ``u_job_control.core_done_reg/D``) moved to RVT, our timer read hold of
-49.7 ps at FF and -66.7 ps at SS and setup of -30.2 ps at SS. One round
swapped two thresholds and put in five hold buffers, rerouted 16 nets and
left no marker, in 44 to 52 s. The engine's detailed routing of a round
took about 4 s. The route from guides that the stage falls back on after
DRT-1231 would cost a full detailed route, about half a minute for the
engine in its routing stage.

=========================  ===============  ===============
sign-off item              planted          after the ECO
=========================  ===============  ===============
setup (SS)                 -2.3 ps,         +31.4 ps
                           1 endpoint
hold (FF)                  -48.3 ps         +17.5 ps
hold (SS)                  -64.3 ps         +41.4 ps
slew over the limit        none             none
=========================  ===============  ===============

Our timer read the planted setup path 28 ps worse than sign-off did, on the
safe side.

The stage was also seen to fail, with exit 1 and no final files: on the
clean tile with one unplaced buffer added ("the routed tile has 0 router
markers and 1 cells without a place"), with an M3 obstruction over routed
wires (99 markers), and on the planted tile with the round limit set to 0
in a scratch copy ("violations remain after 0 ECO rounds").

Not checked, and open
---------------------

* The make rules themselves were not run. The stages ran by hand from the
  scratch folder, with ``LAYOUT_HOOKS`` set as the make include sets it, and
  ``make -n`` on a patched copy of the tree listed the routing and ECO
  stages of both levels in order.
* Only the ``slack`` and ``electrical`` checks of sign-off were run on the
  ECO outputs. DRC, LVS, equivalence and the rest were not, and router
  markers were judged by the router's own check.
* The rerun from guides after a pin without an access point (DRT-1231) was
  never triggered, so that branch is untried.
* The kit has no antenna rules, so the stage has no antenna repair round.
* A setup miss that needs more than one round, and the stop after three
  rounds, were not seen on a real layout.
* The hand-off manifest (``tools/handoff_manifest.py``) still takes the
  checksums of ``final.v`` and ``final.def`` from ``route.log``. With this
  stage, ``route.log`` records ``route.*``, and ``eco.log`` records the
  round's ``eco.*`` files, which become ``final.*``, or says that the final
  files are copies of ``route.*``.
