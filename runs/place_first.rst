First placement of both levels
==============================

The tile and the engine were taken through floorplan, power grid, scan swap,
placement, chain stitching and repair with the stages in ``flow/``, from
netlists synthesized out of the RTL of commit 7acc48c (tile 27,534 cells,
engine's own logic 22,880 cells). Timing is at SS with the functional
constraints, 5% derates, estimated wires and ideal clocks.

Results
-------

=================  ==============================  ===============================
                   tile                            engine
=================  ==============================  ===============================
outline            81.0 x 103.68 um                700.704 x 348.84 um, less a
                                                   196.128 x 115.56 um notch
channels           n/a                             8.856 um (in a row), 8.64 um
                                                   (between rows)
utilization        53.7% synthesized, 64.1%        64.5% of the core, macros
                   placed                          included
WNS / TNS          -7.9 ps / -239 ps               +106 ps / 0 (see below)
placed cells       30,949, SLVT 9.9%               30,892, SLVT 12.5%
scan chains        32 x 238 to 239 flops, each     32 returned, 5 of about 1,005
                   ending in a lockup latch        flops on clk, 1 of 203 on
                                                   axi_clk
=================  ==============================  ===============================

The tile's whole TNS sits on ``scan_out[*]``, launched by the lockup latches
on the falling edge against the 470.6 ps functional-mode output budget. The
worst path inside the tile (``u_lanes.answer_ds_run`` to
``u_lanes.product_quantum[22]``) has +19.5 ps, and the up chain add from
``up_in_data`` to ``up_out_data`` +23 to +25 ps.

In the engine the worst paths are the two turns (``u_tile_12`` to
``u_tile_11`` +106 ps, ``u_tile_6`` to ``u_tile_5`` +113 ps) and the P/dS
multipliers (+121 ps). The engine's committed constraints then still cut the
scan return with a false path, which left the 64 scan-return flop inputs
unconstrained, and the placement stage stopped on that, as it is meant to. The
figures above come from a copy of the constraints without that line. With the
committed file the same placement read -1.54 ns on the scan return. The
constraints now bound that path by the shift period instead.

Fixes that followed
-------------------

* The scan return in functional mode is bounded by ``set_max_delay`` of the
  shift period, so its flops stay constrained.
* The tile's functional ``scan_out`` budget is to be set from the lockup
  latch's falling-edge launch.
* The tile's height was rounded to whole 8.64 um steps so that rows of tiles
  keep 8.64 um channels on the track grids, and its M5 strap pitch was halved,
  which halved the estimated rail drop.

Not checked here
----------------

Hold, shift mode, the clock tree and routing were not run. The tile views used
by the engine came from the placed tile with an ideal clock.
