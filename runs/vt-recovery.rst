Vt recovery
===========

Both levels met the specification's Vt mix before this stage (tile SLVT 6.6%, RVT 78.2%; top
SLVT 9.7%, RVT 79.7%), but their leakage came mostly from the few SLVT cells, each of which leaks
about ten times its LVT twin and a hundred times its RVT twin at the typical corner. The stage
``flow/common/vt_recovery.tcl`` moves cells on the routed database one flavour up, SLVT to LVT
and LVT to RVT. A swap keeps the footprint and the pins, so no wire is touched and the router is
not run again.

How the stage works
-------------------

The stage reads the slow and the fast corner, fills the rows, extracts the wires with the kit's
rules and reads the functional mode of the level's constraints, with the project's 5% derate and
uncertainty. It then does the following:

#. It moves SLVT clock gates and clock tree cells to LVT, one at a time, and keeps each move only
   where the whole design keeps its floors.
#. It swaps SLVT cells to LVT, most slack first. A swap stands when every path through the cell
   keeps the setup floor. After each group of 200 swaps the whole design is timed again, and a
   group that breaks a floor is halved until the swaps that break it are undone.
#. It does the same for LVT cells to RVT.
#. It fills the rows again, since filler and decap cells take the flavour of their neighbours,
   extracts again and fails if a floor is broken.

The setup floor is 10 ps at the slow corner (``TILE_VT_SETUP_MARGIN``, ``TOP_VT_SETUP_MARGIN``),
or the slack before the stage where that is smaller. The hold floor is 6 ps, or the slack before.
Slew and capacitance violations may not grow. Clock gates, clock tree cells, macros, cells marked
dont_touch and cells that no path passes in the functional mode keep their flavour. The last
group holds the scan_en tree, which the functional mode holds constant but the flow's mode times
within two cycles.

The stage's own checks then run in every mode (flow, func, shift) and fail on any setup or hold
violation. The tile's ECO now writes ``5_4_eco.odb``, and the stage writes ``5_route.odb``, which
the final stage reads as before. At the top the stage follows detailed routing, places the filler
cells itself and writes ``5_route.odb``, and the final stage no longer fills the rows.

Two findings shaped the stage. At the top, the flow's mode read 7 ps more setup slack than the
functional mode once flops had moved to RVT, because a flop's clock-to-output arcs depend on
scan_en. The swaps are therefore judged in the functional mode. The top's routed database has no
filler cells, and the decap cells' metal cost 7 ps of setup once extracted, so the rows are filled
before the first extraction.

Results
-------

