Landler-IRC specification
=========================

Landler-IRC computes interference-rejection combining weights for one 100 MHz
carrier of a 32T32R radio. For each group of two PRBs it takes 12 residual
vectors and 8 layer channel columns, each a 32-port vector of 16-bit I/Q. It
forms the Hermitian covariance of the residuals, adds the group's noise term on
the diagonal, factors the result by blocked complex Cholesky, and solves
forward and back against the channel columns. The 32x8 complex weights leave
on a stream to the equalizer.

The block is one top level, ``irc_top``, that holds eight copies of the
hardened tile ``irc_tile``, eight bank SRAMs and two channel buffer SRAMs.
Ports, beat formats and registers are given in the interface document
(Landler-IRC interface).

Number formats
--------------

Every stored value is a complex pair of 16-bit two's complement integers, the
real part in bits [15:0] and the imaginary part in bits [31:16]. A stored
integer ``m`` stands for ``m * 2^-15`` (Q1.15), scaled where noted by a power
of two held beside it.

The following operators define every narrowing. Integers are unbounded in the
definitions; the widths in the RTL are chosen so that no intermediate value
wraps.

``rshr(v, n)``
   For ``n >= 1``, ``floor((v + 2^(n-1)) / 2^n)``: a right shift that rounds
   half up (towards plus infinity at a tie). For ``n = 0``, ``v``. For
   ``n < 0``, ``v * 2^-n``.

``sat16(v)``
   ``v`` clamped to [-32768, 32767].

``narrow(v, n)``
   ``sat16(rshr(v, n))``, applied to the real and imaginary parts apart.

``mag(v)``
   ``v`` for ``v >= 0`` and ``-v - 1`` otherwise (one's complement
   magnitude). ``bitlen(x)`` is the number of bits of ``x``, 0 for ``x = 0``.

Complex products are exact: ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)`` and
``(a + jb) conj(c + jd) = (ac + bd) + j(bc - ad)``.

Group exponents
---------------

Let ``x(p, s)`` be the residual sample of port ``p`` (0 to 31) in snapshot
``s`` (0 to 11), ``h(p, l)`` the channel sample of port ``p`` in layer column
``l`` (0 to 7), and ``noise`` the group's 32-bit unsigned noise term, whose
unit is ``2^-30`` (the square of a sample's LSB).

The residual exponent ``er`` is the smaller of two shifts:

* ``epeak``, the largest ``e`` in 0 to 15 with
  ``bitlen(max mag) + e <= 15``, the maximum taken over the real and imaginary
  parts of every residual sample of the group (15 for an all-zero group);
* ``enoise``, the largest ``e`` in 0 to 15 with ``noise * 4^e < 2^32``
  (15 for a zero noise term).

Taking the noise term into the exponent keeps the scaled diagonal below 1.0
after the fixed covariance shift: the residual part is at most 24, the scaled
noise below 4, and 28/32 < 1.

The channel exponent ``eh`` is ``epeak`` computed over every channel sample of
the group. The normalized samples are ``xn = x * 2^er`` and ``hn = h * 2^eh``;
both fit 16 bits exactly, so normalization needs no rounding.

Covariance
----------

For every entry of the lower triangle (``i >= c``)::

   acc(i, c) = sum over s of xn(i, s) * conj(xn(c, s))
   acc(c, c) = acc(c, c) + noise * 4^er          (real part)

The imaginary part of a diagonal entry is zero, and ``|acc|`` stays below
``2^35``. A positive semidefinite matrix has its largest entry on the
diagonal, so one shift taken from the largest diagonal entry brings every
entry into 16 bits::

   cs      = max(0, bitlen(max over c of re acc(c, c)) - 15)
   A(i, c) = narrow(acc(i, c), cs)

``cs`` lies in 0 to 20. The residual feeder computes it from the diagonal
sums of the raw samples while the group arrives, and sends it to the tiles
with the noise term. A fixed shift, sized for the worst case of 24, would
leave a typical group's diagonal near 1,500 LSB and clamp the pivots of any
group with a strong interferer.

Factorization
-------------

Block column ``J`` (0 to 7) holds columns ``4J`` to ``4J+3`` and rows ``4J``
to 31 of the lower triangle. Tile ``J`` owns it.

Pivot block updates. For ``K = 0`` to ``J-1`` in this order, every entry of
block column ``J`` (row ``i``, column ``c``, ``i >= c``) becomes::

   A(i, c) = narrow(A(i, c) * 2^15 - sum over m = 4K..4K+3 of L(i, m) * conj(L(c, m)), 15)

Diagonal block. Then, for ``c = 4J`` to ``4J+3`` in this order:

#. ``d = re A(c, c)``. If ``d < 16``, ``d = 16`` and the group's clamp flag
   is set.
#. ``(rm, rs) = rsqrt(d)`` (below).
#. ``L(c, c) = narrow(d * rm, 14 - rs)`` with a zero imaginary part, and
   ``L(i, c) = narrow(A(i, c) * rm, 14 - rs)`` for ``i`` from ``c+1`` to 31.
#. For every later column ``c'`` of the block (``c < c' <= 4J+3``) and row
   ``i >= c'``: ``A(i, c') = narrow(A(i, c') * 2^15 - L(i, c) * conj(L(c', c)), 15)``.

Reciprocal square root. ``d`` lies in [16, 32767]. Let ``q`` be the smallest
integer with ``dn = d * 4^q >= 2^13``, so that ``dn`` lies in
[2^13, 2^15) and ``q`` in 0 to 5. The table has 64 entries of 16 bits,
indexed by ``k = floor(dn / 512)``; entries 16 to 63 are used::

   T(k) = floor(2^14 / sqrt((512 k + 256) / 2^15) + 1/2)

One Newton step follows, all integer::

   y0 = T(k)
   t  = rshr(dn * y0 * y0, 28)
   y1 = rshr(y0 * (3 * 2^15 - t), 16)

The result is ``rm = y1`` (unsigned, at most 17 bits) and ``rs = q``. It
stands for ``1 / sqrt(d * 2^-15) = rm * 2^(rs - 14)``.

Solve blocks
------------

