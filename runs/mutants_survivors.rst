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

The release run of commit 99dcb6b (``make signoff SIGNOFF_RELEASE=1``)
reports the same survivors at both levels: 90, 93 and 99 at the engine, and
10, 27, 91, 95 and 100 at the tile. On the same commit, ``make
mutant-proofs`` proved 93 on all 512 read data bits, 90 and 99 in 79
minutes, and ``make tile-mutant-proofs`` passed its six proofs in 15
minutes, each on three threads.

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
17 of 20. The tile's own configuration draws its own mutants, which the next
section answers.

Tile mutants
------------

The tile's own configuration draws its mutants in the tile RTL and runs them
on the engine's testbench. The tile's module stands there 16 times, and every
tile carries the mutant, so a mutant that changes a tile's own port can still
leave the engine's ports as they are. The configuration's bench ran the
workload alone. It now runs all eleven runs of the engine's bench, 26.8 s of
simulation together against the limit of 40 s. Both runs below are sign-off
runs with ``--only lock,design,bench,coverage,mutants`` on the RTL of commit
c950816, the second with the configuration of commit f18e87a. In both, the
sign-off command proved two further mutants of all equivalent.

==============  ==============  ============  ==============  ================
run             bench runs      all           control         lines, branches
==============  ==============  ============  ==============  ================
``tmut_base``   workload        28 of 30      16 of 20 (80%)  100%, 99.5%
``tmut_runs``   all eleven      28 of 30      17 of 20 (85%)  100%, 100%
==============  ==============  ============  ==============  ================

The scales run catches control mutant 99, which loads pair 4's side register
in every cycle except its own step, so that the second lane's P x dO product
takes the nonzero flag of a dS x Q product. Five survivors remain. None of
them changes an engine port in a run that the interface document allows, so
no run was added and the testbench is unchanged. Each is answered by a proof
with the open prover on the part of the design that carries it, held to the
interface rule that hides it.

=======  ===================================  ==================================  ====================  ======
mutant   what it changes                      why no run shows it                 answer                result
=======  ===================================  ==================================  ====================  ======
10       every tile inverts bit 0 of the      a row word starts at tile 15 and    proof, 16 tiles with  equal
(all)    slot that it puts into its up        passes all 16 tiles, so its slot    the row return and
         register outside the reset           reaches the top inverted 16 times,  the P/dS unit
                                              and the top reads no other slot
27       bit 10 of the held dS codes (bit 2   the dS x Q products read the code   proof, lanes behind   equal
(all)    of key 1's code) reads inverted and  4 cycles after its answer, when it  the answer path,
         is written back, so it reads wrong   reads right, and answers come 5     answers 5 cycles
         1 and 3 cycles after an answer       cycles apart                        apart
91       a read of slots 12 to 15 gives       slots run from 0 to 11              proof, lanes and      equal
(ctrl)   entry 0's group-last bit instead                                         slice buffer, slots
         of 0                                                                     below 12
95       FP32 register 3 of pair 6 (dK of     the walk reads it before the        proof, pair 6 with    equal
(ctrl)   key 1, dimension 6) takes each of    pair's first result, the last       the promotion and
         its pair's results in a walk, its    result rewrites it, and no drain    the drain read,
         own last                             meets a promotion                   chain head's rules
100      pair 4's bank write strobe survives  a reset lasts 64 cycles and more,   proofs, pair 4 with   equal
(ctrl)   a reset, so a write due in the       so the bank's empty flag is set in  resets of two cycles
         first reset cycle lands in the       that cycle too, and the promotion   or more, and the
         second                               never uses an empty bank's value    promotion alone
=======  ===================================  ==================================  ====================  ======

The mutant in each proof sits in the changed copy's module, so it is in every
tile, as the configuration places it. The proofs of mutants 95 and 100 hold
the accumulators of one pair, the pair that carries the mutant in each tile.
Modules that are cut out of a proof leave both designs: their inputs are
compared in every step and their outputs are inputs that both designs share,
so a proof with the cut also holds with the module in place. Each proof starts from zeros, as the sign-off command's
own proofs do.

Mutant 10 (``tests/mutants/up_chain_return.sv``). The 16 tiles are joined as
the engine joins them, tile 0 takes id 0 and tile 15's up input is tied to
zero. The row return and the P/dS unit take tile 0's up port. The chain
head's outputs, the reset and every other input of the return side are free,
and scan enable is low. Each tile's units and the P/dS lanes are cut out,
which leaves each tile's own logic with its down and up registers. A row word
can start only at the tile whose id register holds 15, which the id chain
gives to tile 15 alone. The proof holds for any behaviour of the cut units,
so it does not rest on when they put a word up.

Mutant 27 (``tests/mutants/lanes_answer_frame.sv``). The lanes sit behind the
copy of the top's answer path that the proof of the engine's mutant 99 uses,
and an answer that comes less than 5 cycles after the last one is dropped.
The P/dS unit answers only in the frame's fifth slot (Venosa-ABE plan,
section Frame and down chain). The 16 multipliers are cut out. Every other
input is free, so the proof covers the lanes of every tile.

