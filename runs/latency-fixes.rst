Latency fixes of the requirements
=================================

Runs: the tile port check (``make -f scripts/Makefile.checks checks-ports``) at commit 27855bd
and at a30bc43, the tile flow to placement and to the final layout, the top flow and the flat
timing check, on the parent commits named below.

The requirements fix three latencies: each tile's accumulate closes in one cycle, an operand takes
at most 5 cycles from the SRAM read to the MAC input, and a pivot column takes at most 3 cycles per
hop. Release 1.0 stated none of them and measured none. The specification's Latency fixes section
now gives each measure, and the tile port check follows every operand word from its read at the
SRAM to the MAC cell's operand register, checks every accumulate and matches every chain beat
from one tile's output register to the next.

Before and after
----------------

Worst figure of every bench run in the tile port check (the same in all five runs):

=========================  =====  ======================  ======================
Figure                     Limit  Release RTL (27855bd)   Latency fixes (a30bc43)
=========================  =====  ======================  ======================
accumulate_cycles          1      1                       1
operand_stages_bank_pair   5      5                       5
operand_stages_bank_row    5      5                       5
operand_stages_residual    5      7                       5
operand_stages_column      5      8                       5
hop_cycles                 3      2                       2
hop_cycles_spine           3      3                       3
=========================  =====  ======================  ======================

With the waits included, the worst cycles from a read to the operand register on the sustained
workload are 29 (bank pair), 38 (bank row), 907 (residual) and 194 (column): words are read
well ahead of their products. The sends of finished rows (1,338 checked on ``edges``) and the
column triangle starts (139) kept their rules in every run.

The check was seen to fail on bad inputs. With ``CHECK_ACCUMULATE_LIMIT=0
CHECK_OPERAND_STAGE_LIMIT=4 CHECK_HOP_LIMIT=2`` on make's command line (run ``edges`` alone) it
failed every figure but ``hop_cycles``, which failed alone at ``CHECK_HOP_LIMIT=1``::

  FAIL edges: FIGURE accumulate_cycles at most 0 measured 1
  FAIL edges: FIGURE operand_stages_bank_pair at most 4 measured 5
  FAIL edges: FIGURE operand_stages_residual at most 4 measured 5
  FAIL edges: FIGURE hop_cycles_spine at most 2 measured 3

The planted faults ``late_send`` and ``wrong_triangle`` failed the two rules. On the release RTL
the residual and column figures failed at the limit of 5. A copy of the RTL with tile 2's direct
sends held off, as the release's control mutant 107 does, failed the send rule in every run
(``tile 2: finished send 100c of slot 0 not in the send register at the next edge``). A copy with
mutant 101's change at tile 0 passed every run with the same 3,296 cycles a group, so the
changed branch decided no start at tile 0 in these runs. Why it did at the release was not
looked into.

Cause
-----

The staged residuals came from the bank through the wrapper's read register, the sequencer's root
register, a feed repeater and the tile's feed input register into the feed buffer, and the engine
took them from there into its choice register before the operand register: 7 stages. The column
words, the SNAP words of a tile's own four diagonal ports, were copied from the choice register
into the column store, which added one more. The bank words took exactly 5 stages.

Fix
---

A first form of the change removed the tile's feed input register and the choice register. A
reviewer with no part in it found both new one-cycle paths unlikely to meet timing
(``doc/design_review.rst``, Latency review). A trial of that form on commit 96bb2d0, left
uncommitted, confirmed it: the choice and the operand selection in one cycle missed the clock by
239 ps at synthesis, and the feed buffers' clock-gate enables behind the ports by 111 ps at
placement.

The change that was built keeps both registers. The sequencer's root register drives every tile's
feed inputs, and the repeaters keep only the credits. An empty feed buffer passes the input
register's word as its head, so that the choice register takes it in the cycle after it arrives.
The column store takes its words from the input register as they arrive. The engine, the MAC cell
and the bank paths are unchanged, so a product still reaches its accumulator 6 cycles after the
choice.

=====================================  ===========  ==================
Figure                                 Release      Latency fixes
=====================================  ===========  ==================
Bench, cycles a group (workload)       3,329        3,296
Schedule model, interval at N = 1      3,376        3,336
Schedule model, group latency          7,024        6,898
Tile cells at synthesis                60,931       61,919
Tile placement, worst setup            +32.0 ps     +16.5 ps
Tile routed utilization                56.9%        57.4%
Top's own cells at synthesis           26,295       25,782
=====================================  ===========  ==================

Flat timing
-----------

