=====================
Venosa-ABE interface
=====================

The engine has a 512-bit load port that brings the keys and the query rows, a
64-bit store port that returns dK and dV, an AXI4-Lite port for control with an
interrupt, and scan. The load and store ports run on ``clk`` and the AXI port
and ``irq`` on ``axi_clk``, which is ``clk`` divided by two with aligned rising
edges. Every output comes from a flop. From revision 2 on, the three AXI
readies pass one gate after their flops, which holds them low while the
synchronized AXI reset is high, so no input reaches an output through logic.
The arithmetic and the pipeline behind these ports are specified in the
Venosa-ABE plan.

Engine ports
============

=================  ===  =====  ========  =========================================
port               dir  width  clock     use
=================  ===  =====  ========  =========================================
clk                in   1                core clock, 1.1765 ns
axi_clk            in   1                clk divided by two, rising edges aligned
rst_n              in   1      async     core reset, active low
axi_rst_n          in   1      async     AXI reset, active low
ld_valid           in   1      clk       load beat present
ld_data            in   512    clk       load beat
ld_ready           out  1      clk       engine takes the beat
st_valid           out  1      clk       store beat present
st_data            out  64     clk       store beat
st_last            out  1      clk       last beat of a pass
st_ready           in   1      clk       receiver takes the beat
s_axi_awvalid      in   1      axi_clk   write address
s_axi_awaddr       in   12     axi_clk
s_axi_awprot       in   3      axi_clk   ignored
s_axi_awready      out  1      axi_clk
s_axi_wvalid       in   1      axi_clk   write data
s_axi_wdata        in   32     axi_clk
s_axi_wstrb        in   4      axi_clk
s_axi_wready       out  1      axi_clk
s_axi_bvalid       out  1      axi_clk   write response
s_axi_bresp        out  2      axi_clk
s_axi_bready       in   1      axi_clk
s_axi_arvalid      in   1      axi_clk   read address
s_axi_araddr       in   12     axi_clk
s_axi_arprot       in   3      axi_clk   ignored
s_axi_arready      out  1      axi_clk
s_axi_rvalid       out  1      axi_clk   read data
s_axi_rdata        out  32     axi_clk
s_axi_rresp        out  2      axi_clk
s_axi_rready       in   1      axi_clk
irq                out  1      axi_clk   DONE and IRQ_EN, active high
scan_en            in   1                shift enable
scan_in            in   38               chain inputs
scan_out           out  38               chain outputs
=================  ===  =====  ========  =========================================

Chains 0 to 31 run through the tiles on ``clk``, chains 32 to 36 are the top's
own ``clk`` chains, and chain 37 is its ``axi_clk`` chain. With ``scan_en``
low, ``scan_out`` carries no function. Every port is driven by a BUFx4 and
loaded with 5 fF in the constraints.

==========================  ============  ============  ===============
ports                       input delay   output delay  clock
==========================  ============  ============  ===============
``ld_*``, ``st_*``          560 ps        470 ps        clk
``s_axi_*``, ``irq``        1.1 ns        1.1 ns        axi_clk
every port in scan shift    40%           40%           10 ns shift
==========================  ============  ============  ===============

The load and store ports use valid and ready. A beat moves on a rising edge of
``clk`` with both high. ``ld_ready`` does not depend on ``ld_valid`` in the
same cycle. Once ``st_valid`` is high, it stays high with ``st_data`` and
``st_last`` unchanged until the beat moves, except at a core reset. The load
source may lower ``ld_valid`` or change ``ld_data`` before its beat moves.

Load stream
===========

A job's load stream is its key block followed by the whole query sequence once
for every pass. With passes = ceil(``NUM_KEYS`` / KP), it has 4 ·
``NUM_KEYS`` + passes · ``NUM_BLOCKS`` · 640 beats. Pass p handles keys p · KP
to p · KP + KP − 1.

Key block
---------

Every key j brings four beats, in this order. Dimension d of a beat sits in
byte d, bits [8d + 7 : 8d].