The right-hand side and the results are handled as 4x8 blocks: rows ``4J`` to
``4J+3`` and all 8 layer columns. Each column ``l`` of a block (the four rows
of one layer, carried in one stream beat) has its own signed exponent
``E(l)``. A column is 4 complex mantissas ``M(r, l)`` and stands for
``M(r, l) * 2^(E(l) - 15)``. Columns are independent, so a column can be
updated, solved and sent as soon as its operands are there.

Every column operation first forms a wide value ``acc(r, l)`` for the four
rows ``r`` of column ``l``, in units of ``2^(X - 30)`` for an exponent ``X``
given by the operation, and then renormalizes the column:

* ``mx`` is the maximum of ``mag`` over the 8 real and imaginary parts of the
  column; ``b = bitlen(mx)``;
* if ``mx = 0`` the column is zero, ``M'(r, l) = 0`` and ``E'(l) = -128``;
* otherwise ``g = max(b - 30, -15)``, ``M'(r, l) = narrow(acc(r, l), 15 + g)``
  and ``E'(l) = X + g``, saturated to [-128, 127].

A zero column takes the lowest exponent so that it never shifts a nonzero
operand away in a later chain update. ``E`` saturates only in groups whose
pivots were clamped.

The operations on column ``l``, with ``E = E(l)``:

Chain update with a column ``(My, Ey)`` and a 4x4 block ``P`` of ``L``
   ``X = max(E, Ey)``, and
   ``acc(r, l) = rshr(M(r, l) * 2^15, X - E) - rshr(sum over m of P(r, m) * My(m), X - Ey)``.

Row scale of row ``c`` by ``(rm, rs)``
   ``X = E + rs + 1``, ``acc(c, l) = M(c, l) * rm`` and, for the other rows,
   ``acc(r, l) = rshr(M(r, l) * 2^15, rs + 1)``.

Row elimination from row ``c`` with factors ``f(r)``
   ``X = E``, ``acc(r, l) = M(r, l) * 2^15 - f(r) * M(c, l)`` for the rows
   being eliminated, ``acc(r, l) = M(r, l) * 2^15`` for the rest.

Forward solve. Tile ``J`` starts each column with its channel rows,
``M = hn`` and ``E = 0``, or ``E = -128`` under the column rule for a column
whose four rows are all zero. For ``K = 0`` to ``J-1`` it applies a chain update
with column ``l`` of ``y(K)`` and ``P = L(J, K)`` (rows ``4J..4J+3``, columns
``4K..4K+3``). It then solves with its diagonal block: for ``c = 0`` to 3, a
row scale of row ``c`` by the reciprocal square root of column ``4J+c``, then,
for ``c < 3``, a row elimination of rows ``r > c`` with
``f(r) = L(4J+r, 4J+c)``. The result is column ``l`` of ``y(J)``.

Back solve. Tile ``J`` starts each column from ``y(J)``. For ``I = 7`` down
to ``J+1`` it applies a chain update with column ``l`` of ``w(I)`` and
``P = L(I, J)^H``, that is ``P(r, m) = conj(L(4I+m, 4J+r))``. It then solves
with the conjugate transpose of its diagonal block: for ``c = 3`` down to 0, a
row scale of row ``c``, then, for ``c > 0``, a row elimination of rows
``r < c`` with ``f(r) = conj(L(4J+c, 4J+r))``. The result is column ``l`` of ``w(J)``.

Output exponent. The weights of the group are ``W = R^-1 H``, where ``R`` is
the sum of the 12 snapshot outer products plus ``noise * 2^-30`` on the
diagonal. The estimator therefore gives twelve times its noise power per
sample. Column ``l`` of block ``w(J)`` leaves with
``wgt_exponent = E(l) + 2 er - eh - cs + 15``, saturated to [-128, 127], so
that a weight is ``M * 2^(wgt_exponent - 15)``.

The first structure (see First structure) renormalizes the whole 4x8 block
over its 64 parts with one exponent, by the same rules with the maximum taken
over the block. Under the column rule a weak layer keeps the bits that a
strong layer in the same block would take from it, and a forward or back hop
needs one column's work instead of a whole block's. The reference model gives
both rules, and the run record Numerics accuracy states their error against
double precision: the same for equal layers, and for layers that fall from 0
to 30 dB a worst-layer error of 0.0010 against 0.0050.

Size
----

The tile has one MAC cell (``N = 1``, ``irc_config::MAC_CELLS``). Trial
synthesis of the tile at the slow corner gave:

===============  ======  ======  ===============================
Structure        Cells   Flops   Cycles per group (workload)
===============  ======  ======  ===============================
First, N = 1     35,644  11,856  14,714
First, N = 2     40,700  12,518  10,558
First, N = 3     47,648  13,264  10,558
Second, N = 1    60,931  17,603  3,329
Second, N = 2    68,821  18,354  2,990
Second, N = 3    76,021  19,073  2,941
Latency fixes    61,919  17,606  3,296
Clock gating     55,283  17,606  3,296
===============  ======  ======  ===============================

The product's engine is built for one MAC cell. The second structure's rows
at ``N = 2`` and 3 come from a trial engine that gives each of N cells a
fixed share of the eight operation contexts, so that an operation's products
all go to one cell and the weights stay bit-exact. At ``N = 1`` it
synthesizes to the same 60,931 cells and runs every bench run cycle for
cycle as the product (run record MAC cells per tile, Trial engine with N MAC
cells). Those rows predate the latency fixes (Latency fixes), whose tile
is the last row at ``N = 1``. Neither wider setting comes near 3,600/N, because bank reads and
step latencies hold the sets (Figures), and a second cell shortens the
interval by 10%. ``N = 1`` is nearest the requirements' estimate of 28,000
cells and the only setting that meets the throughput, so it stays.

Flops set the tile's size: the eight operation contexts with their row and
beat registers, the 32 complex accumulators, the covariance column store,
two feed buffers of 16 words, two receive buffers of 8 beats, the narrowing
lanes, ``L(J, J)`` with its roots for each slot and the send queue. The
tile is therefore about twice the requirements' estimate of 28,000 cells
and, with the clock gating of release 1.3, 1% under the planned 56,000, within
the sign-off bar of 1.5 times the planned size (84,000). The top's own logic
is 25,766 cells at synthesis.

