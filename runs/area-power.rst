Power and area by unit
======================

At the sustained workload the block draws 249.15 mW at TT by sign-off's count. The eight tiles
take 172.88 mW of it (69.4%) and the ten SRAMs 69.94 mW (28.1%), of which 40 mW is the 4 mW per
SRAM that the top's sign-off configuration adds to the SRAMs' Liberty figure. The top's own
43,925 standard cells draw 6.34 mW. Of a tile's 21.61 mW the registers take 59% and the clock
network 24%. Half of the tile's flip-flops have no clock gate, and these 8,894 flops draw
11.96 mW, more than half of the tile's power. Most of them are the engine's own registers and
the post lanes. A tile's standard cells cover 12,283.8 um2 of its 22,156.0 um2 die, and the
top's own cells 6,793.9 um2 of 281,811.7 um2 beside the tiles and SRAMs.

This record gives the figures of release 1.2 and of release 1.3, which gates the engine's
storage registers and the SRAMs' clocks and takes the hold padding out, with each fix's gain.

How the figures are made
------------------------

``scripts/area_power.py`` reads one level's sign-off folder and the flow's final DEF and
netlist. Power is sign-off's own figure of each instance (``power/instances.tsv``) at TT on the
workload, the testbench's sustained run. The script sorts every instance into one of these
groups:

===================  ===========================================================================
Group                Cells
===================  ===========================================================================
Clock network        clock gates, and every buffer and inverter between a clock port and a clock pin
Registers            flip-flops
Combinational logic  every other standard cell, repair buffers included
SRAMs                fakeram macros
Tiles                the hardened tiles, at the top
===================  ===========================================================================

At the top each tile counts with the internal, switching, leakage and total power of the tile's
own sign-off run, and each SRAM with its Liberty figure plus the 4 mW of ``macro_mw`` in
``signoff/irc_top.limits.toml``, as sign-off counts them. The script fails when its total differs
from sign-off's ``power_mw`` by more than 0.1%, or its cell area from ``cell_area_um2``.

A cell whose name carries its hierarchy belongs to that unit. Synthesis names most of its logic
cells without hierarchy (``_012345_``), and the cells that the flow adds carry only the prefix of
their step (``rebuffer``, ``hold``, ``remap``, ``load_slew``, ``input``, ``output``). Each such
cell takes the unit of the cells it drives. The script follows the netlist's nets through any
chain of unnamed cells to the nearest cells with a unit, and takes the unit that most of them
share, or on a tie the one listed first in the table. A cell that drives only ports takes the
unit of its drivers in the same way. Clock buffers and inverters without hierarchy make up the
clock tree row, and the clock gates stay in their own units.

A flip-flop counts as gated when its clock pin is reached from a clock gate's output through
buffers and inverters only. Gates are grouped by their register name in the RTL, with generate
indices and numbered instances (``u_bank0`` to ``u_bank7``) folded into one group. The enable
duty is the share of the workload for which the gate's enable pin (ENA) is high, read from
sign-off's ``activity/activity.tcl`` and averaged over the group's gates.

The origin of a cell is the step that added it, by the name rules of ``scripts/count_cells.py``,
which the script imports. Cell area is the sum of the cells' LEF sizes and leaves out fill, decap
and tap cells. Die area is read from the DEF, and leakage is sign-off's leakage column at TT,
summed.

After ``make signoff`` you get both levels' tables with::

   make area-power

The target reads ``build/`` as it stands and starts no flow stage, so it fails if a file is
missing. It writes ``build/checks/area_power/irc_tile.rst`` and ``irc_top.rst``.

Before: release 1.2
-------------------

Every figure in this section is from release 1.2's judged run at commit 621ebfd, ``make
signoff`` from a clean checkout. The tables were written by ``scripts/area_power.py``, as
committed with this record, from that run's build folder with these commands (``make
area-power`` runs the same):

.. code-block:: sh

   LEF=/opt/orfs/flow/platforms/asap7/lef
   python3 scripts/area_power.py build/signoff/irc_tile \
     --def build/irc_tile/irc_tile_final.def --netlist build/irc_tile/irc_tile_final.v \
     --lef $LEF/asap7_tech_1x_201209.lef $LEF/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
     --config signoff/irc_tile.toml --rst build/checks/area_power/irc_tile.rst
   python3 scripts/area_power.py build/signoff/irc_top \
     --def build/irc_top/irc_top_final.def --netlist build/irc_top/irc_top_final.v \
     --lef $LEF/asap7_tech_1x_201209.lef $LEF/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
       $LEF/fakeram_256x64.lef $LEF/fakeram7_128x64.lef build/irc_top/tile/irc_tile.lef \
     --config signoff/irc_top.toml --block irc_tile=build/signoff/irc_tile/report.json \
     --rst build/checks/area_power/irc_top.rst

