================
Venosa-ABE plan
================

Venosa-ABE computes the key and value gradients (dK and dV) of attention for
one block of up to 64 keys over a query sequence, with FP8 (E4M3) inputs and
FP32 results. It is hardened as 16 identical tiles (``abe_tile``) under an
engine top (``abe_engine``) that holds eight SRAMs, on ASAP7 at 850 MHz. The
chip carries 48 engines, one per compute cluster. dQ is computed elsewhere.

Keys are handled a pass at a time, ``KEYS_PER_PASS`` keys per pass (KP, set in
the package ``abe_pkg``, planned 2, accepted 1 to 3). In each pass the whole
query sequence streams from the load port down a chain of 16 tiles, and each
tile owns an 8-dimension slice of the 128-wide head. The tiles add their shares
of the scores and of dP into partial sums that return up the chain. The top
turns each finished sum into P and dS and sends them back down, so that the
tiles can accumulate their slices of dV and dK. After the last query block of a
pass the tiles drain their results up the chain and the top writes them out of
the store port.

Ports, stream formats, registers and the outcome of colliding requests are
specified in the Venosa-ABE interface document. This document is the
specification of everything behind them.

Function
========

For query row *i*, key *j* and the softmax scale *a* (``SM_SCALE``), with all
inputs taken at their dequantized values:

.. math::

   S_{ij} = Q_i \cdot K_j, \qquad
   P_{ij} = 2^{\,c\,S_{ij} - L_i}, \qquad c = a \log_2 e

   dP_{ij} = dO_i \cdot V_j, \qquad
   dS_{ij} = a\,P_{ij}\,(dP_{ij} - D_i)

   dV_j = \sum_i P_{ij}\, dO_i, \qquad dK_j = \sum_i dS_{ij}\, Q_i

L\ :sub:`i` is the row's log-sum-exp in base 2 from the forward pass, and
D\ :sub:`i` is the row sum of dO\ :sub:`i` times O\ :sub:`i`. Both come with
the row from the load port. The sum over *i* runs over all rows of the sequence
(``NUM_BLOCKS`` blocks of 128 rows).

Note that dS already carries the softmax scale *a*. The scores of the forward
pass were *a* times Q·K, and the gradient with respect to the raw product Q·K
is *a* times the familiar P(dP − D). The engine quantizes that product, takes
its amax, and accumulates it into dK. The stored dK is final. The softmax scale
is held twice, as *a* for dS and as *c* = *a* log2(e) for P, because *a* is not
a power of two and no block scale can absorb it. For a head of 128, *a* =
1/sqrt(128) = 0.08839 (``0x3DB504F3``) and *c* = 0.12752 (``0x3E0293EE``).

Each query block of 128 rows has power-of-two scales for Q and dO, and the job
has one each for K and V. P is quantized with a fixed scale and dS with a
per-key scale derived from the previous block, as described below.

Arithmetic
==========

The reference model and the RTL agree bit for bit, and this section gives all
the rules that the results depend on.

E4M3
----

A code c[7:0] has sign s = c[7], exponent e = c[6:3] and mantissa m = c[2:0].
It stands for (−1)\ :sup:`s` · sig · 2\ :sup:`ex`, where sig = 8 + m and ex =
e − 10 when e is not zero, and sig = m and ex = −9 when it is. Normal values
run from 2\ :sup:`−6` to 448 and subnormals are multiples of 2\ :sup:`−9`. The
codes 0x7F and 0xFF are never produced and decode by the same rule (480). 0x80
decodes as zero.

The quantizer takes an FP32 value x. Zero gives 0x00. A magnitude of 448 or
more gives the sign with 0x7E. Anything else rounds to the nearest E4M3 value,
ties to even, and a result that rounds to zero is 0x00, never 0x80. The
quantizer therefore saturates at 448 and never produces NaN.

FP32
----

FP32 operations round to nearest even. Inputs with a zero exponent field are
read as zero, results below 2\ :sup:`−126` become +0, and results beyond the
largest finite value become the largest finite value of their sign. Both limits
apply to the rounded magnitude, so a result that rounds up to 2\ :sup:`−126`
is kept, and one that rounds up past the largest finite value saturates.
Infinities and NaNs are never produced, and a zero result is +0. L, D,
SM_SCALE and SM_SCALE_LOG2 must be finite. An all-ones exponent field gives
undefined results.

Window numbers
--------------

Dot products and accumulators are held as window numbers. A window number (Q,
V) has the value V · 2\ :sup:`Q`, with a 7-bit signed quantum exponent Q and a
signed integer V. Its top is T = Q + 19, the weight of the highest bit of a
20-bit window. Zero is (−64, 0).

The product of two E4M3 codes is an exact addend. Its sign is the XOR of the
signs, its significand the product of the two significands (0 to 225), and its
exponent the sum of the two exponents. A product whose significand is zero
counts as zero with top −45. Any other product has the top T = ex +
floor(log2(sig)).

A window sum of a set of addends finds the largest top T\ :sub:`max` and sets
Q = T\ :sub:`max` − 19. Each addend is truncated toward zero to a multiple of
2\ :sup:`Q` (a window number shifts right by Q − Q\ :sub:`i`, toward zero, and
a product may shift left, which is exact). The result is Q and the sum of the
truncated integers. There is no other rounding. A sum of zeros is (−64, 0).

For example, take the products 448 × 448, −(2\ :sup:`−9` × 0.5) and −(1.0 ×
1.625). Their tops are 17, −10 and 0, which sets Q = −2. The first is 802816
quanta exactly, the second truncates to 0 and the third (−6.5 quanta) truncates
toward zero to −6. The sum is (−2, 802810), which is 200702.5, against an exact
200702.374.

The window sum is used three times:

===========  =================================  ==========
use          addends                            value bits
===========  =================================  ==========
own sum      8 products of one key and one row  24
chain add    incoming word and own sum          28
bank update  the bank and one product           21
===========  =================================  ==========

In the chain add and the bank update, a window operand takes part with its
nominal top Q + 19, not the top of its actual value. The chain add therefore
sets Q to the larger of the two Qs and shifts only the other operand right. The
chain runs from tile 15 to tile 0. Tile t sends out\ :sub:`t` =
wsum(out\ :sub:`t+1`, own\ :sub:`t`) with out\ :sub:`16` = (−64, 0), so tile 15
sends its own sum unchanged and out\ :sub:`0` is the row's finished sum.

After a bank update, a value with \|V\| ≥ 2\ :sup:`20` is halved toward zero
and its Q goes up by one. One step always suffices, since \|V\| < 2\ :sup:`21`
before it. The bank never lowers Q within a group, even after cancellation.
Each 128-row group starts from (−64, 0).

The widths follow from the 20-bit window. A truncated addend is below
2\ :sup:`20` quanta, and 8 of them stay below 2\ :sup:`23` (24 bits with the
sign). A chain add never increases either operand's integer, and after 16 tiles
the word stays below 16 · 2\ :sup:`23` = 2\ :sup:`27` (28 bits). A bank holds
less than 2\ :sup:`20` and adds one product below 2\ :sup:`20`, which needs 21
bits before the truncation brings it back. Q stays within −37 to 5 for nonzero
values, well inside its 7 bits.

Conversions
-----------

A window number converts to FP32 by rounding V · 2\ :sup:`Q` to nearest even (a
28-bit V can need rounding). A bank converts exactly, because its V has at most
21 bits and Q plus any scale stays within the normal FP32 range.

P and dS
--------

The top's P/dS unit works on one row and one key at a time in each of its KP
lanes. Its inputs are the chain's S = (Q\ :sub:`s`, V\ :sub:`s`) and dP =
(Q\ :sub:`p`, V\ :sub:`p`) of the key, the row's L and D (FP32), the block's sQ
and sdO, the job's sK, sV, *a* and *c*, and the key's current dS scale exponent
sdS\ :sub:`k`.

