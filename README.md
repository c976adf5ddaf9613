# Landler-IRC

Landler-IRC is the uplink interference-rejection weight solver of a massive-MIMO
baseband SoC, one instance per 100 MHz carrier of a 32T32R radio. For each group of two
PRBs it forms the Hermitian covariance of 12 residual vectors, adds the group's noise
term, factors the matrix by blocked complex Cholesky and solves forward and back against
8 layer channel columns. The 32x8 complex weights leave on a 128-bit stream to the
equalizer. It is hardened on ASAP7 at 1.0625 GHz (941 ps, SS with 5% OCV) as one top
level, `irc_top`, with eight copies of the hardened tile `irc_tile`, eight
`fakeram_256x64` banks and two `fakeram7_128x64` channel buffers.

![The routed top level on the resized tile, commit c25e5b3, not signed off](doc/images/irc_top_small.png)

**The design is not signed off.** The routed layouts and sign-off runs in the table below are
those of the first structure's RTL (tile at commit c53821a, top at 9be0ab9). The RTL has since
taken the second structure's tile interface (commit a642fd9), so those layouts no longer match
it, and both levels must be laid out and signed off again once the second structure's engine
is in. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures from the sign-off runs named in `runs/runs.rst` (tile at commit c53821a, top at
9be0ab9), from the checks beyond sign-off (`make checks-routed`) and from the bench. The RTL
was frozen at commit bb35ee9. The freeze is reopened for one change alone, the second
throughput structure in the specification (two groups in the tiles, rows streamed down the
chain, one exponent per solve column), because the group interval misses its goal by a factor
of 3.7. The specification, its two reviews and a cycle-level schedule model of the second
structure are done (3,237 cycles a group at N = 1 in the model, `runs/schedule.rst`), and the
RTL has its tile interface; the tiles' engine still runs one group at a time.

| Target | Specification | Tile | Top | Status |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 941 ps | slack >= 0 | +42.3 ps | +43.0 ps | met |
| Hold at FF | slack >= 0 | +8.5 ps | +5.6 ps | met |
| Flat setup and hold across the hierarchy | slack >= 0 | | +27.6 ps, +7.1 ps | met |
| Clock insertion to any flop, tiles included | <= 600 ps | 206 ps inside the tile | 474.8 ps | met |
| Clock skew over every flop of the block, spread at one corner | <= 100 ps | 26.5 ps | 40.3 ps at SS, 41.4 ps at FF, flat (rebuilt top) | met |
| SLVT share of cells | <= 28% | 6.6% | 10.6% | met |
| RVT share of cells | >= 30% | 78.2% | 79.6% | met |
| Tile utilization, routed | 58% | 57.5% | | met |
| Outline | 1.6:1 | 123.822 x 112.86 um | 542.916 x 339.12 um (1.601:1) | met |
| Channels | <= 12 um | | 11.90 um widest | met |
| Static IR drop per rail | 0.3% tile, 1.7% top | 0.104% | 0.961% | met |
| Routing layers | tile M1-M6, top M1-M7 | M2-M6 | M2-M7, M8-M9 power | met |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | met |
| Group interval x N (sustained workload) | <= 3,600 | | 13,454 x 1 | open |
| Mutants caught, general draw | >= 26 of 30 | 27 of 30 | 22 of 30 | open |
| Line and branch coverage | >= 90% | 99.3%, 98.7% | 99.4%, 98.9% | met |
| Cells, synthesized | tile 56,000 limit, top 36,000 | 35,657 | 23,653 own | met |
| Scan chains | every flop | 4 chains | 36 chains, shift passes on all | met |

Sign-off verdicts: `irc_tile` SIGNOFF PASS on its whole run. `irc_top` ran whole once (83
minutes, DRC and LVS clean) and failed on crossings that were not yet listed and on the missing
record row; a second run of every check but DRC on the same layout, with the crossings listed,
passed 27 checks and left mutants and the group interval open, and it wrote the record. Its
only failure was the pending record row that the run itself made stale, since removed. The
open items, with their figures and causes, are in `signoff/pending`; the excerpts are in
`signoff/reports`.

## Open items

- The group interval is 13,326 cycles against 3,600/N (bench, sustained workload, on the
  second structure's tile interface). The tiles' engine still runs one group at a time and
  sends its rows only after its whole diagonal block. The second structure's engine (two groups
  in the tiles, rows streamed, one exponent per column, accumulator sets per kind) is specified
  and modelled but not built. Earlier attempts are in `runs/throughput.rst`.
- The tile grew to 40,913 cells at synthesis with the per-slot buffers, and its outline was
  sized again (core 134.136 x 122.04 um); the top's outline follows. Neither level has been
  routed on it.
- A Vt recovery stage follows the timing ECO at both levels (`runs/vt-recovery.rst`). On the
  first structure's layouts it took the tile's SLVT share from 6.6% to 1.0% and its typical
  leakage from 43.8 to 18.2 uW, and the top's cells from 9.7% to 0.2% and 55.4 to 10.7 uW, at
  about 10 ps of setup slack left at each level. Only sign-off's slack and power checks have
  run on those layouts.
- The top's repair adds about 12,500 cells to its 23,451 (`runs/top-added-cells.rst`); which
  of the setup repair's 6,734 buffers setup needs is not yet known.
- The mutant check catches 24 of 30 in its general draw against 26 on the present RTL. One
  survivor is proved to change no output by the project's own proof
  (`make -f scripts/Makefile.checks mutant-equivalence`), since the check's own proof does not
  run at this size; four have neither a test nor a finished proof, and one only slows the
  workload (`runs/mutants.rst`).
- Flat setup across the hierarchy fails at -39.2 ps on the top routed on the resized tile, at
  the output ports behind a spine branch whose delay cells were chosen for the first tile.
- Clock skew is now judged as the specification's Clocking section defines it, the spread of
  arrival over every flop at one corner: 40.3 ps at SS and 41.4 ps at FF on the rebuilt top
  (`runs/clock-skew.rst`). The older figure of 103.0 ps took the latest late arrival less the
  earliest early one with the 5% derates, which counts OCV a second time; the check still
  prints it for information.
- The sign-off command's mutant check reads a write to a part-select at a variable offset as a
  shift that Verilator places wrongly, so the tile's engine writes its stores by element of
  packed arrays (`runs/mutants.rst`).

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