Tile interface
--------------

Every tile input and output is registered at the tile boundary, except
``scan_en``. ``tile_index[2:0]`` is tied at the top to ``J``. Two groups can
be in the tiles at once, one in each slot, and every feed word, pivot beat and
result beat carries the slot bit of its group.

Feed bus (top to every tile)
   ``feed_valid``, ``feed_tag[18:0]``, ``feed_data[63:0]`` in,
   ``feed_credit[1:0]`` out. The tag is
   ``{slot, kind[2:0], index[6:0], exponent[7:0]}``, the exponent field zero
   except in WBLK words. A tile's input register drops every word that does
   not address it, so only addressed words enter its feed buffer. A word in
   the input register is the head of its slot's buffer at once when the
   buffer is empty, and enters the buffer only if the engine does not take it
   in that cycle. The buffer has 16 words for each slot, and ``feed_credit[s]`` pulses for one cycle
   for each word of slot ``s`` that the tile removes. The sequencer starts
   with 16 credits for each tile and slot, and sends a word once every tile
   that the word addresses has a credit in the word's slot. The words of one
   group:

   ========  ====  ===========  ==============  ===================================================
   kind      code  index        addressed       words
   ========  ====  ===========  ==============  ===================================================
   NOISE     1     0            every tile      1: ``noise * 4^er`` in bits [31:0], ``cs`` in [36:32]
   SNAP      2     port ``i``   tiles 0 to      6 for each port, ports 0 to 31 in order: word ``w``
                                ``i / 4``       holds ``xn(i, 2w)`` in [31:0] and ``xn(i, 2w+1)``
                                                in [63:32]
   CHAN      3     tile ``J``   tile ``J``      16 for each tile, tiles 0 to 7 in order: word ``w``
                                                holds ``hn(4J+2h, l)`` in [31:0] and
                                                ``hn(4J+2h+1, l)`` in [63:32], with ``l = w / 2``
                                                and ``h = w mod 2``
   WBLK      5     ``I, l, h``  tiles 0 to      2 for each column ``l`` of each block ``I`` from 7
                                ``I - 1``       down to 1: word ``h`` holds rows ``4I+2h`` and
                                                ``4I+2h+1`` of column ``l`` of ``w(I)``, as CHAN,
                                                and the tag's exponent field holds ``E(l)``
   ========  ====  ===========  ==============  ===================================================

   The WBLK index is ``{I[2:0], l[2:0], h}``. A group's NOISE, SNAP and CHAN
   words are sent in this order. Its WBLK words come later, as the columns of
   ``w`` are finished, two words of one column back to back, and they may be
   interleaved with the next group's words, which belong to the other slot.

Bank port (tile to its own bank wrapper)
   ``bank_ce``, ``bank_we``, ``bank_addr[7:0]``, ``bank_wdata[63:0]`` out,
   ``bank_rdata[63:0]`` and ``bank_yield`` in. A read driven at the tile's
   outputs in cycle ``t`` returns its word at ``bank_rdata`` in cycle
   ``t + 2``. The tile uses addresses 0 to 207, 104 for each slot (slot 1 from
   104). Addresses 208 to 255 hold the feeder's staged residual samples. While
   ``bank_yield`` is high the tile leaves at least one cycle in every four
   consecutive cycles without ``bank_ce``; the wrapper serves a waiting feeder
   request only in a cycle that the tile leaves idle, so no tile access is
   ever delayed or lost.

   A slot's region holds, from its first word: the row panel, that is rows
   ``4J`` to 31 of block column ``J`` (two entries a word, ``(32 - 4J) * 2``
   words) followed by the blocks ``L(J, K)`` for ``K < J`` (8 words each),
   64 words in all for every tile; then the 16 words of the solve columns
   (laid out as CHAN). The column exponents and ``L(J, J)`` with its four
   reciprocal square roots stay in registers, one set for each slot.

Result port (tile to the weight output)
   ``sol_valid``, ``sol_output``, ``sol_slot``, ``sol_column[2:0]``,
   ``sol_data[127:0]``, ``sol_exponent[7:0]``, ``sol_last``, ``sol_clamp``
   out; ``sol_relay_credit``, ``sol_grant`` and ``sol_grant_slot`` in. A beat
   holds rows ``4J`` to ``4J+3`` of column ``sol_column`` of ``w(J)`` (row
   ``4J+k`` in bits [32k+31:32k]) with its exponent ``E(l)``. Each column
   crosses twice:

   * as a relay offer (``sol_output`` low) as soon as it is finished, for the
     tiles below. A tile has one offer in flight: it starts with one relay
     credit and gets it back when the weight output has taken the column.
     Tile 0 makes no offers.
   * as an output beat (``sol_output`` high). The weight output pulses
     ``sol_grant`` with the slot of the group whose block ``J`` it expects
     next, and the tile then sends that block's 8 columns in order, ``l``
     from 0 to 7, as they are finished, ``sol_last`` on the eighth.
     ``sol_clamp`` is the clamp flag of the pivots that the tile factored
     for the group.

   Until the grant the tile keeps the finished columns in its slot's solve
   columns.

