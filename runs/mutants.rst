Mutants
=======

Run: ``signoff run signoff/irc_top.toml --only lock,design,bench,mutants -j 4
--out build/bench-mutants/irc_top`` at commit f6a8b4c, the first on the
rebuilt tile engine of the second structure (1,093 s for the mutants on four
cores). It was repeated at commit 25db821 (``--out
build/bench-mutants/irc_top-2``, 1,147 s), whose bench change touches only
the tile port check, which sign-off's bench does not compile. Both runs drew
the same 50 mutants and left the same survivors.

Result
------

==========================  ============  =====  ========
Draw                        Caught        Bar    Verdict
==========================  ============  =====  ========
General, at f6a8b4c         25 of 30      26     fail
Control, at f6a8b4c         10 of 20      14     fail
General, at 25db821         25 of 30      26     fail
Control, at 25db821         10 of 20      14     fail
==========================  ============  =====  ========

From the report of the run at f6a8b4c::

   FAIL  mutants      0 of 2 items passed, 1093 s
           fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

The rebuilt engine brought a new draw, so none of the old engine's survivors
is left apart from two in the top (8 and 17 below, 10 and 17 before). The
check's own proof that a survivor changes no output still does not run on
the flattened top ("the design is too large"). Each survivor was read at its
line and, where the reason was timing, run on the workload with
``+signoff_mutant=N``. Every survivor of the general draw changes no output
that any input can reach, so no test can catch it, and the general draw
stays one short of its bar by tests alone.

General survivors
-----------------

The whole sign-off run at commit 38cfd8b drew the same 50 mutants and left the
same survivors, with the same numbers in its ``mutants.csv``. Each survivor
was read again at its line in that run's mutated netlist, to find an input
sequence that changes a weight, an exponent, a status bit, a register read or
the handshake timing at the ports. None was found, so no test was added. Where
the argument stays inside one module, it was proved with
``scripts/mutant_equivalence/prove.py`` (``--work build/equivalence-final
--timeout 120``, 4 min 26 s for all six survivors on one core). The feeder
part of 8 was also given 600 s (``--work build/equivalence``) and stayed
undecided.

=====  ==============================  ==================================  ===============================
#      Mutation                        Why no input shows it               Answer at 38cfd8b
=====  ==============================  ==================================  ===============================
8      ``irc_channel_buffer.sv:30``,   The data register reloads the       Not caught. Proved for the data
       ``ce & ~we`` stuck at 1 for     SRAM's read register every cycle.   register. Undecided for the
       ``u_chbuf1.read_issued``        A write leaves that register as it  feeder after 600 s, so the
                                       is, so a write between the read     survivor is not proved.
                                       and the feeder's take cannot reach
                                       the data register. The two differ
                                       only before the first read after a
                                       reset, and the feeder takes a word
                                       only two cycles after its read.
17     ``irc_channel_feeder.sv:194``,  ``send_permit`` never rises while   Proved equal.
       ``send_active`` stuck at 1 in   ``send_active`` and
       ``send_issue``                  ``issue_finished`` are both low.
24     ``irc_tile_engine.sv:2080``,    Every row update at tile 1 comes    Not caught. Equal by reading.
       ``ctx_column == tile_index -    from block column 0, so the         The proof on tiles 0 and 1 as
       1`` stuck at 1 at ``u_tile1``   compare is always true there.       the top joins them is undecided
                                                                           after 900 s.
25     ``irc_tile_engine.sv:2074``,    The mutated compare is the one for  Not caught. Equal by reading.
       bit 0 of ``result_row`` stuck   row 26 (``== 5'h1a`` in the         The proof on tile 7 as placed
       at 0 at ``u_tile7``             netlist), so it also matches row    is undecided after 900 s.
                                       27, and tile 7 holds only rows 28
                                       to 31.
27     ``irc_tile_engine.sv:1558``,    Only the OR of                      Proved equal.
       ``ctx_slot[6]`` read as         ``ticket_finish`` is used, and one
       ``ctx_slot[7]`` at ``u_tile4``  of its bits is set either way.
=====  ==============================  ==================================  ===============================

Control survivors
-----------------

