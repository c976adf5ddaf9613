Cells added at the top
======================

Second structure
----------------

Synthesis gives the top 26,295 cells of its own logic, and the routed top holds 43,555 cells of
logic and repair, not counting fill, decap and tap cells, the eight tiles and the ten SRAMs. The
figures below come from the tile and the top rebuilt at commit c5fd7b1 with ``make tile-final
tile-views`` and ``make top-final``, both with ``FLOW_THREADS=4 TOP_THREADS=4``. That run gives
every class exactly the count of the run at 38cfd8b. Each stage's database was written as DEF by
the router (``read_db``, ``write_def``) and counted with ``scripts/count_cells.py``, which sorts
each cell by the prefix that the step adding it gives its name.

Cells by stage
~~~~~~~~~~~~~~

Each column is the database at the end of a step. Detailed routing and the Vt recovery add and
remove no cell, so the routed top equals the global route column and the final top the ECO
column.

================================  =========  =========  =========  ======  ======  ======  ======  ======
Class (name prefix)               Synthesis  Floorplan  Global     Slew    Setup   Clock   Global  ECO
                                                        placement  repair  repair  tree    route
================================  =========  =========  =========  ======  ======  ======  ======  ======
Synthesis logic                   26,295     26,295     26,179     26,364  26,117  26,038  26,038  26,038
Buffers and inverters (rebuffer)  0          0          9,105      9,105   9,034   9,408   9,408   9,408
Rebuilt logic (remap)             0          0          0          0       276     325     325     325
Slew and load buffers (load)      0          0          0          1,525   1,156   1,056   1,098   1,098
Hold buffers (hold)               0          0          0          0       0       2,174   5,259   5,717
Clock tree (clkbuf, clock)        0          0          0          0       0       534     534     534
Port buffers (input, output)      0          0          452        452     434     428     428     428
Scan enable buffers (scan)        0          0          8          8       8       7       7       7
Logic and repair, total           26,295     26,295     35,744     37,454  37,025  39,970  43,097  43,555
Tap cells and end caps            0          20,047     20,047     20,047  20,047  20,047  20,047  20,047
================================  =========  =========  =========  ======  ======  ======  ======  ======

The slew repair adds 185 tie cells to the synthesis row, where one tie cell drove too many pins.
The setup repairs replace some of the synthesis logic by rebuilt cones (remap), and remove some of
its buffers.

The rebuffer class is not the setup repair's alone. Timing-driven global placement
(``GPL_TIMING_DRIVEN = 1``) buffers and sizes the netlist while it spreads the cells, and keeps
what it adds, since the top sets no ``GPL_KEEP_OVERFLOW``. Its buffers carry the same prefix as
the setup repair's, and no repair log counts them. The placed database holds 9,105 of them before
any setup repair has run. Of the 9,408 in the routed top, 7,394 were placed by global placement,
1,127 by the setup repair after placement and 887 by the repair after the clock tree. The repairs
at global route and in the ECO add none. Three quarters of the class (7,060 cells) are inverters.

The repair logs give what each repair inserted and removed, counting buffers of every origin.
The layout stages write theirs to ``build/irc_top/orfs/logs/asap7/irc_top/base`` and the ECO to
``build/irc_top/logs``::

   3_3_place_gp.log  [INFO GPL-0107] Timing-driven: repair_design delta area: 720.179 um^2 (+14.01%)
                     [INFO GPL-0107] Timing-driven: repair_design delta area: -58.407 um^2 (-1.00%)
                     [INFO GPL-0100] Timing-driven iteration at 187, virtual: false.
   3_5_place_dp.log  repair_timing -repair_tns 100 -setup -verbose
                     [INFO RSZ-0094] Found 102 endpoints with setup violations.
                     [INFO RSZ-0059] Removed 1906 buffers.
                     [INFO RSZ-0040] Inserted 1446 buffers.
   4_1_cts.log       repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -verbose
                     [INFO RSZ-0094] Found 20 endpoints with setup violations.
                     [INFO RSZ-0059] Removed 863 buffers.
                     [INFO RSZ-0040] Inserted 1095 buffers.
                     [INFO RSZ-0032] Inserted 2173 hold buffers.
                     [INFO RSZ-0040] Inserted 14 buffers.
   5_1_grt.log       [INFO RSZ-0038] Inserted 42 buffers in 42 nets.
                     repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -verbose
                     [INFO RSZ-0032] Inserted 3085 hold buffers.
   eco.log           [INFO RSZ-0033] No hold violations found.
                     [INFO RSZ-0032] Inserted 458 hold buffers.