====  ==============================================================
step  operation
====  ==============================================================
1     s32 = window to FP32 of (Q\ :sub:`s` + sQ + sK, V\ :sub:`s`)
2     sp = s32 × c
3     x = sp − L
4     P from x by the exponent approximation below
5     dp32 = window to FP32 of (Q\ :sub:`p` + sdO + sV, V\ :sub:`p`)
6     y = dp32 − D
7     w = y × a
8     ds = P × w
9     P8 = quantize(P × 2\ :sup:`8`)
10    dS8 = quantize(ds × 2\ :sup:`−sdS_k`)
11    amax\ :sub:`k` = max(amax\ :sub:`k`, \|ds\|)
====  ==============================================================

Multiplications and additions are FP32 operations with the rules above. Key
slots past ``NUM_KEYS`` in the last pass get P8 = dS8 = 0 and leave their amax
alone.

The exponent approximation takes xf = floor(64x) as an integer and clamps it to
at most 511 (x ≥ 8). If xf < −4096 (x < −64), P = +0. Otherwise n = floor(xf /
64), k = xf mod 64, and P = 2\ :sup:`n` · (1 + T[k]/1024) exactly, which is the
FP32 value with exponent n and mantissa field T[k] · 2\ :sup:`13`. The table
holds the rounded midpoints of the 64 intervals, T[k] = floor(1024 ·
(2\ :sup:`(k+0.5)/64` − 1) + 0.5):

====  ===  ===  ===  ===  ===  ===  ===  ===
k     +0   +1   +2   +3   +4   +5   +6   +7
====  ===  ===  ===  ===  ===  ===  ===  ===
0     6    17   28   40   51   63   75   87
8     99   111  123  136  148  161  174  187
16    200  214  227  241  255  268  283  297
24    311  326  340  355  370  385  401  416
32    432  448  464  480  496  513  530  547
40    564  581  599  616  634  652  670  689
48    708  726  745  765  784  804  824  844
56    864  885  906  927  948  969  991  1013
====  ===  ===  ===  ===  ===  ===  ===  ===

For example, x = −1.3 gives xf = −84, n = −2 and k = 44, so P = 0.25 · (1 +
634/1024) = 0.40479, against 2\ :sup:`−1.3` = 0.40613. A true softmax has x ≤
0, but a rounded L can leave x slightly positive, and P × 256 saturates at 448
from x ≥ 0.8125.

Scales
------

Scales are powers of two with 6-bit signed exponents (−32 to 31).

=================  ===========================================  ===================
exponent           source                                       used in
=================  ===========================================  ===================
sK, sV             register ``SCALE_KV``, one per job           steps 1 and 5
sQ, sdO            trailer of the block's first row             steps 1 and 5,
                                                                promotion
P scale            fixed, P8 holds P × 2\ :sup:`8`              promotion of dV
sdS\ :sub:`k`      per key, from the previous block's amax      step 10,
                                                                promotion of dK
=================  ===========================================  ===================

The first block of each pass uses ``DS_SCALE_INIT`` for all keys. At the end of
each block the next block's scale of key k is set from that block's amax. If
amax\ :sub:`k` is not zero, sdS\ :sub:`k` = floor(log2(amax\ :sub:`k`)) − 7,
clamped to −32 to 31, which puts the block's largest \|dS\| at 128 to 256 in
E4M3. If amax\ :sub:`k` is zero (a block of masked rows with dO = 0), the scale
is kept. Then amax\ :sub:`k` restarts from zero. For example, an amax of 0.0123
gives floor(−6.35) − 7 = −14, and 0.0123 · 2\ :sup:`14` = 201.5.

The running amax is a single-cycle compare and hold, because the last dS of a
block must set the scale of the same key's first dS in the next block, five
cycles later.

Accumulation and promotion
--------------------------

Each tile has 16 · KP accumulators, one for each gradient (dK and dV), key of
the pass and dimension d of its slice. dV[k][d] adds the products
P8\ :sub:`k` × dO[d], and dK[k][d] adds dS8\ :sub:`k` × Q[d]. Each accumulator
has two window banks and one FP32 register.

