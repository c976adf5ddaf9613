Flat timing against the tile alone
==================================

Runs: ``make -f scripts/Makefile.checks checks-timing`` on the routed layouts of commit 38cfd8b
(tile and top final netlists and SPEF), before and after commit 0741013, and slow-corner sessions
of the tile alone and flat on the same files for the diagnosis.

Flat setup in mode func read -5.3 ps (TNS -9.4 ps) at two endpoints of tile 0,
``u_engine.read_second_address[6]`` and ``start_store_address[6]``, whose worst path the tile
alone reads at +27.2 ps. Sign-off's timing of the tile gives +29.8 ps over the whole tile.

Cause
-----

Cell by cell, the path's clock tree inside the tile, its loads, pins, wire capacitances and input
slews are equal in both sessions. Three gates differ: the OR2 after the first full adder
(54.3 ps alone, 63.2 ps flat), and the carry and sum arcs of the next two full adders (27.7 to
39.9 ps and 90.5 to 100.2 ps). The delay calculation of each arc, run by hand, gives the same
table value in both sessions (51.7 ps for the OR2 before the derate), while the timing graph
held 60.2 ps flat.

The layout tool's timer by default slows a gate whose inputs switch in overlapping timing
windows. The full adders' inputs come from one register through reconvergent logic. In the
flat session their windows are wider, since the tile's clock now passes the top's trunk with its
OCV derates, so the windows overlap and the three gates are slowed. Sign-off's timer has no such
model. With the joint-input model off, the flat path reads +27.32 ps, the same as the tile alone.

Fix
---

The flat sessions now take the timer settings of ``tools/flat_timer.tcl``, which turn the
joint-input model off, so that the own flat check reads delays as sign-off does. The layout
tool's flow keeps its default, which makes repair slightly pessimistic.

==========================  ==============  ==============
Flat check, slow and fast   Before          After
==========================  ==============  ==============
Setup, func, SS             -5.3 ps         +16.3 ps
Hold, func, FF              +6.9 ps         +6.9 ps
Setup, shift, SS            +4,105.7 ps     +4,105.7 ps
Hold, shift, FF             +6.9 ps         +6.9 ps
Tile 0 path above, SS       -5.3 ps         +27.3 ps
==========================  ==============  ==============

The flat reading with the joint-input model on, -5.3 ps, stays a note for chip integration:
a timer that slows gates with overlapping inputs finds that much less margin on the tile's
adder paths at the top than in the tile alone.
