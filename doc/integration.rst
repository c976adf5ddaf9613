Integration notes
=================

Landler-IRC is delivered as one hardened macro, ``irc_top``, with eight copies
of the hardened tile ``irc_tile`` inside it. You instantiate ``irc_top`` once
per carrier, beside the channel estimator (west) and the equalizer (east), on
the clock spine that the three blocks share.

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff``:

=================  ==============================  ==============================
View               Top                             Tile
=================  ==============================  ==============================
GDS                ``irc_top.gds``                 ``irc_tile.gds``
LEF                ``irc_top.lef``                 ``irc_tile.lef``
Liberty            ``irc_top_{slow,typical,        ``irc_tile_{slow,typical,
                   fast}.lib``                     fast}.lib``
Netlist            ``irc_top.v``                   ``irc_tile.v``
Parasitics         ``irc_top.spef``                ``irc_tile.spef``
Constraints        ``irc_top_{func,shift}.sdc``    ``irc_tile_{func,shift}.sdc``
=================  ==============================  ==============================

The top's netlist instantiates ``irc_tile`` by name, so a flat netlist needs
both files. Each Liberty view is written in a session with its own corner
only, from constraints without driving cells on the clock port. ASAP7 has one
set of extraction rules, so one SPEF of each level serves every corner. The
constraints of each mode are written out resolved from the routed design:
the port budgets name the register clock pin whose arrival is nearest the
mean, as the committed constraints find it, and need nothing beside the
file.

Latency
-------

On the sustained workload (groups back to back, ``wgt_ready`` high) a group
leaves every 3,296 cycles of ``clk`` on the bench, against 3,336 in the
schedule model. The model gives a group latency, from the sequencer's NOISE
word of the group to the group's last weight beat, of at most 6,898 cycles
(mean 6,597, and 7,024 at release 1.0).
Inside the block a staged residual reaches the multiplier five register stages
after its read, a bank word four or five, a chain beat crosses a hop in two
cycles (three between tiles 3 and 4), and an accumulator takes a product in
every cycle (specification, Latency fixes).

Clocks and resets
-----------------

``clk`` (941 ps) and ``reg_clk`` (5 ns) are asynchronous to each other.
Both enter at the middle of the south edge. The block's insertion delay from
the ``clk`` pin to any flop is at most 600 ps, including the tiles' own
trees, and its skew at most 100 ps, so that it can share the spine with the
estimator and the equalizer. Budget your side of every stream port with the
figures of the interface document: 376 ps outside the block for the residual
and channel streams, 470 ps for the weight stream and 2.75 ns for the
register port, each counted from the mean clock arrival at the block's port
registers. Timed flat, the constraints find that mean among the tiles' flops,
which reads the stream outputs' setup about 47 ps tighter at SS and the weight
outputs' hold about 32 ps tighter at FF than the top alone; the block meets
its budgets both ways.

On the routed block of the release 1.4 run (commit 005329a) the project's
flat clock check gives these figures over every flop, tiles included. Skew is
the spread of arrival at one corner without derates, as the specification's
Clocking section defines it, and insertion is the latest arrival with the 5%
late derate.

===========  ==========================  ==========================
Clock        SS                          FF
===========  ==========================  ==========================
``clk``      527.2 ps insertion,         337.2 ps insertion,
             56.9 ps skew                38.7 ps skew
``reg_clk``  99.9 ps insertion,          52.8 ps insertion,
             12.6 ps skew                5.7 ps skew
===========  ==========================  ==========================

``rst_n`` and ``reg_rst_n`` may be driven from any source. Each is
synchronized inside the block on both edges, so the handshake outputs change
only on a clock edge of their own domain. Hold ``rst_n`` for at least 32
cycles of ``clk`` and ``reg_rst_n`` for at least 8 cycles of ``reg_clk``, as
the interface document gives.

Test
----

``scan_mode`` holds both internal resets released and must be high for the
whole of a scan test. ``scan_en`` selects shift at 100 MHz. The block has 36
chains, each with its own ``scan_in`` and ``scan_out`` pin: chains 0 to 31
run through the tiles (chain ``4J+k`` is chain ``k`` of tile ``J``), chains
32 to 34 through the top's ``clk`` flops and chain 35 through its
``reg_clk`` flops. No chain mixes clock domains. The scan flops of ASAP7 have
only an inverting output, so a chain of odd length inverts its data.

Power
-----

The block takes VDD and VSS from bumps of 16 um on a 40 um pitch per rail, the
two arrays offset by 20 um in x and y, onto its M9 straps. M8 and M9 carry
power only. The static drop is held to 1.7% for the top's grid and 0.3% for
each tile's, 2% per rail in all, with 4 mW for every SRAM.

The SRAMs have typical timing views only. Every path into or out of them is
timed with 10% on their delays at both corners and 10% more on their setup
and hold checks (their 50 ps checks are timed as 55 ps). On the routed block
of the release 1.4 run (commit 005329a) sign-off's timer reads the worst path
into an SRAM at +23.5 ps of setup at SS and +4.0 ps of hold at FF; the
project's ``make sram-paths`` reads +22.7 ps and +2.5 ps into them, and
+540.3 ps and +180.8 ps out of them. These figures, the SRAMs' leakage (1.29 mW for
the ten) and the 4 mW that the drop analysis takes for each are typical
figures, so all of these are estimates.

Open items
----------

The block is not signed off. The items that stand open, with their figures
and causes, are listed in ``signoff/pending`` and in the README: the mutant
check's draws at both levels, which the project's own proofs cover only in
part. Timing at each level and flat across the hierarchy meets the
specification; where a worst figure is a path into or out of an SRAM, it is
an estimate, as above.

Every hold repair of both levels adds buffers only at endpoints that miss its
4 ps margin, so hold slack at the fast corner is small everywhere, on top of
the constraints' 8 ps hold uncertainty. The tile alone and the flat block
both keep it non-negative. If your flow times the block with less
uncertainty than 8 ps, check hold with your own figure.

Flat timing is read as sign-off's timer reads it, with every input of a gate
timed on its own. A timer that slows a gate whose inputs switch in
overlapping windows finds less margin on the tiles' adder paths at the top
than in the tile alone: 32 ps on one path of tile 0, which then reads
-5.3 ps. Leave that margin if your timer models it.
