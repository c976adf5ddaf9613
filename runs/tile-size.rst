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
