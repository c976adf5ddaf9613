Schedule model of the second revision
=====================================

Run: ``python3 model/schedule.py``, ``python3 model/schedule.py --check``
and ``python3 model/schedule.py --robustness`` at commit 1add4ac, sixteen
groups back to back with ``wgt_ready`` high unless a stall is named. Figures
are means over groups 5 to 14; the latency is the largest of those groups.
The rows without the read rule (below) come from ``--any-younger``.

The model is a cycle-level schedule of the row-streamed structure with two
groups in the tiles. Every tile has its N MAC cells, its accumulator sets, two
narrowing lanes, the reciprocal square root, its bank port with the feeder's
staging writes and staged reads, the pivot chain with per-slot credits, the
send queue, and per-slot feed and receive buffers. The top has the sequencer
with per-slot credits per tile, the residual feeder reading the banks, the
feed bus, the weight output's offer registers and its output buffer. The
products that each tile issues per group equal the plan's MAC table (2820,
3012, 3076, 3012, 2820, 2500, 2052, 1476) at every N, which the self-test
checks.

Changes since the last record
-----------------------------

The last record (commit 2d8857c) modelled the plan's revision, which the
Design review (Throughput review) then revised. The model now follows the
specification's sections Tile interface and Schedule as they stand:

* Bank traffic (row V5). Every access of the specification is on the bank
  port: covariance rows written to the row panel; each row update reads its
  row and ``L(J, K)`` and writes the row (10 reads, 2 writes), and a beat of
  rows ``4J`` to ``4J+3`` is first written to the ``L(J, K)`` store; the
  diagonal block reads its four rows; a row elimination reads its row and
  writes it once; a forward chain update reads ``L(J, K)`` and ``M`` and
  writes ``M``; a back chain update reads ``L(I, J)`` from the row panel and
  ``M`` and writes ``M`` (no operand blocks any more, row V6); a column solve
  reads ``M`` at its first step and writes it after its last; the 16 CHAN
  words are written before they leave the feed buffer. A row or ``y`` column
  goes down the chain from the lanes if it has a credit within a cycle of
  finishing, otherwise it waits in the send queue and is read back from the
  bank. An offer or output beat is read back the same way unless it is sent
  as the column leaves the lanes; an output block reads its next column
  while the current one goes.
* Reserved reads (row V4). An operation's reads are reserved when it starts,
  in the earliest free cycles that are not the fourth of four, so a waiting
  feeder request always finds its idle cycle; writes and read-backs take the
  remaining cycles, the older group's first, and the feeder takes cycles the
  tile leaves idle. An operation's products wait for the bank words they
  use (row ``c`` of ``L`` for entry ``c``).
* Relay (rows V1 and V8). The weight output has one offer register per tile
  and returns the relay credit when it takes the offer. Of the held columns
  the older group's go first, then the highest block's; the rule that held
  block ``I`` until block ``I+2`` had gone is dropped. A relay's first word
  waits for two credits at every addressed tile. A tile sends an offer
  before an output beat when both are ready.
* Grants (row V2). Block ``J`` is granted when it is next to leave and the
  output buffer is empty; each tile keeps a pending grant per slot, so the
  first grant, which precedes the group's NOISE word, is kept. The START
  word of the old model is gone, as it is not in the feed word table.
* Accumulators: sets 0 and 1 covariance rows only, sets 2 and 3 solve
  columns (then sets 4 to 7), sets 4 to 7 any operation but a covariance
  row; the diagonal block takes two sets. This was already the model's
  division.
* ``wgt_ready`` stall windows and idle gaps between group inputs, and a
  no-progress check: the run raises an error when nothing moves for 3,000
  cycles while a group is in the tiles and the output is not stalled.

Latencies
---------

These are the figures that the model used up to commit d642940, read from
the RTL of that time. A step's result was usable as an operand when it left
the narrowing lanes. The model's present figures are under Model with the
RTL's latencies.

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

Results
-------