Both totals and cell areas match sign-off's own figures::

   area_power: irc_tile total power: 21.609 mW, sign-off gives 21.609 mW (+0.0000%)
   area_power: cell area 12,283.82 um2, sign-off gives 12,283.82 um2
   area_power: irc_top total power: 249.152 mW, sign-off gives 249.152 mW (+0.0000%)
   area_power: cell area 6,793.87 um2, sign-off gives 6,793.87 um2

The split by group also equals sign-off's own clock, sequential and combinational figures at
both levels (5.260, 12.765 and 3.584 mW at the tile, 2.380, 1.085 and 2.870 mW at the top).

Tile
~~~~

The registers draw 12.77 mW, nearly all of it internal power. The 8,712 gated flops (the feed,
receive and bank port buffers and the MAC cell's accumulators and magnitudes) draw 0.80 mW,
because their enables are high for 1.1% of the workload. The other 8,894 flops are clocked every
cycle and draw 11.96 mW. None of the engine's 5,733 own flops and none of the post lanes' 1,358
is gated. The clock tree's 1,014 buffers and inverters draw a further 5.21 mW.

Power by group
^^^^^^^^^^^^^^

===================  ======  ==========  =============  ==============  ============  ==========  ======
Group                Cells   Area (um2)  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share
===================  ======  ==========  =============  ==============  ============  ==========  ======
Clock network        1,120   232.6       1.652          3.603           0.0051        5.260       24.3%
Registers            17,606  6,444.0     12.294         0.456           0.0146        12.765      59.1%
Combinational logic  54,889  5,607.2     1.239          2.310           0.0358        3.584       16.6%
Total                73,615  12,283.8    15.185         6.369           0.0555        21.609      100.0%
===================  ======  ==========  =============  ==============  ============  ==========  ======

Power by unit
^^^^^^^^^^^^^

=========================  ======  ======  =====  ==========  ==============  ==========  ==========  ======
Unit                       Cells   Flops   Gated  Clock (mW)  Registers (mW)  Logic (mW)  Total (mW)  Share
=========================  ======  ======  =====  ==========  ==============  ==========  ==========  ======
feed buffers               5,110   2,736   2,624  0.013       0.259           0.074       0.347       1.6%
engine                     33,040  5,733   0      -           7.145           0.631       7.777       36.0%
MAC cell                   10,744  3,110   2,800  0.020       1.218           1.169       2.406       11.1%
multipliers                3,248   324     0      -           0.675           0.943       1.618       7.5%
post lanes                 8,575   1,358   0      -           1.992           0.560       2.552       11.8%
rsqrt                      1,627   211     0      -           0.265           0.004       0.270       1.2%
chain and receive buffers  5,707   2,634   2,288  0.007       0.448           0.022       0.477       2.2%
bank port                  3,658   1,349   1,000  0.009       0.558           0.127       0.694       3.2%
solution port              876     147     0      -           0.196           0.053       0.250       1.2%
index and reset            16      4       0      -           0.008           0.000       0.008       0.0%
clock tree                 1,014   0       0      5.211       -               -           5.211       24.1%
Total                      73,615  17,606  8,712  5.260       12.765          3.584       21.609      100.0%
=========================  ======  ======  =====  ==========  ==============  ==========  ==========  ======

Clock gating
^^^^^^^^^^^^

==============================================================  =====  =====  ===========  ================
Gate group                                                      Gates  Flops  Enable duty  Range
==============================================================  =====  =====  ===========  ================
g_feed[*].u_feed_buffer.u_storage.g_entry[*].u_gate             32     2,624  0.0036       0.0036 to 0.0037
u_bank_port.u_pair_buffer.g_entry[*].u_gate                     8      512    0.0237
u_bank_port.u_read_queue.u_storage.g_entry[*].u_gate            8      200    0.0047
u_bank_port.u_write_queue.u_storage.g_entry[*].u_gate           4      288    0.0193
u_chain.g_slot[*].u_receive_buffer.u_storage.g_entry[*].u_gate  16     2,288  0.0013
u_engine.u_cell.u_accumulators.g_entry[*].u_gate                32     2,560  0.0254       0.0047 to 0.0610
u_engine.u_cell.u_magnitude.g_entry[*].u_gate                   6      240    0.0086       0.0071 to 0.0099
==============================================================  =====  =====  ===========  ================

Cells by origin
^^^^^^^^^^^^^^^

====================================  ======  ==========  ==========  ============
Origin                                Cells   Area (um2)  Power (mW)  Leakage (mW)
====================================  ======  ==========  ==========  ============
synthesis                             58,521  10,923.0    15.146      0.0361
setup repair buffers and inverters    6,203   497.9       0.894       0.0080
hold repair buffers                   4,122   308.4       0.041       0.0004
setup repair, rebuilt logic           3,276   311.7       0.282       0.0061
clock tree buffers                    1,014   204.8       5.211       0.0048
input port buffers                    292     23.0        0.010       0.0001
output port buffers                   168     13.6        0.020       0.0000
slew, load and fanout repair buffers  11      0.9         0.005       0.0000
scan enable buffers                   8       0.6         0.000       0.0000
Total                                 73,615  12,283.8    21.609      0.0555
====================================  ======  ==========  ==========  ============

Area
^^^^

=====================================  ========
Area                                   um2
=====================================  ========
Die                                    22,156.0
Standard cells, no fill, decap or tap  12,283.8
=====================================  ========

Top
~~~

The top's own cells draw 6.34 mW, of which the clock tree takes 2.28 mW. Of its 9,085
flip-flops 96.4% are gated. The banks' read data gates are enabled for 27% of the workload (19%
to 33% by bank) and the sequencer's root gate for 12%, and every other gate group for at most
3.4%. The tiles' row of the unit table holds the 2,936 cells of the top that drive tile inputs,
most of them buffers on those nets. The top's leakage of 1.75 mW is mostly the SRAMs' Liberty
figure (1.29 mW) and the tiles' (0.44 mW).

