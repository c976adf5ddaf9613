# Landler-IRC

Landler-IRC is the uplink interference-rejection weight solver of a massive-MIMO
baseband SoC, one instance per 100 MHz carrier of a 32T32R radio. For each group of two
PRBs it forms the Hermitian covariance of 12 residual vectors, adds the group's noise
term, factors the matrix by blocked complex Cholesky and solves forward and back against
8 layer channel columns. The 32x8 complex weights leave on a 128-bit stream to the
equalizer. It is hardened on ASAP7 at 1.0625 GHz (941 ps, SS with 5% OCV) as one top
level, `irc_top`, with eight copies of the hardened tile `irc_tile`, eight
`fakeram_256x64` banks and two `fakeram7_128x64` channel buffers.

![The routed top level, layout of the release 1.2 run at commit 621ebfd](doc/images/irc_top_small.png)

## Release 1.2

This is release 1.2 for chip integration. It changes tests and records, not the layouts. The
tile's RTL now asserts the specification's send and start rules (Latency fixes, Rule assertions)
in every bench run at both levels, and the tile's sign-off plants four faults that break them,
each of which fails every bench run on its assertion. The assertions change no logic: synthesis
gives the same tile netlist, byte for byte, and the RTL freeze of commit 406ade3 stands. The
surviving mutants were answered where a test could answer them, and each that stays is listed
with its reason (`runs/mutants.rst`, Release 1.2). **The design is not signed off.** Both levels
were judged by one `make signoff` from a clean checkout at commit 621ebfd, with nothing changed
in the checkout and nothing else running on the machine (104 minutes, 8 sign-off jobs,
`runs/runs.rst`). Its flow rebuilt the layouts of release 1.1. `irc_tile` ends SIGNOFF OPEN,
28 checks passed, with only the mutant check's general draw open. `irc_top` ends SIGNOFF OPEN,
29 checks passed, with both mutant draws and `levels` open, since `levels` reads the tile's
OPEN verdict. `record` passes at both levels. Every check of the project's own passes on the
same layouts.

## Latency fixes

| Fix | Measure | Limit | Release 1.0 | Releases 1.1 and 1.2 | Status |
| --- | --- | --- | --- | --- | --- |
| Accumulate | cycles from a product's write into an accumulator to the next product that adds to it | 1 | 1 | 1 | met |
| Operand latency | register stages from the SRAM's read data to the MAC cell's operand register, waits left out: bank pair words, bank row words, staged residuals, column words | 5 | 5, 5, 7, 8 | 5, 5, 5, 5 | met |
| Hop latency | cycles from a beat in tile J's output register to tile J+1's | 3 | 2 (3 from tile 3 to 4) | 2 (3 from tile 3 to 4) | met |

The tile port check (`make -f scripts/Makefile.checks checks-ports`) prints each figure as a
`FIGURE` line in all five of its bench runs and fails above the limit given on make's command
line. It also holds the specification's rules for sending finished rows and columns at once and
for which column triangle starts, which the tile's RTL asserts in every bench run as well. A row or column from another tile's bank crosses the chain or
the weight relay, and is bounded by the hop, not held to 5 stages end to end.

The staged residuals lost two stages: the sequencer's root register now drives every tile's feed
inputs (the feed repeaters keep only the credits), and an empty feed buffer passes the input
register's word as its head. The column store takes its words from the input register as they
arrive. The engine, the MAC cell and the bank paths are unchanged, so a product still reaches its
accumulator 6 cycles after the engine chooses it. The bench gives 3,296 cycles a group on the
sustained workload (3,329 at release 1.0), and the schedule model 3,336 with a group latency of
6,898 cycles (3,376 and 7,024).

## Targets and results

Figures from the release 1.2 run at commit 621ebfd (excerpts in `signoff/reports`): the sign-off command on each
level, then the checks beyond sign-off (`make checks-routed`) on the same layouts, and the bench.