=======  ================================
beat     content
=======  ================================
4j       K\ :sub:`j`, dimensions 0 to 63
4j + 1   K\ :sub:`j`, dimensions 64 to 127
4j + 2   V\ :sub:`j`, dimensions 0 to 63
4j + 3   V\ :sub:`j`, dimensions 64 to 127
=======  ================================

Rows
----

A row is five beats. Beats 0 to 3 hold the slices of four tiles each, far tiles
first. In beat g, field i (0 to 3) belongs to tile t = 15 − 4g − i and holds
dimensions 8t to 8t + 7, with dimension 8t + d in byte d of the slice.

==========  ==========  =========
bits        tile        content
==========  ==========  =========
[63:0]      15 − 4g     Q slice
[127:64]    15 − 4g     dO slice
[191:128]   14 − 4g     Q slice
[255:192]   14 − 4g     dO slice
[319:256]   13 − 4g     Q slice
[383:320]   13 − 4g     dO slice
[447:384]   12 − 4g     Q slice
[511:448]   12 − 4g     dO slice
==========  ==========  =========

For example, bits [7:0] of beat 0 hold Q of dimension 120, and bits [511:448]
of beat 3 hold dO of dimensions 0 to 7.

Beat 4 is the trailer:

===========  ================================================
bits         content
===========  ================================================
[31:0]       L, the row's log-sum-exp in base 2 (FP32)
[63:32]      D, the row sum of dO times O (FP32)
[69:64]      sQ, Q scale exponent of the block (signed)
[77:72]      sdO, dO scale exponent of the block (signed)
other bits   ignored
===========  ================================================

The engine takes sQ and sdO from the first row of each block and ignores them
in the other rows. Every pass sends the same sequence again, and the engine
uses each pass's rows as they arrive.

Store stream
============

Each pass stores 128 · KP beats, and a job stores passes · 128 · KP beats. Beat
i of pass p holds dimension 8t + n of key p · KP + k, where n = i div (16 ·
KP), t = (i div KP) mod 16 and k = i mod KP.

=========  ==================================
bits       content
=========  ==================================
[31:0]     dV of that key and dimension (FP32)
[63:32]    dK of that key and dimension (FP32)
=========  ==================================

``st_last`` is high on the last beat of every pass. Key slots past ``NUM_KEYS``
in the last pass store +0 in both words. For example, at KP = 2 the beats of
pass p start with dimension 0 of keys 2p and 2p + 1, then dimension 8 of both,
up to dimension 120 at beat 31. Beat 32 holds dimension 1 of key 2p, and beat
255 holds dimension 127 of key 2p + 1 with ``st_last``.

Registers
=========

The registers are 32 bits wide at byte addresses, in the ``axi_clk`` domain,
decoded from address bits [11:2]. Bits not listed read 0 and ignore writes.
Addresses 0x28 to 0xFFC read 0, ignore writes and answer OKAY. Writes honor
``s_axi_wstrb`` byte by byte, and ``s_axi_awprot`` and ``s_axi_arprot`` are
ignored.

=====  ==============  ===========  ===========  ===========================================
addr   name            access       reset        fields
=====  ==============  ===========  ===========  ===========================================
0x00   ID              RO           constant     [31:8] 0xABE001, [7:4] REVISION,
                                                 [3:0] KEYS_PER_PASS
0x04   CTRL            RW           0            [0] START, [1] IRQ_EN
0x08   STATUS          RO, [1] W1C  core state   [0] BUSY, [1] DONE, [2] CORE_RESET,
                                                 [3] DS_SAT, [4] P_SAT (revision 1 on)
0x0C   NUM_KEYS        RW           0            [6:0] keys, 1 to 64
0x10   NUM_BLOCKS      RW           0            [7:0] blocks of 128 rows, 1 to 255
0x14   SCALE_KV        RW           0            [5:0] sK, [13:8] sV, signed
0x18   DS_SCALE_INIT   RW           0            [5:0] dS scale of each pass's first block,
                                                 signed