Run on the routed databases of the tile (after its ECO) and of the top (the older run, built on
the tile's views from before the recovery), at commit 4080854, in a copy of each level's build
folder:

.. code-block:: sh

   make -f flow/Makefile.flow do-tile-vt do-tile-vt-report do-tile-final do-tile-views \
     TILE_BUILD=<copy of build/irc_tile> FLOW_THREADS=4
   make -f flow/Makefile.top do-top-vt do-top-vt-report do-top-final \
     TOP_BUILD=<copy of build/irc_top> FLOW_THREADS=4 TOP_THREADS=4
   python3 scripts/check_vt_mix.py --level tile=<tile>/irc_tile_final.def --level top=<top>/irc_top_final.def

``make tile-vt``, ``make top-vt`` and ``make vt-report`` run the same steps in the flow. The shares
count every standard cell but taps, filler and decap cells, as the Vt mix check does. Leakage and
total power are those of ``scripts/report_leakage.tcl`` at the typical corner, with every input
toggling 0.1 times a cycle, since the flow writes no activity file. The workload figures come from
sign-off's power check (``--only slack,power``), which simulates the sustained workload on the
final netlist. Setup and hold are the flow's own, on the extracted final wires.

Tile:

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
SLVT cells                                      2,789 (6.6%)     430 (1.0%)
LVT cells                                       6,392 (15.2%)    4,564 (10.8%)
RVT cells                                       32,918 (78.2%)   37,105 (88.1%)
Leakage, typical corner                         43.8 uW          18.2 uW
Total power, typical corner, activity 0.1       45.34 mW         44.86 mW
Leakage, sign-off workload                      48.7 uW          20.7 uW
Total power, sign-off workload                  7.96 mW          7.89 mW
Worst setup, slow corner (flow)                 +36.3 ps         +10.0 ps
Worst hold, fast corner (flow)                  +8.8 ps          +8.7 ps
Worst setup, slow corner (sign-off)             +42.3 ps         +15.9 ps
Worst hold, fast corner (sign-off)              +8.5 ps          +8.7 ps
==============================================  ===============  ===============

The stage moved 2,359 cells up from SLVT and 4,187 from LVT, and undid 7 on the whole design's
timing. The tile's 140 clock gates and 754 clock tree cells were LVT before and stay so. The
sign-off figures before are those of the tile's whole sign-off run on the same routed database.

Top:

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
SLVT cells                                      3,487 (9.7%)     73 (0.2%)
LVT cells                                       3,806 (10.6%)    2,295 (6.4%)
RVT cells                                       28,641 (79.7%)   33,566 (93.4%)
SLVT clock gates                                59 of 98         0 of 98
Standard cell leakage, typical corner           55.4 uW          10.7 uW
SRAM leakage, typical corner                    1,289 uW         1,289 uW
Total power, typical corner, activity 0.1       71.08 mW         70.26 mW
Leakage with the SRAMs, sign-off workload       1,350 uW         1,301 uW
Total power, sign-off workload                  136.36 mW        136.18 mW
Worst setup, slow corner (flow)                 +53.7 ps         +10.1 ps
Worst hold, fast corner (flow)                  +7.7 ps          +7.0 ps
Worst setup, slow corner (sign-off)             +43.0 ps         +10.6 ps
Worst hold, fast corner (sign-off)              +5.6 ps          +6.2 ps
==============================================  ===============  ===============

The sign-off figures before come from the top's last whole sign-off run, which read a final DEF
written before the present one. Its setup differs from the flow's by 10.7 ps, so take the figures
before as close, not exact. Sign-off counts each tile at the 7.961 mW of the tile's own run, which
is most of the total.

The stage's log at the top:

.. code-block:: text

   vt: before setup at the slow corner 53.7 ps, hold at the fast corner 7.7 ps
   vt: before SL 3487 (9.7%), L 3806 (10.6%), R 28641 (79.7%)
   vt: 59 clock cells moved from SLVT to LVT, 0 kept for timing
   vt: 3355 cells moved up from SL, 0 undone on the whole design's timing
   vt: 4925 cells moved up from L, 4 undone on the whole design's timing
   vt: after setup 10.0 ps, hold 7.1 ps, 0 slew and 0 capacitance violations
   vt: after SL 73 (0.2%), L 2295 (6.4%), R 33566 (93.4%)

The tiles' timing views carry no power, so the top's figures leave out the
tiles' own.

Per kind of cell, after the stage (RVT / LVT / SLVT):

=============  =========================  =========================
Kind           Tile                       Top
=============  =========================  =========================
Logic          24,963 / 3,517 / 396       25,586 / 1,610 / 69
Hold buffers   454 / 13 / 2               none
Flops          11,688 / 140 / 32          7,974 / 117 / 4
Clock gates    0 / 140 / 0                6 / 92 / 0
Clock tree     0 / 754 / 0                0 / 476 / 0
Taps           1,644 / 0 / 0              15,609 / 0 / 0
Filler         21,125 / 2,153 / 178       24,740 / 1,125 / 39
Decap          26,328 / 1,949 / 212       173,885 / 2,752 / 152
=============  =========================  =========================

Clock gates at the top
----------------------

Synthesis maps every clock gate as ``ICGx1`` in RVT. The top's placed database still has all 98
so, and after the clock tree stage 59 are SLVT and 33 LVT, in sizes up to ``ICGx8DC``. The
setup repair after the tree resized them (14,760 instances resized, 9,089 of them in Vt), although
``ICG*`` is on the don't-use list. The tile moves its gates to LVT before the tree, and its repair
left them there. The right fix is in the top's flow: move the gates to LVT before the tree, as the
tile does, and keep the repair after the tree off them, so that the tree is balanced with the
gates it keeps. Moving them after routing shifts the clock of every register behind them. The
stage still does that for a database built before such a fix, and keeps each move only where the
whole design keeps its floors: on this top all 59 moved.

Timing views of the tile
------------------------

``tile-views`` already writes each Liberty view in a session with its corner alone, from the
constraints without their ``set_driving_cell`` lines. Rebuilt from the routed tile before the
recovery, the fast view was byte for byte the one in the build. A session with both corners and
the full constraints gave the same arcs for the fast corner when it was named, and refused to
write a view when it was not. The recovery changes the views, and the top must be built on the
new ones:

======================================================  ===============  ===============
Figure, at the smallest slew and load                   Before           After
======================================================  ===============  ===============
Fast view, clock to output (median, max)                180.9, 208.3 ps  186.1, 221.3 ps
Fast view, hold constraint at the inputs (min, median)  31.4, 64.9 ps    16.9, 63.2 ps
Slow view, clock to output (median, max)                325.5, 380.4 ps  343.7, 421.0 ps
======================================================  ===============  ===============

What was not checked
--------------------

* The repeated sign-off of both levels. Only the ``slack`` and ``power`` checks ran on each
  recovered layout, with a copy of the level's configuration that names the recovered DEF and GDS.
* The top on the recovered tile's views. The top's figures above rest on the views from before
  the recovery, whose outputs came up to 40 ps earlier at the slow corner. ``make`` rebuilds the top
  from the new views, and flat timing across the hierarchy must be run on it.
* DRC, LVS, equivalence and the scan shift simulation on the new GDS and netlists. The swaps keep
  each cell's function and pins.
* The figures of activity 0.1 are far above the workload's, since the workload leaves most of the
  tile idle. They serve only to compare before and after.
* In the shared build, the tile's ECO runs once more, since its result now has the name
  ``5_4_eco.odb``.

Second structure
----------------

Run: ``make vt-report`` at commit 38cfd8b, the second structure's tile and the top on its views,
with the stage in the flow (``tile-vt``, ``top-vt``). Each level's stage now keeps 30 ps of setup
at SS (the tile's ECO result read 26.5 ps filled and extracted, which then is the floor) and 6 ps of
hold at FF. Leakage and power are at the typical corner, every input toggling 0.1 times a cycle;
the SRAMs' 1,289 uW of leakage is left out of the top's cell figures.

===============================  ===============  ===============  ===============  ===============
Figure                           Tile, before     Tile, after      Top, before      Top, after
===============================  ===============  ===============  ===============  ===============
SLVT share of logic cells        10.9%            3.0%             13.1%            0.8%
LVT share                        17.7%            14.0%            11.0%            7.1%
RVT share                        71.4%            83.0%            76.0%            92.1%
Cell leakage, TT                 114.1 uW         53.1 uW          80.3 uW          16.6 uW
Total power, TT, activity 0.1    118.3 mW         116.6 mW         69.4 mW          68.1 mW
Worst setup, SS                  +26.5 ps         +26.5 ps         +29.7 ps         +29.7 ps
Worst hold, FF                   +8.2 ps          +8.0 ps          +10.2 ps         +6.9 ps
===============================  ===============  ===============  ===============  ===============

At the top, 66 SLVT clock gates went back to LVT and 6 stay SLVT for timing; the tile had none.

Sign-off's power check gives the same comparison with the sustained workload's activity, at the
typical corner. The figures after are those of the whole sign-off runs at commit 7c49395 (tile)
and 4312ac1 (top, ``--out build/signoff-top-2``) on the layouts of 38cfd8b. The figures before
come from the databases that each stage reads (``5_4_eco.odb`` of the tile, ``5_2_eco.odb`` of the
top in the same build), written as DEF by the router, with ``signoff run CONFIG --only power``
on a copy of each level's configuration whose ``def`` names that DEF. The top counts each tile
copy at the 22.27 mW of the tile's own run in both columns, and its SRAMs at their typical view.

===============================  ============  ============  ============  ============
Workload, TT                     Tile, before  Tile, after   Top, before   Top, after
===============================  ============  ============  ============  ============
Leakage                          119.2 uW      55.8 uW       1,378.0 uW    1,307.4 uW
Total power                      22.49 mW      22.27 mW      254.75 mW     254.52 mW
Top's own cells, without macros                              6.62 mW       6.39 mW
===============================  ============  ============  ============  ============

The top's leakage includes the SRAMs' 1,289 uW, so its own cells leak about 89 uW before and
18 uW after. Leakage is under 1% of the workload's power at either level, since the workload keeps
the MAC cells and the banks busy.
The repeated whole sign-off of both levels on these layouts is recorded in ``runs/runs.rst``.
