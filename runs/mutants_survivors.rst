Surviving control mutants
=========================

The engine's mutants check caught all 30 drawn mutants and 17 of the 20
control mutants. The sign-off run ``verif_mut`` (``--only
lock,design,bench,coverage,mutants``, RTL of commit 12896f7) reports the same
three survivors as the run before it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1053 s
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 90 (control): rtl/tile/abe_tile.sv:400: u_tile_13.drain_hit inverted as the condition of 'drain_waiting_index <= dn_tag[0 +: DRAIN_TAG_WIDTH];', in the logic of u_tile_13.drain_waiting_index
   note: survivor 93 (control): rtl/engine/abe_query_fifo.sv:79: u_core_reset.core_rst stuck at 0 as the condition of 'hold_valid <= 1'b0;', in the logic of u_query_fifo.hold_valid
   note: survivor 99 (control): rtl/tile/abe_tile_lanes.sv:163: u_tile_11.u_lanes.answer_valid stuck at 1 as the condition of 'if (answer_valid) begin', in the logic of u_tile_11.u_lanes.answer_ds_held

None of the three changes a port of the engine in any run that the
specification allows, so no testbench run was added. Two of them are proved
equal to the RTL, and the third stays open.

========  =====================================  ===============================  ==========
mutant    what it changes                        answer                           result
========  =====================================  ===============================  ==========
90        tile 13 loads its late drain index     proof, whole tile at id 13       equal
          in every cycle without a drain
          request, instead of at the request
93        the query FIFO's holding register      none                             open
          keeps its beat through a core reset
          and writes it to the SRAM
99        tile 11's lanes reload the held dS     proof, lanes behind the top's    equal
          code in every cycle, not only at an    answer path
          answer
========  =====================================  ===============================  ==========

Mutant 90
---------

Only tiles 4, 9 and 14 send their drain word a cycle late (Venosa-ABE plan,
section Up chain and drain), and only they read ``drain_waiting_index``. In
tile 13 the register is loaded but never read. The proof holds the tile's
``dn_in_id`` at 13 and scan enable low (``tests/mutants/tile_fixed_id.sv``)
and compares the whole tile RTL with the changed copy. In the engine, tile
13's id register holds 13 from the 14th clock edge after power-up, inside the
first core reset.

Mutant 99
---------

The lanes use ``answer_ds_held`` four cycles after an answer, for the dS x Q
products. The P/dS unit changes its answer outputs only together with an
answer or in a core reset, and the reset reaches each tile in the same cycle
as the cleared answer fields, so the held code and the current one are the
same whenever the lanes read it. The proof puts a copy of that answer path in
front of the lanes (``tests/mutants/lanes_answer_hold.sv``: the answer
register with its reset, the chain head's reset register and the tile's down
register) and leaves every other input free, so it covers the lanes of every
tile. The 16 multipliers are cut out of both designs: their operands are
compared in every step and their results are inputs that both designs share.
The proof rests on that copy of the answer path, so a change to the P/dS
unit's answer register or to the chain's register stages needs it redone.

Mutant 93
---------

In the RTL a core reset drops a beat that waits in the holding register. The
mutant writes it to its SRAM row in the first cycle of the reset instead.
After the reset the load port writes every row of the next job before the
chain head reads it, so the stale beat never reaches a port. It does reach
the SRAM's pins, where the equivalence checker compares the macros, and a
proof through the SRAM's contents needs the FIFO's pointer rules as well. No
proof was attempted, and the mutant stays a survivor.

Equivalence checker
-------------------

``make mutant-equivalence`` synthesizes each changed copy and proves it
against the RTL's reference after a reset. No attempt found an answer within
its budget: the whole tile at id 13 (1114 s), the tile with its eight units as
black boxes (669 s, and again with the first cycles left unseen), and the
lanes behind the answer path (839 s, and again with unreset registers free
after the reset). The checker pairs registers by name, and each mutant's
register differs from its twin in states that no port shows. The checker's
own lines are kept in ``tools/mutant_equivalence.txt``.

Open prover
-----------

``make mutant-proofs`` (``tests/mutants/mutants.py``) therefore builds a
miter of the RTL and the changed copy with Yosys, with clocks and the clock
gates' latches as logic of one global step, and proves with ``dprove`` of
ABC that its output never rises. Both designs start from zeros and then take
any inputs, resets included. The times below are the prover's, from one
``make mutant-proofs`` run. ``make mutant-proofs-selftest`` runs the same
flow on three copies that a port must show, and passes only when a bounded
search finds the difference.

==================================================  ====================================  ========
run                                                 result                                time
==================================================  ====================================  ========
mutant 90, tile at id 13                            Networks are equivalent               618 s
mutant 99, lanes behind the answer path             Networks are equivalent               31 s
self-test: tile 13 given the drain delay            difference in frame 3
self-test: slice released a cycle early             difference in frame 7
self-test: mutant 99 with free answer inputs        difference in frame 7
==================================================  ====================================  ========

The proofs start from zeros only, as the sign-off command's own proofs do.
The sign-off command knows nothing of them, so its control figure stays at
17 of 20. The tile's own configuration draws its own mutants, and its mutants
check was not run here.