Power by group
^^^^^^^^^^^^^^

======================  ======  ==========  =============  ==============  ============  ==========  ======
Group                   Cells   Area (um2)  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share
======================  ======  ==========  =============  ==============  ============  ==========  ======
Clock network           666     189.8       1.058          1.318           0.0041        2.380       1.0%
Registers               9,085   3,331.9     0.950          0.132           0.0035        1.085       0.4%
Combinational logic     34,174  3,272.2     0.707          2.156           0.0080        2.870       1.2%
SRAMs                   10      6,340.2     28.620         0.032           1.2890        29.941      12.0%
SRAMs, 4 mW each added                                                                   40.000      16.1%
Tiles, 8 x 21.61 mW     8       177,247.8   121.481        50.951          0.4436        172.875     69.4%
Total                   43,943  190,381.9   152.816        54.588          1.7482        249.152     100.0%
======================  ======  ==========  =============  ==============  ============  ==========  ======

Power by unit
^^^^^^^^^^^^^

======================  ======  =====  =====  ==========  ==============  ==========  ==========  ==========  ==========  ======
Unit                    Cells   Flops  Gated  Clock (mW)  Registers (mW)  Logic (mW)  SRAMs (mW)  Tiles (mW)  Total (mW)  Share
======================  ======  =====  =====  ==========  ==============  ==========  ==========  ==========  ==========  ======
tiles                   2,936   0      0      -           -               0.675       -           172.875     173.550     69.7%
banks                   11,034  1,736  1,680  0.042       0.470           0.842       55.965      -           57.319      23.0%
channel buffers         893     130    128    0.001       0.009           0.019       13.976      -           14.006      5.6%
residual feeder         13,305  4,053  4,007  0.031       0.153           0.177       -           -           0.362       0.1%
channel feeder          999     193    158    0.002       0.053           0.012       -           -           0.066       0.0%
feed repeaters          69      16     0      -           0.023           0.007       -           -           0.030       0.0%
sequencer               3,186   206    113    0.005       0.153           0.363       -           -           0.521       0.2%
pivot spine             683     147    144    0.001       0.018           0.039       -           -           0.058       0.0%
weight output           9,473   2,403  2,344  0.015       0.190           0.736       -           -           0.942       0.4%
register file and port  770     197    180    0.003       0.012           0.000       -           -           0.016       0.0%
reset synchronizers     13      4      0      -           0.004           0.000       -           -           0.004       0.0%
clock tree              564     0      0      2.278       -               -           -           -           2.278       0.9%
Total                   43,925  9,085  8,754  2.380       1.085           2.870       69.941      172.875     249.152     100.0%
======================  ======  =====  =====  ==========  ==============  ==========  ==========  ==========  ==========  ======

Clock gating
^^^^^^^^^^^^

