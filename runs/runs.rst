Runs
====

Each row is a layout run that decided something, with the stage it reached and
the figures of its last stage. Setup is the worst slack at SS with the 5%
derate and the uncertainty, hold the worst at FF; TNS was 0 in every row.
Figures up to routing come from the flow's own timing, the sign-off rows from
the sign-off command. Overflow counts global-route edges short of tracks.

=====  ========  =====  ==================  ========  ========  ========  ==========  ==========
Level  Commit    N      Stage               Setup     Hold      Overflow  DRC         Cell area
=====  ========  =====  ==================  ========  ========  ========  ==========  ==========
tile   167e391   2      placed              +30 ps    ideal     -         -           -
tile   c53821a   1      sign-off, whole     +42.3 ps  +8.5 ps   0         0           7,691 um2
top    c0d23b4   2      placed              +14.9 ps  +1.6 ps   -         -           -
top    872b272   1      global route        +29.7 ps  +7.0 ps   0         -           -
top    f7af17a   1      routed, GDS         +38.0 ps  +5.9 ps   0         0 (router)  -
top    9be0ab9   1      sign-off, whole     +43.0 ps  +5.6 ps   0         0           5,772 um2
top    de291b2   1      sign-off, no DRC    +43.0 ps  +5.6 ps   0         -           5,772 um2
top    9eb42a0   1      rebuilt, timing     +61.0 ps  +7.8 ps   0         -           -
tile   97c77bd   1      Vt recovery, slack  +15.9 ps  +8.7 ps   0         -           -
top    97c77bd   1      Vt recovery, slack  +10.6 ps  +6.2 ps   0         -           -
tile   8b5a136   1      routed, GDS         +18.8 ps  +6.3 ps   0         0 (router)  -
top    8b5a136   1      global route        +9.8 ps   +10.5 ps  0         -           -
top    8b5a136   1      detailed route      -         -         0         361         -
top    6c89c57   1      detailed route      -4.2 ps   +6.8 ps   0         0 (router)  -
top    c25e5b3   1      ECO, Vt, GDS        +3.1 ps   +7.3 ps   0         0 (router)  -
top    00293d4   1      ECO, Vt, GDS        +8.9 ps   +6.9 ps   0         0 (router)  -
tile   278f3fa   1      ECO, Vt, GDS        +26.5 ps  +8.0 ps   0         0 (router)  -
top    278f3fa   1      ECO, Vt, GDS        +26.0 ps  +6.9 ps   0         0 (router)  -
tile   38cfd8b   1      sign-off, whole     +29.8 ps  +8.0 ps   0         0           12,168 um2
top    38cfd8b   1      sign-off, whole     +19.2 ps  +6.2 ps   0         0           6,817 um2
tile   7c49395   1      make signoff        +29.8 ps  +8.0 ps   0         0           12,168 um2
top    7c49395   1      make signoff        +19.2 ps  +6.2 ps   0         0           6,817 um2
tile   c5fd7b1   1      make signoff        +29.8 ps  +8.0 ps   0         0           12,168 um2
top    c5fd7b1   1      make signoff        +19.2 ps  +6.2 ps   0         0           6,817 um2
top    c5fd7b1   1      global route trial  +19.7 ps  +7.3 ps   0         -           6,855 um2
tile   2302640   1      hold trial, slack   +35.1 ps  +4.1 ps   0         0 (router)  11,950 um2
top    2302640   1      hold trial, slack   +15.1 ps  +3.9 ps   0         0 (router)  6,542 um2
tile   96bb2d0   1      placed, trial       -111 ps   -         -         -           -
tile   afb0630   1      ECO, Vt, GDS        +29.7 ps  +9.3 ps   0         0 (router)  -
top    27855bd   1      record, slack       +11.9 ps  +9.1 ps   0         -           7,000 um2
top    0e199ef   1      record, slack       +0.4 ps   +8.5 ps   0         -           7,045 um2
top    8b9dd5e   1      record, slack       +5.6 ps   +9.0 ps   0         -           7,113 um2
tile   9ef8558   1      make signoff        +32.4 ps  +9.1 ps   0         0           12,284 um2
top    9ef8558   1      make signoff        +15.1 ps  +10.8 ps  0         0           6,794 um2
tile   621ebfd   1      make signoff        +32.4 ps  +9.1 ps   0         0           12,284 um2
top    621ebfd   1      make signoff        +15.1 ps  +10.8 ps  0         0           6,794 um2
tile   1094283   1      sign-off, record    +9.2 ps   +3.0 ps   0         0           11,405 um2
top    1094283   1      sign-off, record    +9.0 ps   +1.3 ps   0         0           6,313 um2
tile   50bceaa   1      make signoff        +9.2 ps   +3.0 ps   0         0           11,405 um2
top    50bceaa   1      make signoff        +9.0 ps   +1.3 ps   0         0           6,313 um2
top    1f96723   1      sign-off, slack     +19.9 ps  +1.1 ps   0         -           -
top    1f96723   1      sign-off, trial     +17.1 ps  +1.8 ps   0         -           -
top    97391f8   1      Vt, trial           -10.1 ps  +4.2 ps   0         -           -
top    876923c   1      sign-off, record    +15.1 ps  +3.7 ps   0         -           6,272 um2
tile   005329a   1      make signoff        +9.2 ps   +3.0 ps   0         0           11,405 um2
top    005329a   1      make signoff        +15.1 ps  +3.7 ps   0         0           6,272 um2
=====  ========  =====  ==================  ========  ========  ========  ==========  ==========