Mutant 91 (``tests/mutants/lanes_slices_slots.sv``). The lanes and the slice
buffer are connected as in the tile, and a row beat or an answer with a slot
of 12 or more is dropped. A row's slot is its index in the job modulo 12
(Venosa-ABE interface, section Down chain). The multipliers are cut out and
every other input, scan enable included, is free.

Mutant 95 (``tests/mutants/pair_promote.sv`` with ``PROMOTE_RULE``). Pair 6
is connected to the promotion as in the tile, the other pairs' banks and FP32
registers are free inputs, and a drain read of the pair's registers is an
output. The shared FP32 adder is cut out. The inputs keep the rules of the
chain head that the tile's assertions check (Venosa-ABE interface, section Up
chain, and Venosa-ABE plan, section Rules of the chain head):

* no drain request and no promotion request while a promotion runs;
* no header for the bank that is being promoted;
* a bank is promoted only after a header for it, and gets its next header
  only after that promotion was requested;
* after a reset, the first promotion is of a group that starts its pass, and
  no drain request comes before that promotion has ended.

The last rule holds because a core reset abandons the job, and the next job
starts with the first group of pass 0 and drains a pass only after its last
promotion.

Mutant 100 takes two proofs. The first
(``tests/mutants/accumulator_reset.sv``) has the pair's accumulators with
every input free, except that a reset lasts at least two cycles and no update
step comes in the cycle after a reset cycle. The top holds the core reset for 64 cycles after its synchronizer
releases (Venosa-ABE plan, section Resets), and the lanes' update steps come
from registers that the reset clears. The bank read is compared only while
the bank is not empty. The second (``tests/mutants/promote_empty_banks.sv``)
shows that the promotion never uses an empty bank's value: a copy that zeroes
the value of every empty bank before the promotion reads it equals the
promotion as written, with every input free and the FP32 adder cut out. A
proof of pair 4 and the promotion in one piece, as for mutant 95, was
stopped undecided after 1,069 s of ``pdr``, at frame 30.

``make tile-mutant-proofs`` runs the six proofs and ``make
tile-mutant-proofs-selftest`` their self-tests. Each self-test drops the rule
of its proof, except two. That of mutant 10 inverts the slot of tile 15's own
row words, which the top must see, and that of the promotion alone zeroes
every bank's value, full or empty. A self-test merges the registers that
match with ABC's ``&scorr`` before its bounded search, and so do the engine's
three self-tests above since this change, because ``scorr`` had not finished
on the chain of 16 tiles after 25 minutes. The engine's self-tests still find
their differences in frames 3, 7 and 7. The times below are the prover's, from
one run of each target.

==================================================  ==================================  ========
run                                                 result                              time
==================================================  ==================================  ========
mutant 10, 16 tiles with the return side            Networks are equivalent             105 s
mutant 27, lanes with answers 5 cycles apart        Networks are equivalent             3 s
mutant 91, lanes and slice buffer, slots below 12   Networks are equivalent             8 s
mutant 95, pair 6 with the chain head's rules       Property proved (``pdr``)           159 s
mutant 100, accumulators with resets of two cycles  Networks are equivalent             44 s
mutant 100, promotion with empty banks zeroed       Networks are equivalent             5 s
self-test: tile 15's own slot inverted              difference in frame 81
self-test: mutant 27 with answers in any cycle      difference in frame 11
self-test: mutant 91 with slots 12 to 15            difference in frame 5
self-test: mutant 95 without its rules              difference in frame 57
self-test: mutant 100 with one-cycle resets         difference in frame 3
self-test: promotion with every bank zeroed         difference in frame 3
==================================================  ==================================  ========

The proofs' run took 15 min 36 s on one thread and the self-tests' 18 min.
Building the miter of the chain of 16 tiles took 539 s and 1.6 GB in Yosys,
the others less than 20 s each. We made no attempt with the equivalence checker on these
survivors. Each proof rests on a rule over input sequences (answer spacing,
slot range, reset length or the chain head's order), while the checker's job
states only constants and a reset, and its attempts on mutants 90 and 99
found no answer for the same kind of register that differs from its twin in
states that no port shows.

The sign-off command knows nothing of these proofs, so the tile's figures
stay at 28 of 30 and 17 of 20.
