# Landler-IRC

Landler-IRC is the uplink interference-rejection weight solver of a massive-MIMO
baseband SoC, one instance per 100 MHz carrier of a 32T32R radio. For each group of two
PRBs it forms the Hermitian covariance of 12 residual vectors, adds the group's noise
term, factors the matrix by blocked complex Cholesky and solves forward and back against
8 layer channel columns. The 32x8 complex weights leave on a 128-bit stream to the
equalizer. It is hardened on ASAP7 at 1.0625 GHz (941 ps, SS with 5% OCV) as one top
level, `irc_top`, with eight copies of the hardened tile `irc_tile`, eight
`fakeram_256x64` banks and two `fakeram7_128x64` channel buffers.

![The routed top level, layout of the release run at commit c5fd7b1](doc/images/irc_top_small.png)

## Release 1.0

This is release 1.0 for chip integration. **The design is not signed off.** Both levels were
built and judged by one `make signoff` from a clean checkout at commit c5fd7b1, which rebuilt
layouts equal to those of commit 38cfd8b. `irc_tile` ends SIGNOFF OPEN and `irc_top` SIGNOFF
OPEN: every check passes but the mutant check's draws at both levels and, at the top, `levels`,
which reads the tile's OPEN verdict. These are listed in `signoff/pending` as items of the
command, with the project's own proofs standing in. Every check of the project's own passes on
the same layouts. The commits from c5fd7b1 to this release change documents and report
excerpts only, and `make handoff` builds the views from that run's build.

## Since the release

The RTL and the layouts are those of the release. The changes since then:

- At the release the RTL held its accumulator sets 110 to 250 cycles a group longer than the
  schedule model, from pipeline registers and a write-first bank order that the model lacked
  (`runs/schedule.rst`, Where the RTL holds longer). The model now carries them and comes
  within 49 cycles a group of the RTL at every tile, with 3,376 cycles a group at N = 1
  against 3,329 measured. The bench holds the measured interval to within 5% of the model's
  current figures (commit 441fbff) instead of the earlier 3,237.
- The tile was counted at two and three MAC cells with a trial engine kept on the branch
  `trial/mac-cells` (`runs/tile-size.rst`, Trial engine with N MAC cells). N stays 1.
- At commit 4235a52, with that bench, `signoff run ... --only
  lock,design,bench,gatesim,coverage,mutants` at both levels (and `goals` at the top) on the
  release build gave the same results as the release run: every check passes but the mutant
  draws, which caught and left the same mutants (`signoff/reports/since-release.txt`).

## Targets and results

Figures from that run (excerpts in `signoff/reports`): the sign-off command on each level, then
the checks beyond sign-off (`make checks-routed`) on the same layouts, and the bench. The tiles
hold two groups at once, stream their rows down the chain as each is finished and give each
solve column its own exponent, as the specification's Schedule section describes.

| Target | Specification | Tile | Top | Status |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 941 ps | slack >= 0 | +29.8 ps | +19.2 ps | met |
| Hold at FF | slack >= 0 | +8.0 ps | +6.2 ps | met |
| Flat setup and hold across the hierarchy | slack >= 0 | | +16.3 ps, +6.9 ps | met |
| Clock insertion to any flop, tiles included | <= 600 ps | | 564.8 ps at SS | met |
| Clock skew over every flop of the block, spread at one corner | <= 100 ps | | 73.8 ps at SS, 43.8 ps at FF | met |
| SLVT share of cells | <= 28% | 3.0% | 0.8% | met |
| RVT share of cells | >= 30% | 83.0% | 92.1% | met |
| Tile utilization, routed | 58% | 56.9% | | met |
| Outline | 1.6:1 | 156.006 x 142.02 um | 671.652 x 419.58 um (1.601:1) | met |
| Static IR drop per rail | 0.3% tile, 1.7% top | 0.114% | 0.907% | met |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | met |
| Gate-level simulation, random starts | every run | 24 of 24 | 24 of 24 | met |
| Line and branch coverage | >= 90% | 99.5%, 99.2% | 99.4%, 99.1% | met |
| Group interval x N (sustained workload) | <= 3,600 | | 3,329 x 1 | met |
| Busiest tile's occupancy per group | <= 3,400 | 3,318 (tile 0) | | met |
| Mutants caught, general draw | >= 85% | 25 of 30, 29 with own proofs | 25 of 30, 27 with own proofs | open, tool item |
| Mutants caught, control draw | >= 70% | 16 of 20 | 10 of 20, 14 with own proofs | met at the tile, open at the top, tool item |
| Leakage at TT, before and after Vt recovery (workload) | | 119.2 to 55.8 uW | 1,378 to 1,307 uW with the SRAMs | |
| Power, sustained workload, TT | | 22.3 mW | 254.5 mW with the tiles and SRAMs | |
| Cells, synthesized | sign-off bar 84,000 for the tile | 60,931 | 26,295 own | met |
| Scan chains | every flop | 4 chains | 36 chains, shift passes on all | met |