===============================================  =====  =====  ===========  ================
Gate group                                       Gates  Flops  Enable duty  Range
===============================================  =====  =====  ===========  ================
u_bank*.g_entry[*].u_entry_gate                  16     1,168  0.0079
u_bank*.u_rdata_gate                             8      512    0.2734       0.1870 to 0.3283
u_channel_feeder.g_exponent[*].u_exponent_gate   2      8      0.0014
u_channel_feeder.u_input_gate                    1      135    0.0188
u_channel_feeder.u_magnitude_gate                1      15     0.0188
u_chbuf*.u_rdata_gate                            2      128    0.0188
u_pivot_spine.u_beat_gate                        1      144    0.0340
u_register_file.u_clamps_gate                    1      16     0.0013
u_register_file.u_exponents_gate                 1      13     0.0016
u_register_file.u_groups_gate                    1      16     0.0016
u_register_file.u_hold_gate                      1      32     0.0001
u_register_file.u_scratch_gate                   1      32     0.0013
u_register_port.u_hold_gate                      1      39     0.0007
u_register_port.u_rdata_gate                     1      32     0.0028
u_residual_feeder.g_diagonal[*].u_diagonal_gate  8      1,120  0.0046
u_residual_feeder.g_exponent[*].u_exponent_gate  2      8      0.0014
u_residual_feeder.g_noise[*].u_noise_gate        2      64     0.0014
u_residual_feeder.g_row[*].u_even_gate           8      1,024  0.0029
u_residual_feeder.g_row[*].u_odd_gate            8      1,056  0.0029
u_residual_feeder.g_row[*].u_port_gate           8      16     0.0079
u_residual_feeder.g_shift[*].u_shift_gate        2      10     0.0014
u_residual_feeder.u_magnitude_gate               1      15     0.0275
u_residual_feeder.u_peak_gate                    1      36     0.0038
u_residual_feeder.u_power_gate                   1      134    0.0275
u_residual_feeder.u_product_gate                 1      390    0.0275
u_residual_feeder.u_square_gate                  1      134    0.0275
u_sequencer.g_offset[*].u_offset_gate            2      16     0.0014
u_sequencer.u_group_gate                         1      14     0.0016
u_sequencer.u_root_gate                          1      83     0.1194
u_weight_output.g_beat[*].u_beat_gate            8      1,088  0.0035
u_weight_output.g_offer[*].u_offer_gate          7      980    0.0035
u_weight_output.u_output_gate                    1      138    0.0188
u_weight_output.u_skid_gate                      1      138    0.0013
===============================================  =====  =====  ===========  ================

Cells by origin
^^^^^^^^^^^^^^^

====================================  ======  ==========  ==========  ============
Origin                                Cells   Area (um2)  Power (mW)  Leakage (mW)
====================================  ======  ==========  ==========  ============
synthesis                             24,706  5,041.7     1.867       0.0067
setup repair buffers and inverters    9,316   779.5       1.498       0.0034
hold repair buffers                   6,010   474.6       0.459       0.0006
setup repair, rebuilt logic           1,872   198.0       0.042       0.0011
slew, load and fanout repair buffers  1,072   133.8       0.181       0.0004
clock tree buffers                    545     126.0       1.839       0.0031
output port buffers                   204     15.7        0.003       0.0000
input port buffers                    173     18.5        0.006       0.0002
clock tree buffers at the root        19      5.3         0.439       0.0001
scan enable buffers                   8       0.7         0.000       0.0000
Total                                 43,925  6,793.9     6.335       0.0156
====================================  ======  ==========  ==========  ============

Area
^^^^

=====================================  =========
Area                                   um2
=====================================  =========
Die                                    281,811.7
Standard cells, no fill, decap or tap  6,793.9
SRAMs (10)                             6,340.2
Tiles (8)                              177,247.8
=====================================  =========

After: release 1.3
------------------

Every figure in this section is from release 1.3's judged run, ``make signoff`` from a clean
checkout at commit 50bceaa. The tables were written by ``scripts/area_power.py`` from that run's
build folder with the commands of the section before. Both totals and cell areas match
sign-off's own figures (tile 15.092 mW and 11,404.9 um2, top 177.081 mW and 6,313.3 um2).

Tile
~~~~

Power by group
^^^^^^^^^^^^^^

