Cells added at the top
======================

Second structure
----------------

Synthesis gives the top 26,295 cells of its own logic, and the routed top of commit 38cfd8b
(rebuilt unchanged at 4b24587) holds 43,555 cells of logic and repair, not counting fill, decap
and tap cells, the eight tiles and the ten SRAMs. The count was made with
``scripts/count_cells.py build/irc_top/irc_top_final.def``, which sorts each cell by the name
that the step adding it gives it.

===============================================  ======  =====================================
Origin                                           Cells   Needed by
===============================================  ======  =====================================
Synthesis, after repair resized and removed some 26,038  the function
Setup repair buffers and inverters               9,408   setup at SS, in part (below)
Hold repair buffers                              5,717   hold at FF, mostly into the SRAMs
Slew, load and fanout repair buffers             1,098   the slew and capacitance limits
Clock tree buffers                               534     the clock tree, with the trunk's root
Setup repair, rebuilt logic                      325     setup at SS
Input and output port buffers                    428     the port budgets
Scan enable buffers                              7       the scan enable tree
Tap cells and end caps                           20,047  the kit's well-tap rule
===============================================  ======  =====================================

The hold buffers follow from the SRAMs, as on the first structure: 2,173 were added after the
clock tree and the rest after routing. The setup repair buffers are again the cells in doubt.
The repair after placement removed 1,906 buffers and inserted 1,446, and the one after the
clock tree removed 863 and inserted 1,095. Both keep 30 ps of setup at the top, which the
sign-off run at 38cfd8b left at +19.2 ps, and flat timing at +16.3 ps, so few of them can go
without a setup miss. A top laid out with a smaller setup margin, to show which of these cells
setup at SS needs, was not run on this structure.

First structure
---------------

Synthesis gives the top 23,451 cells of its own logic (commit 9eb42a0), and
the routed top holds 35,934 cells of logic and repair, not counting fill,
decap and tap cells, the eight tiles and the ten SRAMs. The count below was
made with ``scripts/count_cells.py build/irc_top/irc_top_final.def`` on the
rebuilt top of commit 9eb42a0, which sorts each cell by the name that the
step adding it gives it. The repair steps' own lines are from that run's
logs.

===============================================  ======  =====================================
Origin                                           Cells   Needed by
===============================================  ======  =====================================
Synthesis, after repair resized and removed some 23,216  the function
Setup repair buffers and inverters               6,734   setup at SS, in part (below)
Hold repair buffers                              4,026   hold at FF, mostly into the SRAMs
Slew, load and fanout repair buffers             677     the slew and capacitance limits
Clock tree buffers                               476     the clock tree
Setup repair, rebuilt logic                      373     setup at SS
Input and output port buffers                    426     the port budgets
Scan enable buffers                              6       the scan enable tree
Tap cells and end caps                           15,609  the kit's well-tap rule
===============================================  ======  =====================================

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
