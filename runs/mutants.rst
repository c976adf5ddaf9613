Mutants
=======

Run: ``signoff run signoff/irc_top.toml --only mutants`` at commit 6ea6730
(about 19 minutes on four cores), after commit d52b4c8 made the check run at
all.

Cause of the first failure
--------------------------

The first runs stopped before any mutant: with no mutant on, the bench failed
on the design as the mutant check reads it. Its Yosys step turns a write to a
part-select at a variable offset (``v[i*32 +: 32] = d``) into a shift by the
negated offset, which Verilator 5.046 places wrongly. Every staging and
resident write of the tile's engine but the one at offset 0 was lost. The
engine now writes those stores by element of packed arrays (commit d52b4c8),
which Yosys's equivalence check proves identical at one, two and three MAC
cells. The sign-off command's own Verilator log shows the cause as 74
``SELRANGE`` warnings, which it does not report.

Result
------

==================  ==============  =====  ==============================
Draw                Caught          Bar    Verdict
==================  ==============  =====  ==============================
General, first run  20 of 30        26     fail
General, now        22 of 30        26     fail
Control             14 of 20        14     pass
==================  ==============  =====  ==============================

Two survivors were answered with better tests in commit 6ea6730: a request
synchronizer left out of reset, and a reset synchronizer that ignores
``scan_mode``. The check's own proof that a survivor changes no output does
not finish on the flattened top. By reasoning, which is not a proof:

* #4 (``!read_hold`` stuck at 0): the read limit is the region's end when no
  hold is active.
* #11 (``ce & ~we`` stuck at 1 at a channel buffer): the data register
  reloads the RAM's held word.
* #18 (``send_active`` stuck at 1): redundant while the sequencer is in its
  channel phase.
* #24 (START match stuck at 1 for ``group_start``): a reopened allowance
  cannot return credits while the downstream count is 0.
* #27 (``beat_exponent[4]`` inverted): overwritten before every use.
* #28 (bit 3 of ``14 - rs`` stuck at 1): the bit is always set.
* #92, #95, #101, #106, #94: similar arguments; the reciprocal square root
  always finishes before tile 3 needs it.

Two survivors only slow the workload (#25 to 13,757 and #104 to 13,472
cycles, against 13,454), and the specification gives no cycle bound that a
test could hold them to below its goal of 3,600. One (#21, a spare feed credit
at tile 3 after reset) matters only when tile 3's feed buffer is full while
every other tile has room, which no stimulus of the bench produces.

The check stays open in ``signoff/pending`` with this figure.