===================  ======  ==========  =============  ==============  ============  ==========  ======
Group                Cells   Area (um2)  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share
===================  ======  ==========  =============  ==============  ============  ==========  ======
Clock network        1,348   276.9       1.329          2.341           0.0062        3.676       24.4%
Registers            17,606  6,439.4     7.515          0.471           0.0124        7.998       53.0%
Combinational logic  44,658  4,688.6     1.202          2.186           0.0289        3.417       22.6%
Total                63,612  11,404.9    10.046         4.998           0.0475        15.092      100.0%
===================  ======  ==========  =============  ==============  ============  ==========  ======

Power is sign-off's own figure of each instance at TT on the workload, and the total is sign-off's power_mw of 15.09 mW. The clock network holds the clock gates and every buffer and inverter between a clock port and a clock pin. Area leaves out 78,437 fill, decap and tap cells.

Power by unit
^^^^^^^^^^^^^

=========================  ======  ======  ======  ==========  ==============  ==========  ==========  ======
Unit                       Cells   Flops   Gated   Clock (mW)  Registers (mW)  Logic (mW)  Total (mW)  Share
=========================  ======  ======  ======  ==========  ==============  ==========  ==========  ======
feed buffers               4,132   2,736   2,624   0.014       0.253           0.061       0.329       2.2%
engine                     26,389  5,733   4,120   0.034       2.358           0.627       3.019       20.0%
MAC cell                   9,874   3,110   2,800   0.020       1.259           1.050       2.329       15.4%
multipliers                3,128   324     0       -           0.666           0.951       1.617       10.7%
post lanes                 8,548   1,358   0       -           1.991           0.539       2.529       16.8%
rsqrt                      1,590   211     0       -           0.267           0.004       0.271       1.8%
chain and receive buffers  4,656   2,634   2,288   0.007       0.443           0.029       0.479       3.2%
bank port                  3,271   1,349   1,000   0.010       0.558           0.109       0.678       4.5%
solution port              845     147     0       -           0.194           0.046       0.240       1.6%
index and reset            13      4       0       -           0.009           0.000       0.009       0.1%
clock tree                 1,166   0       0       3.592       -               -           3.592       23.8%
Total                      63,612  17,606  12,832  3.676       7.998           3.417       15.092      100.0%
=========================  ======  ======  ======  ==========  ==============  ==========  ==========  ======

The cell counts are of standard cells, and Gated counts the flops behind a clock gate. A cell whose name carries its hierarchy belongs to that unit. The other 45,807 cells are synthesis cells named without hierarchy and the cells that the flow added. Of these, 43,902 take the unit of the cells they drive, following the nets through any chain of such cells to the nearest cells with a unit, and the unit that most of those share (a tie goes to the unit listed first). 739 drive only ports and take the unit of their drivers the same way, and the 1,166 clock buffers and inverters make up the clock tree row. Clock gates stay in their own unit.

Clock gating
^^^^^^^^^^^^

======================================================================  =====  =====  ===========  ================
Gate group                                                              Gates  Flops  Enable duty  Range
======================================================================  =====  =====  ===========  ================
g_feed[*].u_feed_buffer.u_storage.g_entry[*].u_gate                     32     2,624  0.0036       0.0036 to 0.0037
u_bank_port.u_pair_buffer.g_entry[*].u_gate                             8      512    0.0237
u_bank_port.u_read_queue.u_storage.g_entry[*].u_gate                    8      200    0.0047
u_bank_port.u_write_queue.u_storage.g_entry[*].u_gate                   4      288    0.0193
u_chain.g_slot[*].u_receive_buffer.u_storage.g_entry[*].u_gate          16     2,288  0.0013
u_engine.g_column_slot[*].g_exponent_layer[*].u_exponent_gate           16     128    0.0043
u_engine.g_column_slot[*].u_wblk_gate                                   2      128    0.0101
u_engine.g_context_values[*].u_beat_gate                                6      768    0.0057       0.0025 to 0.0083
u_engine.g_context_values[*].u_row_gate                                 6      768    0.0404       0.0167 to 0.0786
u_engine.g_lower_slot[*].g_lower_row[*].g_lower_column[*].u_lower_gate  12     384    0.0015
u_engine.g_root_slot[*].g_root_row[*].u_root_gate                       8      152    0.0015
u_engine.g_send_slot[*].u_send_gate                                     2      256    0.0063
u_engine.g_store_port[*].g_store_word[*].u_store_gate                   24     1,536  0.0016
u_engine.u_cell.u_accumulators.g_entry[*].u_gate                        32     2,560  0.0254       0.0047 to 0.0610
u_engine.u_cell.u_magnitude.g_entry[*].u_gate                           6      240    0.0086       0.0071 to 0.0099
======================================================================  =====  =====  ===========  ================