=====  ========  ============  =======  ============  ========================  =========
N      Interval  Interval x N  Latency  Mean latency  Busiest tile occupancy    Worst wait
=====  ========  ============  =======  ============  ========================  =========
1      3,226     3,226         6,555    6,371         3,213 (tile 0)            14
2      2,502     5,005         5,323    5,082         2,435 (tile 3)            14
3      2,515     7,544         5,505    5,088         2,346 (tile 3)            14
=====  ========  ============  =======  ============  ========================  =========

``--check`` passes at N = 1: interval 3,226 against 3,600, busiest tile
3,213 against 3,400, latency 6,555 against 7,200. Single intervals at
N = 1 range from 2,735 to 3,578, so single groups come close to the limit. The worst wait is the largest delay, in
cycles, that the younger group's reserved reads caused to the end of an
older-group operation's reads.

Occupancy counts issue cycles and cycles in which an operation holds its
accumulators stalled on a dependency or on its bank words. Cycles in which
only covariance rows hold accumulators, waiting for the next SNAP word, are
counted apart as waits. Per group at N = 1:

====  ==========  =====  ========  =======  =====  =====  ======  =====  ====  ======
Tile  Covariance  Pivot  Diagonal  Forward  Back   Total  Issued  Waits  Bank  Feeder
====  ==========  =====  ========  =======  =====  =====  ======  =====  ====  ======
0     1,513       0      498       131      1,071  3,213  2,820   12     28%   1.4%
1     1,279       438    336       227      860    3,140  3,012   5      36%   1.4%
2     1,089       744    243       367      720    3,164  3,076   4      43%   1.4%
3     907         921    210       503      592    3,133  3,012   26     47%   1.4%
4     734         1,017  218       656      470    3,095  2,820   56     48%   1.4%
5     564         1,017  129       790      371    2,871  2,500   219    46%   1.4%
6     364         853    86        956      285    2,545  2,052   423    42%   1.4%
7     155         439    47        1,215    194    2,050  1,476   583    34%   1.4%
====  ==========  =====  ========  =======  =====  =====  ======  =====  ====  ======

Bank and Feeder are the shares of all cycles in which the tile's port
carries the tile's own accesses and the feeder's staging writes and reads.
At N = 2 the tiles' own share is 36 to 61% and at N = 3 37 to 61%, the
feeder's 1.8%. At every N the feed buffer fills its 16 words and the
receive buffer its 8 beats in every slot, an offer register never holds
more than one column, and a queued write or read-back of the older group
waits at most 15 cycles (N = 1) to 40 cycles (N = 2 and 3) for the
younger group's reserved reads.

Latency of one steady group at N = 1: 2,810 cycles of covariance broadcast,
2,089 of factorization and forward chain down to ``y(7)``, 1,427 of back
chain.

The older group's wait
----------------------

If the younger group may start operations with reads while earlier reads
of its own are still reserved, its reservations pile up ahead of the older
group's, and the older group waits up to 44 cycles at N = 1, 54 at
N = 2 and 49 at N = 3, against the specification's bound of one started operation's
reads. The model therefore starts a younger-group operation that reads the
bank only when none of that group's reads are still reserved. With this rule
the worst wait is 14 cycles at every N: ten reads that skip every fourth
cycle shift a later operation's reads by 13 or 14 cycles, depending on where
they fall in the four. At N = 1 the rule costs about 20 cycles of interval, within the spread of
single intervals; at N = 2 and 3 it gains about 200. Without the rule:

=====  ========  =======  =======  ==========
N      Interval  Latency  Busiest  Worst wait
=====  ========  =======  =======  ==========
1      3,204     6,465    3,199    44
2      2,695     5,790    2,428    54
3      2,749     5,720    2,365    49
=====  ========  =======  =======  ==========

Idle gaps and a stalled output
------------------------------

