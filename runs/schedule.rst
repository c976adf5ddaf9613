Schedule model of the second revision
=====================================

Run: ``python3 model/schedule.py`` and ``python3 model/schedule.py --check``
at commit 2d8857c, sixteen groups back to back with the weight output always
ready. Figures are means over groups 5 to 14; the latency is the largest of
those groups. The feed-buffer rows come from ``--cells 1 --relay column
--feed-buffer 8`` and ``12``, and ``--relay block --feed-buffer 16``.

The model is a cycle-level schedule of the row-streamed structure with two
groups in the tiles. Every tile has its N MAC cells, its accumulator sets, two
narrowing lanes, the reciprocal square root, its bank port with the feeder's
staging writes and staged reads, the pivot chain with per-slot credits, and
per-slot feed and receive buffers. The top has the sequencer with per-slot
credits per tile, the residual feeder reading the banks, the feed bus and the
weight output. The products that each tile issues per group equal the plan's
MAC table (2820, 3012, 3076, 3012, 2820, 2500, 2052, 1476) at every N, which
the self-test checks.

Latencies
---------

The figures are those of the present RTL. A step's result is usable as an
operand when it leaves the narrowing lanes.

============================  =====  =============================================
Constant                      Value  Taken from
============================  =====  =============================================
``MAC_LATENCY``               5      MAC cell: operand register, two multiplier
                                     stages, combine, accumulate
``NARROW_LATENCY``            6      post lane: shift, round, combine, narrow,
                                     round, saturate
``SCAN_DEPTH``                3      post lane stages ahead of the magnitude
``SHIFT_PICK``                1      engine's block shift register
``LANES``                     2      engine's two narrowing lanes
``RSQRT_LATENCY``             15     reciprocal square root, start to done
``BANK_READ_LATENCY``         4      bank port, request to the tile's input
                                     register
``FEEDER_READ_LATENCY``       3      bank wrapper and the sequencer's root
``FEEDER_QUEUE``              2      bank wrapper's feeder queue
``FEED_LATENCY``              3      root, repeater, tile input register, buffer
``FEED_CREDIT_LATENCY``       3      tile, repeater and sequencer registers
``CHAIN_HOP``                 1 (2)  out register to the next in register; the
                                     hop from tile 3 to 4 has the spine register
``CHAIN_CREDIT``              3 (4)  credit registers on both sides and the count
``RESULT_LATENCY``            2      tile's ``sol_`` register, weight output
``RESULT_CREDIT_LATENCY``     2      weight output's credit register, tile input
============================  =====  =============================================

A row elimination therefore takes about 90 cycles at N = 1 (seven dependent
steps of 11 to 13 cycles), a solve triangle about 95, and the diagonal block
about 150 (four reciprocal square roots and seven narrowed steps).

Structure as modelled
---------------------

* Accumulators per tile: 8 reserved for covariance rows, 8 reserved for solve
  columns, 16 shared by the pivot updates, eliminations, the diagonal block
  and solve columns beyond their own set (32 in all, as in the present RTL).
  A row or column operation holds 4 from its first product until its
  narrowed result leaves the lanes; the diagonal block holds 8. Entry e of
  an operation lives in cell (e + operation number) mod N, and a cell issues
  one product a cycle.
* Only a covariance row waits on input once it holds accumulators (the next
  SNAP word). Every other operation starts with all its operands at hand, so
  an open operation of either group always finishes.
* Issue order: the older group first; within a group the diagonal block, row
  eliminations, pivot updates, triangles, chain updates, covariance.
* A row whose last upstream update ends after the tile's first pivot is known
  goes on to its elimination in the same accumulators; an earlier one is
  written to the bank and read back. Rows leave in index order, and
  ``y(J)`` follows the last row, as in the specification's beat order.
* Feed buffer: 8 words a slot in the plan, 16 in the revision below.
  Receive buffer: 8 beats a slot. A tile's input register takes only words
  that address it. The chain allowance of a slot opens at the group's NOISE
  word, because tile 0 sends rows before START.
* The result port gets its 8 credits only when the weight output expects that
  block of that group.

Results
-------

=====================  ===  ========  ============  =======  ========================
Structure              N    Interval  Interval x N  Latency  Busiest tile occupancy
=====================  ===  ========  ============  =======  ========================
plan, block relay      1    3,793     3,793         7,686    3,530 (tile 0)
revision               1    3,216     3,216         6,551    3,164 (tile 0)
plan, block relay      2    2,521     5,042         5,057    2,066
revision               2    1,974     3,947         4,058    1,907
plan, block relay      3    2,302     6,906         4,605    1,772
revision               3    1,864     5,590         3,787    1,751
=====================  ===  ========  ============  =======  ========================

The revision is the column relay with 16 feed words a slot (below). With the
deeper buffers the schedule is not strictly periodic: at N = 1 the interval
of single groups ranges from 2,875 to 3,531 cycles and the latency from 5,931
to 6,551.

