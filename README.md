# Landler-IRC

Landler-IRC is the uplink interference-rejection weight solver of a massive-MIMO
baseband SoC, one instance per 100 MHz carrier of a 32T32R radio. For each group of two
PRBs it forms the Hermitian covariance of 12 residual vectors, adds the group's noise
term, factors the matrix by blocked complex Cholesky and solves forward and back against
8 layer channel columns. The 32x8 complex weights leave on a 128-bit stream to the
equalizer. It is hardened on ASAP7 at 1.0625 GHz (941 ps, SS with 5% OCV) as one top
level, `irc_top`, with eight copies of the hardened tile `irc_tile`, eight
`fakeram_256x64` banks and two `fakeram7_128x64` channel buffers.

![The routed top level, layout of the release 1.4 run at commit 005329a](doc/images/irc_top_small.png)

## Release 1.4

This is release 1.4 for chip integration. It mends the register port and times the SRAMs' setup
and hold checks with the margin of their typical-only view; the tile is unchanged.

- An access cut by `reg_rst_n` in the cycle after the port registered its request was started
  with the fields that the master, reset by the same pin, already drove for its next access, so
  the `clk` side performed a write that no access carried. The port now starts an access only
  while `reg_req` is still high (specification, RTL freeze). The locked bench's run `reset_reg`
  cuts twelve accesses this way, and all 12 runs pass at both levels.
- The SRAMs' setup and hold checks carry the 10% that their delays carry
  (`set_timing_derate -cell_check` in `constraints/irc_top.sdc`, in every mode and in the flow),
  so their 50 ps checks are timed as 55 ps. Setup at SS and hold at FF are met with it.
- The top was laid out again. The flow's margins at the stream outputs, which keep the flat
  design's timing, now tighten them: 50 ps more setup at every stream output and 35 ps more hold
  at the weight outputs, read by the Vt recovery stage as well (`runs/runs.rst`).

**The design is not signed off.** Both levels were judged by one `make signoff` from a clean
checkout at commit 005329a, with nothing changed in the checkout and nothing else running on the
machine (131 minutes, 8 sign-off jobs, 8 layout threads, `runs/runs.rst`). `irc_tile` ends
SIGNOFF OPEN, 28 checks passed, with only the mutant check's general draw open. `irc_top` ends
SIGNOFF OPEN, 29 checks passed, with both mutant draws and `levels` open, since `levels` reads the
tile's OPEN verdict. `record` passes at both levels. Every check of the project's own passes on the same
layouts.

### Before and after

Release 1.3 is its judged run at commit 50bceaa, release 1.4 the run at commit 005329a. The tile's
layout and figures are unchanged. Figures marked (est.) include paths into or out of the SRAMs,
which rest on their typical-only view.

