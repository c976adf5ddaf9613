# Landler-IRC

Landler-IRC is the uplink interference-rejection weight solver of a massive-MIMO
baseband SoC, one instance per 100 MHz carrier of a 32T32R radio. For each group of two
PRBs it forms the Hermitian covariance of 12 residual vectors, adds the group's noise
term, factors the matrix by blocked complex Cholesky and solves forward and back against
8 layer channel columns. The 32x8 complex weights leave on a 128-bit stream to the
equalizer. It is hardened on ASAP7 at 1.0625 GHz (941 ps, SS with 5% OCV) as one top
level, `irc_top`, with eight copies of the hardened tile `irc_tile`, eight
`fakeram_256x64` banks and two `fakeram7_128x64` channel buffers.

![The routed top level on the second structure's tile, commit 38cfd8b, not signed off](doc/images/irc_top_small.png)

**The design is not signed off.** Both levels are routed on the tile of the second throughput
structure (RTL frozen at commit 12fc72b, layouts of commit 38cfd8b) and ran the whole sign-off
command once each (`runs/runs.rst`). The misses that remain are listed in `signoff/pending`
and below.

## Targets and results

Figures from the whole sign-off runs at commit 38cfd8b (excerpts in `signoff/reports`),
from the checks beyond sign-off (`make checks-routed` on the same layouts) and from the bench.
The tiles hold two groups at once, stream their rows down the chain as each is finished and give
each solve column its own exponent, as the specification's Schedule section describes.

| Target | Specification | Tile | Top | Status |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 941 ps | slack >= 0 | +29.8 ps | +19.2 ps | met |
| Hold at FF | slack >= 0 | +8.0 ps | +6.2 ps | met |
| Flat setup and hold across the hierarchy | slack >= 0 | | -5.3 ps, +6.9 ps | open |
| Clock insertion to any flop, tiles included | <= 600 ps | | 564.8 ps at SS | met |
| Clock skew over every flop of the block, spread at one corner | <= 100 ps | | 73.8 ps at SS, 43.8 ps at FF | met |
| SLVT share of cells | <= 28% | 3.0% | 0.8% | met |
| RVT share of cells | >= 30% | 83.0% | 92.1% | met |
| Tile utilization, routed | 58% | 56.9% | | met |
| Outline | 1.6:1 | 156.006 x 142.02 um | 671.652 x 419.58 um (1.601:1) | met |
| Static IR drop per rail | 0.3% tile, 1.7% top | 0.114% | 0.907% | met |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | met |
| Gate-level simulation, random starts | every run | 19 of 20 | 23 of 24 | open |
| Line and branch coverage | >= 90% | 99.5%, 99.2% | 99.4%, 99.1% | met |
| Group interval x N (sustained workload) | <= 3,600 | | 3,329 x 1 (model 3,237) | met |
| Mutants caught, general draw | >= 26 of 30 | | 25 of 30 | open |
| Mutants caught, control draw | >= 14 of 20 | | 10 of 20 | open |
| Cells, synthesized | sign-off bar 84,000 for the tile | 60,931 | 26,295 own | met |
| Scan chains | every flop | 4 chains | 36 chains, shift passes on all | met |

Sign-off verdicts at commit 38cfd8b: `irc_tile` SIGNOFF FAIL, 24 checks passed, failed mutants
(general draw 24 of 30 and one proved, against 85%) and one gate-level run of `reset_both` from a
random start. `irc_top` SIGNOFF FAIL, 27 checks passed (DRC, LVS, timing, IR drop, power, bench,
coverage, the group interval goal), failed the same gate-level run and `levels`, which found no
run of the tile's own for its GDS because the tile's run was written to another folder, with
mutants open. The gate-level failures came from the RTL's checks arming after any single reset
cycle; commit 17b4482 arms them after four (assertions only, the netlists are unchanged), and the
project's own gate-level runs then pass, but sign-off's has not run again.

## Open items

- The mutant check catches 25 of 30 in its general draw against 26, and 10 of 20 in its
  control draw against 14, on the second structure's engine. Survivor 17 is proved to change
  no output by the project's own proof (`make -f scripts/Makefile.checks mutant-equivalence`),
  since the check's own proof does not run at this size. The other survivors of the general
  draw (8, 24, 25, 27) change no output by reading of their lines, without a finished proof;
  two of the control draw only move the interval within the bench's 5% band, and two were not
  traced (`runs/mutants.rst`).
- Flat setup across the hierarchy fails at -5.3 ps (TNS -9.4 ps) on two endpoints of tile 0,
  whose worst path the tile's own timing gives +27.2 ps. Why flat timing reads that path
  32.5 ps slower is not found (`runs/runs.rst`). Flat hold passes at +6.9 ps.
- The tile has 60,931 cells at synthesis, about twice the requirements' estimate of 28,000
  and 9% over the planned 56,000, within the sign-off bar of 84,000. The second structure's
  engine is built for one MAC cell, so cell counts at N = 2 and 3 were not taken; the schedule
  model shows that only N = 1 meets 3,600/N.
- The top's repair adds cells beyond synthesis (`runs/top-added-cells.rst`, first structure);
  which of them setup needs has not been tried on the second structure.
- No `make signoff` has run from a clean checkout on this commit, and no release is made.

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
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff`. |

`build/` should be a link to a folder outside the checkout, so that a release run starts
empty.