``--robustness`` runs five groups with 0, 1, 2, 3 and 10,000 idle cycles
between group inputs, and six groups with ``wgt_ready`` low for 20,000
cycles from 500 cycles after group 2's NOISE word, when groups 1 and 2 are
in the tiles, at N = 1, 2 and 3. Every run finishes, every group leaves and
the groups leave in order. Gaps of 1 to 3 cycles give the same times as 0,
since the next input is staged only once a staging region is free. With
10,000 cycles the first grant of every group comes before its NOISE word,
and the pending grant carries it. At N = 1 the stalled run's groups leave
at cycles 6,013, 26,766, 27,048, 32,627, 35,577 and 38,889: the stall ends
at cycle 26,513, when group 1 has long finished its solves and waits whole
in the tiles and the weight output's buffer (8 beats, the peak), and group
2, also finished, follows 282 cycles later. A released block takes about
36 cycles: grant, read-back of the first column, 8 beats, and the buffer
emptying before the next grant. The self-test runs a 2,000-cycle stall and a 5,000-cycle
gap.

What limits the interval
------------------------

At N = 1 tiles 0 to 4 are saturated: issue, stalls and waits leave under
90 idle cycles a group, and the bank traffic adds up to 150 cycles of stalls
per tile against the last record (3,164 to 3,213 at tile 0), since an
operation now waits 5 to 17 cycles for its reserved reads before its first
product. Interval and latency stay within the limits.

At N = 2 and 3 the bank port sets the pace: a row update's ten reads take
13 cycles while its 16 products take 8 or 6, so the pivot and diagonal
phases stall (at N = 2 tile 4 spends 855 cycles on pivot updates against
464 issue cycles), and the interval is 2,502 and 2,515, worse than the last
record's 1,974 and 1,864. Meeting 3,600/N there would still need three and
four groups in the tiles, and now also a wider bank path for ``L(J, K)``.
``N = 1`` is the design's setting.

Remarks on the specification
----------------------------

* The bound of the Schedule section, "ten reads, 13 cycles while
  ``bank_yield`` takes every fourth cycle", holds only if the younger group
  has the reads of one operation reserved at a time; the section does not
  say so, and without it the wait reaches 49 cycles. Ten such reads can
  also shift the older operation by 14 cycles, not 13.
* With the relay credit returned when the offer register takes the offer,
  a tile can send its next offer while the register still waits for feed
  credits; the Schedule section does not say what the register does then.
  In these runs the register never held a second column, but nothing in the
  text rules it out. Returning the credit when the column is relayed
  (``--offer-credit relay``) closes the case.
* The Figures subsection quotes the last record (3,216, 6,551 and 3,164 at
  N = 1; 1,974 and 1,864 cycles at N = 2 and 3), not these figures.

What is not modelled
--------------------

The model does not carry data, so it does not check the numerics. The
channel buffer is assumed full and the residual input runs at one beat a
cycle. Issue order and accumulator division are one choice among many. A
row or column in the lanes may wait one cycle for a chain credit or the
result port before it must be read back from the bank.

Relay credit on relay
---------------------

The weight output's RTL returns a tile's relay credit when the held column
has been relayed, not when it is taken, because one offer register cannot
take a second column while the first still waits for feed credits. The
model's default follows it (``--offer-credit relay``, commit named in the
table of runs). With it, ``python3 model/schedule.py --check`` gives at
N = 1 an interval of 3,237 cycles (single groups 3,100 to 3,477), a latency
of 6,588 and a busiest tile of 3,198, and ``--robustness`` passes at
N = 1, 2 and 3. At N = 2 and 3 the intervals are 2,523 and 2,517.

Occupancy of the RTL
--------------------

The tile port check measures each tile's occupancy on the bench's sustained
workload, counted as the model counts it. A cycle in which the MAC cell takes
a product goes to the group of that product. Otherwise the cycle goes to the
operations that hold an accumulator set, leaving out covariance rows that
wait for their next SNAP word, and when only such rows hold sets it counts as
a wait. Each tile's figure is the mean over groups 2 to 6 of the eight, since
the first groups fill the slots and the last one runs alone. The check prints
one ``FIGURE occupancy_tileJ`` line a tile and fails only when the busiest
tile is above the specification's 3,400 cycles a group.