By name, the repair after placement took away 1,315 of the placer's rebuffer cells, 369 slew
buffers and 18 port buffers, and 1,244 of its own buffers stand after it. The repair after the
tree took away 513 rebuffer cells and 114 slew buffers and left 887 of its own. The 1,446 and
1,095 of the logs are therefore mostly exchanges for buffers that were already there, and the
rebuffer class changes by -71 and +374 across the two repairs.

Setup margins
~~~~~~~~~~~~~

The repairs before routing keep no setup margin. The repair after placement
(``flow/irc_top/repair.tcl``) runs ``repair_timing -repair_tns 100 -setup``, and the repairs after
the tree and at global route run ``repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100``,
because the top sets ``HOLD_SLACK_MARGIN = 6`` and no ``SETUP_SLACK_MARGIN``. The 30 ps of setup
is kept only from the ECO on (``TOP_ECO_SETUP_MARGIN`` in ``flow/Makefile.top``), and the Vt
recovery then holds what the ECO left. The earlier statement that the repairs after placement and
after the tree keep 30 ps was wrong.

The repair after placement still ends at +31.8 ps by its own count, having resized 22,671 cells,
and the stage's check reads +37.8 ps. The tree takes that back. After it 20 endpoints miss by up
to 143.3 ps, the worst at clock gate enables (``u_cell/ENA``), and the check reads +0.7 ps behind
the repair. The routed top reads -24.6 ps, and the ECO brings it to +29.7 ps by resizing 15 cells.

=============  =========  ========  ======================================================
Stage          Setup      Hold      Setup repair and margin
=============  =========  ========  ======================================================
Placement      +37.8 ps   +1.7 ps   after detailed placement, no margin
Clock tree     +0.7 ps    +6.1 ps   behind the tree, no margin, hold 6 ps
Global route   +2.5 ps    +8.5 ps   on global route wires, no margin, hold 6 ps
Route          -24.6 ps   +8.1 ps   none
ECO            +29.7 ps   +10.2 ps  on extracted wires, 30 ps, hold 6 ps
Vt recovery    +26.0 ps   +6.9 ps   none, keeps the ECO's setup up to 30 ps, hold 6 ps
=============  =========  ========  ======================================================

Setup is the worst at SS and hold the worst at FF, as the stage checks read them in the flow's
mode.

Trial without the placer's buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial tests whether the 9,105 cells that global placement keeps are needed, since they are
most of the class and no repair log counts them. Leaving out the repair after placement would have
tested a step that takes away more rebuffer cells than it adds. The top was placed again with
the placer's buffering discarded (``-keep_resize_below_overflow 0``) and carried through the
clock tree and global route, with no committed change. The place stage's hash does not see the
variable, so you have to remove its stamp first::

   rm build/irc_top/stamps/place
   make top-global-route FLOW_THREADS=4 TOP_THREADS=4 GPL_KEEP_OVERFLOW=0

Without the placer's buffers, the slew repair found 3,533 slew and 555 capacitance violations
(against 866 and 23) and inserted 6,655 buffers. Setup then missed by 680.6 ps at 4,181 endpoints
before the repair after placement (against 60.2 ps at 102), which inserted 4,466 buffers and
removed 2,088. The repair after the tree inserted 1,290 buffers and 3,319 hold buffers, and the
repair at global route 232 buffers and 3,076 hold buffers.

================================  ==========  ==========  ==========  ==========  ==========  ==========
Class                             Placed,     Placed,     Tree,       Tree,       Global      Global
                                  normal      trial       normal      trial       route,      route,
                                                                                  normal      trial