The first top layout on the changed RTL met timing on its own (+24.1 ps in the flow), but the
flat design's timing fell 23.8 ps short of setup on ``wgt_valid`` and 21.3 ps on
``res_ready``. Both paths start at the clk reset synchronizer in the spine, whose clock the
trunk delays to sit TRUNK_SPINE_LAG after the tiles', and run some 330 um to the east and west
edges. A flow budget 60 ps tighter on these ports left the top at -25.5 ps: the wire cannot be
made faster. With the spine clocked 30 ps earlier (TRUNK_SPINE_LAG 41 to 11), flat setup passed
at +12.0 ps but flat hold fell to -10.2 ps on ``wgt_data``, whose registers the earlier spine
launches before the flat design's mean clock arrival. Holding the weight outputs 20 ps longer in
the flow's constraints (commit 0e199ef) gave flat setup +28.0 ps, flat hold +6.6 ps and a clock
skew of 56.1 ps at the slow corner (73.8 ps at the release). Sign-off's timing of that top,
however, kept only 0.4 ps of setup, on tile 3's ``sol_data[32]`` into the weight output's beat
registers, which the earlier spine captures sooner. At a lag of 21 ps (commit 8b9dd5e) the
balance is:

=========  ================  ===============  ===============  ===============
Lag        Flat setup        Flat hold        Top setup        Top hold
=========  ================  ===============  ===============  ===============
41 ps      -23.8 ps          +9.1 ps          +11.9 ps         +9.1 ps
11 ps      +28.0 ps          +6.6 ps          +0.4 ps          +8.5 ps
21 ps      +11.4 ps          +7.1 ps          +5.6 ps          +9.0 ps
=========  ================  ===============  ===============  ===============

The top's figures are sign-off's slack check (``signoff run signoff/irc_top.toml --only slack``
or the record runs) on each layout, and the flat figures the flat timing check.

Port buffers
------------

The first whole sign-off of these layouts (commit ca45fa7, stopped in the top's run) failed
``electrical:port_buffers``: ``res_data[50]`` and ``res_data[95]`` met XOR gates with no buffer,
because the placement repair's buffer removal had taken their input buffers away. Holding the
port nets through that repair alone moved the fault to ``res_data[18]`` in a later stage, so the
placement repair now holds every signal port net but the clocks and the scan ports for all later
stages (commits 6690910 to 91db595; the first two forms broke the views without scan and the
supply connection of the clock trunk's cells, and were seen to fail in the flow). With the port
nets held the hold repair delays ahead of the output buffers, and the flat hold of the weight
outputs fell to -2.7 ps, so the flow's hold margin on them went from 20 to 35 ps (commit
9ef8558):

=================================  ===========  ===========  ===========  ===========
Layout                             Flat setup   Flat hold    Top setup    Top hold
=================================  ===========  ===========  ===========  ===========
Lag 21, port nets free             +11.4 ps     +7.1 ps      +5.6 ps      +9.0 ps
Port nets held, 20 ps hold margin  +24.5 ps     -2.7 ps      +8.9 ps      +12.0 ps
Port nets held, 35 ps hold margin  +14.9 ps     +9.3 ps      +15.1 ps     +10.8 ps
=================================  ===========  ===========  ===========  ===========

Every port then meets a buffer (``electrical`` 13 of 13), and the flat clock skew is 55.3 ps at
SS and 46.1 ps at FF.

Sign-off
--------

Both levels were judged by one ``make signoff`` from a clean checkout (110 minutes), started at
commit 91db595 and fast-forwarded to 9ef8558 while the tile's sign-off ran; the commits between
change only the top's constraints, which no tile step reads. ``irc_tile`` ends SIGNOFF OPEN with
27 checks passed (setup +32.4 ps, hold +9.1 ps, IR drop 0.123%). ``irc_top`` ends SIGNOFF FAIL
with 28 passed (setup +15.1 ps, hold +10.8 ps, IR drop 0.905%, group interval 3,296), the mutant
draws and ``levels`` open, and ``record`` failed on two figures that the port-net fix had moved
after they were recorded::

  fail cell_area_um2: 6793.9, recorded as 7113.2 (within 142)
  fail power_mw: 249.15, recorded as 254.52 (within 5.09)

Every own check passes on the same layouts (``make checks-routed``): flat setup +14.9 ps, flat
hold +9.3 ps, insertion 524.4 ps and skew 55.3 ps at SS, the Vt mix (tile SLVT 2.9%, RVT 83.7%;
top SLVT 0.3%, RVT 92.6%) and the tile port check (82 items).

After the record was renewed from the judged run (commit 5a5d1f8), ``signoff run
signoff/irc_top.toml --only placement,power,levels,record`` on the same build passed ``record``
(5 of 5). A whole rerun of the top's sign-off was killed by the machine's memory limit while CI ran
beside it, and was not repeated.

Not checked here
----------------

The stages of words that cross the chain or the weight output's relay are stated in the
specification, not measured. The hop figures bound their way between tiles.