0x1C   SM_SCALE        RW           0            FP32 softmax scale a
0x20   SM_SCALE_LOG2   RW           0            FP32 a · log2(e), computed by software
0x24   PASSES_DONE     RO           core state   [6:0] passes of the current or last job
                                                 whose results have all left
=====  ==============  ===========  ===========  ===========================================

REVISION is 0 in release 1.0, 1 in release 1.1, which adds the saturation
flags DS_SAT and P_SAT, and 2 in release 2.1, which fixes errata V1 and V2 of
the AXI port at its reset (section Where requests meet). In revision 0 STATUS[4:3] read 0. At KP = 2, ID reads
0xABE00102 in revision 0, 0xABE00112 in revision 1 and 0xABE00122 in
revision 2. STATUS and
PASSES_DONE show core state, which only the core reset, an accepted START and
the W1C of DONE clear.

A write of 1 to CTRL[0] with ``s_axi_wstrb[0]`` set is a START. START reads 0.
An accepted START copies ``NUM_KEYS``, ``NUM_BLOCKS``, ``SCALE_KV``,
``DS_SCALE_INIT``, ``SM_SCALE`` and ``SM_SCALE_LOG2`` into the core, and the
job uses only that copy. It also clears DONE, DS_SAT, P_SAT and PASSES_DONE and
sets BUSY, and the load port then waits for the key block.

BUSY reads 1, and DONE and PASSES_DONE read 0, in every read accepted after
the write response of an accepted START. BUSY stays 1 until the last store
beat of the job, which clears BUSY and sets DONE. PASSES_DONE counts up by one
at the last beat of every pass, and a read accepted 4 or more ``axi_clk``
cycles after that beat sees the new count, and after the job's last beat
BUSY at 0 and DONE at 1 as well. DONE stays set until the next START or a
write of 1 to STATUS[1]. It reads 0 in every read accepted after the write
response of a W1C that cleared it.

``irq`` is DONE and IRQ_EN, registered once more in the ``axi_clk`` domain. It
rises at most 5 ``axi_clk`` cycles after the job's last store beat if IRQ_EN is
set, and at most 2 ``axi_clk`` cycles after the write response of a CTRL write
that sets IRQ_EN while DONE is 1. It falls at most 2 ``axi_clk`` cycles after
the write response of a START, of a W1C of DONE, or of a CTRL write that
clears IRQ_EN.

Saturation flags
----------------

From revision 1 on, DS_SAT and P_SAT tell software that the job's
requantization clipped at least one value. The P/dS unit quantizes every
row's dS of key k to dS8 with the scale 2\ :sup:`−sdS_k` and its P to P8
with the fixed scale 2\ :sup:`8` (the Venosa-ABE plan, section P and dS). A
value clips when its scaled magnitude is 448 or more, which is the
quantizer's saturating case:
\|dS\| · 2\ :sup:`−sdS_k` ≥ 448 for dS and P · 2\ :sup:`8` ≥ 448 (P ≥ 1.75) for
P. A value of exactly 448 therefore clips, although E4M3 holds it exactly, and
one that rounds to 448 from below (440, say) does not. DS_SAT is set when at
least one dS8 of the job clipped, and P_SAT when at least one P8 did.

Every row of every block of every pass counts, masked rows (dO = 0) included,
for each key slot below ``NUM_KEYS``. The key slots past ``NUM_KEYS`` in the last
pass, whose P8 and dS8 are 0, never count. dS clips in practice where a block's
dS grows beyond the previous block's amax by a factor of 1.75 to 3.5 (the scale
puts that amax at 128 to 256), or where ``DS_SCALE_INIT`` is too small for a
pass's first block. P clips where a rounded L leaves x at 0.8125 or more.

Both flags are read-only. They are cleared by an accepted START and by the core
reset, and nothing else changes them. A START that answers SLVERR leaves them
as they are, and they keep their value after the job has ended and through an
AXI reset. ``irq`` does not depend on them.

