==========================
Venosa-ABE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults they could show
(R1 to R13). A second review of the plan found three more cases (S1 to S3), and
all three held. Each finding changed the plan as its fix says, and no
requirement was eased.

Tests are the testbench's runs by name (``+test=NAME``), tile assertions are
on in every simulation, and the other checks are runs of synthesis, of the flow
or of the project's scripts. The status of a row is one of these:

* passing, with the run that shows it
* failing, which counts as a miss until it passes
* planned, for a check that has not run yet, which also counts as a miss

All eleven testbench runs (workload, backpressure, scales, zero_sat,
store_stall, descriptor_rewrite, axi_reset, core_reset, registers, short and
odd_keys) pass on the RTL, with the tile assertions on, in the sign-off runs
of both levels of the release run (``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout of commit 99dcb6b), and on the synthesized and final
netlists from three random starts and from all ones. The record of first synthesis is ``runs/synth_first.rst``. The
floorplan and scan check (``scripts/check_floorplan.tcl``) passes on the
routed tile and engine of the same run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With two down-chain registers per tile the answer reached tile 15
       after 59 cycles, and its second slice read at cycle 61 took row
       r + 12's slice into dK.
     - serious
     - One down-chain register per tile, at its upstream edge. The round trip
       is 44 − g and the last slice read 47 − g cycles after entry. The
       lane schedule is specified, and the row credit counts to 3 cycles
       after the answer.
     - tile assertion (slice overwrite) in every run, and the round trip of
       each position, measured in the tile's chain simulation and given in
       the plan
     - passing (every run)
   * - R2
     - With one bank per accumulator, one adder promotes only 5 of 32 sums in
       the 5 cycles between rows 127 and 128, so 27 take a product of the next
       group under the wrong scales (a factor of 32 for a change from
       2\ :sup:`−3` to 2\ :sup:`2`).
     - serious
     - Two window banks per accumulator, swapped at every group, the idle
       bank promoted while the next group streams.
     - scales
     - passing (scales)
   * - R3
     - At KP = 3 a pass drains 768 FP32 values, 384 words for 256 entries,
       and a single port needs 768 accesses in 640 cycles. The store stream
       was also fixed at 256 beats.
     - serious
     - Drain words go straight to the store register when the port is ready
       and the drain memory takes only the rest. The top pulls drain words by
       request, and a pass stores 128 · KP beats.
     - first synthesis cell counts at KP = 1, 2 and 3, short, store_stall
     - passing (synthesis, short, store_stall)
   * - R4
     - A running job read the register file live, so a write of the next
       job's initial dS scale during pass 10, or an ``axi_rst_n`` pulse
       during pass 3, changed the scales and loop bounds of later passes.
     - serious
     - The descriptor is copied into the core at START and the job uses only
       the copy. Status comes from core state.
     - descriptor_rewrite, axi_reset
     - passing (descriptor_rewrite, axi_reset)
   * - R5
     - L, D and two scale exponents (about 80 bits) did not fit the 64-bit
       memory. With the FIFO full after a store stall, row k + 128's trailer
       overwrote row k's entry about 43 cycles before its read.
     - moderate
     - The scale exponents go to a three-entry block queue, and ``ld_ready``
       also needs a free L and D entry, freed at the P/dS read.
     - store_stall
     - passing (store_stall)
   * - R6
     - The tiles never received sQ and sdO, and a header sent ahead of its
       block could not carry the dS scale, which is final only about 44
       cycles after the block's first row left.
     - moderate
     - A block header with all three scales, sent during its block once the
       amax is final and before its promotion.
     - scales, tile assertion (header before promotion)
     - passing (scales, every run)
   * - R7
     - Masked rows (dO = 0) give blocks with a zero amax, and the next
       block's scale exponent came out near 135. Saturation was not stated.
     - moderate
     - A zero amax keeps the key's scale, the exponent is clamped to −32 to
       31, and quantization saturates at 448 and never gives NaN.
     - zero_sat
     - passing (zero_sat)
   * - R8
     - START in the first AXI cycle after a core reset was answered OKAY while
       the core held reset for about 96 more cycles, and the load port became
       ready with no job.
     - moderate
     - CTRL and STATUS writes answer SLVERR until the hold ends, STATUS shows
       CORE_RESET, ``ld_ready`` stays low until a START, and the load stream
       restarts at a key block.
     - core_reset, axi_reset, registers
     - passing (core_reset, axi_reset, registers)
   * - R9
     - In shift mode tile 15's lockup latch launches at 5.0 ns, and about
       1.7 mm of feed-through brings the bit to ``scan_out`` at about 6.5 ns
       against 6.0 ns required.
     - moderate
     - Each returned chain ends in a rising-edge flop in the column before
       its port.
     - shift-mode timing at sign-off, scan shift simulation through every
       chain (``make scan-shift``)
     - passing (engine sign-off, shift mode at SS and FF; ``make scan-shift``
       through all 38 chains)
   * - R10
     - With 50 ps of skew between neighboring tiles, every chain bit at a
       crossing failed hold at FF by about 27 ps, which needed 1,500 to 2,200
       hold cells per tile.
     - moderate
     - Neighboring tiles' chain registers see clock arrivals within 30 ps,
       the tile's input budget includes that, and the single down-chain
       register puts a tile's width of wire into every crossing.
     - flat timing (hold at FF on every tile-to-tile path), skew script,
       floorplan and scan check (neighbors' chain tracks, channels)
     - passing (release run of commit 99dcb6b: floorplan check; flat
       timing, hold at FF +89.9 ps and setup at SS +62.8 ps on the worst
       crossings; skew script, neighbours' chain registers within 26.1 ps at
       SS and 15.6 ps at FF, every flop within 62.8 and 43.9 ps)
   * - R11
     - Measured at the load port, the 128-row FIFO hid a chain deficit of 128
       cycles per pass for three passes, so the figure read 5.0 while the
       chain ran slower.
     - minor
     - The figure is measured at the store port, between the second and the
       last pass.
     - workload
     - passing (workload, 5.000 cycles per row)
   * - R12
     - The top was underestimated. The P/dS lanes and hold buffers on 1,743
       SRAM input pins put it at 20,000 to 26,000 cells, the SRAM's clock to
       output is about 1.5 times longer at SS, a stage has about 0.94 ns
       rather than 1.0, and ``st_data`` straight from the drain memory cannot
       meet 470 ps.
     - minor
     - The budgets say so, every engine output comes from a flop, and SRAM
       timing is marked as an estimate.
     - first synthesis cell counts, placed timing
     - passing (synthesis, 21,364 cells; placed and routed timing of the
       engine at sign-off)
   * - R13
     - The kit's SRAM models OR a write into the old word, so a simulation
       fails from the second pass, when FIFO words are rewritten.
     - minor
     - The project's own replace-on-write models of all three macros in every
       simulation.
     - every multi-pass run (workload, scales, store_stall)
     - passing (workload, scales, store_stall)
   * - S1
     - dK was never multiplied by the softmax scale a. With a = 1/sqrt(128)
       every stored dK came out 11.3 times too large, no power-of-two scale
       can absorb that, and a model written from the plan had the same error.
     - serious
     - dS is a · P · (dP − D), quantized and taken into the amax with a. The
       factor a is held apart from a · log2(e) (``SM_SCALE`` and
       ``SM_SCALE_LOG2``), and the model is checked against plain
       floating-point attention gradients.
     - the model's accuracy script against float64 gradients, workload,
       scales
     - passing (the accuracy script gives dK / (a · Σ dS · Q) = 0.998 and
       1.001 on zero-mean and same-sign data, workload, scales)
   * - S2
     - At KP = 2 with one block per pass and ``st_ready`` high one cycle in
       ten, about 192 of a pass's 256 beats are still in the tiles when the
       next pass promotes. No single stall reaches 640 cycles, so rows never
       stopped, and the promotion overwrote undrained results.
     - serious
     - The last row of a pass's first group waits until every drain request
       of the previous pass has been sent, and drain requests continue while
       rows are held. A request is sent only with room for all its beats.
     - store_stall (one cycle in ten), short, tile assertion (no drain
       during promotion)
     - passing (store_stall, short, every run)
   * - S3
     - Block n's promotion runs for up to 40 cycles from about 49 + t, and
       header n + 1 could leave at about cycle 49 and reach the tile at
       50 + t, so a tile with one set of header registers promoted block n
       with block n + 1's scales.
     - serious
     - Each window bank has its own header registers, and the header names
       its bank.
     - scales, tile assertions (header before promotion, no header for a
       bank while its promotion is pending or running), promotion checks'
       self-test (``make promote-checks-selftest``)
     - passing (scales, every run; the self-test, whose header in the
       request cycle no check caught until the pending-header assertion was
       added)

Release 1.1
===========

Release 1.1 adds the saturation flags as a functional ECO on the engine of
release 1.0 (the Venosa-ABE plan, section Release 1.1). The first reading of
the change found five faults (E1 to E5), whose fixes went into the change
before any design work. One reviewer who had no part in it then read the
requirements, the specification's change and the patch design, and worked
cases through them in operation, at resets and mode changes, and in the
ECO's timing and scan (V1 to V9). V1 is a fault of release 1.0 that the ECO
does not mend. The statuses come from the sign-off runs of the ECO'd engine
that ``runs/eco_release11.rst`` lists, whose testbench runs (the twelve of
the patched copy, ``flags`` among them) passed on the patched RTL and on
both netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The GDS writer stamps the date of writing into the library and every
       structure, so two builds of the same layout never have equal GDS
       checksums, and "the base equals 1.0" could not be shown for GDS.
     - serious
     - GDS is hashed with the dates of its library and structure records
       zeroed. Every other view is hashed byte for byte.
     - ``make base-check-selftest`` (a copy with other dates passes, one
       with a point moved fails), ``make base-check``
     - passing
   * - E2
     - No checksum of a 1.0 build was committed, so nothing defined the base
       that later builds must equal.
     - serious
     - ``runs/release_1.0_views.sha256`` holds the checksums of the tile,
       the routed engine and its synthesis from a clean build of commit
       99dcb6b, and ``runs/release_1.0_handoff.sha256`` those of its hand-off
       views. ``make signoff`` compares the base with the first.
     - ``make base-check`` in ``make signoff``
     - passing
   * - E3
     - A patch that replaces the fan-in cones of changed registers removes
       or moves base cells, which a released layout must keep.
     - serious
     - The patch adds logic only. The two read data flops that change take
       their new terms through new AND and OR gates at their data inputs,
       and every base cell is held at its place and size in the ECO stage.
     - frozen check and its goals (no cell removed, moved or resized) in
       the ECO's sign-off
     - passing (172 cells added, none removed, moved or resized)
   * - E4
     - A test that clears the flags with a START during a job gets SLVERR,
       because a busy engine refuses START, so the clear was never tested.
     - medium
     - The clear is tested with a START after the job, and a START during
       the job is the refused case that must leave the flags.
     - flags run
     - passing
   * - E5
     - The rule for a later block's dS was missing. The scale of each block
       comes from the previous block's amax, so dS clips there only when it
       grows by 1.75 to 3.5 times.
     - medium
     - The interface states the rule, and the case ``ds_growing`` clips only
       in its second block, which the generator checks in the model.
     - the generator's check in the copy, flags run
     - passing
   * - E6
     - No window was given for reading a flag, so a poll during a job could
       not be judged.
     - medium
     - The interface gives, for each flag, the read before which it reads 0
       and the read from which it reads 1.
     - every STATUS read of every run, and the flags run's reads back to
       back around each window
     - passing
   * - V1
     - A START (or W1C of DONE) whose write is done at the edge at which the
       AXI reset takes effect answers OKAY, but the core ignores the request
       in that cycle, so the job never starts and the flags are not cleared.
     - medium
     - Not mended in 1.1, because the fix changes the core's request logic,
       which the ECO keeps. The interface lists it as an erratum of both
       revisions, with what software must do.
     - ``make erratum-v1``, a directed run of the patched engine RTL: a
       START whose write is done at the edge at which the AXI reset takes
       effect answers OKAY and is lost, the descriptor and START written
       again after the reset start the job, and the same START done one
       edge earlier is taken. After a job that completes, a W1C of DONE
       done at that edge answers OKAY and leaves DONE set, and the same
       W1C one edge earlier clears it. Two self-tests move the START and
       the W1C one edge ahead and see each lost case fail.
     - open (erratum)
   * - V2
     - The new flags could take a gated clock leaf (the descriptor copy's,
       which opens only at a START), and would then never set.
     - medium
     - The ECO stage takes the leaf of a chain flop whose clock reaches the
       ``clk`` port through buffers only, and refuses any other.
     - equivalence, rtl and gate-level simulation of the ECO'd netlist,
       scan shift
     - passing
   * - V3
     - Fill covers every free site of the routed base, so new cells have no
       room unless fill is removed, which removes base cells.
     - medium
     - Fill is taken out and placed again around the new cells. The frozen
       check's placement item does not count fill (a removed filler gave no
       change in a probe).
     - frozen check
     - passing
   * - V4
     - Repair buffers cannot be foreseen from the patch, so a bound on the
       cells added taken from the patch alone may fail.
     - low
     - The bound on cells added is the patch's cells with room for repair
       buffers, and the ECO stage reports them apart.
     - goals of the ECO's sign-off (at most 190 cells added and 330 nets
       rerouted)
     - passing (172 and 273)
   * - V5
     - The patch design linked the new flops' scan inputs but not their
       scan enables.
     - low
     - Each new flop takes the scan enable net of the chain flop before it.
     - scan shift of the ECO'd netlist
     - passing
   * - V6
     - "The first row whose value clipped" was not taken per flag, and "a
       read of the job" was not defined.
     - low
     - Both are stated in the interface.
     - flags run
     - passing
   * - V7
     - The interface said that only the core reset and a START clear core
       state, forgetting the W1C of DONE.
     - low
     - Stated.
     - registers run
     - passing
   * - V8
     - Only the flags were said to be old in a read that first shows
       CORE_RESET, while BUSY and DONE are too.
     - low
     - Stated once for all of STATUS and PASSES_DONE.
     - flags run (a core reset after a clip)
     - passing
   * - V9
     - The integration notes give the column's chain lengths of 1.0, which
       the ECO changes.
     - low
     - The notes give the lengths of the ECO'd engine.
     - scan shift of the ECO'd netlist (chains 33 and 34 at 1,004 flops)
     - passing

