Schedule model of the second revision
=====================================

Run: ``python3 model/schedule.py`` (and ``--check``, ``--feed-buffer 16``) at
commit 99d1706, twelve groups back to back with the weight output always
ready. Figures are steady-state means over groups 4 to 10.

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
  narrowed result leaves the lanes; the diagonal block holds 8.
* Only a covariance row waits on input once it holds accumulators (the next
  SNAP word). Every other operation starts with all its operands at hand, so
  an open operation of either group always finishes.
* Issue order: the older group first; within a group the diagonal block, row
  eliminations, pivot updates, triangles, chain updates, covariance.
* A row whose last upstream update ends after the tile's first pivot is known
  goes on to its elimination in the same accumulators; an earlier one is
  written to the bank and read back. Rows leave in index order, and
  ``y(J)`` follows the last row, as in the specification's beat order.
* Feed buffer and receive buffer: 8 words and 8 beats per slot. A tile's
  input register takes only words that address it. The chain allowance of a
  slot opens at the group's NOISE word, because tile 0 sends rows before
  START.
* The result port gets its 8 credits only when the weight output expects that
  block of that group.

Results
-------

=============  ===  ========  ============  =======  ========================
Weight relay   N    Interval  Interval x N  Latency  Busiest tile occupancy
=============  ===  ========  ============  =======  ========================
block (plan)   1    3,948     3,948         7,686    3,545 (tile 0)
column         1    3,568     3,568         6,387    3,363 (tile 0)
block (plan)   2    2,586     5,172         5,007    2,023
column         2    2,080     4,160         4,094    1,978
block (plan)   3    2,325     6,974         4,684    1,757
column         3    1,898     5,693         3,795    1,698
=============  ===  ========  ============  =======  ========================

Occupancy counts issue cycles and cycles in which an operation holds its
accumulators stalled on a dependency inside the tile. Cycles in which only
covariance rows hold accumulators, waiting for the next SNAP word, are
counted apart as waits (100 to 850 cycles a group). Occupancy per group at
N = 1 with the column relay:

====  ==========  =====  ========  =======  =====  =====  ======
Tile  Covariance  Pivot  Diagonal  Forward  Back   Total  Issued
====  ==========  =====  ========  =======  =====  =====  ======
0     1,478       0      707       163      1,015  3,363  2,820
1     1,284       424    514       214      878    3,314  3,012
2     1,100       727    352       441      720    3,340  3,076
3     918         899    257       627      592    3,293  3,012
4     736         980    179       717      494    3,107  2,820
5     551         909    100       806      389    2,755  2,500
6     352         712    70        958      292    2,384  2,052
7     144         376    30        1,172    163    1,885  1,476
====  ==========  =====  ========  =======  =====  =====  ======

The bank port is busy 3 to 7% of the cycles with the tile's own accesses and
1.3% with the feeder's. The resident store peaks at J blocks ``L(J,K)`` in
tile J (6 in tile 6, 5 in tile 7), because every column's row 31 arrives at
the end of the covariance, and the back chain updates hold at most two
``L(I,J)`` blocks. Both buffers reach their 8 entries in every slot.

What limits the interval
------------------------

With the plan's block relay the interval is half the group latency, since a
group leaves its slot only when its last weight leaves. At N = 1 a group
spends 3,200 cycles in the covariance broadcast (tile 0 shares its cells with
the older group's solves), 2,100 in the factorization and forward chain down
to ``y(7)``, and 2,330 in the back chain: each of its seven hops waits for a
whole block of ``w`` at the weight output, which the next tile then needs 208
cycles of products and about 100 of triangle latency to turn into its own.

Relaying each finished column at once pipelines the back chain (1,270 cycles
from ``y(7)`` instead of 2,330), so the latency falls to 6,387 and the
interval to 3,568. The tiles 0 to 2 are then nearly saturated (issue,
dependency stalls and waits for SNAP words leave about 80 idle cycles a
group), so the interval is set by their work, of which 260 to 540 cycles are
stalls of the row eliminations and the diagonal block.

The covariance broadcast couples the tiles: a SNAP word waits until every
addressed tile has room, so a tile busy with the older group stalls the
younger group's covariance in all others. Deeper feed buffers loosen it:

===========================  ========  =======  =======
Feed buffer (words a slot)   Interval  Latency  Busiest
===========================  ========  =======  =======
8                            3,568     6,387    3,363
12                           3,304     6,438    3,267
16                           3,200     6,497    3,149
===========================  ========  =======  =======

At N = 2 and 3 the interval stays half the latency (4,094 and 3,795 cycles),
which the dependency chains set and more cells do not shorten. Meeting
3,600/N there would need three and four groups in the tiles. N = 1 is the
design's setting.

Revision
--------

The structure as planned misses the interval at N = 1 (3,948 against 3,600)
and the latency limit (7,686 against two intervals of 3,600). The smallest
revision found that meets both is the column relay:

* A tile offers each finished column of ``w(J)`` to the weight output at
  once, one column in flight per tile, and keeps it for the output.
* The weight output relays a column whole, as two feed words with its
  exponent in the tag, and relays a column of block I only after every
  column of block I+2, so that a tile holds at most two ``L(I,J)`` blocks.
  Relays go ahead of the younger group's feed words.
* The output order is unchanged: the weight output grants tile J its 8 result
  credits when it expects block J, and the tile sends the kept columns again.

With it, N = 1 passes ``--check``: interval 3,568, busiest tile 3,363 and
latency 6,387 against 7,136. The margins are 1% on each limit, so 12 to 16
feed words a slot are advised as well.

What is not modelled
--------------------

The model does not carry data, so it does not check the numerics. It treats
the N cells as a pool (any entry of an operation can issue in any cell, one
product per entry a cycle), which flatters N = 2 and 3. The channel buffer is
assumed full, the residual input runs at one beat a cycle, and ``wgt_ready``
stays high. The resident store and the ``L(I,J)`` blocks are counted but not
limited.