12,832 of the 17,606 flip-flops (72.9%) are clocked from a clock gate through buffers and inverters only. The enable duty is the share of the workload for which the gate's enable pin (ENA) is high, averaged over the group's gates, and numbered instances share a group. Weighted by their flops, the enables are high for 1.09% of the workload. The gated flops draw 0.981 mW, and the 4,774 others 7.018 mW.

Cells by origin
^^^^^^^^^^^^^^^

====================================  ======  ==========  ==========  ============
Origin                                Cells   Area (um2)  Power (mW)  Leakage (mW)
====================================  ======  ==========  ==========  ============
synthesis                             53,025  10,408.3    10.398      0.0302
setup repair buffers and inverters    5,623   452.0       0.866       0.0071
setup repair, rebuilt logic           2,335   210.0       0.186       0.0044
clock tree buffers                    1,166   229.1       3.592       0.0057
hold repair buffers                   920     69.4        0.018       0.0001
input port buffers                    293     17.6        0.006       0.0001
output port buffers                   236     17.3        0.025       0.0000
scan enable buffers                   8       0.6         0.000       0.0000
slew, load and fanout repair buffers  6       0.6         0.001       0.0000
Total                                 63,612  11,404.9    15.092      0.0475
====================================  ======  ==========  ==========  ============

The origin is the step that added the cell, read from its name by scripts/count_cells.py. Cell areas are the cells' LEF sizes, and their sum is sign-off's cell_area_um2 of 11,404.9 um2. Fill and decap cells (76,191) and tap cells and end caps (2,246) are left out, and so are the macros.

Area
^^^^

=====================================  ========
Area                                   um2
=====================================  ========
Die                                    20,516.8
Standard cells, no fill, decap or tap  11,404.9
=====================================  ========

Cells and macros cover 55.6% of the die.

Top
~~~

Power by group
^^^^^^^^^^^^^^

======================  ======  ==========  =============  ==============  ============  ==========  ======
Group                   Cells   Area (um2)  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share
======================  ======  ==========  =============  ==============  ============  ==========  ======
Clock network           728     206.6       1.387          1.234           0.0048        2.625       1.5%
Registers               9,085   3,332.9     0.946          0.115           0.0035        1.065       0.6%
Combinational logic     29,528  2,773.8     0.426          2.152           0.0065        2.584       1.5%
SRAMs                   10      6,340.2     8.738          0.046           1.2890        10.073      5.7%
SRAMs, 4 mW each added                                                                   40.000      22.6%
Tiles, 8 x 15.09 mW     8       164,134.2   80.370         39.984          0.3801        120.734     68.2%
Total                   39,359  176,787.7   91.867         43.531          1.6838        177.081     100.0%
======================  ======  ==========  =============  ==============  ============  ==========  ======

Power is sign-off's own figure of each instance at TT on the workload, and the total is sign-off's power_mw of 177.08 mW. The clock network holds the clock gates and every buffer and inverter between a clock port and a clock pin. Area leaves out 305,145 fill, decap and tap cells. Each tile counts with the internal, switching, leakage and total power of the tile's own sign-off run, as sign-off counts it, and its area is its outline. Sign-off adds the power that the configuration's macro_mw gives to each SRAM's Liberty figure.

Power by unit
^^^^^^^^^^^^^

======================  ======  =====  =====  ==========  ==============  ==========  ==========  ==========  ==========  ======
Unit                    Cells   Flops  Gated  Clock (mW)  Registers (mW)  Logic (mW)  SRAMs (mW)  Tiles (mW)  Total (mW)  Share
======================  ======  =====  =====  ==========  ==============  ==========  ==========  ==========  ==========  ======
tiles                   3,039   0      0      -           -               0.691       -           120.734     121.425     68.6%
banks                   7,599   1,736  1,680  0.096       0.460           0.485       41.607      -           42.648      24.1%
channel buffers         749     130    128    0.004       0.009           0.013       8.465       -           8.491       4.8%
residual feeder         12,754  4,053  4,007  0.033       0.151           0.143       -           -           0.327       0.2%
channel feeder          1,151   193    158    0.002       0.053           0.019       -           -           0.075       0.0%
feed repeaters          57      16     0      -           0.023           0.007       -           -           0.030       0.0%
sequencer               3,071   206    113    0.004       0.146           0.423       -           -           0.572       0.3%
pivot spine             618     147    144    0.001       0.018           0.040       -           -           0.059       0.0%
weight output           8,917   2,403  2,344  0.012       0.190           0.764       -           -           0.966       0.5%
register file and port  762     197    180    0.003       0.012           0.000       -           -           0.015       0.0%
reset synchronizers     8       4      0      -           0.004           0.000       -           -           0.004       0.0%
clock tree              616     0      0      2.470       -               -           -           -           2.470       1.4%
Total                   39,341  9,085  8,754  2.625       1.065           2.584       50.073      120.734     177.081     100.0%
======================  ======  =====  =====  ==========  ==============  ==========  ==========  ==========  ==========  ======