Release 2.0
===========

Release 2.0 lays both levels out afresh from the function of release 1.1
(the Venosa-ABE plan, section Release 2.0). The first reading of its plan
found five serious and five medium faults (N1 to N10), whose fixes went into
the plan before the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - N1
     - A spare scan flop with its clock pin tied is an unclocked register,
       so the flow's constraint check stops placement and sign-off's
       ``constrained`` check fails. The flop-name restore of the placed
       tile's proof, the utilization check and the scan shift's cover check
       also fail on a flop that synthesis lacks.
     - serious
     - Spare flops hang their clock pins on leaves of their domain's tree
       with data, scan input and scan enable tied. Every spare name starts
       with ``spare_``, which the project's own scripts skip by rule, and
       their self-tests show that a non-spare flop off its chain still
       fails. A placed trial of each level runs sign-off's structure,
       constrained, equiv and rtl checks before the full build.
     - placed trials, the scripts' self-tests, sign-off of both levels
     - passing (placed trials of both levels through structure, equiv and rtl, and the early run's constrained check, with no entry for the spares; the scripts' self-tests; SIGNOFF PASS of both 2.0 levels in the run of record and the release run)
   * - N2
     - Raising the functional ``dn_in`` or ``up_in`` minimum removes the
       receiver's padding, but the shift constraints kept −10 and −30 ps,
       and the scan flops' data pins keep an unconditional hold arc with
       scan enable high, so shift hold at FF fails by about the raise less
       the repair margin.
     - serious
     - Both modes' chain hold budgets, the shift entries of the tile's
       configuration included, come from the same figures.
     - sign-off of the tile, shift mode at FF
     - passing (tile sign-off in the run of record and the release run, shift hold at FF +9.9 ps)
   * - N3
     - The kit's decap cells carry M1 shapes, and fill runs after detailed
       routing with no router check after it. The ECO stage's repair rounds
       remove every unlocked spacer cell and refill with filler only, and
       decaps reach the netlist, whose scan simulation has no model for
       them.
     - serious
     - Decaps go in before detailed routing with a stated share of free
       sites left for repairs, the ECO stage removes filler by name, and
       the netlist writer leaves decaps out.
     - router markers of both levels, sign-off drc and lvs, scan shift
     - passing (no router marker, drc and lvs of both levels in the run of record and the release run, scan shift; an ECO round kept every decap in a trial)
   * - N4
     - The tile's abstract merges routed wires into the obstructions of the
       open strips at the pin edges and around ``clk``, so any new route
       changes those rectangles and the tile's LEF cannot stay byte-equal.
     - serious
     - The engine's LEF and both pin orders stay byte-equal. The tile's LEF
       equals 1.0's outside its obstructions, and the integration notes
       list how those differ.
     - ``make handoff-lef-check`` and its self-test
     - passing (``make rel20-handoff-lef-check`` on the builds of the run of record and the release run)
   * - N5
     - Synthesis, every tile stage, the abstract, the budgets script and
       the hand-off rules read ``constraints/abe_tile.func.sdc``. Editing it
       breaks the base check, and a separate file left ``make handoff``
       shipping and timing the 1.x budgets beside a 2.0 tile.
     - serious
     - The shared rules take constraint files and build folders from
       variables whose defaults are 1.x's, and 2.0 points them at its own.
       The integration notes list the tile's chain budgets as changed and
       the engine's port budgets as kept.
     - base check and release 1.1 check in the release run, hand-off of 2.0
     - passing (1.0's base and 1.1's ECO rebuilt equal to their checksums in the run of record and the release run; the 2.0 hand-off ships the 2.0 tile constraints)
   * - N6
     - Record rows are keyed by configuration name, and the 1.1 engine's
       ``levels`` check and the IR split read ``build/signoff/abe_tile``,
       so 2.0's reports could land in 1.x's folders and records.
     - medium
     - 2.0 signs off as ``abe_tile-2.0`` and ``abe_engine-2.0``, whose
       levels check and IR split read 2.0's tile report.
     - sign-off of the engine (levels), IR split
     - passing (the 2.0 engine's levels check and the IR split read ``abe_tile-2.0``)
   * - N7
     - The 1.x repairs padded 131 ``dn_out_data`` bits up to the −40 ps
       budget, so their measured minimum is that budget plus the repair
       margin by construction.
     - medium
     - The sender's minimum is measured on a tile whose repairs did not pad
       the chain outputs.
     - the budget measurement (``runs/chain_budgets_rel20.rst``)
     - passing (``runs/chain_budgets_rel20.rst``)
   * - N8
     - The flat session left out the crossing between the engine and
       tile 0 and back, so the chain head had no check of the budget rule.
     - medium
     - The flat session times the chain head with the tile-to-tile
       crossings.
     - flat timing of 2.0 at SS and FF, and its self-test
     - passing for flat timing (every chain head bit meets setup and hold at SS and FF in the run of record and the release run); the head's comparison with the tile's budgets is reported and disagrees on 9 bits at SS and 434 at FF, which stays open
   * - N9
     - No Liberty file of the kit has a decap cell, so power with decaps
       included reads zero for them.
     - medium
     - The power target counts spares, and the notes say that decap
       leakage is not modelled and dynamic drop not analysed.
     - sign-off power of both levels
     - passing (power goals of both 2.0 configurations in the run of record and the release run)
   * - N10
     - The release procedure had no step that rebuilds 1.0 or 1.1, so
       "1.x still builds" was never shown.
     - medium
     - 1.1's view checksums are committed from a clean build of its record
       commit, and the release run of 2.0 rebuilds 1.0's base and 1.1's ECO
       in the same checkout and finds both equal.
     - ``make base-check`` and ``make release11-check`` in ``make signoff``
     - passing (run of record and release run of 2.0, commits 96fcbe5 and a8e4f7a)

One reviewer who had no part in the 2.0 changes then read the requirements,
the plan's section, and the stages and checks that it touches, and timed the
chain ports of release 1.1 again at SS and FF (W1 to W10).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - W1
     - The budget rule took the sender's worst bit and forbade sender
       padding, without naming the timer or the repair's 15 ps hold margin.
       The router's timer reads outputs 13 to 18 ps worse than sign-off and
       inputs about 4 ps better, and with 1.1's tile the rule as written
       modelled 280 to 930 hold buffers, most of them on the receiver.
     - serious
     - The guarantee is set where the two sides together pad least, in
       the router's timer, and the sender pads its few bits below it. The
       plan gives the derivation and figures.
     - the budget measurement and the count of port-budget hold buffers
       (``make rel20-hold-budget-check``, at most 343)
     - passing (283 port-budget hold buffers a tile in the run of record and the release run; self-test ``make rel20-hold-budget-check-selftest``)
   * - W2
     - The guarantee was said to follow from the chain registers' place at
       the west edge, but in 1.1 the up registers stand at 45.7 to 72.4 µm
       of the 81 µm tile and 42 down registers east of 40 µm, and a new
       layout moves them.
     - medium
     - The guarantee is a constraint, not a property of the placement: the
       sender's minimum output delay makes its repair pad any bit below it,
       so every layout meets it.
     - sign-off of the tile (its hold at the chain outputs in both modes)
     - passing (tile sign-off in the run of record and the release run)
   * - W3
     - The chain head was said to follow the same rule, but the flat
       session had no head, and in 1.1 the return from tile 0 takes 647
       hold buffers in the engine. The 1.1 flat session also shows −1.8 ps
       of hold at FF on a scan input of the chain head, which no check
       judges.
     - medium
     - The flat session times the chain head with the crossings and fails
       on any head bit that fails flat at SS or FF. Its comparison with the
       tile's budgets is reported.
     - flat timing of 2.0 and its self-test (``head-hold``)
     - passing for flat timing; the budget comparison at the head stays open, as for N8
   * - W4
     - A spare grid over the engine's rows puts clocked flops up to 550 µm
       from the column, where no logic stands and the tree would have to
       reach.
     - medium
     - A grid cell takes a group only where placement left logic, so the
       engine's groups stand in the column and its strips.
     - floorplan and scan check (groups, reach of 60 µm)
     - passing (28 engine groups, gates and flops within 29.2 µm of a group)
   * - W5
     - The checks skip spare cells by name, so once an ECO uses a spare
       flop a functional flop off every chain would pass, and a used spare
       flop with its scan pins tied is not a scan flop.
     - medium
     - Not fixed in 2.0, which uses no spare. From 2.1 a committed list of
       used spares names every used cell and pin, and the checks hold a
       listed flop as a functional flop on a chain; an unlisted used pin
       fails. No rename is needed.
     - ``make rel20-spares-selftest`` (an unlisted used gate, wrong lists,
       and a listed flop off its chain fail)
     - passing (CI and the 2.1 floorplan check)
   * - W6
     - The fixes of N1, N5, N6, N8 and N10 were in the plan but not yet in
       the stages and checks.
     - medium
     - Each is in the stages, the hand-off rules and the checks, under
       ``make rel20-TARGET``.
     - the rows of N1 to N10
     - passing
   * - W7
     - CI placed only the 1.x tile and ran ``--early`` only on the 1.x
       configurations.
     - medium
     - CI takes 2.0's tile through placement, its placed proof, its early
       runs, engine placement, and floorplan and scan checks.
     - CI
     - passing (CI, 26 of 26 in a clean clone of commit 14a3d1e)
   * - W8
     - The 2.0 tile configuration copied 1.x's port entries, which cap the
       constraints' minimums, and had no shift entry for ``up_in``.
     - low
     - Every chain entry of both modes comes from the same figures as the
       constraints.
     - sign-off of the tile (sdc)
     - passing (the tile's sdc check in the run of record and the release run)
   * - W9
     - Neither the power target nor the 343 bound had a check.
     - low
     - Power goals in both 2.0 configurations (9.5441 and 217.3043 mW) and
       the count of port-budget hold buffers with its self-test.
     - sign-off goals, ``make rel20-hold-budget-check-selftest``
     - passing (goals in the run of record and the release run; the count's self-test)
   * - W10
     - The spare mix for erratum V1 named only ``axi_clk`` flops, but the
       fix also changes the core's request logic on ``clk``.
     - low
     - Every group takes a flop of each clock whose flops stand in its
       grid cell, so the groups at the register file and job control carry
       both clocks.
     - floorplan and scan check (group list)
     - passing (the engine's groups at the register file carry flops of both clocks)

Release 2.1
===========

Release 2.1 fixes errata V1 and V2 with the spare cells of the 2.0 engine, as a
metal-only ECO (the Venosa-ABE plan, section Release 2.1). The first reading
of its plan found six serious and four medium faults (T1 to T10), whose
fixes went into the plan before the ECO's stages were written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - A write answered at E0 flips its toggle at E0 and is lost only by the
       job control's AXI-reset mask, and a write completed at E1 gets no
       response yet flips its toggle. Removing the mask alone would start a
       job on a cleared descriptor or clear DONE unanswered.
     - serious
     - The register file flips no toggle at an edge at which the AXI reset
       is in effect, and the job control drops its mask. The rule adds that
       a write completed at E1 or later has no response and no effect.
     - bench of the 2.1 copy (E0 and E1 cases), ``make erratum-v1``
     - passing (E0 and E1 cases of the 2.1 bench, 17 cases of ``make erratum-v1`` on revision 2 and the 2.1 netlists)
   * - T2
     - The floorplan check's spare rules fail any used spare gate.
     - serious
     - The committed list of used spares names every used cell and pin.
       Only listed pins are exempt, and self-tests show an unlisted used
       gate and a used flop off its chain failing.
     - floorplan and spares check of 2.1, ``make spares-selftest``
     - passing (2.1 floorplan check with 6 spares in use, spare self-tests)
   * - T3
     - The usual ECO round tears a changed net up whole, so a net routed
       partly on M6 or M7 changes those masks.
     - serious
     - Touched nets' layers are listed first, cuts take only the wiring
       that served the moved pin, every other shape stays, and the new
       branches are routed at M5 and below with every other net held. The
       mask hold is a configuration of its own, run with its frozen check.
     - ``abe_engine-2.1-masks`` frozen check
     - passing (V5 and above equal to 2.0's, layers report of the ECO)
   * - T4
     - A START while CORE_RESET reads 1 answers SLVERR, and a core reset at
       the answer's edge abandons the job, yet every START case asked for a
       job with exact results.
     - serious
     - The rule holds while the core stays out of reset through the ``clk``
       edge after the answer, and each case states the interface's outcome.
     - ``make erratum-v1`` (core-reset cases)
     - passing (core-reset cases of ``make erratum-v1``)
   * - T5
     - About ten more jobs would not fit the bench's 40 s.
     - serious
     - The bench adds the START and W1C at E0 and the E1 case, and the whole
       edge matrix runs in ``make erratum-v1``.
     - sign-off bench of the 2.1 engine
     - passing (16 of 16 in the run of record of 644f640, the bench's runs 18.2 s in all; 32.4 s in the first run of record on a slower machine)
   * - T6
     - A used spare flop lengthens its chain and inverts what follows it.
     - serious
     - ``axi_clk`` flops join chain 37 and ``clk`` flops a chain beside a
       flop of their leaf, and the integration notes give each changed
       chain. The fix uses no spare flop, so no chain changes.
     - scan shift of the 2.1 netlists
     - passing (38 chains shifted, none changed)
   * - T7
     - The spare rules named TIELO only.
     - medium
     - TIEHI is listed, and unused inputs go to TIELO, TIEHI or a used
       input as the function needs.
     - floorplan and spares check
     - passing (no used gate has an unused input)
   * - T8
     - The power bar could pass only by rounding.
     - medium
     - No higher than 1.1's engine (217.30 mW), the change against 2.0
       stated.
     - sign-off goal ``power_mw``
     - passing (engine 215.07 mW in the run of record of 644f640, equal to 2.0 to 0.01 mW)
   * - T9
     - CI near 25 minutes.
     - medium
     - CI aims at 20 minutes, and runs of revision 1 alone leave it.
     - CI
     - passing (31 of 31 in 19 min on an idle machine, commit 6e3c199; 32 of 32 in 15 min beside a run of record, commit 644f640)
   * - T10
     - A mutant target over the changed lines can't be measured by a draw.
     - medium
     - Every changed line is covered in both arms, and the draw keeps its
       bars.
     - sign-off coverage and mutants of the 2.1 engine
     - passing (1383 of 1383 lines and 716 of 716 branches, both arms of each changed branch; mutants 30 of 30 and 18 of 20, run of record of 644f640)

One reviewer who had no part in the ECO's stages then read the requirements,
the interface's reset sections, the plan's fix and the ECO steps, ran 36
edge cases of both resets on the revision 2 RTL, and proved the planned
edits on 2.0's synthesis and routed netlist (R1 to R9).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - An OR2 at the D pin of read-data bit 5 would set it while no read
       loads the register, since that register holds through a multiplexer.
     - serious
     - The OR2 goes into the multiplexer's new-value term.
     - own equivalence of the ECO'd engine with the revision 2 synthesis
     - passing (equivalent register by register, each used spare swapped
       for its twin fails)
   * - R2
     - No committed checksum showed that the ECO starts from the released
       2.0 layout.
     - serious
     - Checksums of 2.0's 20 views from a clean build of its release
       commit, checked by ``make rel20-views-check`` in ``make signoff``.
     - ``make rel20-views-check``
     - passing (20 of 20 equal)
   * - R3
     - Repairs renamed and rebuffered 2.0's nets, and one kept its name
       with the opposite sense, so a mapping in synthesis names would tie
       the wrong net.
     - medium
     - The change names the routed nets, with the synthesized name beside
       where they differ, and takes the START request's hold buffer output
       for the AND2, so that buffer keeps a load.
     - own equivalence, sign-off ``equiv`` and ``rtl``
     - passing (own equivalence; sign-off ``equiv`` 6 of 6 and ``rtl`` 7 of 7
       on the development build)
   * - R4
     - No bound on rerouted nets.
     - medium
     - Goal ``nets_rerouted`` at most the patch's count plus a quarter, now
       23 for its 19 nets.
     - sign-off frozen check and goals
     - passing (19 nets rerouted, run of record of 644f640)
   * - R5
     - Holding every other net as special risks a router stall.
     - medium
     - Kept: the scratch session routed the 9 open nets in about 20 s with
       no marker, and only it keeps the untouched wiring of changed nets.
     - ECO stage log, router markers and wiring check of the final stage
     - passing (0 markers, 0 wiring faults; 16 open nets routed in the run
       of record of 644f640)
   * - R6
     - No chain changes, but the capture logic of about 40 registers does,
       so the chip's 2.0 test patterns mispredict captures.
     - medium
     - The plan and the integration notes say that the chip's patterns
       must be generated or simulated again on the 2.1 netlist.
     - integration notes
     - closed in the notes
   * - R7
     - The interface's revision 2 text dropped the recovery that a write
       cut at E1 still needs.
     - medium
     - The interface tells software that lost a write response across an
       AXI reset to read STATUS and repeat the request if it was not taken.
     - interface, ``make erratum-v1`` (E1 case)
     - passing (E1 cases of ``make erratum-v1``)
   * - R8
     - The plan said a core reset at the ``clk`` edge after the answer
       resets the job control ahead of the request.
     - minor
     - The plan says the request is taken there and abandoned at the next
       edge.
     - plan
     - closed in the plan
   * - R9
     - The plan said the holding registers clear and did not say that the
       group's tie cell counts as used.
     - minor
     - Both phrases corrected.
     - plan, list of used spares
     - closed in the plan

A probe of the AXI port at its reset, after the ECO's stages of V1 had been
written, found that the port takes AW, W and AR at E1 and never answers them
(erratum V2 of revisions 0 and 1, F1). Revision 2 mends it with three more
spares, and the mend's own changes brought F2 and F3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The ready flops are loaded at E0 from the state before it, so AW, W
       or AR offered in the cycle from E0 to E1 is taken at E1, while the
       register file's reset clears the held flags and both response
       valids, and is never answered.
     - serious
     - The readies are held low while the synchronized AXI reset is high,
       by an AO21, an AO22 and an OR2 of ``spare_10`` at each ready flop's
       output inverter. An offer made then is taken after the reset.
     - bench of the 2.1 copy (``+test=axi_reset``: AW and W, AW alone, W
       alone and AR offered at E0, readies watched from E0 in every run),
       ``make erratum-v1`` (three offered cases), ``make
       rel21-ready-selftest`` (a copy without the mask fails both)
     - passing (run of record of 644f640: bench 16 of 16, 17 cases on
       revision 2 and the 2.1 netlists, the copy without the mask failing
       both)
   * - F2
     - The scan link from the AW ready flop ran through the inverter that
       the mask now feeds, so shift would pass the mask and read the reset
       synchronizer's scan bit.
     - serious
     - The next flop's scan input takes the flop's output straight, with
       the same sense, and the second inverter keeps its input with its
       output open.
     - ``make rel21-scan-shift``
     - passing (38 chains in the run of record of 644f640, lengths and
       polarities as in 2.0)
   * - F3
     - A net left with one pin kept its driver's via, an M2 pad below the
       minimum area with a dead end.
     - medium
     - The cut removes every piece of a net that keeps one pin.
     - router markers and wiring check of the final stage
     - passing (0 markers, 0 wiring faults in the run of record of 644f640)