A group is one 128-row query block of a pass. All rows of a group update one
bank, named by the bank bit that each row carries, and the bit alternates over
the groups of the job, passes included (group j = p · ``NUM_BLOCKS`` + b uses
bank j mod 2). After the products of the group's last row are in, the bank is
promoted. Each accumulator's bank converts exactly to g = V · 2\ :sup:`Q +
scale`, with scale = sdO − 8 for dV and sdS\ :sub:`k` + sQ for dK, taken from
that bank's own header registers. The FP32 register takes g if the group is the
first of its pass and the FP32 sum of itself and g otherwise. The bank then
returns to zero. The order in which one shared adder visits the accumulators
does not matter, because each has its own register.

After the last group of a pass, each tile holds 8 · KP FP32 results of dK and
as many of dV, and the engine 128 · KP of each. They are drained to the store
port as described under Pipeline.

Accuracy
--------

The windows follow the joint model of the study "FP8 Accumulation on Hopper,
Audited" (section "A bit-level model of the accumulator"), in which the running
sum joins the alignment to the largest exponent and everything below the window
is truncated toward zero. Our window has 20 bits where the study's has 14, and
promotion to FP32 happens once per 128-row scale group, the interval that the
study pins down.

The bank differs from the study's joint model in one point. The study
renormalizes the register after each addition, so a sum that cancels gets a
finer quantum again. Our bank never shifts left within a group. After a
cancellation its Q stays where the largest value put it, and later small
products keep losing the bits below that quantum. We accept this because a left
shift would need a leading-zero count in each bank's loop, and each product
still loses less than one quantum of the group's largest partial sum.

Truncation toward zero biases the sums toward zero. The study's closed form
(section "Result 1") gives a loss of about 0.72 · 2\ :sup:`−p` of the running
sum per truncating write. With p = 20 that is 6.9 × 10\ :sup:`−7`, and over the
128 writes of a group at most about 4.4 × 10\ :sup:`−5` of the group's sum.
These are estimates from the closed form. The model's accuracy script measures
the bias on same-sign and zero-mean data against float64 attention gradients.

Pipeline
========

Cycles in this section count from r0, the cycle in which beat 0 of row r is in
the top's down register. Each tile has one down-chain register at its upstream
edge and one up-chain register after its adder. Each crossing between tiles is
a flop-to-flop path with buffers only. The cycles given here are those of the
RTL, which the tile's chain simulation (16 tiles in a chain against the
arithmetic model) checks cycle by cycle.

Frame and down chain
--------------------

The top runs a free 5-cycle frame. Row beat g (0 to 3) leaves the top's down
register only at frame phase g. The fifth slot (phase 4) carries one K/V beat,
block header or drain request, and the answer field carries one row's P8 and
dS8 at phase 4 too. A beat that leaves the top at cycle x is in tile t's input
register at x + t + 1. Beat g of row r thus reaches tile t at r0 + t + 1 + g.

Tile t takes its slice from beat g = (15 − t) div 4, so tiles 12 to 15 read
beat 0 and tiles 0 to 3 read beat 3. Each tile works in a local phase p =
(cycle − r0 − t − 1) mod 5, which is 0 whenever a beat sent at frame phase 0 is
in its input register. The tile's own slice arrives at p = g, and answers and
fifth-slot beats arrive at p = 4.

Latency
-------

In the table, A = r0 + 44 is the cycle in which the row's answer is in the
top's down register, and a = A + t + 1 the cycle in which it is in tile t's
input register.

=================================================  ==================================
event                                              cycle
=================================================  ==================================
slice in tile t's input register                   r0 + t + 1 + g
score products, tiles 12 to 15                     r0 + t + 1
score products, tiles 0 to 11                      r0 + t + 6
dP products                                        one cycle after the score products
own sums ready                                     3 cycles after the score products
row word in tile t's up register                   r0 + 34 − t
finished sums in the top's input register          r0 + 35
answer in the top's down register                  A = r0 + 44
answer in tile t's input register                  a = A + t + 1
slice reads for the answer                         a + 2 (dO) and a + 3 (Q)
P × dO and dS × Q products                         a + 3 and a + 4
bank writes                                        a + 5 to a + 8
=================================================  ==================================

Tile 15 sets the pace. Its slice arrives at r0 + 16 and is multiplied in the
same cycle, and its own sums go straight into its up register at r0 + 19,
because its incoming word is zero. Every other tile adds its own sums to the
word from tile t + 1 in cycle r0 + 33 − t.

The round trip from a slice entering tile t to its answer arriving is a − (r0 +
t + 1 + g) = 44 − g cycles, against the required 60. The Q read at a + 3 is the
last read of the slice, 47 − g cycles after it entered.

A second down-chain register per tile would add 16 cycles to the round trip,
and the arithmetic needs its stages (3 in the tile's own sum and 9 in the P/dS
unit). The chain therefore keeps one register per tile and direction.

Lane schedule
-------------

A tile's 8 · KP lanes each multiply two E4M3 codes per cycle. A row takes four
lane cycles in each tile, each covering all keys of the pass and all dimensions
of the slice. Each kind of lane cycle has a local phase of its own:

===  ===============================  ========================
p    products                         feeds
===  ===============================  ========================
0    Q[d] × K\ :sub:`k`\ [d] (score)  own sum of S\ :sub:`k`
1    dO[d] × V\ :sub:`k`\ [d] (dP)    own sum of dP\ :sub:`k`
2    P8\ :sub:`k` × dO[d]             dV bank (k, d)
3    dS8\ :sub:`k` × Q[d]             dK bank (k, d)
4    idle
===  ===============================  ========================

Because no two kinds share a phase, the schedule is free of conflicts at every
tile position, whatever mix of rows and answers is in flight. Tiles 12 to 15
receive their slice at p = 0 and multiply it at once. Tiles 0 to 11 receive it
at p = 1, 2 or 3 and wait for the next p = 0, which falls at r0 + t + 6 for all
of them. The answer arrives at p = 4, and the tile reads dO from the slice
buffer at p = 1 and Q at p = 2 of the next frame.

===  ========  =====  =====  =====  ========  =====================
g    tiles     slice  score  dP     own sums  last read after entry
===  ========  =====  =====  =====  ========  =====================
0    12 to 15  t + 1  t + 1  t + 2  t + 4     47
1    8 to 11   t + 2  t + 6  t + 7  t + 9     46
2    4 to 7    t + 3  t + 6  t + 7  t + 9     45
3    0 to 3    t + 4  t + 6  t + 7  t + 9     44
===  ========  =====  =====  =====  ========  =====================

Cycles in this table count from r0. An own sum is ready 3 cycles after the
score products, once the dP products have been summed too. It then waits in a
queue until the word from tile t + 1 arrives at r0 + 33 − t, which takes 29 −
2t cycles at tiles 12 to 14 and 24 − 2t cycles at tiles 0 to 11. Tile 0 waits
longest (24 cycles) and holds the sums of up to 5 rows, so the own-sum queue is
5 entries deep.

A bank update takes two stages, and two lanes share each update circuit, so the
bank writes of one answer fall in cycles a + 5 to a + 8.

P/dS unit
---------

A row's finished sums are in the top's input register at r0 + 35, frame phase
0, and its answer is in the answer field of the down register at r0 + 44, phase
4. Between them the P/dS unit has nine stages. It has one lane per key of the
pass, and each lane runs the steps listed under P and dS for one row at a
time.

Row words reach the unit only at phase 0, so rows are at least 5 cycles apart.
That lets each lane share one normalizer, one FP32 multiplier and one FP32
adder between the S and dP steps, at different cycles. Only ds = P × w has a
multiplier of its own.

=====  ============  ==========  ==========  ==============
cycle  normalizer    multiplier  adder       other
=====  ============  ==========  ==========  ==============
0      S to FP32
1      dP to FP32    s32 × c
2                                dp32 − D
3      round y                   sp − L
4      round x       y × a
5                                            P from x
6                                            ds = P × w, P8
7
8                                            dS8, amax
=====  ============  ==========  ==========  ==============

Cycle 0 is the cycle of the sums in the top's input register. The job's scales,
*a* and *c* are copied at START and stay unchanged during the job, so they need
no pipeline registers.

Saturation flags
----------------

Revision 1 (release 1.1) adds the flags DS_SAT and P_SAT of the Venosa-ABE
interface, section Saturation flags. Each lane's quantizers report their
saturating case, a magnitude of 448 or more. A dS clip is that case of the dS
quantizer in cycle 8 for a row in the stage (``quant_valid``) and a key slot
that the row's key mask enables. P8 is formed in cycle 6 and carried two
cycles to the answer register, so a P clip is the P quantizer's case in cycle
6, with that cycle's valid and key mask bits, which belong to the same row and
slot. The unit ORs its lanes into one dS and one P clip signal.

Two flops in the job control, on ``clk``, hold the flags. A clip sets its flag,
and the core reset and the core's START request (the cycle in which the core
takes a START) clear both. The register file reads them on the timed path from
``clk`` to ``axi_clk``, as it reads BUSY and DONE. A clip comes at least 48
cycles before the first store beat of its pass, which the drain waits for, so a
read 4 ``axi_clk`` cycles after that beat always finds the flag set.

The read data register takes the new bits through an OR at its input. Bit 3
takes DS_SAT in a STATUS read, and bit 4 takes P_SAT in a STATUS read and the
1 of REVISION in an ID read. Both terms are gated by the read's load enable, so
that the read data stays unchanged while R waits for ``s_axi_rready``. In
revision 0 both terms are 0, and the STATUS bits and ID[7:4] read 0.

Revision 1 is built as a functional ECO on the routed engine of release 1.0,
described under Release 1.1 below.

Up chain and drain
------------------

Tile t's up register holds row r's word at r0 + 34 − t, and the top's input
register has it at r0 + 35 whatever the tile. Row words thus pass tile t's up
register at frame phase (4 − t) mod 5.

A drain request with dimension n leaves the top at a cycle c (phase 4). It is
in tile t's input register at c + t + 1, and tile t puts its drain word,
{dK[k][n], dV[k][n]} for each key k of the pass, into its up register at c +
t + 2 + d\ :sub:`t`. The delay d\ :sub:`t` is 1 for t = 4, 9 and 14 and 0
otherwise. Tile t's word then passes tile t′'s up register at frame phase (1 +
2t + d\ :sub:`t` − t′) mod 5, which would meet a row word exactly when 2t +
d\ :sub:`t` ≡ 3 (mod 5), that is at t = 4, 9 and 14 without the delay. With it,
no drain word meets a row word or another drain word, and the words of one
request reach the top's input register at c + 2t + 3 + d\ :sub:`t`, in tile
order, between c + 3 and c + 33.

Promotion and the first drain request
-------------------------------------

After the last row of a group, the tile requests the promotion of that group's
bank at a + 8, when the row's last bank write is in. The shared adder reads
one accumulator per cycle, 16 · KP in all, from a + 9 on (to a + 40 at KP = 2).
Each FP32 register is final 4 cycles after its read, the last one at a + 12 +
16 · KP (a + 44 at KP = 2).

A pass's results can be drained only once its last promotion has ended. The
first drain request of a pass therefore leaves the top at least 16 · KP + 16
cycles after the pass's last answer was in the top's down register (32, 48 and
64 cycles at KP = 1, 2 and 3), in the first fifth slot after that. The top
waits 48 cycles at KP = 1 and 2 and 64 at KP = 3. At KP = 2 the first request
is in the down register at A + 50 and reaches tile t at a + 50, 6 cycles after
the tile's last accumulator is final. At every KP at least 4 cycles remain.

Rules of the chain head
-----------------------

The tiles depend on the following rules, which the top keeps and the tiles may
check:

* Row r leaves the top only when the answer of row r − 12 left at least 3
  cycles before. Answers leave at phase 4 and rows at phase 0, so the gap is
  at least 6 cycles.
* The K/V beats of pass p + 1 (kv_bank (p + 1) mod 2) leave only after the
  first row of pass p has left, and those of pass 0 before its first row.
* The header of group g leaves during group g, after the previous block's
  amax is final and before the group's last row.
* The first drain request of pass p leaves at least 16 · KP + 16 cycles after
  the last answer of pass p. Drain requests are at least 35 cycles apart, and
  the top spaces them 55 cycles apart at KP = 3.
* The last row of the first group of pass p + 1 leaves only after every drain
  request of pass p has been sent. Drain requests continue while rows are
  held.
* A drain request leaves only when the drain buffer has room for all 16 · KP
  beats that it brings.

The row credit protects the slice buffer when rows bunch up. If row r's answer
left at A, row r + 12 leaves at A + 6 or later and reaches tile t at A + 7 + t
+ g or later. Row r's last read is at a + 3 = A + 4 + t at every position, so
at least 3 cycles remain.

K/V beats for pass p + 1 land after the last dP products of pass p − 1 in all
tiles. If the last row of pass p − 1 starts at r0, the first row of pass p
starts at r0 + 5 or later, and the K/V beat that follows it reaches tile t at
r0 + t + 10 or later. The last dP products of that row are at r0 + t + 7 at
the latest.

Each window bank has its own header registers, written by a header that names
the bank. A header for one bank therefore never disturbs the promotion of the
other, however early it comes.

The drain of pass p runs while the first group of pass p + 1 streams. Every
tile has put its word of request c into its up register by c + 17, long before
the last row of that group, held back by the rule above, can start the next
promotion. A slow store port therefore stalls rows rather than losing results.

Memories
========

All memories are the kit's single-port fakeram macros behind wrappers
(``abe_sram_256x256``, ``abe_sram_128x64`` and ``abe_sram_256x64``). Read data
is registered and valid in the cycle after the enable. The only view is
typical, with 218 ps from clock to output, so SRAM timing figures are
estimates, and the macros need about 50 ps of hold on all inputs at both
corners. The kit's simulation models OR a write into the old word, and the
128x64 has none that works, so all simulations use the project's own
replace-on-write models of all three macros.

========================  ===================  =====  ===============================
use                       macro                count  accesses per 5-cycle row
========================  ===================  =====  ===============================
query FIFO, 128 rows      fakeram7_256x256     4      2 writes and 2 reads per SRAM
key block, K and V        fakeram7_256x256     2      none during rows
L and D per row           fakeram7_128x64      1      1 write, 1 read
drained results           fakeram_256x64       1      up to 1 per cycle during a drain
========================  ===================  =====  ===============================

The query FIFO holds beats 0 to 3 of up to 128 rows (512 beats of 512 bits).
Beats 0 and 2 go to one pair of SRAMs and beats 1 and 3 to the other, each beat
split over the two SRAMs of its pair (256 words of 256 bits per SRAM). A row
writes and reads each pair twice. Each SRAM is then busy 4 cycles in 5, and the
FIFO uses 16 of its 20 SRAM cycles per row. A one-beat holding register keeps a
write and a read out of the same pair in one cycle.

The key block holds K and V of up to 64 keys, 1024 bits each, in 256 words of
256 bits per SRAM. It is written once per job, from the first 4 · ``NUM_KEYS``
beats of the load stream, and read during each pass to gather the next pass's
K/V beats (16/TPB beats per pass, TPB = 4 div KP).

The L and D memory holds the trailer's two FP32 words per row. An entry is
taken when the trailer arrives and freed when the P/dS unit reads it. The
FIFO's rows and the 12 rows in the chain can together exceed 128, so
``ld_ready`` also waits for a free entry. The block scales sQ and sdO do not
fit beside L and D in 64 bits. They go to a queue of three block registers,
because the FIFO's 128 rows can span two blocks and the rows in the chain can
belong to a third.

The drain memory is an elastic buffer between the up chain and the store port.
Drain words go straight to the store register when the port is ready, and the
memory takes only the beats that the port cannot. Each request brings 16 · KP
beats in the 31 cycles from c + 3 to c + 33. At KP = 2 that is about one beat
per cycle, which the port takes as it comes. At KP = 3 a request brings 48
beats, more than the port takes in 35 cycles, so the top spaces the requests
55 cycles apart and the memory empties between them. A pass takes 640 cycles
per block, so the drain never limits throughput while the port is ready.

Throughput
==========

A row is five beats of 512 bits (Q and dO of 128 dimensions, then the trailer),
and the load port takes one beat per cycle, so a row takes 5 cycles in each
pass whatever KP is. A pass of ``NUM_BLOCKS`` blocks takes 640 · ``NUM_BLOCKS``
cycles. The lanes are busy 4 cycles in 5, which gives 16 · 16 · 4/5 = 204.8
multiplications per cycle at KP = 2. For example, 64 keys over a 4096-row
sequence take 32 passes of 32 blocks, about 655,000 cycles or 771 µs at 850
MHz.

Nothing at a pass boundary costs cycles. K/V beats for the next pass are sent
during the current one, the last group's promotion ends 12 + 16 · KP cycles
after the last answer reaches the tile, and the drain runs during the next
pass's first group. Only a store port that falls
behind stalls the rows, by the chain head's rules above.

The sustained workload run prints ``FIGURE cycles_per_row N``, the cycles
between the first store beats of the second pass and of the last pass divided
by the query rows of the passes in between. It is measured at the store port
because the 128-row FIFO would hide a slow chain at the load port. The limit is
5.0.

Clocks, resets and test
=======================

Clocks
------

``clk`` runs at 1.1765 ns (850 MHz). ``axi_clk`` comes from the cluster's clock
generator, divided from the core clock, at 2.353 ns with its rising edge on
every other rising edge of ``clk``. The constraints create it at its own port
with twice the period and the same phase, and the two clocks are timed
together. The register file therefore talks to the core over ordinary timed
paths without synchronizers.

Because the two clock trees are built separately, the ``axi_clk`` tree is
balanced to the ``clk`` tree at the top. Skew is within 100 ps over all flops
of both levels and both clocks, and the chain registers of neighboring tiles
see clock arrivals within 30 ps of each other.

Resets
------

Each domain synchronizes its own reset in a two-flop synchronizer behind
``abe_reset_sync``, and the logic uses synchronous resets because the ASAP7
scan flops have no asynchronous reset.

The load and store handshakes (``ld_ready`` and ``st_valid``) drop one cycle
ahead of the core reset, as soon as the synchronizer asserts it, so that no
beat is taken in the first cycle of the reset and then lost.

From revision 2 on, the AXI port's readies drop in the same way. The register
file takes the synchronized AXI reset straight from its synchronizer, so the
readies are its ready flops ANDed with the inverted synchronized reset. They
fall as soon as the synchronizer asserts it, one cycle before the register
file's flops take it, and the port takes no AW, W or AR that the reset would
leave unanswered. That gate is the only logic between a flop and an engine
output. It keeps the reset's timing, where a third synchronizer stage would
have moved the register file's reset a cycle later and needed a spare flop on
the scan chain in a metal-only change. Both inputs of the gate are flops on
``axi_clk``, and the output is timed against its 1.1 ns budget like every
other port.

The core reset reaches the tiles on the down chain (``dn_rst``), registered
like the data, and tile t leaves reset t + 1 cycles after the top. A beat that
leaves the top after the reset always finds the tile ready, because it travels
in the same registers. The top holds its own reset for 64 cycles after the
synchronizer releases. That covers the 16 cycles that the reset needs to reach
tile 15 and the 16 more that the up chain needs to empty.

A core reset alone abandons the job and keeps the register file. An AXI reset
alone clears the register file and the AXI port but lets a running job finish
from its copy of the descriptor. The outcome at the ports is specified in the
interface document, section Resets.

Scan
----

Scan is full, with shift at 100 MHz on both clocks, and no chain mixes clocks.
Each tile has 32 chains of 238 or 239 flops. The tiles' chains are joined along
the down chain (tile t's ``scan_out`` faces tile t + 1's ``scan_in``) with a
lockup latch at each tile's scan outputs. At tile 15 each chain turns back
through a 32-bit feed-through in each tile (``scan_ret_in`` east,
``scan_ret_out`` west, buffers only) and ends in a rising-edge flop in the top
before its ``scan_out`` port. That flop is needed because the feed-through
brings the bit from tile 15's lockup latch to the port too late for the
shift-mode output budget.

The top's own ``clk`` flops form chains 32 to 36 of at most 3,000 flops each,
and its ``axi_clk`` flops form chain 37. ``scan_en`` enters each tile at its
west edge and leaves it buffered at the east edge. Clock gates are the kit's
ICG behind ``abe_clock_gate``, with the test enable tied to ``scan_en``.

Floorplan
=========

The outline is a rectangle with its northeast corner notched for the cluster's
NoC router. The top's column, which holds its logic and all eight SRAMs, runs
along the west edge, and that edge carries all engine ports. The notch edges
carry no pins.

The tiles stand in three rows. Row 0 (south) holds tiles 0 to 5 from west to
east, row 1 holds tiles 6 to 11 from east to west, and row 2 (north, beside the
notch) holds tiles 12 to 15 from west to east. Rows 0 and 2 are placed R0 and
row 1 MY, so each tile's downstream edge faces the next tile across a channel.
The turn from tile 5 to tile 6 runs up the east strip, and the turn from tile
11 to tile 12 runs up the west strip between the column and the array, beside
the chain head's link to tile 0.

The sizes below are those of the placed floorplan. They were frozen with the
outline at RTL freeze: the tile's die is 81.0 × 103.68 µm (8,398.08 µm²), and
the engine's bounding box is 700.704 × 348.84 µm (244,433.58 µm²), less a
northeast notch of 196.128 × 115.56 µm (22,664.55 µm²), which leaves an engine
die of 221,769.03 µm².

======================  =====================  ===============================
region                  size                   holds
======================  =====================  ===============================
die                     700.704 × 348.84 µm,   everything
                        less the notch
notch (northeast)       196.128 × 115.56 µm    nothing (NoC router)
tile                    81.0 × 103.68 µm       one tile
channels in a row       8.856 µm               top-level wires only
channels between rows   8.64 µm                top-level wires only
west column             120 µm wide            top logic, 8 SRAMs, chain head
west turn strip         25.152 µm              turn wiring, repeaters
east turn strip         25.272 µm              turn wiring, repeaters
south strip             8.64 µm                clock, scan enable and reset
                                               buffers
north strip             11.88 µm               clock, scan enable and reset
                                               buffers
======================  =====================  ===============================

Tile ports sit on the east and west edges in one order and at the same heights,
on M4 and M6 tracks, and ``clk`` is at the middle of the south edge on M5.
Tiles are placed on both the row grid and the track grids, so a neighbor's pins
land on matching tracks. In y the grid is 8.64 µm, the common multiple of the
0.27 µm row and the M4 (0.048 µm) and M6 (0.064 µm) pitches, and the tile is a
whole number of these steps tall (12 × 8.64 = 103.68 µm). In x the grid is
0.432 µm, the common multiple of the 0.054 µm site and the 0.048 µm M5 pitch.
The tile is 1,500 sites wide, 4 more than a multiple of 8, so a mirrored tile
in row 1 still has its clock pin on an M5 track.

The SRAMs stand in two stacks in the column, all mirrored so that their pins
face east. The four query FIFO macros stand against the west edge, where the
load port enters. The two key block macros, the L and D memory and the drain
memory stand further east and high in the column, with their pin edge at x =
91.8 µm, which leaves 28 µm of logic beside them. The south end of the column,
beside tile 0, holds the chain head, the row return and the P/dS unit.

Top-level cells go only in the column and the perimeter and turn strips. Nets
into the tiles reach them from there over the tiles on M7 (one clock spine per
tile column) or along the chain. The tile's grid is M1 and M2 rails with M5 and
M6 straps and supply pins on M6, which leaves M7 free over the tiles. The
engine's M8 and M9 mesh covers the die and reaches the tiles' M6 straps through
via arrays between neighbouring layers, the M7 straps landing on the tiles' M6
straps. The 2% IR limit is shared as 0.5% in the tile and 1.5% at the
engine, with the SRAMs at 4 mW (256x256) and 1 mW (the others).

Sizes and margins
=================

Tile registers
--------------

=============================  ===================================  ======
group                          bits at KP                           KP = 2
=============================  ===================================  ======
down register                  535 + 16 KP                          567
up register                    6 + 70 KP                            146
slice buffer                   12 × (128 + 2) + 12 pending bits     1,572
K/V registers, two banks       256 KP                               512
held answer                    5 + 16 KP                            37
lane product registers         about 128 KP                         256
own-sum queue, 5 entries       5 × (62 KP + 5)                      645
window banks                   16 KP × 2 × 28                       1,792
FP32 registers                 16 KP × 32                           1,024
header registers, two banks    2 × (13 + 6 KP)                      50
promotion and control          about 210                            210
total                                                               6,811
=============================  ===================================  ======

That gives about 4,600 flops at KP = 1 and 9,000 at KP = 3. Synthesis counts
5,068, 7,620 and 10,173 flops at KP = 1, 2 and 3, so at KP = 2 the tile has
about 800 more than this estimate. Its 32 scan chains hold 238 or 239 flops
each.

Tile cells and outline
----------------------

First synthesis, of the RTL of commit 1ce6ee2, counted 20,599, 33,645 and
47,800 cells per tile at KP = 1, 2 and 3 (``runs/synth_first.rst``). After the
tile's critical paths were shortened and its area trimmed, synthesis of the RTL
of commit 7acc48c counts 17,044, 27,534 and 36,498 cells. KP = 2 is nearest
the target of about 27,000 cells (locked limit 54,000) and stays. The engine's
own logic, with the tiles and SRAMs as black boxes, has 21,324 cells and 5,251
flops, inside the expected 20,000 to 26,000 and the locked limit of 34,000.

The tile's floorplan takes the synthesized cell area at KP = 2 (4,404.7 µm²)
at 54% utilization, in about the proportions of the first estimate (78 × 104
µm). It rounds the height to whole 8.64 µm steps and the width to the site
rule above, which gives 81.0 × 103.68 µm.

The engine outline follows from the tile. The flow takes a channel of at least
8.5 µm and rounds each pitch up to its grid, which gives a column pitch of
89.856 µm (a channel of 8.856 µm) and a row pitch of 112.32 µm (a channel of
8.64 µm). Across, the column (120 µm) and the west turn strip (25 µm, rounded
up to the grid) put the first tile at x = 145.152 µm. Six tiles end at 675.432
µm, and the east turn strip brings the die to 700.704 µm. Up, the south strip
puts row 0 at y = 8.64 µm, rows 1 and 2 follow at 120.96 and 233.28 µm, and
row 2 ends at 336.96 µm. An 11.5 µm north strip, rounded up to the row grid,
brings the die to 348.84 µm. The notch starts one channel east of tile 15 (x
= 504.576 µm) and at the foot of row 2, so it is 196.128 × 115.56 µm.

Each tile edge carries 778 chain and scan pins at KP = 2 (864 at KP = 3). Along
a 103.68 µm edge, every second M4 track (0.096 µm) and every second M6 track
(0.128 µm) give about 1,890 sites.

Stage budgets
-------------

The stage budgets use the kit's scan flop at the slow corner with short slews,
about 100 ps from clock to output and 35 ps of setup.

==========================================  ============  ============
item (ps)                                   in a tile     tile to tile
==========================================  ============  ============
period                                      1176.5        1176.5
setup uncertainty                           −35           −35
flop setup                                  −35           −35
clock arrival difference                    −15           −30
left for the data path                      1091.5        1076.5
after the 5% late derate (÷ 1.05)           1039.5        1025.2
clock to output                             −100          −100
logic and wire                              about 940     about 925
==========================================  ============  ============

Inside a tile the arrival difference is the 5% derate on about 150 ps of
unshared clock tree. Between tiles it is the 30 ps that neighboring tiles'
chain registers may differ by. A stage therefore has about 0.94 ns inside a
tile, and a chain crossing about 0.92 ns for the wire across one tile and one
channel. The up-chain crossing also carries the chain add. The turns are about
2.5 times as long as a straight crossing, and placed timing will show whether
they need a register (pending). A promotion (FP32 add with rounding) takes two
stages.

Round-trip margin
-----------------

The round trip is at most 44 cycles (g = 0) against the required 60, a margin
of 16. In steady state a slice buffer entry is rewritten 60 cycles after it was
written (12 rows of 5 cycles), and the last read comes 47 cycles after entry,
which leaves 13 cycles.

The answers leave only at phase 4, so added latency counts in whole frames.
With one extra frame (up to 5 cycles) row r + 12 is still free to leave 60
cycles after row r, and with two frames (up to 10 cycles) it leaves exactly in
time. Up to 10 cycles can thus be added for turn registers or P/dS stages
without slowing the 5-cycle row rate, and the round trip stays within 54.

Budgets
=======

Figures marked pending have not been measured yet, and each counts as a miss
until it is. Synthesis figures are of the RTL of commit 7acc48c, and floorplan
figures are from the floorplan and scan check on the placed tile and engine.

======================  ================================  ================================
item                    target                            measured
======================  ================================  ================================
tile cells              about 27,000, limit 54,000        27,534 at KP = 2 (synthesis)
engine's own cells      about 17,000 (20,000 to 26,000    21,324 (synthesis)
                        with the P/dS lanes and SRAM
                        hold buffers), limit 34,000
whole engine            about 450,000 cells placed        461,868 synthesized (16 tiles
                                                          and the top), placed pending
timing                  1.1765 ns at SS, 0.63 V, 100 C,   pending (sign-off and flat
                        5% OCV, uncertainty 35 ps setup   timing)
                        and 8 ps hold, hold at SS and FF
tile utilization        54%                               53.7% of synthesized cells,
                                                          64.1% once placed (floorplan
                                                          check)
SLVT share              at most 35% of cells per level    11.9% tile, 7.3% engine
                                                          (synthesis), placed pending
skew                    100 ps over all flops, 30 ps      pending (skew script)
                        between neighbors' chain
                        registers
IR drop                 0.5% tile, 1.5% engine            pending (sign-off)
routing                 tiles M1 to M6, engine M1 to      layer settings pass the
                        M7, power on M8 and M9            floorplan check, routing
                                                          pending
throughput              at most 5.0 cycles per row        5.000 (workload)
======================  ================================  ================================

Tile utilization
----------------

The 54% target is the cell area of the synthesized netlist over the tile's
core. It counts every standard cell of the netlist that the layout starts
from, with its flops before the scan swap, and nothing that the layout adds:
no taps, lockup latches, port buffers, repair or hold buffers, clock tree or
fill. The core is the die less the 0.54 µm margin on each side, 79.92 ×
102.6 µm or 8,199.79 µm² for the frozen outline, and the tile holds no macro,
so nothing more is taken off. The outline was sized from this figure at RTL
freeze and is now held as frozen, and the floorplan check holds the figure
within one point of 54%.

The densities of the layout count the standard cells of the database without
taps and fill over the same core. The scan swap alone adds 555.5 µm² (6.8
points), because every flop becomes its larger scan twin. Sign-off's
utilization also counts the 1,333 taps (38.87 µm², half a point). The figures
below are of the tile of the ``make signoff`` run of commit 807ee4c, from its
area account (``make area-account``), and ``runs/area_accounting.rst`` sorts
the added cells by cause.

=======================  ========  ==========  ===================================
stage                    cells     area µm²    share of the core
=======================  ========  ==========  ===================================
synthesis                27,489    4,398.25    53.6%
placement                31,235    5,250.68    64.0% (64.5% with taps)
clock tree               32,238    5,378.71    65.6% (66.1% with taps)
routing and ECO          33,258    5,465.55    66.7% (67.1% with taps, as sign-off
                                               reads it)
=======================  ========  ==========  ===================================

Release 1.1
===========

Release 1.1 changes only the engine's own logic, by the saturation flags of
revision 1 (section P/dS unit, Saturation flags). It is made as a functional
ECO on the routed engine of release 1.0, not as a new layout. The RTL,
constraints and layout scripts of 1.0 stay as they are, so that make still
rebuilds the 1.0 databases from them. These are the base. The tile is used as
1.0 built it.

The RTL and testbench changes are kept as a patch in ``eco/``, which make
applies to a copy of the sources. Synthesis of that copy is the reference of
the ECO. The patch adds logic and replaces none: the new flops, the clip
detection, the flags' next-state logic and the read terms are new, and only
the read data flops of bits 3 and 4 change their function, through new gates
at their data inputs. The read terms are written as one kept signal, so that
they keep their own cells in the reference.

A script derives the new logic from the reference. It takes the fan-in cone of
every register that the base lacks, and of the kept read terms, back to
registers of the base, and writes them as a list of new cells whose inputs are
the outputs of named base registers. The ECO stage then works on the routed
base:

1. It adds the new cells and nets, and at each of the two read data flops an
   AND of the term with the read's load enable and an OR with the existing
   data net.
2. It places the new cells in free rows of the column, each near the
   registers that it reads, with every base cell fixed.
3. It makes the two new flops scan flops and links them into the engine's
   chain that passes nearest to them, on ``clk`` like the flops.
4. It repairs setup, hold, slew and capacitance on the nets of the new cells
   only, with every base cell held at its place and size, and routes the
   changed nets incrementally.

No pin, outline or base cell moves, and no base cell is removed or resized.
Only the fill is taken out and placed again around the new cells.
The sign-off configuration of the ECO checks this with a frozen table that
compares the final layout with the base's DEF, and holds the number of added
cells and rerouted nets to bounds taken from the patch.

Release 2.0
===========

Release 2.0 is the next layout of both levels, made afresh from the function
of release 1.1: the RTL with the saturation-flag patch applied to a copy, by
the synthesis script of 1.0. It adds what a production block carries for its
later life, spare cells and decoupling cells, and it changes the tile's chain
budgets so that each crossing pads hold once. The chip sees a drop-in
replacement. Function, ID, outline, pins, the engine's LEF and port budgets,
supply pins and limits stay those of 1.1.

Builds
------

Releases 1.0 and 1.1 stay buildable from the same checkout, and their views
stay equal to the committed checksums. Release 2.0 therefore builds into
``build/rel20`` from files of its own: the tile's constraints in
``constraints/rel20``, the steps in ``flow/rel20``, and the sign-off
configurations ``abe_tile-2.0`` and ``abe_engine-2.0``. The shared stages take
the build folder and the constraint files from variables whose defaults are
1.x's, and call the release's steps at four fixed points: the engine's pin
placement, the end of global placement, the start of detailed routing and the
spacer removal of the ECO rounds. Without a step file each call does nothing.
The engine keeps its constraints, since its port budgets do not change.

Pins and outline
----------------

Both outlines are 1.0's. The tile places its pins from its pin order as
before. The engine's 775 pins came from the pin placer in 1.0, which need not
give the same answer for another netlist, so 2.0 places each one with
``place_pin`` from a table written from the 1.0 layout. The engine's LEF and
both pin orders must equal 1.0's byte for byte. The tile's abstract merges its
routed wires into the obstructions of the open strips at the pin edges and
around ``clk``, so its LEF equals 1.0's outside the obstructions, and the
integration notes list how those differ.

Chain budgets
-------------

Each chain crossing is a path from one tile's register to its neighbour's,
and the tile's constraints split it at the pins. In 1.0 both ends padded
hold: the sender held ``dn_out`` to 40 ps after its mean clock arrival, and
the receiver assumed only 10 ps at ``dn_in`` (the up chain had 0 and
−30 ps). The release run of 1.0 spent 1,372 hold buffers a tile on port
budgets, while flat crossing hold had +89.9 ps at FF.

In 2.0 the sending tile states a guarantee G, the earliest time after its
mean clock arrival at which a chain bit may reach its pin. Its minimum output
delay is 8 ps − G, because its own check adds the 8 ps of hold uncertainty.
The receiving tile takes G less the 30 ps by which neighbours' chain
registers may differ as its minimum input delay, so the uncertainty is
counted once, at the receiving register. Both modes use the same four
figures, because the wires are the same and the scan flops' data pins keep
their hold arc while scan enable is high.

The figures come from a tile laid out with chain minimum delays that never
bind, so that no repair padded a chain port, timed bit by bit at FF and SS
after the tree, on the global route and on extracted wires. FF binds at
every stage. A side that is to stay unpadded must clear each stage's need by
that stage's repair margin.

=====================  ===========================  =========  ==========  ==========
chain end              worst bit at FF              after the  on the      on
                                                    tree       global      extracted
                                                               route       wires
=====================  ===========================  =========  ==========  ==========
``dn_out`` (sender)    earliest arrival             71.4 ps    73.5 ps     63.5 ps
``dn_in`` (receiver)   least minimum input delay    27.9 ps    30.6 ps     19.5 ps
``up_out`` (sender)    earliest arrival             45.2 ps    47.9 ps     41.3 ps
``up_in`` (receiver)   least minimum input delay    1.5 ps     −1.3 ps     −2.9 ps
=====================  ===========================  =========  ==========  ==========

On the down chain the two ends cannot both stay unpadded, since the sender's
worst bit less the margin, less 30 ps of skew, falls short of what every
``dn_in`` bit needs. Every ``dn_in`` bit enters its down register straight
behind the port buffer, so padding the receiver would touch nearly the whole
bus, while ``dn_out`` bits cross the whole tile and spread over 100 ps, so
only a tail of fast bits falls short. The sender therefore pads: it
guarantees 74 ps (minimum output delay −66 ps) and pads its fast bits up to
it, and the receiver takes 44 ps, which clears its worst need on the global
route (30.6 ps) by more than the repair's margin, and pads nothing.

On the up chain the sender pads nothing. ``up_out`` leaves its register
through the port buffer after at least 41.3 ps, which leaves G = 23 ps
(minimum output delay −15 ps) after the margin and 3 ps for the change
between layouts. The receiver takes −7 ps and pads the ``up_in`` bits that
have the shortest way to its up register.

At the chain head the engine is tile 0's down sender and up receiver. It
times tile 0 by the tile's own model, whose ``dn_in`` pins now carry the
receiver's whole hold requirement, so the engine pads its side of the head.

Two changes to the repairs go with the budgets. 1.x kept 15 ps of hold
margin on extracted wires because sign-off was thought to read the ports
about 14 ps worse than the router's timer. Timed port by port, sign-off
reads the inputs within 1 ps of the router and the outputs 14 ps later, so
the tile's repairs keep 6 ps at every stage. The platform also bars every
``xp`` cell, the hold buffers ``HB1xp67`` to ``HB4xp67`` among them, so 1.x
padded with plain buffers of a few picoseconds each. 2.0 frees the hold
buffers for every repair at both levels.

Spare cells
-----------

Each level gets spare cells for metal-only ECOs, in groups placed right after
the first global placement and the scan stitch, and fixed there. Every spare
name starts with ``spare_``, so a script finds them by query, and the
project's own checks that match placed flops to synthesized ones (the flop
names of the placed proof, the utilization and chain counts of the
floorplan check, the scan shift's chain cover) skip that prefix. Their
self-tests show that a non-spare flop off its chain still fails.

The mix comes from the changes that the block has needed or can foresee. The
flags of 1.1 took 2 flops and 172 cells in the register file, the job
control and the P/dS unit, 43% of them inverters, then AND, AO and OA gates,
NAND and NOR, XOR and a few full adders. The fix of erratum V1, which
release 2.1 is meant to make on these cells, adds a few gates and up to one
held request of each kind around the register file (``axi_clk``) and the job
control's request logic (``clk``). A group therefore holds:

========================  =====  ==========================================
cell (RVT)                count  stands for
========================  =====  ==========================================
INVx1                     3      inverters
NAND2x1, NOR2x1           2      NAND and NOR
AND2x2, OR2x2             2      AND2 to AND4 and OR2, by two
AO21x1, OA21x2            2      AO21, AOI21, OA21, OA211
AO22x1                    1      AO32 and AO332 with an AND ahead
XNOR2x1                   1      XOR and XNOR, half adders
BUFx2                     1      drive or hold on a changed net
TIELOx1, TIEHIx1          2      the group's inputs, and a constant 1
SDFHx1                    1+     one of each clock whose flops stand near
========================  =====  ==========================================

The gates' inputs are tied through the group's tie cell, and gates and ties
are kept from repair. The flops are scan flops, so that an ECO that uses one
can put it on a chain. Their data, scan input and scan enable are tied, and
their clock pins join their clock's net before the tree is built, so that
the tree hangs each on a leaf of its own domain. A tied clock pin would make
an unclocked register, which stops the flow's constraint check. The spare
clock pins count in skew, clock slew and power. Every clock gets at least
four spare flops.

The groups stand on a grid of 6 by 6 cells in the tile (13.3 by 17.1 µm) and
19 by 10 in the engine (36.8 by 34.8 µm). A grid cell takes a group where
global placement left at least ten cells or ports, on the free stretch of
row nearest the middle of that logic. The engine's groups therefore stand in
the column and its strips, not over the tile array. Every gate and flop must lie
within 15 µm of a group's middle in the tile and 60 µm in the engine, and
spares must make 1 to 2% of a level's cells. Buffers and inverters don't
count for the reach, since they carry no function that a metal-only ECO
would change, and the repairs and the clock trunk string them along long
wires into the engine's strips, up to 290 µm from any logic. The flow writes the list of its
groups, which the floorplan check holds the layout to and the integration
notes give.

Decoupling cells
----------------

The kit's decap cells carry M1 shapes, so they go in before detailed
routing, after the tree and its repair, where the router sees them. We place
them ourselves rather than by a capacitance target, which the kit gives no
figure for. In every gap of 8 sites or more, decaps take at most half of the
gap, largest first (DECAPx10 down to DECAPx1, RVT), flush with its west end.
The rest of each gap and every smaller gap stay free for the repairs on
extracted wires and the ECO stage, and filler follows routing as before.
Decaps are locked, because the repair after detailed routing took unlocked
ones for filler, placed buffers over them and then undid its round.

The ECO stage removes filler by name, so that decaps stay. The netlists leave
decaps out, as they leave out filler and taps, since the scan simulation's
cell models have none. No Liberty file of the kit has a decap cell, so their
leakage is not in any power figure, and dynamic drop is not analysed, since
sign-off checks static IR only. Area accounting counts them in a class of
their own.

Targets
-------

Every target of the specification holds at both levels, as in 1.x. In
addition, power on the workload must not exceed 1.1's at either level (tile
9.544 mW, engine 217.3 mW with its tiles), spares included, and the tile
must spend at most 343 hold buffers on its port budgets, a quarter of 1.0's.

Release 2.1
===========

Release 2.1 is the block's first metal-only revision. It fixes errata V1 and
V2 of revisions 0 and 1 (Venosa-ABE interface, section Where requests meet) with
the spare cells of the 2.0 engine, so the chip keeps 2.0's base-layer masks
and pays only for the metal and via masks that the change touches. The tile
is 2.0's, unchanged. ID[7:4] reads 2.

The fault
---------

In what follows E0 is the ``axi_clk`` edge at which the synchronized AXI
reset rises and E1 the next one. Because ``clk`` runs at twice ``axi_clk``
and the two are related, the core samples every register file output at the
``clk`` edge between E0 and E1, which we call C1.

A START or a W1C of DONE whose write is answered at E0 flips its toggle at
E0, since the write completed in the cycle before, while the AXI reset was
still low. The core sees the flipped toggle at C1 and would copy the
descriptor there, one ``clk`` edge before the AXI reset clears it at E1. The
request is lost only because the job control drops both requests while the
synchronized AXI reset is high. That mask dates from a design in which the
AXI reset returned the toggles to zero; in 1.0 they already follow the core
reset only.

A write that completes at E1 is different. The AXI reset clears
``s_axi_bvalid`` at E1, so the write gets no response, yet its toggle still
flips at E1 while the descriptor clears. The mask hides that today. Removing
the mask alone would start a job with NUM_KEYS and NUM_BLOCKS at 0, which
leaves BUSY set until a core reset, or clear DONE with no response.

The readies behind erratum V2 are flops with the same synchronous reset as
the rest of the register file. They are loaded at E0 from the state before
it, so they stay high from E0 to E1, and an AW, W or AR offered in that cycle
is taken at E1 while the register file clears its held flags and both
response valids. The transfer is never answered.

The fix
-------

Two changes make the rule of the interface hold at every edge.

1. The register file flips no toggle at an edge at which the AXI reset is in
   effect. We gate the write's apply term with the inverted AXI reset. All
   other registers that take the apply term (the descriptor, IRQ_EN, the
   pending START) have the AXI reset as their first branch, so the gate
   changes only the toggles.
2. The job control no longer looks at the AXI reset. Both requests are
   taken on the toggle's edge as in normal operation.
3. The three readies are held low while the synchronized AXI reset is high
   (section Resets), so no AW, W or AR is taken from E1 to the end of the
   reset. An offer made then waits and is taken after the reset.

Why it holds:

========================  ===================================================
write completed at        outcome
========================  ===================================================
E0 less one edge or       Taken as before. The AXI reset is low when the
earlier                   toggle flips, and the core copies the descriptor
                          at the next ``clk`` edge.
E0                        OKAY is raised at E0 and the toggle flips there.
                          The core takes the request at C1 with the
                          descriptor as answered, before the clear at E1,
                          whether or not the master takes the response
                          before the reset drops it.
E1                        No response (``s_axi_bvalid`` clears at E1) and no
                          toggle, since the gate holds the apply term low.
during the AXI reset      None completes. The readies are low from E0, so
                          no AW, W or AR is taken from E1 on, and the flags
                          that hold the address and the data are cleared
                          from E1 on.
after the AXI reset       As in normal operation.
========================  ===================================================

The core reset keeps its column. The toggles follow it, and a START while
CORE_RESET reads 1 gets SLVERR. A core reset that takes effect at the
answer's edge holds the job control in reset at C1, so the request is never
taken. One that takes effect at C1 lets the job control take the request
there, and the job is abandoned at the next edge. A START at E0 while BUSY
gets SLVERR and flips nothing.

In 2.0's synthesis the changes land on a handful of gates. The apply term
is an AND2 whose second input is the inverted write error; a spare AND2 of
that inverted error and the inverted AXI reset now drives that input. In
the job control the inverted AXI reset enters the START request at one
input of an AND3 and the DONE clear at one input of an AO32's AND term.
Each of these pins moves to another input of its own gate, which drops the
term with no cell. ID bit 4 loses the ID decode, whose AO21 input goes to
the group's tie-low net, and bit 5 takes it through a spare OR2 in the new
value's term of the multiplexer ahead of its read-data register (an OR2 at
the register's D pin would also set the bit while no read loads it). The
ready masks take three gates of group ``spare_10``. Each ready flop drives
an inverter, which drives the port's buffer and the take logic, and that
inverter now reads the flop's output ORed with the synchronized AXI reset
(active high at the reset synchronizer's output). An AO21 and an AO22 with
their inputs paired serve AW and W, and an OR2 serves AR. The scan links
from the W and AR ready flops leave from the flops' own outputs and stay as
they were. The one from the AW ready flop ran through its inverter and a
second inverter to the next flop's scan input, so that input now takes the
flop's output straight, with the same sense, and the shift never passes a
mask. The second inverter keeps its input, with its output open. The router could not fit the two gates
for AW and W into ``spare_06`` beside the wiring of the gates already used
there without moving that wiring, so they stand in the next group north.
The fix therefore uses one AND2, one OR2 and the tie-low cell of
``spare_06``, which now ties a base pin and so counts as used, and one AO21,
one AO22 and one OR2 of ``spare_10``. No spare flop is used, so every chain
keeps its length and output polarity. The capture logic of about 40 registers does change, so the
chip's test patterns must be generated or simulated again on the 2.1
netlist. Revision 2 names the ready registers ``aw_ready``, ``w_ready`` and
``ar_ready``, since the ports now carry the masked values, while their flops
keep 2.0's names (``s_axi_awready_reg`` and so on). The own equivalence
proof pairs the three by a list in ``flow/rel21/rules.mk``.

Repairs in 2.0 renamed and rebuffered some nets of the synthesis, and one
kept its name with the opposite sense. The mapping therefore names the
routed nets, with the synthesized name beside each where they differ, for
the ECO's netlist. The inverted AXI reset that the AND2 takes is the hold
buffer's output that fed the START request's AND3, so that buffer keeps a
load.

Metal-only ECO
--------------

The start is the routed engine of 2.0 as the release run builds it. No cell
is added, removed, moved, resized or renamed, and filler, decaps and taps
stay as they are.

1. Synthesize the revision 2 copy and compare it with 2.0's synthesis by
   the equivalence checker. The registers that differ name the changed
   cones. A committed description of the change (``eco/rel21``) maps them
   onto named spare cells of the nearest groups, and a script writes the
   ECO's netlist: 2.0's synthesis with the mapped cells in it.
2. List the layers of every touched net in 2.0 and choose each join and cut
   point on wiring at M5 or below.
3. Edit the routed DEF: a cut removes a pin from its net together with the
   wiring that served that pin alone, a join adds a pin, and every other
   shape of a changed net stays.
4. Route the new branches in a scratch session from that DEF in which
   every other net is special, with its shapes as special wires, so the
   router can't move them, and each changed net is limited to M1 to M5.
   Splice the new wiring into the edited DEF.
5. Write the engine's netlist, SPEF and GDS from the result, as the final
   stage of 2.0 does, and check the wiring and the rules.

The change touches M1 to M5 and V1 to V4 only, and nothing on V5 and above
(M6, M7, the grid's M8 and M9 and the vias among them). Of the 18 nets whose
pins change, only one reaches M6 and M7 in 2.0, and it only loses a branch
on M1 to M3. The sign-off
configuration ``abe_engine-2.1`` holds base layers, clock tree, pins, pin
order and outline to 2.0, with no cell added, removed, moved or resized. A
second configuration of the same engine holds the layers V5 and above and
runs with its frozen check alone.

Tests
-----

The 2.1 copy's testbench adds to its AXI-reset run the START and the W1C
of DONE answered at E0, the writes completed at E1, and AW and W, AW alone,
W alone and AR offered from E0 and held through the reset, since the
sign-off bench takes at most twelve runs and 40 s in all. In every run it
checks that the readies are low from E0 to the end of an AXI reset. Its
runs took 18.2 s together in the run of record of commit 644f640, on a
faster machine than the 32.4 s of the first run of record of 2.1 and the
33 s of 2.0's release run. The whole edge matrix of both resets, 17 cases, runs in
``make erratum-v1`` on the RTL of revisions 1 and 2 and on the 2.1 layout's
netlists, and ``make rel21-ready-selftest`` runs the AXI-reset run and the
matrix on a copy of revision 2 without the readies' mask, where both must
fail.

Builds
------

Release 2.1 builds into ``build/rel21`` from 2.0's routed engine, which the
same checkout lays out first and holds to the checksums of 2.0's views. The
RTL and test changes are ``eco/axi_reset_erratum.patch``, applied after the
1.1 patch to a copy of the frozen sources. The change and the list of used
spares are in ``eco/rel21``, the stages in ``flow/rel21``, and the sign-off
configurations are ``abe_engine-2.1`` and ``abe_engine-2.1-masks`` beside
the 2.0 tile's ``abe_tile-2.0``, which now names 2.0's own constraints in a
design file of its own (``designs/abe_tile_rel20.json``). The final stage
applies the pin moves and the spliced wiring to 2.0's routed database
rather than reading the spliced DEF, so the ports keep 2.0's order and the
engine's LEF stays byte-equal.