The cell counts are of standard cells, and Gated counts the flops behind a clock gate. A cell whose name carries its hierarchy belongs to that unit. The other 30,128 cells are synthesis cells named without hierarchy and the cells that the flow added. Of these, 29,089 take the unit of the cells they drive, following the nets through any chain of such cells to the nearest cells with a unit, and the unit that most of those share (a tie goes to the unit listed first). 423 drive only ports and take the unit of their drivers the same way, and the 616 clock buffers and inverters make up the clock tree row. Clock gates stay in their own unit. The tiles' row holds the 3,039 cells of the top that drive tile inputs, most of them buffers on the nets into the tiles.

Clock gating
^^^^^^^^^^^^

===============================================  =====  =====  ===========  ================
Gate group                                       Gates  Flops  Enable duty  Range
===============================================  =====  =====  ===========  ================
u_bank*.g_entry[*].u_entry_gate                  16     1,168  0.0079
u_bank*.u_ram_gate                               8      0      0.3715       0.2698 to 0.4374
u_bank*.u_rdata_gate                             8      512    0.2734       0.1870 to 0.3283
u_channel_feeder.g_exponent[*].u_exponent_gate   2      8      0.0014
u_channel_feeder.u_input_gate                    1      135    0.0188
u_channel_feeder.u_magnitude_gate                1      15     0.0188
u_chbuf*.u_ram_gate                              2      0      0.0362
u_chbuf*.u_rdata_gate                            2      128    0.0188
u_pivot_spine.u_beat_gate                        1      144    0.0340
u_register_file.u_clamps_gate                    1      16     0.0013
u_register_file.u_exponents_gate                 1      13     0.0016
u_register_file.u_groups_gate                    1      16     0.0016
u_register_file.u_hold_gate                      1      32     0.0001
u_register_file.u_scratch_gate                   1      32     0.0013
u_register_port.u_hold_gate                      1      39     0.0007
u_register_port.u_rdata_gate                     1      32     0.0028
u_residual_feeder.g_diagonal[*].u_diagonal_gate  8      1,120  0.0046
u_residual_feeder.g_exponent[*].u_exponent_gate  2      8      0.0014
u_residual_feeder.g_noise[*].u_noise_gate        2      64     0.0014
u_residual_feeder.g_row[*].u_even_gate           8      1,024  0.0029
u_residual_feeder.g_row[*].u_odd_gate            8      1,056  0.0029
u_residual_feeder.g_row[*].u_port_gate           8      16     0.0079
u_residual_feeder.g_shift[*].u_shift_gate        2      10     0.0014
u_residual_feeder.u_magnitude_gate               1      15     0.0275
u_residual_feeder.u_peak_gate                    1      36     0.0038
u_residual_feeder.u_power_gate                   1      134    0.0275
u_residual_feeder.u_product_gate                 1      390    0.0275
u_residual_feeder.u_square_gate                  1      134    0.0275
u_sequencer.g_offset[*].u_offset_gate            2      16     0.0014
u_sequencer.u_group_gate                         1      14     0.0016
u_sequencer.u_root_gate                          1      83     0.1194
u_weight_output.g_beat[*].u_beat_gate            8      1,088  0.0035
u_weight_output.g_offer[*].u_offer_gate          7      980    0.0035
u_weight_output.u_output_gate                    1      138    0.0188
u_weight_output.u_skid_gate                      1      138    0.0013
===============================================  =====  =====  ===========  ================

8,754 of the 9,085 flip-flops (96.4%) are clocked from a clock gate through buffers and inverters only. The enable duty is the share of the workload for which the gate's enable pin (ENA) is high, averaged over the group's gates, and numbered instances share a group. Weighted by their flops, the enables are high for 2.39% of the workload. The gated flops draw 0.633 mW, and the 331 others 0.432 mW.

Cells by origin
^^^^^^^^^^^^^^^