The reads of a job are those accepted after the write response of its START.
For each flag, take the job's first row, in load order, whose value of that
kind clipped. Its pass is the pass that holds it, and its first beat is beat 0
of that row in that pass's part of the load stream. The flag reads 0 in every
read of the job accepted before that beat moves. Every read accepted 4 or more
``axi_clk`` cycles after the first store beat of that pass reads 1, and so
does every later read until the flag is cleared. In between a read may return
either value, but once a read has returned 1, every later read of the job
returns 1 too. For example, in a job
of 2 blocks whose dS clips in row 130 of pass 0, DS_SAT reads 0 until beat 0 of
row 130 is loaded and 1 from 4 ``axi_clk`` cycles after the job's first store
beat.

Every read accepted after the write response of an accepted START returns both
flags as 0, until the new job clips.

The port takes AW and W in either order or together. The write is done, and
``s_axi_bvalid`` rises, at the edge after the one that completes the pair, so
the response comes one cycle after both AW and W have been taken. Read data
and ``s_axi_rvalid`` come one cycle after AR is taken.

Every read answers OKAY. Writes answer OKAY except in these cases, which answer
SLVERR and have no effect at all:

* a write to CTRL or STATUS while CORE_RESET is 1
* a START while BUSY is 1
* a START with ``NUM_KEYS`` outside 1 to 64 or ``NUM_BLOCKS`` equal to 0

A write to CTRL or STATUS gets SLVERR exactly when a read of STATUS accepted in
the same cycle would show CORE_RESET = 1.

Resets
======

Each reset is asynchronous at its pin and is synchronized into its own domain
by two flops, so it takes effect two cycles of its clock after the pin falls
and ends two cycles after the pin rises. Each must stay low for at least two
cycles of its clock, and both clocks must run during a reset. We call the
``axi_clk`` edge at which the AXI reset takes effect E0, and the next one E1.

=====================  ==============================  ==============================
                       core reset alone (``rst_n``)    AXI reset alone (``axi_rst_n``)
=====================  ==============================  ==============================
job                    abandoned                       continues from its copy of
                                                       the descriptor
load port              ``ld_ready`` low by the third   unaffected
                       ``clk`` edge after the pin
                       falls
store port             ``st_valid`` low by the third   unaffected, results keep
                       ``clk`` edge after the pin      leaving
                       falls, results of the job
                       lost
AXI port               answers, CTRL and STATUS        readies low from E0
                       writes get SLVERR               (revision 2), valid outputs
                                                       low from E1, a transfer not
                                                       answered by E0 is abandoned
registers              kept                            fields cleared to 0
STATUS                 BUSY 0, DONE 0, CORE_RESET 1,   core state, unchanged
                       DS_SAT 0, P_SAT 0
PASSES_DONE            0                               core state, unchanged
``irq``                low from the third              low from E1 (IRQ_EN is 0)
                       ``axi_clk`` edge after the pin
                       falls (DONE is 0)
write at the edge at   a START answered OKAY from one  a START or W1C of DONE that is
which the reset takes  ``clk`` cycle before that edge  answered OKAY at E0 takes
effect                 to one ``clk`` cycle after it   effect (revision 2), a write
                       is abandoned with its job       whose AW and W pair completes
                                                       at E0 gets no response and
                                                       has no effect, and no AW, W
                                                       or AR is taken from E1 to the
                                                       end of the reset (revision 2)
=====================  ==============================  ==============================

The core state in STATUS and PASSES_DONE takes its reset values one ``clk``
cycle after CORE_RESET rises. A read that shows CORE_RESET = 1 can therefore
still return the old BUSY, DONE, DS_SAT, P_SAT and PASSES_DONE, and every later
read returns the reset values until a job started after the reset changes
them.

The load and store handshakes drop at the same edge at which the core enters
reset, the third ``clk`` edge after ``rst_n`` falls. A beat can still move on
that edge, and it belongs to the abandoned job like every earlier one. No beat
moves while the core is in reset.

