MAC cells per tile
==================

Run: trial synthesis of ``irc_tile`` at the slow corner with the project's
synthesis script and the tile constraints, with ``CELLS`` set to 1, 2 and 3,
on the RTL of commit c0d23b4 (10,558 cycles per group at N = 2).

=====  ============  ======  ============  ============================
N      Cells         Flops   Clock gates   Cycles per group (workload)
=====  ============  ======  ============  ============================
1      35,644        11,856  141           14,714
2      40,700        12,518  141           10,558
3      47,648        13,264  141           10,558
=====  ============  ======  ============  ============================

Flops dominate the tile: the 32 complex accumulators of 40-bit parts, the
covariance column store, the feed and pivot buffers and the narrowing lanes
do not scale with N. N = 1 comes nearest the planned 28,000 cells and is the
design's setting. The group interval times N is also lowest at N = 1, since
the group is limited by the dependency chain and not by the MAC rate.

The planned size of the tile is corrected to 36,000 cells in the
specification. It stays within the specification's limit of 56,000.

Second structure
----------------

Run: ``make tile-synth`` and ``make mac-cell-count FLOW_THREADS=4`` at commit
c5fd7b1 plus the count target, whose tile RTL is that of the freeze at 12fc72b.

The second structure's engine is built for one MAC cell, so the tile was
synthesized at ``N = 1`` only. To estimate the tile at two and three cells,
``mac-cell-count`` synthesizes ``irc_tile_mac_cell`` alone with the
parameters that the engine gives it (32 accumulator entries), with the same
script, libraries and the tile's constraints, of which only the clock applies.

==============================  ============  ======  ====================================
Unit                            Cells         Flops   Cycles per group (workload)
==============================  ============  ======  ====================================
Tile, ``N = 1``                 60,931        17,603  3,329 (model 3,237)
MAC cell alone                  12,135        3,434
Tile, ``N = 2``, estimate       73,066 or     21,037  2,965 in the schedule model
                                more
Tile, ``N = 3``, estimate       85,201 or     24,471  2,778 in the schedule model
                                more
==============================  ============  ======  ====================================

The estimates add one or two whole MAC cells to the tile as built. The trial
engine below counted the tile at two and three cells and found both lower,
because its cells share the accumulators (68,821 and 76,021 cells), so
``N = 3`` stays within the sign-off bar of 84,000 cells. Neither setting meets
3,600/N in the schedule model, where bank reads and step latencies hold the sets (the
specification, Figures). ``N = 1`` is both the nearest to the requirements'
estimate of 28,000 cells and the only setting that meets the throughput, so
it stays. Synthesis reads the cell alone at -187 ps of slack, by its own
estimate before any repair, against -175 ps for the whole tile, so the cell
is built under the same timing pressure as inside the tile.

Trial engine with N MAC cells
-----------------------------

Run: on branch ``trial/mac-cells`` (tag ``trial-mac-cells``), the bench through sign-off's simulator
flow (``signoff run signoff/irc_top.toml --only design,bench -j 4``) with
``irc_config::MAC_CELLS`` set to 1, 2 and 3 for the run, and
``make tile-cell-count TILE_COUNT_CELLS=N FLOW_THREADS=4``, the tile's
synthesis script and settings on a copy of the sources with ``CELLS=N``. Every
figure below is from commit c357531. The branch keeps ``N = 1`` as the
default, and the product stays at ``N = 1`` with the single-cell engine of
the main line, so the layouts and sign-off runs are unchanged.

The engine takes ``CELLS`` from ``irc_tile``, which the top sets from
``irc_config::MAC_CELLS``. Context ``i`` belongs to MAC cell ``i mod N``,
where it is accumulator set ``i / N``. Each cell chooses among its own
contexts by the rule of ``N = 1`` (older group, kind rank, lowest context),
and has its own held product, operand formation and ``irc_tile_mac_cell``
with the accumulators and magnitudes of its contexts (32 entries at
``N = 1``, 16 and 16 at ``N = 2``, 12, 12 and 8 at ``N = 3``). Up to N
products issue in a cycle. Every product of an operation goes to one cell in
the order of ``N = 1``, so the results stay bit-exact. A new operation opens
in the cell with the fewest operations fetching or issuing, then in the
lowest free context, which at ``N = 1`` is the lowest free context as before.