Sign-off verdicts at commit c5fd7b1: `irc_tile` SIGNOFF OPEN, 26 checks passed, with only the
mutants' general draw open. `irc_top` SIGNOFF OPEN, 29 checks passed (DRC, LVS, timing, IR drop,
power, bench, gate-level simulation, coverage, the group interval goal and the record among
them), with the mutants' draws and `levels` open. The power and IR figures rest on the SRAMs'
typical-only views and are estimates.

## What is closed

- RTL freeze (commit 12fc72b): specification, reference and schedule models, RTL and bench. The
  bench's sustained workload gives 3,329 cycles a group at N = 1, and every run is bit-exact
  against the model.
- Tile: routed on M1 to M6 at 56.9% utilization, with its abstract and its timing view of each
  corner, each written in a session of its own.
- Block: the top closed on the tile's views, with the insertion limit met across the hierarchy
  and flat timing met.
- Vt: the mix met at both levels by the Vt recovery stage, proved by this repeated sign-off, with
  typical-corner leakage before and after in `runs/vt-recovery.rst`.
- Hand-off: `make handoff` builds GDS, LEF, Liberty for each corner, netlists, SPEF for each corner
  and the SDC of each mode from the release build; `doc/integration.rst` tells chip integration
  how to use them.

## Open items

- Mutants. The check counts only its own proofs, and these do not finish on the flattened top
  or, for four survivors, on the tile. At the tile 25 of 30 of the general draw are caught by
  tests; 8, 14, 23 and 28 are proved equal by the project's own proof
  (`make -f scripts/Makefile.checks mutant-equivalence`), and 1 is equal only because the
  simulator drops an out-of-range index bit. At the top 25 of 30 general mutants are caught and
  17 and 27 are proved (27 of 30), and 10 of 20 control mutants are caught and 92, 96, 104 and
  108 are proved (14 of 20). No input sequence was found for any other survivor; 24, 25 and 93
  have proofs that did not finish, and 101 and 107 change only timing for which the
  specification gives no figure (`runs/mutants.rst`). These rows stand in `signoff/pending` as
  tool items, with the own proof named. Run again at commit 1820d7a, both levels' mutant
  checks drew and left the same mutants (`runs/mutants.rst`, Repeated with sign-off 1.6d).
- The tile has 60,931 cells at synthesis, about twice the requirements' estimate of 28,000
  and 9% over the planned 56,000, within the sign-off bar of 84,000. The product's engine is
  built for one MAC cell. A trial engine with N cells, kept on the branch `trial/mac-cells`,
  runs every bench run bit-exact at N = 1, 2 and 3 and counts the tile at 60,931, 68,821 and
  76,021 cells, with 3,329, 2,990 and 2,941 cycles a group. Only N = 1 meets 3,600/N, so N
  stays 1 (`runs/tile-size.rst`, Trial engine with N MAC cells).
- The router's hold repair pads endpoints that already meet the 6 ps hold margin, against
  coupling that the specification's timing does not model. In a trial without it the tile
  needed 1,895 hold buffers instead of 4,596 and the top 2,676 instead of 5,717, and sign-off's
  slack check passed at both, but the tile fell to 55.9% utilization and kept only 4.1 ps of
  hold, less than the 6 ps that flat timing takes from it (`runs/top-added-cells.rst`, Hold
  padding). Leaving the padding out needs the tile sized again and a new closure run of both
  levels. Every other class of added cells serves a limit or check.
- Flat timing is read with the joint-input delay model of the layout tool off, as sign-off's
  timer reads delays. With that model on, one tile 0 path reads -5.3 ps flat against +27.3 ps
  in the tile alone (`runs/flat-timing.rst`).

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
| `make checks` | The checks beyond sign-off: four-state reset, scan shift through every chain, Vt mix, insertion and skew over every flop, flat timing across the hierarchy, and the tile ports in five bench runs (`make checks-ports`). |
| `make mac-cell-count` | Synthesis of one MAC cell alone. |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff`. |

`build/` should be a link to a folder outside the checkout, so that a release run starts
empty.