After a core reset the top holds the core in reset for 64 more ``clk`` cycles,
66 cycles after the pin rises in all, and CORE_RESET reads 1 until then. It
reads 1 in every read accepted from the third ``clk`` edge after ``rst_n``
falls, and 0 at the latest 35 ``axi_clk`` cycles after ``rst_n`` rises. The core is
then idle, ``ld_ready`` stays low until a START is accepted, and the load
stream starts again with the key block of the new job.

A write done at E0 raises its response at E0. From revision 2 on, a write
answered OKAY there takes effect whether or not the master takes that
response before the reset drops it at E1. A START so taken runs with the
descriptor as it stood when the write was answered, although the reset
clears the registers at E1. This needs the core to stay out of reset through
the ``clk`` edge after the answer.

From revision 2 on, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
are low in every cycle from E0 to the end of the AXI reset, so the port takes
no AW, W or AR at E1 or at any later edge of the reset. A master that offers
one in that time keeps it offered, as AXI requires, and the port takes it
after the reset and answers it as any access after a reset. For example, a
read returns the reset values, and a START gets SLVERR because NUM_KEYS reads
0.

A transfer that the port has taken by E0 but not answered by then is
abandoned at E1. These are a write whose AW and W pair completes at E0, a
write of which only AW or only W has been taken, and a read whose AR is taken
at E0. It gets no response and has no effect. The master that waits for it
must be reset with the port, or give it up, before it uses the port again,
because the port no longer holds the half of a write that it took.

The AXI reset ends at the second ``axi_clk`` edge after ``axi_rst_n`` rises.
The three readies rise at the next edge, in the second cycle after the reset
ends, so the first transfer can be taken on the fourth edge after the pin
rises. A running job finishes, sets DONE and counts
PASSES_DONE as usual. The AXI reset never starts a job and never clears DONE,
because the START and DONE-clear requests to the core follow the core reset
only. Because IRQ_EN was cleared, ``irq`` stays low until software sets it
again.

When both resets are asserted, both columns apply.

Where requests meet
===================

======================================  =====================================================
requests                                outcome
======================================  =====================================================
descriptor write (0x0C to 0x20)         OKAY. The register takes the value and reads it back.
while BUSY                              The running job keeps its copy, and the next START
                                        uses the new value.
START while BUSY                        SLVERR, no effect (an IRQ_EN bit in the same write is
                                        not taken). The job continues, and DS_SAT and P_SAT
                                        keep their values.
START in the cycle of the job's         Order free. The START either gets SLVERR and has no
last store beat                         effect, or gets OKAY and starts the next job. The
                                        answer decides the flags: after OKAY, DS_SAT and
                                        P_SAT read 0 until the new job clips, and after
                                        SLVERR they keep the finished job's values.
CTRL or STATUS write while              SLVERR, no effect.
CORE_RESET is 1
descriptor write while CORE_RESET       OKAY, the value is stored.
is 1
START in the first ``axi_clk`` cycle    OKAY, the job starts.
after CORE_RESET falls
DONE set by the last store beat and     Set wins, DONE stays 1. A W1C of DONE clears DONE only
cleared by W1C in the same cycle        if the job's last store beat moved at or before the edge
                                        at which the write's AW and W pair completed. A later
                                        beat leaves DONE set.
W1C of DONE while DONE is 0             OKAY, no effect.
AW before W, W before AW, or both in    One write, performed when both have been taken, and one
the same cycle                          response. The port holds one write at a time. After it
                                        takes AW (or W), it takes no further AW (or W) until
                                        the response has been accepted.
second AR before the R handshake        Not taken, ``s_axi_arready`` stays low until R has been
                                        accepted.
read and write in the same cycle        Independent, both complete. If they address the same
                                        register and are taken in the same cycle, the read
                                        returns the old or the new value (order free).
