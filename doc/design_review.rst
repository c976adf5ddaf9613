Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it, and again once the first RTL existed. Each
row gives the failing case, its severity, the fix that the design carries, and
the test or run that covers it. A bench run is named by its plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In the forward solve tile 7 needs ``L(7,k) y(k)`` for every ``k < 7``,
       but each ``L(7,k)`` is resident only while pivot column ``k`` passes
       and no bank keeps it, so no weight can be formed.
     - high
     - The forward solve runs inside the factorization pass. Tile ``k``
       sends ``y(k)`` right behind its pivot column and tile ``j`` applies
       ``L(j,k) y(k)`` while the block is still resident. Channel rows reach
       every bank before pivot column 0.
     - Model against a double-precision solve (``model/accuracy.py``); bench
       runs ``test=smoke``, ``test=random``.
   * - R2
     - A noise-only group has ``R(i,i)`` near 24 before narrowing, and its
       weights need norms of 14 to 105 (7 to 10 more bits with a 20 dB
       interferer). Every ``y`` and ``w`` saturates, yet matches a model that
       clips alike.
     - high
     - Fixed 5-bit covariance shift with the noise term scaled alike,
       reciprocal square root as mantissa and exponent, one exponent for
       every 4x8 block of ``y`` and ``w``, ``wgt_exponent`` per block.
     - Model error for noise-only and 20 dB interferer groups (specification,
       Accuracy); bench ``test=random``, ``test=edges``.
   * - R3
     - An all-zero group, a zero noise term (rank 12) or rounding gives a
       pivot of zero or below, with no defined reciprocal square root.
     - medium
     - The pivot is clamped to 16 LSB before the table, and the clamp sets
       ``STATUS.clamp`` and counts in ``CLAMPS``.
     - Bench ``test=edges`` (all-zero group, zero noise term, full-scale
       noise term, full-scale single interferer, saturating inputs).
   * - R4
     - A fixed every-other-cycle bank split starves the row updates, which
       read and write two words for 16 MACs.
     - high
     - The tile has priority at its bank. Feeder requests queue and take
       cycles that the tile leaves idle.
     - Bench ``test=workload`` (interval); ``test=inflight``.
   * - R5
     - Without flow control a tile receiving a ``w`` block and pivot rows
       together drops one.
     - high
     - Credits on every pivot hop, counted per group (see S3), per-tile feed
       credits at the sequencer, and one group on the pivot chain at a time.
     - RTL assertions on every receive buffer; bench ``test=inflight`` with
       random ``wgt_ready`` stalls.
   * - R6
     - The triangular solves are latency bound with one accumulator per MAC
       cell.
     - medium
     - Sixteen accumulators per MAC cell, so a whole 4x8 block is formed
       before it is renormalized.
     - Bench ``test=workload``.
   * - R7
     - A clock-gated register whose enable logic is in reset sees no edge and
       keeps its power-up value.
     - medium
     - The clock-gate wrapper opens while its domain's reset is asserted.
     - Four-state simulation after reset; gate simulation from all ones;
       bench ``test=reset_clk``.
   * - R8
     - With one domain in reset a register read shows an old value, or an
       access hangs or is accepted by logic in reset.
     - medium
     - Registers used by the compute logic live in the ``clk`` domain. Each
       access crosses as one handshake, and while that domain is in reset an
       access completes at once with a defined answer and
       ``PORT_STATUS.reset_error``.
     - Bench ``test=reset_clk``, ``test=reset_reg``, ``test=reset_both``,
       ``test=regs``.
   * - R9
     - A synchronously reset ready output stays high for the edge after the
       reset asserts, so a beat is counted by the sender and lost.
     - medium
     - Handshake outputs are low while their domain is in reset, and the
       interface states which beats are discarded. See also S4 below.
     - Bench assertion that no transfer completes while a domain is in
       reset; ``test=reset_clk``, ``test=reset_both``.
   * - R10
     - Ten SRAMs put about 1.8 W/mm2 into the spine, so the top's share of
       the drop is used up with 50 um bumps.
     - high
     - Bumps on a 40 um pitch per rail, drop fed on the M9 straps under each
       pad, wider M8 and M9 over the spine, 1.7% for the top and 0.3% for a
       tile.
     - Sign-off ir at both levels.
   * - R11
     - An RVT clock tree is about 1.25 times slower at SS and breaks the
       600 ps insertion cap.
     - medium
     - Clock tree cells are LVT and stay out of Vt recovery. The port
       driver's 25 ps is counted.
     - Own insertion and skew script; Vt mix script.
   * - R12
     - A tile sized from synthesized area at 58% lands at 63 to 72% after
       routing.
     - medium
     - The outline is sized from a trial run through the clock tree and
       repair.
     - Utilization script on the routed tile.
   * - R13
     - A registered ``scan_en`` at the tile boundary breaks shift, and tile
       budgets cannot wait for flat timing.
     - low
     - ``scan_en`` enters the tile unregistered. Tile budgets are set from
       the floorplan and confirmed by flat timing.
     - Scan shift simulation; flat timing script.

