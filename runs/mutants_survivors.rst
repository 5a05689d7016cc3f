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
93        the query FIFO's holding register      proof attempt, FIFO behind the   open
          keeps its beat through a core reset    core reset with its interface
          and writes it to the SRAM              rules, one read data bit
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
load port's beat register and the chain head's read register are cleared by
the core reset itself, so a write and a read can still reach the FIFO in the
first reset cycle, and the write can be held behind the read. The mutant
keeps that beat and writes it to its SRAM row in the second reset cycle. No
testbench run can show it. After the reset the load port writes the next
job's rows from row 0 on, and the chain head reads a beat only after its row
is loaded, at least four cycles after the beat's write, so the stale beat is
overwritten before any read reaches it.

The proof puts the FIFO with its SRAM wrappers and the replace-on-write SRAM
models behind the engine's core reset block
(``tests/mutants/query_fifo_rules.sv``), so the SRAM contents are registers of
the proof. Every other input is free, but a request that breaks one of these
rules is dropped before it reaches the FIFO:

* writes and reads reach the FIFO in the first reset cycle at most, never
  later in the reset;
* two writes in consecutive cycles go to different pairs, and so do two reads;
* a beat is read only from the third cycle after a write of it that came
  after the last reset cycle.

Scan enable is held low. The miter (``tests/mutants/query_fifo_bits.sv``) has
one difference output per read data bit. The whole miter has 1,058,467
registers and 4.75 million AND nodes after the clock step, while one bit's
cone has 4,269 registers and 24,663 AND nodes (one column of two SRAMs), so
``mutants.py`` proves each bit's cone on its own. Building the miter took
577 s and 17 GB in Yosys.

Neither prover gave an answer on read data bit 300, so the mutant stays a
survivor. ``dprove`` ended with "Networks are UNDECIDED" after 811 s. Its
bounded search covers only 20 steps, fewer than the reset holds (about 130
steps at two steps a clock), so it says nothing about the state after the
reset. ``pdr`` alone reached frame 123 and ended with "Property UNDECIDED" at
its limit of 1100 s. The invariant it needs relates every word of both SRAM
columns to the rule's written flags, and its frames held thousands of clauses
when it stopped. The other 511 bits were not run.

The self-test drops the read rule (``READ_RULE = 0``) and searches bit 300 of
the mutant with ``bmc3``. It finds a difference at the read data port in
frame 135, about 67 clock cycles, which is as long as the power-up reset and
one read take (the trace was not examined). So the miter and the flow see the
mutant once the rule is gone. The self-test's miter was built by
``mutants.py`` and the proof's by the same Yosys script run by hand. The
``dprove`` and ``bmc3`` runs were made by hand with the commands that
``mutants.py`` uses, and ``pdr -T 1100`` by hand on the same cone.

``make mutant-proof-93-selftest`` repeats the self-test. ``make
mutant-proof-93`` runs ``dprove`` on every bit unless ``MUTANT_93_BITS`` names
some, and it fails on any bit without an answer. At about 800 s a bit, all 512
bits take well over a day on three threads. Both targets stay out of
``mutant-proofs`` because of the miter's build time.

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
``make mutant-proofs`` run, except those of mutant 93, which were run by hand
as told above. ``make mutant-proofs-selftest`` runs the same flow on three
copies that a port must show, and passes only when a bounded search finds the
difference.

==================================================  ====================================  ========
run                                                 result                                time
==================================================  ====================================  ========
mutant 90, tile at id 13                            Networks are equivalent               618 s
mutant 99, lanes behind the answer path             Networks are equivalent               31 s
self-test: tile 13 given the drain delay            difference in frame 3
self-test: slice released a cycle early             difference in frame 7
self-test: mutant 99 with free answer inputs        difference in frame 7
mutant 93, read data bit 300 (``dprove``)           Networks are UNDECIDED                811 s
mutant 93, read data bit 300 (``pdr``)              Property UNDECIDED at frame 123       1100 s
self-test: mutant 93 without read rule, bit 300     difference in frame 135               406 s
==================================================  ====================================  ========

The proofs start from zeros only, as the sign-off command's own proofs do.
The sign-off command knows nothing of them, so its control figure stays at
17 of 20. The tile's own configuration draws its own mutants, and its mutants
check was not run here.