=====  ==============================  ==================================  ===============================
#      Mutation                        Why no input shows it               Answer at 38cfd8b
=====  ==============================  ==================================  ===============================
92     ``irc_tile_mac_cell.sv:223``,   Only context 3 issues into set 3,   Proved equal.
       ``valid && measure`` stuck at   because an idle cycle carries
       1 for set 3 at ``u_tile7``      context 0. The extra writes come
                                       from its chain updates, and every
                                       triangle step starts again at its
                                       first product before its gain is
                                       taken.
93     ``irc_tile_engine.sv:2064``,    Tile 4 applies blocks 7 to 5, so    Not caught. Equal by reading.
       bit 2 of ``back_applied``       its count never passes 3.           The proof on tile 4 as placed
       stuck at 0 at ``u_tile4``                                           is undecided after 900 s.
96     ``irc_tile_engine.sv:1838``,    Tile 0 has no chain input and       Proved equal on tile 0 as
       ``start_kind == OP_RUPD``       never starts a row update.          placed.
       stuck at 0 at ``u_tile0``
97     ``irc_tile_engine.sv:1954``,    Slot 1's SNAP words count in slot   Not caught. Equal by reading,
       ``ctx_slot[issue_context]``     0's counter. A younger slot opens   not proved.
       stuck at 0 in ``snap_word`` at  no covariance row until the older
       ``u_tile2``                     one's rows are written, and the
                                       next group's NOISE word reaches
                                       tile 2 only after the sequencer
                                       has sent tile 2 all 16 CHAN words.
                                       With 16 places a slot, every SNAP
                                       word before them has been taken,
                                       six a port, so the count is 0.
101    ``irc_tile_engine.sv:1368``,    Timing only: the workload's         Left open. The specification
       back-triangle search at         interval becomes 3,362 cycles       gives no figure closer than the
       ``u_tile0``                     (3,329 unmutated).                  bench's 5% of the schedule
                                                                           model's 3,237.
103    ``irc_tile_engine.sv:1803``,    At tile 5 the clamped pivot is      Not caught. Equal by reading,
       entry compare stuck at 1 in     also written into the other three   not proved.
       ``row_values`` at ``u_tile5``   entries of a diagonal row. Those
                                       entries then reach only that row's
                                       bank word, which is never read
                                       again. ``L(J, J)`` is kept at each
                                       row scale, before the pivot.
104    ``irc_tile_engine.sv:1617``,    ``ctx_entry`` of context 1 is       Proved equal.
       reset of ``ctx_entry[1]``       cleared in every cycle outside
       inverted at ``u_tile2``         reset. Only a row elimination
                                       reads it, and context 1 takes only
                                       covariance rows.
105    ``irc_tile_engine.sv:2144``,    A beat read back from the bank no   Not caught. Equal by reading,
       read-back capture off for       longer sets ``send_is_row``. A      not proved.
       ``send_is_row`` at              slot's send queue is empty when
       ``u_tile0``                     its next group starts, so the
                                       group's first row leaves directly
                                       and sets it.
107    ``irc_tile_engine.sv:2105``,    Timing only: tile 2 reads every     Left open. Same weights, and
       direct sends off at             send back from the bank, and the    the specification gives no
       ``u_tile2``                     interval becomes 3,328.             figure for the chain's latency.
108    ``irc_residual_feeder.sv:293``  ``power_valid`` is high for one     Proved equal.
       reset value of                  cycle after reset, when the power
       ``power_valid`` inverted        registers hold their reset values,
                                       so bank 0's sum gains zero.
=====  ==============================  ==================================  ===============================

Proofs
------

``make -f scripts/Makefile.checks mutant-equivalence`` runs
``scripts/mutant_equivalence/prove.py``. For each survivor it adds one signal
to a copy of the enclosing file: the condition under which the mutated signal
differs from the original, or under which a difference would reach what reads
it. Added lines can model the mutant beside the original for that (survivors
8, 27 and 92). Yosys reads the enclosing module, moves every flop behind a
clock gate onto an enable, writes an AIGER file with that signal as its only
output, and ABC's ``pdr`` proves that no input sequence from a start of zeros
ever raises it. Black boxes are cut out, so their outputs are free inputs.
Proofs that rest on the functional mode ignore every cycle after
``scan_en`` has risen. A witness, a condition that holds in the first cycle,
must be reached first, so a signal left unwired cannot pass.