Second review
-------------

The second review read the plan and the first contract for cases that the
plan review had not worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A tile drives ``bank_ce`` in four consecutive cycles while a staging
       write waits. A wrapper that guarantees the feeder one cycle in four
       takes the fourth, and the tile's access is lost without notice.
     - high
     - ``bank_yield`` tells the tile that a feeder request waits. The tile
       then leaves one cycle in four idle, and the wrapper serves the feeder
       only in idle cycles, so no tile access is ever displaced.
     - RTL assertion ``feeder_served`` in every bank wrapper (a waiting
       request is served within eight cycles; a wrapper that stops serving
       fails it in every run); bench ``test=workload`` and ``test=inflight``,
       where input traffic meets the row updates.
   * - S2
     - Pivot columns of two groups in flight interleave on the chain, and the
       second group's block replaces the resident block of the first, or
       fills the receive buffer and deadlocks the chain.
     - high
     - The sequencer sends a group's words only after the last weight block
       of the group before, so only one group is on the pivot chain at a
       time. Tiles still start the next group's covariance as soon as they
       are free. This is the first structure's fix. In the second structure
       two groups share the chain, every beat carries its slot bit and each
       slot has its own receive buffer and credits (T2, T6).
     - RTL assertion that a pivot beat belongs to the tile's current group;
       bench ``test=inflight``.
   * - S3
     - Hop-by-hop credits let a source send into a tile whose downstream
       neighbour has no room, so the beat is lost or the hop limit breaks.
     - high
     - Each tile returns to its upstream neighbour exactly as many credits
       per group as beats will come from upstream (0, 36, 68, 96, 120, 140,
       156 and 168 for tiles 0 to 7), opened when it takes the group's NOISE
       word, and a tile sends its own beats only after every upstream beat of
       the group has passed. The second structure has no START word. A tile
       factors its diagonal block once rows ``4J`` to ``4J+3`` have had their
       update from the row beats of column ``J-1`` on the pivot chain (tile 0
       once its rows are narrowed). A first rule that passed a credit up
       whenever a slot and a downstream credit were free let tile 0 hold
       every slot of the chain, so tile 1 never sent its column.
     - RTL assertions that no receive buffer overflows; bench
       ``test=inflight``.
   * - S4
     - A reset asserted asynchronously pulls ``res_ready``, ``wgt_valid`` or
       ``reg_ack`` low inside a neighbour's setup window, corrupting the
       estimator, the equalizer or the register master.
     - medium
     - Reset assertion is synchronized as well as release, and the port gates
       use the synchronized reset, so every handshake output is driven by a
       flop. Beats taken in the two cycles before the domain enters reset
       are discarded.
     - Sign-off slack on the handshake outputs; bench ``test=reset_clk``,
       ``test=reset_both``.
   * - S5
     - A register read whose acknowledge is already in the synchronizer
       finds its held data cleared by a compute reset, and returns zero as
       good data.
     - medium
     - The crossing's held read data has no reset and sits behind a clock
       gate that reset does not open.
     - Bench ``test=reset_both``, which asserts the reset in each cycle of a
       crossing.
   * - S6
     - A muted group's exponent comes from the residuals alone, so a small
       noise term scales past 1.0 and saturates the diagonal, and the weights
       come out about twice too large.
     - medium
     - The residual exponent is the smaller of the peak's and the noise
       term's, which keeps the scaled diagonal below 1.0.
     - Bench ``test=muted``; model case ``muted``.