================================  ==========  ==========  ==========  ==========  ==========  ==========
Synthesis logic                   26,117      26,375      26,038      26,309      26,038      26,285
Buffers and inverters (rebuffer)  9,034       4,130       9,408       4,991       9,408       5,072
Rebuilt logic (remap)             276         141         325         196         325         223
Slew and load buffers (load)      1,156       4,989       1,056       4,561       1,098       4,579
Hold buffers (hold)               0           0           2,174       3,319       5,259       6,395
Clock tree (clkbuf, clock)        0           0           534         656         534         656
Port and scan enable buffers      442         449         435         431         435         431
Logic and repair, total           37,025      36,084      39,970      40,463      43,097      43,641
Cell area (um2)                   6,034.9     5,996.4     6,542.1     6,591.7     6,782.9     6,855.0
Setup, worst at SS                +37.8 ps    +18.2 ps    +0.7 ps     +3.6 ps     +2.5 ps     +19.7 ps
Hold, worst at FF                 +1.7 ps     +2.4 ps     +6.1 ps     +6.0 ps     +8.5 ps     +7.3 ps
Congested gcells                  -           -           -           -           285         221
================================  ==========  ==========  ==========  ==========  ==========  ==========

Setup is the worse of the flow and functional modes. The trial's global route reads +23.3 ps in
the flow's mode and +19.7 ps in the functional one, and the normal run +2.5 ps in both. Cell area
counts logic and repair cells alone. Both global routes have no edge short of tracks.

Conclusion
~~~~~~~~~~

Judged at global route the trial is not better. It carries 544 more cells and 72 um2 more cell
area for 17 ps more setup, so it was not taken further. The placer's buffers come back as slew
and load buffers (3,481 more) and as the setup repairs' own buffers when they are left out, and
the hold repairs then add 1,136 more. The rebuffer and slew classes together shrink by 855 cells
(8%), which the extra hold buffers more than use up.

No whole class is kept that no limit or check needs. Synthesis logic serves the function, the
placer's and the repairs' buffers serve the slew, capacitance and fanout limits and setup at SS,
and the hold buffers serve hold at FF with its 6 ps margin. The clock cells serve the clock tree,
the port buffers the port budgets and the taps the kit's well-tap rule. Only part of the hold
class was placed where no check had failed. The ECO found no hold violation (worst +8.1 ps against
its 6 ps margin) and still padded endpoints that met hold narrowly with 458 hold buffers, which
left +10.2 ps.

Hold padding
~~~~~~~~~~~~

The router's hold repair does more than the margin asks. Beside the endpoints that miss the
6 ps margin, it pads endpoints that meet it narrowly, against coupling and variation that the
specification's timing does not model, for up to 0.6% of the cell area at each call. The
tools' notes (``tools/README.rst``) give its message and the setting that ends it. The logs of
the same run show how much of the hold class this is:

=====  ============  ================================  ============
Level  Step          Endpoints under the margin        Hold buffers
=====  ============  ================================  ============
Tile   Clock tree    1,227                             2,611
Tile   Global route  118                               1,016
Tile   ECO           5 (worst +3.4 ps, then +8.1)      968
Top    Clock tree    730                               2,173
Top    Global route  180                               3,085
Top    ECO           none (worst +8.1 ps, then +10.2)  458
=====  ============  ================================  ============

At the ECOs nearly every buffer is padding. At the earlier steps the padding cannot be told
apart from the repair in the logs, so both levels were built again without it.

Trial without the padding
^^^^^^^^^^^^^^^^^^^^^^^^^

The trial keeps the 6 ps hold margin and lets every hold repair add buffers only at endpoints
that miss it: the repair after the clock tree, the one at global route and the one in the ECO, at
both levels. The setting is an option of the router's own timing repair, which the tools' notes
(``tools/README.rst``) name, and the trial was not committed. The repairs after the tree and at
global route run through the stock flow's ``repair_timing_helper``. A trial hook redefined that
helper to pass the option, sourced from the clock tree hook (``flow/common/post_cts.tcl``), from
the top's global route hook and from a global route hook added to the tile's settings. The ECO
script passed the option itself. The layouts were built at commit 2302640 with
``FLOW_THREADS=4 TOP_THREADS=4``::

   make tile-final tile-views
   make tile-views TILE_VIEW_STAGE=
   make top-final TOP_TILE_PREREQUISITE=