Pivot chain (tile ``J`` to tile ``J+1``)
   ``piv_out_valid``, ``piv_out_tag[15:0]``, ``piv_out_data[127:0]`` out and
   ``piv_out_credit[1:0]`` in; ``piv_in_valid``, ``piv_in_tag[15:0]``,
   ``piv_in_data[127:0]`` in and ``piv_in_credit[1:0]`` out. A beat carries
   one row of ``L`` in block column ``K`` (four complex values) or one column
   of ``y(K)``. Tile ``K`` sends each of rows ``4K+4`` to 31 as soon as it is
   finished, in index order, and each column of ``y(K)`` as soon as it is
   finished, after the last row, 36 - 4K beats in all. The tag:

   =======  ===========================================================
   Bits     Field
   =======  ===========================================================
   [15]     0 for a row of ``L``, 1 for a column of ``y``
   [14]     slot of the group
   [13:11]  source block ``K``
   [10:8]   column ``l`` of a ``y`` beat, zero for a row
   [7:0]    exponent ``E(l)`` of a ``y`` beat, the row index (in [4:0]) for
            a row
   =======  ===========================================================

   A tile forwards every beat from its input register to its output register
   in the next cycle, is never stalled by its neighbour, and sends a beat of
   its own only in a cycle without a forwarded beat. It also keeps every
   arriving beat in the receive buffer of the beat's slot (8 beats for each
   slot), from which its engine takes the beats it needs and drops the rest.

   Credits are counted for each slot apart, and returned per group in a fixed
   number. When a tile takes a group's NOISE word it opens, for that slot, an
   allowance of as many credits as beats will reach it from upstream in that
   group: 0, 36, 68, 96, 120, 140, 156 and 168 for tiles 0 to 7. It returns
   one credit of slot ``s`` upstream in a cycle where the slot's allowance is
   not used up, the slot's receive buffer has a free place that no returned
   credit holds, and it holds a credit of slot ``s`` from downstream (tile 7
   needs none). Each returned credit also spends one credit from downstream,
   so that the beat can pass on. A tile spends credits from downstream on its
   own beats as well, and starts with none. A rule that passed a credit up
   whenever a place and a downstream credit were free would let upstream
   tiles hold the credits that a tile's own beats need, and the chain would
   deadlock, so the allowance stops at the count of upstream beats. The top
   inserts one register stage, in both directions, on the hop from tile 3 to
   tile 4, and tile 0's input is tied idle.

Schedule
--------

The sequencer admits a group into a free slot, sends its NOISE, SNAP and CHAN
words, and relays its weight blocks as they come back. A slot is free again
once the last beat of its group has left the weight output. Two groups are
therefore in the tiles at once: while the older one is in its back solve, the
younger one's covariance and factorization run in the same tiles, and each
tile's MAC cells fill the cycles that one group leaves with the other's work.
Groups are admitted, and their weights leave, in order.

Work of one group in a tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile ``J`` works through a group as its inputs arrive. Rows stream down the
chain, so row ``i`` of block column ``J`` moves on as soon as port ``i`` has
passed and the rows of the columns before it have been applied.

#. Covariance. For every SNAP word of a port ``i >= 4J`` the cells take the
   word's two snapshots for the columns ``4J`` to ``min(i, 4J+3)`` (the upper
   triangle of the diagonal block is skipped), and the row is narrowed into
   the row panel after the port's sixth word. The tile keeps the SNAP words of
   ports ``4J`` to ``4J+3`` in its column store.
#. Channel rows. The 16 CHAN words of tile ``J`` are written to the solve
   columns with ``E(l) = 0``, or ``E(l) = -128`` for a column whose four
   rows are all zero, so that a zero column never shifts a nonzero operand
   away.
#. Row updates. Each row beat of block column ``K`` that reaches the tile is
   applied at once to the row of the same index, which is read from the row
   panel, updated with ``L(J, K)`` and written back narrowed. The beats of rows
   ``4J`` to ``4J+3`` are themselves ``L(J, K)``. They are first written to
   its store at word ``2 (32 - 4J) + 8K`` of the slot's region, and then
   applied to the diagonal rows. Beats of one row arrive with ``K`` ascending, because column
   ``K``'s row ``i`` is made only after column ``K-1``'s row ``i`` has passed
   tile ``K``.
#. Diagonal block. Once rows ``4J`` to ``4J+3`` have had their update from
   column ``J-1`` (for tile 0, once they are narrowed), the tile factors its
   diagonal block and keeps ``L(J, J)`` and the four reciprocal square roots
   in the slot's registers.
#. Row elimination. Every later row is scaled and eliminated against
   ``L(J, J)`` as soon as its update from column ``J-1`` is written, written
   to the row panel once and sent down the chain at once, in index order.
#. Forward solve. Each column ``y(K)`` that arrives is applied to the same
   column of the solve columns with ``L(J, K)`` from its store. After the
   last one, and once the diagonal block is factored, each column is solved
   with ``L(J, J)`` and sent down the chain.
#. Back solve. Tile 7 goes on to ``w(7)`` at once. Every other tile applies
   each WBLK column of ``w(I)`` as it arrives, with ``L(I, J)`` from the row
   panel. Once column ``l`` of ``w(J+1)`` has been applied it solves column
   ``l`` with ``L(J, J)^H``, offers it for relay at once and keeps it until
   the weight output grants block ``J`` of the group. The
   block then leaves column by column, ``l`` from 0 to 7, with the slot's
   clamp flag on every beat.

A finished row or ``y`` column is written to the bank before it is sent.
When the chain has no credit for it, it waits in the slot's send queue and
is read back from the bank once a credit comes, so a finished operation never
holds its accumulators for the chain.

Operations and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step above is made of operations on one row or one column: a covariance
word (up to 8 products), a row update (16 products, fewer for a diagonal
row), a step of a row elimination or of a column solve (1 to 4 products
between two narrowings), and a column chain update (16 products). An
operation starts only when all its operands are in the tile (the beat or word
in its buffer, the bank words it reads, the results it depends on), so once
started it finishes in a bounded number of cycles. Its bank reads are made
in cycles reserved for it when it starts, so no later operation of the other
group can delay them. The bank port serves queued writes and stored pivot
rows of either group ahead of every read, so a started operation's reads can
still wait for writes already queued, at most the write queue's depth. The
engine starts at most one operation every two cycles, two cycles after
choosing it.

Only products take MAC cycles. The term ``M * 2^15`` or ``A * 2^15`` that an
operation starts from is loaded into the accumulator with its first product,
and a row with no product in a row scale or elimination is shifted in the
narrowing lane. A chain update accumulates only the sum of products, and the
narrowing lane forms ``rshr(M * 2^15, X - E) - rshr(sum, X - Ey)`` from it
and the column read back from the bank. A shift of 40 or more gives the same
result as 40, since no accumulator value reaches ``2^39``. The exponent ``X``
before saturation lies in -128 to 133, so it is carried in 9 bits.