The tile's first placement missed by 72 ps on the multiplier's partial-product
stage, whose operand register fans out to four multipliers. Setup repair after
detailed placement took it to +30 ps; no RTL change was needed. The top's
first routed run carried 18,484 buffers that the layout tool's crosstalk repair
put on the nets into and over the tiles, which no limit asks for; with that
repair left out the top routed with no edge short of tracks. The duplicate
supply vias at the SRAMs' edges gave 344 V6 cut-spacing markers until they were
removed after the grid was built.

The last row is the top rebuilt by ``make handoff`` after synthesis stopped
reading assertions (23,451 cells of the top's own logic), judged by sign-off's
slack, electrical and clocks checks only: all pass, with 414 ps of clock
latency and 22.8 ps of skew over the top's own flops. It has no whole run.

The two Vt recovery rows are the routed tile and the older routed top after
the Vt recovery stage, judged by sign-off's slack and power checks only, on
copies of their databases; the top still read the tile's views from before
the stage.

The rows of commit 8b5a136 are the RTL with the second structure's tile
interface, laid out with ``make top-final`` on the resized tile (core
135.54 x 123.12 um): 40,913 cells at the tile's synthesis, 51,221 after
routing with taps, 56.4% routed, and 26,038 cells of the top's own logic.
The first try on a core sized with 2% of growth routed the tile at 58.7%,
over the specification's 58%, so the outline now allows 4%. The top's
detailed route stopped with 361 violations, all on M5 at y = 131.41 um, just
above the top edge of the four lower tiles (131.304 um): metal spacing,
end-of-line spacing and keep-out and corner spacing between signal wires
and the ends of the top's vertical M5 supply straps, one group at each
strap. An M6 strap of the top's grid, centred at 131.19 um, straddled the
tiles' edge, so the M5 straps ended at their via right where the router
reaches the tiles' feeder pins. The earlier tile's edge lay 1.2 um from the
nearest strap and routed clean. The grid now sets its M6 straps midway
between two straps at the lower row's edge (offset 1.95 um), and at commit
6c89c57 the top routed with no violation. Its setup at
SS is -4.2 ps after detailed routing (+19.5 ps at global route), and -15.0 ps
once the Vt stage has filled the rows and extracted them, so the Vt stage's
check stopped the run. The first structure's top had not needed a timing
ECO after routing, and the top had none. At commit c25e5b3 it has the
tile's ECO script: on the routed top it changed 1,034 nets and took setup
from -4.5 to +12.9 ps with no router violation, the Vt stage then moved the
top's cells from 7.0% SLVT, 13.1% LVT and 80.0% RVT to 0.3%, 6.7% and 93.0%
(64 clock cells from SLVT to LVT) at its 10 ps floor, and the final stage
read +3.1 ps of setup and +7.3 ps of hold with 515 ps of clock insertion.
These are the flow's own figures; no sign-off run has been made on this
layout. The project's own checks on it (``make checks-routed``) pass the
floorplan targets, the four-state reset, scan shift through every chain,
the Vt mix (tile 0.7% SLVT and 89.2% RVT, top 0.3% and 93.0%) and the clock
(insertion 515.3 ps, skew 53.5 ps at SS and 43.4 ps at FF), and fail flat
setup at -39.2 ps (TNS -552.3 ps), hold +7.0 ps. Every failing path ends at
an output port (``wgt_*``, ``res_ready``, ``chn_ready``): the weight output's
flops are clocked at 499.8 ps, behind two delay cells, an ICG and two
buffer levels of the spine's tree, against 410.9 ps at the tile flop that the
output budget is taken from. The trunk's delay cells were chosen for the
first tile's clock latency, and the output registers' branch is now 89 ps
late. The top's own timing, which reads the tile's timing view, does not see
it.

At commit 00293d4 the stream output registers are held beside their pins:
the 138 weight-stream registers in an inclusive region in the east edge
channel's stretch of the spine, and the two ready registers in the west one.
The weight output's registers had sat where their 128-bit fan-in pulled them,
about 150 um from the east pins, and four inverters and the port buffer took
407 ps from their clock pin to the port of the 471 ps that the output budget
leaves. The flow's own final setup went from +3.1 to +8.9 ps. Flat timing
(``make checks-timing`` on the routed views) went from -39.2 ps (TNS
-552.3 ps) to -20.7 ps (TNS -50.0 ps) at SS in mode func. The worst path now
runs from the clk reset synchronizer at the spine's centre through the reset
mask of ``wgt_valid`` to the east pin (341 ps), and hold at FF fails by
1.6 ps (TNS -4.3 ps) at ``wgt_data`` pins, whose registers are now a short
path from their pins and are clocked about 40 ps before the tile flop that
the budget is taken from. Both ends of that skew come from the spine's clock
running through the trunk's delay cells while the tiles' runs through long
wires, so the spine is later than the tiles at SS and earlier at FF
(``runs/clock-skew.rst``). A first try that also kept the clock gates out of
the repairs spread the spine's flops over 60 ps and was dropped.

A trial on the same commit put the spine's trunk delay cell beside the west
branch buffer instead of at the root, so that the spine's clock would run
along the trunk and back and keep its place among the tiles' flops at both
corners. The placement estimate balanced it (spine 454.9 to 484.1 ps against
the tiles' 467.2 ps), but the routed spine came 60 ps after the tiles at SS
(mean 518.0 against 458.3 ps) and 45 ps after them at FF, flat setup fell to
-84.6 ps and skew rose to 114.9 ps, with or without the trunk's wide rule and
M6 to M7 on the delay cell's nets. The estimate prices that 150 um run far
below its routed delay, so the trial was dropped and the delay cells stay at
the root.

A second trial gave the flow's output budgets 30 ps in hand at both ends,
the offset between the spine's mean arrival and the whole block's. Hold
repair then put a buffer on ``wgt_valid`` for the short path from its
register, and the same pin's long path from the reset synchronizer missed
setup by 24.3 ps in the flow's own check, so that trial was dropped too.

The rows of commit 278f3fa are the second structure's engine (frozen at
12fc72b), laid out with ``make top-final``. The tile has 60,931 cells at
synthesis and 75,274 after routing, on a core of 153.846 x 139.86 um sized
from a trial through the clock tree, routed at 56.9%. The top's die is
671.652 x 419.58 um, and its own logic 63,602 placed cells. With the timing
ECO and the Vt stage closing at 10 ps of setup as before, the project's own
checks passed everything but flat setup, at -13.8 ps (TNS -78.0 ps): tile 6's
multiplier paths, which the tile's own timing gives +10 ps, and the
reset-masked ``res_ready``, ``chn_ready`` and ``wgt_valid`` (-8.4 ps). Both
stages now keep 30 ps of setup at each level. Holding the ready registers of
the input streams by the west edge as well left their own paths from
``res_valid`` 28 ps short at global route, so only the weight stream's
output cone stays at the east edge, now with ``wgt_valid``'s reset gate.
On the last layout the own checks pass but flat setup, at -5.3 ps (TNS
-9.4 ps) on two endpoints of tile 0, whose worst path the tile's own timing
gives +27.2 ps (one slow-corner session on the tile's final database and
SPEF). The 32.5 ps were the layout tool's joint-input delay model, which
slows gates whose inputs switch in overlapping windows and which sign-off's
timer does not have. With it off in the flat sessions, flat setup is
+16.3 ps and the path +27.3 ps (``flat-timing.rst``). Flat hold is +6.9 ps.

The sign-off rows of commit 38cfd8b are the whole runs on those layouts
(excerpts in ``signoff/reports``). The tile passed 24 checks and failed its
mutants' general draw and one gate-level run of ``reset_both``; the top
passed 27, with DRC, LVS, IR drop (0.907%) and the group interval goal
(3,329 cycles), failed the same gate-level run and ``levels`` (the tile's run
had been written to another folder), and left mutants open.

The rows of commit 7c49395 are one ``make signoff`` from a clean checkout
(196 minutes), whose flow rebuilt layouts equal to those of commit 38cfd8b
(the same DEF and netlists). The RTL's checks now arm after four reset
cycles, the tile's bench list runs ``stall`` and ``gaps`` as the top's does,
and ``edges`` holds four more groups whose pivots lie just above a rounding
tie of the reciprocal square root. Gate-level simulation passes every run at
both levels. The tile ends SIGNOFF OPEN with 26 checks passed and only the
mutants' general draw open (25 of 30, with four more proved by the own proof).
The top ends SIGNOFF FAIL with 28 passed: mutants and ``levels`` open, and
``record`` failed because the top's power now adds each tile copy's own
power (254.52 mW against 76.342 mW recorded), which was renewed afterwards
with ``--only power --record``. The own checks all pass, with flat setup
+16.3 ps, flat hold +6.9 ps, insertion 564.8 ps and skew 73.8 ps at SS, and the
busiest tile's occupancy at 3,318 cycles a group.

The rows of commit c5fd7b1 are the release run, one ``make signoff`` from a
clean checkout (209 minutes). Its flow rebuilt the same DEF, netlists and
tile GDS as at 38cfd8b, and a top GDS that differs only in its time stamps.
The tile ends SIGNOFF OPEN with 26 checks passed and only the mutants'
general draw open, and the top SIGNOFF OPEN with 29 passed and the mutants'
draws and ``levels`` open, all listed in ``signoff/pending``. Every own check
passes with the figures of 7c49395, and ``make handoff`` built every view from
this build in 21 s.

The rows from commit 96bb2d0 on are the latency fixes (``latency-fixes.rst``). The tile trial at
96bb2d0 is the first form of the change, left uncommitted, whose feed buffers' clock-gate enables
missed by 111 ps at placement. The top's record rows are ``signoff run --only ... --record`` on
each layout of the spine's clock lag. The rows of commit 9ef8558 are one ``make signoff`` from a
clean checkout (110 minutes), started at 91db595 and fast-forwarded to 9ef8558 while the tile's
sign-off ran; the commits between change only the top's constraints, which no tile step reads.
The tile ends SIGNOFF OPEN with 27 checks passed and only the mutants' general draw open. The
top ends SIGNOFF FAIL with 28 passed: ``record`` failed on the cell area and the power, which the
port-net fix had moved after the record was taken, and the mutants' draws and ``levels`` are open.
Every own check passes, with flat setup +14.9 ps, flat hold +9.3 ps, insertion 524.4 ps and skew
55.3 ps at SS.

The rows of commit 621ebfd are release 1.2's run: one ``make signoff`` from a clean checkout at
that commit, with nothing changed in the checkout while it ran (104 minutes, ``SIGNOFF_JOBS=8``).
Nothing else ran on the machine beside it, no CI and no other flow or sign-off. The machine has
47 GB of memory and no swap, and the used memory, sampled every 20 s, peaked at 43.6 GB during the
top's sign-off at 8 jobs (29 GB during the tile's), so 8 jobs is the most that fits. The flow
rebuilt the same synthesized netlists, DEF files and routed netlists as release 1.1, and its
pictures are equal. The tile ends SIGNOFF OPEN with 28 checks passed and only the mutants'
general draw open, and the top SIGNOFF OPEN with 29 passed and the mutants' draws and ``levels``
open (``levels`` reads the tile's OPEN). ``record`` passes at both levels, 16 of 16 and 18 of 18,
on the record renewed from release 1.1's layouts at commit 52fd444. Every own check passes, with
the same flat and clock figures as release 1.1.

The rows of commit 1094283 are release 1.3's layouts (the tile's engine and every SRAM clock
gated, no hold padding, the tile sized again for 58%), built with ``FLOW_THREADS=8
TOP_THREADS=8`` and judged by ``signoff run ... --record`` on every check but the mutants and
the planted faults. They renewed the record at commit 50bceaa. The top's port buffer item failed
on the first top of that flow, whose timing-driven placement had left ``res_valid`` on logic, and
passed after the placement hook buffered such ports again. The top's power counts the tiles only
with a tile run that judged the same GDS, so the tile's LVS, DRC and power and the top's power
were run again after the tile's GDS was rewritten.