Throughput review
-----------------

The second throughput structure (specification, Schedule) was reviewed
before its RTL, by reading the requirements, the plan's revision and the
revised specification for faults in the same three kinds. Rows T1 to T6 were
found in the plan's revision, rows U1 to U8 by a reviewer with no part in it
who read the requirements and the revised specification, and rows V1 to V8
by a second such reviewer who read the specification again after the
schedule model had changed the weight relay. The bench runs and the tile
port check (``make checks-ports``) named below run on the second
structure's RTL, and every bench run is bit-exact against cases of the
column rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The forward chain ``y(0)`` to ``y(7)`` and the back chain ``w(7)`` to
       ``w(0)`` stay serial, each hop a whole 4x8 block (208 products and
       eight renormalizations), so one group alone needs at least 5,749
       cycles at ``N = 1`` and two slots give at least 4,684 a group.
     - high
     - One exponent per 4x1 column, so a hop costs one column's update and
       triangle and columns leave as they finish; columns of ``w`` are
       relayed one at a time.
     - Schedule model at ``N = 1, 2, 3`` (3,237 cycles, latency 6,588 at
       ``N = 1``); model checks of the column rule; bench ``test=workload``,
       whose interval must lie within 5% of the schedule model's at the
       configured ``N``.
   * - T2
     - A relay split by a low ``wgt_ready`` leaves the older group's last
       word behind the younger group's SNAP words, which fill tile 0's
       buffer while the older group holds every accumulator.
     - high
     - Feed buffer space and credits per slot; relays take columns from the
       tiles' offers, not from the output, so ``wgt_ready`` never holds
       them; accumulator sets divided by kind.
     - Bench ``test=stall``, with ``wgt_ready`` low for 8,000 cycles from
       the younger group's admission. In it the tile port check
       (``make checks-ports``) fails unless the younger group's feed buffers
       fill and the older group's relay completes. In each of its runs the
       check matches each relay word to its offer and counts each group's WBLK
       words at every tile.
   * - T3
     - Tile 7 finishes the younger group's ``w(7)`` while the weight output
       waits behind a low ``wgt_ready`` for the older group's ``w(0)``, sends
       its beats on credits it already holds, and they are lost.
     - high
     - Slot bit on ``sol_``; the weight output grants a block only when it
       is the next to leave; the tile keeps finished columns until then.
     - Bench ``test=stall``, which holds the older group's block 0 until
       the younger group's block 7 has been relayed (a fixed 8,000 cycles
       in sign-off's bench, which cannot see the relay); tile port check
       (``make checks-ports``), which takes an output beat only from a tile
       and slot holding a grant, with grants and beats in group order.
   * - T4
     - Tile 2 needs about 3,387 cycles at ``N = 1`` with block operations
       that hold every accumulator, leaving almost nothing of 3,400.
     - medium
     - Occupancy counted as issue and held cycles; covariance skips the
       diagonal block's upper triangle; column operations hold four
       accumulators.
     - Schedule model's occupancy per tile and phase (busiest 3,198, tile 0).
   * - T5
     - Every tile takes every feed word, so tile 0, busy on a back triangle,
       overflows on 16 CHAN words for tile 3 and loses the next SNAP words.
     - medium
     - A tile's input register drops words that do not address it; credits
       are checked only at the addressed tiles.
     - Tile port check (``make checks-ports``), which holds the words of
       each tile and slot to 16 and its credits to its words, and in
       ``test=workload`` fails unless a feed word passes a tile that it does
       not address while that tile's buffer of the word's slot is full (97
       words, CHAN words passing tiles 2 to 4 behind the last SNAP words).
       Tile 0 cannot be full as the CHAN words for other tiles pass,
       because it takes the first word of each CHAN column at once and so
       holds at most 15 words of the slot once its own CHAN words are sent
       (at most 11 in the check's runs). The check only reports how often
       that case arises.
   * - T6
     - Beats of several columns interleave at a tile, each needing its own
       ``L(J,K)``, so one resident block is applied to the wrong beat.
     - medium
     - Every ``L(J,K)`` is kept in the slot's bank region at a fixed word
       for as long as its column passes (up to seven blocks at tile 7).
     - Tile port check (``make checks-ports``). In each of its runs every
       pivot beat that a tile applies must read the row of its own index,
       or the solve column of its layer, and then ``L(J,K)`` of its own
       column and slot from word ``2 (32 - 4J) + 8K`` of the slot's
       region. Every word of ``L(J,K)`` taken must equal the row that
       reached the tile on the chain (3,920 words a group). Bench runs
       bit-exact.
   * - U1
     - The interface document gave one ``wgt_exponent`` per block, so a
       testbench written from it rejects per-column exponents.
     - high
     - ``wgt_exponent`` is given per beat in the interface document.
     - Bench ``test=random``, whose last two groups have layers from 0 to
       30 dB down, checking every beat's exponent.
   * - U2
     - One clamp flag for both slots: a clamp in the younger group marks the
       older group's last block, or clearing it loses the older group's.
     - medium
     - One clamp flag per slot, cleared by that slot's NOISE word.
     - Bench ``test=edges`` (a clean group 2 followed by a clamped group
       3), which reads ``CLAMPS`` as each group leaves; tile port check
       (``make checks-ports``), which checks each block's ``sol_clamp``
       against the model.
   * - U3
     - The younger group's NOISE word can reach tile 7 while the older
       group's row 31 is still open, which is then narrowed with the wrong
       ``cs`` and noise term.
     - medium
     - The noise term and ``cs`` are kept per slot.
     - Bench ``test=workload``, in which five of the seven pairs of
       groups back to back differ in ``cs``.
   * - U4
     - A shared column store is overwritten by the younger group's first
       ports while the older group's last covariance row still reads it.
     - medium
     - A SNAP word opens a covariance row only once every covariance row of
       the other slot is written.
     - Tile port check (``make checks-ports``), which fails in any of its
       runs where a tile writes a covariance row of one slot to its bank before
       every covariance row of the older group in the other slot. Bench
       ``test=gaps`` offers two groups at the first weight beat of a lone
       group and reports how often a younger group's first SNAP word
       reached a tile with the older group's covariance still open there.
       No input timing forces that case, so its absence is not a failure.
   * - U5
     - Accumulator loads and the chain update's second rounded term, if
       they took MAC cycles, would put tile 2 at 3,994 cycles.
     - medium
     - Starting terms are loaded with the first product, and the second
       term is combined in the narrowing lane, at no MAC cycle.
     - Schedule model counts products alone as issue cycles; bench
       ``test=workload`` interval.
   * - U6
     - The Size section and the outlines still describe the first
       structure, while the revision adds 2,300 to 3,800 flops a tile.
     - medium
     - The specification estimates the revised tile and sets ``N`` and the
       outlines again from its synthesis and a trial run.
     - Synthesis of the revised tile (60,931 cells, 17,603 flops) and a
       trial run through the clock tree, which set the core to
       153.846 x 139.86 um (specification, Size).
   * - U7
     - ``L(J,K)`` was said to go to the row panel, over ``A(J,J)``.
     - low
     - ``L(J,K)`` has its own store at word ``2 (32 - 4J) + 8K`` of the
       slot's region.
     - Every bench run, bit-exact against cases of the column rule.
   * - U8
     - A zero channel column starts at exponent 0, so the first chain update
       keeps 10 bits instead of 15.
     - low
     - Under the column rule a zero channel column starts at -128.
     - Model checks ``a zero channel column starts at exponent -128`` and
       ``a chain update into a zero column keeps 15 bits``.
   * - V1
     - Tiles offer columns at once and the weight output relays them in
       arrival order under a rule that holds block ``I`` until block
       ``I+2`` has gone; a held column of block 5 blocks block 7's column 6
       behind it, tile 7 has no relay credit for its column 7, and group 0
       deadlocks (shown in a copy of the schedule model).
     - high
     - One offer register per tile at the weight output, which returns the
       relay credit at once; no column waits for another (older group
       first, then highest block); the two-block rule is dropped, since
       back chain updates read ``L(I,J)`` from the bank.
     - Schedule model with the relay as specified, including idle gaps and a
       stalled output; tile port check (``make checks-ports``), which fails
       unless every offered column is relayed within 4,000 cycles and a
       tile has at most one offer in flight. Tile 7's last column cannot be
       delayed from the block's ports.
   * - V2
     - A grant pulse can reach a tile before the group's NOISE word (first
       group after reset, pause or an idle gap); a tile that clears its
       state at NOISE loses it and the block never leaves.
     - high
     - Each tile keeps a pending grant per slot, cleared only by the block
       leaving and by ``rst_n``.
     - Schedule model with idle gaps; bench ``test=gaps`` (no gap, 10,000
       idle cycles, a paused group) and ``test=reset_clk`` (a group offered
       at once after each reset); tile port check (``make checks-ports``),
       in which every grant's block leaves before its group does.
   * - V3
     - The interface document still said that a low ``wgt_ready`` stalls the
       solve and that at most one block waits inside.
     - medium
     - The interface document gives the second structure's behaviour (both
       groups finish, up to 128 beats wait, inputs stop once both slots and
       both staging regions are full) and names the first structure's.
     - Bench ``test=stall``, with ``wgt_ready`` low for 20,000 cycles and
       two groups inside, in which the inputs must stop with two groups
       staged; tile port check (``make checks-ports``), in which both groups
       must also finish their relays.
   * - V4
     - With bank reads reserved at an operation's start, the older group can
       wait about 12 cycles for a younger group's update, not the two
       cycles stated.
     - medium
     - The bound is stated as one started operation's reads, ten reads in
       at most 14 cycles while ``bank_yield`` takes every fourth cycle.
     - Schedule model reports the worst older-group wait.
   * - V5
     - The schedule model left out the ``L(J,K)`` reads and the solve
       columns' reads and writes, so its bank figures were not those of the
       specified structure.
     - medium
     - The model carries all specified bank traffic, and the specification
       quotes its figures.
     - Schedule model (run record Schedule model of the second revision).
   * - V6
     - A two-block store of ``L(I,J)`` is not kept safe by the relay rule,
       and its 2,048 flops were missing from the size estimate.
     - medium
     - No such store: back chain updates read ``L(I,J)`` from the bank for
       every column; the size estimate is restated.
     - Synthesis of the revised tile (60,931 cells, 17,603 flops). Every
       bench run, bit-exact against cases of the column rule.
   * - V7
     - The Solve blocks section started every channel column at exponent 0,
       against the model's -128 for a zero column.
     - low
     - The section now states the zero column's start.
     - Model checks of the zero channel column.
   * - V8
     - A relay's two words can be split by the other slot's words when the
       first finds one credit left.
     - low
     - A relay's first word waits for two credits at every addressed tile.
     - Tile port check (``make checks-ports``), in which word 1 of every
       relay follows its word 0 in the next cycle.