| Figure | Top 1.3 | Top 1.4 |
| --- | --- | --- |
| SRAM setup and hold checks | 50 ps | 55 ps (10% margin) |
| Setup at SS, sign-off | +9.0 ps | +15.1 ps |
| Hold at FF, sign-off | +1.3 ps, at an SRAM input against its 50 ps check (about -3.7 ps against 55 ps) | +3.7 ps, at a scan input of the weight output |
| Worst path into an SRAM, setup at SS and hold at FF (est.) | +1.3 ps hold, against 50 ps | +23.5 ps, +4.0 ps (sign-off's timing table; `make sram-paths` reads +22.7 ps and +2.5 ps) |
| Flat setup and hold across the hierarchy | +4.1 ps, +4.1 ps | +8.6 ps, +4.1 ps |
| Clock insertion at SS, skew at SS and FF | 523.3 ps, 47.9 ps, 51.1 ps | 527.2 ps, 56.9 ps, 38.7 ps |
| Cells from synthesis (sign-off's count) | 26,023 | 25,766 |
| Cell area | 6,313.3 um2 | 6,271.6 um2 |
| Wire length | 1.162 m | 1.126 m |
| Power in all, TT, sustained workload | 177.08 mW | 176.69 mW |

## Latency fixes

| Fix | Measure | Limit | Release 1.0 | Releases 1.1 to 1.4 | Status |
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

Figures from the release 1.4 run at commit 005329a (excerpts in `signoff/reports`): the sign-off
command on each level, then the checks beyond sign-off (`make checks-routed`) on the same layouts,
and the bench. The top's and the flat timing figures cover the paths into and out of the SRAMs,
which are timed on their typical-only view with 10% on delays and checks; each worst figure below
is on a path between flops or tiles, and the SRAM paths' own worst figures are estimates (Before
and after).

| Target | Specification | Tile | Top | Status |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 941 ps | slack >= 0 | +9.2 ps | +15.1 ps | met |
| Hold at FF | slack >= 0 | +3.0 ps | +3.7 ps | met |
| Paths into the SRAMs, setup at SS and hold at FF, 55 ps checks | slack >= 0 | | +23.5 ps, +4.0 ps (est.) | met, estimate |
| Flat setup and hold across the hierarchy | slack >= 0 | | +8.6 ps, +4.1 ps | met |
| Clock insertion to any flop, tiles included | <= 600 ps | | 527.2 ps at SS | met |
| Clock skew over every flop of the block, spread at one corner | <= 100 ps | | 56.9 ps at SS, 38.7 ps at FF | met |
| SLVT share of cells | <= 28% | 2.7% | 0.5% | met |
| RVT share of cells | >= 30% | 82.3% | 90.5% | met |
| Tile utilization, routed | 58% | 57.6% | | met |
| Outline (die area goal) | 1.6:1, tile <= 22,200 um2, top <= 282,000 um2 | 150.174 x 136.62 um (20,517 um2) | 648.324 x 405.0 um (262,571 um2, 1.601:1) | met |
| Static IR drop per rail | 0.3% tile, 1.7% top | 0.109% | 0.548% | met, estimate |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | met |
| Gate-level simulation, random starts | every run | 24 of 24 | 24 of 24 | met |
| Line and branch coverage | >= 90% | 99.5%, 99.3% | 99.4%, 99.1% | met |
| Group interval x N (sustained workload) | <= 3,600 | | 3,296 x 1 | met |
| Busiest tile's occupancy per group | <= 3,400 | 3,293 (tile 0) | | met |
| Accumulate, cycles | <= 1 | 1 | | met |
| Operand, register stages (bank pair, bank row, residual, column) | <= 5 | 5, 5, 5, 5 | | met |
| Hop, cycles (tile to tile, 3 to 4) | <= 3 | 2, 3 | | met |
| Mutants caught, general draw | >= 85% | 25 of 30, 29 with the own proofs | 25 of 30, 27 with the own proofs | open, tool item |
| Mutants caught, control draw | >= 70% | 16 of 20 | 11 of 20, 14 with the own proofs | met at the tile, open at the top, tool item |
| Power, sustained workload, TT | 10% below release 1.2's 249.2 mW | 15.1 mW | 176.7 mW with the tiles and SRAMs | met, estimate |
| Cells, synthesized | sign-off bar 84,000 for the tile | 55,283 | 25,766 own | met |

Sign-off verdicts of the release 1.4 run at commit 005329a: `irc_tile` SIGNOFF OPEN, 28 checks
passed (the four planted faults and `record` among them), with only the mutants' general draw
open. `irc_top` SIGNOFF OPEN, 29 checks passed (DRC, LVS, timing, IR drop, power, bench,
gate-level simulation, coverage, `record` and the group interval goal among them), with the
mutants' draws and `levels` open. The SRAM path, power and IR figures rest on the SRAMs'
typical-only views and are estimates.

## What is closed

- RTL freeze, reopened for the operand latency, for the clock gating of the engine's storage
  registers and the SRAMs, and for the register port's start condition, and frozen again at
  commit 509e3a4: specification, reference and schedule models, RTL and bench. Every bench run
  is bit-exact against the model, and the sustained workload gives 3,296 cycles a group at N = 1.
- Latency fixes: each of the three is stated with its measure in the specification and held on
  every run of the tile port check, and every path meets its limit. The send and start rules are
  asserted in the tile's RTL in every bench run, and four planted faults show each assertion
  failing.
- Tile: routed on M1 to M6 at 57.6% utilization in an outline sized again for release 1.3, with
  its abstract and its timing view of each corner, each written in a session of its own.
- Block: the top closed on the tile's views, with the SRAMs' setup and hold checks derated by
  10%, the insertion limit met across the hierarchy and flat timing met. The flow asks 50 ps more
  setup at the stream outputs and 35 ps more hold at the weight outputs than the constraints'
  budgets, which the flat design reads tighter than the top alone. Every port meets a buffer.
- Vt: the mix met at both levels by the Vt recovery stage.
- Hold repair: buffers only at endpoints that miss the 4 ps margin, at every repair of both
  levels, with no padding (`runs/top-added-cells.rst`, Release 1.3).
- Power: 176.7 mW at the sustained workload against release 1.2's 249.2 mW, from the clock gates
  of the engine's storage registers and of the SRAMs and the hold buffers taken out
  (`runs/area-power.rst`).
- Hand-off: `make handoff` builds GDS, LEF, Liberty for each corner, netlists, SPEF for each corner
  and the SDC of each mode from the release build; `doc/integration.rst` tells chip integration
  how to use them.

## Open items

- Mutants. The check counts only its own proofs, and these do not finish on the flattened top
  or, for four survivors, on the tile. The clock gating of release 1.3 moved lines, so both
  levels drew again, mostly release 1.2's mutants under new numbers. At the tile 25 of 30 of the
  general draw are caught by tests, 11 is proved by the check, and 8, 14, 24 and 29 are proved
  equal by the project's own proof (`make -f scripts/Makefile.checks mutant-equivalence`), 29 of
  30 in all against 26. Survivor 1 is equal only because the simulator drops an out-of-range index
  bit. At the top 25 of 30 general mutants are caught and 17 and 28 are proved (27 of 30), and 11
  of 20 control mutants are caught and 96, 103 and 107 are proved (14 of 20). The proofs of 8, 25,
  26 and 92 were undecided on release 1.2's RTL and were not run again. The bench is locked, so no
  test was added. Release 1.4's run drew the same mutants and left the same survivors at both
  levels. These rows stand in `signoff/pending` as tool items (`runs/mutants.rst`, Releases 1.3
  and 1.4).
- The mutant check simulates the design read without its assertions, so the rule assertions
  catch no drawn mutant. Control mutant 106 at the top (direct sends off at tile 2) fails the
  send-rule assertion and the tile port check in a copy of the RTL, but at the ports it changes
  only the interval, and the draw counts it as a survivor. Tile control mutant 94 changes a case
  that no bench run reaches.
- Hold slack is small at both levels (+3.0 ps at the tile, +3.7 ps at the top and +4.0 ps at
  the worst SRAM input at FF), since every repair keeps only 4 ps of its own margin and sign-off
  reads up to 2 ps less, on top of the constraints' 8 ps hold uncertainty. The SRAM figures rest
  on a typical-only view with 10% of margin; a real fast view could differ by more.
- Rows and columns that cross the pivot chain or the weight relay come from another tile's bank.
  They are bounded by the hop latency between tiles and are not held to 5 stages end to end; their
  stages in the sending and the receiving tile are stated in the specification, not measured.
- The post lanes' pipeline registers (about 1,300 flops a tile) still load in every cycle. They
  are not gated, since the power target was met without them.
- Flat timing is read with the joint-input delay model of the layout tool off, as sign-off's
  timer reads delays (`runs/flat-timing.rst`).

## Earlier releases

Release 1.3 (commit 1971e94) recovered area and power: hold repair without padding, clock gates
on the engine's storage registers and on every SRAM, and the tile sized again. It was judged by
one `make signoff` at commit 50bceaa: `irc_tile` SIGNOFF OPEN with 28 checks passed and
`irc_top` SIGNOFF OPEN with 29 passed, with the mutant draws and, at the top, `levels` open. Block
power fell from 249.2 mW to 177.1 mW and the die from 281,812 um2 to 262,571 um2
(`runs/area-power.rst`). Its top figures are the "before" column above; its SRAM checks were
timed at 50 ps.

Release 1.2 (commit 0461576) added the rule assertions and the planted faults. It was judged by
one `make signoff` at commit 621ebfd: `irc_tile` SIGNOFF OPEN with 28 checks passed and
`irc_top` SIGNOFF OPEN with 29 passed, with the mutant draws and, at the top, `levels` open.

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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level, the SRAM path report and the checks beyond sign-off. |
| `make sram-paths` | The worst setup slack at SS and hold slack at FF of the paths into and out of the SRAMs, on the routed top with its sign-off parasitics; estimates, since the SRAMs have only a typical view. |
| `make checks` | The checks beyond sign-off: four-state reset, scan shift through every chain, Vt mix, insertion and skew over every flop, flat timing across the hierarchy, and the tile ports with the latency figures in five bench runs (`make checks-ports`). |
| `make mac-cell-count` | Synthesis of one MAC cell alone. |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff`. |

`build/` should be a link to a folder outside the checkout, so that a release run starts
empty.