The second and third commands go on past the tile's failed outline check (below). Each stage's
database was written as DEF and counted as above, and each level was timed with
``signoff run signoff/NAME.toml --only slack``. A hold buffer row counts the hold class standing
at the end of that step, so it includes what earlier steps left. The normal figures are the run
at c5fd7b1 above and the sign-off runs at 38cfd8b, whose layouts are the same.

========================================  ==============  ==============
Tile                                      Normal          Trial
========================================  ==============  ==============
Endpoints under the margin, clock tree    1,227           1,227
Endpoints under the margin, global route  118             445
Endpoints under the margin, ECO           5               59
Hold buffers after the clock tree         2,611           1,336
Hold buffers after global route           3,627           1,832
Hold buffers after the ECO                4,596           1,895
Logic and repair cells                    72,678          70,020
Cell area (um2)                           12,168.3        11,950.3
Routed utilization with taps              56.9%           55.9%
Flow's final check, setup and hold        +26.5, +8.0 ps  +30.0, +6.0 ps
Sign-off setup, worst at SS               +29.8 ps        +35.1 ps
Sign-off hold, worst at FF                +8.0 ps         +4.1 ps
========================================  ==============  ==============

The top reads the tile's views, so the trial top built on the trial tile differs from the normal
top from synthesis on (25,849 cells of its own logic against 26,295), and its clock tree took 1,050
cells against 534. The third column is the top built with the trial's setting on the normal tile's
views, which changes the top's hold repairs alone. The views were copied from the normal run and
given to ``make top-final`` through ``TILE_ROUTED_VIEWS`` and ``TILE_FINAL_GDS``.

========================================  ==============  ==============  ==============
Top                                       Normal          Trial           Trial, normal
                                                                          tile views
========================================  ==============  ==============  ==============
Endpoints under the margin, clock tree    730             947             730
Endpoints under the margin, global route  180             518             404
Endpoints under the margin, ECO           none            17              21
Hold buffers after the clock tree         2,174           1,703           1,846
Hold buffers after global route           5,259           2,568           2,654
Hold buffers after the ECO                5,717           2,583           2,676
Logic and repair cells                    43,555          40,246          40,633
Cell area (um2)                           6,817.3         6,542.0         6,558.5
Flow's final check, setup and hold        +26.0, +6.9 ps  +30.0, +5.8 ps  +29.9, +6.0 ps
Sign-off setup, worst at SS               +19.2 ps        +15.1 ps        +23.1 ps
Sign-off hold, worst at FF                +6.2 ps         +3.9 ps         +5.0 ps
========================================  ==============  ==============  ==============

Logic and repair cells and cell area leave out fill, decap and tap cells, the tiles and the SRAMs,
as sign-off's own figures do. Sign-off's slack check passed every item at both levels (30 at the
tile, 36 at the top), in both modes and at every corner. Its worst hold is at FF at every level,
and it comes on top of the 8 ps hold uncertainty of the constraints.

Without the padding the repair after the tree cures the same 1,227 endpoints of the tile with
1,336 buffers instead of 2,611. Later steps then find more endpoints under the margin (445 against
118 at global route), since nothing was kept in hand, but cure them with few buffers. The router
ended with no violation at either level, and every global route with no edge short of tracks.

The trial tile fails its own outline check. Its routed cells and taps fill 55.9% of the core,
below the 56% that ``tile-final`` asks of a tile planned at 58%, because 218 um2 of cells are
gone. The tile's hold also keeps 6 ps in hand for flat timing at the top, which takes that much
from its registers, and the trial tile alone shows only +4.1 ps. On the same tile views the top
gains 3.9 ps of setup at sign-off and loses 1.2 ps of hold.

Conclusion
^^^^^^^^^^

The padding is more than half of the hold class. Without it the tile needs 1,895 hold buffers
instead of 4,596 (218 um2 less cell area) and the top, on the same tile views, 2,676 instead of
5,717 (259 um2 less), and both levels still pass sign-off's setup and hold at SS and FF. No check
of sign-off needs the padding. What it buys is hold slack beyond the check, 3.9 ps at the tile and
1.2 ps at the top, and at the tile that slack is part of the 6 ps that flat timing takes. The
setting is not taken in this release, because the tile would have to be sized again to its
utilization target (``make tile-outline``) and flat hold checked at the top. Until then the padding
stays as an open item with these figures.

