Engine gate-level simulation from random starts
===============================================

The engine's whole sign-off run of the first layout failed gate-level
simulation on the final netlist from one of its three random starts (seed 2):
the run stopped at 17 ns on the tile's check that a slice entry is never
overwritten before its answer products read it. The synthesized netlist
passed from every start.

In these runs each tile is simulated from its RTL inside the engine's
netlist, and the simulator fills every register with random bits. Until the
core reset has run down the reset chain (the top's register, then one
register in each tile), a tile's own reset register takes the random bits
held upstream of it, so neither the tile's state nor its inputs mean anything
yet. The tile's checks were meant to arm only once the tile had been held in
reset for 31 cycles in a row, but the slice buffer's check in
``rtl/tile/abe_tile_slices.sv`` did not wait for that, and the random start
of seed 2 gave it a write into a pending entry.

The five copies of the arming logic are now one module,
``rtl/tile/abe_tile_check_arm.sv``, instantiated by every tile module that
holds checks, and every check waits for it. It counts the cycles in which the
tile's own reset register is high and arms after 34 in a row, twice the
length of the reset chain (17 registers), so that no run of random bits can
arm it. The core reset holds the tiles in reset for 64 cycles or more
(Interface, section Resets). Only simulation builds define the macro that
instantiates it, so synthesis never reads it and the logic is unchanged.

=====================================  ============  ============
gate-level simulation of the engine    before        after
=====================================  ============  ============
synthesized netlist, 11 runs x 4       44 of 44      44 of 44
final netlist, 11 runs x 4             43 of 44      44 of 44
=====================================  ============  ============

The "after" figures come from a gate-level-only run of the sign-off command
on the engine's earlier final netlist with the tile's RTL of commit 704be42
(22 items passed; its one failure was the pending row, which the fix made
stale and which is now removed). The whole ``make signoff`` run judges them
again on the final layout.