A survivor that holds only because of where a tile copy stands at the top is
proved on a wrapper that the script writes from ``irc_top.sv``. The wrapper
places the named copies exactly as the top does, with the same constants on
their tied ports (``tile_index``, tile 0's incoming chain and tile 7's
outgoing credits), and joins two named copies where the top joins them. Every
other input stays free, so no behaviour of another module is assumed. The
generated source is kept in the proof's work folder (``proof_u_tile0.sv``).

=========  ===================  ==================================  ============
Survivor   Module               Property                            Result
=========  ===================  ==================================  ============
8          irc_channel_buffer   After a read, the register that     proved
                                reloads every cycle holds the
                                original's word
8          irc_top              The channel feeder takes a word     undecided
                                only in the cycle after its         (600 s)
                                buffer's data register loaded
17         irc_top              ``send_permit`` low while idle      proved
27         irc_tile_engine      OR of ``ticket_finish`` unchanged   proved
92         irc_tile_engine      No added write of set 3's           proved
                                magnitude is left when context 3
                                takes a triangle step's gain
104        irc_tile_engine      Context 1 never holds a row         proved
                                elimination
108        irc_residual_feeder  The cycle after reset adds a zero   proved
                                power to bank 0 and is no first
                                or last snapshot
96         u_tile0 in irc_top   Tile 0 never starts a row update    proved
                                                                    (0.4 s)
93         u_tile4 in irc_top   Slot 1's back-update count of       undecided
                                column 4 never reaches 4            (900 s)
24         u_tile0 and u_tile1  Every row update that ends at tile  undecided
                                1 is of block column 0              (900 s)
25         u_tile7 in irc_top   No result of row 27 is written at   undecided
                                tile 7                              (900 s)
=========  ===================  ==================================  ============

These four were run with ``--work build/equivalence-top-tiles --timeout
900``, each in its own process and at most four at a time. The whole run of
96 takes 83 s, most of it in Yosys. The properties of 93 and 25 rest on the
functional mode, because ``scan_en`` opens the gates of the feed buffer's
entries and loads them with words that address another tile. Without that
restriction both were also undecided after 900 s. A trial of 24 with ABC's
``scorr`` ahead of ``pdr`` did not get through ``scorr`` in 900 s.

Each property was also run once against a mutant that is not equal, and was
reached there: 108 in any cycle but the one after reset, and the data
register of 8 with a read flag stuck at 0 (``build/negative``). The same
check for the three engine properties (27 modelled as the caught mutant 29,
92 with the first product's restart lost, and 104 on context 4) did not reach
its trace within a few minutes and was stopped, so it is not shown.

The false version of 96 is the same property on tile 1 as placed, whose chain
input is free at the wrapper. ``pdr`` gave no verdict on it in 900 s, and
ABC's ``bmc3`` reached it at frame 32 in 20 s (``build/negative-top-tiles``).
The proof of 96 therefore rests on tile 0's placement, its index and its tied
chain input, which the bare tile module does not have.

The other survivors rest on facts that no tile copy holds by itself. 97 needs
the sequencer's credits, and 103 and 105 what the engine later reads from the
bank. At the top the tiles are cut out, and in a tile those inputs are free,
so the project's proof cannot state them as it is.

The tile's survivors 8, 14, 23 and 28 have proofs of their own in the same script (The tile's own
draw), and ``--survivors "tile 8"`` runs one of them.

Left open
---------

With 17 and 27 proved, 27 of the 30 general mutants are caught or proved, but
the check counts only its own proofs, so the item stays at 25 of 30 against
26. The three other general survivors (8, 24 and 25) are equal by reading, and
8 is proved for its data register alone. The proofs of 24 and 25 on their
placed tiles are undecided after 900 s. In the control draw 92, 96, 104 and
108 are proved, so 14 of 20 are caught or proved, which meets the bar of 14,
though the check still counts 10. Of the rest, 93, 97, 103 and 105 are equal
by reading, the proof of 93 is undecided after 900 s, and 101 and 107 change
only timing that the specification gives no figure for. No
survivor of the top could be caught by a test.

Repeated with sign-off 1.6d
---------------------------

The tool items were tried again at commit 1820d7a, whose RTL and bench are
those of the release, with ``signoff run signoff/irc_tile.toml --only mutants
-j 4`` (612 s) and ``signoff run signoff/irc_top.toml --only mutants -j 3``
(1,200 s), each to a folder of its own. The version is the one that judged the
release, and both levels drew the same mutants and left the same survivors:

=========================  =========================================
Level and draw             Caught (proved by the check)
=========================  =========================================
Tile, general              25 of 30 (1, mutant 11)
Tile, control              16 of 20
Top, general               25 of 30 (0)
Top, control               10 of 20 (0)
=========================  =========================================

The top's report still gives no proof of any survivor, and the tile's proofs
of 8, 14, 23 and 28 still do not finish, so the rows in ``signoff/pending``
stand as they are.

The tile's own draw
-------------------

The whole sign-off run of ``irc_tile`` at commit 38cfd8b draws its own mutants in the tile, with
the top's bench around it and every tile instance mutated: 24 of 30 caught in the general draw and
one more proved equal by the check itself (80% against 85%, since the check counts its proofs
apart), and 15 of 20 in the control draw (met). The run's mutant folder was kept, and each survivor
was read at its line in the mutated netlist. The bench was then compiled from that folder's
``mutated.v`` with the same simulator command line and the present testbench, and run with
``+signoff_mutant=N`` (``-1`` or no plusarg selects none).

===  ===============================  ====================================  ===============================
#    Mutation                         Stimulus that shows it                Test or reason
===  ===============================  ====================================  ===============================
1    ``irc_tile_bank_port.sv:250``,   None in the simulator. The index      None possible. Under the
     bit 9 of the index of            becomes the signed 10-bit value       language's rules the read is
     ``buffer[drain_next*64 +: 64]``  ``{1, drain_next, 6'b0}``, which      out of range, so no proof can
     set                              lies below the 512-bit buffer, but    hold. A trial of the proof
                                      the simulator keeps only the 9 bits   script on the bank port gave no
                                      that the buffer needs and reads the   verdict.
                                      same word.
5    ``irc_tile_rsqrt.sv:159``, bit   A pivot whose 28 bits below t lie     ``edges``, groups 6 to 9 (the
     21 of ``low_product`` held at 0  within 2^21 above the rounding tie,   41 pivots of [2^14, 2^15) with
                                      with bit 21 of the low partial        t just above a tie and rm
                                      product set. The lost carry lowers t  moving with t). It fails at
                                      by one and raises rm by one, at 19    group 6, beat 0.
                                      of 41 such pivots (16698 is one).
8    ``irc_tile_gated_array.sv:30``,  None. The entry differs only until    Proved by ``prove.py``
     reset value 4 of entry 4 of      its first write, and the buffer       (survivor ``tile 8``, pdr 177 s
     slot 1's receive buffer          never shows it at its head before     on the tile with its MAC cell,
                                      that.                                 lanes and root cut out).
14   ``irc_tile_engine.sv:1762``,     None. The result write differs only   Proved (``tile 14``, 0.1 s on
     ``scan_kind`` held at 0 in the   when a chain update of context 6      the engine).
     result write of ``ctx_scan[6]``  ends without going on into its
                                      triangle. The context is then idle,
                                      and its next start writes
                                      ``ctx_scan`` again.
23   ``irc_tile_engine.sv:1615``,     None. ``ctx_column[3]`` is read only  Proved (``tile 23``, 0.8 s).
     reset value 4 of                 for a job of context 3, and its
     ``ctx_column[3]``                first start writes it.
28   ``irc_tile_engine.sv:1689``,     None. The write condition, the last   Proved (``tile 28``, 67 s).
     ``CTX_DRAIN`` case forced in     product of a step of context 7 held,
     ``ctx_fixup_shift[7]``           holds only in ``CTX_DRAIN``.
===  ===============================  ====================================  ===============================

Every row was run on ``edges`` with its mutant, and 5 fails there from the first tie-pivot group::

   BENCH FAIL edges cycle 24977: group 6 beat 0 (block 7 column 0): wgt_data 4570cf131184d807ada8dc8f1640eae3
   expected 456ecf151184d807adaadc8f163eeae4, wgt_exponent ff expected ff, wgt_last 0 expected 0

``edges`` passes without a mutant, and the bench runs of both levels pass (``signoff run
signoff/irc_top.toml --only lock,design,bench -j 4``, and the same for ``irc_tile``). The pivot
groups went into ``edges`` rather than a test of their own, because the design check allows at most
12 bench runs. With survivor 5 caught, the general draw reaches 25 of 30 by tests (83%), still one
short of its bar. The other five are equal at every output and four of them now have a proof, but
the check counts only its own proofs (none of its proofs of these finished), and the simulator
hides survivor 1 altogether. A false version of the proofs of 8, 23 and 28 (the entry, context or
state changed) is reached; that of 14 gave no verdict in 600 s.

Control survivors
~~~~~~~~~~~~~~~~~

The tile's design list now also runs ``stall`` and ``gaps``, as the top's does. ``stall`` catches
control mutant 95 (``irc_tile_engine.sv:1276``) through the weight output's assertion at line 387.
The other four change nothing that the bench can see:

====  ==============================  ========================================================
#     Mutation                        Reason
====  ==============================  ========================================================
96    ``irc_tile_bank_port.sv:67``,   Timing only. The yield count then runs 1, 3, 1, 3, so
      bit 0 of ``slot_count``         the tile leaves every other cycle idle while
      inverted                        ``bank_yield`` is high, which the specification allows.
                                      The workload interval becomes 3,315 cycles (3,329
                                      without the mutant).
98    ``irc_tile_engine.sv:1828``,    A NOISE word of slot 0 is taken while the slot is still
      ``active[0]`` held at 0 in      active. The sequencer admits a group only after the last
      ``feed_noise``                  beat of the slot's group has left the weight output,
                                      long after every tile closed the slot, so no input
                                      sequence at the top reaches it.
106   ``irc_tile_engine.sv:1955``,    ``snap_word`` of one slot stays 0. A covariance row
      ``snap_word + 0``               opens only while no row of its slot is issuing, and the
                                      word at the head after a row's sixth word is the next
                                      port's first, so the count decides nothing.
108   ``irc_tile_rsqrt.sv:111``,      ``partial_valid`` is not reset. It follows ``multiply``,
      reset of ``partial_valid``      which is low from the first reset cycle on, and every
      removed                         reset lasts many cycles.
====  ==============================  ========================================================

The proofs of 98 and 106 need the top, because a lone tile can be fed a NOISE word early or a port
of fewer than six words, and were not tried.

Latency-fix RTL
---------------

Run: ``make signoff`` from a clean checkout, started at commit 91db595 and fast-forwarded to
9ef8558 during the tile's run; the top's draws were also run by CI at commit ca45fa7, whose RTL
is the same. The checks drew the same changes as before, most under new numbers at the tile,
because the RTL's line numbers moved.

At the tile, 25 of 30 of the general draw are caught and 11 is proved equal by the check. Of the
survivors, 8, 14 and 27 make the changes of 8, 14 and 28 above, and
``make -f scripts/Makefile.checks mutant-equivalence`` proves them equal again on this RTL; 1 is
the simulator's dropped index bit as before. The reset value of ``ctx_column[3]``, 23 before, is
now set aside by the check's rule as 22. Survivor 30 is new:

====  ==============================  ========================================================
#     Mutation                        Reason
====  ==============================  ========================================================
30    ``irc_tile_engine.sv:2013``,    When a diagonal row's context finishes, the busy bit of
      bit 0 of the row compare's      the row next to it is cleared instead of its own. Not
      constant inverted in            proved, and no test yet catches it; it was not read in
      ``row_busy``                    full.
====  ==============================  ========================================================

The control draw passes at 15 of 20 (bar 14). Its survivors are 96, 98, 106 and 108 above, now
97, 99, 107 and 109, and 95: ``start_valid`` held at 0 in the term of ``send_direct`` that keeps
a finished row from the send register while a read-back of the same slot starts. It survives
every bench run and the tile port check, and was not read in full.

At the top both draws are unchanged: 25 of 30 and 10 of 20 caught, with the same survivors.
Control mutant 107 (direct sends off at tile 2) breaks the send rule of the specification's
Latency fixes section, and a copy of the RTL with its change fails the tile port check in every
run (``latency-fixes.rst``), but sign-off's bench may not reach inside the tiles, so the
draw still counts it as a survivor. A copy with mutant 101's change at tile 0 passes every run
with the same 3,296 cycles a group, so it stays uncaught. The own proofs were run again at commit
4810a25 (118 minutes): 17, 27, 96, 104 and 108 at the top and the tile's 8, 14, 23 and 28 hold,
and the data register of 8. The proof of 92 (the magnitude enable of set 3 at tile 7), which held
before, is undecided after 1,200 s on this RTL, so 13 of the top's 20 control mutants are caught
or proved. The feeder part of 8 and the proofs of 24, 25 and 93 are undecided as before.

Release 1.2
-----------

Release 1.2 changes tests and records only. The tile's RTL gains four assertions of the
specification's send and start rules (Latency fixes, Rule assertions), which every bench run at
both levels holds, and the tile's sign-off plants four faults that break them. Synthesis of the
tile gives the same netlist as before, byte for byte, so the draws are those of release 1.1: a
run of ``signoff run signoff/irc_tile.toml --only mutants -j 3`` at commit 4bfb55e drew the same
50 mutants and left the same survivors (1, 8, 14, 27 and 30 in the general draw, 95, 97, 99, 107
and 109 in the control draw). Release 1.2's ``make signoff`` at commit 621ebfd then drew, at both
levels, the same mutants with the same verdicts as release 1.1's judged run, line for line in
``mutants.csv``: at the tile 25 of 30 (11 proved by the check, 22 set aside) and 15 of 20, at the
top 25 of 30 and 10 of 20.

Rule assertions
~~~~~~~~~~~~~~~

Each planted fault is run by sign-off's ``faults`` check and fails all 12 bench runs on the
assertion of its rule (``signoff run signoff/irc_tile.toml --only faults -j 4`` at commit
c2d8a78, 168 s):

=============================  ====================================  ================================
Fault                          Rule broken                           Assertion that fails
=============================  ====================================  ================================
``direct_send_off``            Tile 2 reads every send back          ``send_at_once``, tile 2
``send_out_of_order``          A row enters the send register        ``send_only_when_due``, tile 2
                               before the rows above it are sent
``triangle_highest_due``       The highest due column's triangle     ``triangle_lowest_due``, tile 0
                               starts
``triangle_waits_for_reads``   A due triangle waits for every read   ``triangle_due_served``, tile 0
                               of its slot
=============================  ====================================  ================================

The mutant check reads the RTL without its assertions and flattens the level that it mutates
(``signoff help function``, mutants). A drawn mutant inside a tile therefore runs with no tile
assertion at either level, and only the bench and, at the tile's level, the top's own
assertions can catch it. The assertions were run against copies of the RTL with the changes of
the send and start survivors instead (throw-away copies, bench check only):

=====  ==============================================  =========================================
#      Change copied into the RTL                      Result
=====  ==============================================  =========================================
107    Direct sends off at tile 2 (top's draw)         ``send_at_once`` fails in all 12 runs. At
                                                       the ports it changes only the interval.
95     ``start_valid`` dropped from the term of        All 12 runs pass. The case that it
       ``send_direct`` that holds a finished row or    changes, a column of y that finishes in
       column while a read-back of its slot starts     the cycle in which a read-back of its
       (tile's control draw)                           slot starts, arises in no run.
101    Tile 0's back-triangle search keeps the column  All 12 runs pass, with every rule
       found above (top's control draw, as copied at   assertion.
       release 1.1)
=====  ==============================================  =========================================

Survivor 30
~~~~~~~~~~~

When a diagonal row's context finishes, the mutant clears the busy bit of the row next to it
instead of its own. A stuck busy bit is harmless, since that row is already updated and
eliminated. The neighbour's early clear matters only if that row's update from block ``J-2`` is
still in flight and block ``J-1``'s beat of the same row is waiting at the head of the beat
stream, so that a second update starts before the first writes back. A copy of the RTL with
the mutant and probes on both conditions showed the early clear catching an operation in flight
15 to 153 times a run, mostly the neighbour's own elimination and otherwise the row's last
update. In 4 cases (``edges``, ``gaps`` and ``muted``, all at tile 5) it caught block ``J-2``'s
update, and block ``J-1``'s beat then came at least 125 cycles after the write-back. No second
update ever started. Three searches for an input sequence that opens the window followed, each
on the mutant with the same probes:

===  ============================================================  =====  ==========================
#    Search                                                        Runs   Closest approach
===  ============================================================  =====  ==========================
1    Second group admitted 2,000 to 6,200 cycles after the first,  421    next beat 99 cycles after
     in 10-cycle steps                                                    the write-back
2    Random case data, two group spacings, input gaps of 0 to      2,100  71 cycles
     90%, random ``wgt_ready`` stalls and holds of up to 8,000
     cycles, 2 to 6 groups
3    Guided search from the best settings of 2                     1,256  110 cycles
===  ============================================================  =====  ==========================

No run failed. The window stays shut because block ``J-1``'s beat of a row is made by tile
``J-1`` from block ``J-2``'s beat of that row, which reaches tile ``J-1`` two cycles before tile
``J``. Tile ``J-1`` then updates the row and runs four elimination steps, at least 158 cycles in
every case measured, while tile ``J``'s update of the same row lasts 31 to 122 cycles and starts
within 2 cycles of the beat's arrival in nearly every case. A group is admitted only once its
data is staged and a low ``wgt_ready`` never holds the relay, so the ports move only admission
times and output stalls, and the engine's timing does not depend on the data. A lone tile with
free inputs can order its beats as the chain never does, so no proof on the tile can hold. The
survivor stays listed (``signoff/pending``). An assertion that a row's busy bit is set while a
context holds an operation of that row fails on the mutant in every run, but the check would not
see it, for the reason above, so none was added.

The top's survivors read again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor of the top that no proof covers was read again in full, at its line in the RTL
and in the judged run's mutated netlist. The judged run's mutant bench was run with
``+signoff_mutant=N`` on all 12 bench runs for each (84 runs, all pass), and a throw-away copy of
the RTL and bench with a bound checker asserted the fact that each reason rests on, over the
same 12 runs, with no failure. Each checker was run once in a wrong form and fired. No input
sequence at the ports changes an output for any of them, with ``scan_en`` low, so no test was
added:

=====  ====================================  ==================================================
#      Mutation                              Why no input shows it
=====  ====================================  ==================================================
8      ``irc_channel_buffer.sv:30``,         The data register reloads the SRAM's read
       ``read_issued`` stuck at 1 in         register in every cycle. That register changes
       ``u_chbuf1``                          only on a read, so the two differ only between a
                                             reset and the first read after it. The feeder
                                             takes a word only two cycles after a read made
                                             since that reset.
24     ``irc_tile_engine.sv:2090``,          Tile 0's chain input is tied idle and its beats
       ``ctx_column == tile_index - 1``      carry block column 0, so every row update at tile
       stuck at 1 at ``u_tile1``             1 is of block column 0.
25     ``irc_tile_engine.sv:2084``, bit 0    The mutated compare is that of row 26, which now
       of ``result_row`` stuck at 0 at       also matches row 27. Covariance rows, row updates
       ``u_tile7``                           and eliminations at tile 7 all lie in rows 28 to
                                             31.
93     ``irc_tile_engine.sv:2074``, bit 2    Tile 4 takes back updates of blocks 5 to 7 only,
       of ``back_applied`` stuck at 0 at     and an update starts only at a count of 7 less
       ``u_tile4``                           its block, so the count never passes 3.
97     ``irc_tile_engine.sv:1964``,          Slot 0's SNAP counter also counts slot 1's words.
       ``ctx_slot[issue_context]`` stuck     Slot 1's count matters only while its covariance
       at 0 at ``u_tile2``                   row issues, which already blocks a new one, and
                                             slot 1's words never arrive while slot 0 needs
                                             its count, because the feed buffer is in order
                                             and the sequencer waits for a credit per word.
103    ``irc_tile_engine.sv:1813``, entry    The mutated write is that of context 2, which
       compare stuck at 1 in ``row_values``  takes column operations only. A pivot request
       at ``u_tile5``                        names contexts 4 to 7 alone, so the write never
                                             happens. (The reason given above for 103 at
                                             38cfd8b was that of an earlier draw's mutant.)
105    ``irc_tile_engine.sv:2154``,          A read-back no longer sets ``send_is_row``. Each
       read-back capture off for             group's first row leaves directly and sets it,
       ``send_is_row`` at ``u_tile0``        and no y send starts before every row is sent.
                                             In the y phase ``next_send`` may count up to 40,
                                             and only its bit 5 is read there.
=====  ====================================  ==================================================

The reasons for 8, 93 and 97 do not hold once scan can load the flops. The bench never makes
tile 0 read a row back, so the row half of the reason for 105 rests on reading alone. None of
these was given to the project's proof script again, since the proofs of 8's feeder part, 24,
25 and 93 stayed undecided at release 1.1, and the check counts all seven as survivors.

Release 1.3
-----------

Release 1.3 gates the clocks of the engine's storage registers and of every SRAM (specification,
RTL freeze), which moves lines and adds gate enables, so both levels draw again. The bench is
locked, so no test was added. Runs: ``signoff run signoff/irc_tile.toml --only lock,design,mutants
-j 3`` (741 s) and ``signoff run signoff/irc_top.toml --only lock,design,mutants -j 3`` (1,161 s)
at commit e6d6590, and the own proofs with ``python3 scripts/mutant_equivalence/prove.py``.

===========  ===========  ============  ==============================  =====
Level        Draw         Caught        With the own proofs             Bar
===========  ===========  ============  ==============================  =====
Tile         General      25 of 30      29 of 30                        26
Tile         Control      16 of 20                                      14
Top          General      25 of 30      27 of 30                        26
Top          Control      11 of 20      14 of 20                        14
===========  ===========  ============  ==============================  =====

Most survivors are release 1.2's mutants under new numbers. Each was matched to release 1.2's
``mutants.csv`` by its change, with line numbers left out:

=======  ===================  ===========================================================
Level    Now (release 1.2)    Change
=======  ===================  ===========================================================
Tile     1 (1)                bit 9 of the pair buffer's index constant, which the
                              simulator drops
Tile     8 (8)                reset value of entry 4 of slot 1's receive buffer
Tile     14 (14)              ``scan_kind`` held at 0 in the result write of ``ctx_scan``
Tile     24 (22, set aside)   reset value 4 of ``ctx_column[3]``
Tile     29 (27)              ``CTX_DRAIN`` case match forced for ``ctx_fixup_shift[7]``
Tile     94 (95)              ``start_valid`` held at 0 in ``send_direct``
Tile     96 (97)              ``slot_count[0]`` of the bank port inverted
Tile     98 (99)              ``active[0]`` held at 0 in ``feed_noise``
Tile     107 (107)            SNAP word count step
Top      8, 17 (8, 17)        channel buffer read flag, channel feeder ``send_active``
Top      25, 26, 28           tile 1's ``updated`` column compare, tile 7's row 26
         (24, 25, 27)         compare, tile 4's ``ctx_slot`` read in ``ticket_finish``
Top      92, 93, 96, 97, 101  as in release 1.2
Top      103, 104, 106, 107   reset of ``ctx_entry[1]`` at tile 2, ``send_is_row``
         (104, 105, 107,      capture at tile 0, direct sends off at tile 2,
         108)                 ``power_valid`` reset of the residual feeder
=======  ===================  ===========================================================

Release 1.2's survivor 30 of the tile (the row compare of ``row_busy``) and 109 (the rsqrt's
``partial_valid`` reset) and the top's 103 (``ctx_offset`` compare at tile 0) are no longer
drawn. The tile's 24 was set aside by the check's rule in release 1.2 and now survives.

The own proofs ran again on this RTL and hold: ``tile 8``, ``tile 14``, ``tile 24`` and
``tile 29`` (the tile's draw), and 17, 28, 96, 103 and 107 (the top's). The proofs of the top's
8, 25, 26 and 92, undecided on release 1.2's RTL, were not run again. The gating leaves the logic
around every top survivor as it was, apart from survivor 8's channel buffer, whose macro is now
clocked only when enabled. A macro that is not enabled keeps its read word, as the ungated one
did, so 8 still differs only before the first read after a reset. The reasons of release 1.2
below stand for the others under their new numbers.

The check proves one more general mutant of the tile equal (11), which it draws beside the 30.
The tile's general draw stays one short of its bar of 26 by tests, and only survivor 1 is left
once the own proofs are counted. Survivor 1 is equal only because the simulator drops the index
bit, so a test cannot catch it and no proof of the RTL holds.

Release 1.4
-----------

Release 1.4 changes the register port's start condition (specification, RTL freeze) and the
locked bench's ``reset_reg`` run. The judged run at commit 005329a drew the same mutants at both
levels and left the same survivors under the same numbers: tile 25 of 30 (survivors 1, 8, 14, 24
and 29, 11 proved by the check) and 16 of 20 (94, 96, 98 and 107); top 25 of 30 (8, 17, 25, 26
and 28) and 11 of 20 (92, 93, 96, 97, 101, 103, 104, 106 and 107). No survivor lies in the
register port. Of the own proofs that hold, only that of the top's 17 reads the register port's
source; it ran again on this RTL (``python3 scripts/mutant_equivalence/prove.py --survivors 17``)
and holds. The part of 8's proof that reads the whole top, undecided on release 1.2's RTL, was not
run again. The other proofs read sources that release 1.4 leaves unchanged and were not run
again.