You reproduce it with ``make checks-ports CHECKS_THREADS=4`` (run
``workload``). The RTL figures below were measured at commit b1c500e, whose
RTL is that of 17b4482. The model figures come from
``python3 model/schedule.py --cells 1`` at d642940, sixteen groups with the
relay credit returned on relay, as in the RTL. Held is occupancy less issue.

====  =====  =====  ==========  =====  =====  ===========  ===========
Tile  Model  RTL    Difference  Issue  Held   Held, model  Waits (RTL)
====  =====  =====  ==========  =====  =====  ===========  ===========
0     3,198  3,318  +120        2,820  498    378          4
1     3,140  3,279  +139        3,012  267    128          13
2     3,146  3,279  +133        3,076  203    70           18
3     3,135  3,264  +129        3,012  252    123          48
4     3,095  3,205  +110        2,820  386    275          80
5     2,879  2,998  +119        2,500  498    379          221
6     2,524  2,673  +149        2,052  621    472          349
7     2,047  2,263  +216        1,476  787    571          391
====  =====  =====  ==========  =====  =====  ===========  ===========

The RTL issues exactly the model's products at every tile, the plan's MAC
table, so the whole difference lies in cycles in which an operation holds
its set without issuing. The RTL spends 110 to 216 cycles a group more there
than the model (3.6 to 10.6%), in line with its interval of 3,329 cycles
against the model's 3,237. The busiest tile is tile 0 in both, at 3,318
against the model's 3,198, which leaves 82 cycles (2.4%) of the
specification's 3,400 for lost arbitration instead of 202.

The model run on the workload's eight groups gives 3,191 at tile 0 and stays
within 35 cycles of the sixteen-group figures at every tile, so the shorter
run does not explain the difference. The check does not split the RTL's
occupancy by phase, and it has run on the one workload case and seed only.

Where the RTL holds longer
--------------------------

These figures were measured at commit c5fd7b1, whose RTL is that of 17b4482
and whose model is that of d642940. The RTL side is the tile port check's
workload run (``python3 scripts/check_ports.py ... --runs workload`` with the
simulator command of the checks at four threads, as ``make checks-ports
CHECKS_THREADS=4`` runs it) with uncommitted copies of the sampler, the
monitor and their wiring, and a bind module that samples each engine's set
states, read tickets and bank port. In every cycle that the check counts as
held, each held set's share goes to the kind of operation in the set and to
the state it waits in. The run prints the same occupancy as the check
(3,318 at tile 0, 2,263 at tile 7). The model side is an uncommitted copy of
``model/schedule.py`` with counters for the step that each operation waits
on, run with ``--cells 1 --groups 8``. Both average groups 2 to 6 of eight,
so the model here holds 371 cycles a group at tile 0 and 538 at tile 7
(occupancy 3,191 and 2,014), not the sixteen-group figures above. None of the
instrumentation is committed, so the split cannot be rerun from the
repository.

Held cycles a group, by operation and by what it waits on:

================  =============  ======  ======  ======  ======
Operation         Waiting on     Tile 0  Tile 0  Tile 7  Tile 7
                                 RTL     model   RTL     model
================  =============  ======  ======  ======  ======
Covariance rows   MAC and lanes  60      43      42      34
Row updates       Bank words     0       0       109     72
Row updates       MAC and lanes  0       0       126     63
Diagonal block    Every step     4       0       34      26
Row eliminations  Bank words     24      26      0       0
Row eliminations  MAC and lanes  188     157     0       0
Chain updates     Bank words     51      33      90      60
Chain updates     MAC and lanes  68      43      114     119
Column solves     Bank words     7       6       5       17
Column solves     MAC and lanes  97      63      268     147
Total                            498     371     787     538
================  =============  ======  ======  ======  ======