Latency review
--------------

The three latency fixes of the requirements (specification, Schedule,
Latency fixes) were reviewed before their RTL by a reviewer with no part in
the specification or the RTL, who read the requirements, the revised
sections and the RTL that the first form of the change would touch. That
form removed the tile's feed input register, formed the operands in the
choice cycle and wrote the column store from the feed ports. Rows L1 to L10
are the findings. A trial synthesis and placement of that form, on commit 96bb2d0 with the change left uncommitted, confirmed L2
(the choice and the operand selection in one cycle missed the clock by
239 ps at synthesis) and L1 (the feed buffers' clock-gate enables missed by
111 ps at placement), so the change that was built keeps both registers and
takes the stages out elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Without the feed input register, the address filter, the write
       pointer and 32 clock-gate enables of the feed buffers sit behind the
       feed ports, with 40% of the period inside the tile, and every feed
       bit drives 56 register inputs.
     - high
     - The input register stays. Its word is the head of an empty feed
       buffer at once, and the column store takes its words from it. The
       stage comes out of the top instead: the root register drives every
       tile's feed inputs, and the repeaters keep only the credits.
     - Tile placement at the slow corner (worst setup +16.5 ps after
       repair); the signed-off timing of both levels.
   * - L2
     - The choice logic and the operand selection in one cycle: the choice
       already takes most of the cycle, and the operand register fans out to
       four multipliers.
     - high
     - The choice register stays, and the residual and column paths lose
       the feed buffer stage instead (L1). Each path meets 5 stages.
     - Tile synthesis and placement; the bench's operand figures.
   * - L3
     - The drain bookkeeping (target exponent and fix-up) is keyed to the
       choice register and would never fire without it.
     - medium
     - The choice register stays, so the bookkeeping is unchanged.
     - Every bench run, bit-exact against the model.
   * - L4
     - The step timers, the schedule model and the Figures assume a 6-cycle
       product latency and a 3-cycle feed bus.
     - medium
     - The product latency stays 6. The feed bus is 1 cycle in the model
       and the Figures, and the model's figures are given again.
     - Schedule model against the bench's interval and occupancy (tile port
       check, within 50 cycles a group at every tile).
   * - L5
     - The mutant equivalence proofs name the choice register's signals.
     - medium
     - Those signals are unchanged. The proofs are run again.
     - Mutant equivalence (``make -f scripts/Makefile.checks
       mutant-equivalence``).
   * - L6
     - Words that cross the chain or the relay come from another tile's
       bank with no arithmetic between, so the operand measure's scope
       covers them, and neither measure bounds the sending or receiving
       tile's stages.
     - medium
     - The specification states that the requirements bound these words by
       the hop latency between tiles and gives their stages in the sending
       and the receiving tile. They are not held to 5 stages end to end.
     - The hop figures in the tile port check. The stages of the sending
       and receiving tiles are stated, not measured.
   * - L7
     - A measure in stages that counts any buffer wait as one stage cannot
       be held by a bench without naming registers, and the base operand's
       convention is unstated.
     - medium
     - The measure is stated in cycles from the read's edge to the operand
       register's edge, leaving out the cycles a word waits for its
       operation, and the base is counted to its register beside the
       operands.
     - The tile port check's operand figures, which follow each word through
       named registers and print the waiting cycles apart.
   * - L8
     - The column store's word counter and its reset are unstated; words of
       the next group arriving before its NOISE word is taken would go to
       the wrong index.
     - low
     - The counter counts the diagonal ports' arrivals, six a port, and only
       reset clears it. Arrivals are taken from the input register, which
       reset clears.
     - Bench runs ``reset_clk``, ``reset_reg`` and ``reset_both`` and the
       first group after each reset, bit-exact.
   * - L9
     - The column store written at arrival is safe against the other slot
       only because the last 16 words of a group at a tile are its CHAN
       words and the feed buffer holds 16.
     - low
     - The specification gives the reason, and an assertion in the tile
       fails if a covariance row of the other slot is issuing when the store
       is written. The rule that opens a slot's covariance rows only after
       the other slot's are written stays.
     - Assertion ``column_free_at_arrival`` in every bench run.
   * - L10
     - The Feed bus entry, the Figures' chain hop and the start rule
       disagreed with the new section, and the start rule gave neither the
       slot order, the chained solves nor liveness.
     - low
     - The specification is made consistent and the start rule completed.
     - The tile port check's start assertion.