Occupancy counts issue cycles and cycles in which an operation holds its
accumulators stalled on a dependency inside the tile. Cycles in which only
covariance rows hold accumulators, waiting for the next SNAP word, are
counted apart as waits. Occupancy per group at N = 1 in the revision:

====  ==========  =====  ========  =======  =====  =====  ======  =====
Tile  Covariance  Pivot  Diagonal  Forward  Back   Total  Issued  Waits
====  ==========  =====  ========  =======  =====  =====  ======  =====
0     1,509       0      505       126      1,025  3,164  2,820   46
1     1,278       424    363       208      866    3,139  3,012   1
2     1,089       729    237       340      720    3,114  3,076   2
3     910         900    202       487      592    3,091  3,012   17
4     744         953    236       627      469    3,029  2,820   80
5     561         910    126       760      362    2,720  2,500   314
6     353         725    96        929      273    2,376  2,052   448
7     148         354    66        1,214    163    1,946  1,476   475
====  ==========  =====  ========  =======  =====  =====  ======  =====

The bank port is busy 4 to 8% of the cycles with the tile's own accesses and
1.4% with the feeder's. The resident store peaks at J blocks ``L(J,K)`` in
tile J (6 in tile 6, 5 in tile 7; 7 is possible in tile 7), because every
column's row 31 arrives only after the last SNAP port. The back chain updates
hold at most two ``L(I,J)`` blocks. The receive buffer fills its 8 beats and
the feed buffer its 16 words in every slot.

What limits the interval
------------------------

In the plan the interval is half the group latency, since a group leaves its
slot only when its last weight leaves. The model prints the split of one
steady group's latency. At N = 1 it spends 3,086 cycles in the covariance
broadcast (tile 0 shares its cells with the older group's solves), 1,989 in
the factorization and forward chain down to ``y(7)``, and 2,334 in the back
chain: each of its seven hops waits for a whole block of
``w`` at the weight output, which the next tile then needs 208 cycles of
products and about 100 of triangle latency to turn into its own.

Relaying each finished column at once pipelines the back chain (1,242 cycles
from ``y(7)`` in the revision), which brings the latency to 6,387 and the
interval to 3,568 with 8 feed words a slot. The covariance broadcast then
couples the tiles: a SNAP word waits until every addressed tile has room, so
a tile busy with the older group stalls the younger group's covariance in
all the others. Deeper feed buffers loosen it:

==================  ===========  ========  =======  =======
Weight relay        Feed buffer  Interval  Latency  Busiest
==================  ===========  ========  =======  =======
block               8            3,793     7,686    3,530
block               16           3,609     7,343    3,291
column              8            3,568     6,387    3,363
column              12           3,304     6,438    3,267
column              16           3,216     6,551    3,164
==================  ===========  ========  =======  =======

With 8 words the interval also moves by up to 430 cycles with the division
of the accumulators (3,402 to 3,832 over eight divisions of 24 to 48), with
16 words by under 200 (3,132 to 3,328) as long as the covariance set holds
two rows. A covariance set of one row (4 accumulators) costs about 250
cycles. In the revision tiles 0 to 3 are saturated: issue, dependency stalls
and waits leave under 110 idle cycles a group, so their work sets the
interval, and of it 40 to 340 cycles are stalls of the row eliminations and
the diagonal block.

At N = 2 and 3 the interval stays half the latency (4,058 and 3,787 cycles),
which the dependency chains set and more cells do not shorten. Meeting
3,600/N there would need three and four groups in the tiles. N = 1 is the
design's setting.

Revision
--------

The plan misses the interval at N = 1 (3,793 against 3,600), the busiest
tile's occupancy (3,530 against 3,400) and the latency (7,686 against 7,200),
and deeper feed buffers alone do not save it. The smallest revision found
that meets all three:

* A tile offers each finished column of ``w(J)`` to the weight output at
  once, one column in flight per tile, and keeps it for the output.
* The weight output relays a column whole, as two feed words with its
  exponent in the tag, and relays a column of block I only after every
  column of block I+2, so that a tile holds at most two ``L(I,J)`` blocks.
  Relays go ahead of the younger group's feed words.
* The output order is unchanged: the weight output grants tile J its 8 result
  credits when it expects block J, and the tile sends the kept columns again.
* Each tile's feed buffer holds 16 words a slot.

With it, N = 1 passes ``--check``: interval 3,216, busiest tile 3,164 and
latency 6,551 against 7,200.

What is not modelled
--------------------

The model does not carry data, so it does not check the numerics. The
channel buffer is assumed full, the residual input runs at one beat a cycle,
and ``wgt_ready`` stays high, so the stall cases of the design review are
not exercised. The resident store and the ``L(I,J)`` blocks are counted but
not limited. Issue order and accumulator division are one choice among many,
and the results move with them by up to 200 cycles in the revision.