The rows of commit 50bceaa are release 1.3's run: one ``make signoff SIGNOFF_JOBS=8
FLOW_THREADS=8 TOP_THREADS=8`` from a clean checkout at that commit, with nothing changed in the
checkout and nothing else running on the machine (90 minutes: the tile's sign-off 27, the top's
50). The used memory, sampled every 20 s, peaked at 36.8 GB of 47 GB. The flow rebuilt the same
DEF files and routed netlists as the record's layouts of commit 1094283. The tile ends SIGNOFF
OPEN with 28 checks passed and only the mutants' general draw open, and the top SIGNOFF OPEN with
29 passed and the mutants' draws and ``levels`` open. ``record`` passes at both levels, 16 of 16
and 18 of 18. Every own check passes, with flat setup and hold +4.1 ps, insertion 523.3 ps at SS
and skew 47.9 ps at SS and 51.1 ps at FF.

The rows from commit 1f96723 on are the top laid out again with the register port's start condition
and with the SRAMs' setup and hold checks derated by 10% (``set_timing_derate -cell_check``, -late
1.10 for setup and -early 1.10 for hold, so their 50 ps checks are timed as 55 ps); the tile is
unchanged. Each was judged by sign-off's slack check and the project's flat timing check. The first
top (commit 1f96723) met sign-off's slack, with +2.8 ps of hold left at the worst SRAM input
(``make sram-paths``), but the flat hold of ``wgt_data[87]`` read -2.5 ps: the flow-only minimum
output delay of +35 ps on the weight outputs loosened their hold in the flow by 35 ps (the flow
read ``wgt_data[87]`` at +74.4 ps, the functional mode at +29.4 ps) rather than tightening it. With
-35 ps (a trial on 1f96723) the flat hold read +4.1 ps, and the flat setup of ``res_ready``,
``wgt_valid`` and ``chn_ready`` -14.1, -13.1 and -0.4 ps against +34.3, +33.3 and +47.0 ps for the
top alone: at the slow corner the flat design's mean clock arrival reads the stream outputs about
47 ps below the top's own. The second trial (on 97391f8) asked the flow for 50 ps more setup at the
stream outputs, and the Vt recovery stage, which judges its swaps in the functional mode, gave it
back (the flow's check read -10.1 ps after the swaps). With that stage reading the same margins
(commit 876923c) sign-off reads +15.1 ps setup and +3.7 ps hold, and the flat check +8.6 ps and
+4.1 ps. That layout renewed the record's top figures (commit 005329a: wire length 3.1% shorter,
beyond the record's 2%); the top's power figure stayed release 1.3's until the judged run, and was
then renewed from its build (``signoff run signoff/irc_top.toml --only power --record``, 176.69
mW).

The rows of commit 005329a are release 1.4's run: one ``make signoff SIGNOFF_JOBS=8 FLOW_THREADS=8
TOP_THREADS=8`` from a clean checkout at that commit, with nothing changed in the checkout and
nothing else running on the machine (131 minutes: the tile's flow 7, its sign-off 44, the top's
flow 6, its sign-off 67, the SRAM path report and the checks beyond sign-off 7; the longer
``reset_reg`` run lengthens every bench, gate simulation and mutant run). The used memory, sampled
every 20 s, peaked at 41.3 GB of 47 GB. The flow rebuilt the tile of release 1.3 (the same figures
in every sign-off item) and the top of commit 876923c (the same figures). The tile ends SIGNOFF
OPEN with 28 checks passed and only the mutants' general draw open, and the top SIGNOFF OPEN with
29 passed and the mutants' draws and ``levels`` open; ``record`` passes at both levels, 16 of 16
and 18 of 18, the top's power (176.69 mW) against release 1.3's 177.08 mW. In sign-off's timing
table the worst path into an SRAM leaves +23.5 ps of setup at SS and +4.0 ps of hold at FF with the
55 ps checks (``make sram-paths`` reads +22.7 and +2.5 ps). Every own check passes: flat setup +8.6
ps and hold +4.1 ps, clk insertion 527.2 ps at SS, skew 56.9 ps at SS and 38.7 ps at FF.

The hold trial rows are both levels built at commit 2302640 with uncommitted hook changes that
let every hold repair add buffers only where an endpoint misses the 6 ps margin, and judged by
sign-off's slack check alone (``top-added-cells.rst``, Hold padding).

Records of the decisions: ``numerics-accuracy.rst`` (covariance shift, noise
term, and the block and column exponent rules), ``tile-size.rst`` (MAC cells
per tile), ``throughput.rst`` (group interval), ``schedule.rst`` (the cycle
schedule of the second structure), ``mutants.rst`` (mutant check),
``clock-skew.rst`` (the skew measure at SS and FF), ``flat-timing.rst``
(flat against tile-alone timing), ``vt-recovery.rst`` (Vt
recovery and leakage before and after) and ``top-added-cells.rst`` (what the
top's repair adds). The sign-off excerpts are in
``signoff/reports``.
