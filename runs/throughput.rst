Group interval
==============

The sustained workload (bench run ``test=workload``, eight groups sent back
to back with ``wgt_ready`` held high) measures the interval between the last
weight beats of consecutive groups. The specification's goal is an interval
times N of at most 3,600.

Cause
-----

The first complete RTL took 17,062 cycles per group at N = 2. Its tiles work
one group at a time, and every tile's diagonal factorization, forward solve
and back solve lies on one dependency chain through all eight tiles, so the
interval equals the latency of a group. The covariance phase is bound by the
MAC cells, the factorization passes by the tile's bank (about 17 bank cycles a
row), and the solves by the latency of the block operations.

Attempts
--------

==============================================  ============  ============  ==========
Change                                          Commit        N = 2         N = 1
==============================================  ============  ============  ==========
First complete RTL                              78f94ef       17,062
Fused preload, magnitudes during accumulation,  2fffa81       10,500
overlapped solve steps, one bank word a row
N made a parameter                              c8c0a4c       10,558        14,714
Eight rows waiting for narrowing                c2e023e       9,791         13,879
Column passes overlapped with the narrowing     ca969dd       9,497         13,454
==============================================  ============  ============  ==========

A third attempt streamed the factorization row by row: each row of the last
upstream column is updated on arrival, kept in registers through its seven
factorization steps, written to the bank once and sent on at once, and the
solves issue products only for the row that changes. On the workload it took
9,368 cycles at N = 1 and 6,699 at N = 2, bit-exact on every run, but it added
1,932 flops a tile and 22% of the tile's cells (43,627 at N = 1 against
35,657), and the goal stayed missed by a factor of 2.6. It was not taken into
the design, because the tile would then have to be sized, routed and signed
off again at both levels within the same release. Its last passing commit,
c7a8916, was kept on a side branch that is no longer in the repository, so
its figures stand here only as recorded.

N = 1 is the design's setting (see runs/tile-size.rst), so the goal figure is
13,454 against 3,600. What is left is structural: each tile sends its pivot
rows only after its whole diagonal block is factored, and the next group may
enter the tiles only after the last weight block of the one before. A tile
that streams its rows as each is finished, and tiles that hold two groups,
are the two changes that remain.

Second structure
----------------

The specification now gives a second structure for the tiles: two groups
in flight, rows streamed down the chain as each is finished, one exponent
per solve column, and weight columns relayed as they finish. Its cycle-level
schedule model (``runs/schedule.rst``) gives 3,237 cycles a group at N = 1.
The RTL has taken its tile interface first (commit a642fd9): addressed feed
words, feed buffers and chain credits per slot, column relays and granted
result blocks. The engine still runs one group at a time, and the bench's
sustained workload measures 13,326 cycles a group at N = 1 on it, against
13,454 before, since each weight column is now relayed as soon as it is
offered.

The second structure's engine then replaced the first one's in the tiles,
at N = 1 and under the column rule. Run: ``make function`` on the RTL of
this change (bench run ``workload``, 8 groups back to back, the interval
averaged over the last 4). The sustained workload measures 3,329 cycles a
group, 2.8% over the schedule model's 3,237 of that time and within the 5%
that the bench holds it to, and within the specification's 3,600. The model
with the RTL's latencies gives 3,376 (``runs/schedule.rst``, Model with the
RTL's latencies), 1.4% above the measured figure, and since commit 441fbff
the bench holds the measurement to within 5% of it. All 12 bench runs are
bit-exact against the model. The steps that took the engine from its first
passing form to that figure, each on the same workload:

=================================================  ========
Step                                               Interval
=================================================  ========
Two slots, rows streamed, old sequencer            6,204
Next group admitted once the last words are sent   3,801
Younger group held only for unissued reads         3,576
Diagonal rows side by side, last update chained    3,491
Triangle step's magnitude from the MAC cell        3,304
Write queue of 4, fewer registers (final)          3,329
=================================================  ========

The tile grew to 60,931 cells at synthesis (17,603 flops), against the
45,000 to 48,000 that the specification expected, mostly in the eight
operation contexts with their row and beat registers. That is within the
sign-off bar of 84,000 (1.5 times the planned 56,000).