load beat before START or after the     Not taken, ``ld_ready`` is low.
job's last load beat
load beat in the first cycle after a    Not taken, ``ld_ready`` stays low until a START is
core reset ends                         accepted.
load beat in the first cycle after an   Taken as usual if a job is running and has room. The
AXI reset ends                          AXI reset does not touch the load port.
AXI access in the first cycle after     Held by the master until the port is ready, then
an AXI reset ends                       completed. A read returns the reset values.
store port stalled during a drain       ``st_valid``, ``st_data`` and ``st_last`` hold. Drain
                                        words collect in the drain memory, and a drain request
                                        waits until it has room for all 16 · KP beats. The last
                                        row of the next pass's first group waits until every
                                        drain request of the previous pass has been sent, so
                                        the rows stop and the query FIFO fills, and then
                                        ``ld_ready`` falls. No result is lost or reordered,
                                        and the job resumes when the port takes beats again.
``st_ready`` high one cycle in ten      As above. The job runs at the store rate, and every
                                        result is exact.
``rst_n`` during an AXI transfer        The transfer completes. A CTRL or STATUS write gets
                                        SLVERR.
``axi_rst_n`` during a store stall      The stall and the job continue.
START or W1C of DONE whose write is     OKAY, and the write takes effect, whether or not the
done at E0, the edge at which the       master takes the response before the reset drops it.
AXI reset takes effect (revision 2)     A START runs its job with the descriptor as it stood
                                        at the answer, and a W1C clears DONE. A START while
                                        BUSY or while CORE_RESET is 1 gets SLVERR as at any
                                        other edge. A core reset that takes effect at the
                                        answer's edge or at the ``clk`` edge after it
                                        abandons the job as the core reset's column of the
                                        table in section Resets says.
AW, W or AR offered from E0 to the end  Not taken while the reset lasts. The master keeps it
of the AXI reset (revision 2)           offered, and the port takes it on the fourth edge after
                                        ``axi_rst_n`` rises and answers it as after the reset.
                                        A START then gets SLVERR, since NUM_KEYS reads 0.
write or read taken by E0 and not       Abandoned at E1, with no response and no effect, in
answered by E0                          every revision. Software that lost a write's response
                                        across an AXI reset reads STATUS after it and, if BUSY
                                        (or DONE) shows that the request was not taken, writes
                                        the descriptor again and repeats the request.
AW, W or AR offered in the cycle from   Erratum V2 of revisions 0 and 1, fixed in revision 2.
E0 to E1 (revisions 0 and 1)            The port takes it at E1, although the reset then holds
                                        the register file, and never answers it. The write has
                                        no effect, and a master that is not reset with the port
                                        waits for the response until it is.
START or W1C of DONE whose write is     Erratum V1 of revisions 0 and 1, fixed in revision
done at E0 (revisions 0 and 1)          2. The write can answer OKAY and still be lost,
                                        because the core ignores the request in the cycle in
                                        which the AXI reset begins. Software that resets the
                                        AXI port must read STATUS after the reset and, if
                                        BUSY (or DONE) shows that the request was not taken,
                                        write the descriptor again, since the AXI reset
                                        cleared it, and repeat the request.
======================================  =====================================================

Tile ports and chain words
==========================

The tile (``abe_tile``) has no parameters and takes its widths from
``abe_pkg``. Its edges are given for the R0 orientation.

=================================================  ====  =====
port                                               dir   edge
=================================================  ====  =====
clk                                                in    south, middle
dn_in_type[2:0], dn_in_tag[9:0]                    in    west
dn_in_data[511:0]                                  in    west
dn_in_ans_valid, dn_in_ans_slot[3:0]               in    west
dn_in_ans_p[8·KP−1:0], dn_in_ans_ds[8·KP−1:0]      in    west
dn_in_rst, dn_in_id[3:0]                           in    west
up_out_valid, up_out_kind, up_out_slot[3:0]        out   west
up_out_data[70·KP−1:0]                             out   west
scan_in[31:0], scan_en_in                          in    west
scan_ret_out[31:0]                                 out   west
dn_out_* (same names and widths as dn_in_*)        out   east
up_in_valid, up_in_kind, up_in_slot[3:0]           in    east
up_in_data[70·KP−1:0]                              in    east
scan_out[31:0], scan_en_out                        out   east
scan_ret_in[31:0]                                  in    east
=================================================  ====  =====

