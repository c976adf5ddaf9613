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

=====  ==============================  ==================================  ===============================
#      Mutation                        Why no run sees it                  Answer
=====  ==============================  ==================================  ===============================
8      ``irc_channel_buffer.sv:30``,   The data register then reloads      None possible: equal at every
       ``ce & ~we`` stuck at 1 for     every cycle, but the channel        output.
       ``u_chbuf1.read_issued``        feeder takes a word only two
                                       cycles after its read, when the
                                       register holds that word either
                                       way.
17     ``irc_channel_feeder.sv:194``,  ``send_permit`` never rises while   Proved equal by
       ``send_active`` stuck at 1 in   ``send_active`` and                 ``make mutant-equivalence``
       ``send_issue``                  ``issue_finished`` are both low.    (proved again on this RTL).
24     ``irc_tile_engine.sv:2080``,    Every row update at tile 1 comes    None possible: equal at
       ``ctx_column == tile_index -    from block column 0, so the         tile 1.
       1`` stuck at 1 at ``u_tile1``   compare is always true there.
25     ``irc_tile_engine.sv:2074``,    The compare with row 26 then also   None possible: equal at
       bit 0 of ``result_row`` stuck   matches row 27, and tile 7 holds    tile 7.
       at 0 at ``u_tile7``             only rows 28 to 31.
27     ``irc_tile_engine.sv:1558``,    Only the OR of ``ticket_finish``    None possible: equal at every
       ``ctx_slot[index]`` read for    is used (it advances the serving    output.
       the neighbouring context at     ticket), so the slot bit that is
       ``u_tile4``                     set does not matter.
=====  ==============================  ==================================  ===============================

Control survivors
-----------------

=====  ==============================  ==================================  ===============================
#      Mutation                        Why no run sees it                  Answer
=====  ==============================  ==================================  ===============================
92     ``irc_tile_mac_cell.sv:223``,   Set 3's magnitude at tile 7 also    Not traced further.
       ``valid && measure`` stuck at   loads in cycles without a
       1 at ``u_tile7``                measured product. No run differs.
93     ``irc_tile_engine.sv:2064``,    Tile 4 applies blocks 7 to 5, so    None possible: equal at
       bit 2 of ``back_applied``       its count never passes 3.           tile 4.
       stuck at 0 at ``u_tile4``
96     ``irc_tile_engine.sv:1838``,    Tile 0 has no chain input and       None possible: equal at
       ``start_kind == OP_RUPD``       never starts a row update.          tile 0.
       stuck at 0 at ``u_tile0``
97     ``irc_tile_engine.sv:1954``,    Slot 1's SNAP words count in slot   None possible: the next
       ``ctx_slot[issue_context]``     0's counter. The two slots'         group's NOISE word, which
       stuck at 0 in ``snap_word`` at  covariance words never interleave   clears the count, follows the
       ``u_tile2``                     and each port has six, so the       CHAN words, and tile 2's own
                                       count is 0 at every port's first    CHAN words fit in its buffer
                                       word, and an open row already       only once it has taken every
                                       stops a second one.                 SNAP word.
101    ``irc_tile_engine.sv:1368``,    Timing only: the workload's         None: the bench holds the
       back-triangle search at         interval becomes 3,362 cycles       interval to 5% of the schedule
       ``u_tile0``                     (3,329 unmutated).                  model's 3,237, and the
                                                                           specification gives no closer
                                                                           figure.
103    ``irc_tile_engine.sv:1803``,    At tile 5 the pivot is also         Not traced further.
       entry compare stuck at 1 in     written into one more entry of a
       ``row_values`` at ``u_tile5``   context's row values at the
                                       reciprocal square root step. No
                                       run differs.
104    ``irc_tile_engine.sv:1617``,    ``ctx_entry`` of context 1 is       None possible, by reading:
       reset of ``ctx_entry``          cleared in every cycle outside      context 1 takes only
       inverted at ``u_tile2``         reset.                              covariance rows.
105    ``irc_tile_engine.sv:2144``,    A beat read back from the bank no   None possible: the first row
       read-back capture off for       longer sets ``send_is_row``. That   of a group leaves directly,
       ``send_is_row`` at ``u_tile0``  matters only for a row read back    since no send waits ahead of
                                       right after a ``y`` column, and     it. In an exploration copy of
                                       a ``y`` column counted as a row     the bench (not committed)
                                       only moves the count past 32.       tile 0 read back 2 to 8 beats
                                                                           in every pair of groups.
107    ``irc_tile_engine.sv:2105``,    Timing only: tile 2 reads every     None: same weights, and the
       direct sends off at             send back from the bank, and the    interval moves by one cycle.
       ``u_tile2``                     interval becomes 3,328.
108    ``irc_residual_feeder.sv:293``  ``power_valid`` is high for one     None possible: equal at every
       reset value of                  cycle after reset, which adds the   output.
       ``power_valid`` inverted        reset product of zero to bank 0's
                                       reset sum of zero.
=====  ==============================  ==================================  ===============================

Proofs
------

``make -f scripts/Makefile.checks mutant-equivalence`` runs
``scripts/mutant_equivalence/prove.py``. For each survivor it adds one signal
to a copy of the mutated file: the condition under which the mutated signal
differs from the original. Yosys reads the enclosing module, moves every flop
behind a clock gate onto an enable, writes an AIGER file with that signal as
its only output, and ABC's ``pdr`` proves that no input sequence from a start
of zeros ever raises it. Black boxes are cut out, so their outputs are free
inputs. A witness, a condition that holds in the first cycle, must be reached
first, so a signal left unwired cannot pass. Survivor 17's proof holds on the
rebuilt RTL (``--work build/bench-mutants/equivalence``, a few seconds).

Left open
---------

With survivor 17 proved, 26 of the 30 general mutants are caught or proved,
but the check counts only its own proofs, so the item fails at 25. The four
other general survivors (8, 24, 25, 27) are equal to the RTL by reading. The
project's proof does not settle them: 8 changes a register that only a later
cycle reads, 24 and 25 hold only for the beats that reach the tile through
the chain, and in 27 the mutated signal differs while its OR does not. The
control draw is four short: six of its survivors are equal by reading, two
change only timing, and two (92 and 103) were not traced. The rows in
``signoff/pending`` still name the old engine's survivors.

The tile's own draw
-------------------

The whole sign-off run of ``irc_tile`` at commit 38cfd8b draws its own mutants in the tile, with
the top's bench around it: 24 of 30 caught in the general draw and one more proved equal by the
check itself (80% against 85%), and 15 of 20 in the control draw (met). The general survivors are
1 (``irc_tile_bank_port.sv:250``, a bit of the drain offset constant), 5 (``irc_tile_rsqrt.sv:159``,
bit 21 of ``low_product`` under reset), 8 (``irc_tile_gated_array.sv:30``, the reset value of a
receive buffer entry), 14 and 23 (the scan and column fields that a context is given at its
start) and 28 (``irc_tile_engine.sv:1689``, the case of ``CTX_DRAIN`` in ``ctx_fixup_shift``).
They were not yet read at their lines nor answered with tests.
