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

The estimates add one or two MAC cells to the tile as built. They are lower
bounds, since a wider engine also needs its issue logic, operand registers
and narrowing lanes for each cell, which were not built. Even so, ``N = 3``
would exceed the sign-off bar of 84,000 cells, and neither setting meets
3,600/N in the schedule model, where bank reads and step latencies hold the sets (the
specification, Figures). ``N = 1`` is both the nearest to the requirements'
estimate of 28,000 cells and the only setting that meets the throughput, so
it stays. Synthesis reads the cell alone at -187 ps of slack, by its own
estimate before any repair, against -175 ps for the whole tile, so the cell
is built under the same timing pressure as inside the tile.