"Bank words" runs from an operation's start until it has the words of its
next product. "MAC and lanes" runs from a step's last product until the
narrowed result is back in the set, and includes waits for a free lane or
room in the write queue, which come to under 5 cycles a group on either tile.
The diagonal block's figure includes its reciprocal square roots (8 cycles
at tile 7 in the RTL, 10 in the model). Every held cycle fell in one of these
states, so no set waited for chain credits or the result port. Summed over
the kinds, the RTL holds 110 cycles more than the model after the last
product at tile 0 and 191 at tile 7, and 16 and 60 more for bank words.

Smallest gaps measured, in cycles:

========================================================  ===  =======
Gap                                                       RTL  Model
========================================================  ===  =======
Last product of a row step to the next step or release    14   11, 12
Last product of a column solve step to the next step      15   13
Last product of a chain update to its release             20   17
Start to first product, row elimination or column solve   8    6
Start to first product, forward chain update              9    6
Start to first product, row update or back chain update   9    9
========================================================  ===  =======

A start is counted from the first cycle in which the set is held. The
model's row step takes 11 cycles with one or two entries and 12 with three or
four. The RTL's extra cycles come from four places. The engine
registers its choice of product before the MAC cell's operand register, so an
accumulator is ready 6 cycles after the choice, where ``MAC_LATENCY`` counts
the cell's 5. The lanes take a job's entries 0 and 1 and then 2 and 3, so a
step of one or two entries also takes two lane cycles. A narrowed result is
taken into the set's registers in the cycle after it leaves the lanes, and
only then can the next step issue, where the model issues in the cycle it
leaves. A chain update's scan takes one cycle more than ``SCAN_DEPTH`` and
``SHIFT_PICK``. In the RTL, 73 held cycles a group at tile 0 and 97 at tile 7
fall in these extra cycles themselves. The rest of the difference after the
last product follows from steps that start later.