====================================  ======  ==========  ==========  ============
Origin                                Cells   Area (um2)  Power (mW)  Leakage (mW)
====================================  ======  ==========  ==========  ============
synthesis                             25,733  5,147.7     2.050       0.0085
setup repair buffers and inverters    9,610   720.8       1.556       0.0022
hold repair buffers                   1,499   123.0       0.044       0.0002
slew, load and fanout repair buffers  1,080   107.6       0.133       0.0002
clock tree buffers                    607     140.8       2.259       0.0034
input port buffers                    343     30.2        0.011       0.0001
setup repair, rebuilt logic           255     25.2        0.008       0.0001
output port buffers                   199     15.2        0.003       0.0000
clock tree buffers at the root        9       2.4         0.211       0.0000
scan enable buffers                   6       0.4         0.000       0.0000
Total                                 39,341  6,313.3     6.275       0.0147
====================================  ======  ==========  ==========  ============

The origin is the step that added the cell, read from its name by scripts/count_cells.py. Cell areas are the cells' LEF sizes, and their sum is sign-off's cell_area_um2 of 6,313.3 um2. Fill and decap cells (285,821) and tap cells and end caps (19,324) are left out, and so are the macros.

Area
^^^^

=====================================  =========
Area                                   um2
=====================================  =========
Die                                    262,571.2
Standard cells, no fill, decap or tap  6,313.3
SRAMs (10)                             6,340.2
Tiles (8)                              164,134.2
=====================================  =========

Cells and macros cover 67.3% of the die.

Fixes and their gains
---------------------

The breakdown of release 1.2 put the largest consumers in this order: the eight tiles' ungated
registers (8,894 flops a tile, 11.96 mW of a tile's 21.61 mW, all but nothing of it the clock
pins of flops whose value holds), the SRAMs' clock pins (2.86 mW each, since the macro's view
draws 1.345 pJ on every edge whether or not it is enabled, while the tiles enable a bank in 26 to
42% of cycles), and the clock tree. Three fixes were made, each judged by sign-off's power check
on a layout of its own:

=========================================  ==========================================  ===========
Fix                                        Measured on                                 Gain
=========================================  ==========================================  ===========
Hold padding out, every repair of both     the tile of release 1.2's RTL, flow of      0.07 mW a
levels (``runs/top-added-cells.rst``)      commit 68e9c3c, in release 1.2's outline    tile
                                           (21.609 to 21.544 mW)
Clock gate on every SRAM's chip enable     the top of commit fe7e880 on that tile:     19.9 mW
(``irc_bank``, ``irc_channel_buffer``)     the SRAMs' Liberty power 29.94 to 10.06 mW
Clock gates on the engine's storage        the tile of commit e6d6590 in its new       6.45 mW a
registers, 4,120 flops behind 76 gates     outline (21.544 to 15.092 mW)               tile, 51.6
                                                                                       mW for 8
=========================================  ==========================================  ===========

The gains add up to the block's 72.1 mW, from 249.15 to 177.08 mW (-28.9%), against the aim of
10%. The engine's gates are open for 0.01% to 3.9% of the workload, so a gated flop now draws
little more than its leakage, and the clock tree's leaf buffers behind them rest as well: the
tile's clock network falls from 5.26 to 3.68 mW and its registers from 12.77 to 8.00 mW. The hold
buffers drew little power at the workload, so their gain is mostly cell area and the tile's
outline.

What was not done: the post lanes' pipeline registers (1,358 flops a tile, 1.99 mW) still load
in every cycle, since gating them needs a valid bit along the lanes, a change of the tile's
structure beyond gating. The multipliers' operands were not isolated. Neither was needed for the
aim.

What the figures leave out
--------------------------

* Glitches, since sign-off's activity comes from a run without cell delays.
* The SRAMs' power rests on the kit's typical-only SRAM model and on the 4 mW per SRAM of the
  specification's IR-drop target, so the SRAM rows and the top's total are estimates.
* Every tile counts with the figure of the tile's own run, so differences between the eight
  tiles are not seen, and the top's table does not split the tiles into units.
* The units of unnamed cells follow from the rule above, not from the RTL. Cells that serve
  several units (the reset and scan enable fan-out, shared operand logic) go to the unit of most
  of their nearest loads. No cell stayed unattributed at either level.

The script was seen to fail, with a non-zero exit and a line naming the fault, on these damaged
copies of the run's files: ``instances.tsv`` without its ``leakage_w`` column, ``instances.tsv``
with one line cut short, ``activity.tcl`` with one line missing its duty, ``report.json``
without its power section, the tile's ``power_mw`` raised by 0.2%, a netlist cut off inside a
statement, a netlist path that does not exist, and the top without its sign-off configuration
(no ``macro_mw``) or without the tile's report. No flow stage and no sign-off check was run for
this record.