What was not run: a whole sign-off of the trial layouts (so no DRC, LVS, IR drop, power,
electrical or clock checks beyond the router's own count of violations), flat timing across the
hierarchy, equivalence and gate-level simulation of the trial netlists, and a tile with its
outline sized again. The normal run was rebuilt through ``make top-final`` and checked by the
flow's stage checks only. Its sign-off figures remain those of 38cfd8b, and flat timing was not
rerun. Also not run were the first trial's detailed route, ECO, Vt recovery and sign-off, a top
with the repair after placement left out, and any removal of single rebuffer cells or inverter
pairs from the routed top.

Release 1.3: padding taken out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every hold repair of both levels now adds buffers only at endpoints that miss the margin: the
repair after the clock tree (``flow/common/post_cts.tcl``), the one at global route (the top's
``flow/irc_top/clock_columns.tcl`` and the tile's new ``flow/irc_tile/global_route.tcl``) and the
ECO's (``flow/common/eco.tcl``), through the hook in ``tools/layout_hold.tcl``. The margin of
every repair, and the floor that the Vt recovery keeps, is 4 ps instead of 6. Sign-off's
extraction reads hold up to 2 ps below the router's own, and flat timing about 1 ps below the
tile alone, so 4 ps keeps both non-negative. The tile no longer keeps 6 ps for flat timing on
every endpoint. Its port registers are held by the port budgets and the boundary paths, which
the flat check times.

The counts below are from the release 1.3 layouts (``make tile-final top-final`` with the flow of
commit 1094283, the router's own messages and ``scripts/count_cells.py`` on the final DEF), against
release 1.2's judged layouts:

======================================  ==========  ==========  ==========  ==========
Hold buffers                            Tile 1.2    Tile 1.3    Top 1.2     Top 1.3
======================================  ==========  ==========  ==========  ==========
Added after the clock tree                          675                     712
Added at global route                               216                     758
Added in the ECO                                    29                      29
In the final layout                     4,122       920         6,010       1,499
======================================  ==========  ==========  ==========  ==========

The tile was sized again for 58% with the hold buffers gone (specification, Floorplan), so the
padding's area is now out of the outline as well as out of the cell count.

First structure
---------------

Synthesis gives the top 23,451 cells of its own logic (commit 9eb42a0), and
the routed top holds 35,934 cells of logic and repair, not counting fill,
decap and tap cells, the eight tiles and the ten SRAMs. The count below was
made with ``scripts/count_cells.py build/irc_top/irc_top_final.def`` on the
rebuilt top of commit 9eb42a0, which sorts each cell by the name that the
step adding it gives it. The repair steps' own lines are from that run's
logs.

=================================================  ======  =====================================
Origin                                             Cells   Needed by
=================================================  ======  =====================================
Synthesis, after repair resized and removed some   23,216  the function
Setup repair buffers and inverters                 6,734   setup at SS, in part (below)
Hold repair buffers                                4,026   hold at FF, mostly into the SRAMs
Slew, load and fanout repair buffers               677     the slew and capacitance limits
Clock tree buffers                                 476     the clock tree
Setup repair, rebuilt logic                        373     setup at SS
Input and output port buffers                      426     the port budgets
Scan enable buffers                                6       the scan enable tree
Tap cells and end caps                             15,609  the kit's well-tap rule
=================================================  ======  =====================================

The hold buffers follow from the SRAMs. Every fakeram pin needs about 50 ps of
hold at every corner and the ten SRAMs have about 740 input pins, so the two
hold repairs (2,363 buffers after the clock tree and 1,663 after routing) are
about five a pin, as expected.

The setup repair buffers are the cells in doubt. The placed top had 942 slew
buffers inserted, then the setup repair after placement removed 1,467
buffers and inserted 1,203, and the repair after the clock tree removed 1,004
and inserted 786. The run then signed off with 43 to 61 ps of setup slack,
so part of these cells may serve no limit. Two thirds of them are inverters,
used in pairs where the repair splits a net.

What was not run: a top layout with the setup repair held to a smaller
margin, or with its buffering limited, to see which of these cells setup at
SS needs. That trial belongs to the closure of the rebuilt tile's top, since
this layout will be replaced.