| Target | Specification | Tile | Top | Status |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 941 ps | slack >= 0 | +32.4 ps | +15.1 ps | met |
| Hold at FF | slack >= 0 | +9.1 ps | +10.8 ps | met |
| Flat setup and hold across the hierarchy | slack >= 0 | | +14.9 ps, +9.3 ps | met |
| Clock insertion to any flop, tiles included | <= 600 ps | | 524.4 ps at SS | met |
| Clock skew over every flop of the block, spread at one corner | <= 100 ps | | 55.3 ps at SS, 46.1 ps at FF | met |
| SLVT share of cells | <= 28% | 2.9% | 0.3% | met |
| RVT share of cells | >= 30% | 83.7% | 92.6% | met |
| Tile utilization, routed | 58% | 57.4% | | met |
| Outline (die area goal) | 1.6:1, tile <= 22,200 um2, top <= 282,000 um2 | 156.006 x 142.02 um (22,156 um2) | 671.652 x 419.58 um (281,812 um2, 1.601:1) | met |
| Static IR drop per rail | 0.3% tile, 1.7% top | 0.123% | 0.905% | met |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | met |
| Gate-level simulation, random starts | every run | 24 of 24 | 24 of 24 | met |
| Line and branch coverage | >= 90% | 99.5%, 99.3% | 99.4%, 99.1% | met |
| Group interval x N (sustained workload) | <= 3,600 | | 3,296 x 1 | met |
| Busiest tile's occupancy per group | <= 3,400 | 3,293 (tile 0) | | met |
| Accumulate, cycles | <= 1 | 1 | | met |
| Operand, register stages (bank pair, bank row, residual, column) | <= 5 | 5, 5, 5, 5 | | met |
| Hop, cycles (tile to tile, 3 to 4) | <= 3 | 2, 3 | | met |
| Mutants caught, general draw | >= 85% | 25 of 30, 28 with own proofs | 25 of 30, 27 with own proofs | open, tool item |
| Mutants caught, control draw | >= 70% | 15 of 20 | 10 of 20, 13 with own proofs | met at the tile, open at the top, tool item |
| Power, sustained workload, TT | | 21.6 mW | 249.2 mW with the tiles and SRAMs | |
| Cells, synthesized | sign-off bar 84,000 for the tile | 61,919 | 25,782 own | met |

Sign-off verdicts of the release 1.2 run at commit 621ebfd: `irc_tile` SIGNOFF OPEN, 28 checks
passed (the four planted faults among them), with only the mutants' general draw open. `irc_top`
SIGNOFF OPEN, 29 checks passed (DRC, LVS, timing, IR drop, power, bench, gate-level simulation,
coverage, `record` and the group interval goal among them), with the mutants' draws and `levels`
open. The power and IR figures rest on the SRAMs' typical-only views and are estimates.

## What is closed

- RTL freeze, reopened for the operand latency alone and frozen again at commit 406ade3:
  specification, reference and schedule models, RTL and bench. Every bench run is bit-exact
  against the model, and the sustained workload gives 3,296 cycles a group at N = 1.
- Latency fixes: each of the three is stated with its measure in the specification and held on
  every run of the tile port check, and every path meets its limit. The send and start rules are
  asserted in the tile's RTL in every bench run, and four planted faults show each assertion
  failing.
- Tile: routed on M1 to M6 at 57.4% utilization in the outline of release 1.0, with its abstract
  and its timing view of each corner, each written in a session of its own.
- Block: the top closed on the tile's views, with the insertion limit met across the hierarchy
  and flat timing met. Every port meets a buffer.
- Vt: the mix met at both levels by the Vt recovery stage.
- Hand-off: `make handoff` builds GDS, LEF, Liberty for each corner, netlists, SPEF for each corner
  and the SDC of each mode from the release build; `doc/integration.rst` tells chip integration
  how to use them.

## Open items