On the bank side, a word passes the tile's input register into the bank
port's pair buffer, one cycle more than the model's ``BANK_READ_LATENCY`` of
4, and a row elimination or column solve takes its first pair into the set's
registers before its first product. A forward chain update reads ``M`` before
``L(J, K)``, where the model reads ``L(J, K)`` first. The bank port also
serves queued writes and stored pivot rows ahead of every read, and one
operation's reads at a time. In 7 of tile 0's held cycles a group a write or
store went ahead of a waiting operation's reads (3 of them the other
group's), and in 29 of tile 7's (the other group's under 1).

The model therefore lacks latencies that the RTL has. It also lacks one
rule of the RTL, which goes on from a column's last chain update into its
solve in the same set, and at tile 7 from the forward into the back solve,
with the column still in place. The model writes the column, releases the
set and reads the column back.

One RTL wait is not in the specification. Its section Operations and
arbitration says that an operation's reads are made in cycles reserved when
it starts, so the other group can no longer delay it, but the bank port lets
the other group's queued writes go first. The RTL also starts an operation
two cycles after choosing it and starts at most one every two cycles, which
neither the specification nor the model has. In 49 held cycles a group at
tile 0 and 25 at tile 7 a start had been chosen and was waiting for its turn,
but the rule was not put into the model, so its cost is not known.

The model copy with the RTL's rules added, occupancy a group at eight groups
(sixteen in parentheses), and the interval as the bench measures it:

==============================================  =============  =============  =============
Model                                           Tile 0         Tile 7         Interval
==============================================  =============  =============  =============
As committed                                    3,191 (3,198)  2,014 (2,047)  3,196 (3,172)
RTL latencies after the last product            3,305 (3,276)  2,150 (2,157)  3,352 (3,290)
And the RTL's bank reads                        3,329 (3,296)  2,186 (2,209)  3,314 (3,334)
And solves chained in the set                   3,239 (3,241)  2,239 (2,231)  3,261 (3,222)
RTL                                             3,318          2,263          3,329
==============================================  =============  =============  =============

The fix belongs in the model. With ``MAC_LATENCY`` 6, ``NARROW_LATENCY`` 7,
two lane cycles for every job, ``SCAN_DEPTH`` 4, a read latency of 5 with the
pair taken into the set before the first product, and ``M`` read first, the
model comes within 22 cycles of the RTL at tile 0 and 15 of its interval, and
the specification's Figures would then be derived again from it. Tile 7 then
stays 54 to 77 cycles short. Chaining the solves in the model brings tile 7
within 32 cycles but takes tile 0 77 to 79 cycles below the RTL, so the
chaining is not yet modelled as the RTL does it and is left open. Shortening
the RTL instead gains little. A one-cycle lane job for steps of one or two
entries is worth 11 to 26 cycles a group at tile 0 in the model, and the
other extra cycles are pipeline registers whose removal was not tried
against timing. For the bank order, the
RTL can serve a started operation's reads ahead of the other group's queued
writes, which go to the other slot's region and need no order against them,
or the specification can state the wait. Neither fix was applied.

The split rests on one workload case, seed 1 and N = 1 only. A held
cycle is shared among the sets that hold it, so a kind's figure depends on
what else was held, and the rows are not independent causes. The model
variants move by up to 62 cycles between eight and sixteen groups, so they
place the difference rather than predict it to the cycle. The two-cycle
start, the write-first bank order, the diagonal block as four row
operations, and the model's merging of a row's last update with its
elimination were not put into the model, and tile 0's shortfall with chained
solves is not explained.

Model with the RTL's latencies
------------------------------

The model now carries the latencies and rules that the split above found in
the RTL, each checked against the tile's RTL source. Run:
``python3 model/schedule.py`` (sixteen groups at N = 1, 2 and 3),
``python3 model/schedule.py --cells 1 --groups 8``, ``--check`` and
``--robustness`` at commit a86bee5, against the model of d642940 before.
The RTL figures are those of the tile port check above (commit b1c500e,
eight groups, the means of groups 2 to 6).

=======================  ======  =====  ==============================================
Constant or rule         Before  Now    Taken from
=======================  ======  =====  ==============================================
``MAC_LATENCY``          5       6      engine's choice register, then the MAC cell
``LANE_CYCLES``          1 or 2  2      lane job of entries 0 and 1, then 2 and 3
``RESULT_TAKE``          0       1      set takes the narrowed result a cycle later
``SCAN_DEPTH``           3       4      post lane stages and the gathered magnitude
``BANK_READ_LATENCY``    4       5      bank port's input register and pair buffer
``PAIR_FETCH``           0       1      first pair taken into the set (``CTX_FETCH``)
``START_DELAY``          0       2      choice register, then ``start_valid``
``START_INTERVAL``       none    2      ``start_turn``
Chain update reads       L, M    M, L   ``M`` first, then ``L(J, K)`` or ``L(I, J)``
Writes and stored rows   after   ahead  of reserved reads, either group, in order
Last chain update        ends    goes   on into the column's solve in the same set
=======================  ======  =====  ==============================================

A write that meets a reserved read takes its cycle and pushes that read and
the reads right behind it back one free cycle each. Read-backs of finished
rows and columns take a start turn, after every operation of their group. A
back chain update's product ``m`` of every entry waits for row ``m`` of
``L(I, J)``, and a diagonal row update reads only the rows of ``L(J, K)``
above it, as in the RTL.

One further rule of the RTL had to come in before the chaining matched it.
With the chaining alone, tile 0 fell to 3,283 cycles a group (3,274 on
sixteen groups), 35 to 44 below the RTL, where without it the model was 15
to 38 above. The cause was the covariance rows. The model opened a row while
its port's first word was one of the first two words of the feed buffer, so
a row started while the row before it was still issuing. The engine chooses
a row only once that word is at the head and no row of its group is issuing,
so with the two-cycle start every row leaves a gap of two cycles, which tile
0 with its 32 rows cannot fill. The model now does the same, and also holds
the younger group's rows until the older group's last row is narrowed,
which changed no figure in these runs.

Occupancy a group at N = 1, at eight groups (sixteen in parentheses), and
the interval as the bench measures it, over the later half of the groups.
Each row adds to the one above. The first four additions are commits
0040561, d6a245e, fe83689 and 2b6c752, and the chaining was not committed
without the covariance rule:

=================================  =============  =============  =============
Model                              Tile 0         Tile 7         Interval
=================================  =============  =============  =============
d642940                            3,191 (3,198)  2,014 (2,047)  3,196 (3,172)
Latencies after the last product   3,288 (3,276)  2,166 (2,152)  3,315 (3,271)
And the bank reads                 3,274 (3,295)  2,193 (2,161)  3,321 (3,263)
And writes ahead of reads          3,398 (3,324)  2,259 (2,244)  3,390 (3,413)
And the two-cycle start            3,356 (3,333)  2,246 (2,267)  3,362 (3,374)
And the chaining                   3,283 (3,274)  2,252 (2,254)  3,333 (3,273)
And the covariance rule, a86bee5   3,308 (3,367)  2,262 (2,258)  3,268 (3,438)
RTL                                3,318          2,263          3,329
=================================  =============  =============  =============

Each tile on sixteen groups, as the tile port check compares it:

====  ======  =====  =====  ==========
Tile  Before  Now    RTL    Difference
====  ======  =====  =====  ==========
0     3,198   3,367  3,318  -49
1     3,140   3,321  3,279  -42
2     3,146   3,286  3,279  -7
3     3,135   3,276  3,264  -12
4     3,095   3,203  3,205  +2
5     2,879   2,974  2,998  +24
6     2,524   2,700  2,673  -27
7     2,047   2,258  2,263  +5
====  ======  =====  =====  ==========

The model now comes within 49 cycles of the RTL at every tile, and within 46
at eight groups. The schedule figures are then, against the earlier ones:

=====  ================  ================  ================
N      Interval          Latency           Busiest tile
=====  ================  ================  ================
1      3,237 to 3,376    6,588 to 7,024    3,198 to 3,367
2      2,523 to 2,965    5,145 to 6,488    2,365 to 2,753
3      2,517 to 2,778    5,316 to 6,310    2,303 to 2,708
=====  ================  ================  ================

``--check`` passes at N = 1: interval 3,376 against 3,600, busiest tile
3,367 against 3,400, latency 7,024 against 7,200. The margin on the
occupancy is 33 cycles, and single intervals now range from 2,819 to 3,915,
so single groups go past 3,600. ``--robustness`` passes at N = 1, 2 and 3.
Without the rule that holds the younger group to one operation's reads
(``--any-younger``), N = 1 gives 3,328 cycles and a worst wait of 47, so the
rule now costs 48 cycles of interval at N = 1.

The model's interval moves by up to 170 cycles between eight and sixteen
groups (3,268 against 3,438 as the bench measures it), so it places the RTL
rather than predicts it to the cycle. ``make checks-ports CHECKS_THREADS=4``
at commit 1b7fae8 measures the same RTL figures and prints these
differences, and passes. The split by operation was not repeated. Since
commit 441fbff the bench holds the measured interval to within 5% of these
figures (3,376, 2,965 and 2,778) instead of those of d642940 (3,237, 2,523
and 2,517). It measures 3,329 at N = 1, 1.4% below the model, and passes.

Left as they were: the diagonal block as one operation on two sets, where
the RTL runs four row eliminations, the model's merging of a row's last
update with its elimination, reads that skip every fourth cycle whether or
not the feeder waits, lane jobs that wait for room in the write queue, and
the output block read back column by column. Taking the merge out, as the
RTL does, took tile 0 to 3,467 cycles (3,453) and the interval to 3,508
(3,538), further from the RTL, and the cause was not found, so the merge
stays. Eliminations strictly in index order were tried only in a form that
also kept two eliminations from overlapping, which the RTL allows, so no
figure is given for them.