The shared gain path of the triangle steps takes one step a cycle, a fixed
time after its last product. Only one cell a cycle may therefore issue a
triangle step's last product (older group first, then the lowest context),
and a cell that loses keeps its product for a later cycle. Without this rule
the engine's ``gain_single`` assertion fires in all 12 runs at ``N = 2``.
The pair buffer, a slot's SNAP word and the column store cannot be taken by
two cells in one cycle, because a pair belongs to one read ticket, a slot has
one covariance row issuing and the slots' covariance rows do not overlap.
They are checked instead of arbitrated, by the assertions ``pair_single``,
``feed_single`` and ``store_single``. Each fired in all 12 runs at
``N = 2`` on a broken engine: pair pops from row eliminations and triangles,
a second covariance row opened while one of its slot issues, and column store
writes from every diagonal row. The narrowing lanes were already shared and
now read the accumulators from the cell that holds the context.

=====  ===========  ============  ===========================================
N      Bench runs   Group cycles  Schedule model (group cycles)
=====  ===========  ============  ===========================================
1      12 of 12     3,329         3,376
2      11 of 12     2,990         2,965
3      11 of 12     2,941         2,778
=====  ===========  ============  ===========================================

At ``N = 1`` every run's log equals that of the engine before the change,
cycle for cycle. At ``N = 2`` and 3 every weight beat of every run matches
the case bit for bit and no assertion fires. The workload run fails its
interval check, since the bench of that commit holds the interval to the
schedule model's earlier figures of 2,523 and 2,517 cycles within 5%::

   BENCH FAIL workload cycle 26734: interval 2990 cycles at N = 2 is not within 5% of the schedule model's 2523
   BENCH FAIL workload cycle 26442: interval 2941 cycles at N = 3 is not within 5% of the schedule model's 2517

The run stops there, so its last check, that back-to-back groups change the
covariance shift, was not reached at ``N = 2`` and 3. The main line's bench
now holds the interval to the model's current 2,965 and 2,778 (commit
441fbff). With that bench on the branch (commit 7b98943, the same command),
all 12 runs pass at ``N = 2``, and at ``N = 3`` only the workload's interval
check still fails::

   BENCH FAIL workload cycle 26442: interval 2941 cycles at N = 3 is not within 5% of the schedule model's 2778

The model puts entry ``e`` of an operation in cell ``(s + e) mod N``, with
``s`` the operation's serial number, so one operation issues up to N
products a cycle. The trial engine keeps an operation in one cell, so only
different operations issue together, and triangle steps also wait for the
gain path. It comes to 0.8% above the model at ``N = 2`` and 5.9% above at
``N = 3``. Opening operations in the least busy cell took the interval from
3,072 to 2,990 cycles at ``N = 2`` and from 2,995 to 2,941 at ``N = 3``
(commit 7fdb2e2 against 57b10e4). Neither setting comes near 3,600/N, and a
second cell gains 10%.

=====  ======  ======  ===========  =======================  ==================
N      Cells   Flops   Clock gates  Worst slack (estimate)   Earlier estimate
=====  ======  ======  ===========  =======================  ==================
1      60,931  17,603  106          -175 ps                  60,931 (as built)
2      68,821  18,354  106          -390 ps                  73,066 or more
3      76,021  19,073  106          -286 ps                  85,201 or more
=====  ======  ======  ===========  =======================  ==================

``N = 1`` gives the tile of the main line exactly (cells, area and slack).
A one-off equivalence job with the flow's settings (``scan_en`` held low,
four reset cycles, scan outputs left out), whose job file is not committed,
proves the tile's RTL of c357531 at
``N = 1`` equal to the main line's synthesized tile, with 685 compare points
and no difference. It took 40 minutes on 4 threads.
The second cell adds 7,890 cells and 751 flops and the third 7,200 cells
and 719 flops, well under the 12,135 cells of the MAC cell alone, because
the cells share the 32 accumulator entries and the six magnitude registers
of ``N = 1`` instead of having their own. What a cell adds is its
multipliers, pipeline, held product and operand formation, and the wider
choice. ``N = 3`` is within the sign-off bar of 84,000 cells.

Synthesis does not count logically equal RTL alike. A SNAP word pop written
through an index of the slot gave 60,765 cells at ``N = 1`` (-217 ps), which
is why c357531 writes it as a comparison, and commit 57b10e4, which behaves
as c357531 in every run, gave 68,641 cells at ``N = 2``. The figures at
``N = 2`` and 3 therefore carry a few hundred cells of such spread.

The slack is synthesis' own estimate before any repair. Timing at ``N = 2``
and 3 was not worked on: the worst paths run from a feed buffer's read
pointer through the cells' choice to the contexts' pair counts at
``N = 2``, and through cell 0's accumulate at ``N = 3``. Gate-level
simulation, equivalence, coverage and mutants were not run at ``N = 2`` or
3, and the tile port checks (``make checks-ports``) accept ``N = 1`` only.