A tile keeps, for each slot: the noise term and ``cs`` taken from the NOISE
word, the clamp flag (cleared by the slot's NOISE word), the word counters of
SNAP, CHAN and WBLK words, the exponents of the WBLK block in progress,
``L(J, J)`` with its four reciprocal square roots, the exponents of the solve
columns, the chain allowance and credits, and the progress of its rows and
columns. The slot whose NOISE word was taken last is the younger one. The
column store is shared: a SNAP word of one slot opens a covariance row only
once every covariance row of the other slot is written (at once when the
other slot holds no group), which costs a few cycles at the end of each
group's covariance instead of 1,536 flops. A SNAP word of ports ``4J`` to
``4J+3`` enters the column store from the tile's input register as it
arrives, at the word index of a counter of those words, six a port, which
only reset clears (``rst_n`` discards both groups, and the next group starts
with port 0). The other slot's
covariance rows never read the store by then: the sequencer sends the next
group's first word only after the last word of this group, so the last 16
words that reach tile ``J`` before it are its own CHAN words, and the feed
buffer, which holds 16 words a slot, has given up every SNAP word of the
group, each after its last product was chosen. An assertion in the tile
checks that no covariance row of the other slot is issuing when the store is
written.

The 32 complex accumulators are divided into eight sets of four. Sets 0
and 1 take covariance rows, sets 2 and 3 solve columns, and sets 4 to 7 any
operation but a covariance row, each of either slot, so a row waiting for a
SNAP word never holds a shared set. An operation holds its set from its first
product until its narrowed result leaves the narrowing lanes, a row
elimination or column solve from its first step to its last, and the
diagonal block two sets. A covariance row is the only operation that waits
for input while it holds a set (its port's next SNAP word), and that word
needs only its own slot's credits. Every other operation starts with all its
operands at hand, so a held set is always given back and neither group can
keep the other from a set for longer than one operation.

Each cycle the MAC cells take the next product of an open operation of the
older group if one is ready, and otherwise one of the younger group's, and a
free set is given to the older group's waiting operation first. The
bank port, the narrowing unit and the chain output are taken in the same
order. Each slot has its own feed buffer space, receive buffer space, credits
and bank region, so a full buffer of one group never holds a word of the
other, and no operation of one group ever waits for the other group to move.
An operation's bank reads are reserved when it starts, and an operation of
the younger group that reads the bank starts only when none of that group's
reads are still reserved. The older group therefore waits for the younger
one at most for the reads of one operation already started, ten reads in at
most 14 cycles while ``bank_yield`` takes every fourth cycle.

The sequencer keeps two sources on the feed bus: the weight output's relay of
finished columns, and the admission stream of the next group. It takes a
relay word first, and a word of either source waits only for the credits of
its own slot at the tiles that it addresses. A relay's first word waits until
every addressed tile has two credits in its slot, so its two words go back
to back.

The weight output has one offer register for each tile. It takes a tile's
offer into that register and returns the tile's relay credit once the column
has been relayed, so a tile has one column in flight. Of the held columns,
the older group's are relayed first and then the highest block's. A held
column waits only for the credits of the tiles it addresses and for columns
ahead of it, which wait for nothing else, so the relay always moves, and a
low ``wgt_ready`` never holds it, because the relay takes columns from the
offers, not from the output.

A back chain update reads ``L(I, J)`` from the row panel for every column, as
a forward chain update reads ``L(J, K)``, so columns of any number of blocks
can be applied in any order and the tile keeps no operand block for them.
The bank port then carries up to 12 accesses in 16 cycles during row and
chain updates, within the three in four that ``bank_yield`` leaves.

The weight output keeps ``er``, ``eh`` and ``cs`` for each slot. It grants
block ``J`` of a group to tile ``J`` only when that block is the next one to
leave, so the weights leave in group order, block 7 first, and a tile that
finishes the younger group's block early keeps it until then. A grant can
reach a tile before the group's NOISE word (the first group after a reset or
an idle period), so the tile keeps a pending grant for each slot, which only
the grant's block leaving and ``rst_n`` clear. When an offer and an output
beat are both ready, the tile sends the offer first.

Figures
~~~~~~~

The schedule model (run record Schedule model of the second revision) runs
this structure cycle by cycle, with the latencies and rules of the RTL. A
product reaches its accumulator 6 cycles after the engine chooses it. A
narrowing job takes the two lanes for two cycles, even with one or two
entries, and its result is back in the set 7 cycles after the job's last
lane cycle, and only then can the next step issue. A chain update's second
lane job starts 5 cycles after the last cycle of its first, which finds the
block shift. A bank word is in the pair buffer 5
cycles after its read, and an operation takes its first pair into its set
before its first product. The reciprocal square root takes 15 cycles, the
feed bus 1 (the root register to the tile's input register, whose word is
the head of an empty feed buffer; 3 at release 1.0, through a repeater and
the buffer) and a chain hop 1 (2 from tile 3 to tile 4). The model also
starts operations, serves writes ahead of reads and chains a column's last
chain update into its solve as in Operations and arbitration. The RTL's sets
are held within 50 cycles a group of the model's at every tile, and its
interval is 1.2% shorter (run record Schedule model of the second revision,
Model with the RTL's latencies). On sixteen groups back to back with
``wgt_ready`` high, with every bank access of the operations above, it gives:

=====  ========  =============  ========================  ==========
N      Interval  Group latency  Busiest tile occupancy    Bank busy
=====  ========  =============  ========================  ==========
1      3,336     6,898          3,330 (tile 0)            up to 43%
2      2,840     6,569          2,728                     up to 51%
3      2,792     5,855          2,707                     up to 51%
=====  ========  =============  ========================  ==========

At ``N = 1`` the interval, the occupancy and the latency are within the
specification's 3,600, 3,400 and two intervals, and single groups lie
between 2,825 and 3,965 cycles. At ``N = 2`` and 3 the tiles hold their sets
far longer than they issue, waiting on bank reads and step latencies, so
those settings miss 3,600/N. The same model runs groups with idle gaps of 0
to 10,000 cycles and a weight output stalled for 20,000 cycles, and every
group leaves, in order. Tiles 0 to 3 are nearly saturated at ``N = 1``:
issue, dependency stalls and waits leave under 80 idle cycles a group. An
earlier form of the model, with a whole block held at the weight output
before its relay and 8 feed words a slot, gave 3,793 cycles and a latency of
7,686, which is why columns are relayed as they finish and the feed buffer
holds 16 words a slot.

Within a group a tile's cells take the diagonal block first, then row
eliminations, row updates, column solves, chain updates and covariance
words, which shortens the chain that the next tile waits on.

Latency fixes
~~~~~~~~~~~~~

The requirements fix three latencies, because the factorization's column
dependencies set the throughput: each tile's accumulate closes in one cycle,
an operand takes at most 5 cycles from the SRAM read to the MAC input, and a
pivot column takes at most 3 cycles per hop between neighbours. Each has a
measure here, and the bench measures and asserts each one on every run (see
Bench figures below).

Accumulate
   The adder and the accumulator register form a loop with no register inside
   it: the accumulator entry that a product names is read, added to the
   product in the combine register and written back at the next edge. A
   product can therefore be added in every cycle into the same accumulator.
   The measure is the number of cycles from one product's write into an
   accumulator to the first cycle in which the next product into that
   accumulator can be added to the written value: 1.

Operand latency
   Counted in register stages from the SRAM's read data output up to and
   including the register at the multiplier's input, the MAC cell's operand
   register: a read taken at edge 0 is at the multiplier at edge 5 at most.
   The base that a load adds is counted to the base register beside the
   operand register, which moves with the operands. In cycles, the measure
   is the edge of the operand register less the edge of the read, leaving
   out the cycles in which the word waits in a buffer for its operation
   (not yet ready, or another product chosen): the word was read ahead of
   its need, and a word whose product is ready pays only the stages. The
   measure covers every path on which an SRAM's word reaches a MAC input of
   the same tile:

   ===================  ==========================================================  ======  =====
   Path                 Stages                                                      Before  Now
   ===================  ==========================================================  ======  =====
   Bank, pair words     wrapper's read register, tile's input register, pair        5       5
                        buffer, choice register, operand register
   Bank, row words      wrapper's read register, input register, pair buffer,       5       5
                        context's row registers, operand register
   Staged residuals     wrapper's read register (bank addresses 208 to 255),        7       5
                        sequencer's root register, (feed repeater), tile's feed
                        input register, (feed buffer), choice register, operand
                        register
   Column words         as the staged residuals up to the feed input register,      8       5
                        then (feed buffer, choice register) the column store,
                        operand register
   ===================  ==========================================================  ======  =====

   Stages in parentheses were in the path at release 1.0 and are gone: the
   root register drives the tiles' feed inputs itself, an empty feed buffer
   passes the input register's word as its head, and the column store takes
   its words from the input register. A residual that arrives behind other
   words of its slot waits in the feed buffer, which the measure counts as its
   wait. The pair words are the second operand of row updates and chain
   updates (``L(J, K)``, ``L(I, J)`` and panel rows). The row words are a
   row's entries taken into its context when the operation starts, used as
   the first operand and as the base. The column words are the SNAP words of
   ports ``4J`` to ``4J+3``, which the covariance rows of the later ports
   multiply. The two words of a pair leave the SRAM a cycle apart, and the
   first waits for the second, since its operation needs both.

   The channel buffers' words do not reach a MAC input from the feed bus: a
   CHAN word is written into the tile's bank as a solve column and reaches the
   MAC as a bank word, on the two bank paths above. Words that come over the
   pivot chain or the weight output's relay were read from another tile's
   bank, and the requirements bound their way between tiles by the hop
   latency. They are not held to 5 stages end to end. In the sending tile a
   row read back from the bank takes the wrapper's register, the input
   register, the pair buffer, the send register and the output register (a
   row sent at once skips the bank), and in the receiving tile the input
   register, the receive buffer and the context's beat registers before the
   operand register. A relayed column takes the result and offer registers,
   the root register, the feed input register and the beat registers.

Hop latency
   The cycles from a beat in tile ``J``'s output register to the same beat in
   tile ``J+1``'s output register: the input register, then the output
   register in the next cycle, 2 cycles; from tile 3 to tile 4 the spine
   register adds one, 3 cycles. Credits stop only the source: a tile spends a
   downstream credit for every beat it forwards when it returns the upstream
   credit for it (Tile interface, Pivot chain), so a forwarded beat never
   waits, and a tile's own beat waits for a cycle without a forwarded beat.
   The schedule model's chain hop of 1 (Figures) is the wire between the
   output register and the next tile's input register alone.

Sends of finished rows and columns
   The plan's second revision writes a finished row once and sends it on at
   once. The RTL does so: a row of ``L`` (offset 4 or more) or a column of
   ``y`` that leaves the narrowing lanes finished goes straight into its
   slot's send register at the next edge when it is the slot's next send in
   index order, the send register is empty, no read-back of the slot is in
   progress and no read-back of the slot is being started in that cycle; it
   is written to the bank as well. From the send register it takes the
   output register in the first cycle with a downstream credit and without a
   forwarded beat. A finished row or column that misses those conditions is
   read back from the bank when its turn comes. Tile 7 sends nothing.

Start of operations
   When the start logic starts a column triangle, it takes the
   lowest-numbered column of the slot whose forward or back triangle is due,
   and the triangle that is due on it. A triangle is due when the column is
   not busy, every CHAN word and the diagonal block are in, and either the
   forward triangle is not done and every forward chain update before it is
   applied, or the forward triangle is done, the back triangle is not, and
   every back chain update before it is applied. A due triangle is therefore
   never passed over for another column, and in a start turn in which one is
   due the engine starts an operation, provided that one of the six contexts
   that take column operations is free and the slot may start a reading
   operation (Operations and arbitration). The slots are searched in the order of
   Operations and arbitration, the older group first. A solve that follows a
   column's last chain update at once (chained) is started by that update,
   not by this search, and the rule does not apply to it.

Bench figures
   Every run of the tile port check (``make -f scripts/Makefile.checks
   checks-ports``), which binds its samplers into the bench's RTL, prints the
   worst figure of each measure as a ``FIGURE`` line and fails when one is
   over its limit: ``accumulate_cycles`` (at most 1, with every accumulate
   checked against its base plus the combined product),
   ``operand_stages_bank_pair``, ``operand_stages_bank_row``,
   ``operand_stages_residual`` and ``operand_stages_column`` (at most 5
   each, with the cycles including waits printed beside them), and
   ``hop_cycles`` and ``hop_cycles_spine`` (at most 3). It also holds the
   send and start rules above on every send and triangle start, and counts
   them (``send_direct_count``, ``triangle_starts_checked``). The limits are
   ``CHECK_ACCUMULATE_LIMIT``, ``CHECK_OPERAND_STAGE_LIMIT`` and
   ``CHECK_HOP_LIMIT`` on make's command line, so that a limit one lower
   shows the check failing, and the planted faults ``late_send`` and
   ``wrong_triangle`` show the two rules failing.

Rule assertions
   The tile's RTL asserts the send and start rules in every run of the
   bench, at both levels. ``send_at_once`` holds a finished row or column
   that meets the send rule to the send register at the next edge, with its
   values and tag, and ``send_only_when_due`` fails when the send register
   is loaded from the lanes at any other time. ``triangle_due_served`` fails
   when a start turn with a due triangle, a free column context and room for
   the slot's reads starts no operation, and ``triangle_lowest_due`` when a
   triangle starts on any column but the slot's lowest due one, or with the
   triangle that is not due. Sign-off plants four faults in copies of the
   RTL, each of which breaks one rule, and each must fail the bench:
   ``direct_send_off`` (tile 2 reads every send back), ``send_out_of_order``
   (a row goes to the send register before the rows above it),
   ``triangle_highest_due`` and ``triangle_waits_for_reads`` (a due
   triangle waits until every read of its slot has finished). The mutant
   check reads the RTL without its assertions, so these catch no drawn
   mutant there (run record Mutants).

Reset
~~~~~

``rst_n`` discards both groups in the tiles, every staged group and the
weight stream, and clears every slot's credits, buffers, pending grants and
state, as in the interface document (Resets). A tile's ``feed_credit``,
``piv_in_credit`` and ``sol_valid`` are low from the cycle its registered
reset asserts, and the top ignores them for the cycle of skew at each edge,
since its own counts restart from their reset values. The tiles leave reset one cycle after the top,
because they register their reset input, and the first group after it takes
slot 0.

Floorplan
---------

The die is a 1.6:1 rectangle, wide in x. A spine runs through its middle from
the west edge to the east edge, with four tiles above it and four below.
Tiles 0 to 3 stand above the spine from west to east in orientation N, and
tiles 4 to 7 below it from east to west in orientation S, so the pivot chain
runs east along the top row, crosses the spine at the east end and runs west
along the bottom row. Each tile turns its feeder port (``feed_``, ``bank_``,
``sol_``, clock, reset, scan) to the spine, its ``piv_in_`` pins to the west
short edge and its ``piv_out_`` pins to the east short edge, in its own
coordinates.

The spine holds bank ``J`` across from tile ``J``, within the tile's span and
with its pins facing the tile's bank port, the two channel buffers at the
centre with their pins facing each other, and the top's own logic. Residual
and channel pins lie on the west edge, weight pins on the east edge, and the
clocks, resets, register port and scan pins at the middle of the south edge,
from where they reach the spine through the channel between tiles 5 and 6.

The outline is derived from the tile's outline (``flow/irc_top/outline.tcl``)::

   width  = 2 x 11.88 (edge channels) + 4 x tile width + 2 x 6.0 + 11.88 (middle)
   height = width / 1.6, snapped to whole rows of 0.27 um
   spine  = height - 2 x tile height - 2 x 6.0 (north and south channels)

The edge channels carry the hop from tile 3 to tile 4, and the middle channel
the clock, reset, register and scan wiring, so these three take nearly the
specification's widest channel of 12 um.

The tile's core is sized from a trial run through the clock tree and its
repair (``flow/irc_tile/outline.tcl``): the cells after that run, with 1% more
for routing repair, divided by the 58% target, plus the taps' fixed share.
With hold repair only at endpoints that miss the margin, the gated engine's
tile grows by less than 1% after the tree, against 2 to 3.3% with the router's
padding. For release 1.3 the core is 148.014 x 134.46 um (19,902 um2) and the
die 150.174 x 136.62 um (20,517 um2, 1.10:1, long edge facing the spine), and
the routed tile lands at 57.6%. The top's die is then 648.324 x 405.0 um
(262,571 um2, 1.601:1), with its core 1.08 um inside. The flow
derives both outlines again from every new tile.

Clocking
--------

``clk`` enters at the middle of the south edge and runs up the middle channel
to the spine centre, from where the tree taps each tile's clock pin and the
spine's own registers. Each SRAM is clocked through its own gate, enabled by
the macro's chip enable, because the macro draws its clock energy on every
edge. The gate is a sink of the register tree, so that the SRAM clock arrives
with the flops that launch and capture its data. Clock tree
cells and clock gates are LVT. ``reg_clk`` has its own small tree beside the
register port.

The clock hooks move the clock gates to LVT ahead of the tree. The timing
repairs after the tree may size a gate up or give it SLVT for its enable path.
Keeping the gates out of those repairs as fixed cells left the spine's gated
branches at their placement-time sizes, and the spine's flops then spread
over 60 ps at SS against 27 ps. The Vt recovery stage therefore moves every
SLVT clock gate and clock tree cell back to LVT at its size before the final
stage, judging each move on the whole design, and keeps SLVT only where the
move would break setup or hold (6 of 72 on the top of the present layout).

The weight stream's output registers, and those behind ``res_ready`` and
``chn_ready``, are kept in the stretch of the spine beside their pins, within
the edge channels' width of the die edge. An output's budget leaves the block
under half the period after its clock, while the registers' own fan-in has
the whole period, so the long wire belongs before them.

The insertion limit of 600 ps to any flop is shared as about 25 ps for the
port's driver, 300 ps for the top's trunk to a tile's clock pin and 220 ps for
the tile's own tree, with the 5% derate. Skew across the whole block must stay
within 100 ps.

Skew is the spread of clock arrival over every flop of the block, tiles
included, at one corner: the latest arrival less the earliest, both taken the
same way with the derates off, at SS and at FF separately. The limit of
100 ps applies to this figure. On-chip variation is left out of it, because
the setup and hold checks already apply the 5% derates to every launch and
capture clock path, with credit for their common path. Taking the latest late
arrival less the earliest early one would count about 10% of the insertion
(some 45 ps at SS) a second time, even between flops that share all but
their last buffers. The insertion limit applies to the latest arrival at SS
with the 5% late derate, as its budget is set.

Every register group that holds its value is clock gated through
``irc_clock_gate``, whose test enable is ``scan_en``. The gate opens while its
domain is in reset.

Ports inside the block are timed against the tile's port budgets: 60% of the
period outside the tile for every input and output, which leaves 40% for the
tile's own boundary stage and 20% of a hop for the channel and the skew
between neighbours.

Power
-----

A tile's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps that join the tiles' M6 pins and its own grid,
and an M8 and M9 mesh that carries power only. The supply comes from VDD and
VSS bumps of 16 um on a 40 um pitch per rail, the two arrays offset by 20 um
in x and y. The drop analysis is fed on the M9 straps under each pad and
nowhere else. The static drop limit of 2% per rail is shared as 1.7% for the
top and 0.3% for a tile, with 4 mW for every SRAM.

RTL freeze
----------

The RTL is frozen at commit bb35ee9. It rests on the bench passing all ten
runs bit-exact against the model, coverage of 99% of lines and branches, the
tile's gate simulation from three random starts and from all ones, and both
levels routed and run through sign-off. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The freeze was reopened for the second throughput structure alone
(Schedule), because the sustained workload measured 13,454 cycles per group
at ``N = 1`` against the specification's 3,600. Every RTL commit of that
change says so. The RTL is frozen again at commit 12fc72b, the last RTL
change of the second structure's engine: the bench passes all 12 runs
bit-exact against the model under the column rule, with 3,329 cycles a group
on the sustained workload, and both levels are routed on the new tile.

The freeze was reopened a second time, for the operand latency of the
requirements alone (Latency fixes): the staged residuals took 7 stages and
the column words 8 from the SRAM to the multiplier, against 5. Every RTL
commit of that change says so. The change keeps every register of the
engine and the MAC cell, takes the feed repeater's word register out of the
top, passes an empty feed buffer's input word as its head and writes the
column store from the input register. The RTL is frozen again at commit
406ade3, whose bench passes every run bit-exact with 3,296 cycles a group on
the sustained workload.

The rule assertions of release 1.2 (Rule assertions) leave the freeze in
place, since they change no logic: synthesis of the tile from the RTL with
them (commit 6d800cc) gives a netlist equal, byte for byte, to that of commit 406ade3's RTL
(61,919 cells).

The freeze was reopened a third time, for the clock gating of the engine's
storage registers alone. The sign-off power check of release 1.2 gave the tile
21.61 mW at the typical corner on the sustained workload, of which the
engine's registers took 11.3 mW, because most of them were clocked in every
cycle while they held their value. The column store alone took 1.82 mW, or
1.18 uW a flop, against 0.24 uW a flop for the MAC cell's gated accumulators.
Every RTL commit of that change says so. The change puts 4,120 of the
engine's flops behind 76 clock gates (``irc_clock_gate``), one for each unit
that is written as a whole. A gate's enable is the OR of its unit's write
conditions, and every register keeps its name and width.

=================================  =====  =====  ====================================
Registers                          Flops  Gates  Unit behind one gate
=================================  =====  =====  ====================================
``column_store``                   1,536     24  one SNAP word of a diagonal port
``beat_values``                      768      6  the beat or words of one context
``row_values``                       768      6  the row of one context
``lower``                            384     12  one entry of ``L(J, J)`` of a slot
``send_data``                        256      2  the send register of a slot
``root_mantissa``, ``root_shift``    152      8  the root of one pivot of a slot
``solve_exponent``                   128     16  the exponent of one solve column
``wblk_word``                        128      2  the held first word of a slot
=================================  =====  =====  ====================================

``held_head`` and ``held_entry`` load in every cycle, so they stay on the
free-running clock. The function, every latency and the throughput are
unchanged. The bench passes all 12 runs bit-exact against the model at both
levels with 3,296 cycles a group on the sustained workload, as at release
1.2, and the four planted faults of Rule assertions still fail. Synthesis of
the tile gives 55,283 cells with the same 17,606 flops and 182 clock gates,
against 61,919 cells and 106 gates, since the gated registers need no hold
multiplexers.

The same reopening gates the clock of every SRAM. The power check of release
1.2 gave each SRAM 2.86 mW at its clock pin, since the macro's view draws
1.345 pJ on every clock edge whether it is enabled or not, while the tiles
enable their banks in 26 to 42% of cycles. The bank and channel buffer
wrappers (commit fe7e880) now clock the macro through an ``irc_clock_gate``
whose enable is the macro's chip enable. A macro that is not enabled does
nothing at an edge, so the function is unchanged. The RTL is frozen again at
commit e6d6590, which holds the engine's rows and beats of each context as
packed arrays, so that the equivalence check reads their gated writes as
registers rather than as a memory with six write clocks.

The freeze was reopened a fourth time, for the register port alone. A
master reset with ``reg_rst_n`` lets go of ``reg_req`` and may already drive
its next access's fields (Interface, Resets at the ports); the port started
an access one ``reg_clk`` edge after it registered ``reg_req`` and took the
fields as they stood at that edge, so an access cut in that cycle performed
fields that no access carried. ``irc_register_port`` now starts an access
only while ``reg_req`` is still high, so every field it captures or decodes
is that of the registered request. The RTL is frozen again at commit 509e3a4.


First structure
---------------

Up to the commit that brought in the second structure's engine, the tiles
held one group at a time, gave each 4x8 solve block one exponent and sent
their rows only after the whole diagonal block was factored. The sustained
workload then took 13,454 cycles a group at ``N = 1`` (13,326 with the
second structure's tile interface), because a group's interval was its
whole latency and the forward chain alone took about 5,670 cycles. The run
record Throughput gives the attempts made within that structure.
