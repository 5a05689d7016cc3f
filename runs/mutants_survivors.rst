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
specification allows, so no testbench run was added. All three are proved
equal to the RTL, each under the conditions that its section gives.

========  =====================================  ===============================  ==========
mutant    what it changes                        answer                           result
========  =====================================  ===============================  ==========
90        tile 13 loads its late drain index     proof, whole tile at id 13       equal
          in every cycle without a drain
          request, instead of at the request
93        the query FIFO's holding register      proof by induction, FIFO behind  equal
          keeps its beat through a core reset    the core reset with its
          and writes it to the SRAM              interface rules, all 512 read
                                                 data bits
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

Scan enable is held low. The first attempt compared both FIFOs through a miter
with one difference output per read data bit
(``tests/mutants/query_fifo_bits.sv``) and left the invariant to the prover.
The whole miter had 1,058,467 registers and took 577 s and 17 GB to build in
Yosys, and one bit's cone had 4,269 registers. Neither prover gave an answer
on read data bit 300. ``dprove`` ended with "Networks are UNDECIDED" after
811 s, and its bounded search of 20 steps stops long before the reset ends
(about 130 steps at two steps a clock). ``pdr`` reached frame 123 and ended
with "Property UNDECIDED" at its limit of 1100 s, with thousands of clauses in
its frames. The invariant it had to find relates every word of both SRAM
columns to the rule's written flags. ``make mutant-proof-93`` and ``make
mutant-proof-93-selftest`` still run that miter, outside ``make
mutant-proofs`` because of its build time.

The proof of record gives the prover that invariant.
``tests/mutants/query_fifo_invariant.sv`` places the RTL's FIFO and the
changed copy (its module renamed by ``mutants.py``) behind one core reset
block and one copy of the rules, so both see the same requests. It keeps one
flag per beat, which is set when the RTL's FIFO writes that beat's SRAM word
after the last reset cycle and cleared by the reset. Its output rises in any
step in which one of these fails:

* Read data bit ``BIT`` is equal in both FIFOs, and so are the read data
  register's pending flag and pair. While a read is pending, the SRAMs of
  that pair give the same bit in both FIFOs.
* The holding registers hold the same beat, row and data bit. The copy's
  valid flag is set whenever the RTL's is, and it is set alone only in a
  reset cycle after the first, where no request reaches the FIFO.
* Outside the reset the core reset block's counter is 0, and in the first
  reset cycle it is 63, so the reset goes on after that cycle.
* Every flagged beat holds the same bit in both FIFOs' SRAMs, and every beat
  that the read rule lets through is flagged.
* A beat taken in the last cycle is flagged or waits in the RTL's holding
  register, and the next write goes to the other pair. A beat taken two
  cycles ago is flagged, or it waits there because a read took its pair in
  the last cycle, so it is written in this one.

Every register starts from zero, where the invariant holds. For each read
data bit, ``mutants.py induct`` checks with ABC that the output stays low in
the first four steps (``bmc3 -F 4``, the base case) and that the invariant in
one step implies it in the next (``ind -F 2``, which unrolls two frames and
checks the second). Together they prove that the output never rises, so the
read data bit is equal in every step. The clock and the clock gates' latches
become logic of one global step as in the miter proofs, and the clock input
is free.

Each bit is built on its own. ``tests/mutants/fakeram7_column.sv`` stands in
for the testbench's SRAM model and keeps only the column that the bit reads,
with the same replace-on-write and registered read. That is exact for the
bit, because the FIFO joins the SRAM data pins to its own data bits one by
one and no enable or address depends on data. One bit's model has 4,219
registers and about 31,700 AND nodes after the clock step, and Yosys builds
it in about 12 s and 255 MB.

==================================================  =========================================  ========
run (bit 300 unless named)                          result                                     time
==================================================  =========================================  ========
first attempt, miter (``dprove``)                   Networks are UNDECIDED                     811 s
first attempt, miter (``pdr``)                      Property UNDECIDED at frame 123            1100 s
first attempt, self-test without read rule          difference in frame 135                    406 s
induction, all 512 bits                             512 of 512 proved                          4525 s
induction self-test, read rule dropped              base case holds, step UNDECIDED            19 s
by hand: no equality of flagged words               step UNDECIDED at 2 and at 6 frames        3 s
by hand: read rule dropped, valid flags equal       ``bmc3`` finds them apart in frame 3       2 s
by hand: ``dprove`` on the invariant                Networks are UNDECIDED                     249 s
by hand: Yosys ``sat -tempinduct``                  induction of length 1 proven               330 s
==================================================  =========================================  ========

``make mutant-proof-93-induction`` ran all 512 bits on three threads in 75
minutes, on the files of commit 2407457. Every bit's model had the same size,
and its induction step took 7.5 to 16.8 s. ``make
mutant-proof-93-induction-selftest`` drops the read rule, as the miter's
self-test did, and passes only when the step then fails. The invariant is
then false after a reset, and the step fails on bit 300.

Four more runs were made by hand on bit 300, two of them with a changed copy
of the wrapper. Without the equality of the flagged words the step fails
too, so the proof rests on that part of the invariant. With the read rule
dropped and the two valid flags required to be equal, a bounded search finds
them apart in frame 3, so the wrapper does reach into both FIFOs and the copy
does differ. As a check on ABC's ``ind``, the SAT solver of Yosys proved bit
300's invariant by induction of length 1 (``sat -tempinduct``, 1.5 GB) on the
same netlist before it was written to AIGER. ``dprove`` finds no answer on
that invariant, so ``mutants.py`` calls ``ind`` directly.

So mutant 93 changes no read data bit of the query FIFO in any step from
zeros, as long as the requests keep the three rules above. The rules are not
proved here from the load port and the chain head. They rest on the first
paragraph of this section, so a change to the load port's write order, the
chain head's read timing or the core reset block needs them checked again.
The proof also rests on the testbench's SRAM model.

Equivalence checker
-------------------

``make mutant-equivalence`` synthesizes each changed copy and proves it
against the RTL's reference after a reset. No attempt found an answer within
its budget: the whole tile at id 13 (1114 s), the tile with its eight units as
black boxes (669 s, and again with the first cycles left unseen), and the
lanes behind the answer path (839 s, and again with unreset registers free
after the reset). The checker pairs registers by name, and each mutant's
register differs from its twin in states that no port shows.

``make mutant-equivalence-93`` compares the query FIFO alone, with its four
SRAMs as black boxes, after two reset cycles and with scan enable low. The
checker found a difference at the write enable of ``u_sram_a_low`` in frame 2
after 4 s (exit 1) and named the data input of ``hold_valid`` as the suspect.
Comparing at the SRAM pins claims more than we need, because the changed copy
does write its SRAM in the second reset cycle and only a later read could
show that. The checker sees neither the SRAM contents nor the interface
rules, so this difference was expected and kills nothing. The checker's own
lines are kept in ``tools/mutant_equivalence.txt``.

Open prover
-----------

``make mutant-proofs`` (``tests/mutants/mutants.py``) therefore builds a
miter of the RTL and the changed copy with Yosys, with clocks and the clock
gates' latches as logic of one global step, and proves with ``dprove`` of
ABC that its output never rises. Both designs start from zeros and then take
any inputs, resets included. The times below are the prover's, from one
``make mutant-proofs`` run. ``make mutant-proofs-selftest`` runs the same
flow on three copies that a port must show, and passes only when a bounded
search finds the difference. The two targets also run mutant 93's proof by
induction and its self-test, whose runs are listed in that mutant's section.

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
