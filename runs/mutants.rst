Mutants
=======

Run: ``signoff run signoff/irc_top.toml --only mutants -j 4 --out
build/mutants/run2`` at commit 0c865cf (1,047 s on four cores), on the RTL
with the second structure's tile interface. The testbench is the one of
commit d604a48, unchanged since.

Result
------

==========================  ============  =====  ========
Draw                        Caught        Bar    Verdict
==========================  ============  =====  ========
General, at 051f3f7         22 of 30      26     fail
General, at 0c865cf         24 of 30      26     fail
Control, at 0c865cf         14 of 20      14     pass
==========================  ============  =====  ========

The draw follows each expression's text, so the RTL change moved it: the
START word is gone, and with it the survivor that held the chain credits'
allowance open on every feed word. The check's own proof that a survivor
changes no output does not run on the flattened top ("the design is too
large"), so each survivor below is answered by a test, by the project's own
proof, or not at all.

General survivors
-----------------

=====  =====================================  =============================================
#      Mutation                               Answer
=====  =====================================  =============================================
4      ``!read_hold`` stuck at 0 in           Open. Changes no output by reasoning: with no
       ``u_tile0.u_bank_port.issue_read``     hold the limit is the end of the row panel
                                              (slot base plus 64 at tile 0), and tile 0
                                              never reads above it. The proof in
                                              ``irc_tile`` with ``tile_index`` tied to 0
                                              was undecided after 25 minutes of ``pdr``
                                              and 15 of ``dprove``.
10     ``ce & ~we`` stuck at 1 for            Open. The data register reloads every cycle,
       ``u_chbuf1.read_issued``               but a word is taken only in the cycle after
                                              its read, when both registers hold it. The
                                              proof of two copies of ``irc_top`` was
                                              undecided (see below).
17     ``send_active`` stuck at 1 in the      Proved equal to the RTL (see below), listed
       channel feeder's ``send_issue``        in ``signoff/pending`` as ``tool:``.
21     bit 4 of ``credit_out``'s reset        Open. A spare slot-0 feed credit for tile 4
       value in ``u_feed_east``               after reset. It matters only if tile 4's
                                              slot-0 feed buffer holds 16 words when the
                                              sequencer sends it another one.
27     ``count`` compare in ``RENORM_RUN``    Left: it only slows the workload, and the
       of ``u_tile1``                         engine is about to be rebuilt.
29     ``beat_exponent[4]`` inverted on       Open. Changes no output by reasoning: each
       each row beat at ``u_tile4``           ``y`` beat rewrites the exponent before it is
                                              used, and no row beat comes between the
                                              ``y`` beats of one block. The order comes
                                              from the chain input, so no proof in the
                                              tile can hold.
=====  =====================================  =============================================

Survivor 21 was looked at for a stimulus. In an exploration copy of the
bench (not committed) that watched the feed buffers, tile 4's buffers peak
at 11 of 16 words in the smoke, random and inflight runs, and the
sequencer's slot-0 count for tile 4 never reaches zero after reset. Only
tile 0, which takes every port's SNAP words, fills its buffer. On the first
structure (commit 051f3f7) the same mutant sat at tile 3; there even a bank 3
that yielded in every cycle left tile 3 at most 3 cycles behind tiles 0 to 2,
where an overflow needs about 6 (the credit's way back to the sequencer and
the word's way out). No run of the bench reaches the state, so no test was
added. The RTL's own assertion that no credit count passes 16 fails in the
first cycle after reset on the mutated RTL, but the mutant check reads the
RTL without assertions.

The control draw passes. Its survivors are 93, 95, 97, 102, 104 (``!feed_select``
stuck at 1 in ``u_tile1.u_chain.group_start``) and 107, which only slows the
workload.

Proofs
------

``make -f scripts/Makefile.checks mutant-equivalence`` runs
``scripts/mutant_equivalence/prove.py``. For each survivor it adds one signal
to a copy of the mutated file in ``build/mutants/equivalence``: the condition
under which the mutated signal differs from the original. Yosys reads the
enclosing module, moves every flop behind a clock gate onto an enable (a
gated flop loads when the gate's enable or test enable is high), writes an
AIGER file with that signal as its only output, and ABC's ``pdr`` proves that
no input sequence from a start of zeros ever raises it. Black boxes are cut
out, so their outputs are free inputs. The mutant then takes the same steps as
the original in every reachable state, and no output can differ. A witness,
a condition that holds in the first cycle, must be reached first, so a signal
left unwired cannot pass.

========  ==========================  =================================  =======
Survivor  Module                      Property                           Result
========  ==========================  =================================  =======
17        ``irc_top``, tiles and      ``send_permit`` never high while   proved
          SRAMs free                  ``send_active`` and
                                      ``issue_finished`` are both low
========  ==========================  =================================  =======

Survivor 17's proof takes about 4 s. On the draw at 051f3f7, survivor 28 (bit
3 of ``14 - column_root_shift`` stuck at 1) was proved the same way in
``irc_tile_engine`` at one MAC cell, in 41 s: the root shift never reaches 7.
It is not in the present draw.

Survivor 10 changes a register's value, not a signal that the rest reads, so
it needs two copies of ``irc_top`` with the tiles and SRAMs turned into ports.
ABC's ``dprove`` left that miter undecided after 369 s, and ``pdr`` on its
reduced miter after 20 minutes. An undecided result is not a proof, so 10
stays open, as does 4.

Left open
---------

With 17 proved, 25 of the 30 general mutants are caught or proved, one short
of the bar. The check stays open in ``signoff/pending``: the row for the
general draw's item starts with ``tool:`` and names survivor 17's proof and
the four open survivors, and the row for the whole check stays. A repeat of
the run at commit d12f6e7 (``--out build/mutants/run3``, same RTL and bench,
1,076 s) drew the same mutants, caught the same 24 and showed the ``tool:``
row against the general item.