Every ``dn_in_*`` signal is registered once at the west edge, and ``dn_out_*``
is driven straight from that register, except that ``dn_out_id`` is the
registered id plus one. The tile's synchronous reset is the registered
``dn_in_rst``. In the RTL the scan ports pass straight through (``scan_out`` =
``scan_in``, ``scan_ret_out`` = ``scan_ret_in`` and ``scan_en_out`` =
``scan_en_in``), and the flow stitches the real chains. Tile 15's ``up_in_*``
is tied to zero in the engine and its ``dn_out_*`` is left open.

Everything a tile does differently by position comes from its registered id t:
the beat (15 − t) div 4 and field (15 − t) mod 4 that carry its slice, the
drain delay, and for t = 15 that its up word is its own sum.

Down chain
----------

=============  ======  ===============================================
field          bits    meaning
=============  ======  ===============================================
dn_type        3       0 idle, 1 row beat, 2 K/V beat, 3 block header,
                       4 drain request
dn_tag         10      by type, below
dn_data        512     payload
dn_ans_valid   1       answer present
dn_ans_slot    4       slot of the answered row
dn_ans_p       8 · KP  P8 of key k at [8k + 7 : 8k]
dn_ans_ds      8 · KP  dS8 of key k at [8k + 7 : 8k]
dn_rst         1       core reset, active high
dn_id          4       0 from the top, t into tile t
=============  ======  ===============================================

======  ======================  ===========================================
type    tag bits                meaning
======  ======================  ===========================================
row     [3:0]                   slot, the row's index in the job (counted
                                over all passes) mod 12
row     [5:4]                   beat g
row     [6]                     kv_bank, pass mod 2
row     [7]                     acc_bank, group mod 2 over the whole job
row     [8]                     group_last, last row of its group
row     [9]                     0
K/V     [3:0]                   beat index m within the pass
K/V     [6]                     kv_bank of the pass it is for
header  [7]                     acc_bank the scales are for
header  [8]                     first group of its pass
drain   [2:0]                   dimension n within each tile
======  ======================  ===========================================

Tag bits not listed are 0. A row beat's data is the load beat unchanged.

A K/V beat carries the slices of TPB = 4 div KP tiles (4, 2 and 1 for KP = 1, 2
and 3), so a pass has 16 / TPB of them. Beat m carries tiles m · TPB to
m · TPB + TPB − 1, and tile t's 128 · KP bits start at bit
(t − m · TPB) · 128 · KP. Within those, key k's K slice takes the 64 bits from
bit 128k and its V slice the 64 bits from bit 128k + 64, with dimension 8t + d
in byte d of each slice.

A header's data holds sQ in bits [5:0], sdO in bits [13:8] and sdS\ :sub:`k`
in the six bits from bit 16 + 8k, and is 0 elsewhere.

Up chain
--------

=============  =======  =================================================
field          bits     meaning
=============  =======  =================================================
up_valid       1        word present
up_kind        1        0 row partial sums, 1 drain word
up_slot        4        slot of the row (row words)
up_data        70 · KP  row word or drain word, below
=============  =======  =================================================

In a row word, key k takes the 70 bits from bit 70k. The S window fills the
lower 35 of them and the dP window the upper 35. Each window is
{Q[6:0], V[27:0]}, with V in the low 28 bits as a two's complement integer. In
a drain word, key k takes the 64 bits from bit 64k, with dV[k][n] in the low 32
and dK[k][n] in the high 32, and the remaining bits are 0.

The tile checks the chain's timing rules with assertions that are on in every
simulation:

* no slice buffer entry is overwritten before its last read
* every promotion has its bank's header
* no header for a bank arrives while that bank is being promoted
* no drain request arrives while a promotion is pending or running
* no two kinds of lane cycle fall in one cycle

The cycles behind these rules are given in the Venosa-ABE plan, section
Pipeline.