- Mutants. The check counts only its own proofs, and these do not finish on the flattened top
  or, for three survivors, on the tile. At the tile 25 of 30 of the general draw are caught by
  tests, 11 is proved by the check, and 8, 14 and 27 are proved equal by the project's own
  proof (`make -f scripts/Makefile.checks mutant-equivalence`), 28 of 30 in all against 26. Survivor
  1 is equal only because the simulator drops an out-of-range index bit. Survivor 30 (a diagonal
  row's finish clears the next row's busy bit) changed no output in three searches of about
  3,800 bench runs, because the chain's timing keeps the window that it needs at least 71
  cycles shut, and a lone tile with free inputs can open it, so no proof on the tile can hold.
  At the top 25 of 30 general mutants are caught and 17 and 27 are proved (27 of 30), and 10 of
  20 control mutants are caught and 96, 104 and 108 are proved (13 of 20). The proof of 92 is
  undecided after 1,200 s on this RTL, and 24, 25 and 93 are undecided as before. The other
  survivors were read again in full, and no input sequence at the ports reaches an output.
  These rows stand in `signoff/pending` as tool items (`runs/mutants.rst`, Release 1.2).
- The mutant check simulates the design read without its assertions, so the rule assertions
  catch no drawn mutant. Control mutant 107 at the top (direct sends off at tile 2) fails the
  send-rule assertion and the tile port check in a copy of the RTL, but at the ports it changes
  only the interval, and the draw counts it as a survivor. Tile control mutant 95 changes a case
  that no bench run reaches.
- Rows and columns that cross the pivot chain or the weight relay come from another tile's bank.
  They are bounded by the hop latency between tiles and are not held to 5 stages end to end; their
  stages in the sending and the receiving tile are stated in the specification, not measured.
- The router's hold repair pads endpoints that already meet the 6 ps hold margin
  (`runs/top-added-cells.rst`, Hold padding). Leaving the padding out needs the tile sized again
  and a new closure run of both levels; it was left for a later release.
- Flat timing is read with the joint-input delay model of the layout tool off, as sign-off's
  timer reads delays (`runs/flat-timing.rst`).

## Earlier releases

Release 1.1 (commit de7dc14) added the latency fixes. It was judged by one `make signoff` started
at commit 91db595 and fast-forwarded to 9ef8558 during the tile's sign-off: `irc_tile` SIGNOFF
OPEN and `irc_top` SIGNOFF FAIL on `record` alone, whose figures were then renewed, with the same
layouts as release 1.2.

Release 1.0 (commit 92e6826) was judged by one `make signoff` at commit c5fd7b1: `irc_tile` and
`irc_top` SIGNOFF OPEN, with the mutant draws and, at the top, `levels` open. Its excerpts are in
the history of `signoff/reports`.

## Documents

- `doc/specification.rst`: the function, the arithmetic, the tile interface, the
  schedule, the floorplan, clocking and power, and the sizes.
- `doc/interface.rst`: ports, streams, registers and resets, as seen from outside.
- `doc/integration.rst`: views, clocks, resets, test and power for chip integration.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), the open tools beside them (Verilator, OpenROAD,
Yosys, KLayout), OpenROAD-flow-scripts with the ASAP7 platform, and the sign-off command
`signoff`, which judges every level. All that names the four installed tools lives in
`tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model check, the bench, coverage and mutants through sign-off at both levels, the tile flow through placement with its checks, equivalence of the placed tile, the early sign-off runs of both levels, the floorplan and scan target check and the tile port check. CI runs it through `.ci/run`. |
| `make function` | The bench on the RTL through sign-off. |
| `make tile-final`, `make top-final` | Each level from RTL to GDS. Stages rerun only when their inputs' content changes. |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level and the checks beyond it. |
| `make checks` | The checks beyond sign-off: four-state reset, scan shift through every chain, Vt mix, insertion and skew over every flop, flat timing across the hierarchy, and the tile ports with the latency figures in five bench runs (`make checks-ports`). |
| `make mac-cell-count` | Synthesis of one MAC cell alone. |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff`. |

`build/` should be a link to a folder outside the checkout, so that a release run starts
empty.
